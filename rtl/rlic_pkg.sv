package rlic_pkg;

  localparam int SLOT_CHIPS = 2048;
  localparam int RING_MEMORIES = 8;
  localparam int USERS = 64;

  // code generator feedback taps
  localparam logic [41:0] LONG_CODE_TAPS = 42'h0a8e6f04ef;
  localparam logic [14:0] PN_I_TAPS = 15'h23a1;
  localparam logic [14:0] PN_Q_TAPS = 15'h1c79;

  // short PN register value at the start of the run of 14 zeros
  localparam logic [14:0] PN_RUN_START = 15'h4000;

  // command opcodes
  localparam logic [3:0] OP_CONTEXT = 4'd1;
  localparam logic [3:0] OP_CANCEL = 4'd2;
  localparam logic [3:0] OP_REESTIMATE = 4'd3;
  localparam logic [3:0] OP_TIMING = 4'd4;

  // status types
  localparam logic [3:0] STS_DONE = 4'd1;
  localparam logic [3:0] STS_FENCED = 4'd2;
  localparam logic [3:0] STS_REFUSED = 4'd3;
  localparam logic [3:0] STS_TIMING_ECHO = 4'd4;
  localparam logic [3:0] STS_ESTIMATES = 4'd5;
  localparam logic [3:0] STS_INGRESS_RESET = 4'd6;

  // refusal reasons
  localparam logic [3:0] REFUSE_NOT_READY = 4'd1;
  localparam logic [3:0] REFUSE_NO_SYMBOLS = 4'd2;
  localparam logic [3:0] REFUSE_BAD_PACKET = 4'd3;
  localparam logic [3:0] REFUSE_TIMING = 4'd4;
  localparam logic [3:0] REFUSE_BAD_SYMBOLS = 4'd6;

  function automatic logic [41:0] long_code_step(input logic [41:0] state);
    logic feedback;
    feedback = ^(state & LONG_CODE_TAPS);
    return {feedback, state[41:1]};
  endfunction

  function automatic logic [41:0] long_code_back(input logic [41:0] state);
    logic oldest;
    oldest = state[41] ^ (^(state[40:0] & LONG_CODE_TAPS[41:1]));
    return {state[40:0], oldest};
  endfunction

  function automatic logic long_code_out(input logic [41:0] state, input logic [41:0] mask);
    return ^(state & mask);
  endfunction

  function automatic logic [14:0] pn_register_step(input logic [14:0] state, input logic [14:0] taps);
    logic feedback;
    feedback = ^(state & taps);
    return {feedback, state[14:1]};
  endfunction

  function automatic logic [14:0] pn_register_back(input logic [14:0] state, input logic [14:0] taps);
    logic oldest;
    oldest = state[14] ^ (^(state[13:0] & taps[14:1]));
    return {state[13:0], oldest};
  endfunction

  // bit 15 is the insert flag that stretches the run of 14 zeros to 15
  function automatic logic [15:0] pn_step(input logic [15:0] state, input logic [14:0] taps);
    if (!state[15] && state[14:0] == PN_RUN_START)
      return {1'b1, state[14:0]};
    return {1'b0, pn_register_step(state[14:0], taps)};
  endfunction

  function automatic logic [15:0] pn_back(input logic [15:0] state, input logic [14:0] taps);
    if (state[15])
      return {1'b0, state[14:0]};
    if (state[14:0] == pn_register_step(PN_RUN_START, taps))
      return {1'b1, PN_RUN_START};
    return {1'b0, pn_register_back(state[14:0], taps)};
  endfunction

  function automatic logic pn_out(input logic [15:0] state);
    return !state[15] && state[0];
  endfunction

  // pulse-shaping taps, row j for chip K - 1 + j, column r for the eighth-chip remainder
  function automatic logic signed [7:0] filter_tap(input logic [1:0] j, input logic [2:0] r);
    logic signed [7:0] value;
    case ({j, r})
      5'b00_000: value = 8'sd0;
      5'b00_001: value = -8'sd5;
      5'b00_010: value = -8'sd6;
      5'b00_011: value = -8'sd5;
      5'b00_100: value = -8'sd3;
      5'b00_101: value = -8'sd2;
      5'b00_110: value = -8'sd1;
      5'b00_111: value = 8'sd0;
      5'b01_000: value = 8'sd127;
      5'b01_001: value = 8'sd122;
      5'b01_010: value = 8'sd110;
      5'b01_011: value = 8'sd90;
      5'b01_100: value = 8'sd68;
      5'b01_101: value = 8'sd45;
      5'b01_110: value = 8'sd25;
      5'b01_111: value = 8'sd10;
      5'b10_000: value = 8'sd0;
      5'b10_001: value = 8'sd10;
      5'b10_010: value = 8'sd25;
      5'b10_011: value = 8'sd45;
      5'b10_100: value = 8'sd68;
      5'b10_101: value = 8'sd90;
      5'b10_110: value = 8'sd110;
      5'b10_111: value = 8'sd122;
      5'b11_000: value = 8'sd0;
      5'b11_001: value = 8'sd0;
      5'b11_010: value = -8'sd1;
      5'b11_011: value = -8'sd2;
      5'b11_100: value = -8'sd3;
      5'b11_101: value = -8'sd5;
      5'b11_110: value = -8'sd6;
      default: value = -8'sd5;
    endcase
    return value;
  endfunction

endpackage
