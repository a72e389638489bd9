# Functional ECO 2 at the top: layout stages with gatesyn and laypnr

# The top's ECO starts from the released top database (releases 1.0 and 1.1 share it), read with ECO 2's
# partition views. tools/eco2.mk gives the patched file list and the partition's folder and views.
ECO2_RX := $(ECO2)/vcat_rx
ECO2_RX_SETTINGS := flow/eco2_rx_settings.tcl
ECO2_RX_VIEWS = $(ECO2_AU4_VIEWS)
ECO2_RX_VIEW_FILES = $(ECO2_AU4_VIEW_FILES)
ECO2_RX_STAGE_ENV = PARTITION_VIEWS=$(ECO2_RX_VIEWS) FLOW_SDC=constraints/vcat_rx_flow.sdc SETTINGS=$(ECO2_RX_SETTINGS) \
  RESULTS=$(ECO2_RX) RELEASED=$(RX)
ECO2_RX_COMMON = $(LAYOUT_COMMON) $(RX_SETTINGS) $(ECO2_RX_SETTINGS) $(ECO2_RX_VIEW_FILES) $(RX_SDC)

.PHONY: eco2-rx-synth eco2-rx-compare eco2-rx-route eco2-rx eco2-rx-image

# Synthesis of the patched RTL, with the partition a black box
$(ECO2_RX)/1_synth.digest: $(ECO2_LIST) FORCE
	$(call digest,$(ECO2_LIST) $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO2_LIST) 2>/dev/null | grep -v '^ *[-+]') tools/synth.tcl $(RX_SDC),)

$(ECO2_RX)/1_synth.v: $(ECO2_RX)/1_synth.digest
	@echo "synthesis: vcat_rx with ECO 2, with vcat_au4 as a black box"
	THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_rx $(ECO2_LIST) constraints/vcat_rx_flow.sdc $(ECO2_RX)/synth vcat_au4 > $(ECO2_RX)/1_synth.log 2>&1 || { tail -20 $(ECO2_RX)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(ECO2_RX)/1_synth.log || true
	cp $(ECO2_RX)/synth/synth.v $@

eco2-rx-synth: $(ECO2_RX)/1_synth.v

# Plan: the registers that the change touches, and the edit of the released top. The partitions and SRAMs
# are black boxes in both netlists, so their pins count as register pins.
ECO2_RX_LIBERTY := $(SLOW_LIB) $(BUFFER_LIB) $(SRAM)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(ECO2_RX_VIEWS)/vcat_au4_slow.lib
ECO2_RX_COMPARE = $(RUN_PREFIX) python3 flow/eco2_rx_plan.py --top vcat_rx --liberty $(ECO2_RX_LIBERTY)

$(ECO2_RX)/6_0_plan.digest: $(ECO2_RX)/1_synth.v $(RX)/6_final.odb $(ECO2_RX_VIEWS)/vcat_au4_slow.lib FORCE
	$(call digest,$< $(RX)/1_synth.v $(RX)/6_final.v flow/eco2_rx_plan.py flow/eco_compare.py checks/netlist.py $(ECO2_RX_LIBERTY),)

$(ECO2_RX)/6_0_plan.tcl: $(ECO2_RX)/6_0_plan.digest
	@echo "compare: registers of vcat_rx with ECO 2"
	$(ECO2_RX_COMPARE) --old $(RX)/1_synth.v --new $(ECO2_RX)/1_synth.v --report $(ECO2_RX)/6_0_compare.rpt \
	  --routed $(RX)/6_final.v --plan $@ > $(ECO2_RX)/6_0_plan.log 2>&1 || { tail -20 $(ECO2_RX)/6_0_plan.log; rm -f $@; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs|plan)' $(ECO2_RX)/6_0_plan.log

eco2-rx-compare: $(ECO2_RX)/6_0_plan.tcl

# Each layout stage passes the released database on unchanged where the plan holds no change
ECO2_RX_EMPTY = grep -q '^set eco_empty 1' $(ECO2_RX)/6_0_plan.tcl

# Edit: the cones copied in, new flops on clock leaves and scan chains, the new cells placed with every
# released cell locked, and a global route of the touched nets
$(ECO2_RX)/6_1_edit.digest: $(ECO2_RX)/6_0_plan.tcl FORCE
	$(call digest,$< $(RX)/6_final.odb $(ECO2_RX_COMMON) flow/eco2_rx_edit.tcl flow/scan_cells.tcl,)

$(ECO2_RX)/6_1_edit.odb: $(ECO2_RX)/6_1_edit.digest
	@echo "edit: vcat_rx with ECO 2"
	@if $(ECO2_RX_EMPTY); then echo "edit: the plan holds no change"; cp $(RX)/6_final.odb $@; else \
	  $(ECO2_RX_STAGE_ENV) PLAN=$(ECO2_RX)/6_0_plan.tcl $(PNR_RUN) flow/eco2_rx_edit.tcl > $(ECO2_RX)/6_1_edit.log 2>&1 || { tail -20 $(ECO2_RX)/6_1_edit.log; exit 1; }; \
	  grep -E '^(ECO|Checks|Constraints):' $(ECO2_RX)/6_1_edit.log; fi

# Detailed route
$(ECO2_RX)/6_2_route.digest: $(ECO2_RX)/6_1_edit.odb FORCE
	$(call digest,$< $(ECO2_RX_COMMON) flow/eco2_rx_route.tcl flow/eco2_rx_detail.tcl tools/wiring_check.tcl,)

$(ECO2_RX)/6_2_route.odb: $(ECO2_RX)/6_2_route.digest
	@echo "detailed route: vcat_rx with ECO 2"
	@if $(ECO2_RX_EMPTY); then cp $(ECO2_RX)/6_1_edit.odb $@; else \
	  $(ECO2_RX_STAGE_ENV) $(PNR_RUN) flow/eco2_rx_route.tcl > $(ECO2_RX)/6_2_route.log 2>&1 || { tail -20 $(ECO2_RX)/6_2_route.log; exit 1; }; \
	  grep -E '^(Route|Checks|Constraints):' $(ECO2_RX)/6_2_route.log; fi

# Setup, hold and antenna repair on extracted routes
$(ECO2_RX)/6_3_repair.digest: $(ECO2_RX)/6_2_route.odb FORCE
	$(call digest,$< $(RX)/6_final.def $(ECO2_RX_COMMON) flow/eco2_rx_repair.tcl flow/eco2_rx_detail.tcl tools/wiring_check.tcl,)

$(ECO2_RX)/6_3_repair.odb: $(ECO2_RX)/6_3_repair.digest
	@echo "repair on extracted routes: vcat_rx with ECO 2"
	@if $(ECO2_RX_EMPTY); then cp $(ECO2_RX)/6_2_route.odb $@; else \
	  $(ECO2_RX_STAGE_ENV) $(PNR_RUN) flow/eco2_rx_repair.tcl > $(ECO2_RX)/6_3_repair.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(ECO2_RX)/6_3_repair.log; tail -5 $(ECO2_RX)/6_3_repair.log; exit 1; }; \
	  grep -E '^(Timing|Route|Checks|Constraints):' $(ECO2_RX)/6_3_repair.log; fi

# Fill, and the ECO database with its DEF and netlist
$(ECO2_RX)/6_final.digest: $(ECO2_RX)/6_3_repair.odb FORCE
	$(call digest,$< $(ECO2_RX_COMMON) flow/finish.tcl,)

$(ECO2_RX)/6_final.odb: $(ECO2_RX)/6_final.digest
	@echo "fill: vcat_rx with ECO 2"
	@if $(ECO2_RX_EMPTY); then echo "fill: the plan holds no change, so the released database stands"; \
	  cp $(RX)/6_final.odb $(RX)/6_final.def $(RX)/6_final.v $(ECO2_RX)/; else \
	  $(ECO2_RX_STAGE_ENV) $(PNR_RUN) flow/finish.tcl > $(ECO2_RX)/6_final.log 2>&1 || { tail -20 $(ECO2_RX)/6_final.log; exit 1; }; \
	  grep -E '^(Checks|Constraints):' $(ECO2_RX)/6_final.log; fi

eco2-rx-route: $(ECO2_RX)/6_final.odb

# The ECO netlist against the patched RTL's synthesis, every register and output proved equal with the
# scan controls held off
$(ECO2_RX)/6_final_compare.rpt: $(ECO2_RX)/6_final.odb $(ECO2_RX)/1_synth.v flow/eco_compare.py flow/eco2_rx_plan.py
	@echo "compare: routed vcat_rx with ECO 2 against its synthesis"
	$(ECO2_RX_COMPARE) --old $(ECO2_RX)/6_final.v --new $(ECO2_RX)/1_synth.v --report $@.new --expect-equal \
	  --ignore 'port:scan_out*' > $(ECO2_RX)/6_final_compare.log 2>&1 || { tail -20 $(ECO2_RX)/6_final_compare.log; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs)' $(ECO2_RX)/6_final_compare.log
	mv $@.new $@

# Routed timing at each corner and in each mode, a session each, with the ECO partition's views
ECO2_RX_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO2_RX)/6_final_$(corner)_$(mode).summary))
ECO2_RX_FLAT := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO2_RX)/6_flat_$(corner)_$(mode).summary))

$(ECO2_RX)/6_report.digest: $(ECO2_RX)/6_final.odb FORCE
	$(call digest,$< $(ECO2_RX_VIEW_FILES) flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(RX_SDC),)

$(ECO2_RX_REPORTS): $(ECO2_RX)/6_report.digest
	@echo "routed timing: vcat_rx with ECO 2, $(subst _, corner in the ,$(patsubst $(ECO2_RX)/6_final_%.summary,%,$@)) mode"
	PARTITION_VIEWS=$(ECO2_RX_VIEWS) CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(ECO2_RX) \
	  $(PNR_RUN) flow/report_final.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@cat $@

# Flat timing with the ECO partition's routed netlist and parasitics, which its routed reports extract
$(ECO2_RX)/6_flat.digest: $(ECO2_RX)/6_final.odb $(ECO2_AU4)/6_final.odb FORCE
	$(call digest,$(ECO2_RX)/6_final.v $(ECO2_AU4)/6_final.v flow/libraries.tcl flow/report_flat.tcl $(RX_SDC) constraints/vcat_au4_crossings.sdc,)

$(ECO2_RX_FLAT): $(ECO2_RX)/6_flat.digest $(ECO2_RX_REPORTS) $(ECO2_AU4_REPORTS)
	@echo "flat timing: vcat_rx with ECO 2, $(subst _, corner in the ,$(patsubst $(ECO2_RX)/6_flat_%.summary,%,$@)) mode"
	CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(ECO2_RX) PARTITION_RESULTS=$(ECO2_AU4) \
	  $(PNR_RUN) flow/report_flat.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; mv -f $@ $(basename $@).missed 2>/dev/null; exit 1; }
	@cat $@

# The flat runs share the partition's parasitic copies in flat/, so they run one after another
$(ECO2_RX)/6_flat_slow_shift.summary: | $(ECO2_RX)/6_flat_slow_func.summary
$(ECO2_RX)/6_flat_typ_func.summary: | $(ECO2_RX)/6_flat_slow_shift.summary
$(ECO2_RX)/6_flat_typ_shift.summary: | $(ECO2_RX)/6_flat_typ_func.summary
$(ECO2_RX)/6_flat_fast_func.summary: | $(ECO2_RX)/6_flat_typ_shift.summary
$(ECO2_RX)/6_flat_fast_shift.summary: | $(ECO2_RX)/6_flat_fast_func.summary

# GDS of the ECO top with the ECO partition's GDS merged
ECO2_RX_GDS_CELLS := $(filter-out $(AU4)/6_final.gds,$(RX_GDS_CELLS)) $(ECO2_AU4)/6_final.gds

$(ECO2_RX)/6_gds.digest: $(ECO2_RX)/6_final.odb $(ECO2_AU4)/6_final.gds FORCE
	$(call digest,$(ECO2_RX)/6_final.def flow/stream_gds.py $(ECO2_RX_GDS_CELLS) $(STDCELL_LEF) $(SRAM_LEF) $(ECO2_RX_VIEWS)/vcat_au4.lef,)

$(ECO2_RX)/6_final.gds: $(ECO2_RX)/6_gds.digest
	@echo "gds: vcat_rx with ECO 2"
	$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(ECO2_RX)/6_final.def -rd out=$@ \
	  -rd lef='$(STDCELL_LEF) $(SRAM_LEF) $(ECO2_RX_VIEWS)/vcat_au4.lef' -rd gds='$(ECO2_RX_GDS_CELLS)' -rd map=$(PLATFORM)/sg13g2.map \
	  > $(ECO2_RX)/6_gds.log 2>&1 || { tail -20 $(ECO2_RX)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(ECO2_RX)/6_gds.log

# Frozen table of the top's sign-off, from the released and the ECO layout. The committed copy, which the
# sign-off configuration includes, must equal it.
$(ECO2_RX)/frozen.toml: $(ECO2_RX)/6_final.odb flow/eco2_rx_frozen.py FORCE
	$(RUN_PREFIX) python3 flow/eco2_rx_frozen.py --start $(RX)/6_final.def --final $(ECO2_RX)/6_final.def --out $@
	@cmp -s $@ signoff/vcat_rx_eco2_frozen.toml || { echo "Error: signoff/vcat_rx_eco2_frozen.toml differs from $@"; exit 1; }

eco2-rx: $(ECO2_RX)/frozen.toml $(ECO2_RX_REPORTS) $(ECO2_RX_FLAT) $(ECO2_RX)/6_final.gds $(ECO2_RX)/6_final_compare.rpt

# Pictures of the ECO top with the added cells marked: the whole die, and the area round them
$(ECO2_RX)/6_eco2.png: $(ECO2_RX)/6_final.odb flow/eco2_rx_image.tcl
	PARTITION_VIEWS=$(ECO2_RX_VIEWS) DEF=$(ECO2_RX)/6_final.def RELEASED_DEF=$(RX)/6_final.def IMAGE=$@ IMAGE_RESOLUTION=2.5 \
	  DETAIL_IMAGE=$(ECO2_RX)/6_eco2_detail.png DETAIL_RESOLUTION=0.4 QT_QPA_PLATFORM=offscreen \
	  $(RUN_PREFIX) openroad -gui -no_init flow/eco2_rx_image.tcl > $(ECO2_RX)/6_eco2_image.log 2>&1 || { tail -20 $(ECO2_RX)/6_eco2_image.log; exit 1; }
	@grep -E '^(ECO|Error)' $(ECO2_RX)/6_eco2_image.log

eco2-rx-image: $(ECO2_RX)/6_eco2.png
