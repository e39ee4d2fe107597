# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = royan_crf
export DESIGN_NICKNAME = royan_crf

ROYAN_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)
ROYAN_FLOW := $(ROYAN_ROOT)/flow

# The RTL list is design.json's, package first.
ROYAN_RTL := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(ROYAN_ROOT)/design.json)
export VERILOG_FILES ?= $(addprefix $(ROYAN_ROOT)/,$(ROYAN_RTL))
export SDC_FILE = $(ROYAN_FLOW)/constraints/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS AND CELLS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
# The stock adder map builds adders from the slow FAx1 and HAxp5 cells, so
# ABC maps them with the rest of the logic.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ABC sees neither the RAMs' 240 ps clock-to-output, nor wires, derates and
# uncertainty, so it is given 600 ps. The stock ABC script has no delay-target
# placeholder, and the dequantizer synthesized alone came out the same at 400,
# 600 and 900 ps, so this setting is not shown to have any effect.
export ABC_CLOCK_PERIOD_IN_PS ?= 600

# FLOORPLAN
export DIE_AREA = 0 0 288.144 147.96
export CORE_AREA = 3.24 3.24 284.904 144.72
export POST_FLOORPLAN_TCL = $(ROYAN_FLOW)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ROYAN_FLOW)/scripts/macros.tcl

# Rows stop 4 um from the sides of every RAM, which removes them from the
# 8 um channels between segment buffer RAMs.
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2

# Pins are placed after the grid, so that the south pins can keep off the
# M5 straps.
export PDN_TCL = $(ROYAN_FLOW)/scripts/pdn.tcl
export POST_PDN_TCL = $(ROYAN_FLOW)/scripts/pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1

# Buffers that the resizer drops at RAM pins deep in a channel legalise at
# the channel mouth, up to 42 um away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {50 50}
export POST_GLOBAL_PLACE_TCL = $(ROYAN_FLOW)/scripts/scan_stitch.tcl

# CLOCK TREE
# The RAM clock pins are taken off the clock net before the tree and get a
# branch of their own after it. Timing is repaired after the tree with the
# port budgets read again, so the stock repair inside the tree step is
# skipped. With the stock limit of 60% of the sinks on either side of a
# split, R2's tree fed west registers from an east tap through a 150 um
# wire and a buffer that the tree's repair added. A limit of 75% and a
# buffer every 50 um keep each branch short and alike. Leaves are driven by
# BUFx6f, which carries their ten or so registers, and the builder adds no
# dummy loads: in release 1.0 the all-BUFx12 tree and its 802 dummy loads
# drew 7.57 mW, a third of the standard-cell power.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_buffer BUFx6f_ASAP7_75t_L -dont_use_dummy_load \
  -distance_between_buffers 50 -clustering_unbalance_ratio 0.75
export PRE_CTS_TCL = $(ROYAN_FLOW)/scripts/cts_pre.tcl
export POST_CTS_TCL = $(ROYAN_FLOW)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ROYAN_SDC = $(ROYAN_FLOW)/constraints/func.sdc

# After the branches under the clock gates are brought to one mean,
# registers move between nearby leaves until each is clocked within
# ROYAN_SKEW_BAND ps of the mean, and port registers within ROYAN_PORT_BAND
# of theirs, which is ROYAN_INPUT_ADVANCE ps before the mean for registers
# that take an input port.
export ROYAN_SKEW_BAND = 20
export ROYAN_PORT_BAND = 12
export ROYAN_INPUT_ADVANCE = 10

# SLVT cells with over ROYAN_VT_FLOOR ps of setup slack after the tree go
# to LVT, down to ROYAN_SLVT_TARGET percent of the cells, and a path that
# falls under ROYAN_VT_MARGIN ps gets its cells back.
export ROYAN_VT_FLOOR = 35
export ROYAN_VT_MARGIN = 25
export ROYAN_SLVT_TARGET = 5

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL = $(ROYAN_FLOW)/scripts/route_layers.tcl

# TIMING REPAIR
# In release 1.0 setup fell by 13.5 ps from the global-route estimate to the
# extracted routes, and the ECO stage swaps cells on every path under 10 ps.
# The repairs after the tree and at global route therefore aim at 25 ps.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 10

# On R2, pins over 250 ps of slew at global route had up to 16% more slew
# once extracted, and one net ended 6% over the 320 ps limit. Slew and load
# are repaired to 15% under their limits to cover that error.
export SLEW_MARGIN = 15
export CAP_MARGIN = 15

# FINAL REPORT
# Static IR drop is judged by the sign-off command with the chip's feed
# points. The flow's own analysis feeds every top strap, so it is skipped.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# RUN
export WORK_HOME ?= $(ROYAN_ROOT)/build/flow
export NUM_CORES = 8
