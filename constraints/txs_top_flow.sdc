# ----------------------------------------------------------------
# txs_top_flow.sdc  top constraints for placement and repair
# ----------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================

create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_cfg  -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg}]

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
# The ready inputs run straight into the slices, whose views ask 135 ps of
# hold at the fast corner. Sign-off takes its reference register nearest the
# mean arrival over all corners, which at the fast corner stood 30 ps before
# the mean, and missed hold there by 33.5 ps (run 22), where a flow session
# on the same database found no hold miss worse than 12.9 ps. The flow
# holds these inputs 30 ps earlier.
set_input_delay {*}$core_outside -min -30 $egress_inputs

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

# ================================================================
# Test controls
# ================================================================

# Mode pins stay free of case analysis so that repair sees the reset bypasses and the BIST muxes
set mode_inputs [get_ports {test_mode mbist_en}]
set_input_delay {*}$core_outside -max 0 $mode_inputs
set_input_delay {*}$core_outside -min 0 $mode_inputs

# No path from test_mode or mbist_en is timed at sign-off, because func, shift and mbist each hold both pins by
# case analysis (0 and 0, 1 and 0, 0 and 1). They change only between modes, so neither setup nor hold from them
# has a meaning here.
set_false_path -from $mode_inputs

# The shift enable is timed against each 100 MHz shift clock with the 2 ns budget of the shift mode. It drives only
# the SE pins of the scan flops and clock gates, func and mbist hold it at 0, and it changes only between shift and
# capture while the tester clocks at 10 ns. Nine core cycles are 9999 ps, and hold stays on the launch edge. Chain 8
# keeps one clk_cfg cycle, which its flops beside the west edge meet.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0    [get_ports scan_en]
set_input_delay {*}$cfg_outside  -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$cfg_outside  -min 0    -add_delay [get_ports scan_en]
set_multicycle_path 9 -setup -from [get_ports scan_en] -to [get_clocks clk_core]
# same proof, hold back on the launch edge
set_multicycle_path 8 -hold  -from [get_ports scan_en] -to [get_clocks clk_core]

# Each chain sees scan_en in its own clock, so its arrival on the other clock is bounded by the 10 ns shift cycle
# and not by the one-cycle bound of the configuration crossing, which would take the 2 ns arrival.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_cfg] -through [get_ports scan_en] -to [get_clocks clk_core]
# same reason, chain 8
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_cfg]

# The chain ends carry data only in shift. Each scan_in reaches only the SI pin of its first flop, which scan_en
# selects in shift alone, and the tester strobes each scan_out only in shift. Shift runs at 10 ns and nine core
# cycles are 9999 ps, so the ends are timed over nine cycles with hold on the launch edge.
set chain_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_multicycle_path 9 -setup -from $chain_inputs
# same proof, hold back on the launch edge
set_multicycle_path 8 -hold  -from $chain_inputs

# same proof for the chain outputs
set chain_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_multicycle_path 9 -setup -to $chain_outputs
# same proof, hold back on the launch edge
set_multicycle_path 8 -hold  -to $chain_outputs

# ================================================================
# Configuration crossing
# ================================================================

# The decoder holds each write stable in clk_cfg while a request and an acknowledge pass two-flop synchronizers.
# Every path between the clocks is bounded to one core cycle, less than the two synchronizer stages, so the held
# write has settled before the synchronized request samples it.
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

# The ready and valid outputs are ANDed with their domain's synchronized reset, which clears as the pin falls, so
# each falls within one core cycle of the pin. The timer follows no clear arc, so the bound is traced through the
# bypass muxes, which test_mode leaves open here. The partners are reset from the same pin.
set core_gated_outputs [get_ports {host_db_ready host_rate_ready host_rdreq_valid egress*_tvalid}]
set_max_delay 1111 -from [get_ports rst_core_n] -to $core_gated_outputs
# same rule for the configuration ready
set_max_delay 4000 -from [get_ports rst_cfg_n] -to [get_ports cfg_tready]

# Assertion is asynchronous and release passes a two-flop synchronizer in each slice and in the spine, so removal is
# left to the synchronizers. The spine's bypass mux carries the pin to synchronous resets across the whole die, a
# fanout that serves only scan test, where the tester holds the pin steady, so that fanout is bounded to two cycles.
set_max_delay 2222 -ignore_clock_latency -from [get_ports rst_core_n]
# wires to the synchronizers, one cycle as in func
set core_reset_synchronizers [concat [get_pins u_test_ctrl.u_core_reset_sync.stage*_reg/RESETN] \
  [get_pins u_slice*/rst_core_n]]
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_synchronizers
# same rule for the configuration reset
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# removal covered by the synchronizers
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
