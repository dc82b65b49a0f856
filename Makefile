# Pictor-NLM
SHELL := /bin/bash
export TMPDIR := /tmp
NUM_CORES ?= 4
SIGNOFF := signoff
CONFIG := signoff/pictor.toml

.PHONY: all test lock bench mutants coverage unit model thresholds signoff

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

# Rebuild release 1.2's layout, patch it, then run sign-off and the own sign-off scripts
signoff: synth final patch-repeat adc-gds adc-rebuilt
	NUM_CORES=$(NUM_CORES) scripts/run_signoff.sh
