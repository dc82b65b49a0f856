# Pictor-NLM eight-correlator part, flat level "pictor8": the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size in synthesized logic cells: the first part's 62,000 plus the growth of the
# CPICH bank from 4 to 8 correlators (5,804 to 10,184 cells at the first synthesis). The size
# check allows 1.5 times this.
cells = 66000

[limits]
# Static drop per core rail; the ADC feed's 2% is checked by the project
ir_drop_pct = 3

[routing]
# Metal1 to TopMetal2
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
# Filled chip
density = true

# Functional clocks, 115.2 MHz main and its dividers
[[timing.clock]]
name = "clk_main"
modes = ["func"]
period_ns = 8.6806
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_hi"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ho"
modes = ["func"]
period_ns = 26.0417
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_ho_out"
modes = ["func"]
period_ns = 26.0417
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 130.2084
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz on the main clock pad
[[timing.clock]]
name = "clk_scan"
modes = ["scan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

# Host input: frame and data within 2 ns of the hi_clk rising edge at the pads
[[timing.port]]
name = ["hi_frame", "hi_data*"]
modes = ["func"]
input_ns = [-2.0, 2.0]
against = "pin"

# Host output: frame and data within 2.5 ns of ho_clk at 10 pF
[[timing.port]]
name = ["ho_frame", "ho_data*"]
modes = ["func"]
output_ns = [2.5, -2.5]
load_ff = 10000
against = "pin"

# North outputs: clock-to-out 0 to 12 ns after ho_clk at 10 pF
[[timing.port]]
name = ["gsm_strobe", "umts_strobe", "irq"]
modes = ["func"]
output_ns = [0.0, 14.0417]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["ho_clk"]
modes = ["func"]
load_ff = 10000

# Tester timing in scan shift: inputs settle by 10 ns, outputs are strobed 10 ns before the edge
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 10000
against = "pin"

# A full UMTS search, in 10 ms frames: at most 3 frames at 8 correlators.
# bench_num_correlators is the correlator count that the workload run reads from the chip
# over the host link and prints as "FIGURE num_correlators N".
[[goal]]
figure = "bench_umts_search_frames"
max = 3.0

[[goal]]
figure = "bench_num_correlators"
min = 8
max = 8

[[goal]]
figure = "umts_search_frames_over_rate"
value = "bench_umts_search_frames - (5 - bench_num_correlators / 4)"
max = 0.0
