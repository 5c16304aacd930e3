# winchcombe, revision A
include = ["signoff/winchcombe.limits.toml", "signoff/feed_points.toml"]
design = "design.json"

# Another build folder or an earlier database can be judged while working
# (-D final=6_route).
[vars]
flow = "build/flow"
final = "7_finish"

[files]
synth = "$flow/1_synth.v"
odb = "$flow/$final.odb"
gds = "$flow/$final.gds"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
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
