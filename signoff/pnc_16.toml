# Sign-off configuration of release 1.6: release 1.5's function with a
# 64-word delay line and a 128-word history on smaller memories, at
# 1.125 GHz in an outline of its own, with the derivative's locked limits
# and goals
include = "signoff/pnc_16.limits.toml"
name = "pnc_16"
design = "short/design.json"

[files]
synth = "build/short/synth/pnc.v"
def = "build/short/flow/final.def"
gds = "build/short/flow/final.gds"

[[mode]]
name = "func"
sdc = ["short/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["short/constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/short/src/tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/short/src/tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# A new outline: the hub places its copies anew from 1.6's LEF, so pins
# and outline move, but the ports and the order of the pins along each
# edge stay release 1.5's. The start is 1.5's final DEF without its
# memories (short/start_def.py), which 1.6's LEFs don't hold.
[frozen]
start = "build/short/start.def"
keep = ["ports", "pin_order"]
reason = "the hub's wiring to the block keeps release 1.5's ports and their order along each edge; the outline and pin places are new"

# The spare cells need no [[allow]]: their outputs are open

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
reason = "core reset pin, released through the three-stage core reset synchronizer; past it the reset reaches registers only as their synchronous reset, and no memory enable or select of a register that it does not clear, the history memory's enables also waiting for its copy taken at the falling clk edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_sync_reset.stage"]
modes = ["func"]
reason = "ring reset pin, released through the two-stage ring reset synchronizer; past it the reset reaches registers only as their synchronous reset, and the ring's channels only through the registered link_hold"

[[crossing]]
scheme = "reset"
from = ["u_ctrl.u_sync_reset.stage[2]", "u_ring.link_hold", "u_ring.u_sync_core_reset.stage[1]", "u_ring.u_sync_reset.stage[1]"]
modes = ["func"]
reason = "each domain's reset sent to the other side, where it clears a local reset synchronizer at once; the channel registers take it whole at one edge, the ring side's through the registered link_hold and the core's command pair through the registered link_up"


# Hand-off views of release 1.6
[[rebuilt]]
committed = "handoff/1.6/pnc.lef"
built = "build/short/views/pnc.lef"

[[rebuilt]]
committed = "handoff/1.6/pnc_*.lib"
built = "build/short/views/pnc_*.lib"

[[rebuilt]]
committed = "handoff/1.6/pnc_*.sdc"
built = "build/short/views/pnc_*.sdc"
