# vcat_rx: the top's DRC with the kit's extra rules, run on its own
include = "signoff/vcat_rx.limits.toml"
design = "design.json"

# Release 1.0 by default; an ECO top with -D build=build/eco1 or build/eco2, and the 115 MHz grade's top
# with ECO 3 with -D build=build/eco3/g115
[vars]
build = "build"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "vcat_au4"
lef = "$build/vcat_au4/final_views/vcat_au4.lef"
gds = "$build/vcat_au4/6_final.gds"

[files]
def = "$build/vcat_rx/6_final.def"
gds = "$build/vcat_rx/6_final.gds"

# The release run leaves the kit's extra rules out above 10,000 cells; this run takes them in
[decks]
extra_rules = true
