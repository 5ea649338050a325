include = "signoff/redshank_ohp.limits.toml"
design = "designs/redshank_ohp.json"
patience = 3

[files]
synth = "build/redshank_ohp/1_synth.v"
def = "build/redshank_ohp/final.def"
gds = "build/redshank_ohp/final.gds"

# Port budgets beyond the specification's

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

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
sdc = ["constraints/redshank_ohp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redshank_ohp.shift.sdc"]

# Port partition, hardened once and placed eight times

[[macro]]
name = "ohp_port"
lef = "build/ohp_port/ohp_port.lef"
gds = "build/ohp_port/final.gds"
lib = { slow = "build/ohp_port/ohp_port_ss.lib", typical = "build/ohp_port/ohp_port_tt.lib", fast = "build/ohp_port/ohp_port_ff.lib" }

# Memories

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
ports = ["scan_in_*", "scan_out_*"]
stage = "layout"
reason = "scan flops are swapped in and stitched during layout, and the RTL ties the scan outputs low"

# Crossings
# The backward table crosses from rx to tx inside its two-clock macro, where
# this check does not look: the testbench's torn-word model covers it.

[[crossing]]
scheme = "synchroniser"
from = ["u_port*.rga_rx_ack", "u_port*.rga_tx_ack", "u_port*.rga_rx_ready", "u_port*.rga_tx_ready", "u_port*.pme_req", "u_port*.pme_backlog"]
reason = "acknowledge and request toggles and ready levels from the partitions, each through a two-stage synchroniser in reg_xing or the PM slice"

[[crossing]]
scheme = "qualified"
from = ["u_port*.rga_rx_rdata", "u_port*.rga_tx_rdata", "u_port*.pme_rec"]
reason = "read data and event records held in the partition, taken only once the synchronised toggle shows them"

[[crossing]]
scheme = "other"
from = ["u_reg_xing*.rga_rx_req", "u_reg_xing*.rga_tx_req", "u_reg_xing*.held_wr", "u_reg_xing*.held_addr", "u_reg_xing*.held_wdata", "u_pm_slice*.pme_ack", "u_reg_rst_sync.u_sync.stage2"]
to = ["u_port*"]
reason = "toggles, held words and the reg_clk ready level into the partitions, whose synchronisers and qualified registers pass the crossings check of ohp_port"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "raw reset pin of reg_clk, through its reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rx_rst_n_*", "tx_rst_n_*"]
modes = ["func"]
reason = "raw port resets, which run straight to the partitions' own reset synchronisers and pass the crossings check of ohp_port"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "mode pins, held by case analysis in each mode"
