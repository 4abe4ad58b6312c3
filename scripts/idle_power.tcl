# ============================================================================
# idle_power.tcl
# Power of one activity window at the typical corner
# ============================================================================

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Standard cells as synthesis and sign-off read them
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_db $::env(POWER_ODB)
read_liberty $platform_lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

set ::env(SIGNOFF_MODE) func
read_sdc $::env(POWER_SDC)

# ============================================================================
# Parasitics
# ============================================================================

# Without extracted parasitics the flow's own layer values give an estimate
# from the placement.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER PARASITICS extracted"
} else {
  set ::env(RESULTS_DIR) $::env(POWER_WORK)
  set ::env(REPORTS_DIR) $::env(POWER_WORK)
  source $::env(POWER_COMMON)
  set_kit_rc
  estimate_parasitics -placement
  puts "POWER PARASITICS estimated"
}

# ============================================================================
# Activity and power
# ============================================================================

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
puts "POWER ANNOTATION"
report_activity_annotation
puts "POWER REPORT"
report_power -digits 6
