# Written by flow/eco4_frozen.py from build/eco3/vcat_au4/6_final.def and the ECO 4 layout
[frozen]
start = "build/eco3/vcat_au4/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = [
  "_12859_",
  "_24827_",
  "_24828_",
  "_24829_",
  "_24831_",
  "_24832_",
  "_24834_",
  "_24835_",
  "_24836_",
  "rebuffer1162",
  "rebuffer5209",
]
reason = "the ECO adds no register, and the logic that the patched RTL leaves dead is removed; every other cell of the start keeps its place"
