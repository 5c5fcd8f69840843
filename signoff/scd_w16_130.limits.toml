# Sea-clutter decorrelator derivative, level scd-w16 at the 130 MHz grade (1024x16 two-port macros): the specification's targets

kind = "block"
kit = "ihp-sg13g2"
cells = 44000                   # ceiling: twice the planned size, 22,000 logic cells at STAT_COUNT 17

[limits]
ir_drop_pct = 3                 # static drop on each rail

[routing]
top_layer = "Metal5"            # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"  # grid on Metal5 and TopMetal1, TopMetal2 left to the chip

[timing]
max_delay_ns = 7.692            # crossings between clk and pclk settle within one clk period

# Clocks by mode: clk 130 MHz and pclk 50 MHz in func, both 25 MHz in shift

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets by interface, both directions, both modes

[[timing.port]]
name = "vid_in_*"               # west edge, pulse-compression block
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hist_in_*"              # north edge, memory fabric
modes = ["func", "shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "hist_out_*"             # north edge, memory fabric
modes = ["func", "shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "vid_out_*"              # east edge, scan converter
modes = ["func", "shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"                  # south edge, APB on pclk
modes = ["func", "shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Bench figures

[[goal]]
figure = "bench_latency_cycles"     # sample to output video without stalls
min = 18
max = 18

[[goal]]
figure = "bench_beats_per_kcycle"   # sustained input beats per 1,000 clk cycles
min = 1000

# Outline by the 53% rule with ten 1024x16 macros (1.552 mm2) and about 0.431 mm2 of
# synthesized cells: core about 2,369 x 1,579 um at 3:2, die about 2,403 x 1,602 um

[[goal]]
figure = "die_area_um2"
max = 3870000
