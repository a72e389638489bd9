# Written by flow/eco1_frozen.py from the released and the ECO layout
[frozen]
start = "build/vcat_au4/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "clock_tree", "placement"]
except = [
  "eco1_clkbuf_0",
  "eco1_clkbuf_1",
  "eco1_clkbuf_2",
  "g_member[0].u_arm_control.starting_q$_DFFE_PN0P_",
  "g_member[0].u_arm_receive.report_wait_q$_DFFE_PN0P_",
  "g_member[1].u_arm_control.starting_q$_DFFE_PN0P_",
  "g_member[1].u_arm_receive.report_wait_q$_DFFE_PN0P_",
  "g_member[2].u_arm_control.starting_q$_DFFE_PN0P_",
  "g_member[2].u_arm_receive.report_wait_q$_DFFE_PN0P_",
  "u_record_build.owed_q[0]$_DFFE_PN0P_",
  "u_record_build.owed_q[1]$_DFFE_PN0P_",
  "u_record_build.owed_q[2]$_DFFE_PN0P_",
  "_15203_",
  "_15204_",
  "_15207_",
  "_15210_",
  "_15211_",
  "_15212_",
  "_15213_",
  "_15214_",
  "_15215_",
  "_15218_",
  "_15219_",
  "_15220_",
  "_15221_",
  "_15222_",
  "_15223_",
  "_15224_",
  "_15295_",
  "_15300_",
  "_15303_",
  "_15304_",
  "_15305_",
  "_15306_",
  "_15307_",
  "_15308_",
  "_15810_",
  "_15811_",
  "_15813_",
  "_15814_",
  "_15815_",
  "_15816_",
  "_15817_",
  "_16353_",
  "_16354_",
  "_16494_",
  "_16495_",
  "_16641_",
  "_16642_",
  "_24127_",
  "_24128_",
  "_24129_",
  "_24130_",
  "_24132_",
  "_24133_",
  "_24662_",
  "_24663_",
  "_24664_",
  "_24665_",
  "_24666_",
  "_24667_",
  "_24668_",
  "_24669_",
  "_24670_",
  "_24671_",
  "_24672_",
  "_24673_",
  "_24674_",
  "_24675_",
  "_24676_",
  "_24677_",
  "_24678_",
  "_24679_",
  "_24680_",
  "_24681_",
  "_24682_",
  "_24683_",
  "_24684_",
  "_24685_",
  "_24686_",
  "_24687_",
  "_24690_",
  "_24691_",
  "_24692_",
  "_24693_",
  "_24694_",
  "_24695_",
  "_24696_",
  "_24697_",
  "_24698_",
  "_24699_",
  "_24700_",
  "_24701_",
  "_24702_",
  "_24703_",
  "_24704_",
  "_24705_",
  "_24706_",
  "_24707_",
  "_24708_",
  "_24709_",
  "_24710_",
  "_24711_",
  "_24712_",
  "_24713_",
  "_24714_",
  "_24715_",
  "_24717_",
  "_24719_",
  "_24720_",
  "_24721_",
  "_24722_",
  "_24723_",
  "_24724_",
  "_24725_",
  "_24726_",
  "_24728_",
  "_24729_",
  "_24730_",
  "_24731_",
  "_24733_",
  "_24734_",
  "_24735_",
  "_24736_",
  "_24737_",
  "_24738_",
  "_24739_",
  "_24740_",
  "_24741_",
  "_24742_",
  "_24743_",
  "_24744_",
  "_24745_",
  "_24746_",
  "_24772_",
  "_24776_",
  "_24777_",
  "_24778_",
  "_24779_",
  "_24780_",
  "_24781_",
  "_24782_",
  "_24783_",
  "_24792_",
  "_24793_",
  "_24794_",
  "_24795_",
  "_24796_",
  "_24797_",
  "_24798_",
  "_24799_",
  "_24800_",
  "_24805_",
  "_24806_",
  "_24807_",
  "_24808_",
  "_24809_",
  "_24810_",
  "_24811_",
  "_24813_",
  "_24892_",
  "_24893_",
  "_24894_",
  "_24895_",
  "_24896_",
  "_24897_",
  "_24930_",
  "_24937_",
  "_24971_",
  "_24972_",
  "_25008_",
  "_25009_",
  "fanout5846",
  "rebuffer1846",
  "rebuffer1847",
  "rebuffer1848",
  "rebuffer1849",
  "rebuffer1850",
  "rebuffer1851",
  "rebuffer3286",
  "rebuffer3287",
  "rebuffer517",
  "rebuffer521",
  "rebuffer810",
]
reason = "the new registers and their leaf clock buffers join the clock tree, and the logic that the patched RTL leaves dead is removed; every other cell keeps its place"
