# Functional ECO 4: partition stages with gatesyn and laypnr at both core periods, and both tops read with
# the ECO partition's views

# Each ECO 4 partition edits the ECO 3 partition of its period, with the stages of tools/eco_stages.mk and
# the settings of ECO 3's. Each top is again ECO 3's start, ECO 2's or the grade's routed top unchanged,
# streamed with the ECO 4 partition.
ECO4_LIST := $(ECO4)/ihp.f
ECO4_AU4 := $(ECO4)/vcat_au4
ECO4_RX := $(ECO4)/vcat_rx
ECO4G := $(ECO4)/g115
ECO4G_AU4 := $(ECO4G)/vcat_au4
ECO4G_RX := $(ECO4G)/vcat_rx
ECO4_COMPARE = $(RUN_PREFIX) python3 flow/eco4_compare.py --top vcat_au4 --liberty $(ECO1_LIBERTY)
ECO4_FROZEN = $(RUN_PREFIX) python3 flow/eco4_frozen.py

.PHONY: eco4-au4 eco4-rx eco4-g115-au4 eco4-g115-rx eco4 checks-eco4 checks-eco4-g115 port-eco4 handoff-eco4-g115

eco4: eco4-au4 eco4-rx eco4-g115-au4 eco4-g115-rx

# Both levels: the patched RTL, by a file list that names the patched copy
$(ECO4)/ihp.f.digest: FORCE
	$(call digest,$(RTL_LIST),$(ECO4_SRC))

$(ECO4_LIST): $(ECO4)/ihp.f.digest | $(ECO4_SRC)/applied
	sed -e 's@^\([^#/+ ]\)@$(ECO4_SRC)/\1@' $(RTL_LIST) > $@

ECO4_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO4_LIST) 2>/dev/null | grep -v '^ *[-+]')

$(eval $(call eco_partition,$(ECO4_AU4),$(ECO3_AU4),constraints/vcat_au4_flow.sdc,flow/eco1_settings.tcl,$(ECO3_AU4_SDC) $(AU4_SETTINGS),,release 1.2,signoff/vcat_au4_eco4_frozen.toml,,4))
$(eval $(call eco_partition,$(ECO4G_AU4),$(ECO3G_AU4),constraints/grade_au4_flow.sdc,$(ECO3G_SETTINGS),$(ECO3G_AU4_SDC) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS),$(GRADE_CORE_PERIOD),115 MHz grade,signoff/vcat_au4_g115_eco4_frozen.toml,flow/grade_stage.tcl,4))
$(eval $(call eco_top,$(ECO4_RX),$(ECO2_RX),$(ECO4_AU4),,release 1.2,,$(RX_SDC),$(RX_VIEWS),4))
$(eval $(call eco_top,$(ECO4G_RX),$(GRADE_RX),$(ECO4G_AU4),$(GRADE_CORE_PERIOD),115 MHz grade,flow/grade_stage.tcl,$(GRADE_RX_SDC),$(GRADE_RX_VIEWS),4))

ECO4_AU4_DONE = $(ECO4_AU4)/frozen.toml $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO4_AU4)/6_final_$(corner)_$(mode).summary)) \
  $(ECO4_AU4)/6_final.gds $(ECO4_AU4)/final_views/vcat_au4.lef $(ECO4_AU4)/6_final_compare.rpt
ECO4G_AU4_DONE = $(subst $(ECO4_AU4)/,$(ECO4G_AU4)/,$(ECO4_AU4_DONE))

eco4-au4: eco4-src eco3-au4 $(ECO4_AU4_DONE)
eco4-g115-au4: eco4-src eco3-g115-au4 $(ECO4G_AU4_DONE)
eco4-rx: eco4-au4 $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO4_RX)/6_final_$(corner)_$(mode).summary)) $(ECO4_RX)/6_final.gds
eco4-g115-rx: eco4-g115-au4 $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO4G_RX)/6_final_$(corner)_$(mode).summary)) $(ECO4G_RX)/6_final.gds

# The ECO partitions' views, which the tops and the hand-off read
ECO4_AU4_VIEWS := $(ECO4_AU4)/final_views
ECO4_AU4_VIEW_FILES := $(ECO4_AU4_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(ECO4_AU4_VIEWS)/vcat_au4_$(corner).lib)

# Own checks of release 1.2's ECO 4 levels: scan shift, four-state reset and flat timing, on the ECO's netlists
checks-eco4: eco4-au4 eco4-rx
	$(MAKE) AU4=$(ECO4_AU4) RX=$(ECO4_RX) CHECK_OUT=$(ECO4)/checks -k scan-shift-au4 scan-shift-rx four-state-rx flat-timing-au4 flat-timing-rx

# Read-loop probe, sky130 reference and netlist match of release 1.2's ECO 4 at 9.71 ns, as ECO 3's
ECO4_PORT_VARS = G115_PERIOD=9.71 G115_SRC=$(ECO4_SRC) G115_CHECK_OUT=$(ECO4)/checks G115_SKY130=$(ECO4)/sky130 \
  G115_AU4=$(ECO4_AU4) G115_RX=$(ECO4_RX) G115_BUILD=
$(eval $(call eco_sky130,4))

port-eco4: eco4-rx $(ECO4_SKY130)/vcat_au4/1_synth.v $(ECO4_SKY130)/vcat_rx/1_synth.v $(ECO4_SKY130)/ihp.f
	$(MAKE) $(ECO4_PORT_VARS) -o $(ECO4_SKY130)/vcat_au4/1_synth.v -o $(ECO4_SKY130)/vcat_rx/1_synth.v \
	  -k read-loop-g115 sky130-synth-g115 netlist-match-g115 remap-g115

# The grade's ECO 4 levels: every own check of the grade, on the ECO's folders and copy
ECO4G_CHECK_VARS = G115_SRC=$(ECO4_SRC) G115_CHECK_OUT=$(ECO4G)/checks G115_SKY130=$(ECO4G)/sky130 \
  G115_AU4=$(ECO4G_AU4) G115_RX=$(ECO4G_RX) G115_BUILD= HANDOFF=$(BUILD)/handoff/eco4

checks-eco4-g115: eco4-g115-rx
	$(MAKE) $(ECO4G_CHECK_VARS) -k checks-g115-all

handoff-eco4-g115: eco4-g115-rx
	$(MAKE) $(ECO4G_CHECK_VARS) handoff-g115

# Hand-off views of release 1.2's ECO 4 levels
$(eval $(call eco_handoff,4))
