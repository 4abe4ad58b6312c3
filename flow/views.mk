# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

OPENROAD         ?= openroad
OPENROAD_THREADS ?= 4
STAGE_DIR        ?= flow/stages
STAGE_COMMON     ?= $(STAGE_DIR)/common.tcl
PNR_DIR          ?= build/odec/pnr
SDC_FILE         ?= flow/odec.sdc

VIEWS_DIR        ?= build/odec/views
VIEWS_LOGS       := $(VIEWS_DIR)/logs
VIEWS_ODB        := $(PNR_DIR)/final.odb
VIEWS_SCRIPT     := $(STAGE_DIR)/views.tcl
VIEWS_CORNERS    := slow typ fast
VIEWS_MODES      := func shift

VIEWS := $(addprefix $(VIEWS_DIR)/odec,.gds .v .lef \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))

.PHONY: views
views: $(VIEWS)

# $(1): run name, $(2): environment settings
define views_run
	@mkdir -p $(VIEWS_LOGS)
	env RESULTS_DIR=$(VIEWS_DIR) REPORTS_DIR=$(VIEWS_LOGS) VIEWS_ODB=$(VIEWS_ODB) \
	  SDC_FILE=$(SDC_FILE) $(2) \
	  /usr/bin/time -f '$(1): %e s elapsed, %M kB peak' -o $(VIEWS_LOGS)/$(1).time \
	  $(OPENROAD) -threads $(OPENROAD_THREADS) -no_init -exit $(VIEWS_SCRIPT) > $(VIEWS_LOGS)/$(1).log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_LOGS)/$(1).log; exit 1; }
	@cat $(VIEWS_LOGS)/$(1).time
endef

# ============================================================================
# Layout, netlist and abstract
# ============================================================================

$(VIEWS_DIR)/odec.gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# The finish stage writes final.v beside final.odb, without fill cells
$(VIEWS_DIR)/odec.v: $(VIEWS_ODB)
	@mkdir -p $(@D)
	cp $(PNR_DIR)/final.v $@

$(VIEWS_DIR)/odec.lef: $(VIEWS_ODB) $(VIEWS_SCRIPT) $(STAGE_COMMON)
	$(call views_run,lef,VIEWS_STEP=lef)

# ============================================================================
# Parasitics and timing models by corner
# ============================================================================

# $(1): corner
define views_corner
$(VIEWS_DIR)/odec_$(1).spef: $(VIEWS_ODB) $(VIEWS_SCRIPT) $(STAGE_COMMON)
	$$(call views_run,spef_$(1),VIEWS_STEP=spef VIEWS_CORNER=$(1))

$(VIEWS_DIR)/odec_$(1).lib: $(VIEWS_DIR)/odec_$(1).spef $(VIEWS_SCRIPT) $(SDC_FILE)
	$$(call views_run,lib_$(1),VIEWS_STEP=lib VIEWS_CORNER=$(1))
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# ============================================================================
# Constraints by mode
# ============================================================================

$(VIEWS_DIR)/odec_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/odec_$(corner).spef) \
  $(VIEWS_SCRIPT) $(SDC_FILE)
	$(call views_run,sdc_$*,VIEWS_STEP=sdc SIGNOFF_MODE=$*)
