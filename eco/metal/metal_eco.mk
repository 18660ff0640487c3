# Metal-only ECO after release, included by the Makefile
# METAL_ECO_BASE is a folder that holds the release's 6_final.odb, .def, .gds, .v and .sdc and its spares.tsv. The
# change of eco/NAME/changes.txt is applied to a copy of that database and written as the flow variant meco_NAME,
# from which the flow writes the final views and the GDS. The released folder is only read.
METAL_ECO_BASE ?= $(RESULTS)
METAL_ECO_CHANGES ?= eco/$(ECO)/changes.txt
METAL_ECO_CONFIG ?= eco/$(ECO)/$(TOP).toml
METAL_ECO_VARIANT = meco_$(ECO)
METAL_ECO_RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(TOP)/$(METAL_ECO_VARIANT)
METAL_ECO_WORK = $(PROJECT_ROOT)/build/metal_eco/$(ECO)
METAL_ECO_SIGNOFF = build/signoff/$(TOP)-meco-$(ECO)
METAL_ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
                 WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=$(METAL_ECO_VARIANT)
METAL_ECO_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_ECO_BASE_FILES = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.sdc spares.tsv
METAL_ECO_EQUIV_HINTS ?=
# Synthesized netlist that the ECO's sign-off compares with: the release's, or that of the patched RTL for a fix
METAL_ECO_SYNTH ?= $(METAL_ECO_BASE)/1_2_yosys.v

# Paths for the sign-off command, which runs from the project's root
metal_eco_path = $(patsubst $(PROJECT_ROOT)/%,%,$(abspath $(1)))

.PHONY: metal-eco metal-eco-check metal-eco-xor metal-eco-frozen metal-eco-decks metal-eco-equiv metal-eco-equiv-base \
        metal-eco-timing metal-eco-candidates metal-eco-selftest metal-eco-picture

metal-eco:
	@test -n "$(ECO)" && test -s $(METAL_ECO_CHANGES) || \
	    { echo "metal-eco: give ECO=NAME, with the change in $(METAL_ECO_CHANGES)"; exit 1; }
	@for file in $(METAL_ECO_BASE_FILES); do \
	    test -s $(METAL_ECO_BASE)/$$file || { echo "metal-eco: $(METAL_ECO_BASE)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO_WORK)
	mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO_WORK)
	cd $(METAL_ECO_BASE) && sha256sum $(METAL_ECO_BASE_FILES) > $(METAL_ECO_WORK)/base.sha256
	METAL_ECO_BASE_ODB=$(METAL_ECO_BASE)/6_final.odb METAL_ECO_BASE_SDC=$(METAL_ECO_BASE)/6_final.sdc \
	METAL_ECO_SPARES=$(METAL_ECO_BASE)/spares.tsv METAL_ECO_LIBRARIES="$(call ECO_LIBRARIES,slow_1p08V_125C,slow_1p08V_125C)" \
	METAL_ECO_CHANGES=$(abspath $(METAL_ECO_CHANGES)) METAL_ECO_WORK=$(METAL_ECO_WORK) \
	METAL_ECO_OUT_ODB=$(METAL_ECO_RESULTS)/6_1_fill.odb PROJECT_ROOT=$(PROJECT_ROOT) \
	    $(PNR_RUN) -threads $(THREADS) eco/metal/metal_eco.tcl > $(METAL_ECO_WORK)/metal_eco.log 2>&1; \
	status=$$?; grep '^metal eco:' $(METAL_ECO_WORK)/metal_eco.log; \
	test $$status -eq 0 && grep -q '^metal eco: PASS' $(METAL_ECO_WORK)/metal_eco.log || \
	    { tail -5 $(METAL_ECO_WORK)/metal_eco.log; exit 1; }
	cp $(METAL_ECO_BASE)/6_final.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	cp $(METAL_ECO_BASE)/6_final.sdc $(METAL_ECO_BASE)/spares.tsv $(METAL_ECO_RESULTS)/
	if [ -s $(METAL_ECO_SYNTH) ]; then cp $(METAL_ECO_SYNTH) $(METAL_ECO_RESULTS)/1_2_yosys.v; fi
	$(METAL_ECO_FLOW) do-6_report do-gds > $(METAL_ECO_WORK)/flow.log 2>&1 || { tail -20 $(METAL_ECO_WORK)/flow.log; exit 1; }
	python3 scripts/gds_records.py set-time --time $(GDS_TIME) $(METAL_ECO_RESULTS)/6_final.gds
	cd $(METAL_ECO_BASE) && sha256sum --quiet -c $(METAL_ECO_WORK)/base.sha256
	python3 eco/metal/compare_def.py $(METAL_ECO_BASE)/6_final.def $(METAL_ECO_RESULTS)/6_final.def \
	    --touched $(METAL_ECO_WORK)/touched_nets.txt --report $(METAL_ECO_WORK)/def_compare.txt \
	    --rerouted $(METAL_ECO_WORK)/rerouted_nets.txt

# Checks of the result
# The base layers must be equal, and the changed metal and via layers are counted.
METAL_ECO_XOR = $(PYTHON_EXE) eco/metal/xor_layers.py --layers $(METAL_ECO_LAYERS) --threads $(THREADS) \
                --report $(METAL_ECO_WORK)/xor.txt $(METAL_ECO_BASE)/6_final.gds $(METAL_ECO_RESULTS)/6_final.gds

# The sign-off's comparison with the released layout, and its DRC and LVS, each with an output folder of its own
METAL_ECO_SIGNOFF_RUN = signoff run $(METAL_ECO_CONFIG) -j $(THREADS) -D base=$(call metal_eco_path,$(METAL_ECO_BASE))
METAL_ECO_FROZEN = $(METAL_ECO_SIGNOFF_RUN) -D results=$(call metal_eco_path,$(METAL_ECO_RESULTS)) \
                   --only frozen --out $(METAL_ECO_SIGNOFF)-frozen
METAL_ECO_DECKS = $(METAL_ECO_SIGNOFF_RUN) -D results=$(call metal_eco_path,$(METAL_ECO_RESULTS)) \
                  --only drc,lvs --out $(METAL_ECO_SIGNOFF)-decks

# Equivalence of the ECO's netlist with the RTL
# The proof of the whole block took 58 minutes with four threads on release 2.0, so it gets 90.
METAL_ECO_EQUIV_SECONDS ?= 5400
METAL_ECO_EQUIV = EQUIV_HINTS=$(METAL_ECO_EQUIV_HINTS) THREADS=$(THREADS) EQUIV_WALL_SECONDS=$(METAL_ECO_EQUIV_SECONDS) \
                  $(EQUIV_RUN) $(METAL_ECO_RESULTS)/6_final.odb $(METAL_ECO_WORK)/equiv $(TOP) $(FFE_DIRECT_TAPS) $(DESIGN_FILES)

# Equivalence of the ECO's netlist with the released one, register by register with nothing held
METAL_ECO_EQUIV_BASE = THREADS=$(THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
                       $(EQUIV_NETLISTS_RUN) $(METAL_ECO_BASE)/6_final.v $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_WORK)/equiv_base $(TOP)

metal-eco-xor:
	$(METAL_ECO_XOR)

metal-eco-frozen:
	$(METAL_ECO_FROZEN)

metal-eco-decks:
	$(METAL_ECO_DECKS)

metal-eco-equiv:
	$(METAL_ECO_EQUIV)

metal-eco-equiv-base:
	$(METAL_ECO_EQUIV_BASE)

# Every check runs even after another failed, so that one run shows all that is open.
metal-eco-check:
	@status=0; \
	$(METAL_ECO_XOR) || { echo "metal-eco-check: the XOR failed"; status=1; }; \
	$(METAL_ECO_FROZEN) || { echo "metal-eco-check: the sign-off's frozen check failed"; status=1; }; \
	$(METAL_ECO_DECKS) || { echo "metal-eco-check: DRC or LVS failed"; status=1; }; \
	$(METAL_ECO_EQUIV_BASE) || { echo "metal-eco-check: the comparison with the released netlist failed"; status=1; }; \
	$(METAL_ECO_EQUIV) || { echo "metal-eco-check: the equivalence proof failed"; status=1; }; \
	exit $$status

# Slack of the base and of the ECO in the sign-off's timing, one after the other
metal-eco-timing:
	@status=0; \
	$(METAL_ECO_SIGNOFF_RUN) -D results=$(call metal_eco_path,$(METAL_ECO_BASE)) --only slack \
	    --out $(METAL_ECO_SIGNOFF)-slack-base || status=1; \
	$(METAL_ECO_SIGNOFF_RUN) -D results=$(call metal_eco_path,$(METAL_ECO_RESULTS)) --only slack \
	    --out $(METAL_ECO_SIGNOFF)-slack || status=1; \
	exit $$status

# Each check must fail on a planted fault: the XOR against a base with one cell moved by a site, the DEF comparison
# with one more net moved by a track (which it must list) and with one cell moved, the change itself when it
# gives a tie net a second driver, and the comparison with the released netlist when a load skips one inverter.
METAL_ECO_SELFTEST = $(METAL_ECO_WORK)/selftest

metal-eco-selftest:
	rm -rf $(METAL_ECO_SELFTEST)
	mkdir -p $(METAL_ECO_SELFTEST)
	$(PYTHON_EXE) eco/metal/damage.py gds-move-cell $(METAL_ECO_BASE)/6_final.gds $(METAL_ECO_SELFTEST)/moved_cell.gds
	! $(PYTHON_EXE) eco/metal/xor_layers.py --layers $(METAL_ECO_LAYERS) --threads $(THREADS) \
	    --report $(METAL_ECO_SELFTEST)/xor.txt $(METAL_ECO_SELFTEST)/moved_cell.gds $(METAL_ECO_RESULTS)/6_final.gds
	grep -q '^fault: base layer Activ.drawing (1/0) differs' $(METAL_ECO_SELFTEST)/xor.txt
	net=$$(python3 eco/metal/damage.py def-shift-net $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_SELFTEST)/shifted_net.def \
	    --skip $(METAL_ECO_WORK)/rerouted_nets.txt) && echo "shifted net $$net" && \
	python3 eco/metal/compare_def.py $(METAL_ECO_BASE)/6_final.def $(METAL_ECO_SELFTEST)/shifted_net.def \
	    --report $(METAL_ECO_SELFTEST)/shifted_net.txt --rerouted $(METAL_ECO_SELFTEST)/shifted_net_rerouted.txt > /dev/null && \
	grep -qxF "$$net" $(METAL_ECO_SELFTEST)/shifted_net_rerouted.txt && \
	test $$(wc -l < $(METAL_ECO_SELFTEST)/shifted_net_rerouted.txt) -eq $$(( $$(wc -l < $(METAL_ECO_WORK)/rerouted_nets.txt) + 1 ))
	python3 eco/metal/damage.py def-move-cell $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_SELFTEST)/moved_cell.def
	! python3 eco/metal/compare_def.py $(METAL_ECO_BASE)/6_final.def $(METAL_ECO_SELFTEST)/moved_cell.def \
	    --report $(METAL_ECO_SELFTEST)/moved_cell.txt --rerouted $(METAL_ECO_SELFTEST)/moved_cell_rerouted.txt > /dev/null
	grep -q '^fault: 1 instances moved' $(METAL_ECO_SELFTEST)/moved_cell.txt
	awk -F '\t' 'NR > 1 && $$3 == "inv_0" { print "connect " $$1 "/Y spare_" $$4 "_low_0"; exit }' $(METAL_ECO_BASE)/spares.tsv \
	    > $(METAL_ECO_SELFTEST)/two_drivers.txt
	test -s $(METAL_ECO_SELFTEST)/two_drivers.txt
	! METAL_ECO_BASE_ODB=$(METAL_ECO_BASE)/6_final.odb METAL_ECO_BASE_SDC=$(METAL_ECO_BASE)/6_final.sdc \
	  METAL_ECO_SPARES=$(METAL_ECO_BASE)/spares.tsv METAL_ECO_LIBRARIES="$(call ECO_LIBRARIES,slow_1p08V_125C,slow_1p08V_125C)" \
	  METAL_ECO_CHANGES=$(METAL_ECO_SELFTEST)/two_drivers.txt METAL_ECO_WORK=$(METAL_ECO_SELFTEST) \
	  METAL_ECO_OUT_ODB=$(METAL_ECO_SELFTEST)/two_drivers.odb PROJECT_ROOT=$(PROJECT_ROOT) \
	    $(PNR_RUN) -threads $(THREADS) eco/metal/metal_eco.tcl > $(METAL_ECO_SELFTEST)/two_drivers.log 2>&1
	grep -q '^metal eco: FAIL spare_[0-9]*_low_0 has 2 drivers' $(METAL_ECO_SELFTEST)/two_drivers.log
	test ! -e $(METAL_ECO_SELFTEST)/two_drivers.odb
	inverter=$$(python3 eco/metal/damage.py verilog-skip-inverter $(METAL_ECO_RESULTS)/6_final.v $(METAL_ECO_SELFTEST)/one_inverter.v) && \
	echo "one inverter left on the loads of $$inverter" && \
	! THREADS=$(THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) $(EQUIV_NETLISTS_RUN) $(METAL_ECO_BASE)/6_final.v \
	    $(METAL_ECO_SELFTEST)/one_inverter.v $(METAL_ECO_SELFTEST)/equiv_base $(TOP) > $(METAL_ECO_SELFTEST)/equiv_base.log
	$(call EQUIV_FOUND_DIFFERENT,$(METAL_ECO_SELFTEST)/equiv_base)
	@echo "metal-eco-selftest: the moved cell, the shifted net, the second driver and the lone inverter failed as expected"

# Nets near free spare inverters, with their clock domain and slack, from which a change can be chosen
METAL_ECO_RADIUS ?= 20

metal-eco-candidates:
	mkdir -p $(METAL_ECO_WORK)
	METAL_ECO_BASE_ODB=$(METAL_ECO_BASE)/6_final.odb METAL_ECO_BASE_SDC=$(METAL_ECO_BASE)/6_final.sdc \
	METAL_ECO_SPARES=$(METAL_ECO_BASE)/spares.tsv METAL_ECO_LIBRARIES="$(call ECO_LIBRARIES,slow_1p08V_125C,slow_1p08V_125C)" \
	METAL_ECO_RADIUS=$(METAL_ECO_RADIUS) METAL_ECO_CANDIDATES=$(METAL_ECO_WORK)/candidates.tsv \
	    $(PNR_RUN) -threads $(THREADS) eco/metal/spare_candidates.tcl > $(METAL_ECO_WORK)/candidates.log 2>&1 || \
	    { tail -5 $(METAL_ECO_WORK)/candidates.log; exit 1; }
	@grep '^spare candidates:' $(METAL_ECO_WORK)/candidates.log
	@for domain in core_clk adc_clk cfg_clk; do \
	    echo "$$domain: $$(awk -F '\t' -v domain=$$domain '$$2 == domain' $(METAL_ECO_WORK)/candidates.tsv | wc -l) nets"; \
	done

# Picture of the used spares and the wires routed again, on the die and around the change
# The used spares are those that the change's connect and redrive lines name, as check-spares takes them.
METAL_ECO_PICTURE = $(METAL_ECO_WORK)/metal_eco.png

metal-eco-picture:
	$(call spare_used_list,$(METAL_ECO_CHANGES),$(METAL_ECO_WORK)/spares_used.txt)
	python3 scripts/metal_eco_picture.py $(METAL_ECO_RESULTS)/6_final.def $(METAL_ECO_BASE)/spares.tsv \
	    $(METAL_ECO_WORK)/spares_used.txt $(METAL_ECO_WORK)/rerouted_nets.txt $(METAL_ECO_PICTURE) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(addprefix --lef ,$(MACRO_LEFS)) \
	    --title 'Metal-only ECO $(ECO) on the released layout: used spares and nets routed again'

# Functional fixes in metal and via layers
# A fix holds patches of the RTL, the bench and the tests, a change list on the spares, and its own sign-off
# configuration. The patches go into a copy of the tree, which takes the released build folder and synthesizes the
# patched RTL, so that the sign-off compares the ECO's layout with it. The change is applied to the released routed
# database, and the result replaces the final views of the copy's own layout, whose earlier stages stay those of
# the release. Views, sign-off, checks and unit tests then run in the copy as for the release.
# Release 2.1's fix (eco/release_2_1) was made on the layout of release 2.0, and its RTL is part of release 3.0, so it
# is rebuilt from the commit of release 2.1 and no metal ECO stands on this release's layout.
METAL_ECOS =
METAL_ECO_SIGNOFF_ARGS ?= --release
METAL_ECO_COPY = $(PROJECT_ROOT)/build/eco/$(ECO)
METAL_ECO_COPY_RESULTS = $(METAL_ECO_COPY)/build/flow/results/ihp-sg13g2/$(TOP)/base
METAL_ECO_RELEASED = $(METAL_ECO_COPY)/build/released
METAL_ECO_FINAL = 6_final.odb 6_final.def 6_final.gds 6_final.v 6_final.sdc 6_final.spef 6_1_fill.odb 6_1_fill.sdc

.PHONY: metal-eco-release metal-eco-signoff

metal-eco-release: gds
	@test -n "$(ECO)" && test -n "$(ECO_PATCHES)" && test -s eco/$(ECO)/changes.txt || \
	    { echo "metal-eco-release: give ECO=NAME, with patches and changes.txt in eco/NAME"; exit 1; }
	rm -rf $(METAL_ECO_COPY)
	mkdir -p $(METAL_ECO_COPY)/tree $(METAL_ECO_RELEASED)
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(METAL_ECO_COPY)/tree
	for patch in $(ECO_PATCHES); do patch -d $(METAL_ECO_COPY)/tree -p1 --forward --batch < $$patch || exit 1; done
	ln -s $(METAL_ECO_COPY)/build $(METAL_ECO_COPY)/tree/build
	cp -a $(FLOW_BUILD) $(METAL_ECO_COPY)/build/flow
	cd $(RESULTS) && cp $(METAL_ECO_BASE_FILES) 2_floorplan.def 3_place.def 4_cts.def 5_1_grt.def 5_route.def 5_eco.def \
	    $(METAL_ECO_RELEASED)/
	cp $(FLOW_BUILD)/synth/$(TOP).v $(METAL_ECO_RELEASED)/$(TOP)_synth.v
	$(MAKE) -C $(METAL_ECO_COPY)/tree synth FLOW_BUILD=$(METAL_ECO_COPY)/build/flow THREADS=$(THREADS)
	python3 eco/$(ECO)/map_fix.py $(METAL_ECO_RELEASED)/6_final.v $(METAL_ECO_RELEASED)/6_final.def \
	    $(METAL_ECO_RELEASED)/spares.tsv --changes $(METAL_ECO_RELEASED)/changes.txt --report $(METAL_ECO_RELEASED)/map_report.txt
	@cmp -s $(METAL_ECO_RELEASED)/changes.txt eco/$(ECO)/changes.txt || \
	    { echo "metal-eco-release: eco/$(ECO)/changes.txt is not what eco/$(ECO)/map_fix.py writes"; exit 1; }
	$(MAKE) -C $(METAL_ECO_COPY)/tree metal-eco ECO=$(ECO) METAL_ECO_BASE=$(METAL_ECO_RELEASED) \
	    METAL_ECO_SYNTH=$(METAL_ECO_COPY_RESULTS)/1_2_yosys.v FLOW_BUILD=$(METAL_ECO_COPY)/build/flow THREADS=$(THREADS)
	cd $(METAL_ECO_COPY)/build/flow/results/ihp-sg13g2/$(TOP)/meco_$(ECO) && cp $(METAL_ECO_FINAL) $(METAL_ECO_COPY_RESULTS)/
	cd $(METAL_ECO_COPY)/tree && $(PYTHON_EXE) eco/metal/xor_layers.py --layers $(METAL_ECO_LAYERS) --threads $(THREADS) \
	    --report $(METAL_ECO_COPY)/build/metal_eco/$(ECO)/xor.txt $(METAL_ECO_RELEASED)/6_final.gds $(METAL_ECO_COPY_RESULTS)/6_final.gds
	$(MAKE) -C $(METAL_ECO_COPY)/tree metal-eco-picture ECO=$(ECO) METAL_ECO_BASE=$(METAL_ECO_RELEASED) \
	    FLOW_BUILD=$(METAL_ECO_COPY)/build/flow

# Views, the sign-off under the ECO's configuration, the checks with the used spares, and the unit tests, in the copy
metal-eco-signoff:
	@test -s eco/$(ECO)/$(TOP).toml || { echo "metal-eco-signoff: eco/$(ECO)/$(TOP).toml is missing"; exit 1; }
	@status=0; cd $(METAL_ECO_COPY)/tree; \
	$(MAKE) --no-print-directory views RESULTS=$(METAL_ECO_COPY_RESULTS) FLOW_BUILD=$(METAL_ECO_COPY)/build/flow THREADS=$(THREADS) \
	    RUN_NAME='$(RUN_NAME)' VIEWS_COMMIT='$(VIEWS_COMMIT) with eco/$(ECO)' LAYOUT_COMMIT='$(VIEWS_COMMIT) with eco/$(ECO)' \
	    || status=1; \
	signoff run eco/$(ECO)/$(TOP).toml -j $(THREADS) -D results=build/flow/results/ihp-sg13g2/$(TOP)/base \
	    -D base=build/released --out build/signoff/$(TOP)-$(ECO) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks RESULTS=$(METAL_ECO_COPY_RESULTS) FLOW_BUILD=$(METAL_ECO_COPY)/build/flow \
	    FLOORPLAN_SYNTH=$(METAL_ECO_RELEASED)/$(TOP)_synth.v SPARE_USED=eco/$(ECO)/changes.txt || status=1; \
	$(MAKE) --no-print-directory unit || status=1; \
	exit $$status

# Slack of the release 2.1 fix's own paths, setup at the slow corner and hold at the fast one, in the copy
metal-eco-fix-paths:
	cd $(METAL_ECO_COPY)/tree && for corner in slow_1p08V_125C:slow_1p08V_125C:max fast_1p32V_m40C:fast_1p32V_m55C:min; do \
	    cells=$${corner%%:*}; rest=$${corner#*:}; srams=$${rest%%:*}; delay=$${rest#*:}; \
	    FIX_LIBRARIES="$(call ECO_LIBRARIES,$$cells,$$srams)" FIX_RESULTS=$(METAL_ECO_COPY_RESULTS) \
	    FIX_SDC=constraints/$(TOP)_func.sdc FIX_DELAY=$$delay \
	        $(PNR_RUN) eco/$(ECO)/fix_paths.tcl > $(METAL_ECO_COPY)/build/metal_eco/$(ECO)/fix_paths_$$cells.log 2>&1 || exit 1; \
	    echo "$$cells ($$delay):"; grep -E '\((MET|VIOLATED)\)' $(METAL_ECO_COPY)/build/metal_eco/$(ECO)/fix_paths_$$cells.log | sort -u; \
	done
