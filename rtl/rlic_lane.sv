module rlic_lane #(
  // verilator lint_off UNUSEDPARAM
  parameter int LANE = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_valid,
  output logic        start_ready,
  input  logic [7:0]  start_tag,
  input  logic [5:0]  start_user,
  input  logic [2:0]  start_ring,
  input  logic [1:0]  start_subpacket,
  input  logic [1:0]  start_region,
  input  logic        start_release,
  input  logic [41:0] start_long_code,
  input  logic [15:0] start_pn_i,
  input  logic [15:0] start_pn_q,

  output logic        ctx_req,
  output logic [8:0]  ctx_addr,
  input  logic        ctx_gnt,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] ctx_rdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        ctx_loaded,
  output logic [5:0]  ctx_loaded_user,

  output logic        sym_req,
  output logic [8:0]  sym_addr,
  input  logic        sym_gnt,
  input  logic [63:0] sym_rdata,

  output logic        region_busy,
  output logic [1:0]  region,

  output logic        mem_read,
  output logic        mem_write,
  output logic [10:0] mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] mem_rdata,
  input  logic        fence,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [63:0] sts_data,

  output logic        release_valid,
  output logic [5:0]  release_user,
  output logic        busy
);

  // The code states are stepped back two chips a cycle, to chip -34, and the preroll then
  // shifts chips -34 to 2 into the 36-entry delay line, pushing chip -34 out again.
  localparam logic [4:0] BACK_CYCLES = 5'd17;
  localparam logic [5:0] PREROLL_CHIPS = 6'd37;
  localparam logic [14:0] FIRST_CHIP_OFFSET = 15'd34;
  localparam logic [10:0] LAST_CHIP = 11'd2047;
  localparam logic [3:0] SYMBOL_WORDS = 4'd10;
  localparam logic [2:0] LAST_CONTEXT_WORD = 3'd5;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_SETUP,
    PASS_RUN,
    PASS_REPORT
  } pass_state_t;

  pass_state_t pass_state;

  logic [7:0]  pass_tag;
  logic [5:0]  pass_user;
  logic [2:0]  pass_ring;
  logic [1:0]  pass_subpacket;
  logic [1:0]  pass_region;
  logic        pass_release;
  logic [15:0] cycles;

  logic accept;
  logic running;
  logic stop;
  logic last_write;
  logic pass_end;

  logic [4:0]  back_left;
  logic [5:0]  preroll_left;
  logic        preroll_done;
  logic        back_step;
  logic        preroll_start;
  logic        run_step;
  logic        forward_step;
  logic        run_start;

  logic        s0_valid;
  logic [10:0] s0_chip;
  logic [2:0]  frame_phase;
  logic [7:0]  valid_pipe;
  logic [1:0]  read_return;
  logic [10:0] write_chip;
  logic        read_issue;
  logic        write_issue;

  logic       ctx_grant;
  logic [1:0] ctx_pace;
  logic       ctx_pending;
  logic [2:0] ctx_pending_word;
  logic       ctx_return;
  logic [2:0] ctx_return_word;
  logic       ctx_loaded_sent;
  logic       ctx_loaded_next;
  logic       mask_valid;
  logic       ctx_done;
  logic       multiply_active;
  logic [1:0] multiply_index;
  logic [1:0] multiply_finger;

  logic       symbol_grant;
  logic       symbol_fetch;
  logic       symbol_in_range;
  logic       symbol_swap;
  logic       symbol_busy;
  logic       symbol_pending;
  logic       symbol_return;
  logic       symbol_current_valid;
  logic       symbol_next_valid;
  logic [5:0] symbol_fetch_slot;
  logic [3:0] symbol_fetch_left;

  logic generator_enable;
  logic context_enable;
  logic datapath_enable;
  logic generator_clk;
  logic context_clk;
  logic datapath_clk;

  // pass control
  assign accept = start_valid && !busy;
  assign start_ready = !busy;
  assign running = (pass_state == PASS_SETUP) || (pass_state == PASS_RUN);
  assign stop = running && fence;
  assign last_write = (pass_state == PASS_RUN) && mem_write && (write_chip == LAST_CHIP) && !fence;
  assign pass_end = stop || last_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_tag <= '0;
      pass_user <= '0;
      pass_ring <= '0;
      pass_subpacket <= '0;
      pass_region <= '0;
      pass_release <= 1'b0;
    end else if (accept) begin
      pass_tag <= start_tag;
      pass_user <= start_user;
      pass_ring <= start_ring;
      pass_subpacket <= start_subpacket;
      pass_region <= start_region;
      pass_release <= start_release;
    end
  end

  assign region = pass_region;
  assign ctx_loaded_user = pass_user;
  assign release_user = pass_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      busy <= 1'b0;
      region_busy <= 1'b0;
      release_valid <= 1'b0;
      sts_valid <= 1'b0;
      sts_data <= '0;
      cycles <= '0;
    end else begin
      release_valid <= pass_end && pass_release;
      if (running)
        cycles <= cycles + 16'd1;

      if (accept) begin
        pass_state <= PASS_SETUP;
        busy <= 1'b1;
        region_busy <= 1'b1;
        cycles <= 16'd1;
      end

      if (run_start)
        pass_state <= PASS_RUN;

      if ((pass_state == PASS_REPORT) && sts_ready) begin
        pass_state <= PASS_IDLE;
        busy <= 1'b0;
        sts_valid <= 1'b0;
      end

      if (pass_end) begin
        pass_state <= PASS_REPORT;
        region_busy <= 1'b0;
        sts_valid <= 1'b1;
        if (stop)
          sts_data <= {rlic_pkg::STS_FENCED, pass_tag, pass_user, pass_ring, 43'd0};
        else
          sts_data <= {rlic_pkg::STS_DONE, pass_tag, pass_user, pass_ring, 27'd0, cycles};
      end
    end
  end

  // setup sequence
  assign back_step = (pass_state == PASS_SETUP) && (back_left != 5'd0);
  assign preroll_start = (pass_state == PASS_SETUP) && (back_left == 5'd0) && (preroll_left == 6'd0) && !preroll_done
                         && mask_valid && symbol_current_valid && symbol_next_valid;
  assign run_step = s0_valid && (frame_phase == 3'd0) && (s0_chip != 11'd0);
  assign forward_step = (preroll_left != 6'd0) || run_step;
  assign run_start = (pass_state == PASS_SETUP) && preroll_done && ctx_done && !fence;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_left <= '0;
      preroll_left <= '0;
      preroll_done <= 1'b0;
    end else if (accept) begin
      back_left <= BACK_CYCLES;
      preroll_left <= '0;
      preroll_done <= 1'b0;
    end else if (stop) begin
      back_left <= '0;
      preroll_left <= '0;
      preroll_done <= 1'b0;
    end else begin
      if (back_step)
        back_left <= back_left - 5'd1;
      if (preroll_start)
        preroll_left <= PREROLL_CHIPS;
      else if (preroll_left != 6'd0)
        preroll_left <= preroll_left - 6'd1;
      if (preroll_left == 6'd1)
        preroll_done <= 1'b1;
    end
  end

  // chip frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_chip <= '0;
      frame_phase <= '0;
      valid_pipe <= '0;
    end else if (stop || accept) begin
      s0_valid <= 1'b0;
      s0_chip <= '0;
      frame_phase <= '0;
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[6:0], s0_valid};
      if (run_start) begin
        s0_valid <= 1'b1;
        s0_chip <= '0;
        frame_phase <= '0;
      end else if (pass_state == PASS_RUN) begin
        frame_phase <= frame_phase + 3'd1;
        if (frame_phase == 3'd7)
          s0_chip <= s0_chip + 11'd1;
        if ((frame_phase == 3'd7) && (s0_chip == LAST_CHIP))
          s0_valid <= 1'b0;
      end
    end
  end

  // ring memory accesses, read at frame phase 5 and write at frame phase 0
  // A write already on the port in the fence cycle is refused by the arbiter. None is issued after it.
  assign read_issue = s0_valid && (frame_phase == 3'd4) && !fence;
  assign write_issue = valid_pipe[7] && (frame_phase == 3'd7) && !fence;

  // requests to the memories are cleared at a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_read <= 1'b0;
      mem_write <= 1'b0;
      mem_addr <= '0;
      write_chip <= '0;
      read_return <= '0;
    end else begin
      mem_read <= read_issue;
      mem_write <= write_issue;
      if (read_issue)
        mem_addr <= s0_chip;
      else if (write_issue)
        mem_addr <= write_chip;
      if (accept)
        write_chip <= '0;
      else if (mem_write)
        write_chip <= write_chip + 11'd1;
      if (stop)
        read_return <= '0;
      else
        read_return <= {read_return[0], mem_read};
    end
  end

  // context reads, estimate words at least four cycles apart for the gain multiplier
  assign ctx_grant = ctx_req && ctx_gnt;
  assign ctx_loaded_next = !ctx_loaded_sent && ((ctx_grant && (ctx_addr[2:0] == LAST_CONTEXT_WORD)) || pass_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_req <= 1'b0;
      ctx_addr <= '0;
      ctx_pace <= '0;
      ctx_pending <= 1'b0;
      ctx_pending_word <= '0;
      ctx_return <= 1'b0;
      ctx_return_word <= '0;
      ctx_loaded <= 1'b0;
      ctx_loaded_sent <= 1'b0;
    end else begin
      ctx_loaded <= ctx_loaded_next;
      if (accept)
        ctx_loaded_sent <= 1'b0;
      else if (ctx_loaded_next)
        ctx_loaded_sent <= 1'b1;

      if (accept) begin
        ctx_req <= 1'b1;
        ctx_addr <= {start_user, 3'd0};
        ctx_pace <= '0;
      end else if (stop) begin
        ctx_req <= 1'b0;
        ctx_pace <= '0;
      end else if (ctx_grant) begin
        if (ctx_addr[2:0] == LAST_CONTEXT_WORD) begin
          ctx_req <= 1'b0;
        end else begin
          ctx_addr[2:0] <= ctx_addr[2:0] + 3'd1;
          if (ctx_addr[2:0] >= 3'd2) begin
            ctx_req <= 1'b0;
            ctx_pace <= 2'd3;
          end
        end
      end else if (ctx_pace != 2'd0) begin
        ctx_pace <= ctx_pace - 2'd1;
        if (ctx_pace == 2'd1)
          ctx_req <= 1'b1;
      end

      if (stop || accept) begin
        ctx_pending <= 1'b0;
        ctx_return <= 1'b0;
      end else begin
        ctx_pending <= ctx_grant;
        ctx_return <= ctx_pending;
      end
      ctx_pending_word <= ctx_addr[2:0];
      ctx_return_word <= ctx_pending_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
      ctx_done <= 1'b0;
      multiply_active <= 1'b0;
      multiply_index <= '0;
      multiply_finger <= '0;
    end else if (accept || stop) begin
      mask_valid <= 1'b0;
      ctx_done <= 1'b0;
      multiply_active <= 1'b0;
      multiply_index <= '0;
      multiply_finger <= '0;
    end else begin
      if (ctx_return && (ctx_return_word == 3'd0))
        mask_valid <= 1'b1;
      if (ctx_return && (ctx_return_word >= 3'd2)) begin
        multiply_active <= 1'b1;
        multiply_index <= '0;
        multiply_finger <= 2'(ctx_return_word - 3'd2);
      end else if (multiply_active) begin
        multiply_index <= multiply_index + 2'd1;
        if (multiply_index == 2'd3) begin
          multiply_active <= 1'b0;
          if (multiply_finger == 2'd3)
            ctx_done <= 1'b1;
        end
      end
    end
  end

  // symbol words, fetched one at a time in subframe order
  logic [14:0] generator_position;

  assign symbol_grant = sym_req && sym_gnt;
  assign symbol_fetch = running && !fence && !symbol_busy && (symbol_fetch_left != 4'd0)
                        && !(symbol_current_valid && symbol_next_valid);
  assign symbol_in_range = (symbol_fetch_slot != 6'd0) && (symbol_fetch_slot <= 6'd32);
  assign symbol_swap = forward_step && (generator_position[7:0] == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sym_req <= 1'b0;
      sym_addr <= '0;
      symbol_busy <= 1'b0;
      symbol_pending <= 1'b0;
      symbol_return <= 1'b0;
      symbol_current_valid <= 1'b0;
      symbol_next_valid <= 1'b0;
      symbol_fetch_slot <= '0;
      symbol_fetch_left <= '0;
    end else if (accept) begin
      sym_req <= 1'b0;
      symbol_busy <= 1'b0;
      symbol_pending <= 1'b0;
      symbol_return <= 1'b0;
      symbol_current_valid <= 1'b0;
      symbol_next_valid <= 1'b0;
      symbol_fetch_slot <= {1'b0, start_ring[1:0], 3'd0};
      symbol_fetch_left <= SYMBOL_WORDS;
    end else if (stop) begin
      sym_req <= 1'b0;
      symbol_busy <= 1'b0;
      symbol_pending <= 1'b0;
      symbol_return <= 1'b0;
      symbol_fetch_left <= '0;
    end else begin
      symbol_pending <= symbol_grant;
      symbol_return <= symbol_pending;
      if (symbol_grant)
        sym_req <= 1'b0;

      if (symbol_fetch && symbol_in_range) begin
        sym_req <= 1'b1;
        sym_addr <= {pass_region, pass_subpacket, 5'(symbol_fetch_slot - 6'd1)};
        symbol_busy <= 1'b1;
      end

      if ((symbol_fetch && !symbol_in_range) || symbol_return) begin
        symbol_busy <= 1'b0;
        symbol_fetch_slot <= symbol_fetch_slot + 6'd1;
        symbol_fetch_left <= symbol_fetch_left - 4'd1;
        if (!symbol_current_valid)
          symbol_current_valid <= 1'b1;
        else
          symbol_next_valid <= 1'b1;
      end

      if (symbol_swap)
        symbol_next_valid <= 1'b0;
    end
  end

  // clock gates
  assign generator_enable = accept || back_step || forward_step;
  assign context_enable = ctx_return || multiply_active || symbol_return || symbol_swap;
  assign datapath_enable = (pass_state == PASS_RUN);

  rlic_clock_gate u_generator_gate (
    .clk(clk),
    .enable(generator_enable),
    .test_enable(scan_en),
    .gated_clk(generator_clk)
  );

  rlic_clock_gate u_context_gate (
    .clk(clk),
    .enable(context_enable),
    .test_enable(scan_en),
    .gated_clk(context_clk)
  );

  rlic_clock_gate u_datapath_gate (
    .clk(clk),
    .enable(datapath_enable),
    .test_enable(scan_en),
    .gated_clk(datapath_clk)
  );

  // context registers and gain scaling
  logic [41:0]       long_mask;
  logic [7:0]        gain_scale;
  logic [3:0]        finger_enable;
  logic [3:0][7:0]   finger_delay;
  logic [3:0][11:0]  estimate_word;
  logic [63:0]       symbol_current;
  logic [63:0]       symbol_next;
  logic signed [13:0] gain [4][4];

  logic signed [11:0] estimate;
  logic signed [19:0] gain_product;
  logic signed [13:0] scaled_gain;

  assign estimate = $signed(estimate_word[multiply_index]);
  assign gain_product = 20'(estimate) * 20'($signed({1'b0, gain_scale}));
  assign scaled_gain = finger_enable[multiply_finger] ? 14'(gain_product >>> 6) : 14'sd0;

  always_ff @(posedge context_clk) begin
    if (ctx_return) begin
      if (ctx_return_word == 3'd0) begin
        long_mask <= ctx_rdata[41:0];
        gain_scale <= ctx_rdata[49:42];
        finger_enable <= ctx_rdata[53:50];
      end else if (ctx_return_word == 3'd1) begin
        finger_delay <= ctx_rdata[31:0];
      end else begin
        estimate_word <= ctx_rdata[47:0];
      end
    end

    for (int f = 0; f < 4; f++) begin
      for (int k = 0; k < 4; k++) begin
        if (multiply_active && (multiply_finger == 2'(f)) && (multiply_index == 2'(k)))
          gain[f][k] <= scaled_gain;
      end
    end

    if (symbol_return) begin
      if (!symbol_current_valid)
        symbol_current <= sym_rdata;
      else
        symbol_next <= sym_rdata;
    end else if (symbol_swap) begin
      symbol_current <= symbol_next;
    end
  end

  // code generators and delay line of spread chips, entry 35 newest, each {valid, I sign, Q sign}
  logic [41:0]      generator_long;
  logic [15:0]      generator_pn_i;
  logic [15:0]      generator_pn_q;
  logic [35:0][2:0] delay_line;
  logic             chip_valid;
  logic             chip_common;
  logic [2:0]       generated_chip;

  assign chip_valid = (generator_position[14:13] == 2'b00);
  assign chip_common = symbol_current[generator_position[7:2]] ^ generator_position[1]
                       ^ rlic_pkg::long_code_out(generator_long, long_mask);
  assign generated_chip = {chip_valid, chip_common ^ rlic_pkg::pn_out(generator_pn_i), chip_common ^ rlic_pkg::pn_out(generator_pn_q)};

  always_ff @(posedge generator_clk) begin
    delay_line <= {generated_chip, delay_line[35:1]};
    if (accept) begin
      generator_long <= start_long_code;
      generator_pn_i <= start_pn_i;
      generator_pn_q <= start_pn_q;
      generator_position <= {2'b00, start_ring[1:0], 11'd0} - FIRST_CHIP_OFFSET;
    end else if (back_step) begin
      generator_long <= rlic_pkg::long_code_back(rlic_pkg::long_code_back(generator_long));
      generator_pn_i <= rlic_pkg::pn_back(rlic_pkg::pn_back(generator_pn_i, rlic_pkg::PN_I_TAPS), rlic_pkg::PN_I_TAPS);
      generator_pn_q <= rlic_pkg::pn_back(rlic_pkg::pn_back(generator_pn_q, rlic_pkg::PN_Q_TAPS), rlic_pkg::PN_Q_TAPS);
    end else begin
      generator_long <= rlic_pkg::long_code_step(generator_long);
      generator_pn_i <= rlic_pkg::pn_step(generator_pn_i, rlic_pkg::PN_I_TAPS);
      generator_pn_q <= rlic_pkg::pn_step(generator_pn_q, rlic_pkg::PN_Q_TAPS);
      generator_position <= generator_position + 15'd1;
    end
  end

  // stage 0: window offset and eighth-chip remainder, 256 + 4p - D
  logic [7:0] item_delay;
  logic [8:0] item_offset;
  logic [5:0] s0_index;
  logic [2:0] s0_remainder;

  assign item_delay = finger_delay[frame_phase[1:0]];
  assign item_offset = 9'd256 + {6'd0, frame_phase[2], 2'b00} - {1'b0, item_delay};

  always_ff @(posedge datapath_clk) begin
    s0_index <= item_offset[8:3];
    s0_remainder <= item_offset[2:0];
  end

  // stage 1: four chips K-1 .. K+2 from the delay line
  logic [66:0][2:0] select_padded;
  logic [34:0][2:0] select_32;
  logic [18:0][2:0] select_16;
  logic [10:0][2:0] select_8;
  logic [6:0][2:0]  select_4;
  logic [4:0][2:0]  select_2;
  logic [3:0][2:0]  select_1;
  logic [3:0][2:0]  s1_window;
  logic [2:0]       s1_remainder;

  assign select_padded = {93'd0, delay_line};

  always_comb begin
    for (int e = 0; e < 35; e++)
      select_32[e] = s0_index[5] ? select_padded[e + 32] : select_padded[e];
    for (int e = 0; e < 19; e++)
      select_16[e] = s0_index[4] ? select_32[e + 16] : select_32[e];
    for (int e = 0; e < 11; e++)
      select_8[e] = s0_index[3] ? select_16[e + 8] : select_16[e];
    for (int e = 0; e < 7; e++)
      select_4[e] = s0_index[2] ? select_8[e + 4] : select_8[e];
    for (int e = 0; e < 5; e++)
      select_2[e] = s0_index[1] ? select_4[e + 2] : select_4[e];
    for (int e = 0; e < 4; e++)
      select_1[e] = s0_index[0] ? select_2[e + 1] : select_2[e];
  end

  always_ff @(posedge datapath_clk) begin
    s1_window <= select_1;
    s1_remainder <= s0_remainder;
  end

  // stage 2: signed filter taps, summed in pairs
  function automatic logic signed [8:0] shaped_term(input logic [1:0] j, input logic [2:0] r, input logic chip_is_valid,
                                                    input logic negative);
    logic signed [7:0] tap;
    tap = rlic_pkg::filter_tap(j, r);
    if (!chip_is_valid)
      return 9'sd0;
    if (negative)
      return -9'(tap);
    return 9'(tap);
  endfunction

  logic signed [8:0] s2_pair_i [2];
  logic signed [8:0] s2_pair_q [2];

  always_ff @(posedge datapath_clk) begin
    for (int half = 0; half < 2; half++) begin
      s2_pair_i[half] <= shaped_term(2'(2 * half), s1_remainder, s1_window[2 * half][2], s1_window[2 * half][1])
                         + shaped_term(2'(2 * half + 1), s1_remainder, s1_window[2 * half + 1][2], s1_window[2 * half + 1][1]);
      s2_pair_q[half] <= shaped_term(2'(2 * half), s1_remainder, s1_window[2 * half][2], s1_window[2 * half][0])
                         + shaped_term(2'(2 * half + 1), s1_remainder, s1_window[2 * half + 1][2], s1_window[2 * half + 1][0]);
    end
  end

  // stage 3: shaped sample and the finger's gains
  logic [1:0]         s3_finger;
  logic signed [8:0]  s3_sample_i;
  logic signed [8:0]  s3_sample_q;
  logic signed [13:0] s3_gain [4];

  assign s3_finger = frame_phase[1:0] + 2'd1;

  always_ff @(posedge datapath_clk) begin
    s3_sample_i <= s2_pair_i[0] + s2_pair_i[1];
    s3_sample_q <= s2_pair_q[0] + s2_pair_q[1];
    for (int k = 0; k < 4; k++)
      s3_gain[k] <= gain[s3_finger][k];
  end

  // stage 4: real products, |y| <= 142 and |g| <= 8160 bound each to 22 bits
  logic signed [21:0] s4_product [2][4];

  always_ff @(posedge datapath_clk) begin
    for (int a = 0; a < 2; a++) begin
      s4_product[a][0] <= 22'(s3_sample_i) * 22'(s3_gain[2 * a]);
      s4_product[a][1] <= 22'(s3_sample_q) * 22'(s3_gain[2 * a + 1]);
      s4_product[a][2] <= 22'(s3_sample_i) * 22'(s3_gain[2 * a + 1]);
      s4_product[a][3] <= 22'(s3_sample_q) * 22'(s3_gain[2 * a]);
    end
  end

  // stage 5: complex product per antenna
  logic signed [22:0] s5_sum [4];

  always_ff @(posedge datapath_clk) begin
    for (int a = 0; a < 2; a++) begin
      s5_sum[2 * a] <= 23'(s4_product[a][0]) - 23'(s4_product[a][1]);
      s5_sum[2 * a + 1] <= 23'(s4_product[a][2]) + 23'(s4_product[a][3]);
    end
  end

  // stage 6: sum over fingers, restarted at finger 0 of each phase
  logic               first_finger;
  logic signed [24:0] s6_sum [4];

  assign first_finger = (frame_phase[1:0] == 2'd2);

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 4; i++)
      s6_sum[i] <= (first_finger ? 25'sd0 : s6_sum[i]) + 25'(s5_sum[i]);
  end

  // stage 7: rounded correction (A + 4096) >>> 13, taken from A >>> 12
  logic signed [11:0] s7_correction [4];

  always_ff @(posedge datapath_clk) begin
    for (int i = 0; i < 4; i++)
      s7_correction[i] <= 12'((14'($signed(s6_sum[i][24:12])) + 14'sd1) >>> 1);
  end

  // stage 8: subtract and saturate into the write word
  function automatic logic [7:0] saturate(input logic signed [12:0] value);
    if (value > 13'sd127)
      return 8'h7f;
    if (value < -13'sd128)
      return 8'h80;
    return value[7:0];
  endfunction

  logic [63:0]        stored_word;
  logic [31:0]        stored_half;
  logic [31:0]        result_half;
  logic signed [12:0] difference [4];

  assign stored_half = frame_phase[2] ? stored_word[63:32] : stored_word[31:0];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      difference[i] = 13'($signed(stored_half[8 * i +: 8])) - 13'(s7_correction[i]);
      result_half[8 * i +: 8] = saturate(difference[i]);
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (read_return[1])
      stored_word <= mem_rdata;
    if (frame_phase[1:0] == 2'd3) begin
      if (frame_phase[2])
        mem_wdata[63:32] <= result_half;
      else
        mem_wdata[31:0] <= result_half;
    end
  end

endmodule
