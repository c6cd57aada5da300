# MWF weight engine, metal-only ECO trial: sign-off configuration
# The trial's layout has the register file's request arming taken out, and
# the ECO flow restores it in spare cells. Its result must equal the RTL and
# keep every cell and base layer of the trial's layout (make eco-trial).

name = "mwf_engine_trial"
include = "signoff/mwf_engine.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mwf_engine.v"
def = "build/trial/eco/final.def"
gds = "build/trial/eco/final.gds"

# The trial's own layout, which the change may alter in metal and vias only
[frozen]
start = "build/trial/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_3_flop"]
reason = "the change takes the spare flop of group 3 as the request arming register, which moves its clock pin from a leaf of the self-test's gated clock to a leaf of clk; its cell and place are unchanged"

[[mode]]
name = "func"
sdc = ["constraints/mwf_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mwf_engine.sdc"]

# scan ports keep their shift budget in func mode, where scan_en and scan_mode cut their paths
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains and their gated outputs are stitched by the layout flow after global placement"

# Clock-domain crossings of the register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_q", "u_reg_file.answer_q"]
reason = "request and acknowledge levels of the four-phase handshake, each through a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.command_we_q", "u_reg_port.command_addr_q", "u_reg_port.command_wdata_q"]
reason = "held from the transfer's start until the acknowledge returns; the core loads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.rdata_q"]
reason = "loaded by the core before it raises its answer and held until the request falls; the register side loads it after its synchronized answer rises"

# Resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.first_q", "u_core_reset.second_q"]
reason = "core reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_port_reset.first_q", "u_port_reset.second_q"]
reason = "register port reset pin, asserted asynchronously and released through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_reg_n"]
to = ["u_core_port_sync.first_q"]
reason = "the register port's reset reaches the core side of the handshake as a level through a two-flop synchronizer, which clears it at a clock edge"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_port_core_sync.first_q"]
reason = "the core reset reaches the register side of the handshake as a level through a two-flop synchronizer, which clears it at a clock edge"

# Allowed structure
[[allow]]
what = "constant_output"
names = ["wgt_rdata[48]", "wgt_rdata[49]", "wgt_rdata[50]", "wgt_rdata[51]", "wgt_rdata[52]", "wgt_rdata[53]", "wgt_rdata[54]", "wgt_rdata[55]", "wgt_rdata[56]", "wgt_rdata[57]", "wgt_rdata[58]", "wgt_rdata[59]", "wgt_rdata[60]", "wgt_rdata[61]", "wgt_rdata[62]", "wgt_rdata[63]"]
reason = "the upper 16 bits of a weight word are zero by the interface; a weight component is 24 bits"

[[allow]]
what = "unread_input"
names = ["reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 23"

# A metal-only change adds, removes and moves nothing
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
