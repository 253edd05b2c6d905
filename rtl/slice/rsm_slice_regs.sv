// Slice counters and error status behind the configuration bus.
module rsm_slice_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [3:0]  cfg_addr,
  // Only bit 0 of a write is read, as the clear of the error status.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] cfg_rdata,
  output logic        cfg_rvalid,
  output logic        err_status,

  input  logic        packet_valid,
  input  logic [2:0]  packet_kind,
  input  logic        retired,
  input  logic        retired_expired
);

  localparam logic [2:0] KIND_ACK      = 3'd1;
  localparam logic [2:0] KIND_DUP      = 3'd2;
  localparam logic [2:0] KIND_NACK_SEQ = 3'd3;
  localparam logic [2:0] KIND_NACK_ERR = 3'd5;
  localparam logic [2:0] KIND_INIT     = 3'd6;

  // BUS INPUT REGISTER
  logic        valid_q;
  logic        write_q;
  logic [3:0]  addr_q;
  logic        clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= '0;
      clear_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
      write_q <= cfg_write;
      addr_q  <= cfg_addr;
      clear_q <= cfg_wdata[0];
    end
  end

  // COUNTERS
  logic [6:0]       bump;
  logic [6:0][31:0] count_q;
  logic             descriptor;

  assign descriptor = packet_valid & (packet_kind != KIND_INIT);
  assign bump[0] = descriptor;
  assign bump[1] = packet_valid & (packet_kind == KIND_ACK);
  assign bump[2] = packet_valid & (packet_kind == KIND_DUP);
  assign bump[3] = packet_valid & (packet_kind == KIND_NACK_SEQ);
  assign bump[4] = retired & ~retired_expired;
  assign bump[5] = retired & retired_expired;
  assign bump[6] = packet_valid & (packet_kind == KIND_NACK_ERR);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        if (bump[i]) begin
          count_q[i] <= count_q[i] + 32'd1;
        end
      end
    end
  end

  // ERROR STATUS
  // A new error in the cycle of a clear is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_status <= 1'b0;
    end else begin
      err_status <= bump[6] | (err_status & ~(valid_q & write_q & (addr_q == 4'd7) & clear_q));
    end
  end

  // READ ANSWER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata  <= '0;
    end else begin
      cfg_rvalid <= valid_q & ~write_q;
      if (valid_q & ~write_q) begin
        case (addr_q)
          4'd0:    cfg_rdata <= count_q[0];
          4'd1:    cfg_rdata <= count_q[1];
          4'd2:    cfg_rdata <= count_q[2];
          4'd3:    cfg_rdata <= count_q[3];
          4'd4:    cfg_rdata <= count_q[4];
          4'd5:    cfg_rdata <= count_q[5];
          4'd6:    cfg_rdata <= count_q[6];
          4'd7:    cfg_rdata <= {31'd0, err_status};
          default: cfg_rdata <= '0;
        endcase
      end
    end
  end

endmodule
