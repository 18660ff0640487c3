# Kenora-RX layout settings, read by the flow's make with DESIGN_CONFIG
export DESIGN_NAME = kenora_rx
export DESIGN_NICKNAME = kenora_rx
export PLATFORM = ihp-sg13g2

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SETTINGS := $(PROJECT_ROOT)/flow
export PROJECT_ROOT

# Memories
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
# Repair works on the slow corner for setup and on both for hold.
export CORNERS = slow fast

# Netlist and constraints
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/kenora_rx.v
export SDC_FILE = $(FLOW_SETTINGS)/kenora_rx.sdc
export FLOW_SDC = $(SDC_FILE)

# Cells
# Fill cells take the gaps of one to three sites that are left after the route. Decap cells go in before the
# detailed route (route.mk), so that the router keeps its Metal1 spacing to them.
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPORT_METRICS ?= 1

include $(FLOW_SETTINGS)/floorplan.mk
include $(FLOW_SETTINGS)/place.mk
include $(FLOW_SETTINGS)/spares.mk
include $(FLOW_SETTINGS)/cts.mk
include $(FLOW_SETTINGS)/route.mk
