# ===========================================================================
# config.mk : layout flow settings of kamacite_dnr
# ===========================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME     = kamacite_dnr
export DESIGN_NICKNAME = kamacite_dnr
export PLATFORM        = asap7

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# LVT first, so flip-flops, tie cells and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC

MACRO_CELLS = fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(MACRO_CELLS),$(LIB_DIR)/$(cell).lib)

# The macros have a typical view only, so both corners read it.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Typical, for the clock-pin slew of the routed reports only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform assigns this list after the design
# settings are read, so it is held with override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDFL* DFFL*

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Leaves scan_en unconstrained in the SDC, so repair sees the shift paths.
export SCAN_ENABLE_FREE = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# Target for the derivation in floorplan_outline.tcl. At RTL freeze the
# derived DIE_AREA and CORE_AREA are entered here and hold from then on.
export CORE_UTILIZATION  = 53
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN       = 1.08

# Outline frozen at RTL freeze: the derivation above from the frozen netlist
# (29,137 flip-flops as scan flip-flops, 19,228.4 um2 of cells, 4,485.4 um2
# of macros) gives this core at 52.98% utilization.
export DIE_AREA  = 0 0 261.198 174.960
export CORE_AREA = 1.080 1.080 260.118 173.880

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan_outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/floorplan_m7.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan_macros.tcl
export POST_TAPCELL_TCL    = $(FLOW_DIR)/scan_swap.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_check.tcl

export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan_pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

# Spare groups are fixed on the rows before the first global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_DIR)/spare_cells.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/scan_enable_tree.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The SDC is read again once the tree stands, so port delays follow the
# tree's mean arrival. The flow's own SDC variable is unset by then.
export CONSTRAINTS_SDC = $(abspath $(FLOW_DIR)/../constraints/kamacite_dnr_func.sdc)

export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L

# Each macro clock pin gets a buffer of its own, tapped from its registers'
# tree so that the macro is clocked this much (ps) ahead of them. A 25 fF
# macro clock pin takes about 60 ps of slew at SS from BUFx6f and 85 ps
# from BUFx4f, so only BUFx12f and BUFx16f drive one.
export MACRO_CLOCK_BUFFERS = BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export MACRO_CLOCK_LEAD    = 20

# A tap farther than the reach (um) feeds the macro's buffer through a
# chain of feeds, so that no wire of the branch is longer. Trials whose
# slew at SS exceeds the aim (ps) on the estimated wires are refused while
# another stays under it.
export MACRO_CLOCK_FEED  = BUFx12f_ASAP7_75t_L
export MACRO_CLOCK_REACH = 45
export MACRO_CLOCK_SLEW  = 45

# Buffer for an input port that placement's repair left bare
export PORT_BUFFER = BUFx2_ASAP7_75t_L

export PRE_CTS_TCL  = $(FLOW_DIR)/clock_tree_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree_finish.tcl

# Repair runs in the post-tree hook, after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route_prepare.tcl
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/detail_route_prepare.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_finish.tcl

# ---------------------------------------------------------------------------
# Final report and GDS
# ---------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_prepare.tcl

# The macros are abstracts without layout, so their GDS cells stay empty.
export GDS_ALLOW_EMPTY = fake.*
