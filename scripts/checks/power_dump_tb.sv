// Activity dump around the top-level testbench
`timescale 1ns / 1ps

`ifndef POWER_SCOPE
`define POWER_SCOPE bench.dut
`endif

module power_dump_tb;

  grouper_tb bench ();

  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path))
      path = "activity.vcd";
    $dumpfile(path);

    // Dump the nets of the level only, since the cell models' insides
    // would multiply the file
    $dumpvars(1, `POWER_SCOPE);
`ifdef POWER_PARTITIONS
    $dumpvars(1, `POWER_SCOPE.u_if0);
    $dumpvars(1, `POWER_SCOPE.u_if1);
    $dumpvars(1, `POWER_SCOPE.u_if2);
    $dumpvars(1, `POWER_SCOPE.u_if3);
`endif
  end

endmodule
