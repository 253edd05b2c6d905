`timescale 1ns/1ps

module edge_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule

module edge_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic [1:0] meta_q;
  logic [1:0] hold_q;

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

module edge_counters (
  input  logic       clk,
  input  logic       rst_n,
  output logic [7:0] plain_count,
  output logic [7:0] gated_count
);

  logic sync_rst_n;
  logic gated_clk;

  edge_reset_sync u_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (sync_rst_n)
  );

  edge_clock_gate u_gate (
    .clk       (clk),
    .enable    (1'b1),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      plain_count <= '0;
    end else begin
      plain_count <= plain_count + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!sync_rst_n) begin
      gated_count <= '0;
    end else begin
      gated_count <= gated_count + 8'd1;
    end
  end

endmodule

module verilator_reset_edge;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [7:0] plain_count;
  logic [7:0] gated_count;
  int         rising_edges = 0;
  int         mismatches = 0;
  real        half = 0.48;
  real        quarter = 0.24;

  edge_counters u_counters (
    .clk         (clk),
    .rst_n       (rst_n),
    .plain_count (plain_count),
    .gated_count (gated_count)
  );

  initial begin
    forever begin
      #(half);
      clk = 1'b1;
      #(half);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    rising_edges++;
  end

  // every clk edge must reach both counters and this bench
  always @(negedge clk) begin
    if (plain_count !== gated_count || rising_edges != $rtoi($realtime / (2.0 * half) + 0.25)) begin
      mismatches++;
      $display("%0.3f ns: %0d rising edges seen, plain count %0d, gated count %0d", $realtime, rising_edges,
               plain_count, gated_count);
    end
  end

  // The reset falls in the time step of a rising edge, after the clock process has raised clk, and this process
  // then waits on clk in the same step. +late moves the fall 1 ps after the edge, and +no_reset keeps the wake-up
  // and the wait but leaves the reset high.
  initial begin
    repeat (10) @(negedge clk);
    #(quarter);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    #(quarter);
    #(quarter);
    if ($test$plusargs("late")) begin
      #0.001;
    end
    if (!$test$plusargs("no_reset")) begin
      rst_n = 1'b0;
    end
    repeat (16) @(negedge clk);
    #(quarter);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    $display("%s: %0d mismatches", mismatches == 0 ? "PASS" : "FAIL", mismatches);
    $finish;
  end

endmodule
