# Clock trees
# The IHP cells allow a fanout of 8, clock pins included, so leaf clusters hold eight sinks. A fixed distance
# between buffers made the tree builder string repeaters into 3.5 ns of insertion, so it chooses its own.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.3
export PRE_CTS_TCL = $(FLOW_SETTINGS)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SETTINGS)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# SRAM data and address pins need about 1 ns of hold at the slow corner, so repair keeps 0.1 ns in hand there.
export HOLD_SLACK_MARGIN = 0.1
# The flow's timing reads setup more kindly than sign-off, by 0.27 ns on the worst path of run r22, so repair works
# on every path within 0.3 ns of a miss.
export SETUP_SLACK_MARGIN = 0.3

# Scheduled skew
# The tools' own options that build pin latencies as skew join the tree builder's arguments.
export CTS_ARGS += $(CTS_SCHEDULE_ARGS)
