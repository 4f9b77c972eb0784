module rlic_ingress
  import rlic_pkg::*;
(
  input  logic        clk_fe,
  input  logic        rst_fe_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  input  logic        fe_slot_start,
  input  logic        fe_subframe_start,

  output logic        wr_valid,
  output logic [2:0]  wr_ring,
  output logic [10:0] wr_addr,
  output logic [63:0] wr_data,

  output logic        slot_start,
  output logic [2:0]  slot_ring,
  output logic [41:0] slot_long_code,
  output logic [15:0] slot_pn_i,
  output logic [15:0] slot_pn_q,
  output logic        slot_codes_valid,
  output logic        slot_prev_valid,
  output logic [2:0]  slot_prev_ring,
  output logic        slot_prev_complete,

  output logic        fill_abort,
  output logic [2:0]  fill_abort_ring,

  input  logic        timing_valid,
  output logic        timing_ready,
  input  logic [7:0]  timing_tag,
  input  logic [2:0]  timing_ring,
  input  logic [41:0] timing_long_code,
  input  logic [15:0] timing_pn_i,
  input  logic [15:0] timing_pn_q,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [63:0] sts_data,
  output logic        sts_last
);

  localparam int FIFO_DEPTH = 8;
  localparam int EVENT_DEPTH = 4;

  localparam logic [1:0] EVENT_REFUSAL = 2'd0;
  localparam logic [1:0] EVENT_ECHO = 2'd1;
  localparam logic [1:0] EVENT_RESET = 2'd2;

  // front-end reset, also asserted by the core reset

  logic fe_reset_source_n;
  logic fe_reset_n;
  logic fe_alive;

  assign fe_reset_source_n = rst_fe_n & rst_core_n;

  rlic_reset_sync u_fe_reset_sync (
    .clk(clk_fe),
    .rst_n(fe_reset_source_n),
    .test_mode(test_mode),
    .rst_sync_n(fe_reset_n)
  );

  // The core half samples this register rather than the reset net, so the crossing starts at a flop of clk_fe.
  // It rises one cycle before the first FIFO write can move the write pointer.
  always_ff @(posedge clk_fe or negedge fe_reset_n) begin
    if (!fe_reset_n)
      fe_alive <= 1'b0;
    else
      fe_alive <= 1'b1;
  end

  // sample register

  logic        fe_sample_valid;
  logic [31:0] fe_sample_data;
  logic        fe_sample_slot;
  logic        fe_sample_subframe;

  always_ff @(posedge clk_fe or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      fe_sample_valid <= 1'b0;
      fe_sample_slot <= 1'b0;
      fe_sample_subframe <= 1'b0;
    end else begin
      fe_sample_valid <= fe_valid;
      fe_sample_slot <= fe_valid & fe_slot_start;
      fe_sample_subframe <= fe_valid & fe_subframe_start;
    end
  end

  always_ff @(posedge clk_fe) begin
    if (fe_valid)
      fe_sample_data <= fe_data;
  end

  // fifo write side

  logic [34:0] fifo_storage [FIFO_DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_pointer_gray;
  logic [3:0]  read_pointer_gray;
  logic [3:0]  read_pointer_gray_fe;
  logic        fifo_full;
  logic        fifo_write;
  logic        sample_lost;

  rlic_sync #(
    .WIDTH(4),
    .STAGES(2)
  ) u_read_pointer_sync (
    .clk(clk_fe),
    .rst_n(fe_reset_n),
    .d(read_pointer_gray),
    .q(read_pointer_gray_fe)
  );

  assign fifo_full = write_pointer_gray == {~read_pointer_gray_fe[3:2], read_pointer_gray_fe[1:0]};
  assign fifo_write = fe_sample_valid & !fifo_full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge clk_fe or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      sample_lost <= 1'b0;
    end else begin
      if (fifo_write) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[3:1]};
      end
      if (fifo_write)
        sample_lost <= 1'b0;
      else if (fe_sample_valid)
        sample_lost <= 1'b1;
    end
  end

  // an overflow is reported with the next sample that fits
  always_ff @(posedge clk_fe) begin
    if (fifo_write)
      fifo_storage[write_pointer[2:0]] <= {sample_lost, fe_sample_subframe, fe_sample_slot, fe_sample_data};
  end

  // core reset and the front-end reset seen from the core

  logic core_reset_n;
  logic fe_running;
  logic core_clear;

  rlic_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  // The front-end reset clears the core half through two stages while the write pointer takes three, so the
  // clear is in force before any bit of a cleared write pointer reaches the read side.
  rlic_sync #(
    .WIDTH(1),
    .STAGES(2)
  ) u_fe_reset_to_core (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .d(fe_alive),
    .q(fe_running)
  );

  assign core_clear = !fe_running;

  // fifo read side

  logic [3:0]  write_pointer_gray_core;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic        fifo_read;

  rlic_sync #(
    .WIDTH(4),
    .STAGES(3)
  ) u_write_pointer_sync (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .d(write_pointer_gray),
    .q(write_pointer_gray_core)
  );

  assign fifo_read = !core_clear && read_pointer_gray != write_pointer_gray_core;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (core_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else if (fifo_read) begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ {1'b0, read_pointer_next[3:1]};
    end
  end

  // core sample register

  logic        sample_valid;
  logic        sample_lost_seen;
  logic        sample_subframe;
  logic        sample_slot;
  logic [31:0] sample_data;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n)
      sample_valid <= 1'b0;
    else
      sample_valid <= fifo_read;
  end

  always_ff @(posedge clk_core) begin
    if (fifo_read)
      {sample_lost_seen, sample_subframe, sample_slot, sample_data} <= fifo_storage[read_pointer[2:0]];
  end

  // slot and chip decisions

  logic        filling;
  logic [11:0] chip_count;
  logic        half_chip;
  logic [31:0] phase0_data;
  logic        interrupted;
  logic        codes_valid;
  logic [41:0] long_code;
  logic [15:0] pn_i;
  logic [15:0] pn_q;

  logic        waiting;
  logic [7:0]  waiting_tag;
  logic [2:0]  waiting_ring;
  logic [41:0] waiting_long_code;
  logic [15:0] waiting_pn_i;
  logic [15:0] waiting_pn_q;

  logic        slot_event;
  logic        chip_sample;
  logic        slot_full;
  logic        chip_done;
  logic        sample_dropped;
  logic [2:0]  subframe_ring;
  logic [2:0]  new_ring;
  logic        apply_timing;
  logic        codes_continue;
  logic        previous_complete;
  logic [2:0]  next_fill_ring;
  logic        timing_accept;
  logic        timing_refuse;

  assign slot_event = sample_valid & sample_slot & (filling | sample_subframe);
  assign chip_sample = sample_valid & !sample_slot & filling;
  assign slot_full = chip_count[11];
  assign chip_done = chip_sample & !slot_full & half_chip;
  assign sample_dropped = chip_sample & (slot_full | sample_lost_seen);

  assign subframe_ring = (filling && !slot_ring[2]) ? 3'd4 : 3'd0;
  assign new_ring = sample_subframe ? subframe_ring : slot_ring + 3'd1;
  assign apply_timing = waiting && waiting_ring == new_ring;
  assign codes_continue = codes_valid & slot_full & !half_chip & !sample_lost_seen;
  assign previous_complete = filling & slot_full & !half_chip & !interrupted & !sample_lost_seen & slot_codes_valid;

  // a command meeting a slot start is judged against the slot after it
  assign next_fill_ring = slot_event ? new_ring + 3'd1 : (filling ? slot_ring + 3'd1 : 3'd0);
  assign timing_accept = timing_valid && !core_clear && timing_ring == next_fill_ring;
  assign timing_refuse = timing_valid & !timing_accept;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      filling <= 1'b0;
      chip_count <= '0;
      half_chip <= 1'b0;
      interrupted <= 1'b0;
      codes_valid <= 1'b0;
      waiting <= 1'b0;
    end else if (core_clear) begin
      filling <= 1'b0;
      chip_count <= '0;
      half_chip <= 1'b0;
      interrupted <= 1'b0;
      codes_valid <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (slot_event) begin
        filling <= 1'b1;
        chip_count <= '0;
        half_chip <= 1'b1;
        interrupted <= 1'b0;
        codes_valid <= apply_timing | codes_continue;
      end else if (chip_sample) begin
        if (sample_dropped) begin
          interrupted <= 1'b1;
          codes_valid <= 1'b0;
        end
        if (!slot_full)
          half_chip <= !half_chip;
        if (chip_done)
          chip_count <= chip_count + 12'd1;
      end

      if (timing_accept)
        waiting <= 1'b1;
      else if (slot_event)
        waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (slot_event || (chip_sample && !slot_full && !half_chip))
      phase0_data <= sample_data;
  end

  always_ff @(posedge clk_core) begin
    if (timing_accept) begin
      waiting_tag <= timing_tag;
      waiting_ring <= timing_ring;
      waiting_long_code <= timing_long_code;
      waiting_pn_i <= timing_pn_i;
      waiting_pn_q <= timing_pn_q;
    end
  end

  // code generators, one step a chip

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      long_code <= '0;
      pn_i <= '0;
      pn_q <= '0;
    end else if (core_clear) begin
      long_code <= '0;
      pn_i <= '0;
      pn_q <= '0;
    end else if (slot_event && apply_timing) begin
      long_code <= waiting_long_code;
      pn_i <= waiting_pn_i;
      pn_q <= waiting_pn_q;
    end else if (chip_done) begin
      long_code <= long_code_step(long_code);
      pn_i <= pn_step(pn_i, PN_I_TAPS);
      pn_q <= pn_step(pn_q, PN_Q_TAPS);
    end
  end

  // ring memory writes

  // ring memory inputs, cleared at a clock edge
  always_ff @(posedge clk_core) begin
    if (!core_reset_n)
      wr_valid <= 1'b0;
    else
      wr_valid <= chip_done & !core_clear;
  end

  always_ff @(posedge clk_core) begin
    if (chip_done) begin
      wr_addr <= chip_count[10:0];
      wr_data <= {sample_data, phase0_data};
    end
  end

  // the ring memory only changes at a slot start, after the last write of the slot before
  assign wr_ring = slot_ring;

  // ring advance

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      slot_start <= 1'b0;
      slot_ring <= '0;
      slot_long_code <= '0;
      slot_pn_i <= '0;
      slot_pn_q <= '0;
      slot_codes_valid <= 1'b0;
      slot_prev_valid <= 1'b0;
      slot_prev_ring <= '0;
      slot_prev_complete <= 1'b0;
      fill_abort <= 1'b0;
    end else begin
      slot_start <= slot_event & !core_clear;
      fill_abort <= core_clear & filling;
      if (slot_event && !core_clear) begin
        slot_ring <= new_ring;
        slot_long_code <= apply_timing ? waiting_long_code : long_code;
        slot_pn_i <= apply_timing ? waiting_pn_i : pn_i;
        slot_pn_q <= apply_timing ? waiting_pn_q : pn_q;
        slot_codes_valid <= apply_timing | codes_continue;
        slot_prev_valid <= filling;
        slot_prev_ring <= slot_ring;
        slot_prev_complete <= previous_complete;
      end
    end
  end

  // the filling memory survives the clear only in slot_ring, which the abort reports
  assign fill_abort_ring = slot_ring;

  // status events, kept in order and never waited for by the sample path
  // An echo keeps the states its command gave, since the slot registers move on at the next slot start.

  localparam int EVENT_BITS = 87;

  logic [EVENT_BITS-1:0] event_queue [EVENT_DEPTH];
  logic [1:0]  event_head;
  logic [1:0]  event_tail;
  logic [2:0]  event_count;
  logic        reset_pending;
  logic        echo_second;

  logic        slot_push;
  logic        reset_push;
  logic        first_push;
  logic [EVENT_BITS-1:0] first_event;
  logic        second_push;
  logic [EVENT_BITS-1:0] second_event;
  logic [1:0]  second_index;
  logic [3:0]  event_claims;
  logic        sts_load;
  logic        event_pop;
  logic [1:0]  head_kind;
  logic [7:0]  head_tag;
  logic [2:0]  head_ring;
  logic [41:0] head_long_code;
  logic [15:0] head_pn_q;
  logic [15:0] head_pn_i;

  // A waiting command holds an entry for its echo or refusal, and the reset word holds one while it is pending. A
  // command is taken only while its refusal would also fit, counting the one still on its way.
  assign event_claims = {1'b0, event_count} + {3'd0, waiting} + {3'd0, reset_pending} + {3'd0, timing_valid};
  assign timing_ready = event_claims < 4'(EVENT_DEPTH);

  assign slot_push = slot_event & waiting & !core_clear;
  assign reset_push = reset_pending & !core_clear & !slot_push & !timing_valid
                      & ({1'b0, event_count} + {3'd0, waiting} < 4'(EVENT_DEPTH));
  assign first_push = slot_push | reset_push;
  assign first_event = reset_push ? {EVENT_RESET, 85'd0}
                                  : {apply_timing ? EVENT_ECHO : EVENT_REFUSAL, waiting_tag, waiting_ring,
                                     waiting_long_code, waiting_pn_q, waiting_pn_i};
  assign second_push = timing_refuse;
  assign second_event = {EVENT_REFUSAL, timing_tag, timing_ring, 74'd0};
  assign second_index = event_tail + {1'b0, first_push};

  assign sts_load = !sts_valid | sts_ready;
  assign {head_kind, head_tag, head_ring, head_long_code, head_pn_q, head_pn_i} = event_queue[event_head];
  assign event_pop = sts_load && event_count != 3'd0 && (echo_second || head_kind != EVENT_ECHO);

  always_ff @(posedge clk_core) begin
    if (first_push)
      event_queue[event_tail] <= first_event;
    if (second_push)
      event_queue[second_index] <= second_event;
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      event_head <= '0;
      event_tail <= '0;
      event_count <= '0;
      reset_pending <= 1'b1;
    end else begin
      event_tail <= event_tail + {1'b0, first_push} + {1'b0, second_push};
      event_count <= event_count + {2'd0, first_push} + {2'd0, second_push} - {2'd0, event_pop};
      if (event_pop)
        event_head <= event_head + 2'd1;
      if (core_clear)
        reset_pending <= 1'b1;
      else if (reset_push)
        reset_pending <= 1'b0;
    end
  end

  // status words, an echo leaving the queue after its second word

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
      sts_last <= 1'b0;
      echo_second <= 1'b0;
    end else if (sts_load) begin
      if (echo_second) begin
        sts_valid <= 1'b1;
        sts_data <= {22'd0, head_long_code};
        sts_last <= 1'b1;
        echo_second <= 1'b0;
      end else if (event_count != 3'd0) begin
        sts_valid <= 1'b1;
        case (head_kind)
          EVENT_ECHO: begin
            sts_data <= {STS_TIMING_ECHO, head_tag, 6'd0, head_ring, 11'd0, head_pn_q, head_pn_i};
            sts_last <= 1'b0;
            echo_second <= 1'b1;
          end
          EVENT_RESET: begin
            sts_data <= {STS_INGRESS_RESET, 60'd0};
            sts_last <= 1'b1;
          end
          default: begin
            sts_data <= {STS_REFUSED, head_tag, 6'd0, head_ring, 7'd0, REFUSE_TIMING, 32'd0};
            sts_last <= 1'b1;
          end
        endcase
      end else begin
        sts_valid <= 1'b0;
      end
    end
  end

endmodule
