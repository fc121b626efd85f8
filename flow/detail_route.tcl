source flow/config.tcl
source flow/checks.tcl

read_db $::env(GRT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_options [list -output_drc $report_dir/drt_violations.rpt -verbose 1]
detailed_route {*}$route_options
# checkpoint, since a second routing pass takes as long as the first
write_db $::env(ROUTE_DB)

# one more antenna round on the routed wires, then another routing pass
set antenna_rounds 0
while {[check_antennas -report_file $report_dir/drt_antennas.txt] && $antenna_rounds < 1} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
  detailed_route {*}$route_options
  incr antenna_rounds
}

# plain fill only; decap cells placed after routing can break spacing to the wires
set_placement_padding -global -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(ROUTE_DB)

check_supply $block

# violations left by the router and the antenna check on the final wires
set markers 0
if {[file exists $report_dir/drt_violations.rpt]} {
  set file [open $report_dir/drt_violations.rpt]
  set markers [regexp -all -line {^violation type:} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $report_dir/drt_antennas.txt]
set summary [open $report_dir/drt_summary.txt w]
puts $summary "router violations   $markers"
puts $summary "antenna violations  $antennas"
puts $summary "antenna rounds      $antenna_rounds"
close $summary
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {$unrouted ne {}} {
  error "[llength $unrouted] nets left unrouted: [lrange $unrouted 0 9]"
}
