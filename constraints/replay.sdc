# ============================================================================
# replay.sdc : replay mode, clk_core carries clk_mem
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk_link -period 1000.0 [get_ports clk_link]
create_clock -name clk_mem  -period 1250.0 [get_ports clk_mem]

set_clock_uncertainty -setup 30.0 [get_clocks clk_link]
set_clock_uncertainty -hold  8.0  [get_clocks clk_link]
set_clock_uncertainty -setup 37.5 [get_clocks clk_mem]
set_clock_uncertainty -hold  8.0  [get_clocks clk_mem]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# mode_replay is static in every mode
set_case_analysis 1 [get_ports mode_replay]
# scan is off, so both test muxes pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# shift is off, so every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# the chains' inputs reach only scan muxes held on their functional side, and the test controller holds them low
set_case_analysis 0 [get_ports scan_in*]
# a constant select does not pass the mux's enable flops, so their outputs are held: the link side is closed
set_case_analysis 0 [get_pins u_clk_mux.u_link_gate/B]
# and the memory side is open
set_case_analysis 1 [get_pins u_clk_mux.u_mem_gate/B]

source constraints/environment.sdc

# ----------------------------------------------------------------------------
# Header port, on clk_mem
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set memory_arrival [at_mean_arrival clk_mem]
set header_ports [get_ports {hdr_valid* hdr_tlp* hdr_meta*}]
set_input_delay {*}$memory_arrival -max 560.0 $header_ports
set_input_delay {*}$memory_arrival -min 40.0  $header_ports

# ----------------------------------------------------------------------------
# Verdict port, on clk_mem
# ----------------------------------------------------------------------------
set verdict_ports [get_ports {vd_valid* vd_code*}]
set_output_delay {*}$memory_arrival -max 560.0 $verdict_ports
set_output_delay {*}$memory_arrival -min 0.0   $verdict_ports

# ----------------------------------------------------------------------------
# Event port, on clk_mem
# ----------------------------------------------------------------------------
set_input_delay  {*}$memory_arrival -max 560.0 [get_ports ev_ready]
set_input_delay  {*}$memory_arrival -min 0.0   [get_ports ev_ready]
set_output_delay {*}$memory_arrival -max 560.0 [get_ports {ev_valid ev_data*}]
set_output_delay {*}$memory_arrival -min 0.0   [get_ports {ev_valid ev_data*}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Both resets are asserted asynchronously and released through synchronizers,
# so they are bounded, not timed to a clock edge
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n}]
# the synchronizers make the release safe at any phase
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n}]

# ----------------------------------------------------------------------------
# Crossings between clk_link and clk_mem
# ----------------------------------------------------------------------------
# Only the clock mux's own enable synchronizer crosses here: its memory-side
# first stage samples the link-side enable
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_mem]
# a synchronizer takes either old or new value, so there is no hold relation
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_mem]
