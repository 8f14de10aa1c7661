# fhgw scan shift mode, times in ps and loads in fF

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Mode
# Every scan flop takes its scan input, and clock gates pass the clock.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed, so the tester owns both resets.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Tester budgets
# The tester drives every input and samples every output at mid-period, which
# leaves 5 ns inside for a chain's first and last hop across the block.
set core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] iq_ready n_tim_* sec_tdata* sec_tvalid sec_tlast sec_tuser wgt_tdata* wgt_tvalid wgt_tlast wgt_tuser}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] sec_tready wgt_tready iq_valid iq_i* iq_q* iq_carrier* iq_antenna* iq_symbol* iq_first iq_last s_tim_*}]
set apb_inputs [get_ports {scan_in[7] inst_id* n_apb_psel n_apb_penable n_apb_pwrite n_apb_paddr* n_apb_pwdata* s_apb_prdata* s_apb_pready s_apb_pslverr}]
set apb_outputs [get_ports {scan_out[7] s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr* s_apb_pwdata* n_apb_prdata* n_apb_pready n_apb_pslverr}]

# clk: chains 0 to 6 and the core ports
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# pclk: chain 7 and the APB ports
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Resets
# rst_n and presetn are timed as in the functional constraints, where each
# is an input asynchronous to its clock, sampled by a four-flop
# synchronizer: a bound of one core period from the port, with no hold
# check. With the synchronizers
# bypassed they reach the registers' reset logic directly, and rst_n also
# reaches the APB bridge's synchronizer of the core reset in the pclk
# domain, which a tester budget against clk would hold to the bound between
# the functional clocks. The tester sets both resets before it shifts and
# holds them while the clocks run. Their input delay is set against the
# plain clocks: against a register's clock pin it would add that pin's tree
# latency (327 ps) to the launch, which -ignore_clock_latency does not take
# off, and the bypassed reset tree alone takes 680 ps.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB bridge crossing
# No chain crosses between the clocks. The functional request, acknowledge and
# held data still cross, with the same bound as in functional mode.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the unrelated clocks has no meaning for synchronized or held data.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
