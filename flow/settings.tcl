# Flow settings by stage

# Views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram_256x64
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan
set core_utilization 0.53
set core_aspect 1.6
# Outline fixed at RTL freeze: 53% of the frozen RTL's cells and SRAMs at 1.6:1
set frozen_cell_area 9669.0
set frozen_macro_area 4213.4
set core_width 204.660
set core_height 127.980
set core_margin 2.16
set bank_gap_share 0.40
set macro_halo_x 2.16
set macro_halo_y 1.08
set tap_distance 25

# M7 reservation: one stripe of reserved tracks in every group of three
set m7_stripe_tracks 16
set m7_stripe_period 48
set m7_first_stripe 16

# Routing layers
set signal_layers M2-M7
set max_routing_layer M7

# Pins
set pins_west {core_clk core_rst_n apb_clk apb_rst_n form_in_* apb_p*}
set pins_east {form_out_*}
set pins_south {scan_en scan_in* scan_out*}
set pin_layer_west M4
set pin_layer_east M4
set pin_layer_south M5

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_pitch 10.8
set m6_strap_width 0.288
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_period 4
set m8_strap_width 1.6
set m8_strap_pitch 21.6
set m9_strap_width 1.6
set m9_strap_pitch 21.6

# Scan
set core_chains 8
set apb_chains 1
set scan_flop_pattern {DFFHQNx([123])_ASAP7_75t_(L|R|SL)}

# Placement
set place_density 0.62
set place_seed 1

# Spare cells: a grid of groups over the whole core, set by the core alone
# Seven columns by five rows leave no row site more than about 20 um from a group. Each group holds
# what a late fix needs: flops for a new register, NAND, NOR and AOI/OAI for its logic, an XOR for
# a compare, inverters and two buffer strengths for polarity and long wires, and ties for its inputs.
# The LVT flavour gives an ECO, which cannot size or swap Vt, faster cells without counting as SLVT.
set spare_columns 7
set spare_rows 5
set spare_flavour L
set spare_group {
  SDFHx1 2
  TIELOx1 1
  TIEHIx1 1
  NAND2x1 3
  NOR2x1 3
  AOI21x1 1
  OAI21x1 1
  XOR2x1 1
  INVx1 3
  BUFx2 2
  BUFx4 2
}

# Edge strips: name, edge, ports that set its span, registers kept in it
# Each strip holds the port registers of one interface beside its pins.
set edge_strips {
  output_stage east {form_out_*} {
    u_output/form_out_* u_output/stream_data* u_output/stream_tag* u_output/stream_last_flag*
    u_output/stream_error* u_output/stream_read_pointer* u_output/stream_write_pointer*
    u_output/stream_count* u_output/ready_seen*
  }
  input_stage west {form_in_*} {
    u_input/port_* u_input/form_in_ready* u_input/buffer_*
  }
  apb_port west {apb_p*} {
    u_apb/*
  }
}
set edge_strip_width 8.64
set edge_strip_margin 2.16

# Macro plan: instance, place across the core, row, side that its pins face
set macro_plan {
  u_banks/u_bank0/u_macro   {west_column north east}
  u_banks/u_bank1/u_macro   {west_column south east}
  u_banks/u_bank2/u_macro   {east_column north west}
  u_banks/u_bank3/u_macro   {east_column south west}
  u_queue/u_ram/u_macro     {west_edge north east}
  u_cofactor/u_ram/u_macro  {east_edge south west}
}
set macro_strap_width 0.12
set macro_strap_pitch 2.4

# Cells that synthesis and repair must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*}
