module rlic_cmd_parser
  import rlic_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_port_n,
  input  logic                          scan_en,

  input  logic                          cmd_valid,
  output logic                          cmd_ready,
  input  logic [63:0]                   cmd_data,
  input  logic                          cmd_last,

  output logic                          ctx_men,
  output logic                          ctx_wen,
  output logic                          ctx_ren,
  output logic [8:0]                    ctx_addr,
  output logic [63:0]                   ctx_din,
  input  logic [63:0]                   ctx_dout,

  input  logic [NUM_LANES:0]            rd_req,
  input  logic [NUM_LANES:0][8:0]       rd_addr,
  output logic [NUM_LANES:0]            rd_gnt,
  output logic [63:0]                   rd_data,

  input  logic [NUM_LANES+1:0]          loaded_valid,
  input  logic [NUM_LANES+1:0][5:0]     loaded_user,

  input  logic [7:0]                    ring_ready,
  input  logic                          fence_valid,
  input  logic [2:0]                    fence_ring,

  output logic                          head_valid,
  output logic                          head_reestimate,
  output logic [7:0]                    head_tag,
  output logic [5:0]                    head_user,
  output logic [2:0]                    head_ring,
  output logic [1:0]                    head_subpacket,
  output logic                          head_release,
  output logic [1:0]                    head_fate,
  input  logic                          head_pop,

  output logic                          timing_valid,
  input  logic                          timing_ready,
  output logic [7:0]                    timing_tag,
  output logic [2:0]                    timing_ring,
  output logic [41:0]                   timing_long_code,
  output logic [15:0]                   timing_pn_i,
  output logic [15:0]                   timing_pn_q,

  output logic                          sts_valid,
  input  logic                          sts_ready,
  output logic [63:0]                   sts_data
);

  localparam int QUEUE_DEPTH = 8;
  localparam int READERS = NUM_LANES + 1;
  localparam int RELEASES = NUM_LANES + 2;

  localparam logic [1:0] FATE_ISSUE = 2'd0;
  localparam logic [1:0] FATE_REFUSED = 2'd1;
  localparam logic [1:0] FATE_FENCED = 2'd2;

  localparam logic [1:0] KIND_CONTEXT = 2'd0;
  localparam logic [1:0] KIND_TIMING = 2'd1;
  localparam logic [1:0] KIND_DISCARD = 2'd2;

  // input register with skid
  logic        main_valid;
  logic [63:0] main_data;
  logic        main_last;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        accept;
  logic        main_free;
  logic        consume;

  assign accept = cmd_valid && cmd_ready;
  assign main_free = !main_valid || consume;

  // The context memory's inputs come from these registers, so their clear waits for a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      main_data <= '0;
      main_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      if (main_free) begin
        if (skid_valid) begin
          main_valid <= 1'b1;
          main_data <= skid_data;
          main_last <= skid_last;
          skid_valid <= 1'b0;
        end else begin
          main_valid <= accept;
          main_data <= cmd_data;
          main_last <= cmd_last;
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
        skid_data <= cmd_data;
        skid_last <= cmd_last;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= main_free || (!skid_valid && !accept);
  end

  // pass queue, head in entry 0
  logic [QUEUE_DEPTH-1:0]      queue_valid;
  logic [QUEUE_DEPTH-1:0]      queue_reestimate;
  logic [QUEUE_DEPTH-1:0][7:0] queue_tag;
  logic [QUEUE_DEPTH-1:0][5:0] queue_user;
  logic [QUEUE_DEPTH-1:0][2:0] queue_ring;
  logic [QUEUE_DEPTH-1:0][1:0] queue_subpacket;
  logic [QUEUE_DEPTH-1:0]      queue_release;
  logic [QUEUE_DEPTH-1:0][1:0] queue_fate;
  logic                        queue_full;
  logic                        enqueue;
  logic [1:0]                  enqueue_fate;

  assign queue_full = queue_valid[QUEUE_DEPTH-1];
  assign head_valid = queue_valid[0];
  assign head_reestimate = queue_reestimate[0];
  assign head_tag = queue_tag[0];
  assign head_user = queue_user[0];
  assign head_ring = queue_ring[0];
  assign head_subpacket = queue_subpacket[0];
  assign head_release = queue_release[0];
  assign head_fate = queue_fate[0];

  // a command entering in the fence cycle is fenced like the queued ones
  always_comb begin
    if (fence_valid && fence_ring == main_data[45:43])
      enqueue_fate = FATE_FENCED;
    else if (ring_ready[main_data[45:43]])
      enqueue_fate = FATE_ISSUE;
    else
      enqueue_fate = FATE_REFUSED;
  end

  // shift on pop, mark fenced entries, then append behind the last valid entry
  logic [QUEUE_DEPTH-1:0]      next_valid;
  logic [QUEUE_DEPTH-1:0]      next_reestimate;
  logic [QUEUE_DEPTH-1:0][7:0] next_tag;
  logic [QUEUE_DEPTH-1:0][5:0] next_user;
  logic [QUEUE_DEPTH-1:0][2:0] next_ring;
  logic [QUEUE_DEPTH-1:0][1:0] next_subpacket;
  logic [QUEUE_DEPTH-1:0]      next_release;
  logic [QUEUE_DEPTH-1:0][1:0] next_fate;
  logic                        placed;

  always_comb begin
    next_valid = queue_valid;
    next_reestimate = queue_reestimate;
    next_tag = queue_tag;
    next_user = queue_user;
    next_ring = queue_ring;
    next_subpacket = queue_subpacket;
    next_release = queue_release;
    next_fate = queue_fate;
    if (head_pop) begin
      next_valid = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
      next_reestimate = {1'b0, queue_reestimate[QUEUE_DEPTH-1:1]};
      next_tag = {8'd0, queue_tag[QUEUE_DEPTH-1:1]};
      next_user = {6'd0, queue_user[QUEUE_DEPTH-1:1]};
      next_ring = {3'd0, queue_ring[QUEUE_DEPTH-1:1]};
      next_subpacket = {2'd0, queue_subpacket[QUEUE_DEPTH-1:1]};
      next_release = {1'b0, queue_release[QUEUE_DEPTH-1:1]};
      next_fate = {2'd0, queue_fate[QUEUE_DEPTH-1:1]};
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (fence_valid && next_ring[entry] == fence_ring && next_fate[entry] == FATE_ISSUE)
        next_fate[entry] = FATE_FENCED;
    end
    placed = !enqueue;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (!placed && !next_valid[entry]) begin
        placed = 1'b1;
        next_valid[entry] = 1'b1;
        next_reestimate[entry] = main_data[63:60] == OP_REESTIMATE;
        next_tag[entry] = main_data[59:52];
        next_user[entry] = main_data[51:46];
        next_ring[entry] = main_data[45:43];
        next_subpacket[entry] = main_data[42:41];
        next_release[entry] = main_data[40];
        next_fate[entry] = enqueue_fate;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_reestimate <= '0;
      queue_tag <= '0;
      queue_user <= '0;
      queue_ring <= '0;
      queue_subpacket <= '0;
      queue_release <= '0;
      queue_fate <= '0;
    end else begin
      queue_valid <= next_valid;
      queue_reestimate <= next_reestimate;
      queue_tag <= next_tag;
      queue_user <= next_user;
      queue_ring <= next_ring;
      queue_subpacket <= next_subpacket;
      queue_release <= next_release;
      queue_fate <= next_fate;
    end
  end

  // passes of each user that have not loaded their context
  logic [USERS-1:0][3:0] pending;
  logic [USERS-1:0][3:0] pending_next;
  logic [USERS-1:0]      pending_any;

  always_comb begin
    for (int user = 0; user < USERS; user++) begin
      logic [3:0] released;
      released = '0;
      for (int source = 0; source < RELEASES; source++) begin
        if (loaded_valid[source] && int'(loaded_user[source]) == user)
          released = released + 4'd1;
      end
      pending_next[user] = pending[user] - released;
      if (enqueue && int'(main_data[51:46]) == user)
        pending_next[user] = pending_next[user] + 4'd1;
      pending_any[user] = |pending[user];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= '0;
    else
      pending <= pending_next;
  end

  // context memory port, reads first
  logic       any_read;
  logic [8:0] read_addr;
  logic       write_context;
  logic [8:0] write_addr;

  always_comb begin
    rd_gnt = '0;
    read_addr = rd_addr[0];
    for (int reader = READERS - 1; reader >= 0; reader--) begin
      if (rd_req[reader]) begin
        rd_gnt = '0;
        rd_gnt[reader] = 1'b1;
        read_addr = rd_addr[reader];
      end
    end
  end

  assign any_read = |rd_req;
  assign ctx_ren = any_read;
  assign ctx_wen = write_context;
  assign ctx_men = any_read || write_context;
  assign ctx_addr = any_read ? read_addr : write_addr;
  assign ctx_din = main_data;

  // read capture beside the context memory
  logic read_issued;
  logic capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else
      read_issued <= any_read;
  end

  rlic_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk)
    rd_data <= ctx_dout;

  // packet decode
  logic        in_packet;
  logic [1:0]  packet_kind;
  logic [2:0]  word_index;
  logic [7:0]  packet_tag;
  logic [5:0]  packet_user;
  logic [2:0]  packet_ring;
  logic [15:0] packet_pn_i;
  logic [15:0] packet_pn_q;
  logic [3:0]  opcode;
  logic        status_free;
  logic        refuse;
  logic        fire_timing;
  logic [7:0]  refuse_tag;
  logic [5:0]  refuse_user;
  logic [2:0]  refuse_ring;

  assign opcode = main_data[63:60];
  assign status_free = !sts_valid;
  assign write_addr = {packet_user, word_index};
  assign refuse_tag = in_packet ? packet_tag : main_data[59:52];
  assign refuse_user = in_packet ? packet_user : main_data[51:46];
  assign refuse_ring = in_packet ? packet_ring : main_data[45:43];

  always_comb begin
    consume = 1'b0;
    enqueue = 1'b0;
    refuse = 1'b0;
    write_context = 1'b0;
    fire_timing = 1'b0;
    if (main_valid) begin
      if (!in_packet) begin
        case (opcode)
          OP_CONTEXT: begin
            refuse = main_last;
            consume = !pending_any[main_data[51:46]] && (!main_last || status_free);
          end
          OP_CANCEL, OP_REESTIMATE: begin
            enqueue = main_last && !queue_full;
            consume = !main_last || !queue_full;
          end
          default: begin
            refuse = main_last;
            consume = !main_last || status_free;
          end
        endcase
      end else begin
        case (packet_kind)
          KIND_CONTEXT: begin
            refuse = main_last && word_index != 3'd7;
            write_context = !any_read && (!refuse || status_free);
            consume = write_context;
          end
          KIND_TIMING: begin
            fire_timing = main_last;
            consume = !main_last || timing_ready;
          end
          default: begin
            refuse = main_last;
            consume = !main_last || status_free;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      packet_kind <= KIND_DISCARD;
      word_index <= '0;
      packet_tag <= '0;
      packet_user <= '0;
      packet_ring <= '0;
      packet_pn_i <= '0;
      packet_pn_q <= '0;
    end else if (consume) begin
      if (!in_packet) begin
        in_packet <= !main_last;
        word_index <= '0;
        packet_tag <= main_data[59:52];
        packet_user <= main_data[51:46];
        packet_ring <= main_data[45:43];
        packet_pn_q <= main_data[31:16];
        packet_pn_i <= main_data[15:0];
        if (opcode == OP_CONTEXT)
          packet_kind <= KIND_CONTEXT;
        else if (opcode == OP_TIMING)
          packet_kind <= KIND_TIMING;
        else
          packet_kind <= KIND_DISCARD;
      end else begin
        in_packet <= !main_last;
        word_index <= word_index + 3'd1;
        // a context write with more than eight data words is discarded from the ninth on
        if (packet_kind == KIND_CONTEXT && word_index == 3'd7)
          packet_kind <= KIND_DISCARD;
        if (packet_kind == KIND_TIMING)
          packet_kind <= KIND_DISCARD;
      end
    end
  end

  // refusals, reason 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
    end else if (consume && refuse) begin
      sts_valid <= 1'b1;
      sts_data <= {STS_REFUSED, refuse_tag, refuse_user, refuse_ring, 7'd0, REFUSE_BAD_PACKET, 32'd0};
    end else if (sts_ready) begin
      sts_valid <= 1'b0;
    end
  end

  // timing command to the ingress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timing_valid <= 1'b0;
      timing_tag <= '0;
      timing_ring <= '0;
      timing_long_code <= '0;
      timing_pn_i <= '0;
      timing_pn_q <= '0;
    end else begin
      timing_valid <= consume && fire_timing;
      if (consume && fire_timing) begin
        timing_tag <= packet_tag;
        timing_ring <= packet_ring;
        timing_long_code <= main_data[41:0];
        timing_pn_i <= packet_pn_i;
        timing_pn_q <= packet_pn_q;
      end
    end
  end

endmodule
