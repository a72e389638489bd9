# Functional ECO 3: partition stages with gatesyn and laypnr at both core periods, and both tops read with
# the ECO partition's views

# Release 1.2's ECO 3 edits ECO 2's routed partition, and the grade's edits the grade's routed partition.
# Each top is its start's layout unchanged, streamed with the ECO partition.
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

# Partition stages, written once for both periods. Arguments: 1 results folder, 2 start folder, 3 flow
# constraints, 4 settings, 5 constraints that the stages read, 6 core period (empty: the release's), 7 name
# in messages, 8 committed frozen table, 9 wrapper of the report and view scripts (empty: none).
define eco3_partition
$(1)/1_synth.digest: $(ECO3_LIST) FORCE
	$$(call digest,$(ECO3_LIST) $$(ECO3_FILES) tools/synth.tcl $(5),$(6))

$(1)/1_synth.v: $(1)/1_synth.digest
	@echo "synthesis: vcat_au4 with ECO 3, $(7)"
	$(if $(6),CORE_PERIOD=$(6)) THREADS=$$(THREADS) $$(RUN_PREFIX) $$(SYNTH) tools/synth.tcl vcat_au4 $(ECO3_LIST) $(3) $(1)/synth > $(1)/1_synth.log 2>&1 || { tail -20 $(1)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(1)/1_synth.log || true
	cp $(1)/synth/synth.v $$@

# the registers that the change touches against the start's synthesis, and the plan of the edit
$(1)/6_0_plan.digest: $(1)/1_synth.v $(2)/6_final.odb FORCE
	$$(call digest,$$< $(2)/1_synth.v $(2)/6_final.v flow/eco3_compare.py flow/eco_compare.py checks/netlist.py $$(ECO1_LIBERTY),)

$(1)/6_0_plan.tcl: $(1)/6_0_plan.digest
	@echo "compare: registers of vcat_au4 with ECO 3 against its start, $(7)"
	$$(ECO3_COMPARE) --old $(2)/1_synth.v --new $(1)/1_synth.v --report $(1)/6_0_compare.rpt \
	  --routed $(2)/6_final.v --plan $$@ > $(1)/6_0_plan.log 2>&1 || { tail -20 $(1)/6_0_plan.log; rm -f $$@; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs|plan)' $(1)/6_0_plan.log

# the edit, placement of the new cells and global route of the touched nets
$(1)/6_1_edit.digest: $(1)/6_0_plan.tcl FORCE
	$$(call digest,$$< $(2)/6_final.odb $$(LAYOUT_COMMON) $(4) $(5) flow/eco3_edit.tcl flow/eco1_edit.tcl flow/scan_cells.tcl,$(6))

$(1)/6_1_edit.odb: $(1)/6_1_edit.digest
	@echo "edit: vcat_au4 with ECO 3, $(7)"
	FLOW_SDC=$(3) SETTINGS=$(4) RESULTS=$(1) RELEASED=$(2) PLAN=$(1)/6_0_plan.tcl $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) flow/eco3_edit.tcl \
	  > $(1)/6_1_edit.log 2>&1 || { tail -20 $(1)/6_1_edit.log; exit 1; }
	@grep -E '^(ECO|Checks|Constraints):' $(1)/6_1_edit.log

# detailed route
$(1)/6_2_route.digest: $(1)/6_1_edit.odb FORCE
	$$(call digest,$$< $$(LAYOUT_COMMON) $(4) $(5) flow/eco1_route.tcl tools/wiring_check.tcl,$(6))

$(1)/6_2_route.odb: $(1)/6_2_route.digest
	@echo "detailed route: vcat_au4 with ECO 3, $(7)"
	FLOW_SDC=$(3) SETTINGS=$(4) RESULTS=$(1) RELEASED=$(2) $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) flow/eco1_route.tcl \
	  > $(1)/6_2_route.log 2>&1 || { tail -20 $(1)/6_2_route.log; exit 1; }
	@grep -E '^(Route|Checks|Constraints):' $(1)/6_2_route.log

# setup, hold and antenna repair on extracted routes, with every start cell held
$(1)/6_3_repair.digest: $(1)/6_2_route.odb FORCE
	$$(call digest,$$< $(2)/6_final.def $$(LAYOUT_COMMON) $(4) $(5) flow/eco1_repair.tcl tools/wiring_check.tcl,$(6))

$(1)/6_3_repair.odb: $(1)/6_3_repair.digest
	@echo "repair on extracted routes: vcat_au4 with ECO 3, $(7)"
	FLOW_SDC=$(3) SETTINGS=$(4) RESULTS=$(1) RELEASED=$(2) $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) flow/eco1_repair.tcl \
	  > $(1)/6_3_repair.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(1)/6_3_repair.log; tail -5 $(1)/6_3_repair.log; exit 1; }
	@grep -E '^(Timing|Route|Checks|Constraints):' $(1)/6_3_repair.log

# fill, and the ECO database with its DEF and netlist
$(1)/6_final.digest: $(1)/6_3_repair.odb FORCE
	$$(call digest,$$< $$(LAYOUT_COMMON) $(4) $(5) flow/finish.tcl,$(6))

$(1)/6_final.odb: $(1)/6_final.digest
	@echo "fill: vcat_au4 with ECO 3, $(7)"
	FLOW_SDC=$(3) SETTINGS=$(4) RESULTS=$(1) RELEASED=$(2) $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) flow/finish.tcl \
	  > $(1)/6_final.log 2>&1 || { tail -20 $(1)/6_final.log; exit 1; }
	@grep -E '^(Checks|Constraints):' $(1)/6_final.log

# the ECO netlist against the patched RTL's synthesis, every register and output proved equal with the
# scan controls held off
$(1)/6_final_compare.rpt: $(1)/6_final.odb $(1)/1_synth.v flow/eco3_compare.py flow/eco_compare.py
	@echo "compare: routed vcat_au4 with ECO 3 against its synthesis, $(7)"
	$$(ECO3_COMPARE) --old $(1)/6_final.v --new $(1)/1_synth.v --report $$@.new --expect-equal \
	  --ignore 'port:scan_out*' > $(1)/6_final_compare.log 2>&1 || { tail -20 $(1)/6_final_compare.log; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs)' $(1)/6_final_compare.log
	mv $$@.new $$@

# routed timing at each corner and in each mode, a session each
$(1)/6_report.digest: $(1)/6_final.odb FORCE
	$$(call digest,$$< flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(9) $(5),$(6))

$(foreach corner,slow typ fast,$(foreach mode,func shift,$(1)/6_final_$(corner)_$(mode).summary)): $(1)/6_report.digest
	@echo "routed timing: vcat_au4 with ECO 3, $(7), $$(subst _, corner in the ,$$(patsubst $(1)/6_final_%.summary,%,$$@)) mode"
	STAGE_SCRIPT=flow/report_final.tcl CORNER=$$(word 3,$$(subst _, ,$$(notdir $$@))) MODE=$$(basename $$(word 4,$$(subst _, ,$$(notdir $$@)))) \
	  RESULTS=$(1) $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) $(or $(9),flow/report_final.tcl) > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	@cat $$@

# views for the top, a corner a session. The abstract must equal the start's, which the top was built on.
$(1)/6_views.digest: $(1)/6_final.odb FORCE
	$$(call digest,$$< flow/libraries.tcl flow/write_views.tcl flow/extract_corner.tcl $(9) $(5),$(6))

$(1)/final_views/vcat_au4.lef: $(1)/6_views.digest
	@mkdir -p $(1)/final_views
	@for corner in slow typ fast; do \
	  echo "routed views: vcat_au4 with ECO 3, $(7), $$$$corner corner"; \
	  STAGE_SCRIPT=flow/write_views.tcl CORNER=$$$$corner STAGE=6_final VIEWS=$(1)/final_views RESULTS=$(1) $(if $(6),CORE_PERIOD=$(6)) \
	    $$(PNR_RUN) $(or $(9),flow/write_views.tcl) > $(1)/final_views_$$$$corner.log 2>&1 || { tail -20 $(1)/final_views_$$$$corner.log; exit 1; }; \
	done
	@if cmp -s $$@ $(2)/final_views/vcat_au4.lef; then echo "views: the abstract equals the start's"; \
	  else echo "Error: the abstract differs from the start's"; diff $$@ $(2)/final_views/vcat_au4.lef | head; exit 1; fi

$(foreach corner,slow typ fast,$(1)/final_views/vcat_au4_$(corner).lib): $(1)/final_views/vcat_au4.lef ;

# GDS
$(1)/6_gds.digest: $(1)/6_final.odb FORCE
	$$(call digest,$(1)/6_final.def flow/stream_gds.py $$(AU4_GDS_CELLS) $$(STDCELL_LEF) $$(SRAM_LEF),)

$(1)/6_final.gds: $(1)/6_gds.digest
	@echo "gds: vcat_au4 with ECO 3, $(7)"
	$$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(1)/6_final.def -rd out=$$@ \
	  -rd lef='$$(STDCELL_LEF) $$(SRAM_LEF)' -rd gds='$$(AU4_GDS_CELLS)' -rd map=$$(PLATFORM)/sg13g2.map \
	  > $(1)/6_gds.log 2>&1 || { tail -20 $(1)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(1)/6_gds.log

# the frozen table of its sign-off, from the start's and the ECO layout. The committed copy, which the
# sign-off configuration includes, must equal it.
$(1)/frozen.toml: $(1)/6_final.odb flow/eco3_frozen.py FORCE
	$$(ECO3_FROZEN) --start $(2)/6_final.def --start-netlist $(2)/6_final.v --final $(1)/6_final.def --out $$@
	@cmp -s $$@ $(8) || { echo "Error: $(8) differs from $$@"; diff $$@ $(8) | head; exit 1; }

# a picture of the partition with the ECO's added cells marked
$(1)/6_eco3.png: $(1)/6_final.odb flow/eco1_image.tcl
	DEF=$(1)/6_final.def RELEASED_DEF=$(2)/6_final.def IMAGE=$$@ IMAGE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	  $$(RUN_PREFIX) openroad -gui -no_init flow/eco1_image.tcl > $(1)/6_eco3_image.log 2>&1 || { tail -20 $(1)/6_eco3_image.log; exit 1; }
	@grep -E '^(ECO|Error)' $(1)/6_eco3_image.log
endef

# Top stages, written once for both periods. Arguments: 1 results folder, 2 start folder, 3 the ECO
# partition's folder, 4 core period (empty: the release's), 5 name in messages, 6 wrapper of the report
# script (empty: none), 7 constraints that the reports read, 8 the start's partition views.
define eco3_top
$(1)/6_final.digest: $(2)/6_final.odb FORCE
	$$(call digest,$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/1_synth.v,)

$(addprefix $(1)/,6_final.odb 6_final.def 6_final.v 1_synth.v) &: $(1)/6_final.digest
	@echo "copy: the start's vcat_rx database for ECO 3, $(5)"
	@mkdir -p $(1)
	cp $(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/1_synth.v $(1)/
	@for file in 6_final.def 6_final.v 1_synth.v; do cmp $(2)/$$$$file $(1)/$$$$file || { echo "Error: the ECO top's $$$$file differs from its start's"; exit 1; }; done
	@echo "copy: the ECO top's DEF, netlist and synthesis equal the start's"

# routed timing at each corner and in each mode, a session each. The functional runs extract the top
# again, and its parasitics must equal the start's.
$(1)/6_report.digest: $(1)/6_final.odb $(3)/final_views/vcat_au4.lef FORCE
	$$(call digest,$(1)/6_final.odb $(3)/final_views/vcat_au4.lef $(foreach corner,slow typ fast,$(3)/final_views/vcat_au4_$(corner).lib) \
	  flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(6) $(7),$(4))

$(foreach corner,slow typ fast,$(foreach mode,func shift,$(1)/6_final_$(corner)_$(mode).summary)): $(1)/6_report.digest
	@echo "routed timing: vcat_rx with the ECO 3 partition, $(5), $$(subst _, corner in the ,$$(patsubst $(1)/6_final_%.summary,%,$$@)) mode"
	STAGE_SCRIPT=flow/report_final.tcl PARTITION_VIEWS=$(3)/final_views CORNER=$$(word 3,$$(subst _, ,$$(notdir $$@))) \
	  MODE=$$(basename $$(word 4,$$(subst _, ,$$(notdir $$@)))) RESULTS=$(1) $(if $(4),CORE_PERIOD=$(4)) \
	  $$(PNR_RUN) $(or $(6),flow/report_final.tcl) > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	@corner=$$(word 3,$$(subst _, ,$$(notdir $$@))); spef=$(1)/6_final_$$$$corner.spef; \
	  if [ $$(basename $$(word 4,$$(subst _, ,$$(notdir $$@)))) = func ] && [ "$$$$(grep -v '^\*DATE' $$$$spef | sha256sum)" != "$$$$(grep -v '^\*DATE' $(2)/6_final_$$$$corner.spef | sha256sum)" ]; then \
	  echo "Error: the top's $$$$corner parasitics differ from its start's"; exit 1; fi
	@cat $$@

# GDS of the start's top with the ECO partition's GDS merged, by the start's script and abstract
$(1)/6_gds.digest: $(1)/6_final.odb $(3)/6_final.gds FORCE
	$$(call digest,$(1)/6_final.def flow/stream_gds.py $$(PLATFORM)/gds/sg13g2_stdcell.gds $$(SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds \
	  $(3)/6_final.gds $$(STDCELL_LEF) $$(SRAM_LEF) $(8)/vcat_au4.lef,)

$(1)/6_final.gds: $(1)/6_gds.digest
	@echo "gds: vcat_rx with the ECO 3 partition, $(5)"
	$$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(1)/6_final.def -rd out=$$@ \
	  -rd lef='$$(STDCELL_LEF) $$(SRAM_LEF) $(8)/vcat_au4.lef' \
	  -rd gds='$$(PLATFORM)/gds/sg13g2_stdcell.gds $$(SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(3)/6_final.gds' \
	  -rd map=$$(PLATFORM)/sg13g2.map > $(1)/6_gds.log 2>&1 || { tail -20 $(1)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(1)/6_gds.log
endef

ECO3_AU4_SDC := constraints/vcat_au4_flow.sdc $(AU4_SDC)
ECO3G_AU4_SDC := $(GRADE_AU4_SDC)
ECO3G_SETTINGS := flow/eco3_g115_settings.tcl

$(eval $(call eco3_partition,$(ECO3_AU4),$(ECO2_AU4),constraints/vcat_au4_flow.sdc,flow/eco1_settings.tcl,$(ECO3_AU4_SDC) $(AU4_SETTINGS),,release 1.2,signoff/vcat_au4_eco3_frozen.toml,))
$(eval $(call eco3_partition,$(ECO3G_AU4),$(GRADE_AU4),constraints/grade_au4_flow.sdc,$(ECO3G_SETTINGS),$(ECO3G_AU4_SDC) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS),$(GRADE_CORE_PERIOD),115 MHz grade,signoff/vcat_au4_g115_eco3_frozen.toml,flow/grade_stage.tcl))
$(eval $(call eco3_top,$(ECO3_RX),$(ECO2_RX),$(ECO3_AU4),,release 1.2,,$(RX_SDC),$(RX_VIEWS)))
$(eval $(call eco3_top,$(ECO3G_RX),$(GRADE_RX),$(ECO3G_AU4),$(GRADE_CORE_PERIOD),115 MHz grade,flow/grade_stage.tcl,$(GRADE_RX_SDC),$(GRADE_RX_VIEWS)))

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
ECO3_SKY130 := $(ECO3)/sky130
ECO3_SKY130_LIST := $(ECO3_SKY130)/sky130.f

$(ECO3_SKY130)/%.f: $(ECO3_SRC)/applied
	@mkdir -p $(@D)
	sed -e 's@^\([^#/+ ]\)@$(ECO3_SRC)/\1@' $(ECO3_SRC)/rtl/$*.f > $@

ECO3_SKY130_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO3_SKY130_LIST) 2>/dev/null | grep -v '^ *[-+]' | tr -s ' \t' '\n')

$(ECO3_SKY130)/vcat_au4/1_synth.digest: $(ECO3_SKY130_LIST) FORCE
	$(call digest,$(ECO3_SKY130_LIST) $(ECO3_SKY130_FILES) tools/synth.tcl $(AU4_SDC),KIT=sky130hd)

$(ECO3_SKY130)/vcat_au4/1_synth.v: $(ECO3_SKY130)/vcat_au4/1_synth.digest
	@echo "synthesis: vcat_au4 with ECO 3, sky130 reference"
	KIT=sky130hd THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_au4 $(ECO3_SKY130_LIST) constraints/vcat_au4_flow.sdc $(ECO3_SKY130)/vcat_au4/synth \
	  > $(ECO3_SKY130)/vcat_au4/1_synth.log 2>&1 || { tail -20 $(ECO3_SKY130)/vcat_au4/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|^worst slack' $(ECO3_SKY130)/vcat_au4/1_synth.log || true
	cp $(ECO3_SKY130)/vcat_au4/synth/synth.v $@

$(ECO3_SKY130)/vcat_rx/1_synth.digest: $(ECO3_SKY130_LIST) FORCE
	$(call digest,$(ECO3_SKY130_LIST) $(ECO3_SKY130_FILES) tools/synth.tcl $(RX_SDC),KIT=sky130hd)

$(ECO3_SKY130)/vcat_rx/1_synth.v: $(ECO3_SKY130)/vcat_rx/1_synth.digest
	@echo "synthesis: vcat_rx with ECO 3, sky130 reference, with vcat_au4 as a black box"
	KIT=sky130hd THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_rx $(ECO3_SKY130_LIST) constraints/vcat_rx_flow.sdc $(ECO3_SKY130)/vcat_rx/synth vcat_au4 \
	  > $(ECO3_SKY130)/vcat_rx/1_synth.log 2>&1 || { tail -20 $(ECO3_SKY130)/vcat_rx/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|^worst slack' $(ECO3_SKY130)/vcat_rx/1_synth.log || true
	cp $(ECO3_SKY130)/vcat_rx/synth/synth.v $@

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
