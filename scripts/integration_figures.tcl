package require json

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set handoff $::env(HANDOFF_DIR)
set run $::env(RUN_NAME)
set corners {slow typical fast}
set corner_names {slow ss typical tt fast ff}

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc read_text {path} {
  if {![file exists $path]} {
    error "$path missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# reStructuredText table, columns as wide as their longest entry
proc table {out header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule {}
  foreach width $widths {
    lappend rule [string repeat = $width]
  }
  set rule [join $rule "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-*s" $width $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} {
      lappend lines $rule
    }
  }
  lappend lines $rule
  puts $out [join $lines \n]
  puts $out ""
}

proc heading {out text} {
  puts $out $text
  puts $out [string repeat ~ [string length $text]]
  puts $out ""
}

proc bus_name {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

# bus name with its bit range, from the bit names of one group
proc bus_label {base names} {
  set bits {}
  foreach name $names {
    if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
      lappend bits $bit
    }
  }
  if {![llength $bits]} {
    return $base
  }
  set bits [lsort -integer $bits]
  if {[llength $bits] == 1} {
    return "$base\[[lindex $bits 0]\]"
  }
  return "$base\[[lindex $bits end]:[lindex $bits 0]\]"
}

set out [open $::env(FIGURES).part w]
puts $out ".. figures of $run, written by scripts/integration_figures.tcl from $::env(FINAL_DB) and its hand-off set"
puts $out ""

# pins by edge and layer
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "$name has [llength $bpins] pins"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    error "$name is on no die edge"
  }
  if {$edge in {west east}} {
    set along [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set along [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  set key [list $edge [[$box getTechLayer] getName] [bus_name $name]]
  dict lappend pin_groups $key [list $name $along]
  set port_edge($name) $edge
}

set rows {}
set pin_count 0
foreach edge {north east south west} {
  set groups {}
  dict for {key pins} $pin_groups {
    lassign $key group_edge layer base
    if {$group_edge ne $edge} {
      continue
    }
    set positions [lsort -real [lmap pin $pins {lindex $pin 1}]]
    lappend groups [list [lindex $positions 0] [lindex $positions end] $layer $base [lmap pin $pins {lindex $pin 0}]]
  }
  foreach group [lsort -real -index 0 $groups] {
    lassign $group first last layer base names
    incr pin_count [llength $names]
    set span [format "%.2f to %.2f" $first $last]
    if {$first == $last} {
      set span [format %.2f $first]
    }
    lappend rows [list $edge $layer "``[bus_label $base $names]``" [llength $names] $span]
  }
}
heading $out "Pins"
puts $out [format "Die %.2f by %.2f um. Positions are pin centres, in x on the north and south edges and in y on the west and east edges, from the die's lower left corner (%d signal pins)." \
  [um [$die dx]] [um [$die dy]] $pin_count]
puts $out ""
table $out {edge layer port pins "position um"} $rows

# bands and macro rows as built
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_spans [list [um [$box yMin]] [um [$box yMax]]]
}
set bands {}
foreach span [lsort -real -index 0 $row_spans] {
  lassign $span y1 y2
  if {[llength $bands] && $y1 <= [lindex $bands end 1] + 0.01} {
    lset bands end 1 [expr {max([lindex $bands end 1], $y2)}]
  } else {
    lappend bands [list $y1 $y2]
  }
}
if {[llength $bands] != 3} {
  error "[llength $bands] bands of rows, expected 3"
}
set regions {}
foreach span $bands name {{south band} {middle band} {north band}} {
  lappend regions [list $name {*}$span]
}
foreach kind {metric_store reliability_buffer} name {{metric store row} {reliability buffer row}} {
  set y1 {}
  set y2 {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_${kind}.* [$inst getName]]} {
      set box [$inst getBBox]
      lappend y1 [um [$box yMin]]
      lappend y2 [um [$box yMax]]
    }
  }
  if {![llength $y1]} {
    error "no $name"
  }
  lappend regions [list $name [tcl::mathfunc::min {*}$y1] [tcl::mathfunc::max {*}$y2]]
}
set regions [lsort -real -index 1 $regions]

proc region_at {y} {
  foreach region $::regions {
    lassign $region name y1 y2
    if {$y >= $y1 && $y <= $y2} {
      return $name
    }
  }
  return "core margin"
}

# met4 straps of the block grid
foreach net_name {VPWR VGND} {
  set straps($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4" || [$box getDX] >= [$box getDY]} {
        continue
      }
      lappend straps($net_name) [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [$box yMin]] [um [$box yMax]] [um [$box getDX]]]
    }
  }
  if {![llength $straps($net_name)]} {
    error "no met4 strap of $net_name"
  }
}

# met5 crossings: the chip's strap pairs as scripts/power_sources.tcl sets them, against the
# straps as built, and the ir feed points that sign-off used
set strap_script [read_text scripts/power_sources.tcl]
foreach {name pattern} {pitch {set pitch ([0-9.]+)} pair_count {set pair_count ([0-9]+)}
    first_vpwr {set first\(VPWR\) ([0-9.]+)} first_vgnd {set first\(VGND\) ([0-9.]+)}} {
  if {![regexp -line "^$pattern\$" $strap_script -> value]} {
    error "scripts/power_sources.tcl: no $name"
  }
  set met5($name) $value
}
set power_sources [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "signoff/power_sources.toml"}]
set text [read_text $power_sources]
foreach net_name {VPWR VGND} {
  if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> body]} {
    error "$power_sources: no sources of $net_name"
  }
  set points($net_name) [llength [regexp -all -inline {\["met4", [0-9.]+, [0-9.]+\]} $body]]
}
set heights(VPWR) {}
set heights(VGND) {}
for {set pair 0} {$pair < $met5(pair_count)} {incr pair} {
  lappend heights(VPWR) [expr {$met5(first_vpwr) + $pair * $met5(pitch)}]
  lappend heights(VGND) [expr {$met5(first_vgnd) + $pair * $met5(pitch)}]
}
set rows {}
set band_pairs {}
set crossing_count {VPWR 0 VGND 0}
foreach vpwr_y $heights(VPWR) vgnd_y $heights(VGND) {
  set region [region_at $vpwr_y]
  if {[region_at $vgnd_y] ne $region} {
    error "the met5 pair at $vpwr_y and $vgnd_y um spans two regions"
  }
  set crossed {}
  foreach net_name {VPWR VGND} y [list $vpwr_y $vgnd_y] {
    set count 0
    foreach strap $straps($net_name) {
      if {$y >= [lindex $strap 1] && $y <= [lindex $strap 2]} {
        incr count
      }
    }
    lappend crossed $count
    dict incr crossing_count $net_name $count
  }
  if {[string match "*band" $region] && [lindex $crossed 0] * [lindex $crossed 1] == 0} {
    error "the met5 pair at $vpwr_y and $vgnd_y um over the $region meets no met4 strap of one net"
  }
  if {[string match "*band" $region]} {
    dict lappend band_pairs $region [llength $rows]
  }
  lappend rows [list [llength $rows] [format %.2f $vpwr_y] [format %.2f $vgnd_y] $region {*}$crossed]
}
foreach net_name {VPWR VGND} {
  if {[dict get $crossing_count $net_name] != $points($net_name)} {
    error "$net_name: [dict get $crossing_count $net_name] crossings on the grid as built, $points($net_name) feed points in $power_sources"
  }
}
foreach region $regions {
  if {[string match "*band" [lindex $region 0]] && ![dict exists $band_pairs [lindex $region 0]]} {
    error "no met5 pair over the [lindex $region 0]"
  }
}
set top_gap [expr {[um [$die yMax]] - $met5(first_vgnd) - ($met5(pair_count) - 1) * $met5(pitch)}]
heading $out "Met5 crossings"
puts $out [format "Heights of the chip's horizontal met5 straps from the die's bottom edge (scripts/power_sources.tcl, %d pairs at a pitch of %.1f um, the last VGND strap %.2f um below the top edge), and the met4 straps of the same net that each crosses in the database as built. They give %d VPWR and %d VGND feed points, as many as %s holds for the IR analysis." \
  $met5(pair_count) $met5(pitch) $top_gap [dict get $crossing_count VPWR] [dict get $crossing_count VGND] $power_sources]
puts $out ""
table $out {pair "VPWR y um" "VGND y um" over "VPWR straps" "VGND straps"} $rows

set rows {}
foreach region $regions {
  lassign $region name y1 y2
  set row [list $name [format "%.2f to %.2f" $y1 $y2]]
  if {[string match "*band" $name]} {
    foreach net_name {VPWR VGND} {
      set count 0
      set width 0
      foreach strap $straps($net_name) {
        if {[lindex $strap 1] < $y2 && [lindex $strap 2] > $y1} {
          incr count
          set width [lindex $strap 3]
        }
      }
      lappend row $count
    }
    lappend row [format %.2f $width]
  } else {
    lappend row - - -
  }
  lappend rows $row
}
table $out {region "y um" "VPWR straps" "VGND straps" "strap width um"} $rows

# ir drop of the block with feed points at the crossings
set report [json::json2dict [read_text $::env(SIGNOFF_REPORT)]]
set ir [dict get $report checks ir]
set rows {}
foreach item [dict get $ir items] {
  if {![regexp {^drop/(\S+)$} [dict get $item name] -> net_name]} {
    continue
  }
  if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([0-9.]+), ([0-9.]+)\)} \
      [dict get $item text] -> percent limit millivolts where x y]} {
    error "unparsed ir item: [dict get $item text]"
  }
  set ir_log [file join [file dirname $::env(SIGNOFF_REPORT)] ir $net_name.log]
  if {![regexp -line {^Worstcase IR drop: ([0-9.e+-]+) V} [read_text $ir_log] -> volts]
      || abs($volts * 1000 - $millivolts) > 0.01} {
    error "$ir_log does not give the $millivolts mV of the report"
  }
  lappend rows [list $net_name [format %.2f $percent] [format %.2f $millivolts] "$limit %" "``$where`` ($x, $y)" [dict get $item status]]
}
if {[llength $rows] != 2} {
  error "[llength $rows] ir items in $::env(SIGNOFF_REPORT), expected 2"
}
set figures [dict get $report figures]
if {![regexp {macro_mw\.\S+ = ([0-9.]+)} [read_text signoff/prml.limits.toml] -> macro_mw]} {
  error "signoff/prml.limits.toml: no macro power"
}
heading $out "Static IR drop"
puts $out [format "Sign-off %s of %s (verdict %s), %.1f mW at tt on the workload, each SRAM at %s mW. %s." \
  [dict get $report version] [dict get $report name] [dict get $report verdict] [dict get $figures power_mw] \
  $macro_mw \
  [string totitle [lindex [dict get $ir notes] 0] 0 0]]
puts $out ""
table $out {rail "drop %" "drop mV" limit "worst at" status} $rows

# insertion delay of each clock port, from the timing sessions and the models
# {pin related type} -> list of {table index values} of every timing arc of a model
proc liberty_arcs {path} {
  set arcs {}
  set pin ""
  set type ""
  set related ""
  set table ""
  set index {}
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
      set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
      set index [lmap value [split $values ,] {string trim $value}]
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $type ne ""} {
      dict lappend arcs [list $pin $related $type] [list $table $index [lmap value [split $values ,] {string trim $value}]]
    }
  }
  if {![dict size $arcs]} {
    error "$path: no timing arc"
  }
  return $arcs
}

# a one-dimensional table at a load, between its two nearest points
proc at_load {index values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $load} {incr i} {}
  set x1 [lindex $index [expr {$i - 1}]]
  set x2 [lindex $index $i]
  set y1 [lindex $values [expr {$i - 1}]]
  set y2 [lindex $values $i]
  return [expr {$y1 + ($y2 - $y1) * ($load - $x1) / ($x2 - $x1)}]
}

# worst value of one kind of arc over the pins of a group, with the tables named
proc arc_value {arcs pins type tables pick {load 0}} {
  set found {}
  foreach pin $pins {
    dict for {key entries} $arcs {
      lassign $key arc_pin related arc_type
      if {$arc_pin ne $pin || $arc_type ne $type} {
        continue
      }
      foreach entry $entries {
        lassign $entry table index values
        if {$table in $tables} {
          lappend found [at_load $index $values $load]
        }
      }
    }
  }
  if {![llength $found]} {
    return -
  }
  return [format %.3f [tcl::mathfunc::$pick {*}$found]]
}

proc arc_clock {arcs pins} {
  dict for {key entries} $arcs {
    if {[lindex $key 0] in $pins && [lindex $key 2] ni {min_clock_tree_path max_clock_tree_path}} {
      return [lindex $key 1]
    }
  }
  return -
}

foreach corner $corners {
  set model_arcs($corner) [liberty_arcs $handoff/prml_$corner.lib]
}

set rows {}
foreach corner $corners {
  set text [read_text $handoff/timing/func_$corner.txt]
  foreach clock_name {core_clk hclk} {
    if {![regexp -line "^$clock_name\\s+(\[0-9\]+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s*$" $text -> pins low mean high]} {
      error "$handoff/timing/func_$corner.txt: no insertion delay of $clock_name"
    }
    set model_low [arc_value $model_arcs($corner) $clock_name min_clock_tree_path {cell_rise cell_fall} min]
    set model_high [arc_value $model_arcs($corner) $clock_name max_clock_tree_path {cell_rise cell_fall} max]
    if {$model_low eq "-" || $model_high eq "-"} {
      error "$handoff/prml_$corner.lib: no clock tree path of $clock_name"
    }
    lappend rows [list "``$clock_name``" [dict get $corner_names $corner] $pins $low $mean $high "$model_low to $model_high"]
  }
}
heading $out "Clock insertion delay"
puts $out "From each clock port to the clock pins of its registers on the extracted wires, one corner a session, midway between the early and late arrival with 5% OCV (the mean is the reference of the port budgets), and the clock tree path of the Liberty model of the same corner. Both are in ns."
puts $out ""
table $out {clock corner registers min mean max model} $rows

# port budgets as the hand-off constraints state them, with the reference pins written out
proc sdc_budgets {path} {
  set found {}
  regsub -all {\\\n\s*} [read_text $path] { } text
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} \
        $line -> direction value clock side port]} {
      dict set found $port clock $clock
      dict set found $port $direction,$side $value
      if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> reference]} {
        dict set found $port reference $reference
      }
    } elseif {[regexp {^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> cell port]} {
      dict set found $port driver [string map {sky130_fd_sc_hd__ {}} $cell]
    } elseif {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
      dict set found $port load [format %.0f [expr {$load * 1000}]]
    } elseif {[regexp {^set_max_delay .*-from \[get_ports \{(\S+)\}\] ([0-9.]+)$} $line -> port value]} {
      dict set found $port max_delay $value
    }
  }
  if {![dict size $found]} {
    error "$path: no port budget"
  }
  return $found
}
proc field {budget key} {
  return [expr {[dict exists $budget $key] ? [dict get $budget $key] : "-"}]
}
heading $out "Port budgets"
puts $out "Input and output delays (min and max, ns), drivers and loads as the hand-off constraints state them, written out by OpenSTA in the slow session of each mode. Each delay counts from the clock pin of the register nearest the mean arrival."
puts $out ""
foreach mode {func shift} {
  set budgets [sdc_budgets $handoff/timing/${mode}_slow.sdc]
  set groups {}
  dict for {port budget} $budgets {
    set values [list [field $budget clock] [field $budget input,min] [field $budget input,max] \
      [field $budget output,min] [field $budget output,max] [field $budget driver] [field $budget load] [field $budget max_delay]]
    dict lappend groups [list [bus_name $port] $values] $port
    if {[dict exists $budget reference]} {
      dict set references($mode) [field $budget clock] [dict get $budget reference]
    }
  }
  set rows {}
  foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key base values
    lassign $values clock in_min in_max out_min out_max driver load max_delay
    set input [expr {$in_max eq "-" ? "-" : "$in_min, $in_max"}]
    if {$max_delay ne "-"} {
      set input "max delay $max_delay"
    }
    set output [expr {$out_max eq "-" ? "-" : "$out_min, $out_max"}]
    lappend rows [list "``[bus_label $base [dict get $groups $key]]``" $clock $input $output $driver $load]
  }
  puts $out "Mode $mode."
  puts $out ""
  table $out {ports clock input output driver "load fF"} $rows
  set port_groups($mode) $groups
  dict for {clock pin} $references($mode) {
    puts $out "The $clock budgets of mode $mode count from ``$pin``."
  }
  puts $out ""
}

# port timing as the models state it, from the clock port's edge
set rows {}
foreach key [lsort -index 0 [dict keys $port_groups(func)]] {
  lassign $key base values
  set pins [dict get $port_groups(func) $key]
  set clock [arc_clock $model_arcs(slow) $pins]
  if {$clock eq "-" || $clock in {core_clk hclk} && $base eq $clock} {
    continue
  }
  set load [expr {[lindex $values 6] eq "-" ? 0 : [lindex $values 6] / 1000.0}]
  set row [list "``[bus_label $base $pins]``" $clock]
  lappend row [arc_value $model_arcs(slow) $pins setup_rising {rise_constraint fall_constraint} max]
  lappend row [arc_value $model_arcs(slow) $pins hold_rising {rise_constraint fall_constraint} max]
  lappend row [arc_value $model_arcs(fast) $pins hold_rising {rise_constraint fall_constraint} max]
  lappend row [arc_value $model_arcs(slow) $pins rising_edge {cell_rise cell_fall} max $load]
  lappend row [arc_value $model_arcs(fast) $pins rising_edge {cell_rise cell_fall} min $load]
  if {[lrange $row 2 end] eq {- - - - -}} {
    continue
  }
  lappend rows $row
}
heading $out "Port timing of the models"
puts $out "Setup and hold (the worst bit) and clock-to-output (the latest bit at ss, the earliest at ff, at the load above) of the Liberty models of mode func, in ns from the clock port's rising edge, so they include the insertion delay."
puts $out ""
table $out {ports clock "setup ss" "hold ss" "hold ff" "output ss" "output ff"} $rows

# scan chains
set chains {}
foreach line [split [read_text $::env(SCAN_CHAINS)] \n] {
  if {[regexp {^([0-9]+)\s+([0-9]+)\s+\S+\s+\S+$} $line -> chain length]} {
    lappend chains [list $chain $length]
  }
}
if {![llength $chains]} {
  error "$::env(SCAN_CHAINS): no chain"
}
set shift_budgets [sdc_budgets $handoff/timing/shift_slow.sdc]
set rows {}
foreach chain $chains {
  lassign $chain index length
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    if {![info exists port_edge($port)]} {
      error "no port $port for chain $index"
    }
  }
  lappend rows [list $index "``scan_in\[$index\]``" "``scan_out\[$index\]``" [field [dict get $shift_budgets "scan_in\[$index\]"] clock] $length]
}
heading $out "Scan chains"
puts $out "Chains as stitched ($::env(SCAN_CHAINS)), with the clock of each chain's ports in mode shift."
puts $out ""
table $out {chain in out clock flip-flops} $rows

close $out
file rename -force $::env(FIGURES).part $::env(FIGURES)
