# Kenora-RX build
# Each stage runs again only when the content of one of its inputs changes. Its stamp holds the hash of those
# inputs and of its command, so a changed script restarts the flow at the stage that reads it.
PROJECT_ROOT := $(abspath .)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
THREADS ?= 8
FFE_DIRECT_TAPS ?= 3
TOP = kenora_rx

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

.PHONY: all synth floorplan place cts grt route final gds pictures clean

all: gds

synth:
	$(call stage,synth,$(RTL_FILES) design.json constraints/kenora_rx_func.sdc tools/synth.tcl tools/tools.mk flow/floorplan.py,$(FLOW_BUILD)/synth/$(TOP).v,\
	mkdir -p $(FLOW_BUILD)/synth && \
	$(SYNTH_RUN) $(FLOW_BUILD)/synth $(TOP) $(FFE_DIRECT_TAPS) $(PROJECT_ROOT)/constraints/kenora_rx_func.sdc $(RTL_FILES) > $(FLOW_BUILD)/synth/synth.log 2>&1 && \
	python3 flow/floorplan.py $(FLOW_BUILD)/synth/cells.txt $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(FLOW_BUILD)/floorplan_size.mk && \
	mkdir -p $(RESULTS) && cp $(FLOW_BUILD)/synth/$(TOP).v $(RESULTS)/1_2_yosys.v)

floorplan: synth
	$(call stage,floorplan,$(FLOW_BUILD)/synth/$(TOP).v $(FLOW_BUILD)/floorplan_size.mk $(FLOW_COMMON) flow/floorplan.mk flow/tracks.tcl flow/route_layers.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/rows.tcl flow/pdn.tcl,$(RESULTS)/2_floorplan.odb,\
	cp flow/kenora_rx.sdc $(RESULTS)/1_2_yosys.sdc && \
	$(FLOW) do-1_synth do-floorplan && $(call write_def,2_floorplan))

place: floorplan
	$(call stage,place,$(RESULTS)/2_floorplan.odb $(FLOW_COMMON) flow/place.mk flow/scan_stitch.tcl flow/pins.tcl,$(RESULTS)/3_place.odb,\
	$(FLOW) do-place && $(call write_def,3_place) && $(call report,3_place,0))

cts: place
	$(call stage,cts,$(RESULTS)/3_place.odb $(FLOW_COMMON) flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl,$(RESULTS)/4_cts.odb,\
	$(FLOW) do-cts && $(call write_def,4_cts) && $(call report,4_cts,0))

grt: cts
	$(call stage,grt,$(RESULTS)/4_cts.odb $(FLOW_COMMON) flow/route.mk flow/pre_global_route.tcl,$(RESULTS)/5_1_grt.odb,\
	$(FLOW) do-5_1_grt && $(call write_def,5_1_grt) && $(call report,5_1_grt,1))

route: grt
	$(call stage,route,$(RESULTS)/5_1_grt.odb $(FLOW_COMMON) flow/route.mk,$(RESULTS)/5_route.odb,\
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && $(call write_def,5_route) && $(call report,5_route,2))

final: route
	$(call stage,final,$(RESULTS)/5_route.odb $(FLOW_COMMON),$(RESULTS)/6_final.odb,\
	$(FLOW) do-finish)

gds: final
	$(call stage,gds,$(RESULTS)/6_final.def $(FLOW_COMMON),$(RESULTS)/6_final.gds,\
	$(FLOW) do-gds)

# Pictures of the placed and the final layout
pictures: final
	for stage in 3_place 6_final; do \
	    PICTURE_DEF=$(RESULTS)/$$stage.def PICTURE_PNG=$(FLOW_BUILD)/$$stage.png QT_QPA_PLATFORM=offscreen \
	    $(VIEWER_EXE) -no_init -exit flow/picture.tcl > $(FLOW_BUILD)/$$stage.png.log 2>&1 || exit 1; \
	done

clean:
	rm -rf $(FLOW_BUILD)
