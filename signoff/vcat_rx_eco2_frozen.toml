# Written by flow/eco2_rx_frozen.py from the released top's layout and the ECO 2 top's
[frozen]
start = "build/vcat_rx/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
layers = ["TopMetal2", "TopVia2"]
except = [
  "_32616_",
  "_32618_",
  "_32620_",
  "_32621_",
  "_32622_",
  "_32623_",
  "_32624_",
  "_32625_",
  "_32626_",
  "_32627_",
  "_32628_",
  "_32629_",
  "_32630_",
  "_32632_",
  "_32633_",
  "_32634_",
  "_32635_",
  "_32636_",
  "_32637_",
  "_32638_",
  "_32639_",
  "_32641_",
  "_32642_",
  "_32643_",
  "_32644_",
  "_32645_",
  "_32646_",
  "_32647_",
  "_32648_",
  "_32649_",
  "_33115_",
  "_33116_",
  "_33135_",
  "_33136_",
  "_33141_",
  "_33142_",
  "_33143_",
  "_33144_",
  "_33145_",
  "_33146_",
  "_34806_",
  "_36394_",
  "_43681_",
  "_43682_",
  "_43683_",
  "_43685_",
  "_43686_",
  "_43688_",
  "_43689_",
  "_43691_",
  "_43692_",
  "_43693_",
  "_43694_",
  "_43695_",
  "_43698_",
  "_43699_",
  "_43702_",
  "_43703_",
  "_43705_",
  "_43706_",
  "_44310_",
  "_44311_",
  "_44312_",
  "_44313_",
  "_44314_",
  "_44315_",
  "_44316_",
  "_44318_",
  "_44319_",
  "_44320_",
  "_44321_",
  "_44323_",
  "_44324_",
  "_44326_",
  "_44327_",
  "_44328_",
  "_44329_",
  "_44330_",
  "_44331_",
  "_44333_",
  "_44334_",
  "_44335_",
  "_44336_",
  "_44337_",
  "_44338_",
  "_44339_",
  "_44341_",
  "_44343_",
  "_44344_",
  "_44346_",
  "_44347_",
  "_44348_",
  "_44349_",
  "_44351_",
  "_44353_",
  "_44354_",
  "_44355_",
  "_44374_",
  "_44375_",
  "_44376_",
  "_44390_",
  "_44391_",
  "_44392_",
  "_44406_",
  "_44407_",
  "_44408_",
  "_44421_",
  "_44422_",
  "_44423_",
  "_44438_",
  "_44439_",
  "_44440_",
  "_44455_",
  "_44456_",
  "_44457_",
  "_44470_",
  "_44471_",
  "_44472_",
  "_44475_",
  "_44487_",
  "_44488_",
  "_44502_",
  "_44503_",
  "_44504_",
  "_44517_",
  "_44520_",
  "_44535_",
  "_44536_",
  "_44537_",
  "_44552_",
  "_44553_",
  "_44554_",
  "_45677_",
  "_45678_",
  "_45743_",
  "_45744_",
  "_47791_",
  "_47792_",
  "_47795_",
  "_47841_",
  "_47970_",
  "_47976_",
  "_48048_",
  "_48492_",
  "rebuffer15392",
  "rebuffer16232",
  "rebuffer8480",
  "rebuffer8659",
  "u_read_path.u_read_scheduler.resync[0]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[10]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[11]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[1]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[2]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[3]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[4]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[5]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[6]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[7]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[8]$_DFF_PN0_",
  "u_read_path.u_read_scheduler.resync[9]$_DFF_PN0_",
]
reason = "registers that the change adds join the nearest core clock leaves that have room, where none lies within 150 um a new leaf buffer on the nearest leaf's parent, registers that it drops leave the tree, and the logic that the patched RTL leaves dead is removed; every other cell keeps its place and TopMetal2 carries only chip power"
