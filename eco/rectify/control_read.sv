// CONTROL[11:4] added to the register read data. The released data inputs
// read 0 there for a CONTROL read, and a write or bad access loads 0.
module eco_control_read (
  input  logic [7:0] released,
  input  logic [7:0] bank_predict_en_n,
  input  logic [7:0] port_addr_n,
  input  logic       port_write_n,
  output logic [7:0] patched
);

  logic control_read;

  assign control_read = &port_addr_n & port_write_n;
  assign patched = released | ({8{control_read}} & ~bank_predict_en_n);

endmodule
