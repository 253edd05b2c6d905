// Index of the lowest set bit of a vector, found as a tree of 16-bit groups.
module rsm_slice_first_one #(
  parameter int GROUPS = 16
) (
  input  logic [16*GROUPS-1:0]         bits,
  output logic                         found,
  output logic [$clog2(GROUPS)+3:0]    index
);

  localparam int GW = $clog2(GROUPS);

  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][3:0] group_index;
  logic [GW-1:0]          group_first;

  function automatic logic [3:0] first_of_16(input logic [15:0] value);
    first_of_16 = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (value[i]) begin
        first_of_16 = 4'(i);
      end
    end
  endfunction

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g]   = |bits[16*g +: 16];
      group_index[g] = first_of_16(bits[16*g +: 16]);
    end
  end

  always_comb begin
    group_first = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group_first = GW'(g);
      end
    end
  end

  assign found = |group_any;
  assign index = {group_first, group_index[group_first]};

endmodule
