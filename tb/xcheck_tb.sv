`timescale 1ns/1ps

// Four-state check: no control output of the agent is unknown once reset has acted
module xcheck_tb;

  logic         mesh_clk_free = 1'b0;
  logic         reg_clk_free = 1'b0;
  logic         shift_clk = 1'b0;
  bit           shifting = 1'b0;
  wire          mesh_clk;
  wire          reg_clk;
  logic         mesh_rst_n = 1'b0;
  logic         mesh_cold_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic [3:0]   in_credit;
  logic [3:0]   out_valid;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [15:0]  scan_checked = 16'hffff;
  logic [127:0] req_out_flit;
  logic [127:0] snp_out_flit;
  logic [63:0]  rsp_out_flit;
  logic [319:0] dat_out_flit;
  bit           apply_reset = 1'b1;
  int           unknown_cycles = 0;
  int           checked_cycles = 0;
  int           scan_faults = 0;

  // Clocks
  // Shift runs both clocks in phase at the 100 MHz shift rate, as every
  // chain then moves on the same edge.
  always #0.5555 mesh_clk_free = ~mesh_clk_free;
  always #5.0 reg_clk_free = ~reg_clk_free;
  assign mesh_clk = shifting ? shift_clk : mesh_clk_free;
  assign reg_clk = shifting ? shift_clk : reg_clk_free;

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
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // Scan flush
  // The chain lengths come in chain order as +scan_lengths=L0,L1,...,L15,
  // because the bench reads no files. Zeros are shifted through the longest
  // chain plus one, after which every scan_out bit must be known. A step to
  // ones must then reach each scan_out after exactly its chain length.
  // +unknown_scan_in=N leaves scan_in[N] unknown, which must fail.
  localparam int CHAINS = 16;

  int          chain_length [CHAINS];
  int          step_errors [CHAINS];
  int          step_first [CHAINS];
  logic [15:0] flushed;

  function automatic bit read_lengths(input string text);
    int chain = 0;
    int value = 0;
    bit digits = 1'b0;

    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        if (!digits || chain >= CHAINS || value < 1) return 1'b0;
        chain_length[chain] = value;
        chain++;
        value = 0;
        digits = 1'b0;
      end else if (text[k] >= "0" && text[k] <= "9") begin
        value = value * 10 + (text[k] - "0");
        digits = 1'b1;
      end else begin
        return 1'b0;
      end
    end
    return chain == CHAINS;
  endfunction

  task automatic shift_once();
    #5.0 shift_clk = 1'b1;
    #5.0 shift_clk = 1'b0;
  endtask

  task automatic check_scan_out();
    string text;
    string seen;
    int    unknown_chain = -1;
    int    shifts = 0;
    logic  expected;

    if (!$value$plusargs("scan_lengths=%s", text) || !read_lengths(text)) begin
      $display("scan: no valid +scan_lengths, %0d chain lengths expected", CHAINS);
      scan_faults = CHAINS;
      return;
    end
    foreach (chain_length[i]) if (chain_length[i] + 1 > shifts) shifts = chain_length[i] + 1;
    void'($value$plusargs("unknown_scan_in=%d", unknown_chain));

    // Shift mode
    // The functional clocks are handed over while both are low, so that the
    // change makes no edge.
    @(negedge reg_clk_free);
    @(negedge mesh_clk_free);
    shifting = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;

    // Zeros through every chain
    $display("scan: scan_out %b after reset", scan_out);
    scan_in = '0;
    if (unknown_chain >= 0 && unknown_chain < CHAINS) scan_in[unknown_chain] = 1'bx;
    repeat (shifts) shift_once();
    flushed = scan_out;
    foreach (chain_length[i]) begin
      if ($isunknown(flushed[i])) begin
        $display("scan: chain %0d gives scan_out %b after %0d shifts of zeros", i, flushed[i], shifts);
        scan_faults++;
      end
    end
    $display("scan: scan_out %b after %0d shifts of zeros", flushed, shifts);

    // Step to ones
    scan_in = '1;
    if (unknown_chain >= 0 && unknown_chain < CHAINS) scan_in[unknown_chain] = 1'bx;
    foreach (step_errors[i]) step_errors[i] = 0;
    for (int shift = 1; shift <= shifts; shift++) begin
      shift_once();
      foreach (chain_length[i]) begin
        expected = shift >= chain_length[i] ? ~flushed[i] : flushed[i];
        if (!$isunknown(flushed[i]) && scan_out[i] !== expected) begin
          if (step_errors[i] == 0) step_first[i] = shift;
          step_errors[i]++;
        end
      end
    end

    seen = "";
    foreach (chain_length[i]) begin
      if (step_errors[i] != 0) begin
        $display("scan: chain %0d of %0d flops misses the step in %0d of %0d shifts, first at shift %0d",
                 i, chain_length[i], step_errors[i], shifts, step_first[i]);
        scan_faults++;
      end
      seen = {seen, $sformatf(" %0d", chain_length[i])};
    end
    if (scan_faults == 0) $display("scan: every scan_out known, step after%s shifts", seen);
  endtask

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
    // register that no reset defines, so it is left out here and checked
    // after a scan flush below.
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

    if ($test$plusargs("netlist")) check_scan_out();

    if (unknown_cycles != 0) $error("control outputs unknown in %0d of %0d cycles", unknown_cycles, checked_cycles);
    if (scan_faults != 0) $error("scan_out wrong or unknown on %0d chains after the flush", scan_faults);
    if (unknown_cycles != 0 || scan_faults != 0) $display("XCHECK FAIL");
    else $display("XCHECK PASS");
    $finish;
  end

endmodule
