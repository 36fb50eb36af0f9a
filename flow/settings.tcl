# Flow settings for hte_slice, by stage

set design hte_slice
set results [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# views
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set row_master RM_IHPSG13_1P_256x64_c2_bm_bist
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $bank_master $row_master $buffer_master]
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend slow_libs $memories/lib/${master}_slow_1p08V_125C.lib
}
set netlist $results/synth/$design.v
set sdc constraints/$design.func.sdc

# extraction
# Capacitance of each corner against the nominal rules, as the sign-off's RC corners: maximum at
# the slow corner, minimum at the fast one.
set rc_scale {slow 1.12 fast 0.88}

# floorplan
# The core width is the one size to change, derived in the floorplan document from a routed
# pass. It is cut to whole sites and the core height to whole rows, and the die keeps 1.3:1.
# Margins are whole sites across and whole rows up, so tracks stay on the cells' grid.
set site CoreSite
set site_width 0.48
set row_height 3.78
set core_margin_x 20.16
set core_margin_y 22.68
set core_width 2757.60
set core_width [format %.2f [expr {int($core_width / $site_width + 1e-6) * $site_width}]]
set die_aspect 1.3
set die_width [expr {$core_width + 2 * $core_margin_x}]
set core_rows [expr {int(($die_width / $die_aspect - 2 * $core_margin_y) / $row_height)}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
# The outline gives 53% routed, so a placed design above 55% means the cells grew.
set target_utilization 0.53
set max_utilization 0.55
set track_pitch_x 0.48
set track_pitch_y 0.42
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# macros
# Banks, row memories and lane buffers are told apart by their masters; within one master the
# store's banks and the lifting's rows go in name order, and the lane buffers by lane index.
set macro_halo 5.04
set back_gap 7.56
set channel_height 120.96
set lifting_min_height 250.0
set store_strip_width 250.08
set pass_width 349.92

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set bus_pitch 0.96
set side_pin_pitch 2.52

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# scan
set scan_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable scan_en
set clk_chains 7
set ring_chain 7
set scan_band_height 37.8
set scan_fanout 8

# placement
set signal_layers Metal2-Metal5
set place_density 0.60
set pass_band_height 113.4

# spare cells
# Clusters by unit, each cluster one row of these masters and a tie cell.
set spare_units {
  lane0 u_lane?0?.* 3
  lane1 u_lane?1?.* 3
  rate u_rate.* 1
  output u_cod.* 1
  store_strip u_store.* 2
}
set spare_cluster {
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_2 2
  sg13g2_buf_2 2
  sg13g2_mux2_1 1
  sg13g2_dfrbpq_1 2
}

# post-route ECO
# Hold margin at the fast corner: the largest drop of a memory input's hold slack from the global
# route's estimate to extraction, over the pins under the window, plus the gap seen between the
# flow's extraction and sign-off's (floorplan document, section Post-route ECO).
set eco_spread_window 0.30
set eco_hold_margin 0.22
