# Low-power trial: sources

# The trial's function is ECO 2's patched copy with the trial's RTL patch on top, in a copy of its own, so
# that ECO 2's copy keeps building release 1.2
LP := $(BUILD)/lp
LP_SRC := $(LP)/src
LP_PATCHES := lp/rtl.patch
LP_LIST := $(LP)/ihp.f
LP_DESIGNS := $(LP)/designs/vcat_au4_lp_trial.json $(LP)/designs/vcat_rx_lp_trial.json

# The trial keeps the release's core period, and its bench runs at the first clock's period of the design
# description
LP_BENCH_PERIOD := 9.71

.PHONY: lp-src
lp-src: $(LP_SRC)/applied $(LP_LIST) $(LP_DESIGNS)

$(LP)/src.digest: FORCE
	$(call digest,lp/src.mk eco/eco1.mk eco/eco2.mk $(ECO2_PATCHES) $(LP_PATCHES) \
	  $(shell find $(ECO1_COPIED) -type f -not -name '*.pyc' | sort),$(LP_BENCH_PERIOD))

# Copy ECO 2's sources and apply the trial's patch
$(LP_SRC)/applied: $(LP)/src.digest $(ECO2_SRC)/applied
	@echo "lp: sources of ECO 2 with $(LP_PATCHES)"
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(addprefix $(ECO2_SRC)/,$(ECO1_COPIED)) $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -d $(LP_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	touch $@

# Name the patched copy in a file list for synthesis and the equivalence checker
$(LP)/ihp.f.digest: FORCE
	$(call digest,$(RTL_LIST),$(LP_SRC))

$(LP_LIST): $(LP)/ihp.f.digest | $(LP_SRC)/applied
	sed -e 's@^\([^#/+ ]\)@$(LP_SRC)/\1@' $(RTL_LIST) > $@.new
	@for file in $$(sed -e 's@//.*@@' -e 's@#.*@@' $@.new | grep -v '^ *[-+]'); do \
	  case $$file in $(LP_SRC)/*) test -f $$file && continue;; esac; \
	  echo "lp: FAIL, $@ names $$file, which is not a file of $(LP_SRC)"; rm -f $@.new; exit 1; \
	done
	mv $@.new $@

# Point ECO 2's design descriptions at the trial's copy, with the core clock at the release's period.
# Check the result, because a changed layout of ECO 2's file would leave the sed lines matching nothing.
$(LP)/designs/%_lp_trial.json: $(ECO2)/designs/%_eco2.json $(LP_SRC)/applied
	@mkdir -p $(@D)
	sed -e 's@$(ECO2_SRC)/@$(LP_SRC)/@g' \
	    -e '/"port": "clk_core"/,/}/ s@"\(period\|target\)_ns": [0-9.]*@"\1_ns": $(LP_BENCH_PERIOD)@' $< > $@.new
	@test "$$(grep -cF '_ns": $(LP_BENCH_PERIOD)' $@.new)" = 2 && grep -qF '"$(LP_SRC)/' $@.new && ! grep -qF '$(ECO2)/' $@.new || \
	  { echo "lp: FAIL, $@ does not point at $(LP_SRC) with clk_core at $(LP_BENCH_PERIOD) ns"; rm -f $@.new; exit 1; }
	mv $@.new $@
