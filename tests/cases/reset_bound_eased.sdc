# ----------------------------------------------------------------
# reset_bound_eased.sdc  core reset eased to two cycles (bad case)
# ----------------------------------------------------------------

set core_gated_outputs [get_ports {host_db_ready host_rate_ready host_rdreq_valid egress*_tvalid}]
set_max_delay 2222 -from [get_ports rst_core_n] -to $core_gated_outputs
set_max_delay 4000 -from [get_ports rst_cfg_n] -to [get_ports cfg_tready]
set_max_delay 2222 -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
