# KIT-UPDATE ECO
# The ECO's own targets on its database, and the installed kit kept free of
# the update's marks. Every check runs with its bad case, one openroad
# session at a time, and the target fails at the end if any of them failed.
ECO_WORK      ?= build/hagfish_home_eco
ECO_ODB       ?= $(ECO_WORK)/6_final.odb
ECO_FROZEN    ?= $(FINAL_ODB)
ECO_KIT       ?= $(KIT_COPY)
ECO_CHECKS    ?= build/eco_checks
ECO_SUMMARY    = $(ECO_CHECKS)/summary.txt
ECO_OPENROAD   = openroad -threads 2 -exit -no_init
INSTALLED_LIB  = $(FLOW_HOME)/platforms/asap7/lib
CHECK_ECO      = FROZEN_DB=$(ECO_FROZEN) KIT_COPY=$(ECO_KIT) $(ECO_OPENROAD) scripts/check_eco.tcl

.PHONY: eco_checks installed_kit_check eco_check

eco_checks installed_kit_check eco_check: CHECK_SUMMARY = $(ECO_SUMMARY)

# A sub-make that stops early leaves a FAIL line too, so that a missing
# verdict never reads as a pass.
eco_checks:
	@rm -f $(ECO_SUMMARY); mkdir -p $(ECO_CHECKS)
	@$(MAKE) --no-print-directory -k installed_kit_check eco_check || echo "FAIL  eco-checks-make" >> $(ECO_SUMMARY)
	@echo "SUMMARY"; cat $(ECO_SUMMARY)
	@! grep -q "^FAIL" $(ECO_SUMMARY)

# INSTALLED KIT
installed_kit_check:
	@mkdir -p $(ECO_CHECKS)
	@$(call verdict,installed-kit,scripts/check_installed_kit.sh)
	@$(call verdict,installed-kit-case,tests/cases/make_installed_mark.sh $(INSTALLED_LIB) $(ECO_CHECKS)/installed_lib && ! INSTALLED_LIB=$(ECO_CHECKS)/installed_lib scripts/check_installed_kit.sh > $(ECO_CHECKS)/installed_case.log && grep -q "^installed kit: marked NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz BUFx2_ASAP7_75t_SL" $(ECO_CHECKS)/installed_case.log)

# ECO TARGETS
eco_check:
	@mkdir -p $(ECO_CHECKS)
	@$(call verdict,eco,ECO_DB=$(ECO_ODB) $(CHECK_ECO) | tee $(ECO_CHECKS)/eco.log; grep -q "^check_eco: all items passed" $(ECO_CHECKS)/eco.log)
	@$(call verdict,eco-banned-case,CASE_DB=$(ECO_ODB) FLOP_DB=$(ECO_CHECKS)/flop_case.odb $(ECO_OPENROAD) tests/cases/make_eco_flop_case.tcl && ! ECO_DB=$(ECO_CHECKS)/flop_case.odb $(CHECK_ECO) > $(ECO_CHECKS)/flop_case.log && grep -q "^FAIL  banned .*SDFHx1_ASAP7_75t_SL" $(ECO_CHECKS)/flop_case.log)
	@$(call verdict,eco-location-case,CASE_DB=$(ECO_ODB) MOVED_DB=$(ECO_CHECKS)/moved_case.odb $(ECO_OPENROAD) tests/cases/make_eco_moved_case.tcl && ! ECO_DB=$(ECO_CHECKS)/moved_case.odb $(CHECK_ECO) > $(ECO_CHECKS)/moved_case.log && grep -q "^FAIL  frozen-location" $(ECO_CHECKS)/moved_case.log)
	@$(call verdict,eco-slvt-case,CASE_DB=$(ECO_ODB) SLVT_DB=$(ECO_CHECKS)/slvt_case.odb $(ECO_OPENROAD) tests/cases/make_vt_case.tcl && ! ECO_DB=$(ECO_CHECKS)/slvt_case.odb $(CHECK_ECO) > $(ECO_CHECKS)/slvt_case.log && grep -q "^FAIL  slvt-share" $(ECO_CHECKS)/slvt_case.log)
	@$(call verdict,eco-utilization-case,CASE_DB=$(ECO_ODB) CROWDED_DB=$(ECO_CHECKS)/crowded_case.odb $(ECO_OPENROAD) tests/cases/make_crowded_case.tcl && ! ECO_DB=$(ECO_CHECKS)/crowded_case.odb $(CHECK_ECO) > $(ECO_CHECKS)/crowded_case.log && grep -q "^FAIL  utilization" $(ECO_CHECKS)/crowded_case.log)
