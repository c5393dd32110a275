// Every local request holds a request tracker entry from its lookup result at L4 until its line has
// reached the cluster and its COMP has gone to home. The entry sends HOME_REQ, or PRED_REQ with a
// NOTICE, reissues HOME_REQ after a NACK and passes the two fill beats through a fill staging line.
// A home-routed forward for a line with a direct request in flight is held in that entry until the
// request completes, and the forward CAM also covers the lookups in L3 and L4 for this.
module cfa_req_tracker
  import cfa_pkg::*;
#(
  parameter int TRACKER_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  cold_rst,
  input  logic [AGENT_W-1:0]    agent_id,
  output logic [EPOCH_W-1:0]    epoch,
  output logic [COUNT_W-1:0]    tracker_free,
  output logic [USED_W-1:0]     req_used,

  // Lookup
  input  logic                  l3_valid,
  input  logic [ADDR_W-1:0]     l3_addr,
  input  logic                  res_valid,
  input  logic [ADDR_W-1:0]     res_addr,
  input  logic [TXN_W-1:0]      res_cluster_txn,
  input  logic                  res_predict,
  input  logic [AGENT_W-1:0]    res_owner,

  // Forwards from snp_in, and NACK from rsp_in, which is always taken. Only a few header fields
  // of these flits are read here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  snp_valid,
  input  logic [SNP_W-1:0]      snp_flit,
  output logic                  snp_ready,
  input  logic                  nack_valid,
  input  logic [RSP_W-1:0]      nack_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // Forwards to the forward tracker
  output logic                  fwd_valid,
  output logic [ADDR_W-1:0]     fwd_addr,
  output logic [AGENT_W-1:0]    fwd_agent,
  output logic [TXN_W-1:0]      fwd_txn,
  input  logic                  fwd_ready,

  // DATA from dat_in
  input  logic                  data_valid,
  input  logic [DAT_W-1:0]      data_flit,
  output logic                  data_ready,

  // Fill staging buffer
  output logic                  stage_wr_valid,
  output logic [LINE_W-1:0]     stage_wr_line,
  output logic                  stage_wr_beat,
  output logic [255:0]          stage_wr_data,
  output logic                  stage_wr_poison,
  input  logic                  stage_wr_ready,
  output logic                  stage_rd_valid,
  output logic [LINE_W-1:0]     stage_rd_line,
  output logic                  stage_rd_beat,
  output logic [FILL_TAG_W-1:0] stage_rd_tag,
  input  logic                  stage_rd_ready,
  input  logic                  stage_out_valid,
  input  logic [255:0]          stage_out_data,
  input  logic                  stage_out_poison,
  input  logic [FILL_TAG_W-1:0] stage_out_tag,
  output logic                  stage_out_ready,

  // HOME_REQ on req_out
  output logic                  home_valid,
  output logic [REQ_W-1:0]      home_flit,
  input  logic                  home_ready,

  // PRED_REQ on snp_out, network class
  output logic                  pred_valid,
  output logic [SNP_W-1:0]      pred_flit,
  input  logic                  pred_ready,

  // NOTICE and COMP on rsp_out
  output logic                  rsp_valid,
  output logic [RSP_W-1:0]      rsp_flit,
  input  logic                  rsp_ready,

  // FILL on dat_out, local class
  output logic                  fill_valid,
  output logic [DAT_W-1:0]      fill_flit,
  input  logic                  fill_ready,

  // Training
  output logic                  upd_valid,
  output logic [1:0]            upd_kind,
  output logic [ADDR_W-1:0]     upd_addr,
  output logic [AGENT_W-1:0]    upd_agent,
  output logic                  ev_nack
);

  localparam int N = TRACKER_DEPTH;
  localparam int SLOT_W = 1 + ENTRY_W + ADDR_W;
  localparam int PRED_SLOT_W = ENTRY_W + ADDR_W + AGENT_W;
  localparam int RSP_SLOT_W = 1 + ENTRY_W + ADDR_W;
  localparam int FWD_W = ADDR_W + AGENT_W + TXN_W;
  localparam int FWD_QUEUE_DEPTH = 3;

  // Entry state
  logic [N-1:0]           valid;
  logic [N-1:0]           predicted;
  logic [N-1:0]           pending_home;
  logic [N-1:0]           reissue;
  logic [N-1:0]           pending_pred;
  logic [N-1:0]           pending_read;
  logic [N-1:0]           got0;
  logic [N-1:0]           got1;
  logic [N-1:0]           line_valid;
  logic [N-1:0]           fill_sent;
  logic [N-1:0]           done;
  logic [N-1:0]           hold_valid;
  logic [N-1:0]           from_cache;
  logic [ADDR_W-1:0]      entry_addr [N];
  logic [TXN_W-1:0]       entry_cluster_txn [N];
  logic [AGENT_W-1:0]     entry_owner [N];
  logic [LINE_W-1:0]      entry_line [N];
  logic [AGENT_W-1:0]     entry_src [N];
  logic [AGENT_W-1:0]     hold_agent [N];
  logic [TXN_W-1:0]       hold_txn [N];

  // Epoch, cleared only by the cold reset and advanced at every release of the mesh reset
  // A cold reset seen at any time during a mesh reset cancels the advance at its release. The two
  // reset pins pass separate synchronizers, which may resolve a common release a cycle apart, and
  // the epoch must still read 0 after power-up.
  logic rst_delayed;
  logic cold_in_reset;

  always_ff @(posedge clk) begin
    rst_delayed <= rst;
    cold_in_reset <= cold_rst | (cold_in_reset & rst);
    if (cold_rst) begin
      epoch <= '0;
    end else if (rst_delayed && !rst && !cold_in_reset) begin
      epoch <= epoch + 1'b1;
    end
  end

  // Allocation pointer
  // The pointer ignores entries freed in this cycle. That is safe because the lookup counted free
  // entries four cycles before this allocation, and those entries are free in the registers now.
  logic [N-1:0]       alloc_onehot;
  logic [ENTRY_W-1:0] alloc_index;
  logic               alloc_ok;
  logic [N-1:0]       alloc_now;
  logic [N-1:0]       alloc_next_onehot;
  logic [ENTRY_W-1:0] alloc_next_index;
  logic               alloc_next_any;

  assign alloc_now = res_valid ? alloc_onehot : '0;

  cfa_pick_first #(.WIDTH(N), .INDEX_W(ENTRY_W)) u_alloc_pick (
    .request (~valid & ~alloc_now),
    .onehot  (alloc_next_onehot),
    .index   (alloc_next_index),
    .any     (alloc_next_any)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_onehot <= N'(1);
      alloc_index <= '0;
      alloc_ok <= 1'b1;
    end else begin
      alloc_onehot <= alloc_next_onehot;
      alloc_index <= alloc_next_index;
      alloc_ok <= alloc_next_any;
    end
  end

  // Message slots
  // The rsp slot is fed only by the NOTICE and COMP queue further down.
  logic                   home_push;
  logic [SLOT_W-1:0]      home_push_data;
  logic [SLOT_W-1:0]      home_head;
  logic [1:0]             home_count;
  logic                   pred_push;
  logic [PRED_SLOT_W-1:0] pred_push_data;
  logic [PRED_SLOT_W-1:0] pred_head;
  logic [1:0]             pred_count;
  logic                   rsp_push;
  logic [RSP_SLOT_W-1:0]  rsp_push_data;
  logic [RSP_SLOT_W-1:0]  rsp_head;
  logic [1:0]             rsp_count;

  cfa_fifo #(.WIDTH(SLOT_W), .DEPTH(2)) u_home_slot (
    .clk        (clk),
    .rst        (rst),
    .push       (home_push),
    .push_data  (home_push_data),
    .pop        (home_ready),
    .head_valid (home_valid),
    .head_data  (home_head),
    .count      (home_count)
  );

  cfa_fifo #(.WIDTH(PRED_SLOT_W), .DEPTH(2)) u_pred_slot (
    .clk        (clk),
    .rst        (rst),
    .push       (pred_push),
    .push_data  (pred_push_data),
    .pop        (pred_ready),
    .head_valid (pred_valid),
    .head_data  (pred_head),
    .count      (pred_count)
  );

  cfa_fifo #(.WIDTH(RSP_SLOT_W), .DEPTH(2)) u_rsp_slot (
    .clk        (clk),
    .rst        (rst),
    .push       (rsp_push),
    .push_data  (rsp_push_data),
    .pop        (rsp_ready),
    .head_valid (rsp_valid),
    .head_data  (rsp_head),
    .count      (rsp_count)
  );

  // Direct pushes from the allocation, ahead of the schedulers
  logic home_fast_request;
  logic pred_fast_request;
  logic home_fast;
  logic pred_fast;

  // A new request takes its slot directly only while no entry waits for that slot, so that a
  // stream of new requests can't keep a waiting entry out.
  assign home_fast_request = res_valid & ~res_predict;
  assign pred_fast_request = res_valid & res_predict;
  assign home_fast = home_fast_request & (home_count != 2'd2) & ~(|pending_home);
  assign pred_fast = pred_fast_request & (pred_count != 2'd2) & ~(|pending_pred);

  // HOME_REQ and PRED_REQ scheduler, for requests that found their slot taken and for reissues
  // Each kind has its own round robin, and the two kinds take turns when both can go, so that
  // neither kind's pushes pass over an entry of the other.
  logic               home_room;
  logic               pred_room;
  logic [N-1:0]       home_onehot;
  logic [ENTRY_W-1:0] home_index;
  logic               home_any;
  logic [N-1:0]       pred_onehot;
  logic [ENTRY_W-1:0] pred_index;
  logic               pred_any;
  logic               home_go;
  logic               pred_go;
  logic               last_pred;
  logic               request_pick_any;
  logic               request_pick_pred;
  logic [ADDR_W-1:0]  home_pick_addr;
  logic               home_pick_reissue;
  logic [ADDR_W-1:0]  pred_pick_addr;
  logic [AGENT_W-1:0] pred_pick_owner;
  logic [N-1:0]       home_pick;
  logic [N-1:0]       pred_pick;

  assign home_room = (home_count != 2'd2) & ~home_fast;
  assign pred_room = (pred_count != 2'd2) & ~pred_fast;

  cfa_pick_round_robin #(.WIDTH(N), .INDEX_W(ENTRY_W)) u_home_pick (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .request (pending_home),
    .open    (home_room),
    .take    (home_go),
    .onehot  (home_onehot),
    .index   (home_index),
    .any     (home_any)
  );

  cfa_pick_round_robin #(.WIDTH(N), .INDEX_W(ENTRY_W)) u_pred_pick (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .request (pending_pred),
    .open    (pred_room),
    .take    (pred_go),
    .onehot  (pred_onehot),
    .index   (pred_index),
    .any     (pred_any)
  );

  assign request_pick_pred = pred_any & pred_room & (~(home_any & home_room) | ~last_pred);
  assign request_pick_any = (home_any & home_room) | (pred_any & pred_room);
  assign pred_go = request_pick_pred;
  assign home_go = request_pick_any & ~request_pick_pred;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_pred <= 1'b0;
    end else if (request_pick_any) begin
      last_pred <= request_pick_pred;
    end
  end

  // Each kind reads its entry through a multiplexer of its own, so that the turn between the two
  // kinds only enables the pushes and stays off the data.
  always_comb begin
    home_pick_addr = '0;
    home_pick_reissue = 1'b0;
    pred_pick_addr = '0;
    pred_pick_owner = '0;
    for (int i = 0; i < N; i++) begin
      home_pick_addr = home_pick_addr | ({ADDR_W{home_onehot[i]}} & entry_addr[i]);
      home_pick_reissue = home_pick_reissue | (home_onehot[i] & reissue[i]);
      pred_pick_addr = pred_pick_addr | ({ADDR_W{pred_onehot[i]}} & entry_addr[i]);
      pred_pick_owner = pred_pick_owner | ({AGENT_W{pred_onehot[i]}} & entry_owner[i]);
    end
  end

  assign home_pick = home_go ? home_onehot : '0;
  assign pred_pick = pred_go ? pred_onehot : '0;

  assign home_push = home_fast | home_go;
  assign home_push_data = home_fast ? {1'b0, alloc_index, res_addr} : {home_pick_reissue, home_index, home_pick_addr};
  assign pred_push = pred_fast | pred_go;
  assign pred_push_data = pred_fast ? {alloc_index, res_addr, res_owner} : {pred_index, pred_pick_addr, pred_pick_owner};

  // Outgoing request flits
  logic               home_reissue;
  logic [ENTRY_W-1:0] home_entry;
  logic [ADDR_W-1:0]  home_line_addr;
  logic [ENTRY_W-1:0] pred_entry;
  logic [ADDR_W-1:0]  pred_line_addr;
  logic [AGENT_W-1:0] pred_owner;
  logic               rsp_is_comp;
  logic [ENTRY_W-1:0] rsp_entry;
  logic [ADDR_W-1:0]  rsp_line_addr;
  opcode_t            rsp_opcode;

  assign {home_reissue, home_entry, home_line_addr} = home_head;
  assign {pred_entry, pred_line_addr, pred_owner} = pred_head;
  assign {rsp_is_comp, rsp_entry, rsp_line_addr} = rsp_head;
  assign rsp_opcode = rsp_is_comp ? OP_COMP : OP_NOTICE;

  always_comb begin
    home_flit = {64'b0, home_line_addr, header(OP_HOME_REQ, home_hash(home_line_addr), agent_id, {epoch, home_entry})};
    home_flit[REISSUE_BIT] = home_reissue;
  end

  assign pred_flit = {64'b0, pred_line_addr, header(OP_PRED_REQ, pred_owner, agent_id, {epoch, pred_entry})};
  assign rsp_flit = {rsp_line_addr, header(rsp_opcode, home_hash(rsp_line_addr), agent_id, {epoch, rsp_entry})};

  // NACK intake, straight from the head of the rsp_in buffer
  logic [TXN_W-1:0] nack_txn;
  logic [N-1:0]     nack_hit;

  assign nack_txn = nack_flit[TXN_LSB +: TXN_W];

  always_comb begin
    for (int i = 0; i < N; i++) begin
      nack_hit[i] = nack_valid && nack_txn[TXN_W-1 -: EPOCH_W] == epoch && nack_txn[ENTRY_W-1:0] == ENTRY_W'(i)
                    && valid[i] && !got0[i] && !got1[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_nack <= 1'b0;
    end else begin
      ev_nack <= |(nack_hit & predicted);
    end
  end

  // Fill line free list
  logic [FILL_LINES-1:0] line_free;
  logic [FILL_LINES-1:0] line_ptr_onehot;
  logic [LINE_W-1:0]     line_ptr;
  logic                  line_ptr_valid;
  logic [FILL_LINES-1:0] line_next_onehot;
  logic [LINE_W-1:0]     line_next;
  logic                  line_next_valid;
  logic                  line_take;
  logic                  line_release;
  logic [LINE_W-1:0]     line_release_index;

  // The next line is picked beside the current one every cycle, so that the pick does not wait for
  // the DATA match that decides whether the current line is taken.
  cfa_pick_first #(.WIDTH(FILL_LINES), .INDEX_W(LINE_W)) u_line_pick (
    .request (line_free & ~line_ptr_onehot),
    .onehot  (line_next_onehot),
    .index   (line_next),
    .any     (line_next_valid)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      line_free <= '1;
      line_ptr_onehot <= FILL_LINES'(1);
      line_ptr <= '0;
      line_ptr_valid <= 1'b1;
    end else begin
      for (int j = 0; j < FILL_LINES; j++) begin
        if (line_take && line_ptr_onehot[j]) begin
          line_free[j] <= 1'b0;
        end else if (line_release && line_release_index == LINE_W'(j)) begin
          line_free[j] <= 1'b1;
        end
      end
      if (line_take || !line_ptr_valid) begin
        line_ptr_onehot <= line_next_onehot;
        line_ptr <= line_next;
        line_ptr_valid <= line_next_valid;
      end
    end
  end

  // DATA intake, straight from the head of the dat_in buffer
  logic [TXN_W-1:0]   data_txn;
  logic               data_beat;
  logic               data_epoch_ok;
  logic [N-1:0]       data_match;
  logic               data_ok;
  logic               data_has_line;
  logic [LINE_W-1:0]  data_line;
  logic               data_line_ok;
  logic               data_write;
  logic [N-1:0]       data_hit;
  logic [AGENT_W-1:0] data_src;
  logic               data_from_cache;
  logic               update_block;

  assign data_txn = data_flit[TXN_LSB +: TXN_W];
  assign data_beat = data_flit[BEAT_BIT];
  assign data_src = data_flit[SRC_LSB +: AGENT_W];
  assign data_from_cache = data_flit[FROM_CACHE_BIT];
  assign data_epoch_ok = data_txn[TXN_W-1 -: EPOCH_W] == epoch;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      data_match[i] = data_txn[ENTRY_W-1:0] == ENTRY_W'(i) && valid[i] && !(data_beat ? got1[i] : got0[i]);
    end
  end

  always_comb begin
    data_line = '0;
    for (int i = 0; i < N; i++) begin
      data_line = data_line | ({LINE_W{data_match[i]}} & entry_line[i]);
    end
  end

  assign data_ok = data_epoch_ok & (|data_match);
  assign data_has_line = |(data_match & line_valid);
  assign data_line_ok = (data_has_line | line_ptr_valid) & ~update_block;
  assign stage_wr_valid = data_valid & data_ok & data_line_ok;
  assign stage_wr_line = data_has_line ? data_line : line_ptr;
  assign stage_wr_beat = data_beat;
  assign stage_wr_data = data_flit[DATA_LSB +: 256];
  assign stage_wr_poison = data_flit[POISON_BIT];
  assign data_ready = ~data_ok | (data_line_ok & stage_wr_ready);
  assign data_write = data_valid & data_ok & data_line_ok & stage_wr_ready;
  assign data_hit = data_write ? data_match : '0;
  assign line_take = data_write & ~data_has_line;

  // Training updates
  // Each update is made as its NACK or first fill beat arrives, so that updates to one row reach the
  // table in the order of arrival, also against the forward tracker's. A fill update that meets a
  // NACK update waits one turn, and DATA waits while it does.
  logic               nack_event;
  logic               fill_event;
  logic               train_valid;
  logic               train_is_nack;
  logic [N-1:0]       train_select;
  logic [AGENT_W-1:0] train_fill_agent;
  logic               wait_valid;
  logic [N-1:0]       wait_select;
  logic [AGENT_W-1:0] wait_agent;
  logic [ADDR_W-1:0]  train_addr;
  logic [AGENT_W-1:0] train_owner;

  assign nack_event = |(nack_hit & predicted);
  assign fill_event = data_write & ~data_has_line & data_from_cache & (data_src != agent_id);
  assign update_block = wait_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      train_valid <= 1'b0;
      wait_valid <= 1'b0;
    end else begin
      train_valid <= nack_event | wait_valid | fill_event;
      wait_valid <= nack_event & (wait_valid | fill_event);
    end
  end

  // The selection is loaded whenever a NACK, a waiting update or DATA is at hand, a superset of
  // the next train_valid that stays clear of the DATA match and the staging ready.
  always_ff @(posedge clk) begin
    if (nack_valid || wait_valid || data_valid) begin
      train_is_nack <= nack_event;
      if (nack_event) begin
        train_select <= nack_hit & predicted;
      end else if (wait_valid) begin
        train_select <= wait_select;
        train_fill_agent <= wait_agent;
      end else begin
        train_select <= data_match;
        train_fill_agent <= data_src;
      end
    end
    if (!wait_valid) begin
      wait_select <= data_match;
      wait_agent <= data_src;
    end
  end

  always_comb begin
    train_addr = '0;
    train_owner = '0;
    for (int i = 0; i < N; i++) begin
      train_addr = train_addr | ({ADDR_W{train_select[i]}} & entry_addr[i]);
      train_owner = train_owner | ({AGENT_W{train_select[i]}} & entry_owner[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= train_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (train_valid) begin
      upd_kind <= train_is_nack ? UPD_NACK : UPD_FILL;
      upd_addr <= train_addr;
      upd_agent <= train_is_nack ? train_owner : train_fill_agent;
    end
  end

  // Fill reader, two beats per line in order
  logic [N-1:0]       read_pick;
  logic [ENTRY_W-1:0] read_pick_index;
  logic               read_pick_any;
  logic [LINE_W-1:0]  read_pick_line;
  logic [TXN_W-1:0]   read_pick_cluster_txn;
  logic [AGENT_W-1:0] read_pick_src;
  logic               read_pick_from_cache;
  logic               reader_busy;
  logic               reader_beat;
  logic [ENTRY_W-1:0] reader_entry;
  logic [LINE_W-1:0]  reader_line;
  logic [TXN_W-1:0]   reader_cluster_txn;
  logic [AGENT_W-1:0] reader_src;
  logic               reader_from_cache;
  logic               reader_last;
  logic               reader_load;

  logic [N-1:0]       read_take;

  // The pick runs every cycle and the staging port's ready only enables its load, which keeps the
  // port arbitration off the pick and the entry mux.
  assign reader_last = reader_busy & reader_beat & stage_rd_ready;
  assign reader_load = ~reader_busy | reader_last;
  assign read_take = reader_load ? read_pick : '0;

  cfa_pick_round_robin #(.WIDTH(N), .INDEX_W(ENTRY_W)) u_read_pick (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .request (pending_read),
    .open    (reader_load),
    .take    (reader_load),
    .onehot  (read_pick),
    .index   (read_pick_index),
    .any     (read_pick_any)
  );

  always_comb begin
    read_pick_line = '0;
    read_pick_cluster_txn = '0;
    read_pick_src = '0;
    read_pick_from_cache = 1'b0;
    for (int i = 0; i < N; i++) begin
      read_pick_line = read_pick_line | ({LINE_W{read_pick[i]}} & entry_line[i]);
      read_pick_cluster_txn = read_pick_cluster_txn | ({TXN_W{read_pick[i]}} & entry_cluster_txn[i]);
      read_pick_src = read_pick_src | ({AGENT_W{read_pick[i]}} & entry_src[i]);
      read_pick_from_cache = read_pick_from_cache | (read_pick[i] & from_cache[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reader_busy <= 1'b0;
      reader_beat <= 1'b0;
    end else if (reader_load) begin
      reader_busy <= read_pick_any;
      reader_beat <= 1'b0;
    end else if (stage_rd_ready) begin
      reader_beat <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reader_load) begin
      reader_entry <= read_pick_index;
      reader_line <= read_pick_line;
      reader_cluster_txn <= read_pick_cluster_txn;
      reader_src <= read_pick_src;
      reader_from_cache <= read_pick_from_cache;
    end
  end

  assign stage_rd_valid = reader_busy;
  assign stage_rd_line = reader_line;
  assign stage_rd_beat = reader_beat;
  assign stage_rd_tag = {reader_entry, reader_cluster_txn, reader_src, reader_from_cache, reader_beat};
  assign line_release = reader_last;
  assign line_release_index = reader_line;

  // FILL flits to the cluster
  logic [ENTRY_W-1:0] out_entry;
  logic [TXN_W-1:0]   out_cluster_txn;
  logic [AGENT_W-1:0] out_src;
  logic               out_from_cache;
  logic               out_beat;
  logic [N-1:0]       fill_done_hit;

  assign {out_entry, out_cluster_txn, out_src, out_from_cache, out_beat} = stage_out_tag;
  assign fill_valid = stage_out_valid;
  assign stage_out_ready = fill_ready;
  assign fill_flit = {stage_out_data, 37'b0, out_from_cache, stage_out_poison, out_beat,
                      header(OP_FILL, agent_id, out_src, out_cluster_txn)};

  always_comb begin
    for (int i = 0; i < N; i++) begin
      fill_done_hit[i] = stage_out_valid && fill_ready && out_beat && out_entry == ENTRY_W'(i);
    end
  end

  // NOTICE and COMP queue
  // NOTICE and COMP wait here in the order they were made and then move to the rsp slot, so a
  // COMP always leaves ahead of the NOTICE of a later request for its line. A COMP made in the
  // same cycle as a NOTICE goes first. Every entry has at most one NOTICE and one COMP waiting,
  // so 2N places never overflow, even with rsp_out out of credit.
  localparam int ORDER_DEPTH = 2 * N;
  localparam int ORDER_PTR_W = $clog2(ORDER_DEPTH);
  localparam int ORDER_W = 1 + ENTRY_W;

  logic                   comp_new;
  logic                   notice_new;
  logic [ORDER_W-1:0]     order_store [ORDER_DEPTH];
  logic [ORDER_PTR_W-1:0] order_write;
  logic [ORDER_PTR_W-1:0] order_write_second;
  logic [ORDER_PTR_W-1:0] order_write_third;
  logic [ORDER_PTR_W-1:0] order_notice_place;
  logic [ORDER_PTR_W-1:0] order_read;
  logic [ORDER_PTR_W-1:0] order_read_next;
  logic [ORDER_PTR_W:0]   order_count;
  logic                   order_pop;
  logic [ORDER_W-1:0]     order_head;
  logic                   order_head_comp;
  logic [ENTRY_W-1:0]     order_head_entry;
  logic [ADDR_W-1:0]      order_head_addr;

  assign comp_new = stage_out_valid & fill_ready & out_beat;
  assign notice_new = res_valid & res_predict;

  assign order_write_second = (order_write == ORDER_PTR_W'(ORDER_DEPTH - 1)) ? '0 : order_write + 1'b1;
  assign order_write_third = (order_write_second == ORDER_PTR_W'(ORDER_DEPTH - 1)) ? '0 : order_write_second + 1'b1;
  assign order_notice_place = comp_new ? order_write_second : order_write;
  assign order_read_next = (order_read == ORDER_PTR_W'(ORDER_DEPTH - 1)) ? '0 : order_read + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      if (comp_new && notice_new) begin
        order_write <= order_write_third;
      end else if (comp_new || notice_new) begin
        order_write <= order_write_second;
      end
      if (order_pop) begin
        order_read <= order_read_next;
      end
      order_count <= order_count + (ORDER_PTR_W + 1)'(comp_new) + (ORDER_PTR_W + 1)'(notice_new)
                     - (ORDER_PTR_W + 1)'(order_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ORDER_DEPTH; k++) begin
      if (comp_new && order_write == ORDER_PTR_W'(k)) begin
        order_store[k] <= {1'b1, out_entry};
      end else if (notice_new && order_notice_place == ORDER_PTR_W'(k)) begin
        order_store[k] <= {1'b0, alloc_index};
      end
    end
  end

  always_comb begin
    order_head = order_store[0];
    for (int k = 1; k < ORDER_DEPTH; k++) begin
      if (order_read == ORDER_PTR_W'(k)) begin
        order_head = order_store[k];
      end
    end
  end

  assign {order_head_comp, order_head_entry} = order_head;

  always_comb begin
    order_head_addr = '0;
    for (int i = 0; i < N; i++) begin
      if (order_head_entry == ENTRY_W'(i)) begin
        order_head_addr = entry_addr[i];
      end
    end
  end

  assign order_pop = (order_count != '0) && (rsp_count != 2'd2);
  assign rsp_push = order_pop;
  assign rsp_push_data = {order_head_comp, order_head_entry, order_head_addr};

  // COMP taken by the sender
  logic [N-1:0] comp_take_hit;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      comp_take_hit[i] = rsp_valid && rsp_ready && rsp_is_comp && rsp_entry == ENTRY_W'(i);
    end
  end

  // Forward intake: F0 register, F1 compare, F2 decision
  logic               f0_valid;
  logic               f0_home;
  logic [ADDR_W-1:0]  f0_addr;
  logic [AGENT_W-1:0] f0_agent;
  logic [TXN_W-1:0]   f0_txn;
  logic               f1_valid;
  logic               f1_home;
  logic [ADDR_W-1:0]  f1_addr;
  logic [AGENT_W-1:0] f1_agent;
  logic [TXN_W-1:0]   f1_txn;
  logic               f2_valid;
  logic [N-1:0]       f2_match;
  logic               f2_ride;
  logic [ADDR_W-1:0]  f2_addr;
  logic [AGENT_W-1:0] f2_agent;
  logic [TXN_W-1:0]   f2_txn;
  logic               stall;
  logic [1:0]         fwd_queue_count;
  opcode_t            snp_opcode;
  logic               snp_is_home_fwd;
  logic               snp_is_forward;

  // F1 and F0 wait unless the queue has room for the forwards in F2 and F1 both. F2 therefore never
  // waits, and a forward riding with an L3 lookup meets that lookup at L4 in the next cycle.
  assign stall = ({1'b0, fwd_queue_count} + {2'b0, f2_valid}) >= 3'(FWD_QUEUE_DEPTH);
  assign snp_ready = ~stall;
  assign snp_opcode = opcode_t'(snp_flit[OP_LSB +: 4]);
  assign snp_is_home_fwd = snp_opcode == OP_HOME_FWD;
  assign snp_is_forward = snp_is_home_fwd | (snp_opcode == OP_PRED_REQ);

  always_ff @(posedge clk) begin
    if (rst) begin
      f0_valid <= 1'b0;
      f1_valid <= 1'b0;
      f2_valid <= 1'b0;
    end else begin
      if (!stall) begin
        f0_valid <= snp_valid & snp_is_forward;
        f1_valid <= f0_valid;
      end
      f2_valid <= f1_valid & ~stall;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      f0_home <= snp_is_home_fwd;
      f0_addr <= snp_flit[ADDR_LSB +: ADDR_W];
      f0_agent <= snp_is_home_fwd ? snp_flit[REQ_AGENT_LSB +: AGENT_W] : snp_flit[SRC_LSB +: AGENT_W];
      f0_txn <= snp_is_home_fwd ? snp_flit[REQ_TXN_LSB +: TXN_W] : snp_flit[TXN_LSB +: TXN_W];
      f1_home <= f0_home;
      f1_addr <= f0_addr;
      f1_agent <= f0_agent;
      f1_txn <= f0_txn;
    end
  end

  // Forward CAM
  // Registered forward address against registered entry addresses, the L4 result being allocated
  // and the L3 lookup. The outcome is registered and acted on in F2.
  logic [N-1:0] cam_match;
  logic         cam_alloc;
  logic         cam_l3;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      cam_match[i] = valid[i] && entry_addr[i] == f1_addr;
    end
  end

  assign cam_alloc = res_valid && res_addr == f1_addr;
  assign cam_l3 = l3_valid && l3_addr == f1_addr;

  // F2 is loaded with every valid F1, also one that the stall keeps out of F2, so that the enable
  // is a register and not the stall. Its match is only read with f2_valid.
  always_ff @(posedge clk) begin
    if (f1_valid) begin
      f2_match <= f1_home ? (cam_match | (cam_alloc ? alloc_onehot : '0)) : '0;
      f2_ride <= f1_home & cam_l3;
      f2_addr <= f1_addr;
      f2_agent <= f1_agent;
      f2_txn <= f1_txn;
    end
  end

  // Forward decision
  logic [N-1:0] hold_candidates;
  logic [N-1:0] hold_pick;
  logic [ENTRY_W-1:0] hold_index;
  logic         hold_any;
  logic [N-1:0] hold_write;
  logic         ride_hold;
  logic         to_queue;

  // An entry stops taking forwards once its line has gone to the sender, so no forward is held in
  // an entry that frees in the same cycle.
  assign hold_candidates = f2_match & valid & predicted & ~hold_valid & ~fill_sent;

  cfa_pick_first #(.WIDTH(N), .INDEX_W(ENTRY_W)) u_hold_pick (
    .request (hold_candidates),
    .onehot  (hold_pick),
    .index   (hold_index),
    .any     (hold_any)
  );

  assign hold_write = f2_valid ? hold_pick : '0;
  assign ride_hold = f2_valid & ~hold_any & f2_ride & res_valid & res_predict;
  assign to_queue = f2_valid & ~hold_any & ~ride_hold;

  // Forward queue toward the forward tracker
  logic               fwd_queue_valid;
  logic [FWD_W-1:0]   fwd_queue_head;
  logic               release_valid;
  logic [ADDR_W-1:0]  release_addr;
  logic [AGENT_W-1:0] release_agent;
  logic [TXN_W-1:0]   release_txn;
  logic [ADDR_W-1:0]  queue_addr;
  logic [AGENT_W-1:0] queue_agent;
  logic [TXN_W-1:0]   queue_txn;

  cfa_fifo #(.WIDTH(FWD_W), .DEPTH(FWD_QUEUE_DEPTH)) u_fwd_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (to_queue),
    .push_data  ({f2_addr, f2_agent, f2_txn}),
    .pop        (fwd_ready & ~release_valid),
    .head_valid (fwd_queue_valid),
    .head_data  (fwd_queue_head),
    .count      (fwd_queue_count)
  );

  assign {queue_addr, queue_agent, queue_txn} = fwd_queue_head;

  // A released forward goes ahead of forwards from snp_in
  assign fwd_valid = release_valid | fwd_queue_valid;
  assign fwd_addr = release_valid ? release_addr : queue_addr;
  assign fwd_agent = release_valid ? release_agent : queue_agent;
  assign fwd_txn = release_valid ? release_txn : queue_txn;

  // Release of held forwards, on a NACK or when the entry has completed
  logic [N-1:0]       release_candidates;
  logic [N-1:0]       release_pick;
  logic [ENTRY_W-1:0] release_index;
  logic               release_pick_any;
  logic [ADDR_W-1:0]  release_pick_addr;
  logic [AGENT_W-1:0] release_pick_agent;
  logic [TXN_W-1:0]   release_pick_txn;

  logic [N-1:0]       release_onehot;
  logic               release_ready_any;

  // A full release slot enables only the pick's take, so that it stays off the pick.
  assign release_candidates = hold_valid & (~predicted | done);

  cfa_pick_round_robin #(.WIDTH(N), .INDEX_W(ENTRY_W)) u_release_pick (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .request (release_candidates),
    .open    (~release_valid),
    .take    (release_pick_any),
    .onehot  (release_onehot),
    .index   (release_index),
    .any     (release_ready_any)
  );

  assign release_pick_any = release_ready_any & ~release_valid;
  assign release_pick = release_valid ? '0 : release_onehot;

  always_comb begin
    release_pick_addr = '0;
    release_pick_agent = '0;
    release_pick_txn = '0;
    for (int i = 0; i < N; i++) begin
      release_pick_addr = release_pick_addr | ({ADDR_W{release_onehot[i]}} & entry_addr[i]);
      release_pick_agent = release_pick_agent | ({AGENT_W{release_onehot[i]}} & hold_agent[i]);
      release_pick_txn = release_pick_txn | ({TXN_W{release_onehot[i]}} & hold_txn[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else if (release_pick_any) begin
      release_valid <= 1'b1;
    end else if (fwd_ready) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (release_pick_any) begin
      release_addr <= release_pick_addr;
      release_agent <= release_pick_agent;
      release_txn <= release_pick_txn;
    end
  end

  // Entry free: completed, with no held forward left
  logic [N-1:0] free_now;
  logic         free_by_comp;
  logic         free_by_release;

  assign free_now = valid & (done | comp_take_hit) & (~hold_valid | release_pick);
  assign free_by_comp = |(free_now & comp_take_hit);
  assign free_by_release = |(free_now & done);

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_free <= COUNT_W'(N);
    end else begin
      tracker_free <= tracker_free - COUNT_W'(res_valid) + COUNT_W'(free_by_comp) + COUNT_W'(free_by_release);
    end
  end

  assign req_used = USED_W'(COUNT_W'(N) - tracker_free);

  // Entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i] <= 1'b0;
        predicted[i] <= 1'b0;
        pending_home[i] <= 1'b0;
        reissue[i] <= 1'b0;
        pending_pred[i] <= 1'b0;
        pending_read[i] <= 1'b0;
        got0[i] <= 1'b0;
        got1[i] <= 1'b0;
        line_valid[i] <= 1'b0;
        fill_sent[i] <= 1'b0;
        done[i] <= 1'b0;
        hold_valid[i] <= 1'b0;
      end else if (alloc_now[i]) begin
        valid[i] <= 1'b1;
        predicted[i] <= res_predict;
        pending_home[i] <= home_fast_request & ~home_fast;
        reissue[i] <= 1'b0;
        pending_pred[i] <= pred_fast_request & ~pred_fast;
        pending_read[i] <= 1'b0;
        got0[i] <= 1'b0;
        got1[i] <= 1'b0;
        line_valid[i] <= 1'b0;
        fill_sent[i] <= 1'b0;
        done[i] <= 1'b0;
        hold_valid[i] <= ride_hold;
      end else if (free_now[i]) begin
        valid[i] <= 1'b0;
        predicted[i] <= 1'b0;
        pending_home[i] <= 1'b0;
        reissue[i] <= 1'b0;
        pending_pred[i] <= 1'b0;
        pending_read[i] <= 1'b0;
        got0[i] <= 1'b0;
        got1[i] <= 1'b0;
        line_valid[i] <= 1'b0;
        fill_sent[i] <= 1'b0;
        done[i] <= 1'b0;
        hold_valid[i] <= 1'b0;
      end else begin
        // NACK: reissue to home, and train down when the request was a direct one
        if (nack_hit[i]) begin
          predicted[i] <= 1'b0;
          pending_home[i] <= 1'b1;
          reissue[i] <= 1'b1;
        end else if (home_pick[i]) begin
          pending_home[i] <= 1'b0;
          end
        if (pred_pick[i]) begin
          pending_pred[i] <= 1'b0;
        end

        // Fill beats
        if (data_hit[i]) begin
          if (data_beat) begin
            got1[i] <= 1'b1;
          end else begin
            got0[i] <= 1'b1;
          end
          line_valid[i] <= 1'b1;
          pending_read[i] <= data_beat ? got0[i] : got1[i];
        end else if (read_take[i]) begin
          pending_read[i] <= 1'b0;
        end

        // Line delivered, then COMP
        if (fill_done_hit[i]) begin
          fill_sent[i] <= 1'b1;
        end
        if (comp_take_hit[i]) begin
          done[i] <= 1'b1;
        end

        // Held forward
        if (hold_write[i]) begin
          hold_valid[i] <= 1'b1;
        end else if (release_pick[i]) begin
          hold_valid[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_now[i]) begin
        entry_addr[i] <= res_addr;
        entry_cluster_txn[i] <= res_cluster_txn;
        entry_owner[i] <= res_owner;
      end
      if (alloc_now[i] || hold_write[i]) begin
        hold_agent[i] <= f2_agent;
        hold_txn[i] <= f2_txn;
      end
      if (data_hit[i]) begin
        if (!line_valid[i]) begin
          entry_line[i] <= line_ptr;
        end
        entry_src[i] <= data_src;
        from_cache[i] <= data_from_cache;
      end
    end
  end

  // Checks
  alloc_has_entry: assert property (@(posedge clk) disable iff (rst) !(res_valid) || (alloc_ok && (alloc_onehot & valid) == '0));
  hold_in_one_entry: assert property (@(posedge clk) disable iff (rst) !(f2_valid && hold_any) || (hold_pick == (N'(1) << hold_index) && (hold_pick & ~hold_candidates) == '0));
  release_from_holder: assert property (@(posedge clk) disable iff (rst) !(release_pick_any) || ((release_pick & ~hold_valid) == '0 && release_pick == (N'(1) << release_index)));
  fill_line_taken_once: assert property (@(posedge clk) disable iff (rst) !(line_take) || (line_ptr_valid));
  order_queue_room: assert property (@(posedge clk) disable iff (rst) order_count <= (ORDER_PTR_W + 1)'(ORDER_DEPTH));

`ifndef SYNTHESIS
  // COMP before a later NOTICE for its line
  // Each NOTICE and COMP gets a serial number when it is made. A NOTICE that leaves while a COMP
  // for its line with a lower number still waits in another entry breaks the rule.
  int unsigned  message_serial;
  int unsigned  notice_serial [N];
  int unsigned  comp_serial [N];
  int unsigned  leaving_serial;
  logic [N-1:0] comp_overtaken;

  always_ff @(posedge clk) begin
    if (rst) begin
      message_serial <= 0;
    end else begin
      message_serial <= message_serial + 2;
    end
    for (int i = 0; i < N; i++) begin
      if (fill_done_hit[i]) begin
        comp_serial[i] <= message_serial;
      end
      if (alloc_now[i]) begin
        notice_serial[i] <= message_serial + 1;
      end
    end
  end

  always_comb begin
    leaving_serial = 0;
    for (int i = 0; i < N; i++) begin
      if (rsp_entry == ENTRY_W'(i)) begin
        leaving_serial = notice_serial[i];
      end
    end
    for (int i = 0; i < N; i++) begin
      comp_overtaken[i] = rsp_valid && rsp_ready && !rsp_is_comp && rsp_entry != ENTRY_W'(i)
                          && valid[i] && fill_sent[i] && !done[i] && entry_addr[i] == rsp_line_addr
                          && comp_serial[i] < leaving_serial;
    end
  end

  comp_before_later_notice: assert property (@(posedge clk) disable iff (rst) comp_overtaken == '0);
`endif

endmodule
