// Simulation model of the fakeram7_64x256 macro, with fault injection on read
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] mem [64];
  string instance_name;

  initial instance_name = $sformatf("%m");

  function automatic bit name_matches(input string name, input string part);
    for (int i = 0; i + part.len() <= name.len(); i++) begin
      if (name.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A write replaces the word. The kit models OR the new data into it instead.
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      if (cfa_sram_fault::where != ""
          && (cfa_sram_fault::every_address || int'(addr_in) == cfa_sram_fault::addr)
          && name_matches(instance_name, cfa_sram_fault::where)) begin
        rd_out <= mem[addr_in] ^ cfa_sram_fault::mask256;
      end else begin
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
