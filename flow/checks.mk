# ============================================================================
# checks.mk
# Project checks of targets that signoff does not measure
# ============================================================================

# The routed block is judged on its extracted parasitics from the views
CHECKS_ODB  ?= $(PNR_DIR)/final.odb
CHECKS_SPEF ?= $(VIEWS_DIR)/odec_typ.spef
CLOCK_ODB   ?= $(PNR_DIR)/final.odb
CLOCK_SPEF  ?= $(VIEWS_DIR)/odec_{corner}.spef

.PHONY: checks xcheck scan-shift idle-power clock-check

xcheck:
	$(PYTHON) scripts/xcheck.py --selftest

scan-shift: $(CHECKS_ODB)
	$(PYTHON) scripts/scan_shift.py --selftest --odb $(CHECKS_ODB) --chains $(PNR_REPORTS)/scan_chains.json

idle-power: $(CHECKS_ODB) $(CHECKS_SPEF)
	$(PYTHON) scripts/idle_power.py --selftest --odb $(CHECKS_ODB) $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF))

clock-check: $(CLOCK_ODB) $(foreach corner,slow typ fast,$(subst {corner},$(corner),$(CLOCK_SPEF)))
	$(PYTHON) scripts/clock_check.py --selftest --odb $(CLOCK_ODB) $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)')

checks: xcheck scan-shift idle-power clock-check check-layout
