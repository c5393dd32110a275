// Order of the write line buffer entries that still wait for their bank write.
// The buffer is used as a ring: rows are placed in entry order at the tail and written to the
// banks in the same order from the head, so the entry taken next is always the oldest written one.
// With all eight entries unwritten a new row is taken only when the head is written in that cycle.
module cfa_update_queue (
  input  logic       clk,
  input  logic       rst,

  // new row from L3
  input  logic       push_valid,
  output logic       push_taken,
  output logic [2:0] push_entry,

  // oldest unwritten entry
  output logic       head_valid,
  output logic [2:0] head_entry,
  input  logic       head_written
);

  logic [3:0] count;
  logic       full;

  assign full = count[3];
  assign push_taken = push_valid & (~full | head_written);
  assign head_valid = count != 4'd0;

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      push_entry <= 3'd0;
      head_entry <= 3'd0;
      count <= 4'd0;
    end else begin
      push_entry <= push_entry + {2'b0, push_taken};
      head_entry <= head_entry + {2'b0, head_written};
      count <= count + {3'b0, push_taken} - {3'b0, head_written};
    end
  end

  write_when_empty: assert property (@(posedge clk) disable iff (rst) head_written |-> head_valid);

endmodule
