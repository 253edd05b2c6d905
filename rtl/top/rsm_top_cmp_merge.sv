// Completion merge: four slice queues, round-robin onto a two-entry port stage.
module rsm_top_cmp_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   slice_cmp_valid,
  input  logic [255:0] slice_cmp_data,    // 64 bits a slice
  output logic [3:0]   slice_cmp_credit,

  output logic         cmp_valid,
  input  logic         cmp_ready,
  output logic [95:0]  cmp_data
);

  localparam int WORD = 66;   // {timestamp, status, length, msn, peer}

  // Round-robin pick among four requests, starting after the last grant.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] candidate;
    grant = '0;
    for (int step = 4; step >= 1; step--) begin
      candidate = last + 2'(step);
      if (request[candidate]) begin
        grant = 4'b0001 << candidate;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] index(input logic [3:0] onehot);
    logic [1:0] position;
    position = '0;
    for (int i = 0; i < 4; i++) begin
      if (onehot[i]) begin
        position = 2'(i);
      end
    end
    return position;
  endfunction

  // SLICE QUEUES
  // Four entries match the four completion credits that a slice holds after reset.
  logic [3:0]            request;
  logic [3:0][WORD-1:0]  candidate;
  logic [3:0]            grant;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [63:0] head;
    logic [5:0]  local_peer;
    logic [2:0]  unused_count;

    rsm_top_queue #(
      .WIDTH (64),
      .DEPTH (4)
    ) u_completions (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (slice_cmp_valid[s]),
      .push_data  (slice_cmp_data[64*s +: 64]),
      .pop        (grant[s]),
      .head_valid (request[s]),
      .head_data  (head),
      .next_data  (),
      .count      (unused_count)
    );

    assign local_peer   = head[5:0];
    assign candidate[s] = {head[63:6],
                           local_peer,
                           2'(s) ^ local_peer[1:0] ^ local_peer[3:2] ^ local_peer[5:4]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slice_cmp_credit[s] <= 1'b0;
      end else begin
        slice_cmp_credit[s] <= grant[s];
      end
    end
  end

  // ARBITRATION
  logic [1:0]      last;
  logic            space;
  logic            push;
  logic [WORD-1:0] pick;

  assign grant = space ? round_robin(request, last) : 4'd0;
  assign push  = space && (request != '0);

  always_comb begin
    pick = '0;
    for (int s = 0; s < 4; s++) begin
      pick = pick | (candidate[s] & {WORD{grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else if (push) begin
      last <= index(grant);
    end
  end

  // PORT STAGE
  // The merge fills the stage only from its own state, so cmp_ready steers just the
  // two registers here.
  logic            main_valid;
  logic [WORD-1:0] main_word;
  logic            skid_valid;
  logic [WORD-1:0] skid_word;
  logic            main_free;
  logic            main_load;
  logic            skid_load;
  logic            main_clk;
  logic            skid_clk;

  assign space     = !skid_valid;
  assign main_free = !main_valid || cmp_ready;
  assign main_load = main_free && (skid_valid || push);
  assign skid_load = !main_free && push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || push;
        skid_valid <= 1'b0;
      end else if (push) begin
        skid_valid <= 1'b1;
      end
    end
  end

  rsm_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  rsm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    if (!rst_n) begin
      main_word <= '0;
    end else begin
      main_word <= skid_valid ? skid_word : pick;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_word <= '0;
    end else begin
      skid_word <= pick;
    end
  end

  assign cmp_valid = main_valid;
  assign cmp_data  = {30'd0, main_word};

endmodule
