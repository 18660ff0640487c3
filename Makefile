# Kenora-RX build
# Each stage runs again only when the content of one of its inputs changes. Its stamp holds the hash of those
# inputs and of its command, so a changed script restarts the flow at the stage that reads it.
PROJECT_ROOT := $(abspath .)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
THREADS ?= 8
FFE_DIRECT_TAPS ?= 3
TOP = kenora_rx

# Largest die of the specification's limits, which bounds the outline that synthesis gives
DIE_LIMIT = $(shell python3 -c 'import tomllib; print(next(g["max"] for g in tomllib.load(open("signoff/kenora_rx.limits.toml", "rb"))["goal"] if g["figure"] == "die_area_um2"))')

# A comma inside the arguments of $(call)
, := ,

include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export NUM_CORES = $(THREADS)
export FLOW_BUILD

DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
STAMPS = $(FLOW_BUILD)/stamps
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(TOP)/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk \
       WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base
FLOW_COMMON = flow/config.mk flow/kenora_rx.sdc constraints/kenora_rx_func.sdc constraints/kenora_rx_shift.sdc tools/tools.mk

# Run a stage if its stamp differs: name, inputs, result, command
# A lock on the build folder makes a second make wait instead of writing the same results.
define stage
	@mkdir -p $(STAMPS)
	@exec 9>$(STAMPS)/lock; flock 9; \
	hash=$$( (echo '$(4)'; cat $(2)) | sha256sum | cut -c1-64); \
	if [ -e "$(3)" ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); start=$$(date +%s); \
	    $(4) || exit 1; \
	    echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/stage_times.txt; \
	    echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# Layout as DEF, for tools that can't read the layout database
define write_def
	ODB_IN=$(RESULTS)/$(1).odb DEF_OUT=$(RESULTS)/$(1).def $(PNR_RUN) flow/write_def.tcl > $(FLOW_BUILD)/$(1).def.log 2>&1
endef

# Stage figures: timing at both corners, area and delay cells
define report
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/report.tcl REPORT_STAGE=$(1) REPORT_ROUTED=$(2) RUN_LOG_NAME_STEM=report_$(1) > /dev/null
endef

.PHONY: all synth floorplan place cts grt route eco final gds eco-copy eco-edits eco-release eco-signoff pictures \
        clean equiv views views-grade views-held-select \
        views-selftest placed-check placed-check-selftest signoff signoff-extra-drc ci decap-capacitance gating-table unit eco-endpoints \
        area-table \
        path-classes

all: gds

synth:
	$(call stage,synth,$(RTL_FILES) design.json signoff/kenora_rx.limits.toml constraints/kenora_rx_func.sdc tools/synth.tcl tools/tools.mk flow/floorplan.py flow/floorplan.mk flow/spares.mk,$(FLOW_BUILD)/synth/$(TOP).v,\
	mkdir -p $(FLOW_BUILD)/synth && \
	$(SYNTH_RUN) $(FLOW_BUILD)/synth $(TOP) $(FFE_DIRECT_TAPS) $(PROJECT_ROOT)/constraints/kenora_rx_func.sdc $(RTL_FILES) > $(FLOW_BUILD)/synth/synth.log 2>&1 && \
	python3 flow/floorplan.py $(FLOW_BUILD)/synth/cells.txt $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib flow/floorplan.mk $(FLOW_BUILD)/synth/floorplan_check.txt --spares flow/spares.mk --die-limit $(DIE_LIMIT) && \
	mkdir -p $(RESULTS) && cp $(FLOW_BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v)

floorplan: synth
	$(call stage,floorplan,$(FLOW_BUILD)/synth/$(TOP).v $(FLOW_COMMON) flow/floorplan.mk flow/tracks.tcl flow/route_layers.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/routing_capacity.tcl flow/rows.tcl flow/read_flops.tcl flow/pdn.tcl,$(RESULTS)/2_floorplan.odb,\
	cp flow/kenora_rx.sdc $(RESULTS)/1_2_yosys.sdc && \
	$(FLOW) do-1_synth do-floorplan && $(call write_def,2_floorplan))

place: floorplan
	$(call stage,place,$(RESULTS)/2_floorplan.odb $(FLOW_COMMON) flow/place.mk flow/spares.mk flow/place_global.tcl flow/spares.tcl flow/scan_stitch.tcl flow/pins.tcl flow/pin_order.tcl flow/release_read_flops.tcl flow/ties.tcl flow/adc_flops.tcl flow/scan_enable_tree.tcl,$(RESULTS)/3_place.odb,\
	$(FLOW) do-place && $(call write_def,3_place) && $(call report,3_place,0))

cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb $(FLOW_COMMON) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/slow_rc.tcl,$(RESULTS)/4_cts.odb,\
	$(FLOW) do-cts && $(call write_def,4_cts) && $(call report,4_cts,0))

grt: cts
	$(call stage,grt,$(RESULTS)/4_cts.odb $(FLOW_COMMON) flow/route.mk flow/pre_global_route.tcl flow/routing_capacity.tcl flow/slow_rc.tcl,$(RESULTS)/5_1_grt.odb,\
	$(FLOW) do-5_1_grt && $(call write_def,5_1_grt) && $(call report,5_1_grt,1))

route: grt
	$(call stage,route,$(RESULTS)/5_1_grt.odb $(FLOW_COMMON) flow/route.mk flow/pre_detail_route.tcl,$(RESULTS)/5_route.odb,\
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && $(call write_def,5_route) && $(call report,5_route,2))

# ECO after routing
# The stage times both modes at both corners, repairs what misses and routes the changes again. On a layout that
# meets every target it copies the routed database unchanged. A later ECO gives ROUTED_GIVEN=1 to start from a copy
# of the released routed database, which is then not built again.
ECO_SETTINGS ?= flow/eco.mk
include $(ECO_SETTINGS)
ECO_LIBRARIES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$(2).lib)
LAYOUT_SETTING = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
ECO_RUN = ECO_PNR="$(PNR_RUN)" ECO_THREADS=$(THREADS) PROJECT_ROOT=$(PROJECT_ROOT) \
          ECO_SLOW_LIBRARIES="$(call ECO_LIBRARIES,slow_1p08V_125C,slow_1p08V_125C)" \
          ECO_FAST_LIBRARIES="$(call ECO_LIBRARIES,fast_1p32V_m40C,fast_1p32V_m55C)" \
          RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
          DONT_USE_CELLS="$(call LAYOUT_SETTING,DONT_USE_CELLS)" FILL_CELLS="$(call LAYOUT_SETTING,FILL_CELLS)" \
          DECAP_CELLS="$(shell sed -n 's/^export DECAP_CELLS = //p' flow/route.mk)" \
          ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SETUP_ALLOWANCE=$(ECO_SETUP_ALLOWANCE) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
          ECO_HOLD_ALLOWANCE=$(ECO_HOLD_ALLOWANCE) \
          ECO_EDIT_TCL=$(ECO_EDIT_TCL) \
          python3 flow/eco.py --mode func=constraints/kenora_rx_func.sdc --mode shift=constraints/kenora_rx_shift.sdc
ECO_INPUTS = $(RESULTS)/5_route.odb $(FLOW_COMMON) $(ECO_SETTINGS) $(ECO_EDIT_TCL) flow/eco.py flow/eco.tcl \
             flow/eco_timing.tcl flow/eco_parasitics.tcl flow/pre_global_route.tcl flow/slow_rc.tcl flow/route.mk

eco: $(if $(ROUTED_GIVEN),,route)
	$(call stage,eco,$(ECO_INPUTS),$(RESULTS)/5_eco.odb,\
	$(ECO_RUN) $(RESULTS)/5_route.odb $(RESULTS)/5_eco.odb $(FLOW_BUILD)/eco && \
	cp $(RESULTS)/5_route.sdc $(RESULTS)/5_eco.sdc && $(call write_def,5_eco))

# The flow's fill step would read 5_route.odb. Without metal fill (USE_FILL is off) it only copies the database,
# so the ECO stage's output takes its place.
final: eco
	$(call stage,final,$(RESULTS)/5_eco.odb $(FLOW_COMMON),$(RESULTS)/6_final.odb,\
	cp $(RESULTS)/5_eco.odb $(RESULTS)/6_1_fill.odb && cp $(RESULTS)/5_eco.sdc $(RESULTS)/6_1_fill.sdc && \
	$(FLOW) do-6_final.sdc do-6_report elapsed)

# ECO after release
# The released tree stays as it is, so that make rebuilds the released database. The patches of an ECO in eco/NAME
# are applied to a copy of the tree, which takes the released routed database and is built again from the ECO stage
# on. Synthesis runs again in the copy, so that sign-off compares the layout with the patched RTL. The ECO's own
# sign-off configuration compares the result with the released layout.
ECO ?=
# ECOs made on this release's layout, which make signoff builds and signs off too. eco/release_1_2 was made on the
# layout of release 1.1 and is rebuilt from the commit of release 1.2.
ECOS =
ECO_PATCHES ?= $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_COPY = $(PROJECT_ROOT)/build/eco/$(ECO)

ECO_RELEASED = $(ECO_COPY)/build/released
ECO_EDITS = python3 scripts/eco_cones.py --released $(ECO_RELEASED)/$(TOP)_synth.v \
            --patched $(ECO_COPY)/build/flow/synth/$(TOP).v --layout $(ECO_RELEASED)/6_final.v \
            --def $(ECO_RELEASED)/6_final.def --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            --prefix eco_$(ECO) --output $(ECO_RELEASED)/edits.tcl --report $(ECO_RELEASED)/edits_report.txt

# The copy with its patches, the released layout and the patched netlist, and the edits that the cones give
eco-copy: gds
	@test -n "$(ECO)" && test -n "$(ECO_PATCHES)" || \
	    { echo "eco-copy: give ECO=NAME, with patches in eco/NAME"; exit 1; }
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tree $(ECO_RELEASED)
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(ECO_COPY)/tree
	for patch in $(ECO_PATCHES); do patch -d $(ECO_COPY)/tree -p1 --forward --batch < $$patch || exit 1; done
	ln -s $(ECO_COPY)/build $(ECO_COPY)/tree/build
	cp -a $(FLOW_BUILD) $(ECO_COPY)/build/flow
	rm -f $(ECO_COPY)/build/flow/stamps/eco $(ECO_COPY)/build/flow/stamps/final $(ECO_COPY)/build/flow/stamps/gds
	cp $(RESULTS)/6_final.def $(RESULTS)/6_final.v $(ECO_RELEASED)/
	cp $(FLOW_BUILD)/synth/$(TOP).v $(ECO_RELEASED)/$(TOP)_synth.v
	$(MAKE) -C $(ECO_COPY)/tree synth FLOW_BUILD=$(ECO_COPY)/build/flow THREADS=$(THREADS)
	$(ECO_EDITS)

# Writes eco/NAME/edits.tcl from the patched netlist, to be committed with the patches
eco-edits: eco-copy
	cp $(ECO_RELEASED)/edits.tcl eco/$(ECO)/edits.tcl

eco-release: eco-copy
	@cmp -s $(ECO_RELEASED)/edits.tcl $(ECO_COPY)/tree/eco/$(ECO)/edits.tcl || \
	    { echo "eco-release: eco/$(ECO)/edits.tcl is not what the patched netlist gives (make eco-edits)"; exit 1; }
	$(MAKE) -C $(ECO_COPY)/tree gds ROUTED_GIVEN=1 FLOW_BUILD=$(ECO_COPY)/build/flow THREADS=$(THREADS)
	python3 scripts/check_eco_except.py eco/$(ECO)/edits.tcl eco/$(ECO)/$(TOP).toml $(ECO_COPY)/build/flow/eco/changes.txt
	python3 scripts/compare_eco_netlist.py $(ECO_RELEASED)/6_final.v $(ECO_COPY)/build/flow/results/ihp-sg13g2/$(TOP)/base/6_final.v \
	    $(ECO_COPY)/build/flow/eco/changes.txt --edits eco/$(ECO)/edits.tcl --report $(ECO_RELEASED)/netlist_compare.txt
	python3 scripts/damage_netlist.py $(ECO_COPY)/build/flow/results/ihp-sg13g2/$(TOP)/base/6_final.v $(ECO_RELEASED)/damaged.v
	! python3 scripts/compare_eco_netlist.py $(ECO_RELEASED)/6_final.v $(ECO_RELEASED)/damaged.v \
	    $(ECO_COPY)/build/flow/eco/changes.txt --edits eco/$(ECO)/edits.tcl > $(ECO_RELEASED)/netlist_compare_damaged.txt
	grep -q '^  .* changed nets on SCE but is not reconnected' $(ECO_RELEASED)/netlist_compare_damaged.txt
	@echo "eco-release: the netlist comparison failed on a netlist with one scan enable tied low, as it should"
	python3 scripts/eco_picture.py $(ECO_RELEASED)/6_final.def $(ECO_COPY)/build/flow/results/ihp-sg13g2/$(TOP)/base/6_final.def \
	    $(ECO_COPY)/build/flow/eco/changes.txt $(ECO_RELEASED)/eco_changes.svg $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef) \
	    --title 'ECO $(ECO) on the released layout$(if $(RUN_NAME), (run $(RUN_NAME)))'
	convert $(ECO_RELEASED)/eco_changes.svg $(ECO_RELEASED)/eco_changes.png

# Sign-off of the copy under the ECO's own configuration, then the project's checks and unit tests there
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)

eco-signoff:
	@test -s eco/$(ECO)/$(TOP).toml || { echo "eco-signoff: eco/$(ECO)/$(TOP).toml is missing"; exit 1; }
	@status=0; cd $(ECO_COPY)/tree; \
	$(MAKE) --no-print-directory views ROUTED_GIVEN=1 FLOW_BUILD=$(ECO_COPY)/build/flow THREADS=$(THREADS) \
	    RUN_NAME='$(RUN_NAME)' VIEWS_COMMIT='$(VIEWS_COMMIT) with eco/$(ECO)' LAYOUT_COMMIT='$(VIEWS_COMMIT) with eco/$(ECO)' \
	    || status=1; \
	signoff run eco/$(ECO)/$(TOP).toml -j $(THREADS) -D results=build/flow/results/ihp-sg13g2/$(TOP)/base \
	    --out build/signoff/$(TOP)-$(ECO) $(ECO_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory checks ROUTED_GIVEN=1 FLOW_BUILD=$(ECO_COPY)/build/flow \
	    FLOORPLAN_SYNTH=$(ECO_RELEASED)/$(TOP)_synth.v || status=1; \
	$(MAKE) --no-print-directory unit || status=1; \
	exit $$status

# The merge stamps the library and every cell with the time it ran, and nothing else in its output changes from one
# run to the next. The stamps are set to a fixed time, so that the same DEF always gives the same GDS file.
GDS_TIME = 1970-01-01T00:00:00

# The IR feed points of the sign-off follow the final grid; signoff/kenora_rx.sources.toml must equal them.
gds: final
	$(call stage,gds,$(RESULTS)/6_final.def $(FLOW_COMMON) scripts/power_sources.py scripts/gds_records.py,$(RESULTS)/6_final.gds,\
	$(FLOW) do-gds && python3 scripts/gds_records.py set-time --time $(GDS_TIME) $(RESULTS)/6_final.gds && \
	python3 scripts/power_sources.py $(RESULTS)/6_final.def > $(RESULTS)/sources.toml)

# Pictures of the placed and the final layout, the final one with the spare groups marked (cyan gates only, magenta
# with a flop, yellow with a flop and a clock gate)
pictures: final
	for stage in 3_place 6_final; do \
	    PICTURE_DEF=$(RESULTS)/$$stage.def PICTURE_PNG=$(FLOW_BUILD)/$$stage.png QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/$$stage.png.log 2>&1 || exit 1; \
	done
	python3 scripts/spare_picture.py $(RESULTS)/6_final.def $(FLOW_BUILD)/6_final.png $(FLOW_BUILD)/6_final_spares.png
	convert $(FLOW_BUILD)/6_final_spares.png -resize 320x $(FLOW_BUILD)/layout.png

clean:
	rm -rf $(FLOW_BUILD)

# Capacitance of the decap cells that flow/route.mk lists, from the kit's transistor models
# Corner: model section, supply in volts, temperature
DECAP_BUILD = $(PROJECT_ROOT)/build/decap
DECAP_CORNERS = tt:1.2:25 ss:1.08:125 ff:1.32:-40

decap-capacitance:
	mkdir -p $(DECAP_BUILD)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_BUILD)/
	for corner in $(DECAP_CORNERS); do \
	    set -- $$(echo $$corner | tr : ' '); \
	    sed -e "s/mos_tt/mos_$$1/" -e "s/DC 1.2 /DC $$2 /g" -e "s/^.temp 25$$/.temp $$3/" flow/decap_capacitance.cir \
	        > $(DECAP_BUILD)/decap_$$1.cir; \
	    (cd $(DECAP_BUILD) && PDK=ihp-sg13g2 ngspice -b decap_$$1.cir > decap_$$1.log 2>&1); \
	    grep -q '^decap8_ff =' $(DECAP_BUILD)/decap_$$1.log || { tail -5 $(DECAP_BUILD)/decap_$$1.log; exit 1; }; \
	    echo "$$1, $$2 V, $$3 C:" $$(grep '_ff =' $(DECAP_BUILD)/decap_$$1.log); \
	done

# Equivalence of a stage's netlist with the RTL
# The stage is not rebuilt here, so run it first.
STAGE ?= 3_place
EQUIV_BUILD ?= $(PROJECT_ROOT)/build/equiv
EQUIV_WALL_SECONDS ?= 1800

equiv:
	EQUIV_HINTS=$(FLOW_BUILD)/synth/stages THREADS=$(THREADS) EQUIV_WALL_SECONDS=$(EQUIV_WALL_SECONDS) $(EQUIV_RUN) $(RESULTS)/$(STAGE).odb $(EQUIV_BUILD)/$(STAGE) $(TOP) $(FFE_DIRECT_TAPS) $(DESIGN_FILES)

# Hand-off views
# One folder for each speed grade, written with the grade's core period. RUN_NAME names the layout's run in the
# manifest, and LAYOUT_COMMIT the commit that built that layout. A RESULTS folder given on the command line is taken as
# it stands, and the flow does not run. After the views are written, the LEF and each corner's Liberty are read into a
# top of one instance, and their port timing is compared with the same ports timed flat on the netlist.
VIEWS_ROOT ?= $(PROJECT_ROOT)/build/views
# Speed grade and its core period in ns
GRADES = 160:6.25 140:7.142
VIEW_GRADE ?= 160
VIEWS ?= $(VIEWS_ROOT)/$(TOP)_$(VIEW_GRADE)
RUN_NAME ?= unnamed
VIEWS_COMMIT ?= $(shell git rev-parse --short HEAD)$(shell GIT_OPTIONAL_LOCKS=0 git status --porcelain --untracked-files=no | grep -q . && echo ' (modified)')
LAYOUT_COMMIT ?= $(VIEWS_COMMIT)
VIEWS_LAYOUT = $(if $(filter command line,$(origin RESULTS)),,gds)
# Corner, then the conditions of the cells' and the SRAMs' Liberty, whose fast corners differ in temperature
VIEW_CORNERS = slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C
MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
CORNER_LIBRARIES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$$cells.lib $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_$$srams.lib)
MODEL_CHECK = DESIGN_NAME=$(TOP) TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
              $(VIEWER_EXE) -no_init -threads $(THREADS) -exit flow/model_check.tcl
# How the timing models treat the clock multiplexers' select: free with the scan clock arc disabled, or held as the
# views before release 1.2 were written, which is for comparison only
VIEWS_SELECT ?= free

views: $(VIEWS_LAYOUT)
	for grade in $(GRADES); do \
	    CORE_PERIOD=$${grade#*:} $(MAKE) --no-print-directory views-grade VIEW_GRADE=$${grade%%:*} \
	        VIEWS=$(VIEWS_ROOT)/$(TOP)_$${grade%%:*} || exit 1; \
	done

views-grade: $(VIEWS_LAYOUT)
	test -n "$$CORE_PERIOD" || { echo "views-grade: CORE_PERIOD is not set"; exit 1; }
	case '$(VIEWS_SELECT)' in free|held) ;; *) echo "views: VIEWS_SELECT is '$(VIEWS_SELECT)', not free or held"; exit 1;; esac
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	cp $(RESULTS)/6_final.odb $(VIEWS)/$(TOP).odb
	cp $(RESULTS)/6_final.def $(VIEWS)/$(TOP).def
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(TOP).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(TOP).v
	cp constraints/kenora_rx_func.sdc constraints/kenora_rx_shift.sdc $(VIEWS)/
	sed '/^\s*set_driving_cell\b/d' constraints/kenora_rx_func.sdc > $(VIEWS)/logs/timing_model_func.sdc
	! grep -q set_driving_cell $(VIEWS)/logs/timing_model_func.sdc
	for view in $(VIEW_CORNERS); do \
	    corner=$$(echo $$view | cut -d: -f1); cells=$$(echo $$view | cut -d: -f2); srams=$$(echo $$view | cut -d: -f3); \
	    VIEW_CORNER=$$corner VIEW_GRADE=$(VIEW_GRADE) VIEW_DIR=$(VIEWS) VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SDC=$(VIEWS)/logs/timing_model_func.sdc \
	    VIEW_LIBRARIES="$(CORNER_LIBRARIES)" VIEW_SELECT=$(VIEWS_SELECT) \
	    VIEW_LEF=$$(test $$corner = slow && echo $(VIEWS)/$(TOP).lef) DESIGN_NAME=$(TOP) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(PNR_RUN) -threads $(THREADS) flow/views.tcl > $(VIEWS)/logs/$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/$$corner.log; exit 1; }; \
	    test -s $(VIEWS)/$(TOP)_$$corner.lib && test -s $(VIEWS)/$(TOP)_$$corner.spef || exit 1; \
	    for mode in func shift; do \
	        VIEW_ODB=$(RESULTS)/6_final.odb VIEW_SPEF=$(VIEWS)/$(TOP)_$$corner.spef VIEW_MODE_SDC=constraints/$(TOP)_$$mode.sdc \
	        VIEW_RESOLVED_SDC=$(VIEWS)/$(TOP)_$${mode}_$$corner.sdc VIEW_LIBRARIES="$(CORNER_LIBRARIES)" \
	        $(PNR_RUN) -threads $(THREADS) flow/resolve_sdc.tcl > $(VIEWS)/logs/$${mode}_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/$${mode}_$$corner.log; exit 1; }; \
	        test -s $(VIEWS)/$(TOP)_$${mode}_$$corner.sdc || exit 1; \
	        ! grep -q 'signoff\|clock_tree_built' $(VIEWS)/$(TOP)_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	done
	python3 scripts/check_lef.py --lef $(VIEWS)/$(TOP).lef --def $(RESULTS)/6_final.def > $(VIEWS)/lef_check.txt; \
	status=$$?; cat $(VIEWS)/lef_check.txt; exit $$status
	$(MAKE) --no-print-directory check-clocks check-hold-buffers CHECKS_BUILD=$(VIEWS)/logs/checks \
	    CLOCK_DEF=$(RESULTS)/6_final.def CLOCK_SPEF=$(RESULTS)/6_final.spef HOLD_DEF=$(RESULTS)/6_final.def CHECK_THREADS=$(THREADS)
	cp $(VIEWS)/logs/checks/skew_schedule.rst $(VIEWS)/logs/checks/hold_buffers.txt $(VIEWS)/
	mkdir -p $(VIEWS)/logs/model_check
	for view in $(VIEW_CORNERS); do \
	    corner=$$(echo $$view | cut -d: -f1); cells=$$(echo $$view | cut -d: -f2); srams=$$(echo $$view | cut -d: -f3); \
	    for kind in transitions flat; do \
	        MODEL_KIND=$$kind MODEL_CORNER=$$corner MODEL_SDC=$(VIEWS)/$(TOP)_func_$$corner.sdc \
	        MODEL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)" MODEL_LIBRARIES="$(CORNER_LIBRARIES)" \
	        MODEL_NETLIST=$(VIEWS)/$(TOP).v MODEL_SPEF=$(VIEWS)/$(TOP)_$$corner.spef \
	        MODEL_TRANSITIONS=$(VIEWS)/logs/model_check/transitions_$$corner.csv MODEL_OUT=$(VIEWS)/logs/model_check/$${kind}_$$corner.csv \
	        $(MODEL_CHECK) > $(VIEWS)/logs/$${kind}_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/$${kind}_$$corner.log; exit 1; }; \
	    done; \
	    MODEL_KIND=model MODEL_CORNER=$$corner MODEL_SDC=$(VIEWS)/$(TOP)_func_$$corner.sdc MODEL_LEF=$(VIEWS)/$(TOP).lef \
	    MODEL_LIBERTY=$(VIEWS)/$(TOP)_$$corner.lib MODEL_TOP=$(VIEWS)/logs/model_top.v \
	    MODEL_TRANSITIONS=$(VIEWS)/logs/model_check/transitions_$$corner.csv MODEL_OUT=$(VIEWS)/logs/model_check/model_$$corner.csv \
	    $(MODEL_CHECK) > $(VIEWS)/logs/model_$$corner.log 2>&1 || { tail -20 $(VIEWS)/logs/model_$$corner.log; exit 1; }; \
	done
	python3 scripts/model_compare.py --figures $(VIEWS)/logs/model_check --lef $(VIEWS)/$(TOP).lef --run '$(RUN_NAME)' \
	    $(foreach corner,slow typ fast,--liberty $(corner)=$(VIEWS)/$(TOP)_$(corner).lib) --select $(VIEWS_SELECT) \
	    --output $(VIEWS)/model_check.rst
	python3 scripts/views_manifest.py --views $(VIEWS) --run '$(RUN_NAME)' --commit '$(VIEWS_COMMIT)' --grade $(VIEW_GRADE) \
	    --layout-commit '$(LAYOUT_COMMIT)' --layout $(RESULTS)
	ls -l $(VIEWS)

# The model writer's timer gives a select net that case analysis holds no slew, where the flat timer carries it
# into the multiplexed clock. On five cells the model written with the select held must miss flat timing, and the
# one written with the select free and the scan clock arc disabled, as flow/views.tcl does, must meet it.
HELD_SELECT = $(PROJECT_ROOT)/build/views-held-select
HELD_SELECT_ENV = CLOCK_MUX_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef CLOCK_MUX_CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                  CLOCK_MUX_LIBERTY=$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

views-held-select:
	rm -rf $(HELD_SELECT)
	for setup in held free; do \
	    mkdir -p $(HELD_SELECT)/writer_$$setup $(HELD_SELECT)/flat_$$setup; \
	    $(HELD_SELECT_ENV) CLOCK_MUX_SETUP=$$setup CLOCK_MUX_WORK=$(HELD_SELECT)/writer_$$setup \
	        $(PNR_RUN) -threads 1 tests/views/clock_mux_select.tcl > $(HELD_SELECT)/writer_$$setup.log 2>&1; \
	    test -s $(HELD_SELECT)/writer_$$setup/clock_mux_select_$$setup.lib || exit 1; \
	    $(HELD_SELECT_ENV) CLOCK_MUX_SETUP=$$setup CLOCK_MUX_WORK=$(HELD_SELECT)/flat_$$setup \
	        CLOCK_MUX_MODEL=$(HELD_SELECT)/writer_$$setup/clock_mux_select_$$setup.lib \
	        $(VIEWER_EXE) -no_init -threads 1 -exit tests/views/clock_mux_select.tcl > $(HELD_SELECT)/flat_$$setup.log 2>&1; \
	    echo $$? > $(HELD_SELECT)/flat_$$setup.status; \
	    grep '^setup ' $(HELD_SELECT)/flat_$$setup.log; \
	done
	test "$$(cat $(HELD_SELECT)/flat_held.status)" = 1
	grep -q '^clock_mux_select: model and flat timing differ' $(HELD_SELECT)/flat_held.log
	test "$$(cat $(HELD_SELECT)/flat_free.status)" = 0
	grep -q '^clock_mux_select: model within' $(HELD_SELECT)/flat_free.log
	@echo "views-held-select: the held select misses flat timing and the free one meets it"

# A signal pin on Metal2, a supply pin on Metal5, no obstruction on Metal4 and a partial one on Metal5 must each fail
# the abstract's check. A fast-corner model made from the slow Liberty must fail the model check, and a folder without
# the fast Liberty and with a file of no known kind must fail the manifest. A slow model whose transition index points
# after the first are raised by 10 ns, so that every arc reads about its value at zero transition, must pass the model
# check at zero clock transition and fail it at the constraints' transition.
views-selftest:
	@rm -rf $(VIEWS)/logs/selftest
	@mkdir -p $(VIEWS)/logs/selftest/model_check $(VIEWS)/logs/selftest/clock_transition
	sed -e '/^  PIN adc_clk$$/,/^  END adc_clk$$/s/LAYER Metal3 ;/LAYER Metal2 ;/' \
	    -e '/^  PIN VDD$$/,/^  END VDD$$/s/LAYER TopMetal1 ;/LAYER Metal5 ;/' \
	    -e '/^  OBS$$/,/^  END$$/{/LAYER Metal4 ;/,/LAYER /{/LAYER Metal4 ;/d;/RECT/d;};}' \
	    -e '/^  OBS$$/,/^  END$$/{/LAYER Metal5 ;/,/LAYER /s/RECT  0 0 [0-9.]* /RECT  0 0 100 /;}' \
	    $(VIEWS)/$(TOP).lef > $(VIEWS)/logs/selftest/damaged.lef
	python3 scripts/check_lef.py --lef $(VIEWS)/logs/selftest/damaged.lef --def $(RESULTS)/6_final.def \
	    > $(VIEWS)/logs/selftest/damaged_lef.txt; status=$$?; cat $(VIEWS)/logs/selftest/damaged_lef.txt; test $$status -eq 1
	grep -q '^signal pins on Metal3 or Metal4 *FAIL adc_clk on Metal2' $(VIEWS)/logs/selftest/damaged_lef.txt
	grep -q '^supply pins on TopMetal1 *FAIL VDD on Metal5' $(VIEWS)/logs/selftest/damaged_lef.txt
	grep -q '^obstructions on every used layer *FAIL none on Metal4' $(VIEWS)/logs/selftest/damaged_lef.txt
	grep -q '^obstructions cover the outline *FAIL Metal5 in part' $(VIEWS)/logs/selftest/damaged_lef.txt
	cp $(VIEWS)/logs/model_check/flat_fast.csv $(VIEWS)/logs/model_check/transitions_fast.csv $(VIEWS)/logs/selftest/model_check/
	MODEL_KIND=model MODEL_CORNER=fast MODEL_SDC=$(VIEWS)/$(TOP)_func_fast.sdc MODEL_LEF=$(VIEWS)/$(TOP).lef \
	    MODEL_LIBERTY=$(VIEWS)/$(TOP)_slow.lib MODEL_TOP=$(VIEWS)/logs/selftest/model_top.v \
	    MODEL_TRANSITIONS=$(VIEWS)/logs/selftest/model_check/transitions_fast.csv \
	    MODEL_OUT=$(VIEWS)/logs/selftest/model_check/model_fast.csv $(MODEL_CHECK) > $(VIEWS)/logs/selftest/model_fast.log 2>&1
	! python3 scripts/model_compare.py --figures $(VIEWS)/logs/selftest/model_check --lef $(VIEWS)/$(TOP).lef \
	    --liberty fast=$(VIEWS)/$(TOP)_slow.lib --select $(VIEWS_SELECT) --output $(VIEWS)/logs/selftest/model_check.rst \
	    > $(VIEWS)/logs/selftest/model_compare.log
	grep -q '^- fast dec_valid clock_to_output_max: model' $(VIEWS)/logs/selftest/model_check.rst
	grep -q '^MODEL FAIL' $(VIEWS)/logs/selftest/model_check.rst
	sed '/variable_1 : \(related_pin\|input_net\)_transition;/,/index_1/s/,\([0-9]\)/,1\1/g' $(VIEWS)/$(TOP)_slow.lib \
	    > $(VIEWS)/logs/selftest/clock_transition_slow.lib
	grep -q 'index_1("0,10\.' $(VIEWS)/logs/selftest/clock_transition_slow.lib
	cp $(VIEWS)/logs/model_check/flat_slow.csv $(VIEWS)/logs/model_check/transitions_slow.csv $(VIEWS)/logs/selftest/clock_transition/
	MODEL_KIND=model MODEL_CORNER=slow MODEL_SDC=$(VIEWS)/$(TOP)_func_slow.sdc MODEL_LEF=$(VIEWS)/$(TOP).lef \
	    MODEL_LIBERTY=$(VIEWS)/logs/selftest/clock_transition_slow.lib MODEL_TOP=$(VIEWS)/logs/selftest/model_top.v \
	    MODEL_TRANSITIONS=$(VIEWS)/logs/selftest/clock_transition/transitions_slow.csv \
	    MODEL_OUT=$(VIEWS)/logs/selftest/clock_transition/model_slow.csv $(MODEL_CHECK) > $(VIEWS)/logs/selftest/model_slow.log 2>&1
	! python3 scripts/model_compare.py --figures $(VIEWS)/logs/selftest/clock_transition --lef $(VIEWS)/$(TOP).lef \
	    --liberty slow=$(VIEWS)/logs/selftest/clock_transition_slow.lib --select $(VIEWS_SELECT) \
	    --output $(VIEWS)/logs/selftest/clock_transition.rst > $(VIEWS)/logs/selftest/clock_transition.log
	grep -q '^Zero clock transition: [0-9]* figures, none outside the bound' $(VIEWS)/logs/selftest/clock_transition.rst
	grep -q "^- slow cfg_ack clock_to_output_max at the constraints' clock transition: model" $(VIEWS)/logs/selftest/clock_transition.rst
	grep -q '^MODEL FAIL' $(VIEWS)/logs/selftest/clock_transition.rst
	rm -rf $(VIEWS)/logs/selftest/folder
	mkdir -p $(VIEWS)/logs/selftest/folder
	ln -s $(VIEWS)/*.* $(VIEWS)/logs/selftest/folder/
	rm -f $(VIEWS)/logs/selftest/folder/$(TOP)_fast.lib $(VIEWS)/logs/selftest/folder/manifest.rst
	touch $(VIEWS)/logs/selftest/folder/notes.txt
	! python3 scripts/views_manifest.py --views $(VIEWS)/logs/selftest/folder --run selftest --commit none --grade 160 \
	    --layout-commit none --layout none > $(VIEWS)/logs/selftest/manifest.log
	grep -q '^manifest: missing: $(TOP)_fast.lib' $(VIEWS)/logs/selftest/manifest.log
	grep -q '^manifest: not described: notes.txt' $(VIEWS)/logs/selftest/manifest.log
	@echo "views-selftest: the damaged abstract, the wrong-corner model, the model blind to clock transition and the incomplete folder failed as expected"

# Placed block against its constraints, macros and supplies
PLACED_LIBRARIES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
PLACED_CHECK = PROJECT_ROOT=$(PROJECT_ROOT) CHECK_LIBRARIES="$(PLACED_LIBRARIES)" CHECK_ODB=$(RESULTS)/3_place.odb \
               $(PNR_RUN) -threads $(THREADS) flow/check_placed.tcl

placed-check:
	@mkdir -p $(FLOW_BUILD)/placed_check
	@for sdc in flow/kenora_rx.sdc constraints/kenora_rx_func.sdc constraints/kenora_rx_shift.sdc; do \
	    log=$(FLOW_BUILD)/placed_check/$$(basename $$sdc .sdc).log; \
	    CHECK_SDC=$$sdc CHECK_LAYOUT=$$(test $$sdc = flow/kenora_rx.sdc && echo 1) $(PLACED_CHECK) > $$log 2>&1; status=$$?; \
	    grep '^PLACED' $$log; \
	    if [ $$status -ne 0 ] || ! grep -q '^PLACED PASS' $$log; then echo "placed-check: $$sdc failed (see $$log)"; failed=1; fi; \
	done; test -z "$$failed"

# An output delay that names no port, and outputs left without a delay, must each fail.
placed-check-selftest:
	@mkdir -p $(FLOW_BUILD)/placed_check/selftest
	sed 's/get_ports dec_\*/get_ports decision_*/' constraints/kenora_rx_func.sdc > $(FLOW_BUILD)/placed_check/selftest/bad.sdc
	! cmp -s constraints/kenora_rx_func.sdc $(FLOW_BUILD)/placed_check/selftest/bad.sdc
	! CHECK_SDC=$(FLOW_BUILD)/placed_check/selftest/bad.sdc $(PLACED_CHECK) > $(FLOW_BUILD)/placed_check/selftest/bad.log 2>&1
	grep -q "^PLACED FAIL constraint: .*'decision_\*' not found" $(FLOW_BUILD)/placed_check/selftest/bad.log
	grep -q '^PLACED FAIL unconstrained endpoint dec_' $(FLOW_BUILD)/placed_check/selftest/bad.log
	@echo "placed-check-selftest: the damaged constraints failed as expected"

# Sign-off from a clean checkout
# Every part runs even after a failure, so that one run lists all that is open, and the exit says whether any failed.
# One layout, signed off under the configuration of each speed grade
SIGNOFF_CONFIGS = $(TOP)_160 $(TOP)
SIGNOFF_OUT ?= build/signoff/$(TOP)_160
SIGNOFF_ARGS ?=

# The kit's extra DRC rules run on one thread for over an hour, so they start once the GDS is written and run beside
# the rest. Their verdict counts like any other part.
signoff:
	@status=0; extra=""; \
	if $(MAKE) --no-print-directory gds; then \
	    mkdir -p build/signoff; \
	    $(MAKE) --no-print-directory signoff-extra-drc > build/signoff/extra-drc.log 2>&1 & extra=$$!; \
	    $(MAKE) --no-print-directory views || status=1; \
	else status=1; fi; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) -D results=$(patsubst $(PROJECT_ROOT)/%,%,$(RESULTS)) \
	        --out build/signoff/$$config $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory unit || status=1; \
	for eco in $(ECOS); do \
	    $(MAKE) --no-print-directory eco-release eco-signoff ECO=$$eco || status=1; \
	done; \
	for eco in $(METAL_ECOS); do \
	    $(MAKE) --no-print-directory metal-eco-release metal-eco-signoff ECO=$$eco SIGNOFF_ARGS='$(METAL_ECO_SIGNOFF_ARGS)' || status=1; \
	done; \
	if [ -n "$$extra" ]; then \
	    wait $$extra || status=1; \
	    tail -n 4 build/signoff/extra-drc.log; \
	    grep -q '^PASS  drc ' build/signoff/extra-drc.log || status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "make signoff: a part failed"; fi; \
	exit $$status

# The ECO stage's timing against the sign-off's, endpoint by endpoint, on the final layout
# After a sign-off run whose output folder is ENDPOINT_SIGNOFF.
ENDPOINT_SIGNOFF ?= $(SIGNOFF_OUT)
ENDPOINT_BUILD = $(FLOW_BUILD)/endpoints

eco-endpoints:
	rm -rf $(ENDPOINT_BUILD)
	mkdir -p $(ENDPOINT_BUILD)
	for mode in func shift; do for corner in slow fast; do \
	    window=$$(test $$corner = slow && echo 1.0 || echo 0.4); \
	    libraries=$$(test $$corner = slow && echo '$(call ECO_LIBRARIES,slow_1p08V_125C,slow_1p08V_125C)' || \
	                 echo '$(call ECO_LIBRARIES,fast_1p32V_m40C,fast_1p32V_m55C)'); \
	    ( ECO_CORNER=$$corner ECO_LIBRARIES="$$libraries" ECO_ODB=$(RESULTS)/6_final.odb \
	      ECO_SDC=constraints/$(TOP)_$$mode.sdc ECO_SPEF=$(ENDPOINT_BUILD)/$${mode}_$$corner ENDPOINT_WINDOW=$$window \
	      ENDPOINT_OUT=$(ENDPOINT_BUILD)/$${mode}_$$corner.tsv PROJECT_ROOT=$(PROJECT_ROOT) \
	      RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules ECO_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	      $(PNR_RUN) -threads 1 scripts/endpoint_slack.tcl > $(ENDPOINT_BUILD)/$${mode}_$$corner.log 2>&1 || \
	      { echo "eco-endpoints: $$mode $$corner failed (see $(ENDPOINT_BUILD)/$${mode}_$$corner.log)"; exit 1; } ) & \
	done; done; wait
	for mode in func shift; do for corner in slow fast; do \
	    grep -q '^endpoint_slack: ' $(ENDPOINT_BUILD)/$${mode}_$$corner.log && test -e $(ENDPOINT_BUILD)/$${mode}_$$corner.tsv || exit 1; \
	done; done
	python3 scripts/compare_endpoints.py --signoff $(ENDPOINT_SIGNOFF) --stage $(ENDPOINT_BUILD) --mode func --mode shift \
	    --setup-window 0.6 --hold-window 0.15 --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN) \
	    --run '$(RUN_NAME)' --output $(ENDPOINT_BUILD)/endpoints.rst

# Endpoints of a built stage by class (unit and kind of path), setup at the slow corner and hold at the fast one,
# with the flow's parasitic estimate of that stage: each class's worst slack, and the count and TNS of those that
# fail. Endpoints within the windows are read. CLASSES_ROUTED=1 reads the global route.
CLASSES_STAGE ?= 4_cts
CLASSES_ROUTED ?= 0
CLASSES_SETUP_WINDOW ?= 1.0
CLASSES_HOLD_WINDOW ?= 0.2

path-classes:
	$(FLOW) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/path_classes.tcl REPORT_STAGE=$(CLASSES_STAGE) REPORT_ROUTED=$(CLASSES_ROUTED) \
	    CLASSES_SETUP_WINDOW=$(CLASSES_SETUP_WINDOW) CLASSES_HOLD_WINDOW=$(CLASSES_HOLD_WINDOW) CLASSES_OUT=$(FLOW_BUILD)/classes_$(CLASSES_STAGE).tsv \
	    RUN_LOG_NAME_STEM=classes_$(CLASSES_STAGE) > /dev/null
	python3 scripts/path_classes.py $(FLOW_BUILD)/classes_$(CLASSES_STAGE).tsv --stage $(CLASSES_STAGE) --run '$(RUN_NAME)' \
	    --rst $(FLOW_BUILD)/classes_$(CLASSES_STAGE).rst

# Unit tests of the control and datapath units, in the simulator that the sign-off's bench uses
# The datapath script prints each run's exit code, and a run that printed none or another than 0 fails.
unit:
	@mkdir -p build/unit
	@status=0; tests/unit/run_control.sh || status=1; \
	tests/unit/run_datapath.sh build/unit/datapath | tee build/unit/datapath.txt; \
	test $$(grep -c 'rc=0 ' build/unit/datapath.txt) -eq $$(grep -c . build/unit/datapath.txt) || status=1; \
	grep -q 'rc=0 ' build/unit/datapath.txt || status=1; \
	exit $$status

# Clock gates with the flops behind each, their duty and their power in the sign-off's workload run
# After a whole sign-off run. GATING_RST=doc/gate_figures.rst writes the grouped table for the specification.
GATING_RST ?= $(FLOW_BUILD)/gate_figures.rst

gating-table:
	python3 scripts/clock_gating_table.py $(FLOW_BUILD)/synth/$(TOP).v --signoff $(SIGNOFF_OUT) \
	    --output $(FLOW_BUILD)/gating_table.tsv --rst $(GATING_RST)

# Area tables of a release, from its synthesis and its final layout
# AREA_BUILD names the flow build folder of the release. AREA_HIER adds a synthesis that keeps every module, which
# gives the logic of each unit. The latest core_clk register and its clock path come from the layout tool.
AREA_BUILD ?= $(FLOW_BUILD)
AREA_RESULTS = $(AREA_BUILD)/results/ihp-sg13g2/$(TOP)/base
AREA_HIER ?=
AREA_OUT ?= $(PROJECT_ROOT)/build/area
AREA_COMMAND = make area-table AREA_BUILD=$(AREA_BUILD)$(if $(AREA_HIER), AREA_HIER=$(AREA_HIER))
AREA_TABLE = python3 scripts/area_table.py --synth $(AREA_RESULTS)/1_2_yosys.v --cells $(AREA_BUILD)/synth/cells.txt \
             --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),--macro-liberty $(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib) \
             $(if $(AREA_HIER),--hier $(AREA_HIER)) --spares $(AREA_RESULTS)/spares.tsv --platform $(PLATFORM_DIR) \
             $(foreach macro,$(MACROS),--lef $(SRAM_DIR)/lef/$(macro).lef)

area-table:
	@mkdir -p $(AREA_OUT)
	INSERTION_ODB=$(AREA_RESULTS)/6_final.odb INSERTION_SPEF=$(AREA_RESULTS)/6_final.spef \
	    INSERTION_LIBRARIES="$(call ECO_LIBRARIES,slow_1p08V_125C,slow_1p08V_125C)" INSERTION_OUT=$(AREA_OUT)/insertion.tsv \
	    $(PNR_RUN) -threads 4 scripts/clock_insertion.tcl > $(AREA_OUT)/insertion.log 2>&1; \
	    status=$$?; grep '^clock_insertion' $(AREA_OUT)/insertion.log; test $$status -eq 0
	$(AREA_TABLE) --def $(AREA_RESULTS)/6_final.def --insertion $(AREA_OUT)/insertion.tsv \
	    --command '$(AREA_COMMAND)' --output $(AREA_OUT)/area_tables.rst

# The kit's extra DRC rules, which a whole run leaves out at this size, in a DRC-only run of their own
EXTRA_DRC_OUT ?= build/signoff/$(TOP)-extra-drc

signoff-extra-drc:
	mkdir -p $(FLOW_BUILD)
	sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(TOP).common.toml > $(FLOW_BUILD)/$(TOP)-extra-drc.common.toml
	grep -q '^extra_rules = true$$' $(FLOW_BUILD)/$(TOP)-extra-drc.common.toml
	sed 's|"signoff/$(TOP).common.toml"|"$(patsubst $(PROJECT_ROOT)/%,%,$(FLOW_BUILD))/$(TOP)-extra-drc.common.toml"|' signoff/$(TOP)_160.toml \
	    > $(FLOW_BUILD)/$(TOP)-extra-drc.toml
	grep -q 'extra-drc.common.toml' $(FLOW_BUILD)/$(TOP)-extra-drc.toml
	signoff run $(patsubst $(PROJECT_ROOT)/%,%,$(FLOW_BUILD))/$(TOP)-extra-drc.toml -j $(THREADS) -D results=$(patsubst $(PROJECT_ROOT)/%,%,$(RESULTS)) --only drc --out $(EXTRA_DRC_OUT)

# Continuous integration
# The placed database of the CI flow feeds the equivalence, the early sign-off and the floorplan check, which are
# counted as failed without a run when the flow failed. A sign-off verdict of OPEN or PARTIAL passes. The proof gets
# ten minutes, to keep the whole near twenty.
CI_FLOW = $(PROJECT_ROOT)/build/ci-flow
CI_DEF = build/ci-flow/results/ihp-sg13g2/$(TOP)/base/3_place.def
CI_LOGS = $(PROJECT_ROOT)/build/ci-logs
CI_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(CI_FLOW)
SIGNOFF_VERDICT = tail -1 $(CI_LOGS)/$(1).log | grep -q '^SIGNOFF \(PASS\|OPEN\|PARTIAL\)'

define ci_step
	start=$$(date +%s); \
	if [ -n "$(3)" ] && [ $$flow_failed -eq 1 ]; then \
	    echo "flow failed, not run" > $(CI_LOGS)/$(1).log; verdict="FAIL (not run: the flow failed)"; \
	elif ( $(2) ) > $(CI_LOGS)/$(1).log 2>&1; then \
	    verdict=pass; \
	else \
	    verdict=FAIL; \
	fi; \
	if [ "$$verdict" = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if [ "$(1)" = flow ] && [ "$$verdict" != pass ]; then flow_failed=1; fi; \
	echo "ci $(1): $$verdict, $$(( $$(date +%s) - start )) s, log $(CI_LOGS)/$(1).log"; \
	if [ "$$verdict" != pass ]; then tail -8 $(CI_LOGS)/$(1).log | sed 's/^/    /'; fi;
endef

ci:
	@rm -rf $(CI_LOGS) build/ci-signoff build/ci-signoff-140 build/ci-early build/ci-early-140 build/ci-equiv build/ci-checks
	@mkdir -p $(CI_LOGS)
	@passed=0; failed=0; flow_failed=0; ci_start=$$(date +%s); \
	$(call ci_step,signoff,signoff run signoff/$(TOP)_160.toml -j $(THREADS) --only lock$(,)design$(,)bench$(,)coverage$(,)mutants --out build/ci-signoff; \
	    $(call SIGNOFF_VERDICT,signoff)) \
	$(call ci_step,signoff-140,signoff run signoff/$(TOP).toml -j $(THREADS) --only lock$(,)design$(,)bench --out build/ci-signoff-140; \
	    $(call SIGNOFF_VERDICT,signoff-140)) \
	$(call ci_step,flow,$(CI_MAKE) place) \
	$(call ci_step,placed-check,$(CI_MAKE) placed-check,after flow) \
	$(call ci_step,equiv,$(CI_MAKE) equiv STAGE=3_place EQUIV_BUILD=$(PROJECT_ROOT)/build/ci-equiv EQUIV_WALL_SECONDS=600,after flow) \
	$(call ci_step,early,signoff run signoff/$(TOP)_160.toml -j $(THREADS) --early $(CI_DEF) --out build/ci-early; \
	    $(call SIGNOFF_VERDICT,early),after flow) \
	$(call ci_step,early-140,signoff run signoff/$(TOP).toml -j $(THREADS) --early $(CI_DEF) --out build/ci-early-140; \
	    $(call SIGNOFF_VERDICT,early-140),after flow) \
	$(call ci_step,check-floorplan,$(CI_MAKE) check-floorplan FLOORPLAN_FINAL_DEF= CHECKS_BUILD=$(PROJECT_ROOT)/build/ci-checks,after flow) \
	echo "ci took $$(( $$(date +%s) - ci_start )) s"; \
	echo "$$passed passed, $$failed failed" | tee $(CI_LOGS)/summary.txt; \
	test $$failed -eq 0

include scripts/checks.mk
include eco/metal/metal_eco.mk
include scripts/extra_runs.mk
