# Worst setup and hold slack of the flat design

# Report the worst slack of each side
puts "SLACK setup [worst_slack -max] [total_negative_slack -max]"
puts "SLACK hold [worst_slack -min] [total_negative_slack -min]"

# Write the worst paths to the log
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
