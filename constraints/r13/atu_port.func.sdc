# ============================================================================
# atu_port.func.sdc : release 1.3, port partition constraints, functional mode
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

# Host side, north edge. The host inputs come straight from the top's ports,
# which count from the top's registers, and the top clocks this level's
# registers 25 to 45 ps after those. So an input may arrive 45 ps before the
# mean clock arrival here, and hold is padded inside the partition.
set host_in  [get_ports {req_valid req_hdr[*] cpl_ready bisnp_ready birsp_valid birsp_msg[*]}]
set host_out [get_ports {req_ready cpl_valid cpl_hdr[*] bisnp_valid bisnp_msg[*] birsp_ready}]
set_input_delay  {*}$core -max 500 $host_in
set_input_delay  {*}$core -min -45 $host_in
set_output_delay {*}$core -max 500 $host_out
set_output_delay {*}$core -min 0   $host_out

# Crossbar, south edge
set xbar_in  [get_ports xbar_ready]
set xbar_out [get_ports {xbar_valid xbar_hdr[*]}]
set_input_delay  {*}$core -max 700 $xbar_in
set_input_delay  {*}$core -min 0   $xbar_in
set_output_delay {*}$core -max 700 $xbar_out
set_output_delay {*}$core -min 0   $xbar_out

# Filter channels, south edge
set filter_in  [get_ports {sf_req_ready sf_gnt_valid[*] sf_gnt_tag[*] sf_gnt_retry[*] sf_snp_valid sf_snp_msg[*]}]
set filter_out [get_ports {sf_req_valid sf_req_msg[*] sf_snp_ready sf_rsp_valid sf_rsp_msg[*]}]
set_input_delay  {*}$core -max 500 $filter_in
set_input_delay  {*}$core -min 0   $filter_in
set_output_delay {*}$core -max 500 $filter_out
set_output_delay {*}$core -min 0   $filter_out

# Scan chains 0 to 6
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 500 $scan_core_in
set_input_delay  {*}$core -min 0   $scan_core_in
set_output_delay {*}$core -max 500 $scan_core_out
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

# rst_n and ring_rst_n are asynchronous, so they have no input delay. Each
# pin goes to the first flop of the two-flop reset synchronizer of its
# domain, and rst_n also holds the partition's handshake outputs low from
# the moment it falls. 5 ns bounds both, half a ring_clk cycle. The
# synchronizer's second flop resets the registers at a clock edge, an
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
