# Speed grade: synthesis with gatesyn and layout with laypnr, to GDS and views at both levels

# The period is a setting of the grade's constraints, which reach every stage through CORE_PERIOD
GRADE_CORE_PERIOD ?= 8.70
GRADE ?= $(BUILD)/grade
GRADE_AU4 := $(GRADE)/vcat_au4
GRADE_RX := $(GRADE)/vcat_rx
GRADE_AU4_SETTINGS := flow/settings_grade_au4.tcl
GRADE_RX_SETTINGS := flow/settings_grade_rx.tcl
GRADE_AU4_SDC := constraints/grade_au4_flow.sdc constraints/grade_au4_func.sdc constraints/grade_au4_view.sdc $(AU4_SDC)
GRADE_RX_SDC := constraints/grade_rx_flow.sdc constraints/grade_rx_func.sdc $(RX_SDC)
GRADE_RUN = CORE_PERIOD=$(GRADE_CORE_PERIOD) $(PNR_RUN)

# A placement seed draws the placements anew, empty for the placer's own. The grade is drawn with seed 2,
# because the placer's own draw left one gcell edge of the top's global route over its adjusted capacity,
# where the edge row under partition 0's pins is mostly inside the partition.
GRADE_SEED ?= 2

# Scripts that the top's repair on extracted routes sources
GRADE_RX_ECO_SCRIPTS := flow/grade_clock_balance_routes.tcl flow/grade_clock_balance_routes_procs.tcl

# Release 1.2's floorplans, which the ECOs kept from release 1.0's scripts, and its routed levels
GRADE_FLOORPLAN_AU4 ?= $(AU4)
GRADE_FLOORPLAN_RX ?= $(RX)
GRADE_RELEASE_AU4 ?= $(ECO2_AU4)
GRADE_RELEASE_RX ?= $(ECO2_RX)
GRADE_FLOORPLAN_CHECK = $(RUN_PREFIX) python3 flow/grade_floorplan.py

.PHONY: grade grade-final grade-au4 grade-rx grade-floorplans grade-targets grade-report grade-congestion grade-calibration grade-release

grade: grade-au4 grade-rx grade-targets grade-report

grade-final: grade-final-au4 grade-final-rx

# Partition: synthesis of ECO 2's copy of the RTL
$(GRADE_AU4)/1_synth.digest: $(ECO2_LIST) FORCE
	$(call digest,$(ECO2_LIST) $(ECO2_FILES) tools/synth.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4)/1_synth.v: $(GRADE_AU4)/1_synth.digest
	@echo "synthesis: vcat_au4 with ECO 2, core clock at $(GRADE_CORE_PERIOD) ns"
	CORE_PERIOD=$(GRADE_CORE_PERIOD) THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_au4 $(ECO2_LIST) constraints/grade_au4_flow.sdc $(GRADE_AU4)/synth \
	  > $(GRADE_AU4)/1_synth.log 2>&1 || { tail -20 $(GRADE_AU4)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-0' $(GRADE_AU4)/1_synth.log || true
	cp $(GRADE_AU4)/synth/synth.v $@

# Partition: the released floorplan script, held to the released outline by the grade's settings, with the
# signal pins put back where the release has them, and the result compared with the released floorplan
$(GRADE_AU4)/2_floorplan.digest: $(GRADE_AU4)/1_synth.v $(GRADE_FLOORPLAN_AU4)/2_floorplan.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS) flow/floorplan_au4.tcl flow/scan_cells.tcl flow/scan_replace.tcl flow/pdn_au4.tcl \
	  flow/grade_pins.tcl flow/grade_floorplan.py $(GRADE_FLOORPLAN_AU4)/2_floorplan.def $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4)/2_floorplan.odb: $(GRADE_AU4)/2_floorplan.digest
	@echo "floorplan: vcat_au4, grade"
	SETTINGS=$(GRADE_AU4_SETTINGS) NETLIST=$(GRADE_AU4)/1_synth.v RESULTS=$(GRADE_AU4) $(GRADE_RUN) flow/floorplan_au4.tcl > $(GRADE_AU4)/2_floorplan.log 2>&1 || { tail -20 $(GRADE_AU4)/2_floorplan.log; exit 1; }
	@grep -E '^(Floorplan|Scan|Checks|Constraints):' $(GRADE_AU4)/2_floorplan.log
	RELEASED_DEF=$(GRADE_FLOORPLAN_AU4)/2_floorplan.def FLOW_SDC=constraints/grade_au4_flow.sdc RESULTS=$(GRADE_AU4) $(GRADE_RUN) flow/grade_pins.tcl \
	  > $(GRADE_AU4)/2_floorplan_pins.log 2>&1 || { tail -20 $(GRADE_AU4)/2_floorplan_pins.log; exit 1; }
	@grep -E '^(Floorplan|Checks|Constraints):' $(GRADE_AU4)/2_floorplan_pins.log
	$(GRADE_FLOORPLAN_CHECK) --released $(GRADE_FLOORPLAN_AU4)/2_floorplan.def --trial $(GRADE_AU4)/2_floorplan.def --grid

# Partition: placement, clock trees and global route, by the release's stage scripts
GRADE_AU4_ENV = FLOW_SDC=constraints/grade_au4_flow.sdc SETTINGS=$(GRADE_AU4_SETTINGS) RESULTS=$(GRADE_AU4)

$(GRADE_AU4)/3_place.digest: $(GRADE_AU4)/2_floorplan.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS) flow/grade_place.tcl flow/place.tcl flow/region_buffers.tcl flow/scan_stitch.tcl flow/scan_cells.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD) $(GRADE_SEED))

$(GRADE_AU4)/3_place.odb: $(GRADE_AU4)/3_place.digest
	@echo "placement: vcat_au4, grade"
	GRADE_SEED=$(GRADE_SEED) $(GRADE_AU4_ENV) $(GRADE_RUN) flow/grade_place.tcl > $(GRADE_AU4)/3_place.log 2>&1 || { tail -20 $(GRADE_AU4)/3_place.log; exit 1; }
	@grep -E '^(Placement|Checks|Constraints):' $(GRADE_AU4)/3_place.log

$(GRADE_AU4)/4_cts.digest: $(GRADE_AU4)/3_place.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS) flow/cts.tcl flow/clock_roots_au4.tcl flow/grade_clock_roots_au4.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4)/4_cts.odb: $(GRADE_AU4)/4_cts.digest
	@echo "clock trees: vcat_au4, grade"
	$(GRADE_AU4_ENV) $(GRADE_RUN) flow/cts.tcl > $(GRADE_AU4)/4_cts.log 2>&1 || { tail -20 $(GRADE_AU4)/4_cts.log; exit 1; }
	@grep -E '^(Clock|Timing|Checks|Constraints):' $(GRADE_AU4)/4_cts.log

$(GRADE_AU4)/5_1_grt.digest: $(GRADE_AU4)/4_cts.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS) flow/global_route.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

# The stage refuses a database for detailed routing on overflow, and writes its DEF all the same. The trial
# ends at global route, so it goes on from that DEF and reports the overflow.
GRADE_REFUSAL := ^Error: the global route overflows

$(GRADE_AU4)/5_1_grt.def: $(GRADE_AU4)/5_1_grt.digest
	@echo "global route: vcat_au4, grade"
	rm -f $(GRADE_AU4)/5_1_grt.odb
	$(GRADE_AU4_ENV) $(GRADE_RUN) flow/global_route.tcl > $(GRADE_AU4)/5_1_grt.log 2>&1 || grep -q '$(GRADE_REFUSAL)' $(GRADE_AU4)/5_1_grt.log || \
	  { grep -E '^(Timing|Route|Error)' $(GRADE_AU4)/5_1_grt.log; tail -5 $(GRADE_AU4)/5_1_grt.log; exit 1; }
	@grep -E '^(Timing|Route|Checks|Constraints|Error):' $(GRADE_AU4)/5_1_grt.log

# Partition: the database for detailed routing, which the stage writes only with no overflow and its slack
# over the settings' bound
$(GRADE_AU4)/5_1_grt.odb: $(GRADE_AU4)/5_1_grt.def
	@test -f $@ || { grep -E '^Error' $(GRADE_AU4)/5_1_grt.log; exit 1; }

# Partition: detailed route, repair on the extracted routes, fill
$(GRADE_AU4)/5_2_route.digest: $(GRADE_AU4)/5_1_grt.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS) flow/detailed_route.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4)/5_2_route.odb: $(GRADE_AU4)/5_2_route.digest
	@echo "detailed route: vcat_au4, grade"
	$(GRADE_AU4_ENV) $(GRADE_RUN) flow/detailed_route.tcl > $(GRADE_AU4)/5_2_route.log 2>&1 || { tail -20 $(GRADE_AU4)/5_2_route.log; exit 1; }
	@grep -E '^(Route|Checks|Constraints):' $(GRADE_AU4)/5_2_route.log

$(GRADE_AU4)/5_3_eco.digest: $(GRADE_AU4)/5_2_route.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS) flow/grade_eco.tcl tools/wiring_check.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4)/5_3_eco.odb: $(GRADE_AU4)/5_3_eco.digest
	@echo "repair on extracted routes: vcat_au4, grade"
	$(GRADE_AU4_ENV) $(GRADE_RUN) flow/grade_eco.tcl > $(GRADE_AU4)/5_3_eco.log 2>&1 || { grep -E '^(Timing|Route|Error)' $(GRADE_AU4)/5_3_eco.log; tail -5 $(GRADE_AU4)/5_3_eco.log; exit 1; }
	@grep -E '^(Clock|Timing|Route|Checks|Constraints):' $(GRADE_AU4)/5_3_eco.log

$(GRADE_AU4)/6_final.digest: $(GRADE_AU4)/5_3_eco.odb FORCE
	$(call digest,$< $(LAYOUT_COMMON) $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS) flow/finish.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4)/6_final.odb: $(GRADE_AU4)/6_final.digest
	@echo "fill: vcat_au4, grade"
	$(GRADE_AU4_ENV) $(GRADE_RUN) flow/finish.tcl > $(GRADE_AU4)/6_final.log 2>&1 || { tail -20 $(GRADE_AU4)/6_final.log; exit 1; }
	@grep -E '^(Checks|Constraints):' $(GRADE_AU4)/6_final.log

# Partition: routed timing on extracted parasitics, at each corner and in each mode, a session each, with
# the grade's functional constraints
GRADE_AU4_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(GRADE_AU4)/6_final_$(corner)_$(mode).summary))

$(GRADE_AU4)/6_report.digest: $(GRADE_AU4)/6_final.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl flow/grade_stage.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4_REPORTS): $(GRADE_AU4)/6_report.digest
	@echo "routed timing: vcat_au4, grade, $(subst _, corner in the ,$(patsubst $(GRADE_AU4)/6_final_%.summary,%,$@)) mode"
	STAGE_SCRIPT=flow/report_final.tcl CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) RESULTS=$(GRADE_AU4) \
	  $(GRADE_RUN) flow/grade_stage.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@cat $@

# Partition: routed views for the top, a corner a session
GRADE_AU4_FINAL_VIEWS := $(GRADE_AU4)/final_views
GRADE_AU4_FINAL_VIEW_FILES := $(GRADE_AU4_FINAL_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(GRADE_AU4_FINAL_VIEWS)/vcat_au4_$(corner).lib)

$(GRADE_AU4)/6_views.digest: $(GRADE_AU4)/6_final.odb FORCE
	$(call digest,$< flow/libraries.tcl flow/write_views.tcl flow/extract_corner.tcl flow/grade_stage.tcl $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4_FINAL_VIEWS)/vcat_au4.lef: $(GRADE_AU4)/6_views.digest
	@echo "routed views: vcat_au4, grade"
	@mkdir -p $(GRADE_AU4_FINAL_VIEWS)
	for corner in slow typ fast; do \
	  STAGE_SCRIPT=flow/write_views.tcl CORNER=$$corner STAGE=6_final VIEWS=$(GRADE_AU4_FINAL_VIEWS) RESULTS=$(GRADE_AU4) \
	    $(GRADE_RUN) flow/grade_stage.tcl > $(GRADE_AU4)/final_views_$$corner.log 2>&1 || { tail -20 $(GRADE_AU4)/final_views_$$corner.log; exit 1; }; \
	done

# Partition: GDS and picture
$(GRADE_AU4)/6_gds.digest: $(GRADE_AU4)/6_final.odb FORCE
	$(call digest,$(GRADE_AU4)/6_final.def flow/stream_gds.py $(AU4_GDS_CELLS) $(STDCELL_LEF) $(SRAM_LEF),)

$(GRADE_AU4)/6_final.gds: $(GRADE_AU4)/6_gds.digest
	@echo "gds: vcat_au4, grade"
	$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(GRADE_AU4)/6_final.def -rd out=$@ \
	  -rd lef='$(STDCELL_LEF) $(SRAM_LEF)' -rd gds='$(AU4_GDS_CELLS)' -rd map=$(PLATFORM)/sg13g2.map \
	  > $(GRADE_AU4)/6_gds.log 2>&1 || { tail -20 $(GRADE_AU4)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(GRADE_AU4)/6_gds.log

$(GRADE_AU4)/6_image.digest: $(GRADE_AU4)/6_final.odb FORCE
	$(call digest,$(GRADE_AU4)/6_final.def flow/layout_image.tcl,)

$(GRADE_AU4)/6_final.png: $(GRADE_AU4)/6_image.digest
	DEF=$(GRADE_AU4)/6_final.def IMAGE=$@ IMAGE_RESOLUTION=1.2 QT_QPA_PLATFORM=offscreen $(RUN_PREFIX) openroad -no_init -exit flow/layout_image.tcl > $(GRADE_AU4)/6_image.log 2>&1 || { tail -20 $(GRADE_AU4)/6_image.log; exit 1; }

.PHONY: grade-final-au4 grade-final-rx
grade-final-au4: $(GRADE_AU4_REPORTS) $(GRADE_AU4_FINAL_VIEWS)/vcat_au4.lef $(GRADE_AU4)/6_final.gds $(GRADE_AU4)/6_final.png

# Partition: views for the top, netlist and parasitics at global route, a corner a session
GRADE_AU4_VIEWS := $(GRADE_AU4)/views
GRADE_AU4_VIEW_FILES := $(GRADE_AU4_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(GRADE_AU4_VIEWS)/vcat_au4_$(corner).lib)

$(GRADE_AU4)/views.digest: $(GRADE_AU4)/5_1_grt.def FORCE
	$(call digest,$< flow/libraries.tcl flow/wire_rc.tcl flow/grade_views.tcl $(AU4_SETTINGS) $(GRADE_AU4_SETTINGS) $(GRADE_AU4_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_AU4_VIEWS)/vcat_au4.lef: $(GRADE_AU4)/views.digest
	@echo "views: vcat_au4 at global route, trial"
	@mkdir -p $(GRADE_AU4_VIEWS)
	for corner in slow typ fast; do \
	  CORNER=$$corner VIEWS=$(GRADE_AU4_VIEWS) VIEW_SDC=constraints/grade_au4_view.sdc SETTINGS=$(GRADE_AU4_SETTINGS) RESULTS=$(GRADE_AU4) \
	    $(GRADE_RUN) flow/grade_views.tcl > $(GRADE_AU4)/views_$$corner.log 2>&1 || { tail -20 $(GRADE_AU4)/views_$$corner.log; exit 1; }; \
	  grep -E '^Views:' $(GRADE_AU4)/views_$$corner.log; \
	done

grade-au4: $(GRADE_AU4_VIEWS)/vcat_au4.lef

# Top: synthesis with the partition as a black box
$(GRADE_RX)/1_synth.digest: $(ECO2_LIST) FORCE
	$(call digest,$(ECO2_LIST) $(ECO2_FILES) tools/synth.tcl $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX)/1_synth.v: $(GRADE_RX)/1_synth.digest
	@echo "synthesis: vcat_rx with ECO 2, with vcat_au4 as a black box, core clock at $(GRADE_CORE_PERIOD) ns"
	CORE_PERIOD=$(GRADE_CORE_PERIOD) THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_rx $(ECO2_LIST) constraints/grade_rx_flow.sdc $(GRADE_RX)/synth vcat_au4 \
	  > $(GRADE_RX)/1_synth.log 2>&1 || { tail -20 $(GRADE_RX)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-0' $(GRADE_RX)/1_synth.log || true
	cp $(GRADE_RX)/synth/synth.v $@

# Top: the released floorplan script on the routed partition's views, with the pins put back where the
# release has them, and the result compared with the released floorplan. GRADE_RX_VIEWS=$(GRADE_AU4_VIEWS)
# lays the top on the partition's views at global route, as the trial did.
GRADE_RX_VIEWS ?= $(GRADE_AU4_FINAL_VIEWS)
GRADE_RX_VIEW_FILES = $(GRADE_RX_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(GRADE_RX_VIEWS)/vcat_au4_$(corner).lib)
GRADE_RX_ENV = PARTITION_VIEWS=$(GRADE_RX_VIEWS) FLOW_SDC=constraints/grade_rx_flow.sdc SETTINGS=$(GRADE_RX_SETTINGS) RESULTS=$(GRADE_RX)

$(GRADE_RX)/2_floorplan.digest: $(GRADE_RX)/1_synth.v $(GRADE_RX_VIEWS)/vcat_au4.lef $(GRADE_FLOORPLAN_RX)/2_floorplan.odb FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) $(GRADE_RX_SETTINGS) flow/floorplan_rx.tcl flow/scan_cells.tcl flow/scan_replace.tcl flow/pdn_rx.tcl \
	  flow/grade_pins.tcl flow/grade_floorplan.py $(GRADE_FLOORPLAN_RX)/2_floorplan.def $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX)/2_floorplan.odb: $(GRADE_RX)/2_floorplan.digest
	@echo "floorplan: vcat_rx, grade"
	SETTINGS=$(GRADE_RX_SETTINGS) PARTITION_VIEWS=$(GRADE_RX_VIEWS) NETLIST=$(GRADE_RX)/1_synth.v RESULTS=$(GRADE_RX) $(GRADE_RUN) flow/floorplan_rx.tcl > $(GRADE_RX)/2_floorplan.log 2>&1 || { tail -20 $(GRADE_RX)/2_floorplan.log; exit 1; }
	@grep -E '^(Floorplan|Scan|Checks|Constraints):' $(GRADE_RX)/2_floorplan.log
	RELEASED_DEF=$(GRADE_FLOORPLAN_RX)/2_floorplan.def $(GRADE_RX_ENV) $(GRADE_RUN) flow/grade_pins.tcl \
	  > $(GRADE_RX)/2_floorplan_pins.log 2>&1 || { tail -20 $(GRADE_RX)/2_floorplan_pins.log; exit 1; }
	@grep -E '^(Floorplan|Checks|Constraints):' $(GRADE_RX)/2_floorplan_pins.log
	$(GRADE_FLOORPLAN_CHECK) --released $(GRADE_FLOORPLAN_RX)/2_floorplan.def --trial $(GRADE_RX)/2_floorplan.def --grid

# Top: placement, clock trunks and trees, the partitions' clock pins balanced on a global route of the
# trees, and global route
$(GRADE_RX)/3_place.digest: $(GRADE_RX)/2_floorplan.odb FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) $(GRADE_RX_SETTINGS) flow/grade_place.tcl flow/place.tcl flow/region_buffers.tcl flow/scan_stitch.tcl flow/scan_cells.tcl flow/grade_reset_paths.tcl $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD) $(GRADE_SEED))

$(GRADE_RX)/3_place.odb: $(GRADE_RX)/3_place.digest
	@echo "placement: vcat_rx, grade"
	GRADE_SEED=$(GRADE_SEED) $(GRADE_RX_ENV) $(GRADE_RUN) flow/grade_place.tcl > $(GRADE_RX)/3_place.log 2>&1 || { tail -20 $(GRADE_RX)/3_place.log; exit 1; }
	@grep -E '^(Placement|Scan|Checks|Constraints):' $(GRADE_RX)/3_place.log
	for sdc in constraints/grade_rx_func.sdc constraints/vcat_rx_shift.sdc; do \
	  MODE_SDC=$$sdc $(GRADE_RX_ENV) $(GRADE_RUN) flow/grade_reset_paths.tcl > $(GRADE_RX)/3_place_resets_$$(basename $$sdc .sdc).log 2>&1 || \
	    { grep -E '^Error' -A3 $(GRADE_RX)/3_place_resets_$$(basename $$sdc .sdc).log; rm -f $@; exit 1; }; \
	  grep -E '^Resets:' $(GRADE_RX)/3_place_resets_$$(basename $$sdc .sdc).log; \
	done

$(GRADE_RX)/4_cts.digest: $(GRADE_RX)/3_place.odb FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) $(GRADE_RX_SETTINGS) flow/cts.tcl flow/clock_roots_rx.tcl flow/clock_balance_rx.tcl flow/grade_clock_balance_rx.tcl \
	  flow/grade_cts_allocation.tcl flow/grade_clock_balance_routes_procs.tcl $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX)/4_cts.odb: $(GRADE_RX)/4_cts.digest
	@echo "clock trees: vcat_rx, grade"
	$(GRADE_RX_ENV) $(GRADE_RUN) flow/cts.tcl > $(GRADE_RX)/4_cts.log 2>&1 || { tail -20 $(GRADE_RX)/4_cts.log; exit 1; }
	@grep -E '^(Clock|Timing|Checks|Constraints):' $(GRADE_RX)/4_cts.log
	$(GRADE_RX_ENV) $(GRADE_RUN) flow/grade_clock_balance_rx.tcl > $(GRADE_RX)/4_cts_balance.log 2>&1 || \
	  { tail -20 $(GRADE_RX)/4_cts_balance.log; rm -f $@; exit 1; }
	@grep -E '^(Clock|Checks|Constraints):' $(GRADE_RX)/4_cts_balance.log
	$(GRADE_RX_ENV) $(GRADE_RUN) flow/grade_cts_allocation.tcl > $(GRADE_RX)/4_cts_allocation.log 2>&1 || \
	  { grep -E '^(Allocation|Error)' $(GRADE_RX)/4_cts_allocation.log; tail -5 $(GRADE_RX)/4_cts_allocation.log; rm -f $@; exit 1; }
	@grep -E '^Allocation:' $(GRADE_RX)/4_cts_allocation.log

$(GRADE_RX)/5_1_grt.digest: $(GRADE_RX)/4_cts.odb FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) $(GRADE_RX_SETTINGS) flow/global_route.tcl $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX)/5_1_grt.def: $(GRADE_RX)/5_1_grt.digest
	@echo "global route: vcat_rx, grade"
	rm -f $(GRADE_RX)/5_1_grt.odb
	$(GRADE_RX_ENV) $(GRADE_RUN) flow/global_route.tcl > $(GRADE_RX)/5_1_grt.log 2>&1 || grep -q '$(GRADE_REFUSAL)' $(GRADE_RX)/5_1_grt.log || \
	  { grep -E '^(Timing|Route|Error)' $(GRADE_RX)/5_1_grt.log; tail -5 $(GRADE_RX)/5_1_grt.log; exit 1; }
	@grep -E '^(Timing|Route|Checks|Constraints|Error):' $(GRADE_RX)/5_1_grt.log

# Top: the database for detailed routing, then detailed route, repair on the extracted routes with the
# partitions' clock pins balanced on them, and fill
$(GRADE_RX)/5_1_grt.odb: $(GRADE_RX)/5_1_grt.def
	@test -f $@ || { grep -E '^Error' $(GRADE_RX)/5_1_grt.log; exit 1; }

$(GRADE_RX)/5_2_route.digest: $(GRADE_RX)/5_1_grt.odb FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) $(GRADE_RX_SETTINGS) flow/detailed_route.tcl $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX)/5_2_route.odb: $(GRADE_RX)/5_2_route.digest
	@echo "detailed route: vcat_rx, grade"
	$(GRADE_RX_ENV) $(GRADE_RUN) flow/detailed_route.tcl > $(GRADE_RX)/5_2_route.log 2>&1 || { tail -20 $(GRADE_RX)/5_2_route.log; exit 1; }
	@grep -E '^(Route|Checks|Constraints):' $(GRADE_RX)/5_2_route.log

$(GRADE_RX)/5_3_eco.digest: $(GRADE_RX)/5_2_route.odb FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) $(GRADE_RX_SETTINGS) flow/grade_eco.tcl $(GRADE_RX_ECO_SCRIPTS) tools/wiring_check.tcl $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX)/5_3_eco.odb: $(GRADE_RX)/5_3_eco.digest
	@echo "repair on extracted routes: vcat_rx, grade"
	$(GRADE_RX_ENV) $(GRADE_RUN) flow/grade_eco.tcl > $(GRADE_RX)/5_3_eco.log 2>&1 || { grep -E '^(Clock|Timing|Route|Error)' $(GRADE_RX)/5_3_eco.log; tail -5 $(GRADE_RX)/5_3_eco.log; exit 1; }
	@grep -E '^(Clock|Timing|Route|Checks|Constraints):' $(GRADE_RX)/5_3_eco.log

$(GRADE_RX)/6_final.digest: $(GRADE_RX)/5_3_eco.odb FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) $(LAYOUT_COMMON) $(RX_SETTINGS) $(GRADE_RX_SETTINGS) flow/finish.tcl $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX)/6_final.odb: $(GRADE_RX)/6_final.digest
	@echo "fill: vcat_rx, grade"
	$(GRADE_RX_ENV) $(GRADE_RUN) flow/finish.tcl > $(GRADE_RX)/6_final.log 2>&1 || { tail -20 $(GRADE_RX)/6_final.log; exit 1; }
	@grep -E '^(Checks|Constraints):' $(GRADE_RX)/6_final.log

# Top: routed timing on extracted parasitics, at each corner and in each mode, a session each
GRADE_RX_REPORTS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(GRADE_RX)/6_final_$(corner)_$(mode).summary))

$(GRADE_RX)/6_report.digest: $(GRADE_RX)/6_final.odb FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) flow/libraries.tcl flow/report_final.tcl flow/extract_corner.tcl flow/grade_stage.tcl $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX_REPORTS): $(GRADE_RX)/6_report.digest
	@echo "routed timing: vcat_rx, grade, $(subst _, corner in the ,$(patsubst $(GRADE_RX)/6_final_%.summary,%,$@)) mode"
	STAGE_SCRIPT=flow/report_final.tcl PARTITION_VIEWS=$(GRADE_RX_VIEWS) CORNER=$(word 3,$(subst _, ,$(notdir $@))) MODE=$(basename $(word 4,$(subst _, ,$(notdir $@)))) \
	  RESULTS=$(GRADE_RX) $(GRADE_RUN) flow/grade_stage.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@cat $@

# Top: GDS with the partition's merged in, and pictures
GRADE_RX_GDS_CELLS := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds $(GRADE_AU4)/6_final.gds

$(GRADE_RX)/6_gds.digest: $(GRADE_RX)/6_final.odb $(GRADE_AU4)/6_final.gds FORCE
	$(call digest,$(GRADE_RX)/6_final.def flow/stream_gds.py $(GRADE_RX_GDS_CELLS) $(STDCELL_LEF) $(SRAM_LEF) $(GRADE_RX_VIEWS)/vcat_au4.lef,)

$(GRADE_RX)/6_final.gds: $(GRADE_RX)/6_gds.digest
	@echo "gds: vcat_rx, grade"
	$(RUN_PREFIX) klayout -zz -r flow/stream_gds.py -rd def=$(GRADE_RX)/6_final.def -rd out=$@ \
	  -rd lef='$(STDCELL_LEF) $(SRAM_LEF) $(GRADE_RX_VIEWS)/vcat_au4.lef' -rd gds='$(GRADE_RX_GDS_CELLS)' -rd map=$(PLATFORM)/sg13g2.map \
	  > $(GRADE_RX)/6_gds.log 2>&1 || { tail -20 $(GRADE_RX)/6_gds.log; exit 1; }
	@grep -E '^(GDS|Error)' $(GRADE_RX)/6_gds.log

$(GRADE_RX)/6_image.digest: $(GRADE_RX)/6_final.odb FORCE
	$(call digest,$(GRADE_RX)/6_final.def $(GRADE_RX_VIEWS)/vcat_au4.lef flow/layout_image.tcl,)

$(GRADE_RX)/6_final.png: $(GRADE_RX)/6_image.digest
	PARTITION_VIEWS=$(GRADE_RX_VIEWS) DEF=$(GRADE_RX)/6_final.def IMAGE=$@ IMAGE_RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen $(RUN_PREFIX) openroad -no_init -exit flow/layout_image.tcl > $(GRADE_RX)/6_image.log 2>&1 || { tail -20 $(GRADE_RX)/6_image.log; exit 1; }

grade-final-rx: grade-final-au4 $(GRADE_RX_REPORTS) $(GRADE_RX)/6_final.gds $(GRADE_RX)/6_final.png

# Top: netlist and parasitics at global route, at the slow corner
$(GRADE_RX)/views.digest: $(GRADE_RX)/5_1_grt.def FORCE
	$(call digest,$< $(GRADE_RX_VIEW_FILES) flow/libraries.tcl flow/wire_rc.tcl flow/grade_views.tcl $(RX_SETTINGS) $(GRADE_RX_SETTINGS) $(GRADE_RX_SDC),$(GRADE_CORE_PERIOD))

$(GRADE_RX)/5_1_grt_slow.spef: $(GRADE_RX)/views.digest
	@echo "parasitics: vcat_rx at global route, trial"
	CORNER=slow VIEW_SDC=constraints/grade_rx_func.sdc $(GRADE_RX_ENV) $(GRADE_RUN) flow/grade_views.tcl > $(GRADE_RX)/views_slow.log 2>&1 || { tail -20 $(GRADE_RX)/views_slow.log; exit 1; }
	@grep -E '^Views:' $(GRADE_RX)/views_slow.log

grade-rx: $(GRADE_RX)/5_1_grt_slow.spef

# Floorplan and scan targets of the plan on the trial's placed levels, with the starting utilization of
# the trial's netlist at the released outline
grade-targets: $(GRADE_AU4)/3_place.odb $(GRADE_RX)/3_place.odb
	$(CHECK_TARGETS) --level vcat_au4 --settings $(AU4_SETTINGS) --lef $(STDCELL_LEF) $(SRAM_LEF) \
	  --netlist $(GRADE_AU4)/2_floorplan.def --def $(GRADE_AU4)/3_place.def
	$(CHECK_TARGETS) --level vcat_rx --settings $(RX_SETTINGS) --lef $(STDCELL_LEF) $(SRAM_LEF) $(GRADE_RX_VIEWS)/vcat_au4.lef \
	  --netlist $(GRADE_RX)/2_floorplan.def --def $(GRADE_RX)/3_place.def

# Release 1.2's routed levels against the released floorplans, on outline, rows, pins and macro and
# partition placement, which shows that the trial's floorplans are release 1.2's
grade-floorplans:
	$(GRADE_FLOORPLAN_CHECK) --released $(GRADE_FLOORPLAN_AU4)/2_floorplan.def --trial $(GRADE_RELEASE_AU4)/6_final.def
	$(GRADE_FLOORPLAN_CHECK) --released $(GRADE_FLOORPLAN_RX)/2_floorplan.def --trial $(GRADE_RELEASE_RX)/6_final.def

# Flat timing of the top with the four partitions at global route, slow corner, paths by class
grade-report: $(GRADE_RX)/5_1_grt_slow.spef $(GRADE_AU4_VIEWS)/vcat_au4.lef
	@echo "flat timing: vcat_rx with vcat_au4 at global route, trial, slow corner"
	CORE_PERIOD=$(GRADE_CORE_PERIOD) CORNER=slow RESULTS=$(GRADE_RX) PARTITION_RESULTS=$(GRADE_AU4) REPORT_DIR=$(GRADE)/flat $(PNR_RUN) flow/report_grade.tcl \
	  > $(GRADE)/flat_slow.log 2>&1 || { tail -20 $(GRADE)/flat_slow.log; exit 1; }
	@grep -E '^Grade:' $(GRADE)/flat_slow.log

# Crowding of the top's band at global route: the cells of the window under partition 0's pins by unit
# and kind, and the nets and guide wires across it, from a route of the written DEF
GRADE_CONGESTION := $(GRADE)/congestion

grade-congestion: $(GRADE_RX)/5_1_grt.def $(GRADE_AU4_VIEWS)/vcat_au4.lef
	@echo "congestion: vcat_rx at global route, trial"
	@mkdir -p $(GRADE_CONGESTION)
	DEF=$(GRADE_RX)/5_1_grt.def GUIDES=$(GRADE_CONGESTION)/guides.txt $(GRADE_RX_ENV) $(GRADE_RUN) flow/grade_guides.tcl \
	  > $(GRADE_CONGESTION)/guides.log 2>&1 || { tail -20 $(GRADE_CONGESTION)/guides.log; exit 1; }
	@grep -E '^Congestion:|GRT-9011' $(GRADE_CONGESTION)/guides.log
	$(RUN_PREFIX) python3 flow/grade_congestion.py --def $(GRADE_RX)/5_1_grt.def --lef $(STDCELL_LEF) $(SRAM_LEF) $(GRADE_AU4_VIEWS)/vcat_au4.lef \
	  --guides $(GRADE_CONGESTION)/guides.txt > $(GRADE_CONGESTION)/window.txt || { cat $(GRADE_CONGESTION)/window.txt; exit 1; }
	@cat $(GRADE_CONGESTION)/window.txt

# Calibration: the same netlists, parasitics and flat report on release 1.0's global-route databases at
# 9.71 ns, whose routed layouts sign-off measured, so that the trial's estimates can be read against routes
GRADE_CALIBRATION ?= $(BUILD)/grade_calibration

grade-calibration: $(AU4)/5_1_grt.odb $(RX)/5_1_grt.odb
	@echo "calibration: release 1.0 at global route, core clock at 9.71 ns"
	@mkdir -p $(GRADE_CALIBRATION)/vcat_au4 $(GRADE_CALIBRATION)/vcat_rx
	cp $(AU4)/5_1_grt.odb $(GRADE_CALIBRATION)/vcat_au4/
	cp $(RX)/5_1_grt.odb $(GRADE_CALIBRATION)/vcat_rx/
	CORE_PERIOD=9.71 CORNER=slow VIEW_SDC=constraints/grade_au4_view.sdc SETTINGS=$(AU4_SETTINGS) RESULTS=$(GRADE_CALIBRATION)/vcat_au4 \
	  $(PNR_RUN) flow/grade_views.tcl > $(GRADE_CALIBRATION)/vcat_au4/views_slow.log 2>&1 || { tail -20 $(GRADE_CALIBRATION)/vcat_au4/views_slow.log; exit 1; }
	@grep -E '^Views:' $(GRADE_CALIBRATION)/vcat_au4/views_slow.log
	CORE_PERIOD=9.71 CORNER=slow VIEW_SDC=constraints/grade_rx_func.sdc PARTITION_VIEWS=$(RX_VIEWS) SETTINGS=$(RX_SETTINGS) RESULTS=$(GRADE_CALIBRATION)/vcat_rx \
	  $(PNR_RUN) flow/grade_views.tcl > $(GRADE_CALIBRATION)/vcat_rx/views_slow.log 2>&1 || { tail -20 $(GRADE_CALIBRATION)/vcat_rx/views_slow.log; exit 1; }
	@grep -E '^Views:' $(GRADE_CALIBRATION)/vcat_rx/views_slow.log
	CORE_PERIOD=9.71 CORNER=slow RESULTS=$(GRADE_CALIBRATION)/vcat_rx PARTITION_RESULTS=$(GRADE_CALIBRATION)/vcat_au4 REPORT_DIR=$(GRADE_CALIBRATION)/flat \
	  $(PNR_RUN) flow/report_grade.tcl > $(GRADE_CALIBRATION)/flat_slow.log 2>&1 || { tail -20 $(GRADE_CALIBRATION)/flat_slow.log; exit 1; }
	@grep -E '^Grade:' $(GRADE_CALIBRATION)/flat_slow.log
	CORE_PERIOD=9.71 CORNER=slow STAGE=6_final RESULTS=$(RX) PARTITION_RESULTS=$(AU4) REPORT_DIR=$(GRADE_CALIBRATION)/flat \
	  $(PNR_RUN) flow/report_grade.tcl > $(GRADE_CALIBRATION)/flat_routed_slow.log 2>&1 || { tail -20 $(GRADE_CALIBRATION)/flat_routed_slow.log; exit 1; }
	@grep -E '^Grade:' $(GRADE_CALIBRATION)/flat_routed_slow.log

# Release 1.2 as routed, at its own period and at the trial's, through the same flat report by class
GRADE_RELEASE := $(BUILD)/grade_release

grade-release: $(GRADE_RELEASE_RX)/6_final.odb $(GRADE_RELEASE_AU4)/6_final.odb
	@echo "release 1.2 as routed, core clock at 9.71 and $(GRADE_CORE_PERIOD) ns"
	@mkdir -p $(GRADE_RELEASE)
	for period in 9.71 $(GRADE_CORE_PERIOD); do \
	  CORE_PERIOD=$$period CORNER=slow STAGE=6_final RESULTS=$(GRADE_RELEASE_RX) PARTITION_RESULTS=$(GRADE_RELEASE_AU4) REPORT_DIR=$(GRADE_RELEASE)/$$period \
	    $(PNR_RUN) flow/report_grade.tcl > $(GRADE_RELEASE)/flat_slow_$$period.log 2>&1 || { tail -20 $(GRADE_RELEASE)/flat_slow_$$period.log; exit 1; }; \
	  grep -E '^Grade:' $(GRADE_RELEASE)/flat_slow_$$period.log; \
	done
