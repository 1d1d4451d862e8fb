set design dla_pair
set macro_masters {RM_IHPSG13_2P_256x16_c2_bm_bist}
set block_masters {}
set corners {slow}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set supply_pin_layer TopMetal1

# SCAN
set scan_chains 4
set scan_chain_indices {0 1 2 3}
set scan_enable_port scan_en
set scan_excluded_clocks {}
set scan_sync_first_stage {*stage_1*}

# TIMING REPAIR
# Repair at the tree and on global routes aims for 0.5 ns of setup slack at
# the 150 MHz grade. Sign-off wants about 0.3 ns there, so that the fill's
# loss leaves 0.1 ns and the 133.33 MHz grade keeps 1.0 ns. Aimed at zero,
# repair also sizes down cells on paths that meet, and the FIR sum and lane
# buffer read paths then end near the margin's floor.
set setup_margin 0.5
