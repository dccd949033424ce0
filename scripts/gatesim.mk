GATESIM_SLICE_NETLIST ?= build/twr_slice/final.v
GATESIM_TOP_NETLIST ?= build/twr_top/final.v
GATESIM ?= build/gatesim
GATESIM_TIMEOUT ?= 3600
GATESIM_BREAK_CHAIN ?= 1
GATESIM_BREAK_TOP_CHAIN ?= 34
GATESIM_RUN = set -o pipefail; timeout $(GATESIM_TIMEOUT) vvp -n

# The models keep the kit's cell functions and drop the timing checks. Flops use one plain UDP
# instead of the kit's pair, which differs only on an unknown clock and costs twice the events.
# Flop outputs get 50 ps so that a zero-delay clock tree can never race the data behind it.
$(GATESIM)/cells.v: $(KIT_CELLS) scripts/gatesim.mk
	mkdir -p $(dir $@)
	printf '%s\n' 'primitive gatesim_dff (q, clk, d);' '  output q;' '  reg q;' '  input clk, d;' '  table' \
	  '    (x1) 0 : ? : 0;' '    (x1) 1 : ? : 1;' '    (bx) 0 : 0 : -;' '    (bx) 1 : 1 : -;' \
	  '    (x0) b : ? : -;' '    (01) 0 : ? : 0;' '    (01) 1 : ? : 1;' '    (10) ? : ? : -;' \
	  '     b   * : ? : -;' '  endtable' 'endprimitive' > $@.tmp
	awk '/^module / { flop = ($$2 ~ /^(DFF|SDF)/) } \
	  /\/\/ Timing/ { timing = 1 } \
	  timing { if (/endspecify/) timing = 0; next } \
	  flop && /altos_dff_err \(/ { next } \
	  flop && /^[ \t]*buf \(QN?,/ { sub(/buf \(/, "buf #0.05 (") } \
	  { print }' $(KIT_CELLS) | \
	  sed -E -e '/^\s*wire( delayed_[A-Za-z0-9]+,?)+;\s*$$/d' -e 's/delayed_([A-Za-z0-9]+__bar)/\1_f/g' \
	    -e 's/delayed_//g' -e 's/altos_dff \(([^,]+), notifier, ([^,]+), ([^,]+), xcr_0\)/gatesim_dff (\1, \2, \3)/' \
	  >> $@.tmp
	mv $@.tmp $@

# empty modules for tap, fill and decap cells, which have no signal pins
$(GATESIM)/slice/physical.v: $(GATESIM_SLICE_NETLIST)
$(GATESIM)/top/physical.v: $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST)
$(GATESIM)/slice/physical.v $(GATESIM)/top/physical.v:
	mkdir -p $(dir $@)
	grep -hoE '^\s*[A-Za-z0-9_]+\s+\S+\s*\(\s*\);' $^ | awk '{ print $$1 }' | sort -u | \
	  awk '{ print "module " $$1 ";"; print "endmodule" }' > $@

GATESIM_CELLS := $(GATESIM)/cells.v tb/fakeram_256x64.sv

# scan chains traced from the netlists
$(GATESIM)/slice/chains.txt: $(GATESIM_SLICE_NETLIST) scripts/scan_chains.py
	mkdir -p $(dir $@)
	set -o pipefail; python3 scripts/scan_chains.py chains $(GATESIM_SLICE_NETLIST) --out $@ | \
	  tee $(GATESIM)/slice/chains.log

$(GATESIM)/top/chains.txt: $(GATESIM_TOP_NETLIST) $(GATESIM_SLICE_NETLIST) scripts/scan_chains.py
	mkdir -p $(dir $@)
	set -o pipefail; python3 scripts/scan_chains.py chains $(GATESIM_TOP_NETLIST) \
	  --block twr_slice=$(GATESIM_SLICE_NETLIST) --out $@ | tee $(GATESIM)/top/chains.log

$(GATESIM)/slice/scan.vvp: tests/scan_shift_tb.sv $(GATESIM_CELLS) $(GATESIM)/slice/physical.v $(GATESIM_SLICE_NETLIST)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s scan_shift_tb -P scan_shift_tb.TOP=0 tests/scan_shift_tb.sv $(GATESIM_CELLS) \
	  $(GATESIM)/slice/physical.v $(GATESIM_SLICE_NETLIST)

$(GATESIM)/top/scan.vvp: tests/scan_shift_tb.sv $(GATESIM_CELLS) $(GATESIM)/top/physical.v $(GATESIM_SLICE_NETLIST) \
  $(GATESIM_TOP_NETLIST)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s scan_shift_tb -P scan_shift_tb.TOP=1 tests/scan_shift_tb.sv $(GATESIM_CELLS) \
	  $(GATESIM)/top/physical.v $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST)

$(GATESIM)/bist/bist.vvp: tests/bist_netlist_tb.sv $(GATESIM_CELLS) $(GATESIM)/top/physical.v $(GATESIM_SLICE_NETLIST) \
  $(GATESIM_TOP_NETLIST)
	mkdir -p $(dir $@)
	iverilog -g2012 -o $@ -s bist_netlist_tb tests/bist_netlist_tb.sv $(GATESIM_CELLS) $(GATESIM)/top/physical.v \
	  $(GATESIM_SLICE_NETLIST) $(GATESIM_TOP_NETLIST)

.PHONY: scan-sim scan-sim-slice scan-sim-top scan-sim-selftest scan-sim-selftest-top bist-netlist \
  bist-netlist-selftest

scan-sim: scan-sim-slice scan-sim-top

scan-sim-slice: $(GATESIM)/slice/scan.vvp $(GATESIM)/slice/chains.txt
	$(GATESIM_RUN) $< +chains=$(GATESIM)/slice/chains.txt | tee $(GATESIM)/slice/scan.log
	grep -q '^SCAN PASS 4 chains' $(GATESIM)/slice/scan.log

scan-sim-top: $(GATESIM)/top/scan.vvp $(GATESIM)/top/chains.txt
	$(GATESIM_RUN) $< +chains=$(GATESIM)/top/chains.txt | tee $(GATESIM)/top/scan.log
	grep -q '^SCAN PASS 35 chains' $(GATESIM)/top/scan.log

# One chain of a copy of the slice netlist is cut: the tracer must refuse the copy, and the
# simulation with the chain table of the intact netlist must fail on that chain alone.
# A bypassed flop shortens the chain, an open SI leaves an unknown at the output.
.PRECIOUS: $(GATESIM)/selftest/%/twr_slice.v
$(GATESIM)/selftest/%/twr_slice.v: $(GATESIM_SLICE_NETLIST) scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py break $(GATESIM_SLICE_NETLIST) $(GATESIM_BREAK_CHAIN) $@ --mode $*

$(GATESIM)/selftest/%/scan.vvp: $(GATESIM)/selftest/%/twr_slice.v tests/scan_shift_tb.sv $(GATESIM_CELLS) \
  $(GATESIM)/slice/physical.v
	iverilog -g2012 -o $@ -s scan_shift_tb -P scan_shift_tb.TOP=0 tests/scan_shift_tb.sv $(GATESIM_CELLS) \
	  $(GATESIM)/slice/physical.v $<

scan-sim-selftest: $(GATESIM)/selftest/bypass/scan.vvp $(GATESIM)/selftest/open/scan.vvp \
  $(GATESIM)/slice/chains.txt
	for mode in bypass open; do \
	  dir=$(GATESIM)/selftest/$$mode; \
	  ! python3 scripts/scan_chains.py chains $$dir/twr_slice.v --out $$dir/chains.txt > $$dir/chains.log 2>&1 || \
	    exit 1; \
	  cat $$dir/chains.log; \
	  $(GATESIM_RUN) $$dir/scan.vvp +chains=$(GATESIM)/slice/chains.txt > $$dir/scan.log || exit 1; \
	  grep '^chain ' $$dir/scan.log; \
	  grep -q '^SCAN FAIL' $$dir/scan.log || exit 1; \
	  ! grep -q '^SCAN PASS' $$dir/scan.log || exit 1; \
	  grep -q '^chain $(GATESIM_BREAK_CHAIN) length .* errors [1-9]' $$dir/scan.log || exit 1; \
	  test $$(grep -c '^chain [0-9]* length .* errors 0$$' $$dir/scan.log) -eq 3 || exit 1; \
	done
	@echo 'scan self-test: both broken copies failed on chain $(GATESIM_BREAK_CHAIN) alone'

# the same at the top, on one of its own chains, with the intact slices
$(GATESIM)/selftest_top/twr_top.v: $(GATESIM_TOP_NETLIST) scripts/scan_chains.py
	mkdir -p $(dir $@)
	python3 scripts/scan_chains.py break $(GATESIM_TOP_NETLIST) $(GATESIM_BREAK_TOP_CHAIN) $@

$(GATESIM)/selftest_top/scan.vvp: $(GATESIM)/selftest_top/twr_top.v tests/scan_shift_tb.sv $(GATESIM_CELLS) \
  $(GATESIM)/top/physical.v $(GATESIM_SLICE_NETLIST)
	iverilog -g2012 -o $@ -s scan_shift_tb -P scan_shift_tb.TOP=1 tests/scan_shift_tb.sv $(GATESIM_CELLS) \
	  $(GATESIM)/top/physical.v $(GATESIM_SLICE_NETLIST) $<

scan-sim-selftest-top: $(GATESIM)/selftest_top/scan.vvp $(GATESIM)/top/chains.txt
	dir=$(GATESIM)/selftest_top; \
	! python3 scripts/scan_chains.py chains $$dir/twr_top.v --block twr_slice=$(GATESIM_SLICE_NETLIST) \
	  --out $$dir/chains.txt > $$dir/chains.log 2>&1 || exit 1; \
	tail -n 1 $$dir/chains.log; \
	$(GATESIM_RUN) $$dir/scan.vvp +chains=$(GATESIM)/top/chains.txt > $$dir/scan.log || exit 1; \
	grep -q '^SCAN FAIL' $$dir/scan.log || exit 1; \
	grep '^chain $(GATESIM_BREAK_TOP_CHAIN) length' $$dir/scan.log; \
	grep -q '^chain $(GATESIM_BREAK_TOP_CHAIN) length .* errors [1-9]' $$dir/scan.log || exit 1; \
	test $$(grep -c '^chain [0-9]* length .* errors 0$$' $$dir/scan.log) -eq 34
	@echo 'scan self-test: the broken top copy failed on chain $(GATESIM_BREAK_TOP_CHAIN) alone'

# memory BIST of all eight slices through the top
bist-netlist: $(GATESIM)/bist/bist.vvp
	$(GATESIM_RUN) $< | tee $(GATESIM)/bist/bist.log
	grep -q '^BIST PASS' $(GATESIM)/bist/bist.log

# the SRAM model's stuck bit must make every slice report a failure, after a complete run
bist-netlist-selftest: $(GATESIM)/bist/bist.vvp
	$(GATESIM_RUN) $< +sram_stuck | tee $(GATESIM)/bist/selftest.log
	! grep -q '^BIST PASS' $(GATESIM)/bist/selftest.log
	grep -q '^top mbist_done 1 mbist_fail 1 ' $(GATESIM)/bist/selftest.log
	grep -q '^slices done 8 failing 8' $(GATESIM)/bist/selftest.log
