# Revision B1 of release 1.2: a metal-only repair of revision B0
# (build/b0/flow) with B0's spare cells, and the IDCODE version 3.
# The bump sources are the same M9 strap points as release 1.2's.
include = ["signoff/invermere_me_b1.limits.toml", "signoff/power_sources.toml"]
design = "b1/design.json"

[files]
synth = "build/b1/synth/invermere_me.v"
def = "build/b1/flow/final.def"
gds = "build/b1/flow/invermere_me.gds"

# modes, each held by case analysis on the mode registers, and all but
# shift on scan_en
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Shift is read with scan_en free, so that scan_en is timed to every scan
# flop and clock gate, and the TAP's data shift gate is held open.
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { free_scan_enable = "1", tap_gate_open = "1" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# macros
# The kit ships no model for the fakeram7 macros, and its fakeram_256x64 model
# merges writes into the old word, so the testbench models stand in for all three.
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the shifted bit for half a cycle where a chain passes between clock branches"

[[allow]]
what = "latch"
names = ["spare_*.u_lockup"]
reason = "each spare group holds one lockup latch for a later metal fix that stitches a flop onto a chain across a clock branch; its inputs are tied low and its output is open"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req", "u_mbist.bist_done", "u_sync_bist_done.stage2_q", "u_mbist.bist_active", "bist_fail_any", "u_ring.req", "u_ring.ack", "u_ring.lambda_loaded", "u_fill.win_loaded", "u_rst_stage_core.rst", "u_intake.job_error"]
reason = "single bits that change once per handshake or event, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cross_lambda", "u_ring.cross_qp", "u_ring.cross_data"]
reason = "the ring's write is held from before the request rises until the acknowledge returns, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.cycles", "u_mbist.bist_pass", "u_mbist.fail"]
reason = "the TAP captures BIST status only while its synchronized done is high, and a run, which clears and counts the status, starts only once that copy, synchronized back into clk, reads low. A low copy shows only that the TAP read low two clk edges earlier, so a clear of done within a round trip after its rise, followed by a start, can still let a capture take counting status under done; revision B2 closes this"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ring_n"]
modes = ["func", "mbist"]
reason = "each reset is sampled by its own reset_sync in its domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives each reset straight from its pin through the reset_sync bypass"

[[crossing]]
scheme = "other"
from = ["win_valid", "win_addr", "win_last", "win_data", "job_valid", "job_last", "job_data", "res_ready", "ring_in_valid", "ring_in_data", "ring_out_ready"]
modes = ["shift"]
reason = "shift is read with scan_en free to time scan_en itself, but the tester holds scan_en high and every functional input steady while shifting, so the port registers take their scan inputs and never these ports"

# committed copies of generated files
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/flow/power_sources.toml"

# a metal-only revision keeps every cell of its start where it stands,
# fill included, and changes only the wiring; the goals of no cell added,
# removed, moved or resized are the revision's limits
[frozen]
start = "build/b0/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
