# Functional ECO 3: sources

# ECO 3 applies on top of ECO 2, in a copy of its own, so that every earlier release still builds. The
# 115 MHz grade has no RTL patch of its own, so both of its ECO 3 levels read the same copy.
ECO3 := $(BUILD)/eco3
ECO3_SRC := $(ECO3)/src
ECO3_PATCHES := $(ECO2_PATCHES) eco/eco3/rtl.patch eco/eco3/tb.patch
ECO3_DESIGNS := $(ECO3)/designs/vcat_au4_eco3.json $(ECO3)/designs/vcat_rx_eco3.json \
  $(ECO3)/designs/vcat_au4_g115_eco3.json $(ECO3)/designs/vcat_rx_g115_eco3.json

.PHONY: eco3-src
eco3-src: $(ECO3_SRC)/applied $(ECO3_DESIGNS)

$(ECO3)/src.digest: FORCE
	$(call digest,eco/eco3.mk $(ECO3_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' | sort),)

# copy the sources and apply the three ECOs' patches in order
$(ECO3_SRC)/applied: $(ECO3)/src.digest
	@echo "eco3: patched sources"
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO1_COPIED) $(ECO3_SRC)/
	for patch in $(ECO3_PATCHES); do patch -d $(ECO3_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# Point each level's design description at the patched copy, and each testbench run at its cases
$(ECO3)/designs/vcat_au4_eco3.json $(ECO3)/designs/vcat_rx_eco3.json: $(ECO3)/designs/%_eco3.json: $(ECO3_SRC)/applied
	@mkdir -p $(@D)
	design=$(if $(filter vcat_rx,$*),design.json,designs/$*.json); \
	  sed -e 's@"\(rtl\|tb\|tests\|model\)/@"$(ECO3_SRC)/\1/@' \
	      -e 's@^\( *"+test=[^"]*\)"@\1 +case_root=$(ECO3_SRC)/tests/cases"@' $$design > $@

# The grade's descriptions take the grade's functional constraints and the core clock at its period, as
# grade/src.mk writes them from ECO 2's
$(ECO3)/designs/%_g115_eco3.json: $(ECO3)/designs/%_eco3.json
	@mkdir -p $(@D)
	sed -e 's@"constraints/vcat_\(au4\|rx\)_func\.sdc"@"constraints/grade_\1_func.sdc"@' \
	    -e 's@"figure": "load_cycles_per_word"@"figure": "load_ns_per_word"@' \
	    -e '/"port": "clk_core"/,/}/ s@"\(period\|target\)_ns": [0-9.]*@"\1_ns": $(GRADE_BENCH_PERIOD)@' $< > $@.new
	@test "$$(grep -cF '_ns": $(GRADE_BENCH_PERIOD)' $@.new)" = 2 && grep -qF '$(ECO3_SRC)/' $@.new || \
	  { echo "eco3: FAIL, $@ does not point at $(ECO3_SRC) with clk_core at $(GRADE_BENCH_PERIOD) ns"; rm -f $@.new; exit 1; }
	mv $@.new $@
