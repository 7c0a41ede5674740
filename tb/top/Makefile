# ============================================================================
# Makefile : top-level testbench, full tier
# ============================================================================

PYTHON ?= /usr/bin/python3
JOBS   ?= 3
ROOT   := $(abspath ../..)

export PYTHONPATH := $(ROOT)
export TMPDIR     := /tmp

.PHONY: toptest

# ---------------------------------------------------------------- full tier
toptest:
	cd $(ROOT) && TW_TOP_FULL=1 TW_TOP_JOBS=$(JOBS) $(PYTHON) -m pytest -q -p no:cacheprovider -rsx tests/test_top.py
