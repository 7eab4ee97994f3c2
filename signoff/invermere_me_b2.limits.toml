# revision B2 of release 1.2: metal-only change on revision B1 (the BIST status mend completed), with its limits
kind = "block"
kit = "asap7"
# ceiling: twice the 50,000-instance estimate
cells = 100000

[timing]
max_delay_ns = 0.943

# core clock
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# configuration ring clock
[[timing.clock]]
name = "clk_ring"
modes = ["func", "capture", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# test clock
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# window fill
[[timing.port]]
name = "win_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# jobs and current samples
[[timing.port]]
name = "job_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# results
[[timing.port]]
name = "res_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# configuration ring
[[timing.port]]
name = "ring_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# test access port
[[timing.port]]
name = "td*"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "tms"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# the tap reset is timed against tck, so recovery and removal are checked
[[timing.port]]
name = "trst_n"
modes = ["func", "shift", "capture", "mbist"]
input_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan access, timed in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clocks, resets and every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[limits]
# 3% per rail at 1.25 times the workload's power; static drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the heaviest draw: one step with every lane busy, from the bench's workload run
[power]
from_ns = "busy_from_ns"
to_ns = "busy_to_ns"
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.5

# one eight-neighbor step on 32x32, first lane cycle to last: ceil(8/lanes) x 64,
# with the three lanes that trial synthesis set
[[goal]]
figure = "bench_step_cycles"
max = 192

# step loop, last window read of a step to the job's next window read
[[goal]]
figure = "bench_loop_cycles"
max = 16

# memory BIST through the TAP, start to done
[[goal]]
figure = "bench_mbist_cycles"
max = 4000

# outline fixed at the gated design's RTL freeze: 53% utilization, 280.32 x 198.18 um die
[[goal]]
figure = "die_area_um2"
max = 55554

# a metal-only revision keeps every cell of its start in its place
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
