# Decoupling
# Decap cells take the free sites here, before the detailed route, so that the router sees their Metal1 and keeps
# its spacing to it. Added as fillers after the route, their spacing to the router's pin shapes is left to chance.
analyze_power_grid -net VDD
insert_decap -target_cap $::env(DECAP_TARGET_CAP) -cells $::env(DECAP_CELLS)
global_connect
