// Loss-detection sweeper over the two token banks: fetch, age, rearm, timeout NACKs and expires.
module rsm_top_sweeper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        init_active,
  input  logic [7:0]  init_addr,
  input  logic        enable,
  input  logic [7:0]  timeout,
  input  logic [3:0]  retries,
  input  logic        init_flight,
  input  logic [1:0]  init_slice,
  input  logic [5:0]  init_peer,
  input  logic        init_done,         // the done report of that init is in
  output logic        init_guard,        // expires fetched before it may still be queued

  output logic [3:0]  tok_req_valid,
  output logic [6:0]  tok_req_addr,
  input  logic [3:0]  tok_rsp_valid,
  input  logic [15:0] tok_rsp_waiting,    // four bits a slice
  input  logic [15:0] tok_rsp_progress,
  input  logic [63:0] tok_rsp_head,       // sixteen bits a slice

  output logic [3:0]  tok_exp_valid,
  output logic [5:0]  tok_exp_peer,
  output logic [2:0]  tok_exp_slot,
  output logic [15:0] tok_exp_msn,

  output logic        tmo_valid,
  output logic [7:0]  tmo_peer,
  output logic [15:0] tmo_msn,
  input  logic        tmo_take,
  output logic        expire_issued
);

  localparam int DEPTH  = 8;
  localparam int RECORD = 33;   // {slice, local peer, half, head, nack mask, expire mask}

  // A word of the sweep is {local peer, half, slice within bank, bank}, so the two banks
  // take turns and each slice sees one fetch every four cycles.
  typedef struct packed {
    logic       valid;
    logic [1:0] slice;
    logic [5:0] peer;
    logic       half;
  } stage_t;

  function automatic logic [7:0] bank_addr(input logic side, input logic [5:0] peer, input logic half);
    return {peer, half, side};
  endfunction

  function automatic logic [15:0] slot_msn(input logic [15:0] head, input logic [2:0] slot);
    logic [2:0] distance;
    distance = slot - head[2:0];
    return head + {13'd0, distance};
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] bits);
    return bits & (~bits + 4'd1);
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

  logic              phase;
  logic [8:0]        word;
  logic              issue;
  logic              room;
  stage_t            stage1;
  stage_t            stage2;
  stage_t            stage3;
  stage_t            stage4;
  logic [3:0]        queue_count;

  // ISSUE
  // Bank b is read only in cycles of phase b and written only in the others, so a stall
  // never puts a read and a write-back on one bank in the same cycle.
  assign room  = ({1'b0, queue_count} + 5'(stage1.valid) + 5'(stage2.valid)
                  + 5'(stage3.valid) + 5'(stage4.valid)) < 5'(DEPTH);
  assign issue = enable && !init_active && (phase == word[0]) && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= 1'b0;
      word          <= '0;
      stage1        <= '0;
      stage2        <= '0;
      stage3        <= '0;
      stage4        <= '0;
      tok_req_valid <= '0;
    end else begin
      phase <= !phase;
      if (issue) begin
        word <= word + 1'b1;
      end
      stage1 <= '{valid: issue, slice: {word[0], word[1]}, peer: word[8:3], half: word[2]};
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
      for (int s = 0; s < 4; s++) begin
        tok_req_valid[s] <= issue && ({word[0], word[1]} == 2'(s));
      end
    end
  end

  logic request_clk;

  rsm_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!rst_n) begin
      tok_req_addr <= '0;
    end else begin
      tok_req_addr <= {word[8:3], word[2]};
    end
  end

  // TOKEN BANKS
  logic        result_valid;
  logic        result_bank;
  logic [7:0]  result_addr;
  logic [63:0] result_word;
  logic [63:0] bank_rdata [2];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       read;
    logic       write;
    logic [7:0] addr;

    assign read  = stage2.valid && (stage2.slice[1] == 1'(b));
    assign write = init_active || (result_valid && (result_bank == 1'(b)));
    assign addr  = init_active ? init_addr : (read ? bank_addr(stage2.slice[0], stage2.peer, stage2.half) : result_addr);

    // The result word is zero from reset until the first sweep, so it also serves as the
    // clearing data.
    rsm_sram_256x64 u_tokens (
      .clk    (clk),
      .enable (read || write),
      .write  (write),
      .addr   (addr),
      .wdata  (result_word),
      .rdata  (bank_rdata[b])
    );
  end

  // FETCH ANSWER
  // The slice answers two cycles after the fetch reaches its pins, which is the cycle in
  // which the word read two cycles after the fetch comes out of its bank.
  logic        answer_valid;
  logic [3:0]  answer_waiting;
  logic [3:0]  answer_progress;
  logic [15:0] answer_head;
  logic [63:0] token_word;
  logic        answer_clk;

  rsm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (stage3.valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!rst_n) begin
      answer_valid    <= 1'b0;
      answer_waiting  <= '0;
      answer_progress <= '0;
      answer_head     <= '0;
      token_word      <= '0;
    end else begin
      answer_valid    <= tok_rsp_valid[stage3.slice];
      answer_waiting  <= tok_rsp_waiting[4*stage3.slice +: 4];
      answer_progress <= tok_rsp_progress[4*stage3.slice +: 4];
      answer_head     <= tok_rsp_head[16*stage3.slice +: 16];
      token_word      <= bank_rdata[stage3.slice[1]];
    end
  end

  // AGE AND REARM
  logic [63:0] next_word;
  logic [3:0]  nack_mask;
  logic [3:0]  expire_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] age;
      logic [3:0] retry;
      logic [7:0] age_step;
      logic       stalled;
      logic       due;

      age      = token_word[16*i +: 8];
      retry    = token_word[16*i + 8 +: 4];
      age_step = (age == 8'hFF) ? age : age + 8'd1;
      stalled  = answer_waiting[i] && !answer_progress[i];
      due      = stalled && (timeout != 8'd0) && (age_step >= timeout);

      nack_mask[i]   = due && (retry < retries);
      expire_mask[i] = due && (retry >= retries);

      if (!stalled || expire_mask[i]) begin
        next_word[16*i +: 16] = 16'd0;
      end else if (due) begin
        next_word[16*i +: 16] = {4'd0, retry + 4'd1, 8'd0};
      end else begin
        next_word[16*i +: 16] = {4'd0, retry, age_step};
      end
    end

    // A missing answer leaves the word as it was.
    if (!answer_valid) begin
      next_word   = token_word;
      nack_mask   = '0;
      expire_mask = '0;
    end
  end

  logic result_clk;

  rsm_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage4.valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_bank <= 1'b0;
      result_addr <= '0;
      result_word <= '0;
    end else begin
      result_bank <= stage4.slice[1];
      result_addr <= bank_addr(stage4.slice[0], stage4.peer, stage4.half);
      result_word <= next_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage4.valid;
    end
  end

  // EVENT QUEUE
  logic              record_push;
  logic [RECORD-1:0] record_in;
  logic              record_valid;
  logic [RECORD-1:0] record;
  logic              record_pop;

  assign record_push = stage4.valid && ((nack_mask | expire_mask) != '0);
  assign record_in   = {stage4.slice, stage4.peer, stage4.half, answer_head, nack_mask, expire_mask};

  rsm_top_queue #(
    .WIDTH (RECORD),
    .DEPTH (DEPTH)
  ) u_events (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (record_push),
    .push_data  (record_in),
    .pop        (record_pop),
    .head_valid (record_valid),
    .head_data  (record),
    .next_data  (),
    .count      (queue_count)
  );

  // EVENT DRAIN
  logic [1:0]  record_slice;
  logic [5:0]  record_peer;
  logic        record_half;
  logic [15:0] record_head;
  logic [3:0]  record_nacks;
  logic [3:0]  record_expires;
  logic [3:0]  nacks_done;
  logic [3:0]  expires_done;
  logic [3:0]  nacks_left;
  logic [3:0]  expires_left;
  logic [3:0]  nack_pick;
  logic [3:0]  expire_pick;
  logic        expire_send;
  logic        tmo_load;

  assign {record_slice, record_peer, record_half, record_head, record_nacks, record_expires} = record;

  assign nacks_left   = record_valid ? (record_nacks & ~nacks_done) : 4'd0;
  assign expires_left = record_valid ? (record_expires & ~expires_done) : 4'd0;
  assign tmo_load     = (nacks_left != '0) && (!tmo_valid || tmo_take);
  assign nack_pick    = tmo_load ? lowest(nacks_left) : 4'd0;
  assign expire_pick  = lowest(expires_left);

  // An expire of a peer whose init is between steering and its done report may have been
  // fetched from the old connection, so it is dropped. Its token is already clear. The same
  // holds for every record that was queued, or answered up to four cycles after the done
  // report, which the stale count follows down the queue.
  logic [2:0] tail;
  logic [3:0] stale;
  logic       stale_head;

  assign stale_head   = init_flight || (stale != '0);
  assign init_guard   = (tail != '0) || (stale != '0);
  assign expire_send  = (expire_pick != '0)
                        && !(stale_head && (record_slice == init_slice) && (record_peer == init_peer));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail  <= '0;
      stale <= '0;
    end else begin
      if (init_done) begin
        tail  <= 3'd4;
        stale <= queue_count + 4'(record_push) - 4'(record_pop);
      end else begin
        if (tail != '0) begin
          tail <= tail - 3'd1;
        end
        stale <= stale + 4'(record_push && (tail != '0)) - 4'(record_pop && (stale != '0));
      end
    end
  end

  assign record_pop   = record_valid && ((nacks_left & ~nack_pick) == '0)
                                     && ((expires_left & ~expire_pick) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nacks_done    <= '0;
      expires_done  <= '0;
      tmo_valid     <= 1'b0;
      tok_exp_valid <= '0;
      expire_issued <= 1'b0;
    end else begin
      if (record_pop) begin
        nacks_done   <= '0;
        expires_done <= '0;
      end else begin
        nacks_done   <= nacks_done | nack_pick;
        expires_done <= expires_done | expire_pick;
      end
      if (tmo_load) begin
        tmo_valid <= 1'b1;
      end else if (tmo_take) begin
        tmo_valid <= 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        tok_exp_valid[s] <= expire_send && (record_slice == 2'(s));
      end
      expire_issued <= expire_send;
    end
  end

  logic tmo_clk;
  logic expire_clk;

  rsm_clock_gate u_tmo_gate (
    .clk         (clk),
    .enable      (tmo_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (tmo_clk)
  );

  always_ff @(posedge tmo_clk) begin
    if (!rst_n) begin
      tmo_peer <= '0;
      tmo_msn  <= '0;
    end else begin
      tmo_peer <= {record_peer, record_slice ^ record_peer[1:0] ^ record_peer[3:2] ^ record_peer[5:4]};
      tmo_msn  <= slot_msn(record_head, {record_half, index(nack_pick)});
    end
  end

  rsm_clock_gate u_expire_gate (
    .clk         (clk),
    .enable      (expire_send || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (expire_clk)
  );

  always_ff @(posedge expire_clk) begin
    if (!rst_n) begin
      tok_exp_peer <= '0;
      tok_exp_slot <= '0;
      tok_exp_msn  <= '0;
    end else begin
      tok_exp_peer <= record_peer;
      tok_exp_slot <= {record_half, index(expire_pick)};
      tok_exp_msn  <= slot_msn(record_head, {record_half, index(expire_pick)});
    end
  end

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

  // The word and the fetch answer meet only if the slice answers in exactly two cycles.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q)
                   stage3.valid |-> tok_rsp_valid[stage3.slice]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q)
                   !(stage2.valid && result_valid && (stage2.slice[1] == result_bank)));

endmodule
