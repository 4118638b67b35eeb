# Synthesis with gatesyn

# Read a setting of the make include
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    return $default
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
set_thread_count [setting SYNTH_THREADS 4]
puts "synth: $top into $out"

# Read the slow corner in every Vt, then the macros, whose Liberty is in other units
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS]
foreach lib [setting SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
read_lef {*}[setting SYNTH_LEFS]

# Take tie cells and port buffers from RVT
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_port_buffer BUFx2_ASAP7_75t_R

# Keep every register of the RTL with its own value, so that checks can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[setting SYNTH_RESETS] ne ""} {
    set_reset_inputs [setting SYNTH_RESETS]
}

# Read the RTL
set options {}
foreach module [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $module
}
foreach define [setting SYNTH_DEFINES] {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}[setting SYNTH_RTL]
link_design

# Keep the clock gates that the RTL places, also those whose enable is constant
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Constrain
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Synthesize
synthesize -effort [setting SYNTH_EFFORT medium] -stages $out/stages
report_results
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
write_netlist $out/1_synth.v

# Count cells by Vt, and stop where SLVT exceeds 32% of them
set netlist [open $out/1_synth.v]
set text [read $netlist]
close $netlist
set total 0
foreach vt {R L SL} {
    set count($vt) [regexp -all -line "^\\s*\\S+_ASAP7_75t_${vt}\\s" $text]
    incr total $count($vt)
}
set share [expr {$total ? 100.0 * $count(SL) / $total : 0.0}]
set report [open $out/synth_vt.txt w]
puts $report [format "cells %d  RVT %d  LVT %d  SLVT %d (%.1f%%)" $total $count(R) $count(L) $count(SL) $share]
close $report
puts [format "synth: cells %d, SLVT %.1f%%" $total $share]
if {$share > 32.0} {
    error "SLVT is [format %.1f $share]% of the cells, over the limit of 32%"
}
