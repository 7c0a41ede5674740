# ============================================================================
# Makefile : full-rate runs of the whole top level
# ============================================================================

PYTHON  ?= /usr/bin/python3
ROOT    := $(abspath ../..)
BUILD   := $(ROOT)/build/fullrate
RUNS    := outage n256 mix n129 n64 n65 lost
HARNESS := $(BUILD)/obj/tw_top_tb
FRAME_LIMIT := $(shell PYTHONPATH=$(ROOT) $(PYTHON) -c 'import make_stimulus; print(make_stimulus.FRAME_LIMIT)')

export PYTHONPATH := $(ROOT)
export TMPDIR     := /tmp

# ---------------------------------------------------------------- sources
PRIM_LIST  := $(ROOT)/tb/primitives/files.f
PRIMITIVES := -f $(PRIM_LIST)
BENCH      := $(ROOT)/tb/sram/tw_nobl_sram_model.sv $(ROOT)/tb/flash/tw_spi_nor_model.sv \
              $(ROOT)/tb/top/tw_top_board.sv \
              $(ROOT)/tb/top/tw_top_link_tx.sv \
              $(ROOT)/tb/top/tw_top_host.sv $(ROOT)/tb/top/tw_top_tb.sv
RTL        := -f $(ROOT)/rtl/files.f

RTL_FILES  := $(wildcard $(ROOT)/rtl/*/*.sv $(ROOT)/rtl/*/*.v)

.PHONY: run logs harness stimulus clean

# ---------------------------------------------------------------- runs
# A run that fails still leaves its log, and the report lists it as failed.
# Runs are independent and start longest first, four at a time.
run:
	$(MAKE) -j4 logs
	$(PYTHON) report.py $(BUILD) $(ROOT)/runs/fullrate.md

logs: $(foreach run,$(RUNS),$(BUILD)/$(run)/output.log)

$(BUILD)/%/output.log: $(HARNESS) $(BUILD)/%/plusargs.txt
	-cd $(ROOT) && stdbuf -oL $(HARNESS) $$(cat $(BUILD)/$*/plusargs.txt) > $@ 2>&1

harness: $(HARNESS)

$(HARNESS): $(BENCH) $(RTL_FILES)
	@mkdir -p $(BUILD)/obj
	git -C $(ROOT) describe --always --dirty > $(BUILD)/obj/revision.txt
	cd $(ROOT) && verilator --binary --timing --timescale 1ps/1ps -j 4 -O3 \
	  --output-split-cfuncs 2000 -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-SYMRSVDWORD --top-module tw_top_tb \
	  -GFRAME_LIMIT=$(FRAME_LIMIT) -Mdir $(BUILD)/obj -o tw_top_tb \
	  $(PRIMITIVES) $(BENCH) $(RTL) > $(BUILD)/obj/build.log 2>&1

stimulus: $(foreach run,$(RUNS),$(BUILD)/$(run)/plusargs.txt)

.PRECIOUS: $(BUILD)/%/plusargs.txt

$(BUILD)/%/plusargs.txt: make_stimulus.py
	$(PYTHON) make_stimulus.py $* $(BUILD)/$*

clean:
	rm -rf $(BUILD)
