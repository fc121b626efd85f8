source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl

suppress_message STA 1140
read_corners {slow fast}
read_db $::env(CTS_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_grt.log
set_dont_use $dont_use_cells
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# capacity kept back for detailed routing, met1 most for pin access
# set here only, after placement, so the placer never inflates cells for them
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1

# the stage stops on overflow, read from the router's own table, with the congestion
# report to read
utl::teeFileBegin $report_dir/grt_route.log
global_route -allow_congestion -congestion_iterations 100 -congestion_report_file $report_dir/grt_congestion.rpt -verbose
utl::teeFileEnd
set file [open $report_dir/grt_route.log]
set route_log [read $file]
close $file
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)\s*$} $route_log -> overflow]} {
  error "no congestion table in $report_dir/grt_route.log"
}
if {$overflow > 0} {
  error "global routing left an overflow of $overflow, see $report_dir/grt_congestion.rpt"
}
estimate_parasitics -global_routing

proc slacks {} {
  return [list [sta::worst_slack -max -scene slow] [sta::worst_slack -max -scene fast] \
    [sta::worst_slack -min -scene slow] [sta::worst_slack -min -scene fast]]
}
set report [open $report_dir/grt_repair.txt w]
puts $report [format "after global route: setup slow %.3f fast %.3f, hold slow %.3f fast %.3f ns" {*}[slacks]]

# repair only what the routed wires broke
lassign [slacks] setup_slow setup_fast hold_slow hold_fast
if {min($setup_slow, $setup_fast) < 0 || min($hold_slow, $hold_fast) < 0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.05 -verbose
  repair_timing -hold -hold_margin 0.05 -verbose
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_repair.rpt
  estimate_parasitics -global_routing
  puts $report [format "after repair:       setup slow %.3f fast %.3f, hold slow %.3f fast %.3f ns" {*}[slacks]]
}

# antennas are repaired on the detailed routes: here the first round found 575 nets
# over the limit and put 3,246 diodes on them, and rerouting the nets that legalizing
# them disturbed had not ended after 30 minutes
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts $report [format "at the end:         setup slow %.3f fast %.3f, hold slow %.3f fast %.3f ns" {*}[slacks]]
close $report

write_db $::env(GRT_DB)

check_supply $block
check_constraints

set timing_report $report_dir/grt_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing_report
