# ============================================================================
# shift.sdc : scan shift, every register on scan_clk
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
create_clock -name clk_link -period 1000.0 [get_ports clk_link]
create_clock -name clk_mem  -period 1250.0 [get_ports clk_mem]

set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold  8.0   [get_clocks scan_clk]
set_clock_uncertainty -setup 30.0  [get_clocks clk_link]
set_clock_uncertainty -hold  8.0   [get_clocks clk_link]
set_clock_uncertainty -setup 37.5  [get_clocks clk_mem]
set_clock_uncertainty -hold  8.0   [get_clocks clk_mem]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# mode_replay is static in every mode
set_case_analysis 0 [get_ports mode_replay]
# both test muxes select scan_clk, and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# with mode_replay held low the clock switch has settled, as in live mode:
# the link side is open
set_case_analysis 1 [get_pins u_clk_mux.u_link_gate/B]
# and the memory side is closed
set_case_analysis 0 [get_pins u_clk_mux.u_mem_gate/B]
# the tester holds both resets inactive while shifting
set_case_analysis 1 [get_ports rst_core_n]
# including the memory-domain reset
set_case_analysis 1 [get_ports rst_mem_n]

source constraints/environment.sdc

# ----------------------------------------------------------------------------
# Every port, on scan_clk
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set data_inputs [get_ports {hdr_valid* hdr_tlp* hdr_meta* ev_ready scan_in*}]
set_input_delay  {*}$scan_arrival -max 2000.0 $data_inputs
set_input_delay  {*}$scan_arrival -min 0.0    $data_inputs
set_output_delay {*}$scan_arrival -max 2000.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0    [all_outputs]

# ----------------------------------------------------------------------------
# Clock mux enable synchronizer
# ----------------------------------------------------------------------------
# The mux's link-side first stage samples the memory-side enable, on clocks
# that run apart, so the crossing is bounded rather than timed
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_link]
# a synchronizer takes either old or new value, so there is no hold relation
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_link]
