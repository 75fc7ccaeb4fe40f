# ----------------------------------------------------------------------------
# final.mk
# Patched sources of the final revisions
# ----------------------------------------------------------------------------

# Each patched revision is a copy of the base sources with its patches
# applied in order. final_metal adds implicit RDPCM to the final revision's
# function, while the final revision keeps release 1.2's.
PATCHED_REVISIONS   := final final_metal
PATCHES_final       := eco/final.patch
PATCHES_final_metal := eco/final.patch eco/implicit_rdpcm.patch

# With REVISION=base the targets below build the final revision's copy.
FINAL_REVISION    := $(or $(filter $(PATCHED_REVISIONS),$(REVISION)),final)
FINAL_PATCH       := $(PATCHES_$(FINAL_REVISION))
FINAL_BUILD       := build/$(FINAL_REVISION)
FINAL_SOURCE      := $(FINAL_BUILD)/src
FINAL_DESIGN_JSON := $(FINAL_BUILD)/design.json
FINAL_SOURCE_MK   := $(FINAL_BUILD)/source.mk
FINAL_SOURCE_DIRS := rtl tb model scripts tests/model
FINAL_INPUTS       = $(FINAL_PATCH) design.json $(shell find $(FINAL_SOURCE_DIRS) -type f ! -path '*__pycache__*' | sort)

.PHONY: final-source

final-source: $(FINAL_SOURCE_MK)

$(FINAL_BUILD)/stamps/source: FORCE
	@mkdir -p $(FINAL_BUILD)/stamps
	@{ sha256sum $(FINAL_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The copy is made afresh each time and its cases are generated from the
# patched generator, so nothing of an earlier patch or of the base cases
# survives in it.
$(FINAL_SOURCE_MK): $(FINAL_BUILD)/stamps/source scripts/final_design.py
	rm -rf $(FINAL_SOURCE) && mkdir -p $(FINAL_SOURCE)/tests
	cp -r rtl tb model scripts design.json $(FINAL_SOURCE)/
	cp -r tests/model $(FINAL_SOURCE)/tests/
	for patch in $(FINAL_PATCH); do patch -s -p1 -d $(FINAL_SOURCE) < $$patch || exit 1; done
	cd $(FINAL_SOURCE) && $(PYTHON) scripts/gen_cases.py --revision final > gen_cases.log
	$(PYTHON) scripts/final_design.py --design $(FINAL_SOURCE)/design.json --prefix $(FINAL_SOURCE) --out $(FINAL_DESIGN_JSON)
	echo "FINAL_SOURCE_FILES := $$(cd $(FINAL_SOURCE) && find . -type f | wc -l)" > $@

# The settings give only the final revision its patched design description.
ifeq ($(REVISION),final_metal)
DESIGN_JSON := $(FINAL_DESIGN_JSON)
endif

# Make builds the copy first and then reads its files list afresh.
ifneq ($(filter $(PATCHED_REVISIONS),$(REVISION)),)
include $(FINAL_SOURCE_MK)
endif

# ============================================================================
# Frozen floorplan
# ============================================================================

.PHONY: check-frozen-floorplan test-frozen-floorplan

BASE_FLOORPLAN_DEF := build/base/floorplan/2_floorplan.def

check-frozen-floorplan: $(FP_DB)
	$(PYTHON) scripts/frozen_floorplan.py --base $(BASE_FLOORPLAN_DEF) --final $(FP_DIR)/2_floorplan.def

# A copy of the floorplan with one tile macro a row higher must fail.
test-frozen-floorplan: $(FP_DB)
	mkdir -p $(FLOW_BUILD)/frozen_cases
	sed -E '0,/u_tile_store.u_bank0_ram0.u_macro fakeram7_64x256 \+ FIXED \( ([0-9]+) ([0-9]+)/s//u_tile_store.u_bank0_ram0.u_macro fakeram7_64x256 + FIXED ( \1 9\2/' \
	  $(FP_DIR)/2_floorplan.def > $(FLOW_BUILD)/frozen_cases/moved_macro.def
	if $(PYTHON) scripts/frozen_floorplan.py --base $(BASE_FLOORPLAN_DEF) --final $(FLOW_BUILD)/frozen_cases/moved_macro.def \
	  > $(FLOW_BUILD)/frozen_cases/moved_macro.log; then echo "moved_macro: the check passed a spoilt input"; exit 1; fi
	grep -q "FAULT macros" $(FLOW_BUILD)/frozen_cases/moved_macro.log
	echo "moved_macro: failed as expected"
