source flow/config.tcl
if {[info exists ::env(CLOCK_BUDGET)]} {
  source $::env(CLOCK_BUDGET)
} else {
  source flow/clock_budget.tcl
}
source flow/corners.tcl

suppress_message STA 1140
set corners {slow typical fast}
read_corners $corners
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# the tree is there: buffers behind each clock port
set clock_ports {core_clk hclk}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock net on port $port"
  }
  set buffers 0
  set gates 0
  set nets [list [$bterm getNet]]
  while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output NULL
      if {[string match *clkbuf* $master] || [string match *clkdlybuf* $master]} {
        lappend tree_pins($port) "[$inst getName]/A"
        incr buffers
        set output [[$inst findITerm X] getNet]
      } elseif {[string match *sdlclkp* $master]} {
        lappend tree_pins($port) "[$inst getName]/CLK"
        incr gates
        set output [[$inst findITerm GCLK] getNet]
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  if {$buffers == 0} {
    error "$port has no clock tree buffers"
  }
  set tree($port) [list $buffers $gates]
}

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
if {[info exists ::env(SPEF_DIR)]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(SPEF_DIR)/$corner.spef
  }
  set parasitics "extracted ($::env(SPEF_DIR))"
} elseif {[info exists ::env(GLOBAL_ROUTES)]} {
  set_wire_parasitics $corners
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} else {
  set_wire_parasitics $corners
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::worst_slack_cmd max

# late rising arrival of each clock at a pin, by corner
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
      dict set found $clock $corner [expr {[$path arrival] * 1e9}]
    }
  }
  $paths finish
  return $found
}

set register_count 0
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::Pin_instance $pin]
  set kind register
  if {[get_property $inst ref_name] eq $sram_master} {
    set kind memory
  }
  set arrivals [rise_arrivals $pin]
  if {$arrivals eq {}} {
    error "no propagated clock at [sta::get_full_name $pin]"
  }
  dict for {clock times} $arrivals {
    foreach corner $corners {
      if {![dict exists $times $corner]} {
        error "no $corner arrival of $clock at [sta::get_full_name $pin]"
      }
      lappend latency($clock,$corner,$kind) [dict get $times $corner]
      lappend slew($clock,$corner) [sta::Vertex_slew_scenes_string [lindex [$pin vertices] 0] rise \
        [sta::find_scenes $corner] max 0 4]
    }
  }
  incr register_count
}

proc stats {values} {
  set sum 0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock tree of $::env(CLOCK_DB), parasitics $parasitics"
puts $report "latency is the late rising arrival at each clock pin, skew its spread over the registers and memories"
puts $report "slew is the worst at a clock pin, tree slew the worst at an input of a tree buffer or gate"
puts $report ""
puts $report [format "%-9s %-8s %6s %8s %8s %8s %8s %10s %10s %8s %10s %13s %15s" clock corner pins \
  "min ns" "mean ns" "max ns" "skew ns" "memory ns" "offset ns" "slew ns" "tree slew" "skew budget" "latency budget"]
set missed {}
foreach port $clock_ports {
  foreach corner $corners {
    if {![info exists latency($port,$corner,register)]} {
      error "$port reaches no register at $corner"
    }
    if {![dict exists $clock_budget $port $corner skew] || ![dict exists $clock_budget $port $corner latency]} {
      error "no clock budget for $port at $corner"
    }
    lassign [stats $latency($port,$corner,register)] low mean high
    set memory_range "-"
    set offset "-"
    set first $low
    set last $high
    if {[info exists latency($port,$corner,memory)]} {
      lassign [stats $latency($port,$corner,memory)] memory_low memory_mean memory_high
      set memory_range [format "%.3f-%.3f" $memory_low $memory_high]
      set offset [format "%+.3f" [expr {$memory_mean - $mean}]]
      set first [expr {min($low, $memory_low)}]
      set last [expr {max($high, $memory_high)}]
    }
    set skew [expr {$last - $first}]
    set skew_budget [dict get $clock_budget $port $corner skew]
    set latency_budget [dict get $clock_budget $port $corner latency]
    set verdicts {}
    foreach figure {skew mean} budget [list $skew_budget $latency_budget] name {skew latency} {
      if {[set $figure] > $budget} {
        lappend verdicts "over"
        lappend missed [format "%s %s %s %.3f ns over %.2f ns" $port $corner $name [set $figure] $budget]
      } else {
        lappend verdicts "met"
      }
    }
    set worst_slew [tcl::mathfunc::max {*}$slew($port,$corner)]
    set tree_slew 0
    foreach name $tree_pins($port) {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        error "no tree pin $name"
      }
      set vertex [lindex [$pin vertices] 0]
      set tree_slew [expr {max($tree_slew, [sta::Vertex_slew_scenes_string $vertex rise [sta::find_scenes $corner] max 0 4])}]
    }
    puts $report [format "%-9s %-8s %6d %8.3f %8.3f %8.3f %8.3f %10s %10s %8.3f %10.3f %8.2f %-4s %10.2f %-4s" $port $corner \
      [llength $latency($port,$corner,register)] $low $mean $high $skew $memory_range $offset $worst_slew $tree_slew \
      $skew_budget [lindex $verdicts 0] $latency_budget [lindex $verdicts 1]]
  }
}
puts $report ""
foreach port $clock_ports {
  lassign $tree($port) buffers gates
  puts $report [format "%-9s %5d tree buffers, %4d clock gates" $port $buffers $gates]
}
close $report
puts "clock report: $register_count clock pins"
if {$missed ne {}} {
  error "clock budget missed: [join $missed {; }]"
}
