# Functional ECO 4: sources

# ECO 4 applies on top of ECO 3, in a copy of its own, so that every earlier release still builds. Both
# periods read the same copy, as ECO 3's do.
ECO4 := $(BUILD)/eco4
ECO4_SRC := $(ECO4)/src
ECO4_PATCHES := $(ECO3_PATCHES) eco/eco4/rtl.patch eco/eco4/tb.patch
ECO4_DESIGNS := $(ECO4)/designs/vcat_au4_eco4.json $(ECO4)/designs/vcat_rx_eco4.json \
  $(ECO4)/designs/vcat_au4_g115_eco4.json $(ECO4)/designs/vcat_rx_g115_eco4.json

.PHONY: eco4-src
eco4-src: $(ECO4_SRC)/applied $(ECO4_DESIGNS)

$(ECO4)/src.digest: FORCE
	$(call digest,eco/eco4.mk $(ECO4_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' | sort),)

# copy the sources and apply the four ECOs' patches in order
$(ECO4_SRC)/applied: $(ECO4)/src.digest
	@echo "eco4: patched sources"
	rm -rf $(ECO4_SRC)
	mkdir -p $(ECO4_SRC)
	cp -r $(ECO1_COPIED) $(ECO4_SRC)/
	for patch in $(ECO4_PATCHES); do patch -d $(ECO4_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# Point each level's design description at the patched copy, and each testbench run at its cases
$(ECO4)/designs/vcat_au4_eco4.json $(ECO4)/designs/vcat_rx_eco4.json: $(ECO4)/designs/%_eco4.json: $(ECO4_SRC)/applied
	@mkdir -p $(@D)
	design=$(if $(filter vcat_rx,$*),design.json,designs/$*.json); \
	  sed -e 's@"\(rtl\|tb\|tests\|model\)/@"$(ECO4_SRC)/\1/@' \
	      -e 's@^\( *"+test=[^"]*\)"@\1 +case_root=$(ECO4_SRC)/tests/cases"@' $$design > $@

# The grade's descriptions take the grade's functional constraints and the core clock at its period
$(ECO4)/designs/%_g115_eco4.json: $(ECO4)/designs/%_eco4.json
	@mkdir -p $(@D)
	sed -e 's@"constraints/vcat_\(au4\|rx\)_func\.sdc"@"constraints/grade_\1_func.sdc"@' \
	    -e 's@"figure": "load_cycles_per_word"@"figure": "load_ns_per_word"@' \
	    -e '/"port": "clk_core"/,/}/ s@"\(period\|target\)_ns": [0-9.]*@"\1_ns": $(GRADE_BENCH_PERIOD)@' $< > $@.new
	@test "$$(grep -cF '_ns": $(GRADE_BENCH_PERIOD)' $@.new)" = 2 && grep -qF '$(ECO4_SRC)/' $@.new || \
	  { echo "eco4: FAIL, $@ does not point at $(ECO4_SRC) with clk_core at $(GRADE_BENCH_PERIOD) ns"; rm -f $@.new; exit 1; }
	mv $@.new $@
