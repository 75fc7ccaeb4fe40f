# ----------------------------------------------------------------------------
# Makefile
# Synthesis and layout flow of the binarizer
# ----------------------------------------------------------------------------

include flow/settings.mk
include tools/tools.mk

SHELL         := /bin/bash
PYTHON        ?= python3
.DEFAULT_GOAL := place

RTL_FILES    = $(if $(wildcard $(DESIGN_JSON)),$(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))

SYNTH_DIR   := $(FLOW_BUILD)/synth
FP_DIR      := $(FLOW_BUILD)/floorplan
PLACE_DIR   := $(FLOW_BUILD)/place
CTS_DIR     := $(FLOW_BUILD)/cts
ROUTE_DIR   := $(FLOW_BUILD)/route
REPORT_DIR  := $(FLOW_BUILD)/reports
STAMP_DIR   := $(FLOW_BUILD)/stamps
CI_DIR      := $(FLOW_BUILD)/ci

SYNTH_NET   := $(SYNTH_DIR)/$(TOP).v
FP_PLAN     := $(FP_DIR)/floorplan.json
FP_DB       := $(FP_DIR)/2_floorplan.odb
STITCH_DB   := $(PLACE_DIR)/3_1_stitch.odb
GLOBAL_DB   := $(PLACE_DIR)/3_2_global.odb
PLACE_DB    := $(PLACE_DIR)/3_3_place.odb
CTS_DB      := $(CTS_DIR)/4_cts.odb
GLOBAL_ROUTE_DB := $(ROUTE_DIR)/5_1_global.odb
ROUTE_DB    := $(ROUTE_DIR)/5_2_route.odb
ECO_DB      := $(ROUTE_DIR)/5_3_eco.odb
ROUTE_SPEF  := $(ROUTE_DIR)/5_2_route.spef
FINAL_DIR   := $(FLOW_BUILD)/final
FINAL_DEF   := $(FINAL_DIR)/$(TOP).def
FINAL_GDS   := $(FINAL_DIR)/$(TOP).gds
FINAL_SPEF  := $(FINAL_DIR)/$(TOP).spef

# ============================================================================
# Layout environment
# ============================================================================

export FLOW_TOP                 = $(TOP)
export FLOW_PLATFORM_DIR        = $(PLATFORM_DIR)
export FLOW_TECH_LEF            = $(TECH_LEF)
export FLOW_LEFS                = $(CELL_LEFS) $(MACRO_LEFS)
export FLOW_LIBS_SLOW           = $(LIBS_SLOW) $(MACRO_LIBS)
export FLOW_LIBS_FAST           = $(LIBS_FAST) $(MACRO_LIBS)
export FLOW_SITE                = $(SITE)
export FLOW_TAP_CELL            = $(TAP_CELL)
export FLOW_TAP_DISTANCE        = $(TAP_DISTANCE)
export FLOW_SCAN_CHAINS         = $(SCAN_CHAINS)
export FLOW_SCAN_ENABLE         = $(SCAN_ENABLE)
export FLOW_SCAN_IN             = $(SCAN_IN)
export FLOW_SCAN_OUT            = $(SCAN_OUT)
export FLOW_SCAN_ASYNC_INPUTS   = $(SCAN_ASYNC_INPUTS)
export FLOW_SCAN_OUT_BUFFER     = $(SCAN_OUT_BUFFER)
export FLOW_DENSITY             = $(PLACE_DENSITY)
export FLOW_MIN_LAYER           = $(MIN_ROUTING_LAYER)
export FLOW_MAX_LAYER           = $(MAX_ROUTING_LAYER)
export FLOW_MAX_FANOUT          = $(MAX_FANOUT)
export FLOW_DONT_USE            = $(SYNTH_DONT_USE)
export FLOW_PHYSICAL_CELLS      = $(PHYSICAL_CELLS)
export FLOW_SDC                 = $(FUNC_SDC)
export FLOW_SCAN_EN_FREE        = 1
export FLOW_CTS_BUFFERS         = $(CTS_BUFFERS)
export FLOW_CTS_ROOT_BUFFER     = $(CTS_ROOT_BUFFER)
export FLOW_CTS_MAX_SKEW        = $(CTS_MAX_SKEW)
export FLOW_CTS_CLUSTER_SIZE    = $(CTS_CLUSTER_SIZE)
export FLOW_CTS_CLUSTER_DIAMETER = $(CTS_CLUSTER_DIAMETER)
export FLOW_CLOCK_WIRE_LAYERS   = $(CLOCK_WIRE_LAYERS)
export FLOW_SETUP_MARGIN        = $(SETUP_MARGIN)
export FLOW_HOLD_MARGIN         = $(HOLD_MARGIN)
export FLOW_CLOCK_MIN_LAYER     = $(CLOCK_MIN_LAYER)
export FLOW_ROUTE_ADJUSTMENT    = $(ROUTE_ADJUSTMENT)
export FLOW_ROUTE_MIN_SLACK     = $(ROUTE_MIN_SLACK)
export FLOW_FILL_CELLS          = $(FILL_CELLS)
export FLOW_ECO_HOLD_MARGIN     = $(ECO_HOLD_MARGIN)
export FLOW_CLOCK_PORT          = $(CLOCK_PORT)
export FLOW_SPARE_LOWER         = $(SPARE_LOWER)
export FLOW_SPARE_UPPER         = $(SPARE_UPPER)
export FLOW_SPARE_PITCH         = $(SPARE_PITCH)
export FLOW_SPARE_BAND_ROWS     = $(SPARE_BAND_ROWS)
export FLOW_SPARE_CHANNEL_PITCH = $(SPARE_CHANNEL_PITCH)
export FLOW_SPARE_MIN_CHANNEL   = $(MIN_CHANNEL)
export FLOW_SPARE_EXTRA         = $(SPARE_EXTRA)

# ============================================================================
# Content stamps
# ============================================================================

# A stage reruns when the digest of its inputs changes, not when a date does,
# since a stamp file is rewritten only when its content differs.
define stamp
	@mkdir -p $(STAMP_DIR)
	@{ sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON := flow/common.tcl flow/settings.mk

.PHONY: FORCE
FORCE:

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth
synth: $(SYNTH_DIR)/report.txt

$(STAMP_DIR)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(DESIGN_JSON) $(FUNC_SDC) tools/synth.tcl,$(RUN_SYNTHESIS) $(LIBS_SLOW) $(MACRO_LIBS) $(SYNTH_DONT_USE) lanes=$(REMAINDER_LANES))

$(SYNTH_NET): $(STAMP_DIR)/synth
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_FILES="$(RTL_FILES)" $(RUN_SYNTHESIS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; false; }

$(SYNTH_DIR)/report.txt: $(SYNTH_NET) flow/netlist_report.py
	$(PYTHON) flow/netlist_report.py --netlist $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --max-slvt $(MAX_SLVT_SHARE) --out $@

# ============================================================================
# Floorplan
# ============================================================================

.PHONY: floorplan
floorplan: $(FP_DB)

$(STAMP_DIR)/plan: FORCE $(SYNTH_NET) $(SYNTH_DIR)/report.txt
	$(call stamp,$(SYNTH_NET) flow/floorplan.py $(PIN_ORDERS),$(FLOORPLAN_OPTIONS))

FLOORPLAN_OPTIONS = --utilization $(UTILIZATION) --aspect $(ASPECT) $(if $(CORE_SIZE),--core $(CORE_SIZE)) \
  --core-margin $(CORE_MARGIN) --pair-gap $(PAIR_GAP) --row-gap $(TILE_ROW_GAP) --min-channel $(MIN_CHANNEL) --halo $(MACRO_HALO) \
  --pin-pitch $(PIN_PITCH) --west-pin-pitch $(WEST_PIN_PITCH) \
  --pin-inset $(PIN_INSET) --macro-pin-clearance $(MACRO_PIN_GAP)

$(FP_PLAN): $(STAMP_DIR)/plan
	mkdir -p $(FP_DIR)
	$(PYTHON) flow/floorplan.py --netlist $(SYNTH_NET) --lef $(CELL_LEFS) $(MACRO_LEFS) --order $(PIN_ORDERS) \
	  $(FLOORPLAN_OPTIONS) --json $@ --tcl $(FP_DIR)/floorplan_data.tcl

$(STAMP_DIR)/floorplan: FORCE $(FP_PLAN)
	$(call stamp,$(SYNTH_NET) $(FP_PLAN) flow/floorplan.tcl flow/scan_insert.tcl flow/pdn.tcl $(FLOW_COMMON),)

$(FP_DB): $(STAMP_DIR)/floorplan
	FLOW_NETLIST=$(SYNTH_NET) FLOW_FLOORPLAN_DATA=$(FP_DIR)/floorplan_data.tcl FLOW_OUT=$(FP_DIR) \
	  $(RUN_LAYOUT) flow/floorplan.tcl > $(FP_DIR)/floorplan.log 2>&1 || { tail -30 $(FP_DIR)/floorplan.log; false; }

# ============================================================================
# Placement
# ============================================================================

.PHONY: place global
place: $(REPORT_DIR)/place_func.txt $(REPORT_DIR)/place_shift.txt
global: $(GLOBAL_DB)

$(STAMP_DIR)/stitch: FORCE $(FP_DB)
	$(call stamp,$(FP_DB) flow/place_stitch.tcl flow/spares.tcl flow/scan_stitch.tcl $(FUNC_SDC) $(FLOW_COMMON),)

$(STITCH_DB): $(STAMP_DIR)/stitch
	mkdir -p $(PLACE_DIR)
	FLOW_IN=$(FP_DB) FLOW_OUT=$(PLACE_DIR) \
	  $(RUN_LAYOUT) flow/place_stitch.tcl > $(PLACE_DIR)/stitch.log 2>&1 || { tail -30 $(PLACE_DIR)/stitch.log; false; }

$(STAMP_DIR)/global: FORCE $(STITCH_DB)
	$(call stamp,$(STITCH_DB) flow/place_global.tcl $(FUNC_SDC) $(FLOW_COMMON),)

$(GLOBAL_DB): $(STAMP_DIR)/global
	FLOW_IN=$(STITCH_DB) FLOW_OUT=$(PLACE_DIR) \
	  $(RUN_LAYOUT) flow/place_global.tcl > $(PLACE_DIR)/global.log 2>&1 || { tail -30 $(PLACE_DIR)/global.log; false; }

$(STAMP_DIR)/detail: FORCE $(GLOBAL_DB)
	$(call stamp,$(GLOBAL_DB) flow/place_detail.tcl $(FUNC_SDC) $(FLOW_COMMON),)

$(PLACE_DB): $(STAMP_DIR)/detail
	FLOW_IN=$(GLOBAL_DB) FLOW_OUT=$(PLACE_DIR) \
	  $(RUN_LAYOUT) flow/place_detail.tcl > $(PLACE_DIR)/detail.log 2>&1 || { tail -30 $(PLACE_DIR)/detail.log; false; }

$(REPORT_DIR)/place_%.txt: $(PLACE_DB) flow/report_timing.tcl constraints/%.sdc
	mkdir -p $(REPORT_DIR)
	FLOW_IN=$(PLACE_DB) FLOW_SDC=constraints/$*.sdc FLOW_SCAN_EN_FREE=0 FLOW_MODE=$* FLOW_REPORT=$@ \
	  $(RUN_LAYOUT) flow/report_timing.tcl > $(REPORT_DIR)/place_$*.log 2>&1 || { tail -30 $(REPORT_DIR)/place_$*.log; false; }
	cat $@

# ============================================================================
# Clock tree
# ============================================================================

.PHONY: cts
cts: $(REPORT_DIR)/cts_func.txt $(REPORT_DIR)/cts_shift.txt $(REPORT_DIR)/clock.txt

$(STAMP_DIR)/cts: FORCE $(PLACE_DB)
	$(call stamp,$(PLACE_DB) flow/cts.tcl $(FUNC_SDC) $(FLOW_COMMON),)

$(CTS_DB): $(STAMP_DIR)/cts
	mkdir -p $(CTS_DIR)
	FLOW_IN=$(PLACE_DB) FLOW_OUT=$(CTS_DIR) \
	  $(RUN_LAYOUT) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 || { tail -30 $(CTS_DIR)/cts.log; false; }

$(REPORT_DIR)/cts_%.txt: $(CTS_DB) flow/report_timing.tcl constraints/%.sdc
	mkdir -p $(REPORT_DIR)
	FLOW_IN=$(CTS_DB) FLOW_SDC=constraints/$*.sdc FLOW_SCAN_EN_FREE=0 FLOW_CLOCK_TREE_BUILT=1 FLOW_MODE=$* FLOW_REPORT=$@ \
	  $(RUN_LAYOUT) flow/report_timing.tcl > $(REPORT_DIR)/cts_$*.log 2>&1 || { tail -30 $(REPORT_DIR)/cts_$*.log; false; }
	cat $@

$(REPORT_DIR)/clock.txt: $(CTS_DB) flow/clock_report.tcl
	mkdir -p $(REPORT_DIR)
	FLOW_IN=$(CTS_DB) FLOW_SCAN_EN_FREE=0 FLOW_CLOCK_TREE_BUILT=1 FLOW_PARASITICS=placement FLOW_REPORT=$@ \
	  $(RUN_LAYOUT) flow/clock_report.tcl > $(REPORT_DIR)/clock.log 2>&1 || { tail -30 $(REPORT_DIR)/clock.log; false; }
	cat $@

# ============================================================================
# Routing
# ============================================================================

.PHONY: global-route
global-route: $(REPORT_DIR)/global_route_func.txt

$(STAMP_DIR)/global_route: FORCE $(CTS_DB)
	$(call stamp,$(CTS_DB) flow/route_global.tcl $(FUNC_SDC) $(FLOW_COMMON),)

$(GLOBAL_ROUTE_DB): $(STAMP_DIR)/global_route
	mkdir -p $(ROUTE_DIR)
	FLOW_IN=$(CTS_DB) FLOW_OUT=$(ROUTE_DIR) FLOW_CLOCK_TREE_BUILT=1 \
	  $(RUN_LAYOUT) flow/route_global.tcl > $(ROUTE_DIR)/global.log 2>&1 || { tail -30 $(ROUTE_DIR)/global.log; false; }

$(REPORT_DIR)/global_route_%.txt: $(GLOBAL_ROUTE_DB) flow/report_timing.tcl constraints/%.sdc
	mkdir -p $(REPORT_DIR)
	FLOW_IN=$(GLOBAL_ROUTE_DB) FLOW_SDC=constraints/$*.sdc FLOW_SCAN_EN_FREE=0 FLOW_CLOCK_TREE_BUILT=1 \
	  FLOW_PARASITICS=global_routing FLOW_MODE=$* FLOW_REPORT=$@ \
	  $(RUN_LAYOUT) flow/report_timing.tcl > $(REPORT_DIR)/global_route_$*.log 2>&1 || { tail -30 $(REPORT_DIR)/global_route_$*.log; false; }
	cat $@

.PHONY: route
route: $(REPORT_DIR)/route_func.txt $(REPORT_DIR)/route_shift.txt

$(STAMP_DIR)/route: FORCE $(GLOBAL_ROUTE_DB) $(REPORT_DIR)/global_route_func.txt
	$(call stamp,$(GLOBAL_ROUTE_DB) $(REPORT_DIR)/global_route_func.txt flow/route_detail.tcl $(FLOW_COMMON),)

$(ROUTE_DB): $(STAMP_DIR)/route
	FLOW_IN=$(GLOBAL_ROUTE_DB) FLOW_OUT=$(ROUTE_DIR) FLOW_CLOCK_TREE_BUILT=1 FLOW_GATE_REPORT=$(REPORT_DIR)/global_route_func.txt \
	  $(RUN_LAYOUT) flow/route_detail.tcl > $(ROUTE_DIR)/detail.log 2>&1 || { tail -30 $(ROUTE_DIR)/detail.log; false; }

# Routed databases are extracted by OpenROAD from their DEF, with the
# platform's via resistances, as sign-off extracts them. The layout tool's own
# extraction gave 8% more capacitance and no via resistance, and read hold at
# the macro inputs up to 5.5 ps better than sign-off (run extraction_release13).
RUN_EXTRACTION = openroad -no_splash -no_init -threads 1 -exit

$(ROUTE_SPEF): $(ROUTE_DB) flow/extract.tcl
	FLOW_DEF=$(ROUTE_DIR)/5_2_route.def FLOW_SPEF=$@ \
	  $(RUN_EXTRACTION) flow/extract.tcl > $(ROUTE_DIR)/extract.log 2>&1 || { tail -30 $(ROUTE_DIR)/extract.log; false; }

$(FINAL_SPEF): $(FINAL_DEF) flow/extract.tcl
	FLOW_DEF=$(FINAL_DEF) FLOW_SPEF=$@ \
	  $(RUN_EXTRACTION) flow/extract.tcl > $(FINAL_DIR)/extract.log 2>&1 || { tail -30 $(FINAL_DIR)/extract.log; false; }

$(REPORT_DIR)/route_%.txt: $(ROUTE_SPEF) flow/report_timing.tcl constraints/%.sdc
	mkdir -p $(REPORT_DIR)
	FLOW_IN=$(ROUTE_DB) FLOW_SDC=constraints/$*.sdc FLOW_SCAN_EN_FREE=0 FLOW_CLOCK_TREE_BUILT=1 \
	  FLOW_PARASITICS=spef FLOW_SPEF=$(ROUTE_SPEF) FLOW_MODE=$* FLOW_REPORT=$@ \
	  $(RUN_LAYOUT) flow/report_timing.tcl > $(REPORT_DIR)/route_$*.log 2>&1 || { tail -30 $(REPORT_DIR)/route_$*.log; false; }
	cat $@

# ============================================================================
# ECO
# ============================================================================

# The stage repairs what the extracted routed database still breaks, and
# passes the routed database on unchanged when nothing is broken.
.PHONY: eco
eco: $(ECO_DB)

ECO_REPORTS = $(REPORT_DIR)/route_func.txt $(REPORT_DIR)/route_shift.txt

$(STAMP_DIR)/eco: FORCE $(ROUTE_DB) $(ECO_REPORTS)
	$(call stamp,$(ROUTE_DB) $(ECO_REPORTS) flow/eco.tcl $(FUNC_SDC) $(FLOW_COMMON),)

$(ECO_DB): $(STAMP_DIR)/eco
	FLOW_IN=$(ROUTE_DB) FLOW_OUT=$(ROUTE_DIR) FLOW_CLOCK_TREE_BUILT=1 \
	  FLOW_ECO_REPORTS="$(ECO_REPORTS)" FLOW_ECO_SPEF=$(ROUTE_SPEF) \
	  $(RUN_LAYOUT) flow/eco.tcl > $(ROUTE_DIR)/eco.log 2>&1 || { tail -30 $(ROUTE_DIR)/eco.log; false; }

# Listed edits follow the repair, where a revision names a list: each line
# puts a buffer cell in front of a load pin, and the changed nets are routed
# again.
ECO_LIST_final := eco/final_hold.txt
ECO_LIST       := $(ECO_LIST_$(REVISION))
ECO_LIST_DB    := $(ROUTE_DIR)/5_4_eco_list.odb
METAL_DB       := $(ROUTE_DIR)/5_5_metal.odb
ROUTED_DB      := $(if $(filter final_metal,$(REVISION)),$(METAL_DB),$(if $(ECO_LIST),$(ECO_LIST_DB),$(ECO_DB)))

$(STAMP_DIR)/eco_list: FORCE $(ECO_DB)
	$(call stamp,$(ECO_DB) $(ECO_LIST) flow/eco_list.tcl $(FLOW_COMMON),)

$(ECO_LIST_DB): $(STAMP_DIR)/eco_list
	FLOW_IN=$(ECO_DB) FLOW_OUT=$(ROUTE_DIR) FLOW_ECO_LIST=$(ECO_LIST) \
	  $(RUN_LAYOUT) flow/eco_list.tcl > $(ROUTE_DIR)/eco_list.log 2>&1 || { tail -30 $(ROUTE_DIR)/eco_list.log; false; }

# ============================================================================
# Final database, netlist and GDS
# ============================================================================

.PHONY: final gds
final: $(REPORT_DIR)/final_func.txt $(REPORT_DIR)/final_shift.txt $(REPORT_DIR)/clock_final.txt
gds: $(FINAL_GDS)

$(STAMP_DIR)/final: FORCE $(ROUTED_DB)
	$(call stamp,$(ROUTED_DB) flow/final.tcl $(FLOW_COMMON),)

$(FINAL_DEF): $(STAMP_DIR)/final
	mkdir -p $(FINAL_DIR)
	FLOW_IN=$(ROUTED_DB) FLOW_OUT=$(FINAL_DIR) \
	  $(RUN_LAYOUT) flow/final.tcl > $(FINAL_DIR)/final.log 2>&1 || { tail -30 $(FINAL_DIR)/final.log; false; }
	cat $(FINAL_DIR)/final_checks.txt

# A Python with the klayout module
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# The kit's cell layouts are merged with the routed DEF by KLayout, with the
# platform's layer map. The SRAM macros ship as abstracts only.
GDS_CELLS     = $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_TECH      = $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_EMPTY_OK := ^fakeram

$(FINAL_GDS): $(FINAL_DEF) flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(GDS_CELLS) \
	  --tech $(GDS_TECH) --allow-empty '$(GDS_EMPTY_OK)' --top $(TOP) --out $@

$(REPORT_DIR)/final_%.txt: $(FINAL_SPEF) flow/report_timing.tcl constraints/%.sdc
	mkdir -p $(REPORT_DIR)
	FLOW_IN=$(FINAL_DIR)/$(TOP).odb FLOW_SDC=constraints/$*.sdc FLOW_SCAN_EN_FREE=0 FLOW_CLOCK_TREE_BUILT=1 \
	  FLOW_PARASITICS=spef FLOW_SPEF=$(FINAL_SPEF) FLOW_MODE=$* FLOW_REPORT=$@ \
	  $(RUN_LAYOUT) flow/report_timing.tcl > $(REPORT_DIR)/final_$*.log 2>&1 || { tail -30 $(REPORT_DIR)/final_$*.log; false; }
	cat $@

$(REPORT_DIR)/clock_final.txt: $(FINAL_SPEF) flow/clock_report.tcl
	mkdir -p $(REPORT_DIR)
	FLOW_IN=$(FINAL_DIR)/$(TOP).odb FLOW_SCAN_EN_FREE=0 FLOW_CLOCK_TREE_BUILT=1 FLOW_PARASITICS=spef FLOW_SPEF=$(FINAL_SPEF) FLOW_REPORT=$@ \
	  $(RUN_LAYOUT) flow/clock_report.tcl > $(REPORT_DIR)/clock_final.log 2>&1 || { tail -30 $(REPORT_DIR)/clock_final.log; false; }
	cat $@

# ============================================================================
# Supply feed points
# ============================================================================

# The committed feed points must follow the grid and the die of the current
# floorplan; power-sources writes them again after a change of either.
BUMP_PITCH  := 50
BUMP_OFFSET := 25
BUMP_PAD    := 16
# The metal-only revision has no floorplan of its own, and its routed DEF
# holds the grid of its base layers.
POWER_SOURCES_DEF = $(if $(filter final_metal,$(REVISION)),$(FINAL_DEF),$(FP_DIR)/2_floorplan.def)
POWER_SOURCES = $(PYTHON) flow/power_sources.py --def $(POWER_SOURCES_DEF) --pitch $(BUMP_PITCH) \
  --offset $(BUMP_OFFSET) --pad $(BUMP_PAD) --generator "flow/power_sources.py (make power-sources)"

.PHONY: power-sources check-power-sources
power-sources: $(FP_DB)
	$(POWER_SOURCES) --out signoff/power_sources.toml

check-power-sources: $(if $(filter final_metal,$(REVISION)),$(FINAL_DEF),$(FP_DB))
	mkdir -p $(FLOW_BUILD)
	$(POWER_SOURCES) --out $(FLOW_BUILD)/power_sources.toml
	cmp $(FLOW_BUILD)/power_sources.toml signoff/power_sources.toml \
	  || { echo "signoff/power_sources.toml does not follow the floorplan: run make power-sources"; false; }

# ============================================================================
# Picture
# ============================================================================

.PHONY: picture pictures
picture: doc/images/placed.png
pictures: doc/images/placed.png doc/images/routed.png doc/images/congestion.png

MARK_PICTURE = $(KLAYOUT_PYTHON) flow/mark_picture.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --tech $(GDS_TECH) --top $(TOP)

# The placement with the spare cells marked
doc/images/placed.png: $(PLACE_DB) flow/mark_picture.py
	mkdir -p doc/images $(REPORT_DIR)
	$(MARK_PICTURE) --def $(PLACE_DIR)/3_3_place.def --cells '^spare_' --out $@ > $(REPORT_DIR)/picture.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/picture.log; false; }

# The metal-only change: its spares and the wiring of every net it routed
# again, around the spares
doc/images/metal_change.png: $(FINAL_DEF) flow/mark_picture.py
	mkdir -p doc/images $(REPORT_DIR)
	$(MARK_PICTURE) --def $(FINAL_DEF) --cells "^($$(awk '{ print $$3 }' $(ROUTE_DIR)/metal_mapping.txt | paste -sd'|'))$$" \
	  --nets $(ROUTE_DIR)/metal_nets.txt --around 10 --out $@ > $(REPORT_DIR)/picture_metal.log 2>&1 \
	  || { tail -20 $(REPORT_DIR)/picture_metal.log; false; }

doc/images/routed.png: $(FINAL_DEF) flow/picture.tcl
	mkdir -p doc/images $(REPORT_DIR)
	QT_QPA_PLATFORM=offscreen FLOW_DEF=$(FINAL_DEF) FLOW_IMAGE=$@ FLOW_PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" \
	  openroad -no_splash -exit flow/picture.tcl > $(REPORT_DIR)/picture_routed.log 2>&1 || { tail -20 $(REPORT_DIR)/picture_routed.log; false; }

# Gcell edges over the global router's adjusted capacity, over the macros.
doc/images/congestion.png: $(GLOBAL_ROUTE_DB) flow/congestion_picture.py
	mkdir -p doc/images
	$(KLAYOUT_PYTHON) flow/congestion_picture.py --def $(ROUTE_DIR)/5_1_global.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --tech $(GDS_TECH) --report $(ROUTE_DIR)/congestion.rpt --top $(TOP) --width 1600 --out $@

# ============================================================================
# Checks for CI
# ============================================================================

.PHONY: ci-layout ci-flow ci-equivalence ci-early ci-floorplan test-floorplan-check check-floorplan

ci-layout: ci-flow ci-floorplan test-floorplan-check ci-equivalence ci-early

ci-early: $(GLOBAL_DB)
	signoff run signoff/binarizer.toml -j $(SIGNOFF_JOBS) --early $(PLACE_DIR)/3_2_global.def --out $(CI_DIR)/signoff_early

FLOORPLAN_CHECK = $(PYTHON) scripts/floorplan_check.py --floorplan-def $(FP_DIR)/2_floorplan.def --plan $(FP_PLAN) \
  --lef $(CELL_LEFS) $(MACRO_LEFS) --order $(PIN_ORDERS) --limits signoff/binarizer.limits.toml \
  --utilization $(UTILIZATION) $(if $(UTILIZATION_MAX),--utilization-max $(UTILIZATION_MAX))

ci-floorplan: $(GLOBAL_DB)
	$(FLOORPLAN_CHECK) --def $(PLACE_DIR)/3_2_global.def --settings flow/settings.mk

check-floorplan: $(PLACE_DB)
	$(FLOORPLAN_CHECK) --def $(PLACE_DIR)/3_3_place.def --settings flow/settings.mk --legal

# Each case spoils a copy of the placed DEF or of the settings, and the check
# must fail on it with the fault that the case expects.
test-floorplan-check: $(GLOBAL_DB)
	mkdir -p $(CI_DIR)/floorplan_cases
	for case in tests/cases/floorplan_check/*.sed; do \
	  name=$$(basename $$case .sed); def=$(PLACE_DIR)/3_2_global.def; settings=flow/settings.mk; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  case $$name in \
	    def_*) sed -f $$case $$def > $(CI_DIR)/floorplan_cases/$$name.def; def=$(CI_DIR)/floorplan_cases/$$name.def ;; \
	    settings_*) sed -f $$case $$settings > $(CI_DIR)/floorplan_cases/$$name.mk; settings=$(CI_DIR)/floorplan_cases/$$name.mk ;; \
	  esac; \
	  if $(FLOORPLAN_CHECK) --def $$def --settings $$settings > $(CI_DIR)/floorplan_cases/$$name.log; then \
	    echo "$$name: the check passed a spoilt input"; exit 1; fi; \
	  grep -qF -- "$$expect" $(CI_DIR)/floorplan_cases/$$name.log || { echo "$$name: no fault '$$expect'"; exit 1; }; \
	  echo "$$name: failed as expected"; \
	done

ci-equivalence: $(GLOBAL_DB)
	$(RUN_EQUIVALENCE) --work $(CI_DIR)/equivalence --netlist $(PLACE_DIR)/3_2_global.v --stages $(SYNTH_DIR)/stages \
	  --top $(TOP) --rtl $(RTL_FILES) --lib $(LIBS_SLOW) $(MACRO_LIBS) --clock clk --hold $(SCAN_ENABLE)=0 \
	  --remove-port $(SCAN_OUT) $(if $(REMAINDER_LANES),--parameter REMAINDER_LANES=$(REMAINDER_LANES)) \
	  --budget $(EQUIVALENCE_BUDGET_S) --threads $(EQUIVALENCE_THREADS)

ci-flow: $(CI_DIR)/check_flow.txt $(CI_DIR)/check_func.txt $(CI_DIR)/check_shift.txt

$(CI_DIR)/check_flow.txt: $(GLOBAL_DB) flow/check_placed.tcl $(FUNC_SDC)
	mkdir -p $(CI_DIR)
	FLOW_IN=$(GLOBAL_DB) FLOW_LEGAL=0 FLOW_REPORT=$@.new $(RUN_LAYOUT) flow/check_placed.tcl > $(CI_DIR)/check_flow.log 2>&1 \
	  || { cat $@.new 2>/dev/null || tail -30 $(CI_DIR)/check_flow.log; false; }
	mv $@.new $@

$(CI_DIR)/check_%.txt: $(GLOBAL_DB) flow/check_placed.tcl constraints/%.sdc
	mkdir -p $(CI_DIR)
	FLOW_IN=$(GLOBAL_DB) FLOW_LEGAL=0 FLOW_SDC=constraints/$*.sdc FLOW_SCAN_EN_FREE=0 FLOW_REPORT=$@.new \
	  $(RUN_LAYOUT) flow/check_placed.tcl > $(CI_DIR)/check_$*.log 2>&1 \
	  || { cat $@.new 2>/dev/null || tail -30 $(CI_DIR)/check_$*.log; false; }
	mv $@.new $@

# ============================================================================
# Sign-off
# ============================================================================

# Builds the revision from its sources to GDS, ECO included where routing
# leaves violations, and its hand-off views, then runs the sign-off command
# and the project's own checks, the release manifest last. Every part runs
# even when an earlier one fails, and the target fails if any did. The final
# revision is compared with the base revision's database, which is built
# first. SIGNOFF_FLAGS = --record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_START_final       := build/base/final/$(TOP).def
SIGNOFF_START_final_metal := build/final/final/$(TOP).def
SIGNOFF_START             := $(SIGNOFF_START_$(REVISION))

# The metal-only revision builds no layout from its own synthesis, whose
# netlist the sign-off reads as the equivalence reference.
SIGNOFF_NEEDS_final_metal := $(SYNTH_NET)

# The metal-only revision is checked on its synthesis and its routed
# layout, since its floorplan and placement are those of its base layers.
OWN_CHECKS_base        := checks checks-routed check-floorplan check-release-floorplan spares
OWN_CHECKS_final       := checks checks-routed check-floorplan check-frozen-floorplan spares
OWN_CHECKS_final_metal := check-reset-rtl check-reset-synth check-vt-synth checks-routed spares

.PHONY: signoff
signoff: $(FINAL_GDS) check-power-sources $(SIGNOFF_START) $(SIGNOFF_NEEDS_$(REVISION)) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) -D design_json=$(DESIGN_JSON) -j $(SIGNOFF_CORES) \
	  $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(TOP)-$(REVISION) || status=1; \
	for check in $(OWN_CHECKS_$(REVISION)); do $(MAKE) $$check || status=1; done; \
	$(MAKE) check-manifest || status=1; \
	exit $$status

ifneq ($(REVISION),base)
build/base/final/$(TOP).def:
	$(MAKE) REVISION=base final
endif

# ============================================================================
# Verification
# ============================================================================

include mk/checks.mk
include mk/verify.mk
include mk/final.mk
include mk/views.mk
include mk/records.mk
include mk/metal.mk
