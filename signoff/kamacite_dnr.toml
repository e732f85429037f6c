# ===========================================================================
# kamacite_dnr.toml : sign-off configuration of the block
# ===========================================================================

include = "signoff/kamacite_dnr.limits.toml"
design  = "design.json"

# ---------------------------------------------------------------------------
# Layout results
# ---------------------------------------------------------------------------

[files]
synth = "build/synth/kamacite_dnr.synth.v"
def   = "build/flow/final/kamacite_dnr.def"
gds   = "build/flow/final/kamacite_dnr.gds"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kamacite_dnr_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kamacite_dnr_shift.sdc"]

# ---------------------------------------------------------------------------
# Scan added in the layout
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flip-flops are swapped for scan flip-flops and stitched after the floorplan"
