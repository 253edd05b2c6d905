module rsm_tb;

  import rsm_bench_pkg::*;
  import rsm_ref_model::*;
  import rsm_sender::*;

  // PORTS
  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n;
  logic         axi_rst_n;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         cmp_valid;
  logic         cmp_ready;
  logic [95:0]  cmp_data;
  logic         re_tx_valid;
  logic [63:0]  re_tx_data;
  logic         re_credit;
  logic         re_up;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  rsm_top dut (
    .clk         (clk),
    .axi_clk     (axi_clk),
    .rst_n       (rst_n),
    .axi_rst_n   (axi_rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .cmp_valid   (cmp_valid),
    .cmp_ready   (cmp_ready),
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
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string          test_name;
  int             seed;
  real            period_ns;
  real            quarter_ns;
  longint         watchdog_cycles;
  string          test_list [$];
  int             trace_peer;      // +trace_peer=N prints every event of one peer
  bit             reset_on_edge;   // +reset_on_edge: the edge-aligned resets fall exactly at the edge
  bit             watchdog_hit = 1'b0;

  rsm_model       model;
  rsm_traffic_gen traffic;
  rsm_random      rng;

  // CLOCKS
  // axi_clk toggles on every clk rising edge, so it rises with every other one.
  function automatic real clock_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) begin
      value = 0.96;
    end
    return value;
  endfunction

  initial begin
    real half;
    half = clock_period() / 2.0;
    forever begin
      #(half);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(half);
      clk = 1'b0;
    end
  end

  // BENCH STATE
  bit        started = 1'b0;
  longint    cycle;              // clk falling edges since time 0
  bit        checks_on;          // the first core reset has acted
  bit        axi_checks_on;      // the first AXI reset has acted

  // core reset
  bit        rst_seen;
  bit        core_in_reset;      // from assertion until re_up rises
  bit        core_quiet;         // ports must be idle
  longint    core_assert_cycle;
  int        core_assert_lag;    // 1 when the reset falls together with a clk rising edge
  longint    core_release_cycle;
  longint    core_quiet_until;
  longint    core_hold_from;     // no new AXI response may rise in this span
  longint    core_hold_until;
  bit        re_up_seen;
  longint    re_up_rise_cycle;

  // AXI reset
  bit        axi_in_reset;
  int        axi_reset_edges;
  int        axi_assert_lag;     // 1 when axi_rst_n falls together with an axi_clk rising edge
  int        axi_release_edges;

  // descriptor driver
  desc_t     desc_q[$];
  int        desc_id_q[$];
  desc_t     desc_cur;
  int        desc_cur_id;
  bit        desc_busy;
  bit        gen_on;
  int        next_id;
  longint    accepted_total;
  longint    stall_cycles;       // a descriptor offered and not taken
  longint    idle_cycles;        // nothing offered
  longint    last_activity;
  bit        desc_hold;
  logic [127:0] desc_hold_data;

  // completion side
  int        cmp_permille;       // share of cycles with cmp_ready high
  bit        cmp_hold;
  logic [95:0] cmp_hold_data;

  // reliability engine
  int        credit_permille;    // share of cycles in which a free credit is granted
  int        credit_limit;       // credits the engine keeps outstanding at most
  bit        credit_while_down;  // drive re_credit while re_up is low
  longint    engine_credits;
  longint    engine_words;

  // logs for directed checks
  typedef struct {
    longint    cycle;
    int        peer;
    bit [15:0] msn;
    bit [23:0] len;
    bit [1:0]  status;
    bit [15:0] stamp;
  } cmp_rec_t;

  typedef struct {
    longint    cycle;
    int        peer;
    bit [15:0] msn;
  } tmo_rec_t;

  cmp_rec_t  cmp_log[$];
  tmo_rec_t  tmo_log[$];
  int        credit_count[256];
  longint    credit_cycle[256][$];
  int        credit_mark[256];   // credit_count at the last INIT_DONE of the peer
  bit [15:0] init_head[256];     // head given to the peer's last peer-init command
  longint    init_done_at[256][$];

  // credits of a new connection, watched on peers whose old connection can return none
  bit        renewed[256];       // set when the peer-init write is answered
  bit        renewed_done[256];  // the INIT_DONE of that command has been sent
  int        renewed_held[256];  // new-connection credits that came before the INIT_DONE
  longint    renewed_credit_at[256]; // port cycle of its last new-connection credit
  int        renewed_in_word;    // new-connection credits in the INIT_DONE word
  int        renewed_before;     // in a word before it
  int        renewed_after;      // in a word after it
  longint    credits_of_slice[4]; // message credits of each slice at the port since the last core reset

  // AXI master
  typedef struct {
    int        id;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    longint    start;
  } axi_item_t;

  axi_item_t aw_q[$];
  axi_item_t w_q[$];
  axi_item_t ar_q[$];
  axi_item_t aw_cur;
  axi_item_t w_cur;
  axi_item_t ar_cur;
  bit        aw_on;
  bit        w_on;
  bit        ar_on;
  int        write_order[$];
  bit        w_taken[int];
  int        read_order[$];
  int        axi_state[int];     // 0 waiting, 1 answered, 2 dropped
  bit [31:0] axi_rdata_of[int];
  longint    axi_done_cycle[int];
  int        axi_next_id;
  longint    axi_count;
  int        bready_permille;
  int        rready_permille;
  bit        axi_d_valid;
  logic [6:0] axi_d_flags;
  logic [35:0] axi_d_data;
  bit        b_hold;
  logic [1:0] b_hold_resp;
  bit        r_hold;
  logic [33:0] r_hold_data;
  bit        b_prev;
  bit        r_prev;

  // CHECK HELPERS
  function automatic void fail(string text);
    model.error(text);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first at cycle %0d", model.errors, model.first_error_cycle);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic abort(string text);
    fail(text);
    finish_run();
  endtask

  // Test steps run a quarter period after the falling edge, after the drivers and monitors of that edge.
  task automatic tick(int count = 1);
    if (count > 0) begin
      repeat (count) @(negedge clk);
      #(quarter_ns);
    end
  endtask

  // CORE RESET TRACKING
  function automatic void track_resets();
    if (!rst_n && rst_seen) begin
      core_assert_cycle = cycle - 1 + core_assert_lag;
      core_in_reset = 1;
      core_hold_from = cycle - 1 + 8;
      core_hold_until = 64'h7FFF_FFFF_FFFF_FFFF;
      core_quiet_until = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    if (rst_n && !rst_seen) begin
      core_release_cycle = cycle - 1;
      core_quiet_until = cycle - 1 + INIT_CYCLES;
      core_hold_until = cycle - 1;
      model.core_released(cycle - 1);
    end
    rst_seen = rst_n;

    // the synchronised reset clears the top at the third edge, so the ports are idle from the fourth
    if (core_in_reset && !core_quiet && cycle == core_assert_cycle + 3) begin
      model.reset_core(cycle);
      traffic.restart_all();
      desc_q.delete();
      desc_id_q.delete();
      desc_busy = 0;
      desc_hold = 0;
      cmp_hold = 0;
      for (int p = 0; p < 256; p++) begin
        credit_count[p] = 0;
        credit_cycle[p].delete();
        credit_mark[p] = 0;
        init_head[p] = 0;
        init_done_at[p].delete();
        renewed[p] = 0;
        renewed_held[p] = 0;
      end
      credits_of_slice = '{default: 0};
      cmp_log.delete();
      tmo_log.delete();
      core_quiet = 1;
      checks_on = 1;
    end
    if (core_quiet && rst_n && cycle > core_quiet_until) begin
      core_quiet = 0;
    end

    // re_up starts random in a gate-level run, so a rise counts only once the reset has acted
    if (checks_on && re_up === 1'b1 && !re_up_seen) begin
      re_up_rise_cycle = cycle;
      model.init_done = 1;
      core_in_reset = 0;
    end
    if (re_up !== 1'b1) begin
      model.init_done = 0;
    end
    re_up_seen = re_up === 1'b1;
  endfunction

  // Ports that must be idle while the core is in reset or initialising, and no unknown control output after reset.
  function automatic void check_idle_ports();
    if (!checks_on) begin
      return;
    end
    if ($isunknown({desc_ready, cmp_valid, re_tx_valid, re_up})) begin
      fail($sformatf("unknown control output: desc_ready %b cmp_valid %b re_tx_valid %b re_up %b", desc_ready,
                     cmp_valid, re_tx_valid, re_up));
    end
    if (core_quiet) begin
      if (desc_ready === 1'b1) begin
        fail("desc_ready high while the core is in reset or initialising");
      end
      if (cmp_valid === 1'b1) begin
        fail("cmp_valid high while the core is in reset or initialising");
      end
      if (re_tx_valid === 1'b1) begin
        fail("re_tx_valid high while the core is in reset or initialising");
      end
      if (re_up === 1'b1) begin
        fail("re_up high while the core is in reset or initialising");
      end
    end
  endfunction

  // DESCRIPTOR PORT
  function automatic int push_desc(desc_t d);
    int id;
    id = next_id;
    next_id++;
    desc_q.push_back(d);
    desc_id_q.push_back(id);
    return id;
  endfunction

  function automatic void drive_desc();
    desc_t d;
    if (!desc_busy) begin
      if (desc_q.size() > 0) begin
        desc_cur = desc_q.pop_front();
        desc_cur_id = desc_id_q.pop_front();
        desc_busy = 1;
      end else if (gen_on && traffic.next(d)) begin
        desc_cur = d;
        desc_cur_id = next_id;
        next_id++;
        desc_busy = 1;
      end
    end
    desc_valid = desc_busy;
    if (desc_busy) begin
      desc_data = desc_pack(desc_cur);
    end else begin
      desc_data = {rng.next(), rng.next(), rng.next(), rng.next()};
    end
  endfunction

  function automatic void watch_desc();
    if (desc_hold && (!desc_valid || desc_data !== desc_hold_data)) begin
      fail("bench dropped or changed a descriptor before it was taken");
    end
    desc_hold = 0;
    if (desc_valid && desc_ready === 1'b1) begin
      if (desc_cur.peer == trace_peer) begin
        $display("trace: cycle %0d taken %s", cycle, desc_text(desc_cur));
      end
      model.accept(desc_cur_id, desc_cur, cycle);
      accepted_total++;
      last_activity = cycle;
      desc_busy = 0;
    end else if (desc_valid) begin
      desc_hold = 1;
      desc_hold_data = desc_data;
      stall_cycles++;
    end else begin
      idle_cycles++;
    end
  endfunction

  // RELIABILITY ENGINE PORT
  function automatic void watch_re_tx();
    bit [2:0]  kind;
    bit [7:0]  ack_peer;
    bit [15:0] ack_psn;
    bit        credit_valid;
    bit [7:0]  credit_peer;
    bit        tmo_valid;
    bit [7:0]  tmo_peer;
    bit [15:0] tmo_msn;
    if (!checks_on || re_tx_valid !== 1'b1) begin
      return;
    end
    last_activity = cycle;
    engine_words++;
    if (engine_words > engine_credits) begin
      fail($sformatf("ack word %0d sent against %0d credits since re_up rose", engine_words, engine_credits));
    end
    model.observe_word(cycle);
    kind = re_tx_data[2:0];
    ack_peer = re_tx_data[10:3];
    ack_psn = re_tx_data[26:11];
    credit_valid = re_tx_data[27];
    credit_peer = re_tx_data[35:28];
    tmo_valid = re_tx_data[36];
    tmo_peer = re_tx_data[44:37];
    tmo_msn = re_tx_data[60:45];
    if ($isunknown(re_tx_data[2:0]) || $isunknown(re_tx_data[27]) || $isunknown(re_tx_data[36])) begin
      fail($sformatf("unknown field valid in ack word %h", re_tx_data));
      return;
    end
    if (re_tx_data[63:61] != 3'b000) begin
      fail($sformatf("reserved bits set in ack word %h", re_tx_data));
    end
    if ((kind == KIND_NONE && re_tx_data[26:3] != 0) || (!credit_valid && re_tx_data[35:28] != 0) ||
        (!tmo_valid && re_tx_data[60:37] != 0)) begin
      fail($sformatf("empty field not zero in ack word %h", re_tx_data));
    end
    if (kind == KIND_NONE && !credit_valid && !tmo_valid) begin
      fail("re_tx_valid high with every field of the word empty");
    end
    if (kind != KIND_NONE && ack_peer == trace_peer) begin
      $display("trace: cycle %0d ack %s psn %0d", cycle, kind_name(kind), ack_psn);
    end
    if (credit_valid && credit_peer == trace_peer) begin
      $display("trace: cycle %0d credit", cycle);
    end
    if (tmo_valid && tmo_peer == trace_peer) begin
      $display("trace: cycle %0d timeout NACK msn %0d", cycle, tmo_msn);
    end
    if (kind != KIND_NONE) begin
      if ($isunknown(re_tx_data[26:3])) begin
        fail($sformatf("unknown packet ack field in %h", re_tx_data));
      end else if (kind > KIND_INIT_DONE) begin
        fail($sformatf("ack kind %0d for peer %0d psn %0d", kind, ack_peer, ack_psn));
      end else begin
        model.observe_ack(ack_peer, kind, ack_psn, cycle);
        // the engine counts the peer's credits afresh from an INIT_DONE on
        if (kind == KIND_INIT_DONE) begin
          init_done_at[ack_peer].push_back(cycle);
          traffic.credited[ack_peer] = init_head[ack_peer];
          credit_mark[ack_peer] = credit_count[ack_peer];
          renewed_done[ack_peer] = 1;
          while (renewed_held[ack_peer] > 0) begin
            count_credit(ack_peer);
            renewed_held[ack_peer]--;
          end
        end
      end
    end
    if (credit_valid) begin
      if ($isunknown(re_tx_data[35:28])) begin
        fail($sformatf("unknown credit peer in %h", re_tx_data));
      end else begin
        credits_of_slice[slice_of(credit_peer)]++;
        if (judge_credit_order(credit_peer, kind == KIND_INIT_DONE && ack_peer == credit_peer)) begin
          count_credit(credit_peer);
        end else begin
          // Counted once the INIT_DONE has come, so that an early credit gives one error and the model does not
          // charge it to the old connection.
          renewed_held[credit_peer]++;
        end
      end
    end
    if (tmo_valid) begin
      tmo_rec_t t;
      if ($isunknown(re_tx_data[60:37])) begin
        fail($sformatf("unknown timeout NACK field in %h", re_tx_data));
      end else begin
        t.cycle = cycle;
        t.peer = tmo_peer;
        t.msn = tmo_msn;
        tmo_log.push_back(t);
        model.observe_tmo(tmo_peer, tmo_msn, cycle);
        traffic.timeout(tmo_peer, tmo_msn);
      end
    end
  endfunction

  function automatic void count_credit(int peer);
    model.observe_credit(peer, cycle);
    traffic.credit(peer);
    credit_count[peer]++;
    credit_cycle[peer].push_back(cycle);
  endfunction

  // The INIT_DONE word carries no credit of its own peer, and on a watched peer every credit belongs to the new
  // connection, so it must come in a word after the INIT_DONE. Returns 0 for a credit that came before it.
  function automatic bit judge_credit_order(int peer, bit in_done_word);
    if (!renewed[peer]) begin
      if (in_done_word) begin
        fail($sformatf("peer %0d: message credit in its own INIT_DONE word", peer));
      end
      return 1;
    end
    renewed_credit_at[peer] = cycle;
    if (in_done_word) begin
      renewed_in_word++;
      fail($sformatf("peer %0d: credit of the new connection in the INIT_DONE word", peer));
    end else if (!renewed_done[peer]) begin
      renewed_before++;
      fail($sformatf("peer %0d: credit of the new connection in a word before the INIT_DONE", peer));
      return 0;
    end else begin
      renewed_after++;
    end
    return 1;
  endfunction

  // Credits count when re_up is high in the cycle, and the engine starts afresh whenever re_up is low.
  function automatic void drive_re_credit();
    bit give;
    if (re_up !== 1'b1) begin
      engine_credits = 0;
      engine_words = 0;
      re_credit = credit_while_down;
      return;
    end
    give = engine_credits - engine_words < credit_limit && rng.below(1000) < credit_permille;
    re_credit = give;
    if (give) begin
      engine_credits++;
    end
  endfunction

  // COMPLETION PORT
  function automatic void drive_cmp_ready();
    cmp_ready = rng.below(1000) < cmp_permille;
  endfunction

  function automatic void watch_cmp();
    if (!checks_on) begin
      return;
    end
    if (cmp_hold && !core_quiet && (cmp_valid !== 1'b1 || cmp_data !== cmp_hold_data)) begin
      fail($sformatf("completion %h dropped or changed before cmp_ready", cmp_hold_data));
    end
    cmp_hold = 0;
    if (cmp_valid !== 1'b1) begin
      return;
    end
    if ($isunknown(cmp_data)) begin
      fail($sformatf("unknown bits in completion %h", cmp_data));
    end
    if (!cmp_ready) begin
      cmp_hold = 1;
      cmp_hold_data = cmp_data;
      return;
    end
    last_activity = cycle;
    if (cmp_data[95:66] != 0) begin
      fail($sformatf("reserved bits set in completion %h", cmp_data));
    end
    begin
      cmp_rec_t c;
      c.cycle = cycle;
      c.peer = cmp_data[7:0];
      c.msn = cmp_data[23:8];
      c.len = cmp_data[47:24];
      c.status = cmp_data[49:48];
      c.stamp = cmp_data[65:50];
      if (c.peer == trace_peer) begin
        $display("trace: cycle %0d completion msn %0d length %0d status %0d", cycle, c.msn, c.len, c.status);
      end
      cmp_log.push_back(c);
      model.observe_cmp(c.peer, c.msn, c.len, c.status, cmp_data[65:50], cycle);
    end
  endfunction

  // CORE CLOCK PROCESS
  always @(negedge clk) begin
    if (started) begin
      core_edge();
    end
  end

  function automatic void core_edge();
    cycle = cycle + 1;
    model.now = cycle;
    track_resets();
    check_idle_ports();
    watch_re_tx();
    drive_desc();
    drive_cmp_ready();
    drive_re_credit();
    watch_desc();
    watch_cmp();
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      watchdog_hit = 1;
    end
  endfunction

  initial begin
    wait (watchdog_hit);
    finish_run();
  end

  // AXI MASTER
  // Inputs change at the clk falling edge inside the high phase of axi_clk and are judged at the falling edge
  // just before the next axi_clk rising edge, where the outputs are also sampled.
  function automatic void axi_drop_all();
    foreach (axi_state[id]) begin
      if (axi_state[id] == 0) begin
        axi_state[id] = 2;
        axi_done_cycle[id] = cycle;
      end
    end
    aw_q.delete();
    w_q.delete();
    ar_q.delete();
    write_order.delete();
    read_order.delete();
    w_taken.delete();
    aw_on = 0;
    w_on = 0;
    ar_on = 0;
    b_hold = 0;
    r_hold = 0;
  endfunction

  function automatic void axi_drive();
    axi_count++;
    axi_d_valid = 1;
    axi_d_flags = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, 2'b00};
    axi_d_data = {axi_bresp, axi_rresp, axi_rdata};

    if (!axi_rst_n) begin
      if (!axi_in_reset) begin
        axi_in_reset = 1;
        axi_reset_edges = -axi_assert_lag;
      end
      axi_reset_edges++;
      axi_release_edges = 0;
      if (axi_reset_edges >= 3) begin
        axi_checks_on = 1;
      end
      axi_drop_all();
    end else begin
      if (axi_in_reset) begin
        axi_in_reset = 0;
        axi_release_edges = 0;
      end
      axi_release_edges++;
    end

    if (axi_rst_n) begin
      if (!aw_on && aw_q.size() > 0 && aw_q[0].start <= axi_count) begin
        aw_cur = aw_q.pop_front();
        aw_on = 1;
      end
      if (!w_on && w_q.size() > 0 && w_q[0].start <= axi_count) begin
        w_cur = w_q.pop_front();
        w_on = 1;
      end
      if (!ar_on && ar_q.size() > 0 && ar_q[0].start <= axi_count) begin
        ar_cur = ar_q.pop_front();
        ar_on = 1;
      end
    end
    axi_awvalid = aw_on;
    axi_awaddr = aw_on ? aw_cur.addr : 12'(rng.next());
    axi_wvalid = w_on;
    axi_wdata = w_on ? w_cur.data : rng.next();
    axi_wstrb = w_on ? w_cur.strb : 4'(rng.next());
    axi_arvalid = ar_on;
    axi_araddr = ar_on ? ar_cur.addr : 12'(rng.next());
    axi_bready = axi_rst_n && rng.below(1000) < bready_permille;
    axi_rready = axi_rst_n && rng.below(1000) < rready_permille;
  endfunction

  function automatic void axi_sample();
    bit quiet;
    if (!checks_on && !axi_checks_on) begin
      return;
    end
    quiet = (axi_in_reset && axi_reset_edges >= 3) || (!axi_in_reset && axi_release_edges <= 2);
    if (axi_checks_on && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
      fail("unknown AXI control output");
    end
    if (axi_checks_on && quiet && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} != 5'b0) begin
      fail($sformatf("AXI ready or valid high while the AXI domain is in reset: aw %b w %b ar %b b %b r %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (axi_checks_on && axi_d_valid && !axi_in_reset &&
        ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, 2'b00} !== axi_d_flags ||
         {axi_bresp, axi_rresp, axi_rdata} !== axi_d_data)) begin
      fail("AXI output changed between axi_clk rising edges");
    end
    axi_d_valid = 0;
    if (!axi_rst_n || axi_in_reset) begin
      b_prev = 0;
      r_prev = 0;
      return;
    end

    // responses first, so that a response can never belong to a request taken at the same edge
    if (b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_hold_resp)) begin
      fail("write response dropped or changed before axi_bready");
    end
    if (r_hold && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_hold_data)) begin
      fail("read response dropped or changed before axi_rready");
    end
    b_hold = axi_bvalid === 1'b1 && !axi_bready;
    b_hold_resp = axi_bresp;
    r_hold = axi_rvalid === 1'b1 && !axi_rready;
    r_hold_data = {axi_rresp, axi_rdata};
    if (axi_bvalid === 1'b1 && !b_prev && cycle >= core_hold_from && cycle <= core_hold_until) begin
      fail("write response rose while the core is in reset");
    end
    if (axi_rvalid === 1'b1 && !r_prev && cycle >= core_hold_from && cycle <= core_hold_until) begin
      fail("read response rose while the core is in reset");
    end
    b_prev = axi_bvalid === 1'b1 && !axi_bready;
    r_prev = axi_rvalid === 1'b1 && !axi_rready;
    if (axi_bvalid === 1'b1 && axi_bready) begin
      if (write_order.size() == 0 || !w_taken.exists(write_order[0])) begin
        fail("write response with no write whose address and data were both taken");
      end else begin
        int id;
        id = write_order.pop_front();
        w_taken.delete(id);
        if (axi_bresp != 2'b00) begin
          fail($sformatf("write response %0d, expected OKAY", axi_bresp));
        end
        axi_state[id] = 1;
        axi_done_cycle[id] = cycle;
      end
    end
    if (axi_rvalid === 1'b1 && axi_rready) begin
      if (read_order.size() == 0) begin
        fail("read response with no read taken");
      end else begin
        int id;
        id = read_order.pop_front();
        if (axi_rresp != 2'b00) begin
          fail($sformatf("read response %0d, expected OKAY", axi_rresp));
        end
        if ($isunknown(axi_rdata)) begin
          fail($sformatf("unknown read data %h", axi_rdata));
        end
        axi_rdata_of[id] = axi_rdata;
        axi_state[id] = 1;
        axi_done_cycle[id] = cycle;
      end
    end

    if (aw_on && axi_awready === 1'b1) begin
      write_order.push_back(aw_cur.id);
      aw_on = 0;
    end
    if (w_on && axi_wready === 1'b1) begin
      w_taken[w_cur.id] = 1;
      w_on = 0;
    end
    if (ar_on && axi_arready === 1'b1) begin
      read_order.push_back(ar_cur.id);
      ar_on = 0;
    end
  endfunction

  always @(negedge clk) begin
    if (started) begin
      if (axi_clk) begin
        axi_drive();
      end else begin
        axi_sample();
      end
    end
  end

  // AXI TASKS
  task automatic axi_issue_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb,
                                 input int aw_delay, input int w_delay, output int id);
    axi_item_t item;
    id = axi_next_id;
    axi_next_id++;
    axi_state[id] = 0;
    item.id = id;
    item.addr = addr;
    item.data = data;
    item.strb = strb;
    item.start = axi_count + 1 + aw_delay;
    aw_q.push_back(item);
    item.start = axi_count + 1 + w_delay;
    w_q.push_back(item);
  endtask

  task automatic axi_issue_read(input bit [11:0] addr, input int delay, output int id);
    axi_item_t item;
    id = axi_next_id;
    axi_next_id++;
    axi_state[id] = 0;
    item.id = id;
    item.addr = addr;
    item.data = 0;
    item.strb = 0;
    item.start = axi_count + 1 + delay;
    ar_q.push_back(item);
  endtask

  task automatic axi_wait(input int id, input int limit, output bit answered);
    longint deadline;
    deadline = cycle + limit;
    while (axi_state[id] == 0 && cycle < deadline) begin
      tick();
    end
    if (axi_state[id] == 0) begin
      abort($sformatf("AXI access %0d got no response in %0d cycles", id, limit));
    end
    answered = axi_state[id] == 1;
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF);
    int id;
    bit answered;
    axi_issue_write(addr, data, strb, 0, 0, id);
    axi_wait(id, 2000, answered);
    if (!answered) begin
      fail($sformatf("write of 0x%03h dropped", addr));
    end else begin
      model.reg_write(addr, data, strb);
    end
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    int id;
    bit answered;
    axi_issue_read(addr, 0, id);
    axi_wait(id, 2000, answered);
    data = answered ? axi_rdata_of[id] : 32'hDEAD_0000;
    if (!answered) begin
      fail($sformatf("read of 0x%03h dropped", addr));
    end
  endtask

  task automatic reg_expect(input bit [11:0] addr, input bit [31:0] expected, input string what);
    bit [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
    end
  endtask

  function automatic bit [11:0] slice_reg(int slice, int index);
    return REG_SLICE_BASE + 12'(slice * 64 + index * 4);
  endfunction

  // Every register against the model; the block must be quiet.
  task automatic check_registers(input string what);
    bit [31:0] value;
    bit [11:0] addresses[$];
    addresses = '{REG_ID, REG_CONTROL, REG_TIMEOUT, REG_RETRIES, REG_ERR_STATUS, REG_PEER_INIT_ARG, REG_PEER_INIT,
                  REG_STATUS, REG_TIMEOUT_NACKS, REG_EXPIRES, REG_ACK_WORDS, REG_DESC_IN};
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 8; i++) begin
        addresses.push_back(slice_reg(s, i));
      end
    end
    foreach (addresses[k]) begin
      reg_read(addresses[k], value);
      model.now = cycle;
      model.reg_check(addresses[k], value);
    end
    $display("%s: registers checked at cycle %0d", what, cycle);
  endtask

  // WAITING
  task automatic wait_core_up(input int limit = 2000);
    longint deadline;
    deadline = cycle + limit;
    while ((re_up !== 1'b1 || core_quiet) && cycle < deadline) begin
      tick();
    end
    if (re_up !== 1'b1) begin
      abort($sformatf("re_up did not rise within %0d cycles", limit));
    end
  endtask

  task automatic wait_accepted(input int id, input int limit = 5000);
    longint deadline;
    deadline = cycle + limit;
    while (!model.accepted_at.exists(id) && cycle < deadline) begin
      tick();
    end
    if (!model.accepted_at.exists(id)) begin
      abort($sformatf("descriptor %0d not taken within %0d cycles", id, limit));
    end
  endtask

  task automatic wait_acked(input int id, input int limit = 5000);
    longint deadline;
    deadline = cycle + limit;
    while (!model.acked_at.exists(id) && cycle < deadline) begin
      tick();
    end
    if (!model.acked_at.exists(id)) begin
      abort($sformatf("descriptor %0d got no ack within %0d cycles", id, limit));
    end
  endtask

  task automatic wait_sent(input int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    while ((desc_q.size() > 0 || desc_busy) && cycle < deadline) begin
      tick();
    end
    if (desc_q.size() > 0 || desc_busy) begin
      abort($sformatf("descriptor queue not taken within %0d cycles", limit));
    end
  endtask

  // No descriptor waits and no port has moved for idle cycles; then the model must hold nothing back.
  task automatic quiesce(input string what, input int idle = 200, input int limit = 40000);
    longint deadline;
    deadline = cycle + limit;
    while ((desc_q.size() > 0 || desc_busy || model.pending_items > 0 || cycle - last_activity < idle) &&
           cycle < deadline) begin
      tick();
    end
    if (cycle >= deadline) begin
      abort($sformatf("%s: no quiet state within %0d cycles (%0d acks outstanding)", what, limit,
                      model.pending_items));
    end
    model.check_quiet(cycle);
  endtask

  function automatic int count_tmo(int peer, bit [15:0] msn);
    int total;
    total = 0;
    foreach (tmo_log[i]) begin
      if (tmo_log[i].peer == peer && tmo_log[i].msn == msn) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int find_cmp(int peer, bit [15:0] msn);
    foreach (cmp_log[i]) begin
      if (cmp_log[i].peer == peer && cmp_log[i].msn == msn) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int count_cmp(int peer, bit [15:0] msn);
    int total;
    total = 0;
    foreach (cmp_log[i]) begin
      if (cmp_log[i].peer == peer && cmp_log[i].msn == msn) begin
        total++;
      end
    end
    return total;
  endfunction

  task automatic wait_cmp(input int peer, input bit [15:0] msn, input int limit, output int index);
    longint deadline;
    deadline = cycle + limit;
    index = find_cmp(peer, msn);
    while (index < 0 && cycle < deadline) begin
      tick();
      index = find_cmp(peer, msn);
    end
  endtask

  task automatic wait_tmo(input int peer, input bit [15:0] msn, input int count, input int limit, output bit seen);
    longint deadline;
    deadline = cycle + limit;
    while (count_tmo(peer, msn) < count && cycle < deadline) begin
      tick();
    end
    seen = count_tmo(peer, msn) >= count;
  endtask

  task automatic expect_kind(input int id, input int kind, input string what);
    wait_acked(id);
    if (model.kind_of[id] != kind) begin
      fail($sformatf("%s: ack %s, expected %s", what, kind_name(model.kind_of[id]), kind_name(kind)));
    end
  endtask

  task automatic expect_cmp(input int peer, input bit [15:0] msn, input bit [23:0] len, input bit [1:0] status,
                            input int limit, input string what);
    int index;
    wait_cmp(peer, msn, limit, index);
    if (index < 0) begin
      fail($sformatf("%s: no completion for peer %0d msn %0d within %0d cycles", what, peer, msn, limit));
    end else if (cmp_log[index].len != len || cmp_log[index].status != status) begin
      fail($sformatf("%s: peer %0d msn %0d completed with length %0d status %0d, expected %0d status %0d", what,
                     peer, msn, cmp_log[index].len, cmp_log[index].status, len, status));
    end
  endtask

  // RESET PULSES
  task automatic core_reset(input int length = 8);
    rst_n = 1'b0;
    tick(length);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int axi_cycles = 8);
    axi_rst_n = 1'b0;
    tick(2 * axi_cycles);
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_axi_phase();
    while (axi_clk !== 1'b1) begin
      tick();
    end
  endtask

  // TEST HELPERS
  function automatic longint watchdog_for(string name);
    case (name)
      "workload":     return 90000;
      "resets":       return 90000;
      "loss":         return 40000;
      "expire_race":  return 30000;
      "peer_init":    return 40000;
      "backpressure": return 40000;
      "credit_caps":  return 160000;
      "retire_fairness": return 60000;
      default:        return 30000;
    endcase
  endfunction

  function automatic desc_t pkt(int peer, int psn, int msn, int offset, int length, int msg_len);
    return desc_make(peer, psn, msn, offset, length, msg_len);
  endfunction

  // The generator finishes what it has open and makes no new message.
  task automatic stop_traffic(input int limit = 20000);
    longint deadline;
    deadline = cycle + limit;
    traffic.no_new = 1;
    traffic.release_all();
    while (traffic.busy() && cycle < deadline) begin
      tick();
    end
    if (traffic.busy()) begin
      abort("traffic generator did not drain");
    end
    gen_on = 0;
    traffic.no_new = 0;
  endtask

  task automatic wait_peer_quiet(input int peer, input int limit = 5000);
    longint deadline;
    deadline = cycle + limit;
    while (model.peer_busy(peer) && cycle < deadline) begin
      tick();
    end
    if (model.peer_busy(peer)) begin
      abort($sformatf("peer %0d not quiet within %0d cycles", peer, limit));
    end
  endtask

  // Issue a peer init; no descriptor of the peer may be offered until the write is answered.
  task automatic peer_init(input int peer, input bit [15:0] base, input bit [15:0] head);
    reg_write(REG_PEER_INIT_ARG, {head, base});
    note_init(peer, base, head);
    reg_write(REG_PEER_INIT, 32'(peer));
  endtask

  // A command takes its place in the stream of its peer when its write is issued; its INIT_DONE ends the old
  // connection for the model and for the sender.
  function automatic void note_init(int peer, bit [15:0] base, bit [15:0] head);
    model.peer_init(peer, base, head, cycle);
    traffic.restart(peer, base, head);
    init_head[peer] = head;
  endfunction

  // The head of a peer as the sender counts it: the head of its last init plus the credits since its INIT_DONE.
  function automatic bit may_send(int peer, bit [15:0] msn);
    bit [15:0] ahead;
    ahead = msn - (init_head[peer] + 16'(credit_count[peer] - credit_mark[peer]));
    return ahead < SLOTS;
  endfunction

  task automatic send_paced(input int peer, input desc_t d, output int id);
    longint deadline;
    deadline = cycle + 5000;
    while (!may_send(peer, d.msn) && cycle < deadline) begin
      tick();
    end
    if (!may_send(peer, d.msn)) begin
      abort($sformatf("no message credit for peer %0d msn %0d", peer, d.msn));
    end
    id = push_desc(d);
  endtask

  // WORKLOAD
  localparam int WORK_CYCLES = 25000;
  localparam int WARM_CYCLES = 2000;

  task automatic test_workload();
    int stalled[$];
    longint window_start;
    longint window_end;
    longint taken_start;
    longint taken_end;
    longint stalls;
    longint idles;
    longint rate;
    int latencies[$];
    int worst;
    int p99;
    int cmp_start;
    reg_write(REG_TIMEOUT, 32'd2);
    reg_write(REG_RETRIES, 32'd15);
    while (stalled.size() < 8) begin
      int p;
      p = rng.below(256);
      if (!traffic.stalls[p]) begin
        traffic.stalls[p] = 1;
        stalled.push_back(p);
      end
    end
    cmp_permille = 1000;
    credit_permille = 1000;
    cmp_start = cmp_log.size();
    gen_on = 1;
    tick(WARM_CYCLES);
    window_start = cycle;
    taken_start = accepted_total;
    stalls = stall_cycles;
    idles = idle_cycles;
    tick(WORK_CYCLES - WARM_CYCLES);
    window_end = cycle;
    taken_end = accepted_total;
    stalls = stall_cycles - stalls;
    idles = idle_cycles - idles;
    stop_traffic();
    quiesce("workload");
    check_registers("workload");

    rate = (taken_end - taken_start) * 1000 / (window_end - window_start);
    foreach (model.accepted_at[id]) begin
      if (model.accepted_at[id] >= window_start && model.accepted_at[id] < window_end && model.acked_at.exists(id))
      begin
        latencies.push_back(int'(model.acked_at[id] - model.accepted_at[id]));
      end
    end
    latencies.sort();
    if (latencies.size() == 0) begin
      abort("workload: no descriptor acknowledged in the window");
    end
    worst = latencies[latencies.size() - 1];
    p99 = latencies[(latencies.size() * 99 + 99) / 100 - 1];
    $display("workload: %0d descriptors taken in %0d cycles of the window, %0d duplicates, %0d packets held back",
             taken_end - taken_start, window_end - window_start, traffic.duplicates, traffic.held_back);
    $display("workload: desc_ready low in %0d cycles of the window, nothing offered in %0d", stalls, idles);
    $display("workload: %0d timeout NACKs, %0d completions, %0d ack words", model.tmo_nacks,
             cmp_log.size() - cmp_start, model.ack_words);
    $display("workload: loaded ack latency maximum %0d cycles, 99th percentile %0d cycles", worst, p99);
    if (rate < 999) begin
      fail($sformatf("workload: %0d descriptors per 1000 cycles with peers spread over the slices", rate));
    end
    $display("FIGURE desc_per_kcycle %0d", rate);
    $display("FIGURE loaded_ack_latency_max %0d", worst);
    $display("FIGURE loaded_ack_latency_p99 %0d", p99);
  endtask

  // LATENCY
  task automatic test_latency();
    int peers[2];
    int worst;
    peers[0] = peer_of(0, 5);
    peers[1] = peer_of(3, 9);
    worst = 0;
    for (int k = 0; k < 2; k++) begin
      for (int rep = 0; rep < 4; rep++) begin
        int id;
        int latency;
        quiesce("latency", 64);
        id = push_desc(pkt(peers[k], rep, rep, 0, 256, 256));
        expect_kind(id, KIND_ACK, "latency");
        latency = int'(model.acked_at[id] - model.accepted_at[id]);
        $display("latency: peer %0d of slice %0d, ack %0d cycles after the descriptor", peers[k],
                 slice_of(peers[k]), latency);
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    quiesce("latency");
    if (worst != 9) begin
      fail($sformatf("latency: ack %0d cycles after the descriptor, specified 9", worst));
    end
    $display("FIGURE ack_latency_cycles %0d", worst);
  endtask

  // RESETS
  // Wait for an access, and give up only when it has neither an answer nor a drop.
  task automatic settle_access(input int id, output bit answered, output bit [31:0] data);
    axi_wait(id, 3000, answered);
    data = answered && axi_rdata_of.exists(id) ? axi_rdata_of[id] : 32'h0;
  endtask

  task automatic resets_mid_traffic();
    int read_id;
    int write_id;
    int first_id;
    int slice_id;
    bit answered;
    bit [31:0] value;
    longint release_cycle;
    longint taken_before;

    // core reset alone, with an access that meets it
    reg_write(REG_TIMEOUT, 32'h11);
    gen_on = 1;
    tick(800 + rng.below(400));
    rst_n = 1'b0;
    tick(2);
    axi_issue_read(REG_TIMEOUT, 0, read_id);
    tick(2);
    axi_issue_write(REG_RETRIES, 32'h5, 4'hF, 0, 0, write_id);
    tick(4);
    rst_n = 1'b1;
    axi_issue_read(REG_STATUS, 0, first_id);
    axi_issue_read(slice_reg(1, SLICE_DESC), 0, slice_id);
    release_cycle = cycle;
    taken_before = accepted_total;
    settle_access(read_id, answered, value);
    if (!answered || (value != 32'h11 && value != 32'h8) ||
        (axi_done_cycle[read_id] > core_release_cycle && value != 32'h8)) begin
      fail($sformatf("core reset: read of TIMEOUT that met the reset answered %0d with 0x%08h", answered, value));
    end
    settle_access(first_id, answered, value);
    if (!answered || value != 32'h0) begin
      fail($sformatf("core reset: STATUS read just after release answered %0d with 0x%08h", answered, value));
    end
    // a slice register waits for the end of initialisation
    settle_access(slice_id, answered, value);
    if (!answered || value != 32'h0 || axi_done_cycle[slice_id] < release_cycle + INIT_CYCLES) begin
      fail($sformatf("core reset: slice register read during initialisation answered at cycle %0d with 0x%08h",
                     axi_done_cycle[slice_id], value));
    end
    settle_access(write_id, answered, value);
    if (!answered) begin
      fail("core reset: write that met the reset was dropped");
    end else begin
      model.reg_write(REG_RETRIES, 32'h5, 4'hF);
    end
    wait_core_up();
    while (accepted_total == taken_before && cycle < release_cycle + 2000) begin
      tick();
    end
    $display("resets: core alone, first descriptor after release taken %0d cycles after re_up rose",
             cycle - re_up_rise_cycle);
    tick(1000);
    stop_traffic();
    quiesce("core reset in traffic");
    check_registers("core reset in traffic");

    // AXI reset alone: traffic and configuration go on
    reg_write(REG_PEER_INIT_ARG, 32'h0000_0011);
    gen_on = 1;
    tick(500);
    axi_issue_write(REG_PEER_INIT_ARG, 32'h1234_5678, 4'hF, 0, 0, write_id);
    axi_issue_read(REG_ID, 0, read_id);
    tick(1 + rng.below(6));
    axi_reset(8);
    axi_issue_read(REG_PEER_INIT_ARG, 0, first_id);
    settle_access(write_id, answered, value);
    begin
      bit write_done;
      write_done = answered;
      settle_access(read_id, answered, value);
      if (answered && value != ID_VALUE) begin
        fail($sformatf("AXI reset: ID read as 0x%08h", value));
      end
      settle_access(first_id, answered, value);
      if (!answered) begin
        fail("AXI reset: first access after the reset was dropped");
      end else if (value != 32'h1234_5678 && (write_done || value != 32'h0000_0011)) begin
        fail($sformatf("AXI reset: PEER_INIT_ARG reads 0x%08h after a write that %s", value,
                       write_done ? string'("was answered") : string'("was dropped")));
      end
      model.init_arg = value;
    end
    tick(500);
    stop_traffic();
    quiesce("AXI reset in traffic");
    check_registers("AXI reset in traffic");

    // both together, the core released first
    reg_write(REG_TIMEOUT, 32'h22);
    gen_on = 1;
    tick(500);
    axi_issue_write(REG_TIMEOUT, 32'h33, 4'hF, 0, 0, write_id);
    tick(3);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tick(8);
    rst_n = 1'b1;
    tick(8);
    axi_rst_n = 1'b1;
    axi_issue_read(REG_TIMEOUT, 0, first_id);
    settle_access(write_id, answered, value);
    settle_access(first_id, answered, value);
    if (!answered || value != 32'h8) begin
      fail($sformatf("both resets: first TIMEOUT read after release answered %0d with 0x%08h", answered, value));
    end
    wait_core_up();
    tick(600);

    // both together, released together
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tick(16);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    axi_issue_read(REG_CONTROL, 0, first_id);
    settle_access(first_id, answered, value);
    if (!answered || value != 32'h1) begin
      fail($sformatf("both resets: first CONTROL read after release answered %0d with 0x%08h", answered, value));
    end
    wait_core_up();
    tick(600);
    stop_traffic();
    quiesce("both resets in traffic");
    check_registers("both resets in traffic");
  endtask

  // An access at each clk cycle of its transfer meets a reset of the core, the AXI domain or both.
  task automatic resets_in_transfer();
    int id;
    int first_id;
    bit answered;
    bit first_answered;
    bit [31:0] value;
    bit [31:0] first_value;
    bit [31:0] final_value;
    longint issued;
    int span;
    string kinds[3];
    kinds[0] = "core";
    kinds[1] = "AXI";
    kinds[2] = "both";

    // length of a plain transfer in clk cycles
    wait_axi_phase();
    issued = cycle;
    axi_issue_write(REG_TIMEOUT, 32'h11, 4'hF, 0, 0, id);
    axi_wait(id, 2000, answered);
    model.reg_write(REG_TIMEOUT, 32'h11, 4'hF);
    span = int'(cycle - issued);
    wait_axi_phase();
    issued = cycle;
    axi_issue_read(REG_TIMEOUT, 0, id);
    axi_wait(id, 2000, answered);
    if (cycle - issued > span) begin
      span = int'(cycle - issued);
    end
    $display("resets: an AXI access takes %0d clk cycles, swept over %0d cycles", span, span + 2);
    span = span + 2;

    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 2; access++) begin
        for (int k = 0; k < span; k++) begin
          bit [31:0] old_value;
          longint answer_cycle;
          reg_write(REG_TIMEOUT, 32'h11);
          old_value = 32'h11;
          wait_axi_phase();
          issued = cycle;
          if (access == 0) begin
            axi_issue_write(REG_TIMEOUT, 32'h5A, 4'hF, 0, 0, id);
          end else begin
            axi_issue_read(REG_TIMEOUT, 0, id);
          end
          tick(k);
          if (kind != 1) begin
            rst_n = 1'b0;
          end
          if (kind != 0) begin
            axi_rst_n = 1'b0;
          end
          tick(8);
          if (kind != 1) begin
            rst_n = 1'b1;
          end
          if (kind == 0) begin
            axi_issue_read(REG_TIMEOUT, 0, first_id);
          end else begin
            tick(8);
            axi_rst_n = 1'b1;
            axi_issue_read(REG_TIMEOUT, 0, first_id);
          end
          settle_access(id, answered, value);
          answer_cycle = answered ? axi_done_cycle[id] : 0;
          settle_access(first_id, first_answered, first_value);
          if (kind != 1) begin
            wait_core_up();
          end
          reg_read(REG_TIMEOUT, final_value);

          if (!first_answered) begin
            fail($sformatf("%s reset at offset %0d: first access after the reset dropped", kinds[kind], k));
          end else if (first_value != final_value) begin
            fail($sformatf("%s reset at offset %0d: first read after the reset gives 0x%08h, later 0x%08h",
                           kinds[kind], k, first_value, final_value));
          end
          case (kind)
            0: begin
              if (!answered) begin
                fail($sformatf("core reset at offset %0d: access dropped", k));
              end else if (access == 0 && answer_cycle > core_release_cycle && final_value != 32'h5A) begin
                fail($sformatf("core reset at offset %0d: write answered after release, TIMEOUT reads 0x%08h", k,
                               final_value));
              end else if (access == 0 && final_value != 32'h5A && final_value != 32'h8) begin
                fail($sformatf("core reset at offset %0d: TIMEOUT reads 0x%08h", k, final_value));
              end else if (access == 1 && value != old_value && value != 32'h8) begin
                fail($sformatf("core reset at offset %0d: read answered 0x%08h", k, value));
              end else if (access == 1 && answer_cycle > core_release_cycle && value != 32'h8) begin
                fail($sformatf("core reset at offset %0d: read answered after release with 0x%08h", k, value));
              end else if (access == 1 && final_value != 32'h8) begin
                fail($sformatf("core reset at offset %0d: TIMEOUT reads 0x%08h after the reset", k, final_value));
              end
            end
            1: begin
              if (access == 0 && answered && final_value != 32'h5A) begin
                fail($sformatf("AXI reset at offset %0d: write answered, TIMEOUT reads 0x%08h", k, final_value));
              end else if (access == 0 && final_value != 32'h5A && final_value != old_value) begin
                fail($sformatf("AXI reset at offset %0d: TIMEOUT reads 0x%08h", k, final_value));
              end else if (access == 1 && answered && value != old_value) begin
                fail($sformatf("AXI reset at offset %0d: read answered 0x%08h", k, value));
              end else if (access == 1 && final_value != old_value) begin
                fail($sformatf("AXI reset at offset %0d: TIMEOUT changed to 0x%08h", k, final_value));
              end
            end
            default: begin
              if (final_value != 32'h8) begin
                fail($sformatf("both resets at offset %0d: TIMEOUT reads 0x%08h", k, final_value));
              end else if (access == 1 && answered && value != old_value) begin
                fail($sformatf("both resets at offset %0d: read answered 0x%08h", k, value));
              end
            end
          endcase
          $display("resets: %s reset at offset %0d of a %s, access %s, TIMEOUT then 0x%02h", kinds[kind], k,
                   access == 0 ? string'("write") : string'("read"),
                   answered ? $sformatf("answered %0d cycles after the reset", answer_cycle - (issued + k)) :
                   string'("dropped"), final_value);
          model.timeout = final_value;
        end
      end
    end
    quiesce("resets in transfer");
    check_registers("resets in transfer");
  endtask

  // Resets of random kind, length and skew after random traffic and configuration.
  task automatic resets_random_start();
    for (int trial = 0; trial < 3; trial++) begin
      int which;
      int core_length;
      int axi_length;
      int skew;
      int id;
      bit answered;
      bit [31:0] value;
      reg_write(REG_TIMEOUT, 32'(rng.range(2, 255)));
      reg_write(REG_RETRIES, 32'(rng.range(2, 15)));
      reg_write(REG_PEER_INIT_ARG, rng.next());
      gen_on = 1;
      tick(rng.range(200, 1200));
      which = rng.below(3);
      core_length = 8 + rng.below(8);
      axi_length = 16 + rng.below(16);
      skew = rng.below(12);
      axi_issue_read(REG_ID, rng.below(4), id);
      $display("resets: random trial %0d, %s, core %0d cycles, AXI %0d cycles, skew %0d", trial,
               which == 0 ? string'("core") : which == 1 ? string'("AXI") : string'("both"), core_length,
               axi_length, skew);
      fork
        begin
          if (which != 1) begin
            rst_n = 1'b0;
            tick(core_length);
            rst_n = 1'b1;
          end
        end
        begin
          if (which != 0) begin
            if (which == 2) begin
              tick(skew);
            end
            axi_rst_n = 1'b0;
            tick(axi_length);
            axi_rst_n = 1'b1;
          end
        end
      join
      settle_access(id, answered, value);
      if (answered && value != ID_VALUE) begin
        fail($sformatf("random reset trial %0d: ID read as 0x%08h", trial, value));
      end
      if (which != 1) begin
        wait_core_up();
      end
      tick(rng.range(300, 800));
      stop_traffic();
      quiesce("random resets");
      check_registers("random resets");
    end
  endtask

  localparam real EDGE_DELAY_NS = 0.001;

  // Both resets fall with a clk rising edge, which is also an axi_clk rising edge. Verilator 5.046 loses that edge
  // for every process clocked by clk itself, but not for the gated clocks, when a process that resumed in the same
  // time step then starts to wait on clk. The resets therefore fall 1 ps after the edge, +reset_on_edge gives the
  // exact time for the other simulator, and in both cases the next wait on clk starts a quarter period later.
  task automatic resets_at_edge();
    wait_axi_phase();
    tick();
    gen_on = 1;
    tick(400);
    #(quarter_ns);
    if (!reset_on_edge) begin
      #(EDGE_DELAY_NS);
    end
    core_assert_lag = 1;
    axi_assert_lag = 1;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    $display("resets: both fall %s the clk rising edge after cycle %0d", reset_on_edge ? string'("exactly at") :
             string'("1 ps after"), cycle);
    #(quarter_ns);
    tick(16);
    core_assert_lag = 0;
    axi_assert_lag = 0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_up();
    tick(400);
    stop_traffic();
    quiesce("resets at a clock edge");
    check_registers("resets at a clock edge");
  endtask

  // Every peer leaves a received PSN, a part-covered message, an outstanding NACK_SEQ and an aged token behind
  // a core reset; none of them may show after it.
  task automatic resets_clear_state();
    reg_write(REG_TIMEOUT, 32'd100);
    for (int p = 0; p < 256; p++) begin
      void'(push_desc(pkt(p, 0, 0, 0, 64, 128)));
      void'(push_desc(pkt(p, 300, 1, 0, 64, 64)));
    end
    wait_sent();
    tick(2 * SWEEP_CYCLES + 64);
    quiesce("state before a core reset", 64);
    core_reset(8);
    wait_core_up();
    reg_write(REG_TIMEOUT, 32'd2);
    for (int p = 0; p < 256; p++) begin
      void'(push_desc(pkt(p, 300, 1, 0, 64, 64)));
      void'(push_desc(pkt(p, 0, 0, 64, 64, 128)));
    end
    wait_sent();
    tick(SWEEP_CYCLES + 64);
    for (int p = 0; p < 256; p++) begin
      if (find_cmp(p, 0) >= 0) begin
        fail($sformatf("core reset: peer %0d msn 0 completed from coverage left before the reset", p));
      end
      void'(push_desc(pkt(p, 1, 0, 0, 64, 128)));
    end
    wait_sent();
    for (int p = 0; p < 256; p++) begin
      expect_cmp(p, 0, 128, 2'd0, 600, "core reset, message opened afresh");
    end
    quiesce("state after a core reset");
    check_registers("state after a core reset");
  endtask

  task automatic test_resets();
    resets_clear_state();
    resets_mid_traffic();
    resets_in_transfer();
    resets_random_start();
    resets_at_edge();
  endtask

  // LOSS
  // NACKs of a stalled message come one sweep apart, and the expire one sweep after the last.
  task automatic check_stall(input int peer, input bit [15:0] msn, input int nacks, input longint progress,
                             input bit opened_only, input string what);
    longint times[$];
    int index;
    foreach (tmo_log[i]) begin
      if (tmo_log[i].peer == peer && tmo_log[i].msn == msn) begin
        times.push_back(tmo_log[i].cycle);
      end
    end
    if (times.size() != nacks) begin
      fail($sformatf("%s: %0d timeout NACKs for peer %0d msn %0d, expected %0d", what, times.size(), peer, msn,
                     nacks));
      return;
    end
    if (nacks > 0) begin
      if (!opened_only && times[0] < progress + SWEEP_CYCLES - 16) begin
        fail($sformatf("%s: first timeout NACK %0d cycles after the last progress", what, times[0] - progress));
      end
      // a slot opened by a later message ages at its first visit, one with a packet at its second
      if (opened_only && times[0] > progress + SWEEP_CYCLES + 64) begin
        fail($sformatf("%s: first timeout NACK %0d cycles after the opening", what, times[0] - progress));
      end
      if (!opened_only && times[0] > progress + 2 * SWEEP_CYCLES + 64) begin
        fail($sformatf("%s: first timeout NACK %0d cycles after the last progress", what, times[0] - progress));
      end
    end
    for (int i = 1; i < times.size(); i++) begin
      if (times[i] - times[i - 1] < SWEEP_CYCLES - 8 || times[i] - times[i - 1] > SWEEP_CYCLES + 8) begin
        fail($sformatf("%s: timeout NACKs %0d cycles apart", what, times[i] - times[i - 1]));
      end
    end
    index = find_cmp(peer, msn);
    if (index < 0) begin
      fail($sformatf("%s: peer %0d msn %0d did not expire", what, peer, msn));
    end else if (cmp_log[index].status != 2'd1) begin
      fail($sformatf("%s: peer %0d msn %0d retired with status %0d", what, peer, msn, cmp_log[index].status));
    end else if (nacks > 0 && (cmp_log[index].cycle < times[nacks - 1] + SWEEP_CYCLES - 64 ||
                               cmp_log[index].cycle > times[nacks - 1] + SWEEP_CYCLES + 128)) begin
      fail($sformatf("%s: expire seen %0d cycles after the last timeout NACK", what,
                     cmp_log[index].cycle - times[nacks - 1]));
    end
    $display("%s: %0d timeout NACKs at %p, expired at cycle %0d", what, nacks, times,
             index >= 0 ? cmp_log[index].cycle : -1);
  endtask

  task automatic test_loss();
    int pa;
    int pb;
    int pc;
    int pd;
    int pe;
    int pf;
    int pg;
    int ph;
    int pk;
    int refill;
    bit seen;
    longint visit;
    int id;
    int ids[$];
    int id_c;
    int id_a;
    int id_d;
    int id_e;
    bit b_resent;
    bit e_sent;
    longint deadline;
    longint start;
    int psn;
    int msn;

    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_RETRIES, 32'd2);
    pa = peer_of(0, 1);
    pb = peer_of(1, 2);
    pc = peer_of(2, 3);
    pd = peer_of(3, 4);
    pe = peer_of(0, 6);

    // A: middle packet of three lost, the next message complete behind it
    void'(push_desc(pkt(pa, 0, 0, 0, 512, 1536)));
    id_a = push_desc(pkt(pa, 2, 0, 1024, 512, 1536));
    void'(push_desc(pkt(pa, 3, 1, 0, 512, 512)));
    // B: second packet lost and sent again after the first timeout NACK
    void'(push_desc(pkt(pb, 0, 0, 0, 300, 600)));
    // C: every packet of message 0 lost, message 1 complete
    id_c = push_desc(pkt(pc, 1, 1, 0, 128, 128));
    // D: first packet lost, seven messages complete behind it
    id_d = push_desc(pkt(pd, 1, 0, 256, 256, 512));
    for (int m = 1; m < 8; m++) begin
      void'(push_desc(pkt(pd, m + 1, m, 0, 64, 64)));
    end
    // E: a packet after 700 cycles counts as progress
    void'(push_desc(pkt(pe, 0, 0, 0, 100, 300)));
    wait_sent();
    start = cycle;
    b_resent = 0;
    e_sent = 0;
    deadline = cycle + 5000;
    while (cycle < deadline && !(find_cmp(pa, 0) >= 0 && find_cmp(pb, 0) >= 0 && find_cmp(pc, 0) >= 0 &&
                              find_cmp(pd, 0) >= 0 && find_cmp(pe, 0) >= 0)) begin
      tick();
      if (!e_sent && cycle >= start + 700) begin
        id_e = push_desc(pkt(pe, 1, 0, 100, 100, 300));
        e_sent = 1;
      end
      if (!b_resent && count_tmo(pb, 0) >= 1) begin
        void'(push_desc(pkt(pb, 1, 0, 300, 300, 600)));
        b_resent = 1;
      end
    end
    tick(100);
    check_stall(pa, 0, 2, model.accepted_at[id_a], 0, "loss, middle packet");
    check_stall(pc, 0, 2, model.accepted_at[id_c], 1, "loss, whole message");
    check_stall(pd, 0, 2, model.accepted_at[id_d], 0, "loss, first packet");
    check_stall(pe, 0, 2, model.accepted_at[id_e], 0, "loss, progress then loss");
    expect_cmp(pa, 1, 512, 2'd0, 100, "loss, message behind the lost one");
    expect_cmp(pc, 1, 128, 2'd0, 100, "loss, message behind the lost one");
    expect_cmp(pb, 0, 600, 2'd0, 100, "loss, packet sent again");
    if (count_tmo(pb, 0) != 1) begin
      fail($sformatf("loss, packet sent again: %0d timeout NACKs, expected 1", count_tmo(pb, 0)));
    end
    if (count_tmo(pa, 1) != 0 || count_tmo(pc, 1) != 0) begin
      fail("loss: timeout NACK for a complete message");
    end

    // D goes on: messages up to the window edge, then eight beyond it
    psn = 9;
    msn = 8;
    ids.delete();
    while (psn < 264) begin
      send_paced(pd, pkt(pd, psn, msn, 0, 64, 64), id);
      if (psn >= 256) begin
        ids.push_back(id);
      end
      psn++;
      msn++;
    end
    wait_sent();
    foreach (ids[i]) begin
      expect_kind(ids[i], i == 0 ? KIND_NACK_SEQ : KIND_NACK_DROP, "loss, dead peer beyond the window");
    end
    // the late copy of the lost packet fills the hole
    id = push_desc(pkt(pd, 0, 0, 0, 256, 512));
    expect_kind(id, KIND_DUP, "loss, late copy after expiry");
    for (int i = 0; i < 8; i++) begin
      id = push_desc(pkt(pd, 256 + i, 255 + i, 0, 64, 64));
      expect_kind(id, KIND_ACK, "loss, resend after the hole is filled");
    end
    psn = 264;
    msn = 263;
    while (psn < 304) begin
      send_paced(pd, pkt(pd, psn, msn, 0, 64, 64), id);
      psn++;
      msn++;
    end
    wait_sent();
    expect_kind(id, KIND_ACK, "loss, peer goes on");
    quiesce("loss");
    check_registers("loss");

    // the head stalls while seven later messages complete
    reg_write(REG_RETRIES, 32'd1);
    pf = peer_of(1, 7);
    id = push_desc(pkt(pf, 1, 0, 256, 256, 512));
    for (int m = 1; m < 8; m++) begin
      void'(push_desc(pkt(pf, m + 1, m, 0, 64, 64)));
    end
    wait_sent();
    expect_cmp(pf, 0, 0, 2'd1, 3000, "stalled head");
    tick(100);
    check_stall(pf, 0, 1, model.accepted_at[id], 0, "stalled head");
    for (int m = 1; m < 8; m++) begin
      if (count_tmo(pf, m) != 0) begin
        fail($sformatf("stalled head: timeout NACK for complete msn %0d", m));
      end
      expect_cmp(pf, m, 64, 2'd0, 100, "stalled head, message behind");
    end
    quiesce("stalled head");

    // a slot reused between two visits: the new message gets its own retries
    pk = peer_of(2, 9);
    void'(push_desc(pkt(pk, 0, 0, 0, 64, 64)));
    void'(push_desc(pkt(pk, 1, 1, 0, 64, 64)));
    void'(push_desc(pkt(pk, 2, 2, 0, 100, 200)));
    void'(push_desc(pkt(pk, 4, 3, 0, 64, 64)));
    wait_sent();
    wait_tmo(pk, 2, 1, 1200, seen);
    if (!seen) begin
      abort("slot reuse: no timeout NACK for the stalled message");
    end
    visit = cycle;
    refill = push_desc(pkt(pk, 3, 2, 100, 100, 200));
    send_paced(pk, pkt(pk, 5, 11, 0, 64, 64), id);
    for (int m = 4; m < 10; m++) begin
      void'(push_desc(pkt(pk, 2 + m, m, 0, 64, 64)));
    end
    wait_sent();
    if (cycle > visit + SWEEP_CYCLES / 2) begin
      fail("slot reuse: the new message opened too late to meet the next visit");
    end
    expect_cmp(pk, 10, 0, 2'd1, 3000, "slot reuse");
    tick(100);
    // the slot saw the packet that completed msn 2 after the last visit, so the next visit rearms it
    check_stall(pk, 10, 1, model.accepted_at[refill], 0, "slot reuse");
    expect_cmp(pk, 11, 64, 2'd0, 100, "slot reuse");
    quiesce("slot reuse");

    // no timeout while TIMEOUT is 0, nor while the sweeper is off
    reg_write(REG_TIMEOUT, 32'd0);
    pg = peer_of(2, 8);
    void'(push_desc(pkt(pg, 0, 0, 0, 100, 200)));
    tick(1600);
    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_CONTROL, 32'd0);
    ph = peer_of(3, 8);
    void'(push_desc(pkt(ph, 0, 0, 0, 100, 200)));
    tick(1600);
    if (count_tmo(pg, 0) != 0 || count_tmo(ph, 0) != 0) begin
      fail("loss: timeout NACK while timeouts are off");
    end
    void'(push_desc(pkt(pg, 1, 0, 100, 100, 200)));
    void'(push_desc(pkt(ph, 1, 0, 100, 100, 200)));
    expect_cmp(pg, 0, 200, 2'd0, 200, "timeout off");
    expect_cmp(ph, 0, 200, 2'd0, 200, "sweeper off");
    reg_write(REG_CONTROL, 32'd1);
    quiesce("timeouts off");
    check_registers("loss");
    loss_every_slot();
  endtask

  // First PSN above every PSN that the peer has received, so that the window has room for new packets.
  function automatic bit [15:0] fresh_psn(int peer);
    int top;
    top = 0;
    for (int k = 0; k < WINDOW; k++) begin
      if (model.peers[peer].received[8'(model.peers[peer].base + 16'(k))]) begin
        top = k + 1;
      end
    end
    return model.peers[peer].base + 16'(top);
  endfunction

  // Every peer and slot times out and expires. Peers with an odd local number expire their head message first,
  // while the even ones wait in all eight slots; those then complete seven and let the last expire. A second
  // round opens every slot of every peer and lets each draw one NACK and expire, which fills the sweeper's queue.
  task automatic loss_every_slot();
    desc_t firsts[$];
    desc_t seconds[$];
    int first_ids[$];
    int next_first;
    int next_second;
    longint deadline;
    bit [15:0] base[256];
    bit [15:0] head[256];
    int index;
    int missing;

    // first round: no retries, so no NACK
    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_RETRIES, 32'd0);
    cmp_log.delete();
    tmo_log.delete();
    for (int p = 0; p < 256; p++) begin
      base[p] = fresh_psn(p);
      head[p] = model.peers[p].head;
    end
    for (int l = 1; l < 64; l += 2) begin
      for (int s = 0; s < 4; s++) begin
        int p;
        p = peer_of(s, l);
        void'(push_desc(pkt(p, base[p] + 1, head[p], 64, 64, 128)));
      end
    end
    tick(600);
    for (int m = 0; m < 8; m++) begin
      for (int l = 0; l < 64; l += 2) begin
        for (int s = 0; s < 4; s++) begin
          int p;
          p = peer_of(s, l);
          firsts.push_back(pkt(p, base[p] + 2 * m, head[p] + m, 0, 64, 128));
          if (m < 7) begin
            seconds.push_back(pkt(p, base[p] + 2 * m + 1, head[p] + m, 64, 64, 128));
          end
        end
      end
    end
    // each second packet follows its first by less than a sweep, before the first visit that can expire it
    first_ids.delete();
    next_first = 0;
    next_second = 0;
    while (next_first < firsts.size() || next_second < seconds.size()) begin
      if (desc_q.size() < 2) begin
        if (next_second < next_first && model.accepted_at.exists(first_ids[next_second]) &&
            cycle - model.accepted_at[first_ids[next_second]] >= SWEEP_CYCLES - 64) begin
          void'(push_desc(seconds[next_second]));
          next_second++;
        end else if (next_first < firsts.size()) begin
          first_ids.push_back(push_desc(firsts[next_first]));
          next_first++;
        end
      end
      tick();
    end
    wait_sent();
    deadline = cycle + 8 * SWEEP_CYCLES;
    missing = 1;
    while (missing > 0 && cycle < deadline) begin
      tick(64);
      missing = 0;
      for (int p = 0; p < 256; p++) begin
        if (find_cmp(p, head[p] + (local_of(p) % 2 == 1 ? 16'd0 : 16'd7)) < 0) begin
          missing++;
        end
      end
    end
    for (int p = 0; p < 256; p++) begin
      if (local_of(p) % 2 == 1) begin
        index = find_cmp(p, head[p]);
        if (index < 0 || cmp_log[index].status != 2'd1) begin
          fail($sformatf("every slot: peer %0d msn %0d did not expire", p, head[p]));
        end
      end else begin
        for (int m = 0; m < 8; m++) begin
          index = find_cmp(p, head[p] + 16'(m));
          if (index < 0 || cmp_log[index].status != (m == 7 ? 2'd1 : 2'd0)) begin
            fail($sformatf("every slot: peer %0d msn %0d %s", p, head[p] + 16'(m),
                           index < 0 ? string'("not retired") :
                           $sformatf("retired with status %0d", cmp_log[index].status)));
          end
        end
      end
    end
    if (tmo_log.size() != 0) begin
      fail($sformatf("every slot: %0d timeout NACKs with RETRIES 0", tmo_log.size()));
    end
    quiesce("every slot, first round");

    // second round: one NACK for every message of every peer, then its expire
    reg_write(REG_RETRIES, 32'd1);
    cmp_log.delete();
    tmo_log.delete();
    for (int p = 0; p < 256; p++) begin
      base[p] = fresh_psn(p);
      head[p] = model.peers[p].head;
    end
    for (int m = 0; m < 8; m++) begin
      for (int p = 0; p < 256; p++) begin
        void'(push_desc(pkt(p, base[p] + m, head[p] + m, 0, 64, 128)));
      end
    end
    wait_sent();
    deadline = cycle + 16 * SWEEP_CYCLES;
    while (cmp_log.size() < 2048 && cycle < deadline) begin
      tick(64);
    end
    for (int p = 0; p < 256; p++) begin
      for (int m = 0; m < 8; m++) begin
        index = find_cmp(p, head[p] + 16'(m));
        if (index < 0 || cmp_log[index].status != 2'd1) begin
          fail($sformatf("every slot: peer %0d msn %0d did not expire in the second round", p, head[p] + 16'(m)));
        end
        if (count_tmo(p, head[p] + 16'(m)) != 1) begin
          fail($sformatf("every slot: peer %0d msn %0d drew %0d timeout NACKs, expected 1", p, head[p] + 16'(m),
                         count_tmo(p, head[p] + 16'(m))));
        end
      end
    end
    quiesce("every slot");
    check_registers("every slot");
  endtask

  // EXPIRE RACE
  localparam int RACE_OFFSETS = 29;
  localparam int RACE_COPIES = 3;
  localparam int RACE_PEERS = RACE_OFFSETS * RACE_COPIES;
  localparam int RACE_FIRST = -20;

  task automatic test_expire_race();
    int peers[RACE_PEERS];
    int second[RACE_PEERS];
    longint nack_at[RACE_PEERS];
    longint target[RACE_PEERS];
    int actual[RACE_PEERS];
    bit pushed[RACE_PEERS];
    int status[RACE_PEERS];
    longint deadline;
    bit done;
    int last_complete;
    int first_expire;
    int reached[int];

    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_RETRIES, 32'd1);
    for (int i = 0; i < RACE_PEERS; i++) begin
      peers[i] = peer_of(i % 4, 8 + i / 4);
      pushed[i] = 0;
      void'(push_desc(pkt(peers[i], 0, 0, 0, 256, 512)));
    end
    wait_sent();

    // the sweep visits each peer at its own phase; its first NACK shows the phase
    deadline = cycle + 2000;
    done = 0;
    while (!done && cycle < deadline) begin
      tick();
      done = 1;
      for (int i = 0; i < RACE_PEERS; i++) begin
        if (count_tmo(peers[i], 0) == 0) begin
          done = 0;
        end
      end
    end
    if (!done) begin
      abort("expire race: not every stalled message drew a timeout NACK");
    end
    for (int i = 0; i < RACE_PEERS; i++) begin
      foreach (tmo_log[k]) begin
        if (tmo_log[k].peer == peers[i] && tmo_log[k].msn == 0) begin
          nack_at[i] = tmo_log[k].cycle;
          break;
        end
      end
      target[i] = nack_at[i] + SWEEP_CYCLES + RACE_FIRST + i / RACE_COPIES;
    end

    // the last packet of each message at its offset from the expiring visit
    done = 0;
    deadline = cycle + 2 * SWEEP_CYCLES;
    while (!done && cycle < deadline) begin
      done = 1;
      for (int i = 0; i < RACE_PEERS; i++) begin
        if (!pushed[i] && cycle >= target[i] - 1) begin
          second[i] = push_desc(pkt(peers[i], 1, 0, 256, 256, 512));
          pushed[i] = 1;
        end
        if (!pushed[i]) begin
          done = 0;
        end
      end
      tick();
    end
    wait_sent();
    for (int i = 0; i < RACE_PEERS; i++) begin
      int index;
      wait_acked(second[i]);
      wait_cmp(peers[i], 0, 2000, index);
      actual[i] = int'(model.accepted_at[second[i]] - (nack_at[i] + SWEEP_CYCLES));
      status[i] = index >= 0 ? int'(cmp_log[index].status) : -1;
      if (index < 0) begin
        fail($sformatf("expire race: peer %0d never retired msn 0", peers[i]));
      end
      if (model.kind_of[second[i]] == KIND_DUP && status[i] != 1) begin
        fail($sformatf("expire race: peer %0d last packet acked DUP but the message completed", peers[i]));
      end
    end
    tick(200);

    // outcomes by offset: complete before the switch, expired after it
    last_complete = -1000;
    first_expire = 1000;
    for (int i = 0; i < RACE_PEERS; i++) begin
      if (status[i] == 0 && actual[i] > last_complete) begin
        last_complete = actual[i];
      end
      if (status[i] == 1 && actual[i] < first_expire) begin
        first_expire = actual[i];
      end
      if (count_cmp(peers[i], 0) != 1) begin
        fail($sformatf("expire race: peer %0d has %0d completions for msn 0", peers[i], count_cmp(peers[i], 0)));
      end
      if (credit_count[peers[i]] != 1) begin
        fail($sformatf("expire race: peer %0d has %0d credits", peers[i], credit_count[peers[i]]));
      end
    end
    if (last_complete == -1000 || first_expire == 1000) begin
      fail($sformatf("expire race: the offsets %0d to %0d never met the expire", RACE_FIRST,
                     RACE_FIRST + RACE_OFFSETS - 1));
    end else if (last_complete > first_expire + 2) begin
      fail($sformatf("expire race: completions up to offset %0d but expiry from offset %0d", last_complete,
                     first_expire));
    end else begin
      for (int i = 0; i < RACE_PEERS; i++) begin
        if (actual[i] >= first_expire - 3 && actual[i] <= first_expire + 3) begin
          reached[actual[i] - first_expire] = 1;
          $display("expire race: offset %0d from the switch, last packet %s, completion status %0d",
                   actual[i] - first_expire, kind_name(model.kind_of[second[i]]), status[i]);
        end
      end
      for (int k = -3; k <= 3; k++) begin
        if (!reached.exists(k)) begin
          fail($sformatf("expire race: no trial at offset %0d from the switch", k));
        end
      end
      $display("expire race: expire wins from %0d cycles after the visit that issues it", first_expire);
    end

    // the slot is reused: a late completion must not land on message 8
    for (int i = 0; i < RACE_PEERS; i++) begin
      for (int m = 1; m < 8; m++) begin
        void'(push_desc(pkt(peers[i], m + 1, m, 0, 64, 64)));
      end
      void'(push_desc(pkt(peers[i], 9, 8, 0, 100, 200)));
    end
    wait_sent();
    tick(300);
    for (int i = 0; i < RACE_PEERS; i++) begin
      if (find_cmp(peers[i], 8) >= 0) begin
        fail($sformatf("expire race: peer %0d msn 8 retired with half its bytes", peers[i]));
      end
      void'(push_desc(pkt(peers[i], 10, 8, 100, 100, 200)));
    end
    wait_sent();
    for (int i = 0; i < RACE_PEERS; i++) begin
      expect_cmp(peers[i], 8, 200, 2'd0, 500, "expire race, reused slot");
    end
    quiesce("expire race");
    expire_race_every_row(first_expire);
    check_registers("expire race");
  endtask

  // The race just past the switch, where the expire retires the message before the coverage of its last packet
  // reaches the window, on every window row of every slice; the late coverage must then not land on the slot's
  // next message.
  task automatic expire_race_every_row(input int switch_offset);
    longint nack_at[256];
    longint target[256];
    bit [15:0] head[256];
    bit [15:0] base[256];
    bit pushed[256];
    int late[4];
    longint deadline;
    bit done;

    for (int p = 0; p < 256; p++) begin
      head[p] = model.peers[p].head;
      base[p] = model.peers[p].base;
      pushed[p] = 0;
      void'(push_desc(pkt(p, base[p], head[p], 0, 256, 512)));
    end
    wait_sent();
    deadline = cycle + 3 * SWEEP_CYCLES;
    done = 0;
    while (!done && cycle < deadline) begin
      tick();
      done = 1;
      for (int p = 0; p < 256; p++) begin
        if (count_tmo(p, head[p]) == 0) begin
          done = 0;
        end
      end
    end
    if (!done) begin
      abort("expire race on every row: not every stalled message drew a timeout NACK");
    end
    for (int p = 0; p < 256; p++) begin
      nack_at[p] = first_tmo(p, head[p]);
      target[p] = nack_at[p] + SWEEP_CYCLES + switch_offset + 1 + local_of(p) % 3;
    end
    done = 0;
    deadline = cycle + 2 * SWEEP_CYCLES;
    while (!done && cycle < deadline) begin
      done = 1;
      for (int p = 0; p < 256; p++) begin
        if (!pushed[p] && cycle >= target[p] - 1) begin
          void'(push_desc(pkt(p, base[p] + 16'd1, head[p], 256, 256, 512)));
          pushed[p] = 1;
        end
        if (!pushed[p]) begin
          done = 0;
        end
      end
      tick();
    end
    wait_sent();
    tick(300);
    late = '{0, 0, 0, 0};
    for (int p = 0; p < 256; p++) begin
      int index;
      index = find_cmp(p, head[p]);
      if (index < 0) begin
        fail($sformatf("expire race on every row: peer %0d never retired msn %0d", p, head[p]));
      end else if (cmp_log[index].status == 2'd1) begin
        late[slice_of(p)]++;
      end
    end
    $display("expire race on every row: expired despite the last packet in slices 0 to 3: %p", late);

    // the next seven messages complete, and the one that takes the slot again stays half covered; the sweep is
    // off, so it cannot expire meanwhile
    reg_write(REG_CONTROL, 32'd0);
    for (int p = 0; p < 256; p++) begin
      for (int m = 1; m < 8; m++) begin
        void'(push_desc(pkt(p, base[p] + 16'(m + 1), head[p] + 16'(m), 0, 64, 64)));
      end
      void'(push_desc(pkt(p, base[p] + 16'd9, head[p] + 16'd8, 0, 100, 200)));
    end
    wait_sent();
    tick(300);
    for (int p = 0; p < 256; p++) begin
      if (find_cmp(p, head[p] + 16'd8) >= 0) begin
        fail($sformatf("expire race on every row: peer %0d msn %0d retired with half its bytes", p,
                       head[p] + 16'd8));
      end
      void'(push_desc(pkt(p, base[p] + 16'd10, head[p] + 16'd8, 100, 100, 200)));
    end
    wait_sent();
    for (int p = 0; p < 256; p++) begin
      expect_cmp(p, head[p] + 16'd8, 200, 2'd0, 1000, "expire race on every row, reused slot");
    end
    quiesce("expire race on every row");
    reg_write(REG_CONTROL, 32'd1);
  endtask

  // PEER INIT
  task automatic test_peer_init();
    int pp;
    int pq;
    int pr;
    int ps1;
    int ps2;
    int fillers[4];
    int inflight[4];
    int id;
    int first_init;
    int second_init;
    bit answered;
    bit [31:0] value;

    pp = peer_of(2, 20);
    pq = peer_of(1, 33);
    pr = peer_of(3, 40);
    ps1 = peer_of(0, 41);
    ps2 = peer_of(2, 42);
    for (int k = 0; k < 4; k++) begin
      fillers[k] = peer_of(1, 44 + k);
    end
    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_RETRIES, 32'd1);

    // background traffic on every other peer
    traffic.enabled[pp] = 0;
    traffic.enabled[pq] = 0;
    traffic.enabled[pr] = 0;
    traffic.enabled[ps1] = 0;
    traffic.enabled[ps2] = 0;
    foreach (fillers[k]) begin
      traffic.enabled[fillers[k]] = 0;
    end
    traffic.max_packets = 1;
    gen_on = 1;

    // a dead peer: its first packet is lost for good and its message expires
    void'(push_desc(pkt(pr, 1, 0, 256, 256, 512)));

    // old coverage words: eight messages open with 600 of 1000 bytes
    for (int m = 0; m < 8; m++) begin
      void'(push_desc(pkt(pp, m, m, 0, 600, 1000)));
    end
    wait_sent();
    wait_peer_quiet(pp);
    peer_init(pp, 16'h0100, 16'h0000);
    // an old word that matched would complete msn 0 here and give msn 1 the old length
    void'(push_desc(pkt(pp, 16'h0100, 0, 600, 400, 1000)));
    for (int m = 1; m < 8; m++) begin
      void'(push_desc(pkt(pp, 16'h0100 + m, m, 0, 400, 400)));
    end
    wait_sent();
    tick(100);
    if (find_cmp(pp, 0) >= 0) begin
      fail("peer init: msn 0 completed from an old coverage word");
    end
    void'(push_desc(pkt(pp, 16'h0108, 0, 0, 600, 1000)));
    expect_cmp(pp, 0, 1000, 2'd0, 300, "peer init, new message in an old slot");
    for (int m = 1; m < 8; m++) begin
      expect_cmp(pp, m, 400, 2'd0, 300, "peer init, new message in an old slot");
    end
    // again with the same slots under other MSNs
    wait_peer_quiet(pp);
    for (int m = 8; m < 16; m++) begin
      void'(push_desc(pkt(pp, 16'h0101 + m, m, 0, 600, 1000)));
    end
    wait_sent();
    wait_peer_quiet(pp);
    peer_init(pp, 16'h0300, 16'h1234);
    for (int m = 0; m < 8; m++) begin
      void'(push_desc(pkt(pp, 16'h0300 + m, 16'h1234 + m, 0, 400, 400)));
    end
    wait_sent();
    for (int m = 0; m < 8; m++) begin
      expect_cmp(pp, 16'h1234 + m, 400, 2'd0, 300, "peer init, new head");
    end

    // descriptors in flight: the slice queue is full of other peers when the command arrives
    reg_write(REG_PEER_INIT_ARG, {16'd100, 16'd500});
    for (int i = 0; i < 16; i++) begin
      void'(push_desc(pkt(fillers[i % 4], i / 4, i / 4, 0, 64, 64)));
    end
    for (int k = 0; k < 4; k++) begin
      inflight[k] = push_desc(pkt(pq, k, 0, k * 1000, 1000, 10000));
    end
    wait_accepted(inflight[3]);
    note_init(pq, 16'd500, 16'd100);
    reg_write(REG_PEER_INIT, 32'(pq));
    for (int k = 0; k < 4; k++) begin
      expect_kind(inflight[k], KIND_ACK, "peer init, descriptor taken before the command");
    end
    id = push_desc(pkt(pq, 0, 0, 0, 1000, 10000));
    expect_kind(id, KIND_DUP, "peer init, old PSN behind the new base");
    void'(push_desc(pkt(pq, 500, 100, 0, 64, 128)));
    void'(push_desc(pkt(pq, 501, 100, 64, 64, 128)));
    id = push_desc(pkt(pq, 758, 101, 0, 64, 64));
    expect_kind(id, KIND_NACK_SEQ, "peer init, first NACK after the command");
    void'(push_desc(pkt(pq, 502, 101, 0, 64, 64)));
    expect_cmp(pq, 100, 128, 2'd0, 300, "peer init, new window");
    expect_cmp(pq, 101, 64, 2'd0, 300, "peer init, new window");
    if (find_cmp(pq, 0) >= 0) begin
      fail("peer init: the dropped message completed");
    end

    // a dead peer restarted by peer init
    expect_cmp(pr, 0, 0, 2'd1, 3000, "dead peer");
    id = push_desc(pkt(pr, 256, 1, 0, 64, 64));
    expect_kind(id, KIND_NACK_SEQ, "dead peer");
    id = push_desc(pkt(pr, 257, 2, 0, 64, 64));
    expect_kind(id, KIND_NACK_DROP, "dead peer");
    wait_peer_quiet(pr);
    peer_init(pr, 16'd1000, 16'd50);
    id = push_desc(pkt(pr, 1000, 50, 0, 64, 64));
    expect_kind(id, KIND_ACK, "dead peer after init");
    id = push_desc(pkt(pr, 1300, 51, 0, 64, 64));
    expect_kind(id, KIND_NACK_SEQ, "dead peer after init");
    void'(push_desc(pkt(pr, 1001, 51, 0, 64, 64)));
    expect_cmp(pr, 50, 64, 2'd0, 300, "dead peer after init");
    expect_cmp(pr, 51, 64, 2'd0, 300, "dead peer after init");

    // two commands back to back: the second waits for the first
    reg_write(REG_PEER_INIT_ARG, {16'd7, 16'd70});
    note_init(ps1, 16'd70, 16'd7);
    note_init(ps2, 16'd70, 16'd7);
    axi_issue_write(REG_PEER_INIT, 32'(ps1), 4'hF, 0, 0, first_init);
    axi_issue_write(REG_PEER_INIT, 32'(ps2), 4'hF, 0, 0, second_init);
    axi_issue_read(REG_PEER_INIT, 1, id);
    axi_wait(first_init, 2000, answered);
    axi_wait(second_init, 2000, answered);
    axi_wait(id, 2000, answered);
    if (axi_rdata_of[id][31:1] != 0) begin
      fail($sformatf("PEER_INIT reads 0x%08h", axi_rdata_of[id]));
    end
    void'(push_desc(pkt(ps1, 70, 7, 0, 64, 64)));
    void'(push_desc(pkt(ps2, 70, 7, 0, 64, 64)));
    expect_cmp(ps1, 7, 64, 2'd0, 300, "back-to-back peer init");
    expect_cmp(ps2, 7, 64, 2'd0, 300, "back-to-back peer init");

    stop_traffic();
    quiesce("peer init");
    reg_read(REG_PEER_INIT, value);
    if (value != 0) begin
      fail($sformatf("PEER_INIT reads 0x%08h when no command is pending", value));
    end
    check_registers("peer init");
    peer_init_every_peer();
    peer_init_over_expire();
  endtask

  // Commands for all peers queued at once: each peer then leaves a part-covered message and an outstanding
  // NACK_SEQ, and a second command with the same head must clear both.
  task automatic init_all(input bit [15:0] base, input bit [15:0] head);
    int ids[256];
    bit answered;
    reg_write(REG_PEER_INIT_ARG, {head, base});
    for (int p = 0; p < 256; p++) begin
      note_init(p, base, head);
      axi_issue_write(REG_PEER_INIT, 32'(p), 4'hF, 0, 0, ids[p]);
    end
    for (int p = 0; p < 256; p++) begin
      axi_wait(ids[p], 20000, answered);
    end
  endtask

  task automatic peer_init_every_peer();
    reg_write(REG_TIMEOUT, 32'd0);
    init_all(16'h2000, 16'h4000);
    for (int p = 0; p < 256; p++) begin
      void'(push_desc(pkt(p, 16'h2000, 16'h4000, 0, 64, 128)));
      void'(push_desc(pkt(p, 16'h2000 + 300, 16'h4001, 0, 64, 64)));
    end
    wait_sent();
    quiesce("peer init of every peer", 64);
    cmp_log.delete();
    init_all(16'h3000, 16'h4000);
    for (int p = 0; p < 256; p++) begin
      void'(push_desc(pkt(p, 16'h3000 + 300, 16'h4001, 0, 64, 64)));
      void'(push_desc(pkt(p, 16'h3000, 16'h4000, 64, 64, 128)));
    end
    wait_sent();
    tick(100);
    for (int p = 0; p < 256; p++) begin
      if (find_cmp(p, 16'h4000) >= 0) begin
        fail($sformatf("peer init: peer %0d msn 0x4000 completed from a word left before the command", p));
      end
      void'(push_desc(pkt(p, 16'h3001, 16'h4000, 0, 64, 128)));
    end
    wait_sent();
    for (int p = 0; p < 256; p++) begin
      expect_cmp(p, 16'h4000, 128, 2'd0, 600, "peer init of every peer");
    end
    quiesce("peer init of every peer");
    reg_write(REG_TIMEOUT, 32'd8);
    check_registers("peer init of every peer");
  endtask

  function automatic longint first_tmo(int peer, bit [15:0] msn);
    foreach (tmo_log[i]) begin
      if (tmo_log[i].peer == peer && tmo_log[i].msn == msn) begin
        return tmo_log[i].cycle;
      end
    end
    return -1;
  endfunction

  // An expire fetched a few cycles before the peer-init write of its peer. Two timeout NACKs of a peer swept just
  // before it stop the sweeper's event queue while the engine grants no credit, so the expire waits there until
  // the new connection has opened its message of the same MSN. Only the top's drop keeps it off that message.
  task automatic peer_init_over_expire();
    int victim;
    int blocker;
    int spare;
    int id;
    int write_id;
    bit answered;
    bit seen;
    longint probe_nack;
    longint victim_nack;
    longint release_cycle;
    longint blocker_nacks[2];

    victim = peer_of(3, 50);
    blocker = peer_of(0, 50);
    spare = peer_of(1, 50);
    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_RETRIES, 32'd1);
    peer_init(victim, 16'h0200, 16'h0010);
    peer_init(blocker, 16'h0200, 16'h0010);
    peer_init(spare, 16'h0200, 16'h0010);
    void'(push_desc(pkt(spare, 16'h0200, 16'h0010, 0, 64, 64)));
    wait_peer_quiet(victim);
    wait_peer_quiet(blocker);
    wait_peer_quiet(spare);

    // sweep phase from the first timeout NACK of the blocker
    void'(push_desc(pkt(blocker, 16'h0200, 16'h0010, 0, 64, 128)));
    wait_tmo(blocker, 16'h0010, 1, 3 * SWEEP_CYCLES, seen);
    if (!seen) begin
      abort("peer init over an expire: no timeout NACK for the phase probe");
    end
    probe_nack = first_tmo(blocker, 16'h0010);
    tick(16);
    void'(push_desc(pkt(victim, 16'h0200, 16'h0010, 0, 64, 128)));

    // two blocker messages that reach their timeout at the victim's expiring visit
    while (cycle < probe_nack + SWEEP_CYCLES + 40) begin
      tick();
    end
    void'(push_desc(pkt(blocker, 16'h0202, 16'h0011, 0, 64, 128)));
    void'(push_desc(pkt(blocker, 16'h0203, 16'h0012, 0, 64, 128)));
    wait_tmo(victim, 16'h0010, 1, 3 * SWEEP_CYCLES, seen);
    if (!seen) begin
      abort("peer init over an expire: no timeout NACK for the victim");
    end
    victim_nack = first_tmo(victim, 16'h0010);
    // the case needs the blocker's word fetched first, a few cycles ahead
    if (victim_nack <= probe_nack + 2 * SWEEP_CYCLES || victim_nack > probe_nack + 2 * SWEEP_CYCLES + 8) begin
      abort($sformatf("peer init over an expire: victim NACK %0d cycles after the probe NACK",
                      victim_nack - probe_nack));
    end

    // the engine stops granting and the block spends what it holds
    credit_permille = 0;
    while (engine_credits > engine_words) begin
      id = push_desc(pkt(spare, 16'h0200, 16'h0010, 0, 64, 64));
      expect_kind(id, KIND_DUP, "peer init over an expire, spare");
    end
    reg_write(REG_PEER_INIT_ARG, {16'h0010, 16'h0300});

    // the victim's expiring fetch is one sweep after the fetch that gave its NACK
    while (cycle < victim_nack + SWEEP_CYCLES) begin
      tick();
    end
    note_init(victim, 16'h0300, 16'h0010);
    axi_issue_write(REG_PEER_INIT, 32'(victim), 4'hF, 0, 0, write_id);
    axi_wait(write_id, 2000, answered);
    id = push_desc(pkt(victim, 16'h0300, 16'h0010, 0, 64, 128));
    wait_accepted(id);
    tick(64);
    release_cycle = cycle;
    credit_permille = 1000;
    tick(64);
    void'(push_desc(pkt(victim, 16'h0301, 16'h0010, 64, 64, 128)));
    expect_cmp(victim, 16'h0010, 128, 2'd0, 600, "peer init over an expire");
    if (count_cmp(victim, 16'h0010) != 1) begin
      fail($sformatf("peer init over an expire: %0d completions for msn 16 of the victim",
                     count_cmp(victim, 16'h0010)));
    end

    // the blocker's NACKs prove that the expire waited behind them
    blocker_nacks[0] = first_tmo(blocker, 16'h0011);
    blocker_nacks[1] = first_tmo(blocker, 16'h0012);
    if (blocker_nacks[0] < release_cycle || blocker_nacks[1] < release_cycle) begin
      fail($sformatf("peer init over an expire: blocker NACKs at cycles %0d and %0d, credits back at %0d",
                     blocker_nacks[0], blocker_nacks[1], release_cycle));
    end
    $display("peer init over an expire: probe NACK at %0d, victim NACK at %0d, init write at %0d, credits back at %0d,",
             probe_nack, victim_nack, victim_nack + SWEEP_CYCLES, release_cycle);
    $display("peer init over an expire: blocker NACKs at %0d and %0d", blocker_nacks[0], blocker_nacks[1]);
    expect_cmp(blocker, 16'h0011, 0, 2'd1, 2 * SWEEP_CYCLES, "peer init over an expire, blocker");
    expect_cmp(blocker, 16'h0012, 0, 2'd1, 2 * SWEEP_CYCLES, "peer init over an expire, blocker");
    quiesce("peer init over an expire");
    reg_write(REG_TIMEOUT, 32'd8);
    reg_write(REG_RETRIES, 32'd3);
    check_registers("peer init over an expire");
  endtask

  // INIT CREDIT ORDER
  // The engine withholds its credits while acks of a blocking peer wait in the top's queue of a slice. A peer of
  // that slice with no open message is initialised, and its new connection sends one message as soon as the
  // write is answered. That message can retire while the INIT_DONE still waits, and its credit must still leave
  // in a word after the INIT_DONE.

  // The engine stops granting, and the block spends the credits it holds on DUPs of a peer of another slice.
  task automatic spend_engine_credits(input int spare);
    int id;
    credit_permille = 0;
    while (engine_credits > engine_words) begin
      id = push_desc(pkt(spare, model.peers[spare].base - 16'd1, 0, 0, 64, 64));
      expect_kind(id, KIND_DUP, "spending the engine credits");
    end
  endtask

  // The same with the DUPs in one batch. The last two credits are spent one at a time, because up to two words can
  // still be on their way to the port.
  task automatic spend_engine_credits_batch(input int spare);
    int ids[$];
    int batch;
    credit_permille = 0;
    batch = int'(engine_credits - engine_words) - 2;
    for (int k = 0; k < batch; k++) begin
      ids.push_back(push_desc(pkt(spare, model.peers[spare].base - 16'd1, 0, 0, 64, 64)));
    end
    foreach (ids[k]) begin
      expect_kind(ids[k], KIND_DUP, "spending the engine credits");
    end
    spend_engine_credits(spare);
  endtask

  // Packets ahead of the window: a NACK_SEQ, then NACK_DROPs.
  task automatic queue_blocking_acks(input int peer, input int count);
    bit [15:0] base;
    base = model.peers[peer].base;
    for (int k = 0; k < count; k++) begin
      void'(push_desc(pkt(peer, base + 16'(WINDOW + k), model.peers[peer].head, 0, 64, 64)));
    end
    wait_sent();
  endtask

  // PEER_INIT_ARG, then the PEER_INIT write, of a peer whose old connection has no open message.
  task automatic issue_watched_init(input int peer, input bit [15:0] base, input bit [15:0] head, output int write_id);
    if (model.peer_busy(peer)) begin
      abort($sformatf("init credit order: peer %0d is not quiet before its init", peer));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (model.peers[peer].open[slot]) begin
        abort($sformatf("init credit order: peer %0d has an open message before its init", peer));
      end
    end
    reg_write(REG_PEER_INIT_ARG, {head, base});
    note_init(peer, base, head);
    axi_issue_write(REG_PEER_INIT, 32'(peer), 4'hF, 0, 0, write_id);
  endtask

  // From the write's answer on, every credit of the peer belongs to its new connection.
  function automatic void watch_renewed(int peer);
    renewed[peer] = 1;
    renewed_done[peer] = 0;
    renewed_credit_at[peer] = -1;
  endfunction

  task automatic wait_credit(input int peer, input int count, input int limit, input string what);
    longint deadline;
    deadline = cycle + limit;
    while (credit_count[peer] < count && cycle < deadline) begin
      tick();
    end
    if (credit_count[peer] < count) begin
      abort($sformatf("%s: no message credit for peer %0d within %0d cycles", what, peer, limit));
    end
  endtask

  function automatic string order_text(int peer);
    longint done_at;
    done_at = init_done_at[peer].size() > 0 ? init_done_at[peer][$] : -1;
    if (renewed_credit_at[peer] < 0) begin
      return "no credit";
    end
    return $sformatf("credit %s (INIT_DONE at cycle %0d, credit at %0d)",
                     renewed_credit_at[peer] == done_at ? string'("in the INIT_DONE word") :
                     renewed_credit_at[peer] < done_at ? string'("before the INIT_DONE") :
                     string'("after the INIT_DONE"), done_at, renewed_credit_at[peer]);
  endfunction

  // One init with one message of the new connection.
  task automatic credit_order_trial(input int trial, input int waiting, input int delay, input int resume);
    int slice;
    int p;
    int blocker;
    int write_id;
    int id;
    int more[2];
    int credits;
    bit answered;
    bit [15:0] base;
    bit [15:0] head;
    longint answered_at;
    string what;
    slice = trial % 4;
    p = peer_of(slice, 1 + trial / 4);
    blocker = peer_of(slice, 32 + trial / 4);
    what = $sformatf("init credit order, trial %0d", trial);
    base = model.peers[p].base + 16'(300 + 7 * trial);
    head = model.peers[p].head + 16'(11 + trial);
    credits = credit_count[p];

    spend_engine_credits(peer_of(slice ^ 1, 63));
    queue_blocking_acks(blocker, waiting);
    issue_watched_init(p, base, head, write_id);
    axi_wait(write_id, 2000, answered);
    answered_at = cycle;
    watch_renewed(p);
    tick(delay);
    id = push_desc(pkt(p, base, head, 0, 5, 5));
    // Two more messages queue their credits behind the first, so that the engine's return grants credits of
    // one slice back to back, with older entries of the queue around them.
    for (int k = 1; k <= 2; k++) begin
      more[k - 1] = push_desc(pkt(p, base + 16'(k), head + 16'(k), 0, 5, 5));
    end
    wait_accepted(more[1]);
    tick(resume);
    credit_permille = 1000;
    expect_kind(id, KIND_ACK, what);
    expect_cmp(p, head, 5, 2'd0, 2000, what);
    for (int k = 1; k <= 2; k++) begin
      expect_kind(more[k - 1], KIND_ACK, what);
      expect_cmp(p, head + 16'(k), 5, 2'd0, 2000, what);
    end
    wait_credit(p, credits + 3, 2000, what);
    quiesce(what, 64);
    renewed[p] = 0;
    $display("%s: slice %0d, peer %0d behind %0d acks of peer %0d, descriptor taken %0d cycles after the answer, engine credits %0d cycles later: %s",
             what, slice, p, waiting, blocker, model.accepted_at[id] - answered_at, resume, order_text(p));
  endtask

  // Two inits of one slice wait behind the blocking acks at once. The second command is written after the first
  // write's answer and must be taken, which it can be only after the first INIT_DONE has reached the top, before
  // the engine grants again. The engine grants at a fixed cycle whatever the second write does, so that a
  // command held for engine credits shows as a missed case and not as a stall.
  task automatic credit_order_two_inits(input int slice, input int waiting, input int gap, input int resume);
    int p;
    int q;
    int blocker;
    int first_write;
    int second_write;
    int pending_read;
    int first_id;
    int second_id;
    int credits[2];
    bit answered;
    bit [15:0] base;
    bit [15:0] head;
    longint resume_at;
    longint taken_at;
    longint deadline;
    string what;
    p = peer_of(slice, 20);
    q = peer_of(slice, 21);
    blocker = peer_of(slice, 50);
    base = 16'h0700 + 16'(slice);
    head = 16'h0090 + 16'(slice);
    what = $sformatf("init credit order, two inits in slice %0d", slice);
    credits[0] = credit_count[p];
    credits[1] = credit_count[q];

    spend_engine_credits(peer_of(slice ^ 1, 63));
    queue_blocking_acks(blocker, waiting);
    issue_watched_init(p, base, head, first_write);
    axi_wait(first_write, 2000, answered);
    watch_renewed(p);
    first_id = push_desc(pkt(p, base, head, 0, 5, 5));
    wait_accepted(first_id);
    resume_at = model.accepted_at[first_id] + resume;
    tick(gap);
    issue_watched_init(q, base + 16'd1, head + 16'd1, second_write);
    second_id = -1;
    pending_read = -1;
    taken_at = -1;
    deadline = cycle + 3000;
    while ((second_id < 0 || taken_at < 0 || cycle < resume_at) && cycle < deadline) begin
      if (cycle >= resume_at) begin
        credit_permille = 1000;
      end
      if (second_id < 0 && axi_state[second_write] != 0) begin
        watch_renewed(q);
        second_id = push_desc(pkt(q, base + 16'd1, head + 16'd1, 0, 5, 5));
      end
      // PEER_INIT[0] shows the second command still pending
      if (second_id >= 0 && taken_at < 0 && pending_read < 0) begin
        axi_issue_read(REG_PEER_INIT, 0, pending_read);
      end
      if (pending_read >= 0 && axi_state[pending_read] != 0) begin
        if (axi_rdata_of[pending_read][0] == 1'b0) begin
          taken_at = cycle;
        end
        pending_read = -1;
      end
      tick();
    end
    if (second_id < 0) begin
      abort($sformatf("%s: the second PEER_INIT write got no answer", what));
    end
    if (taken_at < 0) begin
      abort($sformatf("%s: the second command was not taken", what));
    end
    credit_permille = 1000;
    expect_kind(first_id, KIND_ACK, what);
    expect_kind(second_id, KIND_ACK, what);
    expect_cmp(p, head, 5, 2'd0, 2000, what);
    expect_cmp(q, head + 16'd1, 5, 2'd0, 2000, what);
    wait_credit(p, credits[0] + 1, 2000, what);
    wait_credit(q, credits[1] + 1, 2000, what);
    quiesce(what, 64);
    renewed[p] = 0;
    renewed[q] = 0;
    if (taken_at >= resume_at) begin
      $display("%s: the second command was taken only after the engine granted again, so the two INIT_DONE words did not wait together",
               what);
    end
    $display("%s behind %0d acks: second command written %0d cycles after the first descriptor, taken %0d cycles before the engine granted again",
             what, waiting, gap, resume_at - taken_at);
    $display("%s: peer %0d %s", what, p, order_text(p));
    $display("%s: peer %0d %s", what, q, order_text(q));
  endtask

  // A credit of another peer of the slice, given before p's init, waits at the top with p's INIT_DONE and the first
  // credit of p's new connection behind it. The trial places that old credit at each of the eight entries of the
  // slice's credit queue in turn, by the count of the slice's credits at the port. At least six messages of the
  // slice return their credits between its last init and the old credit, so that the stale entries of the queue
  // hold credits of the same init count as the old one. A wrong entry read for the credit behind the old one then
  // lets the new credit out ahead of the INIT_DONE.
  localparam int OLDER_FILLERS = 6;

  task automatic credit_order_old_ahead(input int slice, input int entry, inout int ahead, inout bit [7:0] reached);
    int p;
    int older;
    int filler;
    int fillers;
    int old_id;
    int new_id;
    int write_id;
    int credits;
    int position;
    bit answered;
    bit [15:0] base;
    bit [15:0] head;
    bit [15:0] old_msn;
    longint filled;
    longint resumed;
    longint old_at;
    longint done_at;
    longint deadline;
    string what;
    p = peer_of(slice, 8 + entry);
    older = peer_of(slice, 54);
    what = $sformatf("init credit order, old credit at entry %0d of slice %0d", entry, slice);
    base = model.peers[p].base + 16'(500 + 13 * entry);
    head = model.peers[p].head + 16'(40 + entry);
    credits = credit_count[p];

    // messages of the slice ahead of the old credit
    fillers = OLDER_FILLERS + (((entry - int'(credits_of_slice[slice]) - OLDER_FILLERS) % 8) + 8) % 8;
    for (int k = 0; k < fillers; k++) begin
      filler = peer_of(slice, 36 + k);
      wait_peer_quiet(filler);
      void'(push_desc(pkt(filler, model.peers[filler].base, model.peers[filler].head, 0, 5, 5)));
    end
    filled = credits_of_slice[slice] + fillers;
    deadline = cycle + 2000;
    while (credits_of_slice[slice] < filled && cycle < deadline) begin
      tick();
    end
    if (credits_of_slice[slice] < filled) begin
      abort($sformatf("%s: %0d of %0d credits of the slice returned", what, credits_of_slice[slice], filled));
    end

    // old credit held at the top
    spend_engine_credits_batch(peer_of(slice ^ 1, 63));
    wait_peer_quiet(older);
    old_msn = model.peers[older].head;
    old_id = push_desc(pkt(older, model.peers[older].base, old_msn, 0, 5, 5));
    expect_cmp(older, old_msn, 5, 2'd0, 2000, what);

    // init and the new connection's first message
    issue_watched_init(p, base, head, write_id);
    axi_wait(write_id, 2000, answered);
    if (!answered) begin
      abort($sformatf("%s: the PEER_INIT write got no answer", what));
    end
    watch_renewed(p);
    new_id = push_desc(pkt(p, base, head, 0, 5, 5));
    expect_cmp(p, head, 5, 2'd0, 2000, what);

    // The new credit may still be on its way to the top when the completion leaves, so the engine grants again a
    // few cycles later.
    tick(4);
    resumed = cycle;
    credit_permille = 1000;
    deadline = cycle + 2000;
    while (credits_of_slice[slice] == filled && cycle < deadline) begin
      tick();
    end
    old_at = cycle;
    position = int'(credits_of_slice[slice] - 1) % 8;
    expect_kind(old_id, KIND_ACK, what);
    expect_kind(new_id, KIND_ACK, what);
    wait_credit(p, credits + 1, 2000, what);
    renewed[p] = 0;
    done_at = init_done_at[p].size() > 0 ? init_done_at[p][$] : -1;

    // The case is reached only when the old credit waited at the top through the init and then left first, from
    // the planned entry and ahead of the INIT_DONE.
    if (old_at == resumed || credit_cycle[older].size() == 0 || credit_cycle[older][$] != old_at) begin
      fail($sformatf("%s: the old credit was not the slice's first credit after the engine granted again", what));
    end else if (position != entry) begin
      fail($sformatf("%s: the old credit left from entry %0d", what, position));
    end else if (done_at > old_at) begin
      ahead++;
      reached[entry] = 1'b1;
    end else begin
      fail($sformatf("%s: the INIT_DONE did not wait for the old credit", what));
    end
    $display("%s: peer %0d after %0d messages of the slice, old credit of peer %0d at cycle %0d, %s",
             what, p, fillers, older, old_at, order_text(p));
  endtask

  // waiting acks, cycles from the write's answer to the descriptor, cycles until the engine grants again
  localparam int ORDER_CASES[16][3] = '{
    '{0, 0, 150}, '{0, 1, 20}, '{0, 2, 2}, '{0, 3, 8},
    '{1, 0, 150}, '{1, 2, 10}, '{2, 0, 10}, '{2, 2, 14},
    '{3, 0, 150}, '{4, 0, 8}, '{4, 1, 20}, '{4, 3, 150},
    '{4, 2, 2}, '{6, 0, 150}, '{12, 0, 150}, '{12, 3, 20}
  };

  task automatic test_init_credit_order();
    int ahead;
    bit [7:0] reached[4];
    reached = '{default: '0};
    renewed_in_word = 0;
    renewed_before = 0;
    renewed_after = 0;
    foreach (ORDER_CASES[k]) begin
      credit_order_trial(k, ORDER_CASES[k][0], ORDER_CASES[k][1], ORDER_CASES[k][2]);
    end
    for (int slice = 0; slice < 4; slice++) begin
      credit_order_two_inits(slice, 1 + slice, slice[0] ? 40 : 0, 150);
    end
    $display("init credit order: %0d inits, the new connection's credit in the INIT_DONE word in %0d, before it in %0d, after it in %0d",
             $size(ORDER_CASES) + 8, renewed_in_word, renewed_before, renewed_after);

    // old credit ahead, every entry of every slice
    renewed_in_word = 0;
    renewed_before = 0;
    renewed_after = 0;
    ahead = 0;
    for (int entry = 0; entry < 8; entry++) begin
      for (int slice = 0; slice < 4; slice++) begin
        credit_order_old_ahead(slice, entry, ahead, reached[slice]);
      end
    end
    quiesce("init credit order, old credit ahead", 64);
    $display("init credit order, old credit ahead: 32 inits, the old credit before the INIT_DONE in %0d, the new connection's credit in the INIT_DONE word in %0d, before it in %0d, after it in %0d, entries reached per slice %b %b %b %b",
             ahead, renewed_in_word, renewed_before, renewed_after, reached[0], reached[1], reached[2], reached[3]);
    check_registers("init credit order");
  endtask

  // WINDOW
  task automatic test_window();
    int w1;
    int w2;
    int pa;
    int pb;
    int pc;
    int pd;
    int id;
    int ids[$];
    int kinds[$];
    desc_t shuffled[$];
    bit [15:0] psn;
    int big[8];
    bit [15:0] big_psn[8];
    bit [15:0] big_msn[8];

    w1 = peer_of(0, 12);
    // packet window edges, NACK_SEQ then NACK_DROP, and the clear by the reported PSN
    ids.delete();
    kinds.delete();
    ids.push_back(push_desc(pkt(w1, 255, 0, 255 * 64, 64, 16384)));    kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(w1, 256, 1, 0, 64, 64)));              kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(w1, 300, 1, 0, 64, 64)));              kinds.push_back(KIND_NACK_DROP);
    ids.push_back(push_desc(pkt(w1, 65535, 0, 0, 64, 16384)));         kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(w1, 32768, 0, 0, 64, 16384)));         kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(w1, 32767, 0, 0, 64, 16384)));         kinds.push_back(KIND_NACK_DROP);
    ids.push_back(push_desc(pkt(w1, 1, 0, 64, 64, 16384)));            kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(w1, 257, 1, 0, 64, 64)));              kinds.push_back(KIND_NACK_DROP);
    ids.push_back(push_desc(pkt(w1, 0, 0, 0, 64, 16384)));             kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(w1, 258, 1, 0, 64, 64)));              kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(w1, 0, 0, 0, 64, 16384)));             kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(w1, 1, 0, 64, 64, 16384)));            kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(w1, 255, 0, 255 * 64, 64, 16384)));    kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(w1, 259, 1, 0, 64, 64)));              kinds.push_back(KIND_NACK_DROP);
    for (int p = 2; p < 255; p++) begin
      ids.push_back(push_desc(pkt(w1, p, 0, p * 64, 64, 16384)));      kinds.push_back(KIND_ACK);
      if (p == 2) begin
        ids.push_back(push_desc(pkt(w1, 260, 1, 0, 64, 64)));          kinds.push_back(KIND_NACK_SEQ);
      end
    end
    ids.push_back(push_desc(pkt(w1, 256, 1, 0, 64, 64)));              kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(w1, 256, 1, 0, 64, 64)));              kinds.push_back(KIND_DUP);
    wait_sent();
    foreach (ids[i]) begin
      expect_kind(ids[i], kinds[i], $sformatf("window step %0d", i));
    end
    expect_cmp(w1, 0, 16384, 2'd0, 300, "window, 256-packet message");
    expect_cmp(w1, 1, 64, 2'd0, 300, "window");
    // positions used again once the base has passed them
    psn = 257;
    for (int m = 2; m < 400; m++) begin
      send_paced(w1, pkt(w1, psn, m, 0, 64, 64), id);
      psn++;
    end
    wait_sent();
    expect_kind(id, KIND_ACK, "window, positions reused");

    // PSN and MSN wrap
    w2 = peer_of(1, 13);
    peer_init(w2, 16'hFFF0, 16'hFFFC);
    for (int m = 0; m < 8; m++) begin
      for (int k = 0; k < 3; k++) begin
        shuffled.push_back(pkt(w2, 16'hFFF0 + m * 3 + k, 16'hFFFC + m, k * 100, 100, 300));
      end
    end
    for (int i = shuffled.size() - 1; i > 0; i--) begin
      int j;
      desc_t t;
      j = rng.below(i + 1);
      t = shuffled[i];
      shuffled[i] = shuffled[j];
      shuffled[j] = t;
    end
    for (int i = 0; i < shuffled.size(); i++) begin
      void'(push_desc(shuffled[i]));
      if (i % 7 == 3) begin
        void'(push_desc(shuffled[i - 2]));
      end
    end
    wait_sent();
    for (int m = 0; m < 8; m++) begin
      expect_cmp(w2, 16'hFFFC + m, 300, 2'd0, 300, "wrap");
    end
    id = push_desc(pkt(w2, 16'hFFEF, 16'hFFFB, 0, 100, 100));
    expect_kind(id, KIND_DUP, "wrap, behind the window");
    id = push_desc(pkt(w2, 16'h0008 + 256, 16'h0004, 0, 100, 100));
    expect_kind(id, KIND_NACK_SEQ, "wrap, ahead of the window");
    id = push_desc(pkt(w2, 16'h0008 + 255, 16'h0004, 100, 100, 200));
    expect_kind(id, KIND_ACK, "wrap, window edge");
    id = push_desc(pkt(w2, 16'h0008, 16'h0004, 0, 100, 200));
    expect_kind(id, KIND_ACK, "wrap");
    expect_cmp(w2, 16'h0004, 200, 2'd0, 300, "wrap");

    // two peers of one ack-state word, acks in consecutive cycles
    pa = 10;
    pb = 11;
    ids.delete();
    kinds.delete();
    ids.push_back(push_desc(pkt(pa, 300, 0, 0, 64, 64)));  kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(pb, 300, 0, 0, 64, 64)));  kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(pa, 301, 0, 0, 64, 64)));  kinds.push_back(KIND_NACK_DROP);
    ids.push_back(push_desc(pkt(pb, 301, 0, 0, 64, 64)));  kinds.push_back(KIND_NACK_DROP);
    ids.push_back(push_desc(pkt(pa, 0, 0, 0, 64, 64)));    kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(pa, 302, 1, 0, 64, 64)));  kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(pb, 302, 0, 0, 64, 64)));  kinds.push_back(KIND_NACK_DROP);
    wait_sent();
    foreach (ids[i]) begin
      expect_kind(ids[i], kinds[i], $sformatf("shared ack-state word, step %0d", i));
    end

    // acks of one peer back to back once the engine grants credits again
    pc = 20;
    pd = 21;
    quiesce("window", 64);
    credit_permille = 0;
    ids.delete();
    kinds.delete();
    ids.push_back(push_desc(pkt(pc, 300, 0, 0, 64, 64)));  kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(pd, 300, 0, 0, 64, 64)));  kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(pc, 0, 0, 0, 64, 64)));    kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(pc, 301, 1, 0, 64, 64)));  kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(pc, 302, 1, 0, 64, 64)));  kinds.push_back(KIND_NACK_DROP);
    ids.push_back(push_desc(pkt(pd, 301, 0, 0, 64, 64)));  kinds.push_back(KIND_NACK_DROP);
    ids.push_back(push_desc(pkt(pc, 1, 1, 0, 64, 64)));    kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(pc, 303, 2, 0, 64, 64)));  kinds.push_back(KIND_NACK_SEQ);
    wait_sent();
    tick(60);
    credit_permille = 1000;
    foreach (ids[i]) begin
      expect_kind(ids[i], kinds[i], $sformatf("back-to-back acks, step %0d", i));
    end

    // the largest message, in both coverage banks of every slice: 256 packets of 65,535 bytes and one of 255
    quiesce("window", 64);
    for (int k = 0; k < 8; k++) begin
      big[k] = peer_of(k / 2, 60 + k % 2);
      big_psn[k] = fresh_psn(big[k]);
      big_msn[k] = model.peers[big[k]].head;
    end
    for (int n = 0; n < 257; n++) begin
      for (int k = 0; k < 8; k++) begin
        void'(push_desc(pkt(big[k], big_psn[k] + n, big_msn[k], n * 65535, n < 256 ? 65535 : 255, 24'hFFFFFF)));
      end
    end
    wait_sent();
    for (int k = 0; k < 8; k++) begin
      expect_cmp(big[k], big_msn[k], 24'hFFFFFF, 2'd0, 600, "largest message");
    end

    // message window edge
    id = push_desc(pkt(pb, 0, 7, 0, 64, 64));
    expect_kind(id, KIND_ACK, "message window, last slot");
    id = push_desc(pkt(pb, 1, 8, 0, 64, 64));
    expect_kind(id, KIND_NACK_ERR, "message window, one beyond");
    for (int m = 0; m < 7; m++) begin
      void'(push_desc(pkt(pb, 2 + m, m, 0, 64, 64)));
    end
    wait_sent();
    expect_cmp(pb, 7, 64, 2'd0, 300, "message window, last slot");
    quiesce("window");
    window_base_every_row();
    check_registers("window");
  endtask

  // On every window row the base must have moved past two new packets before the next one is judged: a packet
  // 257 above the old base is then inside the window. Once back to back in one peer, once with every other
  // peer in between.
  task automatic window_base_every_row();
    int ids[$];
    int used;
    bit taking[256];
    bit [15:0] base[256];
    bit [15:0] head[256];

    used = 0;
    for (int p = 0; p < 256; p++) begin
      base[p] = model.peers[p].base;
      head[p] = model.peers[p].head;
      taking[p] = fresh_psn(p) == base[p];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (model.peers[p].open[slot]) begin
          taking[p] = 0;
        end
      end
      used += taking[p];
    end
    for (int p = 0; p < 256; p++) begin
      if (taking[p]) begin
        void'(push_desc(pkt(p, base[p], head[p], 0, 64, 192)));
        void'(push_desc(pkt(p, base[p] + 16'd1, head[p], 64, 64, 192)));
        ids.push_back(push_desc(pkt(p, base[p] + 16'd257, head[p], 128, 64, 192)));
      end
    end
    wait_sent();
    for (int p = 0; p < 256; p++) begin
      if (taking[p]) begin
        base[p] = base[p] + 16'd2;
        head[p] = head[p] + 16'd1;
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int p = 0; p < 256; p++) begin
        if (taking[p]) begin
          if (k < 2) begin
            void'(push_desc(pkt(p, base[p] + 16'(k), head[p], 64 * k, 64, 192)));
          end else begin
            ids.push_back(push_desc(pkt(p, base[p] + 16'd257, head[p], 128, 64, 192)));
          end
        end
      end
    end
    wait_sent();
    foreach (ids[i]) begin
      expect_kind(ids[i], KIND_ACK, "base on every row");
    end
    $display("window: base checked on %0d peers", used);
    quiesce("base on every row");
  endtask

  // WINDOW SPACING
  // A packet must be judged against the base that the packet of its peer just before it has moved, whatever
  // the spacing at which the slice issues the two. The second packet lies 256 above the first, so it is inside
  // the window only once the base has passed the first. Every row of every slice, at issue spacings of 2 to 4
  // cycles, with nothing else of the slice in between.
  localparam int SPACING_FIRST = 2;
  localparam int SPACING_LAST = 4;

  task automatic test_window_spacing();
    desc_t     plan[longint];
    int        id_at[longint];
    longint    pair_time[$];
    int        pair_gap[$];
    longint    last_used[4];
    longint    start;
    longint    finish;
    int        wrong;
    bit [15:0] psn[256];
    bit [15:0] msn[256];

    for (int p = 0; p < 256; p++) begin
      psn[p] = model.peers[p].base;
      msn[p] = model.peers[p].head;
    end

    // each pair at the earliest free cycles, at least two cycles after the slice's last descriptor
    start = 0;
    for (int s = 0; s < 4; s++) begin
      last_used[s] = -8;
    end
    for (int gap = SPACING_FIRST; gap <= SPACING_LAST; gap++) begin
      for (int l = 0; l < 64; l++) begin
        for (int s = 0; s < 4; s++) begin
          int p;
          longint t;
          p = peer_of(s, l);
          t = start > last_used[s] + 2 ? start : last_used[s] + 2;
          while (plan.exists(t) || plan.exists(t + gap)) begin
            t++;
          end
          plan[t] = pkt(p, psn[p], msn[p], 0, 64, 128);
          plan[t + gap] = pkt(p, psn[p] + 16'd256, msn[p], 64, 64, 128);
          pair_time.push_back(t);
          pair_gap.push_back(gap);
          last_used[s] = t + gap;
          psn[p]++;
          msn[p]++;
        end
        start = last_used[0];
        for (int s = 1; s < 4; s++) begin
          if (last_used[s] < start) begin
            start = last_used[s];
          end
        end
      end
    end

    // one descriptor offered in each planned cycle
    finish = 0;
    foreach (plan[t]) begin
      if (t > finish) begin
        finish = t;
      end
    end
    for (longint t = 0; t <= finish; t++) begin
      if (plan.exists(t)) begin
        id_at[t] = push_desc(plan[t]);
      end
      tick();
    end
    wait_sent();

    wrong = 0;
    foreach (pair_time[i]) begin
      int first;
      int second;
      first = id_at[pair_time[i]];
      second = id_at[pair_time[i] + pair_gap[i]];
      expect_kind(second, KIND_ACK, $sformatf("window spacing %0d, 256 above the packet that moved the base",
                                              pair_gap[i]));
      if (model.accepted_at[second] - model.accepted_at[first] != pair_gap[i]) begin
        wrong++;
      end
    end
    if (wrong > 0) begin
      fail($sformatf("window spacing: %0d of %0d pairs not taken at their planned spacing", wrong,
                     pair_time.size()));
    end
    $display("window spacing: %0d pairs over %0d cycles", pair_time.size(), finish + 1);
    quiesce("window spacing");
    check_registers("window spacing");
  endtask

  // COVERAGE CARRY
  // Covered bytes that carry from bit 15 into the upper byte, in both banks of every slice. Message 0 takes
  // 65,535 + 65,535 + 100 bytes, and message 8 opens in the same slot with a length that carries against the low
  // bytes of message 0's word. Each completes only if the carry went into the upper byte alone.
  task automatic test_coverage_carry();
    int peers[8];
    int id;

    for (int k = 0; k < 8; k++) begin
      peers[k] = peer_of(k / 2, 20 + k % 2);
    end
    foreach (peers[k]) begin
      void'(push_desc(pkt(peers[k], 0, 0, 0, 65535, 131170)));
      void'(push_desc(pkt(peers[k], 1, 0, 65535, 65535, 131170)));
      void'(push_desc(pkt(peers[k], 2, 0, 131070, 100, 131170)));
      for (int m = 1; m < 8; m++) begin
        void'(push_desc(pkt(peers[k], 2 + m, m, 0, 64, 64)));
      end
    end
    wait_sent();
    foreach (peers[k]) begin
      expect_cmp(peers[k], 0, 131170, 2'd0, 300, "coverage carry into the upper byte");
      for (int m = 1; m < 8; m++) begin
        expect_cmp(peers[k], m, 64, 2'd0, 300, "coverage carry, short messages");
      end
    end

    // the old word of the slot holds 131,170 bytes, whose low 16 bits and 65,500 carry
    foreach (peers[k]) begin
      send_paced(peers[k], pkt(peers[k], 10, 8, 0, 65500, 65600), id);
      void'(push_desc(pkt(peers[k], 11, 8, 65500, 100, 65600)));
    end
    wait_sent();
    foreach (peers[k]) begin
      expect_cmp(peers[k], 8, 65600, 2'd0, 300, "coverage carry, opening over an old word");
    end
    quiesce("coverage carry");
    check_registers("coverage carry");
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    longint start;
    longint taken;
    longint last_taken;
    int pp;
    int queue[4];
    int id;
    int ids[$];
    int missing;
    longint words;
    longint done_at;

    // completions held back, then random
    gen_on = 1;
    tick(300);
    cmp_permille = 0;
    taken = accepted_total;
    tick(3000);
    $display("backpressure: %0d descriptors taken while cmp_ready was low for 3000 cycles",
             accepted_total - taken);
    if (accepted_total - taken < 1000) begin
      fail("backpressure: descriptor intake stopped early while cmp_ready was low");
    end
    cmp_permille = 1000;
    tick(600);
    cmp_permille = 300;
    tick(2000);
    cmp_permille = 1000;

    // engine credits withheld, then half rate
    credit_permille = 0;
    start = cycle;
    taken = accepted_total;
    last_taken = accepted_total;
    done_at = start;
    while (cycle < start + 400) begin
      tick();
      if (accepted_total != last_taken) begin
        last_taken = accepted_total;
        done_at = cycle;
      end
    end
    $display("backpressure: %0d descriptors taken without engine credits, the last %0d cycles after they stopped",
             accepted_total - taken, done_at - start);
    if (done_at - start > 300) begin
      fail("backpressure: descriptor intake went on without engine credits");
    end
    credit_permille = 1000;
    tick(300);
    credit_permille = 500;
    tick(2000);
    credit_permille = 1000;
    stop_traffic();
    quiesce("backpressure");
    check_registers("backpressure");

    // each slice alone takes one descriptor every other cycle
    for (int sl = 0; sl < 4; sl++) begin
      int first_id;
      int last_id;
      longint span;
      for (int n = 0; n < 192; n++) begin
        int p;
        p = peer_of(sl, n % 64);
        id = push_desc(pkt(p, model.peers[p].base + n / 64, model.peers[p].head + n / 64, 0, 64, 64));
        if (n == 0) begin
          first_id = id;
        end
        last_id = id;
      end
      wait_sent();
      span = model.accepted_at[last_id] - model.accepted_at[first_id];
      $display("backpressure: slice %0d alone took 192 descriptors in %0d cycles", sl, span + 1);
      if (span > 2 * 192 + 16) begin
        fail($sformatf("backpressure: slice %0d took 192 descriptors in %0d cycles", sl, span + 1));
      end
      quiesce("one slice at a time", 64);
    end

    // core reset while the block holds engine credits
    tick(50);
    credit_permille = 0;
    credit_while_down = 1;
    core_reset(8);
    wait_core_up();
    words = model.ack_words;
    for (int k = 0; k < 4; k++) begin
      ids.push_back(push_desc(pkt(peer_of(k, 3), 0, 0, 0, 64, 64)));
    end
    tick(200);
    if (model.ack_words != words) begin
      fail("backpressure: ack words sent on credits granted before the core reset");
    end
    credit_while_down = 0;
    credit_permille = 1000;
    foreach (ids[i]) begin
      expect_kind(ids[i], KIND_ACK, "credits after a core reset");
    end
    quiesce("credits after a core reset");

    // a retirement that needs a coverage re-read while its bank is busy every cycle
    reg_write(REG_CONTROL, 32'd0);
    cmp_log.delete();
    pp = peer_of(2, 5);
    for (int k = 0; k < 4; k++) begin
      queue[k] = peer_of(2, 7 + 2 * k);
    end
    void'(push_desc(pkt(pp, 0, 0, 0, 256, 512)));
    for (int m = 1; m < 4; m++) begin
      void'(push_desc(pkt(pp, m + 1, m, 0, 64, 64)));
    end
    wait_sent();
    start = cycle;
    id = -1;
    for (int n = 0; cycle < start + 1200; ) begin
      if (desc_q.size() < 4) begin
        void'(push_desc(pkt(queue[n % 4], n / 4, 0, (n / 4) * 64, 64, 24'hFFFFFF)));
        n++;
      end
      if (id < 0 && cycle >= start + 200) begin
        id = push_desc(pkt(pp, 1, 0, 256, 256, 512));
      end
      tick();
    end
    wait_sent();
    missing = 0;
    for (int m = 0; m < 4; m++) begin
      int index;
      index = find_cmp(pp, m);
      if (index < 0) begin
        missing++;
      end else begin
        $display("backpressure: msn %0d retired %0d cycles after its head completed", m,
                 cmp_log[index].cycle - model.accepted_at[id]);
        if (cmp_log[index].cycle - model.accepted_at[id] > 200) begin
          fail($sformatf("backpressure: retirement of msn %0d waited %0d cycles for its coverage bank", m,
                         cmp_log[index].cycle - model.accepted_at[id]));
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("backpressure: %0d messages behind the head never retired under traffic to their bank",
                     missing));
    end
    quiesce("coverage re-read");
    reg_write(REG_CONTROL, 32'd1);
    retire_round_robin();
    check_registers("backpressure");
  endtask

  // Every peer of every slice holds complete messages while cmp_ready is low. Once it rises, each slice must
  // retire them round-robin. A peer may then lead one that still has messages by one round, one more for the
  // messages that retired as they arrived before the stall, and one for the order in which the coverage re-reads
  // commit. The slice favours the peer of its latest completion, so that completion goes to a peer whose head
  // stays open until the check is done.
  localparam int FAIR_MESSAGES = 8;
  localparam int FAIR_LEAD = 3;

  task automatic retire_round_robin();
    int counts[256];
    int order[4][$];
    bit taking[256];
    int total;
    longint deadline;
    bit [15:0] head[256];
    bit [15:0] base[256];

    // peers that still hold an open message stay out
    reg_write(REG_CONTROL, 32'd0);
    cmp_log.delete();
    total = 0;
    for (int p = 0; p < 256; p++) begin
      head[p] = model.peers[p].head;
      base[p] = model.peers[p].base;
      taking[p] = 1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (model.peers[p].open[slot]) begin
          taking[p] = 0;
        end
      end
    end
    for (int sl = 0; sl < 4; sl++) begin
      if (!taking[peer_of(sl, 63)]) begin
        abort($sformatf("retirement round robin: peer %0d still has an open message", peer_of(sl, 63)));
      end
      taking[peer_of(sl, 63)] = 0;
    end
    for (int p = 0; p < 256; p++) begin
      total += taking[p] ? FAIR_MESSAGES : 0;
    end
    cmp_permille = 0;
    for (int m = 0; m < FAIR_MESSAGES; m++) begin
      for (int l = 0; l < 64; l++) begin
        for (int sl = 0; sl < 4; sl++) begin
          int p;
          p = peer_of(sl, l);
          if (taking[p]) begin
            void'(push_desc(pkt(p, base[p] + 16'(m), head[p] + 16'(m), 0, 64, 64)));
          end
        end
      end
    end
    for (int sl = 0; sl < 4; sl++) begin
      int p;
      p = peer_of(sl, 63);
      void'(push_desc(pkt(p, base[p], head[p], 0, 64, 128)));
      void'(push_desc(pkt(p, base[p] + 16'd2, head[p] + 16'd1, 0, 64, 64)));
    end
    wait_sent();
    tick(100);
    cmp_permille = 1000;
    deadline = cycle + 4 * total + 1000;
    while (cmp_log.size() < total && cycle < deadline) begin
      tick();
    end
    if (cmp_log.size() != total) begin
      fail($sformatf("retirement round robin: %0d completions, expected %0d", cmp_log.size(), total));
    end

    // completions of one slice leave in the order in which it retired them
    foreach (cmp_log[i]) begin
      order[slice_of(cmp_log[i].peer)].push_back(cmp_log[i].peer);
    end
    for (int sl = 0; sl < 4; sl++) begin
      int worst;
      worst = 0;
      for (int p = 0; p < 256; p++) begin
        counts[p] = 0;
      end
      foreach (order[sl][i]) begin
        counts[order[sl][i]]++;
        for (int l = 0; l < 64; l++) begin
          int q;
          q = peer_of(sl, l);
          if (taking[q] && counts[q] < FAIR_MESSAGES && counts[order[sl][i]] - counts[q] > worst) begin
            worst = counts[order[sl][i]] - counts[q];
          end
        end
      end
      $display("retirement round robin: slice %0d, %0d completions, lead %0d", sl, order[sl].size(), worst);
      if (worst > FAIR_LEAD) begin
        fail($sformatf("retirement round robin: in slice %0d a peer retired %0d messages more than one still waiting",
                       sl, worst));
      end
    end
    for (int sl = 0; sl < 4; sl++) begin
      int p;
      p = peer_of(sl, 63);
      void'(push_desc(pkt(p, base[p] + 16'd1, head[p], 64, 64, 128)));
    end
    quiesce("retirement round robin", 64);
    reg_write(REG_CONTROL, 32'd1);
  endtask

  // RETIREMENT FAIRNESS
  // Peers 0 to 57 of every slice keep their windows full of one-packet messages, and cmp_ready opens for one
  // completion of each slice in every long stretch, so a slice has one retirement to give at a time. Late in
  // each stretch one of peers 58 to 63, whose window is empty, completes a new message, so the latest
  // completion always belongs to a peer that is not on its way out and needs no re-read. The others refill
  // after the retirements of the opening before have been decided. A wait is counted in retirements of other
  // peers of the slice, from the cycle the head message is complete to its retirement.
  localparam int FAIR_STRETCH = 40;
  localparam int FAIR_OPEN = 4;
  localparam int FAIR_ROUNDS = 480;
  localparam int FAIR_HOGS = 6;
  localparam int FAIR_WAIT = 400;

  task automatic test_retire_fairness();
    bit [15:0] next_psn[256];
    bit [15:0] next_msn[256];
    int        sent_id[int];
    int        start;
    int        worst;
    int        worst_peer;
    longint    worst_cycles;

    // stamp offset from completions that leave at once
    for (int sl = 0; sl < 4; sl++) begin
      int p;
      p = peer_of(sl, 5);
      void'(push_desc(pkt(p, model.peers[p].base, model.peers[p].head, 0, 64, 64)));
    end
    quiesce("retirement fairness", 64);
    cmp_log.delete();
    for (int p = 0; p < 256; p++) begin
      next_psn[p] = model.peers[p].base;
      next_msn[p] = model.peers[p].head;
    end

    // fill the windows with cmp_ready low, then the stretches
    cmp_permille = 0;
    start = 0;
    for (int round = -1; round < FAIR_ROUNDS; round++) begin
      int span;
      span = round < 0 ? 3000 : FAIR_STRETCH + FAIR_OPEN;
      for (int t = 0; t < span; t++) begin
        int hog_slice;
        cmp_permille = (round >= 0 && t >= FAIR_STRETCH) ? 1000 : 0;
        hog_slice = t - (FAIR_STRETCH - 12);
        if (round >= 0 && hog_slice >= 0 && hog_slice < 4) begin
          for (int h = 0; h < FAIR_HOGS; h++) begin
            int p;
            p = peer_of(hog_slice, 64 - FAIR_HOGS + (round + h) % FAIR_HOGS);
            if (!may_send(p, next_msn[p] - 16'd1)) begin
              sent_id[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
              next_psn[p]++;
              next_msn[p]++;
              break;
            end
          end
        end else if (round < 0 || (t >= FAIR_STRETCH - 28 && t < FAIR_STRETCH - 20)) begin
          for (int k = 0; k < 256 && desc_q.size() < 2; k++) begin
            int p;
            p = (start + k) % 256;
            if (local_of(p) < 64 - FAIR_HOGS && may_send(p, next_msn[p])) begin
              sent_id[p * 65536 + int'(next_msn[p])] = push_desc(pkt(p, next_psn[p], next_msn[p], 0, 64, 64));
              next_psn[p]++;
              next_msn[p]++;
              start = p + 1;
              break;
            end
          end
        end
        tick();
      end
    end
    cmp_permille = 1000;
    tick(8);
    quiesce("retirement fairness");

    // waits, slice by slice in retirement order
    worst = 0;
    worst_peer = -1;
    worst_cycles = 0;
    for (int sl = 0; sl < 4; sl++) begin
      longint retired[$];
      int     peer_worst[256];
      longint last_retired[256];
      int     slice_worst;
      int     under_half;
      slice_worst = 0;
      under_half = 0;
      for (int p = 0; p < 256; p++) begin
        peer_worst[p] = 0;
        last_retired[p] = -1;
      end
      foreach (cmp_log[i]) begin
        int     p;
        int     key;
        int     low;
        int     high;
        int     wait_count;
        longint ready;
        longint at;
        p = cmp_log[i].peer;
        key = p * 65536 + int'(cmp_log[i].msn);
        if (slice_of(p) != sl) begin
          continue;
        end
        at = cmp_log[i].cycle - ((cmp_log[i].cycle - model.stamp_high - longint'(cmp_log[i].stamp)) % 65536 + 65536)
             % 65536;
        if (!sent_id.exists(key)) begin
          fail($sformatf("retirement fairness: completion of peer %0d msn %0d that the test did not send", p,
                         cmp_log[i].msn));
          continue;
        end
        ready = model.accepted_at[sent_id[key]];
        if (last_retired[p] > ready) begin
          ready = last_retired[p];
        end
        low = 0;
        high = retired.size();
        while (low < high) begin
          int middle;
          middle = (low + high) / 2;
          if (retired[middle] > ready) begin
            high = middle;
          end else begin
            low = middle + 1;
          end
        end
        wait_count = retired.size() - low;
        retired.push_back(at);
        last_retired[p] = at;
        if (wait_count > peer_worst[p]) begin
          peer_worst[p] = wait_count;
        end
        if (wait_count > worst) begin
          worst = wait_count;
          worst_peer = p;
        end
        if (at - ready > worst_cycles) begin
          worst_cycles = at - ready;
        end
      end
      for (int l = 0; l < 64; l++) begin
        if (peer_worst[peer_of(sl, l)] > slice_worst) begin
          slice_worst = peer_worst[peer_of(sl, l)];
        end
        if (peer_worst[peer_of(sl, l)] <= FAIR_WAIT / 2) begin
          under_half++;
        end
      end
      $display("retirement fairness: slice %0d, %0d retirements, worst wait %0d retirements, %0d peers at %0d or less",
               sl, retired.size(), slice_worst, under_half, FAIR_WAIT / 2);
    end
    $display("retirement fairness: worst wait %0d retirements of its slice (peer %0d), %0d cycles", worst, worst_peer,
             worst_cycles);
    if (worst > FAIR_WAIT) begin
      fail($sformatf("retirement fairness: peer %0d waited %0d retirements of its slice with its head complete, limit %0d",
                     worst_peer, worst, FAIR_WAIT));
    end
    $display("FIGURE retire_wait_retirements %0d", worst);
    $display("FIGURE retire_wait_cycles %0d", worst_cycles);
  endtask

  // CREDIT CAPS
  // One slice with engine credits withheld and its messages left open holds its 8 ack credits, its 8 queue
  // places and the 2 intake registers. With cmp_ready low it retires into its FIFO of 64, the top's queue of
  // 4 completion credits and the 2 port registers. The engine count saturates at 65,535.
  localparam int ENGINE_CAP = 65535;

  task automatic test_credit_caps();
    bit [31:0] desc_before;
    bit [31:0] desc_after;
    longint    taken;
    longint    words;
    longint    credits;
    int        issued;

    // ack and descriptor credits
    quiesce("credit caps", 64);
    reg_read(slice_reg(1, SLICE_DESC), desc_before);
    credit_permille = 0;
    tick(20);
    taken = accepted_total;
    words = engine_words;
    for (int l = 0; l < 40; l++) begin
      int p;
      p = peer_of(1, l);
      void'(push_desc(pkt(p, model.peers[p].base, model.peers[p].head, 0, 64, 128)));
    end
    tick(400);
    reg_read(slice_reg(1, SLICE_DESC), desc_after);
    issued = int'(desc_after - desc_before);
    taken = accepted_total - taken;
    words = engine_words - words;
    $display("credit caps: %0d descriptors taken, %0d issued by the slice, %0d acks sent", taken, issued, words);
    if (issued - words != 8) begin
      fail($sformatf("credit caps: slice issued %0d descriptors against %0d acks sent, expected 8 ack credits",
                     issued, words));
    end
    if (taken - issued != 10) begin
      fail($sformatf("credit caps: %0d descriptors taken against %0d issued, expected 8 places and 2 registers",
                     taken, issued));
    end
    credit_permille = 1000;
    for (int l = 0; l < 40; l++) begin
      int p;
      p = peer_of(1, l);
      void'(push_desc(pkt(p, model.peers[p].base + 16'd1, model.peers[p].head, 64, 64, 128)));
    end
    quiesce("ack and descriptor credits", 64);

    // completion credits
    cmp_permille = 0;
    credits = 0;
    for (int l = 0; l < 64; l++) begin
      credits += credit_count[peer_of(2, l)];
    end
    for (int m = 0; m < 2; m++) begin
      for (int l = 0; l < 64; l++) begin
        int p;
        p = peer_of(2, l);
        void'(push_desc(pkt(p, model.peers[p].base + 16'(m), model.peers[p].head + 16'(m), 0, 64, 64)));
      end
    end
    wait_sent();
    tick(400);
    for (int l = 0; l < 64; l++) begin
      credits -= credit_count[peer_of(2, l)];
    end
    $display("credit caps: %0d retirements with cmp_ready low", -credits);
    if (-credits != 70) begin
      fail($sformatf("credit caps: %0d retirements with cmp_ready low, expected 64 in the FIFO, 4 credits and 2 port registers",
                     -credits));
    end
    cmp_permille = 1000;
    tick(8);
    quiesce("completion credits", 64);

    // engine credits: more than the cap granted with nothing to send, then traffic until the block stops
    credit_limit = 1 << 30;
    tick(ENGINE_CAP + 256);
    credit_permille = 0;
    tick(8);
    $display("credit caps: %0d engine credits granted and unused", engine_credits - engine_words);
    engine_credits = engine_words + ENGINE_CAP;
    words = engine_words;
    gen_on = 1;
    begin
      longint last_word;
      longint seen;
      last_word = cycle;
      seen = engine_words;
      while (cycle - last_word < 1000 && cycle < watchdog_cycles - 4000) begin
        tick();
        if (engine_words != seen) begin
          seen = engine_words;
          last_word = cycle;
        end
      end
    end
    words = engine_words - words;
    $display("credit caps: %0d ack words sent on the held credits", words);
    if (words != ENGINE_CAP) begin
      fail($sformatf("credit caps: %0d ack words sent after %0d or more credits, expected %0d", words, ENGINE_CAP,
                     ENGINE_CAP));
    end
    $display("FIGURE engine_credit_cap %0d", words);
    words = engine_words;
    credit_permille = 1000;
    tick();
    credit_permille = 0;
    tick(200);
    if (engine_words - words != 1) begin
      fail($sformatf("credit caps: %0d ack words sent on one credit granted at the cap", engine_words - words));
    end
    credit_limit = 8;
    credit_permille = 1000;
    stop_traffic();
    quiesce("engine credits");
    check_registers("credit caps");
  endtask

  // ERRORS
  task automatic test_errors();
    int pe[4];
    int ids[$];
    int kinds[$];
    desc_t d;
    for (int s = 0; s < 4; s++) begin
      pe[s] = peer_of(s, 50);
    end

    // malformed descriptors inside the window
    ids.push_back(push_desc(pkt(pe[0], 0, 0, 0, 0, 100)));                    kinds.push_back(KIND_NACK_ERR);
    ids.push_back(push_desc(pkt(pe[0], 0, 0, 50, 60, 100)));                  kinds.push_back(KIND_NACK_ERR);
    ids.push_back(push_desc(pkt(pe[0], 0, 0, 24'hFFFFFF, 16'hFFFF, 24'hFFFFFF))); kinds.push_back(KIND_NACK_ERR);
    d = pkt(pe[0], 0, 0, 40, 60, 100);
    d.reserved = 24'h000001;
    ids.push_back(push_desc(d));                                              kinds.push_back(KIND_NACK_ERR);
    d.reserved = 24'h800000;
    ids.push_back(push_desc(d));                                              kinds.push_back(KIND_NACK_ERR);
    ids.push_back(push_desc(pkt(pe[0], 0, 0, 40, 60, 100)));                  kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(pe[0], 0, 0, 0, 0, 100)));                    kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(pe[0], 1, 0, 0, 40, 100)));                   kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(pe[0], 0, 0, 0, 0, 0)));                      kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(pe[0], 302, 1, 0, 0, 0)));                    kinds.push_back(KIND_NACK_SEQ);
    ids.push_back(push_desc(pkt(pe[0], 10, 1, 0, 64, 128)));                  kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(pe[0], 10, 1, 0, 0, 128)));                   kinds.push_back(KIND_DUP);
    wait_sent();
    foreach (ids[i]) begin
      expect_kind(ids[i], kinds[i], $sformatf("errors step %0d", i));
    end
    expect_cmp(pe[0], 0, 100, 2'd0, 300, "errors");
    quiesce("errors", 64);

    // MSN ahead, and late
    ids.delete();
    kinds.delete();
    ids.push_back(push_desc(pkt(pe[0], 2, 9, 0, 64, 64)));                    kinds.push_back(KIND_NACK_ERR);
    ids.push_back(push_desc(pkt(pe[0], 2, 1 + 16'h7FFF, 0, 64, 64)));         kinds.push_back(KIND_NACK_ERR);
    ids.push_back(push_desc(pkt(pe[0], 2, 1, 64, 64, 128)));                  kinds.push_back(KIND_ACK);
    wait_sent();
    expect_cmp(pe[0], 1, 128, 2'd0, 300, "errors");
    quiesce("errors", 64);
    ids.push_back(push_desc(pkt(pe[0], 3, 2 + 16'h8000, 0, 64, 64)));         kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(pe[0], 3, 2, 0, 64, 64)));                    kinds.push_back(KIND_DUP);
    ids.push_back(push_desc(pkt(pe[0], 4, 2, 0, 64, 64)));                    kinds.push_back(KIND_ACK);
    ids.push_back(push_desc(pkt(pe[0], 5, 16'hFFFF, 0, 64, 64)));             kinds.push_back(KIND_DUP);
    wait_sent();
    foreach (ids[i]) begin
      expect_kind(ids[i], kinds[i], $sformatf("errors step %0d", 12 + i));
    end
    expect_cmp(pe[0], 2, 64, 2'd0, 300, "errors");
    quiesce("errors");
    check_registers("errors, slice 0");
    reg_expect(REG_ERR_STATUS, 32'h1, "errors, slice 0");

    // write one to clear
    reg_write(REG_ERR_STATUS, 32'h0);
    reg_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS after writing 0");
    reg_write(REG_ERR_STATUS, 32'hE);
    reg_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS after clearing other slices");
    reg_write(REG_ERR_STATUS, 32'h1);
    reg_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS after clearing slice 0");
    reg_expect(slice_reg(0, SLICE_ERR_STATUS), 32'h0, "slice 0 ERR_STATUS after clearing");

    // one error in each other slice, cleared through the slice register
    for (int s = 1; s < 4; s++) begin
      id_push_kind(pkt(pe[s], 0, 0, 0, 0, 64), KIND_NACK_ERR, "errors, other slice");
    end
    quiesce("errors", 64);
    reg_expect(REG_ERR_STATUS, 32'hE, "errors, slices 1 to 3");
    reg_write(slice_reg(2, SLICE_ERR_STATUS), 32'h1);
    reg_expect(REG_ERR_STATUS, 32'hA, "ERR_STATUS after clearing slice 2 through its register");
    reg_expect(slice_reg(2, SLICE_ERR_STATUS), 32'h0, "slice 2 ERR_STATUS");
    reg_expect(slice_reg(3, SLICE_ERR_STATUS), 32'h1, "slice 3 ERR_STATUS");
    reg_write(REG_ERR_STATUS, 32'hF);
    reg_expect(REG_ERR_STATUS, 32'h0, "ERR_STATUS after clearing all");
    id_push_kind(pkt(pe[3], 1, 0, 10, 60, 64), KIND_NACK_ERR, "errors, set again");
    quiesce("errors", 64);
    reg_expect(REG_ERR_STATUS, 32'h8, "ERR_STATUS set again");

    // a clear in the middle of a stream of errors leaves the bit set
    for (int k = 0; k < 120; k++) begin
      void'(push_desc(pkt(pe[1], 2, 0, 0, 0, 64)));
    end
    tick(60);
    reg_write(REG_ERR_STATUS, 32'h2);
    wait_sent();
    quiesce("errors", 64);
    reg_expect(REG_ERR_STATUS, 32'hA, "ERR_STATUS cleared while errors go on");
    check_registers("errors");
  endtask

  task automatic id_push_kind(input desc_t d, input int kind, input string what);
    int id;
    id = push_desc(d);
    expect_kind(id, kind, what);
  endtask

  // AXI
  task automatic test_axi();
    bit [31:0] value;
    bit [31:0] pattern;
    int write_id;
    int read_id;
    int ids[$];
    bit answered;
    bit [11:0] unmapped[$];
    longint low_count;
    longint high_count;
    bit [31:0] last_desc;
    bit [31:0] last_words;

    check_registers("reset values");

    // byte strobes on every RW register
    for (int strobe = 0; strobe < 16; strobe++) begin
      pattern = rng.next();
      reg_write(REG_PEER_INIT_ARG, pattern, 4'(strobe));
      reg_expect(REG_PEER_INIT_ARG, model.init_arg, $sformatf("PEER_INIT_ARG, strobes %b", 4'(strobe)));
    end
    reg_write(REG_CONTROL, 32'h0);
    reg_expect(REG_CONTROL, 32'h0, "CONTROL cleared");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL, unused bits");
    reg_write(REG_CONTROL, 32'h0, 4'b1110);
    reg_expect(REG_CONTROL, 32'h1, "CONTROL, byte 0 not written");
    reg_write(REG_TIMEOUT, 32'h0000_01A5);
    reg_expect(REG_TIMEOUT, 32'hA5, "TIMEOUT, unused bits");
    reg_write(REG_TIMEOUT, 32'h0000_0012, 4'b1110);
    reg_expect(REG_TIMEOUT, 32'hA5, "TIMEOUT, byte 0 not written");
    reg_write(REG_RETRIES, 32'hFFFF_FFF7);
    reg_expect(REG_RETRIES, 32'h7, "RETRIES, unused bits");

    // read-only and unmapped addresses ignore writes
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_write(REG_TIMEOUT_NACKS, 32'h1234);
    reg_write(REG_EXPIRES, 32'h1234);
    reg_write(REG_ACK_WORDS, 32'h1234);
    reg_write(REG_DESC_IN, 32'h1234);
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 7; i++) begin
        reg_write(slice_reg(s, i), 32'hFFFF_FFFF);
      end
    end
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h120, 12'h13C, 12'h160, 12'h1FC, 12'h200, 12'h7FC, 12'hFFC};
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], 32'hFFFF_FFFF);
      reg_expect(unmapped[k], 32'h0, "unmapped address");
    end
    check_registers("after writes to read-only and unmapped addresses");

    // the two low address bits are ignored
    reg_write(REG_TIMEOUT | 12'h2, 32'h0000_0033);
    reg_expect(REG_TIMEOUT | 12'h3, 32'h33, "TIMEOUT at an unaligned address");

    // a write and a read presented together: the write goes first
    wait_axi_phase();
    axi_issue_write(REG_TIMEOUT, 32'h44, 4'hF, 0, 0, write_id);
    axi_issue_read(REG_TIMEOUT, 0, read_id);
    axi_wait(write_id, 2000, answered);
    model.reg_write(REG_TIMEOUT, 32'h44, 4'hF);
    axi_wait(read_id, 2000, answered);
    if (axi_rdata_of[read_id] != 32'h44) begin
      fail($sformatf("write and read together: read gives 0x%08h, expected 0x44", axi_rdata_of[read_id]));
    end
    axi_issue_write(REG_RETRIES, 32'h9, 4'hF, 0, 0, write_id);
    axi_issue_read(REG_RETRIES, 0, read_id);
    axi_wait(write_id, 2000, answered);
    model.reg_write(REG_RETRIES, 32'h9, 4'hF);
    axi_wait(read_id, 2000, answered);
    if (axi_rdata_of[read_id] != 32'h9) begin
      fail($sformatf("write and read together: read gives 0x%08h, expected 0x9", axi_rdata_of[read_id]));
    end

    // address before data, data before address, responses held back
    axi_issue_write(REG_PEER_INIT_ARG, 32'hCAFE_0001, 4'hF, 0, 3, write_id);
    axi_wait(write_id, 2000, answered);
    model.reg_write(REG_PEER_INIT_ARG, 32'hCAFE_0001, 4'hF);
    axi_issue_write(REG_PEER_INIT_ARG, 32'hCAFE_0002, 4'hF, 3, 0, write_id);
    axi_wait(write_id, 2000, answered);
    model.reg_write(REG_PEER_INIT_ARG, 32'hCAFE_0002, 4'hF);
    reg_expect(REG_PEER_INIT_ARG, 32'hCAFE_0002, "data before address");
    bready_permille = 0;
    rready_permille = 0;
    axi_issue_write(REG_PEER_INIT_ARG, 32'hCAFE_0003, 4'hF, 0, 0, write_id);
    axi_issue_read(REG_ID, 0, read_id);
    tick(40);
    bready_permille = 300;
    rready_permille = 300;
    axi_wait(write_id, 2000, answered);
    model.reg_write(REG_PEER_INIT_ARG, 32'hCAFE_0003, 4'hF);
    axi_wait(read_id, 2000, answered);
    if (axi_rdata_of[read_id] != ID_VALUE) begin
      fail($sformatf("ID reads 0x%08h with the response held back", axi_rdata_of[read_id]));
    end

    // many accesses queued at once
    ids.delete();
    for (int k = 0; k < 8; k++) begin
      axi_issue_write(REG_PEER_INIT_ARG, 32'hBEEF_0000 + k, 4'hF, 0, 0, write_id);
      ids.push_back(write_id);
      axi_issue_read(REG_PEER_INIT_ARG, 0, read_id);
      ids.push_back(read_id);
    end
    foreach (ids[k]) begin
      axi_wait(ids[k], 4000, answered);
    end
    // reads and writes are on separate channels, so each read sees some write at or before its turn
    pattern = 32'hCAFE_0003;
    for (int k = 0; k < 8; k++) begin
      value = axi_rdata_of[ids[2 * k + 1]];
      if (!(value == 32'hCAFE_0003 || (value >= 32'hBEEF_0000 && value <= 32'hBEEF_0007)) ||
          (pattern != 32'hCAFE_0003 && value < pattern) || (value == 32'hCAFE_0003 && pattern != 32'hCAFE_0003)) begin
        fail($sformatf("queued accesses: read %0d gives 0x%08h after 0x%08h", k, value, pattern));
      end
      pattern = value;
    end
    model.reg_write(REG_PEER_INIT_ARG, 32'hBEEF_0007, 4'hF);
    bready_permille = 1000;
    rready_permille = 1000;
    reg_expect(REG_PEER_INIT_ARG, 32'hBEEF_0007, "after queued accesses");

    // counters read while they count
    gen_on = 1;
    tick(200);
    last_desc = 0;
    last_words = 0;
    for (int k = 0; k < 40; k++) begin
      low_count = model.desc_in;
      reg_read(REG_DESC_IN, value);
      high_count = model.desc_in;
      if (value + 8 < low_count || value > high_count || value < last_desc) begin
        fail($sformatf("DESC_IN reads %0d between %0d and %0d descriptors", value, low_count, high_count));
      end
      last_desc = value;
      low_count = model.ack_words;
      reg_read(REG_ACK_WORDS, value);
      high_count = model.ack_words;
      if (value + 8 < low_count || value > high_count || value < last_words) begin
        fail($sformatf("ACK_WORDS reads %0d between %0d and %0d words", value, low_count, high_count));
      end
      last_words = value;
    end
    stop_traffic();
    quiesce("axi");
    reg_write(REG_TIMEOUT, 32'h8);
    reg_write(REG_RETRIES, 32'h3);
    reg_write(REG_CONTROL, 32'h1);
    check_registers("axi");
  endtask

  // AXI PORT IN A CORE RESET
  // The AXI domain stays up while rst_n is low. The port serves the register file, which is core logic, so
  // awready, wready and arready are low from the third axi_clk rising edge after rst_n falls until the fourth
  // after it rises, and no AW, W or AR handshake completes in between. The master raises a write of TIMEOUT
  // and a read of ID after axi_clk rising edge raise_edge, counted from the fall, and holds them until their
  // handshakes. fall_phase[0] puts the fall just before an axi_clk rising edge, fall_phase[1] in the high
  // phase of clk.
  task automatic axi_core_reset_trial(input int trial, input int length, input int fall_phase, input int raise_edge,
                                      inout int rise_axi[$], inout int rise_clk[$]);
    int write_id;
    int read_id;
    int clk_edge;
    int axi_edge;
    int after_rise;
    int axi_after_rise;
    int bad_edge;
    int taken[3];
    int low_seen[3];
    int high_again[3];
    int clk_of_axi[int];
    bit answered;
    bit [2:0] readies;
    bit [2:0] valids;
    bit [31:0] value;
    string what;
    string names[3];
    names = '{"awready", "wready", "arready"};
    value = 32'h20 + 32'(trial);
    what = $sformatf("axi core reset, trial %0d (%0d cycles, fall before an axi_clk %s edge, clk %s)", trial, length,
                     fall_phase[0] ? string'("rising") : string'("falling"),
                     fall_phase[1] ? string'("high") : string'("low"));
    foreach (taken[i]) begin
      taken[i] = -1;
      low_seen[i] = 0;
      high_again[i] = -1;
    end
    bad_edge = -1;
    clk_of_axi[0] = 0;

    // at this step the next clk rising edge is an axi_clk rising edge when axi_clk is low, and a fall in the high
    // phase of clk comes after that edge
    tick();
    while (axi_clk !== (fall_phase[0] == fall_phase[1])) begin
      tick();
    end
    if (fall_phase[1]) begin
      #(period_ns / 2.0);
      core_assert_lag = 1;
      rst_n = 1'b0;
      tick();
      core_assert_lag = 0;
    end else begin
      rst_n = 1'b0;
    end

    // each pass is one step before clk rising edge clk_edge after the fall
    clk_edge = 0;
    axi_edge = 0;
    after_rise = 0;
    axi_after_rise = 0;
    while (rst_n !== 1'b1 || after_rise < 40) begin
      clk_edge++;
      if (rst_n !== 1'b1 && clk_edge == length + 1) begin
        rst_n = 1'b1;
      end
      if (rst_n === 1'b1) begin
        after_rise++;
      end
      if (axi_clk === 1'b0) begin
        axi_edge++;
        if (rst_n === 1'b1) begin
          axi_after_rise++;
          clk_of_axi[axi_after_rise] = after_rise;
        end
        readies = {axi_arready === 1'b1, axi_wready === 1'b1, axi_awready === 1'b1};
        valids = {axi_arvalid, axi_wvalid, axi_awvalid};
        // until its handshake, a ready that was low and is high again has risen after the reset
        for (int i = 0; i < 3; i++) begin
          if (taken[i] < 0) begin
            if (axi_edge >= 4 && !readies[i]) begin
              low_seen[i] = 1;
            end
            if (rst_n === 1'b1 && readies[i] && low_seen[i] && high_again[i] < 0) begin
              high_again[i] = axi_after_rise;
            end
            if (readies[i] && valids[i]) begin
              taken[i] = axi_edge;
            end
          end
        end
        if (axi_edge >= 4 && (rst_n !== 1'b1 || axi_after_rise <= 4) && readies != 3'b000 && bad_edge < 0) begin
          string high;
          high = "";
          for (int i = 0; i < 3; i++) begin
            if (readies[i]) begin
              if (high.len() > 0) begin
                high = {high, ", "};
              end
              high = {high, names[i]};
            end
          end
          bad_edge = axi_edge;
          fail($sformatf("%s: %s high at axi_clk edge %0d after rst_n fell, %s", what, high, axi_edge,
                         rst_n !== 1'b1 ? string'("with rst_n low") :
                         $sformatf("edge %0d after it rose", axi_after_rise)));
        end
        if (axi_edge == raise_edge) begin
          axi_issue_write(REG_TIMEOUT, value, 4'hF, 0, 0, write_id);
          axi_issue_read(REG_ID, 0, read_id);
        end
      end
      tick();
    end

    axi_wait(write_id, 2000, answered);
    axi_wait(read_id, 2000, answered);
    if (axi_done_cycle[write_id] <= core_release_cycle || axi_done_cycle[read_id] <= core_release_cycle) begin
      fail($sformatf("%s: an access answered before rst_n rose", what));
    end
    if (axi_rdata_of[read_id] != ID_VALUE) begin
      fail($sformatf("%s: ID reads 0x%08h", what, axi_rdata_of[read_id]));
    end
    wait_core_up();
    model.reg_write(REG_TIMEOUT, value, 4'hF);
    reg_expect(REG_TIMEOUT, value, $sformatf("%s, the held write", what));
    if (bad_edge >= 0) begin
      $display("%s: AW taken at axi_clk edge %0d, W at %0d, AR at %0d after the fall, rst_n rose before edge %0d",
               what, taken[0], taken[1], taken[2], axi_edge - axi_after_rise + 1);
    end
    if (raise_edge < 3) begin
      $display("%s: access raised after edge %0d, AW taken at edge %0d, W at %0d, AR at %0d, answered %0d and %0d cycles after rst_n rose",
               what, raise_edge, taken[0], taken[1], taken[2], axi_done_cycle[write_id] - core_release_cycle,
               axi_done_cycle[read_id] - core_release_cycle);
      return;
    end
    // a ready that was low rose at the axi_clk edge before the one that first sampled it high
    for (int i = 0; i < 3; i++) begin
      if (high_again[i] >= 0) begin
        rise_axi.push_back(high_again[i] - 1);
        rise_clk.push_back(clk_of_axi[high_again[i] - 1]);
      end
    end
    for (int i = 0; i < 3; i++) begin
      if (high_again[i] < 0) begin
        $display("%s: %s %s", what, names[i], low_seen[i] ? string'("did not rise") :
                 string'("was not low before its handshake"));
      end else begin
        $display("%s: %s rises at axi_clk edge %0d after rst_n rose (clk edge %0d)", what, names[i],
                 high_again[i] - 1, clk_of_axi[high_again[i] - 1]);
      end
    end
  endtask

  localparam int CORE_RESET_LENGTHS[5] = '{8, 13, 27, 40, 48};

  task automatic test_axi_core_reset();
    int rise_axi[$];
    int rise_clk[$];
    int trial;
    trial = 0;
    foreach (CORE_RESET_LENGTHS[k]) begin
      for (int phase = 0; phase < 4; phase++) begin
        axi_core_reset_trial(trial, CORE_RESET_LENGTHS[k], phase, 4, rise_axi, rise_clk);
        trial++;
      end
    end
    // an access taken before the readies fall is held until the release
    for (int phase = 0; phase < 4; phase++) begin
      axi_core_reset_trial(trial, phase < 2 ? 8 : 24, phase, 1, rise_axi, rise_clk);
      trial++;
    end
    rise_axi.sort();
    rise_clk.sort();
    if (rise_axi.size() > 0) begin
      $display("axi core reset: the readies rise at axi_clk edge %0d to %0d after rst_n rose, clk edge %0d to %0d",
               rise_axi[0], rise_axi[$], rise_clk[0], rise_clk[$]);
    end
    quiesce("axi core reset");
    check_registers("axi core reset");
  endtask

  // MODELS
  // Directed cases of requests that meet in one slice.
  task automatic test_models();
    int pm;
    int first;
    int second;
    pm = peer_of(0, 30);

    // two descriptors of one message back to back
    first = push_desc(pkt(pm, 0, 0, 0, 100, 200));
    second = push_desc(pkt(pm, 1, 0, 100, 100, 200));
    wait_sent();
    if (model.accepted_at[second] != model.accepted_at[first] + 1) begin
      fail($sformatf("models: the two descriptors were taken %0d cycles apart",
                     model.accepted_at[second] - model.accepted_at[first]));
    end
    expect_kind(first, KIND_ACK, "back to back, first");
    expect_kind(second, KIND_ACK, "back to back, second");
    expect_cmp(pm, 0, 200, 2'd0, 300, "back to back");

    // three of one message
    void'(push_desc(pkt(pm, 2, 1, 0, 64, 192)));
    void'(push_desc(pkt(pm, 3, 1, 64, 64, 192)));
    void'(push_desc(pkt(pm, 4, 1, 128, 64, 192)));
    wait_sent();
    expect_cmp(pm, 1, 192, 2'd0, 300, "three back to back");

    // one packet twice
    first = push_desc(pkt(pm, 5, 2, 0, 64, 128));
    second = push_desc(pkt(pm, 5, 2, 0, 64, 128));
    expect_kind(first, KIND_ACK, "same packet twice");
    expect_kind(second, KIND_DUP, "same packet twice");
    void'(push_desc(pkt(pm, 6, 2, 64, 64, 128)));
    expect_cmp(pm, 2, 128, 2'd0, 300, "same packet twice");

    // two messages back to back, the later one first
    void'(push_desc(pkt(pm, 8, 4, 0, 64, 64)));
    void'(push_desc(pkt(pm, 7, 3, 0, 64, 64)));
    wait_sent();
    expect_cmp(pm, 3, 64, 2'd0, 300, "opened by a later message");
    expect_cmp(pm, 4, 64, 2'd0, 300, "opened by a later message");

    // the completing packet right behind the opening one, across peers of one slice
    for (int k = 0; k < 4; k++) begin
      void'(push_desc(pkt(peer_of(0, 31 + k), 0, 0, 0, 64, 128)));
    end
    for (int k = 0; k < 4; k++) begin
      void'(push_desc(pkt(peer_of(0, 31 + k), 1, 0, 64, 64, 128)));
    end
    wait_sent();
    for (int k = 0; k < 4; k++) begin
      expect_cmp(peer_of(0, 31 + k), 0, 128, 2'd0, 300, "interleaved peers of one slice");
    end
    quiesce("models");
    check_registers("models");

    models_init_credit();
    models_nack_late_dup();
    models_expire_over_init();
  endtask

  // Counterexample init_credit: a message credit queued before a peer init reaches the engine after it.
  task automatic models_init_credit();
    int id;
    int again;
    bit [31:0] value;
    longint deadline;
    credit_permille = 0;
    core_reset(8);
    wait_core_up();
    id = push_desc(pkt(5, 0, 0, 0, 64, 64));
    expect_cmp(5, 0, 64, 2'd0, 500, "init credit");
    reg_write(REG_PEER_INIT_ARG, 32'h0000_0400);
    note_init(5, 16'h0400, 16'h0000);
    reg_write(REG_PEER_INIT, 32'd5);
    deadline = cycle + 2000;
    value = 1;
    while (value[0] && cycle < deadline) begin
      reg_read(REG_PEER_INIT, value);
    end
    tick(64);
    if (model.acked_at.exists(id) || credit_count[5] != 0) begin
      fail("init credit: an ack word left while the engine granted no credit");
    end
    credit_permille = 1000;
    expect_kind(id, KIND_ACK, "init credit");
    tick(100);
    // the old credit comes after the ACK and before the INIT_DONE, from which the engine counts afresh
    if (credit_count[5] != 1 || init_done_at[5].size() != 1) begin
      fail($sformatf("init credit: %0d credits and %0d INIT_DONE for peer 5, expected 1 and 1", credit_count[5],
                     init_done_at[5].size()));
    end else if (credit_cycle[5][0] < model.acked_at[id] || credit_cycle[5][0] >= init_done_at[5][0]) begin
      fail($sformatf("init credit: credit at cycle %0d, ACK at %0d, INIT_DONE at %0d", credit_cycle[5][0],
                     model.acked_at[id], init_done_at[5][0]));
    end
    again = push_desc(pkt(5, 16'h0400, 0, 0, 64, 64));
    expect_kind(again, KIND_ACK, "init credit, after the init");
    tick(100);
    if (count_cmp(5, 0) != 2 || credit_count[5] - credit_mark[5] != 1) begin
      fail($sformatf("init credit: %0d completions and %0d credits after INIT_DONE for peer 5, expected 2 and 1",
                     count_cmp(5, 0), credit_count[5] - credit_mark[5]));
    end
    quiesce("init credit");
  endtask

  // Counterexample nack_late_dup: the hole of an outstanding NACK_SEQ is filled by a late packet (DUP).
  task automatic models_nack_late_dup();
    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_RETRIES, 32'd0);
    id_push_kind(pkt(9, 1, 0, 64, 64, 128), KIND_ACK, "late DUP after NACK_SEQ");
    id_push_kind(pkt(9, 256, 1, 16320, 64, 19200), KIND_NACK_SEQ, "late DUP after NACK_SEQ");
    expect_cmp(9, 0, 0, 2'd1, 3000, "late DUP after NACK_SEQ");
    id_push_kind(pkt(9, 0, 0, 0, 64, 128), KIND_DUP, "late DUP after NACK_SEQ");
    // the DUP of the reported PSN ends the outstanding NACK_SEQ, so the next hole gets a new one
    id_push_kind(pkt(9, 258, 1, 16448, 64, 19200), KIND_NACK_SEQ, "late DUP after NACK_SEQ");
    quiesce("late DUP after NACK_SEQ");
  endtask

  // Counterexample expire_over_init: a peer init placed around the expire of the message whose MSN it reuses.
  // Every fresh peer first lets a probe message expire, which gives its sweep phase. Trial peers are then taken
  // far enough apart in phase that their init writes do not queue, and each opens message 1 and gets its init
  // at its own offset from the visit that expires message 1. The write answers come on axi_clk edges, so a second
  // round after a core reset one cycle longer reaches the offsets of the other parity.
  localparam int INIT_FIRST = -34;
  localparam int INIT_OFFSETS = 33;

  task automatic expire_over_init_round(inout int offsets_seen[$], inout bit expired_seen[$]);
    int fresh[$];
    longint probe_at[256];
    int trials[$];
    longint targets[$];
    longint answered_at[$];
    int write_id[$];
    bit issued[$];
    bit done[$];
    int index;
    int pending;
    longint last_target;
    longint deadline;

    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_RETRIES, 32'd0);
    reg_write(REG_PEER_INIT_ARG, {16'd1, 16'h0100});
    for (int p = 0; p < 256; p++) begin
      if (model.peers[p].head == 0 && fresh_psn(p) == 0) begin
        fresh.push_back(p);
        void'(push_desc(pkt(p, 1, 0, 64, 64, 128)));
      end
    end
    wait_sent();
    foreach (fresh[k]) begin
      wait_cmp(fresh[k], 0, 2000, index);
      if (index < 0) begin
        abort($sformatf("expire over init: probe of peer %0d did not expire", fresh[k]));
      end
      probe_at[fresh[k]] = cmp_log[index].cycle;
    end
    fresh.sort() with (probe_at[item]);
    last_target = 0;
    foreach (fresh[k]) begin
      longint target;
      target = probe_at[fresh[k]] + 2 * SWEEP_CYCLES + INIT_FIRST + trials.size() % INIT_OFFSETS;
      if (target >= last_target + 14) begin
        trials.push_back(fresh[k]);
        targets.push_back(target);
        answered_at.push_back(0);
        write_id.push_back(0);
        issued.push_back(0);
        done.push_back(0);
        last_target = target;
        void'(push_desc(pkt(fresh[k], 2, 1, 0, 64, 128)));
      end
    end

    // each init at its offset; once it is written, the new message 1 follows it in the stream
    pending = trials.size();
    deadline = cycle + 4 * SWEEP_CYCLES;
    while (pending > 0 && cycle < deadline) begin
      foreach (trials[i]) begin
        if (!issued[i] && cycle >= targets[i]) begin
          note_init(trials[i], 16'h0100, 16'd1);
          axi_issue_write(REG_PEER_INIT, 32'(trials[i]), 4'hF, 0, 0, write_id[i]);
          issued[i] = 1;
        end
        if (issued[i] && !done[i] && axi_state[write_id[i]] != 0) begin
          done[i] = 1;
          pending--;
          answered_at[i] = axi_done_cycle[write_id[i]];
          void'(push_desc(pkt(trials[i], 16'h0100, 1, 0, 64, 128)));
          void'(push_desc(pkt(trials[i], 16'h0101, 1, 64, 64, 128)));
        end
      end
      tick();
    end
    if (pending > 0) begin
      abort("expire over init: peer-init writes not answered");
    end
    wait_sent();
    tick(200);

    // the new message 1 always completes; the old one expired only when its expire came first
    foreach (trials[i]) begin
      int count;
      int last;
      int offset;
      count = 0;
      last = -1;
      foreach (cmp_log[k]) begin
        if (cmp_log[k].peer == trials[i] && cmp_log[k].msn == 1) begin
          count++;
          last = k;
        end
      end
      offset = int'(answered_at[i] - (probe_at[trials[i]] + 2 * SWEEP_CYCLES));
      offsets_seen.push_back(offset);
      expired_seen.push_back(count == 2);
      if (last < 0 || cmp_log[last].status != 2'd0 || cmp_log[last].len != 128 || count > 2) begin
        fail($sformatf("expire over init: peer %0d, init answered %0d cycles from the expiring visit: new msn 1 %s",
                       trials[i], offset, last < 0 ? string'("never retired") :
                       $sformatf("retired with length %0d status %0d after %0d completions", cmp_log[last].len,
                                 cmp_log[last].status, count)));
      end
    end
    quiesce("expire over init");
    check_registers("expire over init");
  endtask

  task automatic models_expire_over_init();
    int offsets_seen[$];
    bit expired_seen[$];
    int first_expired;
    int last_dropped;
    for (int round = 0; round < 2; round++) begin
      wait_axi_phase();
      core_reset(8 + round);
      wait_core_up();
      expire_over_init_round(offsets_seen, expired_seen);
    end
    first_expired = 100000;
    last_dropped = -100000;
    foreach (offsets_seen[i]) begin
      if (expired_seen[i] && offsets_seen[i] < first_expired) begin
        first_expired = offsets_seen[i];
      end
      if (!expired_seen[i] && offsets_seen[i] > last_dropped) begin
        last_dropped = offsets_seen[i];
      end
    end
    $display("expire over init: %0d trials; the old message expires first from answer offset %0d, dropped up to %0d",
             offsets_seen.size(), first_expired, last_dropped);
    if (first_expired == 100000 || last_dropped == -100000) begin
      fail("expire over init: the init offsets did not meet the expire");
    end else if (last_dropped > first_expired + 2) begin
      fail("expire over init: the outcome does not turn once along the offsets");
    end else begin
      for (int k = -3; k <= 3; k++) begin
        bit seen;
        seen = 0;
        foreach (offsets_seen[i]) begin
          if (offsets_seen[i] == first_expired + k) begin
            seen = 1;
          end
        end
        if (!seen) begin
          fail($sformatf("expire over init: no trial at offset %0d from where the outcome turns", k));
        end
      end
    end
  endtask

  // PEER INIT BASE
  // A peer init leaves no PSN of the new window received, whatever the lap and position of the new base. Four
  // peers of slice 0 take the base in each of the 16 groups of 16 positions on both laps, at varied offsets.
  // After each init the peer sends one message with a packet at every position of the base's group, half of
  // them on the next lap, and at one position of every other group.
  task automatic test_init_base();
    int peers[4];
    bit [15:0] base[4];
    bit [15:0] head[4];
    int ids[$];
    for (int i = 0; i < 4; i++) begin
      peers[i] = peer_of(0, 22 + i);
    end
    for (int round = 0; round < 8; round++) begin
      for (int i = 0; i < 4; i++) begin
        int combo;
        combo = 4 * round + i;
        base[i] = 16'((combo << 9) | ((combo / 16) << 8) | ((combo % 16) << 4) | ((5 * combo + 3) % 16));
        head[i] = 16'(16'h0200 + 3 * combo);
        wait_peer_quiet(peers[i]);
        peer_init(peers[i], base[i], head[i]);
      end
      ids.delete();
      for (int n = 0; n < 31; n++) begin
        for (int i = 0; i < 4; i++) begin
          int group;
          int position;
          group = int'(base[i][7:4]);
          if (n < 16) begin
            position = 16 * group + n;
          end else begin
            position = 16 * ((group + n - 15) % 16) + (4 * round + i + n) % 16;
          end
          ids.push_back(push_desc(pkt(peers[i], base[i] + 16'((position - int'(base[i][7:0])) & 255), head[i], n * 64,
                                      64, 31 * 64)));
        end
      end
      wait_sent();
      foreach (ids[k]) begin
        expect_kind(ids[k], KIND_ACK, $sformatf("peer init to base 0x%04h, packet %0d", base[k % 4], k / 4));
      end
      for (int i = 0; i < 4; i++) begin
        expect_cmp(peers[i], head[i], 31 * 64, 2'd0, 300, $sformatf("peer init to base 0x%04h", base[i]));
      end
    end
    quiesce("peer init base");
    check_registers("peer init base");
  endtask

  // EXPIRE ROWS
  // Every peer stalls one message: in its head slot where its local number has an even count of ones, and in
  // the next slot where the count is odd, behind a complete head message. Local numbers that differ in one bit
  // then stall in different slots, so each message expires only by the expire command of its own row.
  task automatic test_expire_rows();
    bit [15:0] stalled[256];
    longint deadline;
    int missing;
    int index;
    reg_write(REG_TIMEOUT, 32'd1);
    reg_write(REG_RETRIES, 32'd0);
    cmp_log.delete();
    tmo_log.delete();
    for (int p = 0; p < 256; p++) begin
      bit [15:0] base;
      bit [15:0] head;
      base = fresh_psn(p);
      head = model.peers[p].head;
      if ($countones(local_of(p)) % 2 == 1) begin
        void'(push_desc(pkt(p, base, head, 0, 64, 64)));
        stalled[p] = head + 16'd1;
        void'(push_desc(pkt(p, base + 16'd1, stalled[p], 0, 64, 128)));
      end else begin
        stalled[p] = head;
        void'(push_desc(pkt(p, base, stalled[p], 0, 64, 128)));
      end
    end
    wait_sent();
    deadline = cycle + 4 * SWEEP_CYCLES;
    missing = 256;
    while (missing > 0 && cycle < deadline) begin
      tick(64);
      missing = 0;
      for (int p = 0; p < 256; p++) begin
        if (find_cmp(p, stalled[p]) < 0) begin
          missing++;
        end
      end
    end
    for (int p = 0; p < 256; p++) begin
      index = find_cmp(p, stalled[p]);
      if (index < 0) begin
        fail($sformatf("expire rows: peer %0d (slice %0d row %0d) msn %0d did not expire", p, slice_of(p),
                       local_of(p), stalled[p]));
      end else if (cmp_log[index].status != 2'd1 || count_cmp(p, stalled[p]) != 1) begin
        fail($sformatf("expire rows: peer %0d msn %0d retired %0d times, first with status %0d", p, stalled[p],
                       count_cmp(p, stalled[p]), cmp_log[index].status));
      end
      if ($countones(local_of(p)) % 2 == 1) begin
        expect_cmp(p, stalled[p] - 16'd1, 64, 2'd0, 0, "expire rows, message ahead of the stalled one");
      end
    end
    quiesce("expire rows");
    check_registers("expire rows");
  endtask

  // PEER INIT OVER A RE-READ
  // With the retirement FIFO and the completion queues of slice 0 full, a complete message of the victim is
  // held with the latest completion record, and a later completion of another peer sends it to the re-read slot
  // of its bank (bank 1) to wait for room. A peer init of the victim then drops it, and the victim's next
  // message must retire as usual.
  localparam int REREAD_FILL = 70;

  task automatic test_init_reread();
    int victim;
    int other;
    int fillers[$];
    int filled;
    int id;
    longint deadline;
    victim = peer_of(0, 3);
    other = peer_of(0, 4);
    cmp_permille = 0;

    // 64 places in the FIFO, 4 in the top's queue and 2 in its port stage
    for (int l = 10; l < 10 + REREAD_FILL / 2; l++) begin
      fillers.push_back(peer_of(0, l));
      for (int m = 0; m < 2; m++) begin
        void'(push_desc(pkt(peer_of(0, l), m, m, 0, 64, 64)));
      end
    end
    wait_sent();
    deadline = cycle + 1000;
    filled = 0;
    while (filled < REREAD_FILL && cycle < deadline) begin
      tick();
      filled = 0;
      foreach (fillers[k]) begin
        filled += credit_count[fillers[k]];
      end
    end
    if (filled != REREAD_FILL) begin
      abort($sformatf("peer init over a re-read: %0d retirements with cmp_ready low, expected %0d", filled,
                      REREAD_FILL));
    end
    tick(50);

    id = push_desc(pkt(victim, 0, 0, 0, 64, 64));
    expect_kind(id, KIND_ACK, "peer init over a re-read, victim");
    tick(30);
    id = push_desc(pkt(other, 0, 0, 0, 64, 64));
    expect_kind(id, KIND_ACK, "peer init over a re-read, later completion");
    tick(30);
    if (credit_count[victim] != 0 || credit_count[other] != 0) begin
      abort("peer init over a re-read: a message retired into a full FIFO");
    end
    peer_init(victim, 16'h0040, 16'h0008);
    deadline = cycle + 1000;
    while (init_done_at[victim].size() == 0 && cycle < deadline) begin
      tick();
    end
    if (init_done_at[victim].size() == 0) begin
      abort("peer init over a re-read: no INIT_DONE");
    end

    cmp_permille = 1000;
    id = push_desc(pkt(victim, 16'h0040, 16'h0008, 0, 64, 64));
    expect_kind(id, KIND_ACK, "peer init over a re-read, new message");
    expect_cmp(victim, 16'h0008, 64, 2'd0, 300, "peer init over a re-read, new message");
    expect_cmp(other, 0, 64, 2'd0, 300, "peer init over a re-read, later completion");
    if (find_cmp(victim, 0) >= 0) begin
      fail("peer init over a re-read: the dropped message completed");
    end
    quiesce("peer init over a re-read");
    check_registers("peer init over a re-read");
  endtask


  // MAIN
  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    cmp_ready = 1'b0;
    re_credit = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    period_ns = clock_period();
    quarter_ns = period_ns / 4.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("trace_peer=%d", trace_peer)) begin
      trace_peer = -1;
    end
    reset_on_edge = $test$plusargs("reset_on_edge");
    model = new();
    traffic = new(seed);
    rng = new(longint'(seed) * 7 + 3);

    cycle = 0;
    checks_on = 0;
    axi_checks_on = 0;
    rst_seen = 1;
    core_in_reset = 0;
    core_quiet = 0;
    core_assert_cycle = 0;
    core_assert_lag = 0;
    core_release_cycle = 0;
    core_quiet_until = 0;
    core_hold_from = 64'h7FFF_FFFF_FFFF_FFFF;
    core_hold_until = 0;
    re_up_seen = 0;
    re_up_rise_cycle = 0;
    axi_in_reset = 0;
    axi_reset_edges = 0;
    axi_assert_lag = 0;
    axi_release_edges = 0;
    desc_busy = 0;
    desc_cur_id = 0;
    gen_on = 0;
    next_id = 0;
    accepted_total = 0;
    stall_cycles = 0;
    idle_cycles = 0;
    last_activity = 0;
    desc_hold = 0;
    desc_hold_data = '0;
    cmp_permille = 1000;
    cmp_hold = 0;
    cmp_hold_data = '0;
    credit_permille = 1000;
    credit_limit = 8;
    credit_while_down = 0;
    engine_credits = 0;
    engine_words = 0;
    for (int p = 0; p < 256; p++) begin
      credit_count[p] = 0;
      credit_mark[p] = 0;
      init_head[p] = 0;
    end
    aw_on = 0;
    w_on = 0;
    ar_on = 0;
    axi_next_id = 0;
    axi_count = 0;
    bready_permille = 1000;
    rready_permille = 1000;
    axi_d_valid = 0;
    axi_d_flags = '0;
    axi_d_data = '0;
    b_hold = 0;
    b_hold_resp = '0;
    r_hold = 0;
    r_hold_data = '0;
    b_prev = 0;
    r_prev = 0;
    // A run may name several tests, separated by commas, each after a core reset of its own.
    test_list = {};
    begin
      int start;
      start = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == ",") begin
          test_list.push_back(test_name.substr(start, i - 1));
          start = i + 1;
        end
      end
    end
    watchdog_cycles = 0;
    foreach (test_list[i]) begin
      watchdog_cycles += watchdog_for(test_list[i]);
    end

    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    started = 1;

    // Both resets fall a quarter period in, before the first clk edge. Asserted at time 0, a reset
    // that starts low would give the synchronisers no falling edge, and a random start then delays
    // the synchronised reset by one edge against the bench's count.
    #(quarter_ns);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    tick(20);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_core_up();
    tick(4);

    foreach (test_list[i]) begin
      if (i > 0) begin
        core_reset();
        wait_core_up();
        tick(4);
      end
      run_test(test_list[i]);
    end
    finish_run();
  end

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "latency":     test_latency();
      "resets":      test_resets();
      "axi_core_reset": test_axi_core_reset();
      "loss":        test_loss();
      "expire_race": test_expire_race();
      "peer_init":   test_peer_init();
      "init_credit_order": test_init_credit_order();
      "window":      test_window();
      "window_spacing": test_window_spacing();
      "coverage_carry": test_coverage_carry();
      "backpressure": test_backpressure();
      "errors":      test_errors();
      "axi":         test_axi();
      "models":      test_models();
      "retire_fairness": test_retire_fairness();
      "credit_caps": test_credit_caps();
      "init_base":   test_init_base();
      "expire_rows": test_expire_rows();
      "init_reread": test_init_reread();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
