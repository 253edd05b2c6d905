// Reset synchroniser: asynchronous assertion, release through two flops, then two plain flops.
module rsm_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic [1:0] meta_q;   // asynchronously cleared
  logic [1:0] hold_q;   // plain flops, so assertion reaches the domain on a clock edge

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_q <= 2'b00;
    end else begin
      meta_q <= {meta_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    hold_q <= {hold_q[0], meta_q[1]};
  end

  assign sync_rst_n = hold_q[1];

endmodule
