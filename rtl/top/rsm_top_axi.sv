// AXI4-Lite slave on axi_clk, passing one access at a time to the core register file.
module rsm_top_axi (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_rst_n,         // synchronised core reset, on clk
  input  logic        scan_en,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,         // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // four-phase handshake with the core
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_strb,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        aw_held;
  logic [9:0]  aw_addr;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        ar_held;
  logic [9:0]  ar_addr;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        start_write;
  logic        start_read;
  logic        idle;
  logic        finish;

  // CORE RESET
  // The register file holds every access while the core is in reset, so the slave takes no new one
  // then. The clocks are synchronous, so a plain flop brings the synchronised reset over.
  logic core_up;

  always_ff @(posedge axi_clk) begin
    core_up <= core_rst_n;
  end

  // ADDRESS AND DATA HOLDING
  assign aw_take = axi_awvalid && axi_awready;
  assign w_take  = axi_wvalid && axi_wready;
  assign ar_take = axi_arvalid && axi_arready;

  // A new access waits for the core to drop its acknowledge, which after an AXI reset
  // may still belong to the access that the reset dropped.
  assign idle        = !request && !core_ack && !axi_bvalid && !axi_rvalid;
  assign start_write = idle && aw_held && w_held;
  assign start_read  = idle && ar_held && !start_write;
  assign finish      = request && core_ack;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      aw_held     <= 1'b0;
      w_held      <= 1'b0;
      ar_held     <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      aw_held     <= (aw_held && !start_write) || aw_take;
      w_held      <= (w_held && !start_write) || w_take;
      ar_held     <= (ar_held && !start_read) || ar_take;
      axi_awready <= core_up && !((aw_held && !start_write) || aw_take);
      axi_wready  <= core_up && !((w_held && !start_write) || w_take);
      axi_arready <= core_up && !((ar_held && !start_read) || ar_take);
    end
  end

  logic aw_clk;
  logic w_clk;
  logic ar_clk;

  rsm_clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (aw_take || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  rsm_clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_take || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  rsm_clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (ar_take || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (!axi_rst_n) begin
      aw_addr <= '0;
    end else begin
      aw_addr <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge w_clk) begin
    if (!axi_rst_n) begin
      w_data <= '0;
      w_strb <= '0;
    end else begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  always_ff @(posedge ar_clk) begin
    if (!axi_rst_n) begin
      ar_addr <= '0;
    end else begin
      ar_addr <= axi_araddr[11:2];
    end
  end

  // CORE HANDSHAKE
  logic request_clk;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
    end else if (start_write || start_read) begin
      request <= 1'b1;
    end else if (finish) begin
      request <= 1'b0;
    end
  end

  rsm_clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (start_write || start_read || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!axi_rst_n) begin
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      request_strb  <= '0;
    end else begin
      request_write <= start_write;
      request_addr  <= start_write ? aw_addr : ar_addr;
      request_wdata <= w_data;
      request_strb  <= w_strb;
    end
  end

  // RESPONSES
  logic read_clk;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (finish && request_write) begin
        axi_bvalid <= 1'b1;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      if (finish && !request_write) begin
        axi_rvalid <= 1'b1;
      end else if (axi_rready) begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  rsm_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      ((finish && !request_write) || !axi_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!axi_rst_n) begin
      axi_rdata <= '0;
    end else begin
      axi_rdata <= core_rdata;
    end
  end

  assign axi_bresp = 2'b00;
  assign axi_rresp = 2'b00;

endmodule
