# ECO 2's own settings for the ECO stage (flow/eco.tcl), which sources this file where it
# sources a revision's patch
source $::env(ECO_PATCH_TCL)

# no diode rounds in the stage: the antenna stage that follows repairs with the fill out
set antenna_rounds 0

# ECO 2's mask sits at the head of the link's word path through the arbiter. Setup repair
# may size the old gates of the arbiter and of the link stage that carry it, which the ECO
# must change; their buffers and inverters, which the repair could take out, and every other
# base cell stay held. Repair can stop on a buffer in front of a held gate (ODB-0370): a stop
# here is written to the stage's report and the stage goes on, so that the routed database
# and sign-off give the slack it leaves
rename repair_timing eco_stage_repair_timing
proc repair_timing {args} {
  global block report
  set released {}
  if {[lsearch -exact $args -setup] >= 0} {
    foreach inst [$block getInsts] {
      if {[$inst isDoNotTouch] && [regexp {^u_(arbiter|link)\.} [$inst getName]]
          && ![regexp {__(clk)?(buf|dly|inv)} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend released $inst
      }
    }
    puts $report "timing:   [llength $released] held cells of the arbiter and the link stage free for setup repair"
  }
  set failed [catch {uplevel 1 [list eco_stage_repair_timing {*}$args]} message]
  foreach inst $released {
    if {![catch {$inst getName}]} {
      $inst setDoNotTouch 1
    }
  }
  if {$failed} {
    puts $report "timing:   repair_timing $args stopped: $message"
  }
  puts $report "timing:   after repair_timing $args: [corner_slacks {slow typical fast}]"
}
