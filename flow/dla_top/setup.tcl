set design dla_top
set macro_masters {RM_IHPSG13_1P_256x48_c2_bm_bist}
set block_masters {dla_pair}
set corners {slow}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_slgcp_1 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# ROUTING
# TopMetal1 carries signals at the top, and TopMetal2 is kept for power.
set min_routing_layer Metal2
set max_routing_layer TopMetal1
set supply_pin_layer TopMetal2

# SCAN
# Chains 0 to 15 run inside the partitions, and the TAP stays off the
# chains.
set scan_chain_indices {16 17 18 19}
set scan_enable_port scan_en
set scan_excluded_clocks {tck}
set scan_sync_first_stage {*stage_1*}

# RING
# TopMetal2 lines over 5 um wide keep 5 um from a parallel neighbour (TM2.bR).
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 5.0
