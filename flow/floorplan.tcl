source flow/config.tcl
source flow/checks.tcl
source flow/pins.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_slow_lib
read_verilog $::env(NETLIST)
link_design prml

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories by track and role
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lappend memories $inst
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^gen_track\[(\d+)\]\.u_track\.u_detector\.u_metric_store\.} $name -> track]} {
    set metric_store($track) $inst
  } elseif {[regexp {^gen_track\[(\d+)\]\.u_track\.u_reliability_buffer\.} $name -> track]} {
    set reliability_buffer($track) $inst
  } else {
    error "memory $name has no place in the floorplan"
  }
}
set tracks [lsort -integer [array names metric_store]]
if {[lsort -integer [array names reliability_buffer]] ne $tracks} {
  error "metric stores of tracks $tracks, reliability buffers of [array names reliability_buffer]"
}

# column pitch and core width
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set unit_site [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set row_height [expr {[$unit_site getHeight] / double($dbu)}]
set site_width [expr {[$unit_site getWidth] / double($dbu)}]
set column_pitch [expr {$sram_width + $channel_width}]
set core_width [expr {[llength $tracks] * $column_pitch + $channel_width}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]

# band heights
# each macro's top edge sits 0.8 um above a multiple of 6.9 um, where columns of these
# macros routed; 2.5 and 3.6 um above it overflowed
proc sram_top {y} {
  global sram_top_grid sram_top_offset
  return [expr {ceil(($y - $sram_top_offset) / $sram_top_grid) * $sram_top_grid + $sram_top_offset}]
}
set core_left [expr {ceil($core_margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($core_margin / $row_height) * $row_height}]
set buffer_top [sram_top [expr {$core_bottom + $band_target(south) + $sram_height}]]
set buffer_bottom [expr {$buffer_top - $sram_height}]
set store_top [sram_top [expr {$buffer_top + $band_target(middle) + $sram_height}]]
set store_bottom [expr {$store_top - $sram_height}]
set core_rows [expr {ceil(($store_top + $band_target(north) - $core_bottom) / $row_height)}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set die_width [expr {$core_left + $core_width + $core_left}]
set die_height [expr {$core_top + $core_bottom}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] $core_top]
make_tracks

# memories, two rows of one column per track
# MX puts port 0 (write) on the north edge and port 1 (read) on the south edge
foreach track $tracks {
  set x [expr {round(($core_left + $channel_width + $track * $column_pitch) * $dbu)}]
  foreach inst [list $metric_store($track) $reliability_buffer($track)] y [list $store_bottom $buffer_bottom] {
    $inst setOrient $sram_orientation
    $inst setLocation $x [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
  }
}

# rows only in the bands, channels kept free
cut_rows -halo_width_x $channel_width -halo_width_y 0 -row_min_width $row_min_width
foreach inst $memories {
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $channel_width}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu) + $channel_width}] [expr {[$box yMax] / double($dbu)}]]
}

# pins by side
constrain_pins $block
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_min_distance

tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $channel_width -halo_width_y 0 -row_min_width $row_min_width

# power grid
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name band_grid -voltage_domains CORE -pins $max_supply_layer
add_pdn_stripe -grid band_grid -layer met1 -width $rail_width -followpins
# strap pairs repeat in each column and stay out of the channels
foreach track $tracks {
  set first_strap [expr {$channel_width + $track * $column_pitch + $strap_offset}]
  add_pdn_stripe -grid band_grid -layer met4 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $first_strap -number_of_straps $strap_pairs -starts_with POWER
}
add_pdn_connect -grid band_grid -layers {met1 met4}
pdngen

# memory supply rails
# straps that meet an opening in the macro's met4 obstruction are carried over its met3
# rail of the same net and joined to it by via3; met5 belongs to the chip
set sram_feeds 0
set via3 [[ord::get_db_tech] findVia M3M4_PR]
set via_margin [expr {round(0.2 * $dbu)}]
set via_step [expr {round(0.4 * $dbu)}]
set reach [expr {round($sram_opening_depth * $dbu)}]
foreach inst $memories {
  set box [$inst getBBox]
  set macro_x [$box xMin]
  set rails {}
  foreach mterm [$sram getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$inst findITerm [$mterm getName]] getNet]
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "met3" || [$shape getDX] < [$shape getDY]} {
          continue
        }
        # MX mirrors the master about its horizontal axis
        set rail_y1 [expr {[$box yMin] + [$sram getHeight] - [$shape yMax]}]
        set rail_y2 [expr {[$box yMin] + [$sram getHeight] - [$shape yMin]}]
        lappend rails [list $net $rail_y1 $rail_y2]
      }
    }
  }
  foreach opening $sram_supply_openings {
    set opening_x1 [expr {$macro_x + round([lindex $opening 0] * $dbu)}]
    set opening_x2 [expr {$macro_x + round([lindex $opening 1] * $dbu)}]
    foreach strap_net [list [$block findNet VPWR] [$block findNet VGND]] {
      set swire [lindex [$strap_net getSWires] 0]
      foreach strap [$swire getWires] {
        if {[$strap isVia] || [[$strap getTechLayer] getName] ne "met4"
            || [$strap xMin] < $opening_x1 || [$strap xMax] > $opening_x2} {
          continue
        }
        set from_north [expr {[$strap yMin] >= [$box yMax] - $reach && [$strap yMin] <= [$box yMax] + $reach}]
        set from_south [expr {[$strap yMax] >= [$box yMin] - $reach && [$strap yMax] <= [$box yMin] + $reach}]
        foreach rail $rails {
          lassign $rail rail_net rail_y1 rail_y2
          if {$rail_net ne $strap_net} {
            continue
          }
          if {$from_north && $rail_y1 > [$box yMax] - $reach} {
            if {[$strap yMin] > $rail_y1} {
              odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] $rail_y1 [$strap xMax] [$strap yMin] STRIPE
            }
          } elseif {$from_south && $rail_y2 < [$box yMin] + $reach} {
            if {[$strap yMax] < $rail_y2} {
              odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] [$strap yMax] [$strap xMax] $rail_y2 STRIPE
            }
          } else {
            continue
          }
          for {set x [expr {[$strap xMin] + $via_margin}]} {$x <= [$strap xMax] - $via_margin} {incr x $via_step} {
            for {set y [expr {$rail_y1 + $via_margin}]} {$y <= $rail_y2 - $via_margin} {incr y $via_step} {
              odb::dbSBox_create $swire $via3 $x $y STRIPE
            }
          }
          incr sram_feeds
        }
      }
    }
  }
}
if {$sram_feeds != 8 * [llength $memories]} {
  error "$sram_feeds strap connections to memory rails, expected 8 for each memory"
}

# straps clear of the memory pins
# a strap that ends at a memory's pin edge within a micron of a pin leaves the router no
# room to leave that pin on met4 (spacing markers and a short to VPWR in the first routed
# run); such a strap is cut back by two rows to its next rail of the same net, and its
# via stack on the rail it leaves goes with it, so that rail is fed by the straps beside it
set pin_clearance [expr {round(1.0 * $dbu)}]
set edge_reach [expr {round(3.0 * $dbu)}]
set cut_back [expr {round(2 * $row_height * $dbu)}]
set edge_pins {}
foreach inst $memories {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin yMax] >= [$box yMax] - $dbu} {
      lappend edge_pins [list [$box yMax] 1 [$pin xMin] [$pin xMax]]
    } elseif {[$pin yMin] <= [$box yMin] + $dbu} {
      lappend edge_pins [list [$box yMin] -1 [$pin xMin] [$pin xMax]]
    }
  }
}
set trimmed 0
set trimmed_pins 0
foreach strap_net [list [$block findNet VPWR] [$block findNet VGND]] {
  set swire [lindex [$strap_net getSWires] 0]
  set straps {}
  set vias {}
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [[$shape getTechLayer] getName] in {met2 met3}} {
      lappend vias $shape
    } elseif {[[$shape getTechLayer] getName] eq "met4" && [$shape getDY] > [$shape getDX]} {
      lappend straps $shape
    }
  }
  foreach strap $straps {
    set y1 [$strap yMin]
    set y2 [$strap yMax]
    set cuts {}
    foreach pin $edge_pins {
      lassign $pin edge side pin_x1 pin_x2
      if {$pin_x2 + $pin_clearance <= [$strap xMin] || $pin_x1 - $pin_clearance >= [$strap xMax]} {
        continue
      }
      # the edge faces the strap's lower end (pins on a macro's top) or its upper end
      if {$side == 1 && $y1 >= $edge && $y1 - $edge <= $edge_reach} {
        lappend cuts low
      } elseif {$side == -1 && $y2 <= $edge && $edge - $y2 <= $edge_reach} {
        lappend cuts high
      }
    }
    if {$cuts eq {}} {
      continue
    }
    set new_y1 [expr {"low" in $cuts ? $y1 + $cut_back : $y1}]
    set new_y2 [expr {"high" in $cuts ? $y2 - $cut_back : $y2}]
    foreach via $vias {
      if {[info exists removed($via)]} {
        continue
      }
      set via_x [expr {([$via xMin] + [$via xMax]) / 2}]
      set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$via_x > [$strap xMin] && $via_x < [$strap xMax]
          && (($via_y >= $y1 && $via_y < $new_y1 - $dbu) || ($via_y <= $y2 && $via_y > $new_y2 + $dbu))} {
        set removed($via) 1
        odb::dbSBox_destroy $via
      }
    }
    # the block pin over the strap is cut back with it, or the router takes the old end
    # for supply metal
    foreach bpin [[$block findBTerm [$strap_net getName]] getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box xMin] == [$strap xMin] && [$pin_box xMax] == [$strap xMax]
            && [$pin_box yMin] == $y1 && [$pin_box yMax] == $y2} {
          odb::dbBox_create $bpin [$pin_box getTechLayer] [$strap xMin] $new_y1 [$strap xMax] $new_y2
          odb::dbBox_destroy $pin_box
          incr trimmed_pins
        }
      }
    }
    odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] $new_y1 [$strap xMax] $new_y2 STRIPE
    odb::dbSBox_destroy $strap
    incr trimmed
  }
}
if {$trimmed_pins != $trimmed} {
  error "$trimmed straps cut back, but $trimmed_pins block pin shapes"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "die                     %.2f x %.2f um" $die_width $die_height]
puts $report [format "core                    %.2f x %.2f um" $core_width [expr {$core_top - $core_bottom}]]
puts $report [format "column pitch            %.2f um (memory %.2f, channel %.2f)" $column_pitch $sram_width $channel_width]
puts $report [format "north band              %.2f um" [expr {$core_top - $store_top}]]
puts $report [format "metric store row        %.2f to %.2f um" $store_bottom $store_top]
puts $report [format "middle band             %.2f um" [expr {$store_bottom - $buffer_top}]]
puts $report [format "reliability buffer row  %.2f to %.2f um" $buffer_bottom $buffer_top]
puts $report [format "south band              %.2f um" [expr {$buffer_bottom - $core_bottom}]]
puts $report [format "rows                    %d" [llength [$block getRows]]]
puts $report [format "memory rail connections %d" $sram_feeds]
puts $report [format "straps cut back at pins %d" $trimmed]
close $report
write_db $::env(FLOORPLAN_DB)

check_macros $block
check_supply $block
