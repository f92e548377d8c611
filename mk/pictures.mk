# PLACEMENT BY UNIT
# Each main unit in its own colour on the placed database, with the measures
# (centroids, pins, cross-unit nets) written beside the picture.
UNIT_WORK   ?= build/units
UNIT_PNG     = $(UNIT_WORK)/units.png
UNIT_REPORT  = $(UNIT_WORK)/unit_measures.txt

.PHONY: unit_picture
unit_picture: $(UNIT_PNG)

$(UNIT_PNG): $(PLACED_ODB) flow/unit_picture.tcl
	@mkdir -p $(UNIT_WORK)
	UNIT_ODB=$(PLACED_ODB) UNIT_PNG=$(abspath $@) UNIT_REPORT=$(UNIT_REPORT) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 flow/unit_picture.tcl > $(UNIT_WORK)/unit_picture.log
	test -s $@ && test -s $(UNIT_REPORT)

# LAYOUT OF THE FROZEN ROUTED DATABASE
ROUTE_PNG = $(CHECKS)/route.png

.PHONY: route_picture
route_picture: $(ROUTE_PNG)

$(ROUTE_PNG): $(FINAL_GDS) flow/picture.tcl flow/picture_run.tcl
	@mkdir -p $(CHECKS)
	PICTURE_ODB=$(FINAL_ODB) PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_run.tcl > $(CHECKS)/route_picture.log 2>&1
	test -s $@
