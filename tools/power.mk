# Power trials: synthesis with gatesyn, then the speed grade's layout stages with laypnr at release 1.2's period

# A trial is release 1.2's function laid anew on release 1.2's floorplans at 9.71 ns, by the grade's stage
# rules run in a build folder of its own, so that no released layout is touched
POWER := $(BUILD)/power
POWER_TRIAL ?= $(POWER)/trial
POWER_PERIOD := 9.71
POWER_AU4_SETTINGS ?= flow/settings_power_au4.tcl
POWER_RX_SETTINGS ?= flow/settings_power_rx.tcl

# Sources: ECO 2's copy, or a trial's patched copy
POWER_LIST ?= $(ECO2_LIST)
POWER_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(POWER_LIST) 2>/dev/null | grep -v '^ *[-+]')

# Register enables that synthesis turns into clock gates at each level, none where empty
POWER_AU4_GATING ?=
POWER_RX_GATING ?=

# The top is laid on the trial's routed partition, or on other views where POWER_RX_VIEWS names them
POWER_RX_VIEWS ?= $(POWER_TRIAL)/vcat_au4/final_views

POWER_STAGES = $(MAKE) --no-print-directory GRADE=$(POWER_TRIAL) GRADE_CORE_PERIOD=$(POWER_PERIOD) \
  GRADE_AU4_SETTINGS=$(POWER_AU4_SETTINGS) GRADE_RX_SETTINGS=$(POWER_RX_SETTINGS) GRADE_RX_VIEWS=$(POWER_RX_VIEWS) \
  THREADS=$(THREADS) RUN_PREFIX='$(RUN_PREFIX)'

.PHONY: power-synth power-cts power-final power-cts-au4 power-cts-rx power-final-au4 power-final-rx

# Synthesis of each level, into the trial's folder
$(POWER_TRIAL)/synth/vcat_au4.digest: $(POWER_LIST) FORCE
	$(call digest,$(POWER_LIST) $(POWER_FILES) tools/synth.tcl tools/synth_power.tcl $(GRADE_AU4_SDC),$(POWER_PERIOD) $(POWER_AU4_GATING))

$(POWER_TRIAL)/synth/vcat_au4.v: $(POWER_TRIAL)/synth/vcat_au4.digest
	@echo "synthesis: vcat_au4, power trial, gating '$(POWER_AU4_GATING)'"
	CORE_PERIOD=$(POWER_PERIOD) CLOCK_GATING='$(POWER_AU4_GATING)' THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth_power.tcl vcat_au4 $(POWER_LIST) \
	  constraints/grade_au4_flow.sdc $(POWER_TRIAL)/synth/vcat_au4 > $(POWER_TRIAL)/synth/vcat_au4.log 2>&1 || { tail -20 $(POWER_TRIAL)/synth/vcat_au4.log; exit 1; }
	@grep -E 'SEQ-011|FLOW-04[0-2]|^Gating' $(POWER_TRIAL)/synth/vcat_au4.log || true
	cp $(POWER_TRIAL)/synth/vcat_au4/synth.v $@

$(POWER_TRIAL)/synth/vcat_rx.digest: $(POWER_LIST) FORCE
	$(call digest,$(POWER_LIST) $(POWER_FILES) tools/synth.tcl tools/synth_power.tcl $(GRADE_RX_SDC),$(POWER_PERIOD) $(POWER_RX_GATING))

$(POWER_TRIAL)/synth/vcat_rx.v: $(POWER_TRIAL)/synth/vcat_rx.digest
	@echo "synthesis: vcat_rx with vcat_au4 as a black box, power trial, gating '$(POWER_RX_GATING)'"
	CORE_PERIOD=$(POWER_PERIOD) CLOCK_GATING='$(POWER_RX_GATING)' THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth_power.tcl vcat_rx $(POWER_LIST) \
	  constraints/grade_rx_flow.sdc $(POWER_TRIAL)/synth/vcat_rx vcat_au4 > $(POWER_TRIAL)/synth/vcat_rx.log 2>&1 || { tail -20 $(POWER_TRIAL)/synth/vcat_rx.log; exit 1; }
	@grep -E 'SEQ-011|FLOW-04[0-2]|^Gating' $(POWER_TRIAL)/synth/vcat_rx.log || true
	cp $(POWER_TRIAL)/synth/vcat_rx/synth.v $@

power-synth: $(POWER_TRIAL)/synth/vcat_au4.v $(POWER_TRIAL)/synth/vcat_rx.v

# The grade's stages from the trial's netlist on. The netlist is copied in only where its content changed, and
# the grade's own synthesis is held off, so that every later stage reruns by its digest as in a release.
define power_stage
	@mkdir -p $(POWER_TRIAL)/$(1)
	@cmp -s $(POWER_TRIAL)/synth/$(1).v $(POWER_TRIAL)/$(1)/1_synth.v || cp $(POWER_TRIAL)/synth/$(1).v $(POWER_TRIAL)/$(1)/1_synth.v
	$(POWER_STAGES) $(foreach level,vcat_au4 vcat_rx,-o $(POWER_TRIAL)/$(level)/1_synth.v -o $(POWER_TRIAL)/$(level)/1_synth.digest) $(2)
endef

power-cts-au4: $(POWER_TRIAL)/synth/vcat_au4.v
	$(call power_stage,vcat_au4,$(POWER_TRIAL)/vcat_au4/4_cts.odb)

power-final-au4: $(POWER_TRIAL)/synth/vcat_au4.v
	$(call power_stage,vcat_au4,grade-final-au4)

power-cts-rx: $(POWER_TRIAL)/synth/vcat_rx.v
	$(call power_stage,vcat_rx,$(POWER_TRIAL)/vcat_rx/4_cts.odb)

power-final-rx: $(POWER_TRIAL)/synth/vcat_rx.v power-final-au4
	$(call power_stage,vcat_rx,$(POWER_TRIAL)/vcat_rx/6_final.gds $(POWER_TRIAL)/vcat_rx/6_final.png \
	  $(foreach corner,slow typ fast,$(foreach mode,func shift,$(POWER_TRIAL)/vcat_rx/6_final_$(corner)_$(mode).summary)))

power-cts: power-cts-au4 power-cts-rx
power-final: power-final-au4 power-final-rx

# Power recovery on the spare slack of a trial's clock-tree stage, for the power estimate to judge
POWER_RECOVER_ENV = STAGE_IN=4_cts STAGE_OUT=4_cts_recovered RECOVER_PERCENT=100 RECOVER_MARGIN=0.3 CORE_PERIOD=$(POWER_PERIOD)

$(POWER_TRIAL)/vcat_au4/4_cts_recovered.odb: $(POWER_TRIAL)/vcat_au4/4_cts.odb flow/power_recover.tcl
	@echo "power recovery: vcat_au4, power trial"
	$(POWER_RECOVER_ENV) FLOW_SDC=constraints/grade_au4_flow.sdc SETTINGS=$(POWER_AU4_SETTINGS) RESULTS=$(POWER_TRIAL)/vcat_au4 \
	  $(PNR_RUN) flow/power_recover.tcl > $(POWER_TRIAL)/vcat_au4/4_cts_recovered.log 2>&1 || { tail -20 $(POWER_TRIAL)/vcat_au4/4_cts_recovered.log; exit 1; }
	@grep -E '^Timing' $(POWER_TRIAL)/vcat_au4/4_cts_recovered.log

$(POWER_TRIAL)/vcat_rx/4_cts_recovered.odb: $(POWER_TRIAL)/vcat_rx/4_cts.odb flow/power_recover.tcl
	@echo "power recovery: vcat_rx, power trial"
	$(POWER_RECOVER_ENV) PARTITION_VIEWS=$(POWER_RX_VIEWS) FLOW_SDC=constraints/grade_rx_flow.sdc SETTINGS=$(POWER_RX_SETTINGS) RESULTS=$(POWER_TRIAL)/vcat_rx \
	  $(PNR_RUN) flow/power_recover.tcl > $(POWER_TRIAL)/vcat_rx/4_cts_recovered.log 2>&1 || { tail -20 $(POWER_TRIAL)/vcat_rx/4_cts_recovered.log; exit 1; }
	@grep -E '^Timing' $(POWER_TRIAL)/vcat_rx/4_cts_recovered.log
