# Clock trees
# The IHP cells allow a fanout of 8, clock pins included, so leaf clusters hold eight sinks. A fixed distance
# between buffers made the tree builder string repeaters into 3.5 ns of insertion, so it chooses its own.
# Left to itself the builder aims at 84 ps of slew at the registers (slow corner), which at 56% utilization
# filled the core_clk leaves with 3.6 sinks on average and gave 2,731 tree cells for 7,013 sinks in release 3.0.
# Sign-off allows 150 ps at the typical corner, about 220 ps at the slow one, so the leaves aim at 150 ps and
# gather sinks over up to 100 um.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_slew 0.15 -max_skew 0.3
export PRE_CTS_TCL = $(FLOW_SETTINGS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SRAM data and address pins need about 1 ns of hold at the slow corner, so repair keeps 0.1 ns in hand there.
export HOLD_SLACK_MARGIN = 0.1
# The flow's timing reads setup more kindly than sign-off: by 0.27 ns on the worst path of run r22, and by 0.09 ns
# in release 3.0 (r48, +0.297 ns at global route, +0.209 ns at sign-off), once repairs read the slow corner's wire
# capacitance. Repair works on every path within 0.15 ns of a miss.
export SETUP_SLACK_MARGIN = 0.15

# Scheduled skew
# The tools' own options that build pin latencies as skew join the tree builder's arguments.
export CTS_ARGS += $(CTS_SCHEDULE_ARGS)
