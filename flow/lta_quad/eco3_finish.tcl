# lta_quad lock-acquired ECO, final database

source flow/lta_quad/setup.tcl
read_def $build/6_final.def
set ::clock_tree_built 1
read_constraints func
check_placement

# Check the spliced wiring against the rules, every pin joined
drt::check_drc -output_file $build/6_final_drc.rpt
set handle [open $build/6_final_drc.rpt]
set markers [read $handle]
close $handle
set violations [regexp -all {violation type} $markers]
puts "report: eco final routing violations $violations"

# Name the spares that join two nets of one marker, for the next attempt to pass over
if {$violations} {
    set avoid {}
    foreach {all sources} [regexp -all -inline {srcs: ([^\n]*)} $markers] {
        set nets [lmap source [regexp -all -inline {net:\S+} $sources] { string range $source 4 end }]
        foreach name $nets {
            foreach term [[[ord::get_db_block] findNet $name] getITerms] {
                set inst [$term getInst]
                if {![string match spare_* [$inst getName]]} continue
                set shared 0
                foreach other [$inst getITerms] {
                    if {[$other getNet] ne "NULL" && [[$other getNet] getName] in $nets} {
                        incr shared
                    }
                }
                if {$shared > 1} {
                    lappend avoid [$inst getName]
                }
            }
        }
    }
    set handle [open $build/eco_avoid.txt a]
    puts $handle [join [lsort -unique $avoid] \n]
    close $handle
    error "eco: $violations routing violations in the spliced layout, at spares [lsort -unique $avoid]"
}
write_db $build/6_final.odb
write_verilog $build/6_final.v

# Time on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_checks -path_delay max -group_path_count 10 -corner slow > $build/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -corner fast > $build/6_final_hold.rpt
report_checks -path_delay min -through [get_pins spare_*/D] -group_path_count 8 -corner fast > $build/6_final_spare_hold.rpt
foreach corner {slow fast} {
    puts [format "report: eco final at %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
