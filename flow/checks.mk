# ============================================================================
# checks.mk
# Project checks of targets that signoff does not measure
# ============================================================================

# The routed block is judged on its extracted parasitics from the views
CHECKS_ODB  ?= $(PNR_DIR)/final.odb
CHECKS_SPEF ?= $(VIEWS_DIR)/odec_typ.spef
CLOCK_ODB   ?= $(PNR_DIR)/final.odb
CLOCK_SPEF  ?= $(VIEWS_DIR)/odec_{corner}.spef

.PHONY: checks xcheck scan-shift idle-power power-split clock-check slack-agreement \
  check-footprint check-footprint-selftest

xcheck:
	$(PYTHON) scripts/xcheck.py --selftest

scan-shift: $(CHECKS_ODB)
	$(PYTHON) scripts/scan_shift.py --selftest --odb $(CHECKS_ODB) --chains $(PNR_REPORTS)/scan_chains.json

idle-power: $(CHECKS_ODB) $(CHECKS_SPEF)
	$(PYTHON) scripts/idle_power.py --selftest --odb $(CHECKS_ODB) $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF))

# Reads the two activity windows that idle-power leaves in build/checks/idle_power.
# make -o idle-power power-split reuses windows already there.
power-split: idle-power
	$(PYTHON) scripts/power_split.py --selftest --odb $(CHECKS_ODB) \
	  $(if $(CHECKS_SPEF),--spef $(CHECKS_SPEF),--estimate) --reference build/checks/idle_power.txt

clock-check: $(CLOCK_ODB) $(foreach corner,slow typ fast,$(subst {corner},$(corner),$(CLOCK_SPEF)))
	$(PYTHON) scripts/clock_check.py --selftest --odb $(CLOCK_ODB) $(if $(CLOCK_SPEF),--spef '$(CLOCK_SPEF)')

# Abstract and macro placements against release 1.0, so that a later
# release replaces it in the parent's floorplan without a change there
FOOTPRINT_REFERENCE := --reference-lef tests/cases/odec_footprint_1_0.lef \
  --reference-macros tests/cases/odec_macros_1_0.txt

check-footprint-selftest:
	$(PYTHON) scripts/check_footprint.py --selftest $(FOOTPRINT_REFERENCE)

check-footprint: check-footprint-selftest $(VIEWS_DIR)/odec.lef $(PNR_DIR)/final.odb
	$(PYTHON) scripts/check_footprint.py $(FOOTPRINT_REFERENCE) --lef $(VIEWS_DIR)/odec.lef --def $(PNR_DIR)/final.def

checks: xcheck scan-shift idle-power power-split clock-check check-floorplan check-layout check-footprint

# The post-route stage's last slack against sign-off's, read once signoff
# has written its report
SIGNOFF_REPORT ?= build/signoff/odec/report.json

slack-agreement:
	$(PYTHON) scripts/slack_agreement.py --selftest --flow $(PNR_REPORTS)/fix.json --signoff $(SIGNOFF_REPORT)
