module rlic_arbiter
  import rlic_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_port_n,

  input  logic                          wr_valid,
  input  logic [2:0]                    wr_ring,
  input  logic [10:0]                   wr_addr,
  input  logic [63:0]                   wr_data,
  input  logic                          slot_start,
  input  logic [2:0]                    slot_ring,
  input  logic [41:0]                   slot_long_code,
  input  logic [15:0]                   slot_pn_i,
  input  logic [15:0]                   slot_pn_q,
  input  logic                          slot_codes_valid,
  input  logic                          slot_prev_valid,
  input  logic [2:0]                    slot_prev_ring,
  input  logic                          slot_prev_complete,
  input  logic                          fill_abort,
  input  logic [2:0]                    fill_abort_ring,

  output logic [7:0]                    ring_ready,
  output logic                          fence_valid,
  output logic [2:0]                    fence_ring,
  input  logic                          head_valid,
  input  logic                          head_reestimate,
  input  logic [7:0]                    head_tag,
  input  logic [5:0]                    head_user,
  input  logic [2:0]                    head_ring,
  input  logic [1:0]                    head_subpacket,
  input  logic                          head_release,
  input  logic [1:0]                    head_fate,
  output logic                          head_pop,
  output logic                          loaded_valid,
  output logic [5:0]                    loaded_user,

  output logic [5:0]                    lookup_user,
  input  logic                          lookup_hit,
  input  logic [1:0]                    lookup_region,
  output logic                          release_valid,
  output logic [5:0]                    release_user,

  output logic [NUM_LANES-1:0]          lane_start_valid,
  input  logic [NUM_LANES-1:0]          lane_start_ready,
  input  logic [NUM_LANES-1:0]          lane_busy,
  output logic [NUM_LANES-1:0]          lane_fence,
  output logic                          reest_start_valid,
  input  logic                          reest_start_ready,
  input  logic                          reest_busy,
  output logic                          reest_fence,
  output logic [7:0]                    start_tag,
  output logic [5:0]                    start_user,
  output logic [2:0]                    start_ring,
  output logic [1:0]                    start_subpacket,
  output logic [1:0]                    start_region,
  output logic                          start_release,
  output logic [41:0]                   start_long_code,
  output logic [15:0]                   start_pn_i,
  output logic [15:0]                   start_pn_q,

  input  logic [NUM_LANES-1:0]          lane_mem_read,
  input  logic [NUM_LANES-1:0]          lane_mem_write,
  input  logic [NUM_LANES-1:0][10:0]    lane_mem_addr,
  input  logic [NUM_LANES-1:0][63:0]    lane_mem_wdata,
  output logic [NUM_LANES-1:0][63:0]    lane_mem_rdata,
  input  logic                          reest_mem_req,
  input  logic [10:0]                   reest_mem_addr,
  output logic                          reest_mem_gnt,
  output logic [63:0]                   reest_mem_rdata,

  input  logic                          dm_req_valid,
  output logic                          dm_req_ready,
  input  logic [13:0]                   dm_req_addr,
  output logic                          dm_rsp_valid,
  output logic [63:0]                   dm_rsp_data,

  output logic [7:0]                    ring_men,
  output logic [7:0]                    ring_wen,
  output logic [7:0]                    ring_ren,
  output logic [7:0][10:0]              ring_addr,
  output logic [7:0][63:0]              ring_din,
  input  logic [7:0][63:0]              ring_rdata,

  output logic                          sts_valid,
  input  logic                          sts_ready,
  output logic [63:0]                   sts_data
);

  localparam logic [1:0] FATE_ISSUE = 2'd0;
  localparam logic [1:0] FATE_REFUSED = 2'd1;
  localparam logic [1:0] FATE_FENCED = 2'd2;

  // slot table
  logic [7:0]        mem_filling;
  logic [7:0]        mem_ready;
  logic [7:0]        mem_codes_valid;
  logic [7:0][41:0]  mem_long_code;
  logic [7:0][15:0]  mem_pn_i;
  logic [7:0][15:0]  mem_pn_q;
  logic [7:0]        slot_start_hit;

  always_comb begin
    for (int ring = 0; ring < RING_MEMORIES; ring++)
      slot_start_hit[ring] = slot_start && int'(slot_ring) == ring;
  end

  // registers behind the ring memories' inputs are cleared at a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_filling <= '0;
      mem_ready <= '0;
      mem_codes_valid <= '0;
    end else begin
      if (fill_abort) begin
        mem_filling[fill_abort_ring] <= 1'b0;
      end
      if (slot_start) begin
        if (slot_prev_valid) begin
          mem_filling[slot_prev_ring] <= 1'b0;
          mem_ready[slot_prev_ring] <= slot_prev_complete && mem_codes_valid[slot_prev_ring] && mem_filling[slot_prev_ring];
        end
        mem_filling[slot_ring] <= 1'b1;
        mem_ready[slot_ring] <= 1'b0;
        mem_codes_valid[slot_ring] <= slot_codes_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_start) begin
      mem_long_code[slot_ring] <= slot_long_code;
      mem_pn_i[slot_ring] <= slot_pn_i;
      mem_pn_q[slot_ring] <= slot_pn_q;
    end
  end

  assign ring_ready = mem_ready;

  // owners of the ring memories
  logic [7:0][NUM_LANES-1:0] owner_lane;
  logic [7:0]                owner_reest;
  logic [7:0]                owned;
  logic [NUM_LANES-1:0]      lane_owns;
  logic                      reest_owns;

  always_comb begin
    lane_owns = '0;
    for (int ring = 0; ring < RING_MEMORIES; ring++) begin
      owned[ring] = |owner_lane[ring] || owner_reest[ring];
      lane_owns = lane_owns | owner_lane[ring];
    end
    reest_owns = |owner_reest;
  end

  // fence owners and queued commands when a memory starts filling
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fence_valid <= 1'b0;
      fence_ring <= '0;
      lane_fence <= '0;
      reest_fence <= 1'b0;
    end else begin
      fence_valid <= slot_start;
      fence_ring <= slot_ring;
      lane_fence <= slot_start ? owner_lane[slot_ring] : '0;
      reest_fence <= slot_start && owner_reest[slot_ring];
    end
  end

  // dispatcher candidate, a copy of the queue head
  logic       candidate_valid;
  logic       candidate_reestimate;
  logic [7:0] candidate_tag;
  logic [5:0] candidate_user;
  logic [2:0] candidate_ring;
  logic [1:0] candidate_subpacket;
  logic       candidate_release;
  logic [1:0] candidate_fate;
  logic       candidate_settled;
  logic       capture;
  logic       head_fenced;
  logic       candidate_fenced;

  assign capture = head_valid && !candidate_valid && !head_pop;
  assign head_fenced = fence_valid && fence_ring == head_ring && head_fate == FATE_ISSUE;
  assign candidate_fenced = fence_valid && fence_ring == candidate_ring && candidate_fate == FATE_ISSUE;

  // the symbol stage registers its lookup, so a cancel decides one cycle after capture
  assign lookup_user = candidate_user;

  // dispatch decision
  logic                 start_pending;
  logic                 memory_free;
  logic                 status_free;
  logic [NUM_LANES-1:0] lane_free;
  logic [NUM_LANES-1:0] lane_pick;
  logic                 issue_lane;
  logic                 issue_reest;
  logic                 retire;
  logic [63:0]          retire_word;
  logic                 retire_release;

  assign start_pending = |lane_start_valid || reest_start_valid;
  assign memory_free = mem_ready[candidate_ring] && !slot_start_hit[candidate_ring] && !owned[candidate_ring] && !start_pending;
  assign status_free = !sts_valid;
  assign lane_free = lane_start_ready & ~lane_owns;

  always_comb begin
    lane_pick = '0;
    for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane]) begin
        lane_pick = '0;
        lane_pick[lane] = 1'b1;
      end
    end
  end

  always_comb begin
    issue_lane = 1'b0;
    issue_reest = 1'b0;
    retire = 1'b0;
    retire_release = 1'b0;
    retire_word = {STS_REFUSED, candidate_tag, candidate_user, candidate_ring, 7'd0, REFUSE_NOT_READY, 32'd0};
    if (candidate_valid) begin
      if (candidate_fate == FATE_REFUSED) begin
        retire = status_free;
        retire_release = !candidate_reestimate && candidate_release;
      end else if (candidate_fate == FATE_FENCED) begin
        retire = status_free;
        retire_release = !candidate_reestimate && candidate_release;
        retire_word = {STS_FENCED, candidate_tag, candidate_user, candidate_ring, 3'd0, candidate_reestimate, 39'd0};
      end else if (candidate_reestimate) begin
        issue_reest = memory_free && reest_start_ready && !reest_owns;
      end else if (candidate_settled && memory_free && |lane_free) begin
        issue_lane = lookup_hit;
        retire = !lookup_hit && status_free;
        retire_word = {STS_REFUSED, candidate_tag, candidate_user, candidate_ring, 7'd0, REFUSE_NO_SYMBOLS, 32'd0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_reestimate <= 1'b0;
      candidate_tag <= '0;
      candidate_user <= '0;
      candidate_ring <= '0;
      candidate_subpacket <= '0;
      candidate_release <= 1'b0;
      candidate_fate <= FATE_ISSUE;
      candidate_settled <= 1'b0;
      head_pop <= 1'b0;
    end else begin
      head_pop <= issue_lane || issue_reest || retire;
      if (capture) begin
        candidate_valid <= 1'b1;
        candidate_reestimate <= head_reestimate;
        candidate_tag <= head_tag;
        candidate_user <= head_user;
        candidate_ring <= head_ring;
        candidate_subpacket <= head_subpacket;
        candidate_release <= head_release;
        candidate_fate <= head_fenced ? FATE_FENCED : head_fate;
        candidate_settled <= 1'b0;
      end else if (issue_lane || issue_reest || retire) begin
        candidate_valid <= 1'b0;
      end else begin
        if (candidate_fenced)
          candidate_fate <= FATE_FENCED;
        candidate_settled <= 1'b1;
      end
    end
  end

  // start bus, shared by the lanes and the re-estimator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start_valid <= '0;
      reest_start_valid <= 1'b0;
      start_tag <= '0;
      start_user <= '0;
      start_ring <= '0;
      start_subpacket <= '0;
      start_region <= '0;
      start_release <= 1'b0;
      start_long_code <= '0;
      start_pn_i <= '0;
      start_pn_q <= '0;
    end else begin
      lane_start_valid <= issue_lane ? lane_pick : lane_start_valid & ~lane_start_ready;
      reest_start_valid <= issue_reest || reest_start_valid && !reest_start_ready;
      if (issue_lane || issue_reest) begin
        start_tag <= candidate_tag;
        start_user <= candidate_user;
        start_ring <= candidate_ring;
        start_subpacket <= candidate_subpacket;
        start_region <= lookup_region;
        start_release <= candidate_release;
        start_long_code <= mem_long_code[candidate_ring];
        start_pn_i <= mem_pn_i[candidate_ring];
        start_pn_q <= mem_pn_q[candidate_ring];
      end
    end
  end

  // a pass owns its memory from issue until its unit is idle again
  logic [7:0][NUM_LANES-1:0] owner_lane_next;
  logic [7:0]                owner_reest_next;

  always_comb begin
    for (int ring = 0; ring < RING_MEMORIES; ring++) begin
      logic [NUM_LANES-1:0] owners;
      owners = owner_lane[ring];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (issue_lane && lane_pick[lane] && int'(candidate_ring) == ring)
          owners[lane] = 1'b1;
        else if (!lane_start_valid[lane] && !lane_busy[lane])
          owners[lane] = 1'b0;
      end
      owner_lane_next[ring] = owners;
      if (issue_reest && int'(candidate_ring) == ring)
        owner_reest_next[ring] = 1'b1;
      else if (!reest_start_valid && !reest_busy)
        owner_reest_next[ring] = 1'b0;
      else
        owner_reest_next[ring] = owner_reest[ring];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_lane <= '0;
      owner_reest <= '0;
    end else begin
      owner_lane <= owner_lane_next;
      owner_reest <= owner_reest_next;
    end
  end

  // retired passes: status word, hold release, region release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
      loaded_valid <= 1'b0;
      loaded_user <= '0;
      release_valid <= 1'b0;
      release_user <= '0;
    end else begin
      if (retire) begin
        sts_valid <= 1'b1;
        sts_data <= retire_word;
      end else if (sts_ready) begin
        sts_valid <= 1'b0;
      end
      loaded_valid <= retire;
      loaded_user <= candidate_user;
      release_valid <= retire && retire_release;
      release_user <= candidate_user;
    end
  end

  // demodulator request queue, two entries, head always in front
  logic        dm_head_valid;
  logic [13:0] dm_head_addr;
  logic        dm_next_valid;
  logic [13:0] dm_next_addr;
  logic        dm_accept;
  logic        dm_grant;
  logic        dm_head_free;
  logic        dm_head_valid_next;
  logic        dm_next_valid_next;

  assign dm_accept = dm_req_valid && dm_req_ready;
  assign dm_head_free = !dm_head_valid || dm_grant;

  always_comb begin
    if (dm_head_free) begin
      dm_head_valid_next = dm_next_valid || dm_accept;
      dm_next_valid_next = 1'b0;
    end else begin
      dm_head_valid_next = 1'b1;
      dm_next_valid_next = dm_next_valid || dm_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dm_head_valid <= 1'b0;
      dm_head_addr <= '0;
      dm_next_valid <= 1'b0;
      dm_next_addr <= '0;
    end else begin
      dm_head_valid <= dm_head_valid_next;
      dm_next_valid <= dm_next_valid_next;
      if (dm_head_free)
        dm_head_addr <= dm_next_valid ? dm_next_addr : dm_req_addr;
      if (!dm_head_free && !dm_next_valid)
        dm_next_addr <= dm_req_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n)
      dm_req_ready <= 1'b0;
    else
      dm_req_ready <= !(dm_head_valid_next && dm_next_valid_next);
  end

  // grants on each ring memory: ingress, owning lane, demodulator, re-estimator
  logic [7:0]       ingress_on;
  logic [7:0]       ingress_allowed;
  logic [7:0]       owner_blocked;
  logic [7:0]       lane_read_on;
  logic [7:0]       lane_write_on;
  logic [7:0]       lane_on;
  logic [7:0]       dm_on;
  logic [7:0]       dm_serve;
  logic [7:0]       reest_serve;
  logic [7:0][10:0] lane_addr;
  logic [7:0][63:0] lane_wdata;

  always_comb begin
    for (int ring = 0; ring < RING_MEMORIES; ring++) begin
      logic [NUM_LANES-1:0] owners;
      ingress_allowed[ring] = mem_filling[ring] || slot_start_hit[ring];
      // owners are blocked from the cycle their fence arrives, so a refused write always comes with a fence
      owner_blocked[ring] = mem_filling[ring];
      ingress_on[ring] = wr_valid && int'(wr_ring) == ring && ingress_allowed[ring];
      lane_read_on[ring] = !owner_blocked[ring] && |(owner_lane[ring] & lane_mem_read);
      lane_write_on[ring] = !owner_blocked[ring] && |(owner_lane[ring] & lane_mem_write);
      lane_on[ring] = lane_read_on[ring] || lane_write_on[ring];
      lane_addr[ring] = '0;
      lane_wdata[ring] = '0;
      owners = owner_lane[ring];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (owners[lane]) begin
          lane_addr[ring] = lane_addr[ring] | lane_mem_addr[lane];
          lane_wdata[ring] = lane_wdata[ring] | lane_mem_wdata[lane];
        end
      end
      dm_on[ring] = dm_head_valid && int'(dm_head_addr[13:11]) == ring;
      dm_serve[ring] = dm_on[ring] && !ingress_on[ring] && !lane_on[ring];
      reest_serve[ring] = owner_reest[ring] && reest_mem_req && !owner_blocked[ring] && !dm_on[ring];
      ring_men[ring] = ingress_on[ring] || lane_on[ring] || dm_serve[ring] || reest_serve[ring];
      ring_wen[ring] = ingress_on[ring] || lane_write_on[ring];
      ring_ren[ring] = lane_read_on[ring] || dm_serve[ring] || reest_serve[ring];
      if (ingress_on[ring])
        ring_addr[ring] = wr_addr;
      else if (lane_on[ring])
        ring_addr[ring] = lane_addr[ring];
      else if (dm_on[ring])
        ring_addr[ring] = dm_head_addr[10:0];
      else
        ring_addr[ring] = reest_mem_addr;
      ring_din[ring] = ingress_on[ring] ? wr_data : lane_wdata[ring];
    end
  end

  assign dm_grant = |dm_serve;
  assign reest_mem_gnt = |reest_serve;

  // read data to the lanes and the re-estimator, registered by the reader
  always_comb begin
    reest_mem_rdata = '0;
    for (int lane = 0; lane < NUM_LANES; lane++)
      lane_mem_rdata[lane] = '0;
    for (int ring = 0; ring < RING_MEMORIES; ring++) begin
      logic [NUM_LANES-1:0] owners;
      owners = owner_lane[ring];
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (owners[lane])
          lane_mem_rdata[lane] = lane_mem_rdata[lane] | ring_rdata[ring];
      end
      if (owner_reest[ring])
        reest_mem_rdata = reest_mem_rdata | ring_rdata[ring];
    end
  end

  // demodulator response: memory access, port capture, then this register
  logic       dm_read_valid;
  logic [2:0] dm_read_ring;
  logic       dm_capture_valid;
  logic [2:0] dm_capture_ring;

  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      dm_read_valid <= 1'b0;
      dm_read_ring <= '0;
      dm_capture_valid <= 1'b0;
      dm_capture_ring <= '0;
      dm_rsp_valid <= 1'b0;
      dm_rsp_data <= '0;
    end else begin
      dm_read_valid <= dm_grant;
      dm_read_ring <= dm_head_addr[13:11];
      dm_capture_valid <= dm_read_valid;
      dm_capture_ring <= dm_read_ring;
      dm_rsp_valid <= dm_capture_valid;
      if (dm_capture_valid)
        dm_rsp_data <= ring_rdata[dm_capture_ring];
    end
  end

endmodule
