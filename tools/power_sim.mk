# Power on the workload: poppy's workload run on a netlist, and the power report in laypnr

# The run: level, stage database, netlist and output folder. The stage follows the database's name (3_place,
# 4_cts or 6_final), and a placed or clock-tree database gets its netlist written by the layout tool. Any
# other database needs POWER_STAGE, and a routed one POWER_SPEF and POWER_NETLIST.
POWER_LEVEL ?= vcat_au4
POWER_OUT ?= $(BUILD)/power/$(POWER_LEVEL)
POWER_DB ?= $(ECO2)/$(POWER_LEVEL)/6_final.odb
POWER_DB_NAME = $(basename $(notdir $(POWER_DB)))
POWER_STAGE ?= $(if $(filter 3_place,$(POWER_DB_NAME)),place,$(if $(filter 4_cts,$(POWER_DB_NAME)),cts,$(if $(filter 6_final,$(POWER_DB_NAME)),route)))
POWER_SPEF ?= $(if $(filter 6_final,$(POWER_DB_NAME)),$(dir $(POWER_DB))6_final_typ.spef)
POWER_NETLIST ?= $(if $(filter 6_final,$(POWER_DB_NAME)),$(dir $(POWER_DB))6_final.v,$(POWER_OUT)/netlist.v)
POWER_DESIGN ?= $(ECO2)/designs/$(POWER_LEVEL)_eco2.json

# The top runs with the partitions' netlists inside and reads the partition's views
POWER_PARTITION_NETLIST ?= $(ECO2_AU4)/6_final.v
POWER_VIEWS ?= $(ECO2_AU4)/final_views
POWER_PARTITION_FIGURES ?=

# Another run's dump may stand in for this run's own
POWER_ACTIVITY ?= $(POWER_OUT)/activity.vcd.gz

# laypnr reads the database; openroad, which cannot, reads the DEF written beside it
POWER_TOOL ?= laypnr

ifeq ($(POWER_LEVEL),vcat_rx)
POWER_NETLISTS = $(POWER_NETLIST) $(POWER_PARTITION_NETLIST)
POWER_SETTINGS ?= $(RX_SETTINGS)
POWER_SDC_FILES = $(RX_SDC)
POWER_VIEW_FILES = $(POWER_VIEWS)/vcat_au4.lef $(POWER_VIEWS)/vcat_au4_typ.lib
POWER_VIEW_ENV = PARTITION_VIEWS=$(POWER_VIEWS)
else
POWER_NETLISTS = $(POWER_NETLIST)
POWER_SETTINGS ?= $(AU4_SETTINGS)
POWER_SDC_FILES = $(AU4_SDC)
POWER_VIEW_FILES =
POWER_VIEW_ENV =
endif

# The workload run of the level's design description, as sign-off runs it: its bench, its first run with
# +test=workload, the core clock's period and the instance that sign-off measures
POWER_READ_DESIGN = python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; print($(1))' $(POWER_DESIGN)
POWER_BENCH_TOP = $(shell $(call POWER_READ_DESIGN,bench["top"]))
POWER_BENCH_FILES = $(shell $(call POWER_READ_DESIGN," ".join(bench["files"])))
POWER_DESIGN_FILES = $(shell $(call POWER_READ_DESIGN," ".join(design["files"])))
POWER_PLUSARGS = $(shell $(call POWER_READ_DESIGN,[run for run in bench["plusargs"] if "+test=workload" in run.split()][0] \
  + " +period_ns=%g" % [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core"][0]))
POWER_SCOPE ?= $(shell $(call POWER_READ_DESIGN,bench["top"] + "." + (bench.get("instance") or "dut")))

# The kit's functional cell and SRAM models, and the simulator without timing
POWER_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_MODELS = $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
POWER_SIM = $(RUN_PREFIX) poppy sim -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(THREADS) --seed 1

POWER_SIM_INPUTS = $(POWER_DESIGN) $(POWER_NETLISTS) $(POWER_DESIGN_FILES) $(POWER_BENCH_FILES) $(POWER_MODELS) flow/power_dump.sv

POWER_REPORT_DB = $(if $(filter openroad,$(POWER_TOOL)),$(basename $(POWER_DB)).def,$(POWER_DB))
POWER_REPORT_RUN = $(if $(filter openroad,$(POWER_TOOL)),$(RUN_PREFIX) openroad -no_splash -no_init -threads $(THREADS) -exit,$(PNR_RUN))
POWER_REPORT_ENV = $(POWER_VIEW_ENV) CORNER=typ SETTINGS=$(POWER_SETTINGS) POWER_OUT=$(POWER_OUT) POWER_DB=$(POWER_REPORT_DB) \
  POWER_STAGE=$(POWER_STAGE) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_SCOPE=$(POWER_SCOPE) \
  POWER_PARTITION_FIGURES=$(POWER_PARTITION_FIGURES)
POWER_REPORT_INPUTS = $(POWER_REPORT_DB) $(POWER_SPEF) $(POWER_ACTIVITY) flow/power_report.tcl flow/libraries.tcl \
  flow/read_constraints.tcl flow/wire_rc.tcl $(POWER_SETTINGS) $(POWER_SDC_FILES) $(POWER_VIEW_FILES) $(POWER_PARTITION_FIGURES)

.PHONY: power-estimate power-activity
power-estimate: $(POWER_OUT)/power.summary
power-activity: $(POWER_ACTIVITY)

# Netlist of a placed or clock-tree database
$(POWER_OUT)/netlist.digest: FORCE
	@test -n "$(POWER_STAGE)" || { echo "power: $(POWER_DB) is of no stage that its name tells, so POWER_STAGE must name it"; exit 1; }
	$(call digest,$(POWER_DB) flow/libraries.tcl $(POWER_VIEW_FILES),)

$(POWER_OUT)/netlist.v: $(POWER_OUT)/netlist.digest
	@echo "power: netlist of $(POWER_DB)"
	printf 'source flow/libraries.tcl\nread_db %s\nwrite_verilog %s\n' $(POWER_DB) $@ > $(POWER_OUT)/netlist.tcl
	$(POWER_VIEW_ENV) $(PNR_RUN) $(POWER_OUT)/netlist.tcl > $(POWER_OUT)/netlist.log 2>&1 || { tail -20 $(POWER_OUT)/netlist.log; exit 1; }

# Workload on the netlists. The run fails unless the bench prints its pass line and the dump holds values.
$(POWER_OUT)/activity.digest: $(filter $(POWER_OUT)/netlist.v,$(POWER_NETLISTS)) FORCE
	@test -n "$(POWER_STAGE)" || { echo "power: $(POWER_DB) is of no stage that its name tells, so POWER_STAGE must name it"; exit 1; }
	$(call digest,$(POWER_SIM_INPUTS),$(POWER_BENCH_TOP) $(POWER_PLUSARGS) scope $(POWER_SCOPE))

$(POWER_OUT)/activity.vcd.gz: $(POWER_OUT)/activity.digest
	@echo "power: workload of $(POWER_LEVEL) on $(POWER_NETLISTS), dumping $(POWER_SCOPE)"
	@rm -f $(POWER_OUT)/activity.vcd $@
	@{ echo +define+FUNCTIONAL; echo +define+POWER_SCOPE=$(POWER_SCOPE); \
	  for file in $(POWER_MODELS) $(POWER_DESIGN_FILES); do echo "-v $$file"; done; \
	  for file in $(POWER_NETLISTS) $(POWER_BENCH_FILES) flow/power_dump.sv; do echo $$file; done; } > $(POWER_OUT)/activity.f
	@start=$$(date +%s.%N); \
	  $(POWER_SIM) --top $(POWER_BENCH_TOP) -f $(POWER_OUT)/activity.f $(POWER_PLUSARGS) +power_dump=$(POWER_OUT)/activity.vcd \
	    > $(POWER_OUT)/activity.log 2>&1; status=$$?; \
	  grep -E '^(BENCH|FIGURE)' $(POWER_OUT)/activity.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^BENCH PASS' $(POWER_OUT)/activity.log || grep -q '^BENCH FAIL' $(POWER_OUT)/activity.log; then \
	    tail -20 $(POWER_OUT)/activity.log; echo "power: the workload did not pass on the netlist (exit $$status)"; exit 1; fi; \
	  if [ ! -s $(POWER_OUT)/activity.vcd ] || ! grep -q -m 1 'enddefinitions' $(POWER_OUT)/activity.vcd; then \
	    echo "power: the run left no dump in $(POWER_OUT)/activity.vcd"; exit 1; fi; \
	  size=$$(stat -c %s $(POWER_OUT)/activity.vcd); \
	  middle=$$(date +%s.%N); \
	  gzip -1 $(POWER_OUT)/activity.vcd || exit 1; \
	  end=$$(date +%s.%N); \
	  echo "power: simulation took $$(awk -v a=$$start -v b=$$middle 'BEGIN { printf "%.1f", b - a }') s, dump $$((size / 1000000)) MB"; \
	  echo "power: dump compressed to $$(($$(stat -c %s $@) / 1000000)) MB in $$(awk -v a=$$middle -v b=$$end 'BEGIN { printf "%.1f", b - a }') s"

# Power of the stage on that activity
$(POWER_OUT)/report.digest: $(POWER_ACTIVITY) FORCE
	$(call digest,$(POWER_REPORT_INPUTS),$(POWER_TOOL) $(POWER_STAGE) scope $(POWER_SCOPE))

$(POWER_OUT)/power.summary: $(POWER_OUT)/report.digest
	@echo "power: report of $(POWER_LEVEL) at the $(POWER_STAGE) stage from $(POWER_REPORT_DB), in $(POWER_TOOL)"
	@rm -f $@ $(POWER_OUT)/figures.tsv $(POWER_OUT)/instances.tsv $(POWER_OUT)/power.rpt $(POWER_OUT)/unannotated.txt
	@start=$$(date +%s.%N); \
	  $(POWER_REPORT_ENV) $(POWER_REPORT_RUN) flow/power_report.tcl > $(POWER_OUT)/report.log 2>&1 \
	    || { grep -E '^(Power|Error)' $(POWER_OUT)/report.log || tail -20 $(POWER_OUT)/report.log; exit 1; }; \
	  grep '^Power:' $(POWER_OUT)/report.log; \
	  echo "power: report took $$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }') s"
