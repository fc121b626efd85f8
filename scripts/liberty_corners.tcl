# usage: tclsh scripts/liberty_corners.tcl SLOW.lib TYPICAL.lib FAST.lib
# clock-to-output of every output arc at the lightest load, which must fall from
# the slow model to the typical one and from there to the fast one

proc clock_to_output {path} {
  set arcs {}
  set file [open $path]
  set pin ""
  set type ""
  set related ""
  set table ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set type ""
      set related ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\([^)]*\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*values\("([^"]+)"} $line -> values]} {
      if {$type in {rising_edge falling_edge} && $table in {cell_rise cell_fall}} {
        set first [lindex [split $values ,] 0]
        if {![string is double -strict [string trim $first]]} {
          error "$path: unparsed values of $pin: $values"
        }
        set key [list $pin $related]
        set value [string trim $first]
        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
          dict set arcs $key $value
        }
      }
    }
  }
  close $file
  if {![dict size $arcs]} {
    error "$path: no clock-to-output arc"
  }
  return $arcs
}

if {[llength $argv] != 3} {
  error "usage: liberty_corners.tcl SLOW.lib TYPICAL.lib FAST.lib"
}
lassign $argv slow_path typical_path fast_path
set slow [clock_to_output $slow_path]
set typical [clock_to_output $typical_path]
set fast [clock_to_output $fast_path]

set failures 0
puts [format "%-22s %-9s %8s %8s %8s" pin clock "slow ns" "typ ns" "fast ns"]
foreach key [lsort [dict keys $slow]] {
  lassign $key pin clock
  if {![dict exists $typical $key] || ![dict exists $fast $key]} {
    puts "FAIL $pin from $clock is missing from a model"
    incr failures
    continue
  }
  set values [list [dict get $slow $key] [dict get $typical $key] [dict get $fast $key]]
  puts [format "%-22s %-9s %8.3f %8.3f %8.3f" $pin $clock {*}$values]
  lassign $values slow_value typical_value fast_value
  if {!($fast_value < $typical_value && $typical_value < $slow_value)} {
    puts "FAIL $pin from $clock: clock-to-output not ordered slow > typical > fast"
    incr failures
  }
}
foreach key [dict keys $fast] {
  if {![dict exists $slow $key]} {
    puts "FAIL [lindex $key 0] from [lindex $key 1] only in the fast model"
    incr failures
  }
}
if {$failures} {
  puts "FAIL $failures arcs"
  exit 1
}
puts "[dict size $slow] arcs ordered slow > typical > fast"
