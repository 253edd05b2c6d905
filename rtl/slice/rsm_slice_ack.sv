// Ack output register, message credit queue and ack credit count.
module rsm_slice_ack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  output logic        issue_allowed,

  input  logic        packet_valid,
  input  logic [2:0]  packet_kind,
  input  logic [5:0]  packet_peer,
  input  logic [15:0] packet_psn,
  input  logic [15:0] packet_base,

  input  logic        credit_valid,
  input  logic [5:0]  credit_peer,
  output logic        credit_space,

  input  logic        init_reached,      // a peer init updates the window rows at the next edge

  output logic        ack_valid,
  output logic [63:0] ack_data,
  input  logic        ack_credit
);

  localparam logic [2:0] KIND_INIT = 3'd6;

  // ACK CREDITS
  // An issued descriptor reserves its ack word, so the pipeline never waits for the top.
  logic       ack_credit_q;
  logic [3:0] avail_q;
  logic       credit_only;
  logic       init_held_q;
  logic       init_send;

  // Nothing issues while an INIT_DONE is held, so no packet ack can pass it.
  assign issue_allowed = (avail_q != 4'd0) & ~init_held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_credit_q <= 1'b0;
      avail_q      <= 4'd8;
    end else begin
      ack_credit_q <= ack_credit;
      avail_q      <= avail_q + {3'd0, ack_credit_q} - {3'd0, issue_valid} - {3'd0, credit_only};
    end
  end

  // CREDIT QUEUE
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][5:0] queue_q;
  logic [1:0]            write_ptr_q;
  logic [1:0]            read_ptr_q;
  logic [2:0]            count_q;
  logic [2:0]            count_next;
  logic                  queued;
  logic                  pop;
  logic                  packet_send;
  logic                  init_arrives;

  // An INIT_DONE from classification does not leave at once, see below.
  assign init_arrives = packet_valid & (packet_kind == KIND_INIT);
  assign packet_send  = packet_valid & ~init_arrives;

  // One place is kept for the retirement that is already on its way.
  assign queued       = (count_q != 3'd0);
  assign credit_space = (count_q < 3'(DEPTH - 1));

  // A credit rides on a packet ack or a held INIT_DONE, or goes alone while two ack slots are free.
  assign credit_only = queued & ~packet_send & ~init_send & (avail_q > 4'd1);
  assign pop         = queued & (packet_send | init_send | credit_only);
  assign count_next  = count_q + {2'd0, credit_valid} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_q     <= '0;
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (credit_valid) begin
        queue_q[write_ptr_q] <= credit_peer;
        write_ptr_q          <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_next;
    end
  end

  // HELD INIT_DONE
  // Retirements of the peer go on until its init reaches the window rows, and their credits are
  // queued. The INIT_DONE is held until the init has reached the rows and every credit queued by
  // then has left, so the engine sees each credit of the old connection before it restarts the
  // count. Credits queued later belong to other peers and may ride on the INIT_DONE itself.
  logic        init_clk;
  logic        init_window_q;
  logic [2:0]  init_ahead_q;
  logic [5:0]  init_peer_q;
  logic [15:0] init_psn_q;

  assign init_send    = init_held_q & init_window_q & (init_ahead_q == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_held_q   <= 1'b0;
      init_window_q <= 1'b0;
      init_ahead_q  <= '0;
    end else begin
      if (init_arrives) begin
        init_held_q <= 1'b1;
      end else if (init_send) begin
        init_held_q <= 1'b0;
      end
      if (init_reached) begin
        init_window_q <= 1'b1;
        init_ahead_q  <= count_next;
      end else begin
        if (init_send) begin
          init_window_q <= 1'b0;
        end
        if (pop & (init_ahead_q != 3'd0)) begin
          init_ahead_q <= init_ahead_q - 3'd1;
        end
      end
    end
  end

  rsm_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_arrives | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_peer_q <= '0;
      init_psn_q  <= '0;
    end else begin
      init_peer_q <= packet_peer;
      init_psn_q  <= packet_psn;
    end
  end

  // ACK OUTPUT REGISTER
  // A peer init sets the base to its own PSN, so the held word repeats the PSN in the base field.
  logic        ack_clk;
  logic [2:0]  word_kind;
  logic [5:0]  word_peer;
  logic [15:0] word_psn;
  logic [15:0] word_base;

  assign word_kind = init_send   ? KIND_INIT   :
                     packet_send ? packet_kind : 3'd0;
  assign word_peer = init_send ? init_peer_q : packet_peer;
  assign word_psn  = init_send ? init_psn_q  : packet_psn;
  assign word_base = init_send ? init_psn_q  : packet_base;

  rsm_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (packet_send | init_send | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= packet_send | init_send | pop;
    end
  end

  always_ff @(posedge ack_clk) begin
    if (!rst_n) begin
      ack_data <= '0;
    end else begin
      ack_data <= {16'd0, queue_q[read_ptr_q], pop, word_base, word_psn, word_peer, word_kind};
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

  // The INIT_DONE from classification is held, never sent in the same cycle.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) init_held_q |-> ~packet_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q) init_arrives |-> packet_base == packet_psn);

endmodule
