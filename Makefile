DESIGN     := hagfish_home
CONFIG     := signoff/$(DESIGN).toml
NUM_CORES  ?= 8
export NUM_CORES

.PHONY: all test ci early floorcheck signoff clean

all: test

include mk/flow.mk
-include mk/model.mk

# CHECKS RUN ON EVERY LANDING
test:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/test

early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

floorcheck: place
	openroad -exit -no_init scripts/check_floorplan.tcl $(PLACED_ODB)

ci: test early floorcheck

clean:
	rm -rf build/$(DESIGN) build/signoff
