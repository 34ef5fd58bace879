# FDB sign-off limits from the specification (revision A)

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 30,000 cells
cells = 60000

[timing]
# data nets, revision A
max_slew_ns = 1.2

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.04, 0.24]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.24]

# requests from the adjacent parser, west edge
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.1, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

# results and credits to and from the queue manager across the die, east edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# host register ring, south edge
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.1, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# one frame every three cycles, every frame learning
[[goal]]
figure = "bench_cycles_per_kframe"
max = 3000

# result within 7 cycles without contention
[[goal]]
figure = "bench_result_latency_cycles"
max = 7

# outline at RTL freeze: measured cell area plus macros at 52% utilization, 1.6:1, on whole rows and sites
[[goal]]
figure = "die_area_um2"
max = 5530000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65
