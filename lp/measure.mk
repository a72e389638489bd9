# Power measurement: sign-off's power check on the released layouts and on a trial, and the breakdown

# Each run of sign-off's power check writes into a folder of its own under $(POWER), which it empties first
POWER_BREAKDOWN := $(POWER)/breakdown
POWER_TRIAL_NAME ?= trial

.PHONY: power-release power-breakdown power-trial-signoff

# Release 1.2 at both levels (P1, P2) and the grade for reference (P3, P4), the partition first, since the
# top counts each partition at its own run's figure
power-release: $(ECO2_AU4)/6_final.def $(ECO2_RX)/6_final.def $(GRADE_AU4)/6_final.def $(GRADE_RX)/6_final.def
	$(SIGNOFF) signoff/vcat_au4_eco2.toml --only power --out $(POWER)/P1_vcat_au4_eco2
	$(SIGNOFF) signoff/vcat_rx_eco2.toml --only power --out $(POWER)/P2_vcat_rx_eco2
	$(SIGNOFF) signoff/vcat_au4_g115.toml --only power --out $(POWER)/P3_vcat_au4_g115
	$(SIGNOFF) signoff/vcat_rx_g115.toml --only power --out $(POWER)/P4_vcat_rx_g115

# Power by unit and class, the clock-gating table and its candidates, from those runs' own files
POWER_BREAK = $(RUN_PREFIX) python3 flow/power_breakdown.py

power-breakdown:
	$(POWER_BREAK) --level vcat_au4 --instances $(POWER)/P1_vcat_au4_eco2/power/instances.tsv --activity $(POWER)/P1_vcat_au4_eco2/activity/activity.tcl \
	  --netlist $(ECO2_AU4)/6_final.v --report $(POWER)/P1_vcat_au4_eco2/report.json --out $(POWER_BREAKDOWN)/vcat_au4
	$(POWER_BREAK) --level vcat_rx --instances $(POWER)/P2_vcat_rx_eco2/power/instances.tsv --activity $(POWER)/P2_vcat_rx_eco2/activity/activity.tcl \
	  --netlist $(ECO2_RX)/6_final.v --report $(POWER)/P2_vcat_rx_eco2/report.json --partition-report $(POWER)/P1_vcat_au4_eco2/report.json \
	  --out $(POWER_BREAKDOWN)/vcat_rx
	$(POWER_BREAK) --level vcat_au4 --instances $(POWER)/P3_vcat_au4_g115/power/instances.tsv --activity $(POWER)/P3_vcat_au4_g115/activity/activity.tcl \
	  --netlist $(GRADE_AU4)/6_final.v --report $(POWER)/P3_vcat_au4_g115/report.json --out $(POWER_BREAKDOWN)/vcat_au4_g115
	$(POWER_BREAK) --level vcat_rx --instances $(POWER)/P4_vcat_rx_g115/power/instances.tsv --activity $(POWER)/P4_vcat_rx_g115/activity/activity.tcl \
	  --netlist $(GRADE_RX)/6_final.v --report $(POWER)/P4_vcat_rx_g115/report.json --partition-report $(POWER)/P3_vcat_au4_g115/report.json \
	  --out $(POWER_BREAKDOWN)/vcat_rx_g115

# A routed trial's timing, power and IR drop at both levels, from make power-final in build/power/NAME
power-trial-signoff:
	$(SIGNOFF) lp/vcat_au4_lp_trial.toml -D trial=$(POWER_TRIAL_NAME) --only timing,power,ir --out $(POWER)/S_$(POWER_TRIAL_NAME)_au4
	$(SIGNOFF) lp/vcat_rx_lp_trial.toml -D trial=$(POWER_TRIAL_NAME) --only timing,power,ir --out $(POWER)/S_$(POWER_TRIAL_NAME)_rx

# The routed trial: the trial's sources, the partition as the grade's flow lays it at 9.71 ns and the top
# with the trial's clock gates, in build/power/trial
.PHONY: power-trial
power-trial: lp-src
	$(MAKE) --no-print-directory power-final POWER_TRIAL=$(POWER)/$(POWER_TRIAL_NAME) POWER_LIST=$(LP_LIST)

# The project's own checks on the routed trial: scan shift through every chain, the four-state reset and
# flat timing with insertion delay and skew at three corners, each as the release runs it
POWER_TRIAL_DIR = $(POWER)/$(POWER_TRIAL_NAME)
POWER_TRIAL_CHECKS = $(POWER_TRIAL_DIR)/checks

.PHONY: power-trial-checks
power-trial-checks:
	$(CHECK_PYTHON) checks/scan_shift.py --top vcat_au4 --netlist $(POWER_TRIAL_DIR)/vcat_au4/6_final.v \
	  --work $(POWER_TRIAL_CHECKS)/scan_shift_au4 --threads $(THREADS)
	$(CHECK_PYTHON) checks/scan_shift.py --top vcat_rx --netlist $(POWER_TRIAL_DIR)/vcat_rx/6_final.v \
	  --netlist $(POWER_TRIAL_DIR)/vcat_au4/6_final.v --work $(POWER_TRIAL_CHECKS)/scan_shift_rx --threads $(THREADS)
	$(CHECK_PYTHON) checks/four_state.py --simulator '$(FOUR_STATE_SIM)' --netlist $(POWER_TRIAL_DIR)/vcat_rx/6_final.v \
	  --netlist $(POWER_TRIAL_DIR)/vcat_au4/6_final.v --work $(POWER_TRIAL_CHECKS)/four_state_rx
	$(CHECK_PYTHON) checks/flat_timing.py --runner '$(PNR) -threads $(THREADS) -exit' --top vcat_au4 \
	  --netlist $(POWER_TRIAL_DIR)/vcat_au4/6_final.v --spef '$(POWER_TRIAL_DIR)/vcat_au4/6_final_{corner}.spef' \
	  --corners slow typ fast --work $(POWER_TRIAL_CHECKS)/flat_timing_au4
	$(CHECK_PYTHON) checks/flat_timing.py --runner '$(PNR) -threads $(THREADS) -exit' --top vcat_rx \
	  --netlist $(POWER_TRIAL_DIR)/vcat_rx/6_final.v --netlist $(POWER_TRIAL_DIR)/vcat_au4/6_final.v \
	  --spef '$(POWER_TRIAL_DIR)/vcat_rx/6_final_{corner}.spef' --block vcat_au4 \
	  --block-spef '$(POWER_TRIAL_DIR)/vcat_au4/6_final_{corner}.spef' --corners slow typ fast \
	  --work $(POWER_TRIAL_CHECKS)/flat_timing_rx
