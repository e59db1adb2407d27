PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_PM := RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_DEC := RM_IHPSG13_2P_256x16_c2_bm_bist

# DESIGN
export DESIGN_NAME = eureka_demod
export DESIGN_NICKNAME = eureka_demod
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/, \
  $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/design.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export EUREKA_SDC = $(SDC_FILE)

# MACROS AND CORNERS
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_PM).lef $(SRAM_DIR)/lef/$(SRAM_DEC).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_PM).gds $(SRAM_DIR)/gds/$(SRAM_DEC).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/$(SRAM_PM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_DEC)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_HOME)/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(SRAM_DIR)/lib/$(SRAM_PM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SRAM_DEC)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_PM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_DEC)_slow_1p08V_125C.lib

# CELLS
# Repair builds its fanout trees from the weakest buffer it may use, and after
# run 7 chains of five sg13g2_buf_1 (0.2 to 0.44 ns each) stood on the worst
# clk_trl path, so the weakest buffer is left out.
export DONT_USE_CELLS = sg13g2_buf_1

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# The outline and every macro and pin are set by the floorplan hook from the
# synthesized area; the utilization here only seeds ORFS's first outline.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.714
export CORE_MARGIN = 10
export EUREKA_UTILIZATION = 0.53
export EUREKA_ASPECT = 1.4
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACE_HALO = 20 20
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2
export PLACE_PINS_ARGS = -min_distance 1
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl

# CLOCK TREE
# The hook puts a leaf driver under every register and SRAM clock pin of the
# fast domains and builds the pin legs and the scan_clk trunk itself. The tree
# builder then works only on the four root nets, so it neither buffers the legs
# nor hangs trees of its own below the clock gates. CTS_ARGS replaces every
# CTS_* setting, so the fanout limit of 8 is repeated here. Repeaters every
# 400 um rather than 200 took 0.09 ns off clk_trl and 0.07 ns off clk_fe in the
# tree trial on run 6, and 600 um gave no more on run 9's placement.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
  -distance_between_buffers 400 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4} \
  -repair_clock_nets -clk_nets {clk_trl_root clk_fe_root clk_smp_root hclk_root}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.06
export SETUP_SLACK_MARGIN = 0.02

# ROUTING
# Timing is repaired again with global-route parasitics: run 6 read the
# add-compare-select at -0.37 ns after the tree with placement parasitics and
# -1.22 ns on global-route parasitics, from weak drivers on long wires.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Run 11 ended global routing with 112 track crossings of overflow at the
# junction of the path-metric band and at u_pm1's pins. The overflow that is
# left goes to the detailed router rather than stopping the run, and its figure
# is read from the log before detailed routing is judged.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/decap.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# REPORTS
export SKIP_REPORT_METRICS = 1
