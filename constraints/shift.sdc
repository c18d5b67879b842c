# Squaring engine, scan shift mode

# Units are those of the ASAP7 libraries: ps and fF.

# core_clk, from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk, from the tester
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it takes twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set apb_edge [at_mean_arrival apb_clk]

# Core domain ports
# scan_en is timed as a port of this budget, with no case analysis, because the tester changes it
# between the last shift edge and the capture edge. Its tree to the SE pins of the flops and clock
# gates then gets setup and hold checks at 10 ns, and so do the functional paths.
set core_inputs [get_ports {form_in_valid form_in_data[*] form_in_tag[*] form_in_last form_out_ready
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set core_outputs [get_ports {form_in_ready form_out_valid form_out_data[*] form_out_tag[*] form_out_last form_out_error
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# APB domain ports
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[8]}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[8]}]
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Resets
# The tester holds both resets inactive while it shifts, and each reset_sync asserts and releases its internal reset on its own clock.
# Bound the wire from each pin to its synchronizer to 4 ns, the port budget of this mode.
set_max_delay -ignore_clock_latency 4000 -from [get_ports {core_rst_n apb_rst_n}]
# The reset pins have no clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between core_clk and apb_clk
# The tester's two clocks are unrelated, and the only paths between them pass the sync_2ff stages
# of the bridge. Bound each path to one period so the data settles before the next edge.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The same bound and reason apply to the APB-to-core direction.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
