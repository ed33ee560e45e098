include = ["signoff/lubeck_ibc.limits.toml", "signoff/lubeck_ibc_power_$variant.toml"]
name = "lubeck_ibc-$variant"
design = "design.json"
# about 63,000 cells and 16 macros, several times the size the time-outs assume
patience = 4
related_clocks = [["clk", "reg_clk"]]

[vars]
variant = "base"

[files]
synth = "build/$variant/results/1_2_yosys.v"
odb = "build/$variant/results/6_final.odb"
gds = "build/$variant/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[mode]]
name = "func"
sdc = ["flow/lubeck_ibc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lubeck_ibc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset enters only a two-flop synchronizer in its own domain, which synchronizes assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizers and the tester holds both resets released while the chains shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to clk flops"
