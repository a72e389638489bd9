# Read-loop probe run of the top's testbench in poppy

READ_LOOP := $(BUILD)/read_loop
READ_LOOP_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
READ_LOOP_MEMORIES = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
READ_LOOP_PLUSARGS = +test=workload +seed=1
READ_LOOP_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) --seed 1

# design files, bench files, the probe, and the clock period of the first clock
READ_LOOP_LIST = import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))
READ_LOOP_TOP = import json; print(json.load(open("design.json"))["bench"]["top"])
READ_LOOP_PERIOD = import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])

.PHONY: read-loop

read-loop:
	@mkdir -p $(READ_LOOP)
	@echo "read-loop: listing the RTL, the testbench and the probe in $(READ_LOOP)/files.f"
	@{ echo "+define+FUNCTIONAL"; \
	  echo "-v $(READ_LOOP_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(READ_LOOP_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  for memory in $(READ_LOOP_MEMORIES); do echo "-v $(READ_LOOP_KIT)/sg13g2_sram/verilog/$$memory.v"; done; \
	  python3 -c '$(READ_LOOP_LIST)' && echo tb/vcat_tb_read_loop.sv; } > $(READ_LOOP)/files.f
	@echo "read-loop: running $(READ_LOOP_PLUSARGS) in poppy, log in $(READ_LOOP)/run.log"
	@$(RUN_PREFIX) $(READ_LOOP_SIM) --top $$(python3 -c '$(READ_LOOP_TOP)') -f $(READ_LOOP)/files.f \
	  $(READ_LOOP_PLUSARGS) +period_ns=$$(python3 -c '$(READ_LOOP_PERIOD)') > $(READ_LOOP)/run.log 2>&1; \
	  status=$$?; grep -E '^FIGURE (read_loop|drain)' $(READ_LOOP)/run.log; \
	  grep -E 'ERROR|BENCH' $(READ_LOOP)/run.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(READ_LOOP)/run.log || grep -q 'BENCH FAIL' $(READ_LOOP)/run.log; then \
	    echo "read-loop: FAIL, the bench failed (exit $$status)"; exit 1; fi
	@awk '$$1 == "FIGURE" && $$2 == "read_loop_cycles" { seen = 1; worst = $$3 } \
	  $$1 == "FIGURE" && $$2 ~ /^read_loop_/ && $$3 > 7 { print "read-loop: FAIL, " $$2 " is " $$3 " core cycles, over 7"; over = 1 } \
	  END { if (!seen) { print "read-loop: FAIL, no FIGURE read_loop_cycles"; exit 1 } \
	        if (over || worst > 7) exit 1; \
	        print "read-loop: PASS, every read returned within " worst " core cycles" }' $(READ_LOOP)/run.log
