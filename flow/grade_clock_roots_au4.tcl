# Read-loop clock roots of a speed-grade trial

source flow/clock_roots_au4.tcl

# Keep each bank's read clock net as the root leaves it, B_CLK and the capture clock gate on one net. The
# tree builder then adds no buffers in front of B_CLK, and the capture registers follow B_CLK by the gate
# and the subtree behind it in every build. Left free, the builder put one to four buffers there.
foreach name $buffers {
  regexp {^u_dbuf_(\d+)\.} $name -> bank
  set net [[[$block findInst $name] findITerm B_CLK] getNet]
  set_dont_touch [get_nets [$net getName]]
  puts "Clock: bank $bank read clock net [$net getName] kept from the tree builder"
}
