# slow and fast corners for repair after the clock tree
# the memory's slow and fast views are estimates, and the sdc derates them by a further 10%
set fast_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

proc read_corners {corners} {
  global sram_lib sram_slow_lib sram_fast_lib
  define_corners {*}$corners
  set memory_views [dict create slow $sram_slow_lib fast $sram_fast_lib typical $sram_lib]
  foreach corner $corners {
    read_liberty -corner $corner [corner_library $corner]
    read_liberty -corner $corner [dict get $memory_views $corner]
  }
}

# wire rc by corner
# capacitance per layer in pF/um, fitted by scripts/fit_wire_capacitance.py to the extracted
# routes of run 06. The technology LEF gives 0.08 fF/um on every layer, 2.2 times too
# little, so placement and the tree underbuilt every long net. Resistance is the LEF's
set wire_capacitance {
  slow    {met1 1.91e-4 met2 1.71e-4 met3 2.21e-4 met4 1.82e-4}
  typical {met1 1.79e-4 met2 1.57e-4 met3 2.10e-4 met4 1.75e-4}
  fast    {met1 1.57e-4 met2 1.45e-4 met3 1.83e-4 met4 1.64e-4}
}
set wire_resistance {li1 7.53e-2 met1 8.93e-4 met2 8.93e-4 met3 1.57e-4 met4 1.57e-4 met5 1.78e-5}
set via_resistance {mcon 9.30e-3 via 4.50e-3 via2 3.41e-3 via3 3.41e-3 via4 3.80e-4}

proc set_wire_parasitics {corners} {
  global wire_capacitance wire_resistance via_resistance
  foreach corner $corners {
    # a session without corners is timed with the slow corner's wires
    if {$corner eq "default"} {
      set capacitance [dict get $wire_capacitance slow]
      set scope {}
    } else {
      set capacitance [dict get $wire_capacitance $corner]
      set scope [list -corner $corner]
    }
    foreach {layer resistance} $wire_resistance {
      set cap [expr {[dict exists $capacitance $layer] ? [dict get $capacitance $layer] : 1.5e-4}]
      set_layer_rc -layer $layer -resistance $resistance -capacitance $cap {*}$scope
    }
    foreach {via resistance} $via_resistance {
      set_layer_rc -via $via -resistance $resistance {*}$scope
    }
    # signals mostly on met2 and met3, the tree on met3 and met4
    set signal_cap [expr {([dict get $capacitance met2] + [dict get $capacitance met3]) / 2}]
    set clock_cap [expr {([dict get $capacitance met3] + [dict get $capacitance met4]) / 2}]
    set_wire_rc -signal -resistance [expr {([dict get $wire_resistance met2] + [dict get $wire_resistance met3]) / 2}] \
      -capacitance $signal_cap {*}$scope
    set_wire_rc -clock -resistance [dict get $wire_resistance met3] -capacitance $clock_cap {*}$scope
  }
}

# worst setup and hold slack of each corner, for the stage reports
proc corner_slacks {corners} {
  set text {}
  foreach check {max min} name {setup hold} {
    set values {}
    foreach corner $corners {
      lappend values [format "%s %.3f" $corner [sta::worst_slack -$check -scene $corner]]
    }
    lappend text "$name [join $values { }]"
  }
  return "[join $text {, }] ns"
}

proc corner_library {corner} {
  global slow_lib fast_lib typical_lib
  return [dict get [dict create slow $slow_lib fast $fast_lib typical $typical_lib] $corner]
}
