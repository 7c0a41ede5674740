# ============================================================================
# Makefile : Murphi protocol models
# ============================================================================

BUILD   ?= ../build
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 2

.PHONY: all ring mosaic

all: ring mosaic

# ---------------------------------------------------------------- echo ring
# The design must pass with and without the SRAM reset rule, and every kept
# variant must fail, which shows that the checks can fire.
RING_BUILD := $(BUILD)/sram/formal

ring:
	mkdir -p $(RING_BUILD)
	cp ring.m $(RING_BUILD)/ring.m
	sed 's/^  RESETS       : 1;/  RESETS       : 0;/' ring.m > $(RING_BUILD)/ring_noreset.m
	for v in 1 2 3 4 5; do \
	  sed "s/^  VARIANT      : 0;/  VARIANT      : $$v;/" ring.m > $(RING_BUILD)/ring_variant$$v.m; \
	done
	cd $(RING_BUILD) && for m in ring ring_noreset ring_variant1 ring_variant2 ring_variant3 ring_variant4 ring_variant5; do \
	  $(RUMUR) --threads $(THREADS) $$m.m -o $$m.c && \
	  $(CC) -O2 -mcx16 -o $$m $$m.c -lpthread || exit 1; \
	done
	cd $(RING_BUILD) && timeout 300 ./ring > ring.log 2>&1 && grep -q 'No error found' ring.log
	cd $(RING_BUILD) && timeout 300 ./ring_noreset > ring_noreset.log 2>&1 && grep -q 'No error found' ring_noreset.log
	cd $(RING_BUILD) && for v in 1 2 3 4 5; do \
	  if timeout 300 ./ring_variant$$v > ring_variant$$v.log 2>&1; then \
	    echo "ring_variant$$v passed but must fail"; exit 1; \
	  fi; \
	  grep -q 'error trace' ring_variant$$v.log || exit 1; \
	done
	cd $(RING_BUILD) && grep -h -E 'No error|states, .* rules fired' ring.log ring_noreset.log
	cd $(RING_BUILD) && for v in 1 2 3 4 5; do grep -A2 'error trace for' ring_variant$$v.log | sed -n 3p; done

# ---------------------------------------------------------------- mosaic pipeline
# The design must pass with and without the chain reset rule, and every kept
# variant must fail. Variants 2 and 3 need responses that wait 3 clocks,
# which needs a clear of 6 writes. The design is run at that size without
# the reset, which keeps the run under five minutes. The ring flush is run
# alone with waits of 1 clock and bursts of one update, and variants 7 and 8
# at that size. Since an event waits for its write-backs, variants 1 and 2
# fail only with bursts of three updates, run without the reset, and
# variants 3 and 4 fail at no size that runs in five minutes, so they are
# kept in the model but not run. Stuttering states are normal in a clocked
# model, so deadlock is left to the liveness property.
MOSAIC_BUILD    := $(BUILD)/mosaic/formal
MOSAIC_RUMUR    := $(RUMUR) --deadlock-detection off --threads $(THREADS)
MOSAIC_VARIANTS := 1 2 5 6 7 8
MOSAIC_DELAY3   := sed 's/^  DELAY       : 2;/  DELAY       : 3;/; s/^  CLEAR_WRITES : 5;/  CLEAR_WRITES : 6;/'
MOSAIC_NORESET  := sed 's/^  RESETS      : 1;/  RESETS      : 0;/'
MOSAIC_THREE    := sed 's/^  UPDATES     : 2;/  UPDATES     : 3;/; s/^  RESETS      : 1;/  RESETS      : 0;/'
MOSAIC_FLUSH    := sed 's/^  RESETS      : 1;/  RESETS      : 0;/; s/^  FLUSHES     : 0;/  FLUSHES     : 1;/; s/^  DELAY       : 2;/  DELAY       : 1;/; s/^  UPDATES     : 2;/  UPDATES     : 1;/'

mosaic:
	mkdir -p $(MOSAIC_BUILD)
	cp mosaic.m $(MOSAIC_BUILD)/mosaic.m
	$(MOSAIC_NORESET) mosaic.m > $(MOSAIC_BUILD)/mosaic_noreset.m
	$(MOSAIC_DELAY3) mosaic.m > $(MOSAIC_BUILD)/mosaic_long.m
	$(MOSAIC_NORESET) $(MOSAIC_BUILD)/mosaic_long.m > $(MOSAIC_BUILD)/mosaic_delay3.m
	$(MOSAIC_FLUSH) mosaic.m > $(MOSAIC_BUILD)/mosaic_flush.m
	for v in 1 2; do \
	  sed "s/^  VARIANT     : 0;/  VARIANT     : $$v;/" mosaic.m | $(MOSAIC_THREE) > $(MOSAIC_BUILD)/mosaic_variant$$v.m; \
	done
	for v in 5 6; do \
	  sed "s/^  VARIANT     : 0;/  VARIANT     : $$v;/" mosaic.m > $(MOSAIC_BUILD)/mosaic_variant$$v.m; \
	done
	for v in 7 8; do \
	  sed "s/^  VARIANT     : 0;/  VARIANT     : $$v;/" $(MOSAIC_BUILD)/mosaic_flush.m > $(MOSAIC_BUILD)/mosaic_variant$$v.m; \
	done
	cd $(MOSAIC_BUILD) && for m in mosaic mosaic_noreset mosaic_delay3 mosaic_flush $(addprefix mosaic_variant,$(MOSAIC_VARIANTS)); do \
	  $(MOSAIC_RUMUR) $$m.m -o $$m.c && \
	  $(CC) -O2 -mcx16 -o $$m $$m.c -lpthread || exit 1; \
	done
	cd $(MOSAIC_BUILD) && for m in mosaic mosaic_noreset mosaic_delay3 mosaic_flush; do \
	  timeout 300 ./$$m > $$m.log 2>&1 && grep -q 'No error found' $$m.log || exit 1; \
	done
	cd $(MOSAIC_BUILD) && for v in $(MOSAIC_VARIANTS); do \
	  if timeout 300 ./mosaic_variant$$v > mosaic_variant$$v.log 2>&1; then \
	    echo "mosaic_variant$$v passed but must fail"; exit 1; \
	  fi; \
	  grep -q 'error trace' mosaic_variant$$v.log || exit 1; \
	done
	cd $(MOSAIC_BUILD) && grep -h -E 'No error|states, .* rules fired' mosaic.log mosaic_noreset.log mosaic_delay3.log mosaic_flush.log
	cd $(MOSAIC_BUILD) && for v in $(MOSAIC_VARIANTS); do grep -A2 'error trace for' mosaic_variant$$v.log | sed -n 3p; done
