// Register port on reg_clk, with a four-phase handshake to the registers on mesh_clk
//
// An access is started only after reg_req has been seen low, so a request left high across a
// port reset is not replayed. The port raises port_req with the access held stable, drops it as
// soon as the synchronized mesh_ack arrives, and then raises reg_ack with the sampled result. A new
// access waits until mesh_ack has fallen. While the mesh domain is in reset no access starts or
// completes. An access that the mesh reset caught before reg_ack rose is sent again after the
// release, so that it is performed on the reset values.
module cfa_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic        reg_error,
  output logic [31:0] reg_rdata,
  output logic        port_req,
  output logic        port_write,
  output logic [7:0]  port_addr,
  output logic [31:0] port_wdata,
  input  logic        mesh_ack,
  input  logic        mesh_error,
  input  logic [31:0] mesh_rdata,
  input  logic        mesh_in_reset
);

  // Mesh-side acknowledge
  logic ack_seen;

  cfa_sync #(.WIDTH(1)) u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (mesh_ack),
    .q   (ack_seen)
  );

  // Mesh reset
  // mesh_in_reset asserts asynchronously with the pin. Only reg_ack reads it as it is, so that no
  // acknowledge rises once the reset has asserted. Every other decision takes this registered copy,
  // so a reset close to a clock edge cannot leave port_req, busy and the result in disagreement.
  logic mesh_held;

  always_ff @(posedge reg_clk) begin
    mesh_held <= mesh_in_reset;
  end

  // Handshake
  logic armed;
  logic busy;
  logic start;
  logic resend;
  logic accept;
  logic finish;

  assign start = armed && reg_req && !busy && !reg_ack && !ack_seen && !mesh_held;
  assign resend = busy && !port_req && !reg_ack && !ack_seen && !mesh_held;
  assign accept = port_req && ack_seen && !mesh_held;
  assign finish = accept && !mesh_in_reset;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      // A request seen low during the reset arms the port. The synchronizer holds the reset two
      // cycles past the pin, and a host may raise reg_req again in that time.
      armed <= armed || !reg_req;
      busy <= 1'b0;
      port_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (!reg_req) begin
        armed <= 1'b1;
      end else if (start) begin
        armed <= 1'b0;
      end
      // busy covers the access from its start until reg_ack has risen
      if (start) begin
        busy <= 1'b1;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
      if (start || resend) begin
        port_req <= 1'b1;
      end else if (accept) begin
        port_req <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // The access is held while port_req is high, so it has no reset
  always_ff @(posedge reg_clk) begin
    if (start) begin
      port_write <= reg_write;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // The result is taken with every acknowledge. One that the reset kept from reg_ack is replaced
  // when the access is sent again.
  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      reg_error <= 1'b0;
      reg_rdata <= 32'd0;
    end else if (accept) begin
      reg_error <= mesh_error;
      reg_rdata <= mesh_rdata;
    end
  end

endmodule
