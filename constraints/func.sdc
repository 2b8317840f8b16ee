# IM2 canceller, functional mode

# Core clock
set core_period 7.299
create_clock -name clk -period $core_period [get_ports clk]

# Register port clock
set reg_period 20.0
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
# Every macro has slow and fast views, so no instance needs the wider typical-view derate.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Hold test mode off, so that the reset synchronizers and clock gates work as in operation
set_case_analysis 0 [get_ports test_mode]
# Hold scan shift off, so that every flip-flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

# Crossings between clk and reg_clk
# Bound the request and the holding registers into the core to one core period. The request
# crosses through a two-flop synchronizer and the holding registers are read only after it has.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Bound the acknowledge and the read data into reg_clk to one core period. The acknowledge
# crosses through a two-flop synchronizer and the read data is held until it has.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Drop hold into the core, because reg_clk is asynchronous to clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Drop hold into reg_clk, because clk is asynchronous to reg_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# Asynchronous resets
# Anchor each reset port to the clock of its own domain, so that the timer starts paths there.
# The bound below replaces the clock's own check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock reg_clk 0.0 [get_ports reg_rst_n]
# Bound both reset ports to one core period. They are asserted asynchronously and released
# through a two-flop synchronizer in each domain that they reset.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Drop hold from both reset ports, because their release is synchronized inside
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival reg_clk]

# Transmit streams
set tx_inputs [get_ports {tx0_* tx1_*}]
set_input_delay {*}$core_clock -max 2.9 $tx_inputs
set_input_delay {*}$core_clock -min 0.0 $tx_inputs

# Receive streams and gain strobes
set rx_inputs [get_ports {rxin* agc*}]
set_input_delay {*}$core_clock -max 3.3 $rx_inputs
set_input_delay {*}$core_clock -min 0.0 $rx_inputs

# Cancelled receive streams
set rx_outputs [get_ports rxout*]
set_output_delay {*}$core_clock -max 3.65 $rx_outputs
set_output_delay {*}$core_clock -min 0.0 $rx_outputs

# Register port
set reg_budget [expr {0.4 * $reg_period}]
set reg_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_clock -max $reg_budget $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_output_delay {*}$reg_clock -max $reg_budget $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# Scan pins
# Chains 0 to 6 run on clk and chain 7 on reg_clk. The tester drives these pins only in shift
# mode, so here they get a tenth of the period. The heads of the clk chains are falling-edge
# registers, which leaves a scan input half a period.
set scan_budget [expr {0.1 * $core_period}]
set reg_scan_budget [expr {0.1 * $reg_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max $scan_budget $core_scan_in
set_input_delay {*}$core_clock -min 0.0 $core_scan_in
set_output_delay {*}$core_clock -max $scan_budget $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$reg_clock -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_clock -max $reg_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$reg_clock -min 0.0 [get_ports {scan_out[7]}]
