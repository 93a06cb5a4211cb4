SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIGNOFF := signoff run signoff/tansy_dpd.toml
NUM_CORES ?= 8
PYTHON ?= python3

.PHONY: all test model-test cases bench function synth floorplan place accumulate-loop check-floorplan early ci clean

all: place

# TESTS
test: model-test function

model-test:
	$(PYTHON) -m pytest -q tests

cases:
	$(PYTHON) scripts/generate_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j 4

# FLOW
synth floorplan place:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

accumulate-loop: place
	$(MAKE) -C flow accumulate_loop NUM_CORES=$(NUM_CORES)

check-floorplan: place
	$(MAKE) -C flow check_floorplan NUM_CORES=$(NUM_CORES)

early: place
	$(SIGNOFF) --early build/flow/3_place_detail.odb

# CI
ci: test place check-floorplan accumulate-loop early

clean:
	$(MAKE) -C flow clean
