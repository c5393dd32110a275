// AND-OR select of one input by a one-hot select vector
module cfa_onehot_mux #(
  parameter int COUNT = 8,
  parameter int WIDTH = 64
) (
  input  logic [COUNT-1:0]            select,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0]            out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    logic [COUNT-1:0] column;

    for (genvar i = 0; i < COUNT; i++) begin : g_input
      assign column[i] = data[i][bit_index] & select[i];
    end

    assign out[bit_index] = |column;
  end

endmodule
