// Each forward tracker entry serves one forward, direct or home-routed, and owns the forward staging
// line of the same number. The entry snoops the cluster, collects the two SNP_DATA beats and returns
// them to the requester as DATA, or answers NACK when the cluster misses. A line sent to a requester
// trains the owner table with that requester as the owner.
module cfa_fwd_tracker
  import cfa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [AGENT_W-1:0]   agent_id,
  output logic [USED_W-1:0]    fwd_used,

  // Forwards from the request tracker
  input  logic                 fwd_valid,
  input  logic [ADDR_W-1:0]    fwd_addr,
  input  logic [AGENT_W-1:0]   fwd_agent,
  input  logic [TXN_W-1:0]     fwd_txn,
  output logic                 fwd_ready,

  // SNP_MISS from rsp_in, always taken; only its transaction ID is read
  input  logic                 miss_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [RSP_W-1:0]     miss_flit,
  /* verilator lint_on UNUSEDSIGNAL */

  // SNP_DATA from dat_in
  input  logic                 snoop_data_valid,
  input  logic [DAT_W-1:0]     snoop_data_flit,
  output logic                 snoop_data_ready,

  // Forward staging buffer
  output logic                 stage_wr_valid,
  output logic [LINE_W-1:0]    stage_wr_line,
  output logic                 stage_wr_beat,
  output logic [255:0]         stage_wr_data,
  output logic                 stage_wr_poison,
  input  logic                 stage_wr_ready,
  output logic                 stage_rd_valid,
  output logic [LINE_W-1:0]    stage_rd_line,
  output logic                 stage_rd_beat,
  output logic [FWD_TAG_W-1:0] stage_rd_tag,
  input  logic                 stage_rd_ready,
  input  logic                 stage_out_valid,
  input  logic [255:0]         stage_out_data,
  input  logic                 stage_out_poison,
  input  logic [FWD_TAG_W-1:0] stage_out_tag,
  output logic                 stage_out_ready,

  // SNOOP on snp_out, local class
  output logic                 snoop_valid,
  output logic [SNP_W-1:0]     snoop_flit,
  input  logic                 snoop_ready,

  // NACK on rsp_out
  output logic                 nack_valid,
  output logic [RSP_W-1:0]     nack_flit,
  input  logic                 nack_ready,

  // DATA on dat_out, network class
  output logic                 data_valid,
  output logic [DAT_W-1:0]     data_flit,
  input  logic                 data_ready,

  // Training
  output logic                 upd_valid,
  output logic [ADDR_W-1:0]    upd_addr,
  output logic [AGENT_W-1:0]   upd_agent
);

  localparam int N = FWD_DEPTH;
  localparam int W = FWD_ENTRY_W;
  localparam int SNOOP_SLOT_W = W + ADDR_W;
  localparam int NACK_SLOT_W = W + ADDR_W + AGENT_W + TXN_W;

  // Entry state
  logic [N-1:0]       valid;
  logic [N-1:0]       waiting;
  logic [N-1:0]       pending_nack;
  logic [N-1:0]       pending_read;
  logic [N-1:0]       got0;
  logic [N-1:0]       got1;
  logic [ADDR_W-1:0]  entry_addr [N];
  logic [AGENT_W-1:0] entry_agent [N];
  logic [TXN_W-1:0]   entry_txn [N];

  // Allocation pointer
  logic [N-1:0] alloc_onehot;
  logic [W-1:0] alloc_index;
  logic         alloc_ok;
  logic [N-1:0] alloc_now;
  logic         accept;
  logic [N-1:0] alloc_next_onehot;
  logic [W-1:0] alloc_next_index;
  logic         alloc_next_ok;
  logic [1:0]   snoop_count;

  assign fwd_ready = alloc_ok & (snoop_count != 2'd2);
  assign accept = fwd_valid & fwd_ready;
  assign alloc_now = accept ? alloc_onehot : '0;

  cfa_pick_first #(.WIDTH(N), .INDEX_W(W)) u_alloc_pick (
    .request (~valid & ~alloc_now),
    .onehot  (alloc_next_onehot),
    .index   (alloc_next_index),
    .any     (alloc_next_ok)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_onehot <= N'(1);
      alloc_index <= '0;
      alloc_ok <= 1'b1;
    end else begin
      alloc_onehot <= alloc_next_onehot;
      alloc_index <= alloc_next_index;
      alloc_ok <= alloc_next_ok;
    end
  end

  // SNOOP slot. A forward is only taken while the slot has room, so every SNOOP is pushed
  // straight from the allocation.
  logic [SNOOP_SLOT_W-1:0] snoop_head;
  logic [W-1:0]            snoop_entry;
  logic [ADDR_W-1:0]       snoop_addr;

  cfa_fifo #(.WIDTH(SNOOP_SLOT_W), .DEPTH(2)) u_snoop_slot (
    .clk        (clk),
    .rst        (rst),
    .push       (accept),
    .push_data  ({alloc_index, fwd_addr}),
    .pop        (snoop_ready),
    .head_valid (snoop_valid),
    .head_data  (snoop_head),
    .count      (snoop_count)
  );

  assign {snoop_entry, snoop_addr} = snoop_head;
  assign snoop_flit = {64'b0, snoop_addr, header(OP_SNOOP, agent_id, agent_id, TXN_W'(snoop_entry))};

  // SNP_MISS intake
  logic         miss_q_valid;
  logic [W-1:0] miss_q_entry;
  logic [N-1:0] miss_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_q_valid <= 1'b0;
    end else begin
      miss_q_valid <= miss_valid;
    end
    if (miss_valid) begin
      miss_q_entry <= miss_flit[TXN_LSB +: W];
    end
  end

  always_comb begin
    for (int i = 0; i < N; i++) begin
      miss_hit[i] = miss_q_valid && miss_q_entry == W'(i) && waiting[i] && !got0[i] && !got1[i];
    end
  end

  // NACK slot; the entry frees once the sender has taken its NACK
  logic                   nack_push;
  logic [N-1:0]           nack_pick;
  logic [W-1:0]           nack_pick_index;
  logic [ADDR_W-1:0]      nack_pick_addr;
  logic [AGENT_W-1:0]     nack_pick_agent;
  logic [TXN_W-1:0]       nack_pick_txn;
  logic [NACK_SLOT_W-1:0] nack_head;
  logic [1:0]             nack_count;
  logic [ADDR_W-1:0]      nack_addr;
  logic [AGENT_W-1:0]     nack_agent;
  logic [TXN_W-1:0]       nack_txn;
  logic [W-1:0]           nack_entry;
  logic [N-1:0]           nack_free;

  logic nack_pick_any;
  logic [N-1:0] nack_take;

  // The slot's room enables only the push, so that the count stays off the pick.
  cfa_pick_round_robin #(.WIDTH(N), .INDEX_W(W)) u_nack_pick (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .request (pending_nack),
    .open    (nack_count != 2'd2),
    .take    (nack_push),
    .onehot  (nack_pick),
    .index   (nack_pick_index),
    .any     (nack_pick_any)
  );

  assign nack_push = nack_pick_any & (nack_count != 2'd2);
  assign nack_take = nack_push ? nack_pick : '0;

  always_comb begin
    nack_pick_addr = '0;
    nack_pick_agent = '0;
    nack_pick_txn = '0;
    for (int i = 0; i < N; i++) begin
      nack_pick_addr = nack_pick_addr | ({ADDR_W{nack_pick[i]}} & entry_addr[i]);
      nack_pick_agent = nack_pick_agent | ({AGENT_W{nack_pick[i]}} & entry_agent[i]);
      nack_pick_txn = nack_pick_txn | ({TXN_W{nack_pick[i]}} & entry_txn[i]);
    end
  end

  cfa_fifo #(.WIDTH(NACK_SLOT_W), .DEPTH(2)) u_nack_slot (
    .clk        (clk),
    .rst        (rst),
    .push       (nack_push),
    .push_data  ({nack_pick_index, nack_pick_addr, nack_pick_agent, nack_pick_txn}),
    .pop        (nack_ready),
    .head_valid (nack_valid),
    .head_data  (nack_head),
    .count      (nack_count)
  );

  assign {nack_entry, nack_addr, nack_agent, nack_txn} = nack_head;
  assign nack_flit = {nack_addr, header(OP_NACK, nack_agent, agent_id, nack_txn)};

  always_comb begin
    for (int i = 0; i < N; i++) begin
      nack_free[i] = nack_valid && nack_ready && nack_entry == W'(i);
    end
  end

  // SNP_DATA intake, straight from the head of the dat_in buffer
  logic [W-1:0] snoop_data_entry;
  logic         snoop_data_beat;
  logic         snoop_data_ok;
  logic         snoop_data_write;
  logic [N-1:0] snoop_data_hit;

  assign snoop_data_entry = snoop_data_flit[TXN_LSB +: W];
  assign snoop_data_beat = snoop_data_flit[BEAT_BIT];
  assign snoop_data_ok = waiting[snoop_data_entry] & ~(snoop_data_beat ? got1[snoop_data_entry] : got0[snoop_data_entry]);
  assign stage_wr_valid = snoop_data_valid & snoop_data_ok;
  assign stage_wr_line = snoop_data_entry;
  assign stage_wr_beat = snoop_data_beat;
  assign stage_wr_data = snoop_data_flit[DATA_LSB +: 256];
  assign stage_wr_poison = snoop_data_flit[POISON_BIT];
  assign snoop_data_ready = ~snoop_data_ok | stage_wr_ready;
  assign snoop_data_write = snoop_data_valid & snoop_data_ok & stage_wr_ready;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      snoop_data_hit[i] = snoop_data_write && snoop_data_entry == W'(i);
    end
  end

  // Data reader, two beats per line in order
  logic [N-1:0]       read_pick;
  logic [W-1:0]       read_pick_index;
  logic               read_pick_any;
  logic [AGENT_W-1:0] read_pick_agent;
  logic [TXN_W-1:0]   read_pick_txn;
  logic               reader_busy;
  logic               reader_beat;
  logic [W-1:0]       reader_entry;
  logic [AGENT_W-1:0] reader_agent;
  logic [TXN_W-1:0]   reader_txn;
  logic               reader_last;
  logic               reader_load;

  logic [N-1:0]       read_take;

  // The pick runs every cycle and the staging port's ready only enables its load, which keeps the
  // port arbitration off the pick and the entry mux.
  assign reader_last = reader_busy & reader_beat & stage_rd_ready;
  assign reader_load = ~reader_busy | reader_last;
  assign read_take = reader_load ? read_pick : '0;

  cfa_pick_round_robin #(.WIDTH(N), .INDEX_W(W)) u_read_pick (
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
    read_pick_agent = '0;
    read_pick_txn = '0;
    for (int i = 0; i < N; i++) begin
      read_pick_agent = read_pick_agent | ({AGENT_W{read_pick[i]}} & entry_agent[i]);
      read_pick_txn = read_pick_txn | ({TXN_W{read_pick[i]}} & entry_txn[i]);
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
      reader_agent <= read_pick_agent;
      reader_txn <= read_pick_txn;
    end
  end

  assign stage_rd_valid = reader_busy;
  assign stage_rd_line = reader_entry;
  assign stage_rd_beat = reader_beat;
  assign stage_rd_tag = {reader_entry, reader_agent, reader_txn, reader_beat};

  // Served update, made as the first SNP_DATA beat arrives, so that it reaches the table in
  // arrival order with the request tracker's fill updates
  logic         served_valid;
  logic [W-1:0] served_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      served_valid <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      served_valid <= snoop_data_write & ~got0[snoop_data_entry] & ~got1[snoop_data_entry];
      upd_valid <= served_valid;
    end
  end

  // The entry is taken with every SNP_DATA beat at hand, whether or not the staging buffer
  // accepts it, which keeps the staging ready off the enable.
  always_ff @(posedge clk) begin
    if (snoop_data_valid) begin
      served_entry <= snoop_data_entry;
    end
    if (served_valid) begin
      upd_addr <= entry_addr[served_entry];
      upd_agent <= entry_agent[served_entry];
    end
  end

  // DATA flits to the requester; the entry frees once the sender has taken the last one
  logic [W-1:0]       out_entry;
  logic [AGENT_W-1:0] out_agent;
  logic [TXN_W-1:0]   out_txn;
  logic               out_beat;
  logic               data_last;
  logic [N-1:0]       data_free;

  assign {out_entry, out_agent, out_txn, out_beat} = stage_out_tag;
  assign data_last = stage_out_valid & data_ready & out_beat;
  assign data_valid = stage_out_valid;
  assign stage_out_ready = data_ready;
  assign data_flit = {stage_out_data, 37'b0, 1'b1, stage_out_poison, out_beat,
                      header(OP_DATA, out_agent, agent_id, out_txn)};

  // Entries in use
  logic [N-1:0] free_now;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      data_free[i] = data_last && out_entry == W'(i);
    end
  end

  assign free_now = nack_free | data_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_used <= '0;
    end else begin
      fwd_used <= fwd_used + USED_W'(accept) - USED_W'(nack_valid & nack_ready) - USED_W'(data_last);
    end
  end

  // Entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i] <= 1'b0;
        waiting[i] <= 1'b0;
        pending_nack[i] <= 1'b0;
        pending_read[i] <= 1'b0;
        got0[i] <= 1'b0;
        got1[i] <= 1'b0;
      end else if (alloc_now[i]) begin
        valid[i] <= 1'b1;
        waiting[i] <= 1'b1;
        pending_nack[i] <= 1'b0;
        pending_read[i] <= 1'b0;
        got0[i] <= 1'b0;
        got1[i] <= 1'b0;
      end else if (free_now[i]) begin
        valid[i] <= 1'b0;
        waiting[i] <= 1'b0;
        pending_nack[i] <= 1'b0;
        pending_read[i] <= 1'b0;
        got0[i] <= 1'b0;
        got1[i] <= 1'b0;
      end else begin
        if (miss_hit[i]) begin
          waiting[i] <= 1'b0;
          pending_nack[i] <= 1'b1;
        end else if (nack_take[i]) begin
          pending_nack[i] <= 1'b0;
        end
        if (snoop_data_hit[i]) begin
          if (snoop_data_beat) begin
            got1[i] <= 1'b1;
          end else begin
            got0[i] <= 1'b1;
          end
          if (snoop_data_beat ? got0[i] : got1[i]) begin
            waiting[i] <= 1'b0;
            pending_read[i] <= 1'b1;
          end
        end else if (read_take[i]) begin
          pending_read[i] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_now[i]) begin
        entry_addr[i] <= fwd_addr;
        entry_agent[i] <= fwd_agent;
        entry_txn[i] <= fwd_txn;
      end
    end
  end

  // Checks
  alloc_free_entry: assert property (@(posedge clk) disable iff (rst) !(accept) || ((alloc_onehot & valid) == '0));
  nack_from_miss: assert property (@(posedge clk) disable iff (rst) !(nack_push) || (valid[nack_pick_index] && !waiting[nack_pick_index]));

endmodule
