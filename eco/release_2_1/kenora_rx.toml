# Sign-off of release 2.1: the training fix in metal and via layers on the routed layout of release 2.0
# Same checks and limits as the release. The make rules of eco/metal set results to the ECO's layout and base to
# the released one, and put the synthesized netlist of the patched RTL into the ECO's results as 1_2_yosys.v.
include = ["signoff/kenora_rx.toml"]
name = "kenora_rx-release_2_1"

[vars]
base = "build/metal_eco/base_2_0"

# Spare cells and existing gates are reconnected, so the logic changes, and nothing else may.
[frozen]
start = "$base/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "metal-only functional ECO on the routed layout of release 2.0: spare cells and the reference enables of training are reconnected, and only metal and via layers change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Set before the first route of the change, when eco/release_2_1/changes.txt touched 41 nets (every net that a
# changed pin leaves or joins, the 14 new ones included). The router also moves wires of nearby nets aside, so the
# goal allows half as many again. The final change moves one data input to another copy of the reset and touches
# 42 nets; the goal was kept.
[[goal]]
figure = "nets_rerouted"
max = 62
