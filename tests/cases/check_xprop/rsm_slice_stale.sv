// The slice with one register that has no reset feeding its ack valid, for the four-state check's bad case.
module rsm_slice_stale (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         cmp_valid,
  output logic [63:0]  cmp_data,
  input  logic         cmp_credit
);

  logic slice_ack_valid;
  logic resend_q;

  rsm_slice u_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .ack_valid        (slice_ack_valid),
    .ack_data         (ack_data),
    .ack_credit       (ack_credit),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_credit      (desc_credit),
    .tok_req_valid    (tok_req_valid),
    .tok_req_addr     (tok_req_addr),
    .tok_rsp_valid    (tok_rsp_valid),
    .tok_rsp_waiting  (tok_rsp_waiting),
    .tok_rsp_progress (tok_rsp_progress),
    .tok_rsp_head     (tok_rsp_head),
    .tok_exp_valid    (tok_exp_valid),
    .tok_exp_peer     (tok_exp_peer),
    .tok_exp_slot     (tok_exp_slot),
    .tok_exp_msn      (tok_exp_msn),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .err_status       (err_status),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .cmp_valid        (cmp_valid),
    .cmp_data         (cmp_data),
    .cmp_credit       (cmp_credit)
  );

  // No reset
  always_ff @(posedge clk) begin
    if (ack_credit) begin
      resend_q <= ~resend_q;
    end
  end

  assign ack_valid = slice_ack_valid | resend_q;

endmodule
