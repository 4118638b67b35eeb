# Flat load of a top with its partitions

# Read the caller's cells and both netlists
# Silence the kit's warning on timing groups of output pins
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}
read_verilog $quad_netlist
read_verilog $top_netlist
link_design $top

# Read parasitics, each partition under its instance
foreach instance $partitions {
    read_spef -path $instance $quad_spef
}
read_spef $top_spef

# Constrain the built tree as at sign-off
set ::clock_tree_built 1
cd $root
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Name the level that holds a pin
proc level_of {pin} {
    set first [lindex [split $pin /] 0]
    expr {$first ne $pin && $first in $::partitions ? $first : $::top}
}

# Sort the drivers that lack parasitics
# A net through a partition pin is timed from the top's parasitics alone, so its loads inside the
# partition are missing from that network. Any other gap is a fault of the inputs.
with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
}
set bare {}
set split {}
set crossing 0
set section ""
set driver ""
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
        set section [expr {$partial eq "" ? "whole" : "part"}]
    } elseif {[regexp {^ (\S+)$} $line -> driver]} {
        if {$section eq "part"} {
            incr crossing
            continue
        }
        set pin [sta::find_pin $driver]
        if {$pin eq "NULL"} {
            lappend bare $driver
        } elseif {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
            lappend bare $driver
        }
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
        set driver_level [level_of $driver]
        set load_level [level_of $load]
        if {$driver_level eq $load_level} {
            lappend split "$driver>$load"
        }
    }
}
puts "ANNOTATION [llength $bare] [llength $split] $crossing [lrange $bare 0 2] [lrange $split 0 2]"
