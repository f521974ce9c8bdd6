set build build/top
set abstract build/part/final
set netlist $build/synth/khdr_top.v
set sdc constraints/khdr_top/func.sdc
set platform $env(FLOW_HOME)/platforms/asap7
source $env(LAYOUT_HOOKS)

# libraries
set library_families {SEQ 220123 SIMPLE 211120 AO 211120 OA 211120 INVBUF 220122}
set macro_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}
set block_master khdr_part
set block_layers {M1 M2 M3 M4 M5 M6}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL*}

# floorplan
set channel 12.0
set spine_wires 1150
set spine_layers {M4 M6}
set routing_derate 0.7
set spine_logic_density 0.5
set layout_growth 1.3
set frozen_spine_height 55.89
set core_margin 1.08

# pins
set edge_pin_layers {west M4 east M4 north M5 south M5}
set pin_margin 6.0
set west_pins {scan_in* scan_out* scan_en test_mode rst_n clk ing_*}
set east_pins {ring_clk ring_rst_n ring_i_* ring_o_* free_*}

# taps
set tap_distance 25
set block_halo 1.08

# grid
set rail_width 0.018
set rail_pitch 0.54
set m3_strap_width 0.234
set m3_strap_spacing 0.072
# The cells' M1 rails carry their current sideways to the nearest M3 strap, and their drop grows with the square of the
# strap pitch. At 10.8 um the rails held 6.7 mV and the one-row M3 to M8 stacks 4.9 mV of the 14.4 mV VSS drop under
# the dense logic at the spine's west end. At 7.2 um the rails are two thirds as long and there are half as many stacks
# again. At 5.4 um three spine gcells went over the routing reserve at global route.
set m3_strap_pitch 7.2
set m3_strap_offset 2.7
set m8_strap_width 1.6
set m8_strap_spacing 1.0
set m8_strap_pitch 13.5
set m8_strap_offset 5.0
set m9_strap_width 2.0
set m9_straps_per_column 26
set m9_sink_gap 1.0
set m7_strap_width 0.544
set m7_strap_pitch 0.616
set m7_band_pairs 8
set m7_side_pitch 10.8
set m7_side_start 1
set partition_m8_width 2.0
set partition_m8_pitch 6.0
set partition_m8_offset 0.5
set m3_stack_rows 1

# placement
# the spine is about a tenth full, and cells packed any denser around the count router overflowed the routes beside the
# partitions' pins in the middle of the spine
set east_end_units {u_free_merge u_ring_station u_ring_reset_sync}
set west_end_units {u_ingress}
set place_density 0.30
set place_routing_target 0.8
set ring_keepout 6.0
set signal_layers M2-M7
set clock_layers M6-M7

# repair
set input_buffer BUFx2_ASAP7_75t_R
set output_buffer BUFx3_ASAP7_75t_R
set reset_layers M6-M7

# repeater spacing of least delay per micron for the platform's signal wire values and a buffer of about 30 ps
set max_wire_length 100

# spare cells for changes in metal (scripts/spares.tcl): tiles 60 um wide and as tall as the spine, from its lower
# edge, of which the 11 in the spine hold enough rows, and one cluster beside the ring station and its register block,
# the event counters, the copy sequencer and each pipe's payload gates; no register farther than 60 um, Manhattan,
# from a cluster (half a tile across and half the spine's height up or down)
set spare_tile_width 60
set spare_min_free 0.3
set spare_reach 60
set spare_halo $block_halo
set spare_focus {
  {station station {cells u_ring_station.* u_top_registers.*}}
  {counters standard {cells u_top_registers.*}}
  {copyseq standard {cells u_copy_sequencer.*}}
  {pay0 standard {drivers u_part0 pay_*}}
  {pay1 standard {drivers u_part1 pay_*}}
  {pay2 standard {drivers u_part2 pay_*}}
  {pay3 standard {drivers u_part3 pay_*}}
  {pay4 standard {drivers u_part4 pay_*}}
  {pay5 standard {drivers u_part5 pay_*}}
  {pay6 standard {drivers u_part6 pay_*}}
  {pay7 standard {drivers u_part7 pay_*}}
}

# scan
set scan_chains 4

# clock tree, in LVT and on the low-resistance layers, since its latency over a die this long is paid in OCV on every port path
set clock_wire_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_max_skew 30
set clock_cluster_size 16
set clock_cluster_diameter 40
set clock_ndr half

# repair after the tree
set setup_margin 10
set hold_margin 5
# Sign-off's extraction read scan paths in the count router shorter at FF than the routed repair's: by 5.5 ps in run
# top-19 (+5.3 ps in the flow, -0.25 ps at sign-off), and by 12.4 ps in top-20c on one into a clock-gated register
# (+11.3 ps in the flow, -1.15 ps at sign-off), where sign-off's capture clock came 16 ps later. The routed repair
# holds paths to 13 ps, which covers that gap.
set routed_hold_margin 13
# the routed repair gives setup slack beyond this back for area
set routed_setup_margin 15
# In flat timing the input ports count from a register chosen near the mean arrival of both levels' registers at
# every corner, which at FF can land before the one that the top alone chooses, since the partitions' trees scale
# less from SS to FF than the top's. Repair takes that as an offset on the input ports (hold_offset.tcl), in place
# of a margin on every path. Offsets of 30 ps on clk and 40 ps on ring_clk left the ingress, free, ring and scan
# inputs 29 to 37 ps of hold in flat timing of part-10 with top-19, read with the parasitics before and after the
# constraints as in sign-off, so both are 10 ps.
set input_hold_offset 10
set ring_input_hold_offset 10
set hold_buffer_percent 40
set area_per_period 10

# routing
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
