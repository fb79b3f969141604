include = "signoff/sukkur_bde.limits.toml"
design = "design.json"
# About 90,000 placed cells and ten SRAMs: every tool gets four times its usual time-out
patience = 4

[files]
synth = "build/sukkur_bde/1_synth.v"
odb = "build/sukkur_bde/final.odb"
gds = "build/sukkur_bde/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mbist.sdc"]

# Full-load power at the slow corner with the workload run's activity, 20% under release 1.0's
# 63.07 mW (release_1)
[[goal]]
figure = "power_mw"
max = 50.4

# Committed views, renewed by make views-commit from the final database
[[rebuilt]]
committed = "views/sukkur_bde.lef"
built = "build/sukkur_bde/views/sukkur_bde.lef"

[[rebuilt]]
committed = "views/sukkur_bde_*.lib"
built = "build/sukkur_bde/views/sukkur_bde_*.lib"

# Hand-off SDC, one file for each mode at each corner
[[rebuilt]]
committed = "views/sdc/func_*.sdc"
built = "build/sukkur_bde/views/sdc/func_*.sdc"

[[rebuilt]]
committed = "views/sdc/shift_*.sdc"
built = "build/sukkur_bde/views/sdc/shift_*.sdc"

[[rebuilt]]
committed = "views/sdc/capture_*.sdc"
built = "build/sukkur_bde/views/sdc/capture_*.sdc"

[[rebuilt]]
committed = "views/sdc/mbist_*.sdc"
built = "build/sukkur_bde/views/sdc/mbist_*.sdc"

# Layout decks
# The kit's density rules run on the filled GDS with the rest of drc. Until sign-off 1.6 they were
# left out, and the own check check-density stood in for them.
[decks]
density = true

# Memories, simulated by the bench's models around the kit's behavioural cores, which show the
# enables to the testbench and take the stuck cells that it plants
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"

# Supply taps on the TopMetal2 edge straps, written by scripts/taps.tcl from the power grid
[power]
sources.VDD = [
    ["TopMetal2", 551.880, 1631.080],
    ["TopMetal2", 551.880, 29.560],
    ["TopMetal2", 1655.640, 1631.080],
    ["TopMetal2", 1655.640, 29.560],
    ["TopMetal2", 2759.400, 1631.080],
    ["TopMetal2", 2759.400, 29.560],
]
sources.VSS = [
    ["TopMetal2", 511.880, 1611.080],
    ["TopMetal2", 511.880, 9.560],
    ["TopMetal2", 1615.640, 1611.080],
    ["TopMetal2", 1615.640, 9.560],
    ["TopMetal2", 2719.400, 1611.080],
    ["TopMetal2", 2719.400, 9.560],
]

# Scan capture clocks
# The specification gives clocks for func, mbist and shift only. Capture runs at the tester's
# 20 MHz like shift and keeps the shift uncertainties.
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "hclk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

# Ports that the specification leaves to the project
[[timing.port]]
name = ["clk", "hclk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n", "hresetn", "mbist_start"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["test_mode", "scan_en"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 4.3]
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 10

# Functional ports in the scan modes, with their func budgets
[[timing.port]]
name = ["west_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["east_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 4.3]
load_ff = 10

[[timing.port]]
name = ["ahb_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "synthesis maps every flop to a scan flop with its scan enable on scan_en and its scan input open, and the flow stitches the eight chains only during global placement, so the synthesised netlist leaves scan_in unread and scan_out tied low"

# Asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["mbist_start"]
reason = "the tester's BIST request is a level with no clock of ours, taken into clk by the two-flop synchroniser in clk_ctl"

# Reset release
[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "each reset is asserted at once and released through the two-flop reset synchroniser of its own clock"

[[crossing]]
scheme = "reset"
from = ["rst_n", "hresetn"]
modes = ["mbist"]
reason = "memory BIST keeps test_mode low, so each reset still reaches only its own reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["capture"]
reason = "test_mode is high in scan capture, so reset_sync passes rst_n and hresetn straight to the registers of their domains, past both stages of the synchroniser. The tester holds both resets high while it pulses the clocks. The func and mbist entries see test_mode low and do not cover this bypass"

# AHB handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["req_reg"]
reason = "the four-phase request from ahb_if, synchronised in regs"

[[crossing]]
scheme = "synchroniser"
from = ["ack_reg", "ready_reg"]
reason = "the acknowledge and the clk domain's out-of-reset flag from regs, synchronised in ahb_if"

[[crossing]]
scheme = "qualified"
from = ["bus_addr*", "bus_write_reg", "bus_wdata*"]
reason = "the request bundle is loaded with req and held until ack returns, and regs takes it only after it has seen the synchronised req"

[[crossing]]
scheme = "qualified"
from = ["rdata*", "error_reg"]
reason = "the answer is held while ack is high, and ahb_if takes it only after it has seen the synchronised ack"

# Unused AHB-Lite inputs
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave serves every transfer as a single beat, checks no protection, and answers IDLE and BUSY alike with a zero-wait OKAY, so it never reads the burst type, the protection bits or htrans[0]"

# Record bits that the estimator never sets
[[allow]]
what = "constant_output"
names = ["east_rec_data[10]", "east_rec_data[9]", "east_rec_data[8]", "east_rec_data[7]"]
reason = "the record's 11-bit score field carries a unique-word score of 0 to 96, so its top four bits are always zero"

# Deliberate faults that the bench must catch
[[fault]]
patch = "tests/faults/ring_men_held.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bank_read_beyond_count.patch"
fails = "bench"
