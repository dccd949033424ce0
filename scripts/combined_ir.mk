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

COMBINED_IR_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(COMBINED_IR_THREADS) \
  PROJECT_ROOT=$(CURDIR) WORK_HOME=$(CURDIR)/$(COMBINED_IR_OUT)/orfs run \
  RUN_SCRIPT=$(CURDIR)/scripts/combined_ir.tcl
COMBINED_IR_ENV = IR_OUT=$(CURDIR)/$(COMBINED_IR_OUT) IR_SUPPLY=0.63 IR_SCALE=$(COMBINED_IR_SCALE) \
  IR_SRAM_POWER=0.004 IR_PAD=$(COMBINED_IR_PAD) IR_PYTHON=python3 \
  IR_HELPER=$(CURDIR)/scripts/combined_ir.py
COMBINED_IR_SLICE = $(COMBINED_IR_ENV) IR_LEVEL=slice IR_ODB=$(abspath $(COMBINED_IR_SLICE_ODB)) \
  IR_SDC=$(abspath $(COMBINED_IR_SLICE_SDC)) DESIGN_CONFIG=$(CURDIR)/flow/twr_slice/config.mk
COMBINED_IR_TOP = $(COMBINED_IR_ENV) IR_LEVEL=top IR_ODB=$(abspath $(COMBINED_IR_TOP_ODB)) \
  IR_SDC=$(abspath $(COMBINED_IR_TOP_SDC)) IR_BUMPS=$(CURDIR)/$(COMBINED_IR_OUT)/bumps.csv \
  IR_SLICE_POWER=$(CURDIR)/$(COMBINED_IR_OUT)/slice_power.txt \
  IR_SLICE_CELLS=$(CURDIR)/$(COMBINED_IR_OUT)/slice_instances.csv \
  SLICE_VIEWS=$(abspath $(COMBINED_IR_SLICE_VIEWS)) IR_PDN=$(abspath $(COMBINED_IR_TOP_PDN)) \
  DESIGN_CONFIG=$(CURDIR)/flow/twr_top/config.mk
COMBINED_IR_INPUTS = $(COMBINED_IR_SLICE_ODB) $(COMBINED_IR_TOP_ODB) $(COMBINED_IR_SLICE_SDC) \
  $(COMBINED_IR_TOP_SDC) $(COMBINED_IR_SLICE_VIEWS)/twr_slice_slow.lib $(COMBINED_IR_SOURCES)

.PHONY: combined-ir combined-ir-selftest
combined-ir:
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
	  --scale $(COMBINED_IR_SCALE) --pictures $(COMBINED_IR_PICTURES) | tee $(COMBINED_IR_OUT)/verdict.txt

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
