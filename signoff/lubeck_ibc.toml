include = ["signoff/lubeck_ibc.limits.toml", "signoff/lubeck_ibc_power_$variant.toml", "signoff/lubeck_ibc_$variant.toml"]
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

# The chip's grid above the feed points takes 2% of the 3% static drop, which
# leaves the block 1%. The locked limits already set ir_drop_pct, so the share
# is held as a goal.
[[goal]]
figure = "ir_drop_pct"
max = 1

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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from reg_clk flops to clk flops"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response of the register port is OKAY (interface, register port)"

[[allow]]
what = "constant_output"
names = ["s_axi_rdata[17]", "s_axi_rdata[18]", "s_axi_rdata[19]", "s_axi_rdata[20]", "s_axi_rdata[21]", "s_axi_rdata[26]", "s_axi_rdata[29]", "s_axi_rdata[30]", "s_axi_rdata[31]"]
reason = "no register has a field at these bits and the ID value has zeros there, so they always read as zero"

[[allow]]
what = "unread_input"
names = ["cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]", "cmd_data[44]", "cmd_data[45]"]
reason = "reserved bits of both command words, which must be 0 and are ignored (interface, command port)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the two low address bits are ignored, so each register takes every byte address of its word (interface, register port)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register field lies at these bits, so writes to them are dropped; the top byte holds none, so its strobe is not read"

# The kit's extra rules take over an hour on this die, and a release of a
# block of over 10,000 cells leaves them out as well.
[decks]
extra_rules = false
