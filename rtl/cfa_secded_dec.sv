// SEC-DED check and correction over up to 129 data bits, split over two pipeline stages
//
// The first stage recomputes the check bits and gives the syndrome and the overall parity error.
// The caller registers those and holds the data word for one more cycle, in which the second stage
// flips the bit that the syndrome points at. A single error has odd overall parity, and its syndrome
// is the position of the failing bit (0 for the overall parity bit itself, a power of two for a check
// bit). An even overall parity with a nonzero syndrome is a double error. An odd one whose syndrome
// points past the last used position (DATA_W + 8, for DATA_W from 120 to 129) is uncorrectable too.
module cfa_secded_dec #(parameter int DATA_W = 128) (
  input  logic [DATA_W-1:0] data,
  input  logic [8:0]        check,
  output logic [7:0]        syndrome,
  output logic              parity_error,
  input  logic [7:0]        syndrome_q,
  input  logic              parity_error_q,
  input  logic              correct_en,
  output logic [DATA_W-1:0] data_out,
  output logic              corrected,
  output logic              uncorrectable
);

  localparam logic [255:0] COVER0 = {128{2'b10}};
  localparam logic [255:0] COVER1 = {64{4'b1100}};
  localparam logic [255:0] COVER2 = {32{8'hf0}};
  localparam logic [255:0] COVER3 = {16{16'hff00}};
  localparam logic [255:0] COVER4 = {8{32'hffff0000}};
  localparam logic [255:0] COVER5 = {4{{32{1'b1}}, {32{1'b0}}}};
  localparam logic [255:0] COVER6 = {2{{64{1'b1}}, {64{1'b0}}}};
  localparam logic [255:0] COVER7 = {{128{1'b1}}, {128{1'b0}}};
  localparam logic [7:0] LAST_POSITION = 8'(DATA_W + 8);

  logic [128:0] data_full;
  logic [255:0] placed;
  logic         single_error;
  // Positions of check bits and unused top bits decode to no data bit.
  // verilator lint_off UNUSEDSIGNAL
  logic [137:0] position;
  logic [128:0] flip;
  // verilator lint_on UNUSEDSIGNAL

  assign data_full = 129'(data);

  // Stage 1: syndrome and overall parity
  assign placed = {118'b0, data_full[128:120], 1'b0, data_full[119:57], 1'b0, data_full[56:26], 1'b0,
                   data_full[25:11], 1'b0, data_full[10:4], 1'b0, data_full[3:1], 1'b0, data_full[0], 3'b0};

  assign syndrome[0] = check[0] ^ (^(placed & COVER0));
  assign syndrome[1] = check[1] ^ (^(placed & COVER1));
  assign syndrome[2] = check[2] ^ (^(placed & COVER2));
  assign syndrome[3] = check[3] ^ (^(placed & COVER3));
  assign syndrome[4] = check[4] ^ (^(placed & COVER4));
  assign syndrome[5] = check[5] ^ (^(placed & COVER5));
  assign syndrome[6] = check[6] ^ (^(placed & COVER6));
  assign syndrome[7] = check[7] ^ (^(placed & COVER7));
  assign parity_error = (^data) ^ (^check);

  // Stage 2: flip the data bit at the syndrome's position
  assign single_error = parity_error_q && syndrome_q <= LAST_POSITION;
  assign position = 138'b1 << syndrome_q;
  assign flip = {position[137:129], position[127:65], position[63:33], position[31:17], position[15:9],
                 position[7:5], position[3]} & {129{single_error}};

  assign data_out = correct_en ? data ^ flip[DATA_W-1:0] : data;
  assign corrected = single_error;
  assign uncorrectable = !single_error && syndrome_q != 8'd0;

endmodule
