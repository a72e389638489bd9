# Functional ECO 2: partition stages with gatesyn and laypnr, and what both levels share

# The ECO's partition starts from ECO 1's routed partition. The top's stages (tools/eco2_rx.mk) read the
# partition's views, netlist, parasitics and GDS from ECO2_AU4.
ECO2_AU4 := $(ECO2)/vcat_au4
ECO2_RX := $(ECO2)/vcat_rx
ECO2_LIST := $(ECO2)/ihp.f
ECO2_AU4_VIEWS := $(ECO2_AU4)/final_views
ECO2_AU4_VIEW_FILES := $(ECO2_AU4_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(ECO2_AU4_VIEWS)/vcat_au4_$(corner).lib)
ECO2_START := $(ECO1_AU4)
ECO2_SETTINGS := flow/eco1_settings.tcl
ECO2_STAGE_ENV = FLOW_SDC=constraints/vcat_au4_flow.sdc SETTINGS=$(ECO2_SETTINGS) RESULTS=$(ECO2_AU4) RELEASED=$(ECO2_START)
ECO2_COMMON = $(LAYOUT_COMMON) $(AU4_SETTINGS) $(ECO2_SETTINGS) $(AU4_SDC)

.PHONY: eco2-au4-synth eco2-au4-compare eco2-au4 read-loop-eco2

# Both levels: the patched RTL, by a file list that names the patched copy
$(ECO2)/ihp.f.digest: FORCE
	$(call digest,$(RTL_LIST),$(ECO2_SRC))

$(ECO2_LIST): $(ECO2)/ihp.f.digest | $(ECO2_SRC)/applied
	sed -e 's@^\([^#/+ ]\)@$(ECO2_SRC)/\1@' $(RTL_LIST) > $@

ECO2_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(ECO2_LIST) 2>/dev/null | grep -v '^ *[-+]')

# Partition: synthesis of the patched RTL
$(ECO2_AU4)/1_synth.digest: $(ECO2_LIST) FORCE
	$(call digest,$(ECO2_LIST) $(ECO2_FILES) tools/synth.tcl $(AU4_SDC),)

$(ECO2_AU4)/1_synth.v: $(ECO2_AU4)/1_synth.digest
	@echo "synthesis: vcat_au4 with ECO 2"
	THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_au4 $(ECO2_LIST) constraints/vcat_au4_flow.sdc $(ECO2_AU4)/synth > $(ECO2_AU4)/1_synth.log 2>&1 || { tail -20 $(ECO2_AU4)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(ECO2_AU4)/1_synth.log || true
	cp $(ECO2_AU4)/synth/synth.v $@

eco2-au4-synth: $(ECO2_AU4)/1_synth.v

# Partition: the registers that the change touches against ECO 1's synthesis, and the plan of the edit on
# ECO 1's routed database
ECO2_COMPARE = $(RUN_PREFIX) python3 flow/eco2_compare.py --top vcat_au4 --liberty $(ECO1_LIBERTY)

$(ECO2_AU4)/6_0_plan.digest: $(ECO2_AU4)/1_synth.v $(ECO2_START)/6_final.odb FORCE
	$(call digest,$< $(ECO2_START)/1_synth.v $(ECO2_START)/6_final.v flow/eco2_compare.py flow/eco_compare.py checks/netlist.py $(ECO1_LIBERTY),)

$(ECO2_AU4)/6_0_plan.tcl: $(ECO2_AU4)/6_0_plan.digest
	@echo "compare: registers of vcat_au4 with ECO 2 against ECO 1"
	$(ECO2_COMPARE) --old $(ECO2_START)/1_synth.v --new $(ECO2_AU4)/1_synth.v --report $(ECO2_AU4)/6_0_compare.rpt \
	  --routed $(ECO2_START)/6_final.v --plan $@ > $(ECO2_AU4)/6_0_plan.log 2>&1 || { tail -20 $(ECO2_AU4)/6_0_plan.log; rm -f $@; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs|plan)' $(ECO2_AU4)/6_0_plan.log

eco2-au4-compare: $(ECO2_AU4)/6_0_plan.tcl

# Each layout stage passes ECO 1's database on unchanged where the plan holds no change
ECO2_EMPTY = grep -q '^set eco_empty 1' $(ECO2_AU4)/6_0_plan.tcl

# Partition: the edit, placement of the new cells and global route of the touched nets
$(ECO2_AU4)/6_1_edit.digest: $(ECO2_AU4)/6_0_plan.tcl FORCE
	$(call digest,$< $(ECO2_START)/6_final.odb $(ECO2_COMMON) flow/eco2_edit.tcl flow/eco1_edit.tcl flow/scan_cells.tcl,)

$(ECO2_AU4)/6_1_edit.odb: $(ECO2_AU4)/6_1_edit.digest
	@echo "edit: vcat_au4 with ECO 2"
	@if $(ECO2_EMPTY); then echo "edit: the plan holds no change"; cp $(ECO2_START)/6_final.odb $@; else \
	  $(ECO2_STAGE_ENV) PLAN=$(ECO2_AU4)/6_0_plan.tcl $(PNR_RUN) flow/eco2_edit.tcl > $(ECO2_AU4)/6_1_edit.log 2>&1 || { tail -20 $(ECO2_AU4)/6_1_edit.log; exit 1; }; \
	  grep -E '^(ECO|Checks|Constraints):' $(ECO2_AU4)/6_1_edit.log; fi

# Partition: detailed route
$(ECO2_AU4)/6_2_route.digest: $(ECO2_AU4)/6_1_edit.odb FORCE
	$(call digest,$< $(ECO2_COMMON) flow/eco1_route.tcl tools/wiring_check.tcl,)

$(ECO2_AU4)/6_2_route.odb: $(ECO2_AU4)/6_2_route.digest
	@echo "detailed route: vcat_au4 with ECO 2"
	@if $(ECO2_EMPTY); then cp $(ECO2_AU4)/6_1_edit.odb $@; else \
	  $(ECO2_STAGE_ENV) $(PNR_RUN) flow/eco1_route.tcl > $(ECO2_AU4)/6_2_route.log 2>&1 || { tail -20 $(ECO2_AU4)/6_2_route.log; exit 1; }; \
	  grep -E '^(Route|Checks|Constraints):' $(ECO2_AU4)/6_2_route.log; fi

# Partition: setup, hold and antenna repair on extracted routes, with every cell of ECO 1's partition held
$(ECO2_AU4)/6_3_repair.digest: $(ECO2_AU4)/6_2_route.odb FORCE
	$(call digest,$< $(ECO2_START)/6_final.def $(ECO2_COMMON) flow/eco1_repair.tcl tools/wiring_check.tcl,)

$(ECO2_AU4)/6_3_repair.odb: $(ECO2_AU4)/6_3_repair.digest
	@echo "repair on extracted routes: vcat_au4 with ECO 2"
	@if $(ECO2_EMPTY); then cp $(ECO2_AU4)/6_2_route.odb $@; else \
	  $(ECO2_STAGE_ENV) $(PNR_RUN) flow/eco1_repair.tcl > $(ECO2_AU4)/6_3_repair.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(ECO2_AU4)/6_3_repair.log; tail -5 $(ECO2_AU4)/6_3_repair.log; exit 1; }; \
	  grep -E '^(Timing|Route|Checks|Constraints):' $(ECO2_AU4)/6_3_repair.log; fi

# Partition: fill and the ECO database, with its DEF and netlist
$(ECO2_AU4)/6_final.digest: $(ECO2_AU4)/6_3_repair.odb FORCE
	$(call digest,$< $(ECO2_COMMON) flow/finish.tcl,)

$(ECO2_AU4)/6_final.odb: $(ECO2_AU4)/6_final.digest
	@echo "fill: vcat_au4 with ECO 2"
	@if $(ECO2_EMPTY); then echo "fill: the plan holds no change, so ECO 1's database stands"; \
	  cp $(ECO2_START)/6_final.odb $(ECO2_START)/6_final.def $(ECO2_START)/6_final.v $(ECO2_AU4)/; else \
	  $(ECO2_STAGE_ENV) $(PNR_RUN) flow/finish.tcl > $(ECO2_AU4)/6_final.log 2>&1 || { tail -20 $(ECO2_AU4)/6_final.log; exit 1; }; \
	  grep -E '^(Checks|Constraints):' $(ECO2_AU4)/6_final.log; fi

# Partition: the ECO netlist against the patched RTL's synthesis, every register and output proved equal
# with the scan controls held off
$(ECO2_AU4)/6_final_compare.rpt: $(ECO2_AU4)/6_final.odb $(ECO2_AU4)/1_synth.v flow/eco2_compare.py flow/eco_compare.py
	@echo "compare: routed vcat_au4 with ECO 2 against its synthesis"
	$(ECO2_COMPARE) --old $(ECO2_AU4)/6_final.v --new $(ECO2_AU4)/1_synth.v --report $@.new --expect-equal \
	  --ignore 'port:scan_out*' > $(ECO2_AU4)/6_final_compare.log 2>&1 || { tail -20 $(ECO2_AU4)/6_final_compare.log; exit 1; }
	@grep -E '^eco_compare: (Registers|Outputs)' $(ECO2_AU4)/6_final_compare.log
	mv $@.new $@

# Partition: routed timing at each corner and in each mode, a session each
ECO2_AU4_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(ECO2_AU4)/6_final_$(corner)_$(mode).summary))

$(ECO2_AU4)/6_report.digest: $(ECO2_AU4)/6_final.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(AU4_SDC),)

$(ECO2_AU4_REPORTS): $(ECO2_AU4)/6_report.digest
	@echo "routed timing: vcat_au4 with ECO 2, $(subst _, corner in the ,$(patsubst $(ECO2_AU4)/6_final_%.summary,%,$@)) mode"
	CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(ECO2_AU4) \
	  $(PNR_RUN) flow/report_final.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@cat $@

# Partition: views for the top, a corner a session, so that the fast view holds no slow delay. The
# abstract must equal the released one, which the top's placement was built on.
$(ECO2_AU4)/6_views.digest: $(ECO2_AU4)/6_final.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/write_views.tcl flow/extract_corner.tcl $(AU4_SDC),)

$(ECO2_AU4_VIEWS)/vcat_au4.lef: $(ECO2_AU4)/6_views.digest
	@mkdir -p $(ECO2_AU4_VIEWS)
	@for corner in slow typ fast; do \
	  echo "routed views: vcat_au4 with ECO 2, $$corner corner"; \
	  CORNER=$$corner STAGE=6_final VIEWS=$(ECO2_AU4_VIEWS) RESULTS=$(ECO2_AU4) $(PNR_RUN) flow/write_views.tcl > $(ECO2_AU4)/final_views_$$corner.log 2>&1 || { tail -20 $(ECO2_AU4)/final_views_$$corner.log; exit 1; }; \
	done
	@if cmp -s $@ $(AU4)/final_views/vcat_au4.lef; then echo "views: the abstract equals the released one"; \
	  else echo "Error: the abstract differs from the released one"; diff $@ $(AU4)/final_views/vcat_au4.lef | head; exit 1; fi

$(foreach corner,slow typ fast,$(ECO2_AU4_VIEWS)/vcat_au4_$(corner).lib): $(ECO2_AU4_VIEWS)/vcat_au4.lef ;

# Partition: GDS
$(ECO2_AU4)/6_gds.digest: $(ECO2_AU4)/6_final.odb FORCE
	$(call digest,$(ECO2_AU4)/6_final.def flow/stream_gds.py $(AU4_GDS_CELLS) $(STDCELL_LEF) $(SRAM_LEF),)

$(ECO2_AU4)/6_final.gds: $(ECO2_AU4)/6_gds.digest
	@echo "gds: vcat_au4 with ECO 2"
	$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(ECO2_AU4)/6_final.def -rd out=$@ \
	  -rd lef='$(STDCELL_LEF) $(SRAM_LEF)' -rd gds='$(AU4_GDS_CELLS)' -rd map=$(PLATFORM)/sg13g2.map \
	  > $(ECO2_AU4)/6_gds.log 2>&1 || { tail -20 $(ECO2_AU4)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(ECO2_AU4)/6_gds.log

# Partition: the frozen table of its sign-off, from ECO 1's and the ECO 2 layout. The committed copy, which
# the sign-off configuration includes, must equal it.
$(ECO2_AU4)/frozen.toml: $(ECO2_AU4)/6_final.odb flow/eco2_frozen.py FORCE
	$(RUN_PREFIX) python3 flow/eco2_frozen.py --start $(ECO2_START)/6_final.def --start-netlist $(ECO2_START)/6_final.v \
	  --final $(ECO2_AU4)/6_final.def --out $@
	@cmp -s $@ signoff/vcat_au4_eco2_frozen.toml || { echo "Error: signoff/vcat_au4_eco2_frozen.toml differs from $@"; diff $@ signoff/vcat_au4_eco2_frozen.toml | head; exit 1; }

# Partition: where the plan holds no change, the ECO layout is ECO 1's, byte for byte
$(ECO2_AU4)/6_final_same.txt: $(ECO2_AU4)/6_final.odb FORCE
	@if $(ECO2_EMPTY); then \
	  for file in 6_final.def 6_final.v; do cmp $(ECO2_START)/$$file $(ECO2_AU4)/$$file || { echo "Error: the ECO partition's $$file differs from ECO 1's"; exit 1; }; done; \
	  echo "copy: the plan holds no change, and the ECO partition's DEF and netlist equal ECO 1's" | tee $@; \
	else echo "copy: the plan holds a change" > $@; fi

eco2-au4: $(ECO2_AU4)/frozen.toml $(ECO2_AU4_REPORTS) $(ECO2_AU4)/6_final.gds $(ECO2_AU4_VIEWS)/vcat_au4.lef \
  $(ECO2_AU4)/6_final_compare.rpt $(ECO2_AU4)/6_final_same.txt

# Read-loop probe on the workload, with the ECO 2 sources and the patched probe
ECO2_READ_LOOP := $(ECO2)/read_loop
ECO2_RX_DESIGN := $(ECO2)/designs/vcat_rx_eco2.json
ECO2_READ_LOOP_LIST = import json; d = json.load(open("$(ECO2_RX_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))
ECO2_READ_LOOP_TOP = import json; print(json.load(open("$(ECO2_RX_DESIGN)"))["bench"]["top"])
ECO2_READ_LOOP_PERIOD = import json; print(json.load(open("$(ECO2_RX_DESIGN)"))["clocks"][0]["period_ns"])

read-loop-eco2: $(ECO2_SRC)/applied $(ECO2_RX_DESIGN)
	@mkdir -p $(ECO2_READ_LOOP)
	@echo "read-loop: listing the ECO 2 RTL, its testbench and probe in $(ECO2_READ_LOOP)/files.f"
	@{ echo "+define+FUNCTIONAL"; \
	  echo "-v $(READ_LOOP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(READ_LOOP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  for memory in $(READ_LOOP_MEMORIES); do echo "-v $(READ_LOOP_KIT)/sg13g2_sram/verilog/$$memory.v"; done; \
	  python3 -c '$(ECO2_READ_LOOP_LIST)' && echo $(ECO2_SRC)/tb/vcat_tb_read_loop.sv; } > $(ECO2_READ_LOOP)/files.f
	@echo "read-loop: running $(READ_LOOP_PLUSARGS) on the ECO 2 sources in poppy, log in $(ECO2_READ_LOOP)/run.log"
	@$(RUN_PREFIX) $(READ_LOOP_SIM) --top $$(python3 -c '$(ECO2_READ_LOOP_TOP)') -f $(ECO2_READ_LOOP)/files.f \
	  $(READ_LOOP_PLUSARGS) +case_root=$(ECO2_SRC)/tests/cases +period_ns=$$(python3 -c '$(ECO2_READ_LOOP_PERIOD)') > $(ECO2_READ_LOOP)/run.log 2>&1; \
	  status=$$?; grep -E '^FIGURE (read_loop|drain)' $(ECO2_READ_LOOP)/run.log; \
	  grep -E 'ERROR|BENCH' $(ECO2_READ_LOOP)/run.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(ECO2_READ_LOOP)/run.log || grep -q 'BENCH FAIL' $(ECO2_READ_LOOP)/run.log; then \
	    echo "read-loop: FAIL, the bench failed on the ECO 2 sources (exit $$status)"; exit 1; fi
	@awk '$$1 == "FIGURE" && $$2 == "read_loop_cycles" { seen = 1; worst = $$3 } \
	  $$1 == "FIGURE" && $$2 ~ /^read_loop_/ && $$3 > 7 { print "read-loop: FAIL, " $$2 " is " $$3 " core cycles, over 7"; over = 1 } \
	  END { if (!seen) { print "read-loop: FAIL, no FIGURE read_loop_cycles"; exit 1 } \
	        if (over || worst > 7) exit 1; \
	        print "read-loop: PASS on the ECO 2 sources, every read returned within " worst " core cycles" }' $(ECO2_READ_LOOP)/run.log
