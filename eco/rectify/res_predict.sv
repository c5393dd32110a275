// Bank prediction enable ANDed into the released prediction result. The
// registers give only their inverted outputs, so every input is inverted.
module eco_res_predict (
  input  logic       released,
  input  logic [7:0] bank_predict_en_n,
  input  logic [2:0] bank_n,
  output logic       patched
);

  logic [2:0] bank;
  logic [7:0] bank_predict_en;

  assign bank = ~bank_n;
  assign bank_predict_en = ~bank_predict_en_n;
  assign patched = released & bank_predict_en[bank];

endmodule
