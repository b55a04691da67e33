# Implementation flow targets

# The flow settings read the outline script, which needs the platform files
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

NUM_CORES ?= 4
FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/xcdr/base
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts route eco final handoff check-floorplan clean-flow

synth:
	$(FLOW_MAKE) synth

floorplan:
	$(FLOW_MAKE) floorplan

place:
	$(FLOW_MAKE) place

cts:
	$(FLOW_MAKE) cts

route:
	$(FLOW_MAKE) route

# Repair the last violations on the routed database, once for each routing.
# Extraction rewrites the routed wires, so it runs in a session of its own.
# When the router stops on pins without an access point, the stage lists
# their cells and ends; it then runs again, up to four attempts in all, and
# drops the wires around the listed cells before it routes.
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/xcdr/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/xcdr/base
ECO_NO_ACCESS = $(FLOW_REPORTS)/5_4_eco_no_access.txt

eco: route
	@if [ ! -f $(FLOW_RESULTS)/5_route_eco.done ] || [ $(FLOW_RESULTS)/5_route.odb -nt $(FLOW_RESULTS)/5_route_eco.done ]; then \
	  $(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract run || exit 1; \
	  rm -f $(ECO_NO_ACCESS); \
	  touch $(ECO_NO_ACCESS); \
	  attempt=1; listed=0; \
	  until XCDR_ECO_DROP_INSTS="$${XCDR_ECO_DROP_INSTS:-} $$(cat $(ECO_NO_ACCESS))" \
	    $(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run; do \
	    cp $(FLOW_LOGS)/5_4_eco.log $(FLOW_LOGS)/5_4_eco_attempt$$attempt.log; \
	    now=$$(wc -l < $(ECO_NO_ACCESS)); \
	    if [ $$attempt -ge 4 ] || [ $$now -le $$listed ]; then exit 1; fi; \
	    listed=$$now; \
	    attempt=$$((attempt + 1)); \
	    echo "ECO: attempt $$attempt"; \
	  done; \
	  touch $(FLOW_RESULTS)/5_route_eco.done; \
	fi

final: eco
	$(FLOW_MAKE) finish

# Hand-off views, each corner's Liberty in a session of its own, since with
# both corners loaded the fast view takes the slow clock-to-output delays
HANDOFF = $(CURDIR)/build/handoff

handoff: final
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
	  $(FLOW_MAKE) CORNERS=$$corner do-generate_abstract || exit 1; \
	  mv $(FLOW_RESULTS)/xcdr_$$corner.lib $(HANDOFF)/ || exit 1; \
	done
	cp $(FLOW_RESULTS)/xcdr.lef $(FLOW_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/
	cp constraints/xcdr_func.sdc constraints/xcdr_shift.sdc constraints/xcdr_scan_chains.tcl $(HANDOFF)/
	ls -l $(HANDOFF)

check-floorplan:
	openroad -no_init -no_splash -threads $(NUM_CORES) -db $(FLOW_RESULTS)/3_place.odb -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(FLOW_WORK)
