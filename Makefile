DESIGN     := hagfish_home
CONFIG     := signoff/$(DESIGN).toml
NUM_CORES  ?= 12
export NUM_CORES
# Detailed routing runs on 14 threads: the first routing is the longest stage
# by far (3 h 38 min on 12 threads on route-05's machine) and nothing runs
# beside it. In make signoff the ECO level follows the frozen level's checks,
# so that no routing runs beside a sign-off run.
ROUTE_CORES ?= 14

.PHONY: all test unit line_rate ci ci_flow early floorcheck clean

all: test

include mk/flow.mk
include mk/signoff.mk
-include mk/model.mk
-include mk/handoff.mk
-include mk/pictures.mk
-include mk/eco.mk

# CHECKS RUN ON EVERY LANDING
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

unit:
	bash tests/unit/run.sh

line_rate:
	bash tests/line_rate/run.sh build/line_rate

EARLY_OUT ?= build/signoff/early

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out $(EARLY_OUT)

floorcheck: floorplan_check floorplan_check_case

# CI
# The CI build stops after global placement, without the timing- and
# routability-driven passes and without stage metrics, to stay within its time.
# Its placement serves the placement checks, the floorplan check and --early;
# legality and the figures come from the full flow.
CI_FLOW = FLOW_WORK=build/ci EARLY_OUT=build/signoff/ci_early \
	PLACE_STEPS="do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
	PLACED_ODB=build/ci/results/asap7/$(DESIGN)/base/3_3_place_gp.odb PLACE_CHECK_LEGAL=0 \
	FLOW_EXTRA="GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0 SKIP_REPORT_METRICS=1 \
	  POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/ci_place.tcl PLACE_CHECK_SLACK=0"

ci:
	$(MAKE) -j3 --output-sync=target unit test ci_flow

ci_flow:
	$(MAKE) -j2 --output-sync=target $(CI_FLOW) early floorcheck

clean:
	rm -rf build/$(DESIGN) build/ci build/signoff
