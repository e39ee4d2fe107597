# HAND-OFF VIEWS
# The views are written from the signed-off database in a work folder of
# their own, which holds links to the final database and the timing
# model's SDC, so that ORFS's abstract step never reads the flow's SDC.
# handoff-views builds them from what the flow folder holds, without
# remaking the stages before it.
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_RESULTS = $(HANDOFF_WORK)/results/asap7/royan_crf/$(FINAL_VARIANT)
HANDOFF_RUN ?= commit $(shell git rev-parse --short HEAD)
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff/royan_crf
HANDOFF_THREADS ?= 2

# ORFS names the corners slow, typ and fast. The platform has a typical
# library list but no corner that reads it, so typ is given one here.
HANDOFF_CORNERS = slow:SS typ:TT fast:FF
HANDOFF_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(HANDOFF_WORK) \
  FLOW_VARIANT=$(FINAL_VARIANT) \
  NUM_CORES=$(HANDOFF_THREADS) \
  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
HANDOFF_TIMING = $(HANDOFF_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/handoff_timing.tcl \
  HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_RUN="$(HANDOFF_RUN)" \
  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_SPEF=$(HANDOFF_RESULTS)/6_final.spef

.PHONY: handoff handoff-views handoff-links handoff-sdc handoff-models handoff-netlist handoff-check \
  handoff-check-selftest

handoff: flow-final
	$(MAKE) --no-print-directory handoff-views

# The steps run one after another, also under a parallel make, because
# each timing session holds the whole routed database.
handoff-views:
	rm -rf $(HANDOFF)
	$(MAKE) --no-print-directory handoff-links
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-models
	$(MAKE) --no-print-directory handoff-netlist
	$(MAKE) --no-print-directory handoff-check

handoff-links:
	mkdir -p $(HANDOFF_RESULTS) $(HANDOFF_WORK)/slacks
	for view in odb spef; do \
	  test -s $(FLOW_FINAL)/6_final.$$view || { echo "no 6_final.$$view in $(FLOW_FINAL)"; exit 1; }; \
	  ln -sfn $(FLOW_FINAL)/6_final.$$view $(HANDOFF_RESULTS)/6_final.$$view; \
	done

# MODE SDCS
# Each mode SDC is read at each corner as at sign-off, and written back
# with the port budgets as plain numbers. A second session then times the
# written SDC, with and without derates, for the check, and records the
# slew that the SDC's port drivers give at each input.
handoff-sdc:
	for mode in func shift; do \
	  for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair##*:}; \
	    $(HANDOFF_TIMING) CORNERS=$$corner HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_sdc_$$mode.$$name \
	      HANDOFF_SDC=$(CURDIR)/flow/constraints/$$mode.sdc \
	      HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks/$$mode.$$name.mode.tsv \
	      HANDOFF_RESOLVED=$(HANDOFF)/royan_crf.$$mode.$$name.sdc || exit 1; \
	    $(HANDOFF_TIMING) CORNERS=$$corner HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_verify_$$mode.$$name \
	      HANDOFF_SDC=$(HANDOFF)/royan_crf.$$mode.$$name.sdc \
	      HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks/$$mode.$$name.handoff.tsv \
	      HANDOFF_NO_OCV_SLACKS=$(HANDOFF_WORK)/slacks/$$mode.$$name.no_ocv.tsv \
	      HANDOFF_TRANSITIONS=$(HANDOFF_WORK)/$$mode.$$name.transitions.sdc || exit 1; \
	  done; \
	done

# TIMING MODELS AND ABSTRACT
# Each model is written in a session with its corner alone, because with
# several corners loaded the fast model takes the slow clock-to-output.
# The model's SDC is the functional one without port drivers, because
# write_timing_model counts the clk port's driver into every arc, but
# with the drivers' slews as input transitions, and without case
# analysis, so that the scan ports keep their arcs. The model sets port
# delays, loads and derates aside by itself.
# write_abstract_lef obstructs each layer up to the extent of the block's
# shapes, which ends 3.1 um short of the north edge in the die's margin.
# The obstructions are widened to the outline, so that the chip routes
# nothing inside it.
handoff-models:
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; name=$${pair##*:}; \
	  grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(HANDOFF)/royan_crf.func.$$name.sdc \
	    | cat - $(HANDOFF_WORK)/func.$$name.transitions.sdc > $(HANDOFF_RESULTS)/6_final.sdc || exit 1; \
	  $(HANDOFF_ORFS) do-generate_abstract CORNERS=$$corner || exit 1; \
	  cp $(HANDOFF_RESULTS)/royan_crf_$$corner.lib $(HANDOFF)/royan_crf.$$name.lib; \
	done
	awk '$$1 == "SIZE" { width = $$2; height = $$4 } \
	  $$1 == "OBS" { obstruction = 1 } \
	  obstruction && $$1 == "RECT" { $$0 = "     RECT  0 0 " width " " height " ;" } \
	  { print }' $(HANDOFF_RESULTS)/royan_crf.lef > $(HANDOFF)/royan_crf.lef

# NETLISTS, GDS AND SPEF
# The kit has one set of extraction rules, so the three corners share the
# flow's extraction of the final database; TT and FF are links to the SS
# file.
handoff-netlist:
	HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_NETLIST=$(HANDOFF)/royan_crf.v \
	  HANDOFF_PG_NETLIST=$(HANDOFF)/royan_crf.pg.v \
	  openroad -no_init -no_splash -exit flow/scripts/handoff_netlist.tcl
	cp $(FLOW_FINAL)/6_final.gds $(HANDOFF)/royan_crf.gds
	cp $(FLOW_FINAL)/6_final.spef $(HANDOFF)/royan_crf.SS.spef
	ln -f $(HANDOFF)/royan_crf.SS.spef $(HANDOFF)/royan_crf.TT.spef
	ln -f $(HANDOFF)/royan_crf.SS.spef $(HANDOFF)/royan_crf.FF.spef

# CHECK
# The LEF is held to the database's outline, pins and layers, each timing
# model to sign-off's port slacks at its corner, and each hand-off SDC to
# sign-off's port slacks in its mode and corner. The check reads the
# sign-off run of the same database, and a figure outside its tolerance
# fails it.
HANDOFF_CHECK = $(HANDOFF)/check.rpt
HANDOFF_TOLERANCE_PS ?= 10
HANDOFF_SDC_TOLERANCE_PS ?= 0.05
HANDOFF_KIT_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HANDOFF_CHECK_LIB = HANDOFF_WORK=$(HANDOFF_WORK) \
  HANDOFF_NETLIST=$(HANDOFF)/royan_crf.v HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  sta -no_init -no_splash -exit flow/scripts/handoff_check_lib.tcl
HANDOFF_CHECK_SDC = HANDOFF_SDC_TOLERANCE_PS=$(HANDOFF_SDC_TOLERANCE_PS) \
  sta -no_init -no_splash -exit flow/scripts/handoff_check_sdc.tcl
HANDOFF_CHECK_LEF = HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb \
  openroad -no_init -no_splash -exit flow/scripts/handoff_check_lef.tcl

# Every part runs before the verdict.
handoff-check:
	rm -f $(HANDOFF_CHECK)
	status=0; \
	HANDOFF_CHECK=$(HANDOFF_CHECK) HANDOFF_LEF=$(HANDOFF)/royan_crf.lef $(HANDOFF_CHECK_LEF) || status=1; \
	for name in SS TT FF; do \
	  HANDOFF_CHECK=$(HANDOFF_CHECK) HANDOFF_CORNER=$$name HANDOFF_LIB=$(HANDOFF)/royan_crf.$$name.lib \
	    HANDOFF_DRIVER_LIBS="$$(ls $(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_LVT_$${name}_nldm_*.lib*)" \
	    HANDOFF_SDC=$(HANDOFF)/royan_crf.func.$$name.sdc \
	    HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/timing/func/$$name/sta.tsv \
	    HANDOFF_NO_OCV_SLACKS=$(HANDOFF_WORK)/slacks/func.$$name.no_ocv.tsv $(HANDOFF_CHECK_LIB) || status=1; \
	done; \
	for mode in func shift; do \
	  for name in SS TT FF; do \
	    HANDOFF_CHECK=$(HANDOFF_CHECK) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$name \
	      HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/timing/$$mode/$$name/sta.tsv \
	      HANDOFF_MODE_SLACKS=$(HANDOFF_WORK)/slacks/$$mode.$$name.mode.tsv \
	      HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks/$$mode.$$name.handoff.tsv $(HANDOFF_CHECK_SDC) || status=1; \
	  done; \
	done; \
	for pair in gds:gds spef:SS.spef v:v; do \
	  if cmp -s $(FLOW_FINAL)/6_final.$${pair%%:*} $(HANDOFF)/royan_crf.$${pair##*:}; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$verdict  royan_crf.$${pair##*:} equal to the flow's 6_final.$${pair%%:*}" | tee -a $(HANDOFF_CHECK); \
	done; \
	if cmp -s $(HANDOFF_SIGNOFF)/layout/final.pg.v $(HANDOFF)/royan_crf.pg.v; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	echo "$$verdict  royan_crf.pg.v equal to the sign-off's final.pg.v" | tee -a $(HANDOFF_CHECK); \
	if [ $$status = 0 ]; then echo "HANDOFF CHECK PASS"; else echo "HANDOFF CHECK FAIL"; fi; \
	exit $$status

# The check must fail on a fast model whose clk to m_axis_tvalid is 100 ps
# longer (a difference of 90 to 199 ps, since the model and the session
# may already differ by a few picoseconds: -99.8 ps on run R16's views),
# on the abstract as ORFS writes it, which stops short of the north edge,
# and on the slow corner's port slacks held to the fast corner's sign-off.
HANDOFF_SELFTEST = $(HANDOFF_WORK)/selftest

handoff-check-selftest:
	mkdir -p $(HANDOFF_SELFTEST)
	BREAK_IN=$(HANDOFF)/royan_crf.FF.lib BREAK_OUT=$(HANDOFF_SELFTEST)/royan_crf.FF.lib \
	  sta -no_init -no_splash -exit flow/scripts/handoff_break_lib.tcl
	if HANDOFF_CHECK=$(HANDOFF_SELFTEST)/lib.rpt HANDOFF_CORNER=FF HANDOFF_LIB=$(HANDOFF_SELFTEST)/royan_crf.FF.lib \
	    HANDOFF_DRIVER_LIBS="$$(ls $(HANDOFF_KIT_LIBS)/asap7sc7p5t_INVBUF_LVT_FF_nldm_*.lib*)" \
	    HANDOFF_SDC=$(HANDOFF)/royan_crf.func.FF.sdc HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/timing/func/FF/sta.tsv \
	    HANDOFF_NO_OCV_SLACKS=$(HANDOFF_WORK)/slacks/func.FF.no_ocv.tsv \
	    $(HANDOFF_CHECK_LIB) > $(HANDOFF_SELFTEST)/lib.log; then \
	  echo "handoff-check passed a fast model with a slow clock-to-output"; exit 1; \
	fi
	grep -E -x 'FAIL  clk to m_axis_tvalid, setup \(ps\) *FF .* -(9[0-9]|1[0-9][0-9])\.[0-9]  \+-$(HANDOFF_TOLERANCE_PS)' $(HANDOFF_SELFTEST)/lib.log
	if HANDOFF_CHECK=$(HANDOFF_SELFTEST)/lef.rpt HANDOFF_LEF=$(HANDOFF_RESULTS)/royan_crf.lef \
	    $(HANDOFF_CHECK_LEF) > $(HANDOFF_SELFTEST)/lef.log; then \
	  echo "handoff-check passed obstructions short of the outline"; exit 1; \
	fi
	grep -x 'FAIL  obstructions short of the outline .*' $(HANDOFF_SELFTEST)/lef.log
	if HANDOFF_CHECK=$(HANDOFF_SELFTEST)/sdc.rpt HANDOFF_MODE=func HANDOFF_CORNER=FF \
	    HANDOFF_SIGNOFF_TSV=$(HANDOFF_SIGNOFF)/timing/func/FF/sta.tsv \
	    HANDOFF_MODE_SLACKS=$(HANDOFF_WORK)/slacks/func.FF.mode.tsv \
	    HANDOFF_SLACKS=$(HANDOFF_WORK)/slacks/func.SS.handoff.tsv $(HANDOFF_CHECK_SDC) > $(HANDOFF_SELFTEST)/sdc.log; then \
	  echo "handoff-check passed the slow corner's slacks as the fast corner's"; exit 1; \
	fi
	grep -x 'FAIL  func port slacks, hand-off SDC (ps) *FF .*' $(HANDOFF_SELFTEST)/sdc.log

# INTEGRATION NOTES FIGURES
# Every figure of doc/integration.rst, in the document's order, from the
# hand-off views, the sign-off run and the own checks of one build folder.
# The script stops, naming the file, where a source or a line is missing.
.PHONY: integration-figures
integration-figures:
	$(PYTHON) scripts/integration_figures.py --build $(CURDIR)/build > $(HANDOFF)/integration_figures.txt
