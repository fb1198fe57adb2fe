# ============================================================================
# atu_port.func.sdc : port partition constraints, func, 1.1 GHz grade
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 909   [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The segment SRAMs have a typical view only, so they take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off, and the reset synchronizers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Least input delays by corner, at least 9 ps below the earliest arrivals at
# the partition pins of the routed slice at 0.909 ns, so that the next top
# layout keeps them (salekhard-atu constraints, section 7.4). Sign-off times each corner in a
# session of its own and names it in SIGNOFF_CORNER. The flow times both
# corners in one session, where hold binds at FF, so it takes FF's values.
# The flow's scripts keep their own corner in a variable, so these names
# stay apart from it.
set least_input_corner FF
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set least_input_corner $::env(SIGNOFF_CORNER)
}
set least_input [dict get {
  SS {host -35 xbar 25 filter 50}
  TT {host -35 xbar 5  filter 15}
  FF {host -30 xbar 5  filter 15}
} $least_input_corner]

# Host side, north edge. The host inputs come straight from the top's ports,
# which count from the top's registers, and the top clocks this level's
# registers up to 15 ps after those, so an input may arrive before the mean
# clock arrival here.
set host_in  [get_ports {req_valid req_hdr[*] cpl_ready bisnp_ready birsp_valid birsp_msg[*]}]
set host_out [get_ports {req_ready cpl_valid cpl_hdr[*] bisnp_valid bisnp_msg[*] birsp_ready}]
set_input_delay  {*}$core -max 500 $host_in
set_input_delay  {*}$core -min [dict get $least_input host] $host_in
set_output_delay {*}$core -max 500 $host_out
set_output_delay {*}$core -min 0   $host_out

# Crossbar, south edge. The top's routed bus brings xbar_ready in by 682 ps
# at SS, so the partition takes 690 ps of the bus budget.
set xbar_in  [get_ports xbar_ready]
set xbar_out [get_ports {xbar_valid xbar_hdr[*]}]
set_input_delay  {*}$core -max 690 $xbar_in
set_input_delay  {*}$core -min [dict get $least_input xbar] $xbar_in
set_output_delay {*}$core -max 700 $xbar_out
set_output_delay {*}$core -min 0   $xbar_out

# Filter channels, south edge. Registered on both sides, so each side keeps
# half of the 909 ps cycle.
set filter_in  [get_ports {sf_req_ready sf_gnt_valid[*] sf_gnt_tag[*] sf_gnt_retry[*] sf_snp_valid sf_snp_msg[*]}]
set filter_out [get_ports {sf_req_valid sf_req_msg[*] sf_snp_ready sf_rsp_valid sf_rsp_msg[*]}]
set_input_delay  {*}$core -max 454 $filter_in
set_input_delay  {*}$core -min [dict get $least_input filter] $filter_in
set_output_delay {*}$core -max 454 $filter_out
set_output_delay {*}$core -min 0   $filter_out

# Scan chains 0 to 6
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 454 $scan_core_in
set_input_delay  {*}$core -min 0   $scan_core_in
set_output_delay {*}$core -max 454 $scan_core_out
set_output_delay {*}$core -min 0   $scan_core_out

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# Register ring, west in and east out
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 4500 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan chain 7
set_input_delay  {*}$ring -max 4500 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4500 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asserted asynchronously and released through a
# reset synchronizer in their own domain, so they have no input delay. A reset
# is held for at least four ring_clk cycles (40 ns), and its assertion only
# has to reach every register and port well within one ring_clk cycle, so
# 5 ns bounds it. One core cycle is too short for the wire across the die.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# No hold relation exists for an asynchronous reset.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Each crossing is a two-flop synchronizer
# or data that the ring handshake holds stable until its synchronized request
# or acknowledge is seen, so a delay of 909 ps, one functional core cycle,
# bounds it.
set_max_delay 909  -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 909  -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The synchronizers resolve any sampling time, so no hold check applies.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
