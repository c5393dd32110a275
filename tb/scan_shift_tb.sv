// Scan shift test of the stitched netlist, every chain at once

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime HALF_PERIOD = 5ns;

  // Ports
  logic         mesh_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         mesh_rst_n = 1'b1;
  logic         mesh_cold_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  logic [4:0]   mesh_agent_id = '0;
  logic         mesh_req_in_valid = 1'b0;
  logic [127:0] mesh_req_in_flit = '0;
  wire          mesh_req_in_credit;
  wire          mesh_req_out_valid;
  wire  [127:0] mesh_req_out_flit;
  logic         mesh_req_out_credit = 1'b0;
  logic         mesh_snp_in_valid = 1'b0;
  logic [127:0] mesh_snp_in_flit = '0;
  wire          mesh_snp_in_credit;
  wire          mesh_snp_out_valid;
  wire  [127:0] mesh_snp_out_flit;
  logic [1:0]   mesh_snp_out_credit = '0;
  logic         mesh_rsp_in_valid = 1'b0;
  logic [63:0]  mesh_rsp_in_flit = '0;
  wire          mesh_rsp_in_credit;
  wire          mesh_rsp_out_valid;
  wire  [63:0]  mesh_rsp_out_flit;
  logic         mesh_rsp_out_credit = 1'b0;
  logic         mesh_dat_in_valid = 1'b0;
  logic [319:0] mesh_dat_in_flit = '0;
  wire          mesh_dat_in_credit;
  wire          mesh_dat_out_valid;
  wire  [319:0] mesh_dat_out_flit;
  logic [1:0]   mesh_dat_out_credit = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_error;

  inveruno_cfa dut (.*);

  // Clocks
  // Both clocks run in phase at the shift rate, so every chain moves on the
  // same edge and one pattern serves all of them.
  always #HALF_PERIOD mesh_clk = ~mesh_clk;
  always #HALF_PERIOD reg_clk = ~reg_clk;

  // Chain list
  int    chain_length [CHAINS];
  string chain_clock [CHAINS];
  bit    chain_seen [CHAINS];
  bit    list_ok;

  task automatic read_chain_list(input string path);
    int    file;
    string line;
    int    chain;
    int    length;
    int    flops;
    int    current;
    string clock_name;

    list_ok = 1'b1;
    current = -1;
    flops = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan: cannot open chain list %s", path);
      list_ok = 1'b0;
      return;
    end

    while ($fgets(line, file) > 0) begin
      if (line.len() > 0 && line.getc(0) == "#") continue;
      if ($sscanf(line, "chain %d %s %d", chain, clock_name, length) == 3) begin
        if (current >= 0 && flops != chain_length[current]) begin
          $display("scan: chain %0d lists %0d flops against a length of %0d", current, flops, chain_length[current]);
          list_ok = 1'b0;
        end
        if (chain < 0 || chain >= CHAINS || chain_seen[chain] || length < 1) begin
          $display("scan: bad chain line: %s", line);
          list_ok = 1'b0;
          current = -1;
          continue;
        end
        chain_seen[chain] = 1'b1;
        chain_length[chain] = length;
        chain_clock[chain] = clock_name;
        current = chain;
        flops = 0;
      end else if (current >= 0 && line.len() > 1) begin
        flops++;
      end
    end
    $fclose(file);

    if (current >= 0 && flops != chain_length[current]) begin
      $display("scan: chain %0d lists %0d flops against a length of %0d", current, flops, chain_length[current]);
      list_ok = 1'b0;
    end
    foreach (chain_seen[i]) begin
      if (!chain_seen[i]) begin
        $display("scan: chain %0d is missing from the list", i);
        list_ok = 1'b0;
      end
    end
  endtask

  // Shift pattern
  // All zeros, all ones, a single one walking through every position, then a
  // pseudo-random stretch, each as long as the longest chain, and zeros to
  // flush. A chain one flop too long or too short fails at the first step.
  bit pattern [$];

  function automatic void build_pattern(input int longest);
    logic [15:0] lfsr = 16'hace1;

    pattern.delete();
    repeat (longest) pattern.push_back(1'b0);
    repeat (longest) pattern.push_back(1'b1);
    repeat (longest) pattern.push_back(1'b0);
    pattern.push_back(1'b1);
    repeat (longest) pattern.push_back(1'b0);
    repeat (longest) begin
      pattern.push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
    repeat (longest) pattern.push_back(1'b0);
  endfunction

  // Shift and compare
  // scan_in changes and scan_out is sampled on the falling edge. A bit driven
  // before rising edge n reaches scan_out of a chain of length L after
  // edge n + L - 1. Every flop has only an inverted output, so the bit comes
  // out inverted when L is odd.
  int  mismatches [CHAINS];
  int  first_shift [CHAINS];
  bit  first_expected [CHAINS];
  logic first_seen [CHAINS];

  initial begin
    string path;
    int    longest;
    int    shift;
    int    failed;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) path = "scan_chains.txt";
    read_chain_list(path);
    if (!list_ok) begin
      $display("SCAN FAIL chain list %s", path);
      $finish;
    end

    longest = 0;
    foreach (chain_length[i]) begin
      if (chain_length[i] > longest) longest = chain_length[i];
      mismatches[i] = 0;
      first_shift[i] = -1;
      $display("scan: chain %0d on %s, %0d flops", i, chain_clock[i], chain_length[i]);
    end
    build_pattern(longest);

    foreach (chain_length[i]) scan_in[i] = pattern[0];
    for (shift = 1; shift < pattern.size(); shift++) begin
      @(negedge mesh_clk);
      foreach (chain_length[i]) begin
        if (shift >= chain_length[i]) begin
          expected = pattern[shift - chain_length[i]] ^ chain_length[i][0];
          if (scan_out[i] !== expected) begin
            if (mismatches[i] == 0) begin
              first_shift[i] = shift;
              first_expected[i] = expected;
              first_seen[i] = scan_out[i];
            end
            mismatches[i]++;
          end
        end
        scan_in[i] = pattern[shift];
      end
    end

    failed = 0;
    foreach (chain_length[i]) begin
      if (mismatches[i] != 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong, first at shift %0d (expected %b, got %b)",
                 i, mismatches[i], pattern.size() - chain_length[i], first_shift[i],
                 first_expected[i], first_seen[i]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS %0d chains, %0d shifts", CHAINS, pattern.size());
    else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
