# Release pnc_15: release 1.4 with a loss-of-lock flag, made as a metal-only
# change of release 1.4's routed layout. 1.4's limits and goals (core clock
# at 1.25 GHz, port budgets, margins, power, cell area, drop, die), and the
# frozen check that makes the change metal-only
include = "signoff/pnc_14.limits.toml"

# The same cells in the same places, fill too, the same clock tree, ports,
# pins and outline as release 1.4; the change stays on M1 to M4 and V1 to
# V3, so the masks from V4 up, the supply grid included, are 1.4's
[frozen]
start = "build/speed/flow/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = []
reason = "metal-only change of release 1.4: wafers held before their metal layers take it on 1.4's spare cells, with the masks from V4 up unchanged"
