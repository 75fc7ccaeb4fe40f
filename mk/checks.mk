# ----------------------------------------------------------------------------
# checks.mk
# Reset, scan flush, threshold-mix and release floorplan checks
# ----------------------------------------------------------------------------

# Needs the flow's settings and directory variables, so it is included after
# them.
include tools/checks.mk

CHECKS_DIR      := $(FLOW_BUILD)/checks
CHECK_CASES     := tests/cases/own_checks
CHECK_TIMEOUT_S := 1800

# ============================================================================
# Simulation models
# ============================================================================

# The kit models its RVT cells only. The LVT and SLVT models are copies with
# the cell names changed and the shared primitives left out.
CELL_MODEL_DIR   = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RVT_MODELS       = $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
VT_MODEL_DIR    := $(CHECKS_DIR)/cells
VT_MODELS        = $(foreach vt,L SL,$(patsubst $(CELL_MODEL_DIR)/%,$(VT_MODEL_DIR)/%,$(subst _RVT_,_$(vt)VT_,$(RVT_MODELS))))
VT_MODEL_STAMP  := $(VT_MODEL_DIR)/models.done
CELL_MODELS      = $(RVT_MODELS) $(VT_MODELS)
MACRO_MODELS     = $(foreach macro,$(MACROS),tb/models/$(macro).sv)
RTL_MODELS      := $(wildcard tb/models/*.sv)

$(VT_MODEL_STAMP): $(RVT_MODELS)
	@test -n "$(RVT_MODELS)" || { echo "no cell models under $(CELL_MODEL_DIR)"; false; }
	rm -rf $(VT_MODEL_DIR) && mkdir -p $(VT_MODEL_DIR)
	for model in $(RVT_MODELS); do \
	  for vt in L SL; do \
	    sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      > $(VT_MODEL_DIR)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	touch $@

# ============================================================================
# Four-state reset
# ============================================================================

.PHONY: check-reset-rtl check-reset-synth check-reset-placed check-reset-routed

RESET_BENCH := tb/reset_x_tb.sv

# $(1) work folder, $(2) simulation command, $(3) design. Passes only on the simulator's
# exit 0 and the bench's own PASS line.
reset_check = echo "four-state reset check: $(3)"; timeout $(CHECK_TIMEOUT_S) $(2) > $(1)/sim.log 2>&1; status=$$?; \
  grep -E '^([a-z_]+ +(PASS|FAIL) |RESET CHECK )' $(1)/sim.log; \
  [ $$status -eq 0 ] && grep -qx 'RESET CHECK PASS' $(1)/sim.log \
    || { echo "RESET CHECK FAIL: exit $$status, see $(1)/sim.log"; false; }

# $(1) netlist, $(2) work folder
reset_netlist = mkdir -p $(2) && printf '%s\n' $(1) $(CELL_MODELS) $(MACRO_MODELS) $(RESET_BENCH) > $(2)/files.f && \
  $(call reset_check,$(2),$(call RUN_FOUR_STATE_NETLIST,$(2)/files.f,reset_x_tb),$(1))

check-reset-rtl: $(RTL_FILES) $(RTL_MODELS) $(RESET_BENCH)
	@mkdir -p $(CHECKS_DIR)/reset_rtl
	@printf '%s\n' $(RTL_FILES) $(RTL_MODELS) $(RESET_BENCH) > $(CHECKS_DIR)/reset_rtl/files.f
	@$(call reset_check,$(CHECKS_DIR)/reset_rtl,$(call RUN_FOUR_STATE,$(CHECKS_DIR)/reset_rtl/files.f,reset_x_tb),RTL)

check-reset-synth: $(SYNTH_NET) $(VT_MODEL_STAMP) $(RESET_BENCH)
	@$(call reset_netlist,$(SYNTH_NET),$(CHECKS_DIR)/reset_synth)

check-reset-placed: $(GLOBAL_DB) $(VT_MODEL_STAMP) $(RESET_BENCH)
	@$(call reset_netlist,$(PLACE_DIR)/3_2_global.v,$(CHECKS_DIR)/reset_placed)

check-reset-routed: $(FINAL_DEF) $(VT_MODEL_STAMP) $(RESET_BENCH)
	@$(call reset_netlist,$(FINAL_DIR)/$(TOP).v,$(CHECKS_DIR)/reset_routed)

# ============================================================================
# Scan flush
# ============================================================================

.PHONY: check-scan check-scan-routed

SCAN_NETLIST = $(PLACE_DIR)/3_2_global.v

SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py --top $(TOP) --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --chains $(SCAN_CHAINS) --scan-enable $(SCAN_ENABLE) --scan-in $(SCAN_IN) --scan-out $(SCAN_OUT) \
  --models $(CELL_MODELS) $(MACRO_MODELS) --simulator '$(call RUN_FOUR_STATE_NETLIST,{files},{top})'

check-scan: $(GLOBAL_DB) $(VT_MODEL_STAMP) scripts/scan_flush.py
	@$(SCAN_FLUSH) --netlist $(SCAN_NETLIST) --work $(CHECKS_DIR)/scan

check-scan-routed: $(FINAL_DEF) $(VT_MODEL_STAMP) scripts/scan_flush.py
	@$(SCAN_FLUSH) --netlist $(FINAL_DIR)/$(TOP).v --work $(CHECKS_DIR)/scan_routed

# ============================================================================
# Threshold mix
# ============================================================================

.PHONY: check-vt-synth check-vt-placed

VT_MIX = $(PYTHON) scripts/vt_mix.py --lef $(CELL_LEFS) $(MACRO_LEFS) --max-share $(MAX_SLVT_SHARE)

check-vt-synth: $(SYNTH_NET) scripts/vt_mix.py
	@$(VT_MIX) --top $(TOP) $(SYNTH_NET)

check-vt-placed: $(PLACE_DB) scripts/vt_mix.py
	@$(VT_MIX) $(PLACE_DIR)/3_3_place.def

# ============================================================================
# All checks and their failing cases
# ============================================================================

.PHONY: checks checks-routed test-checks

checks: check-reset-rtl check-reset-synth check-reset-placed check-scan check-vt-synth check-vt-placed

# The same simulations on the routed netlist, for the whole sign-off only
checks-routed: check-reset-routed check-scan-routed

# Each case spoils a copy of a netlist or is a small design of its own. The
# check must fail on it with the fault that the case names after "expect:".
expect_failure = expect=$$(sed -n 's/^.*expect: //p' $$case); \
  if [ -z "$$expect" ]; then echo "$$name: the case names no fault"; exit 1; fi; \
  if [ $$status -eq 0 ]; then echo "$$name: the check passed a spoilt input"; exit 1; fi; \
  grep -qF -- "$$expect" $$work/check.log || { echo "$$name: no fault '$$expect'"; cat $$work/check.log; exit 1; }; \
  echo "$$name: failed as expected ($$expect)"

# $(1) case, $(2) netlist that it spoils
spoil = test -f $(1) || { echo "no case $(1)"; exit 1; }; name=$$(basename $(1) .sed); work=$(CHECKS_DIR)/cases/$$name; mkdir -p $$work; \
  sed -f $(1) $(2) > $$work/netlist.v; \
  if cmp -s $(2) $$work/netlist.v; then echo "$$name: the case changed nothing"; exit 1; fi

test-checks: $(SYNTH_NET) $(GLOBAL_DB) $(VT_MODEL_STAMP) $(RESET_BENCH) scripts/scan_flush.py scripts/vt_mix.py
	@for case in $(CHECK_CASES)/reset_*.sed; do \
	  $(call spoil,$$case,$(SYNTH_NET)); \
	  ( $(call reset_netlist,$$work/netlist.v,$$work) ) > $$work/check.log 2>&1; status=$$?; \
	  $(expect_failure); \
	done
	@for case in $(CHECK_CASES)/scan_*.sed; do \
	  $(call spoil,$$case,$(SCAN_NETLIST)); \
	  $(SCAN_FLUSH) --netlist $$work/netlist.v --work $$work > $$work/check.log 2>&1; status=$$?; \
	  $(expect_failure); \
	done
	@for case in $(CHECK_CASES)/vt_*; do \
	  test -f $$case || { echo "no case $$case"; exit 1; }; name=$$(basename $$case); work=$(CHECKS_DIR)/cases/$$name; mkdir -p $$work; \
	  $(VT_MIX) $$case > $$work/check.log 2>&1; status=$$?; \
	  $(expect_failure); \
	done

# ============================================================================
# Release floorplan
# ============================================================================

.PHONY: release-floorplan check-release-floorplan test-release-floorplan-check

RELEASE                 := 1.0
RELEASE_COMMIT          := 3b81103
RELEASE_FLOORPLAN       := views/base/floorplan-$(RELEASE).txt
RELEASE_FLOORPLAN_CASES := tests/cases/release_floorplan
RELEASE_EXCERPT         := $(RELEASE_FLOORPLAN_CASES)/excerpt.def
RELEASE_SOURCE           = --release $(RELEASE) --commit $(RELEASE_COMMIT) --revision base --source final/$(TOP).def
RELEASE_FLOORPLAN_RUN    = $(PYTHON) scripts/release_floorplan.py

# Writes the reference and the test excerpt from the release's routed base
# DEF, given as RELEASE_DEF, which must match the release manifest.
release-floorplan:
	@test -n "$(RELEASE_DEF)" || { echo "give the routed base DEF of release $(RELEASE) as RELEASE_DEF"; false; }
	sha256=$$(git show $(RELEASE_COMMIT):views/base/manifest.sha256 | awk '$$1 == "final/$(TOP).def" { print $$3 }'); \
	$(RELEASE_FLOORPLAN_RUN) write --def $(RELEASE_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) $(RELEASE_SOURCE) \
	  --expect-sha256 "$$sha256" --out $(RELEASE_FLOORPLAN) && \
	$(RELEASE_FLOORPLAN_RUN) excerpt --def $(RELEASE_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) $(RELEASE_SOURCE) \
	  --expect-sha256 "$$sha256" --out $(RELEASE_EXCERPT)

check-release-floorplan: $(FINAL_DEF)
	$(RELEASE_FLOORPLAN_RUN) check --def $(FINAL_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --reference $(RELEASE_FLOORPLAN)

# The excerpt is first held to a reference written from itself, which must
# pass. Each case then spoils a copy of it, and the check must fail with the
# fault that the case expects.
RELEASE_CASES_DIR := $(CHECKS_DIR)/release_floorplan

test-release-floorplan-check:
	rm -rf $(RELEASE_CASES_DIR) && mkdir -p $(RELEASE_CASES_DIR)
	$(RELEASE_FLOORPLAN_RUN) write --def $(RELEASE_EXCERPT) --lef $(CELL_LEFS) $(MACRO_LEFS) $(RELEASE_SOURCE) \
	  --out $(RELEASE_CASES_DIR)/reference.txt
	$(RELEASE_FLOORPLAN_RUN) check --def $(RELEASE_EXCERPT) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference $(RELEASE_CASES_DIR)/reference.txt
	for case in $(RELEASE_FLOORPLAN_CASES)/*.sed; do \
	  name=$$(basename $$case .sed); def=$(RELEASE_CASES_DIR)/$$name.def; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: the case names no fault"; exit 1; }; \
	  sed -f $$case $(RELEASE_EXCERPT) > $$def; \
	  if cmp -s $$def $(RELEASE_EXCERPT); then echo "$$name: the case changed nothing"; exit 1; fi; \
	  if $(RELEASE_FLOORPLAN_RUN) check --def $$def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --reference $(RELEASE_CASES_DIR)/reference.txt > $(RELEASE_CASES_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the check passed a spoilt input"; exit 1; fi; \
	  grep -qF -- "$$expect" $(RELEASE_CASES_DIR)/$$name.log || { echo "$$name: no fault '$$expect'"; cat $(RELEASE_CASES_DIR)/$$name.log; exit 1; }; \
	  echo "$$name: failed as expected"; \
	done

# ============================================================================
# Spare cells
# ============================================================================

.PHONY: spares test-spares

# The metal-only revision keeps the places of its base layers' plan.
SPARES_PLAN   := $(if $(filter final_metal,$(REVISION)),build/final/place,$(PLACE_DIR))/spares.txt
SPARES_LIST   := $(FLOW_BUILD)/spares.txt
SPARES_CASES  := tests/cases/spares
SPARES_RUN     = $(PYTHON) scripts/spares.py --plan $(SPARES_PLAN)
# The final revision's spares stand where the base revision's do.
SPARES_AGAINST = $(if $(filter base,$(REVISION)),,--against build/base/spares.txt)

# Every spare of the routed layout with its cell, place and state, which
# the metal-only stage reads
spares: $(SPARES_LIST)

$(SPARES_LIST): FORCE $(FINAL_DEF) $(SPARES_PLAN) scripts/spares.py
	$(if $(SPARES_AGAINST),$(MAKE) REVISION=base spares)
	$(SPARES_RUN) --def $(FINAL_DEF) $(SPARES_AGAINST) --out $@.new
	mv $@.new $@

# The list of the global placement must pass. Each case spoils a copy of
# that DEF, and the list must fail with the fault that the case expects.
test-spares: $(GLOBAL_DB) scripts/spares.py
	rm -rf $(CHECKS_DIR)/spares && mkdir -p $(CHECKS_DIR)/spares
	$(SPARES_RUN) --def $(PLACE_DIR)/3_2_global.def --out $(CHECKS_DIR)/spares/global.txt
	for case in $(SPARES_CASES)/*.sed; do \
	  name=$$(basename $$case .sed); def=$(CHECKS_DIR)/spares/$$name.def; \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expect" || { echo "$$name: the case names no fault"; exit 1; }; \
	  sed -f $$case $(PLACE_DIR)/3_2_global.def > $$def; \
	  if cmp -s $$def $(PLACE_DIR)/3_2_global.def; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  if $(SPARES_RUN) --def $$def --out $(CHECKS_DIR)/spares/$$name.txt > $(CHECKS_DIR)/spares/$$name.log 2>&1; then \
	    echo "$$name: the list passed a spoilt input"; exit 1; fi; \
	  grep -qF -- "$$expect" $(CHECKS_DIR)/spares/$$name.log || { echo "$$name: no fault '$$expect'"; cat $(CHECKS_DIR)/spares/$$name.log; exit 1; }; \
	  echo "$$name: failed as expected"; \
	done
