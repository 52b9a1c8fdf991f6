# Cordoba-TDI chip
SHELL := /bin/bash
CONFIG := signoff/cordoba_chip.toml
CORES ?= 8
PYTHON ?= python3


.PHONY: all test bench mutants coverage model vectors xcheck-reset gated-share chip-report own-checks early check-floorplan signoff ci clean

all: place

# function
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(CORES) --out build/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(CORES) --out build/signoff/mutants

coverage:
	signoff run $(CONFIG) --only design,coverage -j $(CORES) --out build/signoff/coverage

# reference model and bench vectors
model:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_cases.py --out tests/cases

# physical flow
-include flow/flow.mk

# own checks
xcheck-reset:
	scripts/xcheck_reset.sh

gated-share:
	CHECK_DB=$(PLACED_ODB) openroad -no_splash -threads 4 -exit scripts/gated_share.tcl

chip-report:
	CHECK_DB=$(PLACED_ODB) openroad -no_splash -threads 4 -exit scripts/chip_report.tcl

own-checks: xcheck-reset gated-share chip-report

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(CORES) --out build/signoff/early

signoff:
	signoff run $(CONFIG) -j $(CORES)
	$(MAKE) own-checks

ci: model mutants coverage place check-floorplan global-route xcheck-reset gated-share early

clean:
	rm -rf build/*
