# ============================================================================
# synth.tcl
# Flat Yosys synthesis with leaf clock gates
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ============================================================================
# Coarse synthesis
# ============================================================================

set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# The block is built flat. A census run keeps each instance of the top as
# its own module, only to count cells by unit.
if {[env_var_exists_and_non_empty SYNTH_KEEP_UNITS]} {
  synth -run :fine {*}$extra_map
  setattr -mod -set keep_hierarchy 1 {*}[tee -q -s result.string select -list-mod $::env(DESIGN_NAME)/* %M]
  synth -flatten -run coarse:fine {*}$extra_map
} else {
  synth -flatten -run :fine {*}$extra_map
}

# Memories in the RTL must be the kit's macros, never inferred arrays.
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

synth -top $::env(DESIGN_NAME) -run fine: {*}$extra_map
chformal -remove
delete t:\$print

# ============================================================================
# Register names
# ============================================================================

# Each flop is named after the register bit it holds, which keeps the
# equivalence proofs register to register.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

techmap -map $::env(LATCH_MAP_FILE)

# ============================================================================
# Leaf clock gates
# ============================================================================

# Registers that share an enable get one gate. The pass ties its test
# enable low, and the gates it made (named after the pass) are then joined
# to scan_en, so every leaf is open during scan shift.
clockgate -pos $::env(LEAF_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(LEAF_GATE_MIN_FLOPS)
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list c:*clockgate*] {
  yosys connect -port [lindex [split $gate /] end] SCE scan_en
}
yosys cd ..

# ============================================================================
# Mapping
# ============================================================================

dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

# ABC buffers its own fan-out, about one buffer a logic cell on this kit.
# They are taken out here and placement repair buffers the real wires.
if {$::env(SYNTH_REMOVE_ABC_BUFFERS)} {
  techmap -map $::env(ODEC_ROOT)/flow/unbuffer.v t:sg13g2_buf_*
}

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ============================================================================
# Reports and netlist
# ============================================================================

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

# Source locations name the checkout folder, which would make every later
# stage depend on where the project was cloned
setattr -unset src
setattr -mod -unset src
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
