# an ECO stage after the ECO's own route runs its script here, with every route guide that
# repeats another guide of its net dropped ahead of each detailed route. An incremental global
# route on a routed ECO database writes a second copy of the guides of thousands of nets that
# it did not change, and the router's first pass would lay those nets again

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
