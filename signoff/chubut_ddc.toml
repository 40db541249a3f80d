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

[power]
workload = "test=workload"
mode = "func"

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

# Deck rules
# Over 10,000 cells the kit's extra rules are left out, as at a release; they take most
# of an hour on one core at this size.
[decks]
extra_rules = false
