# Royan-CRF build, test and sign-off

SHELL := /bin/bash
PYTHON ?= python3
THREADS ?= 4
SIGNOFF_CONFIG := signoff/royan_crf.toml
RTL := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv

.PHONY: test ci model-test cases cases-check function bench-lanes5 mutants early signoff \
  ir-sources ir-sources-check signoff-checks clean \
  scan-sim scan-sim-selftest reset-x reset-x-sim reset-x-selftest

# CI ENTRY
# The sign-off checks of the function and the flow through global placement
# run side by side; the flow works in a folder of its own.
CI_FLOW := FLOW_WORK=$(CURDIR)/build/ci-flow

test ci:
	$(MAKE) cases-check model-test
	$(MAKE) -j2 function-checks flow-checks

.PHONY: function-checks flow-checks
function-checks: function bench-lanes5 reset-x reset-x-selftest

flow-checks:
	$(MAKE) $(CI_FLOW) flow-ci
	$(MAKE) $(CI_FLOW) early check-floorplan check-floorplan-selftest ir-sources-check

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
OWN_SIGNOFF_CHECKS = check-floorplan reset-x scan-sim check-vt-mix report-clock-tree report-lane-loops

signoff: flow-final
	$(MAKE) --no-print-directory signoff-checks

# The checks alone, on what the flow folder holds.
signoff-checks:
	status=0; \
	for check in $(OWN_SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL own check $$check"; status=1; }; \
	done; \
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_WORK) -D variant=$(FINAL_VARIANT) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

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

clean:
	rm -rf build/*
