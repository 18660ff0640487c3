# Project checks of the targets that sign-off does not measure
# RESULTS and FLOW_BUILD come from the Makefile. The simulator commands (RESET_XCHECK_SIM) come from tools/tools.mk.
CHECKS_BUILD ?= $(PROJECT_ROOT)/build/checks
CHECK_THREADS ?= 4
PYTHON ?= python3
OPENROAD_VIEW ?= openroad

FLOORPLAN_DEF ?= $(RESULTS)/3_place.def
LAYOUT_LOGS = $(FLOW_BUILD)/logs/ihp-sg13g2/$(TOP)/base
MACRO_LEFS = $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
             $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
CLOCK_DEF ?= $(firstword $(wildcard $(RESULTS)/6_final.def $(RESULTS)/5_eco.def $(RESULTS)/5_route.def \
                                    $(RESULTS)/5_1_grt.def $(RESULTS)/4_cts.def))
CLOCK_SPEF ?= $(if $(filter %/6_final.def,$(CLOCK_DEF)),$(wildcard $(RESULTS)/6_final.spef))
HOLD_DEF ?= $(CLOCK_DEF)
SCAN_DEF ?= $(firstword $(wildcard $(RESULTS)/5_eco.def $(RESULTS)/5_route.def $(RESULTS)/5_1_grt.def $(RESULTS)/4_cts.def \
                                   $(RESULTS)/3_place.def))
SCAN_NETLIST ?= $(or $(wildcard $(RESULTS)/6_final.v),$(CHECKS_BUILD)/scan/latest.v)
XCHECK_SEEDS ?= 1 2 3

# An ECO keeps the released placement, so its floorplan is checked against the released synthesis. CI stops after
# placement and clears FLOORPLAN_FINAL_DEF, and the report then says that the final utilization was not measured.
FLOORPLAN_SYNTH ?= $(FLOW_BUILD)/synth/$(TOP).v
FLOORPLAN_START_DEF ?= $(RESULTS)/2_floorplan.def
FLOORPLAN_FINAL_DEF ?= $(RESULTS)/6_final.def
FLOORPLAN_INPUTS = $(PYTHON) scripts/check_floorplan.py --config flow/config.mk --flow-build $(FLOW_BUILD) \
                   --synth $(FLOORPLAN_SYNTH) --scripts flow --floorplan-def $(FLOORPLAN_START_DEF)
FLOORPLAN_CHECK = $(FLOORPLAN_INPUTS) $(if $(FLOORPLAN_FINAL_DEF),--final-def $(FLOORPLAN_FINAL_DEF))

.PHONY: checks check-floorplan check-floorplan-selftest check-cell-classes check-cell-classes-selftest \
        check-clocks check-clocks-selftest check-hold-buffers check-hold-buffers-selftest check-scan check-scan-selftest \
        check-reset-xcheck check-reset-xcheck-selftest checks-selftest check-scan-damaged check-reset-xcheck-bad \
        check-spares check-spares-selftest clock-arrival-terms repair-trees repair-violations area-table-selftest

checks: check-floorplan check-cell-classes check-clocks check-hold-buffers check-scan check-reset-xcheck check-spares

checks-selftest: check-floorplan-selftest check-cell-classes-selftest check-clocks-selftest check-hold-buffers-selftest \
                 check-scan-selftest check-reset-xcheck-selftest check-spares-selftest

# Floorplan, pins, layers and chains
check-floorplan:
	$(FLOORPLAN_CHECK) --def $(FLOORPLAN_DEF)

# A turned macro and an ADC pin on the east edge must each fail their rule, and a DEF without pins must stop the check.
# 2,000 planted cells under spare names and 6,000 others must break the starting and the placed utilization, and a
# missing final DEF must stop the check.
check-floorplan-selftest:
	@mkdir -p $(CHECKS_BUILD)/floorplan
	$(PYTHON) scripts/damage_def.py $(FLOORPLAN_DEF) $(CHECKS_BUILD)/floorplan/damaged.def \
	    --orient 'u_training.u_memory.u_macro=S' --move-pin 'adc_data[0]=1368960,1000000'
	$(FLOORPLAN_CHECK) --def $(CHECKS_BUILD)/floorplan/damaged.def > $(CHECKS_BUILD)/floorplan/damaged.log; \
	status=$$?; cat $(CHECKS_BUILD)/floorplan/damaged.log; test $$status -eq 1
	grep -q '^macro orientations .* FAIL' $(CHECKS_BUILD)/floorplan/damaged.log
	grep -q '^ADC pins .* FAIL' $(CHECKS_BUILD)/floorplan/damaged.log
	$(PYTHON) scripts/damage_def.py $(FLOORPLAN_DEF) $(CHECKS_BUILD)/floorplan/no_pins.def --cut-section PINS
	$(FLOORPLAN_CHECK) --def $(CHECKS_BUILD)/floorplan/no_pins.def > $(CHECKS_BUILD)/floorplan/no_pins.log; \
	status=$$?; tail -1 $(CHECKS_BUILD)/floorplan/no_pins.log; test $$status -eq 2
	$(PYTHON) scripts/damage_def.py $(FLOORPLAN_DEF) $(CHECKS_BUILD)/floorplan/crowded.def \
	    --add-cells spare_planted_:sg13g2_buf_1:2000 --add-cells planted_:sg13g2_buf_1:6000
	$(FLOORPLAN_CHECK) --def $(CHECKS_BUILD)/floorplan/crowded.def > $(CHECKS_BUILD)/floorplan/crowded.log; \
	status=$$?; grep '^utilization' $(CHECKS_BUILD)/floorplan/crowded.log; test $$status -eq 1
	grep -q '^utilization at start .* FAIL' $(CHECKS_BUILD)/floorplan/crowded.log
	grep -q '^utilization placed .* FAIL' $(CHECKS_BUILD)/floorplan/crowded.log
	$(FLOORPLAN_INPUTS) --final-def $(CHECKS_BUILD)/floorplan/missing.def --def $(FLOORPLAN_DEF) \
	    > $(CHECKS_BUILD)/floorplan/missing.log; status=$$?; tail -1 $(CHECKS_BUILD)/floorplan/missing.log; test $$status -eq 2
	@echo "check-floorplan-selftest: the damaged inputs failed as expected"

# Cells of the final layout by class
CELL_CLASS_DEF ?= $(RESULTS)/6_final.def
CELL_CLASS_SYNTH ?= $(FLOORPLAN_SYNTH)
CELL_CLASSES = $(PYTHON) scripts/cell_classes.py --platform $(PLATFORM_DIR) $(addprefix --lef ,$(MACRO_LEFS)) \
               --synth $(CELL_CLASS_SYNTH) --run '$(RUN_NAME)'

check-cell-classes:
	@mkdir -p $(CHECKS_BUILD)
	$(CELL_CLASSES) --def $(CELL_CLASS_DEF) --spares $(SPARE_RECORD) --output $(CHECKS_BUILD)/cell_classes.txt

# A cell under a name that no step of the flow gives must fail, and so must a buffer under a repair prefix that has
# not been traced (split). Two planted fanout buffers must count under their kind and in their class, and a missing
# spare record must stop the count.
CELL_CLASS_TEST = $(CHECKS_BUILD)/cell_classes
cell_class_count = sed -n "s/^$(1)  *\([0-9,]*\) .*/\1/p" $(2) | tr -d ,

check-cell-classes-selftest:
	@mkdir -p $(CELL_CLASS_TEST)
	$(PYTHON) scripts/damage_def.py $(CELL_CLASS_DEF) $(CELL_CLASS_TEST)/stray.def --add-cells stray_:sg13g2_buf_1:1
	$(CELL_CLASSES) --def $(CELL_CLASS_TEST)/stray.def --spares $(SPARE_RECORD) > $(CELL_CLASS_TEST)/stray.log; \
	status=$$?; tail -1 $(CELL_CLASS_TEST)/stray.log; test $$status -eq 1
	grep -q '^cell_classes: no class fits 1 of the .* instances, first stray_0 (sg13g2_buf_1)$$' $(CELL_CLASS_TEST)/stray.log
	$(PYTHON) scripts/damage_def.py $(CELL_CLASS_DEF) $(CELL_CLASS_TEST)/split.def --add-cells split:sg13g2_buf_2:3
	$(CELL_CLASSES) --def $(CELL_CLASS_TEST)/split.def --spares $(SPARE_RECORD) > $(CELL_CLASS_TEST)/split.log; \
	status=$$?; tail -2 $(CELL_CLASS_TEST)/split.log; test $$status -eq 1
	grep -q '^cell_classes: repair cells of unknown kind split: 3, first split0$$' $(CELL_CLASS_TEST)/split.log
	$(CELL_CLASSES) --def $(CELL_CLASS_DEF) --spares $(SPARE_RECORD) > $(CELL_CLASS_TEST)/plain.log
	$(PYTHON) scripts/damage_def.py $(CELL_CLASS_DEF) $(CELL_CLASS_TEST)/planted.def --add-cells fanout900000:sg13g2_buf_1:2
	$(CELL_CLASSES) --def $(CELL_CLASS_TEST)/planted.def --spares $(SPARE_RECORD) > $(CELL_CLASS_TEST)/planted.log
	for row in fanout 'repair buffers and rebuilt gates' 'all repair kinds'; do \
	    plain=$$($(call cell_class_count,$$row,$(CELL_CLASS_TEST)/plain.log)); \
	    planted=$$($(call cell_class_count,$$row,$(CELL_CLASS_TEST)/planted.log)); \
	    echo "$$row: $$plain, with the planted buffers $$planted"; \
	    test -n "$$plain" && test "$$planted" -eq $$((plain + 2)) || exit 1; \
	done
	$(CELL_CLASSES) --def $(CELL_CLASS_DEF) --spares $(CELL_CLASS_TEST)/missing.tsv > $(CELL_CLASS_TEST)/missing.log; \
	status=$$?; tail -1 $(CELL_CLASS_TEST)/missing.log; test $$status -eq 2
	@echo "check-cell-classes-selftest: the damaged inputs failed as expected"

# Repair trees by the net whose loads they carry, with the tie cells and the buffers of synthesis
# Reports, not checks: each stops when an input is missing or a line is not understood. The limits that each net
# broke before repair come from the placed database ahead of the electrical repair, read with the slow and fast
# libraries as the flow reads them.
REPAIR_TREES = $(PYTHON) scripts/repair_trees.py --platform $(PLATFORM_DIR) $(addprefix --lef ,$(MACRO_LEFS))
REPAIR_TREES_DEF ?= $(RESULTS)/6_final.def
REPAIR_PLACED_ODB ?= $(RESULTS)/3_3_place_gp.odb

repair-trees:
	@mkdir -p $(CHECKS_BUILD)
	$(REPAIR_TREES) --def $(REPAIR_TREES_DEF) --synth $(FLOORPLAN_SYNTH) > $(CHECKS_BUILD)/repair_trees.txt; \
	    status=$$?; cat $(CHECKS_BUILD)/repair_trees.txt; exit $$status

repair-violations:
	@mkdir -p $(CHECKS_BUILD)
	@test -f $(REPAIR_PLACED_ODB) || { echo "placed database missing: $(REPAIR_PLACED_ODB)"; exit 2; }
	VIOLATIONS_ODB=$(REPAIR_PLACED_ODB) VIOLATIONS_SDC=$(RESULTS)/2_floorplan.sdc \
	    VIOLATIONS_OUT=$(CHECKS_BUILD)/repair_violations.tsv \
	    VIOLATIONS_SLOW_LIBRARIES="$(call ECO_LIBRARIES,slow_1p08V_125C,slow_1p08V_125C)" \
	    VIOLATIONS_FAST_LIBRARIES="$(call ECO_LIBRARIES,fast_1p32V_m40C,fast_1p32V_m55C)" \
	    $(PNR_RUN) -threads $(CHECK_THREADS) scripts/repair_violations.tcl > $(CHECKS_BUILD)/repair_violations.log 2>&1; \
	    status=$$?; grep '^repair_violations' $(CHECKS_BUILD)/repair_violations.log; \
	    test $$status -eq 0 && test $$(grep -c '^repair_violations: [0-9]* [a-z]* pins listed' $(CHECKS_BUILD)/repair_violations.log) -eq 3
	$(REPAIR_TREES) --def $(RESULTS)/3_place.def --violations $(CHECKS_BUILD)/repair_violations.tsv \
	    > $(CHECKS_BUILD)/repair_trees_placed.txt; status=$$?; cat $(CHECKS_BUILD)/repair_trees_placed.txt; exit $$status

# Area tables
# A final DEF with a cell that no step of the flow names, and a netlist whose register carries no kind, must each stop
# the tables with exit 2 and their own message.
AREA_TEST = $(CHECKS_BUILD)/area_table

area-table-selftest:
	@mkdir -p $(AREA_TEST)
	$(PYTHON) scripts/damage_def.py $(AREA_RESULTS)/6_final.def $(AREA_TEST)/stray.def --add-cells stray_:sg13g2_buf_1:1
	$(AREA_TABLE) --def $(AREA_TEST)/stray.def --output $(AREA_TEST)/stray.rst > $(AREA_TEST)/stray.log; \
	status=$$?; cat $(AREA_TEST)/stray.log; test $$status -eq 2
	grep -q '^area_table: cannot complete: CheckError: no class fits stray_0 (sg13g2_buf_1)$$' $(AREA_TEST)/stray.log
	sed '0,/\$$_SDFF_PP0_ /s//_renamed /' $(AREA_RESULTS)/1_2_yosys.v > $(AREA_TEST)/renamed.v
	$(subst $(AREA_RESULTS)/1_2_yosys.v,$(AREA_TEST)/renamed.v,$(AREA_TABLE)) --output $(AREA_TEST)/renamed.rst \
	    > $(AREA_TEST)/renamed.log; status=$$?; cat $(AREA_TEST)/renamed.log; test $$status -eq 2
	grep -q '^area_table: cannot complete: CheckError: register .*_renamed (sg13g2_dfrbpq_1) carries no kind' $(AREA_TEST)/renamed.log
	@echo "area-table-selftest: the damaged inputs failed as expected"

# Clock figures and the skew schedule
# The schedule and the figures name the run that made them, by default the commit. Writing the schedule into doc/
# takes SCHEDULE_RST=doc/skew_schedule.rst and the run's name.
RUN_NAME ?= $(shell git rev-parse --short HEAD 2>/dev/null)
SCHEDULE_RST ?= $(CHECKS_BUILD)/skew_schedule.rst
CLOCK_FIGURES ?= $(CHECKS_BUILD)/clock_figures.csv

define clock_report
	@mkdir -p $(CHECKS_BUILD)/clocks
	@test -n '$(1)' || { echo "no CTS or later DEF in $(RESULTS)"; exit 2; }
	CLOCK_DEF=$(1) CLOCK_SPEF=$(2) SCHEDULE_RST=$(3) CLOCK_FIGURES=$(CLOCK_FIGURES) RUN_NAME='$(RUN_NAME)' \
	    $(OPENROAD_VIEW) -threads $(CHECK_THREADS) -exit scripts/clock_report.tcl > $(4) 2>&1; \
	    status=$$?; grep -v '^\[\(WARNING\|INFO\) ODB' $(4); exit $$status
endef

check-clocks:
	$(call clock_report,$(CLOCK_DEF),$(CLOCK_SPEF),$(SCHEDULE_RST),$(CHECKS_BUILD)/clocks/clock_report.log)

# Every core_clk buffer of the tree becomes a delay cell, which must break the insertion limit. A delay cell in place
# of the training SRAM's clock driver must add exactly that pin's two offsets to the misses of the unchanged layout,
# and a missing DEF must stop the report.
clock_run = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clocks CLOCK_DEF=$(1) CLOCK_SPEF=$(3) \
            CHECKS_BUILD=$(2) SCHEDULE_RST=$(2)/skew_schedule.rst CLOCK_FIGURES=$(2)/clock_figures.csv

check-clocks-selftest:
	@mkdir -p $(CHECKS_BUILD)/clocks
	$(PYTHON) scripts/damage_def.py $(RESULTS)/4_cts.def $(CHECKS_BUILD)/clocks/damaged.def \
	    --swap-master 'clkbuf_:sg13g2_buf_=sg13g2_dlygate4sd3_1'
	! $(call clock_run,$(CHECKS_BUILD)/clocks/damaged.def,$(CHECKS_BUILD)/clocks/damaged)
	grep -q '^core_clk insertion delay .*FAIL' $(CHECKS_BUILD)/clocks/damaged/clocks/clock_report.log
	@test -n '$(CLOCK_DEF)' || { echo "no CTS or later DEF in $(RESULTS)"; exit 2; }
	$(PYTHON) scripts/damage_def.py $(CLOCK_DEF) $(CHECKS_BUILD)/clocks/late_sram.def \
	    --swap-driver 'u_training.u_memory.u_macro/A_CLK=sg13g2_dlygate4sd3_1'
	$(call clock_run,$(CLOCK_DEF),$(CHECKS_BUILD)/clocks/plain,$(CLOCK_SPEF)) || true
	! $(call clock_run,$(CHECKS_BUILD)/clocks/late_sram.def,$(CHECKS_BUILD)/clocks/late_sram,$(CLOCK_SPEF))
	for run in plain late_sram; do \
	    grep -q '^clock_report: .* targets ' $(CHECKS_BUILD)/clocks/$$run/clocks/clock_report.log || exit 1; \
	    grep ' FAIL *$$' $(CHECKS_BUILD)/clocks/$$run/clocks/clock_report.log | sort > $(CHECKS_BUILD)/clocks/$$run/failed.txt; \
	done
	comm -13 $(CHECKS_BUILD)/clocks/plain/failed.txt $(CHECKS_BUILD)/clocks/late_sram/failed.txt \
	    | sed 's/ *FAIL *$$//' > $(CHECKS_BUILD)/clocks/late_sram/added.txt
	printf '%s\n' 'offset of u_training.u_memory.u_macro/A_CLK at fast' 'offset of u_training.u_memory.u_macro/A_CLK at slow' \
	    | cmp - $(CHECKS_BUILD)/clocks/late_sram/added.txt
	! $(call clock_run,$(CHECKS_BUILD)/clocks/missing.def,$(CHECKS_BUILD)/clocks/missing)
	grep -q 'cannot complete' $(CHECKS_BUILD)/clocks/missing/clocks/clock_report.log
	@echo "check-clocks-selftest: the damaged inputs failed as expected"

# Hold-fixing cells
HOLD_CHECK = $(PYTHON) scripts/hold_buffers.py --platform $(PLATFORM_DIR) $(addprefix --lef ,$(MACRO_LEFS))

check-hold-buffers:
	@mkdir -p $(CHECKS_BUILD)
	@test -n '$(HOLD_DEF)' || { echo "no CTS or later DEF in $(RESULTS)"; exit 2; }
	$(HOLD_CHECK) --def $(HOLD_DEF) $(addprefix --log ,$(wildcard $(LAYOUT_LOGS)/4_1_cts.log $(LAYOUT_LOGS)/5_1_grt.log \
	    $(FLOW_BUILD)/eco/round?_func.log $(FLOW_BUILD)/eco/round?_shift.log)) \
	    --table $(CHECKS_BUILD)/hold_buffers.txt

# 6,000 planted delay cells must break the budget.
check-hold-buffers-selftest:
	@mkdir -p $(CHECKS_BUILD)/hold
	$(PYTHON) scripts/damage_def.py $(HOLD_DEF) $(CHECKS_BUILD)/hold/damaged.def --add-cells hold_planted:sg13g2_dlygate4sd3_1:6000
	$(HOLD_CHECK) --def $(CHECKS_BUILD)/hold/damaged.def > $(CHECKS_BUILD)/hold/damaged.log; \
	status=$$?; tail -2 $(CHECKS_BUILD)/hold/damaged.log; test $$status -eq 1
	grep -q '^share of standard-cell area .* FAIL' $(CHECKS_BUILD)/hold/damaged.log
	@echo "check-hold-buffers-selftest: the damaged input failed as expected"

# Spare cells
# The bounds are in um from a logic cell's centre to that of the nearest spare of each kind, Manhattan unless
# SPARE_METRIC=euclidean. Every stage's DEF must keep the spares as the record lists them.
SPARE_DEF ?= $(RESULTS)/6_final.def
SPARE_STAGE_DEFS ?= $(RESULTS)/3_place.def $(RESULTS)/4_cts.def $(RESULTS)/5_1_grt.def $(RESULTS)/5_route.def $(RESULTS)/5_eco.def
SPARE_RECORD ?= $(RESULTS)/spares.tsv
SPARE_BOUND_COMBINATIONAL ?= 130
SPARE_BOUND_SEQUENTIAL ?= 260
SPARE_METRIC ?= manhattan
SPARE_CHECK = $(PYTHON) scripts/check_spares.py --platform $(PLATFORM_DIR) $(addprefix --lef ,$(MACRO_LEFS)) \
              --bound-combinational $(SPARE_BOUND_COMBINATIONAL) --bound-sequential $(SPARE_BOUND_SEQUENTIAL) \
              --metric $(SPARE_METRIC)

# On the layout of a metal-only ECO, SPARE_USED names its change list. Every spare that a connect or redrive line
# names is then checked as used, and the others as placed.
SPARE_USED ?=
spare_used_list = { test -s '$(1)' || { echo "change list missing: $(1)"; exit 2; }; } && \
                  awk '$$1 == "connect" {split($$2, pin, "/"); if (pin[1] ~ /^spare_/) print pin[1]} \
                       $$1 == "redrive" {print $$3; print $$4}' $(1) | sort -u > $(2)

check-spares:
	@mkdir -p $(CHECKS_BUILD)
	$(if $(SPARE_USED),$(call spare_used_list,$(SPARE_USED),$(CHECKS_BUILD)/spares_used.txt))
	$(SPARE_CHECK) --def $(SPARE_DEF) --record $(SPARE_RECORD) $(addprefix --stage-def ,$(SPARE_STAGE_DEFS)) \
	    $(if $(SPARE_USED),--used $(CHECKS_BUILD)/spares_used.txt) > $(CHECKS_BUILD)/spares.txt; \
	    status=$$?; cat $(CHECKS_BUILD)/spares.txt; exit $$status

# A spare moved by one site, a spare of another master and a spare output joined to the core_rst_n net must each
# add exactly their own failures to those of the unchanged layout, and so must a record that lists a clock gate
# which the DEF lacks. Names are taken from the record, the clock gate in a group that has none. An unused buf4 in
# the list of used spares must fail the rules of a used spare, and a name that the record lacks must stop the check.
# With SPARE_USED, the layout is checked with its used spares, and the first used gate left off the list must fail
# the rules of an unused one.
SPARE_SELFTEST = $(CHECKS_BUILD)/spares
SPARE_SELFTEST_USED = $(if $(SPARE_USED),--used $(SPARE_SELFTEST)/used.txt)
spare_failures = grep ' FAIL *$$' $(SPARE_SELFTEST)/$(1).log | sed 's/  .*//; s/, [^ ]*\.def$$//' | sort

define spare_case
	$(SPARE_CHECK) --def $(1) --record $(2) $(or $(5),$(SPARE_SELFTEST_USED)) > $(SPARE_SELFTEST)/$(3).log; \
	status=$$?; tail -1 $(SPARE_SELFTEST)/$(3).log; test $$status -eq 1
	$(call spare_failures,$(3)) | comm -13 $(SPARE_SELFTEST)/plain.failed - > $(SPARE_SELFTEST)/$(3).added
	printf '%s\n' $(4) | cmp - $(SPARE_SELFTEST)/$(3).added
endef

check-spares-selftest:
	@mkdir -p $(SPARE_SELFTEST)
	@test -s '$(SPARE_RECORD)' || { echo "spare record missing: $(SPARE_RECORD)"; exit 2; }
	awk -F'\t' '$$3 == "inv_0" {print $$1; exit}' $(SPARE_RECORD) > $(SPARE_SELFTEST)/moved.name
	awk -F'\t' '$$3 == "nand2" {print $$1; exit}' $(SPARE_RECORD) > $(SPARE_SELFTEST)/swapped.name
	awk -F'\t' '$$3 == "buf4" {print $$1; exit}' $(SPARE_RECORD) > $(SPARE_SELFTEST)/joined.name
	$(PYTHON) scripts/damage_def.py $(SPARE_DEF) $(SPARE_SELFTEST)/moved.def --shift "$$(cat $(SPARE_SELFTEST)/moved.name)=480,0"
	$(PYTHON) scripts/damage_def.py $(SPARE_DEF) $(SPARE_SELFTEST)/swapped.def \
	    --swap-master "$$(cat $(SPARE_SELFTEST)/swapped.name):sg13g2_nand2_1=sg13g2_nand2_2"
	$(PYTHON) scripts/damage_def.py $(SPARE_DEF) $(SPARE_SELFTEST)/joined.def \
	    --connect "core_rst_n=$$(cat $(SPARE_SELFTEST)/joined.name)/X"
	awk -F'\t' 'NR > 1 {seen[$$4] = 1} $$3 == "clock_gate" {gated[$$4] = 1} \
	    END {for (group in seen) if (!(group in gated)) {print group; exit}}' $(SPARE_RECORD) > $(SPARE_SELFTEST)/missing.group
	test -s $(SPARE_SELFTEST)/missing.group
	{ cat $(SPARE_RECORD); group=$$(cat $(SPARE_SELFTEST)/missing.group); \
	  printf 'spare_%s_clock_gate\tsg13g2_slgcp_1\tclock_gate\t%s\t0.00\t0.00\tR0\tcore_clk\n' $$group $$group; } \
	    > $(SPARE_SELFTEST)/missing.tsv
	$(if $(SPARE_USED),$(call spare_used_list,$(SPARE_USED),$(SPARE_SELFTEST)/used.txt),: > $(SPARE_SELFTEST)/used.txt)
	awk -F'\t' 'FILENAME == ARGV[1] {used[$$1] = 1; next} $$3 == "buf4" && !($$1 in used) {print $$1; exit}' \
	    $(SPARE_SELFTEST)/used.txt $(SPARE_RECORD) | cat $(SPARE_SELFTEST)/used.txt - > $(SPARE_SELFTEST)/taken.txt
	test $$(wc -l < $(SPARE_SELFTEST)/taken.txt) -eq $$(( $$(wc -l < $(SPARE_SELFTEST)/used.txt) + 1 ))
	printf 'spare_999_buf4\n' > $(SPARE_SELFTEST)/unknown.txt
	$(SPARE_CHECK) --def $(SPARE_DEF) --record $(SPARE_RECORD) $(SPARE_SELFTEST_USED) > $(SPARE_SELFTEST)/plain.log; \
	status=$$?; tail -1 $(SPARE_SELFTEST)/plain.log; test $$status -le 1
	$(call spare_failures,plain) > $(SPARE_SELFTEST)/plain.failed
	$(call spare_case,$(SPARE_SELFTEST)/moved.def,$(SPARE_RECORD),moved,'spare locations as recorded')
	$(call spare_case,$(SPARE_SELFTEST)/swapped.def,$(SPARE_RECORD),swapped,'spare masters as recorded')
	$(call spare_case,$(SPARE_SELFTEST)/joined.def,$(SPARE_RECORD),joined,'combinational spare outputs open' 'pins of other cells on spare outputs')
	$(call spare_case,$(SPARE_DEF),$(SPARE_SELFTEST)/missing.tsv,missing,'recorded spares present')
	$(call spare_case,$(SPARE_DEF),$(SPARE_RECORD),taken,'used spare inputs off the tie nets$(,) each on a net with one driver' \
	    'used spare outputs on a net with one driver and a load',--used $(SPARE_SELFTEST)/taken.txt)
	$(SPARE_CHECK) --def $(SPARE_DEF) --record $(SPARE_RECORD) --used $(SPARE_SELFTEST)/unknown.txt > $(SPARE_SELFTEST)/unknown.log; \
	status=$$?; tail -1 $(SPARE_SELFTEST)/unknown.log; test $$status -eq 2
	$(if $(SPARE_USED),$(spare_forgotten))
	@echo "check-spares-selftest: the damaged layouts and lists failed as expected"

define spare_forgotten
	grep -v '_\(flop\|clock_gate\)$$' $(SPARE_SELFTEST)/used.txt | head -1 > $(SPARE_SELFTEST)/forgotten.name
	test -s $(SPARE_SELFTEST)/forgotten.name
	grep -vxF -f $(SPARE_SELFTEST)/forgotten.name $(SPARE_SELFTEST)/used.txt > $(SPARE_SELFTEST)/forgotten.txt
	$(call spare_case,$(SPARE_DEF),$(SPARE_RECORD),forgotten,"combinational spare inputs on their group's tie nets" \
	    'combinational spare outputs open' 'pins of other cells on spare outputs',--used $(SPARE_SELFTEST)/forgotten.txt)
endef

# Scan shift simulation
# The cells are modelled from their Liberty functions, the clock gate by hand, and the SRAMs as stand-ins with outputs
# at 0. Chains are shifted at 40 ns with test_mode and scan_en high.
SCAN_MODELS = $(PYTHON) scripts/scan_netlist.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
              $(addprefix --lef ,$(MACRO_LEFS))
VERILATOR ?= verilator
SCAN_SEED ?= 7

define scan_shift
	@mkdir -p $(2)
	$(SCAN_MODELS) --netlist $(1) --output $(2)
	$(VERILATOR) --binary --timing -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN --x-initial unique \
	    --top-module scan_shift_tb --Mdir $(2)/obj $(2)/cells.v tests/scan/sg13g2_slgcp_1.v $(1) tests/scan/scan_shift_tb.sv \
	    > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 2; }
	$(2)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) $$(cat $(2)/chains.args) > $(2)/run.log 2>&1; \
	status=$$?; grep '^SCAN' $(2)/run.log; \
	test $$status -eq 0 && test "$$(grep -c '^SCAN chain [0-7]: .* 0 of [0-9]* bits wrong' $(2)/run.log)" = 8 && \
	grep -q '^SCAN PASS' $(2)/run.log
endef

check-scan: $(SCAN_NETLIST)
	$(call scan_shift,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan)

# Before the final netlist exists, the chains are read from the latest stitched DEF.
$(CHECKS_BUILD)/scan/latest.v: $(SCAN_DEF)
	@mkdir -p $(CHECKS_BUILD)/scan
	SCAN_DEF=$(SCAN_DEF) SCAN_VERILOG=$@ $(OPENROAD_VIEW) -threads $(CHECK_THREADS) -exit scripts/def_to_verilog.tcl \
	    > $(CHECKS_BUILD)/scan/latest.log 2>&1 || { tail -5 $(CHECKS_BUILD)/scan/latest.log; exit 2; }

# One flop whose scan enable is tied low must corrupt its chain.
check-scan-selftest: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/scan_damaged
	$(PYTHON) scripts/damage_netlist.py $(SCAN_NETLIST) $(CHECKS_BUILD)/scan_damaged/damaged.v
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-damaged
	grep -q '^SCAN chain [0-7]: .* [1-9][0-9]* of [0-9]* bits wrong' $(CHECKS_BUILD)/scan_damaged/run.log
	@echo "check-scan-selftest: the damaged netlist failed as expected"

check-scan-damaged:
	$(call scan_shift,$(CHECKS_BUILD)/scan_damaged/damaged.v,$(CHECKS_BUILD)/scan_damaged)

# Four-state reset check of the RTL
define reset_xcheck_runs
	@test -n '$(RESET_XCHECK_SIM)' || { echo "RESET_XCHECK_SIM is not defined (tools/tools.mk)"; exit 2; }
	@mkdir -p $(2)
	@for seed in $(XCHECK_SEEDS); do \
	    $(call RESET_XCHECK_SIM,$(1),$$seed) > $(2)/seed$$seed.log 2>&1; status=$$?; \
	    grep '^XCHECK \(phases\|[0-9]\)' $(2)/seed$$seed.log; \
	    if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(2)/seed$$seed.log && ! grep -q 'XCHECK FAIL' $(2)/seed$$seed.log; then \
	        echo "seed $$seed: no unknown control output"; \
	    else \
	        echo "seed $$seed: failed (exit $$status, see $(2)/seed$$seed.log)"; failed=1; \
	    fi; \
	done; test -z "$$failed"
endef

check-reset-xcheck:
	$(call reset_xcheck_runs,tests/xcheck/reset_xcheck.f,$(CHECKS_BUILD)/xcheck)

# The applied enable loses its reset in a copy of the bridge, which must leave dec_valid unknown after reset.
check-reset-xcheck-selftest:
	@mkdir -p $(CHECKS_BUILD)/xcheck/bad
	sed "/setting_enable <= 1'b0;/d" rtl/cfg_bridge.sv > $(CHECKS_BUILD)/xcheck/bad/cfg_bridge.sv
	! cmp -s rtl/cfg_bridge.sv $(CHECKS_BUILD)/xcheck/bad/cfg_bridge.sv
	sed 's#^rtl/cfg_bridge.sv$$#$(CHECKS_BUILD)/xcheck/bad/cfg_bridge.sv#' tests/xcheck/reset_xcheck.f > $(CHECKS_BUILD)/xcheck/bad/reset_xcheck.f
	grep -q '^$(CHECKS_BUILD)/xcheck/bad/cfg_bridge.sv$$' $(CHECKS_BUILD)/xcheck/bad/reset_xcheck.f
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-xcheck-bad XCHECK_SEEDS=1
	grep -q 'dec_valid=x' $(CHECKS_BUILD)/xcheck/bad/seed1.log
	@echo "check-reset-xcheck-selftest: the design without that reset failed as expected"

check-reset-xcheck-bad:
	$(call reset_xcheck_runs,$(CHECKS_BUILD)/xcheck/bad/reset_xcheck.f,$(CHECKS_BUILD)/xcheck/bad)

# Terms between the clock report's core_clk mean arrival and the sign-off command's, per corner
# Needs a whole sign-off run of the same layout in TERMS_SIGNOFF, for its extraction of each corner. A report, not a
# check: it prints the mean after each term and stops when a file is missing.
TERMS_SIGNOFF ?= build/signoff/$(TOP)
TERMS_SRAM_LIB = $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(1).lib)

clock-arrival-terms:
	@mkdir -p $(CHECKS_BUILD)/clocks
	@for corner in slow_1p08V_125C:slow_1p08V_125C fast_1p32V_m40C:fast_1p32V_m55C; do \
	    cells=$${corner%%:*}; srams=$${corner##*:}; echo "corner $$cells"; \
	    TERMS_DEF=$(RESULTS)/6_final.def TERMS_NOMINAL_SPEF=$(RESULTS)/6_final.spef \
	    TERMS_CORNER_SPEF=$(TERMS_SIGNOFF)/parasitics/$$cells.spef \
	    TERMS_CELLS_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib \
	    TERMS_SRAM_LIBS="$(call TERMS_SRAM_LIB,$$srams)" \
	    $(OPENROAD_VIEW) -threads $(CHECK_THREADS) -exit scripts/clock_arrival_terms.tcl > $(CHECKS_BUILD)/clocks/terms_$$cells.log 2>&1; \
	    status=$$?; grep '^TERMS\|cannot complete' $(CHECKS_BUILD)/clocks/terms_$$cells.log; \
	    test $$status -eq 0 && test $$(grep -c '^TERMS' $(CHECKS_BUILD)/clocks/terms_$$cells.log) -eq 4 || exit 1; \
	done
