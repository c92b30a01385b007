# Frome-SF, 900 MHz speed grade: the same block, outline, pins and cluster as the 800 MHz part.
# The core clock's period is 1.111 ns at SS (0.63 V, 100 C). The port budgets are those of the
# 800 MHz part in picoseconds, since the cluster's wires and the neighbours' launching and
# capturing registers are unchanged. The ring (200 MHz, asynchronous) and scan shift (100 MHz)
# are unchanged, and every mode bounds the crossings to one core period. Each SRAM is assumed
# at 6.75 mW, its 6 mW at 800 MHz scaled with the access rate.
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.75

[timing]
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_round_cycles"
max = 2.0

[[goal]]
figure = "bench_snoop_latency"
max = 7

[[goal]]
figure = "macro_area_um2"
min = 11235

[[goal]]
figure = "die_area_um2"
max = 37057
