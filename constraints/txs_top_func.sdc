# ----------------------------------------------------------------
# txs_top_func.sdc  top constraints, functional mode
# ----------------------------------------------------------------

# ================================================================
# Clocks
# ================================================================

create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_cfg  -period 4000 [get_ports clk_cfg]
set_clock_uncertainty -setup 33 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold  8  [get_clocks {clk_core clk_cfg}]

# ================================================================
# Mode
# ================================================================

# scan test off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# clock gates and scan flops in functional state
set_case_analysis 0 [get_ports scan_en]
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

# The chain ends carry data only in shift. Each scan_in reaches only the SI pin of its first flop, which scan_en
# selects in shift alone, and the tester strobes each scan_out only in shift, at 10 ns. Nine core cycles are
# 9999 ps, so the ends are timed over nine cycles with hold on the launch edge.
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

# Assertion is asynchronous and release passes a two-flop synchronizer in each slice and in the spine, so only the
# wires to the synchronizers are bounded, to one cycle of their clock, and removal is left to the synchronizers. The
# gated ready and valid outputs fall with the pins through the synchronizers' clear arcs. The routed slice's timing
# views carry those arcs, so this bound reaches each slice's credit, request and valid outputs and the egress*_tvalid
# ports; the spine's own clear arcs are not followed here, so its host outputs are bounded in shift and in the flow,
# where the bypass muxes carry the pins to the same gates.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
# same rule for the configuration reset
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_cfg_n]
# removal covered by the synchronizers
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
