# Royan-CRF build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/royan_crf.toml
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv

.PHONY: test ci model-test cases cases-check function bench-lanes5 bench-chain mutants early signoff \
  ir-sources ir-sources-check signoff-checks clean \
  scan-sim scan-sim-selftest reset-x reset-x-sim reset-x-selftest

# CI ENTRY
# The flow through global placement takes longest, so it starts first and
# the function checks run beside it in the second job slot. Once placed,
# the checks of the placed design run two at a time. The flow works in a
# folder of its own and skips the ORFS metrics reports, which no check
# reads and which leave every database as it was.
CI_FLOW := FLOW_WORK=$(CURDIR)/build/ci-flow SKIP_REPORT_METRICS=1

test ci:
	$(MAKE) -j2 flow-checks function-checks

.PHONY: function-checks flow-checks pending-judge-selftest
function-checks:
	$(MAKE) cases-check model-test
	$(MAKE) function bench-lanes5 bench-chain reset-x reset-x-selftest bench-probe bench-probe-selftest pending-judge-selftest

flow-checks:
	$(MAKE) $(CI_FLOW) flow-ci-place
	$(MAKE) $(CI_FLOW) flow-ci-checks early check-floorplan check-floorplan-selftest ir-sources-check

# MODEL AND VECTORS
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check

# FUNCTION
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/function

# The sign-off bench runs with the planned four lanes; this repeats the
# throughput and latency runs with five, W = 8 and the drain-order run
# (chain) included.
bench-lanes5:
	mkdir -p build/lanes5
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DCRF_LANES=5 -j $(THREADS) \
	  --top-module royan_crf_tb --Mdir build/lanes5/obj -Irtl \
	  $(RTL) $(MODELS) scripts/sim/icg_model.sv tb/royan_crf_tb.sv -o bench > build/lanes5/build.log
	for run in workload widths narrow chain; do \
	  build/lanes5/obj/bench +test=$$run +period_ns=0.943 > build/lanes5/$$run.log; \
	  grep -v '^- ' build/lanes5/$$run.log | tail -1 | grep -qx 'BENCH PASS' || { echo "lanes5 $$run failed"; exit 1; }; \
	done
	grep -h '^FIGURE\|^NARROW' build/lanes5/*.log

# The drain-order run on its own top (tb/royan_crf_chain_tb.sv), four lanes:
# the sign-off bench holds at most twelve runs, all taken.
bench-chain:
	mkdir -p build/chain
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module royan_crf_chain_tb --Mdir build/chain/obj -Irtl \
	  $(RTL) $(MODELS) scripts/sim/icg_model.sv tb/royan_crf_tb.sv tb/royan_crf_chain_tb.sv \
	  -o bench > build/chain/build.log
	build/chain/obj/bench +test=chain +period_ns=0.943 > build/chain/chain.log
	grep -v '^- ' build/chain/chain.log | tail -1 | grep -qx 'BENCH PASS' || { echo "bench-chain failed"; exit 1; }
	grep -h '^CHAIN\|^LATENCY [0-9]' build/chain/chain.log

# INTERNAL CHECKS
# The sign-off bench sees only the ports, where the column pass's clock gate
# and the predictor's mean load leave no trace. This top wraps the same bench
# with checks on both by name, and runs every bench test on the RTL in
# PROBE_RTL_DIR. The self-test applies each of the two mutants to a copy.
.PHONY: bench-probe bench-probe-selftest
PROBE_WORK ?= build/bench-probe
PROBE_RTL_DIR ?= rtl
PROBE_MUTANTS = column_gate mean_load

bench-probe:
	mkdir -p $(PROBE_WORK)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module royan_crf_probe_tb --Mdir $(PROBE_WORK)/obj -I$(PROBE_RTL_DIR) \
	  $(patsubst rtl/%,$(PROBE_RTL_DIR)/%,$(RTL)) $(MODELS) scripts/sim/icg_model.sv \
	  tb/royan_crf_tb.sv tb/royan_crf_probe_tb.sv -o bench > $(PROBE_WORK)/build.log 2>&1 \
	  || { tail -20 $(PROBE_WORK)/build.log; echo "PROBE FAIL: the bench does not build"; exit 1; }
	runs=$$($(PYTHON) -c "import json, re; runs = json.load(open('design.json'))['bench']['plusargs']; \
	  assert runs and all(re.fullmatch(r'\+test=\w+', run) for run in runs), runs; \
	  print(' '.join(run[6:] for run in runs))") || exit 1; \
	status=0; \
	for run in $$runs; do \
	  $(PROBE_WORK)/obj/bench +test=$$run +period_ns=0.943 > $(PROBE_WORK)/$$run.log 2>&1; \
	  if grep -v '^- ' $(PROBE_WORK)/$$run.log | tail -1 | grep -qx 'BENCH PASS'; then \
	    echo "probe $$run PASS"; \
	  else \
	    grep '^ERROR' $(PROBE_WORK)/$$run.log | head -3; echo "probe $$run FAIL"; status=1; \
	  fi; \
	done; \
	exit $$status

bench-probe-selftest:
	for mutant in $(PROBE_MUTANTS); do \
	  rm -rf $(PROBE_WORK)/selftest/$$mutant; \
	  mkdir -p $(PROBE_WORK)/selftest/$$mutant; \
	  cp -r rtl $(PROBE_WORK)/selftest/$$mutant/rtl; \
	  patch -d $(PROBE_WORK)/selftest/$$mutant/rtl -p1 < tb/selftest/$$mutant.patch || exit 1; \
	  if $(MAKE) --no-print-directory bench-probe PROBE_WORK=$(PROBE_WORK)/selftest/$$mutant \
	      PROBE_RTL_DIR=$(PROBE_WORK)/selftest/$$mutant/rtl > $(PROBE_WORK)/selftest/$$mutant/check.log 2>&1; then \
	    echo "bench-probe passed the $$mutant mutant"; exit 1; \
	  fi; \
	done
	grep -m1 '^ERROR cycle [0-9]*, case [a-z_]*: column pass clock gate enable' $(PROBE_WORK)/selftest/column_gate/workload.log
	grep -m1 '^ERROR cycle [0-9]*, case [a-z_]*: predictor mean changed' $(PROBE_WORK)/selftest/mean_load/workload.log

# SCAN SHIFT
# The netlist runs on the kit's combinational cell models, copied for each Vt
# suffix under build/, and on plain models of the scan flop and clock gate.
SCAN_NETLIST ?= $(FLOW_FINAL)/6_final.v
SCAN_WORK ?= build/scan-sim
SCAN_SELFTEST = build/scan-sim/selftest
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

scan-sim:
	mkdir -p $(SCAN_WORK)
	$(PYTHON) scripts/sim/scan_netlist.py chains $(SCAN_NETLIST) $(SCAN_WORK)/chains.args
	$(PYTHON) scripts/sim/scan_netlist.py cells $(SCAN_NETLIST) $(STDCELL_MODELS) $(SCAN_WORK)/cells.v
	timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(THREADS) \
	  --top-module scan_shift_tb --Mdir $(SCAN_WORK)/obj -o scan_sim \
	  $(SCAN_WORK)/cells.v $(MODELS) $(SCAN_NETLIST) scripts/sim/scan_shift_tb.sv > $(SCAN_WORK)/build.log 2>&1 \
	  || { tail -20 $(SCAN_WORK)/build.log; echo "SCAN SIM FAIL: the netlist does not build"; exit 1; }
	timeout 600 $(SCAN_WORK)/obj/scan_sim $$(cat $(SCAN_WORK)/chains.args) > $(SCAN_WORK)/scan_sim.log 2>&1; \
	  grep -v '^- ' $(SCAN_WORK)/scan_sim.log; \
	  grep -v '^- ' $(SCAN_WORK)/scan_sim.log | tail -1 | grep -qx 'SCAN SIM PASS'

# The check must fail when scan_in[2] and scan_in[5] change places, which the
# trace finds, and when one flop's scan enable is tied low, which only the
# shift finds.
scan-sim-selftest:
	mkdir -p $(SCAN_SELFTEST)
	$(PYTHON) scripts/sim/scan_netlist.py break $(SCAN_NETLIST) swap $(SCAN_SELFTEST)/swapped.v
	if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SCAN_SELFTEST)/swapped.v \
	    SCAN_WORK=$(SCAN_SELFTEST)/swapped > $(SCAN_SELFTEST)/swapped.log 2>&1; then \
	  echo "scan-sim passed swapped scan inputs"; exit 1; \
	fi
	grep -x 'SCAN SIM FAIL: chain 2 from scan_in\[2\] ends at scan_out\[5\]' $(SCAN_SELFTEST)/swapped.log
	$(PYTHON) scripts/sim/scan_netlist.py break $(SCAN_NETLIST) enable $(SCAN_SELFTEST)/enable.v
	if $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SCAN_SELFTEST)/enable.v \
	    SCAN_WORK=$(SCAN_SELFTEST)/enable > $(SCAN_SELFTEST)/enable.log 2>&1; then \
	  echo "scan-sim passed a flop that does not shift"; exit 1; \
	fi
	grep -x 'chain 3  length [0-9]*  parity [a-z]*  FAIL: .* no length fits the output' $(SCAN_SELFTEST)/enable.log
	grep -x 'SCAN SIM FAIL: 1 of 8 chains' $(SCAN_SELFTEST)/enable.log

# FOUR-STATE RESET
# Icarus reads a copy of the RTL with the constructs that it rejects
# rewritten, as listed in scripts/sim/icarus_rtl.py. An assertion that fires
# also fails the check.
RESET_WORK ?= build/reset-x
RESET_SELFTEST = build/reset-x/selftest

reset-x:
	$(PYTHON) scripts/sim/icarus_rtl.py design.json $(RESET_WORK)/rtl
	$(MAKE) --no-print-directory reset-x-sim

reset-x-sim:
	iverilog -g2012 -o $(RESET_WORK)/reset_x.vvp -s reset_x_tb -I $(RESET_WORK)/rtl -f $(RESET_WORK)/rtl/files.f \
	  $(MODELS) scripts/sim/icg_model.sv scripts/sim/reset_x_tb.sv > $(RESET_WORK)/build.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(RESET_WORK)/build.log; echo "RESET X FAIL: the RTL does not build"; exit 1; }
	timeout 300 vvp -n $(RESET_WORK)/reset_x.vvp > $(RESET_WORK)/reset_x.log 2>&1; \
	  grep -v '\$$finish called' $(RESET_WORK)/reset_x.log; \
	  grep -v '\$$finish called' $(RESET_WORK)/reset_x.log | tail -1 | grep -qx 'RESET X PASS' \
	  && ! grep -q '^ERROR' $(RESET_WORK)/reset_x.log

# The check must fail, naming m_axis_tvalid from the first checked cycle on,
# once the reset of the output queue's valid bits is removed.
reset-x-selftest:
	$(PYTHON) scripts/sim/icarus_rtl.py design.json $(RESET_SELFTEST)/rtl
	patch -d $(RESET_SELFTEST)/rtl -p1 < scripts/sim/reset_x_selftest.patch
	if $(MAKE) --no-print-directory reset-x-sim RESET_WORK=$(RESET_SELFTEST) > $(RESET_SELFTEST)/check.log 2>&1; then \
	  echo "reset-x passed an output register without reset"; exit 1; \
	fi
	grep -x 'm_axis_tvalid  unknown in [0-9]* cycles, first in cycle 2 (reset)  FAIL' $(RESET_SELFTEST)/check.log

# SIGN-OFF
early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_PLACED_ODB) -j 4 --out build/signoff/early

# The own checks run beside the sign-off command, and a failure of one does
# not stop the others.
OWN_SIGNOFF_CHECKS = check-floorplan reset-x scan-sim check-vt-mix report-clock-tree report-lane-loops \
  report-cell-census check-eco

signoff: flow-final
	$(MAKE) --no-print-directory signoff-checks

# The checks alone, on what the flow folder holds.
# An own check that misses a target stays in as OPEN while tb/pending lists
# it as "own:CHECK  reason" (scripts/own_checks.sh); unlisted it fails.
signoff-checks:
	status=0; \
	scripts/own_checks.sh tb/pending "$(MAKE) --no-print-directory" $(OWN_SIGNOFF_CHECKS) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) -D variant=$(FINAL_VARIANT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# The judge of the own checks must fail on a failing check that is not
# listed and on a listed check that passes, and pass a listed miss.
OWN_SELFTEST := build/pending-judge-selftest
pending-judge-selftest:
	mkdir -p $(OWN_SELFTEST)
	printf 'own:false  listed miss\n' > $(OWN_SELFTEST)/listed
	scripts/own_checks.sh $(OWN_SELFTEST)/listed "" true false > $(OWN_SELFTEST)/listed.log
	grep -qx 'OPEN own check false is pending: listed miss' $(OWN_SELFTEST)/listed.log
	if scripts/own_checks.sh $(OWN_SELFTEST)/none "" true false > $(OWN_SELFTEST)/unlisted.log; then \
	  echo "own_checks.sh passed an unlisted failing check"; exit 1; fi
	grep -qx 'FAIL own check false' $(OWN_SELFTEST)/unlisted.log
	printf 'own:true  stale row\n' > $(OWN_SELFTEST)/stale
	if scripts/own_checks.sh $(OWN_SELFTEST)/stale "" true > $(OWN_SELFTEST)/stale.log; then \
	  echo "own_checks.sh passed a stale pending row"; exit 1; fi
	grep -q '^FAIL own check true passes' $(OWN_SELFTEST)/stale.log
	echo "pending-judge-selftest passed"

# IR FEED POINTS
# The sign-off feeds each rail where the chip's M8 straps cross the block's
# M7 straps. The points are generated from the floorplan database into
# signoff/royan_crf.sources.toml, and CI checks that the committed file is
# current.
IR_SOURCES = SOURCES_ODB=$(FLOW_RESULTS)/2_floorplan.odb \
  openroad -no_init -no_splash -exit scripts/ir_sources.tcl

ir-sources:
	SOURCES_OUT=signoff/royan_crf.sources.toml $(IR_SOURCES)

ir-sources-check:
	SOURCES_OUT=$(FLOW_WORK)/ir_sources.toml $(IR_SOURCES)
	diff -u signoff/royan_crf.sources.toml $(FLOW_WORK)/ir_sources.toml

include flow/flow.mk
include flow/handoff.mk

clean:
	rm -rf build/*
