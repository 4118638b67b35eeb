# Checks of a placed level

source flow/$::env(BLOCK)/setup.tcl
read_db $build/3_place.odb
set failures {}

# Note every query of the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ""
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::sta::COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::unmatched "COMMAND $args"
        }
        return $found
    }]
}
read_constraints func
read_constraints shift
foreach query $unmatched {
    puts "check: the constraints name nothing in '$query'"
}
if {[llength $unmatched]} {
    lappend failures constraints
}

# Find unconstrained endpoints, ports without delays and unclocked registers
read_constraints func
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -multiple_clock -loops]} {
    lappend failures timing
}

# Check that every macro is fixed inside the core, on the manufacturing grid, clear of the others
set block_db [ord::get_db_block]
set core [$block_db getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block_db getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "check: macro $name is [$inst getPlacementStatus], not fixed"
        lappend failures macros
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "check: macro $name leaves the core"
        lappend failures macros
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        puts "check: macro $name is off the manufacturing grid"
        lappend failures macros
    }
    foreach {other other_box} $macros {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "check: macros $name and $other overlap"
            lappend failures macros
        }
    }
    lappend macros $name $box
}
puts "check: [expr {[llength $macros] / 2}] macros"

# Check that every supply pin is on its net and every supply net on the grid
set loose 0
foreach inst [$block_db getInsts] {
    foreach term [$inst getITerms] {
        set type [$term getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 5} {
                puts "check: [$inst getName]/[[$term getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$loose} {
    puts "check: $loose supply pins unconnected"
    lappend failures supply
}
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        lappend failures supply
    }
}

# Check the placement
if {[catch {check_placement -verbose} message]} {
    puts "check: placement: $message"
    lappend failures placement
}

if {[llength $failures]} {
    error "check: placed $block fails: [lsort -unique $failures]"
}
puts "check: placed $block passes"
