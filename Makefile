# Sulfur-VCAT build

BUILD := build
AU4 := $(BUILD)/vcat_au4
RX := $(BUILD)/vcat_rx

# Run settings: threads for each tool, and a prefix such as 'taskset -c 7-14' on a shared machine
THREADS ?= 4
RUN_PREFIX ?=

# Design sources and constraints
RTL_LIST ?= rtl/ihp.f
AU4_SDC := $(wildcard constraints/vcat_au4*.sdc)
RX_SDC := $(wildcard constraints/vcat_rx*.sdc)

# Slow-corner libraries
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLOW_LIB := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BUFFER_LIB := $(SRAM)/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib

# Placement density and signal layers by level, with TopMetal2 left to chip power
AU4_DENSITY ?= 0.65
RX_DENSITY ?= 0.60
AU4_LAYERS := Metal2-Metal5
RX_LAYERS := Metal2-TopMetal1

.PHONY: synth-au4 place-au4 equiv-au4 synth-rx place-rx

# Partition vcat_au4: synthesis, then floorplan, scan swap, grid and placement, then placed timing
synth-au4: $(AU4)/1_synth.v
place-au4: $(AU4)/3_place_timing.rpt
equiv-au4: $(AU4)/equiv/pass

# Top vcat_rx, with the placed partition's views
synth-rx: $(RX)/1_synth.v
place-rx: $(RX)/3_place_timing.rpt

include tools/flow.mk
-include model/murphi/model.mk
