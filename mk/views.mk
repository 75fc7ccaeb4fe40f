# ----------------------------------------------------------------------------
# views.mk
# Hand-off views for chip integration
# ----------------------------------------------------------------------------

VIEWS_DIR          ?= $(FLOW_BUILD)/views
VIEW_WORK          := $(VIEWS_DIR)/work
VIEW_THREADS       := 4
VIEW_CORNERS       := ss ff tt
VIEW_SHIFT_CORNERS := ss ff
VIEW_OBSTRUCTED    := M1 M2 M3 M4 M5 M6 M7
FINAL_DB           := $(FINAL_DIR)/$(TOP).odb
FINAL_NETLIST      := $(FINAL_DIR)/$(TOP).v
LIBS_TYPICAL       := $(call cell_libs,TT)

view_libs_ss    = $(LIBS_SLOW) $(MACRO_LIBS)
view_libs_ff    = $(LIBS_FAST) $(MACRO_LIBS)
view_libs_tt    = $(LIBS_TYPICAL) $(MACRO_LIBS)

VIEW_LEF        = $(VIEWS_DIR)/$(TOP).lef
VIEW_SPEF       = $(VIEWS_DIR)/$(TOP).spef
VIEW_SDCS       = $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
VIEW_FUNC_LIBS  = $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
VIEW_SHIFT_LIBS = $(foreach corner,$(VIEW_SHIFT_CORNERS),$(TOP)_shift_$(corner).lib)
VIEW_LIBS       = $(addprefix $(VIEWS_DIR)/,$(VIEW_FUNC_LIBS) $(VIEW_SHIFT_LIBS))
VIEW_FILES      = $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).v $(VIEW_LEF) $(VIEW_SPEF) $(VIEW_SDCS) $(VIEW_LIBS)

.PHONY: views check-views test-views-check

views: $(VIEWS_DIR)/check.txt

# ============================================================================
# Copies
# ============================================================================

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(TOP).v: $(FINAL_DEF)
	mkdir -p $(VIEWS_DIR)
	cp $(FINAL_NETLIST) $@

# ============================================================================
# Abstract and parasitics
# ============================================================================

# The kit has one set of extraction rules, so one SPEF serves every corner.
$(VIEW_SPEF): $(FINAL_SPEF)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEW_STAMP := $(VIEWS_DIR)/stamp

$(VIEW_STAMP): FORCE $(FINAL_DEF)
	@mkdir -p $(VIEWS_DIR)
	$(call stamp,$(FINAL_DB) flow/views.tcl $(FLOW_COMMON),$(VIEW_OBSTRUCTED))

$(VIEW_LEF): $(VIEW_STAMP)
	mkdir -p $(VIEW_WORK)
	FLOW_IN=$(FINAL_DB) FLOW_OUT=$(VIEWS_DIR) FLOW_VIEW=abstract FLOW_OBSTRUCTED="$(VIEW_OBSTRUCTED)" \
	  $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -30 $(VIEWS_DIR)/abstract.log; false; }

# ============================================================================
# Constraints
# ============================================================================

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_SPEF) constraints/%.sdc
	FLOW_IN=$(FINAL_DB) FLOW_OUT=$(VIEWS_DIR) FLOW_VIEW=sdc FLOW_MODE=$* FLOW_SDC=constraints/$*.sdc \
	  FLOW_SCAN_EN_FREE=0 FLOW_CLOCK_TREE_BUILT=1 \
	  $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/sdc_$*.log 2>&1 || { tail -30 $(VIEWS_DIR)/sdc_$*.log; false; }

# ============================================================================
# Timing models
# ============================================================================

# The model takes the driving cell of the clock port into every arc, so the
# models are written from copies of the constraints without the driving
# cells.
VIEW_MODEL_SDCS := $(VIEW_WORK)/func_model.sdc $(VIEW_WORK)/shift_model.sdc

$(VIEW_MODEL_SDCS): $(VIEW_WORK)/%_model.sdc: constraints/%.sdc
	mkdir -p $(VIEW_WORK)
	grep -q '^set_driving_cell' $< || { echo "$<: no set_driving_cell line to take out"; false; }
	sed '/^set_driving_cell/d' $< > $@

view_model = FLOW_IN=$(FINAL_DB) FLOW_OUT=$(VIEWS_DIR) FLOW_VIEW=liberty FLOW_CORNER=$(1) FLOW_MODEL=$(2) \
  FLOW_VIEW_LIBS="$(view_libs_$(1))" FLOW_SDC=$(3) FLOW_SCAN_EN_FREE=0 FLOW_CLOCK_TREE_BUILT=1 \
  $(RUN_LAYOUT) flow/views.tcl > $(VIEWS_DIR)/lib_$(2).log 2>&1 || { tail -30 $(VIEWS_DIR)/lib_$(2).log; false; }

$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEW_SPEF) $(VIEW_WORK)/func_model.sdc
	$(call view_model,$*,$(TOP)_$*,$(VIEW_WORK)/func_model.sdc)

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEW_SPEF) $(VIEW_WORK)/shift_model.sdc
	$(call view_model,$*,$(TOP)_shift_$*,$(VIEW_WORK)/shift_model.sdc)

# Private, so that a flow stage that the views pull in keeps the flow's own
# thread count.
$(VIEW_FILES): private PLACE_THREADS := $(VIEW_THREADS)

# ============================================================================
# Check
# ============================================================================

# Each mode's slow model comes first, then the fast one. The slow models
# must stand at the specification's 0.63 V and 100 C.
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --top $(TOP) --final $(FINAL_DIR) \
  --model func $(VIEW_FUNC_LIBS) --model shift $(VIEW_SHIFT_LIBS) \
  --slow-conditions 0.63 100 --clock clk --modes func shift --obstructed $(VIEW_OBSTRUCTED)

$(VIEWS_DIR)/check.txt: $(VIEW_FILES) scripts/check_views.py
	$(CHECK_VIEWS) --views $(VIEWS_DIR) > $@.new || { cat $@.new; false; }
	mv $@.new $@
	cat $@

check-views:
	$(CHECK_VIEWS) --views $(VIEWS_DIR)

# Each case spoils a copy of one view, and the check must fail on it with the
# fault that the case expects. The other views are linked, not copied.
VIEW_CASES_DIR := $(VIEWS_DIR)/cases

test-views-check: $(VIEWS_DIR)/check.txt
	for case in tests/cases/views_check/*.sed; do \
	  name=$$(basename $$case .sed); folder=$(VIEW_CASES_DIR)/$$name; \
	  view=$$(sed -n 's/^# view: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  for file in $(notdir $(VIEW_FILES)); do ln -s $(abspath $(VIEWS_DIR))/$$file $$folder/$$file; done; \
	  rm $$folder/$$view && sed -f $$case $(VIEWS_DIR)/$$view > $$folder/$$view; \
	  if cmp -s $$folder/$$view $(VIEWS_DIR)/$$view; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  if $(CHECK_VIEWS) --views $$folder > $$folder/check.log; then \
	    echo "$$name: the check passed a spoilt input"; exit 1; fi; \
	  grep -qF -- "$$expect" $$folder/check.log || { echo "$$name: no fault '$$expect'"; exit 1; }; \
	  echo "$$name: failed as expected"; \
	done

# ============================================================================
# Committed views
# ============================================================================

# The abstract, the timing models and the constraints of each revision are
# committed under views/REVISION/, where sign-off holds them equal to the
# views that this build writes.
COMMITTED_VIEWS_DIR := views/$(REVISION)
COMMITTED_VIEWS      = $(VIEW_LEF) $(VIEW_SDCS) $(VIEW_LIBS)

.PHONY: commit-views hand-off

commit-views: $(VIEWS_DIR)/check.txt
	mkdir -p $(COMMITTED_VIEWS_DIR)
	rm -f $(COMMITTED_VIEWS_DIR)/*.lef $(COMMITTED_VIEWS_DIR)/*.sdc $(COMMITTED_VIEWS_DIR)/*.lib
	cp $(COMMITTED_VIEWS) $(COMMITTED_VIEWS_DIR)/

# Both committed parts of a revision's hand-off, after a change of its layout
hand-off: commit-views manifest

# ============================================================================
# Release manifest
# ============================================================================

# Each release file is named by its place in the build folder, so that a
# rebuild elsewhere can be checked against the same manifest.
MANIFEST         := $(COMMITTED_VIEWS_DIR)/manifest.sha256
MANIFEST_FILES    = bytes:final/$(TOP).gds=$(FINAL_GDS) bytes:final/$(TOP).def=$(FINAL_DEF) \
                    bytes:final/$(TOP).odb=$(FINAL_DB) bytes:final/$(TOP).v=$(FINAL_NETLIST) \
                    bytes:views/$(TOP).spef=$(VIEW_SPEF)
RELEASE_MANIFEST  = $(PYTHON) scripts/release_manifest.py --manifest $(MANIFEST) --revision $(REVISION)

.PHONY: manifest check-manifest test-manifest-check

manifest: $(FINAL_GDS) $(VIEW_SPEF)
	$(RELEASE_MANIFEST) write --file $(MANIFEST_FILES) --generator "make manifest REVISION=$(REVISION)"

check-manifest: $(FINAL_GDS) $(VIEW_SPEF)
	$(RELEASE_MANIFEST) check --file $(MANIFEST_FILES)

# Each case spoils a copy of one release file, and the check must fail on it
# with the fault that the case expects.
MANIFEST_CASES_DIR := $(FLOW_BUILD)/manifest_cases

test-manifest-check: $(FINAL_GDS) $(VIEW_SPEF)
	$(RELEASE_MANIFEST) check --file $(MANIFEST_FILES) > /dev/null
	for case in tests/cases/manifest_check/*.sed; do \
	  name=$$(basename $$case .sed); folder=$(MANIFEST_CASES_DIR)/$$name; \
	  file=$$(sed -n 's/^# file: //p' $$case); expect=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$folder && mkdir -p $$folder; \
	  sed -f $$case $(FLOW_BUILD)/$$file > $$folder/$$(basename $$file); \
	  if cmp -s $$folder/$$(basename $$file) $(FLOW_BUILD)/$$file; then echo "$$name: the case changed nothing"; exit 1; fi; \
	  if $(RELEASE_MANIFEST) check --file $(MANIFEST_FILES) --replace $$file=$$folder/$$(basename $$file) \
	    > $$folder/check.log; then echo "$$name: the check passed a spoilt input"; exit 1; fi; \
	  grep -qF -- "$$expect" $$folder/check.log || { echo "$$name: no fault '$$expect'"; exit 1; }; \
	  echo "$$name: failed as expected"; \
	  rm $$folder/$$(basename $$file); \
	done
