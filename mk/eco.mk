# KIT-UPDATE ECO
# The ECO's own targets on its database, and the installed kit kept free of
# the update's marks. Every check runs with its bad case, one openroad
# session at a time, and the target fails at the end if any of them failed.
ECO_WORK      ?= build/hagfish_home_eco
# The kit update mostly swaps cells in place, so its ECO routes only the nets
# it touched, with every other net held as a special net
# (flow/special_wires.tcl).
KIT_ECO_ROUTE ?= special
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
ifeq ($(filter held special,$(KIT_ECO_ROUTE)),)
	@echo "SKIP  eco-held-wires: KIT_ECO_ROUTE is $(KIT_ECO_ROUTE), the ECO keeps no wire" >> $(ECO_SUMMARY)
else
	@$(call verdict,eco-held-wires,EDIT_DB=$(KIT_ECO_RESULTS)/5_2_eco_edit.odb ROUTED_DB=$(KIT_ECO_RESULTS)/5_2_eco_route_r2.odb ACCESS_NETS=$(KIT_ECO_RESULTS)/5_2_eco_access_nets.txt $(ECO_OPENROAD) scripts/check_held_wires.tcl > $(ECO_CHECKS)/held_wires.log 2>&1; grep "^\(PASS\|FAIL\)" $(ECO_CHECKS)/held_wires.log; grep -q "^check_held_wires: PASS" $(ECO_CHECKS)/held_wires.log)
endif
	@$(call verdict,eco-utilization-case,CASE_DB=$(ECO_ODB) CROWDED_DB=$(ECO_CHECKS)/crowded_case.odb $(ECO_OPENROAD) tests/cases/make_crowded_case.tcl && ! ECO_DB=$(ECO_CHECKS)/crowded_case.odb $(CHECK_ECO) > $(ECO_CHECKS)/crowded_case.log && grep -q "^FAIL  utilization" $(ECO_CHECKS)/crowded_case.log)

# KIT-UPDATE ECO RUN
# The frozen routed database, before fill, is copied into a flow folder of its
# own and taken through one ECO round on the updated kit copy: banned cells
# swapped in place, extraction with the raised capacitance, repair, and the
# routing of flow/eco_route.sh in the mode KIT_ECO_ROUTE names. Fill, final
# report and GDS follow on the same kit copy. The results the ECO's sign-off
# reads are copied to ECO_WORK. A full re-route cost route-03 13.6 ps of setup
# and about 5 ps of hold against the edit's estimate, so the repair aims 15 ps
# of setup and 8 ps of hold above zero on the updated kit. A second round
# repairs on the extraction of the first round's routing: on route-08 the
# first came out at -9.0 ps of setup at SS against its estimate of +18.3 ps,
# because one net of its new slew buffers, routed among held wires, took a
# detour, and one pin at SS was 0.3253 ns against the 0.32 ns limit.
# The second round splits no clock leaf (ECO_CLOCK_SPLIT = 0): on route-08 a
# split there routed the leaf's parent net again and cost five scan links
# their hold at FF. Both rounds buffer by rule each net with a pin still over
# the slew limit less the margin after repair_design (ECO_SLEW_RULE = 1).
# After the second round's routing comes the pin-short fix of the timing ECO
# (PIN-SHORT FIX in mk/flow.mk), for the same cause: both rounds resize cells
# under held wires, and on route-17 the timing ECO's resizing put a pin under
# a held wire of another net that the router did not flag. It reads every
# wire, so it covers the first round's routing as well. The second round's
# routing is kept as 5_2_eco_route_r2.odb, which the held-wires check reads.
KIT_ECO_FLOW    = $(ECO_WORK)/flow
KIT_ECO_RESULTS = $(KIT_ECO_FLOW)/results/asap7/$(DESIGN)/base
KIT_ECO_PIN_LIST = $(KIT_ECO_RESULTS)/5_2_pin_fix_list.txt
KIT_ECO_GDS     = $(ECO_WORK)/6_final.gds
KIT_ORFS = $(MAKE) -j1 --no-print-directory -C $(KIT_ECO_FLOW) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	PLATFORM_DIR=$(abspath $(KIT_COPY)) \
	ECO_ROUTE=$(KIT_ECO_ROUTE) ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=8 ECO_SLEW_MARGIN=10 ECO_SLEW_RULE=1

.PHONY: kit_copy kit_eco

# Early clock leaves (flow/eco_skew.tcl): before each round's edits, a session
# with the SS corner alone plans which leaf clock buffers take a slower
# flavour, so that the project's clock skew (scripts/check_clock_tree.tcl,
# limit 80 ps) keeps ECO_SKEW_TARGET on the round's extraction. On kit-04's
# database the figure was 80.0 ps at SS; a target of 78 ps swapped one leaf
# buffer there (BUFx12f from SLVT to LVT), which put its one sink 3.9 ps
# later and the figure at 77.9 ps. The 2 ps kept below the limit are for the
# rest of the round. $(1) database, $(2) its SPEF, $(3) round.
ECO_SKEW_TARGET ?= 78
define kit_eco_skew
	ECO_SKEW_DB=$(KIT_ECO_RESULTS)/$(1) ECO_SPEF=$(KIT_ECO_RESULTS)/$(2) PLATFORM_DIR=$(abspath $(KIT_COPY)) \
	  ECO_SKEW_TARGET=$(ECO_SKEW_TARGET) ECO_BANNED=$(abspath $(KIT_COPY))/banned_cells.txt ECO_SKEW_PLAN=$(KIT_ECO_RESULTS)/5_2_eco_skew_$(3).txt \
	  openroad -exit -no_init -threads 2 flow/eco_skew.tcl > $(KIT_ECO_FLOW)/logs/asap7/$(DESIGN)/base/5_2_eco_skew_$(3).log 2>&1 \
	  || { tail -n 20 $(KIT_ECO_FLOW)/logs/asap7/$(DESIGN)/base/5_2_eco_skew_$(3).log; exit 1; }
	grep "^eco skew: after" $(KIT_ECO_FLOW)/logs/asap7/$(DESIGN)/base/5_2_eco_skew_$(3).log
endef

kit_copy: $(KIT_COPY)/banned_cells.txt

$(KIT_COPY)/banned_cells.txt: scripts/kit_update.sh scripts/check_kit_update.sh
	scripts/check_installed_kit.sh
	scripts/kit_update.sh $(KIT_COPY)
	scripts/check_kit_update.sh $(KIT_COPY)

kit_eco: $(KIT_ECO_GDS)

$(KIT_ECO_GDS): $(FINAL_GDS) $(KIT_COPY)/banned_cells.txt flow/eco.tcl flow/eco_skew.tcl flow/eco_route.tcl flow/eco_route.sh flow/held_wires.tcl flow/special_wires.tcl flow/eco_extract.tcl flow/hold_fix.tcl flow/pin_short.tcl
	rm -rf $(KIT_ECO_FLOW)
	mkdir -p $(KIT_ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_2_route.odb $(KIT_ECO_RESULTS)/5_2_drt.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/1_2_yosys.v $(KIT_ECO_RESULTS)/
	$(KIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_before \
	  ECO_EXTRACT_DB=5_2_drt.odb ECO_EXTRACT_LABEL=before ECO_SPEF=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_before.spef
	$(call kit_eco_skew,5_2_drt.odb,5_2_eco_before.spef,r1)
	$(KIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_INPUT_DB=5_2_drt.odb \
	  ECO_BANNED=$(abspath $(KIT_COPY))/banned_cells.txt ECO_SKEW_PLAN=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_skew_r1.txt \
	  ECO_SPEF=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_before.spef ECO_OUTPUT_DB=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_edit.odb
	flow/eco_route.sh $(KIT_ECO_RESULTS) $(KIT_ECO_FLOW)/logs/asap7/$(DESIGN)/base $(abspath $(KIT_ECO_RESULTS))/5_2_route.odb \
	  $(ECO_ROUTE_ATTEMPTS) $(KIT_ORFS) NUM_CORES=$(ROUTE_CORES)
	$(KIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_after \
	  ECO_EXTRACT_DB=5_2_route.odb ECO_EXTRACT_LABEL=after ECO_SPEF=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_after.spef
	cd $(KIT_ECO_FLOW)/logs/asap7/$(DESIGN)/base && for log in 5_2_eco_route*.log 5_2_eco_after.log; do mv $$log r1_$$log; done
	$(call kit_eco_skew,5_2_route.odb,5_2_eco_after.spef,r2)
	$(KIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco_r2 ECO_INPUT_DB=5_2_route.odb ECO_CLOCK_SPLIT=0 \
	  ECO_BANNED=$(abspath $(KIT_COPY))/banned_cells.txt ECO_SKEW_PLAN=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_skew_r2.txt \
	  ECO_SPEF=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_after.spef ECO_OUTPUT_DB=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_edit.odb
	flow/eco_route.sh $(KIT_ECO_RESULTS) $(KIT_ECO_FLOW)/logs/asap7/$(DESIGN)/base $(abspath $(KIT_ECO_RESULTS))/5_2_route.odb \
	  $(ECO_ROUTE_ATTEMPTS) $(KIT_ORFS) NUM_CORES=$(ROUTE_CORES)
	cp $(KIT_ECO_RESULTS)/5_2_route.odb $(KIT_ECO_RESULTS)/5_2_eco_route_r2.odb
	$(KIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pin_short.tcl RUN_LOG_NAME_STEM=5_2_pin_short PIN_SHORT_INPUT_DB=5_2_route.odb \
	  PIN_SHORT_OUTPUT_DB=$(abspath $(KIT_ECO_RESULTS))/5_2_pin_fix_edit.odb PIN_SHORT_LIST=$(abspath $(KIT_ECO_PIN_LIST))
	if test -s $(KIT_ECO_PIN_LIST); then \
	  ECO_EDIT_NAME=5_2_pin_fix_edit.odb ECO_ROUTE_STEM=5_2_pin_fix_route flow/eco_route.sh $(KIT_ECO_RESULTS) \
	    $(KIT_ECO_FLOW)/logs/asap7/$(DESIGN)/base $(abspath $(KIT_ECO_RESULTS))/5_2_route.odb $(ECO_ROUTE_ATTEMPTS) $(KIT_ORFS) NUM_CORES=$(ROUTE_CORES); fi
	$(KIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pin_short.tcl RUN_LOG_NAME_STEM=5_2_pin_short_after PIN_SHORT_INPUT_DB=5_2_route.odb
	grep -q "^pin short: 0 wires over pins of other nets" $(KIT_ECO_FLOW)/logs/asap7/$(DESIGN)/base/5_2_pin_short_after.log
	$(KIT_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_2_eco_after \
	  ECO_EXTRACT_DB=5_2_route.odb ECO_EXTRACT_LABEL=after ECO_SPEF=$(abspath $(KIT_ECO_RESULTS))/5_2_eco_after.spef
	$(KIT_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(KIT_ECO_RESULTS)/6_final.odb $(KIT_ECO_RESULTS)/6_final.v $(KIT_ECO_RESULTS)/1_2_yosys.v $(ECO_WORK)/
	cp $(KIT_ECO_RESULTS)/6_final.gds $@

# PICTURE OF THE ECO
# The ECO database's placed cells, with a cross over each instance that the
# ECO added, moved or resized against the frozen database.
ECO_PNG = $(ECO_CHECKS)/eco.png

.PHONY: eco_picture
eco_picture: $(ECO_PNG)

$(ECO_PNG): $(KIT_ECO_GDS) flow/eco_picture.tcl
	@mkdir -p $(ECO_CHECKS)
	ECO_PICTURE_ODB=$(ECO_ODB) FROZEN_DB=$(FINAL_ODB) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 -gui flow/eco_picture.tcl > $(ECO_CHECKS)/eco_picture.log 2>&1
	grep "^eco picture: [1-9]" $(ECO_CHECKS)/eco_picture.log && test -s $@
