# grid ECO on the routed databases of both levels, IR maps before and after it, and the
# hand-off views
ECO_THREADS ?= 2
ECO_VARIANT := grid
ECO_SLICE_FROM ?= build/twr_slice
ECO_TOP_FROM ?= build/twr_top
# rtl/, model/ and tb/ of the release that made the routed databases, for the workload run
ECO_SOURCE ?= .
# Both levels take the bench's workload activity. ECO_TOP_ACTIVITY = inputs makes every top input and
# slice output toggle each cycle instead, as for a top netlist that fails the bench (the first pass's
# did, at slice 5's exchange bit 74).
ECO_TOP_ACTIVITY ?= workload
ECO_START := build/eco/start
ECO_MAPS := build/eco/maps
ECO_SLICE_WORK := $(CURDIR)/build/eco/twr_slice
ECO_TOP_WORK := $(CURDIR)/build/eco/twr_top
ECO_SLICE_RESULTS := $(ECO_SLICE_WORK)/results/asap7/twr_slice/$(ECO_VARIANT)
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/twr_top/$(ECO_VARIANT)
ECO_HANDOFF := build/handoff

# Peak drop that each level's hot spots may reach after the ECO, in % of 0.63 V at 1.25 times
# virus power (the specification's Power grid and IR drop section derives them).
ECO_SLICE_TARGET ?= 0.25
ECO_TOP_TARGET ?= 1.50

# Both routed databases hold RVT cells from their threshold-swap ECOs.
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' PROJECT_ROOT=$(CURDIR) FLOW_VARIANT=$(ECO_VARIANT) ASAP7_USE_VT="LVT SLVT RVT"
ECO_ORFS_SLICE = $(ECO_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/twr_slice/config.mk WORK_HOME=$(ECO_SLICE_WORK)
ECO_ORFS_TOP = $(ECO_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/twr_top/config.mk WORK_HOME=$(ECO_TOP_WORK) \
  SLICE_VIEWS=$(ECO_SLICE_RESULTS)

# routed databases before the change, which the ECO and its frozen check start from
ECO_SLICE_FILES := final.odb final.gds final.v final.spef final.sdc synth.v twr_slice.lef twr_slice_slow.lib \
  twr_slice_typical.lib twr_slice_fast.lib
ECO_TOP_FILES := final.odb final.v final.sdc synth.v

.PHONY: eco-start
eco-start:
	mkdir -p $(ECO_START)/twr_slice $(ECO_START)/twr_top
	for file in $(ECO_SLICE_FILES); do cp -p $(ECO_SLICE_FROM)/$$file $(ECO_START)/twr_slice/; done
	for file in $(ECO_TOP_FILES); do cp -p $(ECO_TOP_FROM)/$$file $(ECO_START)/twr_top/; done

# combined IR of a pair of databases, with the workload activity of the starting netlists
ECO_COMBINED_IR = $(MAKE) --no-print-directory combined-ir COMBINED_IR_THREADS=$(ECO_THREADS) \
  COMBINED_IR_WORK=build/eco/activity COMBINED_IR_SOURCE=$(ECO_SOURCE) COMBINED_IR_TOP_ACTIVITY=$(ECO_TOP_ACTIVITY) \
  COMBINED_IR_SLICE_NETLIST=$(ECO_START)/twr_slice/final.v COMBINED_IR_TOP_NETLIST=$(ECO_START)/twr_top/final.v

# The map before the change measures and does not judge: its hot spots are the ECO's input
# whatever the verdict.
$(ECO_MAPS)/before/hot_spots.csv: $(ECO_START)/twr_slice/final.odb $(ECO_START)/twr_top/final.odb
	-$(ECO_COMBINED_IR) COMBINED_IR_OUT=$(ECO_MAPS)/before COMBINED_IR_PICTURES=$(ECO_MAPS)/before/pictures \
	  COMBINED_IR_SLICE_ODB=$(ECO_START)/twr_slice/final.odb COMBINED_IR_TOP_ODB=$(ECO_START)/twr_top/final.odb \
	  COMBINED_IR_SLICE_SPEF=$(ECO_START)/twr_slice/final.spef COMBINED_IR_SLICE_VIEWS=$(ECO_START)/twr_slice
	test -f $@

.PHONY: eco-maps-before eco-maps-after
eco-maps-before: $(ECO_MAPS)/before/hot_spots.csv

eco-maps-after:
	$(ECO_COMBINED_IR) COMBINED_IR_OUT=$(ECO_MAPS)/after COMBINED_IR_PICTURES=$(ECO_MAPS)/after/pictures \
	  COMBINED_IR_SLICE_ODB=build/eco/twr_slice/final.odb COMBINED_IR_TOP_ODB=build/eco/twr_top/final.odb \
	  COMBINED_IR_SLICE_SPEF=build/eco/twr_slice/final.spef COMBINED_IR_SLICE_VIEWS=$(ECO_SLICE_RESULTS) \
	  COMBINED_IR_SPOTS=$(ECO_MAPS)/before/hot_spots.csv \
	  COMBINED_IR_TARGETS="slice=$(ECO_SLICE_TARGET) top=$(ECO_TOP_TARGET)"

# Spots whose peak lies under their level's target get no strap, and a level with none keeps its
# database unchanged (the slice's, at 0.204% VDD and 0.236% VSS against 0.25% before the change with
# the top's run 8). Over the top, the straps also cover every slice (ECO_TOP_BLOCKS): sign-off's ir hangs each
# slice pin's current on one node at the pin's centre, so its worst node lies in the middle of
# every slice, where the combined map, which spreads the slice's current over the M7 vias, finds no
# hot spot. Twins at three shifts fill the M7 pitch (10.8 um) with a pair every 2.7 um over the
# slices; in trials on run 7's signed database sign-off's VSS drop went from 3.745% to 3.159% with
# one shift and to 2.883% with three (runs/top_closure.rst).
ECO_TOP_BLOCKS ?= twr_slice
ECO_TOP_SHIFT ?= 2.688 5.376 8.064
# The new straps copy the geometry of the grid's own, moved across by each shift, so that they keep
# its tracks and via arrays: M5 at the slice, M7 at the top. Spacing is the strap layer's
# wide-metal rule and the thinner layers' end-of-line keep-out, rounded up.
ECO_SLICE_SETTINGS = ECO_LEVEL=slice ECO_TARGET=$(ECO_SLICE_TARGET) ECO_BLOCKS= ECO_LAYER=M5 \
  ECO_SHIFT="0.432 0.864 1.296" ECO_MARGIN=3.0 ECO_UP_VIAS=V5 \
  ECO_DOWN_LAYER=M2 ECO_DOWN_VIAS=V2 ECO_SIGNAL_EXTRA=0.05 ECO_THREADS=$(ECO_THREADS) \
  ECO_MIN_LENGTH=1.0 ECO_KEEP_OUT=fakeram_256x64 ECO_MACRO_HALO=0.5 \
  ECO_SPACING="M2 0.04 V2 0.03 M3 0.04 V3 0.05 M4 0.08 V4 0.05 M5 0.072 V5 0.05 M6 0.08"
ECO_TOP_SETTINGS = ECO_LEVEL=top ECO_TARGET=$(ECO_TOP_TARGET) ECO_BLOCKS="$(ECO_TOP_BLOCKS)" ECO_LAYER=M7 \
  ECO_SHIFT="$(ECO_TOP_SHIFT)" ECO_MARGIN=7.0 ECO_UP_VIAS=V7 \
  ECO_DOWN_LAYER=M6 ECO_DOWN_VIAS=V6 ECO_SIGNAL_EXTRA=0.05 ECO_THREADS=$(ECO_THREADS) \
  ECO_MIN_LENGTH=7.0 ECO_KEEP_OUT= ECO_MACRO_HALO=0 \
  ECO_SPACING="M6 0.08 V6 0.05 M7 0.08 V7 0.08 M8 0.15"

# grid ECO as a variant of each level's flow: the changed database becomes 6_1_fill.odb, and the
# flow's final report and GDS merge make 6_final from it
.PHONY: slice-grid-eco top-grid-eco slice-eco-views
slice-grid-eco: $(ECO_MAPS)/before/hot_spots.csv
	mkdir -p $(ECO_SLICE_RESULTS) $(ECO_SLICE_WORK)/logs
	cp $(ECO_START)/twr_slice/final.odb $(ECO_SLICE_WORK)/start.odb
	cp $(ECO_START)/twr_slice/synth.v $(ECO_SLICE_WORK)/synth.v
	cp $(ECO_START)/twr_slice/final.sdc $(ECO_SLICE_RESULTS)/6_1_fill.sdc
	set -o pipefail; $(ECO_SLICE_SETTINGS) ECO_START=$(ECO_SLICE_WORK)/start.odb \
	  ECO_SPOTS=$(ECO_MAPS)/before/hot_spots.csv ECO_OUT=$(ECO_SLICE_RESULTS)/6_1_fill.odb \
	  ECO_REPORTS=$(ECO_SLICE_WORK)/reports openroad -no_init -threads $(ECO_THREADS) -exit \
	  flow/scripts/grid_eco.tcl 2>&1 | tee $(ECO_SLICE_WORK)/logs/grid_eco.log
	if grep -q '^grid eco: nothing over the target' $(ECO_SLICE_WORK)/logs/grid_eco.log; then \
	  for kind in odb gds v spef sdc; do cp $(ECO_START)/twr_slice/final.$$kind $(ECO_SLICE_RESULTS)/6_final.$$kind || exit 1; done; \
	  for view in $(ECO_SLICE_VIEWS); do cp $(ECO_START)/twr_slice/$$view $(ECO_SLICE_RESULTS)/ || exit 1; done; \
	else \
	  cp $(ECO_SLICE_RESULTS)/6_1_fill.sdc $(ECO_SLICE_RESULTS)/6_final.sdc && \
	  $(ECO_ORFS_SLICE) $(SLICE_CORNERS) do-6_report && $(ECO_ORFS_SLICE) do-gds || exit 1; \
	fi
	for kind in odb gds v spef sdc; do cp $(ECO_SLICE_RESULTS)/6_final.$$kind $(ECO_SLICE_WORK)/final.$$kind; done

# A slice that the ECO left unchanged keeps its signed files and views, byte for byte: the top's
# sign-off finds the slice's own run by its GDS, and counts each copy with that run's power (with
# a slice GDS written again it found none, and the slices drew nothing: runs/top_closure.rst).
ECO_SLICE_VIEWS := twr_slice.lef twr_slice_slow.lib twr_slice_typical.lib twr_slice_fast.lib

# slice views of a changed database, one session a corner, for the top and the hand-off
slice-eco-views:
	if grep -q '^grid eco: nothing over the target' $(ECO_SLICE_WORK)/logs/grid_eco.log; then \
	  echo "slice-eco-views: the slice is unchanged, its signed views stand"; \
	else \
	  $(ECO_ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_slow ABSTRACT_STAGE=6_final ABSTRACT_CORNER=slow CORNER=WC && \
	  $(ECO_ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_typical ABSTRACT_STAGE=6_final ABSTRACT_CORNER=typical CORNER=TC && \
	  $(ECO_ORFS_SLICE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/slice_abstract.tcl \
	    RUN_LOG_NAME_STEM=abstract_fast ABSTRACT_STAGE=6_final ABSTRACT_CORNER=fast CORNER=BC || exit 1; \
	fi

# The top's final report extracts the detail-routed database. ECO_TOP_REPORT = SKIP_DETAILED_ROUTE=1
# estimates parasitics from global routes instead, for a top that carries global routes only (whose
# ECO sees no signal wire on M7 and must run again once it is detail-routed).
ECO_TOP_REPORT ?=
top-grid-eco: $(ECO_MAPS)/before/hot_spots.csv
	test -f $(ECO_SLICE_RESULTS)/twr_slice_slow.lib || { echo "run slice-grid-eco slice-eco-views first"; exit 1; }
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs
	cp $(ECO_START)/twr_top/final.odb $(ECO_TOP_WORK)/start.odb
	cp $(ECO_START)/twr_top/synth.v $(ECO_TOP_WORK)/synth.v
	cp $(ECO_START)/twr_top/final.sdc $(ECO_TOP_RESULTS)/6_1_fill.sdc
	set -o pipefail; $(ECO_TOP_SETTINGS) ECO_START=$(ECO_TOP_WORK)/start.odb \
	  ECO_SPOTS=$(ECO_MAPS)/before/hot_spots.csv ECO_OUT=$(ECO_TOP_RESULTS)/6_1_fill.odb \
	  ECO_REPORTS=$(ECO_TOP_WORK)/reports openroad -no_init -threads $(ECO_THREADS) -exit \
	  flow/scripts/grid_eco.tcl 2>&1 | tee $(ECO_TOP_WORK)/logs/grid_eco.log
	cp $(ECO_TOP_RESULTS)/6_1_fill.sdc $(ECO_TOP_RESULTS)/6_final.sdc
	$(ECO_ORFS_TOP) $(SLICE_CORNERS) $(ECO_TOP_REPORT) SLICE_GDS=$(ECO_SLICE_RESULTS)/6_final.gds do-6_report
	$(ECO_ORFS_TOP) SLICE_GDS=$(ECO_SLICE_RESULTS)/6_final.gds do-gds
	for kind in odb gds v sdc; do cp $(ECO_TOP_RESULTS)/6_final.$$kind $(ECO_TOP_WORK)/final.$$kind; done

# hand-off views
# The top's views come from the flow's abstract step, one session a corner with the slice view of
# that corner, on a copy of the final SDC without its driving cells, as the slice's script does.
ECO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_TOP_CORNERS := slow:WC:SS:slow typical:TC:TT:typical fast:BC:FF:fast
ECO_MODES := func shift bist

.PHONY: handoff-views
handoff-views: slice-grid-eco slice-eco-views top-grid-eco
	grep -v '^set_driving_cell' $(ECO_TOP_RESULTS)/6_final.sdc > $(ECO_TOP_RESULTS)/6_views.sdc
	cp $(ECO_TOP_RESULTS)/6_final.odb $(ECO_TOP_RESULTS)/6_views.odb
	if [ -f $(ECO_TOP_RESULTS)/6_final.spef ]; then cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_RESULTS)/6_views.spef; fi
	for corner in $(ECO_TOP_CORNERS); do \
	  IFS=: read name flow kit slice <<< "$$corner"; \
	  $(ECO_ORFS_TOP) ABSTRACT_SOURCE=6_views CORNER=$$flow \
	    ADDITIONAL_LIBS="$(ECO_LIB)/fakeram_256x64.lib $(ECO_LIB)/asap7sc7p5t_INVBUF_RVT_$${kit}_nldm_220122.lib.gz \
	    $(ECO_SLICE_RESULTS)/twr_slice_$$slice.lib" do-generate_abstract || exit 1; \
	  mv $(ECO_TOP_RESULTS)/twr_top_typ.lib $(ECO_TOP_RESULTS)/twr_top_$$name.lib || exit 1; \
	done
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/twr_slice $(ECO_HANDOFF)/twr_top
	cp $(ECO_SLICE_RESULTS)/6_final.gds $(ECO_HANDOFF)/twr_slice/twr_slice.gds
	cp $(ECO_SLICE_RESULTS)/twr_slice.lef $(ECO_HANDOFF)/twr_slice/
	for corner in slow typical fast; do cp $(ECO_SLICE_RESULTS)/twr_slice_$$corner.lib $(ECO_HANDOFF)/twr_slice/; done
	cp $(ECO_SLICE_RESULTS)/6_final.v $(ECO_HANDOFF)/twr_slice/twr_slice.v
	cp $(ECO_SLICE_RESULTS)/6_final.spef $(ECO_HANDOFF)/twr_slice/twr_slice.spef
	cp $(ECO_TOP_RESULTS)/6_final.gds $(ECO_HANDOFF)/twr_top/twr_top.gds
	cp $(ECO_TOP_RESULTS)/twr_top.lef $(ECO_HANDOFF)/twr_top/
	for corner in slow typical fast; do cp $(ECO_TOP_RESULTS)/twr_top_$$corner.lib $(ECO_HANDOFF)/twr_top/; done
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_HANDOFF)/twr_top/twr_top.v
	for level in twr_slice twr_top; do \
	  cp constraints/$${level}_common.tcl $(ECO_HANDOFF)/$$level/; \
	  for mode in $(ECO_MODES); do cp constraints/$${level}_$$mode.sdc $(ECO_HANDOFF)/$$level/; done; \
	done
	@grep -q '^grid eco: 0 of [0-9]* signal nets have no routed wire' $(ECO_TOP_WORK)/logs/grid_eco.log || \
	  { grep '^grid eco: .* signal nets have no routed wire' $(ECO_TOP_WORK)/logs/grid_eco.log; \
	    echo "handoff: no SPEF for the top, which is not detail-routed"; exit 1; }
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_HANDOFF)/twr_top/twr_top.spef
