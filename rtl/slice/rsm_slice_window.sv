// Per-peer packet base and message window, in clock-gated register rows.
module rsm_slice_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [5:0]  class_peer,
  output logic [15:0] class_base,
  output logic [15:0] class_head,

  input  logic        base_valid,
  input  logic [5:0]  base_peer,
  input  logic [15:0] base_value,

  input  logic        event_valid,
  input  logic        event_init,
  input  logic [5:0]  event_peer,
  input  logic [7:0]  event_span,        // slots from the head to the message, less retired ones
  input  logic [15:0] event_msn,
  input  logic        event_complete,

  input  logic        expire_valid,
  input  logic [5:0]  expire_peer,
  input  logic [2:0]  expire_slot,
  input  logic [15:0] expire_msn,

  input  logic        fetch_valid,
  input  logic [6:0]  fetch_addr,
  output logic        fetch_rsp_valid,
  output logic [3:0]  fetch_rsp_waiting,
  output logic [3:0]  fetch_rsp_progress,
  output logic [15:0] fetch_rsp_head,

  output logic [63:0] retire_ready,
  input  logic [5:0]  retire_peer,
  output logic [15:0] retire_head,
  output logic        retire_aborted,

  input  logic        commit_valid,
  input  logic [5:0]  commit_peer,
  input  logic [15:0] commit_msn
);

  localparam int PEERS = 64;

  // SLOT STATES
  localparam logic [1:0] SLOT_FREE     = 2'b00;
  localparam logic [1:0] SLOT_WAITING  = 2'b01;
  localparam logic [1:0] SLOT_COMPLETE = 2'b10;
  localparam logic [1:0] SLOT_EXPIRED  = 2'b11;

  logic [PEERS-1:0][15:0]     head_q;
  logic [PEERS-1:0][15:0]     base_q;
  logic [PEERS-1:0][7:0][1:0] state_q;
  logic [PEERS-1:0][7:0]      progress_q;

  // ROW WRITE BUSES
  // Every row takes its reset value from these shared buses, which are held at zero during
  // reset, so the row registers need no reset gate of their own. One head bus serves both the
  // peer init and the retirement, because retirement holds back a commit of any other peer in
  // the cycle in which a peer init reaches the rows.
  logic        init_event;
  logic [15:0] head_write_value;
  logic [15:0] base_write_value;

  assign init_event       = event_valid & event_init;
  assign head_write_value = !rst_n     ? 16'd0 :
                            init_event ? event_msn : (commit_msn + 16'd1);
  assign base_write_value = rst_n ? base_value : 16'd0;

  // READ PORTS
  assign class_base = base_q[class_peer];
  assign class_head = head_q[class_peer];

  always_comb begin
    for (int p = 0; p < PEERS; p++) begin
      retire_ready[p] = state_q[p][head_q[p][2:0]][1];
    end
  end

  assign retire_head    = head_q[retire_peer];
  assign retire_aborted = (state_q[retire_peer][retire_head[2:0]] == SLOT_EXPIRED);

  // PACKET EVENT
  // The span was found at classification and has lost every slot retired since, so an
  // empty span means that the message has left the window.
  logic       event_hit;
  logic [7:0] event_slot;
  logic [7:0] event_done;

  assign event_hit  = event_valid & ~event_init & (event_span != 8'd0);
  assign event_slot = 8'd1 << event_msn[2:0];
  assign event_done = event_complete ? event_slot : 8'd0;

  // EXPIRE
  // The command waits one cycle for the head of its peer. Whether its slot is still waiting
  // is judged in the row at the update.
  logic        expire_valid_q;
  logic [5:0]  expire_peer_q;
  logic [2:0]  expire_slot_q;
  logic [15:0] expire_msn_q;
  logic [15:0] expire_head_q;
  logic [12:0] expire_group;
  logic        expire_hit;
  logic [7:0]  expire_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expire_valid_q <= 1'b0;
      expire_peer_q  <= '0;
      expire_slot_q  <= '0;
      expire_msn_q   <= '0;
      expire_head_q  <= '0;
    end else begin
      expire_valid_q <= expire_valid;
      expire_peer_q  <= expire_peer;
      expire_slot_q  <= expire_slot;
      expire_msn_q   <= expire_msn;
      expire_head_q  <= head_q[expire_peer] + {15'd0, commit_valid & (commit_peer == expire_peer)};
    end
  end

  assign expire_group = 13'((expire_msn_q - expire_head_q) >> 3);
  assign expire_mask  = 8'd1 << expire_slot_q;
  assign expire_hit   = expire_valid_q & (expire_group == 13'd0) & (expire_msn_q[2:0] == expire_slot_q);

  // FETCH AND RETIREMENT MASKS
  logic [7:0] fetch_mask;
  logic [7:0] commit_mask;

  assign fetch_mask  = fetch_addr[0] ? 8'hf0 : 8'h0f;
  assign commit_mask = 8'd1 << commit_msn[2:0];

  // ROWS
  for (genvar p = 0; p < PEERS; p++) begin : g_row
    logic            slot_clk;
    logic            head_clk;
    logic            base_clk;
    logic [15:0]     row_head_q;
    logic [15:0]     row_base_q;
    logic [7:0][1:0] row_state_q;
    logic [7:0][1:0] row_state_next;
    logic [7:0]      row_progress_q;
    logic            hit_base;
    logic            hit_event;
    logic            hit_init;
    logic            hit_expire;
    logic            hit_fetch;
    logic            hit_commit;
    logic            row_event;
    logic            row_expire;
    logic [7:0]      keep;

    assign row_event  = event_valid & (event_peer == 6'(p));
    assign row_expire = expire_valid_q & (expire_peer_q == 6'(p));
    assign hit_base   = base_valid & (base_peer == 6'(p));
    assign hit_event  = row_event & event_hit;
    assign hit_init   = row_event & event_init;
    assign hit_expire = row_expire & expire_hit;
    assign hit_fetch  = fetch_valid & (fetch_addr[6:1] == 6'(p));
    assign hit_commit = commit_valid & (commit_peer == 6'(p));

    // The retired slot is cleared after every other update of the cycle. Reset and peer init
    // clear every slot through the same term.
    assign keep = (hit_commit ? ~commit_mask : 8'hff) & {8{rst_n & ~hit_init}};

    // A completion and an expire act only on a slot that is open and not yet done, and in the
    // same cycle the completion wins. A completion may open its own slot.
    always_comb begin
      for (int s = 0; s < 8; s++) begin
        case (row_state_q[s])
          SLOT_FREE: begin
            row_state_next[s] = (hit_event & event_done[s])   ? SLOT_COMPLETE :
                                (hit_event & event_span[s])   ? SLOT_WAITING  : SLOT_FREE;
          end
          SLOT_WAITING: begin
            row_state_next[s] = (hit_event & event_done[s])   ? SLOT_COMPLETE :
                                (hit_expire & expire_mask[s]) ? SLOT_EXPIRED  : SLOT_WAITING;
          end
          default: begin
            row_state_next[s] = row_state_q[s];
          end
        endcase
        if (!keep[s]) begin
          row_state_next[s] = SLOT_FREE;
        end
      end
    end

    // The base, the head and the slots each have their own gate, so no field needs a hold mux.
    // Every gate is open during reset.
    rsm_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (~rst_n | hit_base),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    rsm_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (~rst_n | hit_init | hit_commit),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    rsm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (~rst_n | row_event | row_expire | hit_fetch | hit_commit),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    // Retirement leaves the progress bit as it is, so a slot that saw a packet since the last
    // visit is rearmed there even if a later message has taken it since. A peer init sets every
    // bit, so the first visit after it rearms the tokens of the peer.
    always_ff @(posedge slot_clk) begin
      row_state_q    <= row_state_next;
      row_progress_q <= !rst_n   ? 8'd0 :
                        hit_init ? 8'hff :
                        (row_progress_q & ~(hit_fetch ? fetch_mask : 8'd0)) | (hit_event ? event_slot : 8'd0);
    end

    always_ff @(posedge head_clk) begin
      row_head_q <= head_write_value;
    end

    always_ff @(posedge base_clk) begin
      row_base_q <= base_write_value;
    end

    assign head_q[p]     = row_head_q;
    assign base_q[p]     = row_base_q;
    assign state_q[p]    = row_state_q;
    assign progress_q[p] = row_progress_q;
  end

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

  // The shared head bus carries one value in each cycle.
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen_q)
                   init_event & commit_valid |-> commit_peer == event_peer);

  // FETCH RESPONSE
  logic [7:0] fetch_waiting_all;
  logic [5:0] fetch_peer;

  assign fetch_peer = fetch_addr[6:1];

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fetch_waiting_all[s] = (state_q[fetch_peer][s] == SLOT_WAITING);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_valid <= 1'b0;
    end else begin
      fetch_rsp_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_rsp_waiting  <= '0;
      fetch_rsp_progress <= '0;
      fetch_rsp_head     <= '0;
    end else if (fetch_valid) begin
      fetch_rsp_waiting  <= fetch_addr[0] ? fetch_waiting_all[7:4] : fetch_waiting_all[3:0];
      fetch_rsp_progress <= fetch_addr[0] ? progress_q[fetch_peer][7:4] : progress_q[fetch_peer][3:0];
      fetch_rsp_head     <= head_q[fetch_peer];
    end
  end

endmodule
