// Byte coverage: read-modify-write of the message words in two banks, and their initialisation.
module rsm_slice_coverage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         init_active,
  input  logic [7:0]   init_addr,

  input  logic         request_valid,   // new packet, read in this cycle
  input  logic         request_init,    // peer init, writes from this cycle on
  input  logic [5:0]   request_peer,
  input  logic [7:0]   request_span,    // slots from the head to the message
  input  logic [15:0]  request_msn,
  input  logic [15:0]  request_length,
  input  logic [23:0]  request_msg_len,

  input  logic [1:0]       reread_valid,     // one request for each bank
  input  logic [1:0][7:0]  reread_addr,
  output logic [1:0]       reread_grant,
  output logic [1:0]       reread_done,      // the cycle after the grant
  output logic [1:0][23:0] reread_msg_len,

  output logic         writer_busy,
  output logic         init_next,       // peer init in the modify stage, an event at the next edge
  output logic [5:0]   init_next_peer,

  input  logic         commit_valid,
  input  logic [5:0]   commit_peer,
  input  logic [2:0]   commit_slot,

  output logic         event_valid,
  output logic         event_init,
  output logic [5:0]   event_peer,
  output logic [7:0]   event_span,
  output logic [15:0]  event_msn,
  output logic         event_complete,
  output logic [23:0]  event_msg_len
);

  // Word layout: [63:48] MSN tag, [47:24] bytes covered, [23:0] message length.

  // MODIFY STAGE REGISTER
  logic        s3_valid_q;
  logic        s3_init_q;
  logic        s3_clk;
  logic        s3_bank_q;
  logic [5:0]  s3_peer_q;
  logic [15:0] s3_msn_q;
  logic [15:0] s3_length_q;
  logic [23:0] s3_msg_len_q;
  logic        s3_single_q;     // the packet alone covers the message
  logic [7:0]  s3_span_q;
  logic        request_bank;

  // A retirement of the same peer at an edge takes its slot out of the span.
  function automatic logic [7:0] span_kept(input logic [7:0] span, input logic [5:0] peer,
                                           input logic valid, input logic [5:0] retired_peer,
                                           input logic [2:0] retired_slot);
    span_kept = (valid & (retired_peer == peer)) ? (span & ~(8'd1 << retired_slot)) : span;
  endfunction

  assign request_bank   = request_msn[2] ^ request_peer[0];
  assign init_next      = s3_init_q;
  assign init_next_peer = s3_peer_q;

  rsm_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (request_valid | request_init | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid_q <= 1'b0;
      s3_init_q  <= 1'b0;
    end else begin
      s3_valid_q <= request_valid;
      s3_init_q  <= request_init;
    end
  end

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      s3_bank_q    <= 1'b0;
      s3_peer_q    <= '0;
      s3_msn_q     <= '0;
      s3_length_q  <= '0;
      s3_msg_len_q <= '0;
      s3_single_q  <= 1'b0;
      s3_span_q    <= '0;
    end else begin
      s3_bank_q    <= request_bank;
      s3_peer_q    <= request_peer;
      s3_msn_q     <= request_msn;
      s3_length_q  <= request_length;
      s3_msg_len_q <= request_msg_len;
      s3_single_q  <= ({8'd0, request_length} == request_msg_len);
      s3_span_q    <= span_kept(request_span, request_peer, commit_valid, commit_peer, commit_slot);
    end
  end

  // MODIFY
  // Each bank builds its next word from its own read data in every cycle, written or not, so that
  // synthesis cannot share one datapath between the banks behind a multiplexer.
  logic [63:0] bank_rdata [2];
  logic [63:0] new_word [2];
  logic [1:0]  tag_match;
  logic [1:0]  complete;
  logic [23:0] old_msg_len [2];
  logic [23:0] addend;

  assign addend = {8'd0, s3_length_q};

  for (genvar b = 0; b < 2; b++) begin : g_modify
    logic [15:0] old_tag;
    logic [23:0] old_covered;
    logic        carry_high;
    logic [23:1] carry_into;
    logic [23:1] sum_if_none;
    logic [23:1] sum_if_carry;
    logic [23:0] covered_field;
    logic [23:0] needed_carry;
    logic [22:0] made_carry;
    logic [23:0] arriving_carry;
    logic        sum_equal;

    assign old_tag        = bank_rdata[b][63:48];
    assign old_covered    = bank_rdata[b][47:24];
    assign old_msg_len[b] = bank_rdata[b][23:0];

    // ADD
    // Kogge-Stone carry tree over the low 16 bits and an increment of the high 8. The bits that each
    // level computes are kept as nets, so that synthesis cannot fold the tree into a slower chain
    // where it sees slack.
    (* keep *) logic [15:0] g0;
    (* keep *) logic [15:0] p0;
    (* keep *) logic [15:1] g1_merged;
    (* keep *) logic [15:2] p1;
    (* keep *) logic [15:2] g2_merged;
    (* keep *) logic [15:4] p2;
    (* keep *) logic [15:4] g3_merged;
    (* keep *) logic [15:8] p3;
    (* keep *) logic [15:8] g4_merged;
    (* keep *) logic [6:1]  ones1_merged;
    (* keep *) logic [6:2]  ones2_merged;
    (* keep *) logic [6:4]  ones3_merged;
    logic [15:0] g1;
    logic [15:0] g2;
    logic [15:0] g3;
    logic [15:0] g4;
    logic [6:0]  ones1;
    logic [6:0]  ones2;
    logic [6:0]  ones3;

    assign g0        = old_covered[15:0] & s3_length_q;
    assign p0        = old_covered[15:0] ^ s3_length_q;
    assign g1_merged = g0[15:1] | (p0[15:1] & g0[14:0]);
    assign p1        = p0[15:2] & p0[14:1];
    assign g1        = {g1_merged, g0[0]};
    assign g2_merged = g1[15:2] | (p1 & g1[13:0]);
    assign p2        = p1[15:4] & p1[13:2];
    assign g2        = {g2_merged, g1[1:0]};
    assign g3_merged = g2[15:4] | (p2 & g2[11:0]);
    assign p3        = p2[15:8] & p2[11:4];
    assign g3        = {g3_merged, g2[3:0]};
    assign g4_merged = g3[15:8] | (p3 & g3[7:0]);
    assign g4        = {g4_merged, g3[7:0]};

    // Bit j of ones3 is set when covered bits 16 to 16 + j are all ones.
    assign ones1_merged = old_covered[22:17] & old_covered[21:16];
    assign ones1        = {ones1_merged, old_covered[16]};
    assign ones2_merged = ones1[6:2] & ones1[4:0];
    assign ones2        = {ones2_merged, ones1[1:0]};
    assign ones3_merged = ones2[6:4] & ones2[2:0];
    assign ones3        = {ones3_merged, ones2[3:0]};

    assign carry_high = g4[15];
    assign carry_into = {{8{carry_high}}, g4[14:0]};

    // Each bit above bit 0 is prepared for both values of its carry, tag choice included, so that
    // the carry selects last.
    (* keep *) logic [23:1] covered_if_carry;
    (* keep *) logic [23:1] covered_if_none;

    assign sum_if_none  = {old_covered[23:16], p0[15:1]};
    assign sum_if_carry = {old_covered[23:16] ^ {ones3, 1'b1}, ~p0[15:1]};

    assign covered_if_carry = tag_match[b] ? sum_if_carry : addend[23:1];
    assign covered_if_none  = tag_match[b] ? sum_if_none : addend[23:1];
    assign covered_field    = {(carry_into & covered_if_carry) | (~carry_into & covered_if_none),
                               tag_match[b] ? p0[0] : addend[0]};

    // TAG COMPARE
    (* keep *) logic [3:0] tag_nibble_equal;

    for (genvar k = 0; k < 4; k++) begin : g_tag
      assign tag_nibble_equal[k] = (old_tag[4*k +: 4] == s3_msn_q[4*k +: 4]);
    end

    assign tag_match[b] = &tag_nibble_equal;

    // COMPLETION COMPARE
    // Equality of covered + length with the message length without a carry chain:
    // bit i of the sum matches exactly when the carry into it equals a ^ b ^ c.
    (* keep *) logic [5:0] length_group_equal;

    assign needed_carry   = old_covered ^ addend ^ old_msg_len[b];
    assign made_carry     = (old_covered[22:0] & addend[22:0])
                          | ((old_covered[22:0] | addend[22:0]) & ~old_msg_len[b][22:0]);
    assign arriving_carry = {made_carry, 1'b0};

    for (genvar k = 0; k < 6; k++) begin : g_length
      assign length_group_equal[k] = (needed_carry[4*k +: 4] == arriving_carry[4*k +: 4]);
    end

    assign sum_equal = &length_group_equal;

    // A matching word keeps its tag, which equals the packet's MSN, so only two fields need a choice.
    assign complete[b] = tag_match[b] ? sum_equal : s3_single_q;
    assign new_word[b] = {s3_msn_q, covered_field, tag_match[b] ? old_msg_len[b] : s3_msg_len_q};
  end

  // PEER INIT WRITER
  // Each bank takes four of the eight words, so a peer init writes for four cycles.
  logic       writer_active_q;
  logic [1:0] writer_step_q;
  logic [5:0] writer_peer_q;
  logic       writing_init;
  logic [1:0] write_step;
  logic [5:0] write_peer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_active_q <= 1'b0;
      writer_step_q   <= '0;
      writer_peer_q   <= '0;
    end else if (request_init) begin
      writer_active_q <= 1'b1;
      writer_step_q   <= 2'd1;
      writer_peer_q   <= request_peer;
    end else if (writer_active_q) begin
      writer_active_q <= (writer_step_q != 2'd3);
      writer_step_q   <= writer_step_q + 2'd1;
    end
  end

  assign writer_busy  = writer_active_q;
  assign writing_init = request_init | writer_active_q;
  assign write_step   = request_init ? 2'd0 : writer_step_q;
  assign write_peer   = request_init ? request_peer : writer_peer_q;

  // BANK PORTS
  logic [1:0] bank_used;

  assign reread_grant = reread_valid & ~bank_used & {2{~init_active & ~writing_init}};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        read_here;
    logic        write_here;
    logic        enable;
    logic        write;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [2:0]  init_slot;
    logic [2:0]  peer_slot;
    logic [15:0] init_tag;

    assign read_here    = request_valid & (request_bank == 1'(b));
    assign write_here   = s3_valid_q & (s3_bank_q == 1'(b));
    assign bank_used[b] = read_here | write_here;

    // Unused words carry a tag whose low bits differ from their slot, so no MSN matches them.
    assign init_slot = {1'(b) ^ init_addr[0], init_addr[7:6]};
    assign peer_slot = {1'(b) ^ write_peer[0], write_step};
    assign init_tag  = {13'd0, init_active ? ~init_slot : ~peer_slot};

    assign wdata = (init_active | writing_init) ? {init_tag, 48'd0} : new_word[b];

    always_comb begin
      enable = 1'b1;
      write  = 1'b1;
      addr   = '0;
      if (init_active) begin
        addr = init_addr;
      end else if (writing_init) begin
        addr = {write_step, write_peer};
      end else if (write_here) begin
        addr = {s3_msn_q[1:0], s3_peer_q};
      end else if (read_here) begin
        write = 1'b0;
        addr  = {request_msn[1:0], request_peer};
      end else begin
        write  = 1'b0;
        enable = reread_grant[b];
        addr   = reread_addr[b];
      end
    end

    rsm_sram_256x64 u_bank (
      .clk    (clk),
      .enable (enable),
      .write  (write),
      .addr   (addr),
      .wdata  (wdata),
      .rdata  (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reread_done <= '0;
    end else begin
      reread_done <= reread_grant;
    end
  end

  assign reread_msg_len[0] = bank_rdata[0][23:0];
  assign reread_msg_len[1] = bank_rdata[1][23:0];

  // COMPLETION EVENT REGISTER
  logic s4_clk;

  rsm_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_valid_q | s3_init_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= s3_valid_q | s3_init_q;
    end
  end

  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      event_init     <= 1'b0;
      event_peer     <= '0;
      event_span     <= '0;
      event_msn      <= '0;
      event_complete <= 1'b0;
      event_msg_len  <= '0;
    end else begin
      event_init     <= s3_init_q;
      event_peer     <= s3_peer_q;
      event_span     <= span_kept(s3_span_q, s3_peer_q, commit_valid, commit_peer, commit_slot);
      event_msn      <= s3_msn_q;
      event_complete <= s3_valid_q & complete[s3_bank_q];
      event_msg_len  <= tag_match[s3_bank_q] ? old_msg_len[s3_bank_q] : s3_msg_len_q;
    end
  end

endmodule
