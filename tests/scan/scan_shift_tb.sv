`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;

  // chain table and the other ports, written by the tracer
  `include "chains.svh"

  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (.*);

  string stream_file;
  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];

  // both clocks in phase at the shift rate
  always #(PERIOD / 2) begin
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // shift
  // scan_out is strobed and scan_in changed at each falling edge, so a bit set up before rising edge t is
  // strobed before rising edge t + length
  initial begin
    if (!$value$plusargs("streams=%s", stream_file))
      stream_file = "streams.txt";
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end
    finish_run();
  end

  task automatic finish_run();
    int file;
    int failed = 0;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = CHAIN_LENGTH[chain]; cycle < CYCLES; cycle++) begin
        expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTED[chain];
        compared[chain]++;
        if ($isunknown(seen[chain][cycle]))
          unknown[chain]++;
        else if (seen[chain][cycle] !== expected)
          mismatches[chain]++;
      end
      $display("SCAN chain %0d compared %0d mismatches %0d unknown %0d", chain, compared[chain],
               mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0)
        failed++;
    end

    file = $fopen(stream_file, "w");
    if (file == 0)
      $fatal(1, "cannot write %s", stream_file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "chain %0d in ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $fwrite(file, "%b", sent[chain][cycle]);
      $fwrite(file, "\nchain %0d out ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++)
        $fwrite(file, "%b", seen[chain][cycle]);
      $fwrite(file, "\n");
    end
    $fclose(file);

    if (failed != 0)
      $error("SCAN %0d chains failed", failed);
    $display("SCAN DONE");
    $finish;
  endtask

endmodule
