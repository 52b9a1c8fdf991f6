# Cordoba-TDI chip
SHELL := /bin/bash
CONFIG := signoff/cordoba_chip.toml
CORES ?= 8
PYTHON ?= python3


.PHONY: all test bench mutants coverage model vectors early check-floorplan signoff ci clean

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

early:
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(CORES) --out build/signoff/early

signoff:
	signoff run $(CONFIG) -j $(CORES)

ci: model mutants place check-floorplan global-route early

clean:
	rm -rf build/*
