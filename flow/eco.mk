# ECO stage settings, read by the Makefile

# Slack that the stage leaves at every mode and corner, in ns
# They cover the stage's error against sign-off (specification, "ECO stage"). On the layouts of runs r22 and r27 the
# stage read the worst setup slack of a mode and corner at most 0.005 ns better than sign-off and the worst hold
# slack at most 0.013 ns better. On the first layout at 6.25 ns (scratch build s160) it read the worst setup
# slack 0.021 ns better (+0.035 against +0.014 ns, on the core reset's wire to an SRAM read flop), so each margin
# is about twice the larger figure of its side.
ECO_SETUP_MARGIN = 0.05
ECO_HOLD_MARGIN = 0.025

# Netlist edits of a later ECO, a Tcl script sourced ahead of the repair (empty for none)
ECO_EDIT_TCL =
