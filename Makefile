# Wattlebird-GCP build and checks

SHELL   := /bin/bash
PYTHON  ?= python3
THREADS ?= 4
LANES   ?= 4
SIGNOFF := signoff run signoff/gcp.toml

.PHONY: pin-order all ci check eco-check model-test cases cases-check model bench-fast mutants early signoff signoff-rev0 signoff-rev1 clean help

all: ci

help:
	@echo "make ci          what CI runs: model self-test, cases, signoff lock/design/bench/coverage/mutants on both revisions, own RTL checks, flow to placement, flow gate, early signoff, floorplan check"
	@echo "make model       Murphi models of the cache protocol (outside CI)"
	@echo "make place       flow through detailed placement"
	@echo "make signoff     both revisions from a clean checkout to GDS, then the whole sign-off of each"

# reference model
model-test:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) model/gen_cases.py tests/cases

# the committed cases must be what the generator writes
cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	$(PYTHON) model/gen_cases.py build/cases-check
	diff -r tests/cases build/cases-check

# Murphi models of the fill, gather and replay protocol
model:
	bash model/run_models.sh

# sign-off groups that need only the sources
bench-fast:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-bench -j $(THREADS)

# constraints and taps on the placed design
early: place
	$(SIGNOFF) --early build/gcp/place.odb --out build/signoff-early -j $(THREADS)

check: model-test cases-check bench-fast own-checks

# revision 1 on the patched copy of the sources
eco-check: eco-cases-check eco-bench

ci: check eco-check place flow-gate check-floorplan early

# pin order for the integration notes, from the placed database
pin-order: place
	openroad -exit -no_init scripts/pin_order.tcl

# Every stage from a clean checkout to GDS and the hand-off views, then the
# whole sign-off in both modes and the own scripts: the scan shift through
# every chain, the four-state reset run, the latency and stall checks and the
# layout targets that the sign-off does not measure. Once the base is
# finished, its sign-off and own checks (signoff-rev0) run beside revision
# 1's layout, sign-off and own checks (signoff-rev1), which read only the
# base's final database. Every check runs even when an earlier one fails,
# and the target fails if any did. A record run gives both sign-offs
# --record: make signoff SIGNOFF='signoff run signoff/gcp.toml --record'
# ECO_SIGNOFF='signoff run signoff/gcp_eco.toml --record'.
signoff:
	$(MAKE) gds views THREADS=$(THREADS)
	@status=0; \
	$(MAKE) --no-print-directory -j2 -k signoff-rev0 signoff-rev1 THREADS=$(THREADS) || status=1; \
	echo "make signoff: exit $$status"; exit $$status

signoff-rev0:
	@status=0; \
	$(SIGNOFF) --out build/signoff -j $(THREADS) || status=1; \
	for check in own-checks scan-shift layout-checks handoff-sdc-check-rev0; do $(MAKE) -k $$check THREADS=$(THREADS) || status=1; done; \
	echo "make signoff-rev0: exit $$status"; exit $$status

signoff-rev1:
	@status=0; \
	$(MAKE) eco-gds handoff-rev1 THREADS=$(THREADS) || status=1; \
	$(ECO_SIGNOFF) --out build/signoff-eco -j $(THREADS) || status=1; \
	for check in eco-own-checks eco-checks eco-proof handoff-sdc-check-rev1 mask-list; do $(MAKE) -k $$check THREADS=$(THREADS) || status=1; done; \
	echo "make signoff-rev1: exit $$status"; exit $$status

include tests/checks.mk
include scripts/checks.mk
include scripts/power.mk
include flow.mk
include eco/eco.mk
include flow/eco.mk
include flow/handoff.mk
include scripts/masks.mk
include eco/engine/engine.mk

clean:
	rm -rf build/*
