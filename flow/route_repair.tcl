source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/incremental.tcl

suppress_message STA 1140
set repair_corners {slow typical fast}
read_corners $repair_corners
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)
set name $::env(REPAIR_NAME)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_$name.log
set_dont_use $dont_use_cells
set_wire_parasitics $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells

# parasitics extracted from the detailed routes, one corner a session. A placement
# estimate comes first, because repair estimates each net it creates from the last source
# set: with the extracted files alone, new nets had no wire at all, and new clkbuf_2
# repeaters drove 400 to 1,100 um nets at up to 2.3 ns of slew (run 07). The global
# routes cannot serve, since they no longer reach every pin that the router did
# (RSZ-0074)
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
proc electrical_misses {} {
  return "[sta::max_slew_violation_count] over slew, [sta::max_capacitance_violation_count] over capacitance"
}
set report [open $report_dir/route_$name.txt w]
puts $report "routed:   [corner_slacks $repair_corners]; [electrical_misses]"

# cells and nets before repair
set prefix $report_dir/$name
record_design $block

# repair on the extracted wires, with margins for the wires that the router lays anew;
# no single-strength buffer, since each new one drives a routed wire. Incremental global
# routing starts only after repair, because repair then estimates from the global routes,
# which no longer reach every pin that the router did (RSZ-0074)
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
repair_design -slew_margin 20 -cap_margin 20
mend_slew $block ${prefix}_slew.txt $report
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
puts $report "repaired: [corner_slacks $repair_corners]; [electrical_misses], new wires estimated"

# new and resized cells are legalized; every other cell stays where it was routed
set changed [changed_cells $block]
legalize_cells $block $changed

# wires of every net on a changed cell, on a flip-flop beside one, and on a cell that an
# earlier run of this stage found a pin without an access point on (DRT-1231)
set blocked [blocked_cells $block ${prefix}_blocked_cells.txt]
global_route -start_incremental
set new_nets [renew_new_nets $block]
set neighbours [row_neighbours $block $changed]
set rerouted [clear_cell_wires [concat $changed $blocked $neighbours]]
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
global_connect
puts $report "repair:   [llength $changed] cells added or resized, [llength $neighbours] flip-flops beside them, $new_nets new nets, $rerouted nets routed again"
route_changes ${prefix}_drt.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt

set antennas [antenna_rounds $block $antenna_rounds $prefix $blocked $report]
puts $report "antennas: $antennas nets over the ratio at the end"
close $report

write_db $::env(REPAIR_DB)

check_supply $block
