# ============================================================================
# Makefile
# ODEC model, bench, flow, CI and sign-off
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := synth

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

NUM_CORES ?= 2
SIGNOFF   ?= signoff
CONFIG    := signoff/odec.toml

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/1_2_yosys.v
SYNTH_ODB     := $(SYNTH_DIR)/1_synth.odb

LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

DESIGN_JSON ?= design.json
RTL_FILES    = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

# $(1): folder of the run's results, logs and reports
# The flow's synthesis rule names the netlist and the SDC as two targets of
# one recipe, so under make -j it runs twice at once into one folder; -j1
# keeps it to one run.
orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
  WORK_HOME=$(CURDIR)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(1) \
  LOG_DIR=$(CURDIR)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  YOSYS_EXE=$(shell command -v yosys) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta)

.PHONY: synth synth-units
synth: $(SYNTH_ODB)

$(SYNTH_NETLIST) $(SYNTH_ODB) &: $(DESIGN_JSON) $(RTL_FILES) flow/config.mk flow/synth.tcl flow/odec.sdc
	rm -rf $(SYNTH_DIR)
	$(call orfs,$(SYNTH_DIR)) synth
	python3 flow/cell_count.py $(SYNTH_NETLIST) --liberty $(LIBERTY) | tee $(SYNTH_DIR)/cell_count.txt

# Cell counts by unit come from a run that keeps the units' hierarchy,
# because the flat netlist loses it in mapping.
UNITS_DIR := build/synth_units

synth-units:
	rm -rf $(UNITS_DIR)
	$(call orfs,$(UNITS_DIR)) SYNTH_KEEP_UNITS=1 $(CURDIR)/$(UNITS_DIR)/1_2_yosys.v
	python3 flow/cell_count.py $(UNITS_DIR)/1_2_yosys.v --liberty $(LIBERTY) | tee $(UNITS_DIR)/cell_count.txt

# ============================================================================
# Floorplan, power grid, scan and placement
# ============================================================================

NETLIST    := $(SYNTH_NETLIST)
SDC_FILE   := flow/odec.sdc
PNR_DIR    := build/odec/pnr
PLACED_ODB := $(PNR_DIR)/6_placed.odb

include flow/stages.mk
include flow/views.mk
include flow/checks.mk
include flow/eco.mk

$(PNR_DIR)/1_floorplan.stamp: $(SYNTH_NETLIST)

# ============================================================================
# Model and bench
# ============================================================================

.PHONY: model bench
model:
	python3 model/run_model.py

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# ============================================================================
# CI and sign-off
# ============================================================================

.PHONY: ci early signoff
ci: bench xcheck
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan

early:
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB)

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

# The base's sign-off and own checks start once its views are built, while
# the late changes are patched into its routed database; each revision's
# sign-off and checks start once its own views are built. A sign-off run
# takes SIGNOFF_CORES cores, and the drc check's longest deck (about an hour
# on one core) sets the pace, so the three runs go side by side. Every job
# runs to its end (-k), and make fails if any of them failed.
SIGNOFF_JOBS  ?= 6
SIGNOFF_CORES ?= 5

.PHONY: signoff-odec agreement-odec
signoff-odec: final $(VIEWS)
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The post-route stage's slack against the base's sign-off
agreement-odec: signoff-odec
	$(MAKE) --no-print-directory slack-agreement

signoff:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) signoff-odec agreement-odec checks eco-signoff
