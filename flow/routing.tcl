# capacity kept back for detailed routing, met1 most for pin access
# set here only, after placement, so the placer never inflates cells for them. The bands
# run out of horizontal tracks (met1 and met3) first: with 0.45 on met1 the router needed
# over 80 congestion iterations and left long detours, with 0.35 it needed 18
foreach {layer adjustment} {met1 0.35 met2 0.35 met3 0.1 met4 0.1} {
  set_global_routing_layer_adjustment $layer $adjustment
}
