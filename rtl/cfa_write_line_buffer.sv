// Eight recent table rows, each with its bank and set and a flag set once the row is in its bank.
// A row enters at the entry the update queue names and is written to its bank from there.
// The L1 compare returns the newest row held for a bank and set, written or not.
module cfa_write_line_buffer (
  input  logic        clk,
  input  logic        rst,

  // new row from L3, into an entry whose row is already written
  input  logic        insert_valid,
  input  logic [2:0]  insert_entry,
  input  logic [10:0] insert_key,
  input  logic [63:0] insert_row,

  // bank write from the queue head
  input  logic [2:0]  write_entry,
  input  logic        write_done,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_set,
  output logic [63:0] write_row,

  // L1 compare
  input  logic [10:0] find_key,
  output logic        find_hit,
  output logic [63:0] find_row
);

  logic [7:0]        valid;
  logic [7:0]        written;
  logic [7:0][10:0]  key;
  logic [7:0][63:0]  row;
  logic [7:0]        insert_select;
  logic [7:0]        write_select;
  logic [7:0]        next_select;
  logic [10:0]       head_key;
  logic [7:0][2:0]   entry_bank;
  logic [2:0]        next_bank;
  logic              insert_at_head;
  logic              insert_at_next;
  logic [7:0]        this_lap;
  logic [7:0]        match;
  logic [7:0]        match_this_lap;
  logic [7:0]        pick_from;
  logic [7:0]        newest;

  assign insert_select = 8'b1 << insert_entry;

  // Entries
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 8'd0;
      written <= 8'd0;
    end else begin
      valid <= valid | (insert_select & {8{insert_valid}});
      written <= (written | (write_select & {8{write_done}})) & ~(insert_select & {8{insert_valid}});
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (insert_valid && insert_select[i]) begin
        key[i] <= insert_key;
        row[i] <= insert_row;
      end
    end
  end

  // Queue head
  // We keep the head's select in a register that follows the head pointer, so that the bank address
  // and data pins are reached without decoding the pointer.
  assign next_select = {write_select[6:0], write_select[7]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= 8'd1;
    end else if (write_done) begin
      write_select <= next_select;
    end
  end

  cfa_onehot_mux #(.COUNT(8), .WIDTH(11)) u_write_key_mux (
    .select(write_select),
    .data(key),
    .out(head_key)
  );

  assign write_set = head_key[7:0];

  cfa_onehot_mux #(.COUNT(8), .WIDTH(64)) u_write_row_mux (
    .select(write_select),
    .data(row),
    .out(write_row)
  );

  // Bank of the queue head
  // We keep the head's bank in a register instead of taking it through the entry mux, because it
  // enables the bank clock gates, which are clocked ahead of the flops. A written head hands the
  // register the bank of the next entry, or of the row entering that entry in the same cycle, and a
  // row entering the empty queue sets it, so it needs no reset.
  for (genvar i = 0; i < 8; i++) begin : g_bank
    assign entry_bank[i] = key[i][10:8];
  end

  assign insert_at_head = insert_valid & (insert_entry == write_entry);
  assign insert_at_next = insert_valid & (insert_entry == write_entry + 3'd1);

  cfa_onehot_mux #(.COUNT(8), .WIDTH(3)) u_next_bank_mux (
    .select(next_select),
    .data(entry_bank),
    .out(next_bank)
  );

  always_ff @(posedge clk) begin
    if (write_done) begin
      write_bank <= insert_at_next ? insert_key[10:8] : next_bank;
    end else if (insert_at_head) begin
      write_bank <= insert_key[10:8];
    end
  end

  // Newest matching row
  // Entries are taken in ring order, so the newest match is the highest one below the insert
  // entry, or failing that the highest one at or above it.
  for (genvar i = 0; i < 8; i++) begin : g_match
    assign match[i] = valid[i] & (key[i] == find_key);
    assign this_lap[i] = i < insert_entry;
  end

  assign match_this_lap = match & this_lap;
  assign pick_from = (|match_this_lap) ? match_this_lap : match;
  assign find_hit = |match;

  for (genvar i = 0; i < 8; i++) begin : g_newest
    if (i == 7) begin : g_top
      assign newest[i] = pick_from[i];
    end else begin : g_below
      assign newest[i] = pick_from[i] & ~(|pick_from[7:i + 1]);
    end
  end

  cfa_onehot_mux #(.COUNT(8), .WIDTH(64)) u_find_mux (
    .select(newest),
    .data(row),
    .out(find_row)
  );

  head_select_registered: assert property (@(posedge clk) disable iff (rst)
    valid[write_entry] & ~written[write_entry] |-> write_select == 8'b1 << write_entry);
  head_bank_registered: assert property (@(posedge clk) disable iff (rst)
    valid[write_entry] & ~written[write_entry] |-> write_bank == head_key[10:8]);
  write_only_pending: assert property (@(posedge clk) disable iff (rst) write_done |-> valid[write_entry] & ~written[write_entry]);
  replace_only_written: assert property (@(posedge clk) disable iff (rst)
    insert_valid & valid[insert_entry] |-> written[insert_entry] | (write_done & write_entry == insert_entry));

endmodule
