SHELL := /bin/bash
JOBS ?= 8

.PHONY: all ci lock bench mutants early views signoff clean

all: views

lock:
	signoff lock

# function checks of both levels on the RTL
bench: lock
	signoff run signoff/twr_slice.toml --only lock,design,bench -j $(JOBS) --out build/signoff/twr_slice.bench
	signoff run signoff/twr_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/twr_top.bench

mutants:
	signoff run signoff/twr_top.toml --only mutants -j $(JOBS) --out build/signoff/twr_top.mutants

-include model/model.mk
-include flow/flow.mk
-include scripts/scripts.mk

ci: bench mutants ci-flow

clean:
	rm -rf build/signoff build/twr_slice build/twr_top
