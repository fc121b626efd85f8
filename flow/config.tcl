# kit
set pdk_ref $::env(PDK_ROOT)/sky130A/libs.ref
set tech_lef $pdk_ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef $pdk_ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
set slow_lib $pdk_ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1

# memory macro and its run-time views
set sram_master sky130_sram_1kbyte_1rw1r_32x256_8
set sram_verilog $pdk_ref/sky130_sram_macros/verilog/$sram_master.v
set sram_lef_source $pdk_ref/sky130_sram_macros/lef/$sram_master.lef
set sram_lib_source $pdk_ref/sky130_sram_macros/lib/${sram_master}_TT_1p8V_25C.lib
set sram_lef build/flow/views/$sram_master.lef
set sram_lib build/flow/views/${sram_master}_TT_1p8V_25C.lib
# slow and fast views, estimates scaled from the typical one by scripts/sram_views.py
set sram_slow_lib build/views/${sram_master}_ss_scaled.lib
set sram_fast_lib build/views/${sram_master}_ff_scaled.lib

# openings in the memory's met4 obstruction over its supply rails, in macro coordinates
# at both horizontal edges, each clear of the macro's own met4 (read from its GDS)
set sram_supply_openings {{12.0 19.0} {20.8 26.5} {457.4 463.0} {465.5 472.0}}
set sram_opening_depth 7.1

# synthesis
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
}
set core_period_ps 11764

# floorplan
set sram_orientation MX
# every net between two bands passes a channel; at 20 um the channels held about 170 such nets
# per macro row against 197 needed, so they are 40 um wide
set channel_width 40.0
# the north band is one routing row taller than its share of the cell area gives, because
# global routes filled its horizontal tracks along its whole length and detoured around
# its middle, where the register slave sits. The middle band is two 6.9 um steps of the
# memory grid shorter than in run 07, which started at 46.6% by the specification's
# measure; 13.8 um of band gives 48%
set band_target(north) 96.9
set band_target(middle) 271.3
set band_target(south) 19.0
set core_margin 10.0
# memory top edges 0.6 um above the 6.9 um global-routing grid. The global router closes the
# vertical edge out of every grid cell that holds an obstruction shape lying wholly inside
# it. Along the mirrored memory's pin edge its met4 obstruction has small shapes between the
# pins: at an offset of 2.1 um, 77 of them (406 um) fall inside the cell that the edge
# crosses and cut the first cell rows above the memory off from vertical routes; at 0.8 um,
# 10 (66 um). From 0.1 to 0.7 um none does, and from 0.5 um the memory's bottom edge clears
# the last row of the middle band
set sram_top_grid 6.9
set sram_top_offset 0.6
set row_min_width 14.0
set tap_distance 14

# pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
# pins 3 um apart leave room for their registers beside them
set pin_min_distance 3.0

# power grid
# strap pairs, VPWR to the west, repeat in each column from 15.5 um east of its west edge;
# the outer pairs land on the memory's supply openings
set rail_width 0.48
set strap_width 1.6
set strap_spacing 6.4
set strap_offset 15.5
set strap_pitch 44.5
set strap_pairs 11

# routing
set min_routing_layer met1
set min_clock_layer met3
set max_routing_layer met4
set max_supply_layer met4

# routing repair
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_rounds 3

# placement
set place_density 0.6
# a port register's greatest distance from its pin, centre to centre
set port_register_reach 50.0
# the configuration crossing's shadow registers sit this far below the metric store row
set shadow_depth 30.0
set shadow_reach 80.0
# starting utilization of the frozen outline, at global placement with 500 cells for the ECOs
set utilization_target 48.0
set utilization_tolerance 1.0
set eco_reserve_cells 500

# scan
set scan_chain_count 8
set scan_balance_pct 5.0

# timing
set derate_cells 0.05
set derate_sram 0.10
set acs_recursions {forward acquisition backward}
