# Hand-off views of the ECO 2 levels, with laypnr

# The ECO's views stand beside those of release 1.0 and ECO 1, with the same names, from the folders of
# tools/eco2.mk and tools/eco2_rx.mk
ECO2_HANDOFF := $(HANDOFF)/eco2
ECO2_AU4_HANDOFF := $(ECO2_HANDOFF)/vcat_au4
ECO2_RX_HANDOFF := $(ECO2_HANDOFF)/vcat_rx
ECO2_AU4_HANDOFF_VIEWS := $(call handoff_views,$(ECO2_AU4_HANDOFF),vcat_au4)
ECO2_RX_HANDOFF_VIEWS := $(call handoff_views,$(ECO2_RX_HANDOFF),vcat_rx)

.PHONY: handoff-eco2

# Every view of both ECO levels, each checked, measured and listed in its folder's manifest
handoff-eco2: $(ECO2_AU4_HANDOFF_VIEWS) $(ECO2_RX_HANDOFF_VIEWS)
	$(HANDOFF_MANIFEST) --level vcat_au4 --layout $(ECO2_AU4)/6_final.def $(ECO2_AU4_HANDOFF_VIEWS)
	$(HANDOFF_MANIFEST) --level vcat_rx --layout $(ECO2_RX)/6_final.def $(ECO2_RX_HANDOFF_VIEWS)

# Side products of the ECO's stages, as in release 1.0's flow
ECO2_AU4_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_AU4)/6_final_$(corner).spef)
ECO2_RX_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_RX)/6_final_$(corner).spef)
$(ECO2_AU4_SPEF): $(ECO2_AU4)/6_final_%.spef: $(ECO2_AU4)/6_final_%_func.summary ;
$(ECO2_RX_SPEF): $(ECO2_RX)/6_final_%.spef: $(ECO2_RX)/6_final_%_func.summary ;

# Partition: GDS, netlist, parasitics, and the abstract and timing models that the ECO top is timed on
$(ECO2_AU4_HANDOFF)/vcat_au4.gds: $(ECO2_AU4)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_AU4_HANDOFF)/vcat_au4.v: $(ECO2_AU4)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO2_AU4)/6_final.v $@

$(ECO2_AU4_HANDOFF)/vcat_au4_%.spef: $(ECO2_AU4)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_AU4_HANDOFF)/vcat_au4.lef: $(ECO2_AU4)/final_views/vcat_au4.lef
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_AU4_HANDOFF)/vcat_au4_%.lib: $(ECO2_AU4)/final_views/vcat_au4_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Partition: constraints of each mode, a session each
$(ECO2_AU4)/handoff_sdc.digest: $(ECO2_AU4)/6_final.odb FORCE
	$(call digest,$< $(AU4_SDC) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(foreach mode,$(HANDOFF_MODES),$(ECO2_AU4_HANDOFF)/vcat_au4_$(mode).sdc) &: $(ECO2_AU4)/handoff_sdc.digest
	@mkdir -p $(ECO2_AU4_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: vcat_au4 with ECO 2, constraints of the $$mode mode"; \
	  VIEW=sdc MODE=$$mode VIEW_SDC=constraints/vcat_au4_$$mode.sdc VIEWS=$(ECO2_AU4_HANDOFF) RESULTS=$(ECO2_AU4) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO2_AU4)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(ECO2_AU4)/handoff_sdc_$$mode.log; exit 1; }; \
	done

# Top: the ECO top's GDS with the ECO partition merged in, its netlist and parasitics
$(ECO2_RX_HANDOFF)/vcat_rx.gds: $(ECO2_RX)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_RX_HANDOFF)/vcat_rx.v: $(ECO2_RX)/6_final.odb
	@mkdir -p $(@D)
	cp $(ECO2_RX)/6_final.v $@

$(ECO2_RX_HANDOFF)/vcat_rx_%.spef: $(ECO2_RX)/6_final_%.spef
	@mkdir -p $(@D)
	cp $< $@

# Top: abstract and timing models on the ECO partition's views, a corner a session. The top's database
# holds only the partition's abstract, so the digests name the timing views too. The constraints without
# port drivers are those of release 1.0's models.
ECO2_RX_HANDOFF_MODELS := $(ECO2_RX_HANDOFF)/vcat_rx.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO2_RX_HANDOFF)/vcat_rx_$(corner).lib)

$(ECO2_RX)/handoff_models.digest: $(ECO2_RX)/6_final.odb $(ECO2_AU4_VIEWS)/vcat_au4.lef $(RX_VIEW_SDC) FORCE
	$(call digest,$< $(RX_VIEW_SDC) $(ECO2_AU4_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(ECO2_RX_HANDOFF_MODELS) &: $(ECO2_RX)/handoff_models.digest
	@mkdir -p $(ECO2_RX_HANDOFF)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: vcat_rx with the ECO 2 partition, abstract and timing model at the $$corner corner"; \
	  VIEW=timing CORNER=$$corner VIEW_SDC=$(RX_VIEW_SDC) VIEWS=$(ECO2_RX_HANDOFF) PARTITION_VIEWS=$(ECO2_AU4_VIEWS) RESULTS=$(ECO2_RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO2_RX)/handoff_model_$$corner.log 2>&1 || { tail -20 $(ECO2_RX)/handoff_model_$$corner.log; exit 1; }; \
	done

# Top: constraints of each mode on the ECO partition's views, a session each, after the models as above
$(ECO2_RX)/handoff_sdc.digest: $(ECO2_RX)/6_final.odb $(ECO2_AU4_VIEWS)/vcat_au4.lef FORCE
	$(call digest,$< $(RX_SDC) $(ECO2_AU4_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$(foreach mode,$(HANDOFF_MODES),$(ECO2_RX_HANDOFF)/vcat_rx_$(mode).sdc) &: $(ECO2_RX)/handoff_sdc.digest | $(ECO2_RX_HANDOFF_MODELS)
	@mkdir -p $(ECO2_RX_HANDOFF)
	@for mode in $(HANDOFF_MODES); do \
	  echo "handoff: vcat_rx with the ECO 2 partition, constraints of the $$mode mode"; \
	  VIEW=sdc MODE=$$mode VIEW_SDC=constraints/vcat_rx_$$mode.sdc VIEWS=$(ECO2_RX_HANDOFF) PARTITION_VIEWS=$(ECO2_AU4_VIEWS) RESULTS=$(ECO2_RX) \
	    $(PNR_RUN) flow/write_handoff.tcl > $(ECO2_RX)/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(ECO2_RX)/handoff_sdc_$$mode.log; exit 1; }; \
	done
