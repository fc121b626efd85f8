# last round on an ECO's repaired database, ahead of its fill. It mends four things:
# - base cells that the ECO stage sized up and moved for lack of room. Each goes back to the
#   master and the place it had in the revision before, where no base cell stands there, and
#   stays there only if every pin stays within its slew and capacitance limits and each
#   corner's worst setup and hold slack stays at or above the smaller of its value before
#   and 0.05 ns, on the extracted wires of the repaired database. A cell moved back is no
#   longer counted among the frozen figures' moved cells. ECO cells standing in its old
#   place are legalized again beside it.
# - pins over the slew or capacitance limit on the extracted wires, mended by sizing their drivers, since a
#   buffer would count against the budget; a base cell grows only into free sites on its
#   right, so that it keeps its place, and no size may take a corner's slack below the
#   floor above.
# - markers that the repair round's router left: the wires of every net with a pin within
#   10 um of a marker and of every net that a marker names are taken out and laid again,
#   together with those of the cells moved, sized or set aside, and of the nets that sizing
#   left over a limit, which also lose the diodes that the ECO's antenna rounds gave them.
# - new flip-flops far from the other sinks of their clock gate's leaf, which took the leaf
#   over the clock pin slew limit, each moved to a copy of that gate with room beside its
#   sinks.
# Antennas on the new wires are counted; the antenna stage's script repairs them in the next
# stage. Every other cell is locked.
source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/incremental.tcl

suppress_message STA 1140
set repair_corners {slow typical fast}
read_corners $repair_corners
read_db $::env(REPAIR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
set report_dir $::env(REPORT_DIR)
set prefix $report_dir/${eco}_clean

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) ${prefix}_sdc.log
set_wire_parasitics $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells
set report [open ${prefix}.txt w]
fconfigure $report -buffering line

foreach corner $repair_corners {
  read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
}

# cells of the revision before, from its DEF
set channel [open $::env(START_DEF)]
set def [read $channel]
close $channel
set start [string first "\nCOMPONENTS " $def]
set end [string first "\nEND COMPONENTS" $def]
if {$start < 0 || $end < 0} {
  error "$::env(START_DEF) has no COMPONENTS section"
}
set start_cells 0
foreach line [split [string range $def $start $end] \n] {
  if {[regexp {^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+) ;$} $line \
        -> name master status x y orient]} {
    set start_master($name) $master
    if {![dict exists {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]} {
      error "unknown orientation $orient of $name in $::env(START_DEF)"
    }
    set start_place($name) [list $x $y [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]]
    incr start_cells
  } elseif {[regexp {^\s*- } $line]} {
    error "unread component line in $::env(START_DEF): $line"
  }
}
unset def
if {$start_cells == 0} {
  error "no placed cell read from $::env(START_DEF)"
}

# cells by row, for the room check
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
}
# the cells in the way of a master at a place: "" where the place is free, else their list
proc blockers_at {inst master x y} {
  global row_cells
  set x2 [expr {$x + [$master getWidth]}]
  set blockers {}
  if {![info exists row_cells($y)]} {
    return [list NULL]
  }
  foreach entry $row_cells($y) {
    lassign $entry x1 other_x2 other
    if {$other ne $inst && $x1 < $x2 && $other_x2 > $x} {
      lappend blockers $other
    }
  }
  return $blockers
}

proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc slack_floor {corners} {
  set floor {}
  foreach corner $corners {
    foreach check {max min} {
      lappend floor [expr {min([sta::worst_slack -$check -scene $corner], 0.05)}]
    }
  }
  return $floor
}
proc slacks_hold {corners floor} {
  set index 0
  foreach corner $corners {
    foreach check {max min} {
      if {[sta::worst_slack -$check -scene $corner] < [lindex $floor $index] - 1e-4} {
        return 0
      }
      incr index
    }
  }
  return 1
}

record_design $block
global_route -start_incremental
puts $report "start:    [corner_slacks $repair_corners]; [electrical_misses] pins over slew or capacitance"
report_check_types -violators -max_slew -max_capacitance -digits 3 > ${prefix}_electrical_start.txt
set misses_before [electrical_misses]
set floor [slack_floor $repair_corners]

# base cells moved since the revision before, each tried back at its old master and place;
# cells of the ECO that stand there are legalized again beside it
set restored {}
set shoved {}
set kept_moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)] || [[$inst getMaster] isFiller]} {
    continue
  }
  lassign $start_place($name) x y orient
  lassign [$inst getLocation] now_x now_y
  if {$now_x == $x && $now_y == $y} {
    continue
  }
  set old_master [[ord::get_db] findMaster $start_master($name)]
  if {$old_master eq "NULL"} {
    error "master $start_master($name) of $name is not in the library"
  }
  set master [$inst getMaster]
  set orient_now [$inst getOrient]
  set in_way [blockers_at $inst $old_master $x $y]
  set base_in_way {}
  foreach other $in_way {
    if {$other eq "NULL" || [info exists start_place([$other getName])]} {
      lappend base_in_way [expr {$other eq "NULL" ? "no row" : [$other getName]}]
    }
  }
  if {$base_in_way ne {}} {
    puts $report "kept:     $name at ($now_x $now_y) as [$master getName]: its old place holds $base_in_way"
    incr kept_moved
    continue
  }
  # the orientation first: setOrient keeps the origin, and a row's mirrored cells have theirs
  # a row above their box
  $inst swapMaster $old_master
  $inst setOrient $orient
  $inst setLocation $x $y
  if {[electrical_misses] <= $misses_before && [slacks_hold $repair_corners $floor]} {
    lappend restored $inst
    lappend shoved {*}$in_way
    set box [$inst getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    puts $report "restored: $name to [$old_master getName] at ($x $y)[expr {$in_way eq {} ? "" : ", [llength $in_way] ECO cells set aside"}]"
  } else {
    set misses [electrical_misses]
    $inst swapMaster $master
    $inst setOrient $orient_now
    $inst setLocation $now_x $now_y
    puts $report "kept:     $name at ($now_x $now_y) as [$master getName]: back at [$old_master getName] it gives\
      $misses pins over a limit and [corner_slacks $repair_corners]"
    incr kept_moved
  }
}
puts $report "moved:    [llength $restored] base cells restored, $kept_moved left where the ECO put them;\
  [corner_slacks $repair_corners]; [electrical_misses] pins over slew or capacitance"

# the ECO's cells that were set aside or made wider each go to the nearest span of free sites
# within 50 um that keeps clear the sites of their padding against npc.2, which a cell of no
# pair of the npc list does not have; a diode may go 100 um, since the rows between the
# memories hold no free pair of sites within 50 um of some of them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  lappend row_spans($row_y) [list $row_x $row_end [$row getOrient]]
}
foreach {master sides} $npc_padding {
  set npc_sides($master) $sides
}
# sites that a cell keeps clear on its left or right (0 or 1) against npc.2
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
# the nearest span to the cell's place, or to a target {x y}; with probe set, the span's cost
# in um and place, and the cell stays
proc free_place {inst reach {target {}} {probe 0}} {
  global row_cells row_spans site_width dbu
  set width [[$inst getMaster] getWidth]
  if {$target eq {}} {
    set box [$inst getBBox]
    set want_x [$box xMin]
    set want_y [$box yMin]
  } else {
    lassign $target want_x want_y
  }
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
        # the gap keeps the padding of the cell placed and of both neighbours
        set clear_left [expr {max([npc_clear $inst left], [npc_clear $left_cell right])}]
        set clear_right [expr {max([npc_clear $inst right], [npc_clear $right_cell left])}]
        set low [expr {$start + $clear_left * $site_width}]
        set high [expr {min($x1, $span_end) - $clear_right * $site_width - $width}]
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
  if {$best eq ""} {
    return ""
  }
  if {$probe} {
    return [list [expr {$best_cost / double($dbu)}] {*}$best]
  }
  lassign $best x y orient
  # the antenna rounds leave their diodes FIRM, which takes no new place or orientation
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend row_cells($y) [list $x [expr {$x + $width}] $inst]
  return [expr {$best_cost / double($dbu)}]
}
set displacement 0.0
foreach inst [lsort -unique $shoved] {
  set reach [expr {[[$inst getMaster] getName] eq $antenna_diode ? 100 : 50}]
  set moved [free_place $inst $reach]
  if {$moved eq ""} {
    error "no free span for [$inst getName] within $reach um of its place"
  }
  set displacement [expr {max($displacement, $moved)}]
}
puts $report "aside:    [llength [lsort -unique $shoved]] ECO cells set aside, up to [format %.1f $displacement] um"

# a new flip-flop more than 20 um from the base sinks of its clock gate's leaf, which can
# take the leaf over 150 ps of clock pin slew at tt: the held and shadow leaves lie where the
# rows hold no free span for a flip-flop within 70 um. Such a flip-flop moves to the leaf of a copy of
# the same clock gate (the same gated clock) with a free span within 40 um of one of its base
# sinks, and takes that span; each um counts, each sink of the leaf 25 um and each new sink
# 40 um more, so that the new flip-flops spread over the copies
proc gate_family {name} {
  if {[regexp {^(.*)_([0-9]+)$} $name -> family index]} {
    return $family
  }
  return $name
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match *sdlclkp* [[$driver getMaster] getName]]} {
    lappend family_leaves([gate_family [$driver getName]]) $net
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc leaf_sinks {leaf skip} {
  global antenna_diode
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $skip
        && [[[$iterm getInst] getMaster] getName] ne $antenna_diode} {
      lappend sinks [$iterm getInst]
    }
  }
  return $sinks
}
set rehung {}
set old_leaves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)] || ![regexp {__sdf} [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *sdlclkp* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [centre $inst] fx fy
  set nearest ""
  foreach sink [leaf_sinks $leaf $inst] {
    if {![info exists start_place([$sink getName])]} {
      continue
    }
    lassign [centre $sink] sx sy
    set distance [expr {(abs($sx - $fx) + abs($sy - $fy)) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest <= 20} {
    continue
  }
  set best ""
  foreach candidate $family_leaves([gate_family [$driver getName]]) {
    set sinks [leaf_sinks $candidate $inst]
    set count [llength $sinks]
    set new_count 0
    foreach sink $sinks {
      if {![info exists start_place([$sink getName])]} {
        incr new_count
      }
    }
    foreach sink $sinks {
      if {![info exists start_place([$sink getName])]} {
        continue
      }
      set box [$sink getBBox]
      set found [free_place $inst 40 [list [$box xMin] [$box yMin]] 1]
      if {$found ne ""} {
        set cost [expr {[lindex $found 0] + 25.0 * $count + 40.0 * $new_count}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $candidate $found]
        }
      }
    }
  }
  if {$best eq ""} {
    puts $report "leaf:     $name stays on [$leaf getName], $nearest um from its base sinks: no free span within\
      40 um of a base sink of a copy of [gate_family [$driver getName]]"
    continue
  }
  lassign $best cost candidate found
  lassign $found moved x y orient
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $candidate
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend row_cells($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
  lappend rehung $inst
  lappend old_leaves $leaf
  puts $report "leaf:     $name from [$leaf getName] ($nearest um from its base sinks) to [$candidate getName],\
    [llength [leaf_sinks $candidate $inst]] other sinks, [format %.1f $moved] um from a base sink"
}
puts $report "leaves:   [llength $rehung] new flip-flops moved to another leaf of their clock gate"

# pins over a limit, mended by sizing alone, since a new cell would count against the ECO's
# budget: a cell of the ECO that drives such a net takes the smallest stronger size of its
# kind that brings the count lowest, and the nearest free span for it, or keeps its size; a
# base cell only where the sites on its right are free, so that it keeps its place
proc stronger_masters {master} {
  global dont_use_cells
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> kind size]} {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp "^${kind}_(\\d+)\$" [$other getName] -> other_size] && $other_size > $size} {
        set barred 0
        foreach pattern $dont_use_cells {
          if {[string match $pattern [$other getName]]} {
            set barred 1
          }
        }
        if {!$barred} {
          lappend found [list $other_size $other]
        }
      }
    }
  }
  set masters {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend masters [lindex $entry 1]
  }
  return $masters
}
set sized {}
set sized_base 0
set unmended {}
foreach pin [slew_violators ${prefix}_slew_start.txt] {
  set sta_pin [get_pins -quiet $pin]
  if {$sta_pin eq {}} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
  if {[info exists net_seen([$net getName])]} {
    continue
  }
  set net_seen([$net getName]) 1
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    lappend unmended [$net getName]
    continue
  }
  set master [$driver getMaster]
  set is_base [info exists start_place([$driver getName])]
  # the smallest size with the fewest pins over a limit
  set fewest [electrical_misses]
  set best ""
  foreach stronger [stronger_masters $master] {
    if {$is_base} {
      lassign [$driver getLocation] x y
      if {[blockers_at $driver $stronger $x $y] ne {}} {
        break
      }
    }
    $driver swapMaster $stronger
    set misses [electrical_misses]
    if {$misses < $fewest && [slacks_hold $repair_corners $floor]} {
      set fewest $misses
      set best $stronger
    }
  }
  if {$best eq ""} {
    $driver swapMaster $master
    lappend unmended [$net getName]
    continue
  }
  $driver swapMaster $best
  if {$is_base} {
    incr sized_base
    set box [$driver getBBox]
    lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] $driver]
    set moved 0.0
  } else {
    set moved [free_place $driver 50]
    if {$moved eq ""} {
      $driver swapMaster $master
      puts $report "unsized:  [$driver getName] as [$master getName]: no room for [$best getName] within 50 um"
      lappend unmended [$net getName]
      continue
    }
    lappend sized $driver
  }
  puts $report "sized:    [$driver getName] from [$master getName] to [$best getName] for [$net getName], moved\
    [format %.1f $moved] um"
}
report_check_types -violators -max_slew -max_capacitance -digits 3 > ${prefix}_electrical_sized.txt
puts $report "sizes:    [llength $sized] ECO cells and $sized_base base cells sized; [llength $unmended] nets left over\
  a limit ($unmended); [corner_slacks $repair_corners]; [electrical_misses] pins over slew or capacitance"


# a net still over a limit loses the diodes that the ECO's antenna rounds put on it (in run
# 16 one of two pins had 11, and its wire grew sevenfold), and is routed again; the antenna
# rounds below give it back what its new wire needs
set diodes_off 0
set slow_nets {}
foreach name $unmended {
  set net [$block findNet $name]
  lappend slow_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_diode && ![info exists start_place([$inst getName])]} {
      set destroyed($inst) 1
      odb::dbInst_destroy $inst
      incr diodes_off
    }
  }
}
puts $report "diodes:   $diodes_off diodes of the ECO taken off [llength $slow_nets] nets still over a limit"

# nets that a marker of the repair round's router names, and nets with a pin within 10 um of one
set reach [expr {10 * $dbu}]
set boxes {}
set source_nets {}
set channel [open $::env(DRT_REPORT)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*srcs:} $line]} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      lappend source_nets $name
    }
  }
  if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
    lappend boxes [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
      [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
  }
}
close $channel
set markers [llength $boxes]
set marker_nets {}
if {$markers > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach iterm [$net getITerms] {
      set box [[$iterm getInst] getBBox]
      foreach marker $boxes {
        lassign $marker x1 y1 x2 y2
        if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
          set near 1
          break
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      lappend marker_nets $net
    }
  }
}
foreach name [lsort -unique $source_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "$::env(DRT_REPORT) names net $name, which is not in the design"
  }
  if {![$net isSpecial]} {
    lappend marker_nets $net
  }
}
set marker_nets [lsort -unique $marker_nets]

# overlaps and rows are checked with the padding against npc.2 taken off: the places above keep
# a site clear, and the repair round's diodes abut padded cells where no pair of the npc list
# forms (a diode before and2_0)
foreach {master sides} $npc_padding {
  set_placement_padding -masters $master -left 0 -right 0
}
check_placement -verbose
pad_npc_cells
set blocked [blocked_cells $block ${prefix}_blocked_cells.txt]
set live {}
foreach inst [lsort -unique [concat $restored $shoved $sized $rehung]] {
  if {![info exists destroyed($inst)]} {
    lappend live $inst
  }
}
set rerouted [clear_cell_wires [concat $live $blocked]]
foreach net [concat $marker_nets $slow_nets [lsort -unique $old_leaves]] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $report "markers:  $markers left by the repair round, [llength $marker_nets] nets near them; $rerouted nets routed again"
if {$rerouted > 0} {
  global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
  global_connect
  route_changes ${prefix}_drt.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt
} else {
  global_route -end_incremental
  file copy -force $::env(DRT_REPORT) ${prefix}_drt_violations.rpt
}

# antennas are counted here and repaired by the antenna stage's script in a session of its
# own: repair_antennas in this session, after the diodes above were taken out, crashed (signal
# 11 in dbInst::getBBox, called from RepairAntennas::setDiodeLoc)
set violations [check_antennas -report_file ${prefix}_antennas.txt]
set channel [open ${prefix}_drt_violations.rpt]
set left [regexp -all -line {^violation type:} [read $channel]]
close $channel
puts $report "end:      $left router markers, $violations nets over the antenna ratio"
close $report

write_db $::env(CLEAN_DB)
