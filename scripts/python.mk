.PHONY: python-packages

# Python of the own checks and tests, with the packages of requirements.txt. The scripts that read
# layouts run in LAYOUT_PYTHON, which needs KLayout's module alone.
PYTHON ?= python3
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PYTHON_REQUIREMENTS := requirements.txt

python-packages:
	$(PYTHON) -m pip install -r $(PYTHON_REQUIREMENTS)

# A goal that runs Python stops while make reads this file when a module is missing, rather than at its
# last step after the build.
python_lacks = $(shell $(1) -c 'import $(2)' > /dev/null 2>&1 || echo missing)
require_module = $(if $(call python_lacks,$(1),$(2)),$(error $(1) cannot import $(2), which this goal needs. \
	Install the packages of $(PYTHON_REQUIREMENTS) first: $(1) -m pip install -r $(PYTHON_REQUIREMENTS) \
	(make python-packages does this for $(PYTHON))))

PYTEST_GOALS := signoff
KLAYOUT_GOALS := signoff layout-checks check-topmetal2 check-keep-out bond-diagram check-base-layers
ifneq ($(filter $(PYTEST_GOALS),$(MAKECMDGOALS)),)
$(call require_module,$(PYTHON),pytest)
endif
ifneq ($(filter $(KLAYOUT_GOALS),$(MAKECMDGOALS)),)
$(call require_module,$(LAYOUT_PYTHON),klayout.db)
endif
