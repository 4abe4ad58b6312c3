# ============================================================================
# odec_eco1.toml
# Sign-off configuration of ECO 1 on the routed base
# ============================================================================

include = "signoff/odec.limits.toml"

# The patched tree's design.json, with its paths taken from the project root
design  = "build/eco1/design.json"

# The routed base that the ECO starts from (-D base_pnr=FOLDER for another)
[vars]
base_pnr = "build/odec/pnr"

[files]
synth = "build/eco1/synth/1_2_yosys.v"
odb   = "build/eco1/pnr/final.odb"
gds   = "build/eco1/pnr/final.gds"

# ============================================================================
# Frozen base
# ============================================================================

[frozen]
start  = "$base_pnr/final.odb"
keep   = ["ports", "clock_tree", "pins", "pin_order", "outline"]
except = ["u_trellis.u_issue.priority_pick[0]_reg", "u_trellis.u_issue.priority_pick[1]_reg"]
reason = "the two priority pick registers are the only new flops, and join a free clk leaf in the late-change region by the context issue logic, so the tree gains two sinks"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/odec.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/odec.sdc"]

# ============================================================================
# Scan
# ============================================================================

# The chains give the scan ports real paths at the core clock too
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added after placement, and the leaf clock gates take scan_en as their test enable from synthesis"

# ============================================================================
# Structure
# ============================================================================

[[allow]]
what   = "unread_input"
names  = [
  "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[8]",
  "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
  "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]",
  "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]",
  "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
  "s_axi_wstrb[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
]
reason = "every writable register field lies in bits 2:0, so the upper write data and strobes are not read"

[[allow]]
what   = "unread_input"
names  = ["sb_soft0[0]", "sb_soft1[0]"]
reason = "branch metrics drop the least significant bit of each soft value"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose low bit is 0"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each sampled by a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from   = ["rst_n", "axi_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset inputs bypass the synchronizers and drive the reset pins directly, held steady by the tester during shift and capture"

# ============================================================================
# Goals
# ============================================================================

# ECO bounds on the routed base
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_moved"
max    = 300
