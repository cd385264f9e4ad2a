# ----------------------------------------------------------------------------
# fdu_1200.limits.toml  Sign-off limits of the 1.2 GHz grade
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR analysis macro power, scaled from 1.1 GHz
[power]
macro_mw.fakeram_256x128  = 6.6
macro_mw.fakeram7_64x256  = 4.4

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "bp_clk"
modes          = ["func"]
period_ns      = 1.28
uncertainty_ns = [0.008, 0.027]

# Scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# West, descriptor link, as at 1.1 GHz
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.36]

# East, verdict link, as at 1.1 GHz
[[timing.port]]
name      = "verdict_*"
modes     = ["func"]
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

# North, backplane links
[[timing.port]]
name      = "bp_rx_*"
modes     = ["func"]
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.70]

[[timing.port]]
name      = "bp_tx_*"
modes     = ["func"]
input_ns  = [0.0, 0.64]
output_ns = [0.0, 0.70]

# Every port, every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Throughput, latency and rebuild
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_peak_lookups_per_kcycle"
min    = 1000

[[goal]]
figure = "bench_lookups_per_kcycle"
min    = 541

[[goal]]
figure = "bench_latency_cycles"
max    = 10

[[goal]]
figure = "bench_rebuild_cycles"
max    = 40000

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die of the RTL freeze, 338.04 x 159.57 um, sized for 48% utilization
[[goal]]
figure = "die_area_um2"
min    = 53900
max    = 53950
