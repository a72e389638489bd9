# Known misses of the top's testbench, run in poppy

# KNOWN_MISS_ECO picks the patched copy: 1 for release 1.1 (build/eco1/src), 2 for ECO 2
# (build/eco2/src), 3 for ECO 3 (build/eco3/src), 4 for ECO 4 (build/eco4/src). Each copy has its
# own cases and listed lines.
KNOWN_MISS_ECO = 1
KNOWN_MISS_TAG = $(if $(filter 2 3 4,$(KNOWN_MISS_ECO)),eco$(KNOWN_MISS_ECO)_)
KNOWN_MISS = $(BUILD)/$(if $(KNOWN_MISS_TAG),eco$(KNOWN_MISS_ECO)/)known_miss
KNOWN_MISS_SRC = $(if $(KNOWN_MISS_TAG),$(ECO$(KNOWN_MISS_ECO)_SRC),$(ECO1_SRC))
KNOWN_MISS_COPY = eco$(KNOWN_MISS_ECO)-src
KNOWN_MISS_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
KNOWN_MISS_MEMORIES = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
KNOWN_MISS_CASES_1 = lcas_lag lcas_race
KNOWN_MISS_CASES_2 = lcas_lag lcas_race lcas_relock lag_core lag_reset mode_ahead
KNOWN_MISS_CASES_3 = mfi_error mfi_zero mfi_relock mfi_silence
KNOWN_MISS_CASES_4 = mfi_packet
KNOWN_MISS_CASES = $(KNOWN_MISS_CASES_$(KNOWN_MISS_ECO))

# Seed and failing lines of each case, without their time stamps. A case fails as listed when
# its ERROR lines are exactly these.
KNOWN_MISS_SEED_lcas_lag = 3
KNOWN_MISS_LINES_lcas_lag = \
  'ERROR: frame 3 (600 bytes) not delivered, frame 5 came instead' \
  'ERROR: read tag 21 (target 0 address 0017): value 00000001, expected 00000000 under mask ffffffff'

# The frame that arrives after a loss in lcas_race moves with the line clock's phase, so its
# lines hold for its own seed alone.
KNOWN_MISS_SEED_lcas_race = 3
KNOWN_MISS_LINES_lcas_race = \
  'ERROR: frame 3 (600 bytes) not delivered, frame 9 came instead' \
  'ERROR: read tag 04 (target 0 address 0003): value 00d80031, expected 00000041 under mask f000ffff' \
  'ERROR: frame 12 (154 bytes) not delivered, frame 19 came instead'

# ECO 2's copy carries the cases of the faults that ECO 2 fixes, which run in sign-off's runs
# too. Their lines are those of release 1.1's RTL under ECO 2's testbench (eco/eco2/rtl.patch left
# out), so a copy without the fixes fails as listed and one with them passes.
KNOWN_MISS_SEED_eco2_lcas_lag = 3
KNOWN_MISS_LINES_eco2_lcas_lag = \
  'ERROR: frame 4 (138 bytes) not delivered, frame 6 came instead' \
  'ERROR: read tag 17 (target 0 address 0011): value 00000001, expected 00000000 under mask ffffffff' \
  'ERROR: read tag 18 (target 0 address 0017): value 00000001, expected 00000000 under mask ffffffff'

KNOWN_MISS_SEED_eco2_lcas_race = 3
KNOWN_MISS_LINES_eco2_lcas_race = \
  'ERROR: read tag 00 (target 0 address 0029): value 00003035, expected 00003037 under mask 0000ffff' \
  'ERROR: read tag 01 (target 0 address 0003): value 00980031, expected 00000041 under mask f000ffff' \
  'ERROR: frame 4 (138 bytes) not delivered, frame 16 came instead' \
  'ERROR: frame 21 (205 bytes) not delivered, frame 24 came instead' \
  'ERROR: read tag 17 (target 0 address 0011): value 00000003, expected 00000000 under mask ffffffff'

KNOWN_MISS_SEED_eco2_lcas_relock = 3
KNOWN_MISS_LINES_eco2_lcas_relock = \
  'ERROR: frame 8 (164 bytes) not delivered, frame 11 came instead' \
  'ERROR: read tag 07 (target 0 address 0011): value 00000001, expected 00000000 under mask ffffffff' \
  'ERROR: read tag 08 (target 0 address 0017): value 00000001, expected 00000000 under mask ffffffff'

KNOWN_MISS_SEED_eco2_lag_core = 3
KNOWN_MISS_LINES_eco2_lag_core = \
  'ERROR: frame 8 (64 bytes) not delivered, frame 11 came instead' \
  'ERROR: read tag 06 (target 0 address 0011): value 00000001, expected 00000000 under mask ffffffff' \
  'ERROR: read tag 07 (target 0 address 0017): value 00000001, expected 00000000 under mask ffffffff'

KNOWN_MISS_SEED_eco2_lag_reset = 3
KNOWN_MISS_LINES_eco2_lag_reset = \
  'ERROR: frame 16 (150 bytes) not delivered, frame 19 came instead' \
  'ERROR: read tag 06 (target 0 address 0011): value 00000001, expected 00000000 under mask ffffffff' \
  'ERROR: lag_reset: 1 alignment losses from the LCAS add of member 3, which lags the payload members'

KNOWN_MISS_SEED_eco2_mode_ahead = 8
KNOWN_MISS_LINES_eco2_mode_ahead = \
  'ERROR: mode_ahead: 44 group words of the realigned frame delivered by line cycle 1795, while partition 0'"'"'s member had written 9 words of it: words not yet written were read' \
  'ERROR: mode_ahead: 5 alignment losses from the change of mode to the bound, expected the one of the change itself' \
  'ERROR: mode_ahead: partition 0 member 0 counted 7 overflows after the change of mode; the reader passed its writer' \
  'ERROR: read tag 03 (target 0 address 0003): value 00000000, expected 00000021 under mask f000ffff' \
  'ERROR: read tag 04 (target 0 address 0004): value 00000000, expected 00000002 under mask ffffffff' \
  'ERROR: read tag 08 (target 1 address 0018): value 00000009, expected 00000000 under mask ffffffff' \
  'ERROR: 3 listed frames that must come are missing, the first is frame 13 (64 bytes)'

# ECO 3's copy carries the cases of the faults that ECO 3 fixes, each at the seed of the run that
# chains it. Their lines are those of release 1.2's RTL under ECO 3's testbench (eco/eco3/rtl.patch
# left out).
KNOWN_MISS_SEED_eco3_mfi_error = 12
KNOWN_MISS_LINES_eco3_mfi_error = \
  'ERROR: mfi_error: partition 1 member 0 MFI errors rose by 2, expected exactly 1' \
  'ERROR: mfi_error: alignment losses rose by 2, expected exactly 0' \
  'ERROR: frame 15 (67 bytes) not delivered, frame 19 came instead' \
  'ERROR: read tag 13 (target 2 address 0016): value 00000002, expected 00000001 under mask ffffffff' \
  'ERROR: read tag 19 (target 0 address 0017): value 00000002, expected 00000000 under mask ffffffff' \
  'ERROR: mfi_error: alignment losses to the end rose by 2, expected exactly 0'

KNOWN_MISS_SEED_eco3_mfi_zero = 12
KNOWN_MISS_LINES_eco3_mfi_zero = \
  'ERROR: mfi_zero: partition 1 member 0 MFI errors rose by 2, expected exactly 1' \
  'ERROR: mfi_zero: alignment losses rose by 3, expected exactly 0' \
  'ERROR: mfi_zero: the group left alignment for one errored H4 byte' \
  'ERROR: read tag 03 (target 0 address 0003): value 00000000, expected 00000021 under mask f000ffff' \
  'ERROR: read tag 04 (target 0 address 0004): value 00000000, expected 00000002 under mask ffffffff' \
  'ERROR: read tag 13 (target 2 address 0016): value 00000003, expected 00000001 under mask ffffffff' \
  'ERROR: read tag 19 (target 0 address 0017): value 00000009, expected 00000000 under mask ffffffff' \
  'ERROR: 4 listed frames that must come are missing, the first is frame 18 (96 bytes)' \
  'ERROR: mfi_zero: alignment losses to the end rose by 9, expected exactly 0' \
  'ERROR: mfi_zero: the group is not aligned at the end'

KNOWN_MISS_SEED_eco3_mfi_relock = 6
KNOWN_MISS_LINES_eco3_mfi_relock = \
  'ERROR: mfi_relock: partition 1 member 0 is locked at line cycle 3143 with H4 MFI 063, after its loss of lock at 2911 and before the first frame that brings it a whole MFI2 again, at 4067' \
  'ERROR: mfi_relock: the group is not aligned at line cycle 4299, past the bound 4297' \
  'ERROR: mfi_relock: the group left alignment again at line cycle 4367, after the bound 4297' \
  'ERROR: mfi_relock: the group left alignment again at line cycle 4435, after the bound 4297' \
  'ERROR: mfi_relock: the group left alignment again at line cycle 4503, after the bound 4297' \
  'ERROR: mfi_relock: the group left alignment again at line cycle 4571, after the bound 4297' \
  'ERROR: read tag 13 (target 2 address 0016): value 00000005, expected 00000004 under mask ffffffff' \
  'ERROR: mfi_relock: partition 1 member 0 MFI errors rose by 5, expected exactly 4' \
  'ERROR: mfi_relock: alignment losses from the bound to the end rose by 13, expected exactly 0' \
  'ERROR: mfi_relock: alignment losses rose by 31, expected exactly 1'

KNOWN_MISS_SEED_eco3_mfi_silence = 11
KNOWN_MISS_LINES_eco3_mfi_silence = \
  'ERROR: mfi_silence: partition 1 member 0 is locked at line cycle 4095 with H4 MFI 081, after its loss of lock at 4067 and before the first frame that brings it a whole MFI2 again, at 5155' \
  'ERROR: read tag 13 (target 2 address 0016): value 00000001, expected 00000002 under mask ffffffff' \
  'ERROR: read tag 16 (target 2 address 0019): value 00000000, expected 00000001 under mask ffffffff' \
  'ERROR: mfi_silence: partition 1 member 0 losses of multiframe rose by 0, expected exactly 1' \
  'ERROR: mfi_silence: partition 1 member 0 MFI errors rose by 1, expected exactly 2'

# ECO 4's copy carries the case of the fault that ECO 4 fixes, at the seed of the run that chains
# it. Its lines are those of ECO 3's RTL under ECO 4's testbench (eco/eco4/rtl.patch left out).
KNOWN_MISS_SEED_eco4_mfi_packet = 8
KNOWN_MISS_LINES_eco4_mfi_packet = \
  'ERROR: mfi_packet byte 1: partition 1 member 0 CRC errors rose by 1, expected exactly 0' \
  'ERROR: mfi_packet byte 2: partition 1 member 0 CRC errors rose by 1, expected exactly 0' \
  'ERROR: read tag 14 (target 2 address 0017): value 00000002, expected 00000000 under mask ffffffff'

# design and bench files of the patched copy
KNOWN_MISS_LIST = import json; d = json.load(open("design.json")); print("\n".join("$(KNOWN_MISS_SRC)/" + f for f in d["files"] + d["bench"]["files"]))
KNOWN_MISS_TOP = import json; print(json.load(open("design.json"))["bench"]["top"])
KNOWN_MISS_PERIOD = import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])

.PHONY: known-misses
# Keep going after a failing case, so that it does not hide the cases after it.
known-misses: $(KNOWN_MISS_COPY)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k KNOWN_MISS_ECO=$(KNOWN_MISS_ECO) \
	  $(addprefix known-miss-,$(KNOWN_MISS_CASES))

# Only a pass exits with 0, so the target fails while a miss stands. A failing case is
# compared with its listed lines, and a run that did not finish is reported as such.
known-miss-%: $(KNOWN_MISS_COPY)
	@test -n "$(KNOWN_MISS_SEED_$(KNOWN_MISS_TAG)$*)" || { echo "known-misses: $* has no seed listed"; exit 1; }
	@mkdir -p $(KNOWN_MISS)
	@{ echo "+define+FUNCTIONAL"; \
	  echo "-v $(KNOWN_MISS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	  echo "-v $(KNOWN_MISS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	  for memory in $(KNOWN_MISS_MEMORIES); do echo "-v $(KNOWN_MISS_KIT)/sg13g2_sram/verilog/$$memory.v"; done; \
	  python3 -c '$(KNOWN_MISS_LIST)'; } > $(KNOWN_MISS)/$*.f
	@echo "known-misses: $* on $(KNOWN_MISS_SRC), seed $(KNOWN_MISS_SEED_$(KNOWN_MISS_TAG)$*), in poppy, log in $(KNOWN_MISS)/$*.log"
	@$(RUN_PREFIX) poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
	  --seed $(KNOWN_MISS_SEED_$(KNOWN_MISS_TAG)$*) --top $$(python3 -c '$(KNOWN_MISS_TOP)') -f $(KNOWN_MISS)/$*.f \
	  +test=$* +seed=$(KNOWN_MISS_SEED_$(KNOWN_MISS_TAG)$*) +case_root=$(KNOWN_MISS_SRC)/tests/cases \
	  +period_ns=$$(python3 -c '$(KNOWN_MISS_PERIOD)') > $(KNOWN_MISS)/$*.log 2>&1; \
	  status=$$?; \
	  grep -E 'ERROR|BENCH' $(KNOWN_MISS)/$*.log | head -20; \
	  errors=$$(grep -c 'ERROR' $(KNOWN_MISS)/$*.log); \
	  if [ $$status -eq 0 ] && [ $$errors -eq 0 ] && grep -q '^BENCH PASS' $(KNOWN_MISS)/$*.log; then \
	    echo "known-misses: $* passes"; exit 0; fi; \
	  if ! grep -q '^BENCH FAIL' $(KNOWN_MISS)/$*.log; then \
	    tail -5 $(KNOWN_MISS)/$*.log; \
	    echo "known-misses: $* FAILS, the run did not finish (exit $$status)"; exit 1; fi; \
	  grep 'ERROR' $(KNOWN_MISS)/$*.log | sed 's/^\[[^]]*\] //' > $(KNOWN_MISS)/$*.seen; \
	  $(if $(KNOWN_MISS_LINES_$(KNOWN_MISS_TAG)$*),printf '%s\n' $(KNOWN_MISS_LINES_$(KNOWN_MISS_TAG)$*),true) > $(KNOWN_MISS)/$*.listed; \
	  if cmp -s $(KNOWN_MISS)/$*.seen $(KNOWN_MISS)/$*.listed; then \
	    echo "known-misses: $* FAILS as listed ($$errors errors)"; \
	  else \
	    diff $(KNOWN_MISS)/$*.listed $(KNOWN_MISS)/$*.seen | sed -n 's/^</known-misses: listed, not seen:/p; s/^>/known-misses: seen, not listed:/p'; \
	    echo "known-misses: $* FAILS, not as listed ($$errors errors)"; \
	  fi; \
	  exit 1

# The case drain_pair against a one-line fault of the read scheduler: with the two selected members'
# ends taken together (&) instead of either (|) in last_index, a group of two payload members never
# plans its frame switch, and its drain loses cycles at the switch. drain-pair-fault runs the case
# on each patched copy as it is, where it must pass, and with the fault put into a copy of its RTL,
# where it must fail with the drain's error line alone. The seed is that of the gfp run, which
# chains the case. CI builds the copies first and sets DRAIN_PAIR_FAULT_DEPS empty, so that no two
# make calls rebuild a copy side by side.
DRAIN_PAIR_FAULT = $(BUILD)/drain_pair_fault
DRAIN_PAIR_FAULT_COPIES = 3 4
DRAIN_PAIR_FAULT_SEED = 4
DRAIN_PAIR_FAULT_DEPS = eco%-src
DRAIN_PAIR_FAULT_GOOD = assign last_index = |((select_current | select_next) & ends)
DRAIN_PAIR_FAULT_BAD = assign last_index = |((select_current & select_next) & ends)
DRAIN_PAIR_FAULT_ERROR = ^ERROR: drain_pair: [0-9]+ cycles for [0-9]+ group words is slower than one word a cycle$$
# design files from the copy named first, bench files from the patched copy
DRAIN_PAIR_FAULT_LIST = import json, sys; d = json.load(open("design.json")); print("\n".join([sys.argv[1] + "/" + f for f in d["files"]] + [sys.argv[2] + "/" + f for f in d["bench"]["files"]]))

.PHONY: drain-pair-fault
drain-pair-fault: $(addprefix drain-pair-fault-,$(DRAIN_PAIR_FAULT_COPIES))
	@echo "drain-pair-fault: drain_pair passes on copies $(DRAIN_PAIR_FAULT_COPIES) and fails on each with the fault"

drain-pair-fault-%: $(DRAIN_PAIR_FAULT_DEPS)
	@set -e; out=$(DRAIN_PAIR_FAULT)/eco$*; src=$(ECO$*_SRC); file=rtl/top/vcat_read_scheduler.sv; \
	  test -f $$src/applied || { echo "drain-pair-fault: $$src is not built"; exit 1; }; \
	  rm -rf $$out; mkdir -p $$out/faulty; cp -r $$src/rtl $$out/faulty/; \
	  test "$$(grep -cF '$(DRAIN_PAIR_FAULT_GOOD)' $$out/faulty/$$file)" = 1 || \
	    { echo "drain-pair-fault: $$src/$$file does not hold the line of last_index once"; exit 1; }; \
	  sed -i 's@$(DRAIN_PAIR_FAULT_GOOD)@$(subst &,\&,$(DRAIN_PAIR_FAULT_BAD))@' $$out/faulty/$$file; \
	  test "$$(diff $$src/$$file $$out/faulty/$$file | grep -c '^>')" = 1 || \
	    { echo "drain-pair-fault: the fault did not change exactly one line"; exit 1; }; \
	  for run in clean faulty; do \
	    rtl=$$src; if [ $$run = faulty ]; then rtl=$$out/faulty; fi; \
	    { echo "+define+FUNCTIONAL"; \
	      echo "-v $(KNOWN_MISS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v"; \
	      echo "-v $(KNOWN_MISS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v"; \
	      for memory in $(KNOWN_MISS_MEMORIES); do echo "-v $(KNOWN_MISS_KIT)/sg13g2_sram/verilog/$$memory.v"; done; \
	      python3 -c '$(DRAIN_PAIR_FAULT_LIST)' $$rtl $$src; } > $$out/$$run.f; \
	    status=0; $(RUN_PREFIX) poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) \
	      --seed $(DRAIN_PAIR_FAULT_SEED) --top $$(python3 -c '$(KNOWN_MISS_TOP)') -f $$out/$$run.f \
	      +test=drain_pair +seed=$(DRAIN_PAIR_FAULT_SEED) +case_root=$$src/tests/cases \
	      +period_ns=$$(python3 -c '$(KNOWN_MISS_PERIOD)') > $$out/$$run.log 2>&1 || status=$$?; \
	    grep -E '^\[.*\] ERROR|^BENCH|drain_pair: drain of' $$out/$$run.log | sed 's/^\[[^]]*\] //' | sed "s/^/drain-pair-fault: eco$* $$run: /"; \
	    grep '\] ERROR' $$out/$$run.log | sed 's/^\[[^]]*\] //' > $$out/$$run.errors || true; \
	    if [ $$run = clean ]; then \
	      if [ $$status -ne 0 ] || [ -s $$out/$$run.errors ] || ! grep -q '^BENCH PASS' $$out/$$run.log; then \
	        echo "drain-pair-fault: FAIL, drain_pair does not pass on $$src (exit $$status)"; exit 1; fi; \
	    else \
	      if ! grep -q '^BENCH FAIL' $$out/$$run.log; then \
	        tail -5 $$out/$$run.log; echo "drain-pair-fault: FAIL, the faulty run did not end in BENCH FAIL (exit $$status)"; exit 1; fi; \
	      if [ "$$(wc -l < $$out/$$run.errors)" != 1 ] || ! grep -Eq '$(DRAIN_PAIR_FAULT_ERROR)' $$out/$$run.errors; then \
	        echo "drain-pair-fault: FAIL, the faulty run did not fail with the drain's error line alone"; exit 1; fi; \
	    fi; \
	  done; \
	  echo "drain-pair-fault: eco$* passes as it is and fails with the fault"
