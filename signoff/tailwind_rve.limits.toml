# Tailwind-RVE sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
# Gray pointers, the configuration bus and asynchronous inputs
max_delay_ns = 0.8

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.06667
uncertainty_ns = [0.008, 0.032]

[[timing.clock]]
name = "host_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# one tester clock on all three clock inputs
[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.150]

# host AXI, north edge, abutting PCIe controller
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# put and acknowledgment streams, south edge, across a channel
[[timing.port]]
name = "net_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# doorbells and completions, west edge
[[timing.port]]
name = "db_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "cq_*"
modes = ["func"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.48]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

# register ring, west edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

# scan pins to the tester, a quarter of the shift period
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeregfile_32x46 = 0.8
macro_mw.fakeregfile_64x64 = 1.0

# one 64 KB message, first to last put beat, one line per core cycle
[[goal]]
figure = "bench_drain_cycles"
max = 2048

# outline at RTL freeze: 336.96 x 168.48 um, the 2:1 die that the
# specification's 52% starting utilization gives to 12,402 um2 of standard
# cells and 14,100 um2 of macros over the core less the keep-out
[[goal]]
figure = "die_area_um2"
max = 56772
