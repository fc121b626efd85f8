source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl

suppress_message STA 1140
set repair_corners {slow typical fast}
read_corners $repair_corners
read_db $::env(GRT_ANTENNA_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_grt_repair.log
set_dont_use $dont_use_cells
set_wire_parasitics $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells
source flow/routing.tcl
estimate_parasitics -global_routing
proc report_electrical_counts {} {
  return "[sta::max_slew_violation_count] over slew, [sta::max_capacitance_violation_count] over capacitance"
}
set report [open $report_dir/grt_repair_2.txt w]
puts $report "after antennas:     [corner_slacks $repair_corners]; [report_electrical_counts]"

# a second round for the nets that the antenna repair and the first round routed anew,
# which can detour where the channels and bands are full. With the antennas last, the
# first build of run 10 ended with 441 pins over the slew limit and setup at -0.169 ns.
# It runs in a session of its own: after the antenna repair, incremental routing in the
# same session stopped with EST-0104
utl::teeFileBegin $report_dir/grt_repair_route_2.log
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair_2.rpt
utl::teeFileEnd
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts $report "second round:       [corner_slacks $repair_corners]; [report_electrical_counts]"
close $report

write_db $::env(GRT_DB)

check_supply $block
check_constraints

set timing_report $report_dir/grt_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing_report
report_checks -path_delay min -scenes typical -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/grt_electrical.txt
