// Lowest set request bit, one-hot and as an index
module cfa_pick_first #(
  parameter int WIDTH = 32,
  parameter int INDEX_W = 6
) (
  input  logic [WIDTH-1:0]   request,
  output logic [WIDTH-1:0]   onehot,
  output logic [INDEX_W-1:0] index,
  output logic               any
);

  logic [WIDTH-1:0] prefix;

  // Log-depth prefix OR, so a wide request vector stays within a few gate levels
  always_comb begin
    prefix = request;
    for (int shift = 1; shift < WIDTH; shift = shift * 2) begin
      prefix = prefix | (prefix << shift);
    end
  end

  assign onehot = request & ~(prefix << 1);
  assign any = prefix[WIDTH-1];

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      index = index | ({INDEX_W{onehot[i]}} & INDEX_W'(i));
    end
  end

endmodule
