# Sign-off configuration of release 1.1: the output squelch ECO on release
# 1.0's final routed database, with release 1.0's limits
include = "signoff/pnc.limits.toml"
name = "pnc_eco"
design = "eco/design.json"

# The resynthesis of the patched RTL builds the derotators' products in
# other forms than 1.0's netlist, and the equivalence check needs about
# 48 minutes to prove those registers (171 of them were left undecided at
# three times the default time-outs)
patience = 12

[files]
synth = "build/eco/synth/pnc.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement, and the ECO appends its flops to them"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# Release 1.0's final layout, unchanged but for the ECO's additions
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_ring.shadow_squelch*", "u_ring.xfer_squelch*", "u_ctrl.cfg_squelch*", "u_pll.locked_delay*"]
reason = "the six squelch flops are the clock trees' only new sinks: each is hung on the leaf clock net of its neighbours with the same gating"

# The ECO's own targets: twice the plan's estimate of 70 cells, no start
# cell moved or resized, and only the nets whose pins changed routed again
[[goal]]
figure = "cells_added"
max = 140

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300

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

# Hand-off views of release 1.1
[[rebuilt]]
committed = "handoff/1.1/pnc.lef"
built = "build/eco/views/pnc.lef"

[[rebuilt]]
committed = "handoff/1.1/pnc_*.lib"
built = "build/eco/views/pnc_*.lib"

[[rebuilt]]
committed = "handoff/1.1/pnc_*.sdc"
built = "build/eco/views/pnc_*.sdc"
