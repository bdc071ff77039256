# FLOORPLAN
# The die is pad-limited. A 23-pad side needs 23 x 80 um between two 180 um corners, 2200 um, and bond pads and seal
# ring add 140 um outside each pad row (2480 um). 2540 um leaves 60 um of IO filler on the longest side.
set die_size 2540.0
set seal_ring_room 70.0
set bond_pad_room 70.0
set io_cell_length 180.0
set core_margin 370.0                   ;# 140 um bond pad and seal ring, 180 um pads, 50 um for the core ring
set pll_offset 30.0                     ;# PLL from the core corner, so its keep-out stays inside the core
set pll_keep_out 30.0
set macro_halo 5.0
set macro_channel 60.0
set bank_pin_rows 4                     ;# rows along each bank's pins, for the cells that belong there
set pll_route_gap 40.0                  ;# routing room between the keep-out and the first SRAM on the south edge
set root_row_gap 2                      ;# rows between the keep-out and the clock root
set allowed_macro_orients {R0 MX MY R180}
set reference_buffer_cell sg13g2_buf_4
set scan_flop_cell sg13g2_sdfrbpq_1
set non_scan_sequential_cells {sg13g2_slgcp_1 sg13g2_dllrq_1}   ;# clock gates and lockup latches
set clock_root_reach 20.0              ;# reference buffer and clock root lie this close to the keep-out

# Pad plan, west to east on north and south, south to north on west and east.
# Supply entries take the next free pad of that kind. The PLL supply pads follow the PLL's own supply pins.
set pad_plan(west) {
  arr_conn[0] arr_conn[1] arr_conn[2] arr_conn[3] arr_conn[4] arr_conn[5] arr_conn[6]
  IOVDD IOVSS
  arr_desc[0] arr_desc[1] arr_desc[2] arr_desc[3] arr_desc[4]
  VDD VSS
  arr_desc[5] arr_desc[6] arr_desc[7] arr_desc[8] arr_desc[9] arr_desc[10] arr_desc[11]
}
set pad_plan(north) {
  arr_desc[12] arr_desc[13] arr_desc[14] arr_desc[15] arr_desc[16] arr_desc[17] arr_desc[18] arr_desc[19]
  arr_valid arr_ready
  IOVDD fabric_clk IOVSS
  spi_sck spi_cs_n spi_mosi spi_miso
  VDD VSS
  rst_n scan_en test_mode irq
}
set pad_plan(east) {
  dep_desc[11] dep_desc[10] dep_desc[9] dep_desc[8] dep_desc[7] dep_desc[6] dep_desc[5]
  VSS VDD
  dep_desc[4] dep_desc[3] dep_desc[2] dep_desc[1] dep_desc[0]
  IOVSS IOVDD
  dep_conn[6] dep_conn[5] dep_conn[4] dep_conn[3] dep_conn[2] dep_conn[1] dep_conn[0]
}
set pad_plan(south) {
  ref_clk VSSPLL VDDPLL pll_lock
  VDD VSS IOVDD IOVSS VDD VSS
  dep_credit dep_valid
  dep_desc[19] dep_desc[18] dep_desc[17] dep_desc[16] dep_desc[15] dep_desc[14] dep_desc[13] dep_desc[12]
}
set io_filler_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# ROUTING
set min_routing_layer Metal2
set max_routing_layer Metal5
set keep_out_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Global-route capacity left to each layer. Metal2 carries the pin access, so its capacity is cut the most, and the
# detailed router runs fastest with Metal2 and Metal3 kept clear.
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# REPAIR AT GLOBAL ROUTE
# Derived from route-20's global-route estimate against its extraction (runs/estimate.rst).
set route_setup_margin 0.2
set route_hold_margin 0.12

# REPAIR ON THE ROUTED DATABASE
# The touched nets are timed on the placement estimate until the ECO route.
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# POWER GRID
set ring_width 10.0
set ring_spacing 5.0
set ring_core_offset 5.0
set strap_width 5.0
set strap_pitch 75.6
set sram_stripe_width 3.0
set sram_stripe_pitch 20.0
set pll_supply_width 10.0
set pll_supply_jog_width 5.0             ;# TopMetal2 no wider than 5 um needs no extra spacing

# PLACEMENT
set max_utilization 0.52
set place_density 0.60
set timing_driven 1

# SPARE CELLS
# Every group can rebuild a register bit with enable and clear, a small decoder term and a read-mux term.
set spare_group_cells {
  flop0 sg13g2_sdfrbpq_1
  flop1 sg13g2_sdfrbpq_1
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1
  nor1 sg13g2_nor2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  buf0 sg13g2_buf_2
  mux0 sg13g2_mux2_1
  andor0 sg13g2_a21o_1
  orand0 sg13g2_o21ai_1
  xor0 sg13g2_xor2_1
  tielo sg13g2_tielo
  tiehi sg13g2_tiehi
}
set spare_coarse_pitch 300.0
set spare_fine_pitch 150.0
set spare_control_units {u_core.u_spi_port u_core.u_queue_manager u_core.u_departure_port}
set spare_fine_registers 6              ;# control registers a fine point's square must hold
set spare_group_width 26.0
set spare_clearance 20.0                ;# from blockages and macro halos to the group's point
set spare_domain_radius 150.0
set spare_domain_min_groups 2
set spare_domain_min_share 0.15

# DECAP
# Capacitance between VDD and VSS at 1.2 V typical, from flow/decap_capacitance.sh. The target and the fractions of
# each region's free sites are derived in the specification under Power.
set decap_capacitance(sg13g2_decap_8) 35.47   ;# fF
set decap_capacitance(sg13g2_decap_4) 17.92   ;# fF
set decap_target 282.0                        ;# pF
set decap_bin 20.0
set decap_clock_reach 20.0
set decap_sram_depth 20.0
set decap_sorter_cells 2                      ;# sorter cells in a bin that make it part of the sorter region
set decap_fraction(clock) 0.6
set decap_fraction(sram) 0.5
set decap_fraction(sorter) 0.5
