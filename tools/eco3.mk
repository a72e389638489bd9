# Functional ECO 3: partition stages with gatesyn and laypnr at both core periods, and both tops read with
# the ECO partition's views

# Release 1.2's ECO 3 edits ECO 2's routed partition, and the grade's edits the grade's routed partition.
# Each top is its start's layout unchanged, streamed with the ECO partition. The stages are those of
# tools/eco_stages.mk, which later ECOs share.
include tools/eco_stages.mk

ECO3_LIST := $(ECO3)/ihp.f
ECO3_AU4 := $(ECO3)/vcat_au4
ECO3_RX := $(ECO3)/vcat_rx
ECO3G := $(ECO3)/g115
ECO3G_AU4 := $(ECO3G)/vcat_au4
ECO3G_RX := $(ECO3G)/vcat_rx
ECO3_COMPARE = $(RUN_PREFIX) python3 flow/eco3_compare.py --top vcat_au4 --liberty $(ECO1_LIBERTY)
ECO3_FROZEN = $(RUN_PREFIX) python3 flow/eco3_frozen.py

.PHONY: eco3-au4 eco3-rx eco3-g115-au4 eco3-g115-rx eco3 checks-eco3 checks-eco3-g115

eco3: eco3-au4 eco3-rx eco3-g115-au4 eco3-g115-rx

# Both levels: the patched RTL, by a file list that names the patched copy
$(ECO3)/ihp.f.digest: FORCE
	$(call digest,$(RTL_LIST),$(ECO3_SRC))

$(ECO3_LIST): $(ECO3)/ihp.f.digest | $(ECO3_SRC)/applied
	sed -e 's@^\([^#/+ ]\)@$(ECO3_SRC)/\1@' $(RTL_LIST) > $@

ECO3_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO3_LIST) 2>/dev/null | grep -v '^ *[-+]')

ECO3_AU4_SDC := constraints/vcat_au4_flow.sdc $(AU4_SDC)
ECO3G_AU4_SDC := $(GRADE_AU4_SDC)
ECO3G_SETTINGS := flow/eco3_g115_settings.tcl

$(eval $(call eco_partition,$(ECO3_AU4),$(ECO2_AU4),constraints/vcat_au4_flow.sdc,flow/eco1_settings.tcl,$(ECO3_AU4_SDC) $(AU4_SETTINGS),,release 1.2,signoff/vcat_au4_eco3_frozen.toml,,3))
$(eval $(call eco_partition,$(ECO3G_AU4),$(GRADE_AU4),constraints/grade_au4_flow.sdc,$(ECO3G_SETTINGS),$(ECO3G_AU4_SDC) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS),$(GRADE_CORE_PERIOD),115 MHz grade,signoff/vcat_au4_g115_eco3_frozen.toml,flow/grade_stage.tcl,3))
$(eval $(call eco_top,$(ECO3_RX),$(ECO2_RX),$(ECO3_AU4),,release 1.2,,$(RX_SDC),$(RX_VIEWS),3))
$(eval $(call eco_top,$(ECO3G_RX),$(GRADE_RX),$(ECO3G_AU4),$(GRADE_CORE_PERIOD),115 MHz grade,flow/grade_stage.tcl,$(GRADE_RX_SDC),$(GRADE_RX_VIEWS),3))

ECO3_AU4_DONE = $(ECO3_AU4)/frozen.toml $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO3_AU4)/6_final_$(corner)_$(mode).summary)) \
  $(ECO3_AU4)/6_final.gds $(ECO3_AU4)/final_views/vcat_au4.lef $(ECO3_AU4)/6_final_compare.rpt
ECO3G_AU4_DONE = $(subst $(ECO3_AU4)/,$(ECO3G_AU4)/,$(ECO3_AU4_DONE))

eco3-au4: eco3-src $(ECO3_AU4_DONE)
eco3-g115-au4: eco3-src $(ECO3G_AU4_DONE)
eco3-rx: eco3-au4 $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO3_RX)/6_final_$(corner)_$(mode).summary)) $(ECO3_RX)/6_final.gds
eco3-g115-rx: eco3-g115-au4 $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO3G_RX)/6_final_$(corner)_$(mode).summary)) $(ECO3G_RX)/6_final.gds

# The ECO partitions' views, which the tops and the hand-off read
ECO3_AU4_VIEWS := $(ECO3_AU4)/final_views
ECO3_AU4_VIEW_FILES := $(ECO3_AU4_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(ECO3_AU4_VIEWS)/vcat_au4_$(corner).lib)

# Own checks of release 1.2's ECO 3 levels: scan shift, four-state reset and flat timing as ECO 2's, on the
# ECO's netlists
checks-eco3: eco3-au4 eco3-rx
	$(MAKE) AU4=$(ECO3_AU4) RX=$(ECO3_RX) CHECK_OUT=$(ECO3)/checks -k scan-shift-au4 scan-shift-rx four-state-rx flat-timing-au4 flat-timing-rx

# Read-loop probe, sky130 reference and netlist match of release 1.2's ECO 3 at 9.71 ns: the grade's rules
# on the ECO 3 copy, with the release's period, constraints and folders
ECO3_PORT_VARS = G115_PERIOD=9.71 G115_SRC=$(ECO3_SRC) G115_CHECK_OUT=$(ECO3)/checks G115_SKY130=$(ECO3)/sky130 \
  G115_AU4=$(ECO3_AU4) G115_RX=$(ECO3_RX) G115_BUILD=
$(eval $(call eco_sky130,3))

.PHONY: port-eco3 port-eco3-g115 handoff-eco3-g115

# The reference synthesis above stands in for the grade rules' own, which would take the grade's
# constraints; the grade rules then read it as it stands
port-eco3: eco3-rx $(ECO3_SKY130)/vcat_au4/1_synth.v $(ECO3_SKY130)/vcat_rx/1_synth.v $(ECO3_SKY130)/ihp.f
	$(MAKE) $(ECO3_PORT_VARS) -o $(ECO3_SKY130)/vcat_au4/1_synth.v -o $(ECO3_SKY130)/vcat_rx/1_synth.v \
	  -k read-loop-g115 sky130-synth-g115 netlist-match-g115 remap-g115

# The grade's ECO 3 levels: every own check of the grade, on the ECO's folders and copy
ECO3G_CHECK_VARS = G115_SRC=$(ECO3_SRC) G115_CHECK_OUT=$(ECO3G)/checks G115_SKY130=$(ECO3G)/sky130 \
  G115_AU4=$(ECO3G_AU4) G115_RX=$(ECO3G_RX) G115_BUILD= HANDOFF=$(BUILD)/handoff/eco3

checks-eco3-g115: eco3-g115-rx
	$(MAKE) $(ECO3G_CHECK_VARS) -k checks-g115-all

handoff-eco3-g115: eco3-g115-rx
	$(MAKE) $(ECO3G_CHECK_VARS) handoff-g115
