# Rosefish-CRE accumulator block, ASAP7, one flat level.
kind = "block"
kit = "asap7"
cells = 100000                     # ceiling: twice the first plan of 50,000 instances (about 70,000 after synthesis)

[limits]
ir_drop_pct = 2.0                  # static drop per rail

[routing]
top_layer = "M7"                   # signals M1 to M7
top_supply_layer = "M7"            # the chip's M8 and M9 grid feeds the block

[timing]
max_delay_ns = 0.909               # crossings and asynchronous inputs: one core period

[power]
corner = "SS"                      # targets are at SS, 0.63 V, 100 C
macro_mw.fakeram_256x128 = 3.0     # each SRAM at full rate, for IR analysis

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# GOALS
[[goal]]
figure = "bench_seq_beats_per_cycle"   # sequential fragment, carry sweeps excluded
min = 1.0

[[goal]]
figure = "bench_wb_latency_cycles"     # ingress acceptance to store write-back, no contention
max = 7

[[goal]]
figure = "die_area_um2"                # outline frozen with the RTL: 273.024 x 181.98 um at 53% of the L
min = 49650
max = 49700
