# ============================================================================
# eco.mk
# Functional ECO revisions on the routed base
# ============================================================================

# Each revision is a patch in eco/ that is applied to a copy of the tree,
# synthesised with the base's script and patched into the base's routed
# database. A revision whose patch is absent is left out.
ECO_REVISIONS  ?= $(patsubst eco/%.patch,%,$(wildcard eco/eco*.patch))
ECO_BASE_PNR   ?= $(PNR_DIR)
ECO_BASE_SYNTH ?= $(SYNTH_NETLIST)
ECO_MAX_ADDED  := 150
ECO_MAX_MOVED  := 300
ECO_THREADS    ?= 8
ECO_BUILD      ?= build

# A revision's patch is eco/REV.patch, else tests/cases/REV.patch (the
# flow's own small test patch, eco_toy)
eco_patch = $(firstword $(wildcard eco/$(1).patch) tests/cases/$(1).patch)

ECO_TREE_DIRS  := rtl tb tests flow scripts model design.json
ECO_TREE_FILES  = $(wildcard rtl/*.sv tb/*.sv tests/cases/* flow/config.mk flow/synth.tcl flow/odec.sdc \
  flow/unbuffer.v) design.json
ECO_ENGINE     := scripts/eco_patch.py scripts/eco_netlist.py

ECO_CELL_LIB   := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_LEFS       := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach m,$(STREAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)

.PHONY: eco eco-views eco-checks eco-signoff $(ECO_REVISIONS) \
  $(foreach rev,$(ECO_REVISIONS),views-$(rev) checks-$(rev) signoff-$(rev) \
    scan-shift-$(rev) idle-power-$(rev) clock-check-$(rev) xcheck-$(rev) check-layout-$(rev) \
    check-footprint-$(rev) agreement-$(rev))

eco: $(ECO_REVISIONS)
eco-views: $(addprefix views-,$(ECO_REVISIONS))
eco-checks: $(addprefix checks-,$(ECO_REVISIONS))
views: eco-views

# Sign-off and own checks of every revision; under make -k each runs to its
# end whatever the others give
eco-signoff: $(foreach rev,$(ECO_REVISIONS),signoff-$(rev) agreement-$(rev) checks-$(rev))

# $(1): results folder, $(2): patched tree
# The flow's synthesis rule names the netlist and the SDC as two targets of
# one recipe, so under make -j it runs twice at once into one folder; -j1
# keeps it to one run.
eco_orfs = $(MAKE) --no-print-directory -j1 -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(2)/flow/config.mk \
  DESIGN_JSON=$(CURDIR)/$(2)/design.json \
  WORK_HOME=$(CURDIR)/$(1) \
  RESULTS_DIR=$(CURDIR)/$(1) \
  LOG_DIR=$(CURDIR)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(1)/reports \
  OBJECTS_DIR=$(CURDIR)/$(1)/objects \
  NUM_CORES=$(NUM_CORES) \
  YOSYS_EXE=$(shell command -v yosys) \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta)

# ============================================================================
# Revision rules
# ============================================================================

# $(1): revision
define eco_revision

# Patched tree
$(ECO_BUILD)/$(1)/tree.stamp: FORCE
	$$(call stage_stamp,$(call eco_patch,$(1)) $$(ECO_TREE_FILES),tree $(1))

$(ECO_BUILD)/$(1)/tree/design.json: $(ECO_BUILD)/$(1)/tree.stamp
	rm -rf $(ECO_BUILD)/$(1)/tree
	mkdir -p $(ECO_BUILD)/$(1)/tree
	tar -cf - $$(ECO_TREE_DIRS) | tar -C $(ECO_BUILD)/$(1)/tree -xf -
	patch -p1 -s --no-backup-if-mismatch -d $(ECO_BUILD)/$(1)/tree < $(call eco_patch,$(1))
	touch $$@

# Sign-off reads the tree's description with paths from the project root
$(ECO_BUILD)/$(1)/design.json: $(ECO_BUILD)/$(1)/tree/design.json scripts/eco_design.py
	$$(PYTHON) scripts/eco_design.py $$< --root $(ECO_BUILD)/$(1)/tree --out $$@

# Synthesis of the patched RTL with the tree's copy of the base's script and
# settings. A patch may add a setting there (eco2 keeps its new flop off a
# leaf clock gate) and leaves the base's own settings as they are.
$(ECO_BUILD)/$(1)/synth/1_2_yosys.v: $(ECO_BUILD)/$(1)/tree/design.json
	rm -rf $(ECO_BUILD)/$(1)/synth
	$$(call eco_orfs,$(ECO_BUILD)/$(1)/synth,$(ECO_BUILD)/$(1)/tree) synth
	$$(PYTHON) flow/cell_count.py $$@ --liberty $$(LIBERTY) > $(ECO_BUILD)/$(1)/synth/cell_count.txt

# Functional patch of the routed base
$(ECO_BUILD)/$(1)/pnr/edit.stamp: $(ECO_BUILD)/$(1)/synth/1_2_yosys.v $$(ECO_BASE_PNR)/final.odb FORCE
	$$(call stage_stamp,$$(ECO_ENGINE) $$(ECO_BASE_SYNTH) $(ECO_BUILD)/$(1)/synth/1_2_yosys.v \
	  $$(ECO_BASE_PNR)/final.def $$(ECO_BASE_PNR)/reports/scan_chains.json \
	  $$(ECO_BASE_PNR)/reports/regions.json,edit $(1) $$(ECO_MAX_ADDED))

$(ECO_BUILD)/$(1)/pnr/edit.tcl: $(ECO_BUILD)/$(1)/pnr/edit.stamp
	@mkdir -p $(ECO_BUILD)/$(1)/pnr/reports $(ECO_BUILD)/$(1)/pnr/logs
	$$(PYTHON) scripts/eco_patch.py --selftest --tag $(1) --max-cells $$(ECO_MAX_ADDED) \
	  --base-synth $$(ECO_BASE_SYNTH) --patched-synth $(ECO_BUILD)/$(1)/synth/1_2_yosys.v \
	  --def $$(ECO_BASE_PNR)/final.def --chains $$(ECO_BASE_PNR)/reports/scan_chains.json \
	  --regions $$(ECO_BASE_PNR)/reports/regions.json \
	  --liberty $$(ECO_CELL_LIB) --lef $$(ECO_LEFS) \
	  --tcl $$@.new --chains-out $(ECO_BUILD)/$(1)/pnr/reports/scan_chains.json \
	  --report $(ECO_BUILD)/$(1)/pnr/reports/patch.json --work $(ECO_BUILD)/$(1)/pnr/patch \
	  | tee $(ECO_BUILD)/$(1)/pnr/logs/patch.log
	mv $$@.new $$@

# Edit, placement, routing and repair
$(ECO_BUILD)/$(1)/pnr/final.stamp: $(ECO_BUILD)/$(1)/pnr/edit.tcl FORCE
	$$(call stage_stamp,$$(STAGE_DIR)/eco.tcl $$(STAGE_COMMON) $$(STAGE_ROUTED) $(ECO_BUILD)/$(1)/pnr/edit.tcl \
	  $$(ECO_BASE_PNR)/final.odb $$(SDC_FILE),eco $(1) $$(ECO_MAX_ADDED) $$(ECO_MAX_MOVED))

$(ECO_BUILD)/$(1)/pnr/final.odb: $(ECO_BUILD)/$(1)/pnr/final.stamp
	@mkdir -p $(ECO_BUILD)/$(1)/pnr/reports $(ECO_BUILD)/$(1)/pnr/logs
	env RESULTS_DIR=$(ECO_BUILD)/$(1)/pnr REPORTS_DIR=$(ECO_BUILD)/$(1)/pnr/reports SDC_FILE=$$(SDC_FILE) \
	  ECO_BASE_ODB=$$(ECO_BASE_PNR)/final.odb ECO_EDIT=$(ECO_BUILD)/$(1)/pnr/edit.tcl \
	  ECO_MAX_ADDED=$$(ECO_MAX_ADDED) ECO_MAX_MOVED=$$(ECO_MAX_MOVED) \
	  /usr/bin/time -f 'eco $(1): %e s elapsed, %M kB peak' -o $(ECO_BUILD)/$(1)/pnr/logs/eco.time \
	  $$(OPENROAD) -threads $$(ECO_THREADS) -no_init -exit $$(STAGE_DIR)/eco.tcl \
	  > $(ECO_BUILD)/$(1)/pnr/logs/eco.log 2>&1 \
	  || { rm -f $$@; tail -20 $(ECO_BUILD)/$(1)/pnr/logs/eco.log; exit 1; }
	@cat $(ECO_BUILD)/$(1)/pnr/logs/eco.time

$(ECO_BUILD)/$(1)/pnr/final.gds: $(ECO_BUILD)/$(1)/pnr/final.odb
	/usr/bin/time -f 'stream $(1): %e s elapsed, %M kB peak' -o $(ECO_BUILD)/$(1)/pnr/logs/stream.time \
	  $$(KLAYOUT) -zz -r $$(STAGE_DIR)/stream.py \
	  -rd def_file=$(ECO_BUILD)/$(1)/pnr/final.def -rd gds_file=$$@ -rd top=odec \
	  -rd tech_file=$$(KIT_PLATFORM)/sg13g2.lyt -rd map_file=$$(KIT_PLATFORM)/sg13g2.map \
	  -rd lef_files="$$(STREAM_LEFS)" -rd cell_gds="$$(STREAM_GDS)" > $(ECO_BUILD)/$(1)/pnr/logs/stream.log 2>&1 \
	  || { rm -f $$@; tail -20 $(ECO_BUILD)/$(1)/pnr/logs/stream.log; exit 1; }
	@cat $(ECO_BUILD)/$(1)/pnr/logs/stream.time

$(1): $(ECO_BUILD)/$(1)/pnr/final.gds $(ECO_BUILD)/$(1)/design.json

# Hand-off views by views.mk in a make of their own for the revision. The
# routed database is passed as old, so that the base's stage rules behind
# it stay out, and the views are cleared whenever it changes.
$(ECO_BUILD)/$(1)/views.stamp: $(ECO_BUILD)/$(1)/pnr/final.odb $(ECO_BUILD)/$(1)/pnr/final.gds
	rm -rf $(ECO_BUILD)/$(1)/views
	$$(MAKE) --no-print-directory views ECO_REVISIONS= PNR_DIR=$(ECO_BUILD)/$(1)/pnr \
	  VIEWS_DIR=$(ECO_BUILD)/$(1)/views \
	  -o $(ECO_BUILD)/$(1)/pnr/final.odb -o $(ECO_BUILD)/$(1)/pnr/final.gds
	touch $$@

views-$(1): $(ECO_BUILD)/$(1)/views.stamp

# Own checks
scan-shift-$(1): $(ECO_BUILD)/$(1)/pnr/final.odb
	$$(PYTHON) scripts/scan_shift.py --selftest --odb $(ECO_BUILD)/$(1)/pnr/final.odb \
	  --chains $(ECO_BUILD)/$(1)/pnr/reports/scan_chains.json \
	  --work $(ECO_BUILD)/$(1)/checks/scan_shift --report $(ECO_BUILD)/$(1)/checks/scan_shift.txt

idle-power-$(1): $(ECO_BUILD)/$(1)/views.stamp $(ECO_BUILD)/$(1)/design.json
	$$(PYTHON) scripts/idle_power.py --selftest --odb $(ECO_BUILD)/$(1)/pnr/final.odb \
	  --spef $(ECO_BUILD)/$(1)/views/odec_typ.spef --design $(ECO_BUILD)/$(1)/design.json \
	  --work $(ECO_BUILD)/$(1)/checks/idle_power --report $(ECO_BUILD)/$(1)/checks/idle_power.txt

clock-check-$(1): $(ECO_BUILD)/$(1)/views.stamp
	$$(PYTHON) scripts/clock_check.py --selftest --odb $(ECO_BUILD)/$(1)/pnr/final.odb \
	  --spef '$(ECO_BUILD)/$(1)/views/odec_{corner}.spef' \
	  --work $(ECO_BUILD)/$(1)/checks/clock_check --report $(ECO_BUILD)/$(1)/checks/clock_check.txt

# The four-state bench reads the patched RTL from inside the tree
xcheck-$(1): $(ECO_BUILD)/$(1)/tree/design.json
	cd $(ECO_BUILD)/$(1)/tree && $$(PYTHON) scripts/xcheck.py --selftest --design design.json \
	  --work $(CURDIR)/$(ECO_BUILD)/$(1)/checks/xcheck --report $(CURDIR)/$(ECO_BUILD)/$(1)/checks/xcheck.txt

check-layout-$(1): check-floorplan-selftest $(ECO_BUILD)/$(1)/pnr/final.odb
	$$(PYTHON) scripts/check_floorplan.py --layout --def $(ECO_BUILD)/$(1)/pnr/final.def

check-footprint-$(1): check-footprint-selftest $(ECO_BUILD)/$(1)/views.stamp
	$$(PYTHON) scripts/check_footprint.py $$(FOOTPRINT_REFERENCE) --lef $(ECO_BUILD)/$(1)/views/odec.lef \
	  --def $(ECO_BUILD)/$(1)/pnr/final.def

checks-$(1): xcheck-$(1) scan-shift-$(1) idle-power-$(1) clock-check-$(1) check-layout-$(1) check-footprint-$(1)

signoff-$(1): views-$(1)
	$$(SIGNOFF) run signoff/odec_$(1).toml -j $$(SIGNOFF_CORES) $$(SIGNOFF_ARGS)

# The ECO stage's slack against the revision's sign-off
agreement-$(1): signoff-$(1)
	$$(PYTHON) scripts/slack_agreement.py --flow $(ECO_BUILD)/$(1)/pnr/reports/eco.json \
	  --signoff build/signoff/odec_$(1)/report.json

endef

$(foreach rev,$(ECO_REVISIONS),$(eval $(call eco_revision,$(rev))))
