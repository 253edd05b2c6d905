// Descriptor intake: port skid register, peer-init insertion, peer hash and slice credit steering.
module rsm_top_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         all_up,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,
  output logic         desc_accepted,    // one cycle after each port transfer

  input  logic         command_pending,
  input  logic         command_set,      // the register write that raises command_pending
  input  logic [7:0]   command_peer,
  input  logic [15:0]  command_base,
  input  logic [15:0]  command_head,
  output logic         command_take,

  input  logic         init_done,        // a slice reported the peer init as done
  input  logic [1:0]   init_done_slice,
  input  logic [5:0]   init_done_peer,
  output logic         init_flight,      // a steered peer init has not been reported done
  output logic [1:0]   init_slice,
  output logic [5:0]   init_peer,
  output logic         init_end,         // its done report is in
  input  logic         init_guard,       // the sweeper may still hold expires of that init

  input  logic [3:0]   slice_desc_credit,
  output logic [3:0]   slice_credit,     // registered desc_credit
  output logic [3:0]   spine_valid,
  output logic [103:0] spine_data
);

  localparam int ENTRY = 106;   // {slice, slice descriptor}

  function automatic logic [1:0] peer_slice(input logic [7:0] peer);
    return peer[1:0] ^ peer[3:2] ^ peer[5:4] ^ peer[7:6];
  endfunction

  logic             accept;
  logic             insert;
  logic             in_valid;
  logic [ENTRY-1:0] port_entry;
  logic [ENTRY-1:0] command_entry;
  logic [ENTRY-1:0] in_entry;

  logic             main_valid;
  logic [ENTRY-1:0] main_entry;
  logic             skid_valid;
  logic [ENTRY-1:0] skid_entry;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             skid_valid_next;
  logic             pending_next;

  logic [3:0]       credit_count [4];
  logic [3:0]       credit_ok;
  logic [1:0]       main_slice;
  logic             steer;

  // PORT AND COMMAND FORMAT
  assign port_entry = {peer_slice(desc_data[7:0]),
                       1'b0,
                       (|desc_data[127:104]),
                       desc_data[103:8],
                       desc_data[7:2]};

  assign command_entry = {peer_slice(command_peer),
                          1'b1,
                          1'b0,
                          64'd0,
                          command_head,
                          command_base,
                          command_peer[7:2]};

  // The command goes in only while the port is closed, so every descriptor taken before
  // the register write is ahead of it and every later one behind it. It also waits for
  // the done report of the one before and for the sweeper to let go of it, so one
  // register pair names the peer whose expires are dropped.
  assign accept   = desc_valid && desc_ready;
  assign insert   = command_pending && !desc_ready && !skid_valid && all_up && !init_flight && !init_guard;
  assign in_valid = accept || insert;
  assign in_entry = insert ? command_entry : port_entry;

  assign command_take = insert;

  // SKID REGISTER
  assign main_slice = main_entry[ENTRY-1 -: 2];
  assign steer      = main_valid && credit_ok[main_slice];
  assign main_free  = !main_valid || steer;
  assign main_load  = main_free && (skid_valid || in_valid);
  assign skid_load  = !main_free && in_valid;

  assign skid_valid_next = main_free ? 1'b0 : (skid_valid || in_valid);
  assign pending_next    = (command_pending || command_set) && !insert;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid    <= 1'b0;
      skid_valid    <= 1'b0;
      desc_ready    <= 1'b0;
      desc_accepted <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || in_valid;
      end
      skid_valid    <= skid_valid_next;
      desc_ready    <= all_up && !skid_valid_next && !pending_next;
      desc_accepted <= accept;
    end
  end

  logic main_clk;
  logic skid_clk;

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
      main_entry <= '0;
    end else begin
      main_entry <= skid_valid ? skid_entry : in_entry;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_entry <= '0;
    end else begin
      skid_entry <= in_entry;
    end
  end

  // SLICE CREDITS
  // Each counter starts at zero and the slice grants its eight credits when it is initialised.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
    end else begin
      slice_credit <= slice_desc_credit;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_credit
    logic       sent;
    logic [3:0] count_next;

    assign sent       = steer && (main_slice == 2'(s));
    assign count_next = credit_count[s] + {3'd0, slice_credit[s]} - {3'd0, sent};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_count[s] <= '0;
        credit_ok[s]    <= 1'b0;
      end else begin
        credit_count[s] <= count_next;
        credit_ok[s]    <= (count_next != '0);
      end
    end
  end

  // PEER INIT IN FLIGHT
  logic init_steer;
  logic init_clk;

  assign init_steer = steer && main_entry[103];
  assign init_end   = init_flight && init_done && (init_done_slice == init_slice) && (init_done_peer == init_peer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_flight <= 1'b0;
    end else if (init_steer) begin
      init_flight <= 1'b1;
    end else if (init_end) begin
      init_flight <= 1'b0;
    end
  end

  rsm_clock_gate u_init_gate (
    .clk         (clk),
    .enable      (init_steer || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (!rst_n) begin
      init_slice <= '0;
      init_peer  <= '0;
    end else begin
      init_slice <= main_slice;
      init_peer  <= main_entry[5:0];
    end
  end

  // SPINE BROADCAST
  logic spine_clk;

  rsm_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (steer || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  always_ff @(posedge spine_clk) begin
    if (!rst_n) begin
      spine_data <= '0;
    end else begin
      spine_data <= main_entry[103:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        spine_valid[s] <= steer && (main_slice == 2'(s));
      end
    end
  end

endmodule
