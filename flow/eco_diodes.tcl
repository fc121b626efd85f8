# antenna diodes on an ECO's routed database, one at each pin over the ratio, for the last
# round's wires. repair_antennas crashed on ECO 1's last-round database (signal 11 in
# dbInst::getBBox called from RepairAntennas::setDiodeLoc) in a session of its own and with
# -diode_only, so this script places the diodes itself: each goes to the nearest free span of
# two sites within 50 um of its pin's cell (100 um where none is nearer), the diode forms no
# pair of the npc list, and the router lays its net again. Every other cell stays where it is
source flow/config.tcl
source flow/checks.tcl
source flow/incremental.tcl

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
set report_dir $::env(REPORT_DIR)
set prefix $report_dir/${eco}_diodes
set rounds $::env(ANTENNA_ROUNDS)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells
set report [open ${prefix}.txt w]
fconfigure $report -buffering line

set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_width [$diode_master getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend row_spans($row_y) [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax]]
}

# the nearest span of free sites for a diode to a point, within reach um: {x y orient} or ""
proc diode_place {want_x want_y reach} {
  global row_cells row_spans site_width dbu diode_width
  set best ""
  set best_cost ""
  foreach y [array names row_spans] {
    set dy [expr {abs($y - $want_y)}]
    if {$dy > $reach * $dbu} {
      continue
    }
    set taken {}
    if {[info exists row_cells($y)]} {
      set taken [lsort -integer -index 0 $row_cells($y)]
    }
    foreach span $row_spans($y) {
      lassign $span span_x span_end orient
      set start $span_x
      foreach interval [concat $taken [list [list $span_end $span_end]]] {
        lassign $interval x1 x2
        if {$x2 <= $span_x || $x1 > $span_end} {
          continue
        }
        set high [expr {min($x1, $span_end) - $diode_width}]
        if {$high >= $start} {
          set x [expr {min(max($want_x, $start), $high)}]
          set x [expr {$span_x + (($x - $span_x) / $site_width) * $site_width}]
          if {$x < $start} {
            set x [expr {$x + $site_width}]
          }
          if {$x <= $high} {
            set cost [expr {abs($x - $want_x) + $dy}]
            if {$cost <= $reach * $dbu && ($best_cost eq "" || $cost < $best_cost)} {
              set best_cost $cost
              set best [list $x $y $orient]
            }
          }
        }
        set start [expr {max($start, $x2)}]
      }
    }
  }
  return $best
}

# pins over the ratio, read from the checker's report: {net cell} for each
proc violating_pins {file} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set pins {}
  set net ""
  set cell ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      set cell ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)/\S+ } $line -> cell]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq "" || $cell eq ""} {
        error "$file: a violation outside a pin's section: $line"
      }
      lappend pins [list $net $cell]
    }
  }
  return [lsort -unique $pins]
}

set added 0
set violations [check_antennas -report_file ${prefix}_0.txt]
puts $report "round 0: $violations nets over the ratio"
set blocked [blocked_cells $block ${prefix}_blocked_cells.txt]
for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
  global_route -start_incremental
  set nets {}
  foreach entry [violating_pins ${prefix}_[expr {$round - 1}].txt] {
    lassign $entry net_name cell_name
    set net [$block findNet $net_name]
    set cell [$block findInst $cell_name]
    if {$net eq "NULL" || $cell eq "NULL"} {
      error "the antenna report names $net_name and $cell_name, which are not both in the design"
    }
    set box [$cell getBBox]
    set place [diode_place [$box xMin] [$box yMin] 50]
    if {$place eq ""} {
      set place [diode_place [$box xMin] [$box yMin] 100]
    }
    if {$place eq ""} {
      error "no two free sites within 100 um of $cell_name for a diode"
    }
    lassign $place x y orient
    set diode [odb::dbInst_create $block $diode_master "ANTENNA_${eco}_[incr added]"]
    $diode setOrient $orient
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    lappend row_cells($y) [list $x [expr {$x + $diode_width}]]
    lappend nets $net
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  clear_cell_wires $blocked
  global_route -end_incremental
  global_connect
  route_changes ${prefix}_drt_$round.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt
  set violations [check_antennas -report_file ${prefix}_$round.txt]
  puts $report "round $round: diodes on [llength $nets] nets, $violations nets over the ratio"
}
# overlaps and rows are checked with the padding against npc.2 taken off, as in the last round:
# the repair round's diodes abut padded cells where no pair of the npc list forms
foreach {master sides} $npc_padding {
  set_placement_padding -masters $master -left 0 -right 0
}
check_placement -verbose
puts $report "diodes:  $added added, $violations nets over the ratio at the end"
close $report

# the fill stage counts the markers of the last detailed route
if {![file exists ${prefix}_drt_violations.rpt]} {
  file copy $::env(ROUTE_DRT_REPORT) ${prefix}_drt_violations.rpt
}

write_db $::env(ANTENNA_DB)
