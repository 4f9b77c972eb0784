module rlic_sym_stage
  import rlic_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_port_n,

  input  logic                      sym_valid,
  output logic                      sym_ready,
  input  logic [31:0]               sym_data,
  input  logic                      sym_last,

  output logic                      mem_men,
  output logic                      mem_wen,
  output logic                      mem_ren,
  output logic [8:0]                mem_addr,
  output logic [63:0]               mem_din,
  input  logic [63:0]               mem_dout,

  input  logic [NUM_LANES-1:0]      rd_req,
  input  logic [NUM_LANES-1:0][8:0] rd_addr,
  output logic [NUM_LANES-1:0]      rd_gnt,
  output logic [63:0]               rd_data,

  input  logic [5:0]                lookup_user,
  output logic                      lookup_hit,
  output logic [1:0]                lookup_region,

  input  logic [NUM_LANES:0]        release_valid,
  input  logic [NUM_LANES:0][5:0]   release_user,

  input  logic [NUM_LANES-1:0]      region_busy,
  input  logic [NUM_LANES-1:0][1:0] region_index,

  output logic                      sts_valid,
  input  logic                      sts_ready,
  output logic [63:0]               sts_data,
  output logic                      sts_last
);

  localparam int REGIONS = 4;

  // A released region waits this many cycles without a reader, so that a pass whose lookup hit just before the
  // release has raised region_busy before the region can be given to the next header.
  localparam logic [1:0] QUIET_CYCLES = 2'd3;

  typedef enum logic [1:0] {
    REGION_FREE,
    REGION_FILLING,
    REGION_VALID,
    REGION_DRAINING
  } region_state_t;

  typedef enum logic [1:0] {
    STREAM_HEADER,
    STREAM_DATA,
    STREAM_DISCARD
  } stream_state_t;

  region_state_t region_state [REGIONS];
  region_state_t region_state_next [REGIONS];
  logic [5:0]    region_user [REGIONS];
  logic [1:0]    region_quiet [REGIONS];

  stream_state_t stream_state;
  stream_state_t stream_state_next;
  logic [1:0]    packet_region;
  logic [7:0]    word_count;
  logic [31:0]   low_word;

  logic          pending_valid;
  logic          pending_last;
  logic [8:0]    pending_addr;
  logic [63:0]   pending_data;

  // memory port, lane reads first

  logic                 read_request;
  logic [8:0]           read_addr;
  logic                 memory_write;
  logic                 read_done;

  always_comb begin
    rd_gnt = '0;
    read_addr = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (rd_req[lane]) begin
        rd_gnt = '0;
        rd_gnt[lane] = 1'b1;
        read_addr = rd_addr[lane];
      end
    end
  end

  assign read_request = |rd_req;
  assign memory_write = pending_valid & !read_request;

  assign mem_men = read_request | memory_write;
  assign mem_ren = read_request;
  assign mem_wen = memory_write;
  assign mem_addr = read_request ? read_addr : pending_addr;
  assign mem_din = pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_done <= 1'b0;
    else
      read_done <= read_request;
  end

  always_ff @(posedge clk) begin
    if (read_done)
      rd_data <= mem_dout;
  end

  // region occupancy

  logic       region_free_found;
  logic [1:0] region_free_index;
  logic       header_user_holds;

  always_comb begin
    region_free_found = 1'b0;
    region_free_index = '0;
    header_user_holds = 1'b0;
    for (int region = REGIONS - 1; region >= 0; region--) begin
      if (region_state[region] == REGION_FREE) begin
        region_free_found = 1'b1;
        region_free_index = 2'(region);
      end
      if ((region_state[region] == REGION_FILLING || region_state[region] == REGION_VALID)
          && region_user[region] == sym_data[5:0])
        header_user_holds = 1'b1;
    end
  end

  // stream decisions

  logic       sym_accept;
  logic       header_accept;
  logic       data_accept;
  logic       word_odd;
  logic       word_final;
  logic       allocate;
  logic       packet_abort;
  logic       pending_load;
  logic       refusal_push;
  logic [5:0] refusal_user;
  logic       sts_valid_next;
  logic       pending_valid_next;
  logic [7:0] word_count_next;
  logic       ready_next;

  assign sym_accept = sym_valid & sym_ready;
  assign header_accept = sym_accept && stream_state == STREAM_HEADER;
  assign data_accept = sym_accept && stream_state == STREAM_DATA;
  assign word_odd = word_count[0];
  assign word_final = word_count == 8'd255;

  assign allocate = header_accept & !sym_last;
  assign packet_abort = data_accept & (sym_last ^ word_final);
  assign pending_load = data_accept & word_odd & !packet_abort;
  assign refusal_push = (header_accept & sym_last) | packet_abort;
  assign refusal_user = header_accept ? sym_data[5:0] : region_user[packet_region];

  always_comb begin
    stream_state_next = stream_state;
    if (header_accept && !sym_last)
      stream_state_next = STREAM_DATA;
    if (data_accept && sym_last)
      stream_state_next = STREAM_HEADER;
    if (data_accept && word_final && !sym_last)
      stream_state_next = STREAM_DISCARD;
    if (sym_accept && stream_state == STREAM_DISCARD && sym_last)
      stream_state_next = STREAM_HEADER;
  end

  assign sts_valid_next = refusal_push | (sts_valid & !sts_ready);
  assign pending_valid_next = pending_load | (pending_valid & !memory_write);
  assign word_count_next = allocate ? 8'd0 : word_count + {7'd0, data_accept};

  // A header is judged in the cycle before it is taken, from the user it already shows, so that sym_ready comes
  // from a register. An odd data word needs the write buffer to be empty.
  always_comb begin
    ready_next = 1'b0;
    case (stream_state_next)
      STREAM_HEADER:
        ready_next = stream_state == STREAM_HEADER && sym_valid && !sym_accept && region_free_found
                     && !header_user_holds;
      STREAM_DATA:
        ready_next = !word_count_next[0] || !pending_valid_next;
      default:
        ready_next = 1'b1;
    endcase
    if (sts_valid_next)
      ready_next = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n)
      sym_ready <= 1'b0;
    else
      sym_ready <= ready_next;
  end

  // the symbol memory's inputs come from these registers, so their clear waits for a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_state <= STREAM_HEADER;
      packet_region <= '0;
      word_count <= '0;
      pending_valid <= 1'b0;
      pending_last <= 1'b0;
    end else begin
      stream_state <= stream_state_next;
      word_count <= word_count_next;
      pending_valid <= pending_valid_next;
      if (allocate)
        packet_region <= region_free_index;
      if (pending_load)
        pending_last <= word_final;
    end
  end

  always_ff @(posedge clk) begin
    if (data_accept && !word_odd)
      low_word <= sym_data;
    if (pending_load) begin
      pending_addr <= {packet_region, word_count[7:1]};
      pending_data <= {sym_data, low_word};
    end
  end

  // region states

  logic [REGIONS-1:0] region_read;

  always_comb begin
    region_read = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (region_busy[lane])
        region_read[region_index[lane]] = 1'b1;
    end
  end

  always_comb begin
    for (int region = 0; region < REGIONS; region++) begin
      region_state_next[region] = region_state[region];
      case (region_state[region])
        REGION_FREE:
          if (allocate && region_free_index == 2'(region))
            region_state_next[region] = REGION_FILLING;
        REGION_FILLING: begin
          if (memory_write && pending_last && pending_addr[8:7] == 2'(region))
            region_state_next[region] = REGION_VALID;
          if (packet_abort && packet_region == 2'(region))
            region_state_next[region] = REGION_FREE;
        end
        REGION_VALID:
          for (int source = 0; source <= NUM_LANES; source++) begin
            if (release_valid[source] && release_user[source] == region_user[region])
              region_state_next[region] = REGION_DRAINING;
          end
        default:
          if (!region_read[region] && region_quiet[region] == QUIET_CYCLES - 2'd1)
            region_state_next[region] = REGION_FREE;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int region = 0; region < REGIONS; region++) begin
        region_state[region] <= REGION_FREE;
        region_user[region] <= '0;
        region_quiet[region] <= '0;
      end
    end else begin
      for (int region = 0; region < REGIONS; region++) begin
        region_state[region] <= region_state_next[region];
        if (allocate && region_free_index == 2'(region))
          region_user[region] <= sym_data[5:0];
        if (region_state[region] != REGION_DRAINING || region_read[region])
          region_quiet[region] <= '0;
        else
          region_quiet[region] <= region_quiet[region] + 2'd1;
      end
    end
  end

  // region lookup, registered, from the states of the coming cycle

  logic       lookup_found;
  logic [1:0] lookup_index;

  always_comb begin
    lookup_found = 1'b0;
    lookup_index = '0;
    for (int region = REGIONS - 1; region >= 0; region--) begin
      if (region_state_next[region] == REGION_VALID && region_user[region] == lookup_user) begin
        lookup_found = 1'b1;
        lookup_index = 2'(region);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_hit <= 1'b0;
      lookup_region <= '0;
    end else begin
      lookup_hit <= lookup_found;
      lookup_region <= lookup_index;
    end
  end

  // refusal of a malformed packet

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
      sts_last <= 1'b0;
    end else begin
      sts_valid <= sts_valid_next;
      if (refusal_push) begin
        sts_data <= {STS_REFUSED, 8'd0, refusal_user, 3'd0, 7'd0, REFUSE_BAD_SYMBOLS, 32'd0};
        sts_last <= 1'b1;
      end
    end
  end

endmodule
