DESIGN    ?= hagfish_home

FLOW_WORK    ?= build/$(DESIGN)
FLOW_RTL     ?= $(sort $(wildcard rtl/*.sv))
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_CONFIG   = flow/config.mk
FLOW_SDC      = constraints/$(DESIGN).sdc

SYNTH_ODB  = $(FLOW_RESULTS)/1_synth.odb
FLOOR_ODB  = $(FLOW_RESULTS)/2_floorplan.odb
PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
CTS_ODB    = $(FLOW_RESULTS)/4_cts.odb
GRT_ODB    = $(FLOW_RESULTS)/5_1_grt.odb
ROUTED_ODB = $(FLOW_RESULTS)/5_route.odb
FINAL_ODB  = $(FLOW_RESULTS)/6_final.odb
FINAL_GDS  = $(FLOW_RESULTS)/6_final.gds

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line.
# DFFHQx4 has no scan twin, and leaving it out makes synthesis map to DFFHQN.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Settings that one build folder adds to the flow's own, such as the quick
# placement of the CI build. The flow's steps run one at a time, even under
# make -j, because each reads the result of the one before.
FLOW_EXTRA ?=

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_WORK) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	VERILOG_FILES="$(abspath $(FLOW_RTL))" \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_EXTRA)

.PHONY: synth floorplan place cts grt route eco final flow_home synth_inputs

flow_home:
	@test -n "$(FLOW_HOME)" && test -f "$(FLOW_HOME)/Makefile" || { echo "FLOW_HOME does not point at OpenROAD-flow-scripts"; exit 1; }
	@mkdir -p $(FLOW_WORK)

synth: $(SYNTH_ODB)
floorplan: $(FLOOR_ODB)
place: $(PLACED_ODB)
cts: $(CTS_ODB)
grt: $(GRT_ODB)
route: $(ROUTED_ODB)
eco: $(ECO_STAGE_ODB)
final: $(FINAL_GDS)

# SYNTHESIS
# The stamp holds the names and contents of the sources, the constraints and
# the synthesis hook, and the settings up to the floorplan section, and
# changes only when they do. A netlist from another set of sources in the same
# folder then never passes for up to date, and a change to a later stage's
# settings keeps the netlist.
SYNTH_STAMP = $(FLOW_WORK)/synth_inputs.sha1

synth_inputs: | flow_home
	@{ for file in $(FLOW_RTL) $(FLOW_SDC) flow/synth_memories.tcl; do echo "$$(sha1sum < $$file) $$(basename $$file)"; done; \
	   sed '/^# FLOORPLAN/,$$d' $(FLOW_CONFIG) | sha1sum; } > $(SYNTH_STAMP).new
	@cmp -s $(SYNTH_STAMP).new $(SYNTH_STAMP) && rm $(SYNTH_STAMP).new || mv $(SYNTH_STAMP).new $(SYNTH_STAMP)

$(SYNTH_STAMP): synth_inputs
	@true

$(SYNTH_ODB): $(SYNTH_STAMP) | flow_home
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

# FLOORPLAN, MACROS, PINS, TAPS AND GRID
$(FLOOR_ODB): $(SYNTH_ODB) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl flow/supply_check.tcl
	$(ORFS) do-floorplan

# GLOBAL PLACEMENT, SCAN STITCH, REPAIR AND LEGALISATION
# The quick CI build stops after global placement (PLACE_STEPS and PLACED_ODB
# set by the caller) and runs the placement checks there.
PLACE_STEPS ?= do-place

$(PLACED_ODB): $(FLOOR_ODB) flow/scan_stitch.tcl flow/place_check.tcl flow/supply_check.tcl flow/ci_place.tcl
	$(ORFS) $(PLACE_STEPS)

# CLOCK TREE
# Clock gates leave the tree before it is built and take the place of leaf
# buffers after it. Timing is repaired once the constraints are read again.
$(CTS_ODB): $(PLACED_ODB) flow/pre_cts.tcl flow/post_cts.tcl
	$(ORFS) do-cts

# ROUTING
$(GRT_ODB): $(CTS_ODB) flow/pre_grt.tcl flow/hold_fix.tcl flow/clock_balance.tcl
	$(ORFS) do-5_1_grt

# The router's database is kept as 5_2_drt.odb. The timing ECO extracts it,
# edits, routes the nets it touched with every other wire held (ECO_ROUTE =
# held, flow/config.mk) and extracts its own result, each in a session of its
# own. Fill follows on the ECO's database. Detailed routing runs on
# ROUTE_CORES threads.
DRT_ODB = $(FLOW_RESULTS)/5_2_drt.odb
ECO_STAGE_ODB = $(FLOW_RESULTS)/5_2_eco.odb
ECO_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl

$(DRT_ODB): $(GRT_ODB)
	$(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $@

ECO_ROUTE_ATTEMPTS ?= 4

$(ECO_STAGE_ODB): $(DRT_ODB) flow/eco.tcl flow/eco_route.tcl flow/eco_route.sh flow/held_wires.tcl flow/special_wires.tcl flow/eco_extract.tcl flow/hold_fix.tcl
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_before ECO_EXTRACT_DB=5_2_drt.odb ECO_EXTRACT_LABEL=before \
	  ECO_SPEF=$(abspath $(FLOW_RESULTS))/5_2_eco_before.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_eco ECO_INPUT_DB=5_2_drt.odb \
	  ECO_SPEF=$(abspath $(FLOW_RESULTS))/5_2_eco_before.spef ECO_OUTPUT_DB=$(abspath $(FLOW_RESULTS))/5_2_eco_edit.odb
	flow/eco_route.sh $(FLOW_RESULTS) $(FLOW_WORK)/logs/asap7/$(DESIGN)/base $(abspath $@) $(ECO_ROUTE_ATTEMPTS) $(ORFS) NUM_CORES=$(ROUTE_CORES)
	$(ECO_RUN) RUN_LOG_NAME_STEM=5_2_eco_after ECO_EXTRACT_DB=5_2_eco.odb ECO_EXTRACT_LABEL=after \
	  ECO_SPEF=$(abspath $(FLOW_RESULTS))/5_2_eco_after.spef

# PIN-SHORT FIX
# The ECO's routing holds every net that kept its wire, and the router does
# not judge a held wire against the pins of a cell that the edit resized or
# moved under it: on route-17 a NOR3x1 that the setup repair made a NOR3x2,
# one row up, put its M2 input bar under the held M2 wire of another net, and
# only sign-off's lvs and routing checks found the short. flow/pin_short.tcl
# finds each signal wire that overlaps or touches a pin of another net and
# destroys it, flow/eco_route.sh routes those nets again with every other
# net held as a special net, and the script then runs again on the result,
# which must have none. With none found the stage copies the ECO's database.
PIN_FIX_ROUTE ?= special
PIN_FIX_ODB    = $(FLOW_RESULTS)/5_2_pin_fix.odb
PIN_FIX_LIST   = $(FLOW_RESULTS)/5_2_pin_fix_list.txt

$(PIN_FIX_ODB): $(ECO_STAGE_ODB) flow/pin_short.tcl flow/eco_route.tcl flow/eco_route.sh flow/special_wires.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pin_short.tcl RUN_LOG_NAME_STEM=5_2_pin_short PIN_SHORT_INPUT_DB=5_2_eco.odb \
	  PIN_SHORT_OUTPUT_DB=$(abspath $(FLOW_RESULTS))/5_2_pin_fix_edit.odb PIN_SHORT_LIST=$(abspath $(PIN_FIX_LIST))
	if test -s $(PIN_FIX_LIST); then \
	  ECO_EDIT_NAME=5_2_pin_fix_edit.odb ECO_ROUTE_STEM=5_2_pin_fix_route flow/eco_route.sh $(FLOW_RESULTS) \
	    $(FLOW_WORK)/logs/asap7/$(DESIGN)/base $(abspath $@) $(ECO_ROUTE_ATTEMPTS) $(ORFS) NUM_CORES=$(ROUTE_CORES) ECO_ROUTE=$(PIN_FIX_ROUTE); \
	else cp $(ECO_STAGE_ODB) $@; fi
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/pin_short.tcl RUN_LOG_NAME_STEM=5_2_pin_short_after PIN_SHORT_INPUT_DB=5_2_pin_fix.odb
	grep -q "^pin short: 0 wires over pins of other nets" $(FLOW_WORK)/logs/asap7/$(DESIGN)/base/5_2_pin_short_after.log

# CUT-SPACING FIX
# The router does not model the deck's V1 corner rule for cuts with M2
# end-caps (V1.S.2). Each place in flow/cut_fix_points.txt, a marker of an
# earlier sign-off run on the same inputs (the flow repeats exactly at its
# thread counts), gets its V1 cuts blocked and their nets routed again with
# every other wire kept (flow/cut_fix.tcl, flow/eco_route.sh,
# flow/cut_fix_release.tcl). With no place listed the stage copies the
# pin-short fix's database. Its routing holds every other net as a special net
# (ECO_ROUTE = special): routed with the other wires kept as they were, the
# one clock net of route-08's marker stopped with DRT-1231 on the scan enable
# pin of a flop nearby, the pin that had stopped route-04's and route-07's
# ECO routings.
CUT_FIX_ROUTE  ?= special
CUT_FIX_POINTS = flow/cut_fix_points.txt
CUT_FIX_ODB    = $(FLOW_RESULTS)/5_2_cut_fix.odb

$(CUT_FIX_ODB): $(PIN_FIX_ODB) $(CUT_FIX_POINTS) flow/cut_fix.tcl flow/cut_fix_release.tcl flow/special_wires.tcl
	if grep -qv '^[[:space:]]*\(#\|$$\)' $(CUT_FIX_POINTS); then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cut_fix.tcl RUN_LOG_NAME_STEM=5_2_cut_fix CUT_FIX_INPUT_DB=5_2_pin_fix.odb \
	    CUT_FIX_POINTS=$(abspath $(CUT_FIX_POINTS)) CUT_FIX_OUTPUT_DB=$(abspath $(FLOW_RESULTS))/5_2_cut_fix_edit.odb \
	    CUT_FIX_LIST=$(abspath $(FLOW_RESULTS))/5_2_cut_fix_list.txt && \
	  ECO_EDIT_NAME=5_2_cut_fix_edit.odb ECO_ROUTE_STEM=5_2_cut_fix_route flow/eco_route.sh $(FLOW_RESULTS) \
	    $(FLOW_WORK)/logs/asap7/$(DESIGN)/base $(abspath $(FLOW_RESULTS))/5_2_cut_fix_routed.odb $(ECO_ROUTE_ATTEMPTS) $(ORFS) NUM_CORES=$(ROUTE_CORES) ECO_ROUTE=$(CUT_FIX_ROUTE) && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/cut_fix_release.tcl RUN_LOG_NAME_STEM=5_2_cut_fix_release \
	    CUT_FIX_ROUTED_DB=5_2_cut_fix_routed.odb CUT_FIX_LIST=$(abspath $(FLOW_RESULTS))/5_2_cut_fix_list.txt \
	    CUT_FIX_OUTPUT_DB=$(abspath $@); \
	else cp $(PIN_FIX_ODB) $@; fi

$(ROUTED_ODB): $(CUT_FIX_ODB)
	cp $(CUT_FIX_ODB) $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# FILL, FINAL REPORT AND GDS
$(FINAL_GDS): $(ROUTED_ODB) flow/layer_rc.tcl
	$(ORFS) do-finish do-gds

# FLOORPLAN CHECK
# The check must pass on the placed database and fail on one with a request
# pin moved to the east edge.
FLOORCHECK_BAD = $(FLOW_WORK)/floorcheck_pin_moved.odb

.PHONY: floorplan_check floorplan_check_case

floorplan_check: $(PLACED_ODB)
	openroad -exit -no_init -db $(PLACED_ODB) scripts/check_floorplan.tcl

floorplan_check_case: $(PLACED_ODB)
	PLACED_ODB=$(PLACED_ODB) BAD_ODB=$(FLOORCHECK_BAD) openroad -exit -no_init tests/cases/floorplan_pin_moved.tcl
	! openroad -exit -no_init -db $(FLOORCHECK_BAD) scripts/check_floorplan.tcl > $(FLOW_WORK)/floorplan_check_case.log
	grep -q "^FAIL  pin-sides .*req_data\[0\] on east" $(FLOW_WORK)/floorplan_check_case.log
	@echo "floorplan check rejects a pin on the wrong edge"

# PLACEMENT PICTURE
PLACED_PNG = $(FLOW_WORK)/placement.png

.PHONY: place_picture
place_picture: $(PLACED_PNG)

$(PLACED_PNG): $(PLACED_ODB) flow/picture.tcl flow/picture_run.tcl
	PICTURE_ODB=$(PLACED_ODB) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_run.tcl
	test -s $@
