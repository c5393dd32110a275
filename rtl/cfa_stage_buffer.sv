// Staging buffer of 32 lines of two beats, protected by SEC-DED and corrected on the way out
//
// A data macro and a check-bit macro share the address {line, beat}. The single port alternates
// between writes and reads on a free-running phase bit, and both requests are registered before
// they reach the macros. Writes wait in a two-entry queue, so that two beats of one line can
// arrive back to back while the other buffer takes the next two. A read takes five cycles to the output queue: request register, macro
// read, macro output register, syndrome and then correction. A read is only taken while the queue
// has a free entry for its result, and its tag is written into that entry when the read is taken.
module cfa_stage_buffer #(parameter int TAG_W = 24) (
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
  output logic [255:0]     out_data,
  output logic             out_poison,
  output logic [TAG_W-1:0] out_tag,
  input  logic             out_ready,
  output logic             err_corrected,
  output logic             err_uncorrectable
);

  // Port schedule. The read slot trails the write slot, so that neither is open in reset.
  logic write_slot;
  logic read_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      write_slot <= !write_slot;
      read_slot <= write_slot;
    end
  end

  // Write queue
  logic         queue_push;
  logic         write_take;
  logic [1:0]   pending_valid;
  logic         pending_head;
  logic         pending_tail;
  logic [5:0]   pending_addr [2];
  logic         pending_poison [2];
  logic [255:0] pending_data0;
  logic [255:0] pending_data1;
  logic         pending0_clk;
  logic         pending1_clk;

  assign wr_ready = !rst && pending_valid != 2'b11;
  assign queue_push = wr_valid && wr_ready;
  assign write_take = write_slot && pending_valid[pending_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 2'b00;
      pending_head <= 1'b0;
      pending_tail <= 1'b0;
    end else begin
      pending_valid <= (pending_valid | ({1'b0, queue_push} << pending_tail))
                       & ~({1'b0, write_take} << pending_head);
      if (queue_push) begin
        pending_tail <= !pending_tail;
      end
      if (write_take) begin
        pending_head <= !pending_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      pending_addr[pending_tail] <= {wr_line, wr_beat};
      pending_poison[pending_tail] <= wr_poison;
    end
  end

  cfa_clock_gate u_pending0_gate (
    .clk         (clk),
    .enable      (queue_push && !pending_tail),
    .test_enable (scan_en),
    .gated_clk   (pending0_clk)
  );

  cfa_clock_gate u_pending1_gate (
    .clk         (clk),
    .enable      (queue_push && pending_tail),
    .test_enable (scan_en),
    .gated_clk   (pending1_clk)
  );

  always_ff @(posedge pending0_clk) begin
    pending_data0 <= wr_data;
  end

  always_ff @(posedge pending1_clk) begin
    pending_data1 <= wr_data;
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
    write_data <= pending_head ? pending_data1 : pending_data0;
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

  // Read request register and output queue reservation
  logic             read_take;
  logic             read_valid;
  logic [5:0]       read_addr;
  logic [1:0]       queue_count;
  logic [1:0]       queue_alloc;
  logic [1:0]       queue_head;
  logic             queue_pop;

  // A read waits while a write to its word is still queued, so it never passes that write.
  logic read_blocked;

  assign read_blocked = (pending_valid[0] && pending_addr[0] == {rd_line, rd_beat})
                        || (pending_valid[1] && pending_addr[1] == {rd_line, rd_beat});
  assign rd_ready = read_slot && queue_count != 2'd3 && !read_blocked;
  assign read_take = rd_valid && rd_ready;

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

  // Macro output register. Reads are at least two cycles apart, so it holds its word through
  // both decode stages.
  logic         macro_valid;
  logic         stored_valid;
  logic         stored_clk;
  logic [255:0] stored_data;
  logic [18:0]  stored_check;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_valid <= 1'b0;
      stored_valid <= 1'b0;
    end else begin
      macro_valid <= read_valid;
      stored_valid <= macro_valid;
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
  logic         syndrome_valid;
  logic [128:0] fixed_low;
  logic [127:0] fixed_high;
  logic         corrected_low;
  logic         corrected_high;
  logic         uncorrectable_low;
  logic         uncorrectable_high;
  logic         word_uncorrectable;
  logic         word_corrected;
  logic         fixed_poison;

  cfa_secded_dec #(.DATA_W(129)) u_dec_low (
    .data           ({stored_check[18], stored_data[127:0]}),
    .check          (stored_check[8:0]),
    .syndrome       (syndrome_low),
    .parity_error   (parity_error_low),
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
    .syndrome       (syndrome_high),
    .parity_error   (parity_error_high),
    .syndrome_q     (syndrome_high_q),
    .parity_error_q (parity_error_high_q),
    .correct_en     (ecc_correct_en),
    .data_out       (fixed_high),
    .corrected      (corrected_high),
    .uncorrectable  (uncorrectable_high)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      syndrome_valid <= 1'b0;
    end else begin
      syndrome_valid <= stored_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stored_valid) begin
      syndrome_low_q <= syndrome_low;
      syndrome_high_q <= syndrome_high;
      parity_error_low_q <= parity_error_low;
      parity_error_high_q <= parity_error_high;
    end
  end

  // A word with a double error in either half counts once as uncorrectable and goes out poisoned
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

  // Output queue of three entries, the least that keeps one read every other cycle
  logic [1:0]       queue_fill;
  logic [2:0]       queue_ready;
  logic [TAG_W-1:0] queue_tag [3];
  logic [255:0]     queue_data0;
  logic [255:0]     queue_data1;
  logic [255:0]     queue_data2;
  logic [2:0]       queue_poison;
  logic [2:0]       entry_load;
  logic             entry0_clk;
  logic             entry1_clk;
  logic             entry2_clk;

  assign queue_pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      queue_alloc <= 2'd0;
      queue_fill <= 2'd0;
      queue_head <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(read_take) - 2'(queue_pop);
      if (read_take) begin
        queue_alloc <= queue_alloc == 2'd2 ? 2'd0 : queue_alloc + 2'd1;
      end
      if (syndrome_valid) begin
        queue_fill <= queue_fill == 2'd2 ? 2'd0 : queue_fill + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_take) begin
      queue_tag[queue_alloc] <= rd_tag;
    end
  end

  assign entry_load = {3{syndrome_valid}} & (3'b001 << queue_fill);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_ready <= 3'b000;
    end else begin
      queue_ready <= (queue_ready | entry_load) & ~({2'b00, queue_pop} << queue_head);
    end
  end

  always_ff @(posedge clk) begin
    if (syndrome_valid) begin
      queue_poison[queue_fill] <= fixed_poison;
    end
  end

  cfa_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0]),
    .test_enable (scan_en),
    .gated_clk   (entry0_clk)
  );

  cfa_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1]),
    .test_enable (scan_en),
    .gated_clk   (entry1_clk)
  );

  cfa_clock_gate u_entry2_gate (
    .clk         (clk),
    .enable      (entry_load[2]),
    .test_enable (scan_en),
    .gated_clk   (entry2_clk)
  );

  always_ff @(posedge entry0_clk) begin
    queue_data0 <= {fixed_high, fixed_low[127:0]};
  end

  always_ff @(posedge entry1_clk) begin
    queue_data1 <= {fixed_high, fixed_low[127:0]};
  end

  always_ff @(posedge entry2_clk) begin
    queue_data2 <= {fixed_high, fixed_low[127:0]};
  end

  assign out_valid = queue_ready[queue_head];

  always_comb begin
    case (queue_head)
      2'd1: out_data = queue_data1;
      2'd2: out_data = queue_data2;
      default: out_data = queue_data0;
    endcase
  end

  assign out_poison = queue_poison[queue_head];
  assign out_tag = queue_tag[queue_head];

endmodule
