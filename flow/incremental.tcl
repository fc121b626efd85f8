# legalize, route and mend the cells that a step on a routed database has added or changed

# names and masters of every cell, and names of every net, before a change
proc record_design {block} {
  global master_before net_before
  array unset master_before
  array unset net_before
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
  }
  foreach net [$block getNets] {
    set net_before([$net getName]) 1
  }
}

# cells that are new or have another master since record_design
proc changed_cells {block} {
  global master_before
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# new and changed cells are legalized with every other placed cell locked. A changed cell keeps
# a site clear on each side: abutting a routed cell, one left a flip-flop's reset pin without an
# access point and the router stopped (DRT-1231)
proc legalize_cells {block cells} {
  global master_before
  set firm {}
  foreach inst $cells {
    set moving_cell([$inst getName]) 1
    set origin([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
    dpl::set_padding_inst $inst 1 1
    # a port register sized up is still FIRM, and the detailed placer leaves a FIRM cell
    # where it stands, on top of its neighbours
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      lappend firm $inst
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![info exists moving_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement

  # a flip-flop sized up where its row is full can be carried far off its clock leaf (150 um,
  # and 288 ps of clock slew at tt on the leaf). Such a register keeps its old size and place,
  # is not sized again, and the other cells are legalized anew around it
  set reach [expr {25 * [$block getDbUnitsPerMicron]}]
  set kept {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set far {}
    foreach inst $cells {
      set name [$inst getName]
      if {![info exists master_before($name)] || [$inst isDoNotTouch]
          || ![regexp {__s?e?df} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign $origin($name) x0 y0
      if {abs($x - $x0) + abs($y - $y0) > $reach} {
        lappend far $inst
      }
    }
    if {$far eq {}} {
      break
    }
    foreach inst $cells {
      lassign $origin([$inst getName]) x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    foreach inst $far {
      $inst swapMaster [[ord::get_db] findMaster $master_before([$inst getName])]
      $inst setDoNotTouch 1
      dpl::set_padding_inst $inst 0 0
      $inst setPlacementStatus LOCKED
      lappend locked $inst
      lappend kept $inst
    }
    detailed_placement
  }
  puts "legalized: [llength $cells] cells, [llength $kept] flip-flops kept at their old size and place"

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $firm {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

# cells that an earlier run of the stage found a pin without an access point on
proc blocked_cells {block file} {
  set cells {}
  if {[file exists $file]} {
    set channel [open $file]
    foreach name [split [string trim [read $channel]] \n] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$file names $name, which is not in the design"
      }
      lappend cells $inst
    }
    close $channel
  }
  return $cells
}

# the global router routes again only the nets it sees change, so each net created since
# record_design is replaced by a new one of the same name
proc renew_new_nets {block} {
  global net_before
  set count 0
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
    foreach bterm [$net getBTerms] {
      $bterm connect $copy
    }
    odb::dbNet_destroy $net
    $copy rename $name
    incr count
  }
  return $count
}

# flip-flops within a site or two of a changed cell in its row: beside such cells the router
# found reset pins without an access point (DRT-1231) on one cell after another, three runs of
# the repair stage in a row (run 12)
proc row_neighbours {block cells} {
  foreach inst $cells {
    set moving_cell([$inst getName]) 1
  }
  foreach inst [$block getInsts] {
    if {![info exists moving_cell([$inst getName])] && [regexp {__s?df} [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend row_flops([$box yMin]) [list [$box xMin] [$box xMax] $inst]
    }
  }
  set reach [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set neighbours {}
  foreach inst $cells {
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
  return [lsort -unique $neighbours]
}

# wires of every signal net on these cells are taken out, for the router to lay again
proc clear_cell_wires {cells} {
  set count 0
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  return $count
}

# a pin without an access point stops the router (DRT-1231); its cell is written down for the
# next run of the stage, and this one fails. Rerouting that cell's nets in the same session
# after the stop left 1,491 markers after 20 passes, shorts between a clock leaf and the nets
# beside it
proc route_changes {log drc_report blocked_file} {
  utl::teeFileBegin $log
  set failed [catch {detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 20} message]
  utl::teeFileEnd
  if {$failed} {
    set channel [open $log]
    set route_log [read $channel]
    close $channel
    if {[regexp {Pin (\S+)/\S+ does not have access point} $route_log -> cell_name]} {
      set channel [open $blocked_file a]
      puts $channel $cell_name
      close $channel
    }
    error $message
  }
}

# antennas on the new routes, diodes only, since the nets keep their layers; each round routes
# the nets of the new diodes again
proc antenna_rounds {block rounds prefix blocked report} {
  global antenna_diode
  for {set round 1} {$round <= $rounds} {incr round} {
    set violations [check_antennas -report_file ${prefix}_antennas_$round.txt]
    puts $report "antennas: round $round, $violations nets over the ratio"
    if {$violations == 0} {
      return 0
    }
    foreach inst [$block getInsts] {
      set before([$inst getName]) 1
    }
    global_route -start_incremental
    repair_antennas $antenna_diode -iterations 1 -ratio_margin 10 -diode_only
    set diodes {}
    foreach inst [$block getInsts] {
      if {![info exists before([$inst getName])]} {
        lappend diodes $inst
      }
    }
    array unset before

    # the repair puts each diode against its gate's cell; abutting a flip-flop, one left the
    # reset pin without an access point (DRT-1231), so the diodes are legalized again with a
    # site clear on each side, every other cell locked
    legalize_cells $block $diodes

    # the nets of each new diode, and again those of every cell that an earlier run of the
    # stage found a pin without an access point on
    set diode_nets {}
    foreach inst $diodes {
      set net [[$inst findITerm DIODE] getNet]
      if {$net ne "NULL"} {
        lappend diode_nets [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    clear_cell_wires $blocked
    global_route -end_incremental
    global_connect
    puts $report "antennas: round $round, [llength $diodes] diodes on [llength [lsort -unique $diode_nets]] nets"
    route_changes ${prefix}_drt_antennas_$round.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt
  }
  return [check_antennas -report_file ${prefix}_antennas_final.txt]
}

# pins over the slew limit, read from the checker's report
proc slew_violators {file} {
  report_check_types -violators -max_slew -digits 3 > $file
  set pins {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
      lappend pins $pin
    } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^(Pin\s+Limit|-+$)} $line]} {
      close $channel
      error "unread line in $file: $line"
    }
  }
  close $channel
  return $pins
}

# nets that repair left over the slew limit, because its own estimate of their wires found
# them within it. A weaker buffer driving one becomes buf_16. The loads over the limit of a
# buf_16 net, which its wire's resistance slows, get a buf_16 of their own at their centre,
# and any other driver gets one beside it that takes every load
proc mend_slew {block file report} {
  set strongest [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach pin [slew_violators $file] {
    set sta_pin [get_pins -quiet $pin]
    if {$sta_pin ne {}} {
      set net [sta::sta_to_db_net [get_nets -of_objects $sta_pin]]
      if {[get_property $sta_pin direction] eq "input"} {
        lappend slow_loads([$net getName]) $sta_pin
      }
    } else {
      set net [[$block findBTerm $pin] getNet]
    }
    set violating([$net getName]) $net
  }
  set count 0
  foreach name [lsort [array names violating]] {
    set net $violating($name)
    if {[$net getSigType] eq "CLOCK"} {
      puts $report "slew:     $name, a clock net, left to the tree"
      continue
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set loads {}
    if {$driver eq {}} {
      set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
      set core [$block getCoreArea]
      set location [list [expr {min(max([$pin xMin], [$core xMin]), [$core xMax]) / $dbu}] \
        [expr {min(max([$pin yMin], [$core yMin]), [$core yMax]) / $dbu}]]
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set strength 0
      regexp {__(clk)?buf_([0-9]+)$} $master -> clock strength
      if {$strength > 0 && $strength < 16} {
        $inst swapMaster $strongest
        puts $report "slew:     $name, driver [$inst getName] from $master to buf_16"
        incr count
        continue
      }
      set location [lmap value [$inst getLocation] {expr {$value / $dbu}}]
      if {$strength >= 16 && [info exists slow_loads($name)]} {
        set loads $slow_loads($name)
        set x 0.0
        set y 0.0
        foreach load $loads {
          set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
          set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
        set location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
      }
    }
    if {$loads ne {}} {
      insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell sky130_fd_sc_hd__buf_16 \
        -location $location -buffer_name slew_buffer_$count
      puts $report "slew:     $name, buf_16 inserted at its [llength $loads] loads over the limit"
    } else {
      insert_buffer -net [get_nets [$net getName]] -buffer_cell sky130_fd_sc_hd__buf_16 -location $location \
        -buffer_name slew_buffer_$count
      puts $report "slew:     $name, buf_16 inserted beside its driver"
    }
    incr count
  }
  return $count
}
