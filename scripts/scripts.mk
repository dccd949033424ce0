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
