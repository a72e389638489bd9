# Sulfur-VCAT build

BUILD := build
AU4 := $(BUILD)/vcat_au4
RX ?= $(BUILD)/vcat_rx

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

# Floorplan, placement and scan settings by level
AU4_SETTINGS := flow/settings_au4.tcl
RX_SETTINGS := flow/settings_rx.tcl

.PHONY: synth-au4 place-au4 equiv-au4 cts-au4 route-au4 final-au4 synth-rx place-rx cts-rx route-rx final-rx targets-au4 targets-rx ci handoff

# Partition vcat_au4: synthesis, then floorplan, scan swap, grid and placement, then placed timing
synth-au4: $(AU4)/1_synth.v
place-au4: $(AU4)/3_place_timing.rpt
equiv-au4: $(AU4)/equiv/pass

# Partition from placement on: scan chains are stitched at placement, then clock trees, global route
# (which stops short of detailed routing on overflow or missed timing), detailed route and fill, and
# the routed timing at each corner and mode, the GDS and the views for the top
AU4_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(AU4)/6_final_$(corner)_$(mode).summary))
cts-au4: $(AU4)/4_cts.odb
route-au4: $(AU4)/5_2_route.odb
final-au4: $(AU4_REPORTS) $(AU4)/6_final.gds $(AU4)/6_final.png $(AU4)/final_views/vcat_au4.lef

# Partition: GDS, the kit's cell and SRAM layouts merged into the routed DEF
AU4_GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM)/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds

$(AU4)/6_gds.digest: $(AU4)/6_final.odb FORCE
	$(call digest,$(AU4)/6_final.def flow/stream_gds.py $(AU4_GDS_CELLS) $(STDCELL_LEF) $(SRAM_LEF),)

$(AU4)/6_final.gds: $(AU4)/6_gds.digest
	@echo "gds: vcat_au4"
	$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(AU4)/6_final.def -rd out=$@ \
	  -rd lef='$(STDCELL_LEF) $(SRAM_LEF)' -rd gds='$(AU4_GDS_CELLS)' -rd map=$(PLATFORM)/sg13g2.map \
	  > $(AU4)/6_gds.log 2>&1 || { tail -20 $(AU4)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(AU4)/6_gds.log

# Partition: a picture of the routed layout
$(AU4)/6_image.digest: $(AU4)/6_final.odb FORCE
	$(call digest,$(AU4)/6_final.def flow/layout_image.tcl,)

$(AU4)/6_final.png: $(AU4)/6_image.digest
	DEF=$(AU4)/6_final.def IMAGE=$@ IMAGE_RESOLUTION=1.2 QT_QPA_PLATFORM=offscreen $(RUN_PREFIX) openroad -no_init -exit flow/layout_image.tcl > $(AU4)/6_image.log 2>&1 || { tail -20 $(AU4)/6_image.log; exit 1; }

# Top vcat_rx, on the routed partition's views: synthesis, placement with scan chains, clock trunks and
# trees, global and detailed route, fill, the routed timing at each corner and mode, flat timing with the
# partitions' routed netlists, and the GDS with the partition's merged in
synth-rx: $(RX)/1_synth.v
place-rx: $(RX)/3_place_timing.rpt
cts-rx: $(RX)/4_cts.odb
route-rx: $(RX)/5_2_route.odb
RX_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(RX)/6_final_$(corner)_$(mode).summary))
RX_FLAT_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(RX)/6_flat_$(corner)_$(mode).summary))
final-rx: $(RX_REPORTS) $(RX_FLAT_REPORTS) $(RX)/6_final.gds $(RX)/6_final.png $(RX)/3_units.png

# Top: GDS, the kit's cell and SRAM layouts and the partition's GDS merged into the routed DEF
RX_GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(AU4)/6_final.gds

$(RX)/6_gds.digest: $(RX)/6_final.odb $(AU4)/6_final.gds FORCE
	$(call digest,$(RX)/6_final.def flow/stream_gds.py $(RX_GDS_CELLS) $(STDCELL_LEF) $(SRAM_LEF) $(RX_VIEWS)/vcat_au4.lef,)

$(RX)/6_final.gds: $(RX)/6_gds.digest
	@echo "gds: vcat_rx"
	$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(RX)/6_final.def -rd out=$@ \
	  -rd lef='$(STDCELL_LEF) $(SRAM_LEF) $(RX_VIEWS)/vcat_au4.lef' -rd gds='$(RX_GDS_CELLS)' -rd map=$(PLATFORM)/sg13g2.map \
	  > $(RX)/6_gds.log 2>&1 || { tail -20 $(RX)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(RX)/6_gds.log

# Top: a picture of the routed layout
$(RX)/6_image.digest: $(RX)/6_final.odb FORCE
	$(call digest,$(RX)/6_final.def $(RX_VIEWS)/vcat_au4.lef flow/layout_image.tcl,)

$(RX)/6_final.png: $(RX)/6_image.digest
	PARTITION_VIEWS=$(RX_VIEWS) DEF=$(RX)/6_final.def IMAGE=$@ IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen $(RUN_PREFIX) openroad -no_init -exit flow/layout_image.tcl > $(RX)/6_image.log 2>&1 || { tail -20 $(RX)/6_image.log; exit 1; }

# Top: a picture of the placed south band with the units marked
$(RX)/3_units.png: $(RX)/3_place.odb flow/unit_image.tcl
	PARTITION_VIEWS=$(RX_VIEWS) DEF=$(RX)/3_place.def IMAGE=$@ IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  $(RUN_PREFIX) openroad -gui -no_init flow/unit_image.tcl > $(RX)/3_units.log 2>&1 || { tail -20 $(RX)/3_units.log; exit 1; }
	@grep -E '^(Units|Error)' $(RX)/3_units.log

# Floorplan and scan targets of the plan, on each placed level
STDCELL_LEF := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(SRAM)/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef $(SRAM)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CHECK_TARGETS := python3 flow/check_targets.py --liberty $(SLOW_LIB) --pending signoff/pending

targets-au4: place-au4
	$(CHECK_TARGETS) --level vcat_au4 --settings $(AU4_SETTINGS) --lef $(STDCELL_LEF) $(SRAM_LEF) --netlist $(AU4)/2_floorplan.def --def $(AU4)/3_place.def

targets-rx: place-rx
	$(CHECK_TARGETS) --level vcat_rx --settings $(RX_SETTINGS) --lef $(STDCELL_LEF) $(SRAM_LEF) $(RX_VIEWS)/vcat_au4.lef --netlist $(RX)/2_floorplan.def --def $(RX)/3_place.def

# Continuous integration. Four streams run side by side, each on its share of the cores: sign-off's checks
# of the RTL and bench at each level (lock, design, bench, coverage, mutants), and the layout stream: the
# partition through placement with its stage checks and equivalence, the sign-off command's early checks
# of both placed levels, the floorplan and scan targets, and the read-loop probe on the workload. The top's
# CI placement reads the placed partition's views, in a folder of its own, so that CI needs no routed
# partition. The partition's stream and the layout stream then run the lock, design and bench checks of
# ECO 1's and ECO 2's partition and top and of the 115 MHz grade's on the patched sources, the fourth stream
# those of ECO 4 at both periods, and the layout stream ends with the mutant proofs. ECO 4's copy holds ECO
# 3's patches and runs its cases, so ECO 3's own configurations are left to make signoff. The fourth stream
# also runs case drain_pair on ECO 3's and ECO 4's copies with and without the read scheduler's fault that it
# catches (drain-pair-fault); the copies are built first, so that no stream rebuilds one.
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_ECO1_CHECKS ?= lock,design,bench
CI_ECO2_CHECKS ?= lock,design,bench
CI_GRADE_CHECKS ?= lock,design,bench
CI_ECO4_CHECKS ?= lock,design,bench
CI_OUT := $(BUILD)/signoff/ci
CI_THREADS ?= 5
CI_RX_THREADS ?= 7
# CI leaves out the three longest bounded runs of the handshake proofs (about 19 minutes on one core),
# which make signoff runs
CI_MUTANT_PROOF_JOBS ?= 29-bounded 29-unbounded 29-flag 29-bounded-visible 29-bounded-no-credit \
  29-unbounded-visible 29-flag-no-credit 23-step 23-step-mutant 23-step-mutant-trigger 106-bounded 106-reach \
  106-short-reset 11-visible 93-bounded 93-early-start 93-no-wait
CI_RX := $(BUILD)/ci/vcat_rx
SIGNOFF := $(RUN_PREFIX) signoff run -j $(THREADS)

.PHONY: ci-au4 ci-rx ci-layout ci-eco4
ci:
	@mkdir -p $(CI_OUT)
	$(MAKE) eco1-src eco2-src grade-src eco3-src eco4-src
	$(MAKE) -j 4 --output-sync=line THREADS=$(CI_THREADS) ci-au4 ci-rx ci-layout ci-eco4

ci-au4:
	$(SIGNOFF) signoff/vcat_au4.toml --only $(CI_CHECKS) --out $(CI_OUT)/vcat_au4
	$(SIGNOFF) signoff/vcat_au4_eco1.toml --only $(CI_ECO1_CHECKS) --out $(CI_OUT)/vcat_au4_eco1
	$(SIGNOFF) signoff/vcat_au4_eco2.toml --only $(CI_ECO2_CHECKS) --out $(CI_OUT)/vcat_au4_eco2
	$(SIGNOFF) signoff/vcat_au4_g115.toml --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/vcat_au4_g115

# The top's mutants are the longest single check, so its stream takes more threads
ci-rx:
	$(RUN_PREFIX) signoff run -j $(CI_RX_THREADS) signoff/vcat_rx.toml --only $(CI_CHECKS) --out $(CI_OUT)/vcat_rx

ci-eco4:
	$(MAKE) drain-pair-fault DRAIN_PAIR_FAULT_DEPS=
	$(SIGNOFF) signoff/vcat_au4_eco4.toml --only $(CI_ECO4_CHECKS) --out $(CI_OUT)/vcat_au4_eco4
	$(SIGNOFF) signoff/vcat_rx_eco4.toml --only $(CI_ECO4_CHECKS) --out $(CI_OUT)/vcat_rx_eco4
	$(SIGNOFF) signoff/vcat_au4_g115_eco4.toml --only $(CI_ECO4_CHECKS) --out $(CI_OUT)/vcat_au4_g115_eco4
	$(SIGNOFF) signoff/vcat_rx_g115_eco4.toml --only $(CI_ECO4_CHECKS) --out $(CI_OUT)/vcat_rx_g115_eco4

ci-layout:
	$(MAKE) place-au4 equiv-au4 $(AU4)/views/vcat_au4.lef
	$(SIGNOFF) signoff/vcat_au4.toml --early $(AU4)/3_place.def --out $(CI_OUT)/vcat_au4.early
	$(MAKE) RX=$(CI_RX) RX_VIEWS=$(AU4)/views place-rx targets-au4 targets-rx
	$(MAKE) read-loop
	$(SIGNOFF) signoff/vcat_rx.toml --early $(CI_RX)/3_place.def -D views=views --out $(CI_OUT)/vcat_rx.early
	$(SIGNOFF) signoff/vcat_rx_eco1.toml --only $(CI_ECO1_CHECKS) --out $(CI_OUT)/vcat_rx_eco1
	$(SIGNOFF) signoff/vcat_rx_eco2.toml --only $(CI_ECO2_CHECKS) --out $(CI_OUT)/vcat_rx_eco2
	$(SIGNOFF) signoff/vcat_rx_g115.toml --only $(CI_GRADE_CHECKS) --out $(CI_OUT)/vcat_rx_g115
	$(MAKE) mutant-proofs MUTANT_PROOF_JOBS="$(CI_MUTANT_PROOF_JOBS)"

include tools/flow.mk
include tools/port.mk
include tools/handoff.mk
include eco/eco1.mk
include eco/eco2.mk
include grade/src.mk
include eco/eco3.mk
include eco/eco4.mk
include lp/src.mk
include tools/eco1.mk
include tools/handoff_eco1.mk
include tools/eco2.mk
include tools/eco2_rx.mk
include tools/handoff_eco2.mk
include tools/grade.mk
include tools/eco3.mk
include tools/handoff_eco3.mk
include tools/eco4.mk
include tools/known_miss.mk
include tools/power_sim.mk
-include model/murphi/model.mk
include checks/mutants.mk

# ---------------------------------------------------------------------------------------------------------
# Checks of the routed levels: scan shift through every chain, a four-state reset simulation of the top,
# and flat timing across the hierarchy. Each reads the routed results above and fails where one is missing
# (checks/README.rst).

include tools/four_state.mk
include tools/bench_probe.mk
include tools/bench_period.mk

# The grade's own checks and hand-off views, after the grade's layouts
G115_BUILD := grade-src grade-final-rx
include tools/grade_checks.mk
include tools/power.mk
include lp/measure.mk

CHECK_OUT := $(BUILD)/checks
CHECK_PYTHON = $(RUN_PREFIX) python3

.PHONY: checks scan-shift-au4 scan-shift-rx four-state-rx flat-timing-au4 flat-timing-rx

checks: scan-shift-au4 scan-shift-rx four-state-rx flat-timing-au4 flat-timing-rx

scan-shift-au4:
	$(CHECK_PYTHON) checks/scan_shift.py --top vcat_au4 --netlist $(AU4)/6_final.v --work $(CHECK_OUT)/scan_shift_au4 --threads $(THREADS)

scan-shift-rx:
	$(CHECK_PYTHON) checks/scan_shift.py --top vcat_rx --netlist $(RX)/6_final.v --netlist $(AU4)/6_final.v \
	  --work $(CHECK_OUT)/scan_shift_rx --threads $(THREADS)

four-state-rx:
	$(CHECK_PYTHON) checks/four_state.py --simulator '$(FOUR_STATE_SIM)' --netlist $(RX)/6_final.v --netlist $(AU4)/6_final.v \
	  --work $(CHECK_OUT)/four_state_rx

flat-timing-au4:
	$(CHECK_PYTHON) checks/flat_timing.py --runner '$(PNR) -threads $(THREADS) -exit' --top vcat_au4 --netlist $(AU4)/6_final.v \
	  --spef '$(AU4)/6_final_{corner}.spef' --corners slow typ fast --work $(CHECK_OUT)/flat_timing_au4

flat-timing-rx:
	$(CHECK_PYTHON) checks/flat_timing.py --runner '$(PNR) -threads $(THREADS) -exit' --top vcat_rx \
	  --netlist $(RX)/6_final.v --netlist $(AU4)/6_final.v --spef '$(RX)/6_final_{corner}.spef' \
	  --block vcat_au4 --block-spef '$(AU4)/6_final_{corner}.spef' --corners slow typ fast \
	  --work $(CHECK_OUT)/flat_timing_rx

# The kit's antenna deck made strict at the diode rule, on the top's merged GDS, which holds the partitions'
# nets across their edges. It takes about 20 minutes on one core, so make signoff leaves it to its own target.
.PHONY: antenna-strict-rx
antenna-strict-rx: $(RX)/6_final.gds
	$(CHECK_PYTHON) flow/antenna_strict.py --gds $(RX)/6_final.gds --top vcat_rx --work $(CHECK_OUT)/antenna_strict_rx

# ---------------------------------------------------------------------------------------------------------
# Sign-off: both levels rebuilt to GDS, the sign-off command's whole run at each level, one at a time, and
# the project's own checks. Every step runs even after one fails, and the target fails where any failed.
# A whole run passes only with the verdict SIGNOFF PASS; OPEN, PARTIAL and FAIL fail here.

# SIGNOFF_FLAGS=--release holds both runs to the release bars, with nothing left open
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-au4 signoff-rx signoff-au4-eco1 signoff-rx-eco1 signoff-au4-eco2 signoff-rx-eco2 signoff-au4-g115 signoff-rx-g115 \
  checks checks-eco1 checks-eco2 checks-g115-all read-loop targets-au4 targets-rx grade-targets sky130-synth remap netlist-match handoff \
  handoff-eco2 mutant-proofs mutant-proofs-eco2 mutant-proofs-grade \
  signoff-au4-eco3 signoff-rx-eco3 signoff-au4-g115-eco3 signoff-rx-g115-eco3 checks-eco3 port-eco3 handoff-eco3 checks-eco3-g115 \
  mutant-proofs-eco3 \
  signoff-au4-eco4 signoff-rx-eco4 signoff-au4-g115-eco4 signoff-rx-g115-eco4 checks-eco4 port-eco4 handoff-eco4 checks-eco4-g115 \
  mutant-proofs-eco4 drain-pair-fault

# A whole sign-off run of one configuration, which passes only with the verdict SIGNOFF PASS. Arguments: 1
# target, 2 what the run reads, 3 configuration.
define signoff_level
$(1): $(2)
	@mkdir -p $$(BUILD)/signoff
	$$(SIGNOFF) signoff/$(3).toml $$(SIGNOFF_FLAGS) 2>&1 | tee $$(BUILD)/signoff/$(3).log
	@grep -q '^SIGNOFF PASS' $$(BUILD)/signoff/$(3).log || { echo "signoff: $(3) is not SIGNOFF PASS"; exit 1; }
endef

.PHONY: signoff signoff-au4 signoff-rx

signoff:
	@$(MAKE) -k $(SIGNOFF_STEPS) || { echo "signoff: a step failed (see above)"; exit 1; }
	@echo "signoff: SIGNOFF PASS at both levels of release 1.0, of ECO 1 (release 1.1), of ECO 2 (release 1.2), of the 115 MHz grade and of ECO 3 and ECO 4 at both periods, and every own check passed"

$(eval $(call signoff_level,signoff-au4,final-au4,vcat_au4))
$(eval $(call signoff_level,signoff-rx,final-au4 final-rx,vcat_rx))

# ECO 1: both levels, from the released databases, and the own checks on the ECO's netlists
.PHONY: signoff-au4-eco1 signoff-rx-eco1 checks-eco1

$(eval $(call signoff_level,signoff-au4-eco1,final-au4 eco1-au4 eco1-src,vcat_au4_eco1))
$(eval $(call signoff_level,signoff-rx-eco1,final-au4 final-rx eco1-au4 eco1-rx eco1-src,vcat_rx_eco1))

# The check targets read their levels' folders and build nothing, so they run on the ECO's folders as they are
checks-eco1: eco1-au4 eco1-rx
	$(MAKE) AU4=$(ECO1_AU4) RX=$(ECO1_RX) CHECK_OUT=$(ECO1)/checks -k scan-shift-au4 scan-shift-rx four-state-rx flat-timing-au4 flat-timing-rx


# ECO 2: both levels, from ECO 1's partition and the released top, and the own checks on the ECO's netlists
# and the read-loop probe on its sources
.PHONY: signoff-au4-eco2 signoff-rx-eco2 checks-eco2 eco2-images

$(eval $(call signoff_level,signoff-au4-eco2,final-au4 eco1-au4 eco2-au4 eco2-src,vcat_au4_eco2))
$(eval $(call signoff_level,signoff-rx-eco2,final-au4 final-rx eco2-au4 eco2-rx eco2-src,vcat_rx_eco2))

checks-eco2: eco2-au4 eco2-rx
	$(MAKE) AU4=$(ECO2_AU4) RX=$(ECO2_RX) CHECK_OUT=$(ECO2)/checks -k scan-shift-au4 scan-shift-rx four-state-rx flat-timing-au4 flat-timing-rx read-loop-eco2

# ECO 2: a picture of the partition with the ECO's added cells marked, where it adds any. The top's comes
# from tools/eco2_rx.mk.
$(ECO2_AU4)/6_eco2.png: $(ECO2_AU4)/6_final.odb flow/eco1_image.tcl
	@if $(ECO2_EMPTY); then echo "picture: the plan holds no change, so vcat_au4 with ECO 2 gets no picture"; else \
	  DEF=$(ECO2_AU4)/6_final.def RELEASED_DEF=$(ECO2_START)/6_final.def IMAGE=$@ IMAGE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	    $(RUN_PREFIX) openroad -gui -no_init flow/eco1_image.tcl > $(ECO2_AU4)/6_eco2_image.log 2>&1 || { tail -20 $(ECO2_AU4)/6_eco2_image.log; exit 1; }; \
	  grep -E '^(ECO|Error)' $(ECO2_AU4)/6_eco2_image.log; fi

eco2-images: $(ECO2_AU4)/6_eco2.png $(ECO2_RX)/6_eco2.png

# ECO 1: a picture of the partition with the ECO's added cells marked
$(ECO1)/vcat_au4/6_eco1.png: $(ECO1)/vcat_au4/6_final.def flow/eco1_image.tcl
	DEF=$(ECO1)/vcat_au4/6_final.def RELEASED_DEF=$(AU4)/6_final.def IMAGE=$@ IMAGE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	  $(RUN_PREFIX) openroad -gui -no_init flow/eco1_image.tcl > $(ECO1)/vcat_au4/6_eco1_image.log 2>&1 || { tail -20 $(ECO1)/vcat_au4/6_eco1_image.log; exit 1; }
	@grep -E '^(ECO|Error)' $(ECO1)/vcat_au4/6_eco1_image.log

# The 115 MHz grade: both levels laid anew from synthesis on release 1.2's floorplans, and the own checks on
# its layouts
.PHONY: signoff-au4-g115 signoff-rx-g115

$(eval $(call signoff_level,signoff-au4-g115,grade-src grade-final-au4,vcat_au4_g115))
$(eval $(call signoff_level,signoff-rx-g115,grade-src grade-final-rx,vcat_rx_g115))

# ECO 3: the partition of release 1.2 and the grade's partition edited, and both tops read with the ECO
# partitions' views
.PHONY: signoff-au4-eco3 signoff-rx-eco3 signoff-au4-g115-eco3 signoff-rx-g115-eco3

$(eval $(call signoff_level,signoff-au4-eco3,eco3-au4 eco3-src,vcat_au4_eco3))
$(eval $(call signoff_level,signoff-rx-eco3,eco3-rx eco3-src,vcat_rx_eco3))
$(eval $(call signoff_level,signoff-au4-g115-eco3,eco3-g115-au4 eco3-src,vcat_au4_g115_eco3))
$(eval $(call signoff_level,signoff-rx-g115-eco3,eco3-g115-rx eco3-src,vcat_rx_g115_eco3))

# ECO 4: ECO 3's partition at each period edited, and both tops read with the ECO 4 partitions' views
.PHONY: signoff-au4-eco4 signoff-rx-eco4 signoff-au4-g115-eco4 signoff-rx-g115-eco4

$(eval $(call signoff_level,signoff-au4-eco4,eco4-au4 eco4-src,vcat_au4_eco4))
$(eval $(call signoff_level,signoff-rx-eco4,eco4-rx eco4-src,vcat_rx_eco4))
$(eval $(call signoff_level,signoff-au4-g115-eco4,eco4-g115-au4 eco4-src,vcat_au4_g115_eco4))
$(eval $(call signoff_level,signoff-rx-g115-eco4,eco4-g115-rx eco4-src,vcat_rx_g115_eco4))
