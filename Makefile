# Zapateado-XCDR build

NUM_CORES ?= 4
SIGNOFF_CONFIG = signoff/xcdr.toml

.PHONY: all bench ci ci-function ci-flow early eco-resume-test model signoff

all: place

include flow/flow.mk

# Model checks, outside CI
model:
	$(MAKE) -f model/Makefile model

# Testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# Testbench at the ends of the accepted REORDER_DEPTH range
# The signoff bench may not override a parameter, so each depth is built here
# from a copy of the top whose REORDER_DEPTH default is changed.
BENCH_DEPTHS = 4 10
BENCH_DEPTH_SEEDS = 1 2 3
BENCH_DEPTH_OUT = build/bench-depth
BENCH_DEPTH_JOBS = 3
design_files = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join(design$(1)))')
BENCH_DEPTH_RTL := $(call design_files,["files"])
BENCH_DEPTH_TB := $(call design_files,["bench"]["files"])
MACRO_MODELS = macros/fakeregfile_128x64.v macros/fakeram_256x128.v

# Compile the insertion test alone. The full bench's test sequence is one
# coroutine that takes gcc over three minutes, the insertion test a few seconds.
VERILATOR_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-initial unique --x-assign unique --output-split-cfuncs 1000 --build-jobs $(BENCH_DEPTH_JOBS) \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -DXCDR_TB_INSERTION_ONLY --top-module xcdr_tb -o bench

.PHONY: bench-depth $(BENCH_DEPTHS:%=bench-depth-%)

bench-depth: $(BENCH_DEPTHS:%=bench-depth-%)

$(BENCH_DEPTHS:%=bench-depth-%): bench-depth-%:
	@echo "Bench at REORDER_DEPTH $*: build"
	@rm -rf $(BENCH_DEPTH_OUT)/$* && mkdir -p $(BENCH_DEPTH_OUT)/$*

# Change the default of the top's copy, and stop if the parameter line has moved
	sed 's/^\(  parameter int REORDER_DEPTH = \)[0-9]*$$/\1$*/' rtl/xcdr.sv > $(BENCH_DEPTH_OUT)/$*/xcdr.sv
	grep -q '^  parameter int REORDER_DEPTH = $*$$' $(BENCH_DEPTH_OUT)/$*/xcdr.sv

# Build with the kit's clock gate model
	python3 -c 'import sys; sys.path.insert(0, "scripts"); import asap7_cells; asap7_cells.write_library({"ICGx1_ASAP7_75t_R"}, "$(BENCH_DEPTH_OUT)/$*/cells.v")'
	$(VERILATOR_BENCH) --Mdir $(BENCH_DEPTH_OUT)/$*/obj $(BENCH_DEPTH_OUT)/$*/cells.v $(MACRO_MODELS) \
	  $(patsubst rtl/xcdr.sv,$(BENCH_DEPTH_OUT)/$*/xcdr.sv,$(BENCH_DEPTH_RTL)) $(BENCH_DEPTH_TB) \
	  > $(BENCH_DEPTH_OUT)/$*/build.log 2>&1 || { tail -n 20 $(BENCH_DEPTH_OUT)/$*/build.log; exit 1; }

# Pass only a run whose last own line is BENCH PASS
	@status=0; \
	for seed in $(BENCH_DEPTH_SEEDS); do \
	  log=$(BENCH_DEPTH_OUT)/$*/insertion_stalls.seed$$seed.log; \
	  start=$$(date +%s); \
	  timeout 300 $(BENCH_DEPTH_OUT)/$*/obj/bench +verilator+seed+$$seed +test=insertion_stalls > $$log 2>&1; \
	  code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	    echo "PASS REORDER_DEPTH $* test=insertion_stalls seed $$seed ($$(( $$(date +%s) - start )) s)"; \
	  else \
	    grep 'ERROR\|BENCH FAIL\|%Error' $$log | head -n 5; \
	    echo "FAIL REORDER_DEPTH $* test=insertion_stalls seed $$seed (exit $$code, see $$log)"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# Full sign-off from the routed, streamed layout, with the project's own
# measurements on the final netlist and extracted parasitics. Both always run.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/full || status=1; \
	$(MAKE) -k measure MEASURE_SPEF=$(FLOW_RESULTS)/6_final.spef MEASURE_OUT=build/measure || status=1; \
	exit $$status

# Continuous integration
ci: eco-resume-test bench-depth ci-function ci-flow

# The ECO stage's make logic, with a stub in place of the flow
eco-resume-test:
	sh scripts/eco_resume_test.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

ci-flow: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early
	$(MAKE) check-floorplan
	$(MAKE) register-clocks MEASURE_ODB=$(FLOW_RESULTS)/3_place.odb
	$(MAKE) long-net-repeaters-test

# Project measurements
# Targets of the specification that signoff does not measure. Give the
# database and netlist as MEASURE_ODB and MEASURE_NETLIST, and extracted
# parasitics as MEASURE_SPEF, which otherwise are estimated from placement.
MEASURE_ODB ?= $(FLOW_RESULTS)/6_final.odb
MEASURE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
MEASURE_SPEF ?=
XCHECK_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
MEASURE_OUT ?= build/measure
MEASURE_ENV = FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 XCDR_ODB=$(MEASURE_ODB) XCDR_SPEF=$(MEASURE_SPEF)
OPENROAD_RUN = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Read one of the flow's settings, such as a corner's Liberty files
flow_setting = $(shell $(FLOW_MAKE) print-$(1) | sed -n 's/^$(1): //p')

.PHONY: measure register-clocks clock-report gray-report slvt-share utilization scan-shift xcheck

measure: register-clocks clock-report gray-report slvt-share utilization scan-shift xcheck

# A clock reaches every register in both modes. Whether it does is the same at
# every corner, so the slow one serves.
register-clocks:
	@status=0; \
	for mode in func shift; do \
	  $(MEASURE_ENV) XCDR_CORNER=slow XCDR_MODE=$$mode XCDR_LIBS="$(call flow_setting,SLOW_LIB_FILES)" \
	    $(OPENROAD_RUN) scripts/register_clocks.tcl || status=1; \
	done; \
	exit $$status

# One openroad session for each corner and mode, since a session with
# several corners mixes their clock latencies
clock-report:
	@status=0; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libraries="$(call flow_setting,SLOW_LIB_FILES)"; else libraries="$(call flow_setting,FAST_LIB_FILES)"; fi; \
	  for mode in func shift; do \
	    $(MEASURE_ENV) XCDR_CORNER=$$corner XCDR_MODE=$$mode XCDR_LIBS="$$libraries" \
	      $(OPENROAD_RUN) scripts/clock_report.tcl || status=1; \
	  done; \
	done; \
	exit $$status

gray-report:
	@mkdir -p $(MEASURE_OUT)
	@status=0; \
	rm -f $(MEASURE_OUT)/gray_report*.txt; \
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libraries="$(call flow_setting,SLOW_LIB_FILES)"; else libraries="$(call flow_setting,FAST_LIB_FILES)"; fi; \
	  $(MEASURE_ENV) XCDR_CORNER=$$corner XCDR_MODE=func XCDR_LIBS="$$libraries" XCDR_REPORT=$(MEASURE_OUT)/gray_report_$$corner.txt \
	    $(OPENROAD_RUN) scripts/gray_report.tcl || status=1; \
	done; \
	cat $(MEASURE_OUT)/gray_report_slow.txt $(MEASURE_OUT)/gray_report_fast.txt > $(MEASURE_OUT)/gray_report.txt || status=1; \
	echo "Gray report: $(MEASURE_OUT)/gray_report.txt"; \
	exit $$status

slvt-share:
	$(MEASURE_ENV) $(OPENROAD_RUN) scripts/slvt_share.tcl

utilization:
	$(MEASURE_ENV) $(OPENROAD_RUN) scripts/utilization.tcl

scan-shift:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift.py $(MEASURE_NETLIST) $(MEASURE_OUT)/scan_shift

xcheck:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/xcheck.py $(XCHECK_NETLIST) $(MEASURE_OUT)/xcheck
