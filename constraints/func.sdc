# Squaring engine, functional mode

# Units are those of the ASAP7 libraries: ps and fF.

# Core period of the grade
# Each grade's sign-off configuration sets CORE_PERIOD_PS (1176 at 850 MHz, 1000 at 1 GHz, 909 at
# 1.1 GHz), and the build takes it from the configuration of the grade that the layout is closed at.
set core_period $::env(CORE_PERIOD_PS)

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# apb_clk
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 35 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Hold the scan enable low so the flops and clock gates see their functional inputs.
set_case_analysis 0 [get_ports scan_en]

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

# Form streams
# The budgets go by direction, not by stream. Every stream input has 470 ps and every stream output
# 530 ps, so each ready takes the budget of its direction at the edge of its own stream: form_in_ready
# is an output on the west edge and form_out_ready an input on the east edge.
set stream_inputs [get_ports {form_in_valid form_in_data[*] form_in_tag[*] form_in_last form_out_ready}]
set_input_delay {*}$core_edge -max 470 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set stream_outputs [get_ports {form_in_ready form_out_valid form_out_data[*] form_out_tag[*] form_out_last form_out_error}]
set_output_delay {*}$core_edge -max 530 $stream_outputs
set_output_delay {*}$core_edge -min 0 $stream_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_edge -max 4000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_edge -max 4000 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Resets
# Each reset pin is sampled by a reset_sync, which asserts and releases the internal reset on its own clock.
# Bound the wire from each pin to its synchronizer to one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {core_rst_n apb_rst_n}]
# The reset pins have no clock, so no hold check applies to them.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# Crossings between core_clk and apb_clk
# Every crossing is a request/acknowledge handshake or a status bit behind a sync_2ff, and the bridge
# holds its data stable until the acknowledge returns. Bound each path to one core period so the data
# has settled before the request can be sampled.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The clocks are unrelated, so a hold check between them has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# The same bound and reason apply to the APB-to-core direction.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold check between the unrelated clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Scan ports
# The timer checks SI even with scan_en held low, so the chain ends get the stream budgets in their domain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max 470 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -max 530 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max 470 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_edge -max 530 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[8]}]
