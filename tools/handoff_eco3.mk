# Hand-off views of the ECO 3 levels of release 1.2, with laypnr

# The ECO's views stand beside those of the earlier releases, with the same names, from the folders of
# tools/eco3.mk
ECO3_HANDOFF := $(HANDOFF)/eco3
ECO3_AU4_HANDOFF := $(ECO3_HANDOFF)/vcat_au4
ECO3_RX_HANDOFF := $(ECO3_HANDOFF)/vcat_rx
ECO3_AU4_HANDOFF_VIEWS := $(call handoff_views,$(ECO3_AU4_HANDOFF),vcat_au4)
ECO3_RX_HANDOFF_VIEWS := $(call handoff_views,$(ECO3_RX_HANDOFF),vcat_rx)

.PHONY: handoff-eco3

# Every view of both ECO levels, each checked, measured and listed in its folder's manifest
handoff-eco3: $(ECO3_AU4_HANDOFF_VIEWS) $(ECO3_RX_HANDOFF_VIEWS)
	$(HANDOFF_MANIFEST) --level vcat_au4 --layout $(ECO3_AU4)/6_final.def $(ECO3_AU4_HANDOFF_VIEWS)
	$(HANDOFF_MANIFEST) --level vcat_rx --layout $(ECO3_RX)/6_final.def $(ECO3_RX_HANDOFF_VIEWS)

# Side products of the ECO's stages, as in release 1.0's flow
ECO3_AU4_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ECO3_AU4)/6_final_$(corner).spef)
ECO3_RX_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ECO3_RX)/6_final_$(corner).spef)
$(ECO3_AU4_SPEF): $(ECO3_AU4)/6_final_%.spef: $(ECO3_AU4)/6_final_%_func.summary ;
$(ECO3_RX_SPEF): $(ECO3_RX)/6_final_%.spef: $(ECO3_RX)/6_final_%_func.summary ;

# Partition: GDS, netlist, parasitics, and the abstract and timing models that the ECO top is timed on
$(ECO3_AU4_HANDOFF)/vcat_au4.gds: $(ECO3_AU4)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_AU4_HANDOFF)/vcat_au4.v: $(ECO3_AU4)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO3_AU4)/6_final.v $@

$(ECO3_AU4_HANDOFF)/vcat_au4_%.spef: $(ECO3_AU4)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_AU4_HANDOFF)/vcat_au4.lef: $(ECO3_AU4)/final_views/vcat_au4.lef
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_AU4_HANDOFF)/vcat_au4_%.lib: $(ECO3_AU4)/final_views/vcat_au4_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Partition: constraints of each mode, a session each
$(ECO3_AU4)/handoff_sdc.digest: $(ECO3_AU4)/6_final.odb FORCE
	$(call digest,$< $(AU4_SDC) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(foreach mode,$(HANDOFF_MODES),$(ECO3_AU4_HANDOFF)/vcat_au4_$(mode).sdc) &: $(ECO3_AU4)/handoff_sdc.digest
	@mkdir -p $(ECO3_AU4_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: vcat_au4 with ECO 3, constraints of the $$mode mode"; \
	  VIEW=sdc MODE=$$mode VIEW_SDC=constraints/vcat_au4_$$mode.sdc VIEWS=$(ECO3_AU4_HANDOFF) RESULTS=$(ECO3_AU4) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO3_AU4)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(ECO3_AU4)/handoff_sdc_$$mode.log; exit 1; }; \
	done

# Top: the ECO top's GDS with the ECO partition merged in, its netlist and parasitics
$(ECO3_RX_HANDOFF)/vcat_rx.gds: $(ECO3_RX)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO3_RX_HANDOFF)/vcat_rx.v: $(ECO3_RX)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO3_RX)/6_final.v $@

$(ECO3_RX_HANDOFF)/vcat_rx_%.spef: $(ECO3_RX)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Top: abstract and timing models on the ECO partition's views, a corner a session. The top's database
# holds only the partition's abstract, so the digests name the timing views too. The constraints without
# port drivers are those of release 1.0's models.
ECO3_RX_HANDOFF_MODELS := $(ECO3_RX_HANDOFF)/vcat_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO3_RX_HANDOFF)/vcat_rx_$(corner).lib)

$(ECO3_RX)/handoff_models.digest: $(ECO3_RX)/6_final.odb $(ECO3_AU4_VIEWS)/vcat_au4.lef $(RX_VIEW_SDC) FORCE
	$(call digest,$< $(RX_VIEW_SDC) $(ECO3_AU4_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(ECO3_RX_HANDOFF_MODELS) &: $(ECO3_RX)/handoff_models.digest
	@mkdir -p $(ECO3_RX_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: vcat_rx with the ECO 3 partition, abstract and timing model at the $$corner corner"; \
	  VIEW=timing CORNER=$$corner VIEW_SDC=$(RX_VIEW_SDC) VIEWS=$(ECO3_RX_HANDOFF) PARTITION_VIEWS=$(ECO3_AU4_VIEWS) RESULTS=$(ECO3_RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO3_RX)/handoff_model_$$corner.log 2>&1 || { tail -20 $(ECO3_RX)/handoff_model_$$corner.log; exit 1; }; \
	done

# Top: constraints of each mode on the ECO partition's views, a session each, after the models as above
$(ECO3_RX)/handoff_sdc.digest: $(ECO3_RX)/6_final.odb $(ECO3_AU4_VIEWS)/vcat_au4.lef FORCE
	$(call digest,$< $(RX_SDC) $(ECO3_AU4_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(foreach mode,$(HANDOFF_MODES),$(ECO3_RX_HANDOFF)/vcat_rx_$(mode).sdc) &: $(ECO3_RX)/handoff_sdc.digest | $(ECO3_RX_HANDOFF_MODELS)
	@mkdir -p $(ECO3_RX_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: vcat_rx with the ECO 3 partition, constraints of the $$mode mode"; \
	  VIEW=sdc MODE=$$mode VIEW_SDC=constraints/vcat_rx_$$mode.sdc VIEWS=$(ECO3_RX_HANDOFF) PARTITION_VIEWS=$(ECO3_AU4_VIEWS) RESULTS=$(ECO3_RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO3_RX)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(ECO3_RX)/handoff_sdc_$$mode.log; exit 1; }; \
	done
