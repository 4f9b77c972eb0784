module krabi_rlic #(
  parameter int NUM_LANES = 1
) (
  input  logic        clk_core,
  input  logic        clk_fe,
  input  logic        rst_core_n,
  input  logic        rst_fe_n,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic        cmd_last,

  output logic        sts_valid,
  input  logic        sts_ready,
  output logic [63:0] sts_data,
  output logic        sts_last,

  input  logic        sym_valid,
  output logic        sym_ready,
  input  logic [31:0] sym_data,
  input  logic        sym_last,

  input  logic        dm_req_valid,
  output logic        dm_req_ready,
  input  logic [13:0] dm_req_addr,
  output logic        dm_rsp_valid,
  output logic [63:0] dm_rsp_data,

  input  logic        fe_valid,
  input  logic [31:0] fe_data,
  input  logic        fe_slot_start,
  input  logic        fe_subframe_start,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        scan_fe_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic        scan_fe_out
);

  localparam int SOURCES = NUM_LANES + 5;
  localparam int SOURCE_LANE = 2;
  localparam int SOURCE_REEST = NUM_LANES + 2;
  localparam int SOURCE_INGRESS = NUM_LANES + 3;
  localparam int SOURCE_SYMBOLS = NUM_LANES + 4;

  // chains are connected at scan insertion
  assign scan_out = '0;
  assign scan_fe_out = 1'b0;

  // core reset
  // The core reset asserts at a clock edge, so the memories' inputs never change between edges and their contents
  // are kept. The port handshakes drop at once through a second synchronizer and leave reset with the core.
  logic rst_n;
  logic rst_async_n;
  logic rst_port_n;

  rlic_reset_sync #(
    .SYNC_ASSERT(1'b1)
  ) u_core_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_n)
  );

  rlic_reset_sync u_port_reset_sync (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_async_n)
  );

  assign rst_port_n = rst_n & rst_async_n;

  // ingress to arbiter
  logic        wr_valid;
  logic [2:0]  wr_ring;
  logic [10:0] wr_addr;
  logic [63:0] wr_data;
  logic        slot_start;
  logic [2:0]  slot_ring;
  logic [41:0] slot_long_code;
  logic [15:0] slot_pn_i;
  logic [15:0] slot_pn_q;
  logic        slot_codes_valid;
  logic        slot_prev_valid;
  logic [2:0]  slot_prev_ring;
  logic        slot_prev_complete;
  logic        fill_abort;
  logic [2:0]  fill_abort_ring;

  // parser to ingress
  logic        timing_valid;
  logic        timing_ready;
  logic [7:0]  timing_tag;
  logic [2:0]  timing_ring;
  logic [41:0] timing_long_code;
  logic [15:0] timing_pn_i;
  logic [15:0] timing_pn_q;

  // pass queue head
  logic [7:0]  ring_ready;
  logic        fence_valid;
  logic [2:0]  fence_ring;
  logic        head_valid;
  logic        head_reestimate;
  logic [7:0]  head_tag;
  logic [5:0]  head_user;
  logic [2:0]  head_ring;
  logic [1:0]  head_subpacket;
  logic        head_release;
  logic [1:0]  head_fate;
  logic        head_pop;

  // context memory readers and hold releases
  logic [NUM_LANES:0]        ctx_req;
  logic [NUM_LANES:0][8:0]   ctx_addr;
  logic [NUM_LANES:0]        ctx_gnt;
  logic [63:0]               ctx_rdata;
  logic [NUM_LANES+1:0]      loaded_valid;
  logic [NUM_LANES+1:0][5:0] loaded_user;

  // symbol regions
  logic [5:0]                lookup_user;
  logic                      lookup_hit;
  logic [1:0]                lookup_region;
  logic [NUM_LANES:0]        release_valid;
  logic [NUM_LANES:0][5:0]   release_user;
  logic [NUM_LANES-1:0]      region_busy;
  logic [NUM_LANES-1:0][1:0] region_index;
  logic [NUM_LANES-1:0]      sym_req;
  logic [NUM_LANES-1:0][8:0] sym_addr;
  logic [NUM_LANES-1:0]      sym_gnt;
  logic [63:0]               sym_rdata;

  // pass start bus
  logic [NUM_LANES-1:0] lane_start_valid;
  logic [NUM_LANES-1:0] lane_start_ready;
  logic [NUM_LANES-1:0] lane_busy;
  logic [NUM_LANES-1:0] lane_fence;
  logic                 reest_start_valid;
  logic                 reest_start_ready;
  logic                 reest_busy;
  logic                 reest_fence;
  logic [7:0]           start_tag;
  logic [5:0]           start_user;
  logic [2:0]           start_ring;
  logic [1:0]           start_subpacket;
  logic [1:0]           start_region;
  logic                 start_release;
  logic [41:0]          start_long_code;
  logic [15:0]          start_pn_i;
  logic [15:0]          start_pn_q;

  // ring memory traffic
  logic [NUM_LANES-1:0]       lane_mem_read;
  logic [NUM_LANES-1:0]       lane_mem_write;
  logic [NUM_LANES-1:0][10:0] lane_mem_addr;
  logic [NUM_LANES-1:0][63:0] lane_mem_wdata;
  logic [NUM_LANES-1:0][63:0] lane_mem_rdata;
  logic                       reest_mem_req;
  logic [10:0]                reest_mem_addr;
  logic                       reest_mem_gnt;
  logic [63:0]                reest_mem_rdata;
  logic [7:0]                 ring_men;
  logic [7:0]                 ring_wen;
  logic [7:0]                 ring_ren;
  logic [7:0][10:0]           ring_addr;
  logic [7:0][63:0]           ring_din;
  logic [7:0][63:0]           ring_dout;
  logic [7:0][63:0]           ring_rdata;

  // status sources
  logic [SOURCES-1:0]       source_valid;
  logic [SOURCES-1:0]       source_ready;
  logic [SOURCES-1:0][63:0] source_data;
  logic [SOURCES-1:0]       source_last;

  // context and symbol memory pins
  logic        context_men;
  logic        context_wen;
  logic        context_ren;
  logic [8:0]  context_addr;
  logic [63:0] context_din;
  logic [63:0] context_dout;
  logic        symbols_men;
  logic        symbols_wen;
  logic        symbols_ren;
  logic [8:0]  symbols_addr;
  logic [63:0] symbols_din;
  logic [63:0] symbols_dout;

  rlic_ingress u_ingress (
    .clk_fe(clk_fe),
    .rst_fe_n(rst_fe_n),
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .test_mode(test_mode),
    .fe_valid(fe_valid),
    .fe_data(fe_data),
    .fe_slot_start(fe_slot_start),
    .fe_subframe_start(fe_subframe_start),
    .wr_valid(wr_valid),
    .wr_ring(wr_ring),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .slot_start(slot_start),
    .slot_ring(slot_ring),
    .slot_long_code(slot_long_code),
    .slot_pn_i(slot_pn_i),
    .slot_pn_q(slot_pn_q),
    .slot_codes_valid(slot_codes_valid),
    .slot_prev_valid(slot_prev_valid),
    .slot_prev_ring(slot_prev_ring),
    .slot_prev_complete(slot_prev_complete),
    .fill_abort(fill_abort),
    .fill_abort_ring(fill_abort_ring),
    .timing_valid(timing_valid),
    .timing_ready(timing_ready),
    .timing_tag(timing_tag),
    .timing_ring(timing_ring),
    .timing_long_code(timing_long_code),
    .timing_pn_i(timing_pn_i),
    .timing_pn_q(timing_pn_q),
    .sts_valid(source_valid[SOURCE_INGRESS]),
    .sts_ready(source_ready[SOURCE_INGRESS]),
    .sts_data(source_data[SOURCE_INGRESS]),
    .sts_last(source_last[SOURCE_INGRESS])
  );

  rlic_cmd_parser #(
    .NUM_LANES(NUM_LANES)
  ) u_parser (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_port_n(rst_port_n),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_data(cmd_data),
    .cmd_last(cmd_last),
    .ctx_men(context_men),
    .ctx_wen(context_wen),
    .ctx_ren(context_ren),
    .ctx_addr(context_addr),
    .ctx_din(context_din),
    .ctx_dout(context_dout),
    .rd_req(ctx_req),
    .rd_addr(ctx_addr),
    .rd_gnt(ctx_gnt),
    .rd_data(ctx_rdata),
    .loaded_valid(loaded_valid),
    .loaded_user(loaded_user),
    .ring_ready(ring_ready),
    .fence_valid(fence_valid),
    .fence_ring(fence_ring),
    .head_valid(head_valid),
    .head_reestimate(head_reestimate),
    .head_tag(head_tag),
    .head_user(head_user),
    .head_ring(head_ring),
    .head_subpacket(head_subpacket),
    .head_release(head_release),
    .head_fate(head_fate),
    .head_pop(head_pop),
    .timing_valid(timing_valid),
    .timing_ready(timing_ready),
    .timing_tag(timing_tag),
    .timing_ring(timing_ring),
    .timing_long_code(timing_long_code),
    .timing_pn_i(timing_pn_i),
    .timing_pn_q(timing_pn_q),
    .sts_valid(source_valid[0]),
    .sts_ready(source_ready[0]),
    .sts_data(source_data[0])
  );

  assign source_last[0] = 1'b1;

  rlic_arbiter #(
    .NUM_LANES(NUM_LANES)
  ) u_arbiter (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_port_n(rst_port_n),
    .wr_valid(wr_valid),
    .wr_ring(wr_ring),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .slot_start(slot_start),
    .slot_ring(slot_ring),
    .slot_long_code(slot_long_code),
    .slot_pn_i(slot_pn_i),
    .slot_pn_q(slot_pn_q),
    .slot_codes_valid(slot_codes_valid),
    .slot_prev_valid(slot_prev_valid),
    .slot_prev_ring(slot_prev_ring),
    .slot_prev_complete(slot_prev_complete),
    .fill_abort(fill_abort),
    .fill_abort_ring(fill_abort_ring),
    .ring_ready(ring_ready),
    .fence_valid(fence_valid),
    .fence_ring(fence_ring),
    .head_valid(head_valid),
    .head_reestimate(head_reestimate),
    .head_tag(head_tag),
    .head_user(head_user),
    .head_ring(head_ring),
    .head_subpacket(head_subpacket),
    .head_release(head_release),
    .head_fate(head_fate),
    .head_pop(head_pop),
    .loaded_valid(loaded_valid[NUM_LANES+1]),
    .loaded_user(loaded_user[NUM_LANES+1]),
    .lookup_user(lookup_user),
    .lookup_hit(lookup_hit),
    .lookup_region(lookup_region),
    .release_valid(release_valid[NUM_LANES]),
    .release_user(release_user[NUM_LANES]),
    .lane_start_valid(lane_start_valid),
    .lane_start_ready(lane_start_ready),
    .lane_busy(lane_busy),
    .lane_fence(lane_fence),
    .reest_start_valid(reest_start_valid),
    .reest_start_ready(reest_start_ready),
    .reest_busy(reest_busy),
    .reest_fence(reest_fence),
    .start_tag(start_tag),
    .start_user(start_user),
    .start_ring(start_ring),
    .start_subpacket(start_subpacket),
    .start_region(start_region),
    .start_release(start_release),
    .start_long_code(start_long_code),
    .start_pn_i(start_pn_i),
    .start_pn_q(start_pn_q),
    .lane_mem_read(lane_mem_read),
    .lane_mem_write(lane_mem_write),
    .lane_mem_addr(lane_mem_addr),
    .lane_mem_wdata(lane_mem_wdata),
    .lane_mem_rdata(lane_mem_rdata),
    .reest_mem_req(reest_mem_req),
    .reest_mem_addr(reest_mem_addr),
    .reest_mem_gnt(reest_mem_gnt),
    .reest_mem_rdata(reest_mem_rdata),
    .dm_req_valid(dm_req_valid),
    .dm_req_ready(dm_req_ready),
    .dm_req_addr(dm_req_addr),
    .dm_rsp_valid(dm_rsp_valid),
    .dm_rsp_data(dm_rsp_data),
    .ring_men(ring_men),
    .ring_wen(ring_wen),
    .ring_ren(ring_ren),
    .ring_addr(ring_addr),
    .ring_din(ring_din),
    .ring_rdata(ring_rdata),
    .sts_valid(source_valid[1]),
    .sts_ready(source_ready[1]),
    .sts_data(source_data[1])
  );

  assign source_last[1] = 1'b1;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    rlic_lane #(
      .LANE(lane)
    ) u_lane (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .start_valid(lane_start_valid[lane]),
      .start_ready(lane_start_ready[lane]),
      .start_tag(start_tag),
      .start_user(start_user),
      .start_ring(start_ring),
      .start_subpacket(start_subpacket),
      .start_region(start_region),
      .start_release(start_release),
      .start_long_code(start_long_code),
      .start_pn_i(start_pn_i),
      .start_pn_q(start_pn_q),
      .ctx_req(ctx_req[lane]),
      .ctx_addr(ctx_addr[lane]),
      .ctx_gnt(ctx_gnt[lane]),
      .ctx_rdata(ctx_rdata),
      .ctx_loaded(loaded_valid[lane]),
      .ctx_loaded_user(loaded_user[lane]),
      .sym_req(sym_req[lane]),
      .sym_addr(sym_addr[lane]),
      .sym_gnt(sym_gnt[lane]),
      .sym_rdata(sym_rdata),
      .region_busy(region_busy[lane]),
      .region(region_index[lane]),
      .mem_read(lane_mem_read[lane]),
      .mem_write(lane_mem_write[lane]),
      .mem_addr(lane_mem_addr[lane]),
      .mem_wdata(lane_mem_wdata[lane]),
      .mem_rdata(lane_mem_rdata[lane]),
      .fence(lane_fence[lane]),
      .sts_valid(source_valid[SOURCE_LANE+lane]),
      .sts_ready(source_ready[SOURCE_LANE+lane]),
      .sts_data(source_data[SOURCE_LANE+lane]),
      .release_valid(release_valid[lane]),
      .release_user(release_user[lane]),
      .busy(lane_busy[lane])
    );

    assign source_last[SOURCE_LANE+lane] = 1'b1;
  end

  rlic_reest u_reest (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_valid(reest_start_valid),
    .start_ready(reest_start_ready),
    .start_tag(start_tag),
    .start_user(start_user),
    .start_ring(start_ring),
    .start_long_code(start_long_code),
    .start_pn_i(start_pn_i),
    .start_pn_q(start_pn_q),
    .ctx_req(ctx_req[NUM_LANES]),
    .ctx_addr(ctx_addr[NUM_LANES]),
    .ctx_gnt(ctx_gnt[NUM_LANES]),
    .ctx_rdata(ctx_rdata),
    .ctx_loaded(loaded_valid[NUM_LANES]),
    .ctx_loaded_user(loaded_user[NUM_LANES]),
    .mem_req(reest_mem_req),
    .mem_addr(reest_mem_addr),
    .mem_gnt(reest_mem_gnt),
    .mem_rdata(reest_mem_rdata),
    .fence(reest_fence),
    .sts_valid(source_valid[SOURCE_REEST]),
    .sts_ready(source_ready[SOURCE_REEST]),
    .sts_data(source_data[SOURCE_REEST]),
    .sts_last(source_last[SOURCE_REEST]),
    .busy(reest_busy)
  );

  rlic_sym_stage #(
    .NUM_LANES(NUM_LANES)
  ) u_sym_stage (
    .clk(clk_core),
    .rst_n(rst_n),
    .rst_port_n(rst_port_n),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_last(sym_last),
    .mem_men(symbols_men),
    .mem_wen(symbols_wen),
    .mem_ren(symbols_ren),
    .mem_addr(symbols_addr),
    .mem_din(symbols_din),
    .mem_dout(symbols_dout),
    .rd_req(sym_req),
    .rd_addr(sym_addr),
    .rd_gnt(sym_gnt),
    .rd_data(sym_rdata),
    .lookup_user(lookup_user),
    .lookup_hit(lookup_hit),
    .lookup_region(lookup_region),
    .release_valid(release_valid),
    .release_user(release_user),
    .region_busy(region_busy),
    .region_index(region_index),
    .sts_valid(source_valid[SOURCE_SYMBOLS]),
    .sts_ready(source_ready[SOURCE_SYMBOLS]),
    .sts_data(source_data[SOURCE_SYMBOLS]),
    .sts_last(source_last[SOURCE_SYMBOLS])
  );

  rlic_status #(
    .SOURCES(SOURCES)
  ) u_status (
    .clk(clk_core),
    .rst_n(rst_port_n),
    .src_valid(source_valid),
    .src_ready(source_ready),
    .src_data(source_data),
    .src_last(source_last),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .sts_last(sts_last)
  );

  // ring memories, each with its read capture register
  for (genvar ring = 0; ring < 8; ring++) begin : g_ring
    rlic_sram_2048x64 u_ring (
      .clk(clk_core),
      .men(ring_men[ring]),
      .wen(ring_wen[ring]),
      .ren(ring_ren[ring]),
      .addr(ring_addr[ring]),
      .din(ring_din[ring]),
      .dout(ring_dout[ring])
    );

    rlic_ring_port u_ring_port (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(ring_ren[ring]),
      .dout(ring_dout[ring]),
      .rdata(ring_rdata[ring])
    );
  end

  rlic_sram_512x64 u_context (
    .clk(clk_core),
    .men(context_men),
    .wen(context_wen),
    .ren(context_ren),
    .addr(context_addr),
    .din(context_din),
    .dout(context_dout)
  );

  rlic_sram_512x64 u_symbols (
    .clk(clk_core),
    .men(symbols_men),
    .wen(symbols_wen),
    .ren(symbols_ren),
    .addr(symbols_addr),
    .din(symbols_din),
    .dout(symbols_dout)
  );

endmodule
