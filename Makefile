# ============================================================================
# Makefile : tarwhine-sar build, test and implementation targets
# ============================================================================

PYTHON   ?= /usr/bin/python3
SEEDS    ?= 1 2 3 4
TOP      ?= tw_top
DEVICE   := --85k --package CABGA381 --speed 8

export PYTHONPATH := $(CURDIR)
export TMPDIR     := /tmp

STAGE    := $(PYTHON) scripts/stage.py
RTL      := rtl
LPF      := constraints/tarwhine.lpf

.PHONY: ci lint test faults synth pack fanout boundaries pnr sta flashimage model scenes fullrate toptest netsim fourstate coverage release clean

# ---------------------------------------------------------------- continuous integration
ci: lint
	$(MAKE) -j3 test pack faults

lint:
	verilator --lint-only -Wall -Wno-MULTITOP --top-module $(TOP) \
	  -f $(RTL)/files.f -f tb/primitives/files.f

# The top-level testbench paces the suite, so it runs in its own pytest at
# normal priority and the other files run beside it at nice 10 on seven
# workers. Its output follows theirs.
test:
	@mkdir -p build
	$(PYTHON) -m pytest -q -p no:cacheprovider --durations=8 tests/test_top.py > build/test_top.log 2>&1 & \
	top=$$!; \
	nice -n 10 $(PYTHON) -m pytest -q -p no:cacheprovider -n 7 --dist loadfile --durations=15 \
	  --ignore=tests/test_top.py tests; \
	rest=$$?; \
	wait $$top; \
	status=$$?; \
	cat build/test_top.log; \
	test $$rest -eq 0 -a $$status -eq 0

# every active row of the fault table planted in its own copy, three at a time
faults:
	$(PYTHON) scripts/plant_faults.py --jobs 3

# ---------------------------------------------------------------- synthesis and packing
synth:
	$(STAGE) synth -i $(RTL) flow -o build/synth/$(TOP).json \
	  build/synth/utilization.txt build/synth/yosys.log -- flow/synth.sh
	$(PYTHON) scripts/utilization.py build/synth/utilization.txt

# Simulators keep a 'z on a port and synthesis does not, so the I/O cells are
# checked in the packed netlist.
pack: synth
	@mkdir -p build/pack
	nextpnr-ecp5 $(DEVICE) --json build/synth/$(TOP).json --lpf $(LPF) \
	  --pack-only --log build/pack/nextpnr.log --write build/pack/packed.json
	$(PYTHON) scripts/pack_report.py build/pack/nextpnr.log
	$(PYTHON) scripts/check_io_cells.py --synth-log build/synth/yosys.log \
	  --packed build/pack/packed.json --top $(RTL)/top/$(TOP).sv

# ---------------------------------------------------------------- place and route, outside CI
fanout: synth
	@mkdir -p build/pack
	FANOUT_DUMP=build/pack/fanout.txt nextpnr-ecp5 $(DEVICE) --json build/synth/$(TOP).json \
	  --lpf $(LPF) --pre-place flow/fanout_dump.py --log build/pack/fanout.log
	@test -s build/pack/fanout.txt || { echo "fanout: no list written"; exit 1; }

boundaries:
	@mkdir -p build/survey
	yosys -q -l build/survey/yosys.log -p "read_slang -v $$(yosys-config --datdir)/ecp5/cells_bb.v \
	  -f $(RTL)/files.f --top $(TOP) --keep-hierarchy; proc; opt; memory_dff; opt_clean; \
	  write_json build/survey/rtl.json"
	$(PYTHON) scripts/boundaries.py build/survey/rtl.json --top $(TOP) --output build/survey/boundaries.txt

pnr: pack
	$(PYTHON) scripts/pack_report.py build/pack/nextpnr.log --require-fit
	$(PYTHON) scripts/pnr.py --seeds $(SEEDS)

# timing analysis and summary of the routed seeds in build/pnr, without nextpnr
sta:
	$(PYTHON) scripts/pnr.py --seeds $(SEEDS) --summary-only

# ---------------------------------------------------------------- flash image, outside CI
# Golden image at 0 with the primary slot as its boot address, primary
# image at 0x400000, in one file for a 128 Mbit flash
FLASH_CONFIG ?= build/pnr/seed_1/$(TOP).config
FLASH_OUT    ?= build/flash

flashimage:
	@test -s $(FLASH_CONFIG) || { echo "flashimage: $(FLASH_CONFIG) missing, run make pnr"; exit 1; }
	@mkdir -p $(FLASH_OUT)
	ecppack --bootaddr 0x400000 $(FLASH_CONFIG) $(FLASH_OUT)/golden.bit
	ecppack $(FLASH_CONFIG) $(FLASH_OUT)/primary.bit
	ecpmulti --flashsize 128 --input $(FLASH_OUT)/golden.bit --input $(FLASH_OUT)/primary.bit \
	  --address 0x400000 $(FLASH_OUT)/flash.bin
	$(PYTHON) scripts/flash_image.py $(FLASH_OUT)/flash.bin $(FLASH_OUT)/primary_slot.bin

# ---------------------------------------------------------------- protocol models, outside CI
model:
	$(MAKE) -C formal all

# ---------------------------------------------------------------- full-size runs, outside CI
scenes:
	$(PYTHON) -m model.acceptance --all

fullrate:
	$(MAKE) -C tb/fullrate run

toptest:
	$(MAKE) -C tb/top toptest

# ---------------------------------------------------------------- synthesized netlist, outside CI
netsim: synth
	TW_NETSIM=1 $(PYTHON) -m pytest -q -p no:cacheprovider -rsx --durations=0 tests/test_netsim.py

fourstate:
	TW_FOURSTATE=1 $(PYTHON) -m pytest -q -p no:cacheprovider -rsx --durations=0 -n 2 --dist loadgroup tests/test_fourstate.py

# ---------------------------------------------------------------- line coverage, outside CI
# The CI tier of the top-level testbench runs first and alone, because its two
# instrumented builds already fill the machine. The Icarus benches (test_sram,
# test_clocks, the FIFO bench of test_link) collect nothing.
COVERAGE       := build/coverage
COVERAGE_UNITS := tests/test_burst_events.py tests/test_control.py tests/test_ethernet.py \
                  tests/test_flash.py tests/test_focuser.py tests/test_link.py tests/test_mosaic.py \
                  tests/test_phasegen.py tests/test_range.py
COVERAGE_RUN   := TW_COVERAGE=$(CURDIR)/$(COVERAGE)/data $(PYTHON) -m pytest -q -p no:cacheprovider -rfEx

coverage:
	rm -rf $(COVERAGE)/data $(COVERAGE)/top && mkdir -p $(COVERAGE)/data
	-TW_TOP_BUILD=$(CURDIR)/$(COVERAGE)/top TW_TOP_JOBS=2 $(COVERAGE_RUN) \
	  --junitxml=$(COVERAGE)/top.xml tests/test_top.py
	-$(COVERAGE_RUN) -n 2 --dist loadfile --junitxml=$(COVERAGE)/units.xml $(COVERAGE_UNITS)
	verilator_coverage --write $(COVERAGE)/merged.dat $(COVERAGE)/data/*.dat
	verilator_coverage --filter-type line --write-info $(COVERAGE)/line.info $(COVERAGE)/merged.dat
	verilator_coverage --filter-type branch --write-info $(COVERAGE)/branch.info $(COVERAGE)/merged.dat
	$(PYTHON) scripts/coverage.py --line $(COVERAGE)/line.info --branch $(COVERAGE)/branch.info \
	  --data $(COVERAGE)/data --tests $(COVERAGE)/top.xml $(COVERAGE)/units.xml \
	  --files $(RTL)/files.f --output runs/coverage.md

# ---------------------------------------------------------------- release
# make sta is left out, because make pnr analyses the same routed delays. The
# flash image packs the committed seed of this run, so it follows pnr even
# under -j.
release: ci model scenes toptest fullrate netsim fourstate coverage fanout boundaries pnr
	$(MAKE) flashimage

clean:
	rm -rf build/synth build/pack build/pnr build/stamps
