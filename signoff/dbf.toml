# ---------------------------------------------------------------------------
# dbf.toml : sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = "signoff/dbf.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["flow/constraints/dbf.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dbf_shift.sdc"]

# ===========================================================================
# Macros
# ===========================================================================

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# ===========================================================================
# Scan
# ===========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# ===========================================================================
# Crossings
# ===========================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset input, synchronized by two flip-flops in the top"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "asynchronous reset input; the synchronizer is outside the chains in shift mode too"
