# an ECO stage after the ECO's own route runs its script here, with every route guide that
# repeats another guide of its net dropped ahead of each detailed route. On ECO 1's routed
# database a diode round's global_route -end_incremental wrote a second copy of the guides of
# 5,810 nets that it had not changed, and the router's first pass then laid those nets again
# and left 6,919 markers; with the copies dropped it left 16

proc drop_duplicate_guides {args} {
  set dropped 0
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    set guides [$net getGuides]
    if {[llength $guides] < 2} {
      continue
    }
    array unset seen
    set before $dropped
    foreach guide $guides {
      set box [$guide getBox]
      set via_layer [$guide getViaLayer]
      if {$via_layer ne "NULL"} {
        set via_layer [$via_layer getName]
      }
      set key [list [[$guide getLayer] getName] $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isConnectedToTerm] [$guide isCongested] [$guide isJumper]]
      if {[info exists seen($key)]} {
        odb::dbGuide_destroy $guide
        incr dropped
      } else {
        set seen($key) 1
      }
    }
    if {$dropped > $before} {
      incr nets
    }
  }
  puts "guides:   $dropped repeated route guides dropped on $nets nets"
}

trace add execution detailed_route enter drop_duplicate_guides
source $::env(STAGE_SCRIPT)
