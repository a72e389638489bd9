# Written by flow/eco3_frozen.py from build/eco2/vcat_au4/6_final.def and the ECO 3 layout
[frozen]
start = "build/eco2/vcat_au4/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = [
  "g_member[0].u_h4_capture.mfi2_high_valid_q$_DFFE_PN0P_",
  "g_member[0].u_h4_capture.mfi2_wrong_q$_DFFE_PN0P_",
  "g_member[1].u_h4_capture.mfi2_high_valid_q$_DFFE_PN0P_",
  "g_member[1].u_h4_capture.mfi2_wrong_q$_DFFE_PN0P_",
  "g_member[2].u_h4_capture.mfi2_high_valid_q$_DFFE_PN0P_",
  "g_member[2].u_h4_capture.mfi2_wrong_q$_DFFE_PN0P_",
  "_12868_",
  "_12872_",
  "_12877_",
  "_12880_",
  "_12884_",
  "_12885_",
  "_12890_",
  "_12892_",
  "_12893_",
  "_12896_",
  "_12897_",
  "_12916_",
  "_12917_",
  "_12918_",
  "_12920_",
  "_12921_",
  "_12923_",
  "_12924_",
  "_12925_",
  "_12926_",
  "_12927_",
  "_15202_",
  "_17185_",
  "_17187_",
  "_17188_",
  "_17189_",
  "_17190_",
  "_17191_",
  "_17192_",
  "_17193_",
  "_17194_",
  "_17195_",
  "_17196_",
  "_17197_",
  "_17199_",
  "_17209_",
  "_17220_",
  "_17222_",
  "_17224_",
  "_17226_",
  "_17229_",
  "_17230_",
  "_17234_",
  "_17236_",
  "_17237_",
  "_17240_",
  "_17241_",
  "_17243_",
  "_17244_",
  "_17245_",
  "_17251_",
  "_17257_",
  "_17264_",
  "_17269_",
  "_17274_",
  "_17279_",
  "_17283_",
  "_17285_",
  "_17286_",
  "_17287_",
  "_17288_",
  "_17289_",
  "_17290_",
  "_17291_",
  "_17292_",
  "_17305_",
  "_17327_",
  "_17330_",
  "_17333_",
  "_17340_",
  "_17343_",
  "_17346_",
  "_17349_",
  "_17350_",
  "_17351_",
  "_17352_",
  "_17353_",
  "_17354_",
  "_17355_",
  "_17356_",
  "_17357_",
  "_17359_",
  "_17361_",
  "_17362_",
  "_17363_",
  "_17364_",
  "_17365_",
  "_17366_",
  "_17367_",
  "_17368_",
  "_17369_",
  "_17370_",
  "_17371_",
  "_17372_",
  "_17373_",
  "_17374_",
  "_17377_",
  "_17378_",
  "_17379_",
  "_17381_",
  "_17383_",
  "_17385_",
  "_17387_",
  "_17389_",
  "_23766_",
  "_23767_",
  "_23769_",
  "_24135_",
  "_24136_",
  "_24137_",
  "_24139_",
  "_24140_",
  "_24141_",
  "_24142_",
  "_24143_",
  "_24145_",
  "_24147_",
  "_24148_",
  "_24149_",
  "_24151_",
  "_24152_",
  "_24153_",
  "_24154_",
  "_24155_",
  "_24156_",
  "_24157_",
  "_24158_",
  "_24159_",
  "_24161_",
  "_24163_",
  "_24164_",
  "_24165_",
  "_24166_",
  "_24167_",
  "_24168_",
  "_24169_",
  "_24170_",
  "_24171_",
  "_24172_",
  "_24173_",
  "_24174_",
  "_24812_",
  "_24814_",
  "_24815_",
  "_24816_",
  "_24817_",
  "_24818_",
  "_24819_",
  "_24820_",
  "_24821_",
  "_24822_",
  "_24823_",
  "_24824_",
  "_24825_",
  "_24826_",
  "_24887_",
  "_24888_",
  "_24889_",
  "_24890_",
  "_24891_",
  "_24931_",
  "_24932_",
  "_24933_",
  "_24939_",
  "_24940_",
  "_24941_",
  "_24967_",
  "_24968_",
  "_24969_",
  "_24973_",
  "_24974_",
  "_24975_",
  "_25002_",
  "_25003_",
  "_25004_",
  "_25022_",
  "_25023_",
  "_25024_",
]
reason = "the new registers join the clock tree, and the logic that the patched RTL leaves dead is removed; every other cell of the start keeps its place"
