source flow/config.tcl
source flow/checks.tcl

read_db $::env(GRT_DB)
set block [ord::get_db_block]
set report_dir $::env(REPORT_DIR)

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# the chip owns met5, so the router stays on met1 to met4
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# 20 passes: the first run reached 32 markers (met3 and met4 spacing) by pass 17 and held
# 32 to 56 until pass 49, whose passes took 5 minutes each; what remains is mended by ECO
detailed_route -output_drc $report_dir/drt_violations.rpt -verbose 1 -droute_end_iter 20
write_db $::env(ROUTE_DB)
