# Written by flow/eco3_frozen.py from build/grade/vcat_au4/6_final.def and the ECO 3 layout
[frozen]
start = "build/grade/vcat_au4/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = [
  "eco3_clkbuf_0",
  "eco3_clkbuf_1",
  "g_member[0].u_h4_capture.mfi2_high_valid_q$_DFFE_PN0P_",
  "g_member[0].u_h4_capture.mfi2_wrong_q$_DFFE_PN0P_",
  "g_member[1].u_h4_capture.mfi2_high_valid_q$_DFFE_PN0P_",
  "g_member[1].u_h4_capture.mfi2_wrong_q$_DFFE_PN0P_",
  "g_member[2].u_h4_capture.mfi2_high_valid_q$_DFFE_PN0P_",
  "g_member[2].u_h4_capture.mfi2_wrong_q$_DFFE_PN0P_",
  "_17187_",
  "_17188_",
  "_17189_",
  "_17192_",
  "_17193_",
  "_17194_",
  "_17195_",
  "_17196_",
  "_17197_",
  "_17198_",
  "_17199_",
  "_17200_",
  "_17208_",
  "_17213_",
  "_17219_",
  "_17225_",
  "_17229_",
  "_17235_",
  "_17239_",
  "_17244_",
  "_17247_",
  "_17248_",
  "_17249_",
  "_17250_",
  "_17251_",
  "_17252_",
  "_17253_",
  "_17254_",
  "_17264_",
  "_17268_",
  "_17275_",
  "_17280_",
  "_17287_",
  "_17293_",
  "_17297_",
  "_17302_",
  "_17303_",
  "_17304_",
  "_17305_",
  "_17306_",
  "_17307_",
  "_17308_",
  "_17309_",
  "_17310_",
  "_17320_",
  "_17324_",
  "_17330_",
  "_17335_",
  "_17342_",
  "_17348_",
  "_17352_",
  "_17357_",
  "_24036_",
  "_24038_",
  "_24039_",
  "_24040_",
  "_24041_",
  "_24042_",
  "_24043_",
  "_24044_",
  "_24045_",
  "_24046_",
  "_24047_",
  "_24048_",
  "_24049_",
  "_24050_",
  "_24051_",
  "_24053_",
  "_24054_",
  "_24056_",
  "_24057_",
  "_24058_",
  "_24059_",
  "_24060_",
  "_24061_",
  "_24062_",
  "_24063_",
  "_24064_",
  "_24066_",
  "_24067_",
  "_24068_",
  "_24070_",
  "_24071_",
  "_24072_",
  "_24073_",
  "_24074_",
  "_24075_",
  "_24076_",
  "_24077_",
  "_24078_",
  "_24079_",
  "_24080_",
  "_24081_",
  "_24082_",
  "_24083_",
  "_24084_",
  "_24085_",
  "_24087_",
  "_24088_",
  "_24089_",
  "_24090_",
  "_24091_",
  "_24094_",
  "_24095_",
  "_24097_",
  "_24098_",
  "_24099_",
  "_24100_",
  "_24101_",
  "_24102_",
  "_24103_",
  "_24104_",
  "_24105_",
  "_24106_",
  "_24107_",
  "_24108_",
  "_24109_",
  "_24110_",
  "_24111_",
  "_24112_",
  "_24113_",
  "_24114_",
  "_24116_",
  "_24117_",
  "_24119_",
  "_24120_",
  "_24121_",
  "_24122_",
  "_24123_",
  "_24124_",
  "_24125_",
  "_24126_",
  "_24127_",
  "_24129_",
  "_24130_",
  "_24131_",
  "_24848_",
  "_24849_",
  "_24850_",
  "_24851_",
  "_24852_",
  "_24853_",
  "_24854_",
  "_24855_",
  "_24856_",
  "_24857_",
  "_24858_",
  "_24859_",
  "_24860_",
  "_24861_",
  "_24862_",
  "_24863_",
  "_24864_",
  "_24865_",
  "_24866_",
  "_24867_",
  "_24868_",
  "_24956_",
  "_24957_",
  "_24958_",
  "_24959_",
  "_24960_",
  "_24961_",
  "_25000_",
  "_25002_",
  "_25003_",
  "_25004_",
  "_25011_",
  "_25012_",
  "_25013_",
  "_25014_",
  "_25045_",
  "_25046_",
  "_25047_",
  "_25048_",
  "_25049_",
  "_25056_",
  "_25057_",
  "_25058_",
  "_25059_",
  "_25086_",
  "_25087_",
  "_25088_",
  "_25089_",
  "_25090_",
  "_25095_",
  "_25096_",
  "_25097_",
  "_25098_",
  "rebuffer3224",
  "rebuffer642",
]
reason = "the new registers and their leaf clock buffers join the clock tree, and the logic that the patched RTL leaves dead is removed; every other cell of the start keeps its place"
