source flow/config.tcl
source flow/checks.tcl

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set flow_dir $::env(FLOW_DIR)
set report_dir $::env(REPORT_DIR)

global_connect
check_supply $block

# database, def and netlist before any extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(fill|tapvpwrvgnd|decap)_} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $flow_dir/final.v

# cells as placed and as routed
set counts [dict create placed 0 tap 0 fill 0 diode 0 macro 0]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    dict incr counts macro
  } elseif {[string match *tapvpwrvgnd* $name]} {
    dict incr counts tap
  } elseif {[regexp {__(fill|decap)_} $name]} {
    dict incr counts fill
  } else {
    dict incr counts placed
    if {[string match *__diode_* $name]} {
      dict incr counts diode
    }
  }
}
set summary [open $report_dir/final_cells.txt w]
puts $summary [format "cells as placed (no tap, fill or decap)  %d" [dict get $counts placed]]
puts $summary [format "antenna diodes among them               %d" [dict get $counts diode]]
puts $summary [format "tap cells                               %d" [dict get $counts tap]]
puts $summary [format "fill cells                              %d" [dict get $counts fill]]
puts $summary [format "memories                                %d" [dict get $counts macro]]
close $summary

# routed picture, supplies hidden so the signal wiring shows
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/route.png
