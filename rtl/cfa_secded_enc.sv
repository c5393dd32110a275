// SEC-DED check bits (extended Hamming) over up to 129 data bits
module cfa_secded_enc #(parameter int DATA_W = 128) (
  input  logic [DATA_W-1:0] data,
  output logic [8:0]        check
);

  // Positions with bit i set, and the even-weight positions (Thue-Morse pattern)
  localparam logic [255:0] COVER0 = {128{2'b10}};
  localparam logic [255:0] COVER1 = {64{4'b1100}};
  localparam logic [255:0] COVER2 = {32{8'hf0}};
  localparam logic [255:0] COVER3 = {16{16'hff00}};
  localparam logic [255:0] COVER4 = {8{32'hffff0000}};
  localparam logic [255:0] COVER5 = {4{{32{1'b1}}, {32{1'b0}}}};
  localparam logic [255:0] COVER6 = {2{{64{1'b1}}, {64{1'b0}}}};
  localparam logic [255:0] COVER7 = {{128{1'b1}}, {128{1'b0}}};
  localparam logic [15:0] EVEN16 = 16'h6996;
  localparam logic [255:0] EVEN = {~EVEN16, EVEN16, EVEN16, ~EVEN16, EVEN16, ~EVEN16, ~EVEN16, EVEN16,
                                    EVEN16, ~EVEN16, ~EVEN16, EVEN16, ~EVEN16, EVEN16, EVEN16, ~EVEN16};

  logic [128:0] data_full;
  logic [255:0] placed;

  assign data_full = 129'(data);

  // Data bits at the positions that are not powers of two, starting at 3
  assign placed = {118'b0, data_full[128:120], 1'b0, data_full[119:57], 1'b0, data_full[56:26], 1'b0,
                   data_full[25:11], 1'b0, data_full[10:4], 1'b0, data_full[3:1], 1'b0, data_full[0], 3'b0};

  assign check[0] = ^(placed & COVER0);
  assign check[1] = ^(placed & COVER1);
  assign check[2] = ^(placed & COVER2);
  assign check[3] = ^(placed & COVER3);
  assign check[4] = ^(placed & COVER4);
  assign check[5] = ^(placed & COVER5);
  assign check[6] = ^(placed & COVER6);
  assign check[7] = ^(placed & COVER7);

  // Overall parity of data and check bits, taken straight from the data. A data bit enters it once
  // by itself and once per check bit that covers it, so only even-weight positions count.
  assign check[8] = ^(placed & EVEN);

endmodule
