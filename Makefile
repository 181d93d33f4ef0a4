# Matapedia-FRC build: model cases, benches, synthesis, layout and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

SIGNOFF_CONFIG = signoff/matapedia_frc.toml
SIGNOFF_CONFIG_1350 = signoff/matapedia_frc_1350.toml

# Core clock periods (ps)
# The functional constraints read CORE_PERIOD from the environment and take 841.75 ps, the
# 1188 MHz grade, without it. One layout serves both grades, so it is built at the 1350 MHz
# period. Only synthesis and the layout stages read LAYOUT_PERIOD, and each sign-off
# configuration sets its own period in its functional mode.
LAYOUT_PERIOD ?= 740.74

include tools/tools.mk
include model/cases.mk
include tb/bench.mk
include tools/bench_sim.mk
include tools/equivalence.mk
include flow/report.mk
include checks/checks.mk
-include tools/views.mk
include tools/census.mk
include tools/experiments.mk
-include tests/unit/fft/unit.mk
-include tests/unit/engine/unit.mk
-include tests/unit/peaks/unit.mk
-include tests/unit/rematch/unit.mk
-include tests/unit/infra/unit.mk

help:
	@echo "make cases         regenerate tests/cases from the reference model"
	@echo "make bench         every top-level bench run in the simulator"
	@echo "make bench-random  every bench run again from three random register states"
	@echo "make bench-1350    the runs of design_1350.json, the core at mult 50 (1350 MHz)"
	@echo "make synth         synthesized netlist at the slow corner"
	@echo "make place         floorplan, power grid and global placement"
	@echo "make picture       layout picture of the placed design"
	@echo "make placement-figures  utilization, threshold flavours and congestion of the placement"
	@echo "make signoff       the layout to GDS, hand-off views, and sign-off with the own checks at both grades"
	@echo "make own-checks    the project's own target checks on the newest layout"
	@echo "make test-mode-slew  the routed repair on a weakened test_mode net, held and free"
	@echo "make ci            the checks that run on every landing"

# PLL views, rebuilt so that sign-off can compare them with the committed ones
PLL_VIEWS_DIR = build/pll_views

pll-views:
	mkdir -p $(PLL_VIEWS_DIR)
	python3 macros/make_pll_views.py $(PLL_VIEWS_DIR)

# Sign-off groups that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_THREADS) --out build/signoff/function

# Constraints and taps on the placed design, under each grade's constraints
signoff-early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(EARLY_THREADS) --out build/signoff/early
	signoff run $(SIGNOFF_CONFIG_1350) --early $(PLACED_DEF) -j $(EARLY_THREADS) --out build/signoff/early_1350

# Floorplan and scan targets on the placed design
floorplan-check: placed-def
	$(LAYOUT_SHELL) checks/floorplan_check.tcl

# Whole sign-off from a clean checkout: the layout to GDS, the hand-off views, and for each
# grade the sign-off command on every check and the project's own checks. The one final
# database is signed off at 1188 MHz (build/signoff/full, build/checks) and at 1350 MHz
# (build/signoff/full_1350, build/checks_1350), and every part runs even when one fails.
# SIGNOFF_FLAGS=--record writes each run's figures to runs/signoff.csv.
SIGNOFF_FULL_THREADS ?= 6
SIGNOFF_FLAGS ?=

signoff: final-views views pll-views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_FULL_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG_1350) -j $(SIGNOFF_FULL_THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full_1350 || status=1; \
	$(MAKE) --no-print-directory own-checks-1350 || status=1; \
	exit $$status

# Landing checks: the function groups beside the flow through global placement
SIGNOFF_THREADS ?= 8
EARLY_THREADS ?= 6
CI_DIR = build/ci

ci-function: cases-check bench-1350 signoff-function

ci-layout: place placed-def equivalence signoff-early floorplan-check

ci:
	mkdir -p $(CI_DIR)
	@status=0; \
	$(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1 & function=$$!; \
	$(MAKE) --no-print-directory ci-layout > $(CI_DIR)/layout.log 2>&1 & layout=$$!; \
	wait $$function || status=1; \
	echo "== function checks"; tail -n 25 $(CI_DIR)/function.log; \
	wait $$layout || status=1; \
	echo "== layout checks"; tail -n 40 $(CI_DIR)/layout.log; \
	exit $$status

.PHONY: help pll-views signoff signoff-function signoff-early floorplan-check ci-function ci-layout ci
