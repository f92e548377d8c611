# SIGN-OFF
# Both levels: the frozen routed database (hagfish_home) and the kit-update
# ECO on it (hagfish_home_eco). Each gets a whole sign-off run with --record
# and the project's own checks, each check with its bad case, and its
# hand-off views. Every check runs, and the target fails at the end if any
# of them failed.
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
SYNTH_NETLIST = $(FLOW_RESULTS)/1_2_yosys.v
CHECKS        = $(FLOW_WORK)/checks
CHECK_SUMMARY = $(CHECKS)/summary.txt
BUMP_TOML     = signoff/hagfish_home.bumps.toml
ECO_CONFIG    = signoff/$(DESIGN)_eco.toml

.PHONY: signoff signoff_frozen signoff_eco signoff_run signoff_eco_run own_checks check_reset check_scan check_layout check_held bump_sources kit_update_timing

# The frozen level first, then the ECO level, one after the other. Side by
# side (b81dd55 to 29f07a1), the kit-update ECO's routing (28 GB resident)
# and the frozen level's sign-off run and own checks filled the 47 GB of
# route-12's machine, and the routing was killed for lack of memory
# (runs/route-12). A level that fails does not stop the other; the summary
# at the end fails if either did, or if either summary is missing (each is
# removed first, so that a level whose database could not be built leaves
# no earlier summary behind).
signoff:
	@rm -f $(CHECK_SUMMARY) $(ECO_SUMMARY)
	-$(MAKE) --no-print-directory signoff_frozen
	-$(MAKE) --no-print-directory signoff_eco
	@echo "SUMMARY"; cat $(CHECK_SUMMARY) $(ECO_SUMMARY)
	@! grep -q "^FAIL" $(CHECK_SUMMARY) $(ECO_SUMMARY)

signoff_frozen: $(FINAL_GDS)
	@rm -f $(CHECK_SUMMARY); mkdir -p $(CHECKS)
	$(MAKE) --no-print-directory -j4 -k bump_sources signoff_run $(OWN_CHECKS) kit_update_timing || echo "FAIL  checks-make" >> $(CHECK_SUMMARY)
	-$(MAKE) --no-print-directory handoff || echo "FAIL  handoff" >> $(CHECK_SUMMARY)
	-$(MAKE) --no-print-directory route_picture || echo "FAIL  route-picture" >> $(CHECK_SUMMARY)
	@echo "SUMMARY"; cat $(CHECK_SUMMARY)
	@! grep -q "^FAIL" $(CHECK_SUMMARY)

# The ECO level's summary collects its sign-off run, its own targets and its views.
# KIT_ECO_GDS is defined in mk/eco.mk, which the Makefile includes after this
# file, so these prerequisites are expanded a second time, once every file is
# read: read once, they were empty, and make signoff on an empty build folder
# went to the ECO's sign-off run without building the ECO database.
.SECONDEXPANSION:
signoff_eco: $$(KIT_ECO_GDS)
	@rm -f $(ECO_SUMMARY); mkdir -p $(ECO_CHECKS)
	-$(MAKE) --no-print-directory signoff_eco_run CHECK_SUMMARY=$(ECO_SUMMARY)
	-$(MAKE) --no-print-directory -k installed_kit_check eco_check CHECK_SUMMARY=$(ECO_SUMMARY)
	-$(MAKE) --no-print-directory handoff HANDOFF_LEVEL=eco HANDOFF_DB=$(ECO_ODB) HANDOFF_NETLIST=$(ECO_WORK)/6_final.v \
	  HANDOFF_GDS=$(KIT_ECO_GDS) KIT=$(KIT_COPY) || echo "FAIL  handoff-eco" >> $(ECO_SUMMARY)
	-$(MAKE) --no-print-directory eco_picture || echo "FAIL  eco-picture" >> $(ECO_SUMMARY)
	@echo "SUMMARY"; cat $(ECO_SUMMARY)
	@! grep -q "^FAIL" $(ECO_SUMMARY)

signoff_eco_run: $$(KIT_ECO_GDS)
	@$(call verdict,signoff-eco,signoff run $(ECO_CONFIG) --record --out build/signoff/eco_full | tee $(ECO_CHECKS)/signoff.log; grep -q "^SIGNOFF \(PASS\|OPEN\)" $(ECO_CHECKS)/signoff.log)
	@$(call verdict,clock-tree-eco,CLOCK_DB=$(ECO_ODB) PLATFORM_DIR=$(abspath $(KIT_COPY)) openroad -exit -no_init scripts/check_clock_tree.tcl)
	@$(call verdict,kit-update-timing-eco,KIT_DB=$(ECO_ODB) KIT_COPY=$(KIT_COPY) openroad -exit -no_init scripts/kit_update_timing.tcl > $(ECO_CHECKS)/kit_update_timing.log 2>&1; grep "^kit update timing" $(ECO_CHECKS)/kit_update_timing.log; grep -q "^kit update timing: setup WNS" $(ECO_CHECKS)/kit_update_timing.log)

# Records a check's verdict: $(call verdict,NAME,COMMAND)
verdict = if $(2); then echo "PASS  $(1)" >> $(CHECK_SUMMARY); else echo "FAIL  $(1)" >> $(CHECK_SUMMARY); fi

# IR FEED POINTS
# The committed feed points must be those of the routed grid.
bump_sources: $(FINAL_ODB)
	@$(call verdict,bump-sources,BUMP_DB=$(FINAL_ODB) BUMP_TOML=$(CHECKS)/bumps.toml openroad -exit -no_init scripts/bump_sources.tcl && cmp $(CHECKS)/bumps.toml $(BUMP_TOML))

# WHOLE SIGN-OFF RUN
signoff_run: $(FINAL_GDS)
	@$(call verdict,signoff,signoff run $(CONFIG) --record --out build/signoff/full | tee $(CHECKS)/signoff.log; grep -q "^SIGNOFF \(PASS\|OPEN\)" $(CHECKS)/signoff.log)

# OWN CHECKS AND THEIR BAD CASES
OWN_CHECKS = check_reset check_scan check_layout check_held

# The timing ECO's kept wires against its edited database (ECO_ROUTE = held
# or special).
ECO_EDIT_ODB    = $(FLOW_RESULTS)/5_2_eco_edit.odb
ECO_ACCESS_NETS = $(FLOW_RESULTS)/5_2_eco_access_nets.txt
HELD_CHECK = EDIT_DB=$(ECO_EDIT_ODB) ACCESS_NETS=$(ECO_ACCESS_NETS) openroad -exit -no_init scripts/check_held_wires.tcl

# The routing mode is flow/config.mk's unless the command line sets it. With
# ECO_ROUTE = all every wire is routed again, so there is no kept wire to
# compare, and the summary says so.
ECO_ROUTE ?= $(shell sed -n 's/^export ECO_ROUTE ?= *//p' flow/config.mk)

check_held: $(FINAL_GDS)
	@mkdir -p $(CHECKS)
ifeq ($(filter held special,$(ECO_ROUTE)),)
	@echo "SKIP  held-wires: ECO_ROUTE is $(ECO_ROUTE), the ECO keeps no wire" >> $(CHECK_SUMMARY)
else
	@$(call verdict,held-wires,ROUTED_DB=$(ECO_STAGE_ODB) $(HELD_CHECK) > $(CHECKS)/held_wires.log 2>&1; grep "^\(PASS\|FAIL\)" $(CHECKS)/held_wires.log; grep -q "^check_held_wires: PASS" $(CHECKS)/held_wires.log)
	@$(call verdict,held-wires-case,EDIT_DB=$(ECO_EDIT_ODB) ROUTED_DB=$(ECO_STAGE_ODB) CASE_DIR=$(CHECKS) openroad -exit -no_init tests/cases/make_held_case.tcl && \
	  for case in lost changed unrouted; do ! ROUTED_DB=$(CHECKS)/held_$$case.odb $(HELD_CHECK) > $(CHECKS)/held_$$case.log 2>&1 && grep -q "^check_held_wires: FAIL" $(CHECKS)/held_$$case.log || exit 1; done)
endif

own_checks: $(OWN_CHECKS)

check_reset: $(FINAL_GDS)
	@mkdir -p $(CHECKS)
	@$(call verdict,reset-x,scripts/check_reset_x.sh $(FINAL_NETLIST) $(CHECKS)/reset_x)
	@$(call verdict,reset-x-case,tests/cases/make_reset_x_case.sh $(FINAL_NETLIST) $(CHECKS)/reset_x_case.v && ! scripts/check_reset_x.sh $(CHECKS)/reset_x_case.v $(CHECKS)/reset_x_case)

check_scan: $(FINAL_GDS)
	@mkdir -p $(CHECKS)
	@$(call verdict,scan-shift,scripts/check_scan_shift.sh $(FINAL_NETLIST) $(CHECKS)/scan_shift 1500)
	@$(call verdict,scan-shift-case,tests/cases/make_broken_chain.sh $(FINAL_NETLIST) $(CHECKS)/broken_chain.v && ! scripts/check_scan_shift.sh $(CHECKS)/broken_chain.v $(CHECKS)/scan_shift_case 1500)

check_layout: $(FINAL_GDS)
	@mkdir -p $(CHECKS)
	@$(call verdict,floorplan,openroad -exit -no_init -db $(FINAL_ODB) scripts/check_floorplan.tcl)
	@$(call verdict,utilisation-case,CASE_DB=$(FINAL_ODB) CROWDED_DB=$(CHECKS)/crowded_case.odb openroad -exit -no_init tests/cases/make_crowded_case.tcl && ! openroad -exit -no_init -db $(CHECKS)/crowded_case.odb scripts/check_floorplan.tcl > $(CHECKS)/utilisation_case.log && grep -q "^FAIL  utilisation" $(CHECKS)/utilisation_case.log)
	@$(call verdict,floorplan-case,CASE_DB=$(FINAL_ODB) WIRE_DB=$(CHECKS)/wire_case.odb openroad -exit -no_init tests/cases/make_wire_case.tcl && ! openroad -exit -no_init -db $(CHECKS)/wire_case.odb scripts/check_floorplan.tcl > $(CHECKS)/floorplan_case.log && grep -q "^FAIL  routing-layers .*case_wire_on_m8 reaches M8" $(CHECKS)/floorplan_case.log)
	@$(call verdict,clock-tree,CLOCK_DB=$(FINAL_ODB) openroad -exit -no_init scripts/check_clock_tree.tcl)
	@$(call verdict,clock-leaf-case,CASE_DB=$(FINAL_ODB) LEAF_DB=$(CHECKS)/leaf_case.odb openroad -exit -no_init tests/cases/make_leaf_case.tcl && ! CLOCK_DB=$(CHECKS)/leaf_case.odb CLOCK_CORNER=TT openroad -exit -no_init scripts/check_clock_tree.tcl > $(CHECKS)/leaf_case.log && grep -q "^clock tree TT: FAIL.*slew" $(CHECKS)/leaf_case.log)
	@$(call verdict,clock-tree-case,CASE_DB=$(FINAL_ODB) CUT_DB=$(CHECKS)/clock_cut.odb openroad -exit -no_init tests/cases/make_clock_case.tcl && ! CLOCK_DB=$(CHECKS)/clock_cut.odb CLOCK_CORNER=SS openroad -exit -no_init scripts/check_clock_tree.tcl)
	@$(call verdict,vt-share,VT_DB=$(FINAL_ODB) openroad -exit -no_init scripts/check_vt_share.tcl)
	@$(call verdict,vt-share-case,CASE_DB=$(FINAL_ODB) SLVT_DB=$(CHECKS)/vt_case.odb openroad -exit -no_init tests/cases/make_vt_case.tcl && ! VT_DB=$(CHECKS)/vt_case.odb openroad -exit -no_init scripts/check_vt_share.tcl)

# KIT UPDATE
# The routed database timed on a copy of the kit with the update's bans and
# capacitance, to size the setup margin the frozen design must keep.
KIT_COPY = $(FLOW_WORK)/kit_update/asap7

# The copy's check builds a copy of its own, so that it never rewrites the
# one that the ECO level, running beside it, reads.
KIT_COPY_CASE = $(CHECKS)/kit_update_copy/asap7

kit_update_timing: $(FINAL_ODB) $(KIT_COPY)/banned_cells.txt
	@$(call verdict,kit-update-copy,scripts/kit_update.sh $(KIT_COPY_CASE) && scripts/check_kit_update.sh $(KIT_COPY_CASE))
	@$(call verdict,kit-update-timing,KIT_DB=$(FINAL_ODB) KIT_COPY=$(KIT_COPY) openroad -exit -no_init scripts/kit_update_timing.tcl > $(CHECKS)/kit_update_timing.log 2>&1; grep "^kit update timing" $(CHECKS)/kit_update_timing.log; grep -q "^kit update timing: setup WNS" $(CHECKS)/kit_update_timing.log)
	@$(call verdict,kit-update-timing-installed,KIT_DB=$(FINAL_ODB) KIT_COPY=installed openroad -exit -no_init scripts/kit_update_timing.tcl > $(CHECKS)/kit_installed_timing.log 2>&1; grep "^kit update timing" $(CHECKS)/kit_installed_timing.log; grep -q "^kit update timing: setup WNS" $(CHECKS)/kit_installed_timing.log)
