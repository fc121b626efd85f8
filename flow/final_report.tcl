source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl

suppress_message STA 1140
set corners {slow fast}
read_corners $corners
read_db $::env(FINAL_DB)
set report_dir $::env(REPORT_DIR)

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_final.log
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
check_constraints

# slack by corner on the extracted wires
set summary [open $report_dir/final_timing.txt w]
puts $summary [format "%-6s %10s %10s %10s %10s" corner "setup wns" "setup tns" "hold wns" "hold tns"]
foreach corner $corners {
  puts $summary [format "%-6s %10.3f %10.3f %10.3f %10.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $summary

set paths $report_dir/final_paths.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $paths
report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 >> $paths
