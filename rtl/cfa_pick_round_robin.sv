// Round-robin pick among waiting entries. The search starts at the entry after the one served
// last, so every waiting entry is served before any other entry is served twice. The served
// position is kept as a mask of the entries above it, which keeps a decoder off the pick's path.
module cfa_pick_round_robin #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = 6
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic [WIDTH-1:0]   request,
  input  logic               open,
  input  logic               take,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index,
  output logic               any
);

  logic [WIDTH-1:0]   above;
  logic [WIDTH-1:0]   above_onehot;
  logic [INDEX_W-1:0] above_index;
  logic               above_any;
  logic [WIDTH-1:0]   all_onehot;
  logic [INDEX_W-1:0] all_index;
  logic [WIDTH-1:0]   above_from;
  logic [WIDTH-1:0]   all_from;

  cfa_pick_first #(.WIDTH(WIDTH), .INDEX_W(INDEX_W)) u_above (
    .request (request & above),
    .onehot  (above_onehot),
    .index   (above_index),
    .any     (above_any)
  );

  cfa_pick_first #(.WIDTH(WIDTH), .INDEX_W(INDEX_W)) u_all (
    .request (request),
    .onehot  (all_onehot),
    .index   (all_index),
    .any     (any)
  );

  assign onehot = above_any ? above_onehot : all_onehot;
  assign index = above_any ? above_index : all_index;

  // Entries from each search's first request upward
  // The next mask is taken from these prefixes, which the searches build anyway, and not from the
  // one-hot result, which would put a second prefix behind the pick.
  always_comb begin
    above_from = request & above;
    all_from = request;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      above_from = above_from | (above_from << shift);
      all_from = all_from | (all_from << shift);
    end
  end

  // Mask clock gate
  // The take comes late in the cycle, after the searches, so synthesis leaves its enable
  // ungated. The gate opens on open, an early condition that every take implies, and the
  // register keeps its value in a cycle that opens without a take.
  logic mask_clk;

  cfa_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst | open),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  // After reset no entry is above the last served one, so entry 0 goes first.
  always_ff @(posedge mask_clk) begin
    if (rst) begin
      above <= '0;
    end else if (take && any) begin
      above <= above_any ? (above_from << 1) : (all_from << 1);
    end
  end

endmodule
