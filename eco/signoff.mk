# ===========================================================================
# signoff.mk : ECO 1 hand-off views, reports and checks
# ===========================================================================

# Included after eco/eco.mk and tools/eco.mk. The release's own scripts run
# on the ECO's final database, and every output lands under build/eco or a
# folder of its own, so the release's outputs stay as they are.

ECO_SIGNOFF_CFG := signoff/kamacite_dnr_eco1.toml
ECO_SIGNOFF_OUT := build/signoff/kamacite_dnr_eco1

# The stock flow's sessions in the ECO's work folder, on the threads of the
# release's view and report sessions
ECO_VIEW_MAKE = $(ECO_FLOW_MAKE) NUM_CORES=$(NUM_CORES)

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

ECO_VIEWS_DIR       := $(ECO_DIR)/views
ECO_VIEW_LEF        := $(ECO_VIEWS_DIR)/kamacite_dnr.lef
ECO_VIEW_NET        := $(ECO_VIEWS_DIR)/kamacite_dnr.v
ECO_VIEW_SDC        := $(ECO_VIEWS_DIR)/kamacite_dnr.sdc
ECO_VIEW_SHIFT_SDC  := $(ECO_VIEWS_DIR)/kamacite_dnr_shift.sdc
ECO_VIEW_GDS        := $(ECO_VIEWS_DIR)/kamacite_dnr.gds
ECO_VIEW_SS_LIB     := $(ECO_VIEWS_DIR)/kamacite_dnr_ss.lib
ECO_VIEW_FF_LIB     := $(ECO_VIEWS_DIR)/kamacite_dnr_ff.lib
ECO_VIEW_SS_RC      := $(ECO_VIEWS_DIR)/kamacite_dnr_ss.spef
ECO_VIEW_FF_RC      := $(ECO_VIEWS_DIR)/kamacite_dnr_ff.spef
ECO_VIEW_INPUTS     := $(ECO_FINAL_DEF) $(call stamp,constraints)

ECO_MODEL_DIR       := $(ECO_FLOW_WORK)/models
ECO_MODEL_SS_LIB    := $(ECO_MODEL_DIR)/kamacite_dnr_ss.lib
ECO_MODEL_FF_LIB    := $(ECO_MODEL_DIR)/kamacite_dnr_ff.lib

ECO_VIEWS := $(ECO_VIEW_LEF) $(ECO_VIEW_NET) $(ECO_VIEW_SDC) $(ECO_VIEW_SHIFT_SDC) $(ECO_VIEW_GDS) \
             $(ECO_VIEW_SS_LIB) $(ECO_VIEW_FF_LIB) $(ECO_VIEW_SS_RC) $(ECO_VIEW_FF_RC)

.PHONY: eco-views

eco-views: $(ECO_VIEWS)

$(ECO_VIEW_LEF) $(ECO_VIEW_NET) &: $(ECO_VIEW_INPUTS) $(call stamp,handoff_block)
	@mkdir -p $(ECO_VIEWS_DIR)
	$(ECO_VIEW_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_block.tcl) RUN_LOG_NAME_STEM=7_handoff_block \
	  HANDOFF_ODB=$(abspath $(ECO_FINAL_ODB)) HANDOFF_LEF=$(abspath $(ECO_VIEW_LEF)) \
	  HANDOFF_NETLIST=$(abspath $(ECO_VIEW_NET))

$(ECO_MODEL_SS_LIB) $(ECO_VIEW_SS_RC) $(ECO_VIEW_SDC) &: $(ECO_VIEW_INPUTS) $(call stamp,handoff_corner)
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_MODEL_DIR)
	$(ECO_VIEW_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_corner.tcl) RUN_LOG_NAME_STEM=7_handoff_slow \
	  HANDOFF_ODB=$(abspath $(ECO_FINAL_ODB)) HANDOFF_CORNER=slow HANDOFF_LIB=$(abspath $(ECO_MODEL_SS_LIB)) \
	  HANDOFF_SPEF=$(abspath $(ECO_VIEW_SS_RC)) HANDOFF_SDC=$(abspath $(ECO_VIEW_SDC))

$(ECO_VIEW_SHIFT_SDC): $(ECO_VIEW_INPUTS) $(call stamp,handoff_sdc)
	@mkdir -p $(ECO_VIEWS_DIR)
	$(ECO_VIEW_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) RUN_LOG_NAME_STEM=7_handoff_shift_sdc \
	  HANDOFF_ODB=$(abspath $(ECO_FINAL_ODB)) HANDOFF_MODE_SDC=$(abspath constraints/kamacite_dnr_shift.sdc) \
	  HANDOFF_SDC=$(abspath $@)

$(ECO_MODEL_FF_LIB) $(ECO_VIEW_FF_RC) &: $(ECO_VIEW_INPUTS) $(call stamp,handoff_corner)
	@mkdir -p $(ECO_VIEWS_DIR) $(ECO_MODEL_DIR)
	$(ECO_VIEW_MAKE) run RUN_SCRIPT=$(abspath flow/handoff_corner.tcl) RUN_LOG_NAME_STEM=7_handoff_fast \
	  HANDOFF_ODB=$(abspath $(ECO_FINAL_ODB)) HANDOFF_CORNER=fast HANDOFF_LIB=$(abspath $(ECO_MODEL_FF_LIB)) \
	  HANDOFF_SPEF=$(abspath $(ECO_VIEW_FF_RC)) HANDOFF_SDC=

# Both corners take the derate of the functional hand-off SDC, as the
# release's do.
$(ECO_VIEWS_DIR)/kamacite_dnr_%.lib: $(ECO_MODEL_DIR)/kamacite_dnr_%.lib $(ECO_VIEW_SDC) $(call stamp,liberty_derate)
	python3 flow/liberty_derate.py --sdc $(ECO_VIEW_SDC) $< $@

$(ECO_VIEW_GDS): $(ECO_FINAL_GDS)
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $< $@

# ---------------------------------------------------------------------------
# Routed reports and picture
# ---------------------------------------------------------------------------

ECO_ROUTE_REPORTS := $(foreach corner,$(ROUTE_CORNERS),$(foreach mode,$(ROUTE_MODES),$(ECO_REPORTS)/7_route_$(corner)_$(mode).rpt))
ECO_ROUTE_CELLS   := $(ECO_REPORTS)/7_route_cells.rpt
ECO_ROUTED_IMAGE  := $(ECO_FLOW_WORK)/kamacite_dnr.route.png

eco_spef_of_slow    := $(ECO_VIEW_SS_RC)
eco_spef_of_typical := $(ECO_VIEW_SS_RC)
eco_spef_of_fast    := $(ECO_VIEW_FF_RC)

.PHONY: eco-route-report eco-route-image

eco-route-report: $(ECO_ROUTE_REPORTS) $(ECO_ROUTE_CELLS)
	@grep -h -A3 '^Slack at' $(ECO_ROUTE_REPORTS)
	@grep -h 'worst slew' $(ECO_ROUTE_REPORTS)
	@cat $(ECO_ROUTE_CELLS)

$(ECO_ROUTE_REPORTS): $(ECO_REPORTS)/7_route_%.rpt: $(ECO_VIEW_SS_RC) $(ECO_VIEW_FF_RC) $(call stamp,route_report)
	$(ECO_VIEW_MAKE) run RUN_SCRIPT=$(abspath flow/route_report.tcl) RUN_LOG_NAME_STEM=7_route_$* \
	  REPORT_ODB=$(abspath $(ECO_FINAL_ODB)) REPORT_CORNER=$(word 1,$(subst _, ,$*)) \
	  REPORT_MODE=$(word 2,$(subst _, ,$*)) REPORT_SDC=$(abspath constraints/kamacite_dnr_$(word 2,$(subst _, ,$*)).sdc) \
	  REPORT_SPEF=$(abspath $(eco_spef_of_$(word 1,$(subst _, ,$*)))) REPORT_FILE=$(abspath $@)

# Cells are sorted against the release's synthesized netlist, since every
# unchanged cell keeps its name from there. Cells that the ECO copied in
# count among the flow's cells.
$(ECO_ROUTE_CELLS): $(ECO_FINAL_DEF) $(SYNTH_NETLIST) $(call stamp,route_cells)
	$(ECO_VIEW_MAKE) run RUN_SCRIPT=$(abspath flow/route_cells.tcl) RUN_LOG_NAME_STEM=7_route_cells \
	  REPORT_ODB=$(abspath $(ECO_FINAL_ODB)) REPORT_FILE=$(abspath $@) \
	  SYNTH_NETLIST_COPY=$(abspath $(SYNTH_NETLIST))

eco-route-image: $(ECO_ROUTED_IMAGE)

$(ECO_ROUTED_IMAGE): $(ECO_FINAL_DEF) $(call stamp,route_image)
	QT_QPA_PLATFORM=offscreen $(ECO_VIEW_MAKE) run OPENROAD_EXE=$(VIEWER_EXE) \
	  RUN_SCRIPT=$(abspath flow/route_image.tcl) RUN_LOG_NAME_STEM=7_route_image \
	  IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $@) IMAGE_WIDTH=480
	test -s $@

# ---------------------------------------------------------------------------
# Own checks on the ECO layout
# ---------------------------------------------------------------------------

ECO_CHECK_BUILD := build/checks/eco

# The stock flow takes the routing blockages out of the final DEF, so the
# floorplan check reads a DEF written from the final database, which keeps
# the reserved M7 bands.
ECO_BANDS_DEF := $(ECO_FLOW_WORK)/kamacite_dnr.final.def

$(ECO_BANDS_DEF): $(ECO_FINAL_DEF)
	$(ECO_VIEW_MAKE) run RUN_SCRIPT=$(abspath flow/write_views.tcl) RUN_LOG_NAME_STEM=7_write_views \
	  VIEW_ODB=$(abspath $(ECO_FINAL_ODB)) VIEW_DEF=$(abspath $@) VIEW_NETLIST=

# the timing sessions and simulations of scripts/checks.mk, on the ECO
ECO_CHECK_VARS = CHECK_BUILD=$(ECO_CHECK_BUILD) CHECK_STAGE=route CHECK_DEF=$(ECO_FINAL_DEF) \
                 CHECK_NETLIST=$(ECO_FINAL_NETLIST) CHECK_SPEF_slow=$(ECO_VIEW_SS_RC) \
                 CHECK_SPEF_fast=$(ECO_VIEW_FF_RC)

.PHONY: eco-signoff-checks eco-check-views eco-check-floorplan eco-check-pins eco-check-size

# Each check runs even if an earlier one fails. The four-state check runs
# on the patched RTL within checks, then on the ECO's netlist.
eco-signoff-checks: eco-final eco-views $(VIEW_LEF) $(ECO_BANDS_DEF) $(ECO_SYNTH_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory -k checks $(ECO_CHECK_VARS) XCHECK_RTL=$(ECO_SRC)/rtl || status=1; \
	$(MAKE) --no-print-directory xcheck $(ECO_CHECK_VARS) XCHECK_NETLIST=$(ECO_FINAL_NETLIST) || status=1; \
	$(MAKE) --no-print-directory eco-check-views || status=1; \
	$(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	$(MAKE) --no-print-directory eco-check-pins || status=1; \
	$(MAKE) --no-print-directory equiv-eco-synth || status=1; \
	$(MAKE) --no-print-directory eco-check-size || status=1; \
	if [ $$status -ne 0 ]; then echo "eco-signoff-checks: FAIL, see the lines above"; exit 1; fi; \
	echo "eco-signoff-checks: PASS"

eco-check-views:
	python3 scripts/check_views.py --views $(ECO_VIEWS_DIR) --def $(ECO_FINAL_DEF) --work $(ECO_CHECK_BUILD)/views

# The netlist that the ECO placed is the patched synthesis, whose cells
# give the utilization.
eco-check-floorplan: $(ECO_BANDS_DEF)
	python3 scripts/check_floorplan.py --def $(ECO_BANDS_DEF) --config flow/config.mk \
	  --netlist $(ECO_SYNTH_NETLIST)

# The pin table groups a bus into one row, so a pin moved inside its bus
# shows only in the pin list, which is compared too.
ECO_PIN_WORK := $(ECO_CHECK_BUILD)/pins
ECO_PIN_LIST := import sys; sys.path.insert(0, "scripts"); from pin_table import read_pins; \
  [print(name, edge, f"{position:.3f}", direction, layer) \
   for edge, position, name, direction, layer in sorted(read_pins(open(sys.argv[1]).read()), key=lambda pin: pin[2])]

eco-check-pins:
	@rm -rf $(ECO_PIN_WORK)
	@mkdir -p $(ECO_PIN_WORK)
	python3 scripts/pin_table.py $(VIEW_LEF) --output $(ECO_PIN_WORK)/release.rst
	python3 scripts/pin_table.py $(ECO_VIEW_LEF) --output $(ECO_PIN_WORK)/eco.rst
	python3 -c '$(ECO_PIN_LIST)' $(VIEW_LEF) > $(ECO_PIN_WORK)/release.pins
	python3 -c '$(ECO_PIN_LIST)' $(ECO_VIEW_LEF) > $(ECO_PIN_WORK)/eco.pins
	@failed=0; \
	diff $(ECO_PIN_WORK)/release.rst $(ECO_PIN_WORK)/eco.rst || failed=1; \
	diff $(ECO_PIN_WORK)/release.pins $(ECO_PIN_WORK)/eco.pins || failed=1; \
	if [ $$failed -ne 0 ]; then echo "eco-check-pins: FAIL, the ECO's pins differ from the release's"; exit 1; fi; \
	echo "eco-check-pins: PASS, $$(wc -l < $(ECO_PIN_WORK)/eco.pins) signal pins on the release's edges, layers and tracks"

eco-check-size:
	@test -f $(ECO_FINAL_NETLIST) || { echo "eco-check-size: FAIL, $(ECO_FINAL_NETLIST) is missing"; exit 1; }
	@mkdir -p $(ECO_CHECK_BUILD)
	python3 scripts/cell_count.py $(ECO_FINAL_NETLIST) --liberty $(SYNTH_LIBERTY) | tee $(ECO_CHECK_BUILD)/size.txt

# ---------------------------------------------------------------------------
# Sign-off runs
# ---------------------------------------------------------------------------

.PHONY: eco-signoff-run ci-function-eco

eco-signoff-run: eco-src eco-synth eco-final eco-views macro-views
	$(SIGNOFF) run $(ECO_SIGNOFF_CFG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT)

# function checks of the sign-off command on the patched copy
ci-function-eco: eco-src macro-views
	$(SIGNOFF) run $(ECO_SIGNOFF_CFG) --only lock,design,bench \
	  -j $(CI_FUNCTION_CORES) --out build/signoff/ci-function-eco1
