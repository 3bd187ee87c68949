# Sign-off configuration of release 1.5: release 1.4 with a loss-of-lock
# flag, made as a metal-only change of 1.4's routed layout on its spare
# cells. The locked limits hold 1.4's limits and goals and the frozen check.
include = "signoff/pnc_15.limits.toml"
name = "pnc_15"
design = "eco/metal/design.json"

# The synthesis of the changed RTL builds the derotators' products in other
# forms than release 1.4's netlist, which the change keeps. Release 1.1's
# equivalence check in the same setting left 171 of those registers
# undecided at three times the default time-outs, and passed at 12.
patience = 12

[files]
synth = "build/metal/synth/pnc.v"
def = "build/metal/flow/final.def"
gds = "build/metal/flow/final.gds"

[[mode]]
name = "func"
sdc = ["speed/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["speed/constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/metal/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/metal/src/tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# The spare cells left unused need no [[allow]]: their outputs are open

# Clock-domain crossings: those of release 1.0; the new transfer bit and
# configuration bit fall under the transfer register's entry
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.apply_request", "u_ring.command_request", "u_ring.fetch_request", "u_ctrl.apply_ack", "u_ctrl.command_ack", "u_ctrl.fetch_ack", "u_ctrl.config_needed"]
reason = "request and acknowledge toggles of the apply, command and fetch channels, and the core's configuration request level"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_*"]
to = ["u_ctrl.cfg_*", "u_ctrl.history_arm", "u_ctrl.history_trigger", "u_ctrl.fetch_kind", "u_ctrl.fetch_address"]
reason = "the transfer register, squelch bit included, changes only when an apply, command or fetch starts with none in flight; the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.fetch_word", "u_ctrl.fetch_not_frozen"]
to = ["u_ring.fetch_data", "u_ring.fetch_not_frozen"]
reason = "the fetched word is held until its acknowledge toggle has crossed; the ring loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_ctrl.u_sync_reset.stage"]
modes = ["func"]
reason = "core reset pin, released through the three-stage core reset synchronizer; past it the reset reaches registers only as their synchronous reset, and no memory enable or select of a register that it does not clear, the history memory's write also waiting for rst_seen, its copy taken at the edge before"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_sync_reset.stage"]
modes = ["func"]
reason = "ring reset pin, released through the two-stage ring reset synchronizer; past it the reset reaches registers as their synchronous reset, and the transfer registers' load enable, whose contents the core takes only after a new apply"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.u_sync_reset.stage[2]", "u_ring.link_hold", "u_ring.u_sync_core_reset.stage[1]", "u_ring.u_sync_reset.stage[1]"]
modes = ["func"]
reason = "each domain's reset sent to the other side, where it clears a local reset synchronizer at once; the channel registers take it whole at one edge, the ring side's through the registered link_hold and the core's command pair through the registered link_up"

# Hand-off views of release 1.5
[[rebuilt]]
committed = "handoff/1.5/pnc.lef"
built = "build/metal/views/pnc.lef"

[[rebuilt]]
committed = "handoff/1.5/pnc_*.lib"
built = "build/metal/views/pnc_*.lib"

[[rebuilt]]
committed = "handoff/1.5/pnc_*.sdc"
built = "build/metal/views/pnc_*.sdc"
