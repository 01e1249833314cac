# Functional mode constraints

# Clocks
create_clock -name core_clk -period 13.333 [get_ports core_clk]
create_clock -name rx_clk -period 97.656 [get_ports rx_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.40 [get_clocks core_clk]
set_clock_uncertainty -setup 2.93 [get_clocks rx_clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk rx_clk hclk}]

# Test pins
# Hold test_mode and scan_en low only under sign-off. The flow leaves them free, so that the shift paths
# through the scan muxes and reset bypass muxes are timed on the functional clocks and get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate to 10% on the SRAMs, because their only Liberty view is typical.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# Slew limit
# The SRAMs' Liberty asks for 0.04 ns on their address and mask pins, which no cell meets at the slow
# corner, and their tables are flat across input slew. Those pins are held to this design limit instead.
set_max_transition 1.0 [current_design]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Receive stream
set rx_outside [at_mean_arrival rx_clk]
set_input_delay {*}$rx_outside -max 44.0 [get_ports {rx_data[*] rx_valid rx_slot}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {rx_data[*] rx_valid rx_slot}]

# AHB-Lite slave
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]
set_input_delay {*}$ahb_outside -max 11.0 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 10.0 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0.0 $ahb_outputs

# Estimate and soft output links
set core_outside [at_mean_arrival core_clk]
set link_inputs [get_ports {est_data[*] est_first est_valid soft_ready}]
set link_outputs [get_ports {est_ready soft_data[*] soft_first soft_valid}]
set_input_delay {*}$core_outside -max 6.0 $link_inputs
set_input_delay {*}$core_outside -min 0.0 $link_inputs
set_output_delay {*}$core_outside -max 5.3 $link_outputs
set_output_delay {*}$core_outside -min 0.0 $link_outputs

# Scan ports
# Chains 0 to 5 shift on core_clk, chain 6 on hclk and chain 7 on rx_clk. Each gets the shift mode's
# tester budget of 40% of its clock's period.
set_input_delay {*}$core_outside -max 5.333 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$core_outside -max 5.333 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$ahb_outside -max 8.0 [get_ports {scan_in[6]}]
set_input_delay {*}$ahb_outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$ahb_outside -max 8.0 [get_ports {scan_out[6]}]
set_output_delay {*}$ahb_outside -min 0.0 [get_ports {scan_out[6]}]
set_input_delay {*}$rx_outside -max 39.062 [get_ports {scan_in[7]}]
set_input_delay {*}$rx_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$rx_outside -max 39.062 [get_ports {scan_out[7]}]
set_output_delay {*}$rx_outside -min 0.0 [get_ports {scan_out[7]}]

# Test pins in the flow
# Outside sign-off, test_mode and scan_en are held by the tester for a whole shift or capture, so they
# are timed from core_clk with no external delay. The bounds between clocks then cover the other domains.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core_outside 0.0 [get_ports {test_mode scan_en}]
}

# Reset inputs
# Bound each reset pin to its own domain's period and drop its hold check, because assertion is
# asynchronous and release passes a two-flop synchronizer in each domain that the pin resets.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 97.656 -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# Crossings between rx_clk and core_clk
# Buffer fill and release toggles pass two-flop synchronizers, and the slot number is held stable while
# its buffer is pending. Bound each path to one core_clk period and drop its hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]

# Crossings between hclk and core_clk
# Halt, the configuration write count, the event counts and status pass two-flop synchronizers, and
# the configuration registers are sampled only while the synchronized write count is steady. Bound each
# path to one core_clk period, which also bounds the skew between the bits of a Gray count, and drop
# its hold check.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# Crossing from rx_clk to hclk
# The slot-dropped Gray count passes two-flop synchronizers. Bound it to one hclk period and drop its hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks hclk]
