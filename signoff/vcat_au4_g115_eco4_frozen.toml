# Written by flow/eco4_frozen.py from build/eco3/g115/vcat_au4/6_final.def and the ECO 4 layout
[frozen]
start = "build/eco3/g115/vcat_au4/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = [
  "_12970_",
  "_12971_",
  "_13351_",
  "_16829_",
  "_24869_",
  "_24870_",
  "_24871_",
  "_24872_",
  "_24874_",
  "_24875_",
  "_24876_",
  "_24877_",
  "_24879_",
  "_24880_",
]
reason = "the ECO adds no register, and the logic that the patched RTL leaves dead is removed; every other cell of the start keeps its place"
