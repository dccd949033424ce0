# Combined static drop of both levels at 1.25 times virus power: the top fed at the bumps with
# each slice drawing its current at its pins, plus the slice's own drop, for every slice copy.
FLOW_HOME ?= /opt/orfs/flow
COMBINED_IR_SLICE_ODB ?= build/twr_slice/final.odb
COMBINED_IR_TOP_ODB ?= build/twr_top/final.odb
COMBINED_IR_SLICE_SDC ?= constraints/twr_slice_func.sdc
COMBINED_IR_TOP_SDC ?= constraints/twr_top_func.sdc
COMBINED_IR_SLICE_VIEWS ?= build/twr_slice
COMBINED_IR_SOURCES ?= signoff/twr_top.toml
COMBINED_IR_SCALE ?= 1.25
COMBINED_IR_PAD ?= 20
COMBINED_IR_THREADS ?= 4
# a grid script that replaces the top's grid before the analysis, for trials
COMBINED_IR_TOP_PDN ?=
COMBINED_IR_OUT ?= build/combined_ir/run
COMBINED_IR_PICTURES ?= build/combined_ir/pictures
# hot spot boxes of an earlier run to measure again, and the most that a level's spots may peak at
COMBINED_IR_SPOTS ?=
COMBINED_IR_TARGETS ?=
# workload: the bench's sustained run on the final netlists; inputs: every input toggles each cycle
COMBINED_IR_ACTIVITY ?= workload
COMBINED_IR_SLICE_ACTIVITY ?= $(COMBINED_IR_ACTIVITY)
COMBINED_IR_TOP_ACTIVITY ?= $(COMBINED_IR_ACTIVITY)
COMBINED_IR_WORK ?= build/combined_ir/activity
COMBINED_IR_SLICE_NETLIST ?= build/twr_slice/final.v
COMBINED_IR_TOP_NETLIST ?= build/twr_top/final.v
COMBINED_IR_SLICE_SPEF ?= build/twr_slice/final.spef
COMBINED_IR_TOP_SPEF ?=

COMBINED_IR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(COMBINED_IR_THREADS) \
  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(COMBINED_IR_OUT)/orfs ASAP7_USE_VT="$(COMBINED_IR_VT)" run \
  RUN_SCRIPT=$(CURDIR)/scripts/combined_ir.tcl
COMBINED_IR_ENV = IR_OUT=$(CURDIR)/$(COMBINED_IR_OUT) IR_SUPPLY=0.63 IR_SCALE=$(COMBINED_IR_SCALE) \
  IR_SRAM_POWER=0.004 IR_PAD=$(COMBINED_IR_PAD) IR_PYTHON=python3 \
  IR_HELPER=$(CURDIR)/scripts/combined_ir.py
COMBINED_IR_SLICE = $(COMBINED_IR_ENV) IR_LEVEL=slice IR_ODB=$(abspath $(COMBINED_IR_SLICE_ODB)) \
  IR_SDC=$(abspath $(COMBINED_IR_SLICE_SDC)) DESIGN_CONFIG=$(CURDIR)/flow/twr_slice/config.mk \
  IR_SPEF=$(if $(COMBINED_IR_SLICE_SPEF),$(abspath $(COMBINED_IR_SLICE_SPEF))) \
  IR_ACTIVITY=$(if $(filter workload,$(COMBINED_IR_SLICE_ACTIVITY)),$(CURDIR)/$(COMBINED_IR_WORK)/slice.csv)
COMBINED_IR_TOP = $(COMBINED_IR_ENV) IR_LEVEL=top IR_ODB=$(abspath $(COMBINED_IR_TOP_ODB)) \
  IR_SDC=$(abspath $(COMBINED_IR_TOP_SDC)) IR_BUMPS=$(CURDIR)/$(COMBINED_IR_OUT)/bumps.csv \
  IR_SLICE_POWER=$(CURDIR)/$(COMBINED_IR_OUT)/slice_power.txt \
  IR_SLICE_CELLS=$(CURDIR)/$(COMBINED_IR_OUT)/slice_instances.csv \
  SLICE_VIEWS=$(abspath $(COMBINED_IR_SLICE_VIEWS)) IR_PDN=$(abspath $(COMBINED_IR_TOP_PDN)) \
  DESIGN_CONFIG=$(CURDIR)/flow/twr_top/config.mk \
  IR_SPEF=$(if $(COMBINED_IR_TOP_SPEF),$(abspath $(COMBINED_IR_TOP_SPEF))) \
  IR_ACTIVITY=$(if $(filter workload,$(COMBINED_IR_TOP_ACTIVITY)),$(CURDIR)/$(COMBINED_IR_WORK)/top.csv)
COMBINED_IR_INPUTS = $(COMBINED_IR_SLICE_ODB) $(COMBINED_IR_TOP_ODB) $(COMBINED_IR_SLICE_SDC) \
  $(COMBINED_IR_TOP_SDC) $(COMBINED_IR_SLICE_VIEWS)/twr_slice_slow.lib $(COMBINED_IR_SOURCES)

# workload activity
# The bench's sustained run goes through Verilator once with the final slice netlist in every
# copy, and once with the final top netlist around the slices' RTL. The cells are Yosys's models
# from the Liberty files, and the clock gate's latch is written here, since Liberty gives it no
# function. The counts cover the bench's measured window of 2,000 cycles.
# COMBINED_IR_SOURCE holds rtl/, model/ and tb/ of the netlists' own release when the checkout has
# moved on.
COMBINED_IR_SOURCE ?= .
COMBINED_IR_SLICE_RTL := $(addprefix $(COMBINED_IR_SOURCE)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(COMBINED_IR_SOURCE)/designs/twr_slice.json'))['files']))"))
COMBINED_IR_TOP_RTL := $(filter-out $(COMBINED_IR_SLICE_RTL),$(sort $(wildcard $(COMBINED_IR_SOURCE)/rtl/*.sv))) \
  $(COMBINED_IR_SOURCE)/rtl/twr_clock_gate.sv
COMBINED_IR_BENCH := $(addprefix $(COMBINED_IR_SOURCE)/,model/twr_model.sv tb/fakeram_256x64.sv tb/twr_tb.sv)
# RVT too: the threshold-swap ECO puts RVT cells into the routed levels
COMBINED_IR_VT ?= LVT SLVT RVT
COMBINED_IR_LIBS = $(foreach vt,$(COMBINED_IR_VT),$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
COMBINED_IR_VERILATOR = verilator --cc --exe --build --timing -j $(COMBINED_IR_THREADS) --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --top-module twr_tb --prefix Vbench \
  --x-initial unique --x-assign unique -I$(COMBINED_IR_SOURCE)/rtl -I$(COMBINED_IR_SOURCE)/model \
  -I$(COMBINED_IR_SOURCE)/tb -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -o bench
COMBINED_IR_RUN = +test=workload +seed=1 +period_ns=0.909 +activity_cycles=2000

$(COMBINED_IR_WORK)/cells.v:
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(COMBINED_IR_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp"
	printf '%s\n' 'module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);' '  output GCLK;' '  input ENA, SE, CLK;' \
	  '  reg open;' '  always @(*) if (!CLK) open = ENA | SE;' '  assign GCLK = CLK & open;' 'endmodule' >> $@.tmp
	mv $@.tmp $@

$(COMBINED_IR_WORK)/slice/bench: $(COMBINED_IR_WORK)/cells.v $(COMBINED_IR_SLICE_NETLIST) $(COMBINED_IR_TOP_RTL) \
  $(COMBINED_IR_BENCH) scripts/combined_ir.cpp
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	printf '%s\n' '`verilator_config' 'public_flat_rw -module "twr_tb" -var "clk"' \
	  'public_flat_rw -module "twr_tb" -var "measure_cycle"' 'public_flat_rw -module "twr_slice" -var "*"' \
	  > $(dir $@)public.vlt
	$(COMBINED_IR_VERILATOR) --Mdir $(dir $@) $(dir $@)public.vlt $(COMBINED_IR_WORK)/cells.v \
	  $(COMBINED_IR_SLICE_NETLIST) $(COMBINED_IR_TOP_RTL) $(COMBINED_IR_BENCH) $(CURDIR)/scripts/combined_ir.cpp \
	  > $(dir $@)build.log 2>&1

$(COMBINED_IR_WORK)/top/bench: $(COMBINED_IR_WORK)/cells.v $(COMBINED_IR_TOP_NETLIST) $(COMBINED_IR_SLICE_RTL) \
  $(COMBINED_IR_BENCH) scripts/combined_ir.cpp
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	printf '%s\n' '`verilator_config' 'public_flat_rw -module "twr_tb" -var "clk"' \
	  'public_flat_rw -module "twr_tb" -var "measure_cycle"' 'public_flat_rw -module "twr_top" -var "*"' \
	  > $(dir $@)public.vlt
	$(COMBINED_IR_VERILATOR) --Mdir $(dir $@) $(dir $@)public.vlt $(COMBINED_IR_WORK)/cells.v \
	  $(COMBINED_IR_TOP_NETLIST) $(COMBINED_IR_SLICE_RTL) $(COMBINED_IR_BENCH) $(CURDIR)/scripts/combined_ir.cpp \
	  > $(dir $@)build.log 2>&1

# The activity needs only the measured window, so a bench error after it is printed and does
# not stop the analysis.
$(COMBINED_IR_WORK)/slice.csv: $(COMBINED_IR_WORK)/slice/bench
	$< $(COMBINED_IR_RUN) +activity_scope=twr_tb.dut.u_slice0 +activity_out=$@.tmp > $(COMBINED_IR_WORK)/slice.log 2>&1 || true
	grep -E '^(activity|FIGURE|summary|BENCH)' $(COMBINED_IR_WORK)/slice.log
	grep -q '^activity: .* written' $(COMBINED_IR_WORK)/slice.log
	mv $@.tmp $@

$(COMBINED_IR_WORK)/top.csv: $(COMBINED_IR_WORK)/top/bench
	$< $(COMBINED_IR_RUN) +activity_scope=twr_tb.dut +activity_out=$@.tmp > $(COMBINED_IR_WORK)/top.log 2>&1 || true
	grep -E '^(activity|FIGURE|summary|BENCH)' $(COMBINED_IR_WORK)/top.log
	grep -q '^activity: .* written' $(COMBINED_IR_WORK)/top.log
	mv $@.tmp $@

COMBINED_IR_ACTIVITY_FILES = $(if $(filter workload,$(COMBINED_IR_SLICE_ACTIVITY)),$(COMBINED_IR_WORK)/slice.csv) \
  $(if $(filter workload,$(COMBINED_IR_TOP_ACTIVITY)),$(COMBINED_IR_WORK)/top.csv)

.PHONY: combined-ir combined-ir-selftest combined-ir-activity combined-ir-slice-power
# the slice's power step alone, for the self-test
combined-ir-slice-power:
	mkdir -p $(COMBINED_IR_OUT)
	$(COMBINED_IR_SLICE) IR_STEP=power $(COMBINED_IR_ORFS) RUN_LOG_NAME_STEM=slice_power \
	  > $(COMBINED_IR_OUT)/slice_power.log 2>&1

combined-ir-activity: $(COMBINED_IR_ACTIVITY_FILES)

combined-ir: $(COMBINED_IR_ACTIVITY_FILES)
	@for file in $(COMBINED_IR_INPUTS); do test -f $$file || { echo "combined ir: $$file is missing"; exit 1; }; done
	rm -rf $(COMBINED_IR_OUT)
	mkdir -p $(COMBINED_IR_OUT)
	python3 scripts/combined_ir.py bumps --toml $(COMBINED_IR_SOURCES) --out $(COMBINED_IR_OUT)/bumps.csv
	$(COMBINED_IR_SLICE) IR_STEP=power $(COMBINED_IR_ORFS) RUN_LOG_NAME_STEM=slice_power \
	  > $(COMBINED_IR_OUT)/slice_power.log 2>&1
	$(COMBINED_IR_SLICE) IR_STEP=analysis $(COMBINED_IR_ORFS) RUN_LOG_NAME_STEM=slice_analysis \
	  > $(COMBINED_IR_OUT)/slice_analysis.log 2>&1
	$(COMBINED_IR_TOP) IR_STEP=power $(COMBINED_IR_ORFS) RUN_LOG_NAME_STEM=top_power \
	  > $(COMBINED_IR_OUT)/top_power.log 2>&1
	$(COMBINED_IR_TOP) IR_STEP=analysis $(COMBINED_IR_ORFS) RUN_LOG_NAME_STEM=top_analysis \
	  > $(COMBINED_IR_OUT)/top_analysis.log 2>&1
	set -o pipefail; python3 scripts/combined_ir.py judge --run $(COMBINED_IR_OUT) \
	  --scale $(COMBINED_IR_SCALE) --pictures $(COMBINED_IR_PICTURES) \
	  $(if $(COMBINED_IR_SPOTS),--spots $(COMBINED_IR_SPOTS)) $(if $(COMBINED_IR_TARGETS),--targets $(COMBINED_IR_TARGETS)) \
	  | tee $(COMBINED_IR_OUT)/verdict.txt

# Three times virus power must take a rail over 3% and fail, and so must a run folder that lacks
# its voltages.
combined-ir-selftest:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) combined-ir COMBINED_IR_SCALE=3.0 \
	  COMBINED_IR_OUT=build/combined_ir/selftest COMBINED_IR_PICTURES=build/combined_ir/selftest/pictures
	grep -q 'slice cells: .* FAIL$$' build/combined_ir/selftest/verdict.txt
	mkdir -p build/combined_ir/selftest_missing
	cp build/combined_ir/selftest/*.csv build/combined_ir/selftest/*.txt build/combined_ir/selftest_missing/
	rm build/combined_ir/selftest_missing/top_VSS.csv
	set -o pipefail; ! python3 scripts/combined_ir.py judge --run build/combined_ir/selftest_missing --scale 3.0 \
	  --pictures build/combined_ir/selftest_missing/pictures | tee build/combined_ir/selftest_missing/verdict.txt
	grep -q 'top_VSS.csv is missing' build/combined_ir/selftest_missing/verdict.txt
	# without the RVT views the power step must stop on the slice's RVT cells
	rm -rf build/combined_ir/selftest_views
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) combined-ir-slice-power COMBINED_IR_VT="LVT SLVT" \
	  COMBINED_IR_SLICE_ACTIVITY=vectorless COMBINED_IR_OUT=build/combined_ir/selftest_views
	grep 'which has no Liberty view' build/combined_ir/selftest_views/slice_power.log
