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

.PHONY: test-model test-model-final

test-model: $(VENV_PYTHON)
	$(VENV_PYTHON) -m pytest -q tests/model

# The copy holds no doc/, so the check of the generated package and document
# is left to test-model. The patch changes neither them nor their generator.
test-model-final: $(VENV_PYTHON)
	$(MAKE) REVISION=final final-source
	cd $(FINAL_SOURCE) && $(CURDIR)/$(VENV_PYTHON) -m pytest -q tests/model \
	  --deselect tests/model/test_tables.py::test_generated_files_are_current

# ============================================================================
# Sign-off runs
# ============================================================================

.PHONY: signoff-function signoff-function-final

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# The final revision's patch applies, and its bench passes on its own cases.
signoff-function-final:
	$(MAKE) REVISION=final final-source
	signoff run $(SIGNOFF_CONFIG) -D revision=final -D design_json=build/final/design.json --only lock,design,bench \
	  -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function-final

# ============================================================================
# CI
# ============================================================================

CI_STAGES := check-generated test-model test-model-final signoff-function signoff-function-final ci-layout checks test-checks \
             test-release-floorplan-check test-spares

.PHONY: ci print-ci-stages

ci: $(CI_STAGES)

print-ci-stages:
	@echo $(CI_STAGES)
