# boracite-agr: the specification's limits for the flat block (level agr)
kind = "block"
kit = "asap7"
cells = 96000                  # twice the planned 48,000 cells

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M2 to M7
top_supply_layer = "M9"        # M8 and M9 carry the power mesh

[power]
macro_mw.fakeram_256x64 = 2.5  # row bitmap SRAM, per instance
macro_mw.fakeram7_256x32 = 1.2 # deadline SRAM
macro_mw.fakeram7_256x34 = 1.2 # tile count SRAM
macro_mw.fakeram7_64x256 = 1.2 # descriptor SRAM
macro_mw.fakeram7_128x64 = 1.2 # reissue queue SRAM

[timing]
max_delay_ns = 1.25            # longest bound on a crossing or an asynchronous input

# Clocks by mode. The engine and fabric clocks are asynchronous in func;
# both pins carry the 100 MHz tester clock in shift.
[[timing.clock]]
name = "eng_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Port budgets by interface, func mode. Each figure holds for both
# directions of that interface's handshake.
[[timing.port]]
name = ["arr*"]
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["rel_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Test pins in func mode, against the engine clock
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Scan shift: tester budgets as a share of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads at every port, clocks and resets included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload, arrivals spread over the six banks that trial
# synthesis set: peak is one record per bank every two cycles, 3 per cycle
[[goal]]
figure = "bench_arrivals_per_cycle"
min = 2.85

# Arrival record to tile release without contention, worst run
[[goal]]
figure = "bench_max_release_latency_cycles"
max = 11

# Outline fixed at RTL freeze: die 272.16 x 136.08 um, neither to grow nor
# to shrink, so the pins stay where the transaction layer's bundles meet them
[[goal]]
figure = "die_area_um2"
min = 37035.52
max = 37035.54

# Hold margin for the chip: the two copies are timed flat in the chip, where
# hold inside a block has read 4 to 6 ps worse on this kit than in the block
# alone. Worst hold slack over both modes and every corner, after the 8 ps
# hold uncertainty, keeps the upper end of that gap.
[[goal]]
figure = "hold_slack_ns"
min = 0.006
