# Sign-off configuration of the flat block pnc
include = "signoff/pnc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pnc.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Clock-domain crossings: every toggle crosses through its own synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_request", "u_ring.command_request", "u_ring.fetch_request", "u_ctrl.apply_ack", "u_ctrl.command_ack", "u_ctrl.fetch_ack", "u_ctrl.config_needed"]
reason = "request and acknowledge toggles of the apply, command and fetch channels, and the core's configuration request level"

# Data held by its sender until the toggle that announces it has crossed
[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_*"]
to = ["u_ctrl.cfg_*", "u_ctrl.history_arm", "u_ctrl.history_trigger", "u_ctrl.fetch_kind", "u_ctrl.fetch_address"]
reason = "the transfer register changes only when an apply, command or fetch starts with none in flight; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.fetch_word", "u_ctrl.fetch_not_frozen"]
to = ["u_ring.fetch_data", "u_ring.fetch_not_frozen"]
reason = "the fetched word is held until its acknowledge toggle has crossed; the ring loads it on the synchronized acknowledge"

# Resets: asserted at once, released through the destination's synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl.u_sync_reset.stage"]
modes = ["func"]
reason = "core reset pin, released through the three-stage core reset synchronizer; its output, asserted between two edges, also reaches the history memory's enables through logic, which releases 1.5.1 and 1.6.1 take through registers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_sync_reset.stage"]
modes = ["func"]
reason = "ring reset pin, released through the two-stage ring reset synchronizer; through link_reset it also selects ring registers that it does not clear between two edges, which releases 1.5.1 and 1.6.1 take through the registered link_hold"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.u_sync_reset.stage[2]", "u_ring.link_hold", "u_ring.u_sync_core_reset.stage[1]", "u_ring.u_sync_reset.stage[1]"]
modes = ["func"]
reason = "each domain's reset sent to the other side, where it clears a local reset synchronizer that closes that side's channel ends; its output there, asserted between two edges, also selects channel registers that it does not clear (taken through registers from releases 1.5.1 and 1.6.1)"
# Hand-off views: the committed copies equal the ones that make views builds
[[rebuilt]]
committed = "handoff/pnc.lef"
built = "build/views/pnc.lef"

[[rebuilt]]
committed = "handoff/pnc_*.lib"
built = "build/views/pnc_*.lib"

[[rebuilt]]
committed = "handoff/pnc_*.sdc"
built = "build/views/pnc_*.sdc"
