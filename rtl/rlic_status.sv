module rlic_status #(
  parameter int SOURCES = 7
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [SOURCES-1:0]        src_valid,
  output logic [SOURCES-1:0]        src_ready,
  input  logic [SOURCES-1:0][63:0]  src_data,
  input  logic [SOURCES-1:0]        src_last,
  output logic                      sts_valid,
  input  logic                      sts_ready,
  output logic [63:0]               sts_data,
  output logic                      sts_last
);

  localparam int INDEX_BITS = $clog2(SOURCES);

  logic [SOURCES-1:0] owner;
  logic               owner_active;
  logic [INDEX_BITS-1:0] last_owner;
  logic [SOURCES-1:0] pick;
  logic [INDEX_BITS-1:0] pick_index;
  logic               pick_found;
  logic               skid_valid;
  logic [63:0]        skid_data;
  logic               skid_last;
  logic               word_valid;
  logic [63:0]        word_data;
  logic               word_last;
  logic               take;

  // round-robin choice of the next packet, starting after the last owner
  always_comb begin
    pick = '0;
    pick_index = last_owner;
    pick_found = 1'b0;
    for (int offset = 1; offset <= SOURCES; offset++) begin
      logic [INDEX_BITS-1:0] position;
      position = INDEX_BITS'((int'(last_owner) + offset) % SOURCES);
      if (!pick_found && src_valid[position]) begin
        pick_found = 1'b1;
        pick_index = position;
      end
    end
    if (pick_found)
      pick[pick_index] = 1'b1;
  end

  // the owner is locked until the last word of its packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner <= '0;
      owner_active <= 1'b0;
      last_owner <= INDEX_BITS'(SOURCES - 1);
    end else if (!owner_active) begin
      if (pick_found) begin
        owner <= pick;
        owner_active <= 1'b1;
        last_owner <= pick_index;
      end
    end else if (word_valid && word_last) begin
      owner <= '0;
      owner_active <= 1'b0;
    end
  end

  // source side sees only registered state
  assign src_ready = skid_valid ? '0 : owner;

  always_comb begin
    word_valid = 1'b0;
    word_data = '0;
    word_last = 1'b0;
    for (int source = 0; source < SOURCES; source++) begin
      if (owner[source]) begin
        word_valid = src_valid[source] && !skid_valid;
        word_data = src_data[source];
        word_last = src_last[source];
      end
    end
  end

  // output register with skid
  assign take = sts_valid && sts_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_valid <= 1'b0;
      sts_data <= '0;
      sts_last <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else if (!sts_valid || take) begin
      if (skid_valid) begin
        sts_valid <= 1'b1;
        sts_data <= skid_data;
        sts_last <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        sts_valid <= word_valid;
        sts_data <= word_data;
        sts_last <= word_last;
      end
    end else if (word_valid) begin
      skid_valid <= 1'b1;
      skid_data <= word_data;
      skid_last <= word_last;
    end
  end

endmodule
