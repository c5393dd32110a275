// Staging buffer of 32 lines of two beats, protected by SEC-DED and corrected on the way out
//
// A data macro and a check-bit macro share the address {line, beat}. The single port serves one
// access a cycle and is work-conserving: a queued write goes first unless a read can go and the last
// access was a write, so writes and reads alternate under load and neither side waits for a slot
// the other does not use. A read takes four cycles to the output queue (request register, macro
// read, syndrome, correction) and is only taken while the queue has an entry free for its result.
module cfa_stage_buffer #(
  parameter int TAG_W = 24,
  parameter int WRITE_DEPTH = 8,
  parameter int OUT_DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             ecc_correct_en,
  input  logic             wr_valid,
  input  logic [4:0]       wr_line,
  input  logic             wr_beat,
  input  logic [255:0]     wr_data,
  input  logic             wr_poison,
  output logic             wr_ready,
  input  logic             rd_valid,
  input  logic [4:0]       rd_line,
  input  logic             rd_beat,
  input  logic [TAG_W-1:0] rd_tag,
  output logic             rd_ready,
  output logic             out_valid,
  output logic             out_urgent,
  output logic [255:0]     out_data,
  output logic             out_poison,
  output logic [TAG_W-1:0] out_tag,
  input  logic             out_ready,
  output logic             err_corrected,
  output logic             err_uncorrectable
);

  localparam int WRITE_INDEX_W = $clog2(WRITE_DEPTH);
  localparam int WRITE_COUNT_W = $clog2(WRITE_DEPTH + 1);
  localparam int OUT_INDEX_W = $clog2(OUT_DEPTH);
  localparam int OUT_COUNT_W = $clog2(OUT_DEPTH + 1);

  // Write queue
  logic [WRITE_COUNT_W-1:0] pending_count;
  logic [WRITE_INDEX_W-1:0] pending_head;
  logic [WRITE_INDEX_W-1:0] pending_tail;
  logic [WRITE_DEPTH-1:0]   pending_valid;
  logic [5:0]               pending_addr [WRITE_DEPTH];
  logic                     pending_poison [WRITE_DEPTH];
  logic [255:0]             pending_data [WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0]   pending_load;
  logic                     queue_push;
  logic                     write_take;

  assign wr_ready = !rst && pending_count != WRITE_COUNT_W'(WRITE_DEPTH);
  assign queue_push = wr_valid && wr_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= '0;
      pending_head <= '0;
      pending_tail <= '0;
      pending_valid <= '0;
    end else begin
      pending_count <= pending_count + WRITE_COUNT_W'(queue_push) - WRITE_COUNT_W'(write_take);
      if (queue_push) begin
        pending_tail <= pending_tail == WRITE_INDEX_W'(WRITE_DEPTH - 1) ? '0 : pending_tail + 1'b1;
      end
      if (write_take) begin
        pending_head <= pending_head == WRITE_INDEX_W'(WRITE_DEPTH - 1) ? '0 : pending_head + 1'b1;
      end
      pending_valid <= (pending_valid | pending_load)
                       & ~({WRITE_DEPTH{write_take}} & (WRITE_DEPTH'(1) << pending_head));
    end
  end

  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : g_pending
    logic entry_clk;

    assign pending_load[i] = queue_push && pending_tail == WRITE_INDEX_W'(i);

    always_ff @(posedge clk) begin
      if (pending_load[i]) begin
        pending_addr[i] <= {wr_line, wr_beat};
        pending_poison[i] <= wr_poison;
      end
    end

    cfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= wr_data;
    end

    assign pending_data[i] = entry_data;
  end

  // Port arbitration
  // A read waits while a write to its word is still queued, so it never passes that write.
  logic [OUT_COUNT_W-1:0] queue_count;
  logic                   read_blocked;
  logic                   read_possible;
  logic                   read_take;
  logic                   last_was_read;

  always_comb begin
    read_blocked = 1'b0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      if (pending_valid[i] && pending_addr[i] == {rd_line, rd_beat}) begin
        read_blocked = 1'b1;
      end
    end
  end

  assign read_possible = !rst && queue_count != OUT_COUNT_W'(OUT_DEPTH) && !read_blocked;
  assign write_take = pending_count != '0 && (!(rd_valid && read_possible) || last_was_read);
  assign rd_ready = read_possible && !write_take;
  assign read_take = rd_valid && rd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_was_read <= 1'b0;
    end else if (write_take || read_take) begin
      last_was_read <= read_take;
    end
  end

  // Write request register
  logic         write_valid;
  logic [5:0]   write_addr;
  logic [255:0] write_data;
  logic         write_poison;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_take;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      write_addr <= pending_addr[pending_head];
      write_poison <= pending_poison[pending_head];
    end
  end

  cfa_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data <= pending_data[pending_head];
  end

  // Check bits
  logic [8:0]  check_low;
  logic [8:0]  check_high;
  logic [20:0] write_check;

  cfa_secded_enc #(.DATA_W(129)) u_enc_low (
    .data  ({write_poison, write_data[127:0]}),
    .check (check_low)
  );

  cfa_secded_enc #(.DATA_W(128)) u_enc_high (
    .data  (write_data[255:128]),
    .check (check_high)
  );

  assign write_check = {2'b00, write_poison, check_high, check_low};

  // Read request register
  logic       read_valid;
  logic [5:0] read_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_take;
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      read_addr <= {rd_line, rd_beat};
    end
  end

  // Macros
  logic         macro_ce;
  logic [5:0]   macro_addr;
  logic [255:0] macro_data;
  // Bits 20:19 of the check word are spare, written 0 and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [20:0]  macro_check;
  // verilator lint_on UNUSEDSIGNAL

  assign macro_ce = write_valid || read_valid;
  assign macro_addr = write_valid ? write_addr : read_addr;

  cfa_sram_64x256 u_data (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (write_valid),
    .addr  (macro_addr),
    .wdata (write_data),
    .rdata (macro_data)
  );

  cfa_sram_64x21 u_check (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (write_valid),
    .addr  (macro_addr),
    .wdata (write_check),
    .rdata (macro_check)
  );

  // Syndrome straight from the macro outputs, registered with the word
  logic         macro_valid;
  logic         syndrome_valid;
  logic         stored_clk;
  logic [255:0] stored_data;
  logic [18:0]  stored_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      syndrome_valid <= macro_valid;
    end
  end

  cfa_clock_gate u_stored_gate (
    .clk         (clk),
    .enable      (macro_valid),
    .test_enable (scan_en),
    .gated_clk   (stored_clk)
  );

  always_ff @(posedge stored_clk) begin
    stored_data <= macro_data;
    stored_check <= macro_check[18:0];
  end

  // Decode
  logic [7:0]   syndrome_low;
  logic [7:0]   syndrome_high;
  logic         parity_error_low;
  logic         parity_error_high;
  logic [7:0]   syndrome_low_q;
  logic [7:0]   syndrome_high_q;
  logic         parity_error_low_q;
  logic         parity_error_high_q;
  logic [128:0] fixed_low;
  logic [127:0] fixed_high;
  logic         corrected_low;
  logic         corrected_high;
  logic         uncorrectable_low;
  logic         uncorrectable_high;
  logic         word_uncorrectable;
  logic         word_corrected;
  logic         fixed_poison;
  // The stored-data ports only serve the correction; the syndrome comes from the macro word.
  // verilator lint_off UNUSEDSIGNAL
  logic [7:0]   stored_syndrome_low;
  logic [7:0]   stored_syndrome_high;
  logic         stored_parity_low;
  logic         stored_parity_high;
  logic [128:0] macro_fixed_low;
  logic [127:0] macro_fixed_high;
  logic         macro_corrected_low;
  logic         macro_corrected_high;
  logic         macro_uncorrectable_low;
  logic         macro_uncorrectable_high;
  // verilator lint_on UNUSEDSIGNAL

  cfa_secded_dec #(.DATA_W(129)) u_syndrome_low (
    .data           ({macro_check[18], macro_data[127:0]}),
    .check          (macro_check[8:0]),
    .syndrome       (syndrome_low),
    .parity_error   (parity_error_low),
    .syndrome_q     (8'd0),
    .parity_error_q (1'b0),
    .correct_en     (1'b0),
    .data_out       (macro_fixed_low),
    .corrected      (macro_corrected_low),
    .uncorrectable  (macro_uncorrectable_low)
  );

  cfa_secded_dec #(.DATA_W(128)) u_syndrome_high (
    .data           (macro_data[255:128]),
    .check          (macro_check[17:9]),
    .syndrome       (syndrome_high),
    .parity_error   (parity_error_high),
    .syndrome_q     (8'd0),
    .parity_error_q (1'b0),
    .correct_en     (1'b0),
    .data_out       (macro_fixed_high),
    .corrected      (macro_corrected_high),
    .uncorrectable  (macro_uncorrectable_high)
  );

  always_ff @(posedge clk) begin
    if (macro_valid) begin
      syndrome_low_q <= syndrome_low;
      syndrome_high_q <= syndrome_high;
      parity_error_low_q <= parity_error_low;
      parity_error_high_q <= parity_error_high;
    end
  end

  cfa_secded_dec #(.DATA_W(129)) u_dec_low (
    .data           ({stored_check[18], stored_data[127:0]}),
    .check          (stored_check[8:0]),
    .syndrome       (stored_syndrome_low),
    .parity_error   (stored_parity_low),
    .syndrome_q     (syndrome_low_q),
    .parity_error_q (parity_error_low_q),
    .correct_en     (ecc_correct_en),
    .data_out       (fixed_low),
    .corrected      (corrected_low),
    .uncorrectable  (uncorrectable_low)
  );

  cfa_secded_dec #(.DATA_W(128)) u_dec_high (
    .data           (stored_data[255:128]),
    .check          (stored_check[17:9]),
    .syndrome       (stored_syndrome_high),
    .parity_error   (stored_parity_high),
    .syndrome_q     (syndrome_high_q),
    .parity_error_q (parity_error_high_q),
    .correct_en     (ecc_correct_en),
    .data_out       (fixed_high),
    .corrected      (corrected_high),
    .uncorrectable  (uncorrectable_high)
  );

  // A word with an uncorrectable error in either half counts once as uncorrectable and goes out poisoned
  // while correction is on. Otherwise a single error in either half counts once as corrected.
  assign word_uncorrectable = uncorrectable_low || uncorrectable_high;
  assign word_corrected = (corrected_low || corrected_high) && !word_uncorrectable;
  assign fixed_poison = fixed_low[128] || (ecc_correct_en && word_uncorrectable);

  always_ff @(posedge clk) begin
    if (rst) begin
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      err_corrected <= syndrome_valid && word_corrected;
      err_uncorrectable <= syndrome_valid && word_uncorrectable;
    end
  end

  // Output queue
  // Entries are reserved when a read is taken and filled in request order four cycles later.
  logic [OUT_INDEX_W-1:0] queue_alloc;
  logic [OUT_INDEX_W-1:0] queue_fill;
  logic [OUT_INDEX_W-1:0] queue_head;
  logic [OUT_DEPTH-1:0]   queue_ready;
  logic [OUT_DEPTH-1:0]   entry_load;
  logic [TAG_W-1:0]       queue_tag [OUT_DEPTH];
  logic [255:0]           queue_data [OUT_DEPTH];
  logic                   queue_poison [OUT_DEPTH];
  logic                   queue_pop;

  assign queue_pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_alloc <= '0;
      queue_fill <= '0;
      queue_head <= '0;
      queue_ready <= '0;
    end else begin
      queue_count <= queue_count + OUT_COUNT_W'(read_take) - OUT_COUNT_W'(queue_pop);
      if (read_take) begin
        queue_alloc <= queue_alloc == OUT_INDEX_W'(OUT_DEPTH - 1) ? '0 : queue_alloc + 1'b1;
      end
      if (syndrome_valid) begin
        queue_fill <= queue_fill == OUT_INDEX_W'(OUT_DEPTH - 1) ? '0 : queue_fill + 1'b1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == OUT_INDEX_W'(OUT_DEPTH - 1) ? '0 : queue_head + 1'b1;
      end
      queue_ready <= (queue_ready | entry_load)
                     & ~({OUT_DEPTH{queue_pop}} & (OUT_DEPTH'(1) << queue_head));
    end
  end

  for (genvar i = 0; i < OUT_DEPTH; i++) begin : g_entry
    logic entry_clk;

    assign entry_load[i] = syndrome_valid && queue_fill == OUT_INDEX_W'(i);

    always_ff @(posedge clk) begin
      if (read_take && queue_alloc == OUT_INDEX_W'(i)) begin
        queue_tag[i] <= rd_tag;
      end
      if (entry_load[i]) begin
        queue_poison[i] <= fixed_poison;
      end
    end

    cfa_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [255:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= {fixed_high, fixed_low[127:0]};
    end

    assign queue_data[i] = entry_data;
  end

  assign out_valid = queue_ready[queue_head];

  // Every entry is taken while a read waits, so the port can only write until this head leaves.
  assign out_urgent = queue_count == OUT_COUNT_W'(OUT_DEPTH) && rd_valid;
  assign out_data = queue_data[queue_head];
  assign out_poison = queue_poison[queue_head];
  assign out_tag = queue_tag[queue_head];

endmodule
