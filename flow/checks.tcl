proc check_macros {block} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "[$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "[$inst getName] overlaps [$other getName]"
      }
    }
  }
  if {$faults ne {}} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "check: [llength $macros] macros legal"
}

# before legal placement only the grid and its fixed instances can be traced
proc check_supply {block {placed_cells legal}} {
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$faults ne {}} {
    error "unconnected supply pins:\n[join [lrange $faults 0 20] \n]"
  }
  foreach net {VPWR VGND} {
    if {$placed_cells eq "legal"} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
  puts "check: every supply pin connected"
}

proc read_constraints {sdc log} {
  if {![file exists $sdc]} {
    error "constraints $sdc missing"
  }
  utl::teeFileBegin $log
  read_sdc $sdc
  utl::teeFileEnd
  set file [open $log]
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} [read $file]]
  close $file
  if {$warnings} {
    error "$sdc: $warnings warnings while reading, see $log"
  }
}

# an asynchronous input bounded by set_max_delay alone has no input delay, and is allowed
proc check_constraints {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "timing constraints incomplete"
  }
  puts "check: every endpoint constrained"
}

# clock domain of each flip-flop, traced back through buffers and clock gates
proc clock_source {net} {
  global clock_source_of
  if {[info exists clock_source_of($net)]} {
    return $clock_source_of($net)
  }
  set bterms [$net getBTerms]
  if {$bterms ne {}} {
    set source [[lindex $bterms 0] getName]
  } else {
    set source ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match *sdlclkp* $master]} {
        set source [clock_source [[$driver findITerm CLK] getNet]]
      } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
        set source [clock_source [[$driver findITerm A] getNet]]
      } else {
        error "clock net [$net getName] is driven by $master"
      }
    }
  }
  set clock_source_of($net) $source
  return $source
}

# cells whose npc shapes would break npc.2 against a neighbour keep a site clear on that side
source flow/npc_padding.tcl
proc pad_npc_cells {} {
  global npc_padding
  foreach {master sides} $npc_padding {
    set_placement_padding -masters $master -left [lindex $sides 0] -right [lindex $sides 1]
  }
}
