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
PLACE_SCRIPTS     := flow/spare_cells.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl \
                     flow/floorplan_pins.tcl flow/pin_positions.tcl

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stage depends on the stamp of its committed inputs, not on their dates.
# The stamp is rewritten only when the content of an input, or the layout
# tool's version, has changed, so a fresh checkout of the same files over a
# kept build folder rebuilds nothing. STAMP_INPUTS_name lists each stamp's
# files; $(call stamp,name) is its path.
STAMP_DIR := $(FLOW_WORK)/stamps
stamp      = $(STAMP_DIR)/$(1).sha256

STAMP_INPUTS_constraints := $(sort $(wildcard $(dir $(FLOW_SDC))*.sdc))
STAMP_INPUTS_floorplan   := $(FLOORPLAN_SCRIPTS)
STAMP_INPUTS_place       := $(PLACE_SCRIPTS)

.PHONY: stamp-inputs

$(STAMP_DIR)/%.sha256: stamp-inputs
	@mkdir -p $(@D)
	@test -n "$(strip $(STAMP_INPUTS_$*))" || { echo "no inputs listed for the stamp $*"; exit 1; }
	@{ $(PNR_VERSION); sha256sum $(STAMP_INPUTS_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: floorplan place place-report layout-image check-floorplan

# ---------------------------------------------------------------------------
# Netlist and constraints
# ---------------------------------------------------------------------------

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

# A one-line SDC that sources the project's own, so that its relative
# sources resolve from the constraints folder.
$(FLOW_RESULTS)/1_2_yosys.sdc: $(call stamp,constraints)
	@mkdir -p $(@D)
	echo "source $(abspath $(FLOW_SDC))" > $@

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(call stamp,floorplan)
	$(FLOW_MAKE) do-1_synth
	$(FLOW_MAKE) do-floorplan
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=2_write_views \
	  VIEW_ODB=$(abspath $(FLOW_RESULTS))/2_floorplan.odb VIEW_DEF=$(abspath $@) VIEW_NETLIST=

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

place: $(PLACED_DEF) $(PLACED_REPORT) $(PLACED_IMAGE)

$(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOORPLAN_DEF) $(call stamp,place)
	$(FLOW_MAKE) do-place
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=3_write_views \
	  VIEW_ODB=$(abspath $(FLOW_RESULTS))/3_place.odb VIEW_DEF=$(abspath $(PLACED_DEF)) \
	  VIEW_NETLIST=$(abspath $(PLACED_NETLIST))

place-report: $(PLACED_REPORT)

STAMP_INPUTS_place_report := flow/place_report.tcl

$(PLACED_REPORT): $(PLACED_DEF) $(call stamp,place_report)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/place_report.tcl) RUN_LOG_NAME_STEM=3_place_report \
	  REPORT_FILE=$(abspath $@) SYNTH_NETLIST_COPY=$(abspath $(FLOW_RESULTS))/1_2_yosys.v

# ---------------------------------------------------------------------------
# Picture and floorplan check
# ---------------------------------------------------------------------------

layout-image: $(PLACED_IMAGE)

STAMP_INPUTS_layout_image := scripts/layout_image.tcl

$(PLACED_IMAGE): $(PLACED_DEF) $(call stamp,layout_image)
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(abspath scripts/layout_image.tcl) RUN_LOG_NAME_STEM=3_layout_image \
	  IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $@)
	test -s $@

check-floorplan: $(PLACED_DEF) scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --config flow/config.mk \
	  --netlist $(FLOW_RESULTS)/1_2_yosys.v

# The routed DEF holds no routing or placement blockages, so the M7 bands
# and channel keep-outs are read from the placed DEF of the same floorplan.
.PHONY: check-floorplan-final

check-floorplan-final: $(FINAL_DEF) $(PLACED_DEF) scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --blockage-def $(PLACED_DEF) \
	  --config flow/config.mk --netlist $(FLOW_RESULTS)/1_2_yosys.v

# ---------------------------------------------------------------------------
# Clock tree, routing and final layout
# ---------------------------------------------------------------------------

# Every step after placement runs on eight threads, so that runs repeat.
ROUTE_CORES := 8
ROUTE_MAKE   = $(FLOW_MAKE) NUM_CORES=$(ROUTE_CORES)

CTS_ODB   := $(FLOW_RESULTS)/4_cts.odb
ROUTE_ODB := $(FLOW_RESULTS)/5_route.odb
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb

FINAL_DIR     := $(FLOW_WORK)/final
FINAL_DEF     := $(FINAL_DIR)/kamacite_dnr.def
FINAL_GDS     := $(FINAL_DIR)/kamacite_dnr.gds
FINAL_NETLIST := $(FINAL_DIR)/kamacite_dnr.v

CTS_SCRIPTS   := flow/clock_tree_prepare.tcl flow/clock_tree_macros.tcl flow/scan_restitch.tcl \
                 flow/clock_tree_finish.tcl
ROUTE_SCRIPTS := flow/global_route_prepare.tcl flow/detail_route_prepare.tcl flow/detail_route_finish.tcl
FINAL_SCRIPTS := flow/final_report_prepare.tcl flow/gds_pin_metal.py

.PHONY: cts route final

STAMP_INPUTS_cts   := $(CTS_SCRIPTS)
STAMP_INPUTS_route := $(ROUTE_SCRIPTS)
STAMP_INPUTS_final := $(FINAL_SCRIPTS)

cts: $(CTS_ODB)

$(CTS_ODB): $(PLACED_DEF) $(call stamp,cts)
	$(ROUTE_MAKE) do-cts

route: $(ROUTE_ODB)

$(ROUTE_ODB): $(CTS_ODB) $(call stamp,route)
	$(ROUTE_MAKE) do-route

# The DEF and the netlist are written from the routed database before
# extraction. The GDS is the merge with the kit's cells, with the pins
# copied onto drawn metal.
final: $(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST)

$(FINAL_DEF) $(FINAL_GDS) $(FINAL_NETLIST) &: $(ROUTE_ODB) $(call stamp,final)
	$(ROUTE_MAKE) do-finish
	$(ROUTE_MAKE) do-gds
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_NETLIST)
	python3 flow/gds_pin_metal.py $(FLOW_RESULTS)/6_final.gds $(FINAL_GDS) --top kamacite_dnr

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Each corner is written in a session of its own, from the functional SDC
# without port drivers. The timer's model of a corner lands in TIMING_MODEL_DIR,
# and the hand-off model is that model with the derate of the hand-off SDC
# put on its clock-to-output arcs.
VIEWS_DIR   := build/views
VIEW_LEF    := $(VIEWS_DIR)/kamacite_dnr.lef
VIEW_NET    := $(VIEWS_DIR)/kamacite_dnr.v
VIEW_SDC    := $(VIEWS_DIR)/kamacite_dnr.sdc
VIEW_SHIFT_SDC := $(VIEWS_DIR)/kamacite_dnr_shift.sdc
VIEW_GDS    := $(VIEWS_DIR)/kamacite_dnr.gds
VIEW_SS_LIB := $(VIEWS_DIR)/kamacite_dnr_ss.lib
VIEW_FF_LIB := $(VIEWS_DIR)/kamacite_dnr_ff.lib
VIEW_SS_RC  := $(VIEWS_DIR)/kamacite_dnr_ss.spef
VIEW_FF_RC  := $(VIEWS_DIR)/kamacite_dnr_ff.spef
VIEW_INPUTS := $(FINAL_DEF) $(call stamp,constraints)

TIMING_MODEL_DIR := $(FLOW_WORK)/models
MODEL_SS_LIB     := $(TIMING_MODEL_DIR)/kamacite_dnr_ss.lib
MODEL_FF_LIB     := $(TIMING_MODEL_DIR)/kamacite_dnr_ff.lib

STAMP_INPUTS_handoff_block  := flow/handoff_block.tcl
STAMP_INPUTS_handoff_sdc    := flow/handoff_sdc.tcl
STAMP_INPUTS_handoff_corner := flow/handoff_corner.tcl
STAMP_INPUTS_liberty_derate := flow/liberty_derate.py

.PHONY: views

views: $(VIEW_LEF) $(VIEW_NET) $(VIEW_SDC) $(VIEW_SHIFT_SDC) $(VIEW_GDS) $(VIEW_SS_LIB) $(VIEW_FF_LIB) $(VIEW_SS_RC) $(VIEW_FF_RC)

$(VIEW_LEF) $(VIEW_NET) &: $(VIEW_INPUTS) $(call stamp,handoff_block)
	@mkdir -p $(VIEWS_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_block.tcl) RUN_LOG_NAME_STEM=7_handoff_block \
	  HANDOFF_ODB=$(abspath $(FINAL_ODB)) HANDOFF_LEF=$(abspath $(VIEW_LEF)) HANDOFF_NETLIST=$(abspath $(VIEW_NET))

$(MODEL_SS_LIB) $(VIEW_SS_RC) $(VIEW_SDC) &: $(VIEW_INPUTS) $(call stamp,handoff_corner)
	@mkdir -p $(VIEWS_DIR) $(TIMING_MODEL_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_corner.tcl) RUN_LOG_NAME_STEM=7_handoff_slow \
	  HANDOFF_ODB=$(abspath $(FINAL_ODB)) HANDOFF_CORNER=slow HANDOFF_LIB=$(abspath $(MODEL_SS_LIB)) \
	  HANDOFF_SPEF=$(abspath $(VIEW_SS_RC)) HANDOFF_SDC=$(abspath $(VIEW_SDC))

$(VIEW_SHIFT_SDC): $(VIEW_INPUTS) $(call stamp,handoff_sdc)
	@mkdir -p $(VIEWS_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=7_handoff_shift_sdc \
	  HANDOFF_ODB=$(abspath $(FINAL_ODB)) HANDOFF_MODE_SDC=$(abspath constraints/kamacite_dnr_shift.sdc) \
	  HANDOFF_SDC=$(abspath $@)

$(MODEL_FF_LIB) $(VIEW_FF_RC) &: $(VIEW_INPUTS) $(call stamp,handoff_corner)
	@mkdir -p $(VIEWS_DIR) $(TIMING_MODEL_DIR)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_corner.tcl) RUN_LOG_NAME_STEM=7_handoff_fast \
	  HANDOFF_ODB=$(abspath $(FINAL_ODB)) HANDOFF_CORNER=fast HANDOFF_LIB=$(abspath $(MODEL_FF_LIB)) \
	  HANDOFF_SPEF=$(abspath $(VIEW_FF_RC)) HANDOFF_SDC=

# Both corners take the derate of the functional hand-off SDC, the one that
# the chip receives.
$(VIEWS_DIR)/kamacite_dnr_%.lib: $(TIMING_MODEL_DIR)/kamacite_dnr_%.lib $(VIEW_SDC) $(call stamp,liberty_derate)
	python3 flow/liberty_derate.py --sdc $(VIEW_SDC) $< $@

$(VIEW_GDS): $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Routed reports and picture
# ---------------------------------------------------------------------------

# One session for each corner and mode, on the views' parasitics. The
# typical corner serves the clock-pin slew.
ROUTE_CORNERS := slow fast typical
ROUTE_MODES   := func shift
ROUTE_REPORTS := $(foreach corner,$(ROUTE_CORNERS),$(foreach mode,$(ROUTE_MODES),$(FLOW_REPORTS)/7_route_$(corner)_$(mode).rpt))
ROUTE_CELLS   := $(FLOW_REPORTS)/7_route_cells.rpt
ROUTED_IMAGE  := $(FLOW_WORK)/kamacite_dnr.route.png

spef_of_slow    := $(VIEW_SS_RC)
spef_of_typical := $(VIEW_SS_RC)
spef_of_fast    := $(VIEW_FF_RC)

.PHONY: route-report route-image

route-report: $(ROUTE_REPORTS) $(ROUTE_CELLS)
	@grep -h -A3 '^Slack at' $(ROUTE_REPORTS)
	@grep -h 'worst slew' $(ROUTE_REPORTS)
	@cat $(ROUTE_CELLS)

STAMP_INPUTS_route_report := flow/route_report.tcl constraints/kamacite_dnr_func.sdc constraints/kamacite_dnr_shift.sdc
STAMP_INPUTS_route_cells  := flow/route_cells.tcl
STAMP_INPUTS_route_image  := flow/route_image.tcl

$(ROUTE_REPORTS): $(FLOW_REPORTS)/7_route_%.rpt: $(VIEW_SS_RC) $(VIEW_FF_RC) $(call stamp,route_report)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/route_report.tcl) RUN_LOG_NAME_STEM=7_route_$* \
	  REPORT_ODB=$(abspath $(FINAL_ODB)) REPORT_CORNER=$(word 1,$(subst _, ,$*)) \
	  REPORT_MODE=$(word 2,$(subst _, ,$*)) REPORT_SDC=$(abspath constraints/kamacite_dnr_$(word 2,$(subst _, ,$*)).sdc) \
	  REPORT_SPEF=$(abspath $(spef_of_$(word 1,$(subst _, ,$*)))) REPORT_FILE=$(abspath $@)

$(ROUTE_CELLS): $(FINAL_DEF) $(call stamp,route_cells)
	$(FLOW_MAKE) run RUN_SCRIPT=$(abspath flow/route_cells.tcl) RUN_LOG_NAME_STEM=7_route_cells \
	  REPORT_ODB=$(abspath $(FINAL_ODB)) REPORT_FILE=$(abspath $@) \
	  SYNTH_NETLIST_COPY=$(abspath $(FLOW_RESULTS))/1_2_yosys.v

route-image: $(ROUTED_IMAGE)

$(ROUTED_IMAGE): $(FINAL_DEF) $(call stamp,route_image)
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(abspath flow/route_image.tcl) RUN_LOG_NAME_STEM=7_route_image \
	  IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=480
	test -s $@

# ---------------------------------------------------------------------------
# Floorplan picture
# ---------------------------------------------------------------------------

FLOORPLAN_IMAGE := $(FINAL_DIR)/kamacite_dnr.floorplan.png

STAMP_INPUTS_floorplan_image := scripts/floorplan_image.py

.PHONY: floorplan-image

floorplan-image: $(FLOORPLAN_IMAGE)

# The final DEF holds no routing blockages, so the reserved M7 bands are
# read from the placed DEF of the same floorplan.
$(FLOORPLAN_IMAGE): $(FINAL_DEF) $(PLACED_DEF) $(call stamp,floorplan_image)
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE is not set"; exit 1; }
	$(PYTHON_EXE) scripts/floorplan_image.py --def $(FINAL_DEF) --reservation-def $(PLACED_DEF) \
	  --lef $(CHECK_LEF) --output $@
	test -s $@
