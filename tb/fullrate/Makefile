# ============================================================================
# Makefile : full-rate runs of the whole top level
# ============================================================================

PYTHON  ?= /usr/bin/python3
ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/fullrate
RUNS    := n256 n129 refused
HARNESS := $(BUILD)/obj/tw_top_tb

export PYTHONPATH := $(ROOT)
export TMPDIR     := /tmp

# ---------------------------------------------------------------- sources
PRIM_LIST  := $(ROOT)/tb/primitives/files.f
PRIMITIVES := -f $(PRIM_LIST) $(if $(shell grep -s -l DELAYG $(PRIM_LIST)),,$(ROOT)/tb/top/DELAYG.v)
BENCH      := $(ROOT)/tb/sram/tw_nobl_sram_model.sv $(ROOT)/tb/top/tw_top_board.sv \
              $(ROOT)/tb/top/tw_top_link_tx.sv \
              $(ROOT)/tb/top/tw_top_host.sv $(ROOT)/tb/top/tw_top_tb.sv
RTL        := -f $(ROOT)/rtl/files.f

RTL_FILES  := $(wildcard $(ROOT)/rtl/*/*.sv $(ROOT)/rtl/*/*.v)

.PHONY: run harness stimulus clean

# ---------------------------------------------------------------- runs
# A run that fails still leaves its log, and the report lists it as failed.
# Runs are independent, so make -j2 runs two at a time.
run: $(foreach run,$(RUNS),$(BUILD)/$(run)/output.log)
	$(PYTHON) report.py $(BUILD) $(ROOT)/runs/fullrate.md

$(BUILD)/%/output.log: $(HARNESS) $(BUILD)/%/plusargs.txt
	-cd $(ROOT) && $(HARNESS) $$(cat $(BUILD)/$*/plusargs.txt) > $@ 2>&1

harness: $(HARNESS)

$(HARNESS): $(BENCH) $(RTL_FILES)
	@mkdir -p $(BUILD)/obj
	git -C $(ROOT) describe --always --dirty > $(BUILD)/obj/revision.txt
	cd $(ROOT) && verilator --binary --timing --timescale 1ps/1ps -j 4 -O3 \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SYMRSVDWORD --top-module tw_top_tb \
	  -GFRAME_LIMIT=1040 -Mdir $(BUILD)/obj -o tw_top_tb \
	  $(PRIMITIVES) $(BENCH) $(RTL) > $(BUILD)/obj/build.log 2>&1

stimulus: $(foreach run,$(RUNS),$(BUILD)/$(run)/plusargs.txt)

.PRECIOUS: $(BUILD)/%/plusargs.txt

$(BUILD)/%/plusargs.txt: make_stimulus.py
	$(PYTHON) make_stimulus.py $* $(BUILD)/$*

clean:
	rm -rf $(BUILD)
