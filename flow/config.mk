export DESIGN_NAME = otisco_uvtx
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
HOOKS = $(PROJECT_DIR)/flow

# sources, from design.json unless named on the command line
VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export VERILOG_FILES
# The flow works from constraints/flow.sdc, func with the scan enable free (its header says why); the final
# report reads func itself.
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export FUNC_SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM views; the macro has a typical view only, so both corners read it
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# the stage reports take minutes at this size, and signoff and the project's checks report instead
export SKIP_REPORT_METRICS = 1

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(HOOKS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc -booth
export ABC_AREA = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_EXCLUDED_VT = SL
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_R
# A gate's clock arrives its own delay and its subtree's ahead of its registers, so after the tree of run 26
# the enables of gates over 4 to 11 registers missed by up to 262 ps (the plane buffer's records). Groups
# below 16 keep a hold mux, which costs little clock power at that size.
export SYNTH_CLOCK_GATE_MIN = 16

# corners for every stage after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# the typical corner serves only the hand-off timing model
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan: a 1.6:1 outline at 54%, sized by scripts/floorplan_size.tcl from the first synthesis of the
# RTL (make synth, key bab85935: 548,058 cells, 75,052 um2 with scan flops, 11,236 um2 of SRAM).
export DIE_AREA ?= 0 0 511.488 319.680
export CORE_AREA ?= 2.376 2.160 509.112 317.520
export POST_FLOORPLAN_TCL = $(HOOKS)/scan.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export SRAM_HALO = 2
export MACRO_ROWS_HALO_X = $(SRAM_HALO)
export MACRO_ROWS_HALO_Y = $(SRAM_HALO)
export PDN_TCL = $(HOOKS)/pdn.tcl

# signals route on M1 to M7. M1 holds the cell pins and rails, so the router reaches it from M2.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/fences.tcl
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/stitch.tcl
export PLACE_DENSITY = 0.62
# Both off while the passes miss the clock by far (run 02): at 480,000 nets each timing-driven checkpoint
# repairs the whole design for about 15 minutes, and the routability loop kept reverting at 10% overflowed
# tiles without converging. Slow and fast corners still time the placement in the resize step.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(HOOKS)/channels.tcl
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/place_final.tcl

# clock tree and repair
# CTS_ARGS replaces the flow's own tree options, so they are all given here. The tree gets no rule of
# its own, because repair after the tree stops on it (ODB-0445). The post-CTS hook puts the trunk on
# double width and spacing once repair is done.
export PRE_CTS_TCL = $(HOOKS)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# global route
# The flow reads FASTROUTE_TCL only at the floorplan, so the layer settings for routing go in the hook.
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(HOOKS)/detail_route.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(HOOKS)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(HOOKS)/final_report.tcl
