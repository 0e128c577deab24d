# Potomac-RIM sign-off limits for the level `rim`, from the Statement of Work.
# Each number cites the requirement it comes from. Names (level, modes, clocks,
# port prefixes) are those of the architecture, section 1.

kind = "block"
kit = "ihp-sg13g2"
# Planned size: about 32,000 cells placed. Held as a ceiling of twice that,
# since synthesis settings alone move the count by about half.
cells = 64000

[limits]
# Physical Requirements: static IR drop within 3% per rail.
ir_drop_pct = 3

[routing]
# Physical Requirements: signals on Metal1 to Metal5; power grid on Metal5 and
# TopMetal1; TopMetal2 stays with the SoC.
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# Every clock-domain crossing and asynchronous input is bounded by at most one
# core clock period (architecture, section 5).
max_delay_ns = 8.695

# Core clock: 115 MHz at the slow corner; setup uncertainty 0.26 ns, hold 50 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# Scan shift at 25 MHz on the core clock.
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Ring clock: 25 MHz, asynchronous to the core; setup uncertainty 0.8 ns,
# hold 50 ps; the same in scan shift.
[[timing.clock]]
name = "ring_clk"
period_ns = 40.0
uncertainty_ns = [0.05, 0.8]

# I/O budgets: 3.5 ns input delay on the sample bus (the neighbour abuts).
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 3.5]

# 3.5 ns output delay on the residual bus (the neighbour abuts).
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.5]

# 20 ns on the ring ports, in every mode (the ring clock is 25 MHz in both).
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The clock ports are driven by the SoC's clock distribution.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sg13g2_buf_8"

# Every other port, and the sample and residual buses in scan shift: half of
# the period of the clock its delay refers to; driven by a small buffer as from
# a neighbour's register, and loaded by a neighbour's input and a short wire.
[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Memories: eight SRAM macros, raw chirp buffers and dechirp banks.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Throughput: one burst per chirp from all four channels within the 3,680
# cycles of a 32 us chirp interval. The bench prints 'FIGURE engine_cycles N',
# the most core cycles the engine spent on any one chirp of the workload.
[[goal]]
figure = "bench_engine_cycles"
max = 3680

# Fixed latency: a sample leaves exactly two chirp intervals (7,360 cycles)
# after it arrives. The bench prints 'FIGURE latency_min_cycles N' and
# 'FIGURE latency_max_cycles N' over every sample of the workload.
[[goal]]
figure = "bench_latency_min_cycles"
min = 7360

[[goal]]
figure = "bench_latency_max_cycles"
max = 7360

# Outline, fixed at RTL freeze: about four times as wide as tall at a starting
# utilisation of 47% of the frozen cell and macro area. Die 4,672.32 x
# 1,179.36 um (core 4,656.96 x 1,164.24 um with its pin margins).
[[goal]]
figure = "die_area_um2"
max = 5510348
