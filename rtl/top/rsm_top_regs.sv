// Register file on clk: configuration, status, counters and the slice configuration bus.
module rsm_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // four-phase handshake with the AXI slave
  input  logic        request,
  input  logic        request_write,
  input  logic [9:0]  request_addr,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_strb,
  output logic        core_ack,
  output logic [31:0] core_rdata,

  input  logic        all_up,
  output logic        sweep_enable,
  output logic [7:0]  timeout,
  output logic [3:0]  retries,

  output logic        command_pending,
  output logic        command_set,
  output logic [7:0]  command_peer,
  output logic [15:0] command_base,
  output logic [15:0] command_head,
  input  logic        command_take,

  input  logic        count_desc,
  input  logic        count_word,
  input  logic        count_tmo,
  input  logic        count_expire,

  output logic [3:0]  cfg_valid,
  output logic        cfg_write,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [3:0]  cfg_rvalid,
  input  logic [127:0] cfg_rdata,      // 32 bits a slice
  input  logic [3:0]  err_status
);

  localparam logic [9:0] ADDR_ID            = 10'h000;
  localparam logic [9:0] ADDR_CONTROL       = 10'h001;
  localparam logic [9:0] ADDR_TIMEOUT       = 10'h002;
  localparam logic [9:0] ADDR_RETRIES       = 10'h003;
  localparam logic [9:0] ADDR_ERR_STATUS    = 10'h004;
  localparam logic [9:0] ADDR_PEER_INIT_ARG = 10'h005;
  localparam logic [9:0] ADDR_PEER_INIT     = 10'h006;
  localparam logic [9:0] ADDR_STATUS        = 10'h007;
  localparam logic [9:0] ADDR_TIMEOUT_NACKS = 10'h008;
  localparam logic [9:0] ADDR_EXPIRES       = 10'h009;
  localparam logic [9:0] ADDR_ACK_WORDS     = 10'h00A;
  localparam logic [9:0] ADDR_DESC_IN       = 10'h00B;

  localparam logic [31:0] ID_VALUE = 32'h52534D01;

  // Slice writes have no answer; the access is acknowledged after this many cycles so that
  // a cleared error-status bit has reached the top before the next access can read it.
  localparam logic [2:0] WRITE_WAIT = 3'd6;

  typedef enum logic [1:0] {
    IDLE,
    SLICE_WAIT,
    DONE
  } state_t;

  state_t      state;
  logic        open_access;
  logic        slice_space;
  logic        top_space;
  logic        local_write;
  logic        local_read;
  logic        hold_peer_init;
  logic [31:0] read_value;
  logic [1:0]  cfg_slice;
  logic [2:0]  wait_count;
  logic [31:0] peer_init_arg;
  logic [3:0]  err_seen;

  // DECODE
  assign open_access    = request && (state == IDLE) && !core_ack;
  assign slice_space    = (request_addr[9:6] == 4'b0001);
  assign top_space      = (request_addr[9:6] == 4'b0000);
  assign hold_peer_init = request_write && (request_addr == ADDR_PEER_INIT) && command_pending;
  assign local_write    = open_access && request_write && !slice_space && !hold_peer_init
                          && !(request_addr == ADDR_ERR_STATUS);
  assign local_read     = open_access && !request_write && !slice_space;
  assign command_set    = local_write && (request_addr == ADDR_PEER_INIT);

  // CONFIGURATION REGISTERS
  logic config_clk;

  rsm_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (local_write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      sweep_enable  <= 1'b1;
      timeout       <= 8'd8;
      retries       <= 4'd3;
      peer_init_arg <= '0;
    end else begin
      if (request_addr == ADDR_CONTROL && request_strb[0]) begin
        sweep_enable <= request_wdata[0];
      end
      if (request_addr == ADDR_TIMEOUT && request_strb[0]) begin
        timeout <= request_wdata[7:0];
      end
      if (request_addr == ADDR_RETRIES && request_strb[0]) begin
        retries <= request_wdata[3:0];
      end
      if (request_addr == ADDR_PEER_INIT_ARG) begin
        for (int b = 0; b < 4; b++) begin
          if (request_strb[b]) begin
            peer_init_arg[8*b +: 8] <= request_wdata[8*b +: 8];
          end
        end
      end
    end
  end

  // PEER-INIT COMMAND
  logic command_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_pending <= 1'b0;
    end else if (command_set) begin
      command_pending <= 1'b1;
    end else if (command_take) begin
      command_pending <= 1'b0;
    end
  end

  rsm_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_set || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!rst_n) begin
      command_peer <= '0;
      command_base <= '0;
      command_head <= '0;
    end else begin
      command_peer <= request_wdata[7:0];
      command_base <= peer_init_arg[15:0];
      command_head <= peer_init_arg[31:16];
    end
  end

  // COUNTERS
  logic [31:0] desc_in;
  logic [31:0] ack_words;
  logic [31:0] timeout_nacks;
  logic [31:0] expires;

  logic [3:0]       count_event;
  logic [3:0][31:0] count_value;

  assign count_event = {count_expire, count_tmo, count_word, count_desc};
  assign desc_in       = count_value[0];
  assign ack_words     = count_value[1];
  assign timeout_nacks = count_value[2];
  assign expires       = count_value[3];

  for (genvar c = 0; c < 4; c++) begin : g_counter
    logic count_clk;

    rsm_clock_gate u_gate (
      .clk         (clk),
      .enable      (count_event[c] || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (!rst_n) begin
        count_value[c] <= '0;
      end else begin
        count_value[c] <= count_value[c] + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_seen <= '0;
    end else begin
      err_seen <= err_status;
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    if (top_space) begin
      case (request_addr)
        ADDR_ID:            read_value = ID_VALUE;
        ADDR_CONTROL:       read_value = {31'd0, sweep_enable};
        ADDR_TIMEOUT:       read_value = {24'd0, timeout};
        ADDR_RETRIES:       read_value = {28'd0, retries};
        ADDR_ERR_STATUS:    read_value = {28'd0, err_seen};
        ADDR_PEER_INIT_ARG: read_value = peer_init_arg;
        ADDR_PEER_INIT:     read_value = {31'd0, command_pending};
        ADDR_STATUS:        read_value = {31'd0, all_up};
        ADDR_TIMEOUT_NACKS: read_value = timeout_nacks;
        ADDR_EXPIRES:       read_value = expires;
        ADDR_ACK_WORDS:     read_value = ack_words;
        ADDR_DESC_IN:       read_value = desc_in;
        default:            read_value = '0;
      endcase
    end
  end

  // ACCESS SEQUENCE
  // Slice registers are reached only once the slices are initialised. A request that drops
  // while an access waits was cut short by an AXI reset and gets no acknowledge.
  logic slice_start;
  logic clear_start;
  logic cfg_start;
  logic cfg_read;
  logic read_done;

  assign slice_start = open_access && slice_space && all_up;
  assign clear_start = open_access && request_write && (request_addr == ADDR_ERR_STATUS) && all_up;
  assign cfg_start   = slice_start || clear_start;
  assign read_done   = (state == SLICE_WAIT) && cfg_read && cfg_rvalid[cfg_slice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      core_ack   <= 1'b0;
      cfg_valid  <= '0;
      cfg_read   <= 1'b0;
      wait_count <= '0;
    end else begin
      cfg_valid <= '0;
      case (state)
        IDLE: begin
          if (!request) begin
            core_ack <= 1'b0;
          end
          if (local_write || local_read) begin
            state    <= DONE;
          end else if (clear_start) begin
            state     <= SLICE_WAIT;
            cfg_read  <= 1'b0;
            cfg_valid <= request_wdata[3:0];
          end else if (slice_start) begin
            state     <= SLICE_WAIT;
            cfg_read  <= !request_write;
            for (int s = 0; s < 4; s++) begin
              cfg_valid[s] <= (request_addr[5:4] == 2'(s));
            end
          end
          wait_count <= '0;
        end
        SLICE_WAIT: begin
          wait_count <= wait_count + 3'd1;
          if (!request) begin
            state <= IDLE;
          end else if (read_done || (!cfg_read && wait_count == WRITE_WAIT)) begin
            state <= DONE;
          end
        end
        DONE: begin
          state    <= IDLE;
          core_ack <= request;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic cfg_clk;
  logic rdata_clk;

  rsm_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr  <= '0;
      cfg_wdata <= '0;
      cfg_slice <= '0;
    end else if (clear_start) begin
      cfg_write <= 1'b1;
      cfg_addr  <= 4'd7;
      cfg_wdata <= 32'd1;
      cfg_slice <= '0;
    end else begin
      cfg_write <= request_write;
      cfg_addr  <= request_addr[3:0];
      cfg_wdata <= request_wdata;
      cfg_slice <= request_addr[5:4];
    end
  end

  rsm_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (local_read || read_done || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      core_rdata <= '0;
    end else if (read_done) begin
      core_rdata <= cfg_rdata[32*cfg_slice +: 32];
    end else begin
      core_rdata <= read_value;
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

  // A slice answers a register read in the second cycle after the read is on its pins.
  for (genvar s = 0; s < 4; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen_q)
                     $past(cfg_valid[s] && !cfg_write, 2) |-> cfg_rvalid[s]);
  end

endmodule
