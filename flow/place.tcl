source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl

read_liberty $slow_lib
read_liberty $sram_slow_lib
read_db $::env(GLOBAL_PLACE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_timing_derate -cell_delay -net_delay -early [expr {1 - $derate_cells}]
set_timing_derate -cell_delay -net_delay -late [expr {1 + $derate_cells}]
set_timing_derate -cell_delay -early [expr {1 - $derate_sram}] [get_lib_cells */$sram_master]
set_timing_derate -cell_delay -late [expr {1 + $derate_sram}] [get_lib_cells */$sram_master]
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_place.log
set_dont_use $dont_use_cells
set_wire_parasitics default
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# one tie cell beside each load; synthesis leaves a single tie-high and a single tie-low
# cell, whose nets reached pins in every column and crossed both memory rows
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 1.0 sky130_fd_sc_hd__conb_1/HI

# electrical repair
estimate_parasitics -placement
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
repair_design

# legal placement
pad_npc_cells
detailed_placement
check_placement -verbose
global_connect

write_db $::env(PLACE_DB)

check_macros $block
check_supply $block
check_constraints

# timing at the slow corner
estimate_parasitics -placement
set timing_report $report_dir/place_timing.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $timing_report
report_tns -digits 3 >> $timing_report
report_wns -digits 3 >> $timing_report
report_worst_slack -max -digits 3 >> $timing_report

# add-compare-select loops, each recursion's metric registers back to themselves
set acs_report $report_dir/place_acs.txt
file delete $acs_report
set acs_slack {}
foreach recursion $acs_recursions {
  set registers [get_cells -quiet "*u_${recursion}_acs.state_metric*"]
  if {[llength $registers] == 0} {
    error "no state metric registers of the $recursion recursion"
  }
  set path [find_timing_paths -from $registers -to $registers -path_delay max]
  lappend acs_slack $recursion [get_property $path slack]
  report_checks -path_delay max -from $registers -to $registers -fields {slew cap fanout} \
    -digits 3 >> $acs_report
}

# utilization over the rows created, and cells as placed
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0
set tap_area 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match *tapvpwrvgnd* [$master getName]] || [string match *fill* [$master getName]]
      || [string match *decap* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr placed_cells
  }
}
set summary [open $report_dir/place_summary.txt w]
puts $summary [format "placed cells (no tap, fill or decap)  %d" $placed_cells]
puts $summary [format "row area                             %.0f um2" [expr {$row_area / 1e6}]]
puts $summary [format "utilization over rows                %.1f %%" [expr {100 * $cell_area / $row_area}]]
puts $summary [format "utilization over rows without taps   %.1f %%" [expr {100 * ($cell_area - $tap_area) / $row_area}]]
puts $summary [format "worst setup slack                    %.3f ns" [sta::worst_slack -max]]
puts $summary [format "total negative slack                 %.3f ns" [sta::total_negative_slack -max]]
foreach {recursion slack} $acs_slack {
  puts $summary [format "%-36s %.3f ns" "$recursion ACS loop slack" $slack]
}
close $summary

save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/place.png
