source flow/config.tcl
source flow/checks.tcl
source flow/corners.tcl
source flow/incremental.tcl

suppress_message STA 1140

# extracted wires of the nets that a change left as they were. Each corner's SPEF is copied
# without the entries of the nets named, and those nets, whose pins changed, get wires
# estimated from placement: read_spef would otherwise leave their new pins without parasitics.
# Returns the number of entries dropped from each SPEF
proc read_base_parasitics {corners spef_dir nets scratch} {
  file mkdir $scratch
  foreach name $nets {
    set drop([string map {\\ {}} $name]) 1
  }
  set dropped ""
  foreach corner $corners {
    set input [open $spef_dir/$corner.spef]
    set output [open $scratch/$corner.spef w]
    set section header
    set skipping 0
    set count 0
    set names 0
    array unset drop_id
    while {[gets $input line] >= 0} {
      if {$section eq "header"} {
        if {$line eq "*NAME_MAP"} {
          set section names
        }
      } elseif {$section eq "names"} {
        if {[regexp {^\*([0-9]+) (\S+)$} $line -> id name]} {
          incr names
          if {[info exists drop([string map {\\ {}} $name])]} {
            set drop_id($id) 1
          }
        } elseif {$line ne ""} {
          set section body
        }
      }
      if {$section eq "body" && [regexp {^\*D_NET \*([0-9]+) } $line -> id]} {
        set skipping [info exists drop_id($id)]
        incr count $skipping
      }
      if {!$skipping} {
        puts $output $line
      } elseif {$line eq "*END"} {
        set skipping 0
      }
    }
    close $input
    close $output
    if {$names == 0 || $section ne "body"} {
      error "$spef_dir/$corner.spef has no name map or no nets"
    }
    read_spef -corner $corner $scratch/$corner.spef
    if {$dropped ne "" && $count != $dropped} {
      error "the SPEF files of the corners hold different nets: $count dropped at $corner, $dropped before"
    }
    set dropped $count
  }
  foreach name $nets {
    set net [sta::find_net $name]
    if {$net eq "" || $net eq "NULL"} {
      error "net $name is not in the timing graph"
    }
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
  return $dropped
}

set repair_corners {slow typical fast}
read_corners $repair_corners
read_db $::env(BASE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_NAME)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set prefix $report_dir/$eco

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC) $report_dir/sdc_read_$eco.log
set_dont_use $dont_use_cells
set_wire_parasitics $repair_corners
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells

# cells, places and nets before the change
record_design $block
foreach inst [$block getInsts] {
  set location_before([$inst getName]) [$inst getLocation]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}
set report [open $report_dir/$eco.txt w]
fconfigure $report -buffering line

# nets whose pins change lose their wires before routing
set touched_nets {}
proc connect_pin {iterm net} {
  global touched_nets
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched_nets [$net getName]
}

proc find_cell {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which is not in the database"
  }
  return $inst
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ties are resolved once the new cells have their places
set tie_loads {}
proc source_net {block source iterm} {
  global tie_loads
  lassign $source kind name pin
  switch $kind {
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "the patch names port $name, which is not in the database"
      }
      return [$bterm getNet]
    }
    cell {
      return [output_net $block [find_cell $block $name] $pin]
    }
    tie {
      lappend tie_loads [list $iterm $name]
      return ""
    }
  }
  error "unknown source $source"
}

# the global router takes its nets and pins as they stand when the incremental session opens,
# and routes again only what changes after that. Opened after the patch, it kept the old
# guides of every old net that the patch gave new pins, and the detailed router laid a hold
# select of 12 new loads straight across a metric store (218 markers)
global_route -start_incremental

# patch
source $::env(PATCH)
set new_cells {}
foreach entry $patch_cells {
  lassign $entry name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot create $name of $master_name"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

# new flip-flops are scan flip-flops from the start
set new_flops {}
foreach entry $patch_registers {
  lassign $entry name master_name clock
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> function]} {
    error "register $name of $master_name has no scan twin"
  }
  set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$function]
  if {$twin eq "NULL" || [$block findInst $name] ne "NULL"} {
    error "cannot create register $name of sky130_fd_sc_hd__s$function"
  }
  set inst [odb::dbInst_create $block $twin $name]
  lappend new_cells $inst
  lappend new_flops $inst $clock
}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      output_net $block $inst [[$iterm getMTerm] getName]
    }
  }
}

foreach entry $patch_connections {
  lassign $entry name pin source
  set iterm [[find_cell $block $name] findITerm $pin]
  set net [source_net $block $source $iterm]
  if {$net ne ""} {
    connect_pin $iterm $net
  }
}

# a changed input behind a hold buffer keeps the buffer: the buffer's input is moved instead
proc hold_entry {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      return $iterm
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {__dly} [[$driver getMaster] getName]]} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}
# the copies that the clock tree made of a gate (name_N) follow the gate
proc gate_copies {block inst pin} {
  set copies {}
  set old [[$inst findITerm $pin] getNet]
  if {$old eq "NULL"} {
    return {}
  }
  set name [$inst getName]
  set length [string length $name]
  foreach iterm [$old getITerms] {
    set other [$iterm getInst]
    set other_name [$other getName]
    if {[[$iterm getMTerm] getName] eq $pin && [string range $other_name 0 $length] eq "${name}_"
        && [string is digit -strict [string range $other_name [expr {$length + 1}] end]]} {
      lappend copies $iterm
    }
  }
  return $copies
}
set reconnected 0
foreach entry $patch_reconnections {
  lassign $entry name pin source
  set inst [find_cell $block $name]
  set copies [gate_copies $block $inst $pin]
  set iterm [hold_entry [$inst findITerm $pin]]
  set net [source_net $block $source $iterm]
  if {$net ne ""} {
    connect_pin $iterm $net
    foreach copy $copies {
      connect_pin $copy $net
    }
  }
  incr reconnected
}

# an output port is driven through its buffers, and the first of them is moved
foreach entry $patch_ports {
  lassign $entry port source
  set iterm ""
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(clk)?(buf|dly)} [[$driver getMaster] getName]]} {
      break
    }
    set iterm [$driver findITerm A]
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      break
    }
  }
  if {$iterm eq ""} {
    error "port $port has no buffer to reconnect"
  }
  connect_pin $iterm [source_net $block $source $iterm]
}
puts $report "patch:    [llength $patch_cells] gates and [expr {[llength $new_flops] / 2}] flip-flops created,\
  [llength $patch_connections] pins connected, $reconnected old pins and [llength $patch_ports] ports reconnected"

# dead cells and the buffers that fed only them
proc loaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          return 1
        }
      }
    }
  }
  return 0
}
set candidates {}
foreach name $patch_dead {
  lappend candidates [find_cell $block $name]
  set listed_dead($name) 1
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
}
set removed {}
set holes {}
while {$candidates ne {}} {
  set next {}
  foreach inst [lsort -unique $candidates] {
    if {[catch {$inst getName} name] || [info exists gone($name)]} {
      continue
    }
    set buffer [regexp {__(clk)?(buf|dly|inv)} [[$inst getMaster] getName]]
    if {![info exists listed_dead($name)] && !$buffer} {
      continue
    }
    if {[loaded $inst]} {
      continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
      } else {
        lappend inputs $net
      }
    }
    set gone($name) 1
    lappend removed $name
    set box [$inst getBBox]
    lappend holes [list [$box yMin] [$box xMin] [$box xMax]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    foreach net $inputs {
      lappend touched_nets [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next [$iterm getInst]
        }
      }
    }
  }
  set candidates $next
}
foreach name $patch_dead {
  if {![info exists gone($name)]} {
    error "dead cell $name still has loads"
  }
}
set removed_count [llength $removed]
puts $report "dead:     $removed_count cells removed, [llength $patch_dead] of them listed by the patch"

# the base database predates the npc padding, so its own abutments can fail the padding check;
# the check fails here only on a cell that this change placed
proc check_new_placement {log} {
  global is_new
  utl::teeFileBegin $log
  set failed [catch {check_placement -verbose} message]
  utl::teeFileEnd
  if {!$failed} {
    return 0
  }
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set old_cells 0
  foreach line $lines {
    if {[regexp {^ (\S+)$} $line -> name]} {
      if {[info exists is_new($name)]} {
        error "new cell $name fails check_placement ($message)"
      }
      incr old_cells
    } elseif {[regexp {DPL-00(11|12|13|14|15|16|17|18|19)} $line] && ![string match "*Padding check*" $line]} {
      error "check_placement: $line"
    }
  }
  return $old_cells
}

# places
# each new cell goes to the centre of the placed cells it connects to, and a cell joined only
# to new cells to the centre of those, by a few rounds of averaging
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach inst $new_cells {
  set is_new([$inst getName]) 1
}
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set pins [$net getITerms]
    # wide nets (resets, configuration buses) say little about where a cell belongs
    if {[llength $pins] > 24} {
      continue
    }
    foreach other $pins {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
foreach inst $new_cells {
  set links([$inst getName]) [neighbours $inst]
}

# a new flip-flop goes among the registers of its own unit on the same clock (a new copy of a
# threshold beside the old one), so that it stays in their band and on their leaves
proc clock_key {inst} {
  set driver [clock_driver $inst]
  if {$driver eq ""} {
    return ""
  }
  set name [$driver getName]
  if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
    regsub {_[0-9]+$} $name {} name
    return $name
  }
  return [clock_source [[$inst findITerm CLK] getNet]]
}
proc clock_driver {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]] && ![info exists is_new([$inst getName])]} {
    set unit [join [lrange [split [$inst getName] .] 0 end-1] .]
    lappend unit_registers($unit,[clock_key $inst]) $inst
  }
}
set fixed_targets {}
foreach {inst clock} $new_flops {
  lassign $clock kind name
  set key $name
  set unit [join [lrange [split [$inst getName] .] 0 end-1] .]
  if {![info exists unit_registers($unit,$key)]} {
    continue
  }
  set x 0
  set y 0
  foreach other $unit_registers($unit,$key) {
    lassign [centre $other] ox oy
    set x [expr {$x + $ox}]
    set y [expr {$y + $oy}]
  }
  set count [llength $unit_registers($unit,$key)]
  set target([$inst getName]) [list [expr {$x / $count}] [expr {$y / $count}]]
  set fixed_target([$inst getName]) 1
}

# a multiplexer or inverter put in front of an old sink goes beside that sink, since only its
# select comes from elsewhere
foreach inst $new_cells {
  if {![regexp "^${eco}_(hold|select|inverter)_" [$inst getName]]} {
    continue
  }
  set loads {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && ![info exists is_new([[$other getInst] getName])]} {
          lappend loads [$other getInst]
        }
      }
    }
  }
  if {$loads eq {}} {
    continue
  }
  set x 0
  set y 0
  foreach other $loads {
    lassign [centre $other] ox oy
    set x [expr {$x + $ox}]
    set y [expr {$y + $oy}]
  }
  set target([$inst getName]) [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  set fixed_target([$inst getName]) 1
}

proc average_targets {} {
  global new_cells fixed_target target links is_new
  for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
      if {[info exists fixed_target([$inst getName])]} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach other $links([$inst getName]) {
        set other_name [$other getName]
        if {[info exists is_new($other_name)]} {
          if {![info exists target($other_name)]} {
            continue
          }
          lassign $target($other_name) ox oy
        } else {
          lassign [centre $other] ox oy
        }
        set x [expr {$x + $ox}]
        set y [expr {$y + $oy}]
        incr count
      }
      if {$count > 0} {
        set target([$inst getName]) [list [expr {$x / $count}] [expr {$y / $count}]]
      }
    }
  }
}
average_targets
foreach inst $new_cells {
  if {![info exists target([$inst getName])]} {
    error "new cell [$inst getName] connects to nothing placed"
  }
}

# flip-flops by clock leaf and scan chain
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]] && ![info exists is_new([$inst getName])]} {
    lappend flops $inst
  }
}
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
trace_chains $block
set lengths_before {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths_before $chain_length($chain)
}

# the leaf of a new flip-flop is that of a register near it on the same clock: a copy of its
# clock gate, or an ungated leaf of its port. Among the leaves of the registers within reach
# each new sink costs 60 um, so that new flip-flops of one unit spread over its leaves (six
# on one leaf took its slew to 392 ps). The flip-flop then goes beside that leaf's sinks,
# so that the leaf's wire grows little
proc on_clock {inst clock} {
  lassign $clock kind name
  set driver [clock_driver $inst]
  if {$driver eq ""} {
    return 0
  }
  set driver_name [$driver getName]
  if {$kind eq "cell"} {
    if {$driver_name eq $name} {
      return 1
    }
    set length [string length $name]
    return [expr {[string range $driver_name 0 $length] eq "${name}_" && [string is digit -strict [string range $driver_name [expr {$length + 1}] end]]}]
  }
  if {[string match *sdlclkp* [[$driver getMaster] getName]]} {
    return 0
  }
  return [expr {[clock_source [[$inst findITerm CLK] getNet]] eq $name}]
}
proc registers_by_distance {flops clock x y} {
  set nearest {}
  foreach flop $flops {
    if {[on_clock $flop $clock]} {
      lassign [centre $flop] fx fy
      lappend nearest [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
    }
  }
  return [lsort -integer -index 0 $nearest]
}
set scan_enable_net ""
set stitched 0
set leaf_penalty [expr {round(60 * $dbu)}]
set leaf_report {}
foreach {inst clock} $new_flops {
  lassign $target([$inst getName]) tx ty
  set nearest [registers_by_distance $flops $clock $tx $ty]
  if {$nearest eq {}} {
    error "no register on clock $clock for [$inst getName]"
  }
  set reach [expr {[lindex $nearest 0 0] * 2 + round(60 * $dbu)}]
  set best {}
  foreach entry $nearest {
    lassign $entry distance flop
    if {$distance > $reach} {
      break
    }
    set leaf [[$flop findITerm CLK] getNet]
    set added [expr {[info exists new_sinks([$leaf getName])] ? $new_sinks([$leaf getName]) : 0}]
    set cost [expr {$distance + $added * $leaf_penalty}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $leaf]
    }
  }
  set leaf [lindex $best 1]
  connect_pin [$inst findITerm CLK] $leaf
  incr new_sinks([$leaf getName])
  set x 0
  set y 0
  set count 0
  foreach iterm [$leaf getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && ![info exists is_new([$sink getName])]} {
      lassign [centre $sink] sx sy
      set x [expr {$x + $sx}]
      set y [expr {$y + $sy}]
      incr count
    }
  }
  set target([$inst getName]) [list [expr {$x / $count}] [expr {$y / $count}]]
  set fixed_target([$inst getName]) 1
  lassign $target([$inst getName]) tx ty
  set nearest [registers_by_distance $flops $clock $tx $ty]

  # the chain with the fewest flip-flops among those passing close by; a second stage of a
  # synchronizer keeps its first stage just ahead of it
  set reach [expr {[lindex $nearest 0 0] * 2 + round(30 * $dbu)}]
  set best ""
  foreach entry $nearest {
    lassign $entry distance flop
    if {$distance > $reach} {
      break
    }
    if {[string match {*second_q*} [$flop getName]] || ![info exists chain_of([$flop getName])]} {
      continue
    }
    set chain $chain_of([$flop getName])
    if {$best eq "" || $chain_length($chain) < $chain_length([lindex $best 1])} {
      set best [list $flop $chain]
    }
  }
  if {$best eq ""} {
    error "no scan chain beside [$inst getName]"
  }
  lassign $best flop chain
  set scan_in [[$flop findITerm SCD] getNet]
  connect_pin [$inst findITerm SCD] $scan_in
  connect_pin [$flop findITerm SCD] [[$inst findITerm Q] getNet]
  connect_pin [$inst findITerm SCE] [[$flop findITerm SCE] getNet]
  set chain_of([$inst getName]) $chain
  incr chain_length($chain)
  incr stitched
}
trace_chains $block
set lengths_after {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths_after $chain_length($chain)
}
set leaf_counts {}
foreach name [lsort [array names new_sinks]] {
  lappend leaf_counts $new_sinks($name)
}
# the chains as the scan shift test reads them, in the placement stage's format
set chains [open $report_dir/scan_chains.txt w]
puts $chains [format "%-7s %7s  %-60s %s" chain length first last]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  puts $chains [format "%-7s %7d  %-60s %s" $chain $chain_length($chain) {*}$chain_ends($chain)]
}
close $chains
puts $report "leaves:   [llength $leaf_counts] leaves take the new flip-flops, [join [lsort -integer -decreasing $leaf_counts] { }] each"
average_targets
puts $report "scan:     $stitched flip-flops stitched; chain lengths [join $lengths_before { }] before,\
  [join $lengths_after { }] after"

# free sites
# the filled database has no free site, so each new cell takes the place of abutting fill cells
# of its width, with fill left on both sides so that it abuts no routed cell. A longer span
# keeps its first fill cell, made smaller in place. The sites of removed cells serve too,
# without fill beside them, since the removed cell abutted the same neighbours
set fill_sizes {8 4 2 1}
foreach size $fill_sizes {
  set fill_master($size) [[ord::get_db] findMaster sky130_fd_sc_hd__fill_$size]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach row [$block getRows] {
  set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[string match *__fill_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend fill_rows([$box yMin]) [list [$box xMin] [$box xMax] $inst]
  }
}
foreach hole $holes {
  lassign $hole y x1 x2
  lappend fill_rows($y) [list $x1 $x2 ""]
}
foreach y [array names fill_rows] {
  set fill_rows($y) [lsort -integer -index 0 $fill_rows($y)]
}
set fill_removed 0
set fill_resized 0
set fill_added 0
proc fill_pieces {sites} {
  global fill_sizes
  set pieces {}
  foreach size $fill_sizes {
    while {$sites >= $size} {
      lappend pieces $size
      set sites [expr {$sites - $size}]
    }
  }
  return $pieces
}
proc take_fill {block inst tx ty} {
  global fill_rows row_orient site_width row_height dbu fill_master fill_removed fill_resized fill_added eco
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach radius {20 40 80 160 320} {
    set reach [expr {round($radius * $dbu)}]
    foreach y [array names fill_rows] {
      set dy [expr {abs($y + $row_height / 2 - $ty)}]
      if {$dy > $reach} {
        continue
      }
      set fills $fill_rows($y)
      set count [llength $fills]
      for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $fills $first] x1 x2
        if {abs($x1 - $tx) > $reach} {
          continue
        }
        set end $x1
        set holes 0
        for {set last $first} {$last < $count} {incr last} {
          lassign [lindex $fills $last] lx1 lx2 fill
          if {$lx1 != $end} {
            break
          }
          set end $lx2
          if {$fill eq ""} {
            incr holes
          }
          if {$end - $x1 < $width} {
            continue
          }
          set leftover [expr {($end - $x1 - $width) / $site_width}]
          set first_fill [lindex $fills $first 2]
          set keeps_first [expr {$leftover > 0 && $first_fill ne ""}]
          if {!$holes} {
            set left_fill [expr {$first > 0 && [lindex $fills [expr {$first - 1}] 1] == $x1}]
            set right_fill [expr {$last < $count - 1 && [lindex $fills [expr {$last + 1}] 0] == $end}]
            if {!($keeps_first || $left_fill) || !$right_fill} {
              break
            }
          }
          set added [llength [fill_pieces $leftover]]
          if {$keeps_first} {
            incr added -1
          }
          set x [expr {$end - $width}]
          # every fill piece added counts against the change's cell budget
          set cost [expr {$dy + abs($x + $width / 2 - $tx) + $added * round(100 * $dbu) - $holes * round(20 * $dbu)}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $y $first $last $x $leftover $keeps_first $added]
          }
          break
        }
      }
    }
    # a span that needs new fill beside it is taken only if none that needs none lies within 80 um
    if {$best ne {} && ([lindex $best 7] == 0 || $radius >= 80)} {
      break
    }
  }
  if {$best eq {}} {
    error "no free span for [$inst getName] within 320 um"
  }
  lassign $best cost y first last x leftover keeps_first
  set fills $fill_rows($y)
  set position [lindex $fills $first 0]
  set kept {}
  set pieces [fill_pieces $leftover]
  if {$keeps_first} {
    set fill [lindex $fills $first 2]
    set size [lindex $pieces 0]
    if {[[$fill getMaster] getName] ne [$fill_master($size) getName]} {
      $fill swapMaster $fill_master($size)
      incr fill_resized
    }
    set next [expr {$position + $size * $site_width}]
    lappend kept [list $position $next $fill]
    set position $next
    set pieces [lrange $pieces 1 end]
  }
  for {set index $first} {$index <= $last} {incr index} {
    set fill [lindex $fills $index 2]
    if {$fill ne "" && !($keeps_first && $index == $first)} {
      odb::dbInst_destroy $fill
      incr fill_removed
    }
  }
  foreach size $pieces {
    set piece [odb::dbInst_create $block $fill_master($size) "FILLER_${eco}_[incr fill_added]"]
    $piece setOrient $row_orient($y)
    $piece setLocation $position $y
    $piece setPlacementStatus PLACED
    set next [expr {$position + $size * $site_width}]
    lappend kept [list $position $next $piece]
    set position $next
  }
  $inst setOrient $row_orient($y)
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set fill_rows($y) [concat [lrange $fills 0 [expr {$first - 1}]] $kept [lrange $fills [expr {$last + 1}] end]]
}

# the widest first
proc by_width {a b} {
  return [expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}]
}
foreach inst [lsort -command by_width $new_cells] {
  lassign $target([$inst getName]) tx ty
  take_fill $block $inst $tx $ty
  set placed_width([$inst getName]) [[$inst getMaster] getWidth]
}

# a new load of an old signal takes the copy of it nearest to its place. The placement
# buffers carry a long signal across the memory row, so a new load beside its far end
# would otherwise reopen the routed net at the driver and cross the row a second time. Only
# old pins count: the other new loads of the net would always make the driver's copy nearest
proc buffered_copies {net depth} {
  set copies [list $net]
  if {$depth == 0} {
    return $copies
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(clk)?buf_[0-9]+$} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
        lappend copies {*}[buffered_copies $output [expr {$depth - 1}]]
      }
    }
  }
  return $copies
}
proc pin_distance {net x y} {
  global is_new
  set best ""
  foreach iterm [$net getITerms] {
    if {[info exists is_new([[$iterm getInst] getName])]} {
      continue
    }
    lassign [centre [$iterm getInst]] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set copies_taken 0
foreach inst $new_cells {
  lassign [centre $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
        || [[$iterm getMTerm] getName] eq "CLK" || ![info exists pins_before([$net getName])]} {
      continue
    }
    set best $net
    set best_distance [pin_distance $net $x $y]
    foreach copy [lrange [buffered_copies $net 4] 1 end] {
      set distance [pin_distance $copy $x $y]
      if {$distance ne "" && ($best_distance eq "" || $distance < $best_distance)} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      connect_pin $iterm $best
      incr copies_taken
    }
  }
}
puts $report "copies:   $copies_taken new pins moved to the buffered copy of their signal nearest to them"

# ties from the nearest tie cell of the value
foreach entry $tie_loads {
  lassign $entry iterm value
  set pin [expr {$value ? "HI" : "LO"}]
  lassign [centre [$iterm getInst]] tx ty
  set best {}
  foreach inst [$block getInsts] {
    if {[string match *__conb_* [[$inst getMaster] getName]] && [[$inst findITerm $pin] getNet] ne "NULL"} {
      lassign [centre $inst] x y
      set distance [expr {abs($x - $tx) + abs($y - $ty)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance [[$inst findITerm $pin] getNet]]
      }
    }
  }
  if {$best eq {}} {
    error "no tie cell drives $value"
  }
  connect_pin $iterm [lindex $best 1]
}
global_connect
set padding_misses [check_new_placement ${prefix}_placement.log]
puts $report "places:   [llength $new_cells] cells on $fill_removed fill cells and [llength $holes] sites of removed cells,\
  $fill_resized fill cells made smaller, $fill_added added; $padding_misses base cells fail the padding check"

# a net of the patch whose farthest load lies over 300 um from its driver gets a buf_8 beside
# the driver, which then drives every load. Left to repair_design, a weak driver of such a net
# got a string of buffers along the wire (four buf_6 on one net of 1,000 um), where one strong
# driver meets the slew limit
set driver_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set drive_count 0
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    lassign [centre $inst] dx dy
    set reach 0
    set loads {}
    foreach other [$net getITerms] {
      if {$other ne $iterm} {
        lassign [centre [$other getInst]] lx ly
        set reach [expr {max($reach, abs($lx - $dx) + abs($ly - $dy))}]
        lappend loads $other
      }
    }
    if {$reach <= round(300 * $dbu)} {
      continue
    }
    set name "${eco}_drive_[incr drive_count]"
    set buffer [odb::dbInst_create $block $driver_master $name]
    set driven [odb::dbNet_create $block $name]
    foreach load $loads {
      connect_pin $load $driven
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $driven
    $buffer setLocation [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
puts $report "drivers:  $drive_count nets of the patch longer than 300 um driven by a buf_8 beside their driver"

# timing on the extracted wires of the base. A net whose pins changed keeps none of them:
# read_spef left the new pins of such a net, and every new net, without parasitics, so that
# a 346 fF load went unseen and unrepaired. Their entries are dropped from the SPEF and their
# wires estimated from placement
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net])} {
    lappend changed_nets $name
    set is_changed_net($name) 1
  }
}
estimate_parasitics -placement
set dropped [read_base_parasitics $repair_corners $::env(SPEF_DIR) $changed_nets $report_dir/${eco}_spef]
proc electrical_misses {} {
  return "[sta::max_slew_violation_count] over slew, [sta::max_capacitance_violation_count] over capacitance"
}
puts $report "patched:  [corner_slacks $repair_corners]; [electrical_misses]; [llength $changed_nets] nets with\
  changed pins estimated from placement, $dropped of them dropped from the extracted wires"

# repair_design on the changed and new nets alone: every other net is held, so that the base's
# own nets stay as extracted. Then timing repair with every base cell held that repair has not
# sized. A base cell that drives a changed net may be sized up where the fill beside it gives
# the room
proc repair_changed_nets {} {
  global block is_changed_net is_new master_before pins_before
  set held_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [info exists pins_before($name)] && ![info exists is_changed_net($name)]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  set_dont_use {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
  repair_design
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![info exists is_new([$inst getName])] && [info exists master_before([$inst getName])]
        && $master_before([$inst getName]) eq [[$inst getMaster] getName] && ![[$inst getMaster] isFiller]
        && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05
  foreach inst $held {
    $inst setDoNotTouch 0
  }
}

# a base cell made wider grows into the fill on its right; a repair cell takes fill sites like
# the patch's cells
proc grow_in_place {inst old_width {check_only 0}} {
  global fill_rows site_width fill_master fill_removed fill_added row_orient eco
  set box [$inst getBBox]
  set y [$box yMin]
  set start [expr {[$box xMin] + $old_width}]
  set need [expr {[$box xMin] + [[$inst getMaster] getWidth]}]
  if {![info exists fill_rows($y)]} {
    return 0
  }
  set fills $fill_rows($y)
  set count [llength $fills]
  set first [lsearch -exact -integer -index 0 $fills $start]
  if {$first < 0} {
    return 0
  }
  set end $start
  set last -1
  for {set index $first} {$index < $count} {incr index} {
    lassign [lindex $fills $index] x1 x2
    if {$x1 != $end} {
      break
    }
    set end $x2
    set last $index
    if {$end >= $need} {
      break
    }
  }
  if {$last < 0 || $end < $need} {
    return 0
  }
  set leftover [expr {($end - $need) / $site_width}]
  # no routed cell may abut the grown cell
  set next [expr {$last + 1}]
  if {$leftover == 0 && ($next >= $count || [lindex $fills $next 0] != $end || [lindex $fills $next 2] eq "")} {
    return 0
  }
  if {$check_only} {
    return 1
  }
  for {set index $first} {$index <= $last} {incr index} {
    set fill [lindex $fills $index 2]
    if {$fill ne ""} {
      odb::dbInst_destroy $fill
      incr fill_removed
    }
  }
  set kept {}
  set position $need
  foreach size [fill_pieces $leftover] {
    set piece [odb::dbInst_create [ord::get_db_block] $fill_master($size) "FILLER_${eco}_[incr fill_added]"]
    $piece setOrient $row_orient($y)
    $piece setLocation $position $y
    $piece setPlacementStatus PLACED
    set after [expr {$position + $size * $site_width}]
    lappend kept [list $position $after $piece]
    set position $after
  }
  set fill_rows($y) [concat [lrange $fills 0 [expr {$first - 1}]] $kept [lrange $fills [expr {$last + 1}] end]]
  return 1
}
foreach inst [$block getInsts] {
  set master_patched([$inst getName]) [[$inst getMaster] getName]
}
repair_changed_nets
puts $report "design:   [corner_slacks $repair_corners]; [electrical_misses]"

# a base cell that repair sized up without room to grow in place gets its size back and is
# held, and repair runs again, so that it buffers the cell's net instead. Room of the new
# size can lie far from the cell's loads and clock leaf, and its old sites then go to other
# cells before the last round could put it back
set kept_size {}
for {set pass 1} {$pass <= 3} {incr pass} {
  set stuck {}
  foreach inst [changed_cells $block] {
    set name [$inst getName]
    if {[info exists is_new($name)] || [[$inst getMaster] isFiller] || ![info exists master_before($name)]
        || $master_patched($name) eq [[$inst getMaster] getName]} {
      continue
    }
    set old_width [[[ord::get_db] findMaster $master_before($name)] getWidth]
    if {[[$inst getMaster] getWidth] > $old_width && ![grow_in_place $inst $old_width 1]} {
      lappend stuck $inst
    }
  }
  if {$stuck eq {}} {
    break
  }
  foreach inst $stuck {
    $inst swapMaster [[ord::get_db] findMaster $master_patched([$inst getName])]
    $inst setDoNotTouch 1
    lappend kept_size $inst
  }
  repair_changed_nets
  puts $report "sizes:    pass $pass, [llength $stuck] base cells given their size back without room to grow;\
    [corner_slacks $repair_corners]; [electrical_misses]"
}
foreach inst $kept_size {
  $inst setDoNotTouch 0
}

set repaired {}
set grown 0
set base_moved 0
foreach inst [changed_cells $block] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[info exists is_new($name)] || [$master isFiller]} {
    continue
  }
  if {[info exists master_before($name)]} {
    set old_width [[[ord::get_db] findMaster $master_before($name)] getWidth]
    if {[$master getWidth] <= $old_width || [grow_in_place $inst $old_width]} {
      incr grown
      continue
    }
    incr base_moved
  } else {
    lappend repaired $inst
  }
  lassign [centre $inst] tx ty
  take_fill $block $inst $tx $ty
  set is_new($name) 1
  lappend new_cells $inst
}

# a new cell that repair made wider moves to a span of its new width; its old sites are filled
# at the fill stage
set moved_new 0
foreach inst $new_cells {
  set name [$inst getName]
  if {[info exists placed_width($name)] && [[$inst getMaster] getWidth] > $placed_width($name)} {
    lassign [centre $inst] tx ty
    take_fill $block $inst $tx $ty
    incr moved_new
  }
}
check_new_placement ${prefix}_placement_repair.log
puts $report "repaired: [corner_slacks $repair_corners]; [electrical_misses]; [llength $repaired] repair cells,\
  $grown base cells sized in place, $base_moved moved to room of their new size, $moved_new new cells made wider\
  and placed again"

# wires of every net whose pins changed, of every net on a new or changed cell, on a flip-flop
# beside one, and on a cell that an earlier run of this stage found a pin without an access
# point on (DRT-1231)
set changed {}
foreach inst [changed_cells $block] {
  if {![[$inst getMaster] isFiller]} {
    lappend changed $inst
  }
}
set blocked [blocked_cells $block ${prefix}_blocked_cells.txt]
set new_nets [renew_new_nets $block]
# only flip-flops that abut a changed cell: one within a site or two, with fill between,
# had all its nets routed again, clock leaves, resets and crossing signals among them, and
# those long nets left the shorts beside the central metric stores
set neighbours {}
foreach flop [row_neighbours $block $changed] {
  set box [$flop getBBox]
  foreach inst $changed {
    set other [$inst getBBox]
    if {[$other yMin] == [$box yMin] && ([$other xMax] == [$box xMin] || [$other xMin] == [$box xMax])} {
      lappend neighbours $flop
      break
    }
  }
}
set rerouted [clear_cell_wires [concat $changed $blocked $neighbours]]

# an old net is routed again only if its pins changed; one that a new pin reached and then
# left for a nearer copy keeps its wires
set kept 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
global_connect
puts $report "route:    [llength $changed] cells added or changed, [llength $neighbours] flip-flops abutting them,\
  $new_nets new nets, $rerouted nets routed again, $kept touched nets kept with their pins unchanged"
route_changes ${prefix}_drt.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt

# antennas on the new routes. repair_antennas legalizes its diodes itself and stops where the
# rows are filled (DPL-0036), so each net over the ratio gets one diode beside the pin that
# the checker names, on a fill site like the other new cells
proc antenna_diodes {block file} {
  global antenna_diode is_new new_cells
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set master [[ord::get_db] findMaster $antenna_diode]
  set nets {}
  set net ""
  foreach line $lines {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set net [$block findNet $net_name]
      set placed 0
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)} $line -> cell pin] && $net ne "" && $net ne "NULL" && !$placed} {
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        error "$file names $cell, which is not in the design"
      }
      set diode [odb::dbInst_create $block $master "ANTENNA_${::eco}_[llength $new_cells]"]
      [$diode findITerm DIODE] connect $net
      lassign [centre $inst] x y
      take_fill $block $diode $x $y
      set is_new([$diode getName]) 1
      lappend new_cells $diode
      lappend nets $net
      set placed 1
    }
  }
  return [lsort -unique $nets]
}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  set violations [check_antennas -report_file ${prefix}_antennas_$round.txt]
  puts $report "antennas: round $round, $violations nets over the ratio"
  if {$violations == 0} {
    break
  }
  global_route -start_incremental
  set diode_nets [antenna_diodes $block ${prefix}_antennas_$round.txt]
  foreach net $diode_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  clear_cell_wires $blocked
  global_route -end_incremental
  global_connect
  puts $report "antennas: round $round, diodes on [llength $diode_nets] nets"
  route_changes ${prefix}_drt_antennas_$round.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt
}
set antennas [check_antennas -report_file ${prefix}_antennas_final.txt]
puts $report "antennas: $antennas nets over the ratio at the end"

# change against the base
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    incr added
  } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location_before($name) ne [$inst getLocation]} {
    incr moved
  }
}
set removed_total [expr {[array size master_before] - ([llength [$block getInsts]] - $added)}]
puts $report "cells:    $added added, $moved moved, $removed_total removed, $resized resized (fill included)"
close $report

write_db $::env(ECO_DB)

check_supply $block
