SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIGNOFF := signoff run signoff/tansy_dpd.toml
# --record for a run whose figures go to runs/signoff.csv, --release for the release bars
SIGNOFF_FLAGS ?=
NUM_CORES ?= 8
PYTHON ?= python3

.PHONY: all test model-test cases vectors bench function synth floorplan place layout views accumulate-loop check-floorplan early
.PHONY: power-sources own-checks signoff ci clean

all: place

# TESTS
test: model-test function

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) scripts/generate_cases.py

# The bench reads its vectors from build/eco1/tests/cases, so every target that runs it copies
# tests/cases there first.
VECTORS := build/eco1/tests/cases

vectors:
	rm -rf $(VECTORS)
	mkdir -p $(VECTORS)
	cp tests/cases/*.memh $(VECTORS)/

bench: vectors
	$(SIGNOFF) --only lock,design,bench

function: vectors
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4

# FLOW
synth floorplan place:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

layout:
	$(MAKE) -C flow final NUM_CORES=$(NUM_CORES)

views: layout
	$(MAKE) -C flow views NUM_CORES=$(NUM_CORES)

accumulate-loop: place
	$(MAKE) -C flow accumulate_loop NUM_CORES=$(NUM_CORES)

check-floorplan: place
	$(MAKE) -C flow check_floorplan NUM_CORES=$(NUM_CORES)

early: place
	$(SIGNOFF) --early build/flow/3_place_detail.odb

# SIGN-OFF
own-checks: views
	bash scripts/run_own_checks.sh

# The IR check's feed points come from the supply pins of the final database. They are written
# again before every sign-off run, which stops here if the committed copy differs; copy the new
# file over it once the pins have moved for a reason.
power-sources: layout
	openroad -no_init -no_splash -python -exit scripts/report_power_sources.py --pitch 150 \
		> build/flow/tansy_dpd.power.toml
	diff signoff/tansy_dpd.power.toml build/flow/tansy_dpd.power.toml > /dev/null || \
		{ echo "signoff/tansy_dpd.power.toml differs from build/flow/tansy_dpd.power.toml"; exit 1; }

# Every stage from synthesis to the views, then the project's own checks on the final layout beside
# the whole sign-off run. Each miss must stand in signoff/pending.
signoff: vectors views power-sources
	bash scripts/run_own_checks.sh > build/own_checks.log 2>&1 & checks=$$!; \
	$(SIGNOFF) -j $(NUM_CORES) $(SIGNOFF_FLAGS) > build/signoff_tansy_dpd.log 2>&1; status=$$?; \
	wait $$checks; own=$$?; \
	cat build/own_checks.log build/signoff_tansy_dpd.log; \
	exit $$(( own || status ))

# CI
# Lock, design, bench, coverage and mutants, and the flow through placement with its checks.
ci: test place check-floorplan accumulate-loop early

clean:
	$(MAKE) -C flow clean
