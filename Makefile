# Kizomba-DPC: RTL to GDS for the partition dpc_mast and the top dpc_top

SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4

include flow/dpc_mast.mk
-include flow/dpc_top.mk

.PHONY: help model-test bench bench-dpc_mast bench-dpc_top early early-dpc_mast early-dpc_top \
  fourstate ci signoff

help:
	@echo "make ci          checks that CI runs (model, benches, placement of dpc_mast, early sign-off)"
	@echo "make bench       signoff lock, design, bench, coverage and mutants at both levels"
	@echo "make dpc_mast-place / dpc_top-place   the flow through detailed placement"
	@echo "make dpc_mast-abstract / dpc_top-abstract   LEF and Liberty views from the final database"
	@echo "make signoff     every level to GDS and its abstract, then the sign-off command and the own scripts"

# reference model
model-test:
	python3 -m pytest -q tests

# benches through the sign-off command
bench: bench-dpc_mast bench-dpc_top
bench-dpc_mast bench-dpc_top: bench-%:
	signoff run signoff/$*.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out build/signoff/$*.bench

# four-state reset simulations
fourstate:
	bash scripts/fourstate_mast.sh
	bash scripts/fourstate_top.sh

# constraints and taps before routing
early: early-dpc_mast early-dpc_top
early-dpc_mast: $(MAST_B)/7_scan_stitch.odb
	signoff run signoff/dpc_mast.toml -j $(THREADS) --early $(MAST_DIR)/7_scan_stitch.odb --out build/signoff/dpc_mast.early

ci:
	bash scripts/ci_steps.sh

# every level to GDS and its abstract, then the sign-off command and the own scripts; a failed check stops nothing,
# so that every result is there to read, and the target fails at the end if any did
signoff:
	$(MAKE) dpc_mast-final dpc_mast-abstract MAST_THREADS=$(THREADS)
	$(MAKE) dpc_top-final dpc_top-abstract TOP_THREADS=$(THREADS)
	status=0; \
	signoff run signoff/dpc_mast.toml -j $(THREADS) --record || status=1; \
	signoff run signoff/dpc_top.toml -j $(THREADS) --record || status=1; \
	DESIGN=dpc_mast openroad -python -no_init -exit scripts/check_floorplan.py build/dpc_mast/final.odb || status=1; \
	DESIGN=dpc_top PARTITION_ABSTRACT=build/dpc_mast/abstract openroad -python -no_init -exit \
	  scripts/check_top_floorplan.py build/dpc_top/final.odb || status=1; \
	bash scripts/scan_shift.sh dpc_mast || status=1; \
	bash scripts/scan_shift.sh dpc_top || status=1; \
	bash scripts/flat_timing.sh build/signoff/dpc_top build/signoff/dpc_mast || status=1; \
	exit $$status
