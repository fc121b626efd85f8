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

# free area for the ECOs beside the units they change: filler cells inside the box that
# holds the middle 90% of each unit's cells in x and in y
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set eco_units {
  {post-processor 0} {^gen_track\[0\]\.u_track\.u_postproc\.}
  {post-processor 1} {^gen_track\[1\]\.u_track\.u_postproc\.}
  {post-processor 2} {^gen_track\[2\]\.u_track\.u_postproc\.}
  {post-processor 3} {^gen_track\[3\]\.u_track\.u_postproc\.}
  arbiter {^u_arbiter\.}
  {register slave} {^u_(regs|ahb)\.}
}
proc middle_span {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [list [lindex $sorted [expr {int(0.05 * $count)}]] [lindex $sorted [expr {int(0.95 * $count)}]]]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[string match *__fill_* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
set whitespace [open $report_dir/final_whitespace.txt w]
puts $whitespace [format "%-16s %6s %24s %12s %12s" unit cells "box um" "cells um2" "free um2"]
foreach {unit pattern} $eco_units {
  set xs {}
  set ys {}
  set unit_area 0
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
      set unit_area [expr {$unit_area + [$box getDX] * [$box getDY] / $dbu / $dbu}]
    }
  }
  if {$xs eq {}} {
    error "no cells of the $unit"
  }
  lassign [middle_span $xs] x1 x2
  lassign [middle_span $ys] y1 y2
  set free 0
  foreach inst $fillers {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      set free [expr {$free + [$box getDX] * [$box getDY] / $dbu / $dbu}]
    }
  }
  puts $whitespace [format "%-16s %6d %24s %12.0f %12.0f" $unit [llength $xs] \
    [format "%.0f-%.0f x %.0f-%.0f" $x1 $x2 $y1 $y2] $unit_area $free]
}
close $whitespace
