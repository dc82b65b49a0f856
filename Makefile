# Pictor-NLM
SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 4
SIGNOFF := signoff
CONFIG := signoff/pictor.toml

.PHONY: all test lock bench mutants coverage unit model thresholds signoff signoff-pictor signoff-pictor8 handoff-parts

all: place

# Run the checks that every landing must pass
test:
	NUM_CORES=$(NUM_CORES) scripts/run_checks.sh

lock:
	$(SIGNOFF) run $(CONFIG) --only lock,design --out build/signoff/design

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(NUM_CORES) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(NUM_CORES) --out build/signoff/coverage

# Run the unit benches against the reference model
unit:
	@mkdir -p build/control build/cpich_bank build/front_end build/gsm_acquisition build/gsm_decoder build/umts_searcher
	@set -e; for driver in tests/units/run_*.py; do echo "unit: $$driver"; python3 $$driver; done

model:
	@set -e; for script in model/front_end.py model/gsm_decoder.py model/umts_searcher.py model/cpich_bank.py model/host_link.py model/signals.py model/chain.py; do echo "model: $$script"; python3 $$script; done
	python3 model/thresholds.py --scale 0.1

# Derive the detection thresholds with every seed (about 6 minutes on 4 cores)
thresholds:
	python3 model/thresholds.py

include views/adc_dual10/adc_dual10.mk
include flow/flow.mk
include flow/scan.mk
include flow/revision1.mk
include flow/back.mk
include flow/eco.mk
include flow/handoff.mk
include flow/spares.mk
include flow/figures.mk

# Build and sign off both parts, one after the other, and fail if either fails
signoff:
	@$(MAKE) signoff-pictor; first=$$?; \
	$(MAKE) signoff-pictor8; second=$$?; \
	echo "signoff: pictor exit $$first, pictor8 exit $$second"; \
	[ $$first -eq 0 ] && [ $$second -eq 0 ]

# Build the four-correlator part through its ECO stage, then sign it off
signoff-pictor: adc-gds adc-rebuilt
	$(MAKE) BLOCK=pictor final
	NUM_CORES=$(NUM_CORES) scripts/run_signoff.sh pictor

# Build the eight-correlator part through its ECO stage, then sign it off. The first part's exported
# settings are cleared, because the other part's make would take them over its own defaults.
signoff-pictor8: adc-gds adc-rebuilt
	env -u BUILD_DIR -u DESIGN_JSON -u FINAL_SOURCE -u SCAN_CHAINS -u ECO_SOURCE -u ECO_SPEF $(MAKE) BLOCK=pictor8 final
	NUM_CORES=$(NUM_CORES) scripts/run_signoff.sh pictor8

# Write both parts' hand-off sets, each ending with the check that both GDS load into one library
handoff-parts:
	$(MAKE) handoff BLOCK=pictor
	env -u BUILD_DIR -u DESIGN_JSON -u FINAL_SOURCE -u SCAN_CHAINS -u ECO_SOURCE -u ECO_SPEF $(MAKE) handoff BLOCK=pictor8
