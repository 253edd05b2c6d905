// Memory initialisation after core reset, and the readiness of the top and its slices.
module rsm_top_init (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] slice_credit,   // registered desc_credit of each slice
  output logic       init_active,
  output logic [7:0] init_addr,
  output logic       all_up,
  output logic       re_up
);

  logic [8:0] init_count;
  logic       init_done;
  logic [3:0] slice_up;

  // MEMORY CLEAR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_count <= '0;
    end else if (!init_done) begin
      init_count <= init_count + 1'b1;
    end
  end

  assign init_done   = init_count[8];
  assign init_active = !init_done;
  assign init_addr   = init_count[7:0];

  // SLICE READINESS
  // A slice gives its first descriptor credit when its own memories are clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_up <= '0;
      all_up   <= 1'b0;
      re_up    <= 1'b0;
    end else begin
      slice_up <= slice_up | slice_credit;
      all_up   <= init_done && (&slice_up);
      re_up    <= all_up;
    end
  end

endmodule
