`ifndef XPROP_SLICE
`define XPROP_SLICE rsm_slice
`endif
`ifndef XPROP_TOP
`define XPROP_TOP rsm_top
`endif

module xprop_slice_tb;

  localparam real PERIOD_NS = 0.96;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tok_req_valid = 1'b0;
  logic [6:0]  tok_req_addr = '0;
  logic        cfg_valid = 1'b0;
  logic [3:0]  cfg_addr = '0;
  wire         ack_valid;
  wire         desc_credit;
  wire         tok_rsp_valid;
  wire         cfg_rvalid;
  wire         err_status;
  wire         cmp_valid;
  wire  [63:0] ack_data;
  wire  [63:0] cmp_data;
  wire  [31:0] cfg_rdata;
  wire  [15:0] tok_rsp_head;
  wire  [3:0]  tok_rsp_waiting;
  wire  [3:0]  tok_rsp_progress;
  wire  [7:0]  scan_out;

  `XPROP_SLICE dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ack_valid        (ack_valid),
    .ack_data         (ack_data),
    .ack_credit       (1'b0),
    .desc_valid       (1'b0),
    .desc_data        ('0),
    .desc_credit      (desc_credit),
    .tok_req_valid    (tok_req_valid),
    .tok_req_addr     (tok_req_addr),
    .tok_rsp_valid    (tok_rsp_valid),
    .tok_rsp_waiting  (tok_rsp_waiting),
    .tok_rsp_progress (tok_rsp_progress),
    .tok_rsp_head     (tok_rsp_head),
    .tok_exp_valid    (1'b0),
    .tok_exp_peer     ('0),
    .tok_exp_slot     ('0),
    .tok_exp_msn      ('0),
    .cfg_valid        (cfg_valid),
    .cfg_write        (1'b0),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        ('0),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .err_status       (err_status),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .cmp_valid        (cmp_valid),
    .cmp_data         (cmp_data),
    .cmp_credit       (1'b0)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // CHECK
  // Judged at each falling edge, from the third rising edge after reset assertion on.
  int unsigned cycle = 0;
  int unsigned unknown = 0;
  logic [5:0] reported = '0;
  int unsigned read_answers = 0;
  int unsigned fetch_answers = 0;
  always @(negedge clk) begin
    logic [5:0] outputs;
    if (cfg_rvalid === 1'b1) read_answers++;
    if (tok_rsp_valid === 1'b1) fetch_answers++;
    outputs = {ack_valid, desc_credit, tok_rsp_valid, cfg_rvalid, err_status, cmp_valid};
    cycle++;
    if (cycle >= 3) begin
      for (int index = 0; index < 6; index++) begin
        if ($isunknown(outputs[index])) begin
          unknown++;
          if (!reported[index]) begin
            reported[index] = 1'b1;
            $display("XPROP FAIL %s is %b at cycle %0d",
                     index == 5 ? "ack_valid" : index == 4 ? "desc_credit" : index == 3 ? "tok_rsp_valid" :
                     index == 2 ? "cfg_rvalid" : index == 1 ? "err_status" : "cmp_valid", outputs[index], cycle);
          end
        end
      end
    end
  end

  // STIMULUS
  // Reset, the SRAM initialisation, then a read of every slice register and a token fetch of every peer.
  initial begin
    #0.2 rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (400) @(posedge clk);
    for (int index = 0; index < 16; index++) begin
      #0.1 cfg_valid = 1'b1;
      cfg_addr = index[3:0];
      @(posedge clk);
      #0.1 cfg_valid = 1'b0;
      repeat (3) @(posedge clk);
    end
    for (int index = 0; index < 128; index++) begin
      #0.1 tok_req_valid = 1'b1;
      tok_req_addr = index[6:0];
      @(posedge clk);
      #0.1 tok_req_valid = 1'b0;
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    @(negedge clk);
    $display("XPROP NOTE %0d register read answers, %0d token fetch answers", read_answers, fetch_answers);
    if (unknown) begin
      $display("XPROP FAILED: %0d unknown control outputs in %0d cycles", unknown, cycle);
    end else begin
      $display("XPROP PASSED: 6 control outputs known over %0d cycles", cycle - 2);
    end
    $finish;
  end

endmodule

module xprop_top_tb;

  localparam real PERIOD_NS = 0.96;
  localparam int CONTROLS = 9;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic         re_credit = 1'b0;
  logic         axi_awvalid = 1'b0;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic [31:0]  axi_wdata = '0;
  logic         axi_arvalid = 1'b0;
  logic [11:0]  axi_araddr = '0;
  wire          desc_ready;
  wire          cmp_valid;
  wire  [95:0]  cmp_data;
  wire          re_tx_valid;
  wire  [63:0]  re_tx_data;
  wire          re_up;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire  [1:0]   axi_bresp;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire  [7:0]   scan_out;

  `XPROP_TOP dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .cmp_valid   (cmp_valid),
    .cmp_ready   (1'b1),
    .cmp_data    (cmp_data),
    .re_tx_valid (re_tx_valid),
    .re_tx_data  (re_tx_data),
    .re_credit   (re_credit),
    .re_up       (re_up),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (4'hf),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // axi_clk rises with every other clk rising edge.
  always #(PERIOD_NS / 2) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  // CHECK
  // The core outputs are judged from the third clk edge after reset assertion, the AXI outputs from the
  // third axi_clk edge.
  int unsigned cycle = 0;
  int unsigned unknown = 0;
  logic [CONTROLS-1:0] reported = '0;
  string names [CONTROLS] = '{"desc_ready", "cmp_valid", "re_tx_valid", "re_up", "axi_awready", "axi_wready",
                              "axi_bvalid", "axi_arready", "axi_rvalid"};
  int unsigned up_cycle = 0;
  int unsigned ack_words = 0;
  int unsigned completions = 0;
  always @(negedge clk) begin
    logic [CONTROLS-1:0] outputs;
    if (re_up === 1'b1 && !up_cycle) up_cycle = cycle;
    if (re_tx_valid === 1'b1) ack_words++;
    if (cmp_valid === 1'b1) completions++;
    outputs = {axi_rvalid, axi_arready, axi_bvalid, axi_wready, axi_awready, re_up, re_tx_valid, cmp_valid,
               desc_ready};
    cycle++;
    for (int index = 0; index < CONTROLS; index++) begin
      if (cycle >= (index < 4 ? 3 : 5) && $isunknown(outputs[index])) begin
        unknown++;
        if (!reported[index]) begin
          reported[index] = 1'b1;
          $display("XPROP FAIL %s is %b at cycle %0d", names[index], outputs[index], cycle);
        end
      end
    end
  end

  // STIMULUS
  // Both resets asserted before the first edge and held for 16 clk cycles, the initialisation, one descriptor
  // to each of 16 peers with credit from the engine, then a write of CONTROL and a read of ID.
  initial begin
    #0.2 rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1 rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int wait_cycles = 0; !re_up && wait_cycles < 1000; wait_cycles++) begin
      @(posedge clk);
    end
    if (re_up !== 1'b1) begin
      $display("XPROP NOTE re_up did not rise, so no descriptor was sent");
    end else begin
      #0.1 re_credit = 1'b1;
      for (int peer = 0; peer < 16; peer++) begin
        desc_valid = 1'b1;
        desc_data = '0;
        desc_data[7:0] = peer[7:0];
        desc_data[79:64] = 16'd64;
        desc_data[103:80] = 24'd64;
        @(posedge clk);
        for (int wait_cycles = 0; desc_ready !== 1'b1 && wait_cycles < 100; wait_cycles++) begin
          @(posedge clk);
        end
        #0.1;
      end
      desc_valid = 1'b0;
    end
    repeat (100) @(posedge clk);
    @(posedge axi_clk);
    #0.1 axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_awaddr = 12'h004;
    axi_wdata = 32'h1;
    for (int wait_cycles = 0; wait_cycles < 50 && (axi_awvalid || axi_wvalid); wait_cycles++) begin
      @(posedge axi_clk);
      if (axi_awready === 1'b1) axi_awvalid <= 1'b0;
      if (axi_wready === 1'b1) axi_wvalid <= 1'b0;
      #0.1;
    end
    axi_arvalid = 1'b1;
    axi_araddr = 12'h000;
    for (int wait_cycles = 0; wait_cycles < 50 && axi_arvalid; wait_cycles++) begin
      @(posedge axi_clk);
      if (axi_arready === 1'b1) axi_arvalid <= 1'b0;
      #0.1;
    end
    repeat (300) @(posedge clk);
    @(negedge clk);
    $display("XPROP NOTE re_up rose at cycle %0d, %0d ack words, %0d completions", up_cycle, ack_words, completions);
    if (unknown) begin
      $display("XPROP FAILED: %0d unknown control outputs in %0d cycles", unknown, cycle);
    end else begin
      $display("XPROP PASSED: %0d control outputs known over %0d cycles", CONTROLS, cycle - 2);
    end
    $finish;
  end

endmodule
