# 115 MHz grade: own checks and hand-off views, with gatesyn, laypnr and poppy

# The grade's routed levels and its copy of the sources, which these targets read as they stand.
# G115_BUILD may name the targets that build the levels, so that make signoff runs them first.
G115_PERIOD := 8.70
GRADE ?= $(BUILD)/grade
GRADE_AU4 ?= $(GRADE)/vcat_au4
GRADE_RX ?= $(GRADE)/vcat_rx
# The checked folders, the grade's unless a caller names others, such as an ECO's, so that the grade's own
# layout rules never point at them
G115_AU4 ?= $(GRADE_AU4)
G115_RX ?= $(GRADE_RX)
G115_SRC ?= $(or $(GRADE_SRC),$(GRADE)/src)
G115_BUILD ?=
G115_CHECK_OUT ?= $(GRADE)/checks
G115_AU4_VIEWS = $(G115_AU4)/final_views
G115_AU4_VIEW_FILES = $(G115_AU4_VIEWS)/vcat_au4.lef $(foreach corner,slow typ fast,$(G115_AU4_VIEWS)/vcat_au4_$(corner).lib)

# Constraints of each mode. The shift mode keeps the release's files unless the grade has its own.
G115_AU4_SDC_func := constraints/grade_au4_func.sdc
G115_RX_SDC_func := constraints/grade_rx_func.sdc
G115_AU4_SDC_shift := $(firstword $(wildcard constraints/grade_au4_shift.sdc) constraints/vcat_au4_shift.sdc)
G115_RX_SDC_shift := $(firstword $(wildcard constraints/grade_rx_shift.sdc) constraints/vcat_rx_shift.sdc)
G115_PERIOD_TEXT := $(shell printf '%.3f' $(G115_PERIOD))

.PHONY: checks-g115 checks-g115-all scan-shift-au4-g115 scan-shift-rx-g115 four-state-rx-g115 flat-timing-au4-g115 \
  flat-timing-rx-g115 flat-report-g115 read-loop-g115 sky130-synth-g115 netlist-match-g115 remap-g115 handoff-g115

checks-g115-all: checks-g115 read-loop-g115 sky130-synth-g115 netlist-match-g115 remap-g115 handoff-g115

checks-g115: scan-shift-au4-g115 scan-shift-rx-g115 four-state-rx-g115 flat-timing-au4-g115 flat-timing-rx-g115 flat-report-g115

# Scan shift through every chain, and the four-state reset, on the routed netlists
scan-shift-au4-g115: $(G115_BUILD)
	$(CHECK_PYTHON) checks/scan_shift.py --top vcat_au4 --netlist $(G115_AU4)/6_final.v --work $(G115_CHECK_OUT)/scan_shift_au4 --threads $(THREADS)

scan-shift-rx-g115: $(G115_BUILD)
	$(CHECK_PYTHON) checks/scan_shift.py --top vcat_rx --netlist $(G115_RX)/6_final.v --netlist $(G115_AU4)/6_final.v \
	  --work $(G115_CHECK_OUT)/scan_shift_rx --threads $(THREADS)

four-state-rx-g115: $(G115_BUILD)
	$(CHECK_PYTHON) checks/four_state.py --simulator '$(FOUR_STATE_SIM)' --netlist $(G115_RX)/6_final.v --netlist $(G115_AU4)/6_final.v \
	  --work $(G115_CHECK_OUT)/four_state_rx

# Flat timing at each corner and mode on the grade's constraints, held to the grade's core period, with the
# core skew's allocation in the functional mode: four delay buffers in the partition, sixteen at the top
G115_FLAT = $(CHECK_PYTHON) checks/flat_timing.py --runner '$(PNR) -threads $(THREADS) -exit' --corners slow typ fast \
  --core-period $(G115_PERIOD)

flat-timing-au4-g115: $(G115_BUILD)
	$(G115_FLAT) --top vcat_au4 --netlist $(G115_AU4)/6_final.v --spef '$(G115_AU4)/6_final_{corner}.spef' \
	  --sdc func=$(G115_AU4_SDC_func) --sdc shift=$(G115_AU4_SDC_shift) --allocation 4 --work $(G115_CHECK_OUT)/flat_timing_au4

flat-timing-rx-g115: $(G115_BUILD)
	$(G115_FLAT) --top vcat_rx --netlist $(G115_RX)/6_final.v --netlist $(G115_AU4)/6_final.v --spef '$(G115_RX)/6_final_{corner}.spef' \
	  --block vcat_au4 --block-spef '$(G115_AU4)/6_final_{corner}.spef' \
	  --sdc func=$(G115_RX_SDC_func) --sdc shift=$(G115_RX_SDC_shift) --allocation 16 --read-stage-floor 0.10 --work $(G115_CHECK_OUT)/flat_timing_rx

# Flat timing of the top with the four partitions by path group, a session each corner and mode, with the
# allocation's figures after each functional summary. Every session runs, and the target fails where one
# misses, where a register-to-register, recovery or removal figure is negative, or where a functional
# summary does not give the grade's core period. The port groups are printed only, since each level's own
# timing judges its ports against its own registers' mean clock arrival.
G115_FLAT_REPORT := $(G115_CHECK_OUT)/flat_report

flat-report-g115: $(G115_BUILD)
	@mkdir -p $(G115_FLAT_REPORT)
	@failed=0; \
	for corner in slow typ fast; do for mode in func shift; do \
	  name=6_flat_$${corner}_$$mode; \
	  if [ $$mode = func ]; then sdc=$(G115_RX_SDC_func); else sdc=$(G115_RX_SDC_shift); fi; \
	  echo "flat report: vcat_rx with vcat_au4, 115 MHz grade, $$corner corner, $$mode mode, $$sdc"; \
	  rm -f $(G115_FLAT_REPORT)/$$name.summary; \
	  if ! CORE_PERIOD=$(G115_PERIOD) MODE_SDC=$$sdc CLOCK_ALLOCATION=1 CORNER=$$corner MODE=$$mode RESULTS=$(G115_RX) \
	      PARTITION_RESULTS=$(G115_AU4) FLAT_OUT=$(G115_FLAT_REPORT) $(PNR_RUN) flow/report_flat.tcl > $(G115_FLAT_REPORT)/$$name.log 2>&1; then \
	    grep -E '^Error' $(G115_FLAT_REPORT)/$$name.log || tail -5 $(G115_FLAT_REPORT)/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	  test -f $(G115_FLAT_REPORT)/$$name.summary && cat $(G115_FLAT_REPORT)/$$name.summary; \
	  awk '/^Flat: .* (setup|hold): / { check = $$0; sub(/^Flat: /, "", check); sub(/: .*/, "", check); n = split($$0, parts, ", "); \
	    for (i = 1; i <= n; i++) { item = parts[i]; sub(/^Flat: .*: /, "", item); \
	      if (item ~ /^(register to register|recovery|removal) -[0-9]/) { print "flat report: " check ", " item; bad = 1 } } } \
	    END { exit bad }' $(G115_FLAT_REPORT)/$$name.summary 2>/dev/null || failed=$$((failed + 1)); \
	  if [ $$mode = func ] && ! grep -q "^Flat: $$corner func: clk_core period $(G115_PERIOD_TEXT) ns" $(G115_FLAT_REPORT)/$$name.summary 2>/dev/null; then \
	    echo "flat report: $$corner func gives no clk_core period of $(G115_PERIOD_TEXT) ns"; failed=$$((failed + 1)); \
	  fi; \
	done; done; \
	if [ $$failed -gt 0 ]; then echo "flat report: FAIL, $$failed misses in 6 sessions"; exit 1; fi; \
	echo "flat report: PASS, 6 sessions"

# The grade's design description for the bench files, pointed at the grade's copy
G115_DESIGN := $(G115_CHECK_OUT)/vcat_rx_g115.json

$(G115_DESIGN): $(G115_SRC)/applied design.json
	@mkdir -p $(@D)
	sed -e 's@"\(rtl\|tb\|tests\|model\)/@"$(G115_SRC)/\1/@' design.json > $@

# Read-loop probe on the workload at the grade's period: the grade's RTL from its own file list, its
# testbench and probe. Each of the 16 banks must be read and return within 7 core cycles.
G115_READ_LOOP := $(G115_CHECK_OUT)/read_loop
G115_BENCH_FILES = import json; print("\n".join(json.load(open("$(G115_DESIGN)"))["bench"]["files"]))

read-loop-g115: $(G115_SRC)/applied $(G115_DESIGN)
	@mkdir -p $(G115_READ_LOOP)
	@echo "read-loop: listing the RTL of $(G115_SRC), its testbench and probe in $(G115_READ_LOOP)/files.f"
	@{ echo "+define+FUNCTIONAL"; \
	  echo "-v $(READ_LOOP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(READ_LOOP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  for memory in $(READ_LOOP_MEMORIES); do echo "-v $(READ_LOOP_KIT)/sg13g2_sram/verilog/$$memory.v"; done; \
	  sed -e 's@//.*@@' -e 's@#.*@@' -e '/^ *$$/d' -e 's@^\([^+-]\)@$(G115_SRC)/\1@' $(G115_SRC)/rtl/ihp.f; \
	  python3 -c '$(G115_BENCH_FILES)' && echo $(G115_SRC)/tb/vcat_tb_read_loop.sv; } > $(G115_READ_LOOP)/files.f
	@echo "read-loop: running $(READ_LOOP_PLUSARGS) at $(G115_PERIOD) ns in poppy, log in $(G115_READ_LOOP)/run.log"
	@$(RUN_PREFIX) $(READ_LOOP_SIM) --top $$(python3 -c 'import json; print(json.load(open("$(G115_DESIGN)"))["bench"]["top"])') \
	  -f $(G115_READ_LOOP)/files.f $(READ_LOOP_PLUSARGS) +case_root=$(G115_SRC)/tests/cases +period_ns=$(G115_PERIOD) \
	  > $(G115_READ_LOOP)/run.log 2>&1; \
	  status=$$?; grep -E '^FIGURE (read_loop|drain)|ns a group word' $(G115_READ_LOOP)/run.log; \
	  grep -E 'ERROR|BENCH' $(G115_READ_LOOP)/run.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(G115_READ_LOOP)/run.log || grep -q 'BENCH FAIL' $(G115_READ_LOOP)/run.log; then \
	    echo "read-loop: FAIL, the bench failed on the grade's sources (exit $$status)"; exit 1; fi; \
	  grep -q 'core period $(G115_PERIOD_TEXT) ns' $(G115_READ_LOOP)/run.log || { echo "read-loop: FAIL, the run was not at $(G115_PERIOD) ns"; exit 1; }
	@awk '$$1 == "FIGURE" && $$2 ~ /^read_loop_cycles_p[0-3]_b[0-3]$$/ { banks[$$2] = $$3; if ($$3 > 7) over = over " " $$2 } \
	  END { for (bank in banks) count++; \
	        if (count != 16) { print "read-loop: FAIL, " count + 0 " of 16 banks were read"; exit 1 } \
	        if (over != "") { print "read-loop: FAIL, over 7 core cycles in" over; exit 1 } \
	        worst = 0; for (bank in banks) if (banks[bank] > worst) worst = banks[bank]; \
	        print "read-loop: PASS at $(G115_PERIOD) ns, all 16 banks read, every read returned within " worst " core cycles" }' $(G115_READ_LOOP)/run.log

# Reference synthesis of both levels on sky130_fd_sc_hd from the grade's copy, with its own file list and
# the grade's constraints at its period
G115_SKY130 ?= $(GRADE)/sky130
G115_SKY130_LIST := $(G115_SKY130)/sky130.f
G115_IHP_LIST := $(G115_SKY130)/ihp.f
G115_SKY130_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(G115_SKY130_LIST) 2>/dev/null | grep -v '^ *[-+]' | tr -s ' \t' '\n')

$(G115_SKY130)/%.f: $(G115_SRC)/applied
	@mkdir -p $(@D)
	sed -e 's@^\([^#/+ ]\)@$(G115_SRC)/\1@' $(G115_SRC)/rtl/$*.f > $@

$(G115_SKY130)/vcat_au4/1_synth.digest: $(G115_SKY130_LIST) FORCE
	$(call digest,$(G115_SKY130_LIST) $(G115_SKY130_FILES) tools/synth.tcl constraints/grade_au4_flow.sdc $(AU4_SDC),KIT=sky130hd CORE_PERIOD=$(G115_PERIOD))

$(G115_SKY130)/vcat_au4/1_synth.v: $(G115_SKY130)/vcat_au4/1_synth.digest
	@echo "synthesis: vcat_au4, sky130 reference of the 115 MHz grade"
	KIT=sky130hd CORE_PERIOD=$(G115_PERIOD) THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_au4 $(G115_SKY130_LIST) \
	  constraints/grade_au4_flow.sdc $(G115_SKY130)/vcat_au4/synth > $(G115_SKY130)/vcat_au4/1_synth.log 2>&1 || { tail -20 $(G115_SKY130)/vcat_au4/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|^worst slack' $(G115_SKY130)/vcat_au4/1_synth.log || true
	cp $(G115_SKY130)/vcat_au4/synth/synth.v $@

$(G115_SKY130)/vcat_rx/1_synth.digest: $(G115_SKY130_LIST) FORCE
	$(call digest,$(G115_SKY130_LIST) $(G115_SKY130_FILES) tools/synth.tcl constraints/grade_rx_flow.sdc $(RX_SDC),KIT=sky130hd CORE_PERIOD=$(G115_PERIOD))

$(G115_SKY130)/vcat_rx/1_synth.v: $(G115_SKY130)/vcat_rx/1_synth.digest
	@echo "synthesis: vcat_rx, sky130 reference of the 115 MHz grade, with vcat_au4 as a black box"
	KIT=sky130hd CORE_PERIOD=$(G115_PERIOD) THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_rx $(G115_SKY130_LIST) \
	  constraints/grade_rx_flow.sdc $(G115_SKY130)/vcat_rx/synth vcat_au4 > $(G115_SKY130)/vcat_rx/1_synth.log 2>&1 || { tail -20 $(G115_SKY130)/vcat_rx/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|^worst slack' $(G115_SKY130)/vcat_rx/1_synth.log || true
	cp $(G115_SKY130)/vcat_rx/synth/synth.v $@

# Figures of both kits' synthesized levels side by side
sky130-synth-g115: $(G115_SKY130)/vcat_au4/1_synth.v $(G115_SKY130)/vcat_rx/1_synth.v $(G115_BUILD)
	$(PORT_PYTHON) checks/synth_figures.py --level vcat_au4 $(G115_SKY130)/vcat_au4/1_synth.v $(G115_AU4)/1_synth.v \
	  --level vcat_rx $(G115_SKY130)/vcat_rx/1_synth.v $(G115_RX)/1_synth.v --out $(G115_CHECK_OUT)/synth_figures.rst

# Workload at the grade's period on the reference netlists and on the routed IHP top with four routed
# partitions. Both runs must say that they ran at that period.
G115_MATCH := $(G115_CHECK_OUT)/netlist_match

netlist-match-g115: $(G115_SKY130)/vcat_au4/1_synth.v $(G115_SKY130)/vcat_rx/1_synth.v $(G115_DESIGN) $(G115_BUILD)
	$(PORT_PYTHON) checks/netlist_match.py --simulator '$(MATCH_SIM)' --design $(G115_DESIGN) \
	  --plusargs '+test=workload +seed=1 +case_root=$(G115_SRC)/tests/cases +period_ns=$(G115_PERIOD)' \
	  --sky130 $(G115_SKY130)/vcat_rx/1_synth.v --sky130 $(G115_SKY130)/vcat_au4/1_synth.v \
	  --ihp $(G115_RX)/6_final.v --ihp $(G115_AU4)/6_final.v --work $(G115_MATCH)
	@for kit in sky130 ihp; do \
	  grep -q 'core period $(G115_PERIOD_TEXT) ns' $(G115_MATCH)/$$kit.log || { echo "netlist-match: FAIL, the $$kit run was not at $(G115_PERIOD) ns"; exit 1; }; \
	  sed -n 's/.*\(load: .* ns a group word.*\)/netlist-match: '"$$kit"': \1/p' $(G115_MATCH)/$$kit.log; \
	done
	@echo "netlist-match: PASS at $(G115_PERIOD) ns"

# Remap record. The grade keeps release 1.2's wrappers, whose record is doc/remap.rst, so the check shows
# that the grade's wrappers and file lists are those of release 1.2 and pairs every wrapper cell of the
# grade's netlists. A changed wrapper fails it, and the record must then be written again.
remap-g115: $(G115_SRC)/applied $(ECO2_SRC)/applied $(G115_SKY130_LIST) $(G115_IHP_LIST) $(G115_SKY130)/vcat_au4/1_synth.v $(G115_SKY130)/vcat_rx/1_synth.v $(G115_BUILD)
	@changed=0; \
	for file in rtl/ihp.f rtl/sky130.f $$({ (cd $(ECO2_SRC) && ls rtl/ihp/* rtl/sky130/*); (cd $(G115_SRC) && ls rtl/ihp/* rtl/sky130/*); } | sort -u); do \
	  if cmp -s $(ECO2_SRC)/$$file $(G115_SRC)/$$file; then continue; fi; \
	  echo "remap: $$file differs from release 1.2's"; diff $(ECO2_SRC)/$$file $(G115_SRC)/$$file | head -10; changed=1; \
	done; \
	if [ $$changed -ne 0 ]; then echo "remap: FAIL, the grade changes a wrapper or file list, so doc/remap.rst must be written again"; exit 1; fi; \
	echo "remap: the wrappers and file lists of $(G115_SRC) are release 1.2's, so doc/remap.rst stands for them"
	$(PORT_PYTHON) checks/remap.py --sky130-list $(G115_SKY130_LIST) --ihp-list $(G115_IHP_LIST) \
	  --level vcat_au4 $(G115_SKY130)/vcat_au4/1_synth.v $(G115_AU4)/6_final.v --level vcat_rx $(G115_SKY130)/vcat_rx/1_synth.v $(G115_RX)/6_final.v

# Hand-off views of both grade levels beside those of the releases, with the same names
G115_HANDOFF := $(HANDOFF)/g115
G115_AU4_HANDOFF := $(G115_HANDOFF)/vcat_au4
G115_RX_HANDOFF := $(G115_HANDOFF)/vcat_rx
G115_AU4_HANDOFF_VIEWS := $(call handoff_views,$(G115_AU4_HANDOFF),vcat_au4)
G115_RX_HANDOFF_VIEWS := $(call handoff_views,$(G115_RX_HANDOFF),vcat_rx)
G115_MANIFEST = $(HANDOFF_MANIFEST) --title-note "115 MHz grade, clk_core at $(G115_PERIOD) ns" --period clk_core=$(G115_PERIOD)

handoff-g115: $(G115_BUILD) $(G115_AU4_HANDOFF_VIEWS) $(G115_RX_HANDOFF_VIEWS)
	@failed=0; \
	  $(G115_MANIFEST) --level vcat_au4 --layout $(G115_AU4)/6_final.def $(G115_AU4_HANDOFF_VIEWS) || failed=1; \
	  $(G115_MANIFEST) --level vcat_rx --layout $(G115_RX)/6_final.def $(G115_RX_HANDOFF_VIEWS) || failed=1; \
	  if [ $$failed -ne 0 ]; then echo "handoff: FAIL, a view of the 115 MHz grade is missing or wrong"; exit 1; fi

# Partition: GDS, netlist, parasitics, and the abstract and timing models that the grade's top is built on
$(G115_AU4_HANDOFF)/vcat_au4.gds: $(G115_AU4)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(G115_AU4_HANDOFF)/vcat_au4.v: $(G115_AU4)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(G115_AU4_HANDOFF)/vcat_au4_%.spef: $(G115_AU4)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(G115_AU4_HANDOFF)/vcat_au4.lef: $(G115_AU4_VIEWS)/vcat_au4.lef
	@mkdir -p $(@D)
	cp $< $@

$(G115_AU4_HANDOFF)/vcat_au4_%.lib: $(G115_AU4_VIEWS)/vcat_au4_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Partition: constraints of each mode, a session each, the functional ones at the grade's period
$(G115_AU4)/handoff_sdc.digest: FORCE
	$(call digest,$(G115_AU4)/6_final.odb $(G115_AU4_SDC_func) $(G115_AU4_SDC_shift) $(AU4_SDC) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,CORE_PERIOD=$(G115_PERIOD))

$(foreach mode,$(HANDOFF_MODES),$(G115_AU4_HANDOFF)/vcat_au4_$(mode).sdc) &: $(G115_AU4)/handoff_sdc.digest
	@mkdir -p $(G115_AU4_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  if [ $$mode = func ]; then sdc=$(G115_AU4_SDC_func); else sdc=$(G115_AU4_SDC_shift); fi; \
	  echo "handoff: vcat_au4, 115 MHz grade, constraints of the $$mode mode from $$sdc"; \
	  CORE_PERIOD=$(G115_PERIOD) VIEW=sdc MODE=$$mode VIEW_SDC=$$sdc VIEWS=$(G115_AU4_HANDOFF) RESULTS=$(G115_AU4) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(G115_AU4)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(G115_AU4)/handoff_sdc_$$mode.log; exit 1; }; \
	done

# Top: GDS with the grade's partitions merged in, netlist and parasitics
$(G115_RX_HANDOFF)/vcat_rx.gds: $(G115_RX)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(G115_RX_HANDOFF)/vcat_rx.v: $(G115_RX)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(G115_RX_HANDOFF)/vcat_rx_%.spef: $(G115_RX)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Top: its functional constraints for the timing models, at the grade's period and without the port
# drivers, which a model would count into every arc
G115_RX_VIEW_SDC := $(G115_RX)/handoff_view.sdc
G115_RX_VIEW_FILTER := /^ *set_driving_cell /d;/^\#.*CORE_PERIOD/d;s/^set core_period .*/set core_period $(G115_PERIOD)/

$(G115_RX)/handoff_view_sdc.digest: FORCE
	$(call digest,$(G115_RX_SDC_func) constraints/vcat_rx.sdc,$(G115_RX_VIEW_FILTER))

$(G115_RX_VIEW_SDC): $(G115_RX)/handoff_view_sdc.digest
	@echo "handoff: vcat_rx, 115 MHz grade, functional constraints at $(G115_PERIOD) ns without port drivers"
	{ echo '# Top of the 115 MHz grade, functional mode for the timing models, written by make without the port drivers'; \
	  sed -e '1d' -e '/^source constraints\/vcat_rx\.sdc$$/{r constraints/vcat_rx.sdc' -e 'd}' $(G115_RX_SDC_func) \
	  | sed -e '$(G115_RX_VIEW_FILTER)'; } > $@
	@grep -q '^create_clock' $@ || { echo "handoff: $@ holds no clock"; rm -f $@; exit 1; }
	@grep -q '^set core_period $(G115_PERIOD)$$' $@ || { echo "handoff: $@ sets no core period of $(G115_PERIOD) ns"; rm -f $@; exit 1; }

# Top: abstract and timing models on the grade partition's views, a corner a session, so that no corner's
# delays leak into another's model
G115_RX_HANDOFF_MODELS := $(G115_RX_HANDOFF)/vcat_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(G115_RX_HANDOFF)/vcat_rx_$(corner).lib)

$(G115_RX)/handoff_models.digest: $(G115_RX_VIEW_SDC) FORCE
	$(call digest,$(G115_RX)/6_final.odb $(G115_RX_VIEW_SDC) $(G115_AU4_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(G115_RX_HANDOFF_MODELS) &: $(G115_RX)/handoff_models.digest
	@mkdir -p $(G115_RX_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: vcat_rx, 115 MHz grade, abstract and timing model at the $$corner corner"; \
	  VIEW=timing CORNER=$$corner VIEW_SDC=$(G115_RX_VIEW_SDC) VIEWS=$(G115_RX_HANDOFF) PARTITION_VIEWS=$(G115_AU4_VIEWS) RESULTS=$(G115_RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(G115_RX)/handoff_model_$$corner.log 2>&1 || { tail -20 $(G115_RX)/handoff_model_$$corner.log; exit 1; }; \
	done

# Top: constraints of each mode, a session each, after the models, whose slow session extracts into the
# same scratch files
$(G115_RX)/handoff_sdc.digest: FORCE
	$(call digest,$(G115_RX)/6_final.odb $(G115_RX_SDC_func) $(G115_RX_SDC_shift) $(RX_SDC) $(G115_AU4_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,CORE_PERIOD=$(G115_PERIOD))

$(foreach mode,$(HANDOFF_MODES),$(G115_RX_HANDOFF)/vcat_rx_$(mode).sdc) &: $(G115_RX)/handoff_sdc.digest | $(G115_RX_HANDOFF_MODELS)
	@mkdir -p $(G115_RX_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  if [ $$mode = func ]; then sdc=$(G115_RX_SDC_func); else sdc=$(G115_RX_SDC_shift); fi; \
	  echo "handoff: vcat_rx, 115 MHz grade, constraints of the $$mode mode from $$sdc"; \
	  CORE_PERIOD=$(G115_PERIOD) VIEW=sdc MODE=$$mode VIEW_SDC=$$sdc VIEWS=$(G115_RX_HANDOFF) PARTITION_VIEWS=$(G115_AU4_VIEWS) RESULTS=$(G115_RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(G115_RX)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(G115_RX)/handoff_sdc_$$mode.log; exit 1; }; \
	done
