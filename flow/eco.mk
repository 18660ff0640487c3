# ECO stage settings, read by the Makefile

# Slack that the stage leaves at every mode and corner, in ns
# They cover the stage's error against sign-off (specification, "ECO stage"). On the layouts of runs r22 and r27 the
# stage read the worst setup slack of a mode and corner at most 0.005 ns better than sign-off and the worst hold
# slack at most 0.013 ns better. At 6.25 ns two more errors showed. On the scratch layout s160 the stage read the
# core reset's wire 0.021 ns better than sign-off, and on run r42 its repair session read +0.099 ns on the LMS
# write-back of channel 3 where the stage's timing after the route read -0.028 ns, 0.127 ns apart. The setup
# margin is twice the stage's error against sign-off, and the repair aims the allowance above it to cover the
# repair session's own error.
ECO_SETUP_MARGIN = 0.05
ECO_SETUP_ALLOWANCE = 0.10
ECO_HOLD_MARGIN = 0.025
# The hold repair aims above its margin too. On the first layout of the mended RTL three output ends that the repair
# left at +0.026 ns read +0.020 ns once their nets were routed again.
ECO_HOLD_ALLOWANCE = 0.01

# Netlist edits of a later ECO, a Tcl script sourced ahead of the repair (empty for none)
ECO_EDIT_TCL =
