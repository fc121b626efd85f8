source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl

suppress_message STA 1140
set repair_corners {slow typical fast}
read_corners $repair_corners
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_repair.log
set_dont_use $dont_use_cells
set_wire_parasitics $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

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
set report [open $report_dir/route_repair.txt w]
puts $report "routed:   [corner_slacks $repair_corners]; [electrical_misses]"

# cells and nets before repair
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  set net_before([$net getName]) 1
}

# repair on the extracted wires, with margins for the wires that the router lays anew;
# no single-strength buffer, since each new one drives a routed wire. Incremental global
# routing starts only after repair, because repair then estimates from the global routes,
# which no longer reach every pin that the router did (RSZ-0074)
set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
puts $report "repaired: [corner_slacks $repair_corners]; [electrical_misses], new wires estimated"

# new and resized cells are legalized; every other cell stays where it was routed
set changed {}
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend unchanged $inst
    }
  } else {
    lappend changed $inst
  }
}
foreach inst $unchanged {
  $inst setPlacementStatus LOCKED
}
# a new or resized cell keeps a site clear on each side: abutting a routed cell, one left a
# flip-flop's reset pin without an access point and the router stopped (DRT-1231)
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $unchanged {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net on a changed cell are routed again, and of every net on a cell that an
# earlier run of this stage found a pin without an access point on (DRT-1231): the router
# then meets the other nets' wires over that cell, which it does not move
set blocked_cells {}
set blocked_file $report_dir/repair_blocked_cells.txt
if {[file exists $blocked_file]} {
  set file [open $blocked_file]
  foreach name [split [string trim [read $file]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$blocked_file names $name, which is not in the design"
    }
    lappend blocked_cells $inst
  }
  close $file
}
# the global router routes again only the nets it sees change, so each net that repair
# created is replaced by a new one of the same name
global_route -start_incremental
set new_nets 0
foreach net [$block getNets] {
  if {[info exists net_before([$net getName])] || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set copy [odb::dbNet_create $block "${name}_copy"]
  $copy setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $copy
  }
  odb::dbNet_destroy $net
  $copy rename $name
  incr new_nets
}
# and of every flip-flop within a site or two of a changed cell in its row: beside such
# cells the router found reset pins without an access point (DRT-1231) on one cell after
# another, three runs of the stage in a row (run 12)
set neighbours {}
foreach inst $unchanged {
  if {[regexp {__s?df} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend row_flops([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}
set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst $changed {
  set box [$inst getBBox]
  if {![info exists row_flops([$box yMin])]} {
    continue
  }
  foreach entry $row_flops([$box yMin]) {
    lassign $entry x1 x2 flop
    if {$x1 < [$box xMax] + $reach && $x2 > [$box xMin] - $reach} {
      lappend neighbours $flop
    }
  }
}
set neighbours [lsort -unique $neighbours]
set rerouted 0
foreach inst [concat $changed $blocked_cells $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/repair_congestion.rpt
global_connect
puts $report "repair:   [llength $changed] cells added or resized, [llength $neighbours] flip-flops beside them, $new_nets new nets, $rerouted nets routed again"

# a pin without an access point stops the router (DRT-1231); its cell is written down
# for the next run of the stage, and this one fails. Rerouting that cell's nets in the
# same session after the stop left 1,491 markers after 20 passes, shorts between a clock
# leaf and the nets beside it
proc route_changes {log} {
  global report_dir blocked_file
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $report_dir/repair_drt_violations.rpt -verbose 1 \
    -droute_end_iter 20} message]
  utl::teeFileEnd
  if {$failed} {
    set file [open $log]
    set route_log [read $file]
    close $file
    if {[regexp {Pin (\S+)/\S+ does not have access point} $route_log -> cell_name]} {
      set file [open $blocked_file a]
      puts $file $cell_name
      close $file
    }
    error $message
  }
}
route_changes $report_dir/repair_drt.log

# antennas on the new routes, diodes only, since the nets keep their layers; each round
# routes the nets of the new diodes again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file $report_dir/repair_antennas_$round.txt]
  puts $report "antennas: round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  foreach inst [$block getInsts] {
    set before([$inst getName]) 1
  }
  global_route -start_incremental
  repair_antennas $antenna_diode -iterations 1 -ratio_margin 10 -diode_only
  set diodes {}
  set kept {}
  foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
      lappend diodes $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      lappend kept $inst
    }
  }
  array unset before

  # the repair puts each diode against its gate's cell; abutting a flip-flop, one left
  # the reset pin without an access point (DRT-1231), so the diodes are legalized again
  # with a site clear on each side, every other cell locked
  foreach inst $kept {
    $inst setPlacementStatus LOCKED
  }
  foreach inst $diodes {
    dpl::set_padding_inst $inst 1 1
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the nets of each new diode, and again those of every cell that an earlier run of the
  # stage found a pin without an access point on
  set diode_nets 0
  foreach inst $diodes {
    set net [[$inst findITerm DIODE] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr diode_nets
    }
  }
  foreach inst $blocked_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  global_connect
  puts $report "antennas: round $round, diodes on $diode_nets nets"
  route_changes $report_dir/repair_drt_antennas_$round.log
}
close $report

write_db $::env(REPAIR_DB)

check_supply $block
