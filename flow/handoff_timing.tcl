source flow/config.tcl
source flow/corners.tcl

# one corner and one mode a session, as the sign-off timing reads them
suppress_message STA 1140
set corner $::env(CORNER)
set mode $::env(MODE)
read_corners [list $corner]
read_db $::env(FINAL_DB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_spef -corner $corner $::env(SPEF)
sta::worst_slack_cmd max

set report [open $::env(TIMING_REPORT) w]
puts $report "timing of $::env(FINAL_DB), mode $mode, corner $corner, parasitics $::env(SPEF)"
puts $report ""

# slack
puts $report [format "%-8s %10s %10s %10s" check "wns ns" "tns ns" violators]
foreach check {setup hold} side {max min} {
  puts $report [format "%-8s %10.3f %10.3f %10d" $check \
    [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}
puts $report ""

# clock insertion delay at the registers, midway between early and late as the port budgets count it
puts $report [format "%-9s %6s %8s %8s %8s" clock pins "min ns" "mean ns" "max ns"]
foreach clock_name {core_clk hclk} {
  lassign [::clock_arrival::measure $clock_name] name pins means
  set values {}
  dict for {pin corners} $pins {
    lappend values [sta::time_sta_ui [dict get $corners $corner]]
  }
  if {![llength $values]} {
    error "$clock_name reaches no register"
  }
  puts $report [format "%-9s %6d %8.3f %8.3f %8.3f" $clock_name [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean_clock_arrival $clock_name] [tcl::mathfunc::max {*}$values]]
}
puts $report ""

# electrical limits; the fanout count crashes where no cell or sdc sets a limit
foreach limit {slew capacitance} {
  puts $report [format "max %-12s %6d violators" $limit [sta::max_${limit}_violation_count]]
}
close $report

report_check_types -max_slew -max_capacitance -digits 3 >> $::env(TIMING_REPORT)
report_check_types -violators -max_slew -max_capacitance -digits 3 >> $::env(TIMING_REPORT)
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(TIMING_REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(TIMING_REPORT)

# the constraints as read, with each port budget's reference pin written out
write_sdc $::env(WRITTEN_SDC)
