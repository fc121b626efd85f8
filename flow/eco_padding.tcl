# diodes that abut a cell inside its padding against npc.2 move to the nearest span of two
# free sites that keeps every neighbour's padding, within 50 um, and their nets are routed
# again. A diode forms no pair of the npc list, but the fill stage checks every padding
source flow/config.tcl
source flow/checks.tcl
source flow/incremental.tcl

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
set report_dir $::env(REPORT_DIR)
set prefix $report_dir/${eco}_padding

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells
set report [open ${prefix}.txt w]
fconfigure $report -buffering line

# nets over the antenna ratio in a checker's report, which must name as many as it counted
proc over_ratio_nets {file count} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set nets {}
  set net ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net]} {
    } elseif {[string match *VIOLATED* $line]} {
      if {$net eq ""} {
        error "$file: a violation outside a net's section: $line"
      }
      lappend nets $net
    }
  }
  set nets [lsort -unique $nets]
  if {[llength $nets] != $count} {
    error "$file names [llength $nets] nets over the ratio, and the checker counted $count"
  }
  return $nets
}

# a net that the stage before left over the ratio stays listed; one that the moves put over
# stops the stage
set carried [over_ratio_nets ${prefix}_antennas_before.txt [check_antennas -report_file ${prefix}_antennas_before.txt]]

foreach {master sides} $npc_padding {
  set npc_sides($master) $sides
}
# sites that a cell keeps clear on one side against npc.2
proc npc_clear {inst side} {
  global npc_sides
  if {$inst eq ""} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![info exists npc_sides($master)]} {
    return 0
  }
  return [lindex $npc_sides($master) [expr {$side eq "left" ? 0 : 1}]]
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend row_spans($row_y) [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}

# diodes inside a neighbour's padding
set misplaced {}
foreach y [array names row_cells] {
  set cells [lsort -integer -index 0 $row_cells($y)]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x1 left_x2 left
    lassign [lindex $cells $index] right_x1 right_x2 right
    set gap [expr {($right_x1 - $left_x2) / $site_width}]
    if {$gap < max([npc_clear $left right], [npc_clear $right left])} {
      foreach inst [list $left $right] {
        if {[[$inst getMaster] getName] eq $antenna_diode} {
          lappend misplaced $inst
        }
      }
      if {[[$left getMaster] getName] ne $antenna_diode && [[$right getMaster] getName] ne $antenna_diode} {
        error "[$left getName] and [$right getName] abut inside a padding, and neither is a diode"
      }
    }
  }
}
set misplaced [lsort -unique $misplaced]

# the nearest span for a cell that keeps its own and both neighbours' padding
proc padded_place {inst reach} {
  global row_cells row_spans site_width dbu
  set width [[$inst getMaster] getWidth]
  set box [$inst getBBox]
  set want_x [$box xMin]
  set want_y [$box yMin]
  set best ""
  set best_cost ""
  foreach y [array names row_spans] {
    set dy [expr {abs($y - $want_y)}]
    if {$dy > $reach * $dbu} {
      continue
    }
    set taken {}
    if {[info exists row_cells($y)]} {
      foreach entry $row_cells($y) {
        if {[lindex $entry 2] ne $inst} {
          lappend taken $entry
        }
      }
    }
    set taken [lsort -integer -index 0 $taken]
    foreach span $row_spans($y) {
      lassign $span span_x span_end orient
      set start $span_x
      set left_cell ""
      foreach interval [concat $taken [list [list $span_end $span_end ""]]] {
        lassign $interval x1 x2 right_cell
        if {$x2 <= $span_x || $x1 > $span_end} {
          continue
        }
        set low [expr {$start + max([npc_clear $inst left], [npc_clear $left_cell right]) * $site_width}]
        set high [expr {min($x1, $span_end) - max([npc_clear $inst right], [npc_clear $right_cell left]) * $site_width - $width}]
        if {$high >= $low} {
          set x [expr {min(max($want_x, $low), $high)}]
          set x [expr {$span_x + (($x - $span_x + $site_width - 1) / $site_width) * $site_width}]
          if {$x > $high} {
            set x [expr {$x - $site_width}]
          }
          if {$x >= $low} {
            set cost [expr {abs($x - $want_x) + $dy}]
            if {$cost <= $reach * $dbu && ($best_cost eq "" || $cost < $best_cost)} {
              set best_cost $cost
              set best [list $x $y $orient]
            }
          }
        }
        if {$x2 > $start} {
          set start $x2
          set left_cell $right_cell
        }
      }
    }
  }
  return $best
}

global_route -start_incremental
set nets {}
foreach inst $misplaced {
  set place [padded_place $inst 50]
  if {$place eq ""} {
    error "no span for [$inst getName] within 50 um that keeps its neighbours' padding"
  }
  lassign $place x y orient
  lassign [$inst getLocation] old_x old_y
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend row_cells($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  set net [[$inst findITerm DIODE] getNet]
  if {$net ne "NULL"} {
    lappend nets $net
  }
  puts $report "moved:    [$inst getName] from ($old_x $old_y) to ($x $y)"
}
set blocked [blocked_cells $block ${prefix}_blocked_cells.txt]
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
clear_cell_wires $blocked
global_route -end_incremental
global_connect
if {$misplaced ne {}} {
  route_changes ${prefix}_drt.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt
} else {
  file copy -force $::env(ROUTE_DRT_REPORT) ${prefix}_drt_violations.rpt
}
check_placement -verbose
set over [over_ratio_nets ${prefix}_antennas.txt [check_antennas -report_file ${prefix}_antennas.txt]]
set added {}
foreach net $over {
  if {$net ni $carried} {
    lappend added $net
  }
}
puts $report "padding:  [llength $misplaced] diodes moved, [llength $over] nets over the antenna ratio,\
  [llength $carried] of them over before the moves: $carried"
close $report
if {$added ne {}} {
  error "[llength $added] nets over the antenna ratio after the diodes moved that were within it before: $added"
}

write_db $::env(PADDING_DB)
