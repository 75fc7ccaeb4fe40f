# ----------------------------------------------------------------------------
# records.mk
# Timing, hold buffer and power tables of a sign-off run
# ----------------------------------------------------------------------------

SIGNOFF_DIR  ?= $(SIGNOFF_OUT)/$(TOP)-$(REVISION)
RECORD_DIR   := $(FLOW_BUILD)/record
RECORD_CASES := $(FLOW_BUILD)/record_cases

RECORD_INPUTS = $(SIGNOFF_DIR)/report.json $(SIGNOFF_DIR)/power/instances.tsv $(SIGNOFF_DIR)/layout/final.v \
  $(SIGNOFF_DIR)/parasitics/SS.spef $(SIGNOFF_DIR)/parasitics/FF.spef \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(SIGNOFF_DIR)/timing/$(mode)/$(corner)/effective.sdc)) \
  $(foreach stage,$(RECORD_STAGES),$(lastword $(subst =, ,$(stage))))

# The flow's stage databases, for the hold buffers that each stage adds
RECORD_STAGES = placement=$(PLACE_DIR)/3_3_place.def clock_tree=$(CTS_DIR)/4_cts.def \
  global_routing=$(ROUTE_DIR)/5_1_global.def eco_repair=$(ROUTE_DIR)/5_3_eco.def \
  $(if $(ECO_LIST),listed_edits=$(ECO_LIST_DB:.odb=.def))

# The tables are timed by OpenSTA itself, the timer of the sign-off sessions.
# The layout tool's own timer read setup up to 11 ps apart from it on single
# paths of the final revision (run timing_power_tables).
RUN_TIMING ?= sta -no_splash -exit

# Sign-off times with its own rewritten copies of some kit libraries (the
# clock gates' arcs of the sequential libraries, under liberty/ in its
# folder). The tables take those copies where they exist, because the kit's
# conditional gate arcs leave the gated registers unclocked in shift mode.
signoff_libs       = $(foreach lib,$(1),$(firstword $(wildcard $(SIGNOFF_DIR)/liberty$(lib)) $(lib)))
record_libs_SS     = $(call signoff_libs,$(LIBS_SLOW)) $(MACRO_LIBS)
record_libs_FF     = $(call signoff_libs,$(LIBS_FAST)) $(MACRO_LIBS)
record_side_SS     = max
record_side_FF     = min
record_count_func  = 5
record_count_shift = 1

# One session for each mode and corner, with that corner's libraries alone.
# The hold buffers are classed at FF, where the repair placed them.
define record_session
	@echo "record-tables: $(1) at $(2)"
	@RECORD_MODE=$(1) RECORD_CORNER=$(2) RECORD_SIDE=$(record_side_$(2)) RECORD_PATH_COUNT=$(record_count_$(1)) \
	  RECORD_LIBS="$(record_libs_$(2))" RECORD_NETLIST=$(SIGNOFF_DIR)/layout/final.v RECORD_SDC=$(SIGNOFF_DIR)/timing/$(1)/$(2)/effective.sdc \
	  RECORD_SPEF=$(SIGNOFF_DIR)/parasitics/$(2).spef RECORD_HOLD_BUFFERS=$(if $(filter func_FF,$(1)_$(2)),1,0) \
	  RECORD_OUT=$(RECORD_DIR)/paths_$(1)_$(2).tsv \
	  $(RUN_TIMING) flow/record_paths.tcl > $(RECORD_DIR)/paths_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(RECORD_DIR)/paths_$(1)_$(2).log; false; }

endef

.PHONY: record-tables test-record-tables

record-tables:
	@missing=0; for file in $(RECORD_INPUTS); do \
	  [ -s $$file ] || { echo "record-tables: missing input $$file"; missing=1; }; done; exit $$missing
	rm -rf $(RECORD_DIR) && mkdir -p $(RECORD_DIR)
	$(PYTHON) scripts/record_tables.py --revision $(REVISION) --signoff $(SIGNOFF_DIR) --limits signoff/binarizer.limits.toml --check
	$(call record_session,func,SS)
	$(call record_session,func,FF)
	$(call record_session,shift,SS)
	$(call record_session,shift,FF)
	$(PYTHON) scripts/record_tables.py --revision $(REVISION) --signoff $(SIGNOFF_DIR) \
	  --paths $(RECORD_DIR)/paths_func_SS.tsv $(RECORD_DIR)/paths_func_FF.tsv \
	  $(RECORD_DIR)/paths_shift_SS.tsv $(RECORD_DIR)/paths_shift_FF.tsv \
	  $(foreach stage,$(RECORD_STAGES),--stage $(stage)) --limits signoff/binarizer.limits.toml --out $(RECORD_DIR)

# Each case gives the target a sign-off folder with one input taken away or
# one section cut out of its report, and the target must fail on it with the
# fault that the case expects.
RECORD_LINKED = report.json power/instances.tsv layout/final.v parasitics/SS.spef parasitics/FF.spef \
  $(foreach mode,func shift,$(foreach corner,SS FF,timing/$(mode)/$(corner)/effective.sdc))

test-record-tables:
	@for file in $(RECORD_INPUTS); do [ -s $$file ] || { echo "test-record-tables: missing input $$file"; exit 1; }; done
	rm -rf $(RECORD_CASES)
	for case in instances report_power; do \
	  for file in $(RECORD_LINKED); do \
	    mkdir -p $$(dirname $(RECORD_CASES)/$$case/$$file); \
	    ln -s $(abspath $(SIGNOFF_DIR))/$$file $(RECORD_CASES)/$$case/$$file; done; \
	done
	rm $(RECORD_CASES)/instances/power/instances.tsv
	rm $(RECORD_CASES)/report_power/report.json
	$(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["figures"] = {key: value for key, value in report["figures"].items() if "power" not in key}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_DIR)/report.json $(RECORD_CASES)/report_power/report.json
	for case in instances:instances.tsv report_power:'lacks the figures power_mw'; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  if $(MAKE) --no-print-directory record-tables SIGNOFF_DIR=$(RECORD_CASES)/$$name RECORD_DIR=$(RECORD_CASES)/$$name/record \
	    > $(RECORD_CASES)/$$name.log 2>&1; then echo "$$name: the target passed a spoilt input"; exit 1; fi; \
	  grep -qF -- "$$expect" $(RECORD_CASES)/$$name.log || { echo "$$name: no fault '$$expect'"; exit 1; }; \
	  echo "$$name: failed as expected: $$(grep -m1 -F -- "$$expect" $(RECORD_CASES)/$$name.log)"; \
	done

# ============================================================================
# Area by unit
# ============================================================================

# Standard-cell area of the synthesized netlist by unit and cell class, with
# every flop counted as its scan twin, as at the floorplan. AREA_NETLISTS
# may name more netlists as LABEL=PATH, such as those of an earlier release.
AREA_NETLISTS ?=

.PHONY: area-by-unit

area-by-unit: $(SYNTH_NET) scripts/area_by_unit.py
	$(PYTHON) scripts/area_by_unit.py --top $(TOP) --scan --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  $(foreach netlist,$(AREA_NETLISTS),--netlist $(netlist)) --netlist $(REVISION)=$(SYNTH_NET) > $(SYNTH_DIR)/area_by_unit.txt
	cat $(SYNTH_DIR)/area_by_unit.txt
