// Scan shift testbench

`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP knapweed_ha
`endif
`ifndef SCAN_CHAINS
`define SCAN_CHAINS 16
`endif

module scan_shift_tb;

  localparam int Chains = `SCAN_CHAINS;

  reg core_clk;
  reg pclk;
  reg core_rst_n;
  reg presetn;
  reg scan_en;
  reg test_mode;
  reg [Chains-1:0] scan_in;
  wire [Chains-1:0] scan_out;

  // Leave the functional ports open, since shift ignores them
  `SCAN_TOP dut (
    .core_clk   (core_clk),
    .pclk       (pclk),
    .core_rst_n (core_rst_n),
    .presetn    (presetn),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  integer stimulus_file;
  integer response_file;
  integer cycles;
  reg [Chains-1:0] bits;
  reg [1023:0] stimulus_name;
  reg [1023:0] response_name;

  initial begin
    core_clk = 1'b0;
    pclk = 1'b0;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    cycles = 0;

    // Open the pattern files
    if (!$value$plusargs("stimulus=%s", stimulus_name) || !$value$plusargs("response=%s", response_name)) begin
      $display("SCAN SHIFT FAIL: +stimulus= and +response= are required");
      $finish;
    end
    stimulus_file = $fopen(stimulus_name, "r");
    response_file = $fopen(response_name, "w");
    if (stimulus_file == 0 || response_file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open the stimulus or response file");
      $finish;
    end
    #20;

    // Shift one pattern line a cycle on both clocks at 100 MHz
    while ($fscanf(stimulus_file, "%b\n", bits) == 1) begin
      scan_in = bits;
      #4;
      $fwrite(response_file, "%b\n", scan_out);
      #1;
      core_clk = 1'b1;
      pclk = 1'b1;
      #5;
      core_clk = 1'b0;
      pclk = 1'b0;
      cycles = cycles + 1;
      if (cycles % 200 == 0) begin
        $display("scan shift: %0d cycles shifted", cycles);
        $fflush();
      end
    end

    $fclose(stimulus_file);
    $fclose(response_file);
    $display("SCAN SHIFT DONE: %0d cycles", cycles);
    $finish;
  end

endmodule
