# Port checks: sky130 reference synthesis with gatesyn, remap record, netlist match with poppy

SKY130 ?= $(BUILD)/sky130
SKY130_LIST ?= rtl/sky130.f
SKY130_AU4 = $(SKY130)/vcat_au4
SKY130_RX = $(SKY130)/vcat_rx
SKY130_FILES = $(shell sed -e 's@//.*@@' -e 's@\#.*@@' $(SKY130_LIST) | grep -v '^ *[-+]' | tr -s ' \t' '\n')
PORT_OUT = $(BUILD)/port
PORT_PYTHON = $(RUN_PREFIX) python3

.PHONY: sky130-synth remap netlist-match

# Reference synthesis of both levels on sky130_fd_sc_hd, with the script and constraints of the IHP build
$(SKY130_AU4)/1_synth.digest: FORCE
	$(call digest,$(SKY130_LIST) $(SKY130_FILES) tools/synth.tcl $(AU4_SDC),KIT=sky130hd)

$(SKY130_AU4)/1_synth.v: $(SKY130_AU4)/1_synth.digest
	@echo "synthesis: vcat_au4, sky130 reference"
	KIT=sky130hd THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_au4 $(SKY130_LIST) constraints/vcat_au4_flow.sdc $(SKY130_AU4)/synth > $(SKY130_AU4)/1_synth.log 2>&1 || { tail -20 $(SKY130_AU4)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|^worst slack' $(SKY130_AU4)/1_synth.log || true
	cp $(SKY130_AU4)/synth/synth.v $@

$(SKY130_RX)/1_synth.digest: FORCE
	$(call digest,$(SKY130_LIST) $(SKY130_FILES) tools/synth.tcl $(RX_SDC),KIT=sky130hd)

$(SKY130_RX)/1_synth.v: $(SKY130_RX)/1_synth.digest
	@echo "synthesis: vcat_rx, sky130 reference, with vcat_au4 as a black box"
	KIT=sky130hd THREADS=$(THREADS) $(RUN_PREFIX) $(SYNTH) tools/synth.tcl vcat_rx $(SKY130_LIST) constraints/vcat_rx_flow.sdc $(SKY130_RX)/synth vcat_au4 > $(SKY130_RX)/1_synth.log 2>&1 || { tail -20 $(SKY130_RX)/1_synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]|SDC-002|^worst slack' $(SKY130_RX)/1_synth.log || true
	cp $(SKY130_RX)/synth/synth.v $@

# Figures of both kits' synthesized levels side by side
sky130-synth: $(SKY130_AU4)/1_synth.v $(SKY130_RX)/1_synth.v
	$(PORT_PYTHON) checks/synth_figures.py --level vcat_au4 $(SKY130_AU4)/1_synth.v $(AU4)/1_synth.v \
	  --level vcat_rx $(SKY130_RX)/1_synth.v $(RX)/1_synth.v --out $(PORT_OUT)/synth_figures.rst

# Remap record from the reference netlists and the routed IHP netlists
remap: $(SKY130_AU4)/1_synth.v $(SKY130_RX)/1_synth.v
	$(PORT_PYTHON) checks/remap.py --sky130-list $(SKY130_LIST) --ihp-list rtl/ihp.f \
	  --level vcat_au4 $(SKY130_AU4)/1_synth.v $(AU4)/6_final.v --level vcat_rx $(SKY130_RX)/1_synth.v $(RX)/6_final.v \
	  --out doc/remap.rst

# Workload on the reference netlists and on the routed IHP top with four routed partitions, in the
# four-state simulator without timing
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
MATCH_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) --top $(BENCH_TOP) --seed 1 -f

netlist-match: $(SKY130_AU4)/1_synth.v $(SKY130_RX)/1_synth.v
	$(PORT_PYTHON) checks/netlist_match.py --simulator '$(MATCH_SIM)' --plusargs '+test=workload +seed=1' \
	  --sky130 $(SKY130_RX)/1_synth.v --sky130 $(SKY130_AU4)/1_synth.v --ihp $(RX)/6_final.v --ihp $(AU4)/6_final.v \
	  --work $(PORT_OUT)/netlist_match
