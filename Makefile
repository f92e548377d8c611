DESIGN     := hagfish_home
CONFIG     := signoff/$(DESIGN).toml
NUM_CORES  ?= 8
export NUM_CORES

.PHONY: all test unit ci early floorcheck clean

all: test

include mk/flow.mk
-include mk/model.mk

# CHECKS RUN ON EVERY LANDING
test:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/test

unit:
	bash tests/unit/run.sh

early: $(PLACED_ODB)
	signoff run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

floorcheck: floorplan_check floorplan_check_case

ci: unit test early floorcheck

clean:
	rm -rf build/$(DESIGN) build/signoff
