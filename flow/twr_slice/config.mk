export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = twr_slice
export DESIGN_NICKNAME = twr_slice

# design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# arrays with a gated clock per element cannot be mapped as memories
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = $(PROJECT_ROOT)/constraints/twr_slice_flow.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
# the RVT buffer view is read only for the SDC's driving cell and is never placed
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# libraries: LVT first gives the flops and clock buffers, SLVT is for repair
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# synthesis
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export TWR_DFF_LIB = $(WC_NLDM_DFF_LIB_FILE)
export CLOCK_GATE_MIN_FLOPS = 8

# floorplan
# Core 131.328 x 115.56 um (2432 sites, 428 rows) holds the scan netlist, taps and macros at 53%
# (8,037 um2 with the local staging queue). The die width is a multiple of the 0.432 um M5 pitch,
# and its height leaves 0.024 um over the 0.064 um M6 pitch, as the first outline did, so that a
# mirrored slice's M6 tracks stay on the top's grid.
export DIE_AREA = 0 0 133.488 117.72
export CORE_AREA = 1.08 1.08 132.408 116.64
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/slice_floorplan.tcl
export SLICE_MACRO_HALO = 2.0
export SLICE_MACRO_GAP = 0.096
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MAX_ROUTING_LAYER = M6

# power grid, shared with the pin placement of the return bus
export PDN_TCL = $(FLOW_SCRIPTS)/slice_pdn.tcl
export SLICE_M5_WIDTH = 0.12
export SLICE_M5_SPACING = 0.072
export SLICE_M5_PITCH = 1.8
export SLICE_M5_OFFSET = 1.12
export SLICE_M6_WIDTH = 0.288
export SLICE_M6_SPACING = 0.096
export SLICE_M6_PITCH = 2.7
export SLICE_M6_OFFSET = 1.3

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS = clk {0 1 2 3}
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# corners for the tree, repair and routing: slow for setup, fast for hold, macros in both
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# clock tree: SRAM clock pins on the register tree, port budgets from the built tree, then repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/slice_pre_cts.tcl
export SLICE_PORT_BUFFER_INSET = 3.0
export POST_CTS_TCL = $(FLOW_SCRIPTS)/twr_post_cts.tcl
export TWR_FLOW_SDC = $(PROJECT_ROOT)/constraints/twr_slice_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# branches are balanced after the tree to within this of the latest branch at SS, well inside the
# 17.5 ps register window, so that routing's own parasitics have room
export SLICE_CLOCK_BALANCE_TOLERANCE = 4
# hold repaired with margin for the flat timing of the top (a few ps worse than the block alone)
export HOLD_SLACK_MARGIN = 3
export SETUP_SLACK_MARGIN = 5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/slice_post_grt.tcl
# repair_design at global route reads estimated parasitics, which left the slowest nets a few
# percent under the slew that extraction gives at sign-off
export SLEW_MARGIN = 20
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
