# ===========================================================================
# flow.mk : layout rules from floorplan to placement
# ===========================================================================

ifndef PNR_EXE
include tools/tools.mk
endif

# A missing tool stops the flow here, rather than leaving the stock flow to
# fall back on another.
ifeq ($(strip $(PNR_EXE)),)
$(error The layout tool is not installed: PNR_EXE is empty)
endif
ifeq ($(strip $(VIEWER_EXE)),)
$(error The picture tool is not installed: VIEWER_EXE is empty)
endif

# ---------------------------------------------------------------------------
# Inputs and folders
# ---------------------------------------------------------------------------

# FLOW_NETLIST stands in for the synthesized netlist, so another netlist can
# be placed without touching the synthesis rule.
SYNTH_NETLIST ?= build/synth/kamacite_dnr.synth.v
FLOW_NETLIST  ?= $(SYNTH_NETLIST)
FLOW_SDC      ?= constraints/kamacite_dnr_func.sdc
NUM_CORES     ?= 4

FLOW_WORK    := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/kamacite_dnr/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/kamacite_dnr/base
FLOW_LOGS    := $(FLOW_WORK)/logs/asap7/kamacite_dnr/base

FLOORPLAN_DEF  := $(FLOW_WORK)/kamacite_dnr.floorplan.def
PLACED_DEF     := $(FLOW_WORK)/kamacite_dnr.place.def
PLACED_NETLIST := $(FLOW_WORK)/kamacite_dnr.place.v
PLACED_IMAGE   := $(FLOW_WORK)/kamacite_dnr.place.png
PLACED_REPORT  := $(FLOW_REPORTS)/3_place_timing.rpt

# The stock flow's make, on the project's settings. The netlist and the SDC
# enter as the flow's synthesis results, which -o keeps it from remaking.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(NUM_CORES) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# The stock flow does not track its hooks, so these rules do, and run its
# steps unconditionally when a hook or the netlist has changed.
FLOORPLAN_SCRIPTS := flow/config.mk flow/write_views.tcl $(wildcard flow/floorplan_*.tcl) \
                     flow/scan_swap.tcl flow/pdn.tcl flow/pdn_check.tcl
PLACE_SCRIPTS     := flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/floorplan_pins.tcl

.PHONY: floorplan place place-report layout-image check-floorplan

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# A one-line SDC that sources the project's own, so that its relative
# sources resolve from the constraints folder.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc)
	@mkdir -p $(@D)
	echo "source $(abspath $(FLOW_SDC))" > $@

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_SCRIPTS)
	$(FLOW_MAKE) do-1_synth
	$(FLOW_MAKE) do-floorplan
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=2_write_views \
	  VIEW_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb VIEW_DEF=$(abspath $@) VIEW_NETLIST=

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

place: $(PLACED_DEF) $(PLACED_REPORT) $(PLACED_IMAGE)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOORPLAN_DEF) $(PLACE_SCRIPTS)
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=3_write_views \
	  VIEW_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb VIEW_DEF=$(abspath $(PLACED_DEF)) \
	  VIEW_NETLIST=$(abspath $(PLACED_NETLIST))

place-report: $(PLACED_REPORT)

$(PLACED_REPORT): $(PLACED_DEF) flow/place_report.tcl
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report \
	  REPORT_FILE=$(abspath $@) SYNTH_NETLIST_COPY=$(abspath $(FLOW_RESULTS))/1_2_yosys.v

# ---------------------------------------------------------------------------
# Picture and floorplan check
# ---------------------------------------------------------------------------

layout-image: $(PLACED_IMAGE)

$(PLACED_IMAGE): $(PLACED_DEF) scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=3_layout_image \
	  IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $@)
	test -s $@

check-floorplan: $(PLACED_DEF) scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v
