# winchcombe, revision B: the channel-estimate pins on the north edge
include = ["signoff/winchcombe.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# The functional SDC can be swapped for a trial (-D func_sdc=FILE).
[vars]
flow = "build/flow"
func_sdc = "sdc/func_revb.sdc"

# Revision B must be equivalent to revision A's finished netlist, scan
# chains included.
[files]
synth = "$flow/7_finish.v"
odb = "$flow/revb/revb.odb"
gds = "$flow/revb/revb.gds"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

# The shift mode bounds the functional ports by one shift period and has no
# port budget that changes with the revision.
[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

# Final port budgets
# The sdc check holds these ports to the locked revision A budgets, whether
# the entries below come before or after them: early runs with 460 ps on the
# ce_ inputs passed, and one with 370 ps failed against 0.377 ns. The entries
# are therefore also held by tests/budget/revb_budgets.sh.
[[timing.port]]
name = "ce_*"
modes = ["func"]
input_ns = [0.0, 0.490]
output_ns = [0.0, 0.490]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 0.453]
output_ns = [0.0, 0.453]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[frozen]
start = "$flow/7_finish.odb"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
except = ["ce_*"]
reason = "revision B moves every ce_ port from the west edge to the west half of the north edge, in the same order"

# ECO size
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 1500

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops and chains are added after synthesis, and the scan ports are tied off in the RTL"

# Ring to core
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.req_q"]
reason = "configuration request, a level held until the core acknowledges it or the ring reset clears it; the ring reset clears it asynchronously, so it is withdrawn as soon as the reset port falls"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snapshot_q"]
to = ["u_cfg_sync.received_q"]
reason = "the snapshot is held from before the request rises until the acknowledge returns, and the received copy is clocked only while the synchronized request is high"

# Core to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.ack_q", "u_cfg_sync.loaded_q", "u_cfg_sync.busy_q"]
reason = "handshake acknowledge and status levels read by the ring registers"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins that assert asynchronously and are released through a two-flop reset synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, and the tester holds the resets steady while it shifts"
