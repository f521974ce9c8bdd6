set build build/part
set netlist build/synth/khdr_part/khdr_part.v
set sdc constraints/khdr_part/func.sdc
set platform $env(FLOW_HOME)/platforms/asap7
source $env(LAYOUT_HOOKS)

# libraries
set corners {ss SS ff FF}
set library_families {SEQ 220123 SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

# floorplan, outline from the placed run at queue depth 48, 54% of cells, taps and macros
set die_width 147.6
set die_height 123.0
set core_margin 1.08
set target_utilization 0.54
set utilization_tolerance 0.03

# macros
set macro_halo 2.0
set bank_channel 20.0
set macro_edge_gap 2.0

# pins, west to east on each edge
set pin_layer M5
set pin_size {0.024 0.192}
set pin_margin 4.0
set spine_pins {
  rst_n ring_rst_n ring_clk test_mode scan_en scan_in* scan_out* ring_i_valid ring_i_data*
  hb_valid hb_first hb_discard hb_neighbor* hb_handle* hb_pointer* hb_data[255:128] clk hb_data[127:0]
  co_valid co_set co_index* co_amount* co_pointer* co_length* co_credit
  cd_valid cd_handle* cd_credit hg_valid hg_index* hg_credit
  pf_valid pf_pointer* pf_length* pf_credit cr_valid ring_o_valid ring_o_data*
}
# The ring hop and the free links turn east into the spine beside the corners, where they filled the top's routing
# reserve. Their pins keep clear of the corners and stand two slots apart.
set spine_corner_margin 10.0
set spread_pins {ring_i_* ring_o_* pf_*}
set outer_pins {
  pay_valid pay_sop pay_eop pay_empty* pay_offset* pay_tag* pay_ready
  {pay_data egr_data} egr_valid egr_sop egr_eop egr_empty*
}

# taps
set tap_distance 25

# grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
set table_strap_pitch 1.08

# placement
set place_density 0.62
set input_buffer BUFx2_ASAP7_75t_R
set output_buffer BUFx3_ASAP7_75t_R
set signal_layers M2-M6
set clock_layers M4-M6

# spare cells for changes in metal (scripts/spares.tcl): tiles of 36 um, of which about 12 hold enough rows, and one
# cluster beside the ring station and its register block, the event counters and the count unit; no register
# farther than 40 um, Manhattan, from a cluster
set spare_pitch {42 42}
set spare_origin {0 0}
set spare_min_free 0.3
set spare_reach 40
set spare_halo $macro_halo
set spare_focus {
  {station station {cells u_ring_station.* u_part_registers.*}}
  {counters standard {cells u_part_registers.*}}
  {countunit standard {cells u_count_unit.*}}
}

# scan
set scan_chains 4
set scan_band 2.7

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4f_ASAP7_75t_R}
set clock_max_skew 30

# repair after the tree
set setup_margin 10
set hold_margin 15
# The SRAMs' clock pins hang on the register tree's leaves, and their hold moved by up to 13 ps from the global
# routes to extraction, so hold is repaired again on the extracted routes.
set routed_hold_margin 10

# routing
set routing_adjustment 0.25

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
