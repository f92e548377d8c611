# HAND-OFF VIEWS
# Views of the routed block for the chip: GDS, abstract, netlists, extracted
# parasitics, timing models and stand-alone constraints. A second level, such
# as the kit-update ECO, is built by naming its database, netlist, GDS and kit:
#   make handoff HANDOFF_LEVEL=eco HANDOFF_DB=$(ECO_DB) HANDOFF_NETLIST=... HANDOFF_GDS=... KIT=build/...
HANDOFF_LEVEL   ?= base
HANDOFF_DB      ?= $(FINAL_ODB)
HANDOFF_NETLIST ?= $(FLOW_RESULTS)/6_final.v
HANDOFF_GDS     ?= $(FINAL_GDS)
KIT             ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_OUT      = build/handoff/$(HANDOFF_LEVEL)
HANDOFF_CORNERS  = SS TT FF
HANDOFF_MODES    = func shift

HANDOFF_ENV = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_KIT=$(KIT) HANDOFF_OUT=$(HANDOFF_OUT)
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 2
HANDOFF_STA = sta -no_init -no_splash -exit

HANDOFF_SPEF  = $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(DESIGN)_%.spef)
HANDOFF_LIB   = $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(DESIGN)_%.lib)
HANDOFF_EARLY = $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/$(DESIGN)_%_early.lib)
HANDOFF_SDC   = $(HANDOFF_MODES:%=$(HANDOFF_OUT)/$(DESIGN)_%.sdc)
HANDOFF_VIEWS = $(HANDOFF_OUT)/$(DESIGN).gds $(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB) $(HANDOFF_EARLY)
HANDOFF_COMPARE = $(HANDOFF_CORNERS:%=$(HANDOFF_OUT)/check/compare_%.txt)

.PHONY: handoff handoff_views handoff_check handoff_check_case

# Every openroad and sta session here loads the whole block, so they run one at a time.
# The bad models (handoff_check_case) run with every level's views, so that
# make signoff sees the model check reject them on the same views it passed.
handoff:
	$(MAKE) --no-print-directory -j1 handoff_views
	$(MAKE) --no-print-directory -j1 -k handoff_check handoff_check_case

handoff_views: $(HANDOFF_VIEWS)

# GDS
# The flow's own GDS rule would pull in the whole flow, so the copy is
# compared on every run instead of listing the GDS as a prerequisite.
.PHONY: $(HANDOFF_OUT)/$(DESIGN).gds
$(HANDOFF_OUT)/$(DESIGN).gds:
	@test -f $(HANDOFF_GDS) || { echo "handoff: FAIL, no $(HANDOFF_GDS)"; exit 1; }
	@mkdir -p $(HANDOFF_OUT)/logs
	cmp -s $(HANDOFF_GDS) $@ || cp $(HANDOFF_GDS) $@

# PARASITICS
$(HANDOFF_SPEF) &: $(HANDOFF_DB) scripts/handoff_extract.tcl scripts/handoff_setup.tcl
	@mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_extract.tcl > $(HANDOFF_OUT)/logs/extract.log 2>&1 || { tail -n 20 $(HANDOFF_OUT)/logs/extract.log; exit 1; }

# ABSTRACT AND NETLISTS
$(HANDOFF_OUT)/$(DESIGN).lef $(HANDOFF_OUT)/$(DESIGN).v $(HANDOFF_OUT)/$(DESIGN)_pg.v &: $(HANDOFF_DB) scripts/handoff_views.tcl scripts/handoff_setup.tcl
	@mkdir -p $(HANDOFF_OUT)/logs
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl > $(HANDOFF_OUT)/logs/views.log 2>&1 || { tail -n 20 $(HANDOFF_OUT)/logs/views.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_OUT)/logs/views.log

# STAND-ALONE CONSTRAINTS
# Each is read back into sta on the plain netlist, and any warning fails it.
$(HANDOFF_OUT)/$(DESIGN)_%.sdc: $(HANDOFF_SPEF) $(HANDOFF_OUT)/$(DESIGN).v constraints/$(DESIGN).sdc scripts/handoff_sdc.tcl scripts/handoff_sdc_read.tcl scripts/handoff_sdc_check.sh
	$(HANDOFF_ENV) HANDOFF_MODE=$* $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl > $(HANDOFF_OUT)/logs/sdc_$*.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_OUT)/logs/sdc_$*.log; exit 1; }
	$(HANDOFF_ENV) scripts/handoff_sdc_check.sh $* || { rm -f $@; exit 1; }

# TIMING MODELS
$(HANDOFF_OUT)/$(DESIGN)_%.lib $(HANDOFF_OUT)/check/output_arrivals_%.tsv: $(HANDOFF_OUT)/$(DESIGN)_%.spef $(HANDOFF_OUT)/$(DESIGN)_func.sdc scripts/handoff_model.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_OPENROAD) scripts/handoff_model.tcl > $(HANDOFF_OUT)/logs/model_$*.log 2>&1 || { rm -f $(HANDOFF_OUT)/$(DESIGN)_$*.lib $(HANDOFF_OUT)/check/output_arrivals_$*.tsv; tail -n 20 $(HANDOFF_OUT)/logs/model_$*.log; exit 1; }

# The early copy has each output's clock-to-output moved by the gap between
# its early and late arrival, for hold at the top.
$(HANDOFF_OUT)/$(DESIGN)_%_early.lib: $(HANDOFF_OUT)/$(DESIGN)_%.lib $(HANDOFF_OUT)/check/output_arrivals_%.tsv scripts/handoff_early_model.tcl
	tclsh scripts/handoff_early_model.tcl $(HANDOFF_OUT)/$(DESIGN)_$*.lib $(HANDOFF_OUT)/check/output_arrivals_$*.tsv $@ > $(HANDOFF_OUT)/logs/early_model_$*.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_OUT)/logs/early_model_$*.log; exit 1; }
	@cat $(HANDOFF_OUT)/logs/early_model_$*.log

# MODELS AGAINST FULL TIMING
# The full netlist is timed in one sta session and the model, in a wrapper, in
# another, because the model's cell has the block's own name.
handoff_check: $(HANDOFF_COMPARE)

.PRECIOUS: $(HANDOFF_OUT)/check/full_%.tsv $(HANDOFF_OUT)/check/output_arrivals_%.tsv

$(HANDOFF_OUT)/check/full_%.tsv: $(HANDOFF_OUT)/$(DESIGN)_%.spef $(HANDOFF_OUT)/$(DESIGN)_func.sdc scripts/handoff_check_full.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_STA) scripts/handoff_check_full.tcl > $(HANDOFF_OUT)/logs/check_full_$*.log 2>&1 || { rm -f $@; tail -n 20 $(HANDOFF_OUT)/logs/check_full_$*.log; exit 1; }

$(HANDOFF_OUT)/check/compare_%.txt: $(HANDOFF_OUT)/check/full_%.tsv $(HANDOFF_OUT)/$(DESIGN)_%.lib $(HANDOFF_OUT)/$(DESIGN)_%_early.lib scripts/handoff_check_model.tcl
	$(HANDOFF_ENV) HANDOFF_CORNER=$* $(HANDOFF_STA) scripts/handoff_check_model.tcl > $(HANDOFF_OUT)/logs/check_model_$*.log 2>&1; \
	  status=$$?; grep -A 100 "^interface" $(HANDOFF_OUT)/logs/check_model_$*.log || tail -n 20 $(HANDOFF_OUT)/logs/check_model_$*.log; \
	  if [ $$status -ne 0 ]; then mv $@ $@.failed 2>/dev/null; exit 1; fi

# BAD MODELS
# The SS model with the first checked output's clock-to-output arc 60 ps
# slower must fail the comparison on that port's setup, and the early SS model
# with the same arc 20 ps later must fail it on that port's hold.
HANDOFF_BAD = $(HANDOFF_OUT)/check/bad_model
HANDOFF_BAD_EARLY = $(HANDOFF_OUT)/check/bad_early_model
handoff_check_case: $(HANDOFF_OUT)/check/full_SS.tsv $(HANDOFF_OUT)/$(DESIGN)_SS.lib $(HANDOFF_OUT)/$(DESIGN)_SS_early.lib
	@mkdir -p $(HANDOFF_BAD) $(HANDOFF_BAD_EARLY)
	port=$$(awk -F'\t' '$$2 == "output" { print $$3; exit }' $(HANDOFF_OUT)/check/full_SS.tsv); \
	tests/cases/make_bad_model.sh $(HANDOFF_OUT)/$(DESIGN)_SS.lib $(HANDOFF_BAD)/$(DESIGN)_SS.lib $$port && \
	! $(HANDOFF_ENV) HANDOFF_CORNER=SS HANDOFF_MODEL=$(HANDOFF_BAD)/$(DESIGN)_SS.lib HANDOFF_REPORT=$(HANDOFF_BAD)/compare_SS.txt $(HANDOFF_STA) scripts/handoff_check_model.tcl > $(HANDOFF_BAD)/check.log 2>&1 && \
	grep -F " $$port " $(HANDOFF_BAD)/check.log && \
	awk -v port="$$port" '$$2 == port { exit !($$6 < -50) }' $(HANDOFF_BAD)/check.log
	@tail -n 1 $(HANDOFF_BAD)/check.log
	@echo "model check rejects a clock-to-output arc 60 ps slow"
	port=$$(awk -F'\t' '$$2 == "output" { print $$3; exit }' $(HANDOFF_OUT)/check/full_SS.tsv); \
	tests/cases/make_bad_model.sh $(HANDOFF_OUT)/$(DESIGN)_SS_early.lib $(HANDOFF_BAD_EARLY)/$(DESIGN)_SS_early.lib $$port 20 && \
	! $(HANDOFF_ENV) HANDOFF_CORNER=SS HANDOFF_EARLY_MODEL=$(HANDOFF_BAD_EARLY)/$(DESIGN)_SS_early.lib HANDOFF_REPORT=$(HANDOFF_BAD_EARLY)/compare_SS.txt $(HANDOFF_STA) scripts/handoff_check_model.tcl > $(HANDOFF_BAD_EARLY)/check.log 2>&1 && \
	grep -F " $$port " $(HANDOFF_BAD_EARLY)/check.log && \
	awk -v port="$$port" '$$2 == port { exit !($$9 > 15) }' $(HANDOFF_BAD_EARLY)/check.log
	@tail -n 1 $(HANDOFF_BAD_EARLY)/check.log
	@echo "model check rejects an early clock-to-output arc 20 ps late"
