SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIGNOFF := signoff run signoff/tansy_dpd.toml
ECO_SIGNOFF := signoff run signoff/tansy_dpd_eco1.toml
# --record for a run whose figures go to runs/signoff.csv, --release for the release bars
SIGNOFF_FLAGS ?=
NUM_CORES ?= 8
PYTHON ?= python3

.PHONY: all test model-test cases bench function synth floorplan place layout views accumulate-loop check-floorplan early
.PHONY: power-sources own-checks signoff ci ci-release ci-eco clean
.PHONY: release-1.0 eco-source eco-test eco-function eco-synth eco-layout eco-frozen eco-views eco-early eco-power-sources eco-own-checks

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

# ECO 1
# Release 1.1 is ECO 1 on release 1.0's final database. Its sources are release 1.0's with the
# patches of eco/series, in build/eco1, and that copy builds into build/eco1/build/flow with release
# 1.0's own flow scripts and settings.
ECO := build/eco1
RELEASE_1_0_NETLIST := eb2a6637daaebc46bfc1e8f945c42e0c276f94c8f47eedc6a9c1b2113dd3519d

eco-source:
	bash scripts/eco_tree.sh

eco-test: eco-source
	cd $(ECO) && $(PYTHON) -m pytest -q -p no:cacheprovider tests

eco-function: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants -j 4

eco-synth: eco-source
	$(MAKE) -C $(ECO)/flow synth NUM_CORES=$(NUM_CORES)

eco-early: eco-synth
	$(ECO_SIGNOFF) --early $(ECO)/build/flow/1_synth.v

# The ECO starts from release 1.0's final database only if that is release 1.0's: its final
# netlist must have the checksum of the release notes.
release-1.0: views
	echo "$(RELEASE_1_0_NETLIST)  build/flow/views/tansy_dpd.v" | sha256sum --check --strict || \
		{ echo "build/flow/views/tansy_dpd.v is not release 1.0's final netlist"; exit 1; }

eco-layout: eco-synth release-1.0
	$(MAKE) -C flow -f eco1.mk final NUM_CORES=$(NUM_CORES)

# The frozen table lists the cells that the patch adds to the clock tree or removes. It is written
# again from the cone file before every sign-off run, which stops here if the committed copy differs.
eco-frozen: eco-layout
	$(PYTHON) scripts/write_frozen_table.py > $(ECO)/build/flow/tansy_dpd_eco1.frozen.toml
	diff signoff/tansy_dpd_eco1.frozen.toml $(ECO)/build/flow/tansy_dpd_eco1.frozen.toml > /dev/null || \
		{ echo "signoff/tansy_dpd_eco1.frozen.toml differs from $(ECO)/build/flow/tansy_dpd_eco1.frozen.toml"; exit 1; }

eco-views: eco-layout
	$(MAKE) -C flow -f eco1.mk views NUM_CORES=$(NUM_CORES)

eco-power-sources: eco-layout
	openroad -no_init -no_splash -python -exit scripts/report_power_sources.py --pitch 150 \
		--database $(ECO)/build/flow/6_final.odb > $(ECO)/build/flow/tansy_dpd.power.toml
	diff signoff/tansy_dpd.power.toml $(ECO)/build/flow/tansy_dpd.power.toml > /dev/null || \
		{ echo "signoff/tansy_dpd.power.toml differs from $(ECO)/build/flow/tansy_dpd.power.toml"; exit 1; }

eco-own-checks: eco-views
	cd $(ECO) && bash scripts/run_own_checks.sh

# SIGN-OFF
# Every stage from synthesis to the views, the project's own checks on the final layout, then the
# whole sign-off run. Each miss must stand in signoff/pending.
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

# Both levels: release 1.0 and ECO 1. The two sign-off runs go side by side, four cores each,
# except that runs which write runs/signoff.csv go one after the other.
signoff: views power-sources release-1.0 eco-views eco-power-sources eco-frozen
	bash scripts/run_own_checks.sh; release=$$?; \
	(cd $(ECO) && bash scripts/run_own_checks.sh); eco=$$?; \
	$(SIGNOFF) -j 4 $(SIGNOFF_FLAGS) > build/signoff_tansy_dpd.log 2>&1 & first=$$!; \
	case "$(SIGNOFF_FLAGS)" in *--record*) wait $$first; first_status=$$?; first="";; esac; \
	$(ECO_SIGNOFF) -j 4 $(SIGNOFF_FLAGS) > build/signoff_tansy_dpd_eco1.log 2>&1 & second=$$!; \
	if [ -n "$$first" ]; then wait $$first; first_status=$$?; fi; wait $$second; second_status=$$?; \
	cat build/signoff_tansy_dpd.log build/signoff_tansy_dpd_eco1.log; \
	exit $$(( release || eco || first_status || second_status ))

# CI
# Release 1.0 and ECO 1 side by side (make -j 2 ci): each level's lock, design, bench, coverage and
# mutants, release 1.0's flow through placement, and the ECO's synthesis for its early check.
ci: ci-release ci-eco

ci-release: test place check-floorplan accumulate-loop early

ci-eco: eco-test eco-function eco-early

clean:
	$(MAKE) -C flow clean
