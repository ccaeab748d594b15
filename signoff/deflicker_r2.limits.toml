# Deflicker unit, revision 2 (reduced outline): the specification's limits, as revision 1

kind = "block"
kit = "ihp-sg13g2"

# Ceiling for the size check: twice the planned 32,000 standard cells,
# because synthesis settings alone move the count by half.
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# CLOCK

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS, FUNCTIONAL MODE
# Each interface's budget holds in both directions.

[[timing.port]]
name = ["ana_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["cin_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["cout_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["cfg_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# PORT BUDGETS, SCAN SHIFT MODE

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# DRIVERS AND LOADS, EVERY MODE

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT AND LATENCY
# The sustained run keeps both input streams valid and the output ready.
# Accepted beats per 1000 cycles, from the first to the last beat of each stream.

[[goal]]
figure = "bench_ana_pixels_per_kcycle"
min = 1000

[[goal]]
figure = "bench_cout_pixels_per_kcycle"
min = 1000

# Cycles from a cin beat accepted to its cout beat valid, worst over the run.

[[goal]]
figure = "bench_correction_latency_cycles"
max = 12

# OUTLINE
# Revision 1's die less a north strip of 5% of its height: at most 95% of
# 4,351,400 um2, with the width unchanged.

[[goal]]
figure = "die_area_um2"
max = 4133830
