include = "signoff/chubut_ddc.limits.toml"
design = "design.json"

# Clocks timed together
# axi_clk is core_clk divided by two outside the block, with rising edges aligned.
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/chubut_ddc/synth/chubut_ddc.v"
def = "build/chubut_ddc/final/chubut_ddc.def"
gds = "build/chubut_ddc/final/chubut_ddc.gds"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains, lockup latches and the scan output gates are added by the layout flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from a lane or AXI tree into the core tree"

# Power goal of release 1.1
# Clock gating brings the workload's power at the typical corner to at most 110 mW,
# from 152.8 mW in release 1.0.
[[goal]]
figure = "power_mw"
max = 110.0

# Die goal of release 2.0
# The respin recovers standard-cell area in the RTL and sets the outline from the freeze
# netlist at 52% starting utilization and 1.6:1.
[[goal]]
figure = "die_area_um2"
max = 2700000.0

# Goals of release 1.3
# The canceller leaves at most -40 dB of each spur after a 1 kHz retune and over a drift
# of 1 kHz, on frozen weights.
[[goal]]
figure = "bench_retune_residual_db"
max = -40.0

[[goal]]
figure = "bench_drift_residual_db"
max = -40.0

[power]
workload = "test=workload"
mode = "func"
# Feed points
# The chip's TopMetal2 supply straps are taken to cross the block at y = 214, 643 and
# 1071 um, the middle of each third of the die's height, so each rail is fed wherever
# those cross its TopMetal1 straps, 20 of VDD and 20 of VSS. scripts/outline.py --grid
# prints these lists from the layout's grid.
sources.VDD = [["TopMetal1", 86.52, 214.0], ["TopMetal1", 86.52, 643.0], ["TopMetal1", 86.52, 1071.0], ["TopMetal1", 186.52, 214.0], ["TopMetal1", 186.52, 643.0], ["TopMetal1", 186.52, 1071.0], ["TopMetal1", 286.52, 214.0], ["TopMetal1", 286.52, 643.0], ["TopMetal1", 286.52, 1071.0], ["TopMetal1", 386.52, 214.0], ["TopMetal1", 386.52, 643.0], ["TopMetal1", 386.52, 1071.0], ["TopMetal1", 486.52, 214.0], ["TopMetal1", 486.52, 643.0], ["TopMetal1", 486.52, 1071.0], ["TopMetal1", 586.52, 214.0], ["TopMetal1", 586.52, 643.0], ["TopMetal1", 586.52, 1071.0], ["TopMetal1", 686.52, 214.0], ["TopMetal1", 686.52, 643.0], ["TopMetal1", 686.52, 1071.0], ["TopMetal1", 786.52, 214.0], ["TopMetal1", 786.52, 643.0], ["TopMetal1", 786.52, 1071.0], ["TopMetal1", 886.52, 214.0], ["TopMetal1", 886.52, 643.0], ["TopMetal1", 886.52, 1071.0], ["TopMetal1", 986.52, 214.0], ["TopMetal1", 986.52, 643.0], ["TopMetal1", 986.52, 1071.0], ["TopMetal1", 1086.52, 214.0], ["TopMetal1", 1086.52, 643.0], ["TopMetal1", 1086.52, 1071.0], ["TopMetal1", 1186.52, 214.0], ["TopMetal1", 1186.52, 643.0], ["TopMetal1", 1186.52, 1071.0], ["TopMetal1", 1286.52, 214.0], ["TopMetal1", 1286.52, 643.0], ["TopMetal1", 1286.52, 1071.0], ["TopMetal1", 1386.52, 214.0], ["TopMetal1", 1386.52, 643.0], ["TopMetal1", 1386.52, 1071.0], ["TopMetal1", 1486.52, 214.0], ["TopMetal1", 1486.52, 643.0], ["TopMetal1", 1486.52, 1071.0], ["TopMetal1", 1586.52, 214.0], ["TopMetal1", 1586.52, 643.0], ["TopMetal1", 1586.52, 1071.0], ["TopMetal1", 1686.52, 214.0], ["TopMetal1", 1686.52, 643.0], ["TopMetal1", 1686.52, 1071.0], ["TopMetal1", 1786.52, 214.0], ["TopMetal1", 1786.52, 643.0], ["TopMetal1", 1786.52, 1071.0], ["TopMetal1", 1886.52, 214.0], ["TopMetal1", 1886.52, 643.0], ["TopMetal1", 1886.52, 1071.0], ["TopMetal1", 1986.52, 214.0], ["TopMetal1", 1986.52, 643.0], ["TopMetal1", 1986.52, 1071.0]]
sources.VSS = [["TopMetal1", 36.52, 214.0], ["TopMetal1", 36.52, 643.0], ["TopMetal1", 36.52, 1071.0], ["TopMetal1", 136.52, 214.0], ["TopMetal1", 136.52, 643.0], ["TopMetal1", 136.52, 1071.0], ["TopMetal1", 236.52, 214.0], ["TopMetal1", 236.52, 643.0], ["TopMetal1", 236.52, 1071.0], ["TopMetal1", 336.52, 214.0], ["TopMetal1", 336.52, 643.0], ["TopMetal1", 336.52, 1071.0], ["TopMetal1", 436.52, 214.0], ["TopMetal1", 436.52, 643.0], ["TopMetal1", 436.52, 1071.0], ["TopMetal1", 536.52, 214.0], ["TopMetal1", 536.52, 643.0], ["TopMetal1", 536.52, 1071.0], ["TopMetal1", 636.52, 214.0], ["TopMetal1", 636.52, 643.0], ["TopMetal1", 636.52, 1071.0], ["TopMetal1", 736.52, 214.0], ["TopMetal1", 736.52, 643.0], ["TopMetal1", 736.52, 1071.0], ["TopMetal1", 836.52, 214.0], ["TopMetal1", 836.52, 643.0], ["TopMetal1", 836.52, 1071.0], ["TopMetal1", 936.52, 214.0], ["TopMetal1", 936.52, 643.0], ["TopMetal1", 936.52, 1071.0], ["TopMetal1", 1036.52, 214.0], ["TopMetal1", 1036.52, 643.0], ["TopMetal1", 1036.52, 1071.0], ["TopMetal1", 1136.52, 214.0], ["TopMetal1", 1136.52, 643.0], ["TopMetal1", 1136.52, 1071.0], ["TopMetal1", 1236.52, 214.0], ["TopMetal1", 1236.52, 643.0], ["TopMetal1", 1236.52, 1071.0], ["TopMetal1", 1336.52, 214.0], ["TopMetal1", 1336.52, 643.0], ["TopMetal1", 1336.52, 1071.0], ["TopMetal1", 1436.52, 214.0], ["TopMetal1", 1436.52, 643.0], ["TopMetal1", 1436.52, 1071.0], ["TopMetal1", 1536.52, 214.0], ["TopMetal1", 1536.52, 643.0], ["TopMetal1", 1536.52, 1071.0], ["TopMetal1", 1636.52, 214.0], ["TopMetal1", 1636.52, 643.0], ["TopMetal1", 1636.52, 1071.0], ["TopMetal1", 1736.52, 214.0], ["TopMetal1", 1736.52, 643.0], ["TopMetal1", 1736.52, 1071.0], ["TopMetal1", 1836.52, 214.0], ["TopMetal1", 1836.52, 643.0], ["TopMetal1", 1836.52, 1071.0], ["TopMetal1", 1936.52, 214.0], ["TopMetal1", 1936.52, 643.0], ["TopMetal1", 1936.52, 1071.0]]

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "s_axi_rresp[1]"]
reason = "AXI4-Lite responses that never vary: the write response is OKAY or SLVERR, whose low bit is 0, and every read answers OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit and word aligned, so the two byte-address bits of AXI4-Lite are ignored"

# Lane to core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.wr_gray_reg"]
reason = "Gray write pointer of each lane's write side, one bit changes per lane edge, taken through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.entry_reg"]
to = ["u_ebuf*.sample_data", "u_ebuf*.sample_frame"]
reason = "an entry is read only once the synchronized Gray pointer shows it, at least two core cycles after it was written, and it is not written again before it is read"

[[crossing]]
scheme = "reset"
from = ["u_lane*_reset_sync.u_stage*"]
reason = "each lane's synchronized reset is taken into the core through a two-flop synchronizer so that deskew accepts a sync only when every lane is out of reset"

# Reset input
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_lane*_reset_sync.u_stage*"]
modes = ["func"]
reason = "rst_n asserts each lane's reset asynchronously and is released through the lane's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.u_stage1"]
modes = ["func"]
reason = "rst_n enters the core through a two-flop synchronizer that asserts and releases the core reset on core_clk edges"

# AXI reset input
[[crossing]]
scheme = "reset"
from = ["s_axi_aresetn"]
to = ["u_axi_reset_sync.u_stage1"]
modes = ["func"]
reason = "s_axi_aresetn enters the AXI slave through a two-flop synchronizer that asserts and releases the slave's reset on axi_clk edges"

[[crossing]]
scheme = "other"
from = ["s_axi_aresetn"]
to = ["u_regs.s_axi_bvalid*", "u_regs.s_axi_rvalid*"]
modes = ["func"]
reason = "s_axi_aresetn clears the port copies of the two AXI responses asynchronously, so both outputs fall at once; the release lands while the synchronized reset still holds the slave, where each copy's next state is 0, its reset value"

# Deck rules
# Over 10,000 cells the kit's extra rules are left out, as at a release; they take most
# of an hour on one core at this size.
[decks]
extra_rules = false

# Lane write sides
[[timing.offset]]
name = ["u_lane*"]
reason = "each lane's write side is clocked by its own short tree, kept short for the 1.0 ns minimum input delay at the lane pins; in shift mode scan_clk reaches those registers through the lane trees, about 1.2 ns ahead of the core tree"
