# ECO stages with gatesyn and laypnr on a routed partition and its top, for any functional ECO from 3 on

# Partition stages, written once for both periods. Arguments: 1 results folder, 2 start folder, 3 flow
# constraints, 4 settings, 5 constraints that the stages read, 6 core period (empty: the release's), 7 name
# in messages, 8 committed frozen table, 9 wrapper of the report and view scripts (empty: none), 10 the
# ECO's number, which names its file list, scripts and messages.
define eco_partition
$(1)/1_synth.digest: $(ECO$(10)_LIST) FORCE
	$$(call digest,$(ECO$(10)_LIST) $$(ECO$(10)_FILES) tools/synth.tcl $(5),$(6))

$(1)/1_synth.v: $(1)/1_synth.digest
	@echo "synthesis: vcat_au4 with ECO $(10), $(7)"
	$(if $(6),CORE_PERIOD=$(6)) THREADS=$$(THREADS) $$(RUN_PREFIX) $$(SYNTH) tools/synth.tcl vcat_au4 $(ECO$(10)_LIST) $(3) $(1)/synth > $(1)/1_synth.log 2>&1 || { tail -20 $(1)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(1)/1_synth.log || true
	cp $(1)/synth/synth.v $$@

# the registers that the change touches against the start's synthesis, and the plan of the edit
$(1)/6_0_plan.digest: $(1)/1_synth.v $(2)/6_final.odb FORCE
	$$(call digest,$$< $(2)/1_synth.v $(2)/6_final.v flow/eco$(10)_compare.py flow/eco_compare.py checks/netlist.py $$(ECO1_LIBERTY),)

$(1)/6_0_plan.tcl: $(1)/6_0_plan.digest
	@echo "compare: registers of vcat_au4 with ECO $(10) against its start, $(7)"
	$$(ECO$(10)_COMPARE) --old $(2)/1_synth.v --new $(1)/1_synth.v --report $(1)/6_0_compare.rpt \
	  --routed $(2)/6_final.v --plan $$@ > $(1)/6_0_plan.log 2>&1 || { tail -20 $(1)/6_0_plan.log; rm -f $$@; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs|plan)' $(1)/6_0_plan.log

# the edit, placement of the new cells and global route of the touched nets
$(1)/6_1_edit.digest: $(1)/6_0_plan.tcl FORCE
	$$(call digest,$$< $(2)/6_final.odb $$(LAYOUT_COMMON) $(4) $(5) flow/eco$(10)_edit.tcl flow/eco1_edit.tcl flow/scan_cells.tcl,$(6))

$(1)/6_1_edit.odb: $(1)/6_1_edit.digest
	@echo "edit: vcat_au4 with ECO $(10), $(7)"
	FLOW_SDC=$(3) SETTINGS=$(4) RESULTS=$(1) RELEASED=$(2) PLAN=$(1)/6_0_plan.tcl $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) flow/eco$(10)_edit.tcl \
	  > $(1)/6_1_edit.log 2>&1 || { tail -20 $(1)/6_1_edit.log; exit 1; }
	@grep -E '^(ECO|Checks|Constraints):' $(1)/6_1_edit.log

# detailed route
$(1)/6_2_route.digest: $(1)/6_1_edit.odb FORCE
	$$(call digest,$$< $$(LAYOUT_COMMON) $(4) $(5) flow/eco1_route.tcl tools/wiring_check.tcl,$(6))

$(1)/6_2_route.odb: $(1)/6_2_route.digest
	@echo "detailed route: vcat_au4 with ECO $(10), $(7)"
	FLOW_SDC=$(3) SETTINGS=$(4) RESULTS=$(1) RELEASED=$(2) $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) flow/eco1_route.tcl \
	  > $(1)/6_2_route.log 2>&1 || { tail -20 $(1)/6_2_route.log; exit 1; }
	@grep -E '^(Route|Checks|Constraints):' $(1)/6_2_route.log

# setup, hold and antenna repair on extracted routes, with every start cell held
$(1)/6_3_repair.digest: $(1)/6_2_route.odb FORCE
	$$(call digest,$$< $(2)/6_final.def $$(LAYOUT_COMMON) $(4) $(5) flow/eco1_repair.tcl tools/wiring_check.tcl,$(6))

$(1)/6_3_repair.odb: $(1)/6_3_repair.digest
	@echo "repair on extracted routes: vcat_au4 with ECO $(10), $(7)"
	FLOW_SDC=$(3) SETTINGS=$(4) RESULTS=$(1) RELEASED=$(2) $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) flow/eco1_repair.tcl \
	  > $(1)/6_3_repair.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(1)/6_3_repair.log; tail -5 $(1)/6_3_repair.log; exit 1; }
	@grep -E '^(Timing|Route|Checks|Constraints):' $(1)/6_3_repair.log

# fill, and the ECO database with its DEF and netlist
$(1)/6_final.digest: $(1)/6_3_repair.odb FORCE
	$$(call digest,$$< $$(LAYOUT_COMMON) $(4) $(5) flow/finish.tcl,$(6))

$(1)/6_final.odb: $(1)/6_final.digest
	@echo "fill: vcat_au4 with ECO $(10), $(7)"
	FLOW_SDC=$(3) SETTINGS=$(4) RESULTS=$(1) RELEASED=$(2) $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) flow/finish.tcl \
	  > $(1)/6_final.log 2>&1 || { tail -20 $(1)/6_final.log; exit 1; }
	@grep -E '^(Checks|Constraints):' $(1)/6_final.log

# the ECO netlist against the patched RTL's synthesis, every register and output proved equal with the
# scan controls held off
$(1)/6_final_compare.rpt: $(1)/6_final.odb $(1)/1_synth.v flow/eco$(10)_compare.py flow/eco_compare.py
	@echo "compare: routed vcat_au4 with ECO $(10) against its synthesis, $(7)"
	$$(ECO$(10)_COMPARE) --old $(1)/6_final.v --new $(1)/1_synth.v --report $$@.new --expect-equal \
	  --ignore 'port:scan_out*' > $(1)/6_final_compare.log 2>&1 || { tail -20 $(1)/6_final_compare.log; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs)' $(1)/6_final_compare.log
	mv $$@.new $$@

# routed timing at each corner and in each mode, a session each
$(1)/6_report.digest: $(1)/6_final.odb FORCE
	$$(call digest,$$< flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(9) $(5),$(6))

$(foreach corner,slow typ fast,$(foreach mode,func shift,$(1)/6_final_$(corner)_$(mode).summary)): $(1)/6_report.digest
	@echo "routed timing: vcat_au4 with ECO $(10), $(7), $$(subst _, corner in the ,$$(patsubst $(1)/6_final_%.summary,%,$$@)) mode"
	STAGE_SCRIPT=flow/report_final.tcl CORNER=$$(word 3,$$(subst _, ,$$(notdir $$@))) MODE=$$(basename $$(word 4,$$(subst _, ,$$(notdir $$@)))) \
	  RESULTS=$(1) $(if $(6),CORE_PERIOD=$(6)) $$(PNR_RUN) $(or $(9),flow/report_final.tcl) > $$(basename $$@).log 2>&1 || { tail -20 $$(basename $$@).log; exit 1; }
	@cat $$@

# views for the top, a corner a session. The abstract must equal the start's, which the top was built on.
$(1)/6_views.digest: $(1)/6_final.odb FORCE
	$$(call digest,$$< flow/libraries.tcl flow/write_views.tcl flow/extract_corner.tcl $(9) $(5),$(6))

$(1)/final_views/vcat_au4.lef: $(1)/6_views.digest
	@mkdir -p $(1)/final_views
	@for corner in slow typ fast; do \
	  echo "routed views: vcat_au4 with ECO $(10), $(7), $$$$corner corner"; \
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
	@echo "gds: vcat_au4 with ECO $(10), $(7)"
	$$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(1)/6_final.def -rd out=$$@ \
	  -rd lef='$$(STDCELL_LEF) $$(SRAM_LEF)' -rd gds='$$(AU4_GDS_CELLS)' -rd map=$$(PLATFORM)/sg13g2.map \
	  > $(1)/6_gds.log 2>&1 || { tail -20 $(1)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(1)/6_gds.log

# the frozen table of its sign-off, from the start's and the ECO layout. The committed copy, which the
# sign-off configuration includes, must equal it.
$(1)/frozen.toml: $(1)/6_final.odb flow/eco$(10)_frozen.py FORCE
	$$(ECO$(10)_FROZEN) --start $(2)/6_final.def --start-netlist $(2)/6_final.v --final $(1)/6_final.def --out $$@
	@cmp -s $$@ $(8) || { echo "Error: $(8) differs from $$@"; diff $$@ $(8) | head; exit 1; }

# a picture of the partition with the ECO's added cells marked
$(1)/6_eco$(10).png: $(1)/6_final.odb flow/eco1_image.tcl
	DEF=$(1)/6_final.def RELEASED_DEF=$(2)/6_final.def IMAGE=$$@ IMAGE_RESOLUTION=2 QT_QPA_PLATFORM=offscreen \
	  $$(RUN_PREFIX) openroad -gui -no_init flow/eco1_image.tcl > $(1)/6_eco$(10)_image.log 2>&1 || { tail -20 $(1)/6_eco$(10)_image.log; exit 1; }
	@grep -E '^(ECO|Error)' $(1)/6_eco$(10)_image.log
endef

# Top stages, written once for both periods. Arguments: 1 results folder, 2 start folder, 3 the ECO
# partition's folder, 4 core period (empty: the release's), 5 name in messages, 6 wrapper of the report
# script (empty: none), 7 constraints that the reports read, 8 the start's partition views, 9 the ECO's number.
define eco_top
$(1)/6_final.digest: $(2)/6_final.odb FORCE
	$$(call digest,$(2)/6_final.odb $(2)/6_final.def $(2)/6_final.v $(2)/1_synth.v,)

$(addprefix $(1)/,6_final.odb 6_final.def 6_final.v 1_synth.v) &: $(1)/6_final.digest
	@echo "copy: the start's vcat_rx database for ECO $(9), $(5)"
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
	@echo "routed timing: vcat_rx with the ECO $(9) partition, $(5), $$(subst _, corner in the ,$$(patsubst $(1)/6_final_%.summary,%,$$@)) mode"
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
	@echo "gds: vcat_rx with the ECO $(9) partition, $(5)"
	$$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(1)/6_final.def -rd out=$$@ \
	  -rd lef='$$(STDCELL_LEF) $$(SRAM_LEF) $(8)/vcat_au4.lef' \
	  -rd gds='$$(PLATFORM)/gds/sg13g2_stdcell.gds $$(SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(3)/6_final.gds' \
	  -rd map=$$(PLATFORM)/sg13g2.map > $(1)/6_gds.log 2>&1 || { tail -20 $(1)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(1)/6_gds.log
endef

# The sky130 reference synthesis of an ECO's patched copy, both levels. Argument: 1 the ECO's number.
define eco_sky130
ECO$(1)_SKY130 := $$(ECO$(1))/sky130
ECO$(1)_SKY130_LIST := $$(ECO$(1)_SKY130)/sky130.f

$$(ECO$(1)_SKY130)/%.f: $$(ECO$(1)_SRC)/applied
	@mkdir -p $$(@D)
	sed -e 's@^\([^#/+ ]\)@$$(ECO$(1)_SRC)/\1@' $$(ECO$(1)_SRC)/rtl/$$*.f > $$@

ECO$(1)_SKY130_FILES = $$(shell sed -e 's@//.*@@' -e 's@\#.*@@' $$(ECO$(1)_SKY130_LIST) 2>/dev/null | grep -v '^ *[-+]' | tr -s ' \t' '\n')

$$(ECO$(1)_SKY130)/vcat_au4/1_synth.digest: $$(ECO$(1)_SKY130_LIST) FORCE
	$$(call digest,$$(ECO$(1)_SKY130_LIST) $$(ECO$(1)_SKY130_FILES) tools/synth.tcl $$(AU4_SDC),KIT=sky130hd)

$$(ECO$(1)_SKY130)/vcat_au4/1_synth.v: $$(ECO$(1)_SKY130)/vcat_au4/1_synth.digest
	@echo "synthesis: vcat_au4 with ECO $(1), sky130 reference"
	KIT=sky130hd THREADS=$$(THREADS) $$(RUN_PREFIX) $$(SYNTH) tools/synth.tcl vcat_au4 $$(ECO$(1)_SKY130_LIST) constraints/vcat_au4_flow.sdc $$(ECO$(1)_SKY130)/vcat_au4/synth \
	  > $$(ECO$(1)_SKY130)/vcat_au4/1_synth.log 2>&1 || { tail -20 $$(ECO$(1)_SKY130)/vcat_au4/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|^worst slack' $$(ECO$(1)_SKY130)/vcat_au4/1_synth.log || true
	cp $$(ECO$(1)_SKY130)/vcat_au4/synth/synth.v $$@

$$(ECO$(1)_SKY130)/vcat_rx/1_synth.digest: $$(ECO$(1)_SKY130_LIST) FORCE
	$$(call digest,$$(ECO$(1)_SKY130_LIST) $$(ECO$(1)_SKY130_FILES) tools/synth.tcl $$(RX_SDC),KIT=sky130hd)

$$(ECO$(1)_SKY130)/vcat_rx/1_synth.v: $$(ECO$(1)_SKY130)/vcat_rx/1_synth.digest
	@echo "synthesis: vcat_rx with ECO $(1), sky130 reference, with vcat_au4 as a black box"
	KIT=sky130hd THREADS=$$(THREADS) $$(RUN_PREFIX) $$(SYNTH) tools/synth.tcl vcat_rx $$(ECO$(1)_SKY130_LIST) constraints/vcat_rx_flow.sdc $$(ECO$(1)_SKY130)/vcat_rx/synth vcat_au4 \
	  > $$(ECO$(1)_SKY130)/vcat_rx/1_synth.log 2>&1 || { tail -20 $$(ECO$(1)_SKY130)/vcat_rx/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|^worst slack' $$(ECO$(1)_SKY130)/vcat_rx/1_synth.log || true
	cp $$(ECO$(1)_SKY130)/vcat_rx/synth/synth.v $$@
endef
