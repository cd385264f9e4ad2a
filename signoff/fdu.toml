# ----------------------------------------------------------------------------
# fdu.toml  Sign-off configuration of the FDU
# ----------------------------------------------------------------------------

include = "signoff/fdu.limits.toml"
design  = "design.json"

[files]
synth = "build/fdu/1_synth.v"
def   = "build/fdu/4_place.def"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fdu_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets that the locked limits leave to the implementation
# ----------------------------------------------------------------------------

# Scan ports in functional mode, against the clock of their chain
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Every port in shift mode, a fifth of the 10 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "bp_rst_n"]
modes  = ["func"]
reason = "each reset port enters its domains through fdu_reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n", "bp_rst_n"]
modes  = ["shift"]
reason = "test mode takes each reset straight from its port past the synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_backplane.u_rx_fifo.write_gray*", "u_backplane.u_rx_fifo.read_gray*", "u_backplane.u_tx_fifo.write_gray*", "u_backplane.u_tx_fifo.read_gray*"]
reason = "Gray-coded FIFO pointers through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_backplane.u_rx_fifo.g_entry*", "u_backplane.u_tx_fifo.g_entry*"]
reason = "FIFO words, read only behind the synchronized write pointer"
