source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl

# hold is repaired at the typical corner too, where the memory has its only real view
suppress_message STA 1140
set repair_corners {slow typical fast}
read_corners $repair_corners
read_db $::env(PLACE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)

read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_cts.log
set_dont_use $dont_use_cells
set_wire_parasitics $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# bands between the memory rows, south to north
set memories {}
set memory_rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend memories $inst
    lappend memory_rows [[$inst getBBox] yMax]
  }
}
set memory_rows [lsort -integer -unique $memory_rows]
set band_names {south middle north}
if {[llength $memory_rows] + 1 != [llength $band_names]} {
  error "[llength $memory_rows] memory rows, expected [expr {[llength $band_names] - 1}]"
}
proc band_of {inst} {
  set box [$inst getBBox]
  return [band_of_y [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc band_of_y {y} {
  global memory_rows
  set band 0
  foreach top $memory_rows {
    if {$y > $top} {
      incr band
    }
  }
  return $band
}

# track columns, split at the channel centres
set column_edges {}
foreach west [lrange [lsort -integer -unique [lmap inst $memories {[$inst getBBox] xMin}]] 1 end] {
  lappend column_edges [expr {$west - round($channel_width * $dbu / 2)}]
}
proc column_of_x {x} {
  global column_edges
  set column 0
  foreach edge $column_edges {
    if {$x > $edge} {
      incr column
    }
  }
  return $column
}

proc sink_point {iterm} {
  global sram_master
  if {[[[$iterm getInst] getMaster] getName] eq $sram_master} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# sinks by band and column, so that no leaf net runs around a memory row or through a
# channel
proc sinks_by_region {iterms} {
  set regions [dict create]
  foreach iterm $iterms {
    lassign [sink_point $iterm] x y
    dict lappend regions "[band_of_y $y],[column_of_x $x]" [list $x $y $iterm]
  }
  return $regions
}

# compact clusters of at most limit sinks and span um of half perimeter, by halving along
# the longer side
proc split_sinks {points limit span} {
  set count [llength $points]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$count == 1 || ($count <= $limit && $width + $height <= $span * $dbu)} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set first [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$first - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $first end] $limit $span]]
}

proc place_at {inst points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set master [$inst getMaster]
  set count [llength $points]
  $inst setLocation [expr {round($x / $count - [$master getWidth] / 2.0)}] \
    [expr {round($y / $count - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# clock gates as leaves
# every gate is copied until each copy drives one compact cluster of at most 8 registers
# within 60 um of half perimeter in one band and column, which keeps the clock pins near
# 0.2 ns of slew at the slow corner and 0.13 ns at the typical one. Gated registers are
# then one cell below the tree like the others, where the builder's subtrees under the
# gates put them two to four cells down. The copies share the enable, which has a full
# cycle
set gate_registers 8
set gate_span 60
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_clock [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_clock getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters {}
  dict for {region points} [sinks_by_region $sinks] {
    lappend clusters {*}[split_sinks $points $gate_registers $gate_span]
  }
  set first 1
  foreach cluster $clusters {
    if {$first} {
      set leaf $gate
      set first 0
    } else {
      incr copies
      set leaf [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$copies"]
      foreach pin {CLK GATE SCE} {
        [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set leaf_clock [odb::dbNet_create $block "[$gated_clock getName]_$copies"]
      $leaf_clock setSigType CLOCK
      [$leaf findITerm GCLK] connect $leaf_clock
      foreach point $cluster {
        set iterm [lindex $point 2]
        $iterm disconnect
        $iterm connect $leaf_clock
      }
    }
    $leaf swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
    place_at $leaf $cluster
  }
}
global_connect
puts "cts: [llength $gates] clock gates, $copies copies, one for each cluster of registers"

# scan enable tree
# scan_en is constant under case analysis in both modes, so repair_design never buffers
# it; left as one net of some 7,700 pins it breaks the drivers' capacitance limit and
# stalls the antenna check after global routing
proc buffer_loads {block net fanout prefix} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  set tile [expr {120 * [$block getDbUnitsPerMicron]}]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    # the top level ends at two buffers, since a root that drove four across the die
    # reached 0.89 ns of slew at ss (run 10)
    if {[llength $loads] <= ($level == 0 ? $fanout : 2)} {
      break
    }
    # loads by square tile, 120 um at the first level and twice as wide at each next
    # one, in serpentine order inside a tile; a buffer for each run of them, at most 4
    # above the first level. With tiles four times wider and 8 loads, the upper nets
    # spanned the die and reached 1.2 ns of slew at ss (run 07)
    array unset tiles
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set column [expr {[$box xMin] / $tile}]
      set row [expr {[$box yMin] / $tile}]
      set strip [expr {[$box yMin] / ($tile / 8)}]
      set x [expr {$strip % 2 ? -[$box xMin] : [$box xMin]}]
      lappend tiles($row,$column) [list $strip $x $iterm]
    }
    incr level
    set count 0
    foreach key [lsort [array names tiles]] {
      set ordered [lsort -integer -index 0 [lsort -integer -index 1 $tiles($key)]]
      for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
        set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
        set name "${prefix}_${level}_${count}"
        incr count
        set buffer [odb::dbInst_create $block $master "${name}_buf"]
        set output [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set x 0
        set y 0
        foreach entry $group {
          set iterm [lindex $entry 2]
          $iterm disconnect
          $iterm connect $output
          set box [[$iterm getInst] getBBox]
          set x [expr {$x + [$box xMin]}]
          set y [expr {$y + [$box yMin]}]
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
      }
    }
    set tile [expr {$tile * 2}]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]

    # two loads a buffer once a tile spans most of the die: four level-4 buffers across it reached
    # 0.82 ns of slew at ss (run 12)
    set fanout [expr {$tile >= 1920 * [$block getDbUnitsPerMicron] ? 2 : 4}]
  }

  # a root buffer beside the port, so the port drives a single short wire; with one top buffer
  # at the die's centre the port reached 0.91 ns of slew at ss (run 12)
  if {[llength $loads] > 0} {
    set name "${prefix}_root"
    set buffer [odb::dbInst_create $block $master "${name}_buf"]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    set pin [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
buffer_loads $block [$block findNet scan_en] 32 scan_enable
global_connect

pad_npc_cells
detailed_placement
estimate_parasitics -placement

proc add_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2.0)}] \
    [expr {round($y - [[$buffer getMaster] getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc output_net {buffer} {
  return [[$buffer findITerm X] getNet]
}
proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# memory clock pins
# each pin gets a leaf buffer of its own in the first row outside its edge, so it is
# clocked at the depth of the registers that talk to it
set leaves {}
foreach inst $memories {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set height [[[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8] getHeight]
    if {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {[$macro_box yMax] + $dbu + $height / 2}]
    } else {
      set y [expr {[$macro_box yMin] - $dbu - $height / 2}]
    }
    set clock_net [$iterm getNet]
    $iterm disconnect
    set buffer [add_buffer $block sky130_fd_sc_hd__clkbuf_8 "clkleaf_memory_[llength $leaves]" \
      $clock_net [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y]
    $iterm connect [output_net $buffer]
    lappend leaves $buffer
  }
}

# leaf buffers for the registers without a gate, 12 within 80 um on a clkbuf_8
set leaf_registers 12
set leaf_span 80
set leaf_count 0
foreach port {core_clk hclk} {
  set sinks {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && ([string match *__sdf* $master] || [string match *__df* $master])} {
      lappend sinks $iterm
    }
  }
  dict for {region points} [sinks_by_region $sinks] {
    foreach cluster [split_sinks $points $leaf_registers $leaf_span] {
      set buffer [add_buffer $block sky130_fd_sc_hd__clkbuf_8 "clkleaf_[incr leaf_count]" \
        [[$block findBTerm $port] getNet] 0 0]
      move_loads [lmap point $cluster {lindex $point 2}] [output_net $buffer]
      place_at $buffer $cluster
    }
  }
}
puts "cts: $leaf_count leaf buffers for registers without a gate"

# tiles
# the leaves of each band and column in compact groups of at most 16 within 300 um, each
# behind a clkbuf_16 at its centre
proc build_tiles {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set tiles [dict create]
  dict for {region points} [sinks_by_region $loads] {
    set index 0
    foreach cluster [split_sinks $points 16 300] {
      set tile [add_buffer $block sky130_fd_sc_hd__clkbuf_16 "clktile_${port}_[string map {, _} $region]_$index" \
        $net 0 0]
      incr index
      move_loads [lmap point $cluster {lindex $point 2}] [output_net $tile]
      place_at $tile $cluster
      dict lappend tiles $region $tile
    }
  }
  return $tiles
}
set core_tiles [build_tiles $block core_clk]
set hclk_tiles [build_tiles $block hclk]

# core_clk trunk
# a root beside the port, a node at the middle channel in the south and middle bands, and
# half nodes at the channels between columns 0 and 1 and between 2 and 3, each driving
# the taps of its two columns, at most eight tiles to a tap. The north half nodes stand in
# the middle band beside the middle ones and drive up channels 1 and 3, so every band is
# the same number of stages from the port. A north node at the middle channel had its
# spine routed through the crowded north band to 0.78 pF and 1.1 ns of slew at the slow
# corner, and the middle node driving the north half nodes carried 0.50 pF
set core_net [[$block findBTerm core_clk] getNet]
set core_box [$block getCoreArea]
set middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2}]
set band_bottom [list [$core_box yMin]]
set band_top {}
foreach top [lsort -integer -unique [lmap inst $memories {[$inst getBBox] yMin}]] \
  bottom $memory_rows {
  lappend band_top $top
  lappend band_bottom $bottom
}
lappend band_top [$core_box yMax]
set trunk_master sky130_fd_sc_hd__clkbuf_16
set trunk_height [[[ord::get_db] findMaster $trunk_master] getHeight]
set root [add_buffer $block $trunk_master clktrunk_root $core_net \
  [[[$block findBTerm core_clk] getBBox] xMin] [expr {[$core_box yMin] + $trunk_height / 2}]]
set taps 0
foreach band {0 1 2} name $band_names {
  if {$band < 2} {
    set bottom [lindex $band_bottom $band]
    set band_node($band) [add_buffer $block $trunk_master clktrunk_$name [output_net $root] \
      $middle_x [expr {$bottom + $trunk_height / 2}]]
  }
  set feed [output_net $band_node([expr {min($band, 1)}])]
  set y [expr {([lindex $band_bottom [expr {min($band, 1)}]] + [lindex $band_top [expr {min($band, 1)}]]) / 2}]
  foreach half {west east} columns {{0 1} {2 3}} edge [lmap index {0 2} {lindex $column_edges $index}] {
    set half_node [add_buffer $block $trunk_master clktrunk_${name}_$half $feed $edge $y]
    foreach column $columns {
      if {![dict exists $core_tiles $band,$column]} {
        continue
      }
      set points [lmap tile [dict get $core_tiles $band,$column] {list {*}[sink_point [$tile findITerm A]] [$tile findITerm A]}]
      foreach group [split_sinks $points 8 100000] {
        set tap [add_buffer $block $trunk_master clktap_${name}_${column}_$taps [output_net $half_node] 0 0]
        move_loads [lmap point $group {lindex $point 2}] [output_net $tap]
        place_at $tap $group
        incr taps
      }
    }
  }
}

# hclk root beside its port
set hclk_net [[$block findBTerm hclk] getNet]
set pin [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
set hclk_root [add_buffer $block $trunk_master clkroot_hclk $hclk_net \
  [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {[$core_box yMax] - $trunk_height / 2}]]
set hclk_loads {}
foreach iterm [$hclk_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $hclk_root} {
    lappend hclk_loads $iterm
  }
}
move_loads $hclk_loads [output_net $hclk_root]
global_connect
puts "cts: core_clk trunk to $taps taps, [llength [concat {*}[dict values $core_tiles]]] core_clk tiles,\
  [llength [concat {*}[dict values $hclk_tiles]]] hclk tiles"

# balance at the slow corner
# each pass measures the latest register of every leaf with the calibrated wire estimate.
# The first passes pad the early taps, the next the early tiles and the last the early
# leaves, each by the latest register below it. The pads are clkbuf_2, not delay cells,
# so their delay scales between corners like the tree's and a branch balanced at the
# slow corner stays balanced at the fast one
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_cts_balance.log
proc slow_arrival {iterm clock} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set arrival {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ slow \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
      set arrival [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $arrival
}
proc clock_input {inst} {
  return [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}
proc clock_output {inst} {
  return [[$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]] getNet]
}
# the tap and the tile above a leaf, past any pads
proc branch_of {leaf} {
  set tap NULL
  set tile NULL
  set inst $leaf
  while {1} {
    set driver NULL
    foreach iterm [[[clock_input $inst] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list $tap $tile]
    }
    set inst $driver
    if {$tile eq "NULL" && [string match clktile_* [$inst getName]]} {
      set tile $inst
    } elseif {[string match clktap_* [$inst getName]]} {
      return [list $inst $tile]
    }
  }
}
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master] || [string match clkleaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
set pad_master sky130_fd_sc_hd__clkbuf_2
set pad_delay 0.17
# ahead of a tap or tile a pad takes about 0.2 ns and slows the buffer it drives, so
# taps and tiles get whole pads only; rounded like the leaves, the first pass put the
# latest tap 0.14 ns past the target and left 0.36 ns of skew on the global routes
set branch_pad_delay 0.20
set balance_report [open $report_dir/cts_balance.txt w]
set pads 0
for {set pass 1} {$pass <= 8} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set level [expr {$pass <= 2 ? 0 : ($pass <= 4 ? 1 : 2)}]
  set added 0
  foreach clock {core_clk hclk} {
    set latest_below {}
    set leaf_values {}
    foreach leaf $leaves {
      set leaf_latest {}
      foreach iterm [[clock_output $leaf] getITerms] {
        if {[$iterm isInputSignal]} {
          set arrival [slow_arrival $iterm $clock]
          if {$arrival ne {} && ($leaf_latest eq {} || $arrival > $leaf_latest)} {
            set leaf_latest $arrival
          }
        }
      }
      if {$leaf_latest eq {}} {
        continue
      }
      lappend leaf_values $leaf_latest
      set branch [expr {$level == 2 ? $leaf : [lindex [branch_of $leaf] $level]}]
      if {$branch eq "NULL"} {
        continue
      }
      if {![dict exists $latest_below $branch] || $leaf_latest > [dict get $latest_below $branch]} {
        dict set latest_below $branch $leaf_latest
      }
    }
    if {$pass == 1} {
      set target($clock) [tcl::mathfunc::max {*}$leaf_values]
    }
    puts $balance_report [format "pass %d: %s %d leaves, latest register %.3f to %.3f ns, target %.3f ns, %d pads" \
      $pass $clock [llength $leaf_values] [tcl::mathfunc::min {*}$leaf_values] [tcl::mathfunc::max {*}$leaf_values] \
      $target($clock) $pads]
    dict for {branch arrival} $latest_below {
      set count [expr {$level < 2 ? int(($target($clock) - $arrival) / $branch_pad_delay) :
        int(($target($clock) - $arrival) / $pad_delay + 0.3)}]
      for {set index 0} {$index < $count} {incr index} {
        set input [clock_input $branch]
        set pad [add_buffer $block $pad_master clkpad_$pads [$input getNet] 0 0]
        $input disconnect
        $input connect [output_net $pad]
        place_at $pad [list [sink_point $input]]
        incr pads
        incr added
      }
    }
  }
  if {$pass > 4 && $added == 0} {
    break
  }
}
close $balance_report
detailed_placement
global_connect

# no non-default rule on the tree: with double width and spacing on the 76 trunk nets,
# global routing dropped the rule from one net after another where the bands are crowded
# (GRT-0273) and began its congestion iterations again each time, and did not end within
# 300 iterations. The tree's slew and the clock pins are judged at sign-off without it

# port budgets follow the tree
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_cts_tree.log
estimate_parasitics -placement

# repair at both corners
set report [open $report_dir/cts_repair.txt w]
puts $report "before repair: [corner_slacks $repair_corners]"
# the gate copies load their enables
repair_design
repair_timing -setup -setup_margin 0.05 -verbose
# hold margin for the step from estimated to routed parasitics, since repair after
# global routing is slow on this design
repair_timing -hold -hold_margin 0.15 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts $report "after repair:  [corner_slacks $repair_corners]"
close $report

write_db $::env(CTS_DB)

check_supply $block
check_constraints

set timing_report $report_dir/cts_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $timing_report
