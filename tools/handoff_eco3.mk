# Hand-off views of the ECO levels of release 1.2 from ECO 3 on, with laypnr

# Each ECO's views stand beside those of the earlier releases, with the same names, from the folders of
# its stages. Argument: 1 the ECO's number.
define eco_handoff
ECO$(1)_HANDOFF := $$(HANDOFF)/eco$(1)
ECO$(1)_AU4_HANDOFF := $$(ECO$(1)_HANDOFF)/vcat_au4
ECO$(1)_RX_HANDOFF := $$(ECO$(1)_HANDOFF)/vcat_rx
ECO$(1)_AU4_HANDOFF_VIEWS := $$(call handoff_views,$$(ECO$(1)_AU4_HANDOFF),vcat_au4)
ECO$(1)_RX_HANDOFF_VIEWS := $$(call handoff_views,$$(ECO$(1)_RX_HANDOFF),vcat_rx)

.PHONY: handoff-eco$(1)

# Every view of both ECO levels, each checked, measured and listed in its folder's manifest
handoff-eco$(1): $$(ECO$(1)_AU4_HANDOFF_VIEWS) $$(ECO$(1)_RX_HANDOFF_VIEWS)
	$$(HANDOFF_MANIFEST) --level vcat_au4 --layout $$(ECO$(1)_AU4)/6_final.def $$(ECO$(1)_AU4_HANDOFF_VIEWS)
	$$(HANDOFF_MANIFEST) --level vcat_rx --layout $$(ECO$(1)_RX)/6_final.def $$(ECO$(1)_RX_HANDOFF_VIEWS)

# Side products of the ECO's stages, as in release 1.0's flow
ECO$(1)_AU4_SPEF := $$(foreach corner,$$(HANDOFF_CORNERS),$$(ECO$(1)_AU4)/6_final_$$(corner).spef)
ECO$(1)_RX_SPEF := $$(foreach corner,$$(HANDOFF_CORNERS),$$(ECO$(1)_RX)/6_final_$$(corner).spef)
$$(ECO$(1)_AU4_SPEF): $$(ECO$(1)_AU4)/6_final_%.spef: $$(ECO$(1)_AU4)/6_final_%_func.summary ;
$$(ECO$(1)_RX_SPEF): $$(ECO$(1)_RX)/6_final_%.spef: $$(ECO$(1)_RX)/6_final_%_func.summary ;

# Partition: GDS, netlist, parasitics, and the abstract and timing models that the ECO top is timed on
$$(ECO$(1)_AU4_HANDOFF)/vcat_au4.gds: $$(ECO$(1)_AU4)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(ECO$(1)_AU4_HANDOFF)/vcat_au4.v: $$(ECO$(1)_AU4)/6_final.odb
	@mkdir -p $$(@D)
	cp $$(ECO$(1)_AU4)/6_final.v $$@

$$(ECO$(1)_AU4_HANDOFF)/vcat_au4_%.spef: $$(ECO$(1)_AU4)/6_final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(ECO$(1)_AU4_HANDOFF)/vcat_au4.lef: $$(ECO$(1)_AU4)/final_views/vcat_au4.lef
	@mkdir -p $$(@D)
	cp $$< $$@

$$(ECO$(1)_AU4_HANDOFF)/vcat_au4_%.lib: $$(ECO$(1)_AU4)/final_views/vcat_au4_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

# Partition: constraints of each mode, a session each
$$(ECO$(1)_AU4)/handoff_sdc.digest: $$(ECO$(1)_AU4)/6_final.odb FORCE
	$$(call digest,$$< $$(AU4_SDC) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$$(foreach mode,$$(HANDOFF_MODES),$$(ECO$(1)_AU4_HANDOFF)/vcat_au4_$$(mode).sdc) &: $$(ECO$(1)_AU4)/handoff_sdc.digest
	@mkdir -p $$(ECO$(1)_AU4_HANDOFF)
	@for mode in $$(HANDOFF_MODES); do \
	  echo "handoff: vcat_au4 with ECO $(1), constraints of the $$$$mode mode"; \
	  VIEW=sdc MODE=$$$$mode VIEW_SDC=constraints/vcat_au4_$$$$mode.sdc VIEWS=$$(ECO$(1)_AU4_HANDOFF) RESULTS=$$(ECO$(1)_AU4) \
	    $$(PNR_RUN) flow/write_handoff.tcl > $$(ECO$(1)_AU4)/handoff_sdc_$$$$mode.log 2>&1 || { tail -20 $$(ECO$(1)_AU4)/handoff_sdc_$$$$mode.log; exit 1; }; \
	done

# Top: the ECO top's GDS with the ECO partition merged in, its netlist and parasitics
$$(ECO$(1)_RX_HANDOFF)/vcat_rx.gds: $$(ECO$(1)_RX)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(ECO$(1)_RX_HANDOFF)/vcat_rx.v: $$(ECO$(1)_RX)/6_final.odb
	@mkdir -p $$(@D)
	cp $$(ECO$(1)_RX)/6_final.v $$@

$$(ECO$(1)_RX_HANDOFF)/vcat_rx_%.spef: $$(ECO$(1)_RX)/6_final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Top: abstract and timing models on the ECO partition's views, a corner a session. The top's database
# holds only the partition's abstract, so the digests name the timing views too. The constraints without
# port drivers are those of release 1.0's models.
ECO$(1)_RX_HANDOFF_MODELS := $$(ECO$(1)_RX_HANDOFF)/vcat_rx.lef $$(foreach corner,$$(HANDOFF_CORNERS),$$(ECO$(1)_RX_HANDOFF)/vcat_rx_$$(corner).lib)

$$(ECO$(1)_RX)/handoff_models.digest: $$(ECO$(1)_RX)/6_final.odb $$(ECO$(1)_AU4_VIEWS)/vcat_au4.lef $$(RX_VIEW_SDC) FORCE
	$$(call digest,$$< $$(RX_VIEW_SDC) $$(ECO$(1)_AU4_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$$(ECO$(1)_RX_HANDOFF_MODELS) &: $$(ECO$(1)_RX)/handoff_models.digest
	@mkdir -p $$(ECO$(1)_RX_HANDOFF)
	@for corner in $$(HANDOFF_CORNERS); do \
	  echo "handoff: vcat_rx with the ECO $(1) partition, abstract and timing model at the $$$$corner corner"; \
	  VIEW=timing CORNER=$$$$corner VIEW_SDC=$$(RX_VIEW_SDC) VIEWS=$$(ECO$(1)_RX_HANDOFF) PARTITION_VIEWS=$$(ECO$(1)_AU4_VIEWS) RESULTS=$$(ECO$(1)_RX) \
	    $$(PNR_RUN) flow/write_handoff.tcl > $$(ECO$(1)_RX)/handoff_model_$$$$corner.log 2>&1 || { tail -20 $$(ECO$(1)_RX)/handoff_model_$$$$corner.log; exit 1; }; \
	done

# Top: constraints of each mode on the ECO partition's views, a session each, after the models as above
$$(ECO$(1)_RX)/handoff_sdc.digest: $$(ECO$(1)_RX)/6_final.odb $$(ECO$(1)_AU4_VIEWS)/vcat_au4.lef FORCE
	$$(call digest,$$< $$(RX_SDC) $$(ECO$(1)_AU4_VIEW_FILES) flow/libraries.tcl flow/read_constraints.tcl flow/write_handoff.tcl flow/extract_corner.tcl,)

$$(foreach mode,$$(HANDOFF_MODES),$$(ECO$(1)_RX_HANDOFF)/vcat_rx_$$(mode).sdc) &: $$(ECO$(1)_RX)/handoff_sdc.digest | $$(ECO$(1)_RX_HANDOFF_MODELS)
	@mkdir -p $$(ECO$(1)_RX_HANDOFF)
	@for mode in $$(HANDOFF_MODES); do \
	  echo "handoff: vcat_rx with the ECO $(1) partition, constraints of the $$$$mode mode"; \
	  VIEW=sdc MODE=$$$$mode VIEW_SDC=constraints/vcat_rx_$$$$mode.sdc VIEWS=$$(ECO$(1)_RX_HANDOFF) PARTITION_VIEWS=$$(ECO$(1)_AU4_VIEWS) RESULTS=$$(ECO$(1)_RX) \
	    $$(PNR_RUN) flow/write_handoff.tcl > $$(ECO$(1)_RX)/handoff_sdc_$$$$mode.log 2>&1 || { tail -20 $$(ECO$(1)_RX)/handoff_sdc_$$$$mode.log; exit 1; }; \
	done
endef

$(eval $(call eco_handoff,3))
