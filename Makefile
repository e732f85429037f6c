# ===========================================================================
# Makefile : kamacite-dnr build, checks and sign-off
# ===========================================================================

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

DESIGN      := kamacite_dnr
SIGNOFF     ?= signoff
SIGNOFF_CFG := signoff/$(DESIGN)_1g2.toml
SIGNOFF_J   ?= 4

# For example --record, to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# The core clock period of the testbench runs (ns), the 1.2 GHz grade's.
# The testbench rules take it from here, or from the command line.
BENCH_PERIOD ?= 0.833

# tool commands first, then each area's rules
include tools/tools.mk
include model/model.mk
include tb/bench.mk
include formal/forwarding.mk
include flow/flow.mk
include scripts/checks.mk

.PHONY: help ci ci-function ci-early lock signoff signoff-run signoff-checks signoff-check-faults

help:
	@echo "make ci          checks run on every landing"
	@echo "make bench       every testbench run in the simulator"
	@echo "make model-check the reference model's self-check"
	@echo "make formal      forwarding and loop adder proofs"
	@echo "make synth       synthesis and the size table"
	@echo "make place       floorplan, scan and placement"
	@echo "make signoff     the layout from a clean checkout, and the full sign-off"
	@echo "make signoff-check-faults  the own checks, each on a bad input"

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The sign-off reads the macros' Liberty views without the kit's internal
# power, because the specification's power figure of each macro is added
# to what Liberty states.
MACRO_VIEW_DIR   := build/views/macros
MACRO_VIEW_NAMES := fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64
MACRO_VIEWS      := $(addprefix $(MACRO_VIEW_DIR)/,$(addsuffix .lib,$(MACRO_VIEW_NAMES)))

.PHONY: macro-views

macro-views: $(MACRO_VIEWS)

$(MACRO_VIEW_DIR)/%.lib: $(ASAP7_LIB_DIR)/%.lib scripts/macro_power_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_power_views.py $< $@

# ---------------------------------------------------------------------------
# CI lanes
# ---------------------------------------------------------------------------

# make ci runs three lanes side by side, each a make of its own that takes
# its goals in order. Only the layout lane builds synthesis and placement,
# so nothing is built twice and no two makes write the same stamp.
CI_WORK  := build/ci
CI_LANES := layout function formal

CI_GOALS_layout   := xcheck place check-floorplan equiv-place ci-early
CI_GOALS_function := ci-function
CI_GOALS_formal   := model-check formal formal-fault

# Threads are pinned so that the lanes hold eight cores together: layout 4,
# function 3 and formal 1. The early run needs 4 to run its two slow-corner
# audits side by side, and at 3 it runs them one after the other.
CI_FLOW_CORES     ?= 4
CI_FUNCTION_CORES ?= 3
CI_EARLY_CORES    ?= 4

# function checks of the sign-off command on the sources
ci-function: macro-views
	$(SIGNOFF) run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants \
	  -j $(CI_FUNCTION_CORES) --out build/signoff/ci-function

# constraints and taps on the placed layout
ci-early: $(PLACED_DEF) macro-views
	$(SIGNOFF) run $(SIGNOFF_CFG) --early $(PLACED_DEF) \
	  -j $(CI_EARLY_CORES) --out build/signoff/ci-early

# $(call ci_lane,LANE) starts one lane in the background. Its output goes
# to LANE.log, and its exit status and seconds to LANE.status.
ci_lane = ( start=$$(date +%s); code=0; \
  $(MAKE) --no-print-directory -j1 -k NUM_CORES=$(CI_FLOW_CORES) $(CI_GOALS_$(1)) \
    > $(CI_WORK)/$(1).log 2>&1 || code=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  echo "$$code $$seconds" > $(CI_WORK)/$(1).status; \
  echo "ci: $(1) lane ended after $$seconds s with exit status $$code" ) &

# The logs are printed whole, one lane after another, and the summary comes
# last. A lane without a status file counts as failed.
ci: macro-views
	@rm -rf $(CI_WORK)
	@mkdir -p $(CI_WORK)
	@$(foreach lane,$(CI_LANES),$(call ci_lane,$(lane))) wait
	@$(foreach lane,$(CI_LANES),echo "=== $(lane) lane: $(CI_GOALS_$(lane))"; cat $(CI_WORK)/$(lane).log || true;)
	@failed=0; \
	for lane in $(CI_LANES); do \
	  read -r code seconds < $(CI_WORK)/$$lane.status || { code=missing; seconds=-; }; \
	  if [ "$$code" = 0 ]; then result=PASS; else result="FAIL (exit $$code)"; failed=1; fi; \
	  printf 'ci: %-9s %5s s  %s\n' $$lane "$$seconds" "$$result"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: FAIL, see the lanes above"; exit 1; fi; \
	echo "ci: every step passed"

lock:
	$(SIGNOFF) lock

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# the project's own checks on the routed layout: scan shift, four-state
# reset, loop slack, clock tree, floorplan and utilization, equivalence of
# the synthesized netlist with the RTL, size and SLVT share. Every check
# runs even if an earlier one fails.
signoff-checks: final views
	status=0; \
	$(MAKE) --no-print-directory -k checks CHECK_STAGE=route CHECK_DEF=$(FINAL_DEF) \
	  CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF_slow=$(VIEW_SS_RC) CHECK_SPEF_fast=$(VIEW_FF_RC) || status=1; \
	$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory check-views CHECK_DEF=$(FINAL_DEF) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory equiv-synth || status=1; \
	$(PYTHON) scripts/cell_count.py $(FINAL_NETLIST) --liberty $(SYNTH_LIBERTY) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-checks: FAIL, see the lines above"; exit 1; fi; \
	echo "signoff-checks: PASS"

# the project's own checks, each on a bad input that it must refuse
signoff-check-faults: final views
	$(MAKE) --no-print-directory checks-faults CHECK_STAGE=route CHECK_DEF=$(FINAL_DEF) \
	  CHECK_NETLIST=$(FINAL_NETLIST) CHECK_SPEF_slow=$(VIEW_SS_RC) CHECK_SPEF_fast=$(VIEW_FF_RC)

# The layout is built from a clean checkout to GDS and the hand-off views,
# and judged by the sign-off command and the own checks. A make of its own
# takes the goals with -k, so each runs even if the other fails, and make -n
# stays a dry run. SIGNOFF_JOBS=2 runs the own checks beside the sign-off
# run.
SIGNOFF_GOALS := signoff-run signoff-checks
SIGNOFF_JOBS  ?= 1

signoff:
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_GOALS)

signoff-run: final views macro-views
	$(SIGNOFF) run $(SIGNOFF_CFG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS)
