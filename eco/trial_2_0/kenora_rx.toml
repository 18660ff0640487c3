# Sign-off of the metal-only trial ECO on the routed layout of release 2.0
# Same checks and limits as the release. The make rules of eco/metal set both folders: results for the ECO's
# layout and base for the released one.
include = ["signoff/kenora_rx.toml"]
name = "kenora_rx-trial_2_0"

[vars]
base = "build/metal_eco/base_2_0"

# Two spare inverters of one group re-drive a net of each clock domain, so the logic keeps its function with
# one inverter pair a net, which the logic comparison accepts.
[frozen]
start = "$base/6_final.def"
keep = ["logic", "placement", "clock_tree", "pins", "outline", "base_layers"]
reason = "metal-only ECO on the routed layout of release 2.0: spare cells are reconnected and only metal and via layers change"
