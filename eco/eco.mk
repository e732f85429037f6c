# ===========================================================================
# eco.mk : ECO 1, legal-range output, on the release 1.1 layout
# ===========================================================================

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# The release's sources stay as they are. The patches apply, in name order,
# to a copy of the folders that they touch, and the cases of the change join
# the release's cases in that copy.
ECO_DIR      := build/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_CASES    := $(sort $(wildcard eco/cases/*))
ECO_FOLDERS  := rtl model tb tests/cases
ECO_COPIED   := $(shell find $(ECO_FOLDERS) -type f -not -name "*.pyc" | sort)
ECO_RTL      := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SYNTH_SOURCES))

# synthesis of the copy, by the rules of tools/eco.mk
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/kamacite_dnr.synth.v

.PHONY: eco-src eco-src-inputs

eco-src: $(ECO_SRC)/applied.sha256

$(ECO_DIR)/src-inputs.sha256: eco-src-inputs
	@mkdir -p $(@D)
	@sha256sum $(ECO_COPIED) $(ECO_PATCHES) $(ECO_CASES) eco/eco.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/applied.sha256: $(ECO_DIR)/src-inputs.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	$(if $(ECO_CASES),cp $(ECO_CASES) $(ECO_SRC)/tests/cases/)
	cp $< $@

$(ECO_RTL): $(ECO_SRC)/applied.sha256

# ---------------------------------------------------------------------------
# Testbench on the patched copy
# ---------------------------------------------------------------------------

# The bench's own rules run on the copy's bench, RTL and cases, in a build
# folder of their own, for example make eco-bench-config.
ECO_BENCH_BUILD  := $(ECO_DIR)/tb
ECO_BENCH_FILES  := $(patsubst tb/%,$(ECO_SRC)/tb/%,$(BENCH_FILES))
ECO_BENCH_DESIGN := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(filter-out tb/%,$(BENCH_DESIGN))) \
                    $(ECO_SRC)/tb/cells/ICGx1_ASAP7_75t_L.v
ECO_BENCH_VARS    = BENCH_BUILD=$(ECO_BENCH_BUILD) BENCH_FILES="$(ECO_BENCH_FILES)" \
                    BENCH_DESIGN="$(ECO_BENCH_DESIGN)" BENCH_CASES=$(ECO_SRC)/tests/cases

.PHONY: eco-bench eco-bench-xstate $(addprefix eco-bench-,$(BENCH_RUNS))

eco-bench: eco-src
	$(MAKE) --no-print-directory bench $(ECO_BENCH_VARS)

eco-bench-xstate: eco-src
	$(MAKE) --no-print-directory bench-xstate $(ECO_BENCH_VARS)

$(addprefix eco-bench-,$(BENCH_RUNS)): eco-bench-%: eco-src
	$(MAKE) --no-print-directory bench-$* $(ECO_BENCH_VARS)

# ---------------------------------------------------------------------------
# Changed registers and their cones
# ---------------------------------------------------------------------------

# The registers whose cones take a new register, and the new registers, with
# the cells of those cones in the patched netlist.
ECO_CONES        := $(ECO_DIR)/cones.tcl
ECO_CONES_REPORT := $(ECO_DIR)/cones.txt

.PHONY: eco-cones

eco-cones: $(ECO_CONES)

$(ECO_CONES) $(ECO_CONES_REPORT) &: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	  --liberty $(SYNTH_LIBERTY) --tcl $(ECO_CONES) --report $(ECO_CONES_REPORT)

# ---------------------------------------------------------------------------
# ECO stage on the release's routed database
# ---------------------------------------------------------------------------

# The stock flow runs the ECO's sessions in a work folder of its own, on the
# release's settings, at the release's eight threads.
ECO_FLOW_WORK := $(ECO_DIR)/flow
ECO_RESULTS   := $(ECO_FLOW_WORK)/results/asap7/kamacite_dnr/base
ECO_REPORTS   := $(ECO_FLOW_WORK)/reports/asap7/kamacite_dnr/base
ECO_FLOW_MAKE  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(ECO_FLOW_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(ROUTE_CORES)

ECO_START_ODB := $(ECO_RESULTS)/eco_0_release.odb
ECO_EDIT_ODB  := $(ECO_RESULTS)/eco_1_edit.odb
ECO_ROUTE_ODB := $(ECO_RESULTS)/5_route.odb
ECO_FINAL_ODB := $(ECO_RESULTS)/6_final.odb

ECO_FINAL_DIR     := $(ECO_DIR)/final
ECO_FINAL_DEF     := $(ECO_FINAL_DIR)/kamacite_dnr.def
ECO_FINAL_GDS     := $(ECO_FINAL_DIR)/kamacite_dnr.gds
ECO_FINAL_NETLIST := $(ECO_FINAL_DIR)/kamacite_dnr.v

STAMP_INPUTS_eco_edit   := eco/eco_edit.tcl eco/eco_chains.tcl eco/eco_common.tcl
STAMP_INPUTS_eco_repair := eco/eco_repair.sh eco/eco_repair.tcl eco/eco_judge.tcl eco/eco_fill.tcl eco/eco_common.tcl

.PHONY: eco-edit eco-layout eco-final

# The release's routed database and its constraints, as make rebuilds them
$(ECO_START_ODB): $(FINAL_DEF)
	@mkdir -p $(@D)
	cp $(FINAL_ODB) $@
	cp $(FLOW_RESULTS)/6_final.sdc $(@:.odb=.sdc)

# Cones copied in, dead gates swept, new cells placed and routed
eco-edit: $(ECO_EDIT_ODB)

$(ECO_EDIT_ODB): $(ECO_START_ODB) $(ECO_CONES) $(call stamp,eco_edit)
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco_edit.tcl) RUN_LOG_NAME_STEM=eco_1_edit \
	  ECO_START=$(abspath $(ECO_START_ODB)) ECO_CONES=$(abspath $(ECO_CONES)) ECO_OUTPUT=$(abspath $@)
	cp $(ECO_START_ODB:.odb=.sdc) $(@:.odb=.sdc)

# Judge and repair of the whole block in rounds, each view in a session of
# its own, then fill
ECO_REPAIR_ODB  := $(ECO_RESULTS)/eco_2_repair.odb
ECO_REPAIR_WORK := $(ECO_FLOW_WORK)/repair
ECO_RUN          = $(ECO_FLOW_MAKE) run

# the release's hold repair margin in ps, read from the flow's settings
ECO_HOLD_MARGIN := $(shell sed -n 's/^export HOLD_SLACK_MARGIN *= *//p' flow/config.mk)

eco-layout: $(ECO_ROUTE_ODB)

$(ECO_REPAIR_ODB): $(ECO_EDIT_ODB) $(call stamp,eco_repair)
	rm -rf $(ECO_REPAIR_WORK)
	ECO_RUN="$(ECO_RUN)" HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) \
	  eco/eco_repair.sh $(abspath $(ECO_EDIT_ODB)) $(abspath $@) $(abspath $(ECO_REPAIR_WORK)) \
	  $(abspath $(ECO_START_ODB))

$(ECO_ROUTE_ODB): $(ECO_REPAIR_ODB)
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(abspath eco/eco_fill.tcl) RUN_LOG_NAME_STEM=eco_3_fill \
	  ECO_INPUT=$(abspath $<) ECO_OUTPUT=$(abspath $@)
	cp $(ECO_EDIT_ODB:.odb=.sdc) $(@:.odb=.sdc)

# The release's final steps, on the ECO's work folder
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST)

$(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) &: $(ECO_ROUTE_ODB) $(call stamp,final)
	$(ECO_FLOW_MAKE) do-finish
	$(ECO_FLOW_MAKE) do-gds
	@mkdir -p $(ECO_FINAL_DIR)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL_DEF)
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL_NETLIST)
	python3 flow/gds_pin_metal.py $(ECO_RESULTS)/6_final.gds $(ECO_FINAL_GDS) --top kamacite_dnr

# ---------------------------------------------------------------------------
# Endpoint slack beside the release
# ---------------------------------------------------------------------------

# Setup at the slow corner and hold at the fast corner of every endpoint, in
# each mode, on both layouts with their hand-off parasitics, compared by
# path class (finding E1 of the review). Eight sessions run side by side on
# two threads each.
ECO_SLACK_WORK := build/checks/eco_slack
ECO_VIEW_SPEF_slow := $(ECO_DIR)/views/kamacite_dnr_ss.spef
ECO_VIEW_SPEF_fast := $(ECO_DIR)/views/kamacite_dnr_ff.spef

# $(call eco_slack_session,LAYOUT,DEF,SPEF_SLOW,SPEF_FAST,CORNER,MODE)
eco_slack_session = CHECK_CORNER=$(5) CHECK_MODE=$(6) CHECK_WORK=$(ECO_SLACK_WORK)/$(1) CHECK_DEF=$(2) \
  CHECK_SPEF=$(if $(filter slow,$(5)),$(3),$(4)) CHECK_SDC=$(CHECK_SDC_$(6)) CHECK_LEF="$(strip $(CHECK_LEF))" \
  CHECK_LIBERTY="$(strip $(CHECK_LIBERTY_$(5)))" \
  timeout $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 2 -exit scripts/endpoint_slack.tcl \
  > $(ECO_SLACK_WORK)/$(1)/$(5)_$(6).log 2>&1

.PHONY: eco-slack-compare

eco-slack-compare: $(FINAL_DEF) $(VIEW_SS_RC) $(VIEW_FF_RC) $(ECO_FINAL_DEF) $(ECO_VIEW_SPEF_slow) $(ECO_VIEW_SPEF_fast)
	@rm -rf $(ECO_SLACK_WORK)
	@mkdir -p $(ECO_SLACK_WORK)/release $(ECO_SLACK_WORK)/eco
	@failed=0; pids=""; \
	$(foreach corner,slow fast,$(foreach mode,func shift, \
	  ( $(call eco_slack_session,release,$(FINAL_DEF),$(VIEW_SS_RC),$(VIEW_FF_RC),$(corner),$(mode)) ) & pids="$$pids $$!"; \
	  ( $(call eco_slack_session,eco,$(ECO_FINAL_DEF),$(ECO_VIEW_SPEF_slow),$(ECO_VIEW_SPEF_fast),$(corner),$(mode)) ) & pids="$$pids $$!";)) \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then echo "eco-slack-compare: FAIL, a timing session failed, see $(ECO_SLACK_WORK)"; exit 1; fi
	python3 scripts/eco_slack_compare.py --before $(ECO_SLACK_WORK)/release --after $(ECO_SLACK_WORK)/eco \
	  | tee $(ECO_SLACK_WORK)/compare.txt

# ---------------------------------------------------------------------------
# Picture of the ECO
# ---------------------------------------------------------------------------

ECO_IMAGE := $(ECO_FLOW_WORK)/kamacite_dnr.eco.png

.PHONY: eco-image

eco-image: $(ECO_IMAGE)

$(ECO_IMAGE): $(FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_CONES) scripts/eco_image.py scripts/floorplan_image.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_EXE) scripts/eco_image.py --release $(FINAL_DEF) --eco $(ECO_FINAL_DEF) --cones $(ECO_CONES) \
	  --lef $(CHECK_LEF) --output $@
