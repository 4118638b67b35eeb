# Hand-off SDC of one mode at one corner

set corners [list $::env(CORNER)]
set mode $::env(MODE)
source flow/$::env(BLOCK)/setup.tcl
set views $build/views
read_db $build/6_final.odb
read_spef $views/${block}_$corners.spef

# Constrain the built tree with the project's constraints
set ::clock_tree_built 1
read_constraints $mode

# Write the constraints as the timer holds them
file mkdir $build/port_slack
set written $build/port_slack/$mode.$corners.written.sdc
write_sdc -digits 4 $written

# Resolve each port budget's reference pin to a number from the clock pin. An input's
# launch takes the reference register's late arrival for setup and its early arrival for
# hold, and an output's capture the other way round.
set handoff [open $views/$block.$mode.$corners.sdc w]
puts $handoff "# $block $mode constraints at the $corners corner, generated from constraints/$config.$mode.sdc"
puts $handoff "# by flow/common/views_sdc.tcl, in the views rule of the Makefile (or of eco/eco.mk for a"
puts $handoff "# revision). Each port budget counts from the clock pin, the registers' mean clock arrival"
puts $handoff "# at this corner added."
set source [open $written]
set resolved 0
foreach line [split [read $source] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line \
            -> command direction budget options name ports]} {
        puts $handoff $line
        continue
    }
    if {[string match "*-clock_fall*" $options]} {
        error "views_sdc: $command on a falling clock edge has no rule here: $line"
    }
    set pin [get_pins $name]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    set sides [regexp -all -inline {\-m(?:in|ax)\M} $options]
    if {![llength $sides]} {
        set sides {-min -max}
    }
    foreach side $sides {
        set arrival [expr {($side eq "-max") == ($direction eq "input") ? $late : $early}]
        set value [expr {$direction eq "input" ? $budget + $arrival : $budget - $arrival}]
        regsub -all {\s-m(?:in|ax)\M} $options "" rest
        puts $handoff [format "%s %.4f %s %s %s" $command $value $rest $side $ports]
    }
    incr resolved
}
close $source
close $handoff
puts "report: $mode constraints at $corners written for hand-off, $resolved port delays resolved from their reference pins"

# Record the port slacks for the hand-off check, which times the views in OpenSTA. The
# timer gives an output whose budget names a reference pin the common-path credit between
# that pin and the launch register, which no number from the clock pin can carry, and
# OpenSTA has no joint switching of a gate's inputs. Both are left out of the record.
source flow/common/port_slack.tcl
set as_routed [port_slacks]
set sta_crpr_enabled 0
source tools/hooks/views_sdc.tcl
set record [open $build/port_slack/$mode.$corners.txt w]
set change {0.0 none}
dict for {name slacks} [port_slacks] {
    puts $record "$name $slacks"
    foreach before [dict get $as_routed $name] after $slacks {
        if {$before ne "INF" && $after ne "INF" && abs($before - $after) > [lindex $change 0]} {
            set change [list [expr {abs($before - $after)}] $name]
        }
    }
}
close $record
puts [format "report: %s port slacks at %s recorded, %.1f ps at most from the timer's own, at %s" \
    $mode $corners {*}$change]
