# Worst setup and hold slack of the flat design

# Report the worst slack of each side
puts "SLACK setup [worst_slack -max] [total_negative_slack -max]"
puts "SLACK hold [worst_slack -min] [total_negative_slack -min]"

# Name the worst path of each side. The groups come in their own order, path delay
# first, so the paths are sorted by slack over every group.
foreach {side delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} {
        puts "WORST $side none"
        continue
    }
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts "WORST $side [get_property $path slack] $startpoint $endpoint"
}

# Write the worst path of each group to the log, worst first
report_checks -path_delay max -sort_by_slack -digits 1
report_checks -path_delay min -sort_by_slack -digits 1
