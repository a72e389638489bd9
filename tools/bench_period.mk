# Testbench runs of ECO 2 at a chosen core period, in poppy

# The twelve runs of vcat_rx_eco2 with the read loop probe, THREADS at a time
PERIOD_NS ?=
BENCH_PERIOD = $(ECO2)/bench_period/$(PERIOD_NS)
BENCH_PERIOD_DESIGN := $(ECO2)/designs/vcat_rx_eco2.json
BENCH_PERIOD_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
BENCH_PERIOD_MEMORIES = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
BENCH_PERIOD_SIM = poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads 1

# design and bench files, top, and each run as its name and plusargs
BENCH_PERIOD_LIST = import json; d = json.load(open("$(BENCH_PERIOD_DESIGN)")); print("\n".join(d["files"] + d["bench"]["files"]))
BENCH_PERIOD_TOP = import json; print(json.load(open("$(BENCH_PERIOD_DESIGN)"))["bench"]["top"])
BENCH_PERIOD_RUNS = import json; runs = json.load(open("$(BENCH_PERIOD_DESIGN)"))["bench"]["plusargs"]; \
  print("\n".join(",".join(w[1:] for w in r.split() if not w.startswith("+case_root=")) + " " + r for r in runs))

.PHONY: bench-period

bench-period: $(ECO2_SRC)/applied $(BENCH_PERIOD_DESIGN)
	@test -n "$(PERIOD_NS)" || { echo "bench-period: FAIL, give the core period, for example PERIOD_NS=8.70"; exit 1; }
	@rm -rf $(BENCH_PERIOD)
	@mkdir -p $(BENCH_PERIOD)
	@echo "bench-period: listing ECO 2's RTL, testbench and read loop probe in $(BENCH_PERIOD)/files.f"
	@{ echo "+define+FUNCTIONAL"; \
	  echo "-v $(BENCH_PERIOD_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(BENCH_PERIOD_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  for memory in $(BENCH_PERIOD_MEMORIES); do echo "-v $(BENCH_PERIOD_KIT)/sg13g2_sram/verilog/$$memory.v"; done; \
	  python3 -c '$(BENCH_PERIOD_LIST)' && echo $(ECO2_SRC)/tb/vcat_tb_read_loop.sv; } > $(BENCH_PERIOD)/files.f
	@python3 -c '$(BENCH_PERIOD_RUNS)' > $(BENCH_PERIOD)/runs.txt
	@test $$(wc -l < $(BENCH_PERIOD)/runs.txt) -eq 12 || { echo "bench-period: FAIL, the design lists $$(wc -l < $(BENCH_PERIOD)/runs.txt) runs, not 12"; exit 1; }
	@echo "bench-period: 12 runs at a core period of $(PERIOD_NS) ns, $(THREADS) at a time, logs in $(BENCH_PERIOD)"

	@# Run each with the simulator's seed set to the run's own, and keep its exit status beside its log.
	@top=$$(python3 -c '$(BENCH_PERIOD_TOP)'); \
	  xargs -P $(THREADS) -L 1 sh -c 'name=$$0; seed=$${name##*seed=}; \
	    echo "bench-period: $$name started"; \
	    $(RUN_PREFIX) $(BENCH_PERIOD_SIM) --seed $$seed --top '"$$top"' -f $(BENCH_PERIOD)/files.f "$$@" \
	      +period_ns=$(PERIOD_NS) > $(BENCH_PERIOD)/$$name.log 2>&1; \
	    echo $$? > $(BENCH_PERIOD)/$$name.status' < $(BENCH_PERIOD)/runs.txt

	@# A run passes when it exits with 0, prints BENCH PASS and no ERROR, and its read loop held 7 cycles.
	@failed=0; \
	  while read -r name args; do \
	    log=$(BENCH_PERIOD)/$$name.log; status=$$(cat $(BENCH_PERIOD)/$$name.status 2>/dev/null || echo none); \
	    errors=$$(grep -c 'ERROR' $$log); \
	    figures=$$(grep -E '^FIGURE (load_cycles|load_words|drain_cycles|drain_words|cycles|read_loop_cycles) ' $$log | sed 's/^FIGURE //' | tr '\n' ',' | sed 's/,$$//; s/,/, /g'); \
	    figures="$$figures$$(sed -n 's/.*load: \([0-9.]*\) ns a group word.*/, load \1 ns a word/p' $$log)"; \
	    if [ "$$status" = 0 ] && [ $$errors -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
	       && grep -q '^FIGURE read_loop_cycles [0-7]$$' $$log; then \
	      echo "bench-period: $$name PASS ($$figures)"; \
	    else \
	      grep 'ERROR' $$log | head -5; tail -3 $$log; \
	      echo "bench-period: $$name FAIL (exit $$status, $$errors errors)"; failed=$$((failed + 1)); \
	    fi; \
	  done < $(BENCH_PERIOD)/runs.txt; \
	  if [ $$failed -gt 0 ]; then echo "bench-period: FAIL, $$failed of 12 runs failed at $(PERIOD_NS) ns"; exit 1; fi; \
	  echo "bench-period: PASS, all 12 runs at $(PERIOD_NS) ns"
