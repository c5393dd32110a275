package cfa_sram_fault;
  string        where = "";            // part of the macro instance's hierarchical name, "" = off
  int           addr = -1;             // word address to corrupt on read
  bit           every_address = 1'b0;  // corrupt every word read instead
  logic [255:0] mask256 = '0;          // XOR on rd_out of fakeram7_64x256
  logic [63:0]  mask64 = '0;           // XOR on rd_out of fakeram_256x64
  logic [20:0]  mask21 = '0;           // XOR on rd_out of fakeram7_64x21
endpackage
