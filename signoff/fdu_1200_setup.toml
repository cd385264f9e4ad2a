# ----------------------------------------------------------------------------
# fdu_1200_setup.toml  Modes, budgets, macros and exceptions of the 1.2 GHz grade
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fdu_1200_func.sdc"]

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
# Structure
# ----------------------------------------------------------------------------

# The transmitted messages are acknowledgements (type 8'h02) and resyncs
# (8'h03), so the type's upper bits are constant, and the fields that the
# message format does not use are 0
[[allow]]
what   = "constant_output"
names  = [
  "bp_tx_data[127]", "bp_tx_data[126]", "bp_tx_data[125]", "bp_tx_data[124]", "bp_tx_data[123]", "bp_tx_data[122]",
  "bp_tx_data[121]", "bp_tx_data[119]", "bp_tx_data[118]", "bp_tx_data[117]", "bp_tx_data[116]", "bp_tx_data[115]",
  "bp_tx_data[114]", "bp_tx_data[113]", "bp_tx_data[112]", "bp_tx_data[111]", "bp_tx_data[110]", "bp_tx_data[109]",
  "bp_tx_data[108]", "bp_tx_data[107]", "bp_tx_data[106]", "bp_tx_data[105]", "bp_tx_data[104]", "bp_tx_data[103]",
  "bp_tx_data[102]", "bp_tx_data[101]", "bp_tx_data[100]", "bp_tx_data[99]", "bp_tx_data[98]", "bp_tx_data[97]",
  "bp_tx_data[96]", "bp_tx_data[95]", "bp_tx_data[94]", "bp_tx_data[93]", "bp_tx_data[92]", "bp_tx_data[91]",
  "bp_tx_data[90]", "bp_tx_data[89]", "bp_tx_data[88]", "bp_tx_data[87]", "bp_tx_data[86]", "bp_tx_data[85]",
  "bp_tx_data[84]", "bp_tx_data[83]", "bp_tx_data[82]", "bp_tx_data[81]", "bp_tx_data[80]", "bp_tx_data[63]",
  "bp_tx_data[62]", "bp_tx_data[61]", "bp_tx_data[60]", "bp_tx_data[59]", "bp_tx_data[58]", "bp_tx_data[57]",
  "bp_tx_data[56]", "bp_tx_data[55]", "bp_tx_data[54]", "bp_tx_data[53]", "bp_tx_data[52]", "bp_tx_data[51]",
  "bp_tx_data[50]", "bp_tx_data[49]", "bp_tx_data[39]", "bp_tx_data[38]", "bp_tx_data[37]",
]
reason = "bits of the acknowledgement and resync messages that their format fixes"

# Owner-change messages use only the type, signature, owner, epoch and tag
[[allow]]
what   = "unread_input"
names  = [
  "bp_rx_data[119]", "bp_rx_data[118]", "bp_rx_data[117]", "bp_rx_data[116]", "bp_rx_data[115]", "bp_rx_data[114]",
  "bp_rx_data[113]", "bp_rx_data[112]", "bp_rx_data[111]", "bp_rx_data[110]", "bp_rx_data[109]", "bp_rx_data[108]",
  "bp_rx_data[107]", "bp_rx_data[106]", "bp_rx_data[105]", "bp_rx_data[104]", "bp_rx_data[103]", "bp_rx_data[102]",
  "bp_rx_data[101]", "bp_rx_data[100]", "bp_rx_data[99]", "bp_rx_data[98]", "bp_rx_data[97]", "bp_rx_data[96]",
  "bp_rx_data[95]", "bp_rx_data[94]", "bp_rx_data[93]", "bp_rx_data[92]", "bp_rx_data[91]", "bp_rx_data[90]",
  "bp_rx_data[89]", "bp_rx_data[88]", "bp_rx_data[87]", "bp_rx_data[86]", "bp_rx_data[85]", "bp_rx_data[84]",
  "bp_rx_data[83]", "bp_rx_data[82]", "bp_rx_data[81]", "bp_rx_data[80]", "bp_rx_data[63]", "bp_rx_data[62]",
  "bp_rx_data[61]", "bp_rx_data[60]", "bp_rx_data[59]", "bp_rx_data[58]", "bp_rx_data[57]", "bp_rx_data[56]",
  "bp_rx_data[55]", "bp_rx_data[54]", "bp_rx_data[53]", "bp_rx_data[52]", "bp_rx_data[51]", "bp_rx_data[50]",
  "bp_rx_data[49]", "bp_rx_data[48]", "bp_rx_data[39]", "bp_rx_data[38]", "bp_rx_data[37]",
]
reason = "bits of a received message that no message type uses"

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
