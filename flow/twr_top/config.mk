export PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts
export SLICE_VIEWS ?= $(PROJECT_ROOT)/build/twr_slice/results/asap7/twr_slice/base
# the signed-off slice is the threshold-swap ECO's final stage, whose GDS the hand-off copies
export SLICE_GDS ?= $(PROJECT_ROOT)/build/twr_slice/final.gds

export PLATFORM = asap7
export DESIGN_NAME = twr_top
export DESIGN_NICKNAME = twr_top

# design; twr_slice is a hardened block read from its abstract
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SLANG_ARGS = --no-implicit-memories
export SDC_FILE = $(PROJECT_ROOT)/constraints/twr_top_flow.sdc
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/twr_slice.lef
# the SRAM view only lets the slice sources parse; the RVT buffer view serves the SDC's driving cell
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
# Yosys takes the slice as a black box from its sources; the slice's Liberty view would clash
# with the RTL's parameter there, so it joins the libraries after synthesis.
export SYNTH_BLACKBOXES = twr_slice
ifneq ($(TOP_STAGE),synth)
  export ADDITIONAL_LIBS += $(SLICE_VIEWS)/twr_slice_slow.lib
endif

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
# Two rows of four slices with 11.664 um channels and an 85.744 um spine. The slice origins sit on
# the 0.432 um grid of sites and M5 tracks in x, and on the M6 track grid in y for both orientations,
# which holds for a spine 0.048 um above a multiple of 0.064 um. The die follows from the slice's
# outline, the margins, the channels and the spine (577.584 x 329.888 um), its core 1.08 um inside.
include $(PROJECT_ROOT)/flow/twr_top/outline.mk
export TOP_MARGIN_X TOP_MARGIN_Y TOP_CHANNEL TOP_SPINE
export DIE_AREA = 0 0 $(TWR_TOP_DIE)
export CORE_AREA = 1.08 1.08 $(TWR_TOP_CORE_END)
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MAX_ROUTING_LAYER = M7
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/top_post_pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_pre_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/join_fences.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_CHAINS = clk {32 33} pclk {34}
# the scan outputs' buffers stand at their ports (scan_restitch.tcl)
export TWR_SCAN_OUT_AT_PORT = 1
export PLACE_DENSITY = 0.60
# Global placement is not timing-driven. Its buffers are not members of any fence, so the exclusive
# regions pushed those on the allocator's own nets out of the allocator's box, up to 185 um away
# (placement WNS -757 ps on the 85.744 um spine). repair_design after global placement buffers
# inside the boxes, and join_fences.tcl adds those buffers to the fences before legalization.
export GPL_TIMING_DRIVEN = 0
export TNS_END_PERCENT = 100

# corners for the tree, repair and routing: slow for setup, fast for hold, slice views in both
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
                        $(SLICE_VIEWS)/twr_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz \
                        $(SLICE_VIEWS)/twr_slice_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz \
                        $(SLICE_VIEWS)/twr_slice_typical.lib

# clock tree: port budgets from the built tree, then repair
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/twr_post_cts.tcl
export TWR_FLOW_SDC = $(PROJECT_ROOT)/constraints/twr_top_flow.sdc
export SKIP_CTS_REPAIR_TIMING = 1
# The builder works only below the nets that top_trunk.tcl appends here with -clk_nets: the leaf
# drivers, the clock gates and pclk. The trunk above them is placed by that script.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list "BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L"
# The slice's views give its insertion delay with an ideal edge at clk. Behind the top's taps, flat
# timing (placement estimates, routed slice) measured the slice registers' mean 5.6 ps (slow) and
# 3.3 ps (fast) later than the views predict, so the top's registers are balanced to that.
export TWR_SLICE_INSERTION_OFFSET = 5.6 3.3
# Useful skew ahead of repair for the allocator's loop registers (top_useful_skew.tcl) is off: in
# run 3 (run record Top closure) it improved setup after the tree from -45.0 to -32.7 ps, but put 97
# allocator registers up to 198 ps after the allocator's mean arrival, beyond the 100 ps skew limit
# and the top registers' 17.5 ps window. TWR_SKEW_PATTERN names the registers that it may delay;
# the target is the setup slack wanted into a delayed register, the keep the slack kept on the paths
# that leave it, in ps.
export TWR_SKEW_PATTERN ?=
export TWR_SKEW_TARGET = 40
export TWR_SKEW_KEEP = 60
export HOLD_SLACK_MARGIN = 3
# Repair keeps slew 20% inside the limit: run 7, repaired at global route with no margin, kept 83 pins
# over the flow SDC's 320 ps at SS once extracted (worst 374.1 ps, crossbar repeaters).
export SLEW_MARGIN = 20
export SETUP_SLACK_MARGIN = 5

# routing and the final stage: M8 and M9 carry the grid, and the platform gives them no resistance
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_pre_grt.tcl
# global-route adjustment of M4 and M6 in top_pre_grt.tcl
export TWR_SPINE_ADJUSTMENT ?= 0.25
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_post_grt.tcl
# the clock balance trimmed again on the global routes, ahead of repair there (top_pre_grt.tcl)
export TWR_GRT_CLOCK_BALANCE ?= 1
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl
export ADDITIONAL_GDS = $(SLICE_GDS)
export SKIP_REPORT_METRICS = 1
