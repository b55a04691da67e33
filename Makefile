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

# Full sign-off from the routed, streamed layout, with the project's own
# measurements on the final netlist and extracted parasitics. Both always run.
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --out build/signoff/full || status=1; \
	$(MAKE) -k measure MEASURE_SPEF=$(FLOW_RESULTS)/6_final.spef MEASURE_OUT=build/measure || status=1; \
	exit $$status

# Continuous integration
ci: eco-resume-test ci-function ci-flow

# The ECO stage's make logic, with a stub in place of the flow
eco-resume-test:
	sh scripts/eco_resume_test.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

ci-flow: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early
	$(MAKE) check-floorplan
	$(MAKE) register-clocks MEASURE_ODB=$(FLOW_RESULTS)/3_place.odb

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
