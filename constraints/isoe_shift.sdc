# isoe scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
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
# scan_en is left free, so that its paths to the SE pins and the clock gates' test enables are
# timed from the tester's 4 ns launch (port budgets below) within the 10 ns shift period.
# Shift mode: the reset ports drive the logic directly, bypassing the synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds the core reset inactive while the chains shift.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the APB reset inactive while the chains shift.
set_case_analysis 1 [get_ports presetn]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_inputs]
set_load 5 [all_outputs]

# Port budgets
# The tester drives and samples every port at 4 ns from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# core interfaces and chains 0 to 15
set inputs [get_ports -filter "direction == input" {cmd_* cpl_* dma_* tcp_* scan_en scan_mode scan_in[15:0]}]
set outputs [get_ports -filter "direction == output" {cmd_* cpl_* dma_* tcp_* scan_out[15:0]}]
set_input_delay {*}$core_clock -max 4000 $inputs
set_input_delay {*}$core_clock -min 0 $inputs
set_output_delay {*}$core_clock -max 4000 $outputs
set_output_delay {*}$core_clock -min 0 $outputs

# APB and chain 16
set inputs [get_ports -filter "direction == input" {apb_* scan_in[16]}]
set outputs [get_ports -filter "direction == output" {apb_* scan_out[16]}]
set_input_delay {*}$apb_clock -max 4000 $inputs
set_input_delay {*}$apb_clock -min 0 $inputs
set_output_delay {*}$apb_clock -max 4000 $outputs
set_output_delay {*}$apb_clock -min 0 $outputs

# Clock relation
# The tester pulses clk and pclk in the same 10 ns tester cycle, so the two are timed together
# here and scan_en, launched on the clk channel, reaches the pclk registers within that cycle
# like every other register. No chain crosses, so a path between the domains carries no shift
# data, and the functional crossings keep no hold check, as in functional mode.
# core to APB, no hold check. It starts at the core registers, so that scan_en keeps its hold
# check at the SE pins of the pclk chain.
set_false_path -hold -from [all_registers -clock clk -clock_pins] -to [get_clocks pclk]
# APB to core, no hold check
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
