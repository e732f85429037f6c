# ===========================================================================
# tools.mk : tool names, synthesis and equivalence rules
# ===========================================================================

# ---------------------------------------------------------------------------
# Layout tools
# ---------------------------------------------------------------------------

# laypnr runs the stock flow in place of OpenROAD. It draws no pictures, so
# those come from OpenROAD.
PNR_EXE    ?= $(shell command -v laypnr)
VIEWER_EXE ?= $(shell command -v openroad)

# printed into the layout stages' content stamps
PNR_VERSION = $(PNR_EXE) -version

# ---------------------------------------------------------------------------
# Four-state simulation
# ---------------------------------------------------------------------------

# $(call SIM_RUN,TOP,FILES,PLUSARGS) compiles and runs in one step, and
# exits 1 on $$error or a failed assertion.
SIM_RUN = poppy sim --top $(1) --threads 4 $(2) $(3)

# The simulator appends lines of its own after the run's output, such as a
# count of repeated warnings, which a log's verdict must pass over.
SIM_LOG_NOTES = ^poppy:

# ---------------------------------------------------------------------------
# Libraries of the slow corner
# ---------------------------------------------------------------------------

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT and SLVT only. The first file sets the units, the macros come last.
SYNTH_LIBERTY := \
  $(foreach flavour,LVT SLVT, \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(flavour)_SS_nldm_220122.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(flavour)_SS_nldm_211120.lib.gz \
    $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(flavour)_SS_nldm_211120.lib.gz) \
  $(ASAP7_LIB_DIR)/fakeram7_128x64.lib \
  $(ASAP7_LIB_DIR)/fakeram7_64x256.lib \
  $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/kamacite_dnr.synth.v
SYNTH_SIZE    := $(SYNTH_DIR)/kamacite_dnr.size.txt
SYNTH_SOURCES := $(sort $(wildcard rtl/*.sv))
SYNTH_SDC     := constraints/kamacite_dnr_func.sdc
SYNTH_INPUTS  := $(SYNTH_SOURCES) $(filter-out %_shift.sdc,$(sort $(wildcard constraints/*.sdc))) tools/synth.tcl

.PHONY: synth synth-inputs

synth: $(SYNTH_NETLIST) $(SYNTH_SIZE)

# The stamp changes only when the content of an input or the tool's version
# does, so that a touched file alone rebuilds nothing.
$(SYNTH_DIR)/inputs.sha256: synth-inputs
	@mkdir -p $(@D)
	@{ gatesyn --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $@
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	  gatesyn --run-record $(SYNTH_DIR)/synth.run.json \
	  tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_SOURCES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/kamacite_dnr.units.txt

$(SYNTH_SIZE): $(SYNTH_NETLIST) scripts/cell_count.py
	python3 scripts/cell_count.py $(SYNTH_NETLIST) --liberty $(SYNTH_LIBERTY) > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

EQCHECK_DIR := build/eqcheck

.PHONY: eqcheck-synth eqcheck-place

eqcheck-synth: $(SYNTH_NETLIST)
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	  tools/eqcheck.sh synth $(SYNTH_NETLIST) $(EQCHECK_DIR)/synth $(SYNTH_DIR)/stages $(SYNTH_SOURCES)

# The layout flow sets PLACED_NETLIST to its netlist with scan stitched.
eqcheck-place: $(SYNTH_NETLIST)
	@test -n "$(PLACED_NETLIST)" || { echo "eqcheck-place: PLACED_NETLIST is not set"; exit 1; }
	SYNTH_LIBERTY="$(SYNTH_LIBERTY)" \
	  tools/eqcheck.sh place $(PLACED_NETLIST) $(EQCHECK_DIR)/place $(SYNTH_DIR)/stages $(SYNTH_SOURCES)

# ---------------------------------------------------------------------------
# Project checks: begin (kept with scripts/checks.mk)
# ---------------------------------------------------------------------------

# $(call CHECK_SIM,TOP,FILES) compiles and runs at once in four states, with
# every register and memory unknown at the start, and exits 1 on $$error.
CHECK_SIM       = poppy sim --top $(1) --threads 4 --seed 1 $(2)

# Netlists run on the cells' functions, without their timing blocks.
CHECK_SIM_GATES = -nospecify

# $(call CHECK_TIMER,SCRIPT) runs a timing script in one OpenROAD session.
CHECK_TIMER     = openroad -no_init -no_splash -threads 4 -exit $(1)

# ---------------------------------------------------------------------------
# Project checks: end
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Tool-neutral names used by the top-level Makefile
# ---------------------------------------------------------------------------

.PHONY: equiv-synth equiv-place

equiv-synth: eqcheck-synth

equiv-place: eqcheck-place
