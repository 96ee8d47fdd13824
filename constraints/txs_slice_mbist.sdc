# ----------------------------------------------------------------
# txs_slice_mbist.sdc  slice constraints, at-speed memory BIST
# ----------------------------------------------------------------

# ================================================================
# Clock
# ================================================================

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ================================================================
# Mode
# ================================================================

# scan test off, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]
# clock gates and scan flops in functional state
set_case_analysis 0 [get_ports scan_en]
# SRAM wrappers on the BIST port
set_case_analysis 1 [get_ports mbist_en]

# ================================================================
# Variation
# ================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so they take twice the derate of the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_64x256}]

# ================================================================
# Drivers and loads
# ================================================================

# A spine buffer drives every input, and every output sees one buffer pin behind about 55 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 10 [all_outputs]

# ================================================================
# Interfaces on clk_core
# ================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# spine inputs
set spine_inputs [get_ports {db_valid db_data* rate_valid rate_data* csr_valid csr_addr* csr_data* cpl_valid cpl_data* cpl_line* cpl_beat* cpl_last mbist_start scan_in*}]
set_input_delay {*}$core_outside -max 550 $spine_inputs
set_input_delay {*}$core_outside -min 0   $spine_inputs

# ready inputs to the skid buffers
set ready_inputs [get_ports {egress_tready rdreq_ready}]
set_input_delay {*}$core_outside -max 600 $ready_inputs
set_input_delay {*}$core_outside -min 0   $ready_inputs

# spine outputs
set spine_outputs [get_ports {db_credit rate_credit csr_credit rdreq_valid rdreq_addr* rdreq_len* rdreq_line* mbist_done mbist_fail scan_out*}]
set_output_delay {*}$core_outside -max 550 $spine_outputs
set_output_delay {*}$core_outside -min 0   $spine_outputs

# egress stream
set egress_outputs [get_ports {egress_tdata* egress_tkeep* egress_tlast egress_tvalid}]
set_output_delay {*}$core_outside -max 600 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs

# ================================================================
# Reset
# ================================================================

# Assertion is asynchronous and release passes the two-flop synchronizer, so only the wire to the synchronizer is
# bounded, to one cycle, and removal is left to the synchronizer. The gated credit and valid outputs fall with the
# pin through the synchronizer's clear arc, which the timer does not follow, so that path is bounded in shift and
# in the flow, where the bypass mux carries the pin to the same gates.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
# removal covered by the synchronizer
set_false_path -hold -from [get_ports rst_core_n]
