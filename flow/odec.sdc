# ============================================================================
# odec.sdc
# ODEC constraints for the func, shift and flow modes
# ============================================================================

# Sign-off reads this file once per mode (func, shift). The flow reads it
# with no mode set and times the functional clocks with test_mode and
# scan_en left free, so that scan shift paths get hold repair too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} else {
  set sdc_mode flow
}
if {$sdc_mode ni {func shift flow}} {
  error "odec.sdc: unknown mode $sdc_mode"
}

# ============================================================================
# Clocks
# ============================================================================

if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set axi_divide  1
} else {
  set core_period 8.203
  set axi_divide  2
}

create_clock -name clk -period $core_period [get_ports clk]

# axi_clk is made outside the block from clk, rising edges aligned, so it
# is a generated clock of the clk port. The tester drives both ports with
# the same 25 MHz clock during scan shift.
create_generated_clock -name axi_clk -source [get_ports clk] \
  -divide_by $axi_divide [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ============================================================================
# Test mode
# ============================================================================

if {$sdc_mode eq "func"} {
  # Functional use holds both test inputs low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

if {$sdc_mode eq "shift"} {
  # Test mode opens the root clock gates and bypasses the reset
  # synchronizers; the leaf gates follow scan_en, left free here
  set_case_analysis 1 [get_ports test_mode]
}

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge  [at_mean_arrival axi_clk]

set soft_in   [get_ports {sb_valid sb_soft0[*] sb_soft1[*] sb_layer[*] sb_frame}]
set soft_out  [get_ports sb_ready]
set tmcc_in   [get_ports {tmcc_strobe tmcc_data[*]}]
set ts_in     [get_ports ts_ready]
set ts_out    [get_ports {ts_valid ts_data[*] ts_start ts_error ts_layer[*]}]
set axi_in    [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_wvalid s_axi_wdata[*]
                          s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*]
                          s_axi_rready}]
set axi_out   [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
                          s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*] irq}]
set scan_core_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_axi_in   [get_ports {scan_in[7]}]
set scan_axi_out  [get_ports {scan_out[7]}]
set scan_control  [get_ports {test_mode scan_en}]

# Scan ports carry no function at the core clock, but the chains make
# their paths real, so they keep about a quarter of the period there as
# they do in shift.
if {$sdc_mode eq "shift"} {
  set soft_budget 10.0
  set tmcc_budget 10.0
  set ts_budget   10.0
  set axi_budget  10.0
  set test_budget 10.0
} else {
  set soft_budget 3.3
  set tmcc_budget 3.3
  set ts_budget   4.1
  set axi_budget  7.4
  set test_budget 2.0
}

# Soft bits and TMCC, clk
set_input_delay  {*}$core_edge -max $soft_budget $soft_in
set_input_delay  {*}$core_edge -min 0.0          $soft_in
set_output_delay {*}$core_edge -max $soft_budget $soft_out
set_output_delay {*}$core_edge -min 0.0          $soft_out
set_input_delay  {*}$core_edge -max $tmcc_budget $tmcc_in
set_input_delay  {*}$core_edge -min 0.0          $tmcc_in

# TS output, clk
set_input_delay  {*}$core_edge -max $ts_budget $ts_in
set_input_delay  {*}$core_edge -min 0.0        $ts_in
set_output_delay {*}$core_edge -max $ts_budget $ts_out
set_output_delay {*}$core_edge -min 0.0        $ts_out

# AXI4-Lite and interrupt, axi_clk
set_input_delay  {*}$axi_edge -max $axi_budget $axi_in
set_input_delay  {*}$axi_edge -min 0.0         $axi_in
set_output_delay {*}$axi_edge -max $axi_budget $axi_out
set_output_delay {*}$axi_edge -min 0.0         $axi_out

# Scan chains, seven on clk and chain 7 on axi_clk
set_input_delay  {*}$core_edge -max $test_budget $scan_core_in
set_input_delay  {*}$core_edge -min 0.0          $scan_core_in
set_output_delay {*}$core_edge -max $test_budget $scan_core_out
set_output_delay {*}$core_edge -min 0.0          $scan_core_out
set_input_delay  {*}$axi_edge  -max $test_budget $scan_axi_in
set_input_delay  {*}$axi_edge  -min 0.0          $scan_axi_in
set_output_delay {*}$axi_edge  -max $test_budget $scan_axi_out
set_output_delay {*}$axi_edge  -min 0.0          $scan_axi_out

# Test controls, where they are not held
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core_edge -max $test_budget [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0.0          [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_edge -max $test_budget $scan_control
  set_input_delay {*}$core_edge -min 0.0          $scan_control
}

# ============================================================================
# Asynchronous resets
# ============================================================================

set reset_ports [get_ports {rst_n axi_rst_n}]

# rst_n and axi_rst_n are asynchronous to both clocks. Each feeds its
# synchronizer's first stage, and in test mode the flops' reset pins, so it
# is bounded by one core period with clock latency left out.
set_max_delay 8.203 -ignore_clock_latency -from $reset_ports

# No hold or removal check, because the reset inputs have no clock.
set_false_path -hold -from $reset_ports
