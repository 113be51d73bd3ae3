# Harrier-MPC build and checks

ZONES   ?= 4
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all vectors vectors-check model-test bench bench-top bench-tile mutants ci help

all: bench

# Reference model and the bench's vectors
vectors:
	$(PYTHON) model/gen_cases.py --zones $(ZONES) --out tests/cases

vectors-check:
	rm -rf build/vectors_check
	mkdir -p build/vectors_check
	$(PYTHON) model/gen_cases.py --zones $(ZONES) --out build/vectors_check
	diff -r -q tests/cases build/vectors_check

model-test:
	$(PYTHON) model/test_model.py

# Function checks of the sign-off command, one output folder per level
bench: bench-top bench-tile

bench-top:
	$(SIGNOFF) run signoff/harrier_top.toml --only lock,design,bench --out build/signoff_bench_top

bench-tile:
	$(SIGNOFF) run signoff/harrier_tile.toml --only lock,design,bench --out build/signoff_bench_tile

mutants:
	$(SIGNOFF) run signoff/harrier_top.toml --only lock,design,bench,mutants --out build/signoff_mutants_top

-include Makefile.flow
