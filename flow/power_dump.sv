// Activity dump for power

`ifndef POWER_SCOPE
`define POWER_SCOPE vcat_rx_tb.dut
`endif

module power_dump;

  // Dump the build's scope into the file that the run names. Two levels take the ports and nets of a
  // flat netlist and the pins of its cells, and leave out the cells inside the partitions of the top.
  initial begin
    string path;
    if ($value$plusargs("power_dump=%s", path)) begin
      $dumpfile(path);
      $dumpvars(2, `POWER_SCOPE);
    end else begin
      $error("power_dump: no +power_dump=FILE");
    end
  end

  // Write every value once more at the end, so that the dump closes at the run's last time step
  // rather than at the last change
  final begin
    $dumpall;
    $dumpflush;
  end

endmodule

bind vcat_rx_tb power_dump u_power_dump ();
