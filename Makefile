# Harrier-MPC build and checks

ZONES   ?= 4
PYTHON  ?= python3
SIGNOFF ?= signoff

.PHONY: all vectors vectors-check model-test unit bench bench-top bench-tile mutants power xcheck check-negative ci-checks signoff help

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

# Unit benches of the RTL's authors, on Icarus
UNIT_BENCHES := $(wildcard tb/unit/*_tb.sv)
UNIT_MODELS  := rtl/sim/fakeram7_64x256.sv tb/cells/ICGx1_ASAP7_75t_R.sv

unit:
	@mkdir -p build/unit
	@status=0; for bench in $(UNIT_BENCHES); do \
	  name=$$(basename $$bench .sv); \
	  iverilog -g2012 -s $$name -o build/unit/$$name.vvp $$bench $(filter-out rtl/sim/%,$(wildcard rtl/*.sv)) $(UNIT_MODELS) \
	    && vvp -n build/unit/$$name.vvp > build/unit/$$name.log 2>&1; \
	  if grep -q "^PASS" build/unit/$$name.log; then echo "PASS $$name"; else echo "FAIL $$name"; status=1; fi; \
	done; exit $$status

# Function checks of the sign-off command, one output folder per level
bench: bench-top bench-tile

bench-top:
	$(SIGNOFF) run signoff/harrier_top.toml --only lock,design,bench --out build/signoff_bench_top

bench-tile:
	$(SIGNOFF) run signoff/harrier_tile.toml --only lock,design,bench --out build/signoff_bench_tile

# Function checks with mutants and coverage, both levels side by side
mutants:
	$(SIGNOFF) run signoff/harrier_top.toml --only lock,design,bench,mutants,coverage -j 6 \
	  --out build/signoff_mutants_top > build/signoff_mutants_top.log 2>&1 & top=$$!; \
	$(SIGNOFF) run signoff/harrier_tile.toml --only lock,design,bench,mutants,coverage -j 4 \
	  --out build/signoff_mutants_tile > build/signoff_mutants_tile.log 2>&1; tile=$$?; \
	wait $$top; top=$$?; \
	tail -n 12 build/signoff_mutants_top.log build/signoff_mutants_tile.log; \
	test $$top -eq 0 -a $$tile -eq 0

# Standard-cell power of the three workloads from the placed netlists, and
# the four-state reset simulation
# Without arguments the placed databases and sectors 0 and 5; make signoff passes the routed
# databases with their parasitics and every sector.
POWER_ARGS ?=
power:
	$(PYTHON) scripts/power/run.py $(POWER_ARGS)

xcheck:
	$(PYTHON) scripts/xcheck/run.py

# The floorplan and scan check must fail on the unplaced, unstitched database
check-negative: tile-place
	@mkdir -p build/check_negative
	@if FLOW_DESIGN=harrier_tile FLOW_OUT=build/check_negative CHECK_DB=build/harrier_tile/2_floorplan.odb \
	    $(FLOW_OPENROAD) flow/check_floorplan.tcl > build/check_negative/check.log 2>&1; then \
	  echo "check_floorplan passed an unplaced database"; exit 1; \
	elif grep -q "^FAIL" build/check_negative/check.log; then \
	  grep -c "^FAIL" build/check_negative/check.log | xargs echo "check_floorplan failed the unplaced database as it must, FAIL lines:"; \
	else \
	  tail -n 5 build/check_negative/check.log; echo "check_floorplan stopped without a FAIL line"; exit 1; \
	fi

# Whole build and sign-off
# Both levels are rebuilt to GDS, each gets a whole run of the sign-off command (which
# records its figures in runs/signoff.csv), and the project's own checks run on the final
# databases. Every step runs even after a failure, and the target fails if any did
# (scripts/flow/make_signoff.sh).
FINAL_DATABASES := CHECKS_TILE_DB=build/harrier_tile/8_final.odb CHECKS_TOP_DB=build/harrier_top/8_final.odb
SIGNOFF_JOBS ?= 8

signoff:
	@MAKE="$(MAKE)" SIGNOFF="$(SIGNOFF)" SIGNOFF_JOBS=$(SIGNOFF_JOBS) FINAL_DATABASES="$(FINAL_DATABASES)" \
	  bash scripts/flow/make_signoff.sh

# What CI runs after the model checks
ci-checks: unit mutants tile-place check-negative early-tile early-top

-include Makefile.flow
-include Makefile.route
-include Makefile.checks
-include Makefile.handoff
