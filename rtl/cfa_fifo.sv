// Small register FIFO for message slots and forward queues
module cfa_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int PTR_W = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam int CNT_W = $clog2(DEPTH + 1)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [CNT_W-1:0] count
);

  logic [WIDTH-1:0] store [DEPTH];
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             do_pop;

  assign do_pop = pop & head_valid;
  assign head_valid = count != '0;

  // Read mux over the entries that exist, so a depth other than a power of two reads nothing undefined
  always_comb begin
    head_data = store[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_ptr == PTR_W'(i)) begin
        head_data = store[i];
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_ptr <= (write_ptr == PTR_W'(DEPTH - 1)) ? '0 : write_ptr + 1'b1;
      end
      if (do_pop) begin
        read_ptr <= (read_ptr == PTR_W'(DEPTH - 1)) ? '0 : read_ptr + 1'b1;
      end
      count <= count + CNT_W'(push) - CNT_W'(do_pop);
    end
  end

  // Storage, written without reset because the count qualifies every read
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && write_ptr == PTR_W'(i)) begin
        store[i] <= push_data;
      end
    end
  end

  overflow: assert property (@(posedge clk) disable iff (rst) !(push && !do_pop && count == CNT_W'(DEPTH)));

endmodule
