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
  flow-cts flow-grt flow-route flow-eco eco-stage flow-final final-stage routed-picture check-floorplan check-floorplan-selftest

# STAGE REUSE
# ORFS redoes a stage when a source is newer than its outputs, which a fresh
# checkout makes true of every stage, and never for a changed hook script.
# Each stage is keyed instead by the content of what it reads: before a
# stage runs, unchanged stages are kept and dated in order, and the first
# changed stage and all after it are cleared.
ECO_KNOBS = ECO_SETUP_MARGIN=10 ECO_HOLD_FLOOR=1 ECO_SLVT_TARGET=9 ECO_RECOVER_MARGIN=60 ECO_SLEW_FLOOR=92 \
  ECO_SLEW_LOAD_SLACK=20 ECO_SKEW_TARGET=20
FLOW_STAGES = $(PYTHON) scripts/flow_stages.py --work $(FLOW_WORK) \
  --setting "DONT_USE_CELLS=$(FLOW_DONT_USE)" --setting "$(ECO_KNOBS)"

flow-synth:
	$(FLOW_STAGES) prepare
	$(ORFS) synth
	$(FLOW_STAGES) record synth

flow-floorplan: flow-synth
	$(FLOW_STAGES) prepare
	$(ORFS) floorplan
	$(FLOW_STAGES) record floorplan

flow-place: flow-floorplan
	$(FLOW_STAGES) prepare
	$(ORFS) place
	$(FLOW_STAGES) record place

# The tree is built on the detailed placement, and its own step repairs
# setup and hold with the built clocks.
flow-cts: flow-place
	$(FLOW_STAGES) prepare
	$(ORFS) cts
	$(FLOW_STAGES) record cts

flow-grt: flow-cts
	$(FLOW_STAGES) prepare
	$(ORFS) grt
	$(FLOW_STAGES) record grt

flow-route: flow-grt
	$(FLOW_STAGES) prepare
	$(ORFS) route
	$(FLOW_STAGES) record route

# TIMING ECO
# The routed base database is repaired against its own extracted wires in a
# flow variant of its own (flow/scripts/eco.tcl): cells swap to their SLVT
# twins, which keep every wire, and the stock finishing steps then run in
# that variant, whose 6_final is the signed-off database. eco-stage and
# final-stage run on what the folder holds, without remaking the stages
# before them.
FINAL_VARIANT = eco
FLOW_FINAL = $(FLOW_WORK)/results/asap7/royan_crf/$(FINAL_VARIANT)

flow-eco: flow-route
	$(FLOW_STAGES) prepare
	$(FLOW_STAGES) built eco || $(MAKE) --no-print-directory eco-stage
	$(FLOW_STAGES) record eco

eco-stage:
	mkdir -p $(FLOW_FINAL)
	rm -f $(FLOW_FINAL)/5_route.odb $(FLOW_FINAL)/5_4_eco.spef $(FLOW_FINAL)/5_4_eco_swaps.txt \
	  $(FLOW_FINAL)/5_4_eco_recovered.txt $(FLOW_FINAL)/5_4_eco_loads.txt $(FLOW_FINAL)/6_*
	ln -sfn ../base/5_route.odb $(FLOW_FINAL)/5_route_base.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_FINAL)/5_route.sdc
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ECO_KNOBS) $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(FLOW_FINAL)/5_route.odb

flow-final: flow-eco
	$(FLOW_STAGES) prepare
	$(FLOW_STAGES) built final || $(MAKE) --no-print-directory final-stage
	$(FLOW_STAGES) record final

final-stage:
	$(ORFS) FLOW_VARIANT=$(FINAL_VARIANT) do-finish do-gds

# LAYOUT PICTURE
# doc/images/routed.png is made from the final GDS by this target.
routed-picture:
	klayout -zz -r flow/scripts/routed_picture.py \
	  -rd gds=$(FLOW_FINAL)/6_final.gds -rd picture=doc/images/routed.png

# doc/images/layout.png shows the units, RAMs and pin edges of the
# signed-off database, or of another one given as LAYOUT_ODB.
LAYOUT_ODB ?= $(FLOW_FINAL)/6_final.odb
LAYOUT_PICTURE ?= doc/images/layout.png
LAYOUT_DUMP = $(FLOW_WORK)/layout_picture/layout.txt

.PHONY: layout-picture
layout-picture:
	mkdir -p $(dir $(LAYOUT_DUMP))
	LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_DUMP=$(LAYOUT_DUMP) \
	  openroad -no_init -no_splash -exit flow/scripts/layout_dump.tcl
	klayout -zz -r flow/scripts/layout_picture.py \
	  -rd placement=$(LAYOUT_DUMP) -rd picture=$(LAYOUT_PICTURE)

# CI stops after global placement, which already carries the scan chains.
# It places without timing, because it checks the constraints, macros,
# supplies and floorplan and not the slack; CI gives it a folder of its own.
# flow-ci-checks runs on what the folder holds.
.PHONY: flow-ci-place flow-ci-checks

flow-ci: flow-ci-place
	$(MAKE) --no-print-directory flow-ci-checks

flow-ci-place: flow-floorplan
	$(ORFS) 3_3_place_gp GPL_TIMING_DRIVEN=0 NUM_CORES=8

flow-ci-checks:
	mkdir -p $(FLOW_WORK)/ci
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CI_ODB=$(FLOW_PLACED_ODB) CI_REPORT_DIR=$(FLOW_WORK)/ci

# The placement report reads the database after the setup repair that ORFS
# keeps as a step of its own, outside the flow's stages.
FLOW_PLACED_REPAIRED = 3_6_place_repair_timing.odb

flow-place-report: flow-place
	$(ORFS) place_repair_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=place_report \
	  REPORT_DIR=$(FLOW_WORK)/place_report REPORT_DB=$(FLOW_PLACED_REPAIRED)
	klayout -zz -r flow/scripts/layout_picture.py \
	  -rd placement=$(FLOW_WORK)/place_report/placement.txt \
	  -rd picture=$(FLOW_WORK)/place_report/layout.png

# FLOORPLAN CHECK
CHECK_ODB ?= $(FLOW_PLACED_ODB)
CHECK_MISSES ?= flow/floorplan.misses
CHECK_FLOORPLAN = CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl

check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_MISSES=$(CHECK_MISSES) $(CHECK_FLOORPLAN)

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
# A listed miss that passes fails the check, and so does a listed item
# that matches no row.
	printf 'die as DIE_AREA | passes\nno such row | none\n' > $(FLOW_WORK)/selftest/stale.misses
	if CHECK_ODB=$(CHECK_ODB) CHECK_MISSES=$(FLOW_WORK)/selftest/stale.misses $(CHECK_FLOORPLAN) \
	    > $(FLOW_WORK)/selftest/stale.log; then \
	  echo "check_floorplan passed a stale list of misses"; exit 1; \
	fi
	grep -x 'FAIL die as DIE_AREA: passes but is listed as a miss (passes)' $(FLOW_WORK)/selftest/stale.log
	grep -x "FAIL listed miss 'no such row' matches no row" $(FLOW_WORK)/selftest/stale.log

# OWN CHECKS ON THE FINAL DATABASE
# Targets of the specification and of release 1.1 that the sign-off command
# does not measure.
# Each timing session loads one corner, with the sign-off's case analysis.
OWN_CHECKS = $(CURDIR)/build/own-checks
OWN_ODB ?= $(FLOW_FINAL)/6_final.odb
OWN_TIMING = SIGNOFF_MODE=1 $(ORFS) run

.PHONY: check-vt-mix check-vt-mix-selftest report-clock-tree report-clock-tree-selftest \
  report-lane-loops report-lane-loops-selftest own-checks own-checks-selftest

check-vt-mix:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; VT_ODB=$(OWN_ODB) openroad -no_init -no_splash -exit scripts/check_vt_mix.tcl \
	  | tee $(OWN_CHECKS)/vt_mix.rpt

# The check must fail once every cell is swapped to its SLVT twin.
check-vt-mix-selftest:
	mkdir -p $(OWN_CHECKS)/selftest
	SWAP_IN=$(OWN_ODB) SWAP_OUT=$(OWN_CHECKS)/selftest/all_slvt.odb \
	  openroad -no_init -no_splash -exit scripts/swap_to_slvt.tcl
	if VT_ODB=$(OWN_CHECKS)/selftest/all_slvt.odb openroad -no_init -no_splash -exit \
	    scripts/check_vt_mix.tcl > $(OWN_CHECKS)/selftest/vt_mix.log; then \
	  echo "check_vt_mix passed a design of SLVT cells only"; exit 1; \
	fi
	grep -x 'FAIL SLVT share 100.0% of [0-9]* cells, limit 10%' $(OWN_CHECKS)/selftest/vt_mix.log

# Both corners are reported before the verdict.
report-clock-tree:
	status=0; \
	for corner in slow fast; do \
	  $(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_$$corner \
	    CORNERS=$$corner TIMING_ODB=$(OWN_ODB) OWN_CHECKS=$(OWN_CHECKS) || status=1; \
	done; \
	exit $$status

# The placed database has no clock tree, and the report must fail on it.
# It must also fail for skew once the late delay of clkbuf_leaf_0_clk, a
# buffer of the tree from the clk port, is derated twentyfold, which delays
# the registers below it by some hundreds of ps.
report-clock-tree-selftest:
	mkdir -p $(OWN_CHECKS)/selftest
	if $(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_selftest \
	    CORNERS=slow TIMING_ODB=$(FLOW_PLACED_ODB) OWN_CHECKS=$(OWN_CHECKS)/selftest \
	    > $(OWN_CHECKS)/selftest/clock_tree.log; then \
	  echo "report_clock_tree passed a database without a clock tree"; exit 1; \
	fi
	grep -x 'FAIL clk at slow: no clock tree, [0-9]* clock pins hang on the clk port net' \
	  $(OWN_CHECKS)/selftest/clock_tree.log
	printf 'source %s\nset_timing_derate -late -cell_delay 20 [get_cells clkbuf_leaf_0_clk]\n' \
	  $(CURDIR)/flow/constraints/func.sdc > $(OWN_CHECKS)/selftest/late_leaf.sdc
	if $(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_skew_selftest \
	    CORNERS=slow TIMING_ODB=$(OWN_ODB) SDC_FILE=$(OWN_CHECKS)/selftest/late_leaf.sdc \
	    OWN_CHECKS=$(OWN_CHECKS)/selftest > $(OWN_CHECKS)/selftest/clock_tree_skew.log; then \
	  echo "report_clock_tree passed a leaf buffer derated twentyfold"; exit 1; \
	fi
	grep -x 'FAIL clk at slow: register skew [1-9][0-9][0-9]\.[0-9] ps, limit 50 ps, .*' \
	  $(OWN_CHECKS)/selftest/clock_tree_skew.log

report-lane-loops:
	$(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_lane_loops.tcl RUN_LOG_NAME_STEM=lane_loops \
	  CORNERS=slow TIMING_ODB=$(OWN_ODB) OWN_CHECKS=$(OWN_CHECKS)

# A clock with 900 ps of setup uncertainty leaves no lane loop with
# positive slack, and the report must fail for that reason.
report-lane-loops-selftest:
	mkdir -p $(OWN_CHECKS)/selftest
	printf 'source %s\nset_clock_uncertainty -setup 900 [get_clocks clk]\n' \
	  $(CURDIR)/flow/constraints/func.sdc > $(OWN_CHECKS)/selftest/late_clock.sdc
	if $(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_lane_loops.tcl RUN_LOG_NAME_STEM=lane_loops_selftest \
	    CORNERS=slow TIMING_ODB=$(OWN_ODB) SDC_FILE=$(OWN_CHECKS)/selftest/late_clock.sdc \
	    OWN_CHECKS=$(OWN_CHECKS)/selftest > $(OWN_CHECKS)/selftest/lane_loops.log; then \
	  echo "report_lane_loops passed a clock with 900 ps of uncertainty"; exit 1; \
	fi
	grep -x 'FAIL lane 0 loop slack -[0-9.]* ps' $(OWN_CHECKS)/selftest/lane_loops.log

# The worst setup and hold path of each unit's group, ports included, at
# the slow corner.
.PHONY: report-path-groups report-path-groups-selftest

report-path-groups:
	$(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_path_groups.tcl RUN_LOG_NAME_STEM=path_groups \
	  CORNERS=slow TIMING_ODB=$(OWN_ODB) OWN_CHECKS=$(OWN_CHECKS)

# With 900 ps of setup uncertainty the input port paths fail setup, and
# the report must fail for that reason.
report-path-groups-selftest:
	mkdir -p $(OWN_CHECKS)/selftest
	printf 'source %s\nset_clock_uncertainty -setup 900 [get_clocks clk]\n' \
	  $(CURDIR)/flow/constraints/func.sdc > $(OWN_CHECKS)/selftest/path_groups_late_clock.sdc
	if $(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_path_groups.tcl RUN_LOG_NAME_STEM=path_groups_selftest \
	    CORNERS=slow TIMING_ODB=$(OWN_ODB) SDC_FILE=$(OWN_CHECKS)/selftest/path_groups_late_clock.sdc \
	    OWN_CHECKS=$(OWN_CHECKS)/selftest > $(OWN_CHECKS)/selftest/path_groups.log; then \
	  echo "report_path_groups passed a clock with 900 ps of uncertainty"; exit 1; \
	fi
	grep -x 'FAIL input ports setup slack -[0-9.]* ps' $(OWN_CHECKS)/selftest/path_groups.log

own-checks: check-vt-mix report-clock-tree report-lane-loops report-cell-census check-eco

own-checks-selftest: check-vt-mix-selftest report-clock-tree-selftest report-lane-loops-selftest \
  report-cell-census-selftest check-eco-selftest

# Cells by the step that added them and the cells on the clock network,
# with a verdict on the number of hold cells.
.PHONY: report-cell-census report-cell-census-selftest
report-cell-census:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; CENSUS_ODB=$(OWN_ODB) openroad -no_init -no_splash -exit scripts/report_cell_census.tcl \
	  | grep -E '^(CENSUS|PASS|FAIL|CELL CENSUS) ' | tee $(OWN_CHECKS)/cell_census.rpt

# The census must fail once 1,001 unplaced buffers named hold are added.
report-cell-census-selftest:
	mkdir -p $(OWN_CHECKS)/selftest
	printf '%s\n' 'read_db $$::env(HOLD_IN)' 'set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]' \
	  'for {set index 0} {$$index < 1001} {incr index} {' \
	  '  odb::dbInst_create [ord::get_db_block] $$master hold_selftest_$$index' \
	  '}' 'write_db $$::env(HOLD_OUT)' > $(OWN_CHECKS)/selftest/add_hold.tcl
	HOLD_IN=$(OWN_ODB) HOLD_OUT=$(OWN_CHECKS)/selftest/added_hold.odb \
	  openroad -no_init -no_splash -exit $(OWN_CHECKS)/selftest/add_hold.tcl
	if CENSUS_ODB=$(OWN_CHECKS)/selftest/added_hold.odb openroad -no_init -no_splash -exit \
	    scripts/report_cell_census.tcl > $(OWN_CHECKS)/selftest/cell_census.log; then \
	  echo "report_cell_census passed 1,001 added hold cells"; exit 1; \
	fi
	grep -x 'FAIL hold cells [0-9]*, limit 1000' $(OWN_CHECKS)/selftest/cell_census.log

# ECO STAGE
# The routed base's setup before the ECO and the cells that the ECO swaps
# to SLVT, from the stage's log and swap list.
OWN_ECO_LOG ?= $(FLOW_WORK)/logs/asap7/royan_crf/$(FINAL_VARIANT)/5_4_eco.log
OWN_ECO_SWAPS ?= $(FLOW_FINAL)/5_4_eco_swaps.txt

.PHONY: check-eco check-eco-selftest
check-eco:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; ECO_LOG=$(OWN_ECO_LOG) ECO_SWAPS=$(OWN_ECO_SWAPS) tclsh scripts/check_eco.tcl \
	  | tee $(OWN_CHECKS)/eco.rpt

# A copy of the log with -0.1 ps before the ECO and 101 swaps, beside a
# list of 101 swaps, must fail on both.
check-eco-selftest:
	mkdir -p $(OWN_CHECKS)/selftest
	sed -e '/^ECO before:$$/{n;s/^worst slack max .*/worst slack max -0.1/;}' \
	  -e 's/^ECO: [0-9]* cells swapped to SLVT in all$$/ECO: 101 cells swapped to SLVT in all/' \
	  $(OWN_ECO_LOG) > $(OWN_CHECKS)/selftest/eco.log
	for index in $$(seq 101); do echo "selftest_$$index BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL"; done \
	  > $(OWN_CHECKS)/selftest/eco_swaps.txt
	if ECO_LOG=$(OWN_CHECKS)/selftest/eco.log ECO_SWAPS=$(OWN_CHECKS)/selftest/eco_swaps.txt \
	    tclsh scripts/check_eco.tcl > $(OWN_CHECKS)/selftest/check_eco.log; then \
	  echo "check_eco passed -0.1 ps before the ECO and 101 swaps"; exit 1; \
	fi
	grep -x 'FAIL setup of the routed base before the ECO -0.1 ps, limit 0 ps' $(OWN_CHECKS)/selftest/check_eco.log
	grep -x 'FAIL cells swapped to SLVT by the ECO 101, limit 100' $(OWN_CHECKS)/selftest/check_eco.log

# Each RAM's clock arrival and its read, write and write-hold slack at the
# slow and the fast corner (a report; it judges nothing).
# Port hold on the global-routed database, as the sign-off would choose the
# budgets' reference register (GRT_ODB, by default the flow's own).
GRT_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
.PHONY: report-port-hold-grt
report-port-hold-grt:
	for corner in fast slow; do \
	  $(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_port_hold_grt.tcl RUN_LOG_NAME_STEM=port_hold_grt_$$corner \
	    CORNERS=$$corner TIMING_ODB=$(GRT_ODB) OWN_CHECKS=$(OWN_CHECKS) NUM_CORES=4 || exit 1; \
	done

# The placed database has no tree, and the report must stop on it.
.PHONY: report-port-hold-grt-selftest
report-port-hold-grt-selftest:
	mkdir -p $(OWN_CHECKS)/selftest
	if $(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_port_hold_grt.tcl RUN_LOG_NAME_STEM=port_hold_grt_selftest \
	    CORNERS=fast TIMING_ODB=$(FLOW_PLACED_ODB) OWN_CHECKS=$(OWN_CHECKS)/selftest NUM_CORES=4 \
	    > $(OWN_CHECKS)/selftest/port_hold_grt.log 2>&1; then \
	  echo "report_port_hold_grt ran on a database without a clock tree"; exit 1; \
	fi
	grep -q 'hangs on the clk port net: .* has no clock tree' $(OWN_CHECKS)/selftest/port_hold_grt.log

.PHONY: report-ram-slacks
report-ram-slacks:
	for corner in slow fast; do \
	  $(OWN_TIMING) RUN_SCRIPT=$(CURDIR)/scripts/report_ram_slacks.tcl RUN_LOG_NAME_STEM=ram_slacks_$$corner \
	    CORNERS=$$corner TIMING_ODB=$(OWN_ODB) OWN_CHECKS=$(OWN_CHECKS) || exit 1; \
	done
