# ----------------------------------------------------------------
# txs_slice_flow.sdc  slice constraints for placement and repair
# ----------------------------------------------------------------

# ================================================================
# Clock
# ================================================================

create_clock -name clk_core -period 1111 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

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

# Spine inputs. The scan ports keep this core budget, because at the top every chain passes from slice to slice
# flop to flop on clk_core, and func times those links too.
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
# Test controls
# ================================================================

# Mode pins stay free of case analysis so that repair sees the reset bypass and the BIST muxes
set mode_inputs [get_ports {test_mode mbist_en}]
set_input_delay {*}$core_outside -max 0 $mode_inputs
set_input_delay {*}$core_outside -min 0 $mode_inputs

# No path from test_mode or mbist_en is timed at sign-off, because func, shift and mbist each hold both pins by
# case analysis (0 and 0, 1 and 0, 0 and 1). They change only between modes, so neither setup nor hold from them
# has a meaning here.
set_false_path -from $mode_inputs

# The shift enable is timed against the 100 MHz shift clock with the 2 ns budget of the shift mode. It drives only
# the SE pins of the scan flops and clock gates, func and mbist hold it at 0, and it changes only between shift and
# capture while the tester clocks at 10 ns. Nine core cycles are 9999 ps, and hold stays on the launch edge.
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0    [get_ports scan_en]
set_multicycle_path 9 -setup -from [get_ports scan_en]
# same proof, hold back on the launch edge
set_multicycle_path 8 -hold  -from [get_ports scan_en]

# ================================================================
# Reset
# ================================================================

# The credit and valid outputs are ANDed with the synchronized reset, which clears as the pin falls. They must be
# low before the next clock edge so that the spine and the egress arbiter take no transfer from a slice in reset.
# The timer follows no clear arc, so this bound is traced through the synchronizer's bypass mux, which carries
# the pin to the same AND gates while test_mode is free.
set gated_outputs [get_ports {db_credit rate_credit csr_credit rdreq_valid egress_tvalid}]
set_max_delay 1111 -from [get_ports rst_core_n] -to $gated_outputs

# Assertion is asynchronous and release passes the two-flop synchronizer, so only the wire to the synchronizer is
# bounded, to one cycle, and removal is left to the synchronizer.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_core_n]
# removal covered by the synchronizer
set_false_path -hold -from [get_ports rst_core_n]
