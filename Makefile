# Royan-CRF build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/royan_crf.toml
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv

.PHONY: test ci model-test cases cases-check function bench-lanes5 mutants early signoff clean

# CI ENTRY
# The sign-off checks of the function and the flow through global placement
# run side by side; the flow works in a folder of its own.
CI_FLOW := FLOW_WORK=$(CURDIR)/build/ci-flow

test ci:
	$(MAKE) cases-check model-test
	$(MAKE) -j2 function-checks flow-checks

.PHONY: function-checks flow-checks
function-checks: function bench-lanes5

flow-checks:
	$(MAKE) $(CI_FLOW) flow-ci
	$(MAKE) $(CI_FLOW) early check-floorplan check-floorplan-selftest

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 6 --out build/signoff/function

# The sign-off bench runs with the planned four lanes; this repeats the
# throughput and latency runs with five.
bench-lanes5:
	mkdir -p build/lanes5
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DCRF_LANES=5 -j $(THREADS) \
	  --top-module royan_crf_tb --Mdir build/lanes5/obj -Irtl \
	  $(RTL) $(MODELS) scripts/sim/icg_model.sv tb/royan_crf_tb.sv -o bench > build/lanes5/build.log
	for run in workload widths; do \
	  build/lanes5/obj/bench +test=$$run +period_ns=0.943 > build/lanes5/$$run.log; \
	  grep -v '^- ' build/lanes5/$$run.log | tail -1 | grep -qx 'BENCH PASS' || { echo "lanes5 $$run failed"; exit 1; }; \
	done
	grep -h '^FIGURE' build/lanes5/*.log

# SIGN-OFF
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) -j 4 --out build/signoff/early

signoff:
	signoff run $(SIGNOFF_CONFIG)

include flow/flow.mk

clean:
	rm -rf build/*
