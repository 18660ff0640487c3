# Faults of release 4.0 at the ports, each planted again in a copy of the project, where the top-level
# testbench run that checks its rule must fail

[[fault]]
patch = "tests/faults/01_apply_boundary.patch"
fails = "bench:run/test=skew,seed=9,verilator+rand+reset+2,verilator+seed+92"

[[fault]]
patch = "tests/faults/02_training_reference.patch"
fails = "bench:run/test=skew,seed=9,verilator+rand+reset+2,verilator+seed+92"

[[fault]]
patch = "tests/faults/03_timing_retry.patch"
fails = "bench:run/test=skew,seed=9,verilator+rand+reset+2,verilator+seed+92"

[[fault]]
patch = "tests/faults/04_integrator_range.patch"
fails = "bench:run/test=precursor,ppm=100"

[[fault]]
patch = "tests/faults/05_sync_with_locks.patch"
fails = "bench:run/test=resets,verilator+rand+reset+2,verilator+seed+7"

[[fault]]
patch = "tests/faults/06_dark_lane_lock.patch"
fails = "bench:run/test=dark,ppm=1000"

[[fault]]
patch = "tests/faults/07_search_window.patch"
fails = "bench:run/test=skew,seed=9,verilator+rand+reset+2,verilator+seed+92"

[[fault]]
patch = "tests/faults/08_first_access_after_cfg_reset.patch"
fails = "bench:run/test=resets,verilator+rand+reset+2,verilator+seed+7"

[[fault]]
patch = "tests/faults/09_apply_repeat_after_cfg_reset.patch"
fails = "bench:run/test=resets,verilator+rand+reset+2,verilator+seed+7"
