// Owner prediction for local requests, and training of the owner table.
// A lookup is hashed in L0, reads its bank in L1 and L2, compares both ways of its row in L3
// and registers the decision as the L4 result. Training updates wait in a small FIFO and re-read
// their row through an L1 slot that no lookup takes, or that the FIFO takes from the lookup when it
// is full. They build the new row in L3, which then waits in the write line buffer until its bank
// has a free cycle. In L3 every read takes the newest copy of its row (an update one or two cycles
// ahead, the write line buffer, then the bank).
module cfa_lookup (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [4:0]   agent_id,
  input  logic         predict_en,
  input  logic [7:0]   bank_predict_en,
  input  logic         train_en,
  input  logic         parity_en,
  input  logic [1:0]   threshold,

  // L0: head of the req_in receive buffer
  input  logic         in_valid,
  input  logic [127:0] in_flit,
  output logic         in_ready,

  input  logic [6:0]   tracker_free,

  // L3 lookup, for the forward compare
  output logic         l3_valid,
  output logic [39:0]  l3_addr,

  // L4 result
  output logic         res_valid,
  output logic [39:0]  res_addr,
  output logic [9:0]   res_cluster_txn,
  output logic         res_predict,
  output logic [4:0]   res_owner,

  // training updates
  input  logic         upd_req_valid,
  input  logic [1:0]   upd_req_kind,
  input  logic [39:0]  upd_req_addr,
  input  logic [4:0]   upd_req_agent,
  input  logic         upd_fwd_valid,
  input  logic [39:0]  upd_fwd_addr,
  input  logic [4:0]   upd_fwd_agent,

  output logic         init_busy,
  output logic         ev_parity,
  output logic [1:0]   ev_dropped_updates
);

  import cfa_pkg::*;

  // L0
  logic             train_open;
  logic             fifo_valid;
  logic [46:0]      fifo_update;
  logic             fifo_full;
  logic             fifo_pop;
  logic [1:0]       fifo_dropped;
  logic [2:0]       lookups_in_flight;
  logic [39:0]      lookup_addr;
  logic [10:0]      lookup_key;
  logic [10:0]      update_key;
  logic [10:0]      l0_key;
  logic             take_lookup;
  logic             take_update;
  logic [39:0]      l0_addr;
  logic [9:0]       l0_payload;
  logic             unused_flit_bits;

  // L1
  logic             l1_lookup;
  logic             l1_update;
  logic [39:0]      l1_addr;
  logic [9:0]       l1_payload;
  logic [10:0]      l1_key;
  logic             buffer_hit;
  logic [63:0]      buffer_row;

  // L2
  logic             l2_lookup;
  logic             l2_update;
  logic             l2_init;
  logic [39:0]      l2_addr;
  logic [9:0]       l2_payload;
  logic [10:0]      l2_key;
  logic             l2_copy_valid;
  logic [63:0]      l2_copy_row;
  logic             ahead_match;
  logic             last_hit;
  logic             newer_valid;
  logic [63:0]      newer_row;

  // L3
  logic             l3_lookup;
  logic             l3_update;
  logic             l3_init;
  logic [9:0]       l3_payload;
  logic [10:0]      l3_key;
  logic             l3_ahead_match;
  logic             l3_newer_valid;
  logic [63:0]      l3_newer_row;
  logic [63:0]      table_row;
  logic [1:0]       table_bad;
  logic [2:0]       source;
  logic [1:0]       source_tag_match [3];
  logic [1:0][31:0] way;
  logic [1:0]       bad;
  logic [1:0]       dead;
  logic             parity_error;
  logic [23:0]      tag;
  logic             tag_parity;
  logic             agent_parity;
  logic [1:0]       update_kind;
  logic [4:0]       update_agent;
  logic             nack;
  logic [1:0]       match;
  logic [1:0]       usable;
  logic [1:0][1:0]  victim_conf;
  logic [1:0][31:0] new_entry;
  logic [1:0][31:0] kept_entry;
  logic             target_one;
  logic             write_needed;
  logic             predict;
  logic [4:0]       predicted_owner;

  // Update queue and write line buffer
  logic             push_valid;
  logic [63:0]      push_row;
  logic             push_taken;
  logic [2:0]       push_entry;
  logic             head_valid;
  logic [2:0]       head_entry;
  logic [2:0]       head_bank;
  logic [7:0]       head_set;
  logic [63:0]      head_row;
  logic             head_written;
  logic             last_valid;
  logic [10:0]      last_key;
  logic [63:0]      last_row;

  // Training is closed while disabled or while the table initializes, and those updates are not counted.
  assign train_open = train_en & ~init_busy;

  cfa_train_fifo u_train_fifo (
    .clk(clk),
    .rst(rst),
    .first_valid(upd_req_valid & train_open),
    .first_update({upd_req_kind, upd_req_agent, upd_req_addr}),
    .second_valid(upd_fwd_valid & train_open),
    .second_update({UPD_SERVED, upd_fwd_agent, upd_fwd_addr}),
    .head_valid(fifo_valid),
    .head_update(fifo_update),
    .full(fifo_full),
    .pop(fifo_pop),
    .dropped(fifo_dropped)
  );

  // Lookups in L1 to L4, counted in a register to keep the adder off the ready path
  always_ff @(posedge clk) begin
    if (rst) begin
      lookups_in_flight <= 3'd0;
    end else if (take_lookup != res_valid) begin
      lookups_in_flight <= take_lookup ? lookups_in_flight + 3'd1 : lookups_in_flight - 3'd1;
    end
  end

  // A full training FIFO takes the L1 slot ahead of the lookup, so that updates are not lost
  // under back-to-back lookups.
  assign in_ready = (tracker_free > {4'b0, lookups_in_flight}) & ~fifo_full;
  assign take_lookup = in_valid & in_ready;
  assign take_update = ~take_lookup & fifo_valid;
  assign fifo_pop = take_update;

  // A lookup's payload is the cluster's transaction ID, an update's is its kind and agent.
  assign lookup_addr = in_flit[ADDR_LSB +: ADDR_W];
  assign lookup_key = {bank_hash(lookup_addr), set_hash(lookup_addr)};
  assign update_key = {bank_hash(fifo_update[39:0]), set_hash(fifo_update[39:0])};
  assign l0_addr = take_lookup ? lookup_addr : fifo_update[39:0];
  assign l0_key = take_lookup ? lookup_key : update_key;
  assign l0_payload = take_lookup ? in_flit[TXN_LSB +: TXN_W] : {3'b0, fifo_update[46:40]};

  // Opcode, agents and the rest of a LOCAL_READ are not needed here
  assign unused_flit_bits = ^{in_flit[127:ADDR_LSB + ADDR_W], in_flit[TXN_LSB - 1:0]};

  // L1: bank address register, buffer compare
  always_ff @(posedge clk) begin
    if (rst) begin
      l1_lookup <= 1'b0;
      l1_update <= 1'b0;
    end else begin
      l1_lookup <= take_lookup;
      l1_update <= take_update;
    end
  end

  always_ff @(posedge clk) begin
    if (take_lookup || take_update) begin
      l1_addr <= l0_addr;
      l1_payload <= l0_payload;
      l1_key <= l0_key;
    end
  end

  // L2: bank read, newer rows merged
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_lookup <= 1'b0;
      l2_update <= 1'b0;
    end else begin
      l2_lookup <= l1_lookup;
      l2_update <= l1_update;
    end
  end

  always_ff @(posedge clk) begin
    if (l1_lookup || l1_update) begin
      l2_init <= init_busy;
      l2_addr <= l1_addr;
      l2_payload <= l1_payload;
      l2_key <= l1_key;
      l2_copy_valid <= buffer_hit;
      l2_copy_row <= buffer_row;
    end
  end

  // The update two stages ahead placed its row in the last cycle, after this row's L1 compare.
  // The one just ahead places its row in this cycle, so its match is noted here and its row taken in L3.
  assign ahead_match = l3_key == l2_key;
  assign last_hit = last_valid & (last_key == l2_key);
  assign newer_valid = last_hit | l2_copy_valid;
  assign newer_row = last_hit ? last_row : l2_copy_row;

  // L3: parity, tag compare, prediction and training
  always_ff @(posedge clk) begin
    if (rst) begin
      l3_lookup <= 1'b0;
      l3_update <= 1'b0;
    end else begin
      l3_lookup <= l2_lookup;
      l3_update <= l2_update;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_lookup || l2_update) begin
      l3_init <= l2_init;
      l3_addr <= l2_addr;
      l3_payload <= l2_payload;
      l3_key <= l2_key;
      l3_ahead_match <= ahead_match;
      l3_newer_valid <= newer_valid;
      l3_newer_row <= newer_row;
    end
  end

  assign l3_valid = l3_lookup;

  cfa_owner_table u_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_valid(l1_lookup | l1_update),
    .read_bank(l1_key[10:8]),
    .read_set(l1_key[7:0]),
    .write_valid(head_valid),
    .write_bank(head_bank),
    .write_set(head_set),
    .write_row(head_row),
    .write_taken(head_written),
    .row(table_row),
    .row_bad(table_bad),
    .init_busy(init_busy)
  );

  // Newest copy of the row: placed by the update just ahead, merged in L2, or read from the bank.
  // The tags are compared on each copy before the select to keep the select off the compare path.
  assign source[2] = l3_ahead_match & last_valid;
  assign source[1] = ~source[2] & l3_newer_valid;
  assign source[0] = ~source[2] & ~l3_newer_valid;
  assign tag = tag_hash(l3_addr);

  cfa_onehot_mux #(.COUNT(3), .WIDTH(64)) u_source_mux (
    .select(source),
    .data({last_row, l3_newer_row, table_row}),
    .out(way)
  );

  for (genvar w = 0; w < 2; w++) begin : g_source_tag
    assign source_tag_match[0][w] = table_row[32 * w + 8 +: 24] == tag;
    assign source_tag_match[1][w] = l3_newer_row[32 * w + 8 +: 24] == tag;
    assign source_tag_match[2][w] = last_row[32 * w + 8 +: 24] == tag;
  end

  // Parity is only checked on a row from the bank, the newer copies are always written with good parity.
  assign bad = table_bad & {2{source[0]}};
  assign dead = bad & {2{parity_en}};
  assign parity_error = parity_en & ~l3_init & (|bad);
  assign tag_parity = ^tag;
  assign update_kind = l3_payload[6:5];
  assign update_agent = l3_payload[4:0];
  assign agent_parity = tag_parity ^ (^update_agent);
  assign nack = update_kind == UPD_NACK;

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic       tag_match;
    logic [4:0] way_owner;
    logic [1:0] way_conf;
    logic       raise;
    logic [1:0] conf_up;
    logic [1:0] conf_down;
    logic       parity_up;
    logic       parity_down;
    logic [1:0] new_conf;
    logic [4:0] new_owner;
    logic       new_parity;

    assign tag_match = |(source & {source_tag_match[2][w], source_tag_match[1][w], source_tag_match[0][w]});
    assign way_owner = way[w][7:3];
    assign way_conf = way[w][2:1];

    // A way whose parity check failed counts as empty.
    assign match[w] = tag_match & (way_conf != 2'd0) & ~dead[w];
    assign usable[w] = (way_owner != agent_id) & (way_conf >= threshold);
    assign victim_conf[w] = way_conf & {2{~dead[w]}};

    // Entry written into this way when it is the target, its parity worked out for each case
    assign raise = match[w] & (way_owner == update_agent);
    assign conf_up = (way_conf == 2'd3) ? 2'd3 : way_conf + 2'd1;
    assign conf_down = way_conf - 2'd1;
    assign parity_up = agent_parity ^ (^conf_up);
    assign parity_down = tag_parity ^ (^way_owner) ^ (^conf_down);
    assign new_conf = nack ? conf_down : (raise ? conf_up : 2'd1);
    assign new_owner = nack ? way_owner : update_agent;
    assign new_parity = nack ? parity_down : (raise ? parity_up : ~agent_parity);
    assign new_entry[w] = {tag, new_owner, new_conf, new_parity};

    // Any other way keeps its value with fresh parity, or is cleared when its check failed.
    assign kept_entry[w] = dead[w] ? 32'd0 : {way[w][31:1], way[w][0] ^ bad[w]};
  end

  // Training: a hit takes the matching way (way 0 first), otherwise the way of lower confidence.
  assign target_one = ~match[0] & (match[1] | (victim_conf[1] < victim_conf[0]));
  assign write_needed = ~nack | (|match);
  assign push_valid = l3_update & write_needed;
  assign push_row[63:32] = target_one ? new_entry[1] : kept_entry[1];
  assign push_row[31:0] = target_one ? kept_entry[0] : new_entry[0];

  // Prediction, way 0 first. A bank with its enable clear is still read, checked and trained.
  assign predict = predict_en & bank_predict_en[l3_key[10:8]] & ~l3_init & ~parity_error & (match[0] ? usable[0] : (match[1] & usable[1]));
  assign predicted_owner = match[0] ? way[0][7:3] : way[1][7:3];

  // Update queue and write line buffer
  cfa_update_queue u_update_queue (
    .clk(clk),
    .rst(rst),
    .push_valid(push_valid),
    .push_taken(push_taken),
    .push_entry(push_entry),
    .head_valid(head_valid),
    .head_entry(head_entry),
    .head_written(head_written)
  );

  cfa_write_line_buffer u_write_line_buffer (
    .clk(clk),
    .rst(rst),
    .insert_valid(push_taken),
    .insert_entry(push_entry),
    .insert_key(l3_key),
    .insert_row(push_row),
    .write_entry(head_entry),
    .write_done(head_written),
    .write_bank(head_bank),
    .write_set(head_set),
    .write_row(head_row),
    .find_key(l1_key),
    .find_hit(buffer_hit),
    .find_row(buffer_row)
  );

  // Row placed in the buffer in the last cycle, bypassed to the next two reads
  always_ff @(posedge clk) begin
    if (rst) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= push_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (push_taken) begin
      last_key <= l3_key;
      last_row <= push_row;
    end
  end

  // L4 result and events
  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
      res_predict <= 1'b0;
      ev_parity <= 1'b0;
      ev_dropped_updates <= 2'd0;
    end else begin
      res_valid <= l3_lookup;
      res_predict <= l3_lookup & predict;
      ev_parity <= l3_lookup & parity_error;
      ev_dropped_updates <= fifo_dropped + {1'b0, push_valid & ~push_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (l3_lookup) begin
      res_addr <= l3_addr;
      res_cluster_txn <= l3_payload;
      res_owner <= predicted_owner;
    end
  end

endmodule
