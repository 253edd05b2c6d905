// Reassembler top: spine logic, token and acknowledge-state memories, and four slices.
module rsm_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [95:0]  cmp_data,

  output logic         re_tx_valid,
  output logic [63:0]  re_tx_data,
  input  logic         re_credit,
  output logic         re_up,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic       core_rst_n;
  logic       axi_sync_rst_n;
  logic [3:0] slice_rst_n;

  rsm_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  rsm_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .async_rst_n (axi_rst_n),
    .sync_rst_n  (axi_sync_rst_n)
  );

  // One flop a slice, so each can sit at its own slice.
  always_ff @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
  end

  // SLICE CONNECTIONS
  logic [3:0]   slice_ack_valid;
  logic [255:0] slice_ack_data;
  logic [3:0]   slice_ack_credit;
  logic [3:0]   spine_valid;
  logic [103:0] spine_data;
  logic [3:0]   slice_desc_credit;
  logic [3:0]   tok_req_valid;
  logic [6:0]   tok_req_addr;
  logic [3:0]   tok_rsp_valid;
  logic [15:0]  tok_rsp_waiting;
  logic [15:0]  tok_rsp_progress;
  logic [63:0]  tok_rsp_head;
  logic [3:0]   tok_exp_valid;
  logic [5:0]   tok_exp_peer;
  logic [2:0]   tok_exp_slot;
  logic [15:0]  tok_exp_msn;
  logic [3:0]   cfg_valid;
  logic         cfg_write;
  logic [3:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_rvalid;
  logic [127:0] cfg_rdata;
  logic [3:0]   err_status;
  logic [3:0]   slice_cmp_valid;
  logic [255:0] slice_cmp_data;
  logic [3:0]   slice_cmp_credit;
  logic [39:0]  scan_chain;   // top scan input, then each slice output

  assign scan_chain[7:0] = scan_in;
  assign scan_out        = scan_chain[39:32];

  rsm_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[7:0]),
    .scan_out         (scan_chain[15:8]),
    .ack_valid        (slice_ack_valid[0]),
    .ack_data         (slice_ack_data[63:0]),
    .ack_credit       (slice_ack_credit[0]),
    .desc_valid       (spine_valid[0]),
    .desc_data        (spine_data),
    .desc_credit      (slice_desc_credit[0]),
    .tok_req_valid    (tok_req_valid[0]),
    .tok_req_addr     (tok_req_addr),
    .tok_rsp_valid    (tok_rsp_valid[0]),
    .tok_rsp_waiting  (tok_rsp_waiting[3:0]),
    .tok_rsp_progress (tok_rsp_progress[3:0]),
    .tok_rsp_head     (tok_rsp_head[15:0]),
    .tok_exp_valid    (tok_exp_valid[0]),
    .tok_exp_peer     (tok_exp_peer),
    .tok_exp_slot     (tok_exp_slot),
    .tok_exp_msn      (tok_exp_msn),
    .cfg_valid        (cfg_valid[0]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid[0]),
    .cfg_rdata        (cfg_rdata[31:0]),
    .err_status       (err_status[0]),
    .cmp_valid        (slice_cmp_valid[0]),
    .cmp_data         (slice_cmp_data[63:0]),
    .cmp_credit       (slice_cmp_credit[0])
  );

  rsm_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[15:8]),
    .scan_out         (scan_chain[23:16]),
    .ack_valid        (slice_ack_valid[1]),
    .ack_data         (slice_ack_data[127:64]),
    .ack_credit       (slice_ack_credit[1]),
    .desc_valid       (spine_valid[1]),
    .desc_data        (spine_data),
    .desc_credit      (slice_desc_credit[1]),
    .tok_req_valid    (tok_req_valid[1]),
    .tok_req_addr     (tok_req_addr),
    .tok_rsp_valid    (tok_rsp_valid[1]),
    .tok_rsp_waiting  (tok_rsp_waiting[7:4]),
    .tok_rsp_progress (tok_rsp_progress[7:4]),
    .tok_rsp_head     (tok_rsp_head[31:16]),
    .tok_exp_valid    (tok_exp_valid[1]),
    .tok_exp_peer     (tok_exp_peer),
    .tok_exp_slot     (tok_exp_slot),
    .tok_exp_msn      (tok_exp_msn),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid[1]),
    .cfg_rdata        (cfg_rdata[63:32]),
    .err_status       (err_status[1]),
    .cmp_valid        (slice_cmp_valid[1]),
    .cmp_data         (slice_cmp_data[127:64]),
    .cmp_credit       (slice_cmp_credit[1])
  );

  rsm_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[23:16]),
    .scan_out         (scan_chain[31:24]),
    .ack_valid        (slice_ack_valid[2]),
    .ack_data         (slice_ack_data[191:128]),
    .ack_credit       (slice_ack_credit[2]),
    .desc_valid       (spine_valid[2]),
    .desc_data        (spine_data),
    .desc_credit      (slice_desc_credit[2]),
    .tok_req_valid    (tok_req_valid[2]),
    .tok_req_addr     (tok_req_addr),
    .tok_rsp_valid    (tok_rsp_valid[2]),
    .tok_rsp_waiting  (tok_rsp_waiting[11:8]),
    .tok_rsp_progress (tok_rsp_progress[11:8]),
    .tok_rsp_head     (tok_rsp_head[47:32]),
    .tok_exp_valid    (tok_exp_valid[2]),
    .tok_exp_peer     (tok_exp_peer),
    .tok_exp_slot     (tok_exp_slot),
    .tok_exp_msn      (tok_exp_msn),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid[2]),
    .cfg_rdata        (cfg_rdata[95:64]),
    .err_status       (err_status[2]),
    .cmp_valid        (slice_cmp_valid[2]),
    .cmp_data         (slice_cmp_data[191:128]),
    .cmp_credit       (slice_cmp_credit[2])
  );

  rsm_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[31:24]),
    .scan_out         (scan_chain[39:32]),
    .ack_valid        (slice_ack_valid[3]),
    .ack_data         (slice_ack_data[255:192]),
    .ack_credit       (slice_ack_credit[3]),
    .desc_valid       (spine_valid[3]),
    .desc_data        (spine_data),
    .desc_credit      (slice_desc_credit[3]),
    .tok_req_valid    (tok_req_valid[3]),
    .tok_req_addr     (tok_req_addr),
    .tok_rsp_valid    (tok_rsp_valid[3]),
    .tok_rsp_waiting  (tok_rsp_waiting[15:12]),
    .tok_rsp_progress (tok_rsp_progress[15:12]),
    .tok_rsp_head     (tok_rsp_head[63:48]),
    .tok_exp_valid    (tok_exp_valid[3]),
    .tok_exp_peer     (tok_exp_peer),
    .tok_exp_slot     (tok_exp_slot),
    .tok_exp_msn      (tok_exp_msn),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid[3]),
    .cfg_rdata        (cfg_rdata[127:96]),
    .err_status       (err_status[3]),
    .cmp_valid        (slice_cmp_valid[3]),
    .cmp_data         (slice_cmp_data[255:192]),
    .cmp_credit       (slice_cmp_credit[3])
  );

  // INITIALISATION
  logic       init_active;
  logic [7:0] init_addr;
  logic       all_up;
  logic [3:0] slice_credit;

  rsm_top_init u_init (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .slice_credit (slice_credit),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .all_up       (all_up),
    .re_up        (re_up)
  );

  // DESCRIPTOR INTAKE
  logic        desc_accepted;
  logic        command_pending;
  logic        command_set;
  logic [7:0]  command_peer;
  logic [15:0] command_base;
  logic [15:0] command_head;
  logic        command_take;
  logic        init_done;
  logic [1:0]  init_done_slice;
  logic [5:0]  init_done_peer;
  logic        init_flight;
  logic [1:0]  init_slice;
  logic [5:0]  init_peer;
  logic        init_end;
  logic        init_guard;

  rsm_top_intake u_intake (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .all_up            (all_up),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_data         (desc_data),
    .desc_accepted     (desc_accepted),
    .command_pending   (command_pending),
    .command_set       (command_set),
    .command_peer      (command_peer),
    .command_base      (command_base),
    .command_head      (command_head),
    .command_take      (command_take),
    .init_done         (init_done),
    .init_done_slice   (init_done_slice),
    .init_done_peer    (init_done_peer),
    .init_flight       (init_flight),
    .init_slice        (init_slice),
    .init_peer         (init_peer),
    .init_end          (init_end),
    .init_guard        (init_guard),
    .slice_desc_credit (slice_desc_credit),
    .slice_credit      (slice_credit),
    .spine_valid       (spine_valid),
    .spine_data        (spine_data)
  );

  // TOKEN SWEEPER
  logic        sweep_enable;
  logic [7:0]  timeout;
  logic [3:0]  retries;
  logic        tmo_valid;
  logic [7:0]  tmo_peer;
  logic [15:0] tmo_msn;
  logic        tmo_take;
  logic        expire_issued;

  rsm_top_sweeper u_sweeper (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .init_active      (init_active),
    .init_addr        (init_addr),
    .enable           (sweep_enable),
    .timeout          (timeout),
    .retries          (retries),
    .init_flight      (init_flight),
    .init_slice       (init_slice),
    .init_peer        (init_peer),
    .init_done        (init_end),
    .init_guard       (init_guard),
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
    .tmo_valid        (tmo_valid),
    .tmo_peer         (tmo_peer),
    .tmo_msn          (tmo_msn),
    .tmo_take         (tmo_take),
    .expire_issued    (expire_issued)
  );

  // ACK MERGE
  logic tmo_sent;

  rsm_top_ack_merge u_ack_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .init_active      (init_active),
    .init_addr        (init_addr[6:0]),
    .re_up            (re_up),
    .slice_ack_valid  (slice_ack_valid),
    .slice_ack_data   (slice_ack_data),
    .slice_ack_credit (slice_ack_credit),
    .tmo_valid        (tmo_valid),
    .tmo_peer         (tmo_peer),
    .tmo_msn          (tmo_msn),
    .tmo_take         (tmo_take),
    .re_credit        (re_credit),
    .re_tx_valid      (re_tx_valid),
    .re_tx_data       (re_tx_data),
    .tmo_sent         (tmo_sent),
    .init_done        (init_done),
    .init_done_slice  (init_done_slice),
    .init_done_peer   (init_done_peer)
  );

  // COMPLETION MERGE
  rsm_top_cmp_merge u_cmp_merge (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .slice_cmp_valid  (slice_cmp_valid),
    .slice_cmp_data   (slice_cmp_data),
    .slice_cmp_credit (slice_cmp_credit),
    .cmp_valid        (cmp_valid),
    .cmp_ready        (cmp_ready),
    .cmp_data         (cmp_data)
  );

  // CONFIGURATION
  logic        request;
  logic        request_write;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic [3:0]  request_strb;
  logic        core_ack;
  logic [31:0] core_rdata;

  rsm_top_axi u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_sync_rst_n),
    .core_rst_n    (core_rst_n),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .request_strb  (request_strb),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  rsm_top_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .request_strb    (request_strb),
    .core_ack        (core_ack),
    .core_rdata      (core_rdata),
    .all_up          (all_up),
    .sweep_enable    (sweep_enable),
    .timeout         (timeout),
    .retries         (retries),
    .command_pending (command_pending),
    .command_set     (command_set),
    .command_peer    (command_peer),
    .command_base    (command_base),
    .command_head    (command_head),
    .command_take    (command_take),
    .count_desc      (desc_accepted),
    .count_word      (re_tx_valid),
    .count_tmo       (tmo_sent),
    .count_expire    (expire_issued),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .err_status      (err_status)
  );

endmodule
