# Speed grade at 115 MHz: sources

# The grade's function is ECO 2's patched copy, in a copy of its own with the grade's RTL patch on top
# where one is committed, so that ECO 2's copy keeps building release 1.2
GRADE_SRC := $(BUILD)/grade/src
GRADE_PATCHES := $(wildcard grade/rtl.patch)
GRADE_DESIGNS := $(BUILD)/grade/designs/vcat_au4_g115.json $(BUILD)/grade/designs/vcat_rx_g115.json

# Sign-off's bench runs at the first clock's period of the design description, and the grade's locked
# load goal fails a workload run at any period but this one
GRADE_BENCH_PERIOD := 8.70

.PHONY: grade-src
grade-src: $(GRADE_SRC)/applied $(GRADE_DESIGNS)

$(BUILD)/grade/src.digest: FORCE
	$(call digest,grade/src.mk eco/eco1.mk eco/eco2.mk $(ECO2_PATCHES) $(GRADE_PATCHES) \
	  $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' | sort),$(GRADE_BENCH_PERIOD))

# Copy ECO 2's sources and apply the grade's patch
$(GRADE_SRC)/applied: $(BUILD)/grade/src.digest $(ECO2_SRC)/applied
	@echo "grade: sources of ECO 2$(if $(GRADE_PATCHES), with $(GRADE_PATCHES))"
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(addprefix $(ECO2_SRC)/,$(ECO1_COPIED)) $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# Point ECO 2's design descriptions at the grade's copy and its functional constraints, with the core clock
# at the grade's period. Check the result, because a changed layout of ECO 2's file would leave the sed
# lines matching nothing.
$(BUILD)/grade/designs/%_g115.json: $(ECO2)/designs/%_eco2.json $(GRADE_SRC)/applied
	@mkdir -p $(@D)
	sed -e 's@$(ECO2_SRC)/@$(GRADE_SRC)/@g' \
	    -e 's@"constraints/vcat_\(au4\|rx\)_func\.sdc"@"constraints/grade_\1_func.sdc"@' \
	    -e 's@"figure": "load_cycles_per_word"@"figure": "load_ns_per_word"@' \
	    -e '/"port": "clk_core"/,/}/ s@"\(period\|target\)_ns": [0-9.]*@"\1_ns": $(GRADE_BENCH_PERIOD)@' $< > $@.new
	@test "$$(grep -cF '_ns": $(GRADE_BENCH_PERIOD)' $@.new)" = 2 && ! grep -qF '$(ECO2)/' $@.new || \
	  { echo "grade: FAIL, $@ does not point at $(GRADE_SRC) with clk_core at $(GRADE_BENCH_PERIOD) ns"; rm -f $@.new; exit 1; }
	mv $@.new $@
