# Hand-off views of both levels, with laypnr

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
AU4_HANDOFF := $(HANDOFF)/vcat_au4
RX_HANDOFF := $(HANDOFF)/vcat_rx
HANDOFF_MANIFEST = $(RUN_PREFIX) python3 flow/handoff_manifest.py

# Views of each level, by their names in the hand-off folder
handoff_views = $(addprefix $(1)/$(2),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
AU4_HANDOFF_VIEWS := $(call handoff_views,$(AU4_HANDOFF),vcat_au4)
RX_HANDOFF_VIEWS := $(call handoff_views,$(RX_HANDOFF),vcat_rx)

# Every view of both levels of release 1.0, each checked, measured and listed in its folder's manifest.
# Those of ECO 1 come from tools/handoff_eco1.mk.
handoff: $(AU4_HANDOFF_VIEWS) $(RX_HANDOFF_VIEWS) handoff-eco1
	$(HANDOFF_MANIFEST) --level vcat_au4 --layout $(AU4)/6_final.def $(AU4_HANDOFF_VIEWS)
	$(HANDOFF_MANIFEST) --level vcat_rx --layout $(RX)/6_final.def $(RX_HANDOFF_VIEWS)

# Side products of the flow's stages. The routed timing in the functional mode extracts each corner's
# parasitics, and the partition's timing models come with its abstract.
AU4_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(AU4)/6_final_$(corner).spef)
RX_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(RX)/6_final_$(corner).spef)
$(AU4_SPEF): $(AU4)/6_final_%.spef: $(AU4)/6_final_%_func.summary ;
$(RX_SPEF): $(RX)/6_final_%.spef: $(RX)/6_final_%_func.summary ;
$(foreach corner,$(HANDOFF_CORNERS),$(AU4)/final_views/vcat_au4_$(corner).lib): $(AU4)/final_views/vcat_au4.lef ;

# Partition: GDS, netlist, parasitics, and the abstract and timing models that the top is built on, which
# were written a corner a session from constraints without port drivers
$(AU4_HANDOFF)/vcat_au4.gds: $(AU4)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(AU4_HANDOFF)/vcat_au4.v: $(AU4)/6_final.odb
	@mkdir -p $(@D)
	cp $(AU4)/6_final.v $@

$(AU4_HANDOFF)/vcat_au4_%.spef: $(AU4)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(AU4_HANDOFF)/vcat_au4.lef: $(AU4)/final_views/vcat_au4.lef
	@mkdir -p $(@D)
	cp $< $@

$(AU4_HANDOFF)/vcat_au4_%.lib: $(AU4)/final_views/vcat_au4_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Partition: constraints of each mode, a session each
$(AU4)/handoff_sdc.digest: $(AU4)/6_final.odb FORCE
	$(call digest,$< $(AU4_SDC) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(foreach mode,$(HANDOFF_MODES),$(AU4_HANDOFF)/vcat_au4_$(mode).sdc) &: $(AU4)/handoff_sdc.digest
	@mkdir -p $(AU4_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: vcat_au4, constraints of the $$mode mode"; \
	  VIEW=sdc MODE=$$mode VIEW_SDC=constraints/vcat_au4_$$mode.sdc VIEWS=$(AU4_HANDOFF) RESULTS=$(AU4) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(AU4)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(AU4)/handoff_sdc_$$mode.log; exit 1; }; \
	done

# Top: GDS with the partitions merged in, netlist and parasitics
$(RX_HANDOFF)/vcat_rx.gds: $(RX)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(RX_HANDOFF)/vcat_rx.v: $(RX)/6_final.odb
	@mkdir -p $(@D)
	cp $(RX)/6_final.v $@

$(RX_HANDOFF)/vcat_rx_%.spef: $(RX)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Top: its functional constraints without the port drivers, for its timing models
RX_VIEW_SDC := $(RX)/handoff_view.sdc
RX_VIEW_FILTER := /^ *set_driving_cell /d

$(RX)/handoff_view_sdc.digest: FORCE
	$(call digest,constraints/vcat_rx_func.sdc constraints/vcat_rx.sdc,$(RX_VIEW_FILTER))

$(RX_VIEW_SDC): $(RX)/handoff_view_sdc.digest
	@echo "handoff: vcat_rx, functional constraints without port drivers"
	{ echo '# Top, functional mode for the timing models, written by make without the port drivers'; \
	  sed -e '1d' -e '/^source constraints\/vcat_rx\.sdc$$/{r constraints/vcat_rx.sdc' -e 'd}' constraints/vcat_rx_func.sdc \
	  | sed -e '$(RX_VIEW_FILTER)'; } > $@
	@grep -q '^create_clock' $@ || { echo "handoff: $@ holds no clock"; rm -f $@; exit 1; }

# Top: abstract and timing models, a corner a session, so that no corner's delays leak into another's model
RX_HANDOFF_MODELS := $(RX_HANDOFF)/vcat_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(RX_HANDOFF)/vcat_rx_$(corner).lib)

$(RX)/handoff_models.digest: $(RX)/6_final.odb $(RX_VIEW_SDC) FORCE
	$(call digest,$< $(RX_VIEW_SDC) $(RX_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(RX_HANDOFF_MODELS) &: $(RX)/handoff_models.digest
	@mkdir -p $(RX_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: vcat_rx, abstract and timing model at the $$corner corner"; \
	  VIEW=timing CORNER=$$corner VIEW_SDC=$(RX_VIEW_SDC) VIEWS=$(RX_HANDOFF) PARTITION_VIEWS=$(RX_VIEWS) RESULTS=$(RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(RX)/handoff_model_$$corner.log 2>&1 || { tail -20 $(RX)/handoff_model_$$corner.log; exit 1; }; \
	done

# Top: constraints of each mode, a session each. They wait for the models, whose slow session extracts
# into the same scratch files, so that make -j does not run the two at once.
$(RX)/handoff_sdc.digest: $(RX)/6_final.odb FORCE
	$(call digest,$< $(RX_SDC) $(RX_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(foreach mode,$(HANDOFF_MODES),$(RX_HANDOFF)/vcat_rx_$(mode).sdc) &: $(RX)/handoff_sdc.digest | $(RX_HANDOFF_MODELS)
	@mkdir -p $(RX_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: vcat_rx, constraints of the $$mode mode"; \
	  VIEW=sdc MODE=$$mode VIEW_SDC=constraints/vcat_rx_$$mode.sdc VIEWS=$(RX_HANDOFF) PARTITION_VIEWS=$(RX_VIEWS) RESULTS=$(RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(RX)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(RX)/handoff_sdc_$$mode.log; exit 1; }; \
	done
