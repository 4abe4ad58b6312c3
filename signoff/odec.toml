# ============================================================================
# odec.toml
# Sign-off configuration of the ODEC block
# ============================================================================

include = "signoff/odec.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/1_2_yosys.v"
odb   = "build/odec/pnr/final.odb"
gds   = "build/odec/pnr/final.gds"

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
# Faults
# ============================================================================

# Each puts one failing case of the second plan review, or one mended
# decoder defect, back into a copy of the RTL, so that the bench is seen to
# catch it.

[[fault]]
patch = "tests/faults/descramble_restart_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/unused_layer_beats_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/traceback_newest_best_state.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pending_set_overwritten.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/descramble_sync_on_frame_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/rs_locator_below_length.patch"
fails = "bench"
