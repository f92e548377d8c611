export DESIGN_NAME     = hagfish_home
export DESIGN_NICKNAME = hagfish_home
export PLATFORM        = asap7

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export FLOW_SCRIPTS = $(PROJECT_DIR)/flow

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/hagfish_home.sdc

# The flow keeps only a canonical copy of SDC_FILE, so the hooks that re-read
# the constraints after the clock tree take the source from here.
export HAGFISH_SDC = $(SDC_FILE)

# LIBRARIES
# LVT comes first, so flops, ties and clock buffers start in LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast

export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                    $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                    $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Both macros have a LEF and Liberty but no layout.
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The stock adder map and the default ABC pass give slow arithmetic on this kit.
# -nofsm keeps every state register in the RTL's own encoding: with the FSM
# pass, the tracker's 2-bit payload read user came out as a 4-bit one-hot, and
# the check against the RTL then left the 218 registers loaded on its decodes
# without a partner.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_HIERARCHICAL = 0

# Register arrays become flops before synth sees them, so they keep their
# word and bit names for the RTL comparison at sign-off.
export SYNTH_CANONICALIZE_TCL = $(FLOW_SCRIPTS)/synth_memories.tcl

# FLOORPLAN
export DIE_AREA  = 0 0 259.2 129.6
export CORE_AREA = 2.16 2.16 257.04 127.44

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/pins.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/supply_check.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Stage metrics cost several minutes a stage at this size. The run records
# take their figures from the own checks and from signoff instead.
export SKIP_REPORT_METRICS = 1
export PLACE_DENSITY = 0.58
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_check.tcl

# CLOCK TREE
# Port budgets move with the tree, so the constraints are read again after it
# and timing is repaired there instead of inside the tree step.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -sink_clustering_max_diameter 30 \
                  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
                  -root_buf BUFx12f_ASAP7_75t_SL
# MARGINS
# Setup: the frozen database keeps 35 ps at SS for the kit update, and on the
# second pass the extracted slack of the worst endpoints came out up to 7.5 ps
# below the global-route estimate, so the repairs aim 45 ps above zero.
# Hold: the estimate read +5.0 ps where sign-off read -1.9 at FF, so the
# margin is 8 ps. Scan links are buffered to the same margin by rule, and the
# ECO on the routed database takes what remains with extracted parasitics.
# Slew: 9 pins came out up to 8% over the limit after extraction.
export SETUP_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = 8
export SLEW_MARGIN = 15
export CAP_MARGIN = 10

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/pre_grt.tcl

# FIRST DETAILED ROUTING
# The first routing runs to its end, so that the timing ECO's extraction
# reads the wires of a finished routing and ECO_ROUTE = held or touched has
# wires to keep (flow/eco.tcl checks that). Route-07: 1 h 37 min on 14
# threads, 0 violations after the eighth iteration. FIRST_ROUTE_ITERATIONS = 1
# stops it after its second iteration (the router counts from 0 and stops
# after the one named; route-07: 23,059 and 2,817 markers, 58 of the 97
# minutes), which serves ECO_ROUTE = all only, with the ECO then made on the
# parasitics of an unfinished routing.
export FIRST_ROUTE_ITERATIONS ?= 64
export DETAILED_ROUTE_END_ITERATION = $(FIRST_ROUTE_ITERATIONS)

# TIMING ECO ON THE ROUTED DATABASE
# On extracted parasitics. ECO_ROUTE = held keeps every wire that the edit did
# not remove and routes the touched nets and their neighbours' nets only:
# flow/eco_route.tcl gives each kept wire a FIXED path in front
# (flow/held_wires.tcl), so the router leaves it as it is, and takes that path
# off again after the routing; scripts/check_held_wires.tcl compares the kept
# wires entry by entry. Kept wires that the router read as ROUTED stopped the
# ECO with DRT-1231 on pins that nothing had touched: twice on route-03, three
# times on route-04 (runs/route-04). ECO_ROUTE = all destroys every signal
# wire and routes the block again within its guides, which took 1 h 46 min on
# route-04. ECO_ROUTE = touched
# keeps the wires as ROUTED and routes the touched nets, their neighbours'
# nets and every scan enable net again, with flow/eco_route.sh adding the
# cell of each pin reported by DRT-1231, up to ECO_ROUTE_ATTEMPTS routings.
# On route-07 the held routing stopped with DRT-1231 in each of its four
# finished attempts, each on a pin of a held net, two of them the same scan
# enable pins that stopped route-04's touched-nets routing (runs/route-07).
# Routing every net again (ECO_ROUTE = all) ended without it on this block
# (route-03, route-04, route-08 to route-10), but took 1 h 10 min to 2 h on 14
# threads, the second longest stage of the flow.
# ECO_ROUTE = special holds every net that kept its wire as a special net
# (flow/special_wires.tcl): the router then neither routes those nets nor
# needs access points on their pins. On the flow's gcd it routed only the
# nets without a wire and gave every held wire back unchanged; it routed the
# cut-spacing fix on route-08 (1 net, 86,630 held wires unchanged) and both
# rounds of the kit-update ECO (runs/kit-02, kit-03) without DRT-1231. It is
# the default from route-11 on, so that the timing ECO routes only the nets
# it touched and their neighbours' nets.
export ECO_ROUTE ?= special
# Routed again in full, route-03 came out 13.6 ps of setup at SS and about 5 ps of
# hold at FF below the edit's estimate. The setup margin is design review
# D12's aim of 50 ps plus 10 of that loss. Route-04's full re-route came out
# at +52.9 ps of setup at SS and +1.1 ps of hold at FF in sign-off against an
# estimate of +62.8 and +8.0 ps, with a hold margin of 8 ps. A margin of 10 ps
# put buffers ahead of 887 scan inputs on route-07 (7 at 8 ps on route-04),
# 1,249 cells new, moved or resized and 19,283 nets to route, whose first
# held routing took about an hour before it stopped with DRT-1231. With the
# other wires held, only the touched nets move from the edit's estimate, so
# the margin is 8 ps there, and 10 ps when every net is routed again.
export ECO_SETUP_MARGIN = 60
export ECO_HOLD_MARGIN = $(if $(filter held special,$(ECO_ROUTE)),8,10)
export ECO_SLEW_MARGIN = 10
# A leaf above 57 ps of clock slew at SS is split. On route-02's worst leaf SS
# read 94.0 ps where TT, which the limit of 60 ps applies to, read 90.7.
export ECO_CLOCK_SLEW = 57

# FINISH
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
