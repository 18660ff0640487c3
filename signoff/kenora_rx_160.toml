# Kenora-RX sign-off configuration, 160 MHz speed grade, on the same layout
include = ["signoff/kenora_rx_160.limits.toml", "signoff/kenora_rx.sources.toml", "signoff/kenora_rx.common.toml", "signoff/kenora_rx.faults.toml"]
design = "design_160.json"
patience = 3

[vars]
results = "build/flow/results/ihp-sg13g2/kenora_rx/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kenora_rx_func.sdc"]
vars = { CORE_PERIOD = "6.25" }

[[mode]]
name = "shift"
sdc = ["constraints/kenora_rx_shift.sdc"]
