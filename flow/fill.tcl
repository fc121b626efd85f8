source flow/config.tcl
source flow/checks.tcl

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# no antenna round and no ECO in this pass. One round on the detailed routes found 508
# nets over the limit and put 2,176 diodes on them, and the router's pass over the changes
# stopped on a pin that legalizing them had left without an access point (DRT-1231 on a
# RESET_B pin of u_regs); the antenna violations and the first pass's markers stand as
# listed misses
set before [check_antennas -report_file $report_dir/fill_antennas_before.txt]

# plain fill only; decap cells placed after routing can break spacing to the wires
set_placement_padding -global -left 0 -right 0
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $::env(FILL_DB)

check_supply $block

# router markers of the routing pass and antennas on the final wires
set file [open $report_dir/drt_violations.rpt]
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
