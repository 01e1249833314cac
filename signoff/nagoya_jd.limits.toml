# nagoya_jd limits

kind = "block"
kit = "sky130hd"

# Ceiling at twice the 38,000-cell estimate, because synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# IR analysis load per SRAM
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Functional clocks, setup uncertainty 3% of each period
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 97.656
uncertainty_ns = [0.05, 2.93]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# Scan shift, every domain on the 20 MHz test clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.50]

# Receive stream, west edge
[[timing.port]]
name = ["rx_data", "rx_valid", "rx_slot"]
modes = ["func"]
input_ns = [0.0, 44.0]

# AHB-Lite slave, north edge
[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready"]
modes = ["func"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp", "irq"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Estimate link, east edge; est_ready has the east edge's output budget
[[timing.port]]
name = ["est_data", "est_first", "est_valid"]
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = ["est_ready"]
modes = ["func"]
output_ns = [0.0, 5.3]

# Soft output link, east edge
[[timing.port]]
name = ["soft_data", "soft_first", "soft_valid"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.port]]
name = ["soft_ready"]
modes = ["func"]
input_ns = [0.0, 6.0]

# Scan shift, tester budget of 40% of the test period on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Throughput of an eight-code slot, from the bench line FIGURE slot_cycles
[[goal]]
figure = "bench_slot_cycles"
max = 45000

# Outline set at RTL freeze: 625,445 um2 of cells after scan replacement and 2,088,656 um2 of macros at 46%
# utilization give a 5.90 mm2 core, and the die adds an 11 um ring
[[goal]]
figure = "die_area_um2"
max = 6010000
