# ---------------------------------------------------------------------------
# dbf.toml : sign-off configuration of the flat block
# ---------------------------------------------------------------------------

include = "signoff/dbf.limits.toml"
design  = "design.json"
patience = 4

# The layout's folder; -D layout=FOLDER judges a copy made elsewhere
[vars]
layout = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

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

# ===========================================================================
# Structure
# ===========================================================================

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[15]", "reg_wdata[31]"]
reason = "no register holds bit 15 or 31: the chroma QP tables use bits 6..0 of each byte and PIC_SIZE bits 12..0 and 28..16"

# ===========================================================================
# Ports beyond the locked budgets
# ===========================================================================

# Clock and reset pins come from the same buffers as the streams
[[timing.port]]
name     = "clk"
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 4

[[timing.port]]
name     = "rst_n"
driver   = "BUFx2_ASAP7_75t_L"
load_ff  = 4

# Shift mode keeps the functional budgets of each interface
[[timing.port]]
name      = "pix_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "par_in_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "pix_out_*"
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# Scan ports: shift budgets from the test controller, and in functional
# mode the register port's budget, since the same hub drives them
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.000]
output_ns = [0.0, 1.000]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.520]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 4

# ===========================================================================
# Hand-off views
# ===========================================================================

# The committed abstract and timing models against those that make views
# writes from the layout
[[rebuilt]]
committed = "views/dbf.lef"
built     = "$layout/views/dbf.lef"

[[rebuilt]]
committed = "views/dbf_SS.lib"
built     = "$layout/views/dbf_SS.lib"

[[rebuilt]]
committed = "views/dbf_FF.lib"
built     = "$layout/views/dbf_FF.lib"
