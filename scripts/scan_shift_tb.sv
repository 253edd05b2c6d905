module scan_shift_driver (
  output logic       clk,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out
);

  int unsigned cycles;
  int unsigned seed;
  logic [31:0] lfsr [8];

  // PATTERN
  // One 32-bit Galois register a chain, each from its own start, so no two chains carry the same stream.
  function automatic logic [31:0] step(logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h80200003 : value >> 1;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SHIFT ERROR no +cycles");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int k = 0; k < 8; k++) begin
      lfsr[k] = 32'h9e3779b9 * (seed + k) | 32'h1;
    end
    clk = 1'b0;
    scan_in = '0;

    // SHIFT
    // Ten-nanosecond cycles, as in mode shift: the inputs change in the low phase and the outputs are read
    // just before the rising edge.
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int k = 0; k < 8; k++) begin
        lfsr[k] = step(lfsr[k]);
        scan_in[k] = lfsr[k][0];
      end
      #4;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end
    $display("SHIFT END %0d", cycles);
    $finish;
  end

endmodule

module scan_shift_slice_tb;

  logic       clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift_driver driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  rsm_slice dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ack_credit    (1'b0),
    .desc_valid    (1'b0),
    .desc_data     ('0),
    .tok_req_valid (1'b0),
    .tok_req_addr  ('0),
    .tok_exp_valid (1'b0),
    .tok_exp_peer  ('0),
    .tok_exp_slot  ('0),
    .tok_exp_msn   ('0),
    .cfg_valid     (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cmp_credit    (1'b0)
  );

endmodule

module scan_shift_top_tb;

  logic       clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift_driver driver (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run at the shift period and in phase.
  rsm_top dut (
    .clk         (clk),
    .axi_clk     (clk),
    .rst_n       (1'b1),
    .axi_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .desc_valid  (1'b0),
    .desc_data   ('0),
    .cmp_ready   (1'b0),
    .re_credit   (1'b0),
    .axi_awvalid (1'b0),
    .axi_awaddr  ('0),
    .axi_wvalid  (1'b0),
    .axi_wdata   ('0),
    .axi_wstrb   ('0),
    .axi_bready  (1'b0),
    .axi_arvalid (1'b0),
    .axi_araddr  ('0),
    .axi_rready  (1'b0)
  );

endmodule
