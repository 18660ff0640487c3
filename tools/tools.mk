# Tools of the flow, read by the Makefile
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
VIEWER_EXE ?= openroad

# Synthesis
SYNTH_RUN = $(SYNTH_EXE) $(PROJECT_ROOT)/tools/synth.tcl

# Layout
# The flow's make runs every stage with the layout tool in place of OpenROAD.
export OPENROAD_EXE = $(PNR_EXE)
export PNR_TOOL = laypnr
PNR_RUN = $(PNR_EXE) -exit

# The layout tool builds the SRAM clock pins' latencies as skew
export CTS_SCHEDULE_ARGS = -latency_as_skew

# The layout tool's hold repair also pads ends that meet the margin narrowly. The ECO stage repairs only the ends
# that miss it.
export ECO_HOLD_REPAIR_ARGS = -hold_missed_only

# A metal-only ECO must add no cell. By default laypnr's detailed_route cures an antenna violation with a repeater
# or a diode where a metal bridge does not serve; -bridge_antennas keeps it to metal bridges.
export METAL_ECO_ROUTE_ARGS = -bridge_antennas

# Simulation
RESET_XCHECK_SIM = poppy sim --timescale 1ns/1ps -DFUNCTIONAL -f $(1) --top reset_xcheck_tb --seed $(2)

# Equivalence
EQUIV_RUN = PNR_EXE=$(PNR_EXE) $(PROJECT_ROOT)/tools/equiv.sh
EQUIV_NETLISTS_RUN = $(PROJECT_ROOT)/tools/equiv_netlists.sh

# A proof in the work folder $(1) that ended with the netlists found different
EQUIV_FOUND_DIFFERENT = grep -q '^NOT-EQUIVALENT' $(1)/eqcheck.out
