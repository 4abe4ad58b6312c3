# ============================================================================
# stages.mk
# Floorplan, scan, power grid, placement, clock tree and routing stages
# ============================================================================

# A stage runs again only when the content of its scripts, settings or
# input database has changed. Each stage keeps a stamp holding a hash of
# those inputs, and the stamp is rewritten only when the hash differs, so
# its date moves only then.

OPENROAD        ?= openroad
OPENROAD_THREADS ?= 4
PYTHON          ?= python3

STAGE_DIR       := flow/stages
PNR_DIR         ?= build/odec/pnr
PNR_REPORTS     := $(PNR_DIR)/reports
PNR_LOGS        := $(PNR_DIR)/logs
NETLIST         ?= build/odec/synth.v
SDC_FILE        ?= constraints/odec.sdc

STAGE_COMMON    := $(STAGE_DIR)/common.tcl
STAGE_ROUTED    := $(STAGE_DIR)/routed.tcl $(STAGE_DIR)/slack.tcl

# ============================================================================
# Stamps and runs
# ============================================================================

# $(1): files whose content counts, $(2): settings text
define stage_stamp
	@mkdir -p $(@D)
	@{ for file in $(1); do sha256sum $$file; done; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1): stage name, $(2): script, $(3): environment settings
define stage_run
	@mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	env RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_REPORTS) NETLIST=$(NETLIST) \
	  SDC_FILE=$(SDC_FILE) $(3) \
	  /usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -o $(PNR_LOGS)/$(1).time \
	  $(OPENROAD) -threads $(OPENROAD_THREADS) -no_init -exit $(2) > $(PNR_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/$(1).log; exit 1; }
	@cat $(PNR_LOGS)/$(1).time
endef

.PHONY: FORCE floorplan place cts grt route final layout-picture \
  check-floorplan check-floorplan-selftest check-layout

# ============================================================================
# Floorplan
# ============================================================================

$(PNR_DIR)/1_floorplan.stamp: FORCE
	$(call stage_stamp,$(STAGE_DIR)/floorplan.tcl $(STAGE_COMMON) $(NETLIST) $(SDC_FILE),floorplan)

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(call stage_run,1_floorplan,$(STAGE_DIR)/floorplan.tcl,)

# ============================================================================
# Scan replacement
# ============================================================================

$(PNR_DIR)/2_scan.stamp: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/scan.tcl $(STAGE_COMMON) $<,scan replace)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/2_scan.stamp
	$(call stage_run,2_scan,$(STAGE_DIR)/scan.tcl,SCAN_STEP=replace)

# ============================================================================
# Power grid
# ============================================================================

$(PNR_DIR)/3_pdn.stamp: $(PNR_DIR)/2_scan.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/pdn.tcl $(STAGE_COMMON) $<,pdn)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/3_pdn.stamp
	$(call stage_run,3_pdn,$(STAGE_DIR)/pdn.tcl,)

# ============================================================================
# Global placement
# ============================================================================

$(PNR_DIR)/4_global.stamp: $(PNR_DIR)/3_pdn.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/place.tcl $(STAGE_COMMON) $< $(SDC_FILE),place global)

$(PNR_DIR)/4_global.odb: $(PNR_DIR)/4_global.stamp
	$(call stage_run,4_global,$(STAGE_DIR)/place.tcl,PLACE_STEP=global)

# ============================================================================
# Scan stitching
# ============================================================================

$(PNR_DIR)/5_stitched.stamp: $(PNR_DIR)/4_global.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/scan.tcl $(STAGE_COMMON) $<,scan stitch)

$(PNR_DIR)/5_stitched.odb: $(PNR_DIR)/5_stitched.stamp
	$(call stage_run,5_stitched,$(STAGE_DIR)/scan.tcl,SCAN_STEP=stitch)

# ============================================================================
# Repair and detailed placement
# ============================================================================

$(PNR_DIR)/6_placed.stamp: $(PNR_DIR)/5_stitched.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/place.tcl $(STAGE_COMMON) $< $(SDC_FILE),place detail)

$(PNR_DIR)/6_placed.odb: $(PNR_DIR)/6_placed.stamp
	$(call stage_run,6_placed,$(STAGE_DIR)/place.tcl,PLACE_STEP=detail)

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/6_placed.odb

# ============================================================================
# Clock tree
# ============================================================================

$(PNR_DIR)/7_cts.stamp: $(PNR_DIR)/6_placed.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/cts.tcl $(STAGE_COMMON) $< $(SDC_FILE) $(PNR_REPORTS)/regions.json,cts)

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/7_cts.stamp
	$(call stage_run,7_cts,$(STAGE_DIR)/cts.tcl,)

# ============================================================================
# Global and detailed routing
# ============================================================================

$(PNR_DIR)/8_grt.stamp: $(PNR_DIR)/7_cts.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/grt.tcl $(STAGE_COMMON) $< $(SDC_FILE),grt)

$(PNR_DIR)/8_grt.odb: $(PNR_DIR)/8_grt.stamp
	$(call stage_run,8_grt,$(STAGE_DIR)/grt.tcl,)

$(PNR_DIR)/9_route.stamp: $(PNR_DIR)/8_grt.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/route.tcl $(STAGE_COMMON) $<,route)

$(PNR_DIR)/9_route.odb: $(PNR_DIR)/9_route.stamp
	$(call stage_run,9_route,$(STAGE_DIR)/route.tcl,)

# ============================================================================
# Post-route hold and antenna repair
# ============================================================================

$(PNR_DIR)/10_fix.stamp: $(PNR_DIR)/9_route.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/fix.tcl $(STAGE_COMMON) $(STAGE_ROUTED) $< $(SDC_FILE),fix)

$(PNR_DIR)/10_fix.odb: $(PNR_DIR)/10_fix.stamp
	$(call stage_run,10_fix,$(STAGE_DIR)/fix.tcl,)

# ============================================================================
# Final views and GDS
# ============================================================================

KLAYOUT       ?= klayout
KIT_REF       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
STREAM_LEFS   := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach m,$(STREAM_MACROS),$(KIT_REF)/sg13g2_sram/lef/$(m).lef)
STREAM_GDS    := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(foreach m,$(STREAM_MACROS),$(KIT_REF)/sg13g2_sram/gds/$(m).gds)

$(PNR_DIR)/final.stamp: $(PNR_DIR)/10_fix.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/finish.tcl $(STAGE_DIR)/stream.py $(STAGE_COMMON) $<,final)

$(PNR_DIR)/final.odb: $(PNR_DIR)/final.stamp
	$(call stage_run,final,$(STAGE_DIR)/finish.tcl,)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb
	/usr/bin/time -f 'stream: %e s elapsed, %M kB peak' -o $(PNR_LOGS)/stream.time \
	  $(KLAYOUT) -zz -r $(STAGE_DIR)/stream.py \
	  -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ -rd top=odec \
	  -rd tech_file=$(KIT_PLATFORM)/sg13g2.lyt -rd map_file=$(KIT_PLATFORM)/sg13g2.map \
	  -rd lef_files="$(STREAM_LEFS)" -rd cell_gds="$(STREAM_GDS)" > $(PNR_LOGS)/stream.log 2>&1 \
	  || { tail -20 $(PNR_LOGS)/stream.log; exit 1; }
	@cat $(PNR_LOGS)/stream.time

# ============================================================================
# Timing reports by corner
# ============================================================================

# $(1): stage (cts, grt, final), $(2): corner
define corner_report
$(PNR_REPORTS)/timing_$(1)_$(2).json: $(PNR_DIR)/$(3).odb $(STAGE_DIR)/report.tcl $(STAGE_ROUTED)
	$$(call stage_run,report_$(1)_$(2),$(STAGE_DIR)/report.tcl,REPORT_STAGE=$(1) REPORT_CORNER=$(2))
endef

$(foreach corner,slow fast,$(eval $(call corner_report,cts,$(corner),7_cts)))
$(foreach corner,slow fast,$(eval $(call corner_report,grt,$(corner),8_grt)))
$(foreach corner,slow fast,$(eval $(call corner_report,final,$(corner),final)))

cts: $(PNR_DIR)/7_cts.odb $(PNR_REPORTS)/timing_cts_slow.json $(PNR_REPORTS)/timing_cts_fast.json
grt: $(PNR_DIR)/8_grt.odb $(PNR_REPORTS)/timing_grt_slow.json $(PNR_REPORTS)/timing_grt_fast.json
route: $(PNR_DIR)/9_route.odb
final: $(PNR_DIR)/final.gds $(PNR_REPORTS)/timing_final_slow.json $(PNR_REPORTS)/timing_final_fast.json \
  $(PNR_REPORTS)/routed.png

# ============================================================================
# Pictures
# ============================================================================

$(PNR_DIR)/layout.stamp: $(PNR_DIR)/6_placed.odb FORCE
	$(call stage_stamp,$(STAGE_DIR)/picture.tcl $(STAGE_COMMON) $<,picture)

$(PNR_REPORTS)/layout.png: $(PNR_DIR)/layout.stamp
	$(call stage_run,picture,$(STAGE_DIR)/picture.tcl,QT_QPA_PLATFORM=offscreen)

layout-picture: $(PNR_REPORTS)/layout.png

$(PNR_REPORTS)/routed.png: $(PNR_DIR)/final.odb $(STAGE_DIR)/routed_picture.tcl
	$(call stage_run,routed_picture,$(STAGE_DIR)/routed_picture.tcl,QT_QPA_PLATFORM=offscreen)

# ============================================================================
# Floorplan and scan check
# ============================================================================

# The check first shows that it rejects a bad floorplan (a macro turned
# R180 and a pin on the wrong edge), then judges the placed block.
check-floorplan-selftest:
	$(PYTHON) scripts/check_floorplan.py --selftest tests/cases/floorplan_bad.def

check-floorplan: check-floorplan-selftest $(PNR_DIR)/6_placed.odb
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/6_placed.def --reports $(PNR_REPORTS)

# Pin edges and macro orientation once more on the routed layout
check-layout: check-floorplan-selftest $(PNR_DIR)/final.odb
	$(PYTHON) scripts/check_floorplan.py --layout --def $(PNR_DIR)/final.def
