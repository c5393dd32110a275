// Update queue and write line buffer as the lookup pipeline connects them, with free inputs
module head_bank_harness (
  input  logic        clk,
  input  logic        rst,
  input  logic        push_valid,
  input  logic        head_written,
  input  logic [10:0] insert_key,
  input  logic [63:0] insert_row,
  input  logic [10:0] find_key
);

  logic             push_taken;
  logic [2:0]       push_entry;
  logic             head_valid;
  logic [2:0]       head_entry;
  logic [2:0]       write_bank;
  logic [7:0]       write_set;
  logic [63:0]      write_row;
  logic             find_hit;
  logic [63:0]      find_row;
  logic [7:0][10:0] pushed_key;
  logic             started = 1'b0;

  cfa_update_queue u_queue (
    .clk(clk),
    .rst(rst),
    .push_valid(push_valid),
    .push_taken(push_taken),
    .push_entry(push_entry),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_written(head_written)
  );

  cfa_write_line_buffer u_buffer (
    .clk(clk),
    .rst(rst),
    .insert_valid(push_taken),
    .insert_entry(push_entry),
    .insert_key(insert_key),
    .insert_row(insert_row),
    .write_entry(head_entry),
    .write_done(head_written),
    .write_bank(write_bank),
    .write_set(write_set),
    .write_row(write_row),
    .find_key(find_key),
    .find_hit(find_hit),
    .find_row(find_row)
  );

  // Rules the lookup pipeline keeps
  // Registers start unknown, and the pipeline is reset before its first lookup.
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  reset_first: assume property (@(posedge clk) started || rst);

  // The owner table takes a write only while the queue offers one.
  written_only_valid: assume property (@(posedge clk) !head_written || head_valid);

  // Key of each pushed row
  always_ff @(posedge clk) begin
    if (push_taken) begin
      pushed_key[push_entry] <= insert_key;
    end
  end

  head_bank_pushed: assert property (@(posedge clk) disable iff (rst)
    !head_valid || {write_bank, write_set} == pushed_key[head_entry]);

  // Head written while a row enters its entry, which needs a full queue
  full_queue_swap: cover property (@(posedge clk) disable iff (rst)
    head_written && push_taken && push_entry == head_entry);

endmodule
