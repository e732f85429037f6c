# ===========================================================================
# kamacite_dnr_drivers.sdc : port drivers for timing the block alone
# ===========================================================================

# The cell is named without a library, so each corner takes its own view.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
