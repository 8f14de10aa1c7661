# fhgw functional mode, times in ps and loads in fF

# Clocks
create_clock -name clk -period 941 [get_ports clk]
create_clock -name pclk -period 8000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM views are typical only, so their delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

# Mode
# Scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]
# The reset synchronizer bypass is off in this mode.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 5 [get_ports {n_apb_prdata* n_apb_pready n_apb_pslverr s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr* s_apb_pwdata* s_tim_*}]

source /opt/signoff/sdc.tcl
# Hold margin at the ports before routing
# Where the flow repairs hold on estimated parasitics (the tree stage and
# global route), it sets ::port_hold_margin, and every port's -min delay
# below is that much below zero, so that a port path leaves the repair with
# more hold slack than an inner one: the routed stages cannot repair a port
# path without new wires, and routing made input-port paths faster than
# estimated (flow/backend.tcl, port_hold_margin_before_route). Sign-off and
# the routed stages set no margin, so the -min delays are 0 there.
if {[info exists ::port_hold_margin]} {
  set port_min [expr {-$::port_hold_margin}]
} else {
  set port_min 0
}
# The flow's sessions with two corners name the corner whose register the
# port budgets count from, as sign-off's session of that corner takes it
# (constraints/port_reference.tcl). Sign-off's own sessions name none.
if {[info exists ::port_reference_corner]} {
  source constraints/port_reference.tcl
  set core [at_mean_arrival_at clk $::port_reference_corner]
  set apb [at_mean_arrival_at pclk $::port_reference_corner]
} else {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]
}

# clk: section and weight streams, west edge
set west_inputs [get_ports {sec_tdata* sec_tvalid sec_tlast sec_tuser wgt_tdata* wgt_tvalid wgt_tlast wgt_tuser}]
set west_outputs [get_ports {sec_tready wgt_tready}]
set_input_delay {*}$core -max 612 $west_inputs
set_input_delay {*}$core -min $port_min $west_inputs
set_output_delay {*}$core -max 612 $west_outputs
set_output_delay {*}$core -min $port_min $west_outputs

# clk: samples, east edge
set east_inputs [get_ports iq_ready]
set east_outputs [get_ports {iq_valid iq_i* iq_q* iq_carrier* iq_antenna* iq_symbol* iq_first iq_last}]
set_input_delay {*}$core -max 376 $east_inputs
set_input_delay {*}$core -min $port_min $east_inputs
set_output_delay {*}$core -max 376 $east_outputs
set_output_delay {*}$core -min $port_min $east_outputs

# clk: timing bus, north in and south out
set_input_delay {*}$core -max 612 [get_ports n_tim_*]
set_input_delay {*}$core -min $port_min [get_ports n_tim_*]
set_output_delay {*}$core -max 612 [get_ports s_tim_*]
set_output_delay {*}$core -min $port_min [get_ports s_tim_*]

# pclk: APB requests southward, responses northward
set apb_inputs [get_ports {n_apb_psel n_apb_penable n_apb_pwrite n_apb_paddr* n_apb_pwdata* s_apb_prdata* s_apb_pready s_apb_pslverr}]
set apb_outputs [get_ports {s_apb_psel s_apb_penable s_apb_pwrite s_apb_paddr* s_apb_pwdata* n_apb_prdata* n_apb_pready n_apb_pslverr}]
set_input_delay {*}$apb -max 4400 $apb_inputs
set_input_delay {*}$apb -min $port_min $apb_inputs
set_output_delay {*}$apb -max 4400 $apb_outputs
set_output_delay {*}$apb -min $port_min $apb_outputs

# pclk: instance strap
set_input_delay {*}$apb -max 4400 [get_ports inst_id*]
set_input_delay {*}$apb -min $port_min [get_ports inst_id*]

# Scan ports
# The chains are idle in this mode, but their ports are timed as in shift so
# that every port keeps a check. Half a period is left outside.
set_input_delay {*}$core -max 470 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min $port_min [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 470 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min $port_min [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min $port_min [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min $port_min [get_ports {scan_out[7]}]

# Reset inputs
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
# rst_n and presetn are inputs asynchronous to their clocks, each sampled by
# a four-flop synchronizer that asserts and releases the reset on the clock
# (fhgw_reset_sync), so only a bound to the first stage applies.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold is not checked on an input that is asynchronous to the clock that
# samples it: the synchronizer's first flop takes any arrival.
set_false_path -hold -from [get_ports {rst_n presetn}]

# APB bridge crossing
# The request and acknowledge each pass a two-flop synchronizer, and address,
# write data and read data are held for the whole four-phase handshake. The
# bound of one core period keeps the skew between held data and the
# synchronized strobe well under the two-flop delay.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Hold between the unrelated clocks has no meaning for synchronized or held data.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
