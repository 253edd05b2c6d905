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

  assign request_bank = request_msn[2] ^ request_peer[0];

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
  // Each bank writes back the word that it read, modified.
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
    logic [23:0] sum;
    logic [23:0] carry_free;
    logic [22:0] carry_next;
    logic        sum_equal;

    assign old_tag        = bank_rdata[b][63:48];
    assign old_covered    = bank_rdata[b][47:24];
    assign old_msg_len[b] = bank_rdata[b][23:0];
    assign tag_match[b]   = (old_tag == s3_msn_q);
    assign sum            = old_covered + addend;

    // Equality of covered + length with the message length without a carry chain:
    // bit i of the sum matches exactly when the carry into it equals a ^ b ^ c.
    assign carry_free = old_covered ^ addend ^ old_msg_len[b];
    assign carry_next = (old_covered[22:0] & addend[22:0])
                      | ((old_covered[22:0] | addend[22:0]) & ~old_msg_len[b][22:0]);
    assign sum_equal  = (carry_free == {carry_next, 1'b0});

    assign complete[b] = tag_match[b] ? sum_equal : s3_single_q;
    assign new_word[b] = tag_match[b] ? {old_tag, sum, old_msg_len[b]}
                                      : {s3_msn_q, addend, s3_msg_len_q};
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

    assign read_here    = request_valid & (request_bank == 1'(b));
    assign write_here   = s3_valid_q & (s3_bank_q == 1'(b));
    assign bank_used[b] = read_here | write_here;

    // Unused words carry a tag whose low bits differ from their slot, so no MSN matches them.
    assign init_slot = {1'(b) ^ init_addr[0], init_addr[7:6]};
    assign peer_slot = {1'(b) ^ write_peer[0], write_step};

    always_comb begin
      enable = 1'b1;
      write  = 1'b1;
      addr   = '0;
      wdata  = '0;
      if (init_active) begin
        addr  = init_addr;
        wdata = {13'd0, ~init_slot, 48'd0};
      end else if (writing_init) begin
        addr  = {write_step, write_peer};
        wdata = {13'd0, ~peer_slot, 48'd0};
      end else if (write_here) begin
        addr  = {s3_msn_q[1:0], s3_peer_q};
        wdata = new_word[b];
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
