# nagoya_jd sign-off configuration

include = "signoff/nagoya_jd.limits.toml"
design = "design.json"

# The flow's output folder, which -D flow=FOLDER changes
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/sky130hd/nagoya_jd/base/1_2_yosys.v"
odb = "$flow/6_final.odb"
gds = "$flow/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs
# The layout is made with copies of the kit's abstracts that give each input pin a gate area, so that
# antenna repair protects the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAMs' Liberty asks for 0.04 ns here, which no sky130hd cell meets at the slow corner; their tables are flat in input slew, and the pins are held to the SDC's design limit"

# Scan
# In functional mode the scan ports keep the shift mode's tester budget, 40% of their chain's clock period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the others at the floorplan and the eight chains are stitched after global placement"

# Ports that the AHB-Lite slave does not use
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]",
         "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]",
         "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "registers are decoded on haddr[11:2], every write takes the whole word whatever hsize says, htrans[1] alone marks a transfer, and no register has a writable bit above 15"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[18]", "hrdata[20]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[28]",
         "hrdata[29]", "hrdata[31]", "hreadyout", "hresp"]
reason = "the slave has zero wait states and always answers OKAY, and these read-data bits are zero in every register, ID included"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_writer.fill_toggle"]
reason = "buffer fill toggles, one two-flop synchronizer per receive buffer into the core"

[[crossing]]
scheme = "qualified"
from = ["u_rx_writer.buffer_tag"]
reason = "each buffer's slot number is written only while the buffer is free, and the core takes it only once the synchronized fill toggle marks the buffer pending"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.free_toggle"]
reason = "buffer release toggles, one two-flop synchronizer per receive buffer into the receive side"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.write_count"]
reason = "two-bit Gray count of SCRAMBLE and TRACK_STEP writes, one synchronizer per bit into the core"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.scramble", "u_ahb_regs.track_step"]
reason = "the core samples the registers only while the synchronized write count is steady, and loads a sample only after two samples agree over four steady edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.halt_request"]
reason = "halt level, two-flop synchronizer into the clock control, reset by the core reset only"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.event_gray", "u_clock_control.g_event[*].count"]
reason = "slot-done, slot-skipped and estimate-discarded counts in 16-bit Gray code, one synchronizer per bit; synthesis merges the code's upper bit with the count's, so that register is listed too"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_writer.drop_gray", "u_rx_writer.drop_count"]
reason = "slot-dropped count in 16-bit Gray code, one synchronizer per bit into the bus side; synthesis merges the code's upper bit with the count's, so that register is listed too"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_control.gate_open", "u_clock_control.halted"]
reason = "status levels for the STATUS register"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "hresetn"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer in each domain that it resets: core_rst_n in core_clk and, for buffer ownership, in rx_clk; hresetn in hclk and, for the event counts, in core_clk and rx_clk"
