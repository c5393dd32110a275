// Training requests waiting for a free L1 slot, two writers per cycle
module cfa_train_fifo (
  input  logic        clk,
  input  logic        rst,

  // request tracker (fills, NACKs), taken first
  input  logic        first_valid,
  input  logic [46:0] first_update,

  // forward tracker (served forwards)
  input  logic        second_valid,
  input  logic [46:0] second_update,

  output logic        head_valid,
  output logic [46:0] head_update,
  output logic        full,
  input  logic        pop,

  output logic [1:0]  dropped
);

  logic [3:0][46:0] entry;
  logic [1:0]       head;
  logic [2:0]       count;
  logic [3:0]       tail;
  logic [3:0]       after_tail;
  logic             room_two;
  logic             take_first;
  logic             take_second;
  logic [3:0]       write_first;
  logic [3:0]       write_second;

  // A full FIFO always pops, because its head then takes the L1 slot, and the freed place is
  // written in the same cycle. One writer therefore always fits, and only a second can be dropped.
  assign room_two = (count < 3'd3) | ((count == 3'd3) & pop);
  assign tail = 4'b0001 << (head + count[1:0]);
  assign after_tail = {tail[2:0], tail[3]};
  assign take_first = first_valid;
  assign take_second = second_valid & (~first_valid | room_two);
  assign write_first = tail & {4{take_first}};
  assign write_second = (first_valid ? after_tail : tail) & {4{take_second}};
  assign dropped = {1'b0, second_valid & ~take_second};

  assign head_valid = count != 3'd0;
  assign full = count == 3'd4;
  assign head_update = entry[head];

  // Entry writes
  for (genvar i = 0; i < 4; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_second[i]) begin
        entry[i] <= second_update;
      end else if (write_first[i]) begin
        entry[i] <= first_update;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, pop};
      count <= count + {2'b0, take_first} + {2'b0, take_second} - {2'b0, pop};
    end
  end

  pop_when_empty: assert property (@(posedge clk) disable iff (rst) pop |-> head_valid);
  pop_when_full: assert property (@(posedge clk) disable iff (rst) full |-> pop);

endmodule
