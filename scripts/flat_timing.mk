FLOW_HOME ?= /opt/orfs/flow
FLAT_WORK := build/flat
FLAT_TOP_NETLIST ?= build/twr_top/final.v
FLAT_SLICE_NETLIST ?= build/twr_slice/final.v
FLAT_TOP_SPEF ?= build/twr_top/final.spef
FLAT_SLICE_SPEF ?= build/twr_slice/final.spef
FLAT_SDC ?= constraints/twr_top_func.sdc
FLAT_CLOCKS ?= propagated
FLAT_TARGET_LATENCY ?=
FLAT_CORNERS ?= slow fast
FLAT_OUT ?= $(FLAT_WORK)/final
FLAT_THREADS ?= 4

# one sta session for each corner, run in turn; the logs keep every verdict line
FLAT_RUN = FLAT_TOP_NETLIST=$(1) FLAT_SLICE_NETLIST=$(2) FLAT_TOP_SPEF=$(3) FLAT_SLICE_SPEF=$(4) \
  FLAT_SDC=$(FLAT_SDC) FLAT_CLOCKS=$(FLAT_CLOCKS) FLAT_TARGET_LATENCY=$(FLAT_TARGET_LATENCY) \
  FLAT_OUT=$(5) FLAT_CORNER=$(6) sta -no_init -no_splash -threads $(FLAT_THREADS) -exit scripts/flat_timing.tcl

.PHONY: flat-timing flat-timing-placed flat-timing-selftest
flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(call FLAT_RUN,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_OUT),$$corner) \
	    > $(FLAT_OUT)/$$corner.log 2>&1 || status=1; \
	  grep '^FLAT' $(FLAT_OUT)/$$corner.log; \
	done; \
	exit $$status

# Before the final files exist: netlists and placement estimates of the parasitics from the placed
# databases. No clock tree exists there, so the clocks stay ideal and the windows show the mechanics only.
FLAT_PLACED := $(FLAT_WORK)/placed
FLAT_SLICE_PLACED_DB ?= build/twr_slice/results/asap7/twr_slice/base/3_place.odb
FLAT_TOP_PLACED_DB ?= build/twr_top/results/asap7/twr_top/base/3_place.odb
FLAT_PLACED_TCL = foreach lib [glob $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,SL}VT_SS_nldm_2*] { \
  read_liberty $$lib }; \
  read_db $$::env(FLAT_DB); \
  source $(FLOW_HOME)/platforms/asap7/setRC.tcl; \
  set physical {}; \
  foreach lib [[ord::get_db] getLibs] { foreach master [$$lib getMasters] { \
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$$master getName]]} { lappend physical [$$master getName] } } }; \
  write_verilog -remove_cells $$physical $$::env(FLAT_NAME).v; \
  estimate_parasitics -placement -spef_file $$::env(FLAT_NAME).spef

flat-timing-placed:
	mkdir -p $(FLAT_PLACED)
	echo '$(FLAT_PLACED_TCL)' > $(FLAT_PLACED)/write_placed.tcl
	FLAT_DB=$(FLAT_SLICE_PLACED_DB) FLAT_NAME=$(FLAT_PLACED)/slice openroad -exit -no_init -no_splash \
	  -threads $(FLAT_THREADS) $(FLAT_PLACED)/write_placed.tcl > $(FLAT_PLACED)/write_slice.log 2>&1
	FLAT_DB=$(FLAT_TOP_PLACED_DB) FLAT_NAME=$(FLAT_PLACED)/top openroad -exit -no_init -no_splash \
	  -threads $(FLAT_THREADS) $(FLAT_PLACED)/write_placed.tcl > $(FLAT_PLACED)/write_top.log 2>&1
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flat-timing FLAT_CLOCKS=ideal FLAT_OUT=$(FLAT_PLACED) \
	  FLAT_TOP_NETLIST=$(FLAT_PLACED)/top.v FLAT_SLICE_NETLIST=$(FLAT_PLACED)/slice.v \
	  FLAT_TOP_SPEF=$(FLAT_PLACED)/top.spef FLAT_SLICE_SPEF=$(FLAT_PLACED)/slice.spef

# Bad inputs that must fail, each in a slow session:
# - a top SPEF in which one return bus wire (slice 0 bit 276 into slice 1) has 2000 times its capacitance and
#   resistance, which must fail that hop;
# - a slice SPEF that does not exist, which must fail the inputs;
# - with propagated clocks only, a top SPEF whose wire segments at the clk pin of u_slice5 have 2000 times
#   their resistance, which must fail the window of the slice clk pins. Ideal clocks ignore wires.
# The wire and the pin are found by name, also behind a name map.
FLAT_BAD_NET ?= l2r0_hop[1300]
FLAT_BAD_HOP ?= hop u_slice0>u_slice1
FLAT_BAD_INSTANCE ?= u_slice5
FLAT_SCALE_AWK = function plain(s) { gsub(/\\/, "", s); return s }; \
  function touches(s) { return inst != "" && (plain(s) == inst ":" pin || s == instid ":" pin) }; \
  /^\*NAME_MAP/ { map = 1 }; \
  map && /^\*[0-9]+ / { if (plain($$2) == net) netid = $$1; if (plain($$2) == inst) instid = $$1 }; \
  /^\*D_NET/ { map = 0; part = ""; hit = net != "" && (plain($$2) == net || $$2 == netid); \
    if (hit) { $$3 *= factor; found = 1 } }; \
  /^\*(CAP|RES)/ { part = $$1 }; \
  /^\*(CONN|END)/ { part = "" }; \
  hit && part != "" && /^[0-9]/ { $$NF *= factor }; \
  !hit && part == "*RES" && /^[0-9]/ && (touches($$2) || touches($$3)) { $$NF *= factor; found = 1 }; \
  { print }; \
  END { if (!found) exit 1 }

flat-timing-selftest:
	mkdir -p $(FLAT_WORK)/selftest
	awk -v net='$(FLAT_BAD_NET)' -v factor=2000 '$(FLAT_SCALE_AWK)' $(FLAT_TOP_SPEF) \
	  > $(FLAT_WORK)/selftest/top_hop.spef
	! $(call FLAT_RUN,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_WORK)/selftest/top_hop.spef,$(FLAT_SLICE_SPEF),$(FLAT_WORK)/selftest,slow) \
	  > $(FLAT_WORK)/selftest/scaled_hop.log 2>&1
	grep '^FLAT slow hop' $(FLAT_WORK)/selftest/scaled_hop.log
	grep -q '^FLAT slow $(FLAT_BAD_HOP) *FAIL' $(FLAT_WORK)/selftest/scaled_hop.log
	! $(call FLAT_RUN,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_WORK)/selftest/missing.spef,$(FLAT_WORK)/selftest,slow) \
	  > $(FLAT_WORK)/selftest/missing.log 2>&1
	grep '^FLAT slow inputs' $(FLAT_WORK)/selftest/missing.log
	grep -q '^FLAT slow inputs *FAIL' $(FLAT_WORK)/selftest/missing.log
	sed '0,/SDFHx1_ASAP7_75t_L /s//SDFHx1_ASAP7_75t_Q /' $(FLAT_SLICE_NETLIST) > $(FLAT_WORK)/selftest/no_view.v
	! $(call FLAT_RUN,$(FLAT_TOP_NETLIST),$(FLAT_WORK)/selftest/no_view.v,$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_WORK)/selftest,slow) \
	  > $(FLAT_WORK)/selftest/no_view.log 2>&1
	grep '^FLAT slow views' $(FLAT_WORK)/selftest/no_view.log
	grep -q '^FLAT slow views *FAIL' $(FLAT_WORK)/selftest/no_view.log
ifeq ($(FLAT_CLOCKS),propagated)
	awk -v inst='$(FLAT_BAD_INSTANCE)' -v pin=clk -v factor=2000 '$(FLAT_SCALE_AWK)' $(FLAT_TOP_SPEF) \
	  > $(FLAT_WORK)/selftest/top_clock.spef
	! $(call FLAT_RUN,$(FLAT_TOP_NETLIST),$(FLAT_SLICE_NETLIST),$(FLAT_WORK)/selftest/top_clock.spef,$(FLAT_SLICE_SPEF),$(FLAT_WORK)/selftest,slow) \
	  > $(FLAT_WORK)/selftest/clock_pin.log 2>&1
	grep '^FLAT slow .*window' $(FLAT_WORK)/selftest/clock_pin.log
	grep -q '^FLAT slow pin_window *FAIL' $(FLAT_WORK)/selftest/clock_pin.log
endif
