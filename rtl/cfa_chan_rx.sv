// Receive end of a credit-based mesh channel
//
// Flits are captured at the pins and queue in a buffer behind the input register. The input
// register is the head while the buffer is empty, and it holds its flit while the buffer is full,
// so the register and the buffer together give DEPTH slots. After reset the slots are announced
// one credit pulse per cycle, and each flit taken from the head returns one more.
module cfa_chan_rx #(parameter int WIDTH = 128, parameter int DEPTH = 5) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_flit,
  output logic             in_credit,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_flit,
  input  logic             out_ready
);

  localparam int SLOTS = DEPTH - 1;
  localparam int INDEX_W = $clog2(SLOTS);
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam logic [INDEX_W-1:0] LAST = INDEX_W'(SLOTS - 1);

  // Input register
  logic             pin_valid;
  logic [WIDTH-1:0] pin_flit;
  logic             pin_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid || pin_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      pin_flit <= in_flit;
    end
  end

  // Buffer
  logic [WIDTH-1:0]   slot [SLOTS];
  logic [INDEX_W-1:0] write_index;
  logic [INDEX_W-1:0] read_index;
  logic [COUNT_W-1:0] used;
  logic               empty;
  logic               full;
  logic               take;
  logic               push;
  logic               pop;
  logic [WIDTH-1:0]   head_slot;

  // Head read over the slots that exist, so that no index runs past the end
  always_comb begin
    head_slot = slot[0];
    for (int i = 1; i < SLOTS; i++) begin
      if (read_index == INDEX_W'(i)) begin
        head_slot = slot[i];
      end
    end
  end

  assign empty = used == '0;
  assign full = used == COUNT_W'(SLOTS);
  assign out_valid = pin_valid || !empty;
  assign out_flit = empty ? pin_flit : head_slot;
  assign take = out_valid && out_ready;
  assign pop = take && !empty;
  assign push = pin_valid && (empty ? !out_ready : !full);
  assign pin_hold = pin_valid && full;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      used <= '0;
    end else begin
      if (push) begin
        write_index <= write_index == LAST ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == LAST ? '0 : read_index + 1'b1;
      end
      used <= used + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // The slot under the write index is free unless the buffer is full, so the flit is written there
  // without waiting for the head's ready. A flit that meets a full buffer waits in the input register
  // for one more cycle even when the head leaves, which no credit can overtake.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (pin_valid && !full && write_index == INDEX_W'(i)) begin
        slot[i] <= pin_flit;
      end
    end
  end

  // Credit return. The wait after reset lets the sender leave its own reset first. A flit taken
  // in this cycle returns its credit at once when nothing else is owed.
  logic [4:0]         wait_count;
  logic               waited;
  logic [COUNT_W-1:0] owed;
  logic               give;
  logic               credit_pulse;

  assign waited = wait_count == 5'd31;
  assign give = waited && (owed != '0 || take);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= 5'd0;
      owed <= COUNT_W'(DEPTH);
      credit_pulse <= 1'b0;
    end else begin
      if (!waited) begin
        wait_count <= wait_count + 5'd1;
      end
      owed <= owed + COUNT_W'(take) - COUNT_W'(give);
      credit_pulse <= give;
    end
  end

  // A pulse still on the pin when the reset asserts is dropped at once, because the sender resets
  // with us and would count it after its own release.
  assign in_credit = credit_pulse && !rst;

  // A flit may only arrive while the sender holds a credit for it
  always_ff @(posedge clk) begin
    if (!rst && in_valid) begin
      assert (COUNT_W'(pin_valid) + used + owed < COUNT_W'(DEPTH))
        else $error("flit received without a credit");
    end
  end

endmodule
