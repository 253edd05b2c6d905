// Retirement of done head messages, round-robin over the peers, into the FIFO to the completion port.
module rsm_slice_retire (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [63:0] ready,
  output logic [5:0]  retire_peer,
  input  logic [15:0] retire_head,
  input  logic        retire_aborted,

  output logic        commit_valid,
  output logic [5:0]  commit_peer,
  output logic [15:0] commit_msn,
  output logic        commit_expired,

  input  logic        event_valid,
  input  logic        event_init,
  input  logic [5:0]  event_peer,
  input  logic [15:0] event_msn,
  input  logic        event_complete,
  input  logic [23:0] event_msg_len,
  input  logic        init_next,         // a peer init reaches the window rows at the next edge
  input  logic [5:0]  init_next_peer,

  output logic [1:0]       reread_valid,     // one re-read slot for each coverage bank
  output logic [1:0][7:0]  reread_addr,
  output logic             reread_hold,      // a re-read has waited: insert a bubble
  input  logic [1:0]       reread_grant,
  input  logic [1:0]       reread_done,
  input  logic [1:0][23:0] reread_msg_len,

  input  logic        credit_space,

  output logic        cmp_valid,
  output logic [63:0] cmp_data,
  input  logic        cmp_credit
);

  // LAST COMPLETION
  // The record of the latest completion, so that a message completing at the head needs no
  // second read of its coverage word.
  logic        last_valid_q;
  logic [5:0]  last_peer_q;
  logic [15:0] last_msn_q;
  logic [23:0] last_msg_len_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q   <= 1'b0;
      last_peer_q    <= '0;
      last_msn_q     <= '0;
      last_msg_len_q <= '0;
    end else if (event_valid & ~event_init & event_complete) begin
      last_valid_q   <= 1'b1;
      last_peer_q    <= event_peer;
      last_msn_q     <= event_msn;
      last_msg_len_q <= event_msg_len;
    end else if (event_valid & event_init & (event_peer == last_peer_q)) begin
      last_valid_q   <= 1'b0;
    end
  end

  // ARBITER
  logic            held_valid_q;
  logic [5:0]      held_peer_q;
  logic            held_cancel_q;
  logic            held_done;
  logic [1:0]      slot_valid_q;
  logic [1:0][5:0] slot_peer_q;
  logic [5:0]      pointer_q;
  logic [63:0]     busy;
  logic [63:0]     candidates;
  logic [63:0]     from_pointer;
  logic            found_high;
  logic            found_any;
  logic [5:0]      index_high;
  logic [5:0]      index_any;
  logic            last_pick;
  logic            last_taken_q;     // the previous grant went to the latest completion
  logic [5:0]      grant;
  logic            load;

  // Held peers stay out until their commit has reached the window.
  assign busy = (held_valid_q    ? (64'd1 << held_peer_q)    : 64'd0)
              | (slot_valid_q[0] ? (64'd1 << slot_peer_q[0]) : 64'd0)
              | (slot_valid_q[1] ? (64'd1 << slot_peer_q[1]) : 64'd0)
              | (commit_valid    ? (64'd1 << commit_peer)    : 64'd0);

  assign candidates   = ready & ~busy;
  assign from_pointer = candidates & ({64{1'b1}} << pointer_q);

  rsm_slice_first_one #(.GROUPS(4)) u_first_high (
    .bits  (from_pointer),
    .found (found_high),
    .index (index_high)
  );

  rsm_slice_first_one #(.GROUPS(4)) u_first_any (
    .bits  (candidates),
    .found (found_any),
    .index (index_any)
  );

  // The peer of the latest completion may go ahead of the pointer, but never in two grants in a
  // row. Peers that each complete a message just before a retirement would otherwise hold the
  // pointer still, and a done head behind it would wait without bound while retirements are scarce.
  assign last_pick = last_valid_q & candidates[last_peer_q] & ~last_taken_q;
  assign grant     = last_pick  ? last_peer_q :
                     found_high ? index_high  : index_any;
  assign load      = found_any & (~held_valid_q | held_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_q    <= '0;
      last_taken_q <= 1'b0;
    end else if (load) begin
      last_taken_q <= last_pick;
      if (~last_pick) begin
        pointer_q <= grant + 6'd1;
      end
    end
  end

  // HELD MESSAGE
  // Its head MSN and state are read from the window while it is held. Neither can change
  // before its commit except by a peer init, which cancels it. A complete message whose
  // length is not in the last record moves on to the re-read slot of its bank.
  logic [15:0] held_msn;
  logic        held_aborted;
  logic        held_bank;
  logic        held_cancel_now;
  logic        last_hit;
  logic        held_commit;
  logic [1:0]  held_to_slot;
  logic        init_of_grant;
  logic        fifo_space;
  logic        init_clash;
  logic        room;

  assign retire_peer     = held_peer_q;
  assign held_msn        = retire_head;
  assign held_aborted    = retire_aborted;
  assign held_bank       = held_msn[2] ^ held_peer_q[0];
  assign held_cancel_now = held_cancel_q | (event_valid & event_init & (event_peer == held_peer_q));
  assign last_hit        = last_valid_q & (last_peer_q == held_peer_q) & (last_msn_q == held_msn);
  assign init_of_grant   = event_valid & event_init & (event_peer == grant);
  assign room            = fifo_space & credit_space & ~init_clash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid_q  <= 1'b0;
      held_peer_q   <= '0;
      held_cancel_q <= 1'b0;
    end else if (load) begin
      held_valid_q  <= 1'b1;
      held_peer_q   <= grant;
      held_cancel_q <= init_of_grant;
    end else if (held_done) begin
      held_valid_q  <= 1'b0;
    end else begin
      held_cancel_q <= held_cancel_now;
    end
  end

  // RE-READ SLOTS
  // A slot reads its word in a cycle in which its bank is idle, and commits in the cycle the
  // data arrives. Slot 0 commits first, then slot 1, then the held message.
  logic [1:0]       slot_free;
  logic [1:0]       slot_waiting;
  logic [1:0]       slot_ready;
  logic [1:0]       slot_commit;
  logic [1:0][15:0] slot_msn_q;
  logic [1:0][23:0] slot_msg_len;

  for (genvar k = 0; k < 2; k++) begin : g_slot
    logic        cancel_q;
    logic        sent_q;
    logic        have_q;
    logic        waited_q;
    logic [23:0] msg_len_q;
    logic        cancel_now;
    logic        arrived;

    assign cancel_now      = cancel_q | (event_valid & event_init & (event_peer == slot_peer_q[k]));
    assign arrived         = reread_done[k] & sent_q;
    assign slot_ready[k]   = slot_valid_q[k] & ~cancel_now & (have_q | arrived);
    assign slot_msg_len[k] = have_q ? msg_len_q : reread_msg_len[k];
    assign slot_free[k]    = ~slot_valid_q[k] | slot_commit[k] | cancel_now;
    assign reread_valid[k] = slot_valid_q[k] & ~cancel_now & ~sent_q;
    assign reread_addr[k]  = {slot_msn_q[k][1:0], slot_peer_q[k]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid_q[k] <= 1'b0;
        slot_peer_q[k]  <= '0;
        slot_msn_q[k]   <= '0;
        cancel_q        <= 1'b0;
        sent_q          <= 1'b0;
        have_q          <= 1'b0;
        waited_q        <= 1'b0;
        msg_len_q       <= '0;
      end else if (held_to_slot[k]) begin
        slot_valid_q[k] <= 1'b1;
        slot_peer_q[k]  <= held_peer_q;
        slot_msn_q[k]   <= held_msn;
        cancel_q        <= 1'b0;
        sent_q          <= 1'b0;
        have_q          <= 1'b0;
        waited_q        <= 1'b0;
      end else if (slot_commit[k] | (slot_valid_q[k] & cancel_now)) begin
        slot_valid_q[k] <= 1'b0;
      end else if (slot_valid_q[k]) begin
        cancel_q <= cancel_now;
        waited_q <= reread_valid[k] & ~reread_grant[k];
        if (reread_grant[k]) begin
          sent_q <= 1'b1;
        end
        if (arrived) begin
          have_q    <= 1'b1;
          msg_len_q <= reread_msg_len[k];
        end
      end
    end

    assign slot_waiting[k] = waited_q & reread_valid[k];
  end

  assign reread_hold    = |slot_waiting;

  // A commit of another peer waits one cycle while a peer init reaches the window, whose rows
  // take the head of both from one bus. The init's own peer may commit, and the init wins there.
  logic [5:0] next_peer;

  assign next_peer  = slot_ready[0] ? slot_peer_q[0] :
                      slot_ready[1] ? slot_peer_q[1] : held_peer_q;
  assign init_clash = init_next & (next_peer != init_next_peer);
  assign slot_commit[0] = slot_ready[0] & room;
  assign slot_commit[1] = slot_ready[1] & room & ~slot_ready[0];
  assign held_commit    = held_valid_q & ~held_cancel_now & (held_aborted | last_hit) & room
                        & ~(|slot_ready);
  assign held_to_slot   = (held_valid_q & ~held_cancel_now & ~held_aborted & ~last_hit)
                        ? (held_bank ? {slot_free[1], 1'b0} : {1'b0, slot_free[0]}) : 2'b00;
  assign held_done      = held_commit | (|held_to_slot) | (held_valid_q & held_cancel_now);

  // COMMIT REGISTER
  // The decision is registered before it reaches the window rows, the FIFO and the credit
  // queue, and every stage that follows retirements sees this registered commit.
  logic        decide;
  logic [5:0]  decide_peer;
  logic [15:0] decide_msn;
  logic        decide_expired;
  logic [23:0] decide_msg_len;
  logic [23:0] commit_msg_len;

  assign decide         = (|slot_commit) | held_commit;
  assign decide_peer    = slot_commit[0] ? slot_peer_q[0] :
                          slot_commit[1] ? slot_peer_q[1] : held_peer_q;
  assign decide_msn     = slot_commit[0] ? slot_msn_q[0] :
                          slot_commit[1] ? slot_msn_q[1] : held_msn;
  assign decide_expired = ~(|slot_commit) & held_aborted;
  assign decide_msg_len = slot_commit[0] ? slot_msg_len[0] :
                          slot_commit[1] ? slot_msg_len[1] :
                          held_aborted   ? 24'd0 : last_msg_len_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid   <= 1'b0;
      commit_peer    <= '0;
      commit_msn     <= '0;
      commit_expired <= 1'b0;
      commit_msg_len <= '0;
    end else begin
      commit_valid   <= decide;
      commit_peer    <= decide_peer;
      commit_msn     <= decide_msn;
      commit_expired <= decide_expired;
      commit_msg_len <= decide_msg_len;
    end
  end

  // RETIREMENT FIFO
  logic [5:0]  write_ptr_q;
  logic [5:0]  read_ptr_q;
  logic [6:0]  count_q;
  logic [2:0]  cmp_avail_q;
  logic        cmp_credit_q;
  logic        read_go;
  logic        read_pending_q;
  logic [15:0] timestamp_q;
  logic [63:0] fifo_wdata;
  logic [63:0] fifo_rdata;

  // The registered commit is written in its own cycle, so it holds one entry ahead of the count.
  assign fifo_space = (count_q + {6'd0, commit_valid}) < 7'd64;
  assign read_go    = (count_q != 7'd0) & (cmp_avail_q != 3'd0);
  assign fifo_wdata = {timestamp_q, 1'b0, commit_expired, commit_msg_len, commit_msn, commit_peer};

  rsm_rf_64x64 u_fifo (
    .clk          (clk),
    .read_enable  (read_go),
    .read_addr    (read_ptr_q),
    .read_data    (fifo_rdata),
    .write_enable (commit_valid),
    .write_addr   (write_ptr_q),
    .write_data   (fifo_wdata),
    .write_mask   ({64{1'b1}})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q    <= '0;
      read_ptr_q     <= '0;
      count_q        <= '0;
      cmp_avail_q    <= 3'd4;
      cmp_credit_q   <= 1'b0;
      read_pending_q <= 1'b0;
      timestamp_q    <= '0;
    end else begin
      if (commit_valid) begin
        write_ptr_q <= write_ptr_q + 6'd1;
      end
      if (read_go) begin
        read_ptr_q <= read_ptr_q + 6'd1;
      end
      count_q        <= count_q + {6'd0, commit_valid} - {6'd0, read_go};
      cmp_avail_q    <= cmp_avail_q + {2'd0, cmp_credit_q} - {2'd0, read_go};
      cmp_credit_q   <= cmp_credit;
      read_pending_q <= read_go;
      timestamp_q    <= timestamp_q + 16'd1;
    end
  end

  // COMPLETION OUTPUT REGISTER
  logic cmp_clk;

  rsm_clock_gate u_cmp_gate (
    .clk         (clk),
    .enable      (read_pending_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (cmp_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= read_pending_q;
    end
  end

  always_ff @(posedge cmp_clk) begin
    if (!rst_n) begin
      cmp_data <= '0;
    end else begin
      cmp_data <= fifo_rdata;
    end
  end

endmodule
