// Strip bench with a dump for power

module power_bench;

  string dump_file;

  sed_tb sed_tb ();

  // Dump the nets of the strip and of each partition
  // The cells' own scopes are left out. Their pins are the nets around them,
  // so the dump holds every toggle once.
  initial begin
    if (!$value$plusargs("power_vcd=%s", dump_file)) begin
      $display("power_bench: no +power_vcd= file given");
      $fatal(1);
    end
    $dumpfile(dump_file);
    $dumpvars(1, sed_tb.dut);
    $dumpvars(1, sed_tb.dut.u_shank0);
    $dumpvars(1, sed_tb.dut.u_shank1);
    $dumpvars(1, sed_tb.dut.u_shank2);
    $dumpvars(1, sed_tb.dut.u_shank3);
  end

endmodule
