source flow/config.tcl
source flow/checks.tcl

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells

# plain fill only; decap cells placed after routing can break spacing to the wires
set_placement_padding -global -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(FILL_DB)

check_supply $block

# router markers of the last routing pass and antennas on the final wires
set file [open $::env(DRT_REPORT)]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $report_dir/fill_antennas.txt]
set summary [open $report_dir/fill_summary.txt w]
puts $summary "router markers       $markers"
puts $summary "antenna violations   $antennas"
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
