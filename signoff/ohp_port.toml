include = "signoff/ohp_port.limits.toml"
design = "designs/ohp_port.json"

[files]
synth = "build/ohp_port/1_synth.v"
def = "build/ohp_port/final.def"
gds = "build/ohp_port/final.gds"


# A register write to the source context takes its configuration fields alone
# from the held write data, and the BIP state in bits 57:28 from the newest
# in-flight copy of the channel's context (interface specification, register
# writes to the source context).
[[allow]]
what = "unread_input"
names = ["rga_tx_wdata[28]", "rga_tx_wdata[29]", "rga_tx_wdata[30]", "rga_tx_wdata[31]", "rga_tx_wdata[32]", "rga_tx_wdata[33]", "rga_tx_wdata[34]", "rga_tx_wdata[35]", "rga_tx_wdata[36]", "rga_tx_wdata[37]", "rga_tx_wdata[38]", "rga_tx_wdata[39]", "rga_tx_wdata[40]", "rga_tx_wdata[41]", "rga_tx_wdata[42]", "rga_tx_wdata[43]", "rga_tx_wdata[44]", "rga_tx_wdata[45]", "rga_tx_wdata[46]", "rga_tx_wdata[47]", "rga_tx_wdata[48]", "rga_tx_wdata[49]", "rga_tx_wdata[50]", "rga_tx_wdata[51]", "rga_tx_wdata[52]", "rga_tx_wdata[53]", "rga_tx_wdata[54]", "rga_tx_wdata[55]", "rga_tx_wdata[56]", "rga_tx_wdata[57]"]
reason = "bits 57:28 of a source-context write are state fields, which the write takes from the newest in-flight copy, not from the register port"

# Port budgets of this level, derived from the top's in its functional SDC

[[timing.port]]
name = "skc_*"
modes = ["func"]
input_ns = [0.150, 0.600]
output_ns = [-0.080, 0.600]

[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.150, 0.600]
output_ns = [-0.080, 0.600]

[[timing.port]]
name = "bwt_*"
modes = ["func"]
input_ns = [0.150, 0.600]
output_ns = [-0.080, 0.600]

[[timing.port]]
name = "igi*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "ego*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "egi*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "igo*"
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "skc_*"
modes = ["shift"]
input_ns = [0.150, 5.0]
output_ns = [-0.080, 5.0]

[[timing.port]]
name = "src_*"
modes = ["shift"]
input_ns = [0.150, 5.0]
output_ns = [-0.080, 5.0]

[[timing.port]]
name = "bwt_*"
modes = ["shift"]
input_ns = [0.150, 5.0]
output_ns = [-0.080, 5.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Modes

[[mode]]
name = "func"
sdc = ["constraints/ohp_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ohp_port.shift.sdc"]

# Memories at the top, which the testbench instantiates around this level

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.v"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL ties the scan outputs low"

# Crossings

[[crossing]]
scheme = "synchroniser"
from = ["rga_rx_req", "rga_tx_req", "rga_reg_ready", "pme_ack"]
reason = "request and acknowledge toggles and the ready level from reg_clk at the top, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["rga_rx_wr", "rga_rx_addr", "rga_rx_wdata", "rga_tx_wr", "rga_tx_addr", "rga_tx_wdata"]
reason = "register address and data, held at the top until the synchronised request toggle is seen"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "raw reset pins, each through its domain's reset synchroniser"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pins, held by case analysis in each mode"
