SHELL := /bin/bash
JOBS ?= 8

.PHONY: all ci lock bench mutants early clean handoff signoff signoff-run

# hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC
all: handoff

lock:
	signoff lock

# function checks of both levels on the RTL
bench: lock
	signoff run signoff/twr_slice.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/twr_slice.bench
	signoff run signoff/twr_top.toml --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/twr_top.bench

mutants:
	signoff run signoff/twr_top.toml --only mutants -j $(JOBS) --out build/signoff/twr_top.mutants

# constraints and taps before routing: the slice on its placed database, the top on its netlist
early: slice-place top-synth
	signoff run signoff/twr_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j $(JOBS)
	signoff run signoff/twr_top.toml --early build/twr_top/synth.v -j $(JOBS)

-include model/model.mk
-include flow/flow.mk
-include flow/ir.mk
-include flow/eco.mk
-include scripts/scripts.mk
-include scripts/combined_ir.mk
-include scripts/gatesim.mk
-include scripts/flat_timing.mk

# the function checks and the placed slice run side by side, about 8 and 6 cores
.PHONY: ci-function ci-physical
ci:
	$(MAKE) -j 2 --output-sync=target ci-function ci-physical

# The flow's own makefile races on its stage files when it inherits the job server, so each side
# runs serially inside.
ci-function:
	$(MAKE) -j 1 bench
	$(MAKE) -j 1 mutants
	$(MAKE) -j 1 xcheck
	$(MAKE) -j 1 xcheck-selftest

ci-physical:
	$(MAKE) -j 1 ci-flow
	$(MAKE) -j 1 early

# both levels from their sources to GDS and the hand-off views, the slice first
handoff:
	$(MAKE) slice-synth
	$(MAKE) slice-floorplan
	$(MAKE) slice-place
	$(MAKE) slice-cts
	$(MAKE) slice-route
	$(MAKE) slice-final
	$(MAKE) slice-handoff
	$(MAKE) top-synth
	$(MAKE) top-floorplan
	$(MAKE) top-place
	$(MAKE) top-cts
	$(MAKE) top-route
	$(MAKE) top-final
	$(MAKE) top-handoff

# every check of both levels on the hand-off set: the whole sign-off run and the project's own
# scripts; every target runs and the first failure is reported at the end
SIGNOFF_CHECKS := signoff-slice signoff-top floorplan-check placed-check slvt-share-final xcheck xcheck-selftest \
  scan-sim scan-sim-selftest bist-netlist bist-netlist-selftest flat-timing flat-timing-selftest \
  combined-ir combined-ir-selftest outline fence-fill

signoff: handoff
	$(MAKE) -k signoff-run

signoff-run: $(SIGNOFF_CHECKS)

.PHONY: signoff-slice signoff-top
signoff-slice:
	signoff run signoff/twr_slice.toml -j $(JOBS) --out build/signoff/twr_slice

signoff-top:
	signoff run signoff/twr_top.toml -j $(JOBS) --out build/signoff/twr_top

clean:
	rm -rf build/signoff build/twr_slice build/twr_top
