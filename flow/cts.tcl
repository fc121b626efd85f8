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
  global memory_rows
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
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

# memory clock pins stay off the tree while it is built
# the builder would put them on a macro tree of their own, clocked well ahead of the
# registers that launch into and capture from them
set memory_clock_pins {}
foreach inst $memories {
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend memory_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# tree
# a slew of 0.2 ns at the slow corner keeps clock pins near 0.13 ns at the typical one
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
configure_cts_characterization -max_slew 0.2
# the tree is built without rules; repair on a tree with them stops with ODB-0445
# the builder takes clock gates for macros and would cluster them over up to 960 um;
# they are clustered like registers instead
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list $clock_buffers \
  -sink_clustering_enable -macro_clustering_size 10 -macro_clustering_max_diameter 50 -apply_ndr none

# nets of a clock's tree from its port, through tree buffers and optionally through gates
proc tree_nets {block port through_gates} {
  set found {}
  set nets [list [[$block findBTerm $port] getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # dummy loads of the builder are buffers with no output net
      set output NULL
      if {[string match *clkbuf* $master]} {
        set output [[$inst findITerm X] getNet]
      } elseif {$through_gates && [string match *sdlclkp* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

proc drives {net pattern} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# each memory clock pin gets a leaf buffer of its own beside it: a copy of the nearest
# free-running leaf buffer, on that buffer's input net. Joined to the leaf itself, the
# clock pins of two metric stores shared one leaf whose wire ran 530 um through the
# crowded north band and clocked them 1.3 ns after their registers
set leaves {}
foreach net [tree_nets $block core_clk 0] {
  if {[drives $net *sdf*]} {
    lappend leaves $net
  }
}
set memory_report [open $report_dir/cts_memory_clocks.txt w]
set memory_buffers 0
foreach {iterm original} $memory_clock_pins {
  set pin_box [$iterm getBBox]
  set best ""
  foreach net $leaves {
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set box [[$load getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance [$load getInst]]
        }
      }
    }
  }
  lassign $best distance leaf_buffer
  set name "memory_${memory_buffers}_core_clk"
  incr memory_buffers
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_$name"]
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set clock_net [odb::dbNet_create $block "clknet_$name"]
  $clock_net setSigType CLOCK
  [$buffer findITerm X] connect $clock_net
  $iterm connect $clock_net

  # in the first row outside the pin's edge
  set macro_box [[$iterm getInst] getBBox]
  set height [[$buffer getMaster] getHeight]
  if {[$pin_box yMax] >= [$macro_box yMax]} {
    set y [expr {[$macro_box yMax] + $dbu}]
  } else {
    set y [expr {[$macro_box yMin] - $height - $dbu}]
  }
  $buffer setLocation [$pin_box xMin] $y
  $buffer setPlacementStatus PLACED
  puts $memory_report [format "%-60s %-5s %-28s copy of %-36s %7.1f um" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$leaf_buffer getName] [expr {$distance / double($dbu)}]]
}
close $memory_report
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
