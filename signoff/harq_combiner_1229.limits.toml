# harq_combiner_1229: limits of the 1,228.8 MHz grade, from the specification

kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 2.0              # static drop on each rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x128 = 1.67 # each SRAM at full access rate, 1,228.8 MHz

[timing]
max_delay_ns = 0.8138          # crossings and asynchronous inputs: one core period

# core clock, functional mode: 1,228.8 MHz, ten times the sample rate
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138
uncertainty_ns = [0.010, 0.030]

# APB clock, functional mode
[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# every clock in scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# APB from the distant control fabric, north edge
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# demapper (west) and LDPC decoder (east) on the core clock
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# functional ports in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained input, one word a cycle
[[goal]]
figure = "bench_llr_words_per_kcycle"
min = 990

# final LLR to first soft bit, URLLC HARQ-ACK budget
[[goal]]
figure = "bench_output_latency_cycles"
max = 16
