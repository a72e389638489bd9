# Functional ECO 2: sources

# ECO 2 applies on top of ECO 1, in a copy of its own, so that both earlier releases still build
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) $(wildcard eco/eco2/rtl.patch eco/eco2/tb.patch)
ECO2_DESIGNS := $(ECO2)/designs/vcat_au4_eco2.json $(ECO2)/designs/vcat_rx_eco2.json

.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied $(ECO2_DESIGNS)

$(ECO2)/src.digest: FORCE
	$(call digest,eco/eco2.mk $(ECO2_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' | sort),)

# copy the sources and apply both ECOs' patches in order
$(ECO2_SRC)/applied: $(ECO2)/src.digest
	@echo "eco2: patched sources"
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ECO1_COPIED) $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -d $(ECO2_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# Point each level's design description at the patched copy, and each testbench run at its cases
$(ECO2)/designs/%_eco2.json: $(ECO2_SRC)/applied
	@mkdir -p $(@D)
	design=$(if $(filter vcat_rx,$*),design.json,designs/$*.json); \
	  sed -e 's@"\(rtl\|tb\|tests\|model\)/@"$(ECO2_SRC)/\1/@' \
	      -e 's@^\( *"+test=[^"]*\)"@\1 +case_root=$(ECO2_SRC)/tests/cases"@' $$design > $@
