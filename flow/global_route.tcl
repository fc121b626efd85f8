source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl

suppress_message STA 1140
set repair_corners {slow typical fast}
read_corners $repair_corners
read_db $::env(CTS_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_grt.log
set_dont_use $dont_use_cells
set_wire_parasitics $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells

source flow/routing.tcl

# the stage stops on overflow, read from the router's own table, with the congestion
# report to read
proc routed_overflow {log_file} {
  set file [open $log_file]
  set route_log [read $file]
  close $file
  set tables [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+\d+\s*$} $route_log]
  if {$tables eq {}} {
    error "no congestion table in $log_file"
  }
  return [lindex [lindex $tables end] end]
}
utl::teeFileBegin $report_dir/grt_route.log
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
utl::teeFileEnd
set overflow [routed_overflow $report_dir/grt_route.log]
if {$overflow > 0} {
  error "global routing left an overflow of $overflow, see $report_dir/grt_congestion.rpt"
}
estimate_parasitics -global_routing
proc report_electrical_counts {} {
  return "[sta::max_slew_violation_count] over slew, [sta::max_capacitance_violation_count] over capacitance"
}
set report [open $report_dir/grt_repair.txt w]
puts $report "after global route: [corner_slacks $repair_corners]"

# repair on the global routes, slew and capacitance first
utl::teeFileBegin $report_dir/grt_repair_route.log
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
utl::teeFileEnd
estimate_parasitics -global_routing
puts $report "after repair:       [corner_slacks $repair_corners]; [report_electrical_counts]"

# antennas on the global routes: jumpers first, then diodes; a round took about 80 s here
utl::teeFileBegin $report_dir/grt_antennas.log
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
utl::teeFileEnd
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts $report "after antennas:     [corner_slacks $repair_corners]; [report_electrical_counts]"

close $report

write_db $::env(GRT_ANTENNA_DB)
