# worst setup paths of the reliability buffers' read port at the slow corner, on the
# extracted wires of a revision's final database: into the read select and address, out of
# the read data, and into and out of the arbiter's request flags of ECO 2, which compare the
# words held in each buffer with the arbiter threshold. The ECO revisions' run records set
# these beside the base's
source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl

suppress_message STA 1140
read_corners {slow}
read_db $::env(FINAL_DB)
set ::clock_tree_built 1
set report_path $::env(READ_PATHS)
read_constraints $::env(FUNC_SDC) [file rootname $report_path]_sdc.log
read_spef -corner slow $::env(SPEF_DIR)/slow.spef

set report [open $report_path w]
puts $report [format "%-34s %9s %9s  %s" "read port path" "slack ns" "data ns" "start -> end"]
set groups {
  {into read select and address} to {*u_reliability_buffer.u_macro/csb1 *u_reliability_buffer.u_macro/addr1[*]}
  {out of read data} from {*u_reliability_buffer.u_macro/dout1[*]}
  {into the arbiter request flags} to {u_arbiter.above*/D}
  {out of the arbiter request flags} from {u_arbiter.above*/CLK}
}
foreach {label direction patterns} $groups {
  set pins [get_pins -quiet $patterns]
  if {[llength $pins] == 0} {
    if {[string match *arbiter* $label]} {
      puts $report [format "%-34s %9s %9s  %s" $label - - "none in this revision"]
      continue
    }
    error "no pins match $patterns"
  }
  set path [lindex [find_timing_paths -path_delay max -scenes slow -$direction $pins -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path $direction $patterns"
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  # the data path's delay, from its start to its end
  set points [get_property $path points]
  set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
  puts $report [format "%-34s %9.3f %9.3f  %s -> %s" $label [get_property $path slack] $delay $start $endpoint]
}
close $report
