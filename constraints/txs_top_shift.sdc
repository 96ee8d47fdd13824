# ----------------------------------------------------------------
# txs_top_shift.sdc  top constraints, scan shift
# ----------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================

create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_cfg  -period 10000 [get_ports clk_cfg]
set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg}]

# ================================================================
# Mode
# ================================================================

# scan test, reset pins bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]
# SRAM wrappers on the functional port
set_case_analysis 0 [get_ports mbist_en]

# ================================================================
# Variation
# ================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ================================================================
# Drivers and loads
# ================================================================

# A buffer of the neighbouring block drives every input, and every output sees one buffer pin behind about 55 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# ================================================================
# Interfaces on clk_core
# ================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# host interface, west edge
set host_inputs [get_ports {host_db_valid host_db_data* host_rate_valid host_rate_data* host_rdreq_ready host_cpl_valid host_cpl_data* host_cpl_tag* host_cpl_beat* host_cpl_last}]
set_input_delay {*}$core_outside -max 450 $host_inputs
set_input_delay {*}$core_outside -min 0   $host_inputs

set host_outputs [get_ports {host_db_ready host_rate_ready host_rdreq_valid host_rdreq_addr* host_rdreq_len* host_rdreq_tag*}]
set_output_delay {*}$core_outside -max 450 $host_outputs
set_output_delay {*}$core_outside -min 0   $host_outputs

# egress streams, north and south edges
set egress_inputs [get_ports egress*_tready]
set_input_delay {*}$core_outside -max 500 $egress_inputs
set_input_delay {*}$core_outside -min 0   $egress_inputs

set egress_outputs [get_ports {egress*_tdata* egress*_tkeep* egress*_tlast egress*_tvalid}]
set_output_delay {*}$core_outside -max 500 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs

# test interface, west edge
set test_inputs [get_ports {mbist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max 450 $test_inputs
set_input_delay {*}$core_outside -min 0   $test_inputs

set test_outputs [get_ports {mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max 450 $test_outputs
set_output_delay {*}$core_outside -min 0   $test_outputs

# shift enable, settled well inside the slow shift cycle
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0    [get_ports scan_en]

# ================================================================
# Interfaces on clk_cfg
# ================================================================

set cfg_outside [at_mean_arrival clk_cfg]

# configuration stream and its scan chain, west edge
set cfg_inputs [get_ports {cfg_tdata* cfg_tvalid cfg_tlast scan_in[8]}]
set_input_delay {*}$cfg_outside -max 2000 $cfg_inputs
set_input_delay {*}$cfg_outside -min 0    $cfg_inputs

set cfg_outputs [get_ports {cfg_tready scan_out[8]}]
set_output_delay {*}$cfg_outside -max 2000 $cfg_outputs
set_output_delay {*}$cfg_outside -min 0    $cfg_outputs

# shift enable of chain 8
set_input_delay {*}$cfg_outside -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside -min 0    -add_delay [get_ports scan_en]

# Each chain sees scan_en in its own clock, so its arrival on the other clock is bounded by the 10 ns shift cycle
# and not by the one-cycle bound of the configuration crossing, which would take the 2 ns arrival.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -through [get_ports scan_en] -to [get_clocks clk_core]
# same reason, chain 8
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_cfg]

# ================================================================
# Configuration crossing
# ================================================================

# The tester drives the two shift clocks from separate pins with no phase relation, and every chain holds flops of
# one clock. The functional bound on the handshake paths is kept, so the clocks are timed as asynchronous here too.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# acknowledge and request return, same bound
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]

# ================================================================
# Resets
# ================================================================

# In scan test each reset pin passes its synchronizer's bypass mux straight to the gated outputs and to every
# synchronous reset. The gated outputs and the slices' pins keep the one-cycle bound of the flow, so the same wiring
# serves both modes.
set core_gated_outputs [get_ports {host_db_ready host_rate_ready host_rdreq_valid egress*_tvalid}]
set_max_delay 1111 -from [get_ports rst_core_n] -to $core_gated_outputs
# same rule for the configuration ready
set_max_delay 4000 -from [get_ports rst_cfg_n] -to [get_ports cfg_tready]

# The tester holds the reset pins steady around every shift edge, so the reset fanout is bounded as in the flow and
# not timed against the shift clocks.
set_max_delay 2222 -ignore_clock_latency -from [get_ports rst_core_n]
# wires to the synchronizers and slices, one cycle as in the flow
set core_reset_synchronizers [concat [get_pins u_test_ctrl.u_core_reset_sync.stage*_reg/RESETN] \
  [get_pins u_slice*/rst_core_n]]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_synchronizers
# same rule for the configuration reset
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# reset pins static during shift
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
