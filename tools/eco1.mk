# Functional ECO 1: layout stages with gatesyn and laypnr

# The ECO's partition starts from the released routed database and its top is the released top, read with
# the ECO partition's views
ECO1_AU4 := $(ECO1)/vcat_au4
ECO1_RX := $(ECO1)/vcat_rx
ECO1_LIST := $(ECO1)/ihp.f
ECO1_SETTINGS := flow/eco1_settings.tcl
ECO1_STAGE_ENV = FLOW_SDC=constraints/vcat_au4_flow.sdc SETTINGS=$(ECO1_SETTINGS) RESULTS=$(ECO1_AU4) RELEASED=$(AU4)
ECO1_COMMON = $(LAYOUT_COMMON) $(AU4_SETTINGS) $(ECO1_SETTINGS) $(AU4_SDC)

.PHONY: eco1-synth eco1-compare eco1-au4 eco1-rx eco1-image eco1

# Partition: the patched RTL, by a file list that names the patched copy; the list follows the content of
# release 1.0's list, and the patched copy is only needed before its sources are read
$(ECO1)/ihp.f.digest: FORCE
	$(call digest,$(RTL_LIST),$(ECO1_SRC))

$(ECO1_LIST): $(ECO1)/ihp.f.digest | $(ECO1_SRC)/applied
	sed -e 's@^\([^#/+ ]\)@$(ECO1_SRC)/\1@' $(RTL_LIST) > $@

$(ECO1_AU4)/1_synth.digest: $(ECO1_LIST) FORCE
	$(call digest,$(ECO1_LIST) $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO1_LIST) 2>/dev/null | grep -v '^ *[-+]') tools/synth.tcl $(AU4_SDC),)

$(ECO1_AU4)/1_synth.v: $(ECO1_AU4)/1_synth.digest
	@echo "synthesis: vcat_au4 with ECO 1"
	THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_au4 $(ECO1_LIST) constraints/vcat_au4_flow.sdc $(ECO1_AU4)/synth > $(ECO1_AU4)/1_synth.log 2>&1 || { tail -20 $(ECO1_AU4)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(ECO1_AU4)/1_synth.log || true
	cp $(ECO1_AU4)/synth/synth.v $@

eco1-synth: $(ECO1_AU4)/1_synth.v

# Partition: the registers that the change touches, and the plan of the edit on the released database
ECO1_LIBERTY := $(SLOW_LIB) $(BUFFER_LIB) $(SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
ECO1_COMPARE = $(RUN_PREFIX) python3 flow/eco_compare.py --top vcat_au4 --liberty $(ECO1_LIBERTY)

$(ECO1_AU4)/6_0_plan.digest: $(ECO1_AU4)/1_synth.v $(AU4)/6_final.odb FORCE
	$(call digest,$< $(AU4)/1_synth.v $(AU4)/6_final.v flow/eco_compare.py checks/netlist.py $(ECO1_LIBERTY),)

$(ECO1_AU4)/6_0_plan.tcl: $(ECO1_AU4)/6_0_plan.digest
	@echo "compare: registers of vcat_au4 with ECO 1"
	$(ECO1_COMPARE) --old $(AU4)/1_synth.v --new $(ECO1_AU4)/1_synth.v --report $(ECO1_AU4)/6_0_compare.rpt \
	  --routed $(AU4)/6_final.v --plan $@ > $(ECO1_AU4)/6_0_plan.log 2>&1 || { tail -20 $(ECO1_AU4)/6_0_plan.log; rm -f $@; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs|plan)' $(ECO1_AU4)/6_0_plan.log

eco1-compare: $(ECO1_AU4)/6_0_plan.tcl

# Each layout stage passes the released database on unchanged where the plan holds no change
ECO1_EMPTY = grep -q '^set eco_empty 1' $(ECO1_AU4)/6_0_plan.tcl

# Partition: the edit, placement of the new cells and global route of the touched nets
$(ECO1_AU4)/6_1_edit.digest: $(ECO1_AU4)/6_0_plan.tcl FORCE
	$(call digest,$< $(AU4)/6_final.odb $(ECO1_COMMON) flow/eco1_edit.tcl flow/scan_cells.tcl,)

$(ECO1_AU4)/6_1_edit.odb: $(ECO1_AU4)/6_1_edit.digest
	@echo "edit: vcat_au4 with ECO 1"
	@if $(ECO1_EMPTY); then echo "edit: the plan holds no change"; cp $(AU4)/6_final.odb $@; else \
	  $(ECO1_STAGE_ENV) PLAN=$(ECO1_AU4)/6_0_plan.tcl $(PNR_RUN) flow/eco1_edit.tcl > $(ECO1_AU4)/6_1_edit.log 2>&1 || { tail -20 $(ECO1_AU4)/6_1_edit.log; exit 1; }; \
	  grep -E '^(ECO|Checks|Constraints):' $(ECO1_AU4)/6_1_edit.log; fi

# Partition: detailed route
$(ECO1_AU4)/6_2_route.digest: $(ECO1_AU4)/6_1_edit.odb FORCE
	$(call digest,$< $(ECO1_COMMON) flow/eco1_route.tcl tools/wiring_check.tcl,)

$(ECO1_AU4)/6_2_route.odb: $(ECO1_AU4)/6_2_route.digest
	@echo "detailed route: vcat_au4 with ECO 1"
	@if $(ECO1_EMPTY); then cp $(ECO1_AU4)/6_1_edit.odb $@; else \
	  $(ECO1_STAGE_ENV) $(PNR_RUN) flow/eco1_route.tcl > $(ECO1_AU4)/6_2_route.log 2>&1 || { tail -20 $(ECO1_AU4)/6_2_route.log; exit 1; }; \
	  grep -E '^(Route|Checks|Constraints):' $(ECO1_AU4)/6_2_route.log; fi

# Partition: setup, hold and antenna repair on extracted routes
$(ECO1_AU4)/6_3_repair.digest: $(ECO1_AU4)/6_2_route.odb FORCE
	$(call digest,$< $(AU4)/6_final.def $(ECO1_COMMON) flow/eco1_repair.tcl tools/wiring_check.tcl,)

$(ECO1_AU4)/6_3_repair.odb: $(ECO1_AU4)/6_3_repair.digest
	@echo "repair on extracted routes: vcat_au4 with ECO 1"
	@if $(ECO1_EMPTY); then cp $(ECO1_AU4)/6_2_route.odb $@; else \
	  $(ECO1_STAGE_ENV) $(PNR_RUN) flow/eco1_repair.tcl > $(ECO1_AU4)/6_3_repair.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(ECO1_AU4)/6_3_repair.log; tail -5 $(ECO1_AU4)/6_3_repair.log; exit 1; }; \
	  grep -E '^(Timing|Route|Checks|Constraints):' $(ECO1_AU4)/6_3_repair.log; fi

# Partition: fill and the ECO database, with its DEF and netlist
$(ECO1_AU4)/6_final.digest: $(ECO1_AU4)/6_3_repair.odb FORCE
	$(call digest,$< $(ECO1_COMMON) flow/finish.tcl,)

$(ECO1_AU4)/6_final.odb: $(ECO1_AU4)/6_final.digest
	@echo "fill: vcat_au4 with ECO 1"
	@if $(ECO1_EMPTY); then echo "fill: the plan holds no change, so the released database stands"; \
	  cp $(AU4)/6_final.odb $(AU4)/6_final.def $(AU4)/6_final.v $(ECO1_AU4)/; else \
	  $(ECO1_STAGE_ENV) $(PNR_RUN) flow/finish.tcl > $(ECO1_AU4)/6_final.log 2>&1 || { tail -20 $(ECO1_AU4)/6_final.log; exit 1; }; \
	  grep -E '^(Checks|Constraints):' $(ECO1_AU4)/6_final.log; fi

# Partition: the ECO netlist against the patched RTL's synthesis, every register and output proved equal
# with the scan controls held off
$(ECO1_AU4)/6_final_compare.rpt: $(ECO1_AU4)/6_final.odb flow/eco_compare.py
	@echo "compare: routed vcat_au4 with ECO 1 against its synthesis"
	$(ECO1_COMPARE) --old $(ECO1_AU4)/6_final.v --new $(ECO1_AU4)/1_synth.v --report $@.new --expect-equal \
	  --ignore 'port:scan_out*' > $(ECO1_AU4)/6_final_compare.log 2>&1 || { tail -20 $(ECO1_AU4)/6_final_compare.log; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs)' $(ECO1_AU4)/6_final_compare.log
	mv $@.new $@

# Partition: routed timing at each corner and in each mode, a session each
ECO1_AU4_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO1_AU4)/6_final_$(corner)_$(mode).summary))

$(ECO1_AU4)/6_report.digest: $(ECO1_AU4)/6_final.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(AU4_SDC),)

$(ECO1_AU4_REPORTS): $(ECO1_AU4)/6_report.digest
	@echo "routed timing: vcat_au4 with ECO 1, $(subst _, corner in the ,$(patsubst $(ECO1_AU4)/6_final_%.summary,%,$@)) mode"
	CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(ECO1_AU4) \
	  $(PNR_RUN) flow/report_final.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@cat $@

# Partition: views for the top, a corner a session, and a check that the abstract matches the released one
$(ECO1_AU4)/6_views.digest: $(ECO1_AU4)/6_final.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/write_views.tcl flow/extract_corner.tcl $(AU4_SDC),)

$(ECO1_AU4)/final_views/vcat_au4.lef: $(ECO1_AU4)/6_views.digest
	@echo "routed views: vcat_au4 with ECO 1"
	@mkdir -p $(ECO1_AU4)/final_views
	for corner in slow typ fast; do \
	  CORNER=$$corner STAGE=6_final VIEWS=$(ECO1_AU4)/final_views RESULTS=$(ECO1_AU4) $(PNR_RUN) flow/write_views.tcl > $(ECO1_AU4)/final_views_$$corner.log 2>&1 || { tail -20 $(ECO1_AU4)/final_views_$$corner.log; exit 1; }; \
	done
	@if cmp -s $@ $(AU4)/final_views/vcat_au4.lef; then echo "views: the abstract equals the released one"; \
	  else echo "Error: the abstract differs from the released one"; diff $@ $(AU4)/final_views/vcat_au4.lef | head; exit 1; fi

# Partition: GDS
$(ECO1_AU4)/6_gds.digest: $(ECO1_AU4)/6_final.odb FORCE
	$(call digest,$(ECO1_AU4)/6_final.def flow/stream_gds.py $(AU4_GDS_CELLS) $(STDCELL_LEF) $(SRAM_LEF),)

$(ECO1_AU4)/6_final.gds: $(ECO1_AU4)/6_gds.digest
	@echo "gds: vcat_au4 with ECO 1"
	$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(ECO1_AU4)/6_final.def -rd out=$@ \
	  -rd lef='$(STDCELL_LEF) $(SRAM_LEF)' -rd gds='$(AU4_GDS_CELLS)' -rd map=$(PLATFORM)/sg13g2.map \
	  > $(ECO1_AU4)/6_gds.log 2>&1 || { tail -20 $(ECO1_AU4)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(ECO1_AU4)/6_gds.log

# Partition: the frozen table of its sign-off, from the released and the ECO layout. The committed copy,
# which the sign-off configuration includes, must equal it.
$(ECO1_AU4)/frozen.toml: $(ECO1_AU4)/6_final.odb flow/eco1_frozen.py FORCE
	$(RUN_PREFIX) python3 flow/eco1_frozen.py --start $(AU4)/6_final.def --final $(ECO1_AU4)/6_final.def --out $@
	@cmp -s $@ signoff/vcat_au4_eco1_frozen.toml || { echo "Error: signoff/vcat_au4_eco1_frozen.toml differs from $@"; exit 1; }

eco1-au4: $(ECO1_AU4)/frozen.toml $(ECO1_AU4_REPORTS) $(ECO1_AU4)/6_final.gds $(ECO1_AU4)/final_views/vcat_au4.lef $(ECO1_AU4)/6_final_compare.rpt

# Top: the released top database unchanged, read with the ECO partition's views
ECO1_RX_VIEWS := $(ECO1_AU4)/final_views
ECO1_RX_VIEW_FILES := $(ECO1_RX_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(ECO1_RX_VIEWS)/vcat_au4_$(corner).lib)
ECO1_RX_COPIES := $(addprefix $(ECO1_RX)/,6_final.odb 6_final.def 6_final.v 1_synth.v)

$(ECO1_RX)/6_final.digest: $(RX)/6_final.odb FORCE
	$(call digest,$(RX)/6_final.odb $(RX)/6_final.def $(RX)/6_final.v $(RX)/1_synth.v,)

$(ECO1_RX_COPIES) &: $(ECO1_RX)/6_final.digest
	@echo "copy: released vcat_rx database for ECO 1"
	cp $(RX)/6_final.odb $(RX)/6_final.def $(RX)/6_final.v $(RX)/1_synth.v $(ECO1_RX)/
	@for file in 6_final.def 6_final.v 1_synth.v; do cmp $(RX)/$$file $(ECO1_RX)/$$file || { echo "Error: the ECO top's $$file differs from the released one"; exit 1; }; done
	@echo "copy: the ECO top's DEF, netlist and synthesis equal the released ones"

# Top: routed timing at each corner and in each mode, a session each. The functional runs extract the top
# again, and its parasitics must equal the released ones.
ECO1_RX_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO1_RX)/6_final_$(corner)_$(mode).summary))
ECO1_RX_FLAT := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO1_RX)/6_flat_$(corner)_$(mode).summary))

$(ECO1_RX)/6_report.digest: $(ECO1_RX)/6_final.odb $(ECO1_RX_VIEWS)/vcat_au4.lef FORCE
	$(call digest,$(ECO1_RX)/6_final.odb $(ECO1_RX_VIEW_FILES) flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(RX_SDC),)

$(ECO1_RX_REPORTS): $(ECO1_RX)/6_report.digest
	@echo "routed timing: vcat_rx with the ECO 1 partition, $(subst _, corner in the ,$(patsubst $(ECO1_RX)/6_final_%.summary,%,$@)) mode"
	PARTITION_VIEWS=$(ECO1_RX_VIEWS) CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(ECO1_RX) \
	  $(PNR_RUN) flow/report_final.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@corner=$(word 3,$(subst _, ,$(notdir $@))); spef=$(ECO1_RX)/6_final_$$corner.spef; \
	  if [ $(basename $(word 4,$(subst _, ,$(notdir $@)))) = func ] && [ "$$(grep -v '^\*DATE' $$spef | sha256sum)" != "$$(grep -v '^\*DATE' $(RX)/6_final_$$corner.spef | sha256sum)" ]; then \
	  echo "Error: the top's $$corner parasitics differ from the released ones"; exit 1; fi
	@cat $@

# Top: flat timing with the ECO partition's routed netlist and parasitics
$(ECO1_RX)/6_flat.digest: $(ECO1_RX)/6_final.odb $(ECO1_AU4)/6_final.odb FORCE
	$(call digest,$(ECO1_RX)/6_final.v $(ECO1_AU4)/6_final.v flow/libraries.tcl flow/report_flat.tcl $(RX_SDC) constraints/vcat_au4_crossings.sdc,)

$(ECO1_RX_FLAT): $(ECO1_RX)/6_flat.digest $(ECO1_RX_REPORTS) $(ECO1_AU4_REPORTS)
	@echo "flat timing: vcat_rx with the ECO 1 partition, $(subst _, corner in the ,$(patsubst $(ECO1_RX)/6_flat_%.summary,%,$@)) mode"
	CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(ECO1_RX) PARTITION_RESULTS=$(ECO1_AU4) \
	  $(PNR_RUN) flow/report_flat.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; mv -f $@ $(basename $@).missed 2>/dev/null; exit 1; }
	@cat $@

# The flat runs share the partition's parasitic copies in flat/, so they run one after another
$(ECO1_RX)/6_flat_slow_shift.summary: | $(ECO1_RX)/6_flat_slow_func.summary
$(ECO1_RX)/6_flat_typ_func.summary: | $(ECO1_RX)/6_flat_slow_shift.summary
$(ECO1_RX)/6_flat_typ_shift.summary: | $(ECO1_RX)/6_flat_typ_func.summary
$(ECO1_RX)/6_flat_fast_func.summary: | $(ECO1_RX)/6_flat_typ_shift.summary
$(ECO1_RX)/6_flat_fast_shift.summary: | $(ECO1_RX)/6_flat_fast_func.summary

# Top: GDS of the released top with the ECO partition's GDS merged, by the released script and LEF
ECO1_RX_GDS_CELLS := $(filter-out $(AU4)/6_final.gds,$(RX_GDS_CELLS)) $(ECO1_AU4)/6_final.gds

$(ECO1_RX)/6_gds.digest: $(ECO1_RX)/6_final.odb $(ECO1_AU4)/6_final.gds FORCE
	$(call digest,$(ECO1_RX)/6_final.def flow/stream_gds.py $(ECO1_RX_GDS_CELLS) $(STDCELL_LEF) $(SRAM_LEF) $(RX_VIEWS)/vcat_au4.lef,)

$(ECO1_RX)/6_final.gds: $(ECO1_RX)/6_gds.digest
	@echo "gds: vcat_rx with the ECO 1 partition"
	$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(ECO1_RX)/6_final.def -rd out=$@ \
	  -rd lef='$(STDCELL_LEF) $(SRAM_LEF) $(RX_VIEWS)/vcat_au4.lef' -rd gds='$(ECO1_RX_GDS_CELLS)' -rd map=$(PLATFORM)/sg13g2.map \
	  > $(ECO1_RX)/6_gds.log 2>&1 || { tail -20 $(ECO1_RX)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(ECO1_RX)/6_gds.log

eco1-rx: $(ECO1_RX_REPORTS) $(ECO1_RX_FLAT) $(ECO1_RX)/6_final.gds
