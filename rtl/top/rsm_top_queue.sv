// First-in first-out queue in flops, each entry behind its own clock gate.
module rsm_top_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [WIDTH-1:0]       head_data,
  output logic [WIDTH-1:0]       next_data,   // the entry behind the head
  output logic [$clog2(DEPTH):0] count
);

  localparam int POINTER = $clog2(DEPTH);

  logic [POINTER-1:0]          write_pointer;
  logic [POINTER-1:0]          read_pointer;
  logic [DEPTH-1:0][WIDTH-1:0] entries;

  // POINTERS AND FILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{POINTER{1'b0}}, push} - {{POINTER{1'b0}}, pop};
    end
  end

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    rsm_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push && write_pointer == POINTER'(i)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entries[i] = value;
  end

  assign head_valid = (count != '0);
  assign head_data  = entries[read_pointer];
  assign next_data  = entries[read_pointer + 1'b1];

  // CHECKS
  // A random start can hold the synchronised reset high for its first edges, so the checks wait
  // until it has been low at two edges in a row. The initial block keeps a random start from arming them.
  logic reset_low_q;
  logic reset_seen_q;

  initial begin
    reset_low_q  = 1'b0;
    reset_seen_q = 1'b0;
  end

  always_ff @(posedge clk) begin
    reset_low_q  <= rst_n === 1'b0;
    reset_seen_q <= reset_seen_q || (reset_low_q && rst_n === 1'b0);
  end

  // Senders are held back by credits, so a push into a full queue is a credit fault.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q) push |-> (count != DEPTH[POINTER:0]) || pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q) pop |-> head_valid);

endmodule
