FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 6
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

SLICE_WORK := $(CURDIR)/build/twr_slice
TOP_WORK := $(CURDIR)/build/twr_top
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/twr_slice/base
TOP_RESULTS := $(TOP_WORK)/results/asap7/twr_top/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' PROJECT_ROOT=$(CURDIR)
ORFS_SLICE = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/twr_slice/config.mk WORK_HOME=$(SLICE_WORK)
ORFS_TOP = $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/twr_top/config.mk WORK_HOME=$(TOP_WORK)

# Synthesis and floorplan start afresh, because hook scripts and settings are not make
# dependencies; placement follows the floorplan database.
.PHONY: slice-synth
slice-synth:
	$(ORFS_SLICE) clean_synth
	$(ORFS_SLICE) synth
	cp $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_WORK)/synth.v

.PHONY: slice-floorplan
slice-floorplan:
	$(ORFS_SLICE) clean_floorplan
	$(ORFS_SLICE) floorplan

.PHONY: ir-estimate
ir-estimate:
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_ir.tcl RUN_LOG_NAME_STEM=ir_estimate

.PHONY: slice-place
slice-place:
	$(ORFS_SLICE) place
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_3_3_place_gp REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place REPORT_STAGE=3_place REPORT_SDC=3_place.sdc

# slice views for the top, one session for each corner
.PHONY: slice-abstract
slice-abstract:
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_STAGE=3_place ABSTRACT_CORNER=slow CORNER=WC
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_STAGE=3_place ABSTRACT_CORNER=fast CORNER=BC

.PHONY: top-synth
top-synth:
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) TOP_STAGE=synth do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

# the netlist is linked against the slice views here, so slice-abstract comes first
.PHONY: top-floorplan
top-floorplan:
	test -f $(SLICE_RESULTS)/twr_slice.lef || { echo "run slice-abstract first"; exit 1; }
	$(ORFS_TOP) do-1_synth
	$(ORFS_TOP) do-floorplan

.PHONY: top-place
top-place:
	$(ORFS_TOP) do-place
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_3_3_place_gp REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place REPORT_STAGE=3_place REPORT_SDC=3_place.sdc

# placed slice against the floorplan and scan plan
.PHONY: floorplan-check
floorplan-check:
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl \
	  RUN_LOG_NAME_STEM=floorplan_check

# supplies joined, macros legal, placement legal
.PHONY: placed-check
placed-check:
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_placed.tcl \
	  RUN_LOG_NAME_STEM=placed_check

.PHONY: ci-flow
ci-flow:
	$(MAKE) slice-synth
	$(MAKE) slice-floorplan
	$(MAKE) slice-place
	$(MAKE) floorplan-check
	$(MAKE) placed-check
