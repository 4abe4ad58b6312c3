# ============================================================================
# views.tcl
# Hand-off abstract, parasitics, timing models and constraints
# ============================================================================

source [file dirname [info script]]/common.tcl

set step      $::env(VIEWS_STEP)
set final_odb $::env(VIEWS_ODB)

# ============================================================================
# Abstract
# ============================================================================

if {$step eq "lef"} {
  read_db $final_odb
  write_abstract_lef -bloat_occupied_layers $results_dir/odec.lef

  # Supply pins
  set stream [open $results_dir/odec.lef]
  set abstract [read $stream]
  close $stream
  foreach {net use} {VDD POWER VSS GROUND} {
    set start [string first "PIN $net\n" $abstract]
    set end   [string first "END $net\n" $abstract $start]
    set body  [string range $abstract $start $end]
    if {$start < 0 || $end < 0 || ![string match "*USE $use ;*" $body]
        || ![regexp {LAYER TopMetal2 ;\s+RECT} $body]} {
      error "odec.lef: no $use pin $net with shapes on TopMetal2"
    }
  }
  exit
}

# ============================================================================
# Parasitics
# ============================================================================

if {$step eq "spef"} {
  set corner $::env(VIEWS_CORNER)
  read_db $final_odb

  # The flow's set_layer_rc leaves its own via estimates in the database
  # and the rules hold no via resistance, so every cut layer takes the
  # value of the kit's technology LEF.
  set tech [ord::get_db_tech]
  set stream [open $cell_lef/sg13g2_tech.lef]
  set layer ""
  foreach line [split [read $stream] "\n"] {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {[regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set cut [$tech findLayer $layer]
      if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        $cut setResistance $ohms
      }
    }
  }
  close $stream

  # Sign-off times the slow corner with maximum RC and the fast corner
  # with minimum RC. The IHP rules are nominal only, so the kit's spread of
  # 12% either side is applied to every capacitance, as sign-off does.
  array set capacitance_scale {
    slow  1.12
    typ   1.00
    fast  0.88
  }

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  adjust_rc -cc_factor $capacitance_scale($corner) -gndc_factor $capacitance_scale($corner)
  write_spef $results_dir/odec_$corner.spef
  exit
}

# ============================================================================
# Timing models
# ============================================================================

# Each corner has a session of its own, because with several loaded every
# model gets the slow corner's clock-to-output times. write_timing_model
# also adds the delay of each input's driving cell to every arc, and the
# parent counts its own driver again, so set_driving_cell is dropped here.
if {$step eq "lib"} {
  set corner $::env(VIEWS_CORNER)
  read_kit_libs $corner
  read_db $final_odb
  read_spef $results_dir/odec_$corner.spef

  rename ::sta::set_drive_cell_cmd {}
  proc ::sta::set_drive_cell_cmd {args} {}

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  write_timing_model -library_name odec_$corner -cell_name odec $results_dir/odec_$corner.lib
  exit
}

# ============================================================================
# Constraints
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival
# at every corner, so all three corners are loaded to choose it.
if {$step eq "sdc"} {
  set mode $::env(SIGNOFF_MODE)
  set corners {slow typ fast}
  read_kit_libs $corners
  read_db $final_odb
  foreach corner $corners {
    read_spef -corner $corner $results_dir/odec_$corner.spef
  }

  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]

  write_sdc -no_timestamp $results_dir/odec_$mode.sdc
  exit
}

error "views.tcl: unknown step $step"
