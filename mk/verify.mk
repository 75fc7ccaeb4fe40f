# ----------------------------------------------------------------------------
# verify.mk
# Model tests, generated files, sign-off runs and CI
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG  := signoff/binarizer.toml
SIGNOFF_CORES   := 8
SIGNOFF_OUT     := build/signoff
VENV            := build/venv
VENV_PYTHON     := $(VENV)/bin/python

# ============================================================================
# Python environment
# ============================================================================

$(VENV_PYTHON):
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest

# ============================================================================
# Generated files
# ============================================================================

.PHONY: generate check-generated

generate:
	$(PYTHON) scripts/gen_contexts.py
	$(PYTHON) scripts/gen_cases.py

# The committed package, tables and cases must equal what their generators
# give now.
check-generated:
	rm -rf build/generated && mkdir -p build/generated
	$(PYTHON) scripts/gen_contexts.py --package build/generated/binarizer_contexts_pkg.sv --document build/generated/contexts.rst
	cmp build/generated/binarizer_contexts_pkg.sv rtl/binarizer_contexts_pkg.sv
	cmp build/generated/contexts.rst doc/contexts.rst
	$(PYTHON) scripts/gen_cases.py
	git diff --exit-code --stat -- tests/cases

# ============================================================================
# Model
# ============================================================================

.PHONY: test-model test-model-final test-model-final_metal

test-model: $(VENV_PYTHON)
	$(VENV_PYTHON) -m pytest -q tests/model

# The copy holds no doc/, so the check of the generated package and document
# is left to test-model. The patch changes neither them nor their generator.
test-model-final test-model-final_metal: test-model-%: $(VENV_PYTHON)
	$(MAKE) REVISION=$* final-source
	cd build/$*/src && $(CURDIR)/$(VENV_PYTHON) -m pytest -q tests/model \
	  --deselect tests/model/test_tables.py::test_generated_files_are_current

# ============================================================================
# Sign-off runs
# ============================================================================

.PHONY: signoff-function signoff-function-final signoff-function-final_metal test-base-slice-bit5

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# Each final revision's patches apply, and its bench passes on its own cases.
signoff-function-final signoff-function-final_metal: signoff-function-%:
	$(MAKE) REVISION=$* final-source
	signoff run $(SIGNOFF_CONFIG) -D revision=$* -D design_json=build/$*/design.json --only lock,design,bench \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function-$*

# The base revision reads slice record bit 5 as reserved. Its bench runs on a
# copy of the base sources whose cases have SLICE_BIT flipped in every slice
# record and keep their beats, so it passes for bit 5 and fails for bit 50
# (sign_data_hiding_enabled_flag).
SLICE_BIT       ?= 5
SLICE_BIT_BUILD := build/base_slice_bit

test-base-slice-bit5:
	rm -rf $(SLICE_BIT_BUILD) && mkdir -p $(SLICE_BIT_BUILD)/src
	cp -r rtl tb design.json $(SLICE_BIT_BUILD)/src/
	$(PYTHON) scripts/slice_bit_cases.py --bit $(SLICE_BIT) --cases tests/cases --out $(SLICE_BIT_BUILD)/src/tests/cases
	$(PYTHON) scripts/final_design.py --design $(SLICE_BIT_BUILD)/src/design.json --prefix $(SLICE_BIT_BUILD)/src \
	  --out $(SLICE_BIT_BUILD)/design.json
	signoff run $(SIGNOFF_CONFIG) -D design_json=$(SLICE_BIT_BUILD)/design.json --only design,bench \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/base-slice-bit$(SLICE_BIT)

# ============================================================================
# CI
# ============================================================================

CI_STAGES := check-generated test-model test-model-final test-model-final_metal signoff-function signoff-function-final \
             signoff-function-final_metal ci-layout checks test-checks test-release-floorplan-check test-spares

.PHONY: ci print-ci-stages

ci: $(CI_STAGES)

print-ci-stages:
	@echo $(CI_STAGES)
