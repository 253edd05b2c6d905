package rsm_bench_pkg;

  // ACK KINDS
  localparam int KIND_NONE      = 0;
  localparam int KIND_ACK       = 1;
  localparam int KIND_DUP       = 2;
  localparam int KIND_NACK_SEQ  = 3;
  localparam int KIND_NACK_DROP = 4;
  localparam int KIND_NACK_ERR  = 5;
  localparam int KIND_INIT_DONE = 6;

  // REGISTERS
  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h004;
  localparam bit [11:0] REG_TIMEOUT       = 12'h008;
  localparam bit [11:0] REG_RETRIES       = 12'h00C;
  localparam bit [11:0] REG_ERR_STATUS    = 12'h010;
  localparam bit [11:0] REG_PEER_INIT_ARG = 12'h014;
  localparam bit [11:0] REG_PEER_INIT     = 12'h018;
  localparam bit [11:0] REG_STATUS        = 12'h01C;
  localparam bit [11:0] REG_TIMEOUT_NACKS = 12'h020;
  localparam bit [11:0] REG_EXPIRES       = 12'h024;
  localparam bit [11:0] REG_ACK_WORDS     = 12'h028;
  localparam bit [11:0] REG_DESC_IN       = 12'h02C;
  localparam bit [11:0] REG_SLICE_BASE    = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h52534D01;

  // SLICE REGISTERS
  localparam int SLICE_DESC       = 0;
  localparam int SLICE_ACKS       = 1;
  localparam int SLICE_DUPS       = 2;
  localparam int SLICE_NACKS      = 3;
  localparam int SLICE_COMPLETED  = 4;
  localparam int SLICE_EXPIRED    = 5;
  localparam int SLICE_ERRORS     = 6;
  localparam int SLICE_ERR_STATUS = 7;

  // SIZES
  localparam int SLOTS        = 8;
  localparam int WINDOW       = 256;
  localparam int SWEEP_CYCLES = 512;
  localparam int INIT_CYCLES  = 256;

  typedef struct {
    bit [7:0]  peer;
    bit [15:0] psn;
    bit [15:0] msn;
    bit [23:0] offset;
    bit [15:0] length;
    bit [23:0] msg_len;
    bit [23:0] reserved;
  } desc_t;

  function automatic bit [127:0] desc_pack(desc_t d);
    return {d.reserved, d.msg_len, d.length, d.offset, d.msn, d.psn, d.peer};
  endfunction

  function automatic desc_t desc_make(int peer, int psn, int msn, int offset, int length, int msg_len);
    desc_t d;
    d.peer     = peer[7:0];
    d.psn      = psn[15:0];
    d.msn      = msn[15:0];
    d.offset   = offset[23:0];
    d.length   = length[15:0];
    d.msg_len  = msg_len[23:0];
    d.reserved = '0;
    return d;
  endfunction

  function automatic bit desc_malformed(desc_t d);
    bit [24:0] sum;
    sum = {1'b0, d.offset} + {9'b0, d.length};
    return d.length == 0 || sum > {1'b0, d.msg_len} || d.reserved != 0;
  endfunction

  function automatic string desc_text(desc_t d);
    return $sformatf("peer %0d psn %0d msn %0d offset %0d length %0d msg_len %0d%s", d.peer, d.psn, d.msn,
                     d.offset, d.length, d.msg_len, d.reserved != 0 ? string'(" reserved set") : string'(""));
  endfunction

  // PEER HASH
  function automatic int slice_of(int peer);
    bit [7:0] p;
    p = peer[7:0];
    return int'(p[1:0] ^ p[3:2] ^ p[5:4] ^ p[7:6]);
  endfunction

  function automatic int local_of(int peer);
    return (peer >> 2) & 63;
  endfunction

  function automatic int peer_of(int slice, int local_peer);
    bit [5:0] l;
    bit [1:0] s;
    l = local_peer[5:0];
    s = slice[1:0];
    return int'({l, s ^ l[1:0] ^ l[3:2] ^ l[5:4]});
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_NONE:      return "none";
      KIND_ACK:       return "ACK";
      KIND_DUP:       return "DUP";
      KIND_NACK_SEQ:  return "NACK_SEQ";
      KIND_NACK_DROP: return "NACK_DROP";
      KIND_NACK_ERR:  return "NACK_ERR";
      KIND_INIT_DONE: return "INIT_DONE";
      default:        return $sformatf("kind %0d", kind);
    endcase
  endfunction

  // Own generator, so that both simulators and every start state draw the same stimulus.
  class rsm_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
      if (state == 0) begin
        state = 64'h1;
      end
      void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      bit [31:0] value;
      value = next();
      if (n <= 1) begin
        return 0;
      end
      return int'(value % 32'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

endpackage
