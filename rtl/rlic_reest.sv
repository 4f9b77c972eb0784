module rlic_reest
  import rlic_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_valid,
  output logic        start_ready,
  input  logic [7:0]  start_tag,
  input  logic [5:0]  start_user,
  input  logic [2:0]  start_ring,
  input  logic [41:0] start_long_code,
  input  logic [15:0] start_pn_i,
  input  logic [15:0] start_pn_q,

  output logic        ctx_req,
  output logic [8:0]  ctx_addr,
  input  logic        ctx_gnt,
  input  logic [63:0] ctx_rdata,
  output logic        ctx_loaded,
  output logic [5:0]  ctx_loaded_user,

  output logic        mem_req,
  output logic [10:0] mem_addr,
  input  logic        mem_gnt,
  input  logic [63:0] mem_rdata,

  input  logic        fence,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [63:0] sts_data,
  output logic        sts_last,

  output logic        busy
);

  localparam int FINGERS = 4;
  localparam int ANTENNAS = 2;
  localparam int HISTORY = 33;

  typedef enum logic [2:0] {
    PASS_IDLE,
    PASS_CONTEXT,
    PASS_READ,
    PASS_DRAIN,
    PASS_SEND
  } pass_state_t;

  pass_state_t pass_state;

  logic        start_accept;
  logic        fence_taken;
  logic [7:0]  pass_tag;
  logic [5:0]  pass_user;
  logic [2:0]  pass_ring;
  logic        fenced;

  assign start_ready = !busy;
  assign start_accept = start_valid & !busy;
  assign fence_taken = fence && (pass_state == PASS_CONTEXT || pass_state == PASS_READ);
  assign ctx_loaded_user = pass_user;

  // context reads, words 0 and 1 of the user

  logic       ctx_word;
  logic [1:0] ctx_return;
  logic [1:0] ctx_return_word;
  logic       context_load;
  logic       context_clk;

  assign ctx_addr = {pass_user, 2'd0, ctx_word};
  assign context_load = ctx_return[1] && pass_state == PASS_CONTEXT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_return <= '0;
      ctx_return_word <= '0;
    end else begin
      ctx_return <= {ctx_return[0] & !fence_taken, ctx_req & ctx_gnt & !fence_taken};
      ctx_return_word <= {ctx_return_word[0], ctx_word};
    end
  end

  rlic_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_load),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  logic [41:0]         mask;
  logic [FINGERS-1:0]  finger_enable;
  logic [5:0]          offset [FINGERS];
  logic [FINGERS-1:0]  phase;
  logic [6:0]          half_chips [FINGERS];

  // half-chip offset (D + 2) >> 2 gives a word offset and a phase
  always_comb begin
    for (int f = 0; f < FINGERS; f++)
      half_chips[f] = 7'(({1'b0, ctx_rdata[8*f +: 8]} + 9'd2) >> 2);
  end

  always_ff @(posedge context_clk) begin
    if (ctx_return_word[1] == 1'b0) begin
      mask <= ctx_rdata[41:0];
      finger_enable <= ctx_rdata[53:50];
    end else begin
      for (int f = 0; f < FINGERS; f++) begin
        offset[f] <= half_chips[f][6:1];
        phase[f] <= half_chips[f][0];
      end
    end
  end

  // ring memory reads, several in flight

  logic [1:0]  mem_return;
  logic        word_arrives;
  logic [10:0] word_index;

  assign word_arrives = mem_return[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mem_return <= '0;
    else
      mem_return <= {mem_return[0] & !fence_taken, mem_req & mem_gnt & !fence_taken};
  end

  // pass control

  logic        pipeline_empty;
  logic        word_valid;
  logic        sum_valid;
  logic [4:0]  send_index;
  logic        sts_load;

  assign pipeline_empty = mem_return == 2'd0 && !word_valid && !sum_valid;
  assign sts_load = !sts_valid | sts_ready;

  // the ring and context requests are cleared at a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      busy <= 1'b0;
      fenced <= 1'b0;
      ctx_req <= 1'b0;
      ctx_word <= 1'b0;
      ctx_loaded <= 1'b0;
      mem_req <= 1'b0;
      mem_addr <= '0;
      word_index <= '0;
      send_index <= '0;
    end else begin
      ctx_loaded <= 1'b0;
      case (pass_state)
        PASS_IDLE:
          if (start_accept) begin
            pass_state <= PASS_CONTEXT;
            busy <= 1'b1;
            fenced <= 1'b0;
            ctx_req <= 1'b1;
            ctx_word <= 1'b0;
            mem_addr <= '0;
            word_index <= '0;
            send_index <= '0;
          end
        PASS_CONTEXT:
          if (fence_taken) begin
            pass_state <= PASS_SEND;
            fenced <= 1'b1;
            ctx_req <= 1'b0;
            ctx_loaded <= 1'b1;
          end else begin
            if (ctx_req && ctx_gnt) begin
              ctx_word <= 1'b1;
              if (ctx_word)
                ctx_req <= 1'b0;
            end
            if (context_load && ctx_return_word[1]) begin
              pass_state <= PASS_READ;
              ctx_loaded <= 1'b1;
              mem_req <= 1'b1;
            end
          end
        PASS_READ:
          if (fence_taken) begin
            pass_state <= PASS_SEND;
            fenced <= 1'b1;
            mem_req <= 1'b0;
          end else if (mem_req && mem_gnt) begin
            mem_addr <= mem_addr + 11'd1;
            if (mem_addr == 11'd2047) begin
              mem_req <= 1'b0;
              pass_state <= PASS_DRAIN;
            end
          end
        PASS_DRAIN:
          if (pipeline_empty)
            pass_state <= PASS_SEND;
        default:
          if (sts_valid && sts_ready && sts_last) begin
            pass_state <= PASS_IDLE;
            busy <= 1'b0;
          end else if (sts_load && !(sts_valid && sts_last)) begin
            send_index <= send_index + 5'd1;
          end
      endcase
      if (word_arrives)
        word_index <= word_index + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_accept) begin
      pass_tag <= start_tag;
      pass_user <= start_user;
      pass_ring <= start_ring;
    end
  end

  // datapath, clocked only while the pass loads, reads or accumulates

  logic datapath_enable;
  logic datapath_clk;

  assign datapath_enable = start_accept | word_arrives | word_valid | sum_valid;

  rlic_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // pilot chips from the stored code states, one step a word

  logic [41:0] long_code;
  logic [15:0] pn_i;
  logic [15:0] pn_q;
  logic        chip_long;
  logic [1:0]  pilot [HISTORY];

  assign chip_long = long_code_out(long_code, mask);

  always_ff @(posedge datapath_clk) begin
    if (start_accept) begin
      long_code <= start_long_code;
      pn_i <= start_pn_i;
      pn_q <= start_pn_q;
    end else if (word_arrives) begin
      long_code <= long_code_step(long_code);
      pn_i <= pn_step(pn_i, PN_I_TAPS);
      pn_q <= pn_step(pn_q, PN_Q_TAPS);
    end
  end

  // pilot[k] holds {cQ, cI} of chip word_index - k once the word is registered
  always_ff @(posedge datapath_clk) begin
    if (word_arrives) begin
      pilot[0] <= {chip_long ^ pn_out(pn_q), chip_long ^ pn_out(pn_i)};
      for (int k = 1; k < HISTORY; k++)
        pilot[k] <= pilot[k-1];
    end
  end

  // word stage

  logic [63:0]        word_data;
  logic [FINGERS-1:0] word_use;
  logic [FINGERS-1:0] word_half;
  logic [10:0]        word_chip [FINGERS];

  always_comb begin
    for (int f = 0; f < FINGERS; f++)
      word_chip[f] = word_index - {5'd0, offset[f]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_use <= '0;
    end else begin
      word_valid <= word_arrives & !fence_taken;
      for (int f = 0; f < FINGERS; f++)
        word_use[f] <= word_arrives && !fence_taken && finger_enable[f] && word_index >= {5'd0, offset[f]};
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (word_arrives) begin
      word_data <= mem_rdata;
      for (int f = 0; f < FINGERS; f++)
        word_half[f] <= word_chip[f][10];
    end
  end

  // sum stage: xI + xQ and xQ - xI for each phase and antenna

  logic signed [8:0]  sample_sum [2][ANTENNAS];
  logic signed [8:0]  sample_difference [2][ANTENNAS];
  logic [1:0]         sum_pilot [FINGERS];
  logic [FINGERS-1:0] sum_use;
  logic [FINGERS-1:0] sum_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_use <= '0;
    end else begin
      sum_valid <= word_valid & !fence_taken;
      sum_use <= fence_taken ? '0 : word_use;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (word_valid) begin
      for (int p = 0; p < 2; p++) begin
        for (int a = 0; a < ANTENNAS; a++) begin
          sample_sum[p][a] <= 9'($signed(word_data[32*p + 16*a +: 8])) + 9'($signed(word_data[32*p + 16*a + 8 +: 8]));
          sample_difference[p][a] <= 9'($signed(word_data[32*p + 16*a + 8 +: 8])) - 9'($signed(word_data[32*p + 16*a +: 8]));
        end
      end
      for (int f = 0; f < FINGERS; f++) begin
        sum_pilot[f] <= pilot[offset[f]];
        sum_half[f] <= word_half[f];
      end
    end
  end

  // accumulate stage
  // With pilot signs cI and cQ, I takes S or D as cI ^ cQ selects and is negated by cQ, and Q takes the other,
  // negated by cI. The negation is an inversion with the carry into the accumulator.

  logic signed [19:0] accumulator_i [FINGERS][ANTENNAS][2];
  logic signed [19:0] accumulator_q [FINGERS][ANTENNAS][2];
  logic signed [8:0]  term_i [FINGERS][ANTENNAS];
  logic signed [8:0]  term_q [FINGERS][ANTENNAS];
  logic signed [19:0] total_i [FINGERS][ANTENNAS];
  logic signed [19:0] total_q [FINGERS][ANTENNAS];

  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        logic swap;
        logic negate_i;
        logic negate_q;
        logic signed [8:0] sum;
        logic signed [8:0] difference;
        logic signed [8:0] addend_i;
        logic signed [8:0] addend_q;
        swap = sum_pilot[f][0] ^ sum_pilot[f][1];
        negate_i = sum_pilot[f][1];
        negate_q = sum_pilot[f][0];
        sum = sample_sum[phase[f]][a];
        difference = sample_difference[phase[f]][a];
        term_i[f][a] = swap ? difference : sum;
        term_q[f][a] = swap ? sum : difference;
        addend_i = negate_i ? ~term_i[f][a] : term_i[f][a];
        addend_q = negate_q ? ~term_q[f][a] : term_q[f][a];
        total_i[f][a] = accumulator_i[f][a][sum_half[f]] + 20'(addend_i) + 20'(negate_i);
        total_q[f][a] = accumulator_q[f][a][sum_half[f]] + 20'(addend_q) + 20'(negate_q);
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    for (int f = 0; f < FINGERS; f++) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        for (int h = 0; h < 2; h++) begin
          if (start_accept) begin
            accumulator_i[f][a][h] <= '0;
            accumulator_q[f][a][h] <= '0;
          end else if (sum_use[f] && sum_half[f] == h[0]) begin
            accumulator_i[f][a][h] <= total_i[f][a];
            accumulator_q[f][a][h] <= total_q[f][a];
          end
        end
      end
    end
  end

  // estimates packet or fenced word

  logic [1:0] estimate_finger;
  logic       estimate_antenna;
  logic       estimate_half;

  assign {estimate_finger, estimate_antenna, estimate_half} = 4'(send_index - 5'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
      sts_last <= 1'b0;
    end else if (pass_state == PASS_SEND && sts_load) begin
      if (sts_valid && sts_last) begin
        sts_valid <= 1'b0;
        sts_last <= 1'b0;
      end else if (fenced) begin
        sts_valid <= 1'b1;
        sts_data <= {STS_FENCED, pass_tag, pass_user, pass_ring, 3'd0, 1'b1, 39'd0};
        sts_last <= 1'b1;
      end else if (send_index == 5'd0) begin
        sts_valid <= 1'b1;
        sts_data <= {STS_ESTIMATES, pass_tag, pass_user, pass_ring, 43'd0};
        sts_last <= 1'b0;
      end else begin
        sts_valid <= 1'b1;
        sts_data <= {6'd0, estimate_finger, estimate_antenna, estimate_half, 14'd0,
                     accumulator_q[estimate_finger][estimate_antenna][estimate_half],
                     accumulator_i[estimate_finger][estimate_antenna][estimate_half]};
        sts_last <= send_index == 5'd16;
      end
    end
  end

endmodule
