# Functional ECO 2: sources

# ECO 2 applies on top of ECO 1, in a copy of its own, so that both earlier releases still build
ECO2 := $(BUILD)/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2/rtl.patch eco/eco2/tb.patch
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

# Protocol models of the patched copy, run by the rules of its own model.mk, with the arm
# handshake runs of eco1-model. The read path model adds two runs: a change of mode with the
# published count of E18, and a lagging member that loses lock and later carries payload.
# MODEL_BREAK_READ_PATH 7 to 10 bring back the rules that ECO 2 replaces.
ECO2_MODEL := $(ECO2)/model
ECO2_MODEL_RUNS := lcas_messages read_path read_path_stalls read_path_mode read_path_lag \
  arm_handshake arm_handshake_owed

.PHONY: eco2-model
eco2-model: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory -f $(ECO2_SRC)/model/murphi/model.mk model \
	  MODEL_SOURCE=$(ECO2_SRC)/model/murphi MODEL_BUILD=$(ECO2_MODEL) MODEL_RUNS="$(ECO2_MODEL_RUNS)" \
	  arm_handshake_MODEL=arm_handshake arm_handshake_SET="BROKEN=$(MODEL_BREAK_ARM)" \
	  arm_handshake_DEADLOCK=off \
	  arm_handshake_owed_MODEL=arm_handshake arm_handshake_owed_SET="BROKEN=$(MODEL_BREAK_ARM) $(ECO1_ARM_OWED)" \
	  arm_handshake_owed_DEADLOCK=off
