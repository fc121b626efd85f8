# ports by side, from the neighbours and the bands that hold their logic
set port_sides {
  sample_* west_north
  link_* east_middle
  ahb_* north_middle
  irq north_middle
  hclk north_middle
  hresetn north_middle
  core_clk south_middle
  core_rst_n south_middle
  test_mode south_west
  scan_* south_west
}

# edge and span of each side, the bands found from the placed memories
proc pin_regions {block} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set macro_bottom [$core yMax]
  set macro_top [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
      set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}]
    }
  }
  # the middle band lies between the two macro rows
  set buffer_top [$core yMin]
  set store_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {[$box yMin] == $macro_bottom} {
        set buffer_top [expr {max($buffer_top, [$box yMax])}]
      } else {
        set store_bottom [expr {min($store_bottom, [$box yMin])}]
      }
    }
  }
  set middle [expr {([$die xMin] + [$die xMax]) / 2 / $dbu}]
  return [dict create \
    west_north [list left [expr {$macro_top / $dbu}] [expr {[$core yMax] / $dbu}]] \
    east_middle [list right [expr {$buffer_top / $dbu}] [expr {$store_bottom / $dbu}]] \
    north_middle [list top [expr {$middle - 300}] [expr {$middle + 300}]] \
    south_middle [list bottom [expr {$middle - 30}] [expr {$middle + 30}]] \
    south_west [list bottom [expr {$middle - 330}] [expr {$middle - 60}]]]
}

proc port_side {name} {
  global port_sides
  foreach {pattern side} $port_sides {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  error "port $name has no side"
}

proc constrain_pins {block} {
  set regions [pin_regions $block]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend side_ports([port_side [$bterm getName]]) [$bterm getName]
    }
  }
  foreach side [array names side_ports] {
    lassign [dict get $regions $side] edge low high
    set_io_pin_constraint -pin_names $side_ports($side) -region $edge:$low-$high
  }
}

# port registers: a flip-flop whose data input an input port reaches, or whose output
# reaches an output port, through buffers only. The scan ports are left out, since a
# chain's last flip-flop is wherever the chain ends
proc buffer_master {inst} {
  return [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]
}

proc port_registers {block} {
  set pairs {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || [string match scan_* [$bterm getName]]} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set nets [list $net]
      while {$nets ne {}} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![$iterm isInputSignal]} {
            continue
          }
          if {[buffer_master $inst]} {
            lappend nets [[$inst findITerm X] getNet]
          } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm D]} {
            lappend pairs $inst $bterm
          }
        }
      }
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          }
        }
        if {$driver eq ""} {
          break
        }
        set inst [$driver getInst]
        if {[buffer_master $inst]} {
          set net [[$inst findITerm A] getNet]
        } else {
          if {[regexp {__s?df} [[$inst getMaster] getName]]} {
            lappend pairs $inst $bterm
          }
          break
        }
      }
    }
  }
  return $pairs
}
