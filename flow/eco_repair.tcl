# repair of an ECO's routed database on its own extracted wires, ahead of its fill, as the
# base's second repair round does, since the ECO stage repairs on placement estimates and the
# routed wires of its long nets come out slower. The stage also renames nets named like a
# cell, which would make the netlist unreadable, and moves new loads on an input port behind
# its buffer. New
# flip-flops far from their leaf's sinks are left to the last round, which moves them once
source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/incremental.tcl

suppress_message STA 1140
set repair_corners {slow typical fast}
read_corners $repair_corners
read_db $::env(ANTENNA_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
set report_dir $::env(REPORT_DIR)
set prefix $report_dir/${eco}_repair

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) ${prefix}_sdc.log
set_dont_use $dont_use_cells
set_wire_parasitics $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells
set report [open ${prefix}.txt w]
fconfigure $report -buffering line

# the rows are legalized without fill; the fill stage fills them again
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    incr fill
  }
}
if {$fill > 0} {
  remove_fillers
}

record_design $block
global_route -start_incremental

# a load of an input port other than its buffer moves behind the buffer
set touched {}
set moved_loads 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  # the port's buffer is its input buffer, or the hold delay cell that took its place
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[regexp {__(clk)?(buf|dly)[a-z0-9]*_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    continue
  }
  set buffer [lindex $buffers 0]
  set buffered [[$buffer findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $buffer && [$iterm isInputSignal]
        && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      $iterm disconnect
      $iterm connect $buffered
      incr moved_loads
      lappend touched $net $buffered
    }
  }
}
puts $report "ports:    $moved_loads port loads moved behind their buffers"

# extracted wires, and placement estimates for the nets created here. They are read after
# the edits above: an edit of a net that holds extracted wires stopped repair_design
# (EST-0104), while a moved pin only leaves a warning
estimate_parasitics -placement
foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}
proc electrical_misses {} {
  return "[sta::max_slew_violation_count] over slew, [sta::max_capacitance_violation_count] over capacitance"
}
puts $report "routed:   [corner_slacks $repair_corners]; [electrical_misses]"

# a net named like a cell makes the netlist unreadable, so it takes a suffix; renamed
# after the SPEF is read, it keeps its extracted wires. It stays the same net to the global
# router, so it must not count as new: renew_new_nets replaced 21 renamed nets, some of them
# on moved flip-flops, and global_route -end_incremental then stopped on signal 11
set renamed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$block findInst [$net getName]] ne "NULL"} {
    set name "[$net getName]_net"
    $net rename $name
    set net_before($name) 1
    incr renamed
  }
}
puts $report "names:    $renamed nets renamed"


# repair_design on the nets over a limit on their extracted wires, every other net held
set violating {}
foreach pin [slew_violators ${prefix}_slew.txt] {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin ne {}} {
    lappend violating [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  }
}
foreach net [lsort -unique $violating] {
  set repair_net([$net getName]) 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![info exists repair_net([$net getName])]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
repair_design -slew_margin 20 -cap_margin 20
foreach net $held_nets {
  $net setDoNotTouch 0
}
# nets that repair_design leaves over the limit: the scan enable tree, which case analysis
# holds constant, and nets whose estimate it trusts, mended as in the base's repair round
set mended [mend_slew $block ${prefix}_mend.txt $report]
puts $report "repaired: [corner_slacks $repair_corners]; [electrical_misses]; [array size repair_net] nets over the slew limit repaired, $mended mended"
report_check_types -violators -max_slew -digits 3 > ${prefix}_slew_left.txt

# new, resized and moved cells are legalized with every other cell locked
set changed [changed_cells $block]
legalize_cells $block $changed

# wires of the nets on changed cells and of the nets whose pins moved
set blocked [blocked_cells $block ${prefix}_blocked_cells.txt]
set new_nets [renew_new_nets $block]
set rerouted [clear_cell_wires [concat $changed $blocked]]
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
global_connect
set added 0
foreach inst $changed {
  if {![info exists master_before([$inst getName])]} {
    incr added
  }
}
puts $report "route:    [llength $changed] cells added, resized or moved ($added added), $new_nets new nets, $rerouted nets routed again"
route_changes ${prefix}_drt.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt

# antennas on the new routes, repaired as the antenna stage does
set violations [check_antennas -report_file ${prefix}_antennas_0.txt]
for {set round 1} {$round <= $::env(ANTENNA_ROUNDS) && $violations > 0} {incr round} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_antennas $antenna_diode -iterations 1
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  route_changes ${prefix}_drt_antennas_$round.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt
  set violations [check_antennas -report_file ${prefix}_antennas_$round.txt]
}
puts $report "antennas: $violations nets over the ratio at the end"
close $report

write_db $::env(REPAIR_DB)
