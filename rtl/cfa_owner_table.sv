// Owner table: eight banks of 256 rows, each row holding both ways of a set.
// A read from L1 always has the bank's port, and the update queue's head is written in any cycle
// in which its bank is not read. After reset the table writes zero rows into every set of all banks
// at once for 256 cycles, and takes no reads or queued writes meanwhile.
// The row read in L1 is selected from its bank and registered at the end of L2.
module cfa_owner_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // L1 read
  input  logic        read_valid,
  input  logic [2:0]  read_bank,
  input  logic [7:0]  read_set,

  // update queue head
  input  logic        write_valid,
  input  logic [2:0]  write_bank,
  input  logic [7:0]  write_set,
  input  logic [63:0] write_row,
  output logic        write_taken,

  // L3: row read two cycles earlier (held when none was read) and odd parity per way
  output logic [63:0] row,
  output logic [1:0]  row_bad,

  output logic        init_busy
);

  logic [7:0]       init_set;
  logic             read_now;
  logic [7:0]       read_select;
  logic [7:0]       write_select;
  logic [7:0]       read_done;
  logic [7:0]       port_set;
  logic [63:0]      port_row;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_clk;
  logic [7:0]       bank_we;
  logic [7:0][7:0]  bank_addr;
  logic [7:0][63:0] bank_rdata;
  logic [63:0]      read_row;

  // Initialization
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_set <= 8'd0;
    end else if (init_busy) begin
      init_busy <= init_set != 8'hff;
      init_set <= init_set + 8'd1;
    end
  end

  // Port arbitration
  assign read_now = read_valid & ~init_busy;
  assign write_taken = write_valid & ~init_busy & ~(read_now & (read_bank == write_bank));
  assign port_set = init_busy ? init_set : write_set;
  assign port_row = write_row & {64{~init_busy}};

  for (genvar b = 0; b < 8; b++) begin : g_port
    assign read_select[b] = read_now & (read_bank == b[2:0]);
    assign write_select[b] = init_busy | (write_taken & (write_bank == b[2:0]));
    assign bank_ce[b] = read_select[b] | write_select[b];
    assign bank_we[b] = write_select[b];
    assign bank_addr[b] = read_select[b] ? read_set : port_set;

    // A bank takes a clock edge only when it is accessed, because the macro
    // draws its clock energy on every edge whatever its enable says.
    cfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_ce[b]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[b])
    );
  end

  // Banks
  cfa_sram_256x64 u_bank0 (.clk(bank_clk[0]), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(port_row), .rdata(bank_rdata[0]));
  cfa_sram_256x64 u_bank1 (.clk(bank_clk[1]), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(port_row), .rdata(bank_rdata[1]));
  cfa_sram_256x64 u_bank2 (.clk(bank_clk[2]), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(port_row), .rdata(bank_rdata[2]));
  cfa_sram_256x64 u_bank3 (.clk(bank_clk[3]), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(port_row), .rdata(bank_rdata[3]));
  cfa_sram_256x64 u_bank4 (.clk(bank_clk[4]), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(port_row), .rdata(bank_rdata[4]));
  cfa_sram_256x64 u_bank5 (.clk(bank_clk[5]), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(port_row), .rdata(bank_rdata[5]));
  cfa_sram_256x64 u_bank6 (.clk(bank_clk[6]), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(port_row), .rdata(bank_rdata[6]));
  cfa_sram_256x64 u_bank7 (.clk(bank_clk[7]), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(port_row), .rdata(bank_rdata[7]));

  // L2: read data select and register
  // The macros drive unknown data in cycles without a read, so only the bank read in L1 is selected.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 8'd0;
    end else begin
      read_done <= read_select;
    end
  end

  cfa_onehot_mux #(.COUNT(8), .WIDTH(64)) u_read_mux (
    .select(read_done),
    .data(bank_rdata),
    .out(read_row)
  );

  // A read that the initialization blocked leaves the row as it was. Its
  // lookup is marked as initializing in L3, which neither predicts from
  // the row nor counts its parity.
  always_ff @(posedge clk) begin
    if (|read_done) begin
      row <= read_row;
    end
  end

  // L3: even parity per way
  assign row_bad = {^row[63:32], ^row[31:0]};

endmodule
