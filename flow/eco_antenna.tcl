# antenna repair on an ECO's routed database, ahead of its fill. The ECO stage gives each net
# over the ratio one diode a round, and long new nets and base nets that the router moved
# were still over after three rounds. Here the fill is taken out, so that repair_antennas can
# place its diodes beside the pins it chooses, and the router runs again over the nets that
# changed. Every other cell is locked meanwhile; the fill stage fills the rows again
source flow/config.tcl
source flow/checks.tcl
source flow/incremental.tcl

read_db $::env(ROUTE_DB)
set block [ord::get_db_block]
set eco $::env(ECO_NAME)
set report_dir $::env(REPORT_DIR)
set prefix $report_dir/${eco}_antenna_repair
set rounds $::env(ANTENNA_ROUNDS)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
pad_npc_cells

set report [open ${prefix}.txt w]
fconfigure $report -buffering line
set violations [check_antennas -report_file ${prefix}_0.txt]
puts $report "round 0: $violations nets over the ratio"
set diodes_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode} {
    incr diodes_before
  }
}

if {$violations > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  set blocked [blocked_cells $block ${prefix}_blocked_cells.txt]
  for {set round 1} {$round <= $rounds && $violations > 0} {incr round} {
    repair_antennas $antenna_diode -iterations 1

    # the nets of every cell that an earlier run of the stage found a pin without an access point
    # on (DRT-1231) are routed again with the first round's diodes. They are cleared after the
    # repair, which gives each net without wires a wire built from its global route, and the
    # router leaves such a wire as it is, open
    if {$round == 1 && $blocked ne {}} {
      global_route -start_incremental
      clear_cell_wires $blocked
      global_route -end_incremental
    }
    route_changes ${prefix}_drt_$round.log ${prefix}_drt_violations.rpt ${prefix}_blocked_cells.txt
    set violations [check_antennas -report_file ${prefix}_$round.txt]
    puts $report "round $round: $violations nets over the ratio"
  }
  foreach inst $locked {
    if {![catch {$inst getName}]} {
      $inst setPlacementStatus PLACED
    }
  }
  global_connect
}
set diodes_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode} {
    incr diodes_after
  }
}
puts $report "diodes:  [expr {$diodes_after - $diodes_before}] added, $violations nets over the ratio at the end"
close $report

# the fill stage counts the markers of the last detailed route
if {![file exists ${prefix}_drt_violations.rpt]} {
  file copy $::env(ROUTE_DRT_REPORT) ${prefix}_drt_violations.rpt
}

write_db $::env(ANTENNA_DB)
