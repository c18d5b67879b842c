# Flow settings by stage

# Views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master fakeram_256x64
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Floorplan
# Outline of release 2.0, 10% below the 27,648.1 um2 die fixed at RTL freeze: the largest 1.6:1 core
# on whole rows (0.270 um) and sites (0.054 um) whose die, with the pin margin, stays within
# 24,883.3 um2 (doc/physical.rst, Core outline). The clock-gated netlist of release 2.1, without the
# registers' feedback multiplexers, started at 55.3% of it at 1,000 ps, where release 2.0's started at
# 59.7%. Synthesized at 909 ps, release 2.2's RTL started at 55.9% and release 2.3's starts at 55.3%.
# The value only sets the floorplan check's start.
set core_utilization 0.553
set core_aspect 1.6
set core_width 194.292
set core_height 120.960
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
# M8 and M9 carry no signal, so their straps stand at half of release 1.2's 21.6 um pitch: the lateral
# path in M8 and M7 to the nearest M9 strap halves for the same power in a core 15% smaller.
set m8_strap_width 1.6
set m8_strap_pitch 10.8
set m9_strap_width 1.6
set m9_strap_pitch 10.8

# Scan
set core_chains 8
set apb_chains 1
set scan_flop_pattern {DFFHQNx([123])_ASAP7_75t_(L|R|SL)}

# Placement
# The target density is the final cell density outside the macros and halos (about 64% on this core)
# with the same room for the tree, repair and hold buffers as release 1.2 left (6 points over its
# final 55.7%). The utilization check takes it as its bound: a final density above the target means
# that repair grew the cells past the room that placement left them.
set place_density 0.70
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

# Unit regions: name, band (west, centre or east), side of the band it stands against, units
# The multiply array reads both bank columns through the bank registers and writes its sums back, so
# it is held between the columns, where no read bus of a west bank crosses the east column. Every
# other unit goes where global placement puts it: the Lehmer unit then takes the east band beside the
# cofactor SRAM. Floorplan trial C of runs/floorplan_2_0.rst; flow/trials holds trials A and B.
set unit_regions {
  multiply centre centre {u_multiply}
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
