# PHYSICAL FLOW
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/royan_crf/base
FLOW_PLACED_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

# The platform sets DONT_USE_CELLS after the design configuration, so the
# list is given here. DFFHQx4 goes because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# ORFS stages must run one after another, also under a parallel make.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: flow-synth flow-floorplan flow-place flow-ci flow-place-report \
  check-floorplan check-floorplan-selftest

flow-synth:
	$(ORFS) synth

flow-floorplan: flow-synth
	$(ORFS) floorplan

# Placement ends with a setup repair on placement parasitics, which ORFS
# keeps as a separate step.
FLOW_PLACED_REPAIRED = 3_6_place_repair_timing.odb

flow-place: flow-floorplan
	$(ORFS) place place_repair_timing

# CI stops after global placement, which already carries the scan chains.
# It places without timing, because it checks the constraints, macros,
# supplies and floorplan and not the slack; CI gives it a folder of its own.
flow-ci: flow-floorplan
	$(ORFS) 3_3_place_gp GPL_TIMING_DRIVEN=0 NUM_CORES=8
	mkdir -p $(FLOW_WORK)/ci
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CI_ODB=$(FLOW_PLACED_ODB) CI_REPORT_DIR=$(FLOW_WORK)/ci

flow-place-report: flow-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_DIR=$(FLOW_WORK)/place_report REPORT_DB=$(FLOW_PLACED_REPAIRED)
	klayout -zz -r flow/scripts/layout_picture.py \
	  -rd placement=$(FLOW_WORK)/place_report/placement.txt \
	  -rd picture=$(FLOW_WORK)/place_report/layout.png

# FLOORPLAN CHECK
CHECK_ODB ?= $(FLOW_PLACED_ODB)
CHECK_FLOORPLAN = CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) $(CHECK_FLOORPLAN)

# The check must fail once the first west stream pin is moved to the east
# edge, and fail for that reason.
check-floorplan-selftest:
	mkdir -p $(FLOW_WORK)/selftest
	MOVE_PIN_IN=$(CHECK_ODB) MOVE_PIN_OUT=$(FLOW_WORK)/selftest/moved_pin.odb \
	  openroad -no_init -no_splash -exit flow/scripts/move_pin.tcl
	if CHECK_ODB=$(FLOW_WORK)/selftest/moved_pin.odb $(CHECK_FLOORPLAN) \
	    > $(FLOW_WORK)/selftest/check.log; then \
	  echo "check_floorplan passed a pin on the wrong edge"; exit 1; \
	fi
	grep -x 'FAIL s_axis_\* on the west edge, horizontal layers: .*s_axis_tdata\[0\] (east.*' \
	  $(FLOW_WORK)/selftest/check.log
