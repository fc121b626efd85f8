source $::env(FLOW_CONFIG)
source flow/pins.tcl
source flow/checks.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# the specification's layer limit: signals on met1 to met4, the chip owns met5
set layer_limit met4

set faults {}
proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

# starting utilization over the rows created, with the ECO reserve at the mean cell area.
# The cells are the floorplan's: the netlist as synthesized, each flip-flop at the area of
# its scan twin, and the taps. The placed database also holds the buffers and sizes that
# timing-driven placement keeps, which the outline does not count
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set start_db [odb::dbDatabase_create]
if {![info exists ::env(START_DB)] || [catch {odb::read_db $start_db $::env(START_DB)}]} {
  error "no floorplan database to count the starting cells from (START_DB)"
}
set cell_area 0
set logic_area 0
set logic_cells 0
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} [$master getName] -> function]} {
    set master [$start_db findMaster sky130_fd_sc_hd__s$function]
    if {$master eq "NULL"} {
      error "[$inst getName] has no scan twin"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getName] ne $tap_master} {
    set logic_area [expr {$logic_area + $area}]
    incr logic_cells
  }
}
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  }
}
if {$row_area == 0 || $logic_cells == 0} {
  fault "the database has no rows or no cells"
  set utilization 100
} else {
  set reserve [expr {$eco_reserve_cells * $logic_area / $logic_cells}]
  set utilization [expr {100 * ($cell_area + $reserve) / $row_area}]
}
puts [format "utilization over %d rows with %d ECO cells: %.1f %% (target %.1f %% within %.1f)" \
  [llength [$block getRows]] $eco_reserve_cells $utilization $utilization_target $utilization_tolerance]
# a miss listed under the key utilization in signoff/pending stays open and fails nothing;
# a listed row with nothing to miss fails, as the sign-off command's rows do
set pending_utilization 0
set file [open signoff/pending]
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "utilization"} {
    set pending_utilization 1
  }
}
close $file
set missed [expr {abs($utilization - $utilization_target) > $utilization_tolerance}]
set text [format "utilization %.1f %% is not within %.1f of %.1f %%" $utilization \
  $utilization_tolerance $utilization_target]
if {$missed && $pending_utilization} {
  puts "OPEN $text (listed in signoff/pending)"
} elseif {$missed} {
  fault $text
} elseif {$pending_utilization} {
  fault "signoff/pending lists utilization, but it is met: remove the row"
}

# memories, one column per track
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lappend memories $inst
  set name [string map {\\ {}} [$inst getName]]
  if {[$inst getOrient] ne $sram_orientation} {
    fault "$name has orientation [$inst getOrient], not $sram_orientation"
  }
  if {[regexp {^gen_track\[(\d+)\]\.u_track\.u_detector\.u_metric_store\.} $name -> track]} {
    set metric_store($track) $inst
  } elseif {[regexp {^gen_track\[(\d+)\]\.u_track\.u_reliability_buffer\.} $name -> track]} {
    set reliability_buffer($track) $inst
  } else {
    fault "$name belongs to no column"
  }
}
set tracks [lsort -integer [array names metric_store]]
set previous_east ""
foreach track $tracks {
  if {![info exists reliability_buffer($track)]} {
    fault "track $track has no reliability buffer"
    continue
  }
  set store [$metric_store($track) getBBox]
  set buffer [$reliability_buffer($track) getBBox]
  if {[$store xMin] != [$buffer xMin]} {
    fault "track $track memories are not in one column"
  }
  if {[$store yMin] < [$buffer yMax]} {
    fault "track $track metric store is not north of its reliability buffer"
  }
  if {$previous_east ne "" && ([$store xMin] - $previous_east) / $dbu < $channel_width - 0.001} {
    fault "the channel west of track $track is narrower than $channel_width um"
  }
  set previous_east [$store xMax]
}
if {$memories eq {}} {
  fault "no $sram_master in the database"
}
puts "memories: [llength $memories] in [llength $tracks] columns"

# no cell in a channel or on a macro
# a globally placed database is legalized in memory first, as detailed placement will
if {[catch {check_placement} message]} {
  puts "placement not legal ($message), legalized in memory for this test"
  detailed_placement
}
set keepouts {}
set channel [expr {round($channel_width * $dbu)}]
foreach inst $memories {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $channel}] [$box yMin] [expr {[$box xMax] + $channel}] [$box yMax]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      if {$intruders < 10} {
        fault "[$inst getName] lies in a channel or on a memory"
      }
      incr intruders
      break
    }
  }
}
puts "cells in channels or on memories: $intruders"
if {$intruders >= 10} {
  fault "$intruders cells in channels or on memories"
}

# pins on their sides
set regions [pin_regions $block]
set die [$block getDieArea]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [dict get $regions [port_side $name]] edge low high
  set bpins [$bterm getBPins]
  if {$bpins eq {}} {
    fault "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $layer_limit] getRoutingLevel]} {
    fault "port $name is on [[$box getTechLayer] getName]"
  }
  switch $edge {
    left {set on_edge [expr {[$box xMin] == [$die xMin]}]; set position [expr {[$box yMin] + [$box yMax]}]}
    right {set on_edge [expr {[$box xMax] == [$die xMax]}]; set position [expr {[$box yMin] + [$box yMax]}]}
    top {set on_edge [expr {[$box yMax] == [$die yMax]}]; set position [expr {[$box xMin] + [$box xMax]}]}
    bottom {set on_edge [expr {[$box yMin] == [$die yMin]}]; set position [expr {[$box xMin] + [$box xMax]}]}
  }
  set position [expr {$position / 2 / $dbu}]
  if {!$on_edge || $position < $low || $position > $high} {
    fault [format "port %s at %.2f um is not on the %s edge between %.2f and %.2f um" $name $position $edge $low $high]
  }
  incr pins
}
puts "pins on their sides: $pins"

# port registers beside their pins, centre to centre
set port_register_count 0
set farthest 0.0
foreach {inst bterm} [port_registers $block] {
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set cell [$inst getBBox]
  set distance [expr {(abs([$pin xMin] + [$pin xMax] - [$cell xMin] - [$cell xMax])
    + abs([$pin yMin] + [$pin yMax] - [$cell yMin] - [$cell yMax])) / 2 / $dbu}]
  set farthest [expr {max($farthest, $distance)}]
  if {$distance > $port_register_reach} {
    fault [format "port register %s lies %.1f um from pin %s, over %.1f um" [$inst getName] $distance \
      [$bterm getName] $port_register_reach]
  }
  incr port_register_count
}
if {$port_register_count == 0} {
  fault "no port registers found"
}
puts [format "port registers: %d, farthest %.1f um from its pin" $port_register_count $farthest]

# scan chains
# nets are followed through buffers that repair may have added
proc buffered_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(buf|clkbuf|dlygate|dlymetal)} [[$inst getMaster] getName]]} {
      lappend loads {*}[buffered_loads [[$inst findITerm X] getNet]]
    } else {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port $bterm]
  }
  return $loads
}
set scan_flops 0
foreach inst $cells {
  if {[regexp {__sdf} [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$scan_flops == 0} {
  fault "no scan flip-flops in the database"
}
set stitched 0
set core_lengths {}
foreach load [buffered_loads [[$block findBTerm scan_en] getNet]] {
  set scan_enabled([lindex $load 1]) 1
}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fault "chain $chain has no scan ports"
    continue
  }
  set expected_clock [expr {$chain == 0 ? "hclk" : "core_clk"}]
  set net [$scan_in getNet]
  set length 0
  set last ""
  while {1} {
    set next ""
    foreach load [buffered_loads $net] {
      lassign $load kind object
      if {$kind eq "port" && $object eq $scan_out} {
        set next end
      } elseif {$kind eq "pin" && [[$object getMTerm] getName] eq "SCD"} {
        set next [$object getInst]
      }
    }
    if {$next eq "" || $next eq "end"} {
      break
    }
    incr length
    set last $next
    if {[clock_source [[$next findITerm CLK] getNet]] ne $expected_clock} {
      fault "chain $chain holds [$next getName], which is not clocked by $expected_clock"
    }
    if {![info exists scan_enabled([$next findITerm SCE])]} {
      fault "[$next getName] has no scan enable"
    }
    set net [[$next findITerm Q] getNet]
    if {$length > $scan_flops} {
      fault "chain $chain loops"
      break
    }
  }
  if {$next ne "end"} {
    fault "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && [regexp {\.first_q\$} [$last getName]]} {
    fault "chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts "scan chain $chain: $length flip-flops on $expected_clock"
  incr stitched $length
  if {$chain > 0} {
    lappend core_lengths $length
  }
}
if {$stitched != $scan_flops} {
  fault "$stitched of $scan_flops scan flip-flops are in chains"
}
if {$core_lengths ne {}} {
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  if {$longest == 0 || 100.0 * ($longest - $shortest) / $longest > $scan_balance_pct} {
    fault "core_clk chains of $shortest to $longest flip-flops differ by more than $scan_balance_pct %"
  }
}

# routing and supply layers
set limit_level [[$tech findLayer $layer_limit] getRoutingLevel]
foreach {setting layer} [list max_routing_layer $max_routing_layer max_supply_layer $max_supply_layer] {
  if {[[$tech findLayer $layer] getRoutingLevel] > $limit_level} {
    fault "$setting is $layer, above $layer_limit"
  }
}
if {[$block getMaxRoutingLayer] > $limit_level} {
  fault "the database routes up to routing level [$block getMaxRoutingLayer], above $layer_limit"
}
set supply_level [expr {min($limit_level, [[$tech findLayer $max_supply_layer] getRoutingLevel])}]
foreach net [$block getNets] {
  set top_level 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      set top_level [expr {max($top_level, [$layer getRoutingLevel])}]
    }
  }
  if {$top_level > $supply_level} {
    fault "[$net getName] has special wiring above $max_supply_layer or $layer_limit"
  }
}
puts "routing layers $min_routing_layer to $max_routing_layer, supply up to $max_supply_layer"

if {$faults ne {}} {
  error "check_floorplan: [llength $faults] faults"
}
puts "check_floorplan: passed"
