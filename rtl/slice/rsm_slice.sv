// Reassembler slice: duplicate filter, coverage, completion window and retirement for 64 peers.
module rsm_slice (
  output logic         ack_valid,
  output logic [63:0]  ack_data,
  input  logic         ack_credit,
  input  logic         desc_valid,
  input  logic [103:0] desc_data,
  output logic         desc_credit,
  input  logic         tok_req_valid,
  input  logic [6:0]   tok_req_addr,
  output logic         tok_rsp_valid,
  output logic [3:0]   tok_rsp_waiting,
  output logic [3:0]   tok_rsp_progress,
  output logic [15:0]  tok_rsp_head,
  input  logic         tok_exp_valid,
  input  logic [5:0]   tok_exp_peer,
  input  logic [2:0]   tok_exp_slot,
  input  logic [15:0]  tok_exp_msn,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic         err_status,
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // The scan inputs reach their chains when these are stitched in layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]   scan_out,
  output logic         cmp_valid,
  output logic [63:0]  cmp_data,
  input  logic         cmp_credit
);

  // Chains are stitched in layout.
  assign scan_out = 8'd0;

  // RESET AND INITIALISATION
  // The reset arrives synchronised from the top and is registered once more at the pin.
  logic       rst_n_q;
  logic       init_active_q;
  logic       init_done_q;
  logic       init_end_q;
  logic [7:0] init_count_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      init_active_q <= 1'b1;
      init_done_q   <= 1'b0;
      init_end_q    <= 1'b0;
      init_count_q  <= '0;
    end else begin
      init_end_q <= init_active_q & (init_count_q == 8'd255);
      if (init_active_q) begin
        init_count_q <= init_count_q + 8'd1;
        if (init_count_q == 8'd255) begin
          init_active_q <= 1'b0;
          init_done_q   <= 1'b1;
        end
      end
    end
  end

  // TOKEN INPUT REGISTERS
  logic        fetch_valid_q;
  logic [6:0]  fetch_addr_q;
  logic        expire_valid_q;
  logic [5:0]  expire_peer_q;
  logic [2:0]  expire_slot_q;
  logic [15:0] expire_msn_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      fetch_valid_q  <= 1'b0;
      fetch_addr_q   <= '0;
      expire_valid_q <= 1'b0;
      expire_peer_q  <= '0;
      expire_slot_q  <= '0;
      expire_msn_q   <= '0;
    end else begin
      fetch_valid_q  <= tok_req_valid;
      fetch_addr_q   <= tok_req_addr;
      expire_valid_q <= tok_exp_valid;
      expire_peer_q  <= tok_exp_peer;
      expire_slot_q  <= tok_exp_slot;
      expire_msn_q   <= tok_exp_msn;
    end
  end

  // ISSUE
  // A descriptor issues at most every other cycle. A peer init holds the next one until its
  // coverage writes end, and a re-read that has waited holds issue until its bank is free.
  logic         issue_ready;
  logic         issue_valid;
  logic [103:0] issue_desc;
  logic         issue_allowed;
  logic         stage1_valid;
  logic         stage2_valid;
  logic         stage2_init;
  logic         writer_busy;
  logic         reread_hold;

  assign issue_ready = init_done_q & issue_allowed & ~stage1_valid & ~(stage2_valid & stage2_init)
                     & ~writer_busy & ~reread_hold;

  rsm_slice_queue u_queue (
    .clk         (clk),
    .rst_n       (rst_n_q),
    .scan_en     (scan_en),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_credit (desc_credit),
    .init_end    (init_end_q),
    .issue_ready (issue_ready),
    .issue_valid (issue_valid),
    .issue_desc  (issue_desc)
  );

  // RETIREMENTS, SEEN BY EVERY STAGE
  logic        commit_valid;
  logic [5:0]  commit_peer;
  logic [15:0] commit_msn;
  logic        commit_expired;

  // DUPLICATE FILTER
  logic [5:0]  class_peer;
  logic [15:0] class_base;
  logic [15:0] class_head;
  logic [2:0]  packet_kind;
  logic [5:0]  packet_peer;
  logic [15:0] packet_psn;
  logic [15:0] packet_base;
  logic        base_write;
  logic [5:0]  base_peer;
  logic [15:0] base_value;
  logic        cov_valid;
  logic [7:0]  cov_span;
  logic [15:0] cov_msn;
  logic [15:0] cov_length;
  logic [23:0] cov_msg_len;

  rsm_slice_dedup u_dedup (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .init_active  (init_active_q),
    .init_addr    (init_count_q[5:0]),
    .issue_valid  (issue_valid),
    .issue_desc   (issue_desc),
    .class_peer   (class_peer),
    .class_base   (class_base),
    .class_head   (class_head),
    .stage1_valid (stage1_valid),
    .stage2_valid (stage2_valid),
    .stage2_init  (stage2_init),
    .ack_kind     (packet_kind),
    .ack_peer     (packet_peer),
    .ack_psn      (packet_psn),
    .ack_base     (packet_base),
    .base_write   (base_write),
    .base_peer    (base_peer),
    .base_value   (base_value),
    .commit_valid (commit_valid),
    .commit_peer  (commit_peer),
    .commit_slot  (commit_msn[2:0]),
    .cov_valid    (cov_valid),
    .cov_span     (cov_span),
    .cov_msn      (cov_msn),
    .cov_length   (cov_length),
    .cov_msg_len  (cov_msg_len)
  );

  // COVERAGE
  logic [1:0]       reread_valid;
  logic [1:0][7:0]  reread_addr;
  logic [1:0]       reread_grant;
  logic [1:0]       reread_done;
  logic [1:0][23:0] reread_msg_len;
  logic        event_valid;
  logic        event_init;
  logic [5:0]  event_peer;
  logic [7:0]  event_span;
  logic [15:0] event_msn;
  logic        event_complete;
  logic [23:0] event_msg_len;
  logic        init_next;
  logic [5:0]  init_next_peer;

  rsm_slice_coverage u_coverage (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .init_active     (init_active_q),
    .init_addr       (init_count_q),
    .request_valid   (cov_valid),
    .request_init    (stage2_valid & stage2_init),
    .request_peer    (packet_peer),
    .request_span    (cov_span),
    .request_msn     (cov_msn),
    .request_length  (cov_length),
    .request_msg_len (cov_msg_len),
    .reread_valid    (reread_valid),
    .reread_addr     (reread_addr),
    .reread_grant    (reread_grant),
    .reread_done     (reread_done),
    .reread_msg_len  (reread_msg_len),
    .writer_busy     (writer_busy),
    .init_next       (init_next),
    .init_next_peer  (init_next_peer),
    .commit_valid    (commit_valid),
    .commit_peer     (commit_peer),
    .commit_slot     (commit_msn[2:0]),
    .event_valid     (event_valid),
    .event_init      (event_init),
    .event_peer      (event_peer),
    .event_span      (event_span),
    .event_msn       (event_msn),
    .event_complete  (event_complete),
    .event_msg_len   (event_msg_len)
  );

  // COMPLETION WINDOW
  logic [63:0] retire_ready;
  logic [5:0]  retire_peer;
  logic [15:0] retire_head;
  logic        retire_aborted;

  rsm_slice_window u_window (
    .clk                (clk),
    .rst_n              (rst_n_q),
    .scan_en            (scan_en),
    .class_peer         (class_peer),
    .class_base         (class_base),
    .class_head         (class_head),
    .base_valid         (base_write),
    .base_peer          (base_peer),
    .base_value         (base_value),
    .event_valid        (event_valid),
    .event_init         (event_init),
    .event_peer         (event_peer),
    .event_span         (event_span),
    .event_msn          (event_msn),
    .event_complete     (event_complete),
    .expire_valid       (expire_valid_q),
    .expire_peer        (expire_peer_q),
    .expire_slot        (expire_slot_q),
    .expire_msn         (expire_msn_q),
    .fetch_valid        (fetch_valid_q),
    .fetch_addr         (fetch_addr_q),
    .fetch_rsp_valid    (tok_rsp_valid),
    .fetch_rsp_waiting  (tok_rsp_waiting),
    .fetch_rsp_progress (tok_rsp_progress),
    .fetch_rsp_head     (tok_rsp_head),
    .retire_ready       (retire_ready),
    .retire_peer        (retire_peer),
    .retire_head        (retire_head),
    .retire_aborted     (retire_aborted),
    .commit_valid       (commit_valid),
    .commit_peer        (commit_peer),
    .commit_msn         (commit_msn)
  );

  // RETIREMENT
  logic credit_space;

  rsm_slice_retire u_retire (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .ready          (retire_ready),
    .retire_peer    (retire_peer),
    .retire_head    (retire_head),
    .retire_aborted (retire_aborted),
    .commit_valid   (commit_valid),
    .commit_peer    (commit_peer),
    .commit_msn     (commit_msn),
    .commit_expired (commit_expired),
    .event_valid    (event_valid),
    .event_init     (event_init),
    .event_peer     (event_peer),
    .event_msn      (event_msn),
    .event_complete (event_complete),
    .event_msg_len  (event_msg_len),
    .init_next      (init_next),
    .init_next_peer (init_next_peer),
    .reread_valid   (reread_valid),
    .reread_addr    (reread_addr),
    .reread_hold    (reread_hold),
    .reread_grant   (reread_grant),
    .reread_done    (reread_done),
    .reread_msg_len (reread_msg_len),
    .credit_space   (credit_space),
    .cmp_valid      (cmp_valid),
    .cmp_data       (cmp_data),
    .cmp_credit     (cmp_credit)
  );

  // ACKS
  rsm_slice_ack u_ack (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_allowed (issue_allowed),
    .packet_valid  (stage2_valid),
    .packet_kind   (packet_kind),
    .packet_peer   (packet_peer),
    .packet_psn    (packet_psn),
    .packet_base   (packet_base),
    .credit_valid  (commit_valid),
    .credit_peer   (commit_peer),
    .credit_space  (credit_space),
    .init_reached  (event_valid & event_init),
    .ack_valid     (ack_valid),
    .ack_data      (ack_data),
    .ack_credit    (ack_credit)
  );

  // REGISTERS
  rsm_slice_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_rvalid      (cfg_rvalid),
    .err_status      (err_status),
    .packet_valid    (stage2_valid),
    .packet_kind     (packet_kind),
    .retired         (commit_valid),
    .retired_expired (commit_expired)
  );

endmodule
