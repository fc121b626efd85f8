source flow/config.tcl
source flow/checks.tcl
source flow/pins.tcl
source flow/corners.tcl

read_liberty $slow_lib
read_liberty $sram_slow_lib
read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

# scan twins
# each flip-flop becomes the scan flip-flop of the same function and drive, under its own
# name; the tool's scan_replace picks the larger twins with an inverted output
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [[$inst getMaster] getName] -> function]} {
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$function]
    if {$twin eq "NULL"} {
      error "[$inst getName] has no scan twin"
    }
    lappend flops $inst $twin
  }
}
foreach {inst twin} $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
}
global_connect
puts "scan: [expr {[llength $flops] / 2}] flip-flops replaced"

# timing view
set_timing_derate -cell_delay -net_delay -early [expr {1 - $derate_cells}]
set_timing_derate -cell_delay -net_delay -late [expr {1 + $derate_cells}]
set_timing_derate -cell_delay -early [expr {1 - $derate_sram}] [get_lib_cells */$sram_master]
set_timing_derate -cell_delay -late [expr {1 + $derate_sram}] [get_lib_cells */$sram_master]
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read.log
set_dont_use $dont_use_cells
set_wire_parasitics default
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# placement, pins refined between the passes
pad_npc_cells
global_placement -skip_io -density $place_density
constrain_pins $block
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance

# fixed cells placed by script
# each takes the free site nearest its target and is fixed there, so that neither the
# timing-driven placer nor repair moves it
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set occupied([$box yMin]) {}
}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend occupied([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
# each keeps room for its widest drive strength, since repair resizes fixed cells in place
proc place_nearest {inst target_x target_y reach} {
  global rows occupied dbu
  set master [$inst getMaster]
  set width [$master getWidth]
  regsub {_[0-9]+$} [$master getName] {} function
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^${function}_\[0-9\]+\$" [$other getName]]} {
        set width [expr {max($width, [$other getWidth])}]
      }
    }
  }
  set height [$master getHeight]
  set search [expr {round($reach * $dbu)}]
  set best {}
  foreach row $rows {
    lassign $row row_y row_x1 row_x2 orient step
    set dy [expr {abs($row_y + $height / 2 - $target_y)}]
    if {$dy > $search} {
      continue
    }
    set first [expr {max($row_x1, $row_x1 + (($target_x - $search - $row_x1) / $step) * $step)}]
    set last [expr {min($row_x2 - $width, $target_x + $search)}]
    for {set x $first} {$x <= $last} {incr x $step} {
      set distance [expr {$dy + abs($x + $width / 2 - $target_x)}]
      if {$best ne {} && $distance >= [lindex $best 0]} {
        continue
      }
      set free 1
      foreach span $occupied($row_y) {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $distance $x $row_y $orient]
      }
    }
  }
  if {$best eq {}} {
    error "no free site within $reach um of the target of [$inst getName]"
  }
  lassign $best distance x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend occupied($y) [list $x [expr {$x + $width}]]
}

# port registers beside their pins
# left free, the placer took sample_valid_q[2] 850 um from its pin and past the port skew
# limit (run 07)
set port_register_count 0
foreach {inst bterm} [port_registers $block] {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  place_nearest $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
    $port_register_reach
  incr port_register_count
}
puts "port registers: $port_register_count fixed beside their pins"

# shadow registers of the configuration crossing in the middle band, below the central
# channel. Left to the placer, they sat in the north band and their 48 level nets ran
# along it to both level copies of every track, where the horizontal tracks were full:
# a 540 um net routed 3,000 um and reached 2.7 ns of slew (run 07). Placed above the
# channel with a buffer for the backward copies below it, setup after global routing
# was -3.249 ns, against -0.847 ns here (run 10)
set column_edges {}
set store_bottom [[$block getCoreArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column_edges [list [$box xMin] [$box xMax]]
    if {[string match *u_metric_store* [$inst getName]]} {
      set store_bottom [expr {min($store_bottom, [$box yMin])}]
    }
  }
}
set column_edges [lsort -unique -integer -index 0 $column_edges]
set east_column [lindex $column_edges [expr {[llength $column_edges] / 2}]]
set west_column [lindex $column_edges [expr {[llength $column_edges] / 2 - 1}]]
set channel_x [expr {([lindex $west_column 1] + [lindex $east_column 0]) / 2}]
set shadow_y [expr {$store_bottom - round($shadow_depth * $dbu)}]
set shadow_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_config_cdc\.shadow_(levels|threshold|enable)_q} [$inst getName]]} {
    place_nearest $inst $channel_x $shadow_y $shadow_reach
    incr shadow_count
  }
}
if {$shadow_count == 0} {
  error "no shadow registers of the configuration crossing"
}
puts "shadow registers: $shadow_count fixed below the central channel"

# routability-driven, so the placer spreads where the horizontal tracks run out
global_placement -timing_driven -routability_driven -density $place_density
global_connect

# bands by unit
# the south band holds only the reliability buffers' read captures, under the read ports,
# and the core reset synchronizer at its pin; every other unit stays north of the buffer
# row, so that the read data are the only wide bus through the channels. left free, the
# placer split the decoders and post-processors across the row and their nets overflowed
# the channels. placement regions cannot serve, because the placer counts every macro
# inside a region (GPL-0305 after a negative region utilization), so each stray cell is
# moved across the row, its distance from the row scaled into the band, and detailed
# placement legalizes it
set core [$block getCoreArea]
set south_top [$core yMax]
set buffer_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_reliability_buffer* [$inst getName]]} {
    set south_top [expr {min($south_top, [[$inst getBBox] yMin])}]
    set buffer_top [expr {max($buffer_top, [[$inst getBBox] yMax])}]
  }
}
set south_height [expr {$south_top - [$core yMin]}]
set north_height [expr {[$core yMax] - $buffer_top}]
set south_pattern {^(gen_track\[\d+\]\.u_track\.u_reliability_buffer|u_reset_sync)\.}
set moved_south 0
set moved_north 0
set south_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set height [$master getHeight]
  if {[regexp $south_pattern [string map {\\ {}} [$inst getName]]]} {
    incr south_cells
    if {$y + $height > $south_top} {
      set ratio [expr {min(1.0, double($y - $south_top) / $north_height)}]
      set y [expr {$south_top - $height - round(max(0.0, $ratio) * ($south_height - $height))}]
      $inst setLocation $x $y
      incr moved_south
    }
  } elseif {$y < $buffer_top} {
    set ratio [expr {min(1.0, max(0.0, double($south_top - $y - $height) / $south_height))}]
    $inst setLocation $x [expr {$buffer_top + round($ratio * $north_height / 4)}]
    incr moved_north
  }
}
puts "bands: $south_cells cells of the south band, $moved_south moved into it, $moved_north moved out"

# scan units in placement order
# a synchronizer's first stage is kept just ahead of its second, so no chain ends on it
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {6 * $row_height}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__sdf} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*)\.second_q\$} $name -> synchronizer]} {
    set second_stage($synchronizer) $inst
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    error "$name is not clocked on the rising edge"
  }
  set domain [clock_source [$clock_pin getNet]]
  set row [expr {[[$inst getBBox] yMin] / $strip}]
  set x [[$inst getBBox] xMin]
  set order_x [expr {$row % 2 ? -$x : $x}]
  lappend units($domain) [list $row $order_x $inst]
}
foreach domain [array names units] {
  set ordered {}
  foreach unit [lsort -integer -index 0 [lsort -integer -index 1 $units($domain)]] {
    set inst [lindex $unit 2]
    lappend ordered $inst
    if {[regexp {^(.*)\.first_q\$} [$inst getName] -> synchronizer]} {
      if {![info exists second_stage($synchronizer)]} {
        error "synchronizer $synchronizer has no second stage"
      }
      lappend ordered $second_stage($synchronizer)
      unset second_stage($synchronizer)
    }
  }
  set scan_order($domain) $ordered
}
if {[array names second_stage] ne {}} {
  error "second stages without a first: [array names second_stage]"
}
if {[lsort [array names scan_order]] ne {core_clk hclk}} {
  error "flip-flops on clocks [array names scan_order], expected core_clk and hclk"
}

# chain 0 holds hclk, chains 1 to 7 split core_clk evenly
set chains [list $scan_order(hclk)]
set core_flops $scan_order(core_clk)
set core_chains [expr {$scan_chain_count - 1}]
set start 0
for {set chain 1} {$chain <= $core_chains} {incr chain} {
  set end [expr {round(double($chain) * [llength $core_flops] / $core_chains)}]
  if {[regexp {\.first_q\$} [[lindex $core_flops [expr {$end - 1}]] getName]]} {
    incr end
  }
  lappend chains [lrange $core_flops $start [expr {$end - 1}]]
  set start $end
}

# stitching
proc port_net {block name} {
  return [[$block findBTerm $name] getNet]
}
set scan_enable [port_net $block scan_en]
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-6s %7s  %-60s %s" chain length first last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops_in_chain [lindex $chains $chain]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst $flops_in_chain {
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm Q] connect $previous
    }
  }
  # the netlist ties scan_out low; that tie and its buffers go
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  while {$tie_net ne "NULL" && [$tie_net getBTerms] eq {} && [llength [$tie_net getITerms]] == 1} {
    set driver [[lindex [$tie_net getITerms] 0] getInst]
    set next_net "NULL"
    if {[regexp {__buf} [[$driver getMaster] getName]]} {
      set next_net [[$driver findITerm A] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie_net
    set tie_net $next_net
  }
  puts $report [format "%-6d %7d  %-60s %s" $chain [llength $flops_in_chain] \
    [[lindex $flops_in_chain 0] getName] [[lindex $flops_in_chain end] getName]]
}
close $report

write_db $::env(GLOBAL_PLACE_DB)

check_macros $block
check_supply $block global
check_constraints
