# Functional ECO 1: sources

# The patched sources live in a copy, so that rtl/ and tb/ keep building release 1.0. The patches
# apply with patch -p1 from the repository's root.
ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_COPIED := rtl tb tests model
ECO1_DESIGNS := $(ECO1)/designs/vcat_au4_eco1.json $(ECO1)/designs/vcat_rx_eco1.json

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied $(ECO1_DESIGNS)

$(ECO1)/src.digest: FORCE
	$(call digest,eco/eco1.mk $(ECO1_PATCHES) $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' | sort),)

# copy the sources and apply the patches
$(ECO1_SRC)/applied: $(ECO1)/src.digest
	@echo "eco1: patched sources"
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# Point each level's design description at the patched copy, and each testbench run at its cases
$(ECO1)/designs/%_eco1.json: $(ECO1_SRC)/applied
	@mkdir -p $(@D)
	design=$(if $(filter vcat_rx,$*),design.json,designs/$*.json); \
	  sed -e 's@"\(rtl\|tb\|tests\|model\)/@"$(ECO1_SRC)/\1/@' \
	      -e 's@^\( *"+test=[^"]*\)"@\1 +case_root=$(ECO1_SRC)/tests/cases"@' $$design > $@

# Protocol models of the patched copy, run by the rules of its own model.mk. The arm handshake
# model of changes F12 and F13 adds two runs: one member with a line reset and a change of mode,
# and two members whose arms both overflow, without either.
ECO1_MODEL := $(ECO1)/model
ECO1_MODEL_RUNS := lcas_messages read_path read_path_stalls arm_handshake arm_handshake_owed
MODEL_BREAK_ARM ?= 0
ECO1_ARM_OWED := FIRST_WANTED=0 MAX_BYTES=2 MAX_OVERFLOWS=2 MAX_LINE_RESETS=0 MAX_MODE_WRITES=0 START_VC4=false

.PHONY: eco1-model
eco1-model: $(ECO1_SRC)/applied
	$(MAKE) --no-print-directory -f $(ECO1_SRC)/model/murphi/model.mk model \
	  MODEL_SOURCE=$(ECO1_SRC)/model/murphi MODEL_BUILD=$(ECO1_MODEL) MODEL_RUNS="$(ECO1_MODEL_RUNS)" \
	  arm_handshake_MODEL=arm_handshake arm_handshake_SET="BROKEN=$(MODEL_BREAK_ARM)" \
	  arm_handshake_DEADLOCK=off \
	  arm_handshake_owed_MODEL=arm_handshake arm_handshake_owed_SET="BROKEN=$(MODEL_BREAK_ARM) $(ECO1_ARM_OWED)" \
	  arm_handshake_owed_DEADLOCK=off
