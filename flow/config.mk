# xcdr on ASAP7

export DESIGN_NAME = xcdr
export PLATFORM = asap7
export XCDR_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export XCDR_FLOW = $(XCDR_HOME)/flow

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(XCDR_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1

# Keep even the smallest modules, so that the scan scripts find the
# synchronizer and reset synchronizer flops by their module
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SDC_FILE = $(XCDR_FLOW)/xcdr_flow.sdc
export XCDR_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 941
export CORNER = WC

# Full and half adders map to slow cells, so leave adders to ABC
export ADDER_MAP_FILE =

# Threshold voltages
# Synthesis and placement map to LVT and RVT only. SLVT is loaded for timing
# repair after the clock tree, which lifts its dont-use and caps its share.
export ASAP7_USE_VT = LVT RVT SLVT
export XCDR_SLVT_CELLS = *_ASAP7_75t_SL
export XCDR_SLVT_MAX_SHARE = 0.35

# The platform assigns DONT_USE_CELLS after this file, so override it. DFFHQx4
# has no scan equivalent, so every flop maps to DFFHQN and can become an SDFH.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* $(XCDR_SLVT_CELLS)

# Macros
export XCDR_MACROS = fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(XCDR_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(XCDR_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The macros have one typical view, which both corners take with a derate.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export XCDR_OUTLINE = $(XCDR_FLOW)/outline.tcl
export DIE_AREA := $(shell echo 'source $(XCDR_OUTLINE); puts $$die_area' | tclsh)
export CORE_AREA := $(shell echo 'source $(XCDR_OUTLINE); puts $$core_area' | tclsh)
export POST_FLOORPLAN_TCL = $(XCDR_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(XCDR_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(XCDR_FLOW)/macros.tcl
export TAPCELL_TCL = $(XCDR_FLOW)/tapcell.tcl
export PDN_TCL = $(XCDR_FLOW)/pdn.tcl
export POST_PDN_TCL = $(XCDR_FLOW)/supply_pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(XCDR_FLOW)/global_place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(XCDR_FLOW)/global_place_post.tcl

# Clock tree
export LAYER_PARASITICS_FILE = $(XCDR_FLOW)/set_rc.tcl
export PRE_CTS_TCL = $(XCDR_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(XCDR_FLOW)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The clock tree stage copies wide clock gates (flow/clock_gate_split.tcl)
# unless XCDR_CLOCK_GATE_SPAN=0 in the environment. With the copies the tree
# builder adds no dummy loads: on run 11's placement the copies' own trees
# cost about 60 um2 of buffers, and the dummy loads another 30 um2, against
# 2 ps of skew.
ifneq ($(strip $(XCDR_CLOCK_GATE_SPAN)),0)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
endif
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(XCDR_FLOW)/global_route_pre.tcl

# In run 9 one M2 short between two nets of a write side stayed from the 22nd
# pass to past the 42nd, and the router runs to its 64th pass while any
# violation is left (passes of 1 to 15 minutes there). Stop at the 30th; the
# ECO stage reroutes the nets of whatever the router leaves.
export DETAILED_ROUTE_END_ITERATION = 30

# Final layout
export PRE_FINAL_REPORT_TCL = $(XCDR_FLOW)/final_pre.tcl
