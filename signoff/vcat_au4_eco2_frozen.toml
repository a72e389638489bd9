# Written by flow/eco2_frozen.py from ECO 1's and the ECO 2 layout
[frozen]
start = "build/eco1/vcat_au4/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = [
  "count_settle[0]$_DFFE_PN0P_",
  "count_settle[1]$_DFFE_PN0P_",
  "count_settle[2]$_DFFE_PN0P_",
  "_13608_",
  "_13628_",
  "_13629_",
  "_13703_",
  "_13791_",
  "_13792_",
  "_13793_",
  "_13811_",
  "_14829_",
  "_14835_",
  "_14836_",
  "_14837_",
  "_14853_",
  "_14891_",
  "_14906_",
  "_14910_",
  "_14911_",
  "_14912_",
  "_14933_",
  "_14934_",
  "_14939_",
  "_14940_",
  "_14941_",
  "_14942_",
  "_14944_",
  "_14945_",
  "_14947_",
  "_14990_",
  "_15117_",
  "_15120_",
  "_15121_",
  "_15124_",
  "_15170_",
  "_18874_",
  "_18875_",
  "_18877_",
  "_18878_",
  "_18879_",
  "_18880_",
  "_18881_",
  "_18883_",
  "_18884_",
  "_18885_",
  "_18887_",
  "_18888_",
  "_18891_",
  "_18892_",
  "_18893_",
  "_18894_",
  "_18896_",
  "_18897_",
  "_18898_",
  "_18899_",
  "_18900_",
  "_18901_",
  "_18902_",
  "_18903_",
  "_18904_",
  "_18905_",
  "_18954_",
  "_19089_",
  "_19090_",
  "_19091_",
  "_19092_",
  "_19094_",
  "_19095_",
  "_19096_",
  "_19097_",
  "_19098_",
  "_19099_",
  "_19100_",
  "_19101_",
  "_19102_",
  "_19103_",
  "_19104_",
  "_19105_",
  "_19106_",
  "_19107_",
  "_19108_",
  "_19109_",
  "_19110_",
  "_19111_",
  "_19112_",
  "_19113_",
  "_19114_",
  "_19115_",
  "_19211_",
  "_19212_",
  "_19213_",
  "_19214_",
  "_19215_",
  "_19216_",
  "_19218_",
  "_19219_",
  "_19220_",
  "_19221_",
  "_19222_",
  "_19223_",
  "_19224_",
  "_19225_",
  "_19226_",
  "_19227_",
  "_19228_",
  "_19229_",
  "_19230_",
  "_19231_",
  "_19232_",
  "_19233_",
  "_19234_",
  "_19235_",
  "_19236_",
  "_19237_",
  "_24193_",
  "_24196_",
  "_24197_",
  "_24198_",
  "_24203_",
  "_24206_",
  "_24208_",
  "_24209_",
  "_24210_",
  "_24211_",
  "_24214_",
  "_24215_",
  "_24218_",
  "_24219_",
  "_24221_",
  "_24222_",
  "_24223_",
  "_24226_",
  "_24227_",
  "_24229_",
  "_24230_",
  "_24231_",
  "_24235_",
  "_24236_",
  "_24237_",
  "_24240_",
  "_24241_",
  "_24245_",
  "_24246_",
  "_24248_",
  "_24249_",
  "_24250_",
  "_24251_",
  "_24252_",
  "_24254_",
  "_24255_",
  "_24256_",
  "_24257_",
  "_24258_",
  "_24259_",
  "_24260_",
  "_24261_",
  "_24262_",
  "_24263_",
  "_24264_",
  "_24265_",
  "_24266_",
  "_24267_",
  "_24268_",
  "_24269_",
  "_24270_",
  "_24271_",
  "_24276_",
  "_24277_",
  "_24279_",
  "_24280_",
  "_24281_",
  "_24285_",
  "_24286_",
  "_24292_",
  "_24293_",
  "_24297_",
  "_24298_",
  "_24303_",
  "_24304_",
  "_24308_",
  "_24309_",
  "_24313_",
  "_24314_",
  "_24315_",
  "_24319_",
  "_24320_",
  "_24323_",
  "_24324_",
  "_24325_",
  "_24326_",
  "_24328_",
  "_24329_",
  "_24330_",
  "_24333_",
  "_24334_",
  "_24337_",
  "_24338_",
  "_24339_",
  "_24340_",
  "_24342_",
  "_24343_",
  "_24344_",
  "_24345_",
  "_24346_",
  "_24347_",
  "_24348_",
  "_24349_",
  "_24350_",
  "_24351_",
  "_24352_",
  "_24354_",
  "_24355_",
  "_24356_",
  "_24357_",
  "_24358_",
  "_24359_",
  "_24360_",
  "_24361_",
  "_24362_",
  "_24365_",
  "_24370_",
  "_24371_",
  "_24375_",
  "_24376_",
  "_24377_",
  "_24378_",
  "_24379_",
  "_24382_",
  "_24383_",
  "_24385_",
  "_24386_",
  "_24387_",
  "_24388_",
  "_24389_",
  "_24392_",
  "_24393_",
  "_24396_",
  "_24397_",
  "_24400_",
  "_24401_",
  "_24404_",
  "_24405_",
  "_24407_",
  "_24408_",
  "_24409_",
  "_24410_",
  "_24411_",
  "_24412_",
  "_24413_",
  "_24415_",
  "_24416_",
  "_24417_",
  "_24420_",
  "_24421_",
  "_24422_",
  "_24423_",
  "_24424_",
  "_24425_",
  "_24426_",
  "_24427_",
  "_24428_",
  "_24429_",
  "_24430_",
  "_24431_",
  "_24432_",
  "_24433_",
  "_24434_",
  "_24435_",
  "_24436_",
  "_24437_",
  "_24438_",
  "_24439_",
  "_24440_",
  "fanout5015",
  "fanout5016",
  "rebuffer1044",
  "rebuffer1049",
  "rebuffer1050",
  "rebuffer1051",
  "rebuffer1052",
  "rebuffer1053",
  "rebuffer1054",
  "rebuffer1055",
  "rebuffer1067",
  "rebuffer1069",
  "rebuffer1078",
  "rebuffer1822",
  "rebuffer1823",
  "rebuffer1824",
  "rebuffer1826",
  "rebuffer1827",
  "rebuffer1828",
  "rebuffer1829",
  "rebuffer1831",
  "rebuffer1832",
  "rebuffer1833",
  "rebuffer1836",
  "rebuffer1837",
  "rebuffer1839",
  "rebuffer1840",
  "rebuffer1841",
  "rebuffer3279",
  "rebuffer3440",
  "rebuffer5298",
  "rebuffer5299",
  "rebuffer5300",
  "rebuffer5301",
  "rebuffer5306",
  "rebuffer5307",
]
reason = "the new registers join the clock tree, and the logic that the patched RTL leaves dead is removed; every other cell of ECO 1's partition keeps its place"
