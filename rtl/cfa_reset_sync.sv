// Reset synchronizer, asserted at once and released after two clock edges
module cfa_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic sync_q1;
  logic sync_q2;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q1 <= 1'b1;
      sync_q2 <= 1'b1;
    end else begin
      sync_q1 <= 1'b0;
      sync_q2 <= sync_q1;
    end
  end

  // In test mode the reset is held released, so that scan shifts and captures without it
  // and the pin reaches no logic past these two flops.
  assign rst_out = sync_q2 & ~test_mode;

endmodule
