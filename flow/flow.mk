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

# clock tree, routing and the final stage of the slice, two corners loaded
SLICE_CORNERS := CORNERS="slow fast"

.PHONY: slice-cts
slice-cts:
	$(ORFS_SLICE) clean_cts
	$(ORFS_SLICE) $(SLICE_CORNERS) do-cts

.PHONY: slice-route
slice-route:
	$(ORFS_SLICE) clean_route
	$(ORFS_SLICE) $(SLICE_CORNERS) do-grt
	$(ORFS_SLICE) $(SLICE_CORNERS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: slice-final
slice-final:
	$(ORFS_SLICE) $(SLICE_CORNERS) do-finish
	$(ORFS_SLICE) do-gds

# ECO on the routed slice with new cells: hold, slew and routing violations that the final stage
# leaves are repaired on 6_final, and the patched database is routed again from the start as
# 6_1_fill of the eco variant. It is not in the hand-off: on the committed outline the second
# routing moved hold at FF from -5.1 to -28.7 ps (runs/slice_closure.rst), so the hand-off takes
# the threshold-swap ECO below. SLICE_ECO_SPEF names a folder with sign-off's SS.spef and FF.spef
# of the same database; left empty, the ECO extracts its own.
SLICE_ECO_SPEF ?=
SLICE_ECO_ROUTE_ITERATIONS ?= 64
# hold and setup margins of the ECO, which routes the patched database again (about 7 ps of slack
# moved between two such routings)
SLICE_ECO_HOLD_MARGIN ?= 8
SLICE_ECO_SETUP_MARGIN ?= 5
# The route stage left no slew violation with the flow's extraction, so the ECO buffers only nets
# within 5% of the limit, where sign-off's extraction may still differ.
SLICE_ECO_SLEW_MARGIN ?= 5
.PHONY: slice-eco
slice-eco:
	$(ORFS_SLICE) $(SLICE_CORNERS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco ECO_SOURCE=$(SLICE_RESULTS)/6_final.odb ECO_SPEF_DIR=$(SLICE_ECO_SPEF) \
	  ECO_DRC_REPORT=$(SLICE_WORK)/reports/asap7/twr_slice/base/5_route_drc.rpt \
	  ECO_ROUTE_ITERATIONS=$(SLICE_ECO_ROUTE_ITERATIONS) ECO_SLEW_MARGIN=$(SLICE_ECO_SLEW_MARGIN) \
	  ECO_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN)
	$(ORFS_SLICE) $(SLICE_CORNERS) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(ORFS_SLICE) FLOW_VARIANT=eco do-gds

# slice views for the top, one session for each corner, from the threshold-swap ECO's database;
# they stay in the base results, where the top reads them. SLICE_VIEW_STAGE = 3_place gives early
# views. The ECO's RVT cells need their libraries.
SLICE_VIEW_STAGE ?= ../vt/6_final
.PHONY: slice-abstract
slice-abstract:
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_slow ASAP7_USE_VT="LVT SLVT RVT" ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) ABSTRACT_CORNER=slow CORNER=WC
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_typical ASAP7_USE_VT="LVT SLVT RVT" ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) ABSTRACT_CORNER=typical CORNER=TC
	$(ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_fast ASAP7_USE_VT="LVT SLVT RVT" ABSTRACT_STAGE=$(SLICE_VIEW_STAGE) ABSTRACT_CORNER=fast CORNER=BC

# the slice's hand-off set where sign-off and the top read it, from the threshold-swap ECO's final
# stage
.PHONY: slice-handoff
slice-handoff: slice-vt-eco slice-abstract
	cp $(SLICE_RESULTS)/twr_slice.lef $(SLICE_RESULTS)/twr_slice_slow.lib $(SLICE_RESULTS)/twr_slice_typical.lib \
	  $(SLICE_RESULTS)/twr_slice_fast.lib $(SLICE_WORK)/
	for file in odb gds v spef sdc; do cp $(SLICE_VT_RESULTS)/6_final.$$file $(SLICE_WORK)/final.$$file; done

.PHONY: top-synth
top-synth:
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) TOP_STAGE=synth do-yosys-canonicalize do-yosys
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_WORK)/synth.v

# The netlist is linked against the slice views here, so slice-abstract comes first. SLICE_VIEWS
# on make's command line takes the views from another folder.
SLICE_VIEWS ?= $(SLICE_RESULTS)
.PHONY: top-floorplan
top-floorplan:
	test -f $(SLICE_VIEWS)/twr_slice.lef || { echo "run slice-abstract first"; exit 1; }
	$(ORFS_TOP) do-1_synth
	$(ORFS_TOP) do-floorplan

.PHONY: top-place
top-place:
	$(ORFS_TOP) do-place
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_3_3_place_gp REPORT_STAGE=3_3_place_gp REPORT_SDC=2_floorplan.sdc
	$(ORFS_TOP) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing_report.tcl \
	  RUN_LOG_NAME_STEM=timing_3_place REPORT_STAGE=3_place REPORT_SDC=3_place.sdc

# clock tree, routing and the final stage of the top, two corners loaded
.PHONY: top-cts
top-cts:
	$(ORFS_TOP) clean_cts
	$(ORFS_TOP) $(SLICE_CORNERS) do-cts

# repair after the tree again, from the tree step's database before repair, when only the repair
# or the useful skew ahead of it changed
.PHONY: top-cts-repair
top-cts-repair:
	test -f $(TOP_RESULTS)/4_1_pre_repair.odb
	$(ORFS_TOP) $(SLICE_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_cts_repair.tcl \
	  RUN_LOG_NAME_STEM=4_1_cts_repair
	cp $(TOP_RESULTS)/4_1_cts.odb $(TOP_RESULTS)/4_cts.odb

# Detailed routing runs to the router's own end (64 passes at most); TOP_ROUTE_ITERATIONS on make's
# command line stops it earlier and keeps what remains. With the crossbar placed by destination and
# M4 and M6 at a 10% adjustment, global routing of the top ends without overflow, so a route that
# still overflows stops here; TWR_ALLOW_CONGESTION=1 keeps the congestion for detailed routing
# instead. Repair at global route is of hold alone (top_pre_grt.tcl): in run 4 of the run record Top
# closure setup repair there stayed at the first worst slack, the cluster-link inputs that repair
# cannot reach, and was stopped after 35 minutes on the worst fifth of the endpoints (55 minutes on
# all of them in run 3), and hold waits behind it. On run 4's tree, hold alone took 9 minutes, 247
# buffers and hold from -21.7 to +0.13 ps at FF, setup unchanged. TOP_GRT_REPAIR=1 repairs both,
# over TOP_GRT_TNS_PERCENT of the failing endpoints, and TOP_GRT_REPAIR=0 neither.
TOP_ROUTE_ITERATIONS ?= 64
TOP_GRT_REPAIR ?= hold
TOP_GRT_ARGS ?= -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
TOP_GRT_TNS_PERCENT ?= 20
.PHONY: top-grt top-route
top-grt:
	$(ORFS_TOP) clean_route
	$(ORFS_TOP) $(SLICE_CORNERS) GLOBAL_ROUTE_ARGS='$(TOP_GRT_ARGS)' TNS_END_PERCENT=$(TOP_GRT_TNS_PERCENT) \
	  SKIP_INCREMENTAL_REPAIR=$(if $(filter 1 hold,$(TOP_GRT_REPAIR)),0,1) TWR_GRT_REPAIR=$(TOP_GRT_REPAIR) \
	  MAX_REPAIR_ANTENNAS_ITER_GRT= do-grt

top-route: top-grt
	$(MAKE) --no-print-directory top-droute

# detailed routing alone, on the global route that top-grt wrote; the router writes its violation
# report after every pass (5_route_drc.rpt-N), so that a slow convergence can be read by area
.PHONY: top-droute
top-droute:
	$(ORFS_TOP) $(SLICE_CORNERS) \
	  DETAILED_ROUTE_ARGS='-droute_end_iter $(TOP_ROUTE_ITERATIONS) -drc_report_iter_step 1' \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

.PHONY: top-final
top-final:
	$(ORFS_TOP) $(SLICE_CORNERS) do-finish
	$(ORFS_TOP) do-gds

# The hand-off takes the final stage of the top's threshold-swap ECO (below), as the slice's does.
.PHONY: top-handoff
top-handoff: top-vt-eco
	for file in odb gds v spef sdc; do cp $(TOP_VT_RESULTS)/6_final.$$file $(TOP_WORK)/final.$$file; done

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

# Threshold-swap ECO on the routed slice: cells on the paths that sign-off reads as failing change
# flavour only (faster on setup paths, slower on hold paths, RVT included), so no wire moves and
# sign-off's own parasitics of the routed database stay valid. One session a corner reads that
# SPEF and the func SDC, as sign-off does; the swaps are applied to 6_final and written as
# 6_1_fill of the vt variant, whose final stage and GDS the hand-off takes.
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
# The register libraries are sign-off's run-time copies, whose clock gates time their registers
# without the enable condition.
VT_ECO_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) $(NLDM)/fakeram_256x64.lib \
  $(foreach vt,RVT LVT SLVT,build/signoff/slice_route_parasitics/liberty$(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
VT_ECO_WORK := build/vt_eco
VT_ECO_SPEF := build/signoff/slice_route_parasitics/parasitics
VT_ECO_SOURCE := $(SLICE_RESULTS)/6_final.odb
SLICE_VT_RESULTS := $(SLICE_WORK)/results/asap7/twr_slice/vt
# Sessions read sign-off's own copy of the database, whose net names its SPEF follows.
VT_ECO_SESSION = ECO_SOURCE=build/signoff/slice_route_parasitics/layout/final.odb ECO_SWAPS=$(VT_ECO_WORK)/swaps.txt ECO_SDC=constraints/twr_slice_func.sdc \
  ECO_EXTRA_LEFS=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  ECO_LIBS="$(call VT_ECO_LIBS,$(1))" ECO_SPEF=$(VT_ECO_SPEF)/$(1).spef ECO_CORNER=$(1) ECO_ACTION=$(2) \
  ECO_MARGIN=$(3) openroad -exit -no_init -threads 4 flow/scripts/slice_vt_eco.tcl \
  > $(VT_ECO_WORK)/$(4)_$(1)_$(2).log 2>&1 || { tail -20 $(VT_ECO_WORK)/$(4)_$(1)_$(2).log; exit 1; }
VT_ECO_VARIANT = FLOW_VARIANT=vt ASAP7_USE_VT="LVT SLVT RVT"

.PHONY: slice-vt-eco
slice-vt-eco:
	rm -rf $(VT_ECO_WORK) $(SLICE_VT_RESULTS)
	mkdir -p $(VT_ECO_WORK) $(SLICE_VT_RESULTS)
	for file in odb gds v spef sdc; do cp $(SLICE_RESULTS)/6_final.$$file $(SLICE_WORK)/final.$$file; done
	signoff run signoff/twr_slice.toml --only parasitics -j 4 --out build/signoff/slice_route_parasitics
	$(call VT_ECO_SESSION,SS,setup,3,1)
	$(call VT_ECO_SESSION,FF,hold,2,2)
	$(call VT_ECO_SESSION,TT,hold,2,3)
	$(call VT_ECO_SESSION,SS,setup,3,4)
	$(call VT_ECO_SESSION,FF,hold,2,5)
	$(call VT_ECO_SESSION,SS,report,0,6)
	$(call VT_ECO_SESSION,TT,report,0,7)
	grep -h "^vt eco" $(VT_ECO_WORK)/*.log
	$(ORFS_SLICE) $(VT_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_vt_apply.tcl RUN_LOG_NAME_STEM=6_0_vt \
	  ECO_SOURCE=$(VT_ECO_SOURCE) ECO_SWAPS=$(CURDIR)/$(VT_ECO_WORK)/swaps.txt \
	  ECO_EXTRA_LEFS=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
	$(ORFS_SLICE) $(SLICE_CORNERS) $(VT_ECO_VARIANT) do-6_final.sdc do-6_report
	$(ORFS_SLICE) $(VT_ECO_VARIANT) do-gds

# Threshold-swap ECO on the routed top, as on the slice: sessions one corner each on sign-off's own
# copy of the database, its SPEF and its register libraries, with the slice's view of that corner.
TOP_VT_WORK := build/top_vt_eco
TOP_VT_PARASITICS := build/signoff/top_route_parasitics
TOP_VT_RESULTS := $(TOP_WORK)/results/asap7/twr_top/vt
TOP_VT_VIEW = $(SLICE_WORK)/twr_slice_$(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical)).lib
TOP_VT_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(NLDM)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*.lib*))) $(call TOP_VT_VIEW,$(1)) \
  $(foreach vt,RVT LVT SLVT,$(TOP_VT_PARASITICS)/liberty$(NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TOP_VT_SESSION = ECO_SOURCE=$(TOP_VT_PARASITICS)/layout/final.odb ECO_SWAPS=$(TOP_VT_WORK)/swaps.txt \
  ECO_SDC=constraints/twr_top_func.sdc ECO_EXTRA_LEFS=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  ECO_LIBS="$(call TOP_VT_LIBS,$(1))" ECO_SPEF=$(TOP_VT_PARASITICS)/parasitics/$(1).spef ECO_CORNER=$(1) \
  ECO_ACTION=$(2) ECO_MARGIN=$(3) openroad -exit -no_init -threads 8 flow/scripts/slice_vt_eco.tcl \
  > $(TOP_VT_WORK)/$(4)_$(1)_$(2).log 2>&1 || { tail -20 $(TOP_VT_WORK)/$(4)_$(1)_$(2).log; exit 1; }

.PHONY: top-vt-eco
top-vt-eco:
	rm -rf $(TOP_VT_WORK) $(TOP_VT_RESULTS)
	mkdir -p $(TOP_VT_WORK) $(TOP_VT_RESULTS)
	for file in odb gds v spef sdc; do cp $(TOP_RESULTS)/6_final.$$file $(TOP_WORK)/final.$$file; done
	signoff run signoff/twr_top.toml --only parasitics -j 4 --out $(TOP_VT_PARASITICS)
	$(call TOP_VT_SESSION,SS,setup,3,1)
	$(call TOP_VT_SESSION,FF,hold,2,2)
	$(call TOP_VT_SESSION,TT,hold,2,3)
	$(call TOP_VT_SESSION,SS,setup,3,4)
	$(call TOP_VT_SESSION,FF,hold,2,5)
	$(call TOP_VT_SESSION,SS,report,0,6)
	$(call TOP_VT_SESSION,TT,report,0,7)
	grep -h "^vt eco" $(TOP_VT_WORK)/*.log
	$(ORFS_TOP) $(VT_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_vt_apply.tcl RUN_LOG_NAME_STEM=6_0_vt \
	  ECO_SOURCE=$(TOP_RESULTS)/6_final.odb ECO_SWAPS=$(CURDIR)/$(TOP_VT_WORK)/swaps.txt \
	  ECO_EXTRA_LEFS=$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
	$(ORFS_TOP) $(SLICE_CORNERS) $(VT_ECO_VARIANT) do-6_final.sdc do-6_report
	$(ORFS_TOP) $(VT_ECO_VARIANT) do-gds

# Timing ECO on the routed top after its threshold-swap ECO (flow/scripts/top_timing_eco.tcl): new
# and resized cells for the setup, hold and slew misses that a swap cannot reach, only their nets
# routed again. It starts from the vt variant's final database and sign-off's SPEF of it, and
# writes 6_1_fill of the teco variant, whose final stage and GDS then stand in build/twr_top/final.*.
# On run 8 it has not yet written a database: its router needs about 27 GB, and run beside other jobs
# it was stopped by the memory limit (runs/top_closure.rst, Run 8: timing ECO on the routed top).
TOP_TECO_RESULTS := $(TOP_WORK)/results/asap7/twr_top/teco
TOP_TECO_PARASITICS ?= build/signoff/top_vt_parasitics
TOP_TECO_SETUP_MARGIN ?= 3
TOP_TECO_HOLD_MARGIN ?= 3
TOP_TECO_SLEW_MARGIN ?= 5
TOP_TECO_ROUTE_ITERATIONS ?= 20
TECO_VARIANT = FLOW_VARIANT=teco ASAP7_USE_VT="LVT SLVT RVT"
.PHONY: top-timing-eco top-timing-eco-parasitics
top-timing-eco-parasitics:
	for file in odb gds v spef sdc; do cp $(TOP_VT_RESULTS)/6_final.$$file $(TOP_WORK)/final.$$file; done
	signoff run signoff/twr_top.toml --only parasitics -j 4 --out $(TOP_TECO_PARASITICS)

top-timing-eco:
	test -f $(TOP_TECO_PARASITICS)/parasitics/SS.spef
	rm -rf $(TOP_TECO_RESULTS)
	mkdir -p $(TOP_TECO_RESULTS)
	$(ORFS_TOP) $(SLICE_CORNERS) $(TECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/scripts/top_timing_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_timing_eco ECO_SOURCE=$(TOP_VT_RESULTS)/6_final.odb \
	  ECO_SPEF_DIR=$(CURDIR)/$(TOP_TECO_PARASITICS)/parasitics ECO_SETUP_MARGIN=$(TOP_TECO_SETUP_MARGIN) \
	  ECO_HOLD_MARGIN=$(TOP_TECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_TECO_SLEW_MARGIN) \
	  ECO_ROUTE_ITERATIONS=$(TOP_TECO_ROUTE_ITERATIONS)
	$(ORFS_TOP) $(SLICE_CORNERS) $(TECO_VARIANT) do-6_final.sdc do-6_report
	$(ORFS_TOP) $(TECO_VARIANT) do-gds
	for file in odb gds v spef sdc; do cp $(TOP_TECO_RESULTS)/6_final.$$file $(TOP_WORK)/final.$$file; done
