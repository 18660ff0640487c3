# ECO stage settings, read by the Makefile

# Slack that the stage leaves at every mode and corner, in ns
# They cover the stage's error against sign-off. On the damaged layout of run r19, at the endpoints within 0.6 ns
# of a setup miss and 0.15 ns of a hold miss, the stage read setup at most 0.017 ns and hold at most 0.004 ns
# better.
ECO_SETUP_MARGIN = 0.02
ECO_HOLD_MARGIN = 0.01

# Netlist edits of a later ECO, a Tcl script sourced ahead of the repair (empty for none)
ECO_EDIT_TCL =
