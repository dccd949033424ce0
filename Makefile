SHELL := /bin/bash
JOBS ?= 8

.PHONY: all ci lock bench mutants early clean

all: ci

lock:
	signoff lock

# function checks of both levels on the RTL
bench: lock
	signoff run signoff/twr_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/twr_slice.bench
	signoff run signoff/twr_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/twr_top.bench

mutants:
	signoff run signoff/twr_top.toml --only mutants -j $(JOBS) --out build/signoff/twr_top.mutants

# constraints and taps before routing: the slice on its placed database, the top on its netlist
early: slice-place top-synth
	signoff run signoff/twr_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(JOBS)
	signoff run signoff/twr_top.toml --early build/twr_top/synth.v -j $(JOBS)

-include model/model.mk
-include flow/flow.mk
-include flow/ir.mk
-include scripts/scripts.mk

ci: bench mutants xcheck xcheck-selftest ci-flow early

clean:
	rm -rf build/signoff build/twr_slice build/twr_top
