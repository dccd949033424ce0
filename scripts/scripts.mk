FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RTL_FILES := $(sort $(wildcard rtl/*.sv))
KIT_CELLS := build/cells/asap7_cells.v

$(KIT_CELLS): scripts/kit_cells.sh
	scripts/kit_cells.sh $@

# four-state reset check on the RTL (Icarus)
.PHONY: xcheck xcheck-selftest
build/xcheck/rtl.vvp: $(RTL_FILES) tb/fakeram_256x64.sv tests/reset_xcheck_tb.sv $(KIT_CELLS)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s reset_xcheck_tb $(RTL_FILES) tb/fakeram_256x64.sv tests/reset_xcheck_tb.sv $(KIT_CELLS)

xcheck: build/xcheck/rtl.vvp
	vvp -n $< | tee build/xcheck/rtl.log
	grep -q '^XCHECK PASS' build/xcheck/rtl.log

# the same check without any reset must fail
xcheck-selftest: build/xcheck/rtl.vvp
	! vvp -n $< +no_reset | tee build/xcheck/selftest.log | grep -q '^XCHECK PASS'
	grep -q '^XCHECK FAIL' build/xcheck/selftest.log

# layout picture of the placed slice for the README
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_LEF)/fakeram_256x64.lef

.PHONY: slice-picture
slice-picture:
	mkdir -p build/picture
	echo 'read_db $(SLICE_RESULTS)/3_place.odb; write_def build/picture/slice_place.def; exit' > build/picture/write_def.tcl
	openroad -no_init -no_splash -exit build/picture/write_def.tcl > build/picture/write_def.log
	IN=build/picture/slice_place.def OUT=runs/slice_place.png LEFS="$(PICTURE_LEFS)" klayout -zz -r scripts/layout_picture.py

# layout picture of the placed top (slices as their abstracts), for the run record
.PHONY: top-picture
top-picture:
	mkdir -p build/picture
	echo 'read_db $(TOP_RESULTS)/3_place.odb; write_def build/picture/top_place.def; exit' > build/picture/write_top_def.tcl
	openroad -no_init -no_splash -exit build/picture/write_top_def.tcl > build/picture/write_top_def.log
	IN=build/picture/top_place.def OUT=runs/top_place.png LEFS="$(PICTURE_LEFS) $(SLICE_RESULTS)/twr_slice.lef" \
	  WIDTH=900 HEIGHT=480 klayout -zz -r scripts/layout_picture.py

# horizontal load of the top's global route (M2, M4 and M6 guides per 0.57 um cell against their tracks)
PROJECT_ROOT ?= $(CURDIR)
include flow/twr_top/outline.mk
GUIDE_MAP_DIE ?= $(TWR_TOP_DIE)
GUIDE_MAP_OUT ?= runs/top_guides.png
.PHONY: top-guide-map
top-guide-map:
	python3 scripts/guide_map.py $(TOP_RESULTS)/route.guide $(GUIDE_MAP_OUT) \
	  --width $(word 1,$(GUIDE_MAP_DIE)) --height $(word 2,$(GUIDE_MAP_DIE))

# layout pictures of the routed levels from their GDS
.PHONY: final-pictures
final-pictures:
	IN=$(SLICE_WORK)/final.gds OUT=runs/slice_final.png klayout -zz -r scripts/layout_picture.py
	IN=$(TOP_WORK)/final.gds OUT=runs/top_final.png WIDTH=900 HEIGHT=520 SHOW='20 30 40 50 60 70 235' klayout -zz -r scripts/layout_picture.py

# share of SLVT cells in a placed or routed database
.PHONY: slvt-share
SLVT_DB ?= $(SLICE_RESULTS)/3_place.odb
slvt-share:
	CHECK_DB=$(SLVT_DB) openroad -no_init -no_splash -exit scripts/slvt_share.tcl | tee build/slvt_share.log
	grep -q '^SLVT PASS' build/slvt_share.log

# outline of both levels at floorplan, as declared with the RTL freeze
.PHONY: outline
outline:
	OUTLINE_DB=$(SLICE_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit scripts/floorplan_outline.tcl | grep '^OUTLINE' | tee build/outline.txt
	OUTLINE_DB=$(TOP_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit scripts/floorplan_outline.tcl | grep '^OUTLINE' | tee -a build/outline.txt
	! grep -q 'OUTLINE FAIL' build/outline.txt

# SLVT share of both levels' final databases
.PHONY: slvt-share-final
slvt-share-final:
	$(MAKE) --no-print-directory slvt-share SLVT_DB=$(SLICE_WORK)/final.odb
	cp build/slvt_share.log build/slvt_share_slice.log
	$(MAKE) --no-print-directory slvt-share SLVT_DB=$(TOP_WORK)/final.odb
	cp build/slvt_share.log build/slvt_share_top.log

# Fill of the top's placement regions in 4 um columns, on the placed and the final database: a
# column over 90% fails (scripts/fence_fill.tcl). FENCE_DBS on make's command line names others.
FENCE_DBS ?= $(TOP_RESULTS)/3_place.odb $(TOP_WORK)/final.odb
.PHONY: fence-fill
fence-fill:
	mkdir -p build/fence_fill
	status=0; index=0; for db in $(FENCE_DBS); do index=$$((index + 1)); \
	  FENCE_DB=$$db openroad -no_init -no_splash -exit scripts/fence_fill.tcl > build/fence_fill/$$index.log 2>&1 || status=1; \
	  grep '^FENCE_FILL' build/fence_fill/$$index.log | tail -1; \
	  grep -q '^FENCE_FILL PASS' build/fence_fill/$$index.log || status=1; \
	done; exit $$status
