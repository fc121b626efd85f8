# feed points for the ir check: where the chip's met5 straps of the integration
# notes cross the block's met4 straps of the same net
read_db $::env(POWER_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set pitch 160.0
set pair_count 8
set first(VPWR) 18.0
set first(VGND) 26.0

set out [open $::env(POWER_TOML) w]
puts $out "# written by scripts/power_sources.tcl from the floorplan database (make power-sources); do not edit"
puts $out "\[power\]"
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met4"} {
        continue
      }
      if {[$box getDX] > [$box getDY]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      for {set pair 0} {$pair < $pair_count} {incr pair} {
        set y [expr {$first($net_name) + $pair * $pitch}]
        if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
          lappend points [format {["met4", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no met4 strap of $net_name meets a met5 strap"
  }
  puts "$net_name: [llength $points] feed points"
  puts $out "sources.$net_name = \[\n  [join [lsort -unique $points] ",\n  "]\n\]"
}
close $out
