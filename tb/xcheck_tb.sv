`timescale 1ns/1ps

// Four-state check: no control output of the agent is unknown once reset has acted
module xcheck_tb;

  logic         mesh_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         mesh_rst_n = 1'b0;
  logic         mesh_cold_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   in_credit;
  logic [3:0]   out_valid;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic [15:0]  scan_checked = 16'hffff;
  logic [127:0] req_out_flit;
  logic [127:0] snp_out_flit;
  logic [63:0]  rsp_out_flit;
  logic [319:0] dat_out_flit;
  bit           apply_reset = 1'b1;
  int           unknown_cycles = 0;
  int           checked_cycles = 0;

  always #0.5555 mesh_clk = ~mesh_clk;
  always #5.0 reg_clk = ~reg_clk;

  inveruno_cfa dut (
    .mesh_req_in_valid   (1'b0),
    .mesh_req_in_flit    (128'b0),
    .mesh_req_in_credit  (in_credit[0]),
    .mesh_req_out_valid  (out_valid[0]),
    .mesh_req_out_flit   (req_out_flit),
    .mesh_req_out_credit (1'b0),
    .mesh_snp_in_valid   (1'b0),
    .mesh_snp_in_flit    (128'b0),
    .mesh_snp_in_credit  (in_credit[1]),
    .mesh_snp_out_valid  (out_valid[1]),
    .mesh_snp_out_flit   (snp_out_flit),
    .mesh_snp_out_credit (2'b0),
    .mesh_rsp_in_valid   (1'b0),
    .mesh_rsp_in_flit    (64'b0),
    .mesh_rsp_in_credit  (in_credit[2]),
    .mesh_rsp_out_valid  (out_valid[2]),
    .mesh_rsp_out_flit   (rsp_out_flit),
    .mesh_rsp_out_credit (1'b0),
    .mesh_dat_in_valid   (1'b0),
    .mesh_dat_in_flit    (320'b0),
    .mesh_dat_in_credit  (in_credit[3]),
    .mesh_dat_out_valid  (out_valid[3]),
    .mesh_dat_out_flit   (dat_out_flit),
    .mesh_dat_out_credit (2'b0),
    .mesh_agent_id       (5'd6),
    .mesh_clk            (mesh_clk),
    .mesh_rst_n          (mesh_rst_n),
    .mesh_cold_rst_n     (mesh_cold_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            (8'b0),
    .reg_wdata           (32'b0),
    .reg_ack             (reg_ack),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (16'b0),
    .scan_out            (scan_out)
  );

  // +no_reset leaves every reset released from time 0, which must fail
  initial begin
    if ($test$plusargs("no_reset")) apply_reset = 1'b0;
    if (!apply_reset) begin
      mesh_rst_n = 1'b1;
      mesh_cold_rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    repeat (4) @(posedge reg_clk);
    mesh_rst_n <= 1'b1;
    mesh_cold_rst_n <= 1'b1;
    reg_rst_n <= 1'b1;

    // Past the credit announcement and the table initialization. In a
    // netlist (+netlist) scan_out shows the last flop of each chain, a data
    // register that no reset defines, so it is left out there.
    if ($test$plusargs("netlist")) scan_checked = 16'h0;

    // +unknown_error holds reg_error unknown, which must fail
    if ($test$plusargs("unknown_error")) force reg_error = 1'bx;
    repeat (400) begin
      @(negedge mesh_clk);
      checked_cycles++;
      if ($isunknown({out_valid, in_credit, reg_ack, reg_error, scan_out & scan_checked})) begin
        if (unknown_cycles < 5)
          $display("unknown control output at %0t: valid %b credit %b ack %b error %b scan %h",
                   $time, out_valid, in_credit, reg_ack, reg_error, scan_out);
        unknown_cycles++;
      end
    end

    if (unknown_cycles != 0) begin
      $error("control outputs unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
      $display("XCHECK FAIL");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
