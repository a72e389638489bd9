# Flow recipes: synthesis with gatesyn, layout with laypnr, equivalence with eqcheck

SYNTH := gatesyn
PNR := laypnr
EQCHECK := eqcheck

# Each stage depends on a digest of its inputs (a checksum a file, then the settings), which is
# rewritten only when it changes. A stage thus reruns when the content of a script, setting or
# earlier result changes, not its date. $(1): input files, $(2): settings that the stage reads.
define digest
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo 'settings: $(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "digest: $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

RTL_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(RTL_LIST) | grep -v '^ *[-+]' | tr -s ' \t' '\n')
LAYOUT_COMMON = flow/libraries.tcl flow/read_constraints.tcl flow/checks.tcl flow/tracks.tcl flow/wire_rc.tcl
PNR_RUN = $(RUN_PREFIX) $(PNR) -threads $(THREADS) -exit

# Partition: synthesis
$(AU4)/1_synth.digest: FORCE
	$(call digest,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(AU4_SDC),)

$(AU4)/1_synth.v: $(AU4)/1_synth.digest
	@echo "synthesis: vcat_au4"
	THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_au4 $(RTL_LIST) constraints/vcat_au4_flow.sdc $(AU4)/synth > $(AU4)/1_synth.log 2>&1 || { tail -20 $(AU4)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(AU4)/1_synth.log || true
	cp $(AU4)/synth/synth.v $@

# Partition: floorplan, scan swap and power grid
$(AU4)/2_floorplan.digest: $(AU4)/1_synth.v FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) flow/floorplan_au4.tcl flow/scan_cells.tcl flow/scan_replace.tcl flow/pdn_au4.tcl $(AU4_SDC),)

$(AU4)/2_floorplan.odb: $(AU4)/2_floorplan.digest
	@echo "floorplan: vcat_au4"
	SETTINGS=$(AU4_SETTINGS) NETLIST=$(AU4)/1_synth.v RESULTS=$(AU4) $(PNR_RUN) flow/floorplan_au4.tcl > $(AU4)/2_floorplan.log 2>&1 || { tail -20 $(AU4)/2_floorplan.log; exit 1; }
	@grep -E '^(Floorplan|Scan|Checks|Constraints):' $(AU4)/2_floorplan.log

# Partition: placement
$(AU4)/3_place.digest: $(AU4)/2_floorplan.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) flow/place.tcl flow/region_buffers.tcl flow/scan_stitch.tcl flow/scan_cells.tcl $(AU4_SDC),)

$(AU4)/3_place.odb: $(AU4)/3_place.digest
	@echo "placement: vcat_au4"
	FLOW_SDC=constraints/vcat_au4_flow.sdc SETTINGS=$(AU4_SETTINGS) RESULTS=$(AU4) $(PNR_RUN) flow/place.tcl > $(AU4)/3_place.log 2>&1 || { tail -20 $(AU4)/3_place.log; exit 1; }
	@grep -E '^(Checks|Constraints):' $(AU4)/3_place.log

# Partition: placed timing, and the views for the top at each corner, each in a session of its own
# so that no corner's delays leak into another's view
$(AU4)/3_place_timing.digest: $(AU4)/3_place.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/report_timing.tcl $(AU4_SDC),)

$(AU4)/3_place_timing.rpt: $(AU4)/3_place_timing.digest
	@echo "timing: vcat_au4"
	FUNC_SDC=constraints/vcat_au4_func.sdc RESULTS=$(AU4) $(PNR_RUN) flow/report_timing.tcl > $(AU4)/3_place_timing.log 2>&1 || { tail -20 $(AU4)/3_place_timing.log; exit 1; }
	@sed -n '/^worst slack/,/^Startpoint/p' $@ | grep -v '^Startpoint'

$(AU4)/views.digest: $(AU4)/3_place.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/write_views.tcl flow/extract_corner.tcl $(AU4_SDC),)

$(AU4)/views/vcat_au4.lef: $(AU4)/views.digest
	@echo "views: vcat_au4"
	@mkdir -p $(AU4)/views
	for corner in slow typ fast; do \
	  CORNER=$$corner RESULTS=$(AU4) $(PNR_RUN) flow/write_views.tcl > $(AU4)/views_$$corner.log 2>&1 || { tail -20 $(AU4)/views_$$corner.log; exit 1; }; \
	done

# Partition: equivalence of the placed netlist with the RTL, in the build folder's real path
AU4_REAL = $(realpath $(AU4))
$(AU4)/eqcheck.digest: $(AU4)/3_place.odb FORCE
	$(call digest,$< $(AU4)/1_synth.v $(RTL_LIST) $(RTL_FILES) flow/write_check_netlist.tcl tools/eqcheck_au4.yaml,)

$(AU4)/equiv/pass: $(AU4)/eqcheck.digest
	@echo "equivalence: vcat_au4, placed netlist against the RTL"
	@rm -rf $(AU4)/eqcheck && mkdir -p $(AU4)/eqcheck/in
	CHECK_NETLIST=$(AU4)/eqcheck/in/net.v RESULTS=$(AU4) $(PNR_RUN) flow/write_check_netlist.tcl > $(AU4)/eqcheck/netlist.log 2>&1 || { tail -20 $(AU4)/eqcheck/netlist.log; exit 1; }
	$(RUN_PREFIX) $(SYNTH) ref --top vcat_au4 --lib $(SLOW_LIB) --lib $(BUFFER_LIB) --remove-port scan_out \
	  -o $(AU4_REAL)/eqcheck/in/ref.v --findings $(AU4_REAL)/eqcheck/findings.txt -f $(RTL_LIST) > $(AU4)/eqcheck/ref.log 2>&1 || { tail -20 $(AU4)/eqcheck/ref.log; exit 1; }
	cp -r $(AU4)/synth/stages $(AU4)/eqcheck/in/stages
	sed -e 's@SLOW_LIB@$(SLOW_LIB)@' -e 's@BUFFER_LIB@$(BUFFER_LIB)@' -e 's@THREADS@$(THREADS)@' tools/eqcheck_au4.yaml > $(AU4)/eqcheck/job.yaml
	@if grep -q -E '^(x|undriven|full_case|parallel_case) ' $(AU4)/eqcheck/findings.txt; then \
	  sed -i 's@^golden_x: free@golden_x: dont_care@' $(AU4)/eqcheck/job.yaml; \
	  echo "equivalence: the RTL leaves values unknown (see findings.txt), so they may take any value"; fi
	cd $(AU4_REAL)/eqcheck && $(RUN_PREFIX) $(EQCHECK) --config job.yaml > check.log 2>&1; status=$$?; tail -5 check.log; test $$status -eq 0
	mkdir -p $(dir $@)
	touch $@

# Top: synthesis with the partition as a black box
$(RX)/1_synth.digest: FORCE
	$(call digest,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(RX_SDC),)

$(RX)/1_synth.v: $(RX)/1_synth.digest
	@echo "synthesis: vcat_rx, with vcat_au4 as a black box"
	THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_rx $(RTL_LIST) constraints/vcat_rx_flow.sdc $(RX)/synth vcat_au4 > $(RX)/1_synth.log 2>&1 || { tail -20 $(RX)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(RX)/1_synth.log || true
	cp $(RX)/synth/synth.v $@

# Top: floorplan, scan swap and power grid, on the routed partition's views
RX_VIEWS = $(AU4)/final_views
RX_VIEW_FILES = $(RX_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(RX_VIEWS)/vcat_au4_$(corner).lib)
RX_STAGE_ENV = PARTITION_VIEWS=$(RX_VIEWS) FLOW_SDC=constraints/vcat_rx_flow.sdc SETTINGS=$(RX_SETTINGS) RESULTS=$(RX)

$(RX)/2_floorplan.digest: $(RX)/1_synth.v $(RX_VIEWS)/vcat_au4.lef FORCE
	$(call digest,$< $(RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) flow/floorplan_rx.tcl flow/scan_cells.tcl flow/scan_replace.tcl flow/pdn_rx.tcl $(RX_SDC),)

$(RX)/2_floorplan.odb: $(RX)/2_floorplan.digest
	@echo "floorplan: vcat_rx"
	SETTINGS=$(RX_SETTINGS) PARTITION_VIEWS=$(RX_VIEWS) NETLIST=$(RX)/1_synth.v RESULTS=$(RX) $(PNR_RUN) flow/floorplan_rx.tcl > $(RX)/2_floorplan.log 2>&1 || { tail -20 $(RX)/2_floorplan.log; exit 1; }
	@grep -E '^(Floorplan|Scan|Checks|Constraints):' $(RX)/2_floorplan.log

# Top: placement and scan chains
$(RX)/3_place.digest: $(RX)/2_floorplan.odb FORCE
	$(call digest,$< $(RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) flow/place.tcl flow/region_buffers.tcl flow/scan_stitch.tcl flow/scan_cells.tcl $(RX_SDC),)

$(RX)/3_place.odb: $(RX)/3_place.digest
	@echo "placement: vcat_rx"
	$(RX_STAGE_ENV) $(PNR_RUN) flow/place.tcl > $(RX)/3_place.log 2>&1 || { tail -20 $(RX)/3_place.log; exit 1; }
	@grep -E '^(Scan|Checks|Constraints):' $(RX)/3_place.log

# Top: placed timing
$(RX)/3_place_timing.digest: $(RX)/3_place.odb FORCE
	$(call digest,$< $(RX_VIEW_FILES) flow/libraries.tcl flow/report_timing.tcl $(RX_SDC),)

$(RX)/3_place_timing.rpt: $(RX)/3_place_timing.digest
	@echo "timing: vcat_rx"
	PARTITION_VIEWS=$(RX_VIEWS) FUNC_SDC=constraints/vcat_rx_func.sdc RESULTS=$(RX) $(PNR_RUN) flow/report_timing.tcl > $(RX)/3_place_timing.log 2>&1 || { tail -20 $(RX)/3_place_timing.log; exit 1; }
	@sed -n '/^worst slack/,/^Startpoint/p' $@ | grep -v '^Startpoint'

# Top: clock trunks and trees, then setup and hold repair on them
$(RX)/4_cts.digest: $(RX)/3_place.odb FORCE
	$(call digest,$< $(RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) flow/cts.tcl flow/clock_roots_rx.tcl $(RX_SDC),)

$(RX)/4_cts.odb: $(RX)/4_cts.digest
	@echo "clock trees: vcat_rx"
	$(RX_STAGE_ENV) $(PNR_RUN) flow/cts.tcl > $(RX)/4_cts.log 2>&1 || { tail -20 $(RX)/4_cts.log; exit 1; }
	@grep -E '^(Clock|Timing|Checks|Constraints):' $(RX)/4_cts.log

# Top: diodes at the partitions' pins, global route, antenna repair and repair on the global routes, which
# stops short of detailed routing on overflow or missed timing
$(RX)/5_1_grt.digest: $(RX)/4_cts.odb FORCE
	$(call digest,$< $(RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) flow/global_route.tcl $(RX_SDC),)

$(RX)/5_1_grt.odb: $(RX)/5_1_grt.digest
	@echo "global route: vcat_rx"
	$(RX_STAGE_ENV) $(PNR_RUN) flow/global_route.tcl > $(RX)/5_1_grt.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(RX)/5_1_grt.log; exit 1; }
	@grep -E '^(Timing|Route|Checks|Constraints):' $(RX)/5_1_grt.log

# Top: detailed route
$(RX)/5_2_route.digest: $(RX)/5_1_grt.odb FORCE
	$(call digest,$< $(RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) flow/detailed_route.tcl $(RX_SDC),)

$(RX)/5_2_route.odb: $(RX)/5_2_route.digest
	@echo "detailed route: vcat_rx"
	$(RX_STAGE_ENV) $(PNR_RUN) flow/detailed_route.tcl > $(RX)/5_2_route.log 2>&1 || { tail -20 $(RX)/5_2_route.log; exit 1; }
	@grep -E '^(Route|Checks|Constraints):' $(RX)/5_2_route.log

# Top: repair on the extracted routes where they miss the settings' aims, with the touched nets routed again
$(RX)/5_3_eco.digest: $(RX)/5_2_route.odb FORCE
	$(call digest,$< $(RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) flow/eco_rx.tcl tools/wiring_check.tcl $(RX_SDC),)

$(RX)/5_3_eco.odb: $(RX)/5_3_eco.digest
	@echo "repair on extracted routes: vcat_rx"
	$(RX_STAGE_ENV) $(PNR_RUN) flow/eco_rx.tcl > $(RX)/5_3_eco.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(RX)/5_3_eco.log; tail -5 $(RX)/5_3_eco.log; exit 1; }
	@grep -E '^(Timing|Route|Checks|Constraints):' $(RX)/5_3_eco.log

# Top: fill cells and the final database
$(RX)/6_final.digest: $(RX)/5_3_eco.odb FORCE
	$(call digest,$< $(RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) flow/finish.tcl $(RX_SDC),)

$(RX)/6_final.odb: $(RX)/6_final.digest
	@echo "fill: vcat_rx"
	$(RX_STAGE_ENV) $(PNR_RUN) flow/finish.tcl > $(RX)/6_final.log 2>&1 || { tail -20 $(RX)/6_final.log; exit 1; }
	@grep -E '^(Checks|Constraints):' $(RX)/6_final.log

# Top: routed timing on extracted parasitics, at each corner and in each mode, a session each
$(RX)/6_report.digest: $(RX)/6_final.odb FORCE
	$(call digest,$< $(RX_VIEW_FILES) flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(RX_SDC),)

$(RX_REPORTS): $(RX)/6_report.digest
	@echo "routed timing: vcat_rx, $(subst _, corner in the ,$(patsubst $(RX)/6_final_%.summary,%,$@)) mode"
	PARTITION_VIEWS=$(RX_VIEWS) CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(RX) \
	  $(PNR_RUN) flow/report_final.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@cat $@

# Top: flat timing of the top with the four partitions' routed netlists and parasitics, at each corner and
# in each mode, a session each. It fails where the clock trees miss the insertion delay or skew limits.
$(RX)/6_flat.digest: $(RX)/6_final.odb $(AU4)/6_final.odb FORCE
	$(call digest,$(RX)/6_final.v $(AU4)/6_final.v flow/libraries.tcl flow/report_flat.tcl $(RX_SDC) constraints/vcat_au4_crossings.sdc,)

$(RX_FLAT_REPORTS): $(RX)/6_flat.digest $(RX_REPORTS) $(AU4_REPORTS)
	@echo "flat timing: vcat_rx with vcat_au4, $(subst _, corner in the ,$(patsubst $(RX)/6_flat_%.summary,%,$@)) mode"
	CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(RX) PARTITION_RESULTS=$(AU4) \
	  $(PNR_RUN) flow/report_flat.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; mv -f $@ $(basename $@).missed 2>/dev/null; exit 1; }
	@cat $@

# Partition: clock trees, then setup and hold repair on them
AU4_STAGE_ENV = FLOW_SDC=constraints/vcat_au4_flow.sdc SETTINGS=$(AU4_SETTINGS) RESULTS=$(AU4)

$(AU4)/4_cts.digest: $(AU4)/3_place.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) flow/cts.tcl flow/clock_roots_au4.tcl $(AU4_SDC),)

$(AU4)/4_cts.odb: $(AU4)/4_cts.digest
	@echo "clock trees: vcat_au4"
	$(AU4_STAGE_ENV) $(PNR_RUN) flow/cts.tcl > $(AU4)/4_cts.log 2>&1 || { tail -20 $(AU4)/4_cts.log; exit 1; }
	@grep -E '^(Clock|Timing|Checks|Constraints):' $(AU4)/4_cts.log

# Partition: global route, antenna repair and repair on the global routes. The stage fails, and writes
# no database for the detailed router, on overflow or on slack under the settings' bound.
$(AU4)/5_1_grt.digest: $(AU4)/4_cts.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) flow/global_route.tcl $(AU4_SDC),)

$(AU4)/5_1_grt.odb: $(AU4)/5_1_grt.digest
	@echo "global route: vcat_au4"
	$(AU4_STAGE_ENV) $(PNR_RUN) flow/global_route.tcl > $(AU4)/5_1_grt.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(AU4)/5_1_grt.log; exit 1; }
	@grep -E '^(Timing|Route|Checks|Constraints):' $(AU4)/5_1_grt.log

# Partition: detailed route
$(AU4)/5_2_route.digest: $(AU4)/5_1_grt.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) flow/detailed_route.tcl $(AU4_SDC),)

$(AU4)/5_2_route.odb: $(AU4)/5_2_route.digest
	@echo "detailed route: vcat_au4"
	$(AU4_STAGE_ENV) $(PNR_RUN) flow/detailed_route.tcl > $(AU4)/5_2_route.log 2>&1 || { tail -20 $(AU4)/5_2_route.log; exit 1; }
	@grep -E '^(Route|Checks|Constraints):' $(AU4)/5_2_route.log

# Partition: fill cells and the final database
$(AU4)/6_final.digest: $(AU4)/5_2_route.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) flow/finish.tcl $(AU4_SDC),)

$(AU4)/6_final.odb: $(AU4)/6_final.digest
	@echo "fill: vcat_au4"
	$(AU4_STAGE_ENV) $(PNR_RUN) flow/finish.tcl > $(AU4)/6_final.log 2>&1 || { tail -20 $(AU4)/6_final.log; exit 1; }
	@grep -E '^(Checks|Constraints):' $(AU4)/6_final.log

# Partition: routed timing on extracted parasitics, at each corner and in each mode, a session each
$(AU4)/6_report.digest: $(AU4)/6_final.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl $(AU4_SDC),)

$(AU4_REPORTS): $(AU4)/6_report.digest
	@echo "routed timing: vcat_au4, $(subst _, corner in the ,$(patsubst $(AU4)/6_final_%.summary,%,$@)) mode"
	CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(AU4) \
	  $(PNR_RUN) flow/report_final.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@cat $@

# Partition: views of the routed layout for the top, a corner a session
$(AU4)/6_views.digest: $(AU4)/6_final.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/write_views.tcl flow/extract_corner.tcl $(AU4_SDC),)

$(AU4)/final_views/vcat_au4.lef: $(AU4)/6_views.digest
	@echo "routed views: vcat_au4"
	@mkdir -p $(AU4)/final_views
	for corner in slow typ fast; do \
	  CORNER=$$corner STAGE=6_final VIEWS=$(AU4)/final_views RESULTS=$(AU4) $(PNR_RUN) flow/write_views.tcl > $(AU4)/final_views_$$corner.log 2>&1 || { tail -20 $(AU4)/final_views_$$corner.log; exit 1; }; \
	done

# Top: cells of each unit, from a synthesis that keeps the units as modules; the layout never reads it
UNITS := $(BUILD)/units
$(UNITS)/cells.rpt: $(RX)/1_synth.digest
	@echo "synthesis: vcat_rx with its units kept, to count their cells"
	@mkdir -p $(UNITS)
	KEEP_UNITS=1 THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_rx $(RTL_LIST) constraints/vcat_rx_flow.sdc $(UNITS) vcat_au4 > $(UNITS).log 2>&1 || { tail -20 $(UNITS).log; exit 1; }

.PHONY: unit-cells
unit-cells: $(UNITS)/cells.rpt
	python3 tools/unit_cells.py --report $(UNITS)/cells.rpt --netlist $(UNITS)/synth.v
