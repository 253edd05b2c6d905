// Ack merge: slice ack and credit queues, NACK suppression state and the reliability-engine word.
module rsm_top_ack_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [6:0]  init_addr,
  input  logic        re_up,

  input  logic [3:0]  slice_ack_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] slice_ack_data,   // 64 bits a slice, of which the top 16 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  slice_ack_credit,

  input  logic        tmo_valid,
  input  logic [7:0]  tmo_peer,
  input  logic [15:0] tmo_msn,
  output logic        tmo_take,

  input  logic        re_credit,
  output logic        re_tx_valid,
  output logic [63:0] re_tx_data,
  output logic        tmo_sent,

  output logic        init_done,         // a slice reported a peer init as done
  output logic [1:0]  init_done_slice,
  output logic [5:0]  init_done_peer     // local peer
);

  localparam logic [2:0] KIND_ACK       = 3'd1;
  localparam logic [2:0] KIND_DUP       = 3'd2;
  localparam logic [2:0] KIND_NACK_SEQ  = 3'd3;
  localparam logic [2:0] KIND_NACK_DROP = 3'd4;
  localparam logic [2:0] KIND_INIT      = 3'd6;

  localparam int ACK_ENTRY = 43;   // {kind, peer, psn, base}

  function automatic logic [7:0] global_peer(input logic [5:0] local_peer, input logic [1:0] slice);
    return {local_peer, slice ^ local_peer[1:0] ^ local_peer[3:2] ^ local_peer[5:4]};
  endfunction

  function automatic logic packet_kind(input logic [2:0] kind);
    return (kind != 3'd0) && (kind != 3'd7);
  endfunction

  // Round-robin pick among four requests, starting after the last grant.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] candidate;
    grant = '0;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (request[candidate]) begin
        grant = 4'b0001 << candidate;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] index(input logic [3:0] onehot);
    logic [1:0] position;
    position = '0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i]) begin
        position = 2'(i);
      end
    end
    return position;
  endfunction

  // RELIABILITY-ENGINE CREDITS
  // The engine may grant more than it uses, so the count saturates instead of wrapping. Both
  // neighbours of the count are formed ahead, because the word decision comes late.
  logic        engine_credit;
  logic [15:0] engine_count;
  logic        engine_ok;
  logic        word_load;
  logic [15:0] engine_up;
  logic [15:0] engine_down;
  logic        engine_full;
  logic        engine_one;

  assign engine_full = (engine_count == 16'hFFFF);
  assign engine_one  = (engine_count == 16'd1);
  assign engine_up   = engine_full ? engine_count : engine_count + 16'd1;
  assign engine_down = engine_count - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_credit <= 1'b0;
      engine_count  <= '0;
      engine_ok     <= 1'b0;
    end else begin
      engine_credit <= re_credit && re_up;
      if (engine_credit && !word_load) begin
        engine_count <= engine_up;
        engine_ok    <= 1'b1;
      end else if (!engine_credit && word_load) begin
        engine_count <= engine_down;
        engine_ok    <= !engine_one;
      end
    end
  end

  // SLICE INPUT, QUEUES AND CREDIT RETURN
  logic [3:0]                 ack_request;
  logic [3:0]                 ack_packet;
  logic [3:0][ACK_ENTRY-1:0]  ack_candidate;
  logic [3:0]                 credit_request;
  logic [3:0][7:0]            credit_candidate;
  logic [3:0]                 ack_grant;
  logic [3:0]                 credit_grant;
  logic [3:0]                 init_seen;
  logic [3:0][5:0]            init_seen_peer;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic                 in_valid;
    logic [47:0]          in_data;
    logic                 in_ack;
    logic                 in_credit;
    logic [ACK_ENTRY-1:0] in_entry;
    logic                 in_clk;

    logic                 ack_push;
    logic                 ack_pop;
    logic                 ack_head_valid;
    logic [ACK_ENTRY-1:0] ack_head;
    logic [3:0]           ack_count;
    logic                 credit_head_valid;
    logic [7:0]           credit_head;
    logic [3:0]           credit_count;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]           credit_next_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [3:0]           held;
    logic [3:0]           ack_fill;
    logic [3:0]           credit_fill;
    logic                 give_back;

    rsm_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (slice_ack_valid[s] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (in_clk)
    );

    always_ff @(posedge in_clk) begin
      if (!rst_n) begin
        in_data <= '0;
      end else begin
        in_data <= slice_ack_data[64*s +: 48];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= slice_ack_valid[s];
      end
    end

    assign in_ack    = in_valid && (in_data[2:0] != 3'd0);
    assign in_credit = in_valid && in_data[41];
    assign in_entry  = {in_data[2:0], global_peer(in_data[8:3], 2'(s)), in_data[24:9], in_data[40:25]};

    assign init_seen[s]      = in_valid && (in_data[2:0] == KIND_INIT);
    assign init_seen_peer[s] = in_data[8:3];

    // A peer-init done report and the slice's message credits leave in the order in which they came in,
    // because the engine restarts the peer's credit count at that word. Each credit carries the number of
    // reports that came in before it, and each report waits for the credits that came in before it.
    // At most nine reports wait in a slice (its queue and input register), so four bits never wrap onto one.
    logic [3:0] inits_in;    // reports taken in
    logic [3:0] inits_out;   // reports sent
    logic [3:0] credit_tag;
    logic [3:0] credit_next_tag;
    logic       credit_clear;
    logic       clear_next;
    logic       init_head;
    logic       init_grant;
    logic       init_wait;

    assign init_head  = (ack_candidate[s][42:40] == KIND_INIT);
    assign init_grant = ack_grant[s] && init_head;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        inits_in  <= '0;
        inits_out <= '0;
      end else begin
        inits_in  <= inits_in + {3'd0, init_seen[s]};
        inits_out <= inits_out + {3'd0, init_grant};
      end
    end

    // The head credit may leave once every report that came in before it has left. Its clearance is
    // formed a cycle ahead, so that the tag compare stays off the arbitration path: each tag that can be
    // at the head next is compared with both counts of reports sent, and the grants only select.
    logic [3:0] sent_one;
    logic       stay_now;
    logic       stay_one;
    logic       behind_now;
    logic       behind_one;
    logic       push_now;
    logic       push_one;

    assign sent_one   = inits_out + 4'd1;
    assign stay_now   = (credit_tag == inits_out);
    assign stay_one   = (credit_tag == sent_one);
    assign behind_now = (credit_next_tag == inits_out);
    assign behind_one = (credit_next_tag == sent_one);
    assign push_now   = (inits_in == inits_out);
    assign push_one   = (inits_in == sent_one);

    always_comb begin
      if (credit_grant[s] && (credit_count > 4'd1)) begin
        clear_next = init_grant ? behind_one : behind_now;
      end else if (!credit_grant[s] && credit_head_valid) begin
        clear_next = init_grant ? stay_one : stay_now;
      end else begin
        clear_next = in_credit && (init_grant ? push_one : push_now);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_clear <= 1'b0;
      end else begin
        credit_clear <= clear_next;
      end
    end

    // A credit in a report's own word counts as ahead of it.
    assign init_wait = credit_clear || (!ack_head_valid && in_credit);

    // An ack that finds its queue empty is offered straight from the input register.
    assign ack_request[s]   = (ack_head_valid || in_ack) && !(init_head && init_wait);
    assign ack_candidate[s] = ack_head_valid ? ack_head : in_entry;
    assign ack_packet[s]    = packet_kind(ack_candidate[s][42:40]);
    assign ack_pop          = ack_grant[s] && ack_head_valid;
    assign ack_push         = in_ack && !(ack_grant[s] && !ack_head_valid);

    rsm_top_queue #(
      .WIDTH (ACK_ENTRY),
      .DEPTH (8)
    ) u_acks (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (ack_push),
      .push_data  (in_entry),
      .pop        (ack_pop),
      .head_valid (ack_head_valid),
      .head_data  (ack_head),
      .next_data  (),
      .count      (ack_count)
    );

    rsm_top_queue #(
      .WIDTH (12),
      .DEPTH (8)
    ) u_credits (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (in_credit),
      .push_data  ({inits_in, global_peer(in_data[47:42], 2'(s))}),
      .pop        (credit_grant[s]),
      .head_valid (credit_head_valid),
      .head_data  ({credit_tag, credit_head}),
      .next_data  ({credit_next_tag, credit_next_unused}),
      .count      (credit_count)
    );

    assign credit_request[s]   = credit_clear;
    assign credit_candidate[s] = credit_head;

    // A slice word holds up to one entry in each queue. Its credit goes back once the
    // fuller of the two queues has room for it, so neither queue can overflow.
    assign ack_fill    = ack_count + {3'd0, in_ack};
    assign credit_fill = credit_count + {3'd0, in_credit};
    assign give_back   = (held > ack_fill) && (held > credit_fill);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held                <= '0;
        slice_ack_credit[s] <= 1'b0;
      end else begin
        held                <= held + {3'd0, slice_ack_valid[s]} - {3'd0, give_back};
        slice_ack_credit[s] <= give_back;
      end
    end
  end

  // ARBITRATION
  logic [1:0] ack_last;
  logic [1:0] credit_last;
  logic       ack_any;
  logic       credit_any;
  logic       tmo_any;
  logic [ACK_ENTRY-1:0] ack_pick;
  logic [7:0] credit_pick;

  assign ack_grant    = engine_ok ? round_robin(ack_request, ack_last) : 4'd0;
  assign credit_grant = engine_ok ? round_robin(credit_request, credit_last) : 4'd0;
  assign ack_any      = engine_ok && (ack_request != '0);
  assign credit_any   = engine_ok && (credit_request != '0);
  assign tmo_any      = engine_ok && tmo_valid;
  assign tmo_take     = tmo_any;

  always_comb begin
    ack_pick    = '0;
    credit_pick = '0;
    for (int s = 0; s < 4; s++) begin
      ack_pick    = ack_pick | (ack_candidate[s] & {ACK_ENTRY{ack_grant[s]}});
      credit_pick = credit_pick | (credit_candidate[s] & {8{credit_grant[s]}});
    end
  end

  assign word_load = ((ack_grant & ack_packet) != '0) || credit_any || tmo_any;

  // PEER-INIT DONE
  // The intake lets one peer init into the slices at a time, so at most one slice
  // reports one in a cycle.
  always_comb begin
    init_done       = 1'b0;
    init_done_slice = '0;
    init_done_peer  = '0;
    for (int s = 0; s < 4; s++) begin
      if (init_seen[s]) begin
        init_done       = 1'b1;
        init_done_slice = 2'(s);
        init_done_peer  = init_seen_peer[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_last    <= 2'd3;
      credit_last <= 2'd3;
    end else begin
      if (ack_any) begin
        ack_last <= index(ack_grant);
      end
      if (credit_any) begin
        credit_last <= index(credit_grant);
      end
    end
  end

  // MERGE STAGE
  logic        merge_ack;
  logic [2:0]  merge_kind;
  logic [7:0]  merge_peer;
  logic [15:0] merge_psn;
  logic [15:0] merge_base;
  logic        merge_credit;
  logic [7:0]  merge_credit_peer;
  logic        merge_tmo;
  logic [7:0]  merge_tmo_peer;
  logic [15:0] merge_tmo_msn;
  logic        merge_word;
  logic        merge_ack_clk;
  logic        merge_credit_clk;
  logic        merge_tmo_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_ack    <= 1'b0;
      merge_credit <= 1'b0;
      merge_tmo    <= 1'b0;
      merge_word   <= 1'b0;
    end else begin
      merge_ack    <= ack_any;
      merge_credit <= credit_any;
      merge_tmo    <= tmo_any;
      merge_word   <= word_load;
    end
  end

  rsm_clock_gate u_merge_ack_gate (
    .clk         (clk),
    .enable      (ack_any || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_ack_clk)
  );

  always_ff @(posedge merge_ack_clk) begin
    if (!rst_n) begin
      {merge_kind, merge_peer, merge_psn, merge_base} <= '0;
    end else begin
      {merge_kind, merge_peer, merge_psn, merge_base} <= ack_pick;
    end
  end

  rsm_clock_gate u_merge_credit_gate (
    .clk         (clk),
    .enable      (credit_any || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_credit_clk)
  );

  always_ff @(posedge merge_credit_clk) begin
    if (!rst_n) begin
      merge_credit_peer <= '0;
    end else begin
      merge_credit_peer <= credit_pick;
    end
  end

  rsm_clock_gate u_merge_tmo_gate (
    .clk         (clk),
    .enable      (tmo_any || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_tmo_clk)
  );

  always_ff @(posedge merge_tmo_clk) begin
    if (!rst_n) begin
      merge_tmo_peer <= '0;
      merge_tmo_msn  <= '0;
    end else begin
      merge_tmo_peer <= tmo_peer;
      merge_tmo_msn  <= tmo_msn;
    end
  end

  // ACKNOWLEDGE STATE
  // A peer's half word is {15 zero bits, outstanding NACK_SEQ, base at that NACK_SEQ}.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] state_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [16:0] state_read;
  logic [16:0] state_now;
  logic [16:0] state_next;
  logic [2:0]  kind_out;
  logic        bypass_valid;
  logic [7:0]  bypass_peer;
  logic [16:0] bypass_state;
  logic        state_write;
  logic [6:0]  state_addr;
  logic [63:0] state_data;
  logic [63:0] state_mask;

  assign state_read = merge_peer[0] ? state_word[48:32] : state_word[16:0];

  // The previous ack's write lands in the same edge as this read, so the read sees the
  // old word and the written state is forwarded instead.
  assign state_now = (bypass_valid && (bypass_peer == merge_peer)) ? bypass_state : state_read;

  always_comb begin
    kind_out   = merge_kind;
    state_next = state_now;
    case (merge_kind)
      KIND_NACK_SEQ: begin
        if (state_now[16]) begin
          kind_out = KIND_NACK_DROP;
        end else begin
          state_next = {1'b1, merge_base};
        end
      end
      KIND_ACK, KIND_DUP: begin
        if (state_now[16] && (state_now[15:0] == merge_psn)) begin
          state_next = '0;
        end
      end
      KIND_INIT: begin
        state_next = '0;
      end
      default: begin
      end
    endcase
    if (!merge_ack || !packet_kind(merge_kind)) begin
      kind_out = 3'd0;
    end
  end

  assign state_write = init_active || merge_ack;
  assign state_addr  = init_active ? init_addr : merge_peer[7:1];
  assign state_data  = init_active ? 64'd0 : {15'd0, state_next, 15'd0, state_next};
  assign state_mask  = (init_active || merge_peer[0]) ? {{32{1'b1}}, {32{init_active}}}
                                                      : {32'd0, {32{1'b1}}};

  rsm_rf_128x64 u_state (
    .clk          (clk),
    .read_enable  (ack_any),
    .read_addr    (ack_pick[39:33]),
    .read_data    (state_word),
    .write_enable (state_write),
    .write_addr   (state_addr),
    .write_data   (state_data),
    .write_mask   (state_mask)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bypass_valid <= 1'b0;
    end else begin
      bypass_valid <= merge_ack;
    end
  end

  logic bypass_clk;

  rsm_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (merge_ack || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    if (!rst_n) begin
      bypass_peer  <= '0;
      bypass_state <= '0;
    end else begin
      bypass_peer  <= merge_peer;
      bypass_state <= state_next;
    end
  end

  // ENGINE WORD
  logic tx_clk;

  rsm_clock_gate u_tx_gate (
    .clk         (clk),
    .enable      (merge_word || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      re_tx_data <= '0;
    end else begin
      re_tx_data[2:0]   <= kind_out;
      re_tx_data[10:3]  <= (kind_out != 3'd0) ? merge_peer : 8'd0;
      re_tx_data[26:11] <= (kind_out != 3'd0) ? merge_psn : 16'd0;
      re_tx_data[27]    <= merge_credit;
      re_tx_data[35:28] <= merge_credit ? merge_credit_peer : 8'd0;
      re_tx_data[36]    <= merge_tmo;
      re_tx_data[44:37] <= merge_tmo ? merge_tmo_peer : 8'd0;
      re_tx_data[60:45] <= merge_tmo ? merge_tmo_msn : 16'd0;
      re_tx_data[63:61] <= 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      re_tx_valid <= 1'b0;
      tmo_sent    <= 1'b0;
    end else begin
      re_tx_valid <= merge_word;
      tmo_sent    <= merge_tmo;
    end
  end

  // CHECKS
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

  // The clearance formed a cycle ahead equals the head credit's own compare.
  for (genvar s = 0; s < 4; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q)
                     g_slice[s].credit_clear == (g_slice[s].credit_head_valid
                                                 && (g_slice[s].credit_tag == g_slice[s].inits_out)));
  end

endmodule
