# Kenora-RX sign-off configuration, 140 MHz speed grade
include = ["signoff/kenora_rx.limits.toml", "signoff/kenora_rx.sources.toml", "signoff/kenora_rx.common.toml", "signoff/kenora_rx.faults.toml"]
design = "design.json"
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
vars = { CORE_PERIOD = "7.142" }

[[mode]]
name = "shift"
sdc = ["constraints/kenora_rx_shift.sdc"]
