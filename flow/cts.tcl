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

proc centre_on {inst sinks} {
  set x 0
  set y 0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set master [$inst getMaster]
  set count [llength $sinks]
  $inst setLocation [expr {round($x / $count - [$master getWidth] / 2.0)}] \
    [expr {round($y / $count - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# clock gates beside their registers, one copy for each band they clock
# a gate whose registers lie on both sides of a memory row would send its gated clock
# through the narrow channels; its copies share the enable, which has a full cycle
set gates {}
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated_clock [[$gate findITerm GCLK] getNet]
  array unset band_sinks
  foreach iterm [$gated_clock getITerms] {
    if {[$iterm isInputSignal]} {
      lappend band_sinks([band_of [$iterm getInst]]) $iterm
    }
  }
  set ranked {}
  foreach band [array names band_sinks] {
    lappend ranked [list [llength $band_sinks($band)] $band]
  }
  set bands {}
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lappend bands [lindex $entry 1]
  }
  centre_on $gate $band_sinks([lindex $bands 0])
  foreach band [lrange $bands 1 end] {
    set suffix [lindex $band_names $band]
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$suffix"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_clock [odb::dbNet_create $block "[$gated_clock getName]_$suffix"]
    $copy_clock setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_clock
    foreach iterm $band_sinks($band) {
      $iterm disconnect
      $iterm connect $copy_clock
    }
    centre_on $copy $band_sinks($band)
    incr copies
  }
}
global_connect
puts "cts: [llength $gates] clock gates, $copies copies added for registers across memory rows"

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
    if {[llength $loads] <= $fanout} {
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
    set fanout 4
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
  }

  # one root buffer beside the port, so the port drives a single short wire
  if {[llength $loads] > 1} {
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

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# track columns, split at the channel centres
set column_edges {}
foreach west [lrange [lsort -integer -unique [lmap inst $memories {[$inst getBBox] xMin}]] 1 end] {
  lappend column_edges [expr {$west - round($channel_width * $dbu / 2)}]
}
proc column_of {inst} {
  global column_edges
  set box [$inst getBBox]
  set column 0
  foreach edge $column_edges {
    if {([$box xMin] + [$box xMax]) / 2 > $edge} {
      incr column
    }
  }
  return $column
}

proc add_buffer {block master name input x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  $buffer setLocation [expr {round($x - [[$buffer getMaster] getWidth] / 2.0)}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
proc output_net {buffer} {
  return [[$buffer findITerm X] getNet]
}

# memory clock pins
# each pin gets a buffer of its own in the first row outside its edge, which joins the
# tap of its band and column and is padded below like the registers it talks to; joined
# to a shared leaf, the pins of two metric stores were clocked 1.3 ns after their registers
set memory_buffers {}
foreach inst $memories {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    set pin_box [$iterm getBBox]
    set macro_box [$inst getBBox]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
    if {[$pin_box yMax] >= [$macro_box yMax]} {
      set y [expr {[$macro_box yMax] + $dbu}]
    } else {
      set y [expr {[$macro_box yMin] - [$master getHeight] - $dbu}]
    }
    set clock_net [$iterm getNet]
    $iterm disconnect
    set buffer [add_buffer $block sky130_fd_sc_hd__clkbuf_8 "clkbuf_memory_[llength $memory_buffers]_core_clk" \
      $clock_net [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $y]
    $iterm connect [output_net $buffer]
    lappend memory_buffers $buffer
  }
}

# core_clk sinks by band and column
# every leaf then stays inside its band, so no leaf wire runs around a memory row
set core_net [[$block findBTerm core_clk] getNet]
array unset tap_sinks
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    set inst [$iterm getInst]
    lappend tap_sinks([band_of $inst],[column_of $inst]) $iterm
  }
}

# trunk
# a root beside the port, a node at the middle channel in the south and middle bands,
# and half nodes at the channels between columns 0 and 1 and between 2 and 3, each feeding
# the taps of its two columns. The north half nodes hang on the middle ones, up channels
# 1 and 3: a north node at the middle channel, fed from a riser there, had its spine
# routed to 0.78 pF through the crowded north band and a slew of 1.1 ns at the slow corner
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
set root [add_buffer $block $trunk_master clktrunk_root $core_net \
  [[[$block findBTerm core_clk] getBBox] xMin] [$core_box yMin]]
set taps {}
set core_gates {}
foreach band {0 1 2} name $band_names {
  set bottom [lindex $band_bottom $band]
  set top [lindex $band_top $band]
  if {$band < 2} {
    set band_node($band) [add_buffer $block $trunk_master clktrunk_$name [output_net $root] $middle_x $bottom]
  }
  set y [expr {($bottom + $top) / 2}]
  foreach half {west east} columns {{0 1} {2 3}} edge [lmap index {0 2} {lindex $column_edges $index}] {
    if {$band < 2} {
      set feed [output_net $band_node($band)]
    } else {
      set feed [output_net $half_node(1,$half)]
    }
    set half_node($band,$half) [add_buffer $block $trunk_master clktrunk_${name}_$half $feed $edge $y]
    foreach column $columns {
      if {![info exists tap_sinks($band,$column)]} {
        continue
      }
      set tap [add_buffer $block $trunk_master clktap_${name}_$column [output_net $half_node($band,$half)] $edge $y]
      foreach iterm $tap_sinks($band,$column) {
        $iterm disconnect
        $iterm connect [output_net $tap]
        if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
          lappend core_gates [$iterm getInst] $tap
        }
      }
      centre_on $tap $tap_sinks($band,$column)
      set tap_of($band,$column) $tap
      lappend taps $tap
    }
  }
}
global_connect
puts "cts: core_clk trunk to [llength $taps] taps"

# subtrees below the taps, the gates and the hclk port
# a slew of 0.2 ns at the slow corner keeps clock pins near 0.13 ns at the typical one
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
configure_cts_characterization -max_slew 0.2
set subtree_nets [lmap tap $taps {[output_net $tap] getName}]
lappend subtree_nets [[[$block findBTerm hclk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
    lappend subtree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# the tree is built without rules; repair on a tree with them stops with ODB-0445
# the builder takes clock gates for macros and would cluster them over up to 960 um;
# they are clustered like registers instead
clock_tree_synthesis -clk_nets [join $subtree_nets] -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 50 -apply_ndr none

# gates of 100 registers or more hang on their tap's own net
# their subtrees are three levels deep, so below the tap's subtree they were the latest
# branches by about 0.8 ns, and every other branch would have been padded to them
proc tree_registers {net} {
  set count 0
  set nets [list $net]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[string match *clkbuf* $master]} {
        set output [[[$iterm getInst] findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match *__sdf* $master] || [string match *__df* $master]} {
        incr count
      }
    }
  }
  return $count
}
set lifted 0
foreach {gate tap} $core_gates {
  if {[tree_registers [[$gate findITerm GCLK] getNet]] >= 100} {
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect [output_net $tap]
    incr lifted
  }
}
puts "cts: $lifted large gates on their taps"

# the builder puts a root buffer of its own behind every net it is given, a stage of
# about 0.3 ns at the slow corner with no wire of its own. Each tap hands its loads to the
# half node and leaves the builder's root buffer as the tap
proc builder_root {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set roots [lsearch -all -inline -glob [lmap iterm $loads {[$iterm getInst] getName}] clkbuf_0_*]
  if {[llength $roots] != 1} {
    return NULL
  }
  return [[ord::get_db_block] findInst [lindex $roots 0]]
}
proc hand_over {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}
set tap_names {}
foreach tap $taps {
  set root [builder_root [output_net $tap]]
  if {$root eq "NULL"} {
    dict set tap_names [$tap getName] 1
    continue
  }
  set output [output_net $tap]
  hand_over $output [[$tap findITerm A] getNet]
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $output
  dict set tap_names [$root getName] 1
}
puts "cts: [dict size $tap_names] taps"

# balance the branches at the slow corner
# a group is the registers behind one clock gate, one leaf buffer or one memory buffer. Each
# pass measures the latest arrival of every group with the calibrated wire estimate and
# puts one delay cell ahead of each early tap, and from the fourth pass ahead of each early
# group, chosen not to overshoot. hclk has no taps, and the builder leaves its gated
# branches unbalanced, so it gets the group passes too
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_cts_balance.log
proc clock_groups {block port} {
  global sram_master tap_names
  set groups {}
  set queue [list [list [[$block findBTerm $port] getNet] NULL NULL]]
  while {$queue ne {}} {
    lassign [lindex $queue 0] net tap gate
    set queue [lrange $queue 1 end]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *sdlclkp* $master]} {
        lappend queue [list [[$inst findITerm GCLK] getNet] $tap $inst]
      } elseif {[string match *clkbuf* $master] || [string match *clkdlybuf* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {[dict exists $tap_names [$inst getName]] ? $inst : $tap}] $gate]
        }
      } elseif {[string match *__sdf* $master] || [string match *__df* $master] || $master eq $sram_master} {
        set root [expr {$gate ne "NULL" ? $gate : $driver}]
        dict lappend groups [$root getName] [list $iterm $tap]
      }
    }
  }
  return $groups
}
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
# slow-corner delays of the pad cells with a light load, derated and rounded up
set pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_1 0.82
  sky130_fd_sc_hd__clkdlybuf4s25_1 0.50
  sky130_fd_sc_hd__clkdlybuf4s15_1 0.33
  sky130_fd_sc_hd__clkbuf_2 0.17
}
proc pad_ahead {block iterm deficit name} {
  global pad_cells
  foreach {master delay} $pad_cells {
    if {$delay <= $deficit} {
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      set output [odb::dbNet_create $block "${name}_net"]
      $output setSigType CLOCK
      set input [$iterm getNet]
      $iterm disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm X] connect $output
      $iterm connect $output
      set box [[$iterm getInst] getBBox]
      $pad setLocation [$box xMin] [$box yMin]
      $pad setPlacementStatus PLACED
      return 1
    }
  }
  return 0
}
set balance_report [open $report_dir/cts_balance.txt w]
set pads 0
for {set pass 1} {$pass <= 9} {incr pass} {
  # legal positions first: pads start on top of the cell they feed
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set added 0
  foreach clock {core_clk hclk} {
    set group_latest {}
    set tap_latest {}
    set low {}
    dict for {root members} [clock_groups $block $clock] {
      foreach member $members {
        lassign $member iterm tap
        set arrival [slow_arrival $iterm $clock]
        if {$arrival eq {}} {
          error "no slow arrival of $clock at [[$iterm getInst] getName]"
        }
        if {![dict exists $group_latest $root] || $arrival > [dict get $group_latest $root]} {
          dict set group_latest $root $arrival
        }
        if {![dict exists $tap_latest $tap] || $arrival > [dict get $tap_latest $tap]} {
          dict set tap_latest $tap $arrival
        }
        if {$low eq {} || $arrival < $low} {
          set low $arrival
        }
      }
    }
    # the target is the first pass's latest group: pads load the nets they hang on, and
    # chasing the latest group of each pass raised the target by 0.33 ns over eight passes
    set latest [tcl::mathfunc::max {*}[dict values $group_latest]]
    if {$pass == 1} {
      set target($clock) $latest
    }
    puts $balance_report [format "pass %d: %s arrival %.3f to %.3f ns, target %.3f ns, %d groups, %d pads" \
      $pass $clock $low $latest $target($clock) [dict size $group_latest] $pads]
    if {$pass <= 3} {
      dict for {tap latest} $tap_latest {
        if {$tap ne "NULL" && [pad_ahead $block [$tap findITerm A] [expr {$target($clock) - $latest}] clkpad_$pads]} {
          incr pads
          incr added
        }
      }
    } elseif {$pass < 9} {
      dict for {root latest} $group_latest {
        set inst [$block findInst $root]
        if {[dict exists $tap_names $root]} {
          continue
        }
        set pin [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        if {[pad_ahead $block [$inst findITerm $pin] [expr {$target($clock) - $latest}] clkpad_$pads]} {
          incr pads
          incr added
        }
      }
    }
  }
  if {$pass > 3 && $added == 0} {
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
