# ============================================================================
# atu_slice.func.sdc : release 1.3, slice top constraints, functional mode
# ============================================================================

# Times in ps, loads in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000  [get_ports clk]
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

# The filter SRAMs have a typical view only, so they take 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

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

# Host side, north edge
set host_in  [get_ports {req*_valid req*_hdr[*] cpl*_ready bisnp*_ready birsp*_valid birsp*_msg[*]}]
set host_out [get_ports {req*_ready cpl*_valid cpl*_hdr[*] bisnp*_valid bisnp*_msg[*] birsp*_ready}]
set_input_delay  {*}$core -max 450 $host_in
set_input_delay  {*}$core -min 0   $host_in
set_output_delay {*}$core -max 450 $host_out
set_output_delay {*}$core -min 0   $host_out

# Crossbar, south edge
set xbar_in  [get_ports xbar*_ready]
set xbar_out [get_ports {xbar*_valid xbar*_hdr[*]}]
set_input_delay  {*}$core -max 550 $xbar_in
set_input_delay  {*}$core -min 0   $xbar_in
set_output_delay {*}$core -max 550 $xbar_out
set_output_delay {*}$core -min 0   $xbar_out

# Scan chains 0 to 6
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 450 $scan_core_in
set_input_delay  {*}$core -min 0   $scan_core_in
set_output_delay {*}$core -max 450 $scan_core_out
set_output_delay {*}$core -min 0   $scan_core_out

# ----------------------------------------------------------------------------
# Ring clock interfaces
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# Register ring, southwest corner
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 4000 $ring_in
set_input_delay  {*}$ring -min 0    $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0    $ring_out

# Scan chain 7
set_input_delay  {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous, so they have no input delay. Each
# pin goes to the first flop of the two-flop reset synchronizer of its
# domain, here and in each partition, within 5 ns, half a ring_clk cycle.
# The synchronizer's second flop resets the registers at a clock edge, an
# ordinary register path timed within its own clock.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]

# The first flop samples the pin asynchronously, so no hold relation exists.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# clk and ring_clk are asynchronous. Each crossing is a two-flop synchronizer
# or data that the ring handshake holds stable until its synchronized request
# or acknowledge is seen, so a delay of 1 ns, one functional core cycle,
# bounds it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The synchronizers resolve any sampling time, so no hold check applies.
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
