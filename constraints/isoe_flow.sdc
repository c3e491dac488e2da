# isoe flow constraints: functional timing with scan_en and scan_mode left free

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The regfiles and the SRAM have a typical view only, so their arcs carry 10% at every corner.
set typical_only [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Scan controls
# Neither scan_en nor scan_mode is held here, so that the clock gates pass the clock and repair
# sees the shift paths behind them. The sign-off modes hold both.

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# Delays count from the mean clock arrival at the registers, which is the clock itself before
# the tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# Placement's port model
# With ideal clocks a core port path sees nothing of the tree, which starts an input path at the
# reference register's late arrival, ends it at a register's early one and pads it against hold,
# and does the reverse to an output path. Placement sources flow/gate_latency.tcl before these
# constraints, and the measured figures are added to the core budgets until the tree is built.
set input_model 0
set output_model 0
if {[info exists ::port_latency_fit] && ![info exists ::clock_tree_built]} {
  lassign $::port_latency_fit input_model output_model
}

# command queue and completions
set inputs [get_ports -filter "direction == input" {cmd_* cpl_*}]
set outputs [get_ports -filter "direction == output" {cmd_* cpl_*}]
set_input_delay {*}$core_clock -max [expr {500 + $input_model}] $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max [expr {500 + $output_model}] $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# host DMA
set inputs [get_ports -filter "direction == input" dma_*]
set outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core_clock -max [expr {425 + $input_model}] $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max [expr {425 + $output_model}] $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# TOE streams
set inputs [get_ports -filter "direction == input" tcp_*]
set outputs [get_ports -filter "direction == output" tcp_*]
set_input_delay {*}$core_clock -max [expr {380 + $input_model}] $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max [expr {380 + $output_model}] $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# APB
set inputs [get_ports -filter "direction == input" apb_*]
set outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb_clock -max 2000 $inputs
set_input_delay {*}$apb_clock -min 0 $inputs
set_output_delay {*}$apb_clock -max 2000 $outputs
set_output_delay {*}$apb_clock -min 0 $outputs

# scan, chains 0 to 15 in clk and chain 16 in pclk
set inputs [get_ports {scan_en scan_mode scan_in[15:0]}]
set outputs [get_ports {scan_out[15:0]}]
set_input_delay {*}$core_clock -max 500 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 500 $outputs
set_output_delay {*}$core_clock -min 0 $outputs
set_input_delay {*}$apb_clock -max 500 [get_ports {scan_in[16]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb_clock -max 500 [get_ports {scan_out[16]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[16]}]

# scan_en changes only between shift cycles of the 100 MHz scan clock, and the sign-off shift
# mode times it from the tester's 4 ns launch against that period. Here it gets the same 4 ns
# input delay and ten core cycles for setup (9.43 ns), which leaves its tree 5.43 ns, inside
# the 5.9 ns that the shift mode allows. Its hold check stays at the launch edge.
set_input_delay {*}$core_clock -max 4000 [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
# hold stays at the launch edge
set_multicycle_path -hold 9 -from [get_ports scan_en]
# scan_en also reaches the SE pins of the pclk registers. That is no data crossing, since it
# changes only between shift cycles, so it gets the same ten core cycles there in place of the
# crossing bound below, which its input delay alone exceeds.
set_max_delay 9430 -from [get_ports scan_en] -to [get_clocks pclk]
# Its hold check there stays at the launch edge, as at the core registers.
set_min_delay 0 -from [get_ports scan_en] -to [get_clocks pclk]

# Resets
# rst_n and presetn are asserted asynchronously and released through the reset synchronizers,
# so they have no input delay.
# Each reset must reach its synchronizer, and the scan-mode bypass, within one core period.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# A release that misses removal at the first stage is resolved by the second.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Scan mode
# scan_mode is a constant in each sign-off mode (0 in func, 1 in shift) and is never switched
# while the clocks run, so none of its paths is timed here. Its fan-out through the reset
# bypass would otherwise reach every register through the reset tree.
set_false_path -from [get_ports scan_mode]

# Clock crossings
# clk and pclk are asynchronous, and every crossing ends at an isoe_sync first stage or on data
# held stable behind one. Each direction is bounded to the faster period, with no hold check.
# core to APB, bounded to one core period
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# core to APB, no hold relation between asynchronous clocks. It starts at the core registers, so
# that scan_en, whose input delay is against clk, keeps a hold check at the pclk SE pins.
set_false_path -hold -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
# APB to core, bounded to one core period
set_max_delay 943 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# APB to core, no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
