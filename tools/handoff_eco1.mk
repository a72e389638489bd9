# Hand-off views of the ECO 1 levels, with laypnr

# The ECO's views stand beside release 1.0's, with the same names, from the folders of tools/eco1.mk
ECO1_HANDOFF := $(HANDOFF)/eco1
ECO1_AU4_HANDOFF := $(ECO1_HANDOFF)/vcat_au4
ECO1_RX_HANDOFF := $(ECO1_HANDOFF)/vcat_rx
ECO1_AU4_HANDOFF_VIEWS := $(call handoff_views,$(ECO1_AU4_HANDOFF),vcat_au4)
ECO1_RX_HANDOFF_VIEWS := $(call handoff_views,$(ECO1_RX_HANDOFF),vcat_rx)

.PHONY: handoff-eco1

# Every view of both ECO levels, each checked, measured and listed in its folder's manifest
handoff-eco1: $(ECO1_AU4_HANDOFF_VIEWS) $(ECO1_RX_HANDOFF_VIEWS)
	$(HANDOFF_MANIFEST) --level vcat_au4 --layout $(ECO1_AU4)/6_final.def $(ECO1_AU4_HANDOFF_VIEWS)
	$(HANDOFF_MANIFEST) --level vcat_rx --layout $(ECO1_RX)/6_final.def $(ECO1_RX_HANDOFF_VIEWS)

# Side products of the ECO's stages, as in release 1.0's flow
ECO1_AU4_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_AU4)/6_final_$(corner).spef)
ECO1_RX_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_RX)/6_final_$(corner).spef)
$(ECO1_AU4_SPEF): $(ECO1_AU4)/6_final_%.spef: $(ECO1_AU4)/6_final_%_func.summary ;
$(ECO1_RX_SPEF): $(ECO1_RX)/6_final_%.spef: $(ECO1_RX)/6_final_%_func.summary ;
$(foreach corner,$(HANDOFF_CORNERS),$(ECO1_AU4)/final_views/vcat_au4_$(corner).lib): $(ECO1_AU4)/final_views/vcat_au4.lef ;

# Partition: GDS, netlist, parasitics, and the abstract and timing models that the ECO top is timed on
$(ECO1_AU4_HANDOFF)/vcat_au4.gds: $(ECO1_AU4)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_AU4_HANDOFF)/vcat_au4.v: $(ECO1_AU4)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO1_AU4)/6_final.v $@

$(ECO1_AU4_HANDOFF)/vcat_au4_%.spef: $(ECO1_AU4)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_AU4_HANDOFF)/vcat_au4.lef: $(ECO1_AU4)/final_views/vcat_au4.lef
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_AU4_HANDOFF)/vcat_au4_%.lib: $(ECO1_AU4)/final_views/vcat_au4_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Partition: constraints of each mode, a session each
$(ECO1_AU4)/handoff_sdc.digest: $(ECO1_AU4)/6_final.odb FORCE
	$(call digest,$< $(AU4_SDC) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(foreach mode,$(HANDOFF_MODES),$(ECO1_AU4_HANDOFF)/vcat_au4_$(mode).sdc) &: $(ECO1_AU4)/handoff_sdc.digest
	@mkdir -p $(ECO1_AU4_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: vcat_au4 with ECO 1, constraints of the $$mode mode"; \
	  VIEW=sdc MODE=$$mode VIEW_SDC=constraints/vcat_au4_$$mode.sdc VIEWS=$(ECO1_AU4_HANDOFF) RESULTS=$(ECO1_AU4) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO1_AU4)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(ECO1_AU4)/handoff_sdc_$$mode.log; exit 1; }; \
	done

# Top: the released database's GDS with the ECO partition merged in, its netlist and parasitics
$(ECO1_RX_HANDOFF)/vcat_rx.gds: $(ECO1_RX)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO1_RX_HANDOFF)/vcat_rx.v: $(ECO1_RX)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO1_RX)/6_final.v $@

$(ECO1_RX_HANDOFF)/vcat_rx_%.spef: $(ECO1_RX)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Top: abstract and timing models on the ECO partition's views, a corner a session. The released top's
# database does not depend on those views, so the digests name them. The constraints without port drivers
# are those of release 1.0's models.
ECO1_RX_HANDOFF_MODELS := $(ECO1_RX_HANDOFF)/vcat_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_RX_HANDOFF)/vcat_rx_$(corner).lib)

$(ECO1_RX)/handoff_models.digest: $(ECO1_RX)/6_final.odb $(ECO1_RX_VIEWS)/vcat_au4.lef $(RX_VIEW_SDC) FORCE
	$(call digest,$< $(RX_VIEW_SDC) $(ECO1_RX_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(ECO1_RX_HANDOFF_MODELS) &: $(ECO1_RX)/handoff_models.digest
	@mkdir -p $(ECO1_RX_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: vcat_rx with the ECO 1 partition, abstract and timing model at the $$corner corner"; \
	  VIEW=timing CORNER=$$corner VIEW_SDC=$(RX_VIEW_SDC) VIEWS=$(ECO1_RX_HANDOFF) PARTITION_VIEWS=$(ECO1_RX_VIEWS) RESULTS=$(ECO1_RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO1_RX)/handoff_model_$$corner.log 2>&1 || { tail -20 $(ECO1_RX)/handoff_model_$$corner.log; exit 1; }; \
	done

# Top: constraints of each mode on the ECO partition's views, a session each, after the models as above
$(ECO1_RX)/handoff_sdc.digest: $(ECO1_RX)/6_final.odb $(ECO1_RX_VIEWS)/vcat_au4.lef FORCE
	$(call digest,$< $(RX_SDC) $(ECO1_RX_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(foreach mode,$(HANDOFF_MODES),$(ECO1_RX_HANDOFF)/vcat_rx_$(mode).sdc) &: $(ECO1_RX)/handoff_sdc.digest | $(ECO1_RX_HANDOFF_MODELS)
	@mkdir -p $(ECO1_RX_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: vcat_rx with the ECO 1 partition, constraints of the $$mode mode"; \
	  VIEW=sdc MODE=$$mode VIEW_SDC=constraints/vcat_rx_$$mode.sdc VIEWS=$(ECO1_RX_HANDOFF) PARTITION_VIEWS=$(ECO1_RX_VIEWS) RESULTS=$(ECO1_RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO1_RX)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(ECO1_RX)/handoff_sdc_$$mode.log; exit 1; }; \
	done
