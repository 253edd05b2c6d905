// Descriptor input register and queue, eight places in all, and descriptor credits.
module rsm_slice_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [103:0] desc_data,
  output logic         desc_credit,

  input  logic         init_end,       // one cycle, when SRAM initialisation finishes
  input  logic         issue_ready,
  output logic         issue_valid,
  output logic [103:0] issue_desc
);

  localparam int DEPTH = 7;

  // INPUT REGISTER
  // The input register is the eighth place of the queue: it keeps its descriptor while the seven
  // entries are full. The credits ensure that nothing arrives then.
  logic         in_valid_q;
  logic [103:0] in_data_q;
  logic         in_clk;
  logic         in_taken;

  rsm_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (desc_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= desc_valid | (in_valid_q & ~in_taken);
    end
  end

  always_ff @(posedge in_clk) begin
    if (!rst_n) begin
      in_data_q <= '0;
    end else begin
      in_data_q <= desc_data;
    end
  end

  // QUEUE
  logic [DEPTH-1:0][103:0] entry_q;
  logic [2:0]              write_ptr_q;
  logic [2:0]              read_ptr_q;
  logic [2:0]              count_q;
  logic [103:0]            head_entry;
  logic                    queue_empty;
  logic                    bypass;
  logic                    pop;
  logic                    push;

  assign queue_empty = (count_q == 3'd0);
  assign issue_valid = issue_ready & (~queue_empty | in_valid_q);
  assign issue_desc  = queue_empty ? in_data_q : head_entry;
  assign bypass      = issue_valid & queue_empty;
  assign pop         = issue_valid & ~queue_empty;
  assign push        = in_valid_q & ~bypass & ((count_q != 3'(DEPTH)) | pop);
  assign in_taken    = bypass | push;

  function automatic logic [2:0] next_place(input logic [2:0] place);
    next_place = (place == 3'(DEPTH - 1)) ? 3'd0 : place + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= next_place(write_ptr_q);
      end
      if (pop) begin
        read_ptr_q <= next_place(read_ptr_q);
      end
      count_q <= count_q + {2'd0, push} - {2'd0, pop};
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    rsm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & (write_ptr_q == 3'(k))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [103:0] data_q;

    // During reset every entry loads the cleared input register.
    always_ff @(posedge entry_clk) begin
      data_q <= in_data_q;
    end

    assign entry_q[k] = data_q;
  end

  always_comb begin
    head_entry = entry_q[0];
    for (int k = 1; k < DEPTH; k++) begin
      if (read_ptr_q == 3'(k)) begin
        head_entry = entry_q[k];
      end
    end
  end

  // A random start can hold the synchronised reset high for its first edges, so the checks wait
  // until it has been low at two edges in a row. The initial block keeps a random start from arming them.
  logic reset_low_q;
  logic reset_seen_q;

  initial begin
    reset_low_q  = 1'b0;
    reset_seen_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_low_q  <= rst_n === 1'b0;
    reset_seen_q <= reset_seen_q || (reset_low_q && rst_n === 1'b0);
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) desc_valid |-> !in_valid_q | in_taken);

  // DESCRIPTOR CREDITS
  // Eight credits leave after initialisation, then one for each descriptor issued.
  logic [3:0] credit_pending_q;
  logic       credit_send;

  assign credit_send = (credit_pending_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pending_q <= '0;
      desc_credit      <= 1'b0;
    end else begin
      credit_pending_q <= credit_pending_q + (init_end ? 4'd8 : 4'd0) + {3'd0, issue_valid}
                          - {3'd0, credit_send};
      desc_credit      <= credit_send;
    end
  end

endmodule
