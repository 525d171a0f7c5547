# Menton-FSC sign-off limits

kind = "block"
kit = "asap7"

# Size ceiling, twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# Signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full activity
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.0

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# Scan shift clock
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# Command ports
[[timing.port]]
name = ["cmd*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Response ports
[[timing.port]]
name = ["rsp*"]
modes = ["func"]
output_ns = [0.0, 0.50]
load_ff = 4.0

# Memory link
[[timing.port]]
name = ["mem*"]
modes = ["func"]
input_ns = [0.0, 0.60]
output_ns = [0.0, 0.60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Clock, reset and scan ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Slowest bank on the sustained workload, in million commands a second
[[goal]]
figure = "bench_bank_mcmd_per_s"
min = 893.0

# Uncontended hit latency in cycles
[[goal]]
figure = "bench_hit_latency_cycles"
max = 9

# Outline frozen at RTL freeze: 52% starting utilization, 1.6:1, long side west to east
[[goal]]
figure = "die_area_um2"
max = 44300.0
