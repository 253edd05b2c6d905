// Ack output register, message credit queue and ack credit count.
module rsm_slice_ack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_valid,
  output logic        issue_allowed,

  input  logic        packet_valid,
  input  logic [2:0]  packet_kind,
  input  logic [5:0]  packet_peer,
  input  logic [15:0] packet_psn,
  input  logic [15:0] packet_base,

  input  logic        credit_valid,
  input  logic [5:0]  credit_peer,
  output logic        credit_space,

  output logic        ack_valid,
  output logic [63:0] ack_data,
  input  logic        ack_credit
);

  // ACK CREDITS
  // An issued descriptor reserves its ack word, so the pipeline never waits for the top.
  logic       ack_credit_q;
  logic [3:0] avail_q;
  logic       credit_only;

  assign issue_allowed = (avail_q != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_credit_q <= 1'b0;
      avail_q      <= 4'd8;
    end else begin
      ack_credit_q <= ack_credit;
      avail_q      <= avail_q + {3'd0, ack_credit_q} - {3'd0, issue_valid} - {3'd0, credit_only};
    end
  end

  // CREDIT QUEUE
  localparam int DEPTH = 4;

  logic [DEPTH-1:0][5:0] queue_q;
  logic [1:0]            write_ptr_q;
  logic [1:0]            read_ptr_q;
  logic [2:0]            count_q;
  logic                  queued;
  logic                  pop;

  // One place is kept for the retirement that is already on its way.
  assign queued       = (count_q != 3'd0);
  assign credit_space = (count_q < 3'(DEPTH - 1));

  // A credit rides on a packet ack, or goes alone while two ack slots are free.
  assign credit_only = queued & ~packet_valid & (avail_q > 4'd1);
  assign pop         = queued & (packet_valid | credit_only);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_q     <= '0;
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      if (credit_valid) begin
        queue_q[write_ptr_q] <= credit_peer;
        write_ptr_q          <= write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= read_ptr_q + 2'd1;
      end
      count_q <= count_q + {2'd0, credit_valid} - {2'd0, pop};
    end
  end

  // ACK OUTPUT REGISTER
  logic ack_clk;

  rsm_clock_gate u_ack_gate (
    .clk         (clk),
    .enable      (packet_valid | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ack_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= packet_valid | pop;
    end
  end

  always_ff @(posedge ack_clk) begin
    if (!rst_n) begin
      ack_data <= '0;
    end else begin
      ack_data <= {16'd0, queue_q[read_ptr_q], pop, packet_base, packet_psn, packet_peer,
                   packet_valid ? packet_kind : 3'd0};
    end
  end

endmodule
