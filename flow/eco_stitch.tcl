# a stage on an ECO's routed database after the last round, ahead of its diodes, padding and
# fill, for pins over the slew limit at ss and clock pins over 150 ps at tt. Two passes of the
# router, each on its own changes.
#
# first pass, on the start's extracted wires
# - clock leaves over 150 ps at tt with a new flip-flop more than 20 um from the leaf's base
#   sinks (the last round found no copy of the gate with room for the six shadow and two held
#   copies of ECO 1's ceiling): the flip-flop leaves the gated clock for a leaf of the
#   free-running tree of the same clock port with room within 60 um of one of its sinks
#   (each um of that counts, each um from its old place, 10 um for each sink of the leaf and
#   40 um for each flip-flop that this step gives it), and the gate's enable becomes its own.
#   A flip-flop without reset takes the kit's enable flip-flop (sedfxtp: its scan select
#   comes before its enable, as the gate's scan enable opens the clock); one with a reset or
#   set keeps its kind behind a mux2 that holds its output while the enable is low. Either
#   takes four times its drive where there is room. A mux2 counts against the ECO's 250
#   cells added or moved, so the leaves go in order of their slew while the count allows.
#   A flip-flop without reset and without such room goes to the leaf of another copy of its
#   gate with 40 ps to spare and room within 150 um of one of its sinks. A gated leaf over
#   the limit without such a flip-flop is routed again (the last round routed one such leaf
#   again, whose slew rose over the limit).
# - base cells that the ECO stage sized up and moved go back to their place at their new
#   size where it is free.
# - scan chains. The last round moves a new flip-flop to a copy of its clock gate with room
#   beside the sinks, up to 140 um from where the ECO stage stitched it, and the register
#   before it in its chain, a base flip-flop that keeps its size, then drives a long scan-in
#   wire. A new flip-flop more than 40 um from
#   the register before or after it in its chain leaves the chain, whose two ends join again,
#   and goes in ahead of a register on the same clock near its place: the nearest on its own
#   leaf, or on another leaf at 30 um more; among those within 20 um of the best, the one in
#   the shortest chain, so that the lengths stay as balanced as the ECO stage left them. It
#   moves only where its scan wires get shorter by 20 um. The chain report is written again.
# - buffers of the ECO on nets of the revision before. The repair round can put buffers on
#   long nets of the base whose extracted wires met every limit in the base's sign-off, and
#   with the buffer in, the base driver drives a longer wire than before. A buffer of the ECO whose input
#   and output nets join to exactly the pins of a net of the revision before is taken out,
#   and so is one in series on a net of the ECO (a new driver feeds it alone, and it feeds
#   one cell).
# - the ECO's diodes on nets over the slew limit on the stage's own extracted wires come off
#   (a wire can grow around its diode), and so do those on
#   clock leaves over 150 ps at tt; the diode stage after this one gives back what the new
#   wires need, beside the pins that the checker names.
#
# second pass, on the first pass's extracted wires
# - a buffer taken out whose net is now over the slew limit goes back while the count
#   allows: beside its driver where its input net was over the limit at the start (and only
#   where there is room within 10 um), at the middle of its loads where its output net was,
#   else where it stood, the worst first; a series buffer also where its net's pins have
#   less than 0.05 ns of setup slack at ss. Input pins that the first pass joined to its
#   input net go to its output with its loads.
# - a cell of the ECO that drives a net still over the slew limit takes the strongest size of
#   its kind, up to four times its own, that has room in place or within 20 um; not where a
#   buffer went back on that net.
#
# Every other cell keeps its place and size. The stage writes the pins over the slew limit at
# ss and the clock leaves over 150 ps at tt on its extracted wires at the start, after the
# first pass and at the end, and the scan-path hold slack at ff by estimate.
source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/incremental.tcl

suppress_message STA 1140
set stitch_corners {slow fast}
read_corners $stitch_corners
read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
set report_dir $::env(REPORT_DIR)
set prefix $report_dir/${eco}_stitch
# the ECO's budget of cells added or moved, as its sign-off configuration states it
set cell_budget 250
set clock_slew_limit 0.150

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) ${prefix}_sdc.log
set_wire_parasitics $stitch_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells
set report [open ${prefix}.txt w]
fconfigure $report -buffering line

# cells, places and net pins of the revision before, from its DEF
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
  if {[regexp {^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $line -> name master x y orient]} {
    set start_cell($name) $master
    set start_place($name) [list $x $y]
    if {![dict exists {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]} {
      error "unknown orientation $orient of $name in $::env(START_DEF)"
    }
    set start_orient($name) [dict get {N R0 S R180 FN MY FS MX W R90 E R270 FW MXR90 FE MYR90} $orient]
    incr start_cells
  } elseif {[regexp {^\s*- } $line]} {
    error "unread component line in $::env(START_DEF): $line"
  }
}
if {$start_cells == 0} {
  error "no placed cell read from $::env(START_DEF)"
}
set start [string first "\nNETS " $def]
set end [string first "\nEND NETS" $def]
if {$start < 0 || $end < 0} {
  error "$::env(START_DEF) has no NETS section"
}
# each net's pins, without diodes, as one sorted key
set start_nets 0
foreach {match name body} [regexp -all -inline {\n    - (\S+) ([^;]*);} [string range $def $start $end]] {
  set cut [string first "+" $body]
  if {$cut >= 0} {
    set body [string range $body 0 [expr {$cut - 1}]]
  }
  set pins {}
  foreach {pin_match cell pin} [regexp -all -inline {\( (\S+) (\S+) \)} $body] {
    if {[info exists start_cell($cell)] && $start_cell($cell) eq $antenna_diode} {
      continue
    }
    lappend pins "$cell/$pin"
  }
  set start_net_pins([join [lsort $pins] { }]) $name
  incr start_nets
}
unset def
if {$start_nets == 0} {
  error "no net read from $::env(START_DEF)"
}
proc is_new {inst} {
  global start_cell
  return [expr {![info exists start_cell([$inst getName])]}]
}
proc pins_key {nets skip} {
  global antenna_diode
  set pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $skip || [[$inst getMaster] getName] eq $antenna_diode} {
        continue
      }
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN/[$bterm getName]"
    }
  }
  return [join [lsort $pins] { }]
}
# cells added and base cells moved since the revision before, as the frozen figures count
# them: fill, taps and diodes are not cells of the logic
proc eco_count {} {
  global block start_place
  set added 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[regexp {__(fill|decap|tapvpwrvgnd|diode)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    if {![info exists start_place($name)]} {
      incr added
    } elseif {[$inst getLocation] ne $start_place($name)} {
      incr moved
    }
  }
  return [list $added $moved]
}

# extracted wires of a database in sessions of their own with the flow's script (in this
# session, extract_parasitics left a wire that the detailed router then refused, DRT-1010 on a
# port's net): pins over the slew or capacitance limit at ss, and each clock leaf's worst
# clock pin slew at tt
proc extracted {label db} {
  global prefix leaf_slew
  foreach corner {slow typical} {
    exec env CORNER=$corner FINAL_DB=$db SPEF=${prefix}_${label}_$corner.spef openroad -exit -no_init \
      -threads 2 flow/extract.tcl > ${prefix}_extract_${label}_$corner.log 2>@1
    if {![file exists ${prefix}_${label}_$corner.spef]} {
      error "no extracted wires of $db at $corner"
    }
  }
  exec env LEAF_DB=$db LEAF_SPEF=${prefix}_${label}_typical.spef LEAF_OUT=${prefix}_leaves_$label.txt \
    FUNC_SDC=$::env(FUNC_SDC) openroad -exit -no_init -threads 2 flow/clock_leaf_slews.tcl \
    > ${prefix}_leaves_$label.log 2>@1
  array unset leaf_slew
  set channel [open ${prefix}_leaves_$label.txt]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^(\S+) (\S+)$} $line -> leaf_name slew] || ![string is double -strict $slew]} {
      error "unread line in ${prefix}_leaves_$label.txt: $line"
    }
    set leaf_slew($leaf_name) $slew
  }
  close $channel
  read_spef -corner slow ${prefix}_${label}_slow.spef
  report_check_types -violators -max_slew -max_capacitance -digits 3 > ${prefix}_electrical_$label.txt
}
# nets over a limit in the last report, and the worst slew at a pin of each
proc slow_nets {label} {
  global prefix net_worst
  array unset net_worst
  set nets {}
  set channel [open ${prefix}_electrical_$label.txt]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name limit value]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq {}} {
        if {[get_ports -quiet $pin_name] eq {}} {
          error "${prefix}_electrical_$label.txt names $pin_name, which is neither a pin nor a port"
        }
        continue
      }
      set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
      lappend nets $name
      if {![info exists net_worst($name)] || $value > $net_worst($name)} {
        set net_worst($name) $value
      }
    } elseif {[string match *VIOLATED* $line]} {
      error "unread line in ${prefix}_electrical_$label.txt: $line"
    }
  }
  close $channel
  return [lsort -unique $nets]
}
proc leaves_over {} {
  global leaf_slew clock_slew_limit
  set over {}
  foreach name [array names leaf_slew] {
    if {$leaf_slew($name) > $clock_slew_limit} {
      lappend over [list $name $leaf_slew($name)]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}
proc misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# the chains, traced from each scan_in port through flip-flops and buffers
proc scan_next {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend result [list flop $inst]
    } elseif {[regexp {__(clk)?(buf|dly)} $master]} {
      lappend result {*}[scan_next [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend result [list port [$bterm getName]]
    }
  }
  return $result
}
proc trace_chains {block} {
  global scan_chain_count chain_of chain_length chain_ends
  array unset chain_of
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set chain_ends($chain) {}
    while {1} {
      set next [scan_next $net]
      if {[llength $next] != 1} {
        error "scan chain $chain forks or ends after $length flip-flops, at [$net getName]: $next"
      }
      lassign [lindex $next 0] kind item
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          error "scan chain $chain ends at $item"
        }
        break
      }
      set chain_of([$item getName]) $chain
      if {$length == 0} {
        set chain_ends($chain) [list [$item getName] [$item getName]]
      } else {
        lset chain_ends($chain) 1 [$item getName]
      }
      incr length
      set net [[$item findITerm Q] getNet]
    }
    set chain_length($chain) $length
  }
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# distance in um between the centres of two cells, or of a cell and a port's pin
proc distance {inst other} {
  global dbu
  lassign [centre $inst] x y
  if {[string match *dbBTerm* $other]} {
    set box [$other getBBox]
    set ox [expr {([$box xMin] + [$box xMax]) / 2}]
    set oy [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [centre $other] ox oy
  }
  return [expr {(abs($x - $ox) + abs($y - $oy)) / double($dbu)}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  return ""
}

# a new flip-flop far from its chain neighbours goes in ahead of a register near it
set restitched {}
set stitch_nets {}
proc restitch {} {
  global block chain_of chain_length restitched stitch_nets report
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s[e]?df} [[$inst getMaster] getName]] && [info exists chain_of([$inst getName])]} {
      lappend flops $inst
    }
  }
  foreach inst $flops {
    if {![is_new $inst]} {
      continue
    }
    set scan_in [[$inst findITerm SCD] getNet]
    set before [net_driver $scan_in]
    set next [scan_next [[$inst findITerm Q] getNet]]
    lassign [lindex $next 0] kind after
    if {$before eq "" || [llength $next] != 1} {
      error "[$inst getName] has no single register before and after it in its chain"
    }
    if {$kind ne "flop"} {
      continue
    }
    set far [expr {max([distance $inst $before], [distance $inst $after])}]
    if {$far <= 40} {
      continue
    }
    set far_sum [expr {[distance $inst $before] + [distance $inst $after]}]
    set leaf [[$inst findITerm CLK] getNet]
    set source [clock_source $leaf]
    set candidates {}
    foreach flop $flops {
      if {$flop eq $inst || $flop eq $after || [string match {*second_q*} [$flop getName]]} {
        continue
      }
      set flop_leaf [[$flop findITerm CLK] getNet]
      if {[clock_source $flop_leaf] ne $source} {
        continue
      }
      set flop_in [[$flop findITerm SCD] getNet]
      if {$flop_in eq $scan_in} {
        continue
      }
      set flop_before [net_driver $flop_in]
      if {$flop_before eq "" || $flop_before eq $inst} {
        continue
      }
      set cost [expr {[distance $inst $flop] + [distance $inst $flop_before] + ($flop_leaf eq $leaf ? 0 : 30)}]
      if {$cost <= 120} {
        lappend candidates [list $cost $flop]
      }
    }
    if {$candidates eq {}} {
      puts $report "chain:    [$inst getName] stays, [format %.1f $far] um from its chain neighbours: no register\
        on its clock within reach"
      continue
    }
    set candidates [lsort -real -index 0 $candidates]
    set best_cost [lindex $candidates 0 0]
    if {$best_cost > $far_sum - 20} {
      continue
    }
    set old_chain $chain_of([$inst getName])
    set host ""
    foreach entry $candidates {
      lassign $entry cost flop
      if {$cost > $best_cost + 20} {
        break
      }
      set chain $chain_of([$flop getName])
      set length [expr {$chain_length($chain) + ($chain == $old_chain ? 0 : 1)}]
      if {$host eq "" || $length < [lindex $host 1]} {
        set host [list $flop $length $cost]
      }
    }
    lassign $host flop length cost
    # the chain's two ends join again, and the register goes in ahead of its host
    set after_pin [$after findITerm SCD]
    lappend stitch_nets [[$after_pin getNet] getName]
    $after_pin disconnect
    $after_pin connect $scan_in
    set inst_pin [$inst findITerm SCD]
    $inst_pin disconnect
    set host_in [[$flop findITerm SCD] getNet]
    $inst_pin connect $host_in
    set host_pin [$flop findITerm SCD]
    $host_pin disconnect
    $host_pin connect [[$inst findITerm Q] getNet]
    set enable_pin [$inst findITerm SCE]
    set old_enable [$enable_pin getNet]
    set new_enable [[$flop findITerm SCE] getNet]
    if {$old_enable ne $new_enable} {
      $enable_pin disconnect
      $enable_pin connect $new_enable
      lappend stitch_nets [$old_enable getName] [$new_enable getName]
    }
    lappend stitch_nets [$scan_in getName] [$host_in getName] [[[$inst findITerm Q] getNet] getName]
    incr chain_length($old_chain) -1
    incr chain_length($chain_of([$flop getName]))
    set chain_of([$inst getName]) $chain_of([$flop getName])
    lappend restitched $inst
    puts $report "chain:    [$inst getName] from chain $old_chain ([format %.1f $far] um from its neighbours) to\
      chain $chain_of([$flop getName]) ahead of [$flop getName] ([format %.1f $cost] um to it and the register before it)"
  }
}

# scan paths of the registers stitched again, with the test controls at their shift values:
# hold is checked by edge alone, so the functional clocks serve
proc shift_hold {} {
  global restitched
  estimate_parasitics -placement
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
  set worst ""
  foreach inst $restitched {
    set pins [list "[$inst getName]/SCD"]
    foreach next [scan_next [[$inst findITerm Q] getNet]] {
      lassign $next kind item
      if {$kind eq "flop"} {
        lappend pins "[$item getName]/SCD"
      }
    }
    foreach pin_name $pins {
      set slack [get_property [get_pins $pin_name] slack_min]
      if {$slack eq "" || $slack eq "INF"} {
        error "no hold slack at $pin_name in shift"
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  if {$worst ne "" && $worst < 0.05} {
    error "a scan path stitched again has [format %.3f $worst] ns of hold slack in shift by estimate"
  }
  return [expr {$worst eq {} ? {none} : [format {%.3f ns} $worst]}]
}

# the router over the nets named and the cells blocked in an earlier run
proc route_pass {pass names empty_nets} {
  global block prefix report
  check_placement -verbose
  set blocked [blocked_cells $block ${prefix}_blocked_cells.txt]
  set rerouted [clear_cell_wires $blocked]
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  # an empty net goes once the global router has ended its incremental run: destroyed inside
  # it, the router stopped on signal 11 in GlobalRouter::updateDirtyRoutes
  global_route -end_incremental -congestion_report_file ${prefix}_congestion_$pass.rpt
  foreach net $empty_nets {
    if {[$net getITerms] ne {} || [$net getBTerms] ne {}} {
      error "[$net getName] is to go, but it has pins"
    }
    odb::dbNet_destroy $net
  }
  global_connect
  route_changes ${prefix}_drt_$pass.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt
  set channel [open ${prefix}_drt_violations.rpt]
  set left [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  puts $report "route $pass:  $rerouted nets routed again, $left router markers"
}

# free sites
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  lappend row_spans($row_y) [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] [$row getOrient]]
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend row_cells([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
}
# the free span of a width nearest to a point within reach um, with two sites clear on each
# side, other than the cells named to skip: {cost x y orient} or ""
proc free_span {want_x want_y width reach {skip {}}} {
  global row_cells row_spans site_width dbu
  set margin [expr {2 * $site_width}]
  set best ""
  foreach y [array names row_spans] {
    set dy [expr {abs($y - $want_y)}]
    if {$dy > $reach * $dbu} {
      continue
    }
    set taken {}
    if {[info exists row_cells($y)]} {
      foreach entry $row_cells($y) {
        if {[lindex $entry 2] ni $skip} {
          lappend taken $entry
        }
      }
      set taken [lsort -integer -index 0 $taken]
    }
    foreach span $row_spans($y) {
      lassign $span span_x span_end orient
      set start $span_x
      foreach interval [concat $taken [list [list $span_end $span_end ""]]] {
        lassign $interval x1 x2
        if {$x2 <= $span_x || $x1 > $span_end} {
          continue
        }
        set low [expr {$start + $margin}]
        set high [expr {min($x1, $span_end) - $margin - $width}]
        if {$high >= $low} {
          set x [expr {min(max($want_x, $low), $high)}]
          set x [expr {$span_x + (($x - $span_x + $site_width - 1) / $site_width) * $site_width}]
          if {$x > $high} {
            set x [expr {$x - $site_width}]
          }
          if {$x >= $low} {
            set cost [expr {(abs($x - $want_x) + $dy) / double($dbu)}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} {
              set best [list $cost $x $y $orient]
            }
          }
        }
        if {$x2 > $start} {
          set start $x2
        }
      }
    }
  }
  return $best
}
proc place_at {inst x y orient} {
  global row_cells
  set box [$inst getBBox]
  set old_y [$box yMin]
  if {[info exists row_cells($old_y)]} {
    set kept {}
    foreach entry $row_cells($old_y) {
      if {[lindex $entry 2] ne [$inst getName]} {
        lappend kept $entry
      }
    }
    set row_cells($old_y) $kept
  }
  $inst setPlacementStatus PLACED
  $inst setOrient $orient
  $inst setLocation $x $y
  lappend row_cells($y) [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}

# ---------------------------------------------------------------------------------------
# start
extracted start $::env(ROUTE_DB)
set start_slow [slow_nets start]
array set start_worst [array get net_worst]
lassign [eco_count] added moved
puts $report "start:    [misses] pins over the slew or capacitance limit at ss on [llength $start_slow] nets;\
  [llength [leaves_over]] clock leaves over [expr {round($clock_slew_limit * 1000)}] ps at tt; $added cells added\
  and $moved moved"

# ---------------------------------------------------------------------------------------
# first pass
record_design $block
global_route -start_incremental
trace_chains $block
set lengths_before {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths_before $chain_length($chain)
}

# buffers of the ECO whose two nets join to a net of the revision before
set unbuffered {}
set empty_nets {}
foreach inst [$block getInsts] {
  if {![is_new $inst] || ![regexp {__(clk)?(buf|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [$input isSpecial] || [$output isSpecial] || [$output getBTerms] ne {}} {
    continue
  }
  set key [pins_key [list $input $output] $inst]
  set series 0
  if {![info exists start_net_pins($key)]} {
    # a buffer of the ECO in series on a net of the ECO: its driver, a new cell, feeds it
    # alone and it feeds one cell; the repair round put such buffers on estimated wires
    set driver [net_driver $input]
    set in_pins [llength [pins_key [list $input] {}]]
    set out_pins [llength [pins_key [list $output] $inst]]
    if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_new $driver] || $in_pins != 2 || $out_pins != 1
        || [$input getBTerms] ne {}} {
      continue
    }
    set series 1
  }
  set loads {}
  foreach iterm [$output getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $inst} {
      continue
    }
    $iterm disconnect
    if {[[$sink getMaster] getName] eq $antenna_diode && [is_new $sink]} {
      odb::dbInst_destroy $sink
    } else {
      lappend loads [list [$sink getName] [[$iterm getMTerm] getName]]
      $iterm connect $input
    }
  }
  set box [$inst getBBox]
  lappend unbuffered [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient] \
    [$input getName] [$output getName] $loads $series]
  # the input net's pins once the loads have joined it, so that a pin that this stage joins to
  # the net later goes to the output with them if the buffer goes back
  set input_pins_out([$inst getName]) [pins_key [list $input] $inst]
  if {$series} {
    puts $report "buffer:   [$inst getName] ([[$inst getMaster] getName]) taken out of the ECO's net [$input getName]"
  } else {
    puts $report "buffer:   [$inst getName] ([[$inst getMaster] getName]) taken out of $start_net_pins($key)"
  }
  set name [$inst getName]
  set y [$box yMin]
  set kept {}
  foreach entry $row_cells($y) {
    if {[lindex $entry 2] ne $name} {
      lappend kept $entry
    }
  }
  set row_cells($y) $kept
  odb::dbInst_destroy $inst
  lappend empty_nets $output
  lappend stitch_nets [$input getName]
}

# the ECO's diodes off the nets over the slew limit at the start, and off the clock leaves
# over the limit at tt, where a diode of the antenna rounds can sit far from the leaf's sinks
set diodes_off 0
set diode_nets $start_slow
foreach entry [leaves_over] {
  lappend diode_nets [lindex $entry 0]
}
set diode_nets [lsort -unique $diode_nets]
foreach name $diode_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_diode && [is_new $inst]} {
      odb::dbInst_destroy $inst
      incr diodes_off
    }
  }
  lappend stitch_nets $name
}
# base cells that the ECO stage sized up and moved for lack of room go back to their place
# with the size they have now, where the sites there and one on each side are free: the last
# round tried them back at their old size, which took pins over the slew limit, and left
# them moved. Each counts against the ECO's budget while it stays moved
set returned 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start_place($name)] || [$inst getLocation] eq $start_place($name)
      || [regexp {__(fill|decap|tapvpwrvgnd|diode)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign $start_place($name) x y
  set x1 [expr {$x - $site_width}]
  set x2 [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
  set blocked 0
  if {[info exists row_cells($y)]} {
    foreach entry $row_cells($y) {
      lassign $entry ex1 ex2 other
      if {$other ne $name && $ex1 < $x2 && $ex2 > $x1} {
        set blocked 1
      }
    }
  }
  set row_ok 0
  if {[info exists row_spans($y)]} {
    foreach span $row_spans($y) {
      lassign $span span_x span_end
      if {$x1 >= $span_x && $x2 <= $span_end} {
        set row_ok 1
      }
    }
  }
  if {$blocked || !$row_ok} {
    puts $report "return:   $name stays moved: its place is taken"
    continue
  }
  place_at $inst $x $y $start_orient($name)
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
      lappend stitch_nets [$pin_net getName]
    }
  }
  incr returned
  puts $report "return:   $name back at its place as [[$inst getMaster] getName]"
}

# clock leaves over the limit at the start
set db [ord::get_db]
set changed 0
set mux_master [$db findMaster sky130_fd_sc_hd__mux2_1]
lassign [eco_count] added moved
set budget [expr {$cell_budget - $added - $moved}]
puts $report "budget:   $added cells added and $moved moved, $budget left of $cell_budget"
set free_leaves {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver] || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {__s[e]?df} [[[$iterm getInst] getMaster] getName]]} {
      lappend free_leaves $net
      break
    }
  }
}
set ungated 0
set hold_muxes 0
foreach entry [leaves_over] {
  lassign $entry leaf_name slew
  set leaf [$block findNet $leaf_name]
  set gate [net_driver $leaf]
  set far_flops {}
  if {$gate ne "" && ![string match *dbBTerm* $gate] && [string match *sdlclkp* [[$gate getMaster] getName]]} {
    foreach iterm [$leaf getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_new $inst] || ![regexp {__sdf} [[$inst getMaster] getName]]} {
        continue
      }
      set nearest ""
      foreach other [$leaf getITerms] {
        set sink [$other getInst]
        if {[$other isInputSignal] && ![is_new $sink] && [[$sink getMaster] getName] ne $antenna_diode} {
          set d [distance $inst $sink]
          if {$nearest eq "" || $d < $nearest} {
            set nearest $d
          }
        }
      }
      if {$nearest ne "" && $nearest > 20} {
        lappend far_flops $inst
      }
    }
  }
  if {$gate eq "" || [string match *dbBTerm* $gate] || ![string match *sdlclkp* [[$gate getMaster] getName]]} {
    puts $report "clock:    $leaf_name at [format %.1f [expr {$slew * 1000}]] ps is a leaf of the free-running tree,\
      left as it is"
    continue
  }
  if {$far_flops eq {}} {
    lappend stitch_nets $leaf_name
    incr changed
    puts $report "clock:    $leaf_name at [format %.1f [expr {$slew * 1000}]] ps has no new flip-flop far from its sinks;\
      routed again"
    continue
  }
  foreach inst $far_flops {
    set name [$inst getName]
    set source [clock_source $leaf]
    set master [[$inst getMaster] getName]
    set has_reset [regexp {__sdf[rs]} $master]
    if {$has_reset && $budget < 1} {
      puts $report "clock:    $name stays on $leaf_name at [format %.1f [expr {$slew * 1000}]] ps: its mux2 would take the\
        ECO over $cell_budget cells added or moved"
      continue
    }
    # the flip-flop moves at four times its drive where there is room, since its wires to the
    # cells it feeds and to its chain neighbours grow, else at its own
    if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} {
      error "$name is a $master, whose drive cannot be read"
    }
    if {!$has_reset} {
      if {![string match *__sdfxtp $kind]} {
        error "$name is a $master, which has no enable twin"
      }
      set kind sky130_fd_sc_hd__sedfxtp
    }
    set choices {}
    foreach size [list [expr {4 * $drive}] $drive] {
      set choice [$db findMaster ${kind}_$size]
      if {$choice ne "NULL" && $choice ni $choices} {
        lappend choices $choice
      }
    }
    if {$choices eq {}} {
      error "no ${kind} for $name"
    }
    lassign [centre $inst] fx fy
    set best ""
    foreach choice $choices {
      set width [$choice getWidth]
      if {$has_reset} {
        set width [expr {$width + [$mux_master getWidth]}]
      }
      foreach candidate $free_leaves {
        if {[clock_source $candidate] ne $source} {
          continue
        }
        set sinks 0
        set base_sinks {}
        foreach iterm [$candidate getITerms] {
          if {[$iterm isInputSignal]} {
            incr sinks
            if {![is_new [$iterm getInst]]} {
              lappend base_sinks [$iterm getInst]
            }
          }
        }
        set added_sinks [expr {[info exists ungated_sinks([$candidate getName])] ? $ungated_sinks([$candidate getName]) : 0}]
        foreach sink $base_sinks {
          if {[distance $inst $sink] > 400} {
            continue
          }
          set box [$sink getBBox]
          set found [free_span [$box xMin] [$box yMin] $width 60]
          if {$found eq ""} {
            continue
          }
          lassign $found span_cost x y orient
          set moved_um [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}]
          set cost [expr {$span_cost + $moved_um + 10.0 * $sinks + 40.0 * $added_sinks}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $x $y $orient $span_cost $moved_um $choice]
          }
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq "" && !$has_reset} {
      # no room beside the free-running tree: the leaf of another copy of the same gate with
      # 40 ps or more to spare at tt, and a free span within 150 um of one of its base sinks;
      # each ps of the leaf's slew counts 2 um
      set family [regsub {_[0-9]+$} [$gate getName] {}]
      foreach copy [$block getInsts] {
        set copy_name [$copy getName]
        if {$copy eq $gate || ![string match *sdlclkp* [[$copy getMaster] getName]]
            || ($copy_name ne $family && !([string range $copy_name 0 [string length $family]] eq "${family}_"
                && [string is digit -strict [string range $copy_name [expr {[string length $family] + 1}] end]]))} {
          continue
        }
        set copy_leaf [[$copy findITerm GCLK] getNet]
        if {$copy_leaf eq "NULL" || ![info exists leaf_slew([$copy_leaf getName])]
            || $leaf_slew([$copy_leaf getName]) > $clock_slew_limit - 0.040
            || [info exists rehung_sinks([$copy_leaf getName])]} {
          continue
        }
        foreach iterm [$copy_leaf getITerms] {
          set sink [$iterm getInst]
          if {![$iterm isInputSignal] || [is_new $sink] || [[$sink getMaster] getName] eq $antenna_diode} {
            continue
          }
          set box [$sink getBBox]
          set found [free_span [$box xMin] [$box yMin] [[$inst getMaster] getWidth] 150]
          if {$found eq ""} {
            continue
          }
          lassign $found span_cost x y orient
          set moved_um [expr {(abs($x - $fx) + abs($y - $fy)) / double($dbu)}]
          set cost [expr {$span_cost + 2000.0 * $leaf_slew([$copy_leaf getName])}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $copy_leaf $x $y $orient $span_cost $moved_um]
          }
        }
      }
      if {$best ne ""} {
        lassign $best cost candidate x y orient span_cost moved_um
        [$inst findITerm CLK] disconnect
        [$inst findITerm CLK] connect $candidate
        place_at $inst $x $y $orient
        set rehung_sinks([$candidate getName]) 1
        incr changed
        lappend stitch_nets $leaf_name [$candidate getName]
        puts $report "clock:    $name from $leaf_name ([format %.1f [expr {$slew * 1000}]] ps) to [$candidate getName]\
          ([format %.1f [expr {$leaf_slew([$candidate getName]) * 1000}]] ps), no room beside the free-running tree;\
          [format %.1f $span_cost] um from a sink of its new leaf, moved [format %.1f $moved_um] um"
        continue
      }
    }
    if {$best eq ""} {
      puts $report "clock:    $name stays on $leaf_name: no leaf of the free-running $source tree with room within 60 um\
        of a sink and 400 um of it, and no copy of its gate with room and 40 ps to spare"
      continue
    }
    lassign $best cost candidate x y orient span_cost moved_um choice
    set enable [[$gate findITerm GATE] getNet]
    if {$has_reset} {
      set data_pin [$inst findITerm D]
      set data [$data_pin getNet]
      # names of their own: the ECO's patch already has cells named ${eco}_hold_N
      set held [odb::dbNet_create $block "${name}_enabled"]
      while {[$block findInst "${eco}_enable_[incr hold_muxes]"] ne "NULL"} {}
      set mux [odb::dbInst_create $block $mux_master "${eco}_enable_$hold_muxes"]
      if {$held eq "NULL" || $mux eq "NULL"} {
        error "the net ${name}_enabled or the cell ${eco}_enable_$hold_muxes could not be made"
      }
      [$mux findITerm A0] connect [[$inst findITerm Q] getNet]
      [$mux findITerm A1] connect $data
      [$mux findITerm S] connect $enable
      [$mux findITerm X] connect $held
      $data_pin disconnect
      $data_pin connect $held
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect $candidate
      if {$choice ne [$inst getMaster]} {
        $inst swapMaster $choice
      }
      place_at $inst $x $y $orient
      place_at $mux [expr {$x + [[$inst getMaster] getWidth]}] $y $orient
      lappend stitch_nets [$data getName] [[[$inst findITerm Q] getNet] getName]
      incr budget -1
      set how "as [[$inst getMaster] getName] with [$mux getName] holding it while [$enable getName] is low"
    } else {
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      place_at $inst $x $y $orient
      odb::dbInst_destroy $inst
      set enable_master $choice
      set inst [odb::dbInst_create $block $enable_master $name]
      if {$inst eq "NULL"} {
        error "$name could not be made again as [$enable_master getName]"
      }
      foreach {pin net} $connections {
        if {$pin eq "CLK"} {
          set net $candidate
        }
        [$inst findITerm $pin] connect $net
        lappend stitch_nets [$net getName]
      }
      [$inst findITerm DE] connect $enable
      $inst setPlacementStatus PLACED
      $inst setOrient $orient
      $inst setLocation $x $y
      set how "as [$enable_master getName], enabled by [$enable getName]"
    }
    incr ungated_sinks([$candidate getName])
    incr ungated
    incr changed
    lappend stitch_nets $leaf_name [$candidate getName] [$enable getName]
    puts $report "clock:    $name from $leaf_name ([format %.1f [expr {$slew * 1000}]] ps) to [$candidate getName] $how;\
      [format %.1f $span_cost] um from a sink of its new leaf, moved [format %.1f $moved_um] um"
  }
}
restitch
puts $report "pass 1:   $ungated new flip-flops moved off their gated leaf, [llength $restitched] new flip-flops\
  stitched again, [llength $unbuffered] buffers of the ECO\
  taken out, $diodes_off diodes of the ECO taken off [llength $diode_nets] nets over the slew limit or clock\
  leaves over the limit; shift hold\
  [shift_hold] by estimate"
route_pass 1 $stitch_nets $empty_nets
write_db ${prefix}_pass1.odb
extracted pass1 ${prefix}_pass1.odb
set pass1_slow [slow_nets pass1]
puts $report "pass 1:   [misses] pins over the slew or capacitance limit at ss; [llength [leaves_over]] clock leaves\
  over the limit at tt"

# ---------------------------------------------------------------------------------------
# second pass
record_design $block
global_route -start_incremental
set stitch_nets {}
set changed 0
set db [ord::get_db]
lassign [eco_count] added moved
set budget [expr {$cell_budget - $added - $moved}]
# a series buffer also goes back where the net's pins now have less than 0.05 ns of setup
# slack at ss, since the repair round may have put it there for timing
set restore_order {}
foreach entry $unbuffered {
  set input_name [lindex $entry 5]
  set series [lindex $entry 8]
  if {$input_name in $pass1_slow} {
    lappend restore_order [list $net_worst($input_name) $entry]
  } elseif {$series} {
    set slack ""
    foreach iterm [[$block findNet $input_name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set slack [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
      }
    }
    if {$slack eq ""} {
      error "no setup slack at the driver of $input_name"
    }
    if {$slack ne "INF" && $slack < 0.05} {
      set net_worst($input_name) 0
      lappend restore_order [list 0 $entry]
    }
  }
}
set restored_inputs {}
foreach item [lsort -real -decreasing -index 0 $restore_order] {
  set entry [lindex $item 1]
  lassign $entry name master x y orient input_name output_name loads series
  set input [$block findNet $input_name]
  # where the input net was over the limit at the start, the buffer helps only right beside
  # its driver: further away it adds its own wire to the driver's load
  set driver [net_driver $input]
  if {[info exists start_worst($input_name)] && $driver ne "" && ![string match *dbBTerm* $driver]} {
    lassign [centre $driver] want_x want_y
    if {[free_span $want_x $want_y [[$db findMaster $master] getWidth] 10] eq ""} {
      puts $report "buffer:   $name stays out: no free span within 10 um of its driver\
        ([format %.3f $net_worst($input_name)] ns at ss without it)"
      continue
    }
  }
  if {$budget < 1} {
    puts $report "buffer:   $name stays out: it would take the ECO over $cell_budget cells added or moved\
      ([format %.3f $net_worst($input_name)] ns at ss without it)"
    continue
  }
  incr budget -1
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  set output [odb::dbNet_create $block $output_name]
  if {$buffer eq "NULL" || $output eq "NULL"} {
    error "$name or its net $output_name could not be made again"
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  set load_x 0
  set load_y 0
  # pins that this stage joined to the input net while the buffer was out go with its loads
  set joined {}
  set pins_out [split $input_pins_out($name) { }]
  foreach iterm [$input getITerms] {
    set sink [$iterm getInst]
    set key "[$sink getName]/[[$iterm getMTerm] getName]"
    if {$sink ne $buffer && [$iterm isInputSignal] && [[$sink getMaster] getName] ne $antenna_diode
        && [lsearch -exact $pins_out $key] < 0} {
      lappend joined [list [$sink getName] [[$iterm getMTerm] getName]]
    }
  }
  set loads [concat $loads $joined]
  foreach load $loads {
    lassign $load cell pin
    set iterm [[$block findInst $cell] findITerm $pin]
    $iterm disconnect
    $iterm connect $output
    lassign [centre [$block findInst $cell]] cx cy
    set load_x [expr {$load_x + $cx}]
    set load_y [expr {$load_y + $cy}]
  }
  lappend restored_inputs $input_name
  set width [[$buffer getMaster] getWidth]
  set driver [net_driver $input]
  if {[info exists start_worst($input_name)] && $driver ne "" && ![string match *dbBTerm* $driver]} {
    lassign [centre $driver] want_x want_y
    set where "beside its driver"
  } elseif {[info exists start_worst($output_name)]} {
    set want_x [expr {$load_x / [llength $loads]}]
    set want_y [expr {$load_y / [llength $loads]}]
    set where "at the middle of its loads"
  } else {
    set want_x $x
    set want_y $y
    set where "at its place"
  }
  set found [free_span $want_x $want_y $width [expr {$where eq "beside its driver" ? 10 : 100}]]
  if {$found eq ""} {
    error "no free span within 100 um for $name $where"
  }
  lassign $found cost bx by borient
  place_at $buffer $bx $by $borient
  lappend stitch_nets $input_name $output_name
  incr changed
  puts $report "buffer:   $name back $where, [format %.1f $cost] um from there: [format %.3f $net_worst($input_name)] ns\
    at ss without it; [llength $joined] pins that joined its input net meanwhile go with its loads"
}

# cells of the ECO that drive a net still over the slew limit take the strongest size of
# their kind up to four times their own that has room: in place where the sites on their
# right are free, else on the nearest free span within 20 um
set sized 0
foreach name $pass1_slow {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  # a buffer that went back carries the loads now, and a larger driver would only load the
  # net ahead of it
  if {$name in $restored_inputs} {
    puts $report "size:     driver of $name kept at its size: its buffer went back"
    continue
  }
  set driver [net_driver $net]
  if {$driver eq "" || [string match *dbBTerm* $driver] || ![is_new $driver]} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} {
    continue
  }
  set box [$driver getBBox]
  set done ""
  foreach size {16 12 8 6 4 3 2} {
    if {$size <= $drive || $size > 4 * $drive} {
      continue
    }
    set stronger [$db findMaster ${kind}_$size]
    if {$stronger eq "NULL"} {
      continue
    }
    set width [$stronger getWidth]
    set found [free_span [$box xMin] [$box yMin] $width 20 [list [$driver getName]]]
    if {$found eq ""} {
      continue
    }
    lassign $found cost x y orient
    $driver swapMaster $stronger
    place_at $driver $x $y $orient
    foreach iterm [$driver getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net ne "NULL" && ![$pin_net isSpecial]} {
        lappend stitch_nets [$pin_net getName]
      }
    }
    set done "${kind}_$size, [format %.1f $cost] um from its place"
    break
  }
  if {$done eq ""} {
    puts $report "size:     [$driver getName] ($master) on $name at [format %.3f $net_worst($name)] ns: no stronger size\
      with room"
  } else {
    incr sized
    incr changed
    puts $report "size:     [$driver getName] ($master) on $name at [format %.3f $net_worst($name)] ns: $done"
  }
}

restitch
trace_chains $block
set lengths_after {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths_after $chain_length($chain)
}
set chains [open $report_dir/scan_chains.txt w]
puts $chains [format "%-7s %7s  %-60s %s" chain length first last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $chains [format "%-7s %7d  %-60s %s" $chain $chain_length($chain) {*}$chain_ends($chain)]
}
close $chains
puts $report "scan:     [llength $restitched] new flip-flops stitched again in all; chain lengths\
  [join $lengths_before { }] before, [join $lengths_after { }] after"
puts $report "pass 2:   $sized cells of the ECO sized, $changed changes in all; shift hold\
  [shift_hold] by estimate"
if {$changed > 0 || $stitch_nets ne {}} {
  route_pass 2 $stitch_nets {}
} else {
  global_route -end_incremental
}

# ---------------------------------------------------------------------------------------
# end
set antennas [check_antennas -report_file ${prefix}_antennas.txt]
write_db $::env(STITCH_DB)
extracted end $::env(STITCH_DB)
lassign [eco_count] added moved
puts $report "end:      [misses] pins over the slew or capacitance limit at ss; [llength [leaves_over]] clock leaves over\
  the limit at tt; $antennas nets over the antenna ratio, for the diode stage; $added cells added and $moved moved"
puts $report "timing:   [corner_slacks $stitch_corners] (ss on extracted wires, ff by estimate)"
close $report
