# Extra bench runs beyond the twelve of the sign-off bench
# Each line of the list is one run's plusargs. The bench is built once, and THREADS runs go side by side.
EXTRA_RUNS_LIST ?= tests/cases/extra_runs.txt
EXTRA_RUNS_BUILD ?= $(PROJECT_ROOT)/build/extra-runs
EXTRA_RUNS_TIMEOUT ?= 120
# The speed grade's design file gives the core period: design_160.json for 6.25 ns
EXTRA_RUNS_DESIGN ?= design.json
EXTRA_RUNS_SELFTEST = $(EXTRA_RUNS_BUILD)-selftest

.PHONY: extra-runs extra-runs-selftest

extra-runs:
	scripts/extra_runs.sh $(EXTRA_RUNS_LIST) $(EXTRA_RUNS_BUILD) $(THREADS) $(EXTRA_RUNS_TIMEOUT) $(EXTRA_RUNS_DESIGN)

# A run that the bench's watchdog stops, and a run cut by the time-out, must each fail the target.
extra-runs-selftest:
	@mkdir -p $(EXTRA_RUNS_SELFTEST)
	printf '# stopped by the watchdog\n+test=workload +watchdog_us=5\n' > $(EXTRA_RUNS_SELFTEST)/watchdog.txt
	scripts/extra_runs.sh $(EXTRA_RUNS_SELFTEST)/watchdog.txt $(EXTRA_RUNS_SELFTEST)/watchdog $(THREADS) 60 \
	    > $(EXTRA_RUNS_SELFTEST)/watchdog.log; status=$$?; cat $(EXTRA_RUNS_SELFTEST)/watchdog.log; test $$status -eq 1
	grep -q '^FAIL  +test=workload +watchdog_us=5' $(EXTRA_RUNS_SELFTEST)/watchdog.log
	printf '# cut by the time-out\n+test=workload\n' > $(EXTRA_RUNS_SELFTEST)/timeout.txt
	scripts/extra_runs.sh $(EXTRA_RUNS_SELFTEST)/timeout.txt $(EXTRA_RUNS_SELFTEST)/timeout $(THREADS) 0.2 \
	    > $(EXTRA_RUNS_SELFTEST)/timeout.log; status=$$?; cat $(EXTRA_RUNS_SELFTEST)/timeout.log; test $$status -eq 1
	grep -q '^FAIL (no result: time-out' $(EXTRA_RUNS_SELFTEST)/timeout.log
	@echo "extra-runs-selftest: the bad runs failed as expected"
