// Duplicate filter: bitmap read-modify-write, window classification and base advance.
module rsm_slice_dedup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         init_active,
  input  logic [5:0]   init_addr,

  input  logic         issue_valid,
  input  logic [103:0] issue_desc,

  output logic [5:0]   class_peer,
  input  logic [15:0]  class_base,
  input  logic [15:0]  class_head,

  output logic         stage1_valid,
  output logic         stage2_valid,
  output logic         stage2_init,

  output logic [2:0]   ack_kind,
  output logic [5:0]   ack_peer,
  output logic [15:0]  ack_psn,
  output logic [15:0]  ack_base,

  output logic         base_write,      // the base of ack_peer to the window, a cycle after the ack
  output logic [5:0]   base_peer,
  output logic [15:0]  base_value,

  input  logic         commit_valid,
  input  logic [5:0]   commit_peer,
  input  logic [2:0]   commit_slot,

  output logic         cov_valid,
  output logic [7:0]   cov_span,
  output logic [15:0]  cov_msn,
  output logic [15:0]  cov_length,
  output logic [23:0]  cov_msg_len
);

  localparam logic [2:0] KIND_ACK      = 3'd1;
  localparam logic [2:0] KIND_DUP      = 3'd2;
  localparam logic [2:0] KIND_NACK_SEQ = 3'd3;
  localparam logic [2:0] KIND_NACK_ERR = 3'd5;
  localparam logic [2:0] KIND_INIT     = 3'd6;

  // ISSUE STAGE
  logic        s1_clk;
  logic [5:0]  s1_peer_q;
  logic [15:0] s1_psn_q;
  logic [15:0] s1_msn_q;
  logic [23:0] s1_offset_q;
  logic [15:0] s1_length_q;
  logic [23:0] s1_msg_len_q;
  logic        s1_reserved_q;
  logic        s1_init_q;

  rsm_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (issue_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_valid;
    end
  end

  always_ff @(posedge s1_clk) begin
    if (!rst_n) begin
      s1_peer_q     <= '0;
      s1_psn_q      <= '0;
      s1_msn_q      <= '0;
      s1_offset_q   <= '0;
      s1_length_q   <= '0;
      s1_msg_len_q  <= '0;
      s1_reserved_q <= 1'b0;
      s1_init_q     <= 1'b0;
    end else begin
      s1_peer_q     <= issue_desc[5:0];
      s1_psn_q      <= issue_desc[21:6];
      s1_msn_q      <= issue_desc[37:22];
      s1_offset_q   <= issue_desc[61:38];
      s1_length_q   <= issue_desc[77:62];
      s1_msg_len_q  <= issue_desc[101:78];
      s1_reserved_q <= issue_desc[102];
      s1_init_q     <= issue_desc[103];
    end
  end

  // CLASSIFICATION REGISTER FIELDS
  logic         s2_clk;
  logic [2:0]   s2_kind_q;
  logic [5:0]   s2_peer_q;
  logic [15:0]  s2_psn_q;
  logic [15:0]  s2_msn_q;
  logic [15:0]  s2_length_q;
  logic [23:0]  s2_msg_len_q;
  logic [15:0]  s2_base_q;
  logic [255:0] s2_word_q;       // the word as written
  logic         s2_advance_q;
  logic         s2_cover_q;
  logic [7:0]   s2_span_q;

  // BITMAP
  // Bit i holds bit 8 of the last PSN received at position i.
  logic         bitmap_enable;
  logic         bitmap_write;
  logic [5:0]   bitmap_addr;
  logic [255:0] bitmap_wdata;
  logic [255:0] bitmap_rdata;
  logic [255:0] marked_word;
  logic         mark;
  logic         init_write;
  logic [255:0] init_word;

  // A peer init writes its word in the cycle after classification, while issue is held.
  // The reset initialisation writes the same word for base 0, all ones.
  assign init_write    = init_active | (stage2_valid & stage2_init);
  assign bitmap_enable = init_write | issue_valid | (stage1_valid & mark);
  assign bitmap_write  = init_write | stage1_valid;
  assign bitmap_addr   = init_active  ? init_addr :
                         init_write   ? s2_peer_q :
                         stage1_valid ? s1_peer_q : issue_desc[5:0];
  assign bitmap_wdata  = init_write ? init_word : marked_word;

  rsm_sram_64x256 u_bitmap (
    .clk   (clk),
    .enable(bitmap_enable),
    .write (bitmap_write),
    .addr  (bitmap_addr),
    .wdata (bitmap_wdata),
    .rdata (bitmap_rdata)
  );

  // CLASSIFICATION
  logic [255:0] psn_select;
  logic [15:0]  window_base;
  logic [7:0]   psn_lap;         // (psn - base) / 256
  logic [12:0]  msn_group;       // (msn - head) / 8
  logic [24:0]  payload_end;
  logic         behind;
  logic         in_window;
  logic         duplicate;
  logic         malformed;
  logic         msn_inside;
  logic         msn_late;
  logic         new_packet;
  logic         error;
  logic         covers;
  logic [2:0]   kind;
  logic [7:0]   span;
  logic [7:0]   span_kept;

  logic [15:0]  current_base;

  // The base written in this cycle has not reached the window yet.
  assign class_peer   = s1_peer_q;
  assign current_base = (base_write & (base_peer == s1_peer_q)) ? base_value : class_base;
  assign window_base  = s1_init_q ? s1_psn_q : current_base;

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      psn_select[i] = (s1_psn_q[7:0] == 8'(i));
    end
  end

  assign marked_word = (bitmap_rdata & ~psn_select) | (psn_select & {256{s1_psn_q[8]}});

  assign psn_lap     = 8'((s1_psn_q - current_base) >> 8);
  assign msn_group   = 13'((s1_msn_q - class_head) >> 3);
  assign behind      = psn_lap[7];
  assign in_window   = (psn_lap == 8'd0);
  assign duplicate   = (|(bitmap_rdata & psn_select)) == s1_psn_q[8];
  assign payload_end = {1'b0, s1_offset_q} + {9'd0, s1_length_q};
  assign malformed   = (s1_length_q == 16'd0) | (payload_end > {1'b0, s1_msg_len_q}) | s1_reserved_q;
  assign msn_inside  = (msn_group == 13'd0);
  assign msn_late    = msn_group[12];

  // Opening a message opens every slot from the head to it.
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      span[s] = (3'(s) - class_head[2:0]) <= (s1_msn_q[2:0] - class_head[2:0]);
    end
  end

  // A retirement of this peer at the same edge takes its slot out of the span.
  assign span_kept = (commit_valid & (commit_peer == s1_peer_q)) ? (span & ~(8'd1 << commit_slot))
                                                                 : span;

  assign new_packet = in_window & ~duplicate;
  assign error      = new_packet & (malformed | (~msn_inside & ~msn_late));
  assign mark       = ~s1_init_q & new_packet & ~malformed & (msn_inside | msn_late);
  assign covers     = ~s1_init_q & new_packet & ~malformed & msn_inside;

  always_comb begin
    if (s1_init_q) begin
      kind = KIND_INIT;
    end else if (behind) begin
      kind = KIND_DUP;
    end else if (!in_window) begin
      kind = KIND_NACK_SEQ;
    end else if (duplicate) begin
      kind = KIND_DUP;
    end else if (error) begin
      kind = KIND_NACK_ERR;
    end else if (msn_late) begin
      kind = KIND_DUP;
    end else begin
      kind = KIND_ACK;
    end
  end

  // CLASSIFICATION REGISTER
  rsm_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (stage1_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge s2_clk) begin
    if (!rst_n) begin
      s2_kind_q     <= '0;
      s2_peer_q     <= '0;
      s2_psn_q      <= '0;
      s2_msn_q      <= '0;
      s2_length_q   <= '0;
      s2_msg_len_q  <= '0;
      s2_base_q     <= '0;
      s2_word_q     <= '0;
      s2_advance_q  <= 1'b0;
      s2_cover_q    <= 1'b0;
      s2_span_q     <= '0;
      stage2_init   <= 1'b0;
    end else begin
      s2_kind_q     <= kind;
      s2_peer_q     <= s1_peer_q;
      s2_psn_q      <= s1_psn_q;
      s2_msn_q      <= s1_msn_q;
      s2_length_q   <= s1_length_q;
      s2_msg_len_q  <= s1_msg_len_q;
      s2_base_q     <= window_base;
      s2_word_q     <= marked_word;
      s2_advance_q  <= mark;
      s2_cover_q    <= covers;
      s2_span_q     <= span_kept;
      stage2_init   <= s1_init_q;
    end
  end

  // BASE ADVANCE
  // First position at or above the base that is not received, else the first one after the lap.
  // The word is searched in 16 groups of 16. Only the base's own group needs a mask by position,
  // since every other group lies wholly above the base, where a received position holds the lap bit
  // of the base, or wholly below it, where it holds the next lap's.
  logic         lap;
  logic [3:0]   base_group;
  logic [3:0]   base_offset;
  logic [15:0]  group_below;          // group wholly below the base
  logic [15:0]  group_above;          // group wholly above the base
  logic [15:0]  offset_below;         // position of the base's group below the base
  logic [15:0][15:0] group_missing;   // not received, by the lap of the group as a whole
  logic [15:0]  group_found;
  logic [15:0][3:0] group_first;
  logic [15:0]  base_missing;
  logic [15:0]  missing_high;
  logic [15:0]  missing_low;
  logic [15:0]  above_found;
  logic [15:0]  below_found;
  logic [3:0]   above_group;
  logic [3:0]   below_group;
  logic [3:0]   far_index;
  logic [15:0]  next_base;

  function automatic logic [3:0] lowest_one(input logic [15:0] value);
    lowest_one = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (value[i]) begin
        lowest_one = 4'(i);
      end
    end
  endfunction

  assign lap         = s2_base_q[8];
  assign base_group  = s2_base_q[7:4];
  assign base_offset = s2_base_q[3:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      group_below[i]  = (4'(i) < base_group);
      group_above[i]  = (4'(i) > base_group);
      offset_below[i] = (4'(i) < base_offset);
    end
  end

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_missing[g] = s2_word_q[16*g +: 16] ^ {16{lap ^ group_below[g]}};
      group_found[g]   = |group_missing[g];
      group_first[g]   = lowest_one(group_missing[g]);
    end
  end

  // Below the base a received position holds the other lap bit, so there the sense is inverted.
  assign base_missing = group_missing[base_group];
  assign missing_high = base_missing & ~offset_below;
  assign missing_low  = ~base_missing & offset_below;
  assign above_found  = group_found & group_above;
  assign below_found  = group_found & group_below;
  assign above_group  = lowest_one(above_found);
  assign below_group  = lowest_one(below_found);
  assign far_index    = group_first[(|above_found) ? above_group : below_group];

  always_comb begin
    if (|missing_high) begin
      next_base = {s2_base_q[15:8], base_group, lowest_one(missing_high)};
    end else if (|above_found) begin
      next_base = {s2_base_q[15:8], above_group, far_index};
    end else if (|below_found) begin
      next_base = {s2_base_q[15:8] + 8'd1, below_group, far_index};
    end else if (|missing_low) begin
      next_base = {s2_base_q[15:8] + 8'd1, base_group, lowest_one(missing_low)};
    end else begin
      next_base = {s2_base_q[15:8] + 8'd1, s2_base_q[7:0]};
    end
  end

  // After a peer init no position is received: each bit differs from what a received one would
  // hold for the new base.
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      for (int j = 0; j < 16; j++) begin
        init_word[16*g + j] = (4'(g) == base_group) ? ~(lap ^ offset_below[j]) : ~(lap ^ group_below[g]);
      end
    end
  end

  // OUTPUTS TO ACK, WINDOW AND COVERAGE
  assign ack_kind    = s2_kind_q;
  assign ack_peer    = s2_peer_q;
  assign ack_psn     = s2_psn_q;
  assign ack_base    = s2_advance_q ? next_base : s2_base_q;

  // BASE WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_write <= 1'b0;
      base_peer  <= '0;
      base_value <= '0;
    end else begin
      base_write <= stage2_valid & (s2_advance_q | stage2_init);
      base_peer  <= s2_peer_q;
      base_value <= ack_base;
    end
  end

  assign cov_valid   = stage2_valid & s2_cover_q;
  assign cov_span    = s2_span_q;
  assign cov_msn     = s2_msn_q;
  assign cov_length  = s2_length_q;
  assign cov_msg_len = s2_msg_len_q;

endmodule
