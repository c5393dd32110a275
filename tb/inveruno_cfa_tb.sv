`timescale 1ns/1ps

// Self-checking top-level testbench of the forwarding agent
module inveruno_cfa_tb;
  import cfa_ref_model::*;
  import cfa_bench_pkg::*;

  localparam logic [4:0] SELF = 5'd6;
  localparam logic [4:0] PEER = 5'd9;

  // Bench timing, in mesh_clk cycles. A lookup driven before edge 0 is seen after edge 6.
  localparam int LOOKUP_LATENCY = 7;
  localparam int MS_SLOTS       = 8;
  localparam int SETTLE         = 40;
  localparam int MAX_ERRORS     = 10;

  localparam int CH_REQ = 0;
  localparam int CH_SNP = 1;
  localparam int CH_RSP = 2;
  localparam int CH_DAT = 3;
  localparam int NETWORK = 0;
  localparam int LOCAL   = 1;

  // Send kinds, for the model
  localparam int K_PLAIN      = 0;
  localparam int K_LOCAL_READ = 1;
  localparam int K_FORWARD    = 2;
  localparam int K_FILL_BEAT  = 3;
  localparam int K_OWNER_NACK = 4;
  localparam int K_SNP_BEAT   = 5;
  localparam int K_SNP_MISS   = 6;
  localparam int K_HOME_NACK  = 7;

  // Clocks
  real period_ns = 1.111;
  logic mesh_clk = 1'b0;
  logic reg_clk  = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) mesh_clk = ~mesh_clk;
    end
  end

  always #5.0 reg_clk = ~reg_clk;

  // Design under test
  logic         mesh_rst_n = 1'b0;
  logic         mesh_cold_rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   in_valid = '0;
  logic [319:0] in_flit [4];
  logic [3:0]   in_credit;
  logic [3:0]   out_valid;
  logic [319:0] out_flit [4];
  logic [1:0]   out_credit [4];
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic         reg_error;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;
  logic [127:0] req_out_flit;
  logic [127:0] snp_out_flit;
  logic [63:0]  rsp_out_flit;
  logic [319:0] dat_out_flit;

  initial begin
    for (int c = 0; c < 4; c++) begin
      in_flit[c] = '0;
      out_credit[c] = '0;
    end
  end

  // The reset synchronizers hold their resets released while test_mode is high, so the mesh
  // stop and the monitors take the mesh reset from this copy of the pin.
  logic mesh_rst_n_applied;

  assign mesh_rst_n_applied = mesh_rst_n || test_mode;

  assign out_flit[CH_REQ] = {192'b0, req_out_flit};
  assign out_flit[CH_SNP] = {192'b0, snp_out_flit};
  assign out_flit[CH_RSP] = {256'b0, rsp_out_flit};
  assign out_flit[CH_DAT] = dat_out_flit;

`ifdef CFA_DEPTH48
  inveruno_cfa #(.TRACKER_DEPTH(TRACKER_DEPTH)) dut (
`elsif CFA_DEPTH32
  inveruno_cfa #(.TRACKER_DEPTH(TRACKER_DEPTH)) dut (
`elsif CFA_DEPTH
  inveruno_cfa #(.TRACKER_DEPTH(TRACKER_DEPTH)) dut (
`else
  inveruno_cfa dut (
`endif
    .mesh_req_in_valid   (in_valid[CH_REQ]),
    .mesh_req_in_flit    (in_flit[CH_REQ][127:0]),
    .mesh_req_in_credit  (in_credit[CH_REQ]),
    .mesh_req_out_valid  (out_valid[CH_REQ]),
    .mesh_req_out_flit   (req_out_flit),
    .mesh_req_out_credit (out_credit[CH_REQ][0]),
    .mesh_snp_in_valid   (in_valid[CH_SNP]),
    .mesh_snp_in_flit    (in_flit[CH_SNP][127:0]),
    .mesh_snp_in_credit  (in_credit[CH_SNP]),
    .mesh_snp_out_valid  (out_valid[CH_SNP]),
    .mesh_snp_out_flit   (snp_out_flit),
    .mesh_snp_out_credit (out_credit[CH_SNP]),
    .mesh_rsp_in_valid   (in_valid[CH_RSP]),
    .mesh_rsp_in_flit    (in_flit[CH_RSP][63:0]),
    .mesh_rsp_in_credit  (in_credit[CH_RSP]),
    .mesh_rsp_out_valid  (out_valid[CH_RSP]),
    .mesh_rsp_out_flit   (rsp_out_flit),
    .mesh_rsp_out_credit (out_credit[CH_RSP][0]),
    .mesh_dat_in_valid   (in_valid[CH_DAT]),
    .mesh_dat_in_flit    (in_flit[CH_DAT]),
    .mesh_dat_in_credit  (in_credit[CH_DAT]),
    .mesh_dat_out_valid  (out_valid[CH_DAT]),
    .mesh_dat_out_flit   (dat_out_flit),
    .mesh_dat_out_credit (out_credit[CH_DAT]),
    .mesh_agent_id       (SELF),
    .mesh_clk            (mesh_clk),
    .mesh_rst_n          (mesh_rst_n),
    .mesh_cold_rst_n     (mesh_cold_rst_n),
    .reg_clk             (reg_clk),
    .reg_rst_n           (reg_rst_n),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_error           (reg_error),
    .reg_rdata           (reg_rdata),
    .scan_en             (1'b0),
    .test_mode           (test_mode),
    .scan_in             (16'b0),
    .scan_out            (scan_out)
  );

  // Fill lines that one batch of misses can hold at once
  localparam int BATCH_LINES = TRACKER_DEPTH < FILL_LINES ? TRACKER_DEPTH : FILL_LINES;

  // Run state
  string  test_name = "random";
  int     seed = 1;
  int     errors = 0;
  longint cycle = 0;
  bit     finished = 1'b0;

  always @(posedge mesh_clk) cycle <= cycle + 1;

  // A failure only raises a flag for the run's end, because the simulator copies a function into
  // every place that calls it, and fail() is called from about 600.
  bit stop_requested = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) stop_requested = 1'b1;
  endfunction

  initial begin
    wait (stop_requested);
    finish_run();
  end

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    report_fair();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic int rand_range(input int low, input int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [255:0] rand_line();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[i*32 +: 32] = $urandom;
    return value;
  endfunction

  function automatic int slots_of(input int c);
    return c == CH_DAT ? RX_SLOTS_DAT : RX_SLOTS_REQ;
  endfunction

  // Model state: registers, epoch, table, counters
  logic [11:0] model_control = CONTROL_RESET[11:0];
  logic [1:0]  model_threshold = THRESHOLD_RESET[1:0];
  logic [3:0]  epoch = 4'd0;
  longint      agent_release = 0;
  longint      init_end = 0;
  int          expect_parity = 0;
  int          expect_nacks = 0;
  int          expect_fill_corrected = 0;
  int          expect_fill_uncorrectable = 0;
  int          expect_fwd_corrected = 0;
  int          expect_fwd_uncorrectable = 0;
  int          expect_dropped = 0;
  RowHistory   table_rows [int];
  bit          fault_on = 1'b0;
  logic [2:0]  fault_bank;
  logic [7:0]  fault_set;
  logic [63:0] fault_mask;

  function automatic int row_key(input logic [39:0] a);
    return {bank_of(a), set_of(a)};
  endfunction

  function automatic RowHistory history_of(input logic [39:0] a);
    int key = row_key(a);
    if (!table_rows.exists(key)) begin
      table_rows[key] = new();
      table_rows[key].base = '0;
    end
    return table_rows[key];
  endfunction

  function automatic logic [63:0] current_row(input logic [39:0] a);
    RowHistory history = history_of(a);
    if (history.updates.size() == 0) return history.base;
    return history.updates[history.updates.size() - 1].row;
  endfunction

  // A set is busy while an update to it may still be on its way into the table
  function automatic bit set_busy(input logic [39:0] a);
    RowHistory history = history_of(a);
    foreach (history.updates[i]) begin
      if (history.updates[i].uncertain) continue;
      if (history.updates[i].finish < 0 || history.updates[i].finish > cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit training_live();
    return model_control[1] && cycle > init_end;
  endfunction

  // Rows of the last eight updates stay in the write line buffer, and reads of their sets
  // never reach the bank
  int          buffered_keys [$];

  function automatic bit in_line_buffer(input logic [39:0] a);
    foreach (buffered_keys[i]) if (buffered_keys[i] == row_key(a)) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fault_hits(input logic [39:0] a);
    return fault_on && bank_of(a) == fault_bank && set_of(a) == fault_set && !in_line_buffer(a);
  endfunction

  function automatic RowUpdate model_train(input logic [39:0] a, input int kind,
                                           input logic [4:0] agent);
    RowHistory history;
    RowUpdate  update;
    bit        written;
    logic [63:0] row;
    if (!training_live()) return null;
    history = history_of(a);
    row = current_row(a);
    if (fault_hits(a)) row ^= fault_mask;
    row = train(row, a, kind, agent, model_control[3], written);
    if (!written) return null;
    update = new();
    update.start  = cycle;
    update.finish = -1;
    update.row    = row;
    history.updates.push_back(update);
    buffered_keys.push_back(row_key(a));
    if (buffered_keys.size() > 8) void'(buffered_keys.pop_front());
    return update;
  endfunction

  function automatic void settle(input RowUpdate update);
    if (update != null && update.finish < 0 && !update.uncertain) update.finish = cycle + SETTLE;
  endfunction

  // Register values by the mesh edge from which they hold. A lookup decides on the values of
  // its L3 cycle, which begins three edges after its capture and three before its output.
  longint      values_from [$];
  logic [11:0] values_control [$];
  logic [1:0]  values_threshold [$];

  function automatic void set_register_values(input logic [11:0] control,
                                              input logic [1:0] threshold, input longint from);
    model_control   = control;
    model_threshold = threshold;
    while (values_from.size() > 0 && values_from[values_from.size() - 1] >= from) begin
      void'(values_from.pop_back());
      void'(values_control.pop_back());
      void'(values_threshold.pop_back());
    end
    values_from.push_back(from);
    values_control.push_back(control);
    values_threshold.push_back(threshold);
    if (values_from.size() > 64) begin
      void'(values_from.pop_front());
      void'(values_control.pop_front());
      void'(values_threshold.pop_front());
    end
  endfunction

  function automatic bit values_held(input int index, input longint first, input longint last);
    longint next_from = index + 1 < values_from.size() ? values_from[index + 1] : last + 1;
    return values_from[index] <= last && next_from > first;
  endfunction

  // Decisions the agent may take for a lookup between its capture and its first output
  function automatic void allowed_outcomes(input Request request, output bit home_ok,
                                           output logic [31:0] owners, output int parity_count);
    RowHistory history = history_of(request.addr);
    int first_row = -1;
    int last_row = -1;
    int parity_rows = 0;
    int rows = 0;
    home_ok = 1'b0;
    owners = '0;
    foreach (history.updates[i]) begin
      if (history.updates[i].finish >= 0 && history.updates[i].finish <= request.t_in + 1)
        first_row = i;
      if (history.updates[i].start <= cycle) last_row = i;
    end
    for (int i = first_row; i <= last_row; i++) begin
      logic [63:0] row = i < 0 ? history.base : history.updates[i].row;
      int owner;
      if (fault_hits(request.addr)) row ^= fault_mask;
      for (int initializing = 0; initializing < 2; initializing++) begin
        bit unsure = request.t_in >= init_unsure_from && request.t_in <= init_unsure_to;
        if (!unsure && bit'(initializing) != (request.t_in + 1 < init_end)) continue;
        for (int v = 0; v < values_from.size(); v++) begin
          if (!values_held(v, request.t_in + 4, cycle - 3)) continue;
          owner = decide(row, request.addr, values_control[v], values_threshold[v], SELF,
                         bit'(initializing));
          if (owner < 0) home_ok = 1'b1;
          else owners[owner] = 1'b1;
          if (values_control[v][3] && !initializing && row_parity_error(row)) parity_rows++;
          rows++;
        end
      end
    end
    parity_count = parity_rows == rows ? 1 : 0;
    if (parity_rows != 0 && parity_rows != rows) parity_count = -1;
  endfunction

  // Lookups in this window may fall on either side of the end of table initialization
  longint init_unsure_from = -1;
  longint init_unsure_to = -1;

  function automatic void reset_model_table();
    table_rows.delete();
    buffered_keys.delete();
  endfunction

  // Transactions
  // Live records, and every record by its number
  Request requests [int];
  Forward forwards [int];
  Request request_by_id [int];
  Forward forward_by_id [int];
  int     next_request = 0;
  int     next_forward = 0;
  int     entry_owner [64];
  int     forward_owner [FWD_DEPTH];
  int     next_cluster_txn = 0;
  int     fill_lines_done = 0;
  int     forward_lines_done = 0;
  longint fill_done_at [$];
  longint forward_done_at [$];

  function automatic Request live_request_for(input logic [39:0] a);
    foreach (requests[i]) begin
      if (!requests[i].done && requests[i].addr == a) return requests[i];
    end
    return null;
  endfunction

  function automatic bit address_busy(input logic [39:0] a);
    return live_request_for(a) != null;
  endfunction

  function automatic bit forward_address_busy(input logic [39:0] a);
    foreach (forwards[i]) begin
      if (!forwards[i].done && forwards[i].addr == a) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int live_requests();
    int count = 0;
    foreach (requests[i]) if (!requests[i].done) count++;
    return count;
  endfunction

  function automatic int live_forwards();
    int count = 0;
    foreach (forwards[i]) if (!forwards[i].done) count++;
    return count;
  endfunction

  function automatic int requests_in_entries();
    int count = 0;
    for (int i = 0; i < 64; i++) if (entry_owner[i] >= 0) count++;
    return count;
  endfunction

  // Mesh stop: inbound queues and credits
  InFlit  inbound [4][$];
  int     in_credits [4];
  int     in_credit_stage [4];
  OutFlit outbound [4][2][$];
  int     agent_credits [4][2];
  longint credit_due [4][2][$];
  int     announce_left [4][2];
  bit     drain_enable [4][2];
  int     drain_budget [4][2];
  int     drain_stall_pct = 0;
  bit     ms_in_reset = 1'b1;
  longint ms_release_at = 0;
  longint dut_reset_low_since = 0;
  longint dut_release_at = 0;
  int     in_sent [4];
  int     last_dat_kind = K_PLAIN;
  bit     last_dat_beat0 = 1'b0;
  logic [319:0] last_dat_flit = '0;
  bit     line_order = 1'b0;
  longint last_send [4];

  // Peer agent for the two-agent run
  bit     peer_mode = 1'b0;
  int     peer_slots = 4;
  int     peer_held = 0;
  logic [319:0] peer_waiting [$];

  function automatic void clear_mesh_stop();
    for (int c = 0; c < 4; c++) begin
      inbound[c].delete();
      in_credits[c] = 0;
      in_credit_stage[c] = 0;
      for (int k = 0; k < 2; k++) begin
        outbound[c][k].delete();
        agent_credits[c][k] = 0;
        credit_due[c][k].delete();
        announce_left[c][k] = 0;
      end
    end
    clear_fair();
  endfunction

  // Fair service bounds, counted in edges at which the end event's stream is open. The mesh
  // stop block runs at the falling edge before edge cycle + 1, so everything it drives or
  // samples belongs to that edge.
  localparam int PICK_FWD_NACK   = 0;
  localparam int PICK_FWD_READ   = 1;
  localparam int PICK_REISSUE    = 2;
  localparam int PICK_ISSUE      = 3;
  localparam int PICK_FILL_READ  = 4;
  localparam int PICK_RELEASE    = 5;
  localparam int PICKS           = 6;

  localparam int FWD_NACK_BOUND  = 2 * FWD_DEPTH + 8;
  localparam int FWD_READ_BOUND  = 10 * FWD_DEPTH + 27;
  localparam int REISSUE_BOUND   = 2 * TRACKER_DEPTH + 7;
  localparam int ISSUE_BOUND     = 2 * TRACKER_DEPTH + 9;
  localparam int FILL_READ_BOUND = 12 * TRACKER_DEPTH + 28;
  localparam int RELEASE_BOUND   = 2 * TRACKER_DEPTH + 5;

  string  pick_names [PICKS] = '{"forward NACK", "forward reader", "HOME_REQ reissue",
                                 "new request", "fill reader", "release"};
  int     pick_bounds [PICKS] = '{FWD_NACK_BOUND, FWD_READ_BOUND, REISSUE_BOUND, ISSUE_BOUND,
                                  FILL_READ_BOUND, RELEASE_BOUND};
  longint pick_worst [PICKS];
  longint pick_waits [PICKS];
  longint case_worst [PICKS];
  longint case_waits [PICKS];
  longint case_loaded [PICKS];

  longint open_edges [4][2];
  longint stream_flits [4][2];
  longint stream_credits [4][2];
  longint credit_history [4][2][4];
  int     in_announce_left [4];
  InFlit  in_sampled [4][$];
  longint snoops_out = 0;
  longint fair_release = -1;
  Wait    waits [$];

  // Service order of the HOME_REQ and PRED_REQ picks, one list of recent flits for each
  localparam int ORDER_HOME      = 0;
  localparam int ORDER_PRED      = 1;
  localparam int ORDER_KEEP      = 128;
  localparam int NACK_TO_REISSUE = 4;

  string  order_names [2] = '{"HOME_REQ", "PRED_REQ"};
  int     order_entry [2][$];
  longint order_pin [2][$];
  longint order_pick_from [2][$];
  longint order_checks [2];
  longint order_wraps [2];
  bit     order_waited [2][64];

  function automatic void clear_fair();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 2; k++) begin
        open_edges[c][k] = 0;
        stream_flits[c][k] = 0;
        stream_credits[c][k] = 0;
        for (int i = 0; i < 4; i++) credit_history[c][k][i] = 0;
      end
      in_announce_left[c] = slots_of(c);
      in_sampled[c].delete();
    end
    snoops_out = 0;
    fair_release = -1;
    waits.delete();
    for (int kind = 0; kind < 2; kind++) begin
      order_entry[kind].delete();
      order_pin[kind].delete();
      order_pick_from[kind].delete();
    end
  endfunction

  // Edge cycle + 1 is open when the credits sampled up to three edges before it outnumber the
  // flits sampled before it
  function automatic void count_open_edges();
    longint edge_number = cycle + 1;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 2; k++)
        if (credit_history[c][k][(edge_number - 3) % 4] > stream_flits[c][k]) open_edges[c][k]++;
  endfunction

  function automatic void record_credits();
    longint edge_number = cycle + 1;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 2; k++) credit_history[c][k][edge_number % 4] = stream_credits[c][k];
  endfunction

  // A release counts SNOOP flits instead of edges
  function automatic longint stream_count(input int channel, input int class_index);
    return channel < 0 ? snoops_out : open_edges[channel][class_index];
  endfunction

  function automatic Wait start_wait(input int pick, input string what, input int channel,
                                     input int class_index, input int other_channel = -1,
                                     input int other_class = 0);
    Wait wait_record = new();
    wait_record.pick          = pick;
    wait_record.what          = what;
    wait_record.channel       = channel;
    wait_record.class_index   = class_index;
    wait_record.other_channel = other_channel;
    wait_record.other_class   = other_class;
    wait_record.start_edge    = cycle + 1;
    wait_record.start_count   = stream_count(channel, class_index);
    if (other_channel >= 0)
      wait_record.other_start_count = stream_count(other_channel, other_class);
    wait_record.bound = pick_bounds[pick];
    waits.push_back(wait_record);
    return wait_record;
  endfunction

  function automatic longint waited(input Wait wait_record, input bit other);
    if (other)
      return stream_count(wait_record.other_channel, wait_record.other_class)
             - wait_record.other_start_count;
    return stream_count(wait_record.channel, wait_record.class_index) - wait_record.start_count;
  endfunction

  function automatic void miss_bound(input Wait wait_record, input longint count);
    wait_record.missed = 1'b1;
    fail($sformatf("%s wait %s from edge %0d exceeds its bound: %0d counted, bound %0d",
                   pick_names[wait_record.pick], wait_record.what, wait_record.start_edge,
                   count, wait_record.bound));
  endfunction

  // Ends a wait at its end event, counted on the stream that carried it
  function automatic void end_wait(input Wait wait_record, input bit other = 1'b0);
    longint count;
    if (wait_record == null || wait_record.done) return;
    wait_record.done = 1'b1;
    count = waited(wait_record, other);
    pick_waits[wait_record.pick]++;
    if (count > pick_worst[wait_record.pick]) pick_worst[wait_record.pick] = count;
    case_waits[wait_record.pick]++;
    if (count > 1) case_loaded[wait_record.pick]++;
    if (count > case_worst[wait_record.pick]) case_worst[wait_record.pick] = count;
    if (count > wait_record.bound && !wait_record.missed) miss_bound(wait_record, count);
  endfunction

  // A wait fails as soon as it passes its bound, without waiting for its end
  function automatic void check_waits();
    Wait live [$];
    foreach (waits[i]) begin
      longint count;
      if (waits[i].done) continue;
      count = waited(waits[i], 1'b0);
      if (waits[i].other_channel >= 0 && waited(waits[i], 1'b1) < count)
        count = waited(waits[i], 1'b1);
      if (count > waits[i].bound && !waits[i].missed) miss_bound(waits[i], count);
      live.push_back(waits[i]);
    end
    waits = live;
  endfunction

  // The k-th credit pulse after the announcement returns the slot of the k-th flit
  function automatic void returned_slot(input int c);
    InFlit item;
    if (in_announce_left[c] > 0) begin
      in_announce_left[c]--;
      return;
    end
    if (in_sampled[c].size() == 0) begin
      fail($sformatf("credit pulse on channel %0d returns no flit", c));
      return;
    end
    item = in_sampled[c].pop_front();
    case (item.kind)
      K_LOCAL_READ: begin
        Request request = request_by_id[item.request];
        request.issue_wait = start_wait(PICK_ISSUE, $sformatf("for 0x%0h", request.addr), CH_REQ,
                                        NETWORK, CH_SNP, NETWORK);
      end
      K_FILL_BEAT: begin
        Request request = request_by_id[item.request];
        if (item.line_end)
          request.read_wait = start_wait(PICK_FILL_READ, $sformatf("for 0x%0h", request.addr),
                                         CH_DAT, LOCAL);
      end
      K_SNP_BEAT: begin
        Forward forward = forward_by_id[item.forward];
        if (item.line_end)
          forward.read_wait = start_wait(PICK_FWD_READ,
                                         $sformatf("for 0x%0h to %0d txn 0x%0h", forward.addr,
                                                   forward.requester, forward.requester_txn),
                                         CH_DAT, NETWORK);
      end
      default: ;
    endcase
  endfunction

  // Forwards held by an entry wait for the release pick from its NACK or its COMP
  function automatic void start_release(input Request request);
    foreach (forwards[i]) begin
      if (!forwards[i].done && forwards[i].sent && !forwards[i].snooped
          && forwards[i].hold_request == request.id && forwards[i].hold == HOLD_YES
          && forwards[i].release_wait == null)
        forwards[i].release_wait = start_wait(PICK_RELEASE,
                                              $sformatf("for 0x%0h", forwards[i].addr), -1, 0);
    end
  endfunction

  // Wait counts of one case. A case that targets a pick fails unless some of its waits there
  // counted more than one edge or SNOOP, since it would not load the pick otherwise.
  function automatic void start_case();
    for (int p = 0; p < PICKS; p++) begin
      case_worst[p] = 0;
      case_waits[p] = 0;
      case_loaded[p] = 0;
    end
  endfunction

  function automatic void end_case(input string name, input int pick);
    $display("%s: %s %0d waits, %0d above 1, worst %0d of bound %0d", name, pick_names[pick],
             case_waits[pick], case_loaded[pick], case_worst[pick], pick_bounds[pick]);
    if (case_loaded[pick] == 0) fail($sformatf("%s leaves the %s pick unloaded", name, pick_names[pick]));
  endfunction

  function automatic void report_fair();
    for (int p = 0; p < PICKS; p++)
      $display("fair service %s: %0d waits, worst %0d of bound %0d", pick_names[p],
               pick_waits[p], pick_worst[p], pick_bounds[p]);
    for (int kind = 0; kind < 2; kind++)
      $display("fair service %s order: %0d checks, %0d across the wrap", order_names[kind],
               order_checks[kind], order_wraps[kind]);
  endfunction

  // Round-robin order of the HOME_REQ and PRED_REQ picks, seen at the pins
  // Each kind leaves in the order in which its slot was filled. A pick fills the slot only after
  // the flit two places ahead has left it, so the pick saw the entries that waited at the edge
  // at which that flit was on the pins, or later. Take two flits in a row whose picks both came
  // after an entry was known to wait, and which left ahead of it. Neither was a direct push of
  // a new request, and the second must be the first waiting entry after the first, so the
  // waiting entry can't lie between them.
  function automatic void check_order(input logic [319:0] flit);
    logic [3:0] op = f_op(flit);
    logic [9:0] txn = f_txn(flit);
    Request request;
    int kind;
    int entry;
    longint known = -1;
    if (op != OP_HOME_REQ && op != OP_PRED_REQ && op != OP_NOTICE) return;
    request = request_with_txn(txn);
    if (request == null) return;

    // Lookups decide in their order on req_in, so every earlier one has its entry by now
    if (!request.flit_seen) begin
      request.flit_seen = 1'b1;
      foreach (requests[i]) begin
        if (requests[i].sent && !requests[i].flit_seen && !requests[i].allocated
            && requests[i].t_in < request.t_in) begin
          requests[i].allocated   = 1'b1;
          requests[i].t_allocated = cycle;
        end
      end
    end
    if (op == OP_NOTICE) return;

    // Edge from which this entry is known to wait for its slot
    kind = op == OP_HOME_REQ ? ORDER_HOME : ORDER_PRED;
    entry = int'(txn[5:0]);
    if (entry >= TRACKER_DEPTH) return;
    if (kind == ORDER_HOME && flit[79]) known = request.t_reissue + NACK_TO_REISSUE;
    else begin
      if (request.allocated) known = request.t_allocated;
      if (kind == ORDER_PRED && request.notice_seen && (known < 0 || request.t_notice < known))
        known = request.t_notice;
    end

    // Pairs of picks that passed over it
    if (known >= 0) begin
      for (int i = order_entry[kind].size() - 1; i >= 1; i--) begin
        int last;
        int next;
        int span;
        int offset;
        if (order_pick_from[kind][i - 1] < known) break;
        last   = order_entry[kind][i - 1];
        next   = order_entry[kind][i];
        span   = (next - last + TRACKER_DEPTH) % TRACKER_DEPTH;
        offset = (entry - last + TRACKER_DEPTH) % TRACKER_DEPTH;
        if (span == 0) span = TRACKER_DEPTH;
        order_checks[kind]++;
        if (next <= last) order_wraps[kind]++;
        order_waited[kind][entry] = 1'b1;
        if (offset > 0 && offset < span)
          fail($sformatf("%s order: entry %0d went after entry %0d, but entry %0d waited from edge %0d and comes first",
                         order_names[kind], next, last, entry, known));
      end
    end

    order_pick_from[kind].push_back(order_pin[kind].size() >= 2 ? order_pin[kind][$ - 1] : -1);
    order_entry[kind].push_back(entry);
    order_pin[kind].push_back(cycle);
    if (order_entry[kind].size() > ORDER_KEEP) begin
      void'(order_pick_from[kind].pop_front());
      void'(order_entry[kind].pop_front());
      void'(order_pin[kind].pop_front());
    end
  endfunction

  function automatic void send_in(input int c, input logic [319:0] flit, input longint ready,
                                  input int kind = K_PLAIN, input int request = -1,
                                  input int forward = -1);
    InFlit item = new();
    item.flit    = flit;
    item.ready   = ready;
    item.kind    = kind;
    item.request = request;
    item.forward = forward;
    inbound[c].push_back(item);
  endfunction

  function automatic int class_of(input int c, input logic [319:0] flit);
    if (c == CH_SNP && f_op(flit) == OP_SNOOP) return LOCAL;
    if (c == CH_DAT && f_op(flit) == OP_FILL) return LOCAL;
    return NETWORK;
  endfunction

  // Requests and forwards
  function automatic Request new_request(input logic [39:0] a);
    Request request = new();
    request.id            = next_request++;
    request.addr          = a;
    request.cluster_txn   = 10'(next_cluster_txn);
    next_cluster_txn      = (next_cluster_txn + 1) % 1024;
    request.owner         = -1;
    request.pred_answer   = ANSWER_DATA;
    request.home_answer   = ANSWER_DATA;
    request.home_source   = -1;
    request.latency       = 4;
    request.data0         = rand_line();
    request.data1         = rand_line();
    request.poison0       = 1'b0;
    request.poison1       = 1'b0;
    request.t_out         = -1;
    request.t_request     = -1;
    request.t_comp        = -1;
    request.t_nack        = -1;
    request.fill_mode     = 0;
    requests[request.id]  = request;
    request_by_id[request.id] = request;
    return request;
  endfunction

  function automatic void issue_request(input Request request, input longint ready);
    send_in(CH_REQ, req_flit(OP_LOCAL_READ, SELF, SELF, request.cluster_txn, request.addr),
            ready, K_LOCAL_READ, request.id);
  endfunction

  function automatic Forward new_forward(input logic [3:0] op, input logic [4:0] requester,
                                         input logic [9:0] requester_txn, input logic [39:0] a);
    Forward forward = new();
    forward.id            = next_forward++;
    forward.op            = op;
    forward.requester     = requester;
    forward.requester_txn = requester_txn;
    forward.addr          = a;
    forward.hold_request  = -1;
    forward.hold          = HOLD_NO;
    forward.answer        = ANSWER_DATA;
    forward.data0         = rand_line();
    forward.data1         = rand_line();
    forward.poison0       = 1'b0;
    forward.poison1       = 1'b0;
    forward.latency       = 3;
    forwards[forward.id]  = forward;
    forward_by_id[forward.id] = forward;
    return forward;
  endfunction

  function automatic void issue_forward(input Forward forward, input longint ready);
    logic [127:0] flit;
    if (forward.op == OP_PRED_REQ)
      flit = req_flit(OP_PRED_REQ, SELF, forward.requester, forward.requester_txn, forward.addr);
    else
      flit = req_flit(OP_HOME_FWD, SELF, home_of(forward.addr), 10'h3ff, forward.addr,
                      forward.requester, forward.requester_txn);
    send_in(CH_SNP, flit, ready, K_FORWARD, -1, forward.id);
  endfunction

  // Responders
  int     answer_kind [$];
  int     answer_id [$];
  longint answer_time [$];

  localparam int A_FILL  = 0;
  localparam int A_OWNER = 1;
  localparam int A_SNOOP = 2;

  function automatic void schedule_answer(input int kind, input int id, input longint at);
    answer_kind.push_back(kind);
    answer_id.push_back(id);
    answer_time.push_back(at);
  endfunction

  function automatic bit fill_trains(input Request request);
    return request.from_cache && request.supplier != SELF;
  endfunction

  // Returns 0 when the answer has to wait for its set to settle
  function automatic bit try_answer(input int kind, input int id);
    if (kind == A_FILL || kind == A_OWNER) begin
      Request request = request_by_id[id];
      if (request.done) return 1'b1;
      if (kind == A_OWNER && request.pred_answer == ANSWER_NACK) begin
        if (set_busy(request.addr)) return 1'b0;
        send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'(request.owner), request.txn, request.addr),
                cycle, K_OWNER_NACK, id);
        return 1'b1;
      end
      if (kind == A_OWNER) begin
        request.supplier   = 5'(request.owner);
        request.from_cache = 1'b1;
      end else if (request.home_source < 0) begin
        request.supplier   = home_of(request.addr);
        request.from_cache = 1'b0;
      end else begin
        request.supplier   = 5'(request.home_source);
        request.from_cache = 1'b1;
      end
      if (fill_trains(request) && set_busy(request.addr)) return 1'b0;
      if (line_order || $urandom % 2) begin
        send_fill_beat(request, 0);
        send_fill_beat(request, 1);
      end else begin
        send_fill_beat(request, 1);
        send_fill_beat(request, 0);
      end
      return 1'b1;
    end else begin
      Forward forward = forward_by_id[id];
      if (forward.answer == ANSWER_NACK) begin
        send_in(CH_RSP, rsp_flit(OP_SNP_MISS, SELF, SELF, 10'(forward.entry), forward.addr),
                cycle, K_SNP_MISS, -1, id);
        return 1'b1;
      end
      if (set_busy(forward.addr)) return 1'b0;
      for (int i = 0; i < 2; i++) begin
        int beat = forward.beat1_first ? 1 - i : i;
        send_in(CH_DAT, dat_flit(OP_SNP_DATA, SELF, SELF, 10'(forward.entry), 1'(beat),
                                 beat == 0 ? forward.poison0 : forward.poison1, 1'b1,
                                 beat == 0 ? forward.data0 : forward.data1),
                cycle, K_SNP_BEAT, -1, id);
      end
      return 1'b1;
    end
  endfunction

  function automatic void send_fill_beat(input Request request, input int beat);
    send_fill_beat_at(request, beat, cycle);
  endfunction

  function automatic void send_fill_beat_at(input Request request, input int beat,
                                            input longint ready);
    send_in(CH_DAT, dat_flit(OP_DATA, SELF, request.supplier, request.txn, 1'(beat),
                             beat == 0 ? request.poison0 : request.poison1, request.from_cache,
                             beat == 0 ? request.data0 : request.data1),
            ready, K_FILL_BEAT, request.id);
  endfunction

  function automatic void run_answers();
    int count = answer_kind.size();
    for (int i = 0; i < count; i++) begin
      int kind = answer_kind.pop_front();
      int id = answer_id.pop_front();
      longint at = answer_time.pop_front();
      if (at > cycle || !try_answer(kind, id)) begin
        answer_kind.push_back(kind);
        answer_id.push_back(id);
        answer_time.push_back(at);
      end
    end
  endfunction

  // Release of held answers by a test
  function automatic void release_answer(input Request request);
    if (request.owner >= 0 && !request.nack_sent && request.pred_answer == ANSWER_HOLD) begin
      request.pred_answer = ANSWER_DATA;
      schedule_answer(A_OWNER, request.id, cycle);
    end else if (request.home_answer == ANSWER_HOLD) begin
      request.home_answer = ANSWER_DATA;
      schedule_answer(A_FILL, request.id, cycle);
    end
  endfunction

  // Model effects of a flit entering the agent
  function automatic void on_send(input InFlit item);
    case (item.kind)
      K_LOCAL_READ: begin
        request_by_id[item.request].t_in = cycle;
        request_by_id[item.request].sent = 1'b1;
      end
      K_FORWARD: forward_sent(forward_by_id[item.forward]);
      K_FILL_BEAT: begin
        Request request = request_by_id[item.request];
        request.beats_in++;
        if (request.beats_in == 1 && fill_trains(request))
          request.fill_update = model_train(request.addr, TRAIN_FILL, request.supplier);
        if (request.beats_in == 2) request.t_beats = cycle;
      end
      K_OWNER_NACK: begin
        Request request = request_by_id[item.request];
        request.nack_sent   = 1'b1;
        request.t_nack      = cycle;
        request.t_reissue   = cycle;
        request.reissue_due = 1'b1;
        expect_nacks++;
        request.nack_update = model_train(request.addr, TRAIN_NACK, 5'(request.owner));
        request.reissue_wait = start_wait(PICK_REISSUE, $sformatf("for 0x%0h", request.addr),
                                          CH_REQ, NETWORK);
        start_release(request);
      end
      K_SNP_BEAT: begin
        Forward forward = forward_by_id[item.forward];
        forward.beats_in++;
        if (forward.beats_in == 1)
          forward.update = model_train(forward.addr, TRAIN_SERVED, forward.requester);
      end
      K_SNP_MISS: begin
        Forward forward = forward_by_id[item.forward];
        forward.miss_sent = 1'b1;
        forward.nack_wait = start_wait(PICK_FWD_NACK,
                                       $sformatf("for 0x%0h to %0d txn 0x%0h", forward.addr,
                                                 forward.requester, forward.requester_txn),
                                       CH_RSP, NETWORK);
      end
      K_HOME_NACK: begin
        Request request = request_by_id[item.request];
        request.reissue_due = 1'b1;
        request.t_reissue   = cycle;
        request.reissue_wait = start_wait(PICK_REISSUE, $sformatf("for 0x%0h", request.addr),
                                          CH_REQ, NETWORK);
      end
      default: ;
    endcase
  endfunction

  // Hold expectation of a forward, fixed when it enters the agent
  function automatic void forward_sent(input Forward forward);
    Request request;
    forward.t_in = cycle;
    forward.sent = 1'b1;
    if (forward.op != OP_HOME_FWD) return;
    request = live_request_for(forward.addr);
    if (request == null || !request.sent) return;
    forward.hold_request = request.id;
    if (!request.decided) begin
      forward.hold = HOLD_EITHER;
      return;
    end
    if (!predicted(request) || request.nack_sent) begin
      forward.prompt = 1'b1;
      return;
    end
    if (request.beats_in > 0) begin
      forward.hold = HOLD_EITHER;
      return;
    end
    if (request.held_forwards == 0) begin
      forward.hold = HOLD_YES;
      request.held_forwards++;
    end else begin
      forward.prompt = 1'b1;
    end
  endfunction

  // A lookup still in the pipeline when the forward was compared, settled at its decision.
  // A forward captured one cycle or more after the lookup is compared with it at L3 or
  // later, which directed cases rely on. Random traffic can delay the compare, so there a
  // margin is kept.
  bit strict_intake = 1'b0;

  function automatic void resolve_late_hold(input Forward forward, input Request request);
    longint offset = forward.t_in - request.t_in;
    if (request.t_out != request.t_in + LOOKUP_LATENCY) return;
    if (offset < (strict_intake ? 1 : 3)) return;
    if (predicted(request) && request.held_forwards == 0) begin
      forward.hold = HOLD_YES;
      request.held_forwards++;
    end else if (!predicted(request)) begin
      forward.prompt = 1'b1;
    end
  endfunction

  function automatic bit predicted(input Request request);
    return request.pred_seen || request.notice_seen;
  endfunction

  function automatic void resolve_forwards(input Request request);
    foreach (forwards[i]) begin
      if (forwards[i].hold_request == request.id && forwards[i].hold == HOLD_EITHER
          && !forwards[i].hold_resolved) begin
        forwards[i].hold_resolved = 1'b1;
        resolve_late_hold(forwards[i], request);
      end
    end
  endfunction

  // Oldest request for a line that can still send the given opcode
  function automatic Request request_expecting(input logic [39:0] a, input logic [3:0] op);
    foreach (requests[i]) begin
      Request request = requests[i];
      if (request.done || !request.sent || request.addr != a) continue;
      if (op == OP_PRED_REQ && !request.pred_seen && !request.home_seen) return request;
      if (op == OP_NOTICE && !request.notice_seen && !request.home_seen) return request;
      if (op == OP_HOME_REQ && (!request.decided || request.reissue_due)) return request;
    end
    return live_request_for(a);
  endfunction

  function automatic Request request_with_txn(input logic [9:0] txn);
    foreach (requests[i]) begin
      if (!requests[i].done && requests[i].txn_known && requests[i].txn == txn)
        return requests[i];
    end
    return null;
  endfunction

  function automatic bit request_released(input Request request);
    return request.nack_sent || request.beats_in == 2 || request.done;
  endfunction

  // dat_out opcodes in the order they leave, while a test watches them
  bit         dat_watch = 1'b0;
  logic [3:0] dat_ops [$];

  // Scoreboard: every flit that leaves the agent
  function automatic void check_out(input int c, input logic [319:0] flit);
    logic [3:0] op = f_op(flit);
    case (c)
      CH_REQ: begin
        if (op != OP_HOME_REQ) fail($sformatf("req_out carries opcode %0d", op));
        else check_home_req(flit);
        if (flit[127:80] != '0 || flit[78:64] != '0)
          fail($sformatf("req_out flit has nonzero reserved bits %h", flit[127:64]));
      end
      CH_SNP: begin
        if (flit[127:64] != '0) fail("snp_out flit has nonzero reserved bits");
        if (op == OP_PRED_REQ) check_pred_req(flit);
        else if (op == OP_SNOOP) begin
          check_snoop(flit);
          snoops_out++;
        end
        else fail($sformatf("snp_out carries opcode %0d", op));
      end
      CH_RSP: begin
        if (op == OP_NOTICE) check_notice(flit);
        else if (op == OP_COMP) check_comp(flit);
        else if (op == OP_NACK) check_nack_out(flit);
        else fail($sformatf("rsp_out carries opcode %0d", op));
      end
      default: begin
        if (dat_watch) dat_ops.push_back(op);
        if (flit[63:27] != '0) fail("dat_out flit has nonzero reserved bits");
        if (op == OP_FILL) check_fill(flit);
        else if (op == OP_DATA) check_data_out(flit);
        else fail($sformatf("dat_out carries opcode %0d", op));
      end
    endcase
    if (c != CH_DAT) check_order(flit);
  endfunction

  function automatic bit take_txn(input Request request, input logic [9:0] txn,
                                  input string what);
    int entry = int'(txn[5:0]);
    if (request.txn_known) begin
      if (txn != request.txn)
        fail($sformatf("%s for 0x%0h uses txn 0x%0h, entry has 0x%0h", what, request.addr,
                       txn, request.txn));
      return 1'b1;
    end
    if (txn[9:6] != epoch)
      fail($sformatf("%s for 0x%0h carries epoch %0d, expected %0d", what, request.addr,
                     txn[9:6], epoch));
    if (entry >= TRACKER_DEPTH)
      fail($sformatf("%s uses entry %0d beyond the tracker", what, entry));
    else if (entry_owner[entry] >= 0)
      fail($sformatf("%s for 0x%0h reuses busy entry %0d", what, request.addr, entry));
    else entry_owner[entry] = request.id;
    request.txn       = txn;
    request.txn_known = 1'b1;
    return 1'b1;
  endfunction

  function automatic void decide_request(input Request request, input bit predicted,
                                         input int owner, input string what);
    bit home_ok;
    logic [31:0] owners;
    int parity_count;
    allowed_outcomes(request, home_ok, owners, parity_count);
    request.t_out   = cycle;
    request.decided = 1'b1;
    if (parity_count > 0) expect_parity += parity_count;
    if (!predicted && !home_ok)
      fail($sformatf("lookup of 0x%0h went home, the table predicts owner mask 0x%0h",
                     request.addr, owners));
    if (predicted && owner >= 0 && !owners[owner])
      fail($sformatf("lookup of 0x%0h predicted agent %0d, allowed owner mask 0x%0h home %0d",
                     request.addr, owner, owners, home_ok));
    if (predicted && owners == '0)
      fail($sformatf("%s for 0x%0h, the table predicts nothing", what, request.addr));
  endfunction

  function automatic void check_home_req(input logic [319:0] flit);
    Request request = request_expecting(f_addr(flit), OP_HOME_REQ);
    if (request == null || !request.sent) begin
      fail($sformatf("unexpected HOME_REQ for 0x%0h", f_addr(flit)));
      return;
    end
    if (f_dst(flit) != home_of(request.addr) || f_src(flit) != SELF)
      fail($sformatf("HOME_REQ for 0x%0h has dst %0d src %0d", request.addr, f_dst(flit),
                     f_src(flit)));
    if (request.reissue_due) begin
      request.reissue_due = 1'b0;
      request.reissues++;
      if (flit[79] !== 1'b1)
        fail($sformatf("HOME_REQ for 0x%0h after a NACK has the reissue bit clear", request.addr));
      void'(take_txn(request, f_txn(flit), "reissued HOME_REQ"));
      settle(request.nack_update);
      end_wait(request.reissue_wait);
      return;
    end
    if (flit[79] !== 1'b0)
      fail($sformatf("first HOME_REQ for 0x%0h has the reissue bit set", request.addr));
    if (request.decided) begin
      fail($sformatf("second HOME_REQ for 0x%0h", request.addr));
      return;
    end
    decide_request(request, 1'b0, -1, "HOME_REQ");
    end_wait(request.issue_wait);
    request.home_seen = 1'b1;
    request.t_request = cycle;
    void'(take_txn(request, f_txn(flit), "HOME_REQ"));
    resolve_forwards(request);
  endfunction

  function automatic void check_pred_req(input logic [319:0] flit);
    Request request = request_expecting(f_addr(flit), OP_PRED_REQ);
    if (class_of(CH_SNP, flit) != NETWORK || f_dst(flit) == SELF)
      fail("PRED_REQ addressed to this agent");
    if (request == null || !request.sent || request.pred_seen || request.home_seen) begin
      fail($sformatf("unexpected PRED_REQ for 0x%0h to %0d", f_addr(flit), f_dst(flit)));
      return;
    end
    if (f_src(flit) != SELF) fail("PRED_REQ with a foreign src");
    if (!request.decided) decide_request(request, 1'b1, int'(f_dst(flit)), "PRED_REQ");
    else begin
      bit home_ok;
      logic [31:0] owners;
      int parity_count;
      allowed_outcomes(request, home_ok, owners, parity_count);
      if (!owners[f_dst(flit)])
        fail($sformatf("PRED_REQ for 0x%0h to agent %0d, allowed 0x%0h", request.addr,
                       f_dst(flit), owners));
    end
    end_wait(request.issue_wait, 1'b1);
    request.owner     = int'(f_dst(flit));
    request.pred_seen = 1'b1;
    request.t_request = cycle;
    void'(take_txn(request, f_txn(flit), "PRED_REQ"));
    resolve_forwards(request);
  endfunction

  function automatic void check_notice(input logic [319:0] flit);
    Request request = request_expecting(f_addr(flit), OP_NOTICE);
    if (request == null || !request.sent || request.notice_seen || request.home_seen) begin
      fail($sformatf("unexpected NOTICE for 0x%0h", f_addr(flit)));
      return;
    end
    if (f_dst(flit) != home_of(request.addr) || f_src(flit) != SELF)
      fail($sformatf("NOTICE for 0x%0h has dst %0d src %0d", request.addr, f_dst(flit),
                     f_src(flit)));
    if (!request.decided) decide_request(request, 1'b1, -1, "NOTICE");
    request.notice_seen = 1'b1;
    request.t_notice    = cycle;
    void'(take_txn(request, f_txn(flit), "NOTICE"));
    resolve_forwards(request);
  endfunction

  function automatic void check_comp(input logic [319:0] flit);
    int entry = int'(f_txn(flit)[5:0]);
    Request request;
    if (f_txn(flit)[9:6] != epoch || entry >= 64 || entry_owner[entry] < 0) begin
      fail($sformatf("COMP with txn 0x%0h matches no request", f_txn(flit)));
      return;
    end
    request = request_by_id[entry_owner[entry]];
    if (request.addr != f_addr(flit) || f_dst(flit) != home_of(request.addr)
        || f_src(flit) != SELF)
      fail($sformatf("COMP for entry %0d carries addr 0x%0h dst %0d", entry, f_addr(flit),
                     f_dst(flit)));
    if (request.fills_out < 2)
      fail($sformatf("COMP for 0x%0h before both FILL flits", request.addr));
    if (request.pred_seen && !request.notice_seen)
      fail($sformatf("COMP for 0x%0h before its NOTICE", request.addr));
    if (request.comp_seen) fail("second COMP");
    start_release(request);
    request.comp_seen = 1'b1;
    request.t_comp    = cycle;
    request.done      = 1'b1;
    requests.delete(request.id);
    entry_owner[entry] = -1;
    settle(request.fill_update);
  endfunction

  function automatic void check_fill(input logic [319:0] flit);
    Request request = null;
    int beat = int'(f_beat(flit));
    logic [255:0] data;
    logic poison;
    if (f_dst(flit) != SELF) fail("FILL to another agent");
    foreach (requests[i]) begin
      if (!requests[i].done && requests[i].sent && requests[i].cluster_txn == f_txn(flit))
        request = requests[i];
    end
    if (request == null) begin
      fail($sformatf("FILL with cluster txn 0x%0h matches no request", f_txn(flit)));
      return;
    end
    if (request.beats_in < 2)
      fail($sformatf("FILL for 0x%0h before both beats arrived", request.addr));
    if (beat != request.fills_out)
      fail($sformatf("FILL beat %0d for 0x%0h out of order", beat, request.addr));
    request.fills_out++;
    if (beat == 1) end_wait(request.read_wait);
    if (request.fills_out > 2) fail("third FILL flit");
    if (request.fills_out == 2) begin
      fill_lines_done++;
      fill_done_at.push_back(cycle);
    end
    if (f_src(flit) != request.supplier || f_from_cache(flit) != request.from_cache)
      fail($sformatf("FILL for 0x%0h has src %0d from_cache %0d", request.addr, f_src(flit),
                     f_from_cache(flit)));
    data   = beat == 0 ? request.data0 : request.data1;
    poison = beat == 0 ? request.poison0 : request.poison1;
    if (request.fill_mode == 1) begin
      check_batch_fill(request, beat, flit);
      return;
    end
    if (f_data(flit) != data || f_poison(flit) != poison)
      fail($sformatf("FILL beat %0d for 0x%0h has wrong data or poison %0d", beat,
                     request.addr, f_poison(flit)));
  endfunction

  function automatic void check_snoop(input logic [319:0] flit);
    Forward forward = null;
    int entry = int'(f_txn(flit));
    if (f_dst(flit) != SELF) fail("SNOOP sent to another agent");
    // Prefer a forward that is free to go, then the oldest
    foreach (forwards[i]) begin
      if (forward == null && forwards[i].sent && !forwards[i].snooped
          && forwards[i].addr == f_addr(flit) && forward_may_go(forwards[i]))
        forward = forwards[i];
    end
    if (forward == null) begin
      foreach (forwards[i]) begin
        if (forward == null && forwards[i].sent && !forwards[i].snooped
            && forwards[i].addr == f_addr(flit))
          forward = forwards[i];
      end
      if (forward != null)
        fail($sformatf("SNOOP for 0x%0h while its forward must be held", f_addr(flit)));
      else fail($sformatf("unexpected SNOOP for 0x%0h", f_addr(flit)));
      return;
    end
    if (entry >= FWD_DEPTH) fail($sformatf("SNOOP uses forward entry %0d", entry));
    else if (forward_owner[entry] >= 0 && forward_by_id[forward_owner[entry]].beats_in < 2
             && !forward_by_id[forward_owner[entry]].miss_sent)
      fail($sformatf("SNOOP reuses busy forward entry %0d", entry));
    else forward_owner[entry] = forward.id;
    end_wait(forward.release_wait);
    forward.snooped = 1'b1;
    forward.t_snoop = cycle;
    forward.entry   = 5'(entry);
    if (forward.answer != ANSWER_HOLD) schedule_answer(A_SNOOP, forward.id, cycle + forward.latency);
  endfunction

  function automatic bit forward_may_go(input Forward forward);
    Request request;
    if (forward.hold_request < 0) return 1'b1;
    request = request_by_id[forward.hold_request];
    if (forward.hold == HOLD_EITHER && !forward.hold_resolved) begin
      forward.hold_resolved = 1'b1;
      if (request.decided) resolve_late_hold(forward, request);
    end
    if (forward.hold == HOLD_YES) return request_released(request);
    return 1'b1;
  endfunction

  function automatic Forward forward_by_requester(input logic [4:0] requester,
                                                  input logic [9:0] txn);
    foreach (forwards[i]) begin
      if (!forwards[i].done && forwards[i].snooped && forwards[i].requester == requester
          && forwards[i].requester_txn == txn)
        return forwards[i];
    end
    return null;
  endfunction

  function automatic void free_forward(input Forward forward);
    forward.done = 1'b1;
    forwards.delete(forward.id);
    if (forward_owner[forward.entry] == forward.id) forward_owner[forward.entry] = -1;
    if (forward.requester == PEER && peer_mode) peer_request_done();
  endfunction

  function automatic void check_nack_out(input logic [319:0] flit);
    Forward forward = forward_by_requester(f_dst(flit), f_txn(flit));
    if (forward == null || !forward.miss_sent) begin
      fail($sformatf("unexpected NACK to %0d txn 0x%0h", f_dst(flit), f_txn(flit)));
      return;
    end
    if (forward.addr != f_addr(flit) || f_src(flit) != SELF)
      fail($sformatf("NACK to %0d has addr 0x%0h src %0d", f_dst(flit), f_addr(flit),
                     f_src(flit)));
    end_wait(forward.nack_wait);
    free_forward(forward);
  endfunction

  function automatic void check_data_out(input logic [319:0] flit);
    Forward forward = forward_by_requester(f_dst(flit), f_txn(flit));
    int beat = int'(f_beat(flit));
    if (forward == null || forward.beats_in < 2) begin
      fail($sformatf("unexpected DATA to %0d txn 0x%0h", f_dst(flit), f_txn(flit)));
      return;
    end
    if (f_src(flit) != SELF || !f_from_cache(flit))
      fail($sformatf("DATA to %0d has src %0d from_cache %0d", f_dst(flit), f_src(flit),
                     f_from_cache(flit)));
    if (beat != forward.data_out)
      fail($sformatf("DATA beat %0d to %0d out of order", beat, f_dst(flit)));
    if (forward.ecc_check && beat == forward.ecc_beat) check_ecc_data(forward, flit);
    else if (f_data(flit) != (beat == 0 ? forward.data0 : forward.data1)
             || f_poison(flit) != (beat == 0 ? forward.poison0 : forward.poison1))
      fail($sformatf("DATA beat %0d to %0d has wrong data or poison", beat, f_dst(flit)));
    if (beat == 1) end_wait(forward.read_wait);
    forward.data_out++;
    if (forward.data_out == 2) begin
      settle(forward.update);
      free_forward(forward);
      forward_lines_done++;
      forward_done_at.push_back(cycle);
    end
  endfunction

  // Staging faults
  bit           ecc_correct = 1'b1;

  function automatic void check_ecc_data(input Forward forward, input logic [319:0] flit);
    ecc_result_t result;
    logic [255:0] data = forward.ecc_beat == 0 ? forward.data0 : forward.data1;
    logic poison = forward.ecc_beat == 0 ? forward.poison0 : forward.poison1;
    result = ecc_expect(data, poison, forward.ecc_mask, forward.ecc_check_mask, ecc_correct);
    expect_fwd_corrected     += result.corrected;
    expect_fwd_uncorrectable += result.uncorrectable;
    if (f_poison(flit) != result.poison)
      fail($sformatf("forward word with mask %0h/%0h leaves with poison %0d",
                     forward.ecc_mask, forward.ecc_check_mask, f_poison(flit)));
    if (result.data_exact && f_data(flit) != result.data)
      fail($sformatf("forward word with mask %0h/%0h leaves with data error %0h",
                     forward.ecc_mask, forward.ecc_check_mask, f_data(flit) ^ data));
    if (!result.data_exact && f_data(flit) != data && f_data(flit) != (data ^ forward.ecc_mask)
        && f_data(flit) != result.data)
      fail("uncorrectable forward word leaves with neither stored nor sent data");
    cfa_sram_fault::where = "";
  endfunction

  // Fill batches under a staging fault: exactly one word of the batch is hit
  logic [255:0] batch_mask;
  logic [20:0]  batch_check_mask;
  int           batch_hits;
  int           fill_fault_hits = 0;

  function automatic void check_batch_fill(input Request request, input int beat,
                                           input logic [319:0] flit);
    logic [255:0] data = beat == 0 ? request.data0 : request.data1;
    logic poison = beat == 0 ? request.poison0 : request.poison1;
    ecc_result_t result = ecc_expect(data, poison, batch_mask, batch_check_mask, ecc_correct);
    bit clean = f_data(flit) == data && f_poison(flit) == poison;
    bit hit = f_poison(flit) == result.poison
              && (result.data_exact ? f_data(flit) == result.data
                                    : (f_data(flit) == data || f_data(flit) == (data ^ batch_mask)
                                       || f_data(flit) == result.data));
    if (clean && hit) return;
    if (hit) batch_hits++;
    else if (!clean)
      fail($sformatf("FILL beat %0d for 0x%0h under a staging fault has data error %0h poison %0d",
                     beat, request.addr, f_data(flit) ^ data, f_poison(flit)));
  endfunction

  // Peer agent: holds our direct requests until its own requests to us are done
  function automatic void peer_request_done();
    bit any_left = 1'b0;
    foreach (forwards[i]) begin
      if (!forwards[i].done && forwards[i].requester == PEER) any_left = 1'b1;
    end
    if (!any_left) begin
      foreach (requests[i]) begin
        if (!requests[i].done && requests[i].owner == PEER
            && requests[i].pred_answer == ANSWER_HOLD) begin
          requests[i].pred_answer = ANSWER_DATA;
          schedule_answer(A_OWNER, requests[i].id, cycle + rand_range(2, 8));
          peer_held--;
        end
      end
    end
  endfunction

  // What reaches a consumer behind the mesh stop
  function automatic void deliver(input int c, input logic [319:0] flit);
    Request request;
    case (f_op(flit))
      OP_HOME_REQ: begin
        request = request_with_txn(f_txn(flit));
        if (request != null && request.home_nacks > 0) begin
          request.home_nacks--;
          send_in(CH_RSP, rsp_flit(OP_NACK, SELF, home_of(request.addr), request.txn,
                                   request.addr), cycle + 1, K_HOME_NACK, request.id);
        end else if (request != null && request.home_answer != ANSWER_HOLD)
          schedule_answer(A_FILL, request.id, cycle + request.latency);
      end
      OP_PRED_REQ: begin
        request = request_with_txn(f_txn(flit));
        if (request == null) return;
        if (peer_mode && f_dst(flit) == PEER) begin
          request.pred_answer = ANSWER_HOLD;
          peer_held++;
          peer_request_done();
        end else if (request.pred_answer != ANSWER_HOLD)
          schedule_answer(A_OWNER, request.id, cycle + request.latency);
      end
      default: ;
    endcase
  endfunction

  function automatic bit may_drain(input int c, input int k);
    OutFlit head = outbound[c][k][0];
    if (!drain_enable[c][k]) return 1'b0;
    if (drain_budget[c][k] == 0) return 1'b0;
    if (drain_stall_pct > 0 && rand_range(1, 100) <= drain_stall_pct) return 1'b0;
    if (peer_mode && c == CH_SNP && k == NETWORK && f_dst(head.flit) == PEER
        && peer_held >= peer_slots)
      return 1'b0;
    return 1'b1;
  endfunction

  // Mesh stop, one cycle
  // Sampled and driven at the falling edge, clear of the agent's own edge
  always @(negedge mesh_clk) begin : mesh_stop
    bit dut_in_reset;
    bit can_send;
    bit pulse;
    int k;
    InFlit in_item;
    OutFlit out_item;
    int pick;
    dut_in_reset = !mesh_rst_n_applied || cycle < dut_release_at + 2;
    if (!mesh_rst_n_applied) clear_fair();
    else if (fair_release < 0) fair_release = cycle + 1;
    count_open_edges();

    // Agent outputs
    for (int c = 0; c < 4; c++) begin
      if (!dut_in_reset && cycle > dut_release_at + 4 && $isunknown(out_valid[c]))
        fail($sformatf("out_valid of channel %0d is unknown", c));
      if (out_valid[c] === 1'b1) begin
        k = class_of(c, out_flit[c]);
        if (dut_in_reset && cycle > dut_reset_low_since + 2)
          fail($sformatf("channel %0d sends while the agent is in reset", c));
        else if (agent_credits[c][k] <= 0)
          fail($sformatf("channel %0d class %0d sends without credit", c, k));
        agent_credits[c][k]--;
        stream_flits[c][k]++;
        check_out(c, out_flit[c]);
        out_item = new();
        out_item.flit = out_flit[c];
        out_item.arrival = cycle;
        outbound[c][k].push_back(out_item);
        if (outbound[c][k].size() > MS_SLOTS)
          fail($sformatf("mesh stop buffer of channel %0d class %0d overflows", c, k));
      end
    end

    // Credits from the agent, counted one cycle after they are registered
    for (int c = 0; c < 4; c++) begin
      can_send = in_credits[c] > 0;
      in_credits[c] += in_credit_stage[c];
      in_credit_stage[c] = 0;
      if (!dut_in_reset && cycle > dut_release_at + 4 && $isunknown(in_credit[c]))
        fail($sformatf("in_credit of channel %0d is unknown", c));
      if (in_credit[c] === 1'b1) begin
        if (ms_in_reset) fail($sformatf("credit on channel %0d while the mesh stop is in reset", c));
        else if (dut_in_reset && cycle > dut_reset_low_since + 2)
          fail($sformatf("credit on channel %0d while the agent is in reset", c));
        else if (cycle < dut_release_at + CREDIT_WAIT)
          fail($sformatf("credit on channel %0d %0d cycles after reset", c, cycle - dut_release_at));
        else begin
          in_credit_stage[c] = 1;
          returned_slot(c);
        end
      end
      if (in_credits[c] > slots_of(c))
        fail($sformatf("agent returned more than %0d credits on channel %0d", slots_of(c), c));

      // Inbound flit
      in_valid[c] <= 1'b0;
      if (!ms_in_reset && !dut_in_reset && can_send) begin
        // The mesh stop alternates fill data and snoop data when both wait, by beat or,
        // where the run keeps the interface's order, by line
        pick = -1;
        for (int i = 0; i < inbound[c].size(); i++) begin
          if (inbound[c][i].ready <= cycle) begin
            if (pick < 0) pick = i;
            if (c == CH_DAT && line_order && last_dat_beat0) begin
              if (f_op(inbound[c][i].flit) == f_op(last_dat_flit) && f_beat(inbound[c][i].flit)
                  && f_txn(inbound[c][i].flit) == f_txn(last_dat_flit)) begin
                pick = i;
                break;
              end
              continue;
            end
            if (c == CH_DAT && inbound[c][i].kind != last_dat_kind) begin
              pick = i;
              break;
            end
          end
        end
        for (int i = pick; i >= 0 && i < inbound[c].size(); i++) begin
          begin
            in_item = inbound[c][i];
            inbound[c].delete(i);
            in_valid[c] <= 1'b1;
            in_flit[c]  <= in_item.flit;
            in_credits[c]--;
            in_sent[c]++;
            last_send[c] = cycle;
            on_send(in_item);
            if (in_item.kind == K_FILL_BEAT)
              in_item.line_end = request_by_id[in_item.request].beats_in == 2;
            if (in_item.kind == K_SNP_BEAT)
              in_item.line_end = forward_by_id[in_item.forward].beats_in == 2;
            in_sampled[c].push_back(in_item);
            if (c == CH_DAT) begin
              last_dat_kind = in_item.kind;
              last_dat_beat0 = in_item.kind != K_PLAIN && f_beat(in_item.flit) == 1'b0;
              last_dat_flit = in_item.flit;
            end
            break;
          end
        end
      end
    end

    // Drains and credits back to the agent
    for (int c = 0; c < 4; c++) begin
      for (k = 0; k < 2; k++) begin
        pulse = 1'b0;
        if (!ms_in_reset && outbound[c][k].size() > 0 && may_drain(c, k)) begin
          out_item = outbound[c][k].pop_front();
          if (drain_budget[c][k] > 0) drain_budget[c][k]--;
          deliver(c, out_item.flit);
          credit_due[c][k].push_back(cycle + 1);
        end
        if (!ms_in_reset && cycle >= ms_release_at + CREDIT_WAIT && announce_left[c][k] > 0) begin
          pulse = 1'b1;
          announce_left[c][k]--;
        end else if (!ms_in_reset && credit_due[c][k].size() > 0 && credit_due[c][k][0] <= cycle) begin
          pulse = 1'b1;
          void'(credit_due[c][k].pop_front());
        end
        if (pulse) begin
          agent_credits[c][k]++;
          if (fair_release >= 0 && cycle + 1 >= fair_release + 2) stream_credits[c][k]++;
        end
        out_credit[c][k] <= pulse;
      end
    end
    record_credits();
    check_waits();

    if (!ms_in_reset) run_answers();
  end

  // Register port driver
  int reg_timeout = 400;

  // The register port pins and reg_rst_n change 1 ns after a reg_clk edge, never at it. A
  // change made at the edge is seen there by some simulators and not by others, and then the
  // landing monitor and the port disagree on the edge at which an access starts.
  localparam realtime REG_DRIVE_DELAY = 1.0;

  task automatic reg_edge(input int count = 1);
    repeat (count) @(posedge reg_clk);
    #(REG_DRIVE_DELAY);
  endtask

  // With at_once set the request is raised at once, by a caller that has just left reg_edge
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error,
                            input bit at_once = 1'b0);
    int waited = 0;
    if (!at_once) reg_edge();
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < reg_timeout);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address 0x%0h", addr));
    rdata = reg_rdata;
    error = reg_error;
    #(REG_DRIVE_DELAY);
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < reg_timeout);
    if (reg_ack !== 1'b0) fail($sformatf("reg_ack stays high for address 0x%0h", addr));
  endtask

  task automatic reg_write_check(input logic [7:0] addr, input logic [31:0] wdata,
                                 input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    reg_access(1'b1, addr, wdata, rdata, error);
    if (error !== expect_error)
      fail($sformatf("write to 0x%0h gives reg_error %0b", addr, error));
    if (!expect_error && addr == REG_CONTROL)
      set_register_values(wdata[11:0], model_threshold, cycle);
    if (!expect_error && addr == REG_THRESHOLD)
      set_register_values(model_control, wdata[1:0], cycle);
    if (!expect_error && addr == REG_CONTROL) ecc_correct = wdata[2];
  endtask

  task automatic reg_read_check(input logic [7:0] addr, input logic [31:0] expected,
                                input logic expect_error = 1'b0, input string what = "");
    logic [31:0] rdata;
    logic error;
    reg_access(1'b0, addr, 32'h0, rdata, error);
    if (error !== expect_error)
      fail($sformatf("read of 0x%0h gives reg_error %0b", addr, error));
    if (rdata !== expected)
      fail($sformatf("read of 0x%0h %s gives 0x%0h, expected 0x%0h", addr, what, rdata,
                     expected));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    logic error;
    reg_access(1'b0, addr, 32'h0, rdata, error);
    if (error !== 1'b0) fail($sformatf("read of 0x%0h gives reg_error", addr));
  endtask

  // Landing of register accesses. The port starts an access at the reg_clk edge at which it
  // samples reg_req high while armed, and a write holds its new value from the third mesh_clk
  // edge after that one (edge W). The model takes CONTROL and THRESHOLD from edge W on. A reset
  // in between leaves the landing unknown, and the writer then updates the model itself.
  bit          port_armed = 1'b0;
  int          landing_countdown = 0;
  longint      landing_edge = -1;
  int          landing_count = 0;
  real         start_phase = 0.0;
  logic        start_write;
  logic [7:0]  start_addr;
  logic [31:0] start_wdata;
  real         reg_edge_time = -1.0;
  real         mesh_edge_time = -1.0;

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
    if (reg_edge_time == mesh_edge_time) fail("mesh_clk and reg_clk rise together");
    if (reg_req === 1'b0) port_armed = 1'b1;
    else if (reg_req === 1'b1 && port_armed && reg_rst_n === 1'b1) begin
      port_armed  = 1'b0;
      start_phase = reg_edge_time - mesh_edge_time;
      start_write = reg_write;
      start_addr  = reg_addr;
      start_wdata = reg_wdata;
      landing_countdown = mesh_rst_n_applied === 1'b1 && cycle > dut_release_at + 2 ? 3 : 0;
    end
  end

  always @(posedge mesh_clk) begin
    mesh_edge_time = $realtime;
    if (mesh_edge_time == reg_edge_time) fail("mesh_clk and reg_clk rise together");
    if (landing_countdown > 0 && (mesh_rst_n_applied !== 1'b1 || reg_rst_n !== 1'b1))
      landing_countdown = 0;
    if (landing_countdown > 0) begin
      landing_countdown--;
      if (landing_countdown == 0) begin
        // cycle still holds the count of the previous edge here
        landing_edge = cycle + 1;
        landing_count++;
        if (start_write && start_addr == REG_CONTROL)
          set_register_values(start_wdata[11:0], model_threshold, landing_edge);
        if (start_write && start_addr == REG_THRESHOLD)
          set_register_values(model_control, start_wdata[1:0], landing_edge);
      end
    end
  end

  // reg_ack may not rise without a request, nor while the mesh side is in reset
  // The port counts the mesh reset up to the second reg_clk edge that samples mesh_rst_n high. A
  // reg_ack that rose before the reset may stay high until the host lowers reg_req, which this
  // host does within two cycles.
  logic reg_ack_seen = 1'b0;
  logic reg_req_seen = 1'b0;
  int   mesh_high_reg_edges = 3;
  int   mesh_reset_reg_cycles = 0;

  always @(posedge reg_clk) begin
    if (mesh_rst_n_applied !== 1'b1) mesh_high_reg_edges <= 0;
    else if (mesh_high_reg_edges < 3) mesh_high_reg_edges <= mesh_high_reg_edges + 1;
  end

  always @(negedge reg_clk) begin
    mesh_reset_reg_cycles <= mesh_rst_n_applied ? 0 : mesh_reset_reg_cycles + 1;
    if (reg_rst_n && $isunknown(reg_ack)) fail("reg_ack is unknown");
    if (reg_ack === 1'b1 && !reg_ack_seen && !reg_req_seen)
      fail("reg_ack rises without a request");
    reg_req_seen <= reg_req === 1'b1;
    if (reg_ack === 1'b1 && !reg_ack_seen && mesh_high_reg_edges <= 2)
      fail("reg_ack rises while the mesh side is in reset");
    if (reg_ack === 1'b1 && mesh_reset_reg_cycles > 4)
      fail("reg_ack stays high while the mesh side is in reset");
    reg_ack_seen <= reg_ack === 1'b1;
  end

  // Counters and status
  task automatic check_counters(input string where);
    reg_read_check(REG_PARITY_ERRORS, 32'(expect_parity), 1'b0, {where, " parity errors"});
    reg_read_check(REG_FILL_CORRECTED, 32'(expect_fill_corrected), 1'b0, {where, " fill corrected"});
    reg_read_check(REG_FILL_UNCORRECTABLE, 32'(expect_fill_uncorrectable), 1'b0,
                   {where, " fill uncorrectable"});
    reg_read_check(REG_FWD_CORRECTED, 32'(expect_fwd_corrected), 1'b0, {where, " forward corrected"});
    reg_read_check(REG_FWD_UNCORRECTABLE, 32'(expect_fwd_uncorrectable), 1'b0,
                   {where, " forward uncorrectable"});
    reg_read_check(REG_DROPPED_UPDATES, 32'(expect_dropped), 1'b0, {where, " dropped updates"});
    reg_read_check(REG_NACKS, 32'(expect_nacks), 1'b0, {where, " NACKs"});
  endtask

  task automatic clear_counters();
    for (logic [7:0] addr = REG_PARITY_ERRORS; addr <= REG_NACKS; addr++)
      reg_write_check(addr, 32'hffff_ffff);
    expect_parity = 0;
    expect_fill_corrected = 0;
    expect_fill_uncorrectable = 0;
    expect_fwd_corrected = 0;
    expect_fwd_uncorrectable = 0;
    expect_dropped = 0;
    expect_nacks = 0;
  endtask

  function automatic logic [31:0] status_word(input bit init_busy, input int used,
                                              input int forwards_used);
    logic [31:0] word = '0;
    word[0]     = init_busy;
    word[13:8]  = 6'(used);
    word[21:16] = 6'(forwards_used);
    word[27:24] = epoch;
    return word;
  endfunction

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge mesh_clk);
  endtask

  task automatic wait_idle(input int limit = 20000, input string where = "");
    int waited = 0;
    while (waited < limit && (live_requests() != 0 || live_forwards() != 0
                              || inbound_pending() != 0 || answer_kind.size() != 0)) begin
      @(posedge mesh_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s: %0d requests and %0d forwards still open", where, live_requests(),
                     live_forwards()));
      report_open();
    end
    wait_cycles(30);
    check_quiet(where);
  endtask

  function automatic int inbound_pending();
    int count = 0;
    for (int c = 0; c < 4; c++) count += inbound[c].size();
    return count;
  endfunction

  function automatic void report_open();
    int shown = 0;
    foreach (requests[i]) begin
      if (!requests[i].done && shown < 6) begin
        $display("  open request 0x%0h sent %0d decided %0d owner %0d beats %0d fills %0d comp %0d",
                 requests[i].addr, requests[i].sent, requests[i].decided, requests[i].owner,
                 requests[i].beats_in, requests[i].fills_out, requests[i].comp_seen);
        shown++;
      end
    end
    foreach (forwards[i]) begin
      if (!forwards[i].done && shown < 12) begin
        $display("  open forward 0x%0h op %0d from %0d sent %0d snooped %0d beats %0d out %0d",
                 forwards[i].addr, forwards[i].op, forwards[i].requester, forwards[i].sent,
                 forwards[i].snooped, forwards[i].beats_in, forwards[i].data_out);
        shown++;
      end
    end
  endfunction

  // Every credit home, every buffer empty
  function automatic void check_quiet(input string where);
    for (int c = 0; c < 4; c++) begin
      if (in_credits[c] + in_credit_stage[c] != slots_of(c))
        fail($sformatf("%s: mesh stop holds %0d credits on channel %0d, expected %0d", where,
                       in_credits[c] + in_credit_stage[c], c, slots_of(c)));
      for (int k = 0; k < 2; k++) begin
        if (outbound[c][k].size() != 0 && drain_enable[c][k])
          fail($sformatf("%s: mesh stop buffer %0d/%0d not empty", where, c, k));
        if (k == LOCAL && (c == CH_REQ || c == CH_RSP)) continue;
        if (drain_enable[c][k] && agent_credits[c][k] != MS_SLOTS)
          fail($sformatf("%s: agent holds %0d credits on channel %0d class %0d", where,
                         agent_credits[c][k], c, k));
      end
    end
  endfunction

  task automatic check_status_idle(input string where);
    reg_read_check(REG_STATUS, status_word(1'b0, 0, 0), 1'b0, {where, " status"});
  endtask

  // Resets
  task automatic reset_models();
    foreach (requests[i]) requests[i].done = 1'b1;
    foreach (forwards[i]) forwards[i].done = 1'b1;
    requests.delete();
    forwards.delete();
    for (int i = 0; i < 64; i++) entry_owner[i] = -1;
    for (int i = 0; i < FWD_DEPTH; i++) forward_owner[i] = -1;
    answer_kind.delete();
    answer_id.delete();
    answer_time.delete();
    reset_model_table();
    clear_mesh_stop();
    peer_held = 0;
  endtask

  // Mesh reset of the agent and the mesh stop, released skew cycles apart (positive:
  // the mesh stop leaves reset later). With at_once set the reset is asserted at the time of
  // the call rather than at the next mesh_clk edge.
  task automatic mesh_reset(input int length, input int skew, input bit cold = 1'b0,
                            input int cold_delay = 1, input bit at_once = 1'b0);
    if (!at_once) @(posedge mesh_clk);
    mesh_rst_n <= 1'b0;
    if (cold) mesh_cold_rst_n <= 1'b0;
    ms_in_reset = 1'b1;
    dut_reset_low_since = cycle;
    dut_release_at = 64'h7fff_ffff_ffff;
    ms_release_at = 64'h7fff_ffff_ffff;
    reset_models();
    wait_cycles(length);
    if (skew < 0) begin
      ms_in_reset = 1'b0;
      ms_release_at = cycle;
      start_announce();
      wait_cycles(-skew);
    end
    // The cold reset leaves together with the mesh reset or later
    mesh_rst_n <= 1'b1;
    if (cold_delay == 0) mesh_cold_rst_n <= 1'b1;
    @(posedge mesh_clk);
    if (cold_delay <= 1) mesh_cold_rst_n <= 1'b1;
    else fork
      begin
        wait_cycles(cold_delay - 1);
        mesh_cold_rst_n <= 1'b1;
      end
    join_none
    dut_release_at = cycle;
    agent_release = cycle;
    init_end = cycle + INIT_CYCLES + 8;
    epoch = cold ? 4'd0 : epoch + 4'd1;
    set_register_values(CONTROL_RESET[11:0], THRESHOLD_RESET[1:0], cycle);
    ecc_correct     = 1'b1;
    expect_parity = 0;
    expect_fill_corrected = 0;
    expect_fill_uncorrectable = 0;
    expect_fwd_corrected = 0;
    expect_fwd_uncorrectable = 0;
    expect_dropped = 0;
    expect_nacks = 0;
    if (skew >= 0) begin
      wait_cycles(skew);
      ms_in_reset = 1'b0;
      ms_release_at = cycle;
      start_announce();
    end
  endtask

  function automatic void start_announce();
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 2; k++) begin
        announce_left[c][k] = (k == LOCAL && (c == CH_REQ || c == CH_RSP)) ? 0 : MS_SLOTS;
        drain_enable[c][k] = 1'b1;
        drain_budget[c][k] = -1;
      end
    end
  endfunction

  task automatic power_up(input int cold_delay);
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    mesh_reset(20, 0, 1'b1, cold_delay);
    reg_edge();
    reg_rst_n <= 1'b1;
    wait_cycles(CREDIT_WAIT + 12);
    check_quiet("after reset");
  endtask

  task automatic wait_init();
    while (cycle < init_end + 4) @(posedge mesh_clk);
  endtask

  // Addresses away from this agent's own home
  int address_counter = 0;

  function automatic logic [39:0] fresh_addr(input int region = 0);
    logic [39:0] a;
    do begin
      address_counter++;
      a = {8'(region), 32'(address_counter * 40503 + 17)};
    end while (home_of(a) == SELF);
    return a;
  endfunction

  function automatic logic [39:0] addr_in_set(input logic [2:0] bank, input logic [7:0] set,
                                              input logic [23:0] tag);
    logic [39:0] a = addr_for(bank, set, tag);
    while (home_of(a) == SELF) begin
      tag = tag + 24'h10_0000;
      a = addr_for(bank, set, tag);
    end
    return a;
  endfunction

  // Trains one line towards owner until the table holds the given confidence
  task automatic train_line(input logic [39:0] a, input logic [4:0] owner, input int times);
    for (int i = 0; i < times; i++) begin
      Request request = new_request(a);
      request.home_source = owner;
      issue_request(request, cycle + 1);
      wait_request(request);
      wait_settled(a);
    end
  endtask

  task automatic wait_request(input Request request, input int limit = 3000);
    int waited = 0;
    while (!request.done && waited < limit) begin
      @(posedge mesh_clk);
      waited++;
    end
    if (!request.done) fail($sformatf("request for 0x%0h never completes", request.addr));
  endtask

  task automatic wait_forward(input Forward forward, input int limit = 3000);
    int waited = 0;
    while (!forward.done && waited < limit) begin
      @(posedge mesh_clk);
      waited++;
    end
    if (!forward.done)
      fail($sformatf("forward for 0x%0h from %0d never completes: snooped %0d beats %0d miss %0d out %0d",
                     forward.addr, forward.requester, forward.snooped, forward.beats_in,
                     forward.miss_sent, forward.data_out));
  endtask

  task automatic wait_settled(input logic [39:0] a);
    while (set_busy(a)) @(posedge mesh_clk);
    wait_cycles(2);
  endtask

  // A single lookup whose outcome the test states
  task automatic expect_lookup(input logic [39:0] a, input int owner, input string what);
    Request request = new_request(a);
    issue_request(request, cycle + 1);
    while (!request.decided) @(posedge mesh_clk);
    if (request.owner != owner)
      fail($sformatf("%s: lookup of 0x%0h went to %0d, expected %0d", what, a, request.owner,
                     owner));
    wait_request(request);
    wait_settled(a);
  endtask

  // Throughput: fills and forwards at once
  task automatic test_workload();
    int lines = 300;
    int fills_issued = 0;
    int forwards_issued = 0;
    longint last_fill = 0;
    longint last_forward = 0;
    real fill_rate;
    real forward_rate;
    wait_init();
    while (fill_lines_done < lines || forward_lines_done < lines) begin
      // Lookups are spaced so that training re-reads always find a free cycle
      if (fills_issued < lines && live_requests() < 30 && inbound[CH_REQ].size() < 2
          && cycle >= last_fill + 3) begin
        Request request = new_request(fresh_addr(1));
        last_fill = cycle;
        request.latency = rand_range(6, 12);
        issue_request(request, cycle + 1);
        fills_issued++;
      end
      if (forwards_issued < lines && live_forwards() < 30 && inbound[CH_SNP].size() < 2
          && cycle >= last_forward + 3) begin
        Forward forward = new_forward(OP_PRED_REQ, 5'(1 + forwards_issued % 4),
                                      10'(forwards_issued), fresh_addr(2));
        last_forward = cycle;
        forward.latency = 2;
        issue_forward(forward, cycle + 1);
        forwards_issued++;
      end
      @(posedge mesh_clk);
      if (cycle > 20000) break;
    end
    wait_idle(5000, "workload");
    if (fill_done_at.size() < 288 || forward_done_at.size() < 288) begin
      fail("workload delivered fewer than 288 lines in a direction");
      return;
    end
    fill_rate    = 256.0 / real'(fill_done_at[287] - fill_done_at[31]);
    forward_rate = 256.0 / real'(forward_done_at[287] - forward_done_at[31]);
    $display("FIGURE fill_gbps %0.2f", fill_rate * 64.0 / period_ns);
    $display("FIGURE forward_gbps %0.2f", forward_rate * 64.0 / period_ns);
    check_counters("workload");
    check_status_idle("workload");
  endtask

  // Back-to-back lookups, and the seven-cycle lookup latency
  task automatic test_lookup_burst();
    longint span = 0;
    int total = 0;
    int worst = -1;
    int notice_worst = -1;
    wait_init();
    for (int burst = 0; burst < 3; burst++) begin
      Request batch [$];
      for (int i = 0; i < 24; i++) begin
        Request request = new_request(fresh_addr(1));
        request.latency = 20;
        issue_request(request, cycle + 2);
        batch.push_back(request);
      end
      while (!batch[23].decided) @(posedge mesh_clk);
      span += batch[23].t_in - batch[0].t_in + 1;
      total += 24;
      foreach (batch[i]) begin
        if (batch[i].t_out - batch[i].t_in != LOOKUP_LATENCY)
          fail($sformatf("lookup %0d of burst %0d took %0d cycles", i, burst,
                         batch[i].t_out - batch[i].t_in));
      end
      wait_idle(3000, "lookup burst");
    end
    $display("FIGURE lookups_per_cycle %0.3f", real'(total) / real'(span));

    // One lookup at a time in an idle agent with every credit home: a miss read from the bank,
    // then a predicted hit on the row just trained, in each bank. The latency runs
    // from the cycle in which the LOCAL_READ is on the req_in pins to the cycle in which its
    // HOME_REQ or PRED_REQ is on the output pins.
    reg_write_check(REG_THRESHOLD, 32'd1);
    for (int bank = 0; bank < 8; bank++) begin
      logic [39:0] line = addr_in_set(3'(bank), 8'(16 * bank + 5), 24'(3000 + bank));
      for (int trained = 0; trained < 2; trained++) begin
        Request request = new_request(line);
        int latency;
        request.home_source = 12 + bank;
        issue_request(request, cycle + 1);
        wait_request(request);
        latency = int'(request.t_request - request.t_in);
        if (request.owner != (trained ? 12 + bank : -1))
          fail($sformatf("lone lookup in bank %0d went to %0d", bank, request.owner));
        if (latency != LOOKUP_LATENCY)
          fail($sformatf("lone lookup in bank %0d took %0d cycles", bank, latency));
        if (latency > worst) worst = latency;
        if (trained && int'(request.t_notice - request.t_in) > notice_worst)
          notice_worst = int'(request.t_notice - request.t_in);
        wait_settled(line);
      end
    end
    $display("lone lookups: request after %0d cycles, NOTICE after %0d", worst, notice_worst);
    $display("FIGURE lookup_cycles %0d", worst);
    reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
    check_counters("lookup burst");
    check_status_idle("lookup burst");
  endtask

  // Back-to-back forwards
  task automatic test_forward_burst();
    longint span = 0;
    int total = 0;
    wait_init();
    for (int burst = 0; burst < 3; burst++) begin
      Forward batch [$];
      for (int i = 0; i < 24; i++) begin
        Forward forward = new_forward(OP_PRED_REQ, 5'(16 + i % 8), 10'(burst * 32 + i),
                                      fresh_addr(2));
        forward.answer = i % 5 == 4 ? ANSWER_NACK : ANSWER_DATA;
        forward.beat1_first = burst == 1;
        issue_forward(forward, cycle + 2);
        batch.push_back(forward);
      end
      while (!batch[23].sent) @(posedge mesh_clk);
      span += batch[23].t_in - batch[0].t_in + 1;
      total += 24;
      wait_idle(3000, "forward burst");
    end
    $display("FIGURE forwards_per_cycle %0.3f", real'(total) / real'(span));

    // Forward tracker full: the next forwards wait in the forward queue and the intake
    // stages, and the rest fill the snp_in buffer up to its input register and stay in the
    // mesh stop. The cluster answers every held one with beat 1 first.
    begin
      Forward batch [$];
      for (int i = 0; i < FWD_DEPTH + 12; i++) begin
        Forward forward = new_forward(OP_PRED_REQ, 5'(16 + i % 8), 10'(600 + i), fresh_addr(2));
        forward.answer = i < FWD_DEPTH ? ANSWER_HOLD : ANSWER_DATA;
        forward.beat1_first = i < FWD_DEPTH;
        issue_forward(forward, cycle + 1);
        batch.push_back(forward);
      end
      wait_cycles(100);
      if (in_credits[CH_SNP] + in_credit_stage[CH_SNP] != 0 || inbound[CH_SNP].size() == 0)
        fail("snp_in buffer not full behind a full forward tracker");
      foreach (batch[i]) begin
        if (batch[i].snooped != (i < FWD_DEPTH))
          fail($sformatf("forward %0d of a full tracker snooped %0d", i, batch[i].snooped));
      end
      reg_read_check(REG_STATUS, status_word(1'b0, 0, FWD_DEPTH), 1'b0, "forward tracker full");
      for (int i = 0; i < FWD_DEPTH; i++) begin
        batch[i].answer = ANSWER_DATA;
        schedule_answer(A_SNOOP, batch[i].id, cycle + 1 + i);
      end
      foreach (batch[i]) wait_forward(batch[i]);
    end
    wait_idle(3000, "forward tracker full");
    credits_withheld(CH_DAT, NETWORK, 400);
    credits_withheld(CH_DAT, LOCAL, 400);
    credits_withheld(CH_SNP, LOCAL, 300);
    credits_withheld(CH_REQ, NETWORK, 300);
    start_case();
    credits_withheld(CH_RSP, NETWORK, 300);
    end_case("credits_withheld rsp_out", PICK_FWD_NACK);
    txn_reuse(40);
    check_counters("forward burst");
    check_status_idle("forward burst");
  endtask

  // Credits withheld on one stream while forwards and requests run, then returned
  task automatic credits_withheld(input int c, input int k, input int length);
    Forward lines [$];
    Request fills [$];
    for (int i = 0; i < 40; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'(16 + i % 8), 10'(700 + i), fresh_addr(31));
      forward.answer = i % 4 == 3 ? ANSWER_NACK : ANSWER_DATA;
      issue_forward(forward, cycle + 1);
      lines.push_back(forward);
      if (i < 30) begin
        Request request = new_request(fresh_addr(31));
        request.latency = rand_range(2, 10);
        issue_request(request, cycle + 1);
        fills.push_back(request);
      end
    end
    wait_cycles(20);
    drain_enable[c][k] = 1'b0;
    wait_cycles(length);
    drain_enable[c][k] = 1'b1;
    foreach (fills[i]) wait_request(fills[i]);
    foreach (lines[i]) wait_forward(lines[i]);
    wait_idle(3000, $sformatf("credits withheld on channel %0d class %0d", c, k));
  endtask

  // Home-routed forwards around the lookup pipeline and around entry completion,
  // and updates to one set a cycle or two apart
  task automatic test_races();
    wait_init();
    reg_write_check(REG_THRESHOLD, 32'd1);

    // Forward swept over the lookup's stages (murphi_r3_forward_at_lookup.txt). Captured a
    // cycle or more after the lookup, it is compared at L3 or later and held. Captured with it
    // or earlier, the lookup is still in L2 or before and the forward goes on.
    strict_intake = 1'b1;
    for (int offset = -2; offset <= 9; offset++) begin
      logic [39:0] line = fresh_addr(3);
      Request request;
      Forward forward;
      longint start;
      train_line(line, 5'd12, 1);
      request = new_request(line);
      request.pred_answer = ANSWER_HOLD;
      forward = new_forward(OP_HOME_FWD, 5'd20, 10'(100 + offset), line);
      start = cycle + 4;
      issue_request(request, start);
      issue_forward(forward, start + offset);
      wait_cycles(120);
      if (!request.decided || request.owner != 12)
        fail($sformatf("race offset %0d: lookup not predicted", offset));
      if (offset >= 1 && forward.snooped)
        fail($sformatf("race offset %0d: forward not held", offset));
      if (offset <= 0 && !forward.snooped)
        fail($sformatf("race offset %0d: forward ahead of L3 was held", offset));
      release_answer(request);
      wait_request(request);
      wait_forward(forward);
      wait_settled(line);
    end

    // Two forwards for one line: the first travels with the lookup from L3 and fills the new
    // entry's slot, the second is compared while that lookup allocates and goes on
    begin
      logic [39:0] line = fresh_addr(3);
      Request request;
      Forward first;
      Forward second;
      longint start;
      train_line(line, 5'd12, 1);
      request = new_request(line);
      request.pred_answer = ANSWER_HOLD;
      first = new_forward(OP_HOME_FWD, 5'd20, 10'h140, line);
      second = new_forward(OP_HOME_FWD, 5'd22, 10'h141, line);
      start = cycle + 4;
      issue_request(request, start);
      issue_forward(first, start + 1);
      issue_forward(second, start + 2);
      wait_cycles(120);
      if (request.owner != 12) fail("forward pair: lookup not predicted");
      if (first.snooped) fail("forward pair: forward that travelled from L3 was not held");
      if (!second.snooped) fail("forward pair: second forward waits behind a full slot");
      release_answer(request);
      wait_request(request);
      wait_forward(first);
      wait_forward(second);
      wait_settled(line);
    end
    strict_intake = 1'b0;

    // Forward around the completion of its entry (murphi_r2_forward_at_completion.txt)
    for (int delay = 0; delay <= 24; delay++) begin
      logic [39:0] line = fresh_addr(3);
      Request request;
      Forward forward;
      train_line(line, 5'd12, 1);
      request = new_request(line);
      request.pred_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1);
      while (!request.pred_seen) @(posedge mesh_clk);
      wait_cycles(10);
      forward = new_forward(OP_HOME_FWD, 5'd21, 10'(200 + delay), line);
      forward.answer = delay % 3 == 0 ? ANSWER_NACK : ANSWER_DATA;
      release_answer(request);
      issue_forward(forward, cycle + delay);
      wait_request(request);
      wait_forward(forward);
      wait_settled(line);
    end

    // Two fills to one set with their beats interleaved, the gap before the second fill's
    // last beat swept (murphi_r10_two_updates.txt)
    for (int gap = 0; gap <= 4; gap++) begin
      logic [39:0] line_x = gap == 0 ? 40'h00_0000_0800 : addr_in_set(3'd1, 8'(gap), 24'h1);
      logic [39:0] line_y = gap == 0 ? 40'h00_0040_0000 : addr_in_set(3'd1, 8'(gap), 24'h800);
      Request request_x = new_request(line_x);
      Request request_y = new_request(line_y);
      Request lookup_x;
      Request lookup_y;
      longint start;
      request_x.home_answer = ANSWER_HOLD;
      request_y.home_answer = ANSWER_HOLD;
      issue_request(request_x, cycle + 1);
      issue_request(request_y, cycle + 1);
      while (!request_x.home_seen || !request_y.home_seen) @(posedge mesh_clk);
      request_x.home_answer = ANSWER_DATA;
      request_y.home_answer = ANSWER_DATA;
      request_x.supplier = 5'd9;
      request_y.supplier = 5'd11;
      request_x.from_cache = 1'b1;
      request_y.from_cache = 1'b1;
      start = cycle + 4;
      send_fill_beat_at(request_x, 0, start);
      send_fill_beat_at(request_y, 0, start);
      send_fill_beat_at(request_x, 1, start);
      send_fill_beat_at(request_y, 1, start + 3 + gap);
      wait_request(request_x);
      wait_request(request_y);
      wait_settled(line_x);
      wait_settled(line_y);
      lookup_x = new_request(line_x);
      lookup_y = new_request(line_y);
      issue_request(lookup_x, cycle + 1);
      issue_request(lookup_y, cycle + 1);
      wait_request(lookup_x);
      wait_request(lookup_y);
      if (lookup_x.owner != 9 || lookup_y.owner != 11)
        fail($sformatf("fills %0d cycles apart in one set predict %0d and %0d", gap,
                       lookup_x.owner, lookup_y.owner));
      wait_settled(line_x);
      wait_settled(line_y);
    end

    // Lookup a few cycles behind the fill that trains its row (murphi_r10_update_then_lookup.txt).
    // A lookup that reads behind the update predicts, so the outcome never turns back to home
    // as the lookup comes later.
    begin
      bit seen_predicted = 1'b0;
      for (int k = 0; k <= 6; k++) begin
        logic [39:0] line = addr_in_set(3'd1, 8'(8 + k), 24'(300 + k));
        Request request = new_request(line);
        Request lookup = new_request(line);
        longint start;
        request.home_answer = ANSWER_HOLD;
        issue_request(request, cycle + 1);
        while (!request.home_seen) @(posedge mesh_clk);
        request.home_answer = ANSWER_DATA;
        request.supplier = 5'd9;
        request.from_cache = 1'b1;
        start = cycle + 4;
        send_fill_beat_at(request, 0, start);
        send_fill_beat_at(request, 1, start);
        issue_request(lookup, start + 2 + k);
        wait_request(request);
        wait_request(lookup);
        if (lookup.owner >= 0) seen_predicted = 1'b1;
        else if (seen_predicted)
          fail($sformatf("lookup %0d cycles behind a fill goes home after earlier ones predicted",
                         k + 2));
        wait_settled(line);
      end
      if (!seen_predicted) fail("no lookup behind a fill predicted");
    end

    // Beat 0 of as many fills as the fill lines can take before any beat 1
    // (murphi_r11_fill_by_line.txt). Up to a depth of 32 every line taken holds one beat 0 and
    // the beat 1s behind them still get in.
    begin
      Request batch [$];
      for (int i = 0; i < BATCH_LINES; i++) begin
        Request request = new_request(fresh_addr(8));
        request.home_answer = ANSWER_HOLD;
        request.latency = 2;
        issue_request(request, cycle + 1);
        batch.push_back(request);
      end
      foreach (batch[i]) while (!batch[i].home_seen) @(posedge mesh_clk);
      foreach (batch[i]) begin
        batch[i].home_answer = ANSWER_DATA;
        batch[i].supplier = home_of(batch[i].addr);
        batch[i].from_cache = 1'b0;
        send_fill_beat_at(batch[i], 0, cycle + 1);
      end
      foreach (batch[i]) send_fill_beat_at(batch[i], 1, cycle + 1);
      foreach (batch[i]) wait_request(batch[i]);
    end
    fill_beats_out_of_order();

    // Two updates to one set, one and two cycles apart
    for (int spacing = 1; spacing <= 2; spacing++) begin
      logic [2:0] bank = 3'(spacing + 2);
      logic [7:0] set = 8'(40 + spacing);
      logic [39:0] line_x = addr_in_set(bank, set, 24'(1000 + spacing));
      logic [39:0] line_y = addr_in_set(bank, set, 24'(2000 + spacing));
      Request request_x;
      Request request_y;
      reg_write_check(REG_THRESHOLD, 32'd2);
      train_line(line_x, 5'd12, 2);
      train_line(line_y, 5'd13, 2);
      request_x = new_request(line_x);
      request_y = new_request(line_y);
      request_x.pred_answer = ANSWER_HOLD;
      request_y.pred_answer = ANSWER_HOLD;
      issue_request(request_x, cycle + 1);
      issue_request(request_y, cycle + 2);
      while (!request_x.pred_seen || !request_y.pred_seen) @(posedge mesh_clk);
      wait_cycles(4);
      request_y.pred_answer = ANSWER_NACK;
      send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd13, request_y.txn, line_y), cycle + 2,
              K_OWNER_NACK, request_y.id);
      request_x.pred_answer = ANSWER_DATA;
      request_x.supplier = 5'd12;
      request_x.from_cache = 1'b1;
      for (int beat = 0; beat < 2; beat++)
        send_in(CH_DAT, dat_flit(OP_DATA, SELF, 5'd12, request_x.txn, 1'(beat), 1'b0, 1'b1,
                                 beat == 0 ? request_x.data0 : request_x.data1),
                cycle + 2 + spacing, K_FILL_BEAT, request_x.id);
      wait_request(request_x);
      wait_request(request_y);
      wait_settled(line_x);
      expect_lookup(line_y, -1, "NACK kept beside a fill");
      expect_lookup(line_x, 12, "fill kept beside a NACK");
    end
    wait_idle(5000, "races");
    check_counters("races");
    check_status_idle("races");
  endtask

  // The beats of every entry's line in a shuffled order, beat 1 first in every other line, so
  // that lines complete in no order of their entries and several wait for the fill reader.
  // The interface bounds this only up to a tracker depth of 32.
  task automatic fill_beats_out_of_order();
    Request batch [$];
    int order [$];
    bit sent [int];
    longint start;
    if (TRACKER_DEPTH > 32) return;
    start_case();
    for (int i = 0; i < BATCH_LINES; i++) begin
      Request request = new_request(fresh_addr(9));
      request.home_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1);
      batch.push_back(request);
    end
    foreach (batch[i]) while (!batch[i].home_seen) @(posedge mesh_clk);
    for (int i = 0; i < 2 * BATCH_LINES; i++) order.push_back(i / 2);
    order.shuffle();
    foreach (batch[i]) begin
      batch[i].home_answer = ANSWER_DATA;
      batch[i].supplier = home_of(batch[i].addr);
      batch[i].from_cache = 1'b0;
    end

    // A line's first turn in the shuffle sends its first beat, the second turn the other
    start = cycle + 1;
    foreach (order[n]) begin
      int line = order[n];
      int first = line % 2;
      send_fill_beat_at(batch[line], sent[line] ? 1 - first : first, start);
      sent[line] = 1'b1;
    end
    foreach (batch[i]) wait_request(batch[i]);
    wait_idle(3000, "fill beats out of order");
    end_case("fill_beats_out_of_order", PICK_FILL_READ);
  endtask

  // NACK reissue, held forwards released on NACK, lines that never predict
  task automatic test_nack();
    logic [39:0] line;
    Request request;
    Forward first;
    Forward second;
    Forward third;
    wait_init();

    // Reissue with the same transaction ID, one confidence less
    line = fresh_addr(4);
    train_line(line, 5'd12, 2);
    request = new_request(line);
    request.pred_answer = ANSWER_NACK;
    issue_request(request, cycle + 1);
    wait_request(request);
    if (request.owner != 12) fail("trained line was not predicted");
    wait_settled(line);
    expect_lookup(line, -1, "after one NACK");

    // First forward held, second straight through, released at the NACK, and a third after
    // the NACK not held (murphi_case2_hold_after_nack.txt)
    line = fresh_addr(4);
    train_line(line, 5'd14, 2);
    request = new_request(line);
    request.pred_answer = ANSWER_HOLD;
    request.home_answer = ANSWER_HOLD;
    issue_request(request, cycle + 1);
    while (!request.pred_seen) @(posedge mesh_clk);
    wait_cycles(3);
    first = new_forward(OP_HOME_FWD, 5'd20, 10'h21, line);
    first.answer = ANSWER_NACK;
    second = new_forward(OP_HOME_FWD, 5'd22, 10'h22, line);
    issue_forward(first, cycle + 1);
    issue_forward(second, cycle + 4);
    wait_cycles(80);
    if (first.snooped) fail("forward not held behind a predicted request");
    if (!second.snooped) fail("second forward waits behind a full slot");
    send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd14, request.txn, line), cycle + 1,
            K_OWNER_NACK, request.id);
    request.pred_answer = ANSWER_NACK;
    wait_cycles(40);
    if (!first.snooped) fail("held forward not released by the NACK");
    third = new_forward(OP_HOME_FWD, 5'd23, 10'h23, line);
    issue_forward(third, cycle + 1);
    wait_cycles(40);
    if (!third.snooped) fail("forward held behind an entry in HOME");
    if (request.done) fail("request finished before home answered");
    request.home_answer = ANSWER_DATA;
    schedule_answer(A_FILL, request.id, cycle + 1);
    wait_request(request);
    wait_forward(first);
    wait_forward(second);
    wait_forward(third);
    wait_settled(line);

    // NACK on an entry in HOME: reissue without training or counting
    // (murphi_nack_in_home_state.txt)
    line = fresh_addr(4);
    request = new_request(line);
    request.home_answer = ANSWER_HOLD;
    issue_request(request, cycle + 1);
    while (!request.home_seen) @(posedge mesh_clk);
    wait_cycles(5);
    send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd17, request.txn, line), cycle + 1,
            K_HOME_NACK, request.id);
    while (request.reissue_due || !request.txn_known) @(posedge mesh_clk);
    wait_cycles(5);
    request.home_answer = ANSWER_DATA;
    schedule_answer(A_FILL, request.id, cycle + 1);
    wait_request(request);
    if (request.reissues != 1) fail("NACK in HOME state did not reissue once");

    // A NACK for the freed entry and one beyond the tracker are dropped
    send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd17, request.txn, line), cycle + 1);
    send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd17, {epoch, 6'd63}, line), cycle + 1);
    wait_cycles(20);

    // Memory lines never train
    line = fresh_addr(4);
    for (int i = 0; i < 4; i++) expect_lookup(line, -1, "memory-only line");

    // This agent is never predicted, even when the table names it
    line = fresh_addr(4);
    for (int i = 0; i < 2; i++) begin
      Forward own = new_forward(OP_HOME_FWD, SELF, 10'(300 + i), line);
      issue_forward(own, cycle + 1);
      wait_forward(own);
      wait_settled(line);
    end
    expect_lookup(line, -1, "owner is this agent");

    late_nacks();
    nack_run_beside_fills();
    nack_storm();
    fair_release_full();
    fair_request_nack_rate();
    pred_order_wrap();

    wait_idle(5000, "nack");
    check_counters("nack");
    check_status_idle("nack");
  endtask

  // Lines trained towards one owner, one row each, with training off afterwards
  task automatic train_rows(input int count, input int first_set, input logic [4:0] owner,
                            ref logic [39:0] lines [$]);
    lines.delete();
    reg_write_check(REG_THRESHOLD, 32'd1);
    for (int i = 0; i < count; i++) begin
      Request request = new_request(addr_in_set(3'(i), 8'(first_set + i),
                                                24'(5200 + first_set + i)));
      request.home_source = owner;
      lines.push_back(request.addr);
      issue_request(request, cycle + 1 + 3 * i);
    end
    wait_idle(3000, "training rows");
    wait_cycles(SETTLE + 10);
    reg_write_check(REG_CONTROL, 32'hffd);
  endtask

  // Every entry predicted and holding a forward. Each gets its beat 1, then a NACK, which is
  // dropped because the entry already has a beat, then its beat 0. The held forwards are
  // released as the entries complete. Above 32 entries only the first 32 take part, because
  // each beat 1 holds a fill line until its beat 0 arrives.
  task automatic late_nacks();
    logic [39:0] lines [$];
    Request batch [$];
    Forward held [$];
    longint start;
    train_rows(BATCH_LINES, 140, 5'd12, lines);
    foreach (lines[i]) begin
      Request request = new_request(lines[i]);
      request.pred_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1 + i);
      batch.push_back(request);
    end
    foreach (batch[i]) while (!batch[i].decided) @(posedge mesh_clk);
    foreach (batch[i]) begin
      Forward forward;
      if (batch[i].owner != 12) fail($sformatf("late NACK case: line %0d not predicted", i));
      forward = new_forward(OP_HOME_FWD, 5'(16 + i % 8), 10'(384 + i), batch[i].addr);
      issue_forward(forward, cycle + 1 + i);
      held.push_back(forward);
    end
    wait_cycles(80);
    foreach (held[i])
      if (held[i].snooped) fail($sformatf("late NACK case: forward %0d not held", i));

    // Every beat 1 is in before the first NACK, and every NACK before the first beat 0
    start = cycle + 2;
    foreach (batch[i]) begin
      batch[i].pred_answer = ANSWER_DATA;
      batch[i].supplier    = 5'd12;
      batch[i].from_cache  = 1'b1;
      send_fill_beat_at(batch[i], 1, start);
      send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd12, batch[i].txn, batch[i].addr), start + 60);
      send_fill_beat_at(batch[i], 0, start + 90);
    end
    foreach (batch[i]) wait_request(batch[i]);
    foreach (held[i]) wait_forward(held[i]);
    foreach (batch[i]) if (batch[i].reissues != 0) fail("NACK after a beat made a reissue");
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
  endtask

  // A run of NACKs for direct requests while cache fills arrive. A fill update that meets a
  // NACK update waits, and DATA waits with it while NACKs keep coming, so the dat_in buffer
  // fills up to its input register.
  task automatic nack_run_beside_fills();
    logic [39:0] lines [$];
    Request direct [$];
    Request fills [$];
    longint start;
    train_rows(14, 180, 5'd12, lines);
    foreach (lines[i]) begin
      Request request = new_request(lines[i]);
      request.pred_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1 + i);
      direct.push_back(request);
    end
    for (int i = 0; i < 8; i++) begin
      Request request = new_request(fresh_addr(26));
      request.home_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1 + i);
      fills.push_back(request);
    end
    foreach (direct[i]) while (!direct[i].pred_seen) @(posedge mesh_clk);
    foreach (fills[i]) while (!fills[i].home_seen) @(posedge mesh_clk);
    wait_cycles(20);
    start = cycle + 2;
    foreach (fills[i]) begin
      fills[i].home_answer = ANSWER_DATA;
      fills[i].supplier    = 5'd3;
      fills[i].from_cache  = 1'b1;
      send_fill_beat_at(fills[i], 0, start);
      send_fill_beat_at(fills[i], 1, start);
    end
    foreach (direct[i]) begin
      direct[i].pred_answer = ANSWER_NACK;
      send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd12, direct[i].txn, direct[i].addr), start + 3,
              K_OWNER_NACK, direct[i].id);
    end
    foreach (fills[i]) wait_request(fills[i]);
    foreach (direct[i]) wait_request(direct[i]);
    if (last_send[CH_RSP] - start > 20) fail("NACK run was not back to back");
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
  endtask

  // Every tracker entry waits for home, and home answers each HOME_REQ with a NACK six times
  // before the line, so the reissues of all entries compete for req_out. The mesh stop drains
  // at random half speed meanwhile.
  task automatic nack_storm();
    Request storm [$];
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      Request request = new_request(fresh_addr(30));
      request.home_nacks = 6;
      request.latency = 1;
      issue_request(request, cycle + 1);
      storm.push_back(request);
    end
    drain_stall_pct = 50;
    foreach (storm[i]) wait_request(storm[i], 8000);
    drain_stall_pct = 0;
    foreach (storm[i])
      if (storm[i].reissues != 6)
        fail($sformatf("NACK storm: request %0d reissued %0d times", i, storm[i].reissues));
    wait_idle(3000, "NACK storm");
  endtask

  // Every request entry predicted and holding a forward while the forward tracker is full, so
  // the forward released first waits in the release slot and the others wait for the pick.
  // Even entries are released by their COMP and odd ones by a NACK. The cluster then answers
  // the snoops that fill the forward tracker one at a time, and each freed entry takes one
  // released forward.
  task automatic fair_release_full();
    logic [39:0] lines [$];
    Request batch [$];
    Forward held [$];
    Forward blockers [$];
    start_case();
    train_rows(BATCH_LINES, 60, 5'd13, lines);
    foreach (lines[i]) begin
      Request request = new_request(lines[i]);
      request.pred_answer = ANSWER_HOLD;
      request.latency = 2;
      issue_request(request, cycle + 1 + i);
      batch.push_back(request);
    end
    foreach (batch[i]) while (!batch[i].decided) @(posedge mesh_clk);
    foreach (batch[i]) begin
      Forward forward;
      if (batch[i].owner != 13) fail($sformatf("release case: line %0d not predicted", i));
      forward = new_forward(OP_HOME_FWD, 5'(16 + i % 8), 10'(448 + i), batch[i].addr);
      issue_forward(forward, cycle + 1 + i);
      held.push_back(forward);
    end
    wait_cycles(80);
    foreach (held[i])
      if (held[i].snooped || held[i].hold != HOLD_YES)
        fail($sformatf("release case: forward %0d not held", i));

    // Forward tracker full
    for (int i = 0; i < FWD_DEPTH; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'(16 + i % 8), 10'(480 + i), fresh_addr(32));
      forward.answer = ANSWER_HOLD;
      forward.latency = 2;
      issue_forward(forward, cycle + 1);
      blockers.push_back(forward);
    end
    foreach (blockers[i]) while (!blockers[i].snooped) @(posedge mesh_clk);
    reg_read_check(REG_STATUS, status_word(1'b0, BATCH_LINES, FWD_DEPTH), 1'b0,
                   "both trackers full");

    // Held forwards become ready
    foreach (batch[i]) begin
      if (i % 2) begin
        batch[i].pred_answer = ANSWER_NACK;
        send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd13, batch[i].txn, batch[i].addr), cycle + 1,
                K_OWNER_NACK, batch[i].id);
      end else begin
        release_answer(batch[i]);
      end
    end
    wait_cycles(150);
    foreach (held[i])
      if (held[i].snooped) fail($sformatf("release case: forward %0d snooped into a full tracker", i));
    foreach (blockers[i]) begin
      blockers[i].answer = ANSWER_DATA;
      schedule_answer(A_SNOOP, blockers[i].id, cycle + 1 + 6 * i);
    end
    foreach (blockers[i]) wait_forward(blockers[i]);
    foreach (held[i]) wait_forward(held[i]);
    foreach (batch[i]) wait_request(batch[i]);
    wait_idle(3000, "release with the forward tracker full");
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
    end_case("fair_release_full", PICK_RELEASE);
  endtask

  // New requests at the full rate of req_in, with every answer a NACK first. Predicted lines get
  // a NACK from the owner and then one from home, the others one or two from home, so reissues
  // of both kinds wait while new requests reach their slots. Training is off, so the predicted
  // lines stay predicted.
  task automatic fair_request_nack_rate();
    logic [39:0] lines [$];
    Request stream [$];
    int issued = 0;
    start_case();
    train_rows(16, 200, 5'd12, lines);
    while (issued < 160) begin
      if (inbound[CH_REQ].size() < 2) begin
        Request request = null;
        if (issued % 2 == 0) begin
          foreach (lines[i])
            if (request == null && !address_busy(lines[i])) request = new_request(lines[i]);
        end
        if (request == null) request = new_request(fresh_addr(33));
        request.pred_answer = ANSWER_NACK;
        request.home_nacks = 1 + issued % 3 / 2;
        request.latency = 1;
        issue_request(request, cycle + 1);
        stream.push_back(request);
        issued++;
      end
      @(posedge mesh_clk);
    end
    foreach (stream[i]) wait_request(stream[i], 8000);
    wait_idle(3000, "requests at full rate with NACK");
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
    end_case("fair_request_nack_rate", PICK_REISSUE);
    end_case("fair_request_nack_rate", PICK_ISSUE);
  endtask

  // Every entry predicted while snp_out has no network credit, so all but the first few wait
  // for the PRED_REQ slot. The credits then come back at a third of the rate, and each entry
  // that completes takes a new predicted request, which waits behind the others. The pick thus
  // goes round the tracker several times, and every entry waits on both sides of the last one
  // served.
  task automatic pred_order_wrap();
    logic [39:0] lines [$];
    Request stream [$];
    longint checks;
    longint wraps;
    int waited = 0;
    int issued = 0;
    bit returned = 1'b0;
    train_rows(TRACKER_DEPTH + 8, 100, 5'd15, lines);
    checks = order_checks[ORDER_PRED];
    wraps = order_wraps[ORDER_PRED];
    for (int i = 0; i < TRACKER_DEPTH; i++) order_waited[ORDER_PRED][i] = 1'b0;
    drain_enable[CH_SNP][NETWORK] = 1'b0;
    while (issued < 4 * TRACKER_DEPTH) begin
      if (issued == TRACKER_DEPTH && !returned) begin
        foreach (stream[i]) while (!stream[i].decided) @(posedge mesh_clk);
        wait_cycles(20);
        drain_budget[CH_SNP][NETWORK] = 0;
        drain_enable[CH_SNP][NETWORK] = 1'b1;
        returned = 1'b1;
      end
      if (returned && cycle % 3 == 0) drain_budget[CH_SNP][NETWORK] = 1;
      if (inbound[CH_REQ].size() < 2) begin
        Request request = null;
        foreach (lines[i])
          if (request == null && !address_busy(lines[i])) request = new_request(lines[i]);
        if (request != null) begin
          request.latency = 2;
          issue_request(request, cycle + 1);
          stream.push_back(request);
          issued++;
        end
      end
      @(posedge mesh_clk);
    end
    drain_budget[CH_SNP][NETWORK] = -1;
    foreach (stream[i]) wait_request(stream[i], 8000);
    wait_idle(3000, "PRED_REQ order");
    foreach (stream[i])
      if (stream[i].owner != 15) fail($sformatf("PRED_REQ order: request %0d not predicted", i));
    for (int i = 0; i < TRACKER_DEPTH; i++) waited += order_waited[ORDER_PRED][i];
    checks = order_checks[ORDER_PRED] - checks;
    wraps = order_wraps[ORDER_PRED] - wraps;
    $display("pred_order_wrap: %0d order checks, %0d across the wrap, %0d of %0d entries checked waiting",
             checks, wraps, waited, TRACKER_DEPTH);
    if (wraps == 0 || waited < TRACKER_DEPTH)
      fail("pred_order_wrap leaves the PRED_REQ order unchecked");
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
  endtask

  // A second agent that predicts us while we predict it
  task automatic test_two_agents();
    logic [39:0] ours [$];
    int blocked_fills = 0;
    wait_init();
    reg_write_check(REG_THRESHOLD, 32'd1);
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      Request request = new_request(fresh_addr(5));
      request.home_source = PEER;
      ours.push_back(request.addr);
      issue_request(request, cycle + 1 + 3 * i);
    end
    wait_idle(5000, "two agents training");
    wait_cycles(SETTLE + 10);

    // Both trackers full of requests predicted at each other
    peer_mode = 1'b1;
    peer_slots = 4;
    foreach (ours[i]) begin
      Request request = new_request(ours[i]);
      issue_request(request, cycle + 1 + 2 * i);
    end
    for (int i = 0; i < FWD_DEPTH; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, PEER, 10'(i), fresh_addr(6));
      issue_forward(forward, cycle + 1 + 2 * i);
    end
    wait_idle(8000, "two agents");
    foreach (request_by_id[i]) begin
      if (request_by_id[i].addr[39:32] == 8'd5 && request_by_id[i].owner >= 0
          && request_by_id[i].owner != PEER)
        fail("request predicted at a third agent");
    end
    peer_mode = 1'b0;

    // Fills keep flowing while forwarded data cannot leave
    drain_enable[CH_DAT][NETWORK] = 1'b0;
    for (int i = 0; i < 16; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'd20, 10'(64 + i), fresh_addr(6));
      issue_forward(forward, cycle + 1);
    end
    wait_cycles(60);
    blocked_fills = fill_lines_done;
    for (int i = 0; i < 24; i++) begin
      Request request = new_request(fresh_addr(7));
      issue_request(request, cycle + 1 + 2 * i);
    end
    wait_cycles(600);
    if (fill_lines_done - blocked_fills != 24)
      fail($sformatf("%0d of 24 fills delivered while forwarded data was blocked",
                     fill_lines_done - blocked_fills));
    drain_enable[CH_DAT][NETWORK] = 1'b1;
    wait_idle(5000, "two agents data");

    // dat_out round robin, and a fill staging buffer with a read waiting behind a full output
    // queue ahead of it
    dat_out_order(1'b0, 1, OP_FILL, "DATA sent last");
    dat_out_order(1'b1, 1, OP_DATA, "FILL sent last");
    dat_out_order(1'b1, 5, OP_FILL, "FILL sent last, fill reads waiting");

    // One free entry on each side, each predicting the other for one line
    // (murphi_r1_direct_on_req.txt). The peer's direct request comes on snp_in and is
    // served while our req_in head waits for an entry.
    begin
      logic [39:0] line = fresh_addr(9);
      Request fillers [$];
      Request request_x;
      Request request_y;
      Forward direct;
      train_line(line, PEER, 1);
      for (int i = 0; i < TRACKER_DEPTH - 1; i++) begin
        Request request = new_request(fresh_addr(9));
        request.home_answer = ANSWER_HOLD;
        issue_request(request, cycle + 1);
        fillers.push_back(request);
      end
      foreach (fillers[i]) while (!fillers[i].home_seen) @(posedge mesh_clk);
      request_x = new_request(line);
      request_x.pred_answer = ANSWER_HOLD;
      issue_request(request_x, cycle + 1);
      while (!request_x.pred_seen) @(posedge mesh_clk);
      request_y = new_request(fresh_addr(9));
      issue_request(request_y, cycle + 1);
      direct = new_forward(OP_PRED_REQ, PEER, 10'h3e0, line);
      direct.answer = ANSWER_NACK;
      issue_forward(direct, cycle + 2);
      wait_forward(direct, 300);
      if (request_y.decided) fail("lookup decided while the tracker was full");
      release_answer(request_x);
      foreach (fillers[i]) release_answer(fillers[i]);
      wait_request(request_x);
      wait_request(request_y);
      foreach (fillers[i]) wait_request(fillers[i]);
      wait_idle(3000, "one free entry each");
    end

    // The COMP of a request leaves ahead of the NOTICE of the next request for its line,
    // with rsp_out credit held back meanwhile (murphi_comp_after_fill.txt)
    begin
      logic [39:0] line = fresh_addr(9);
      Request first;
      Request second;
      Forward direct;
      train_line(line, PEER, 1);
      first = new_request(line);
      first.pred_answer = ANSWER_HOLD;
      issue_request(first, cycle + 1);
      while (!first.notice_seen) @(posedge mesh_clk);
      wait_cycles(10);
      drain_enable[CH_RSP][NETWORK] = 1'b0;
      for (int i = agent_credits[CH_RSP][NETWORK]; i > 0; i--) begin
        Forward plug = new_forward(OP_PRED_REQ, 5'd20, 10'(896 + i), fresh_addr(9));
        plug.answer = ANSWER_NACK;
        issue_forward(plug, cycle + 1);
        wait_forward(plug);
      end
      release_answer(first);
      while (first.fills_out < 2) @(posedge mesh_clk);
      settle(first.fill_update);
      direct = new_forward(OP_PRED_REQ, PEER, 10'h3e1, line);
      issue_forward(direct, cycle + 1);
      wait_forward(direct);
      second = new_request(line);
      issue_request(second, cycle + 1);
      while (!second.pred_seen) @(posedge mesh_clk);
      wait_cycles(20);
      if (first.comp_seen || second.notice_seen) fail("rsp_out sent without credit");
      drain_enable[CH_RSP][NETWORK] = 1'b1;
      wait_request(first);
      wait_request(second);
      if (second.t_notice < first.t_comp)
        fail("NOTICE of a newer request for the line overtook the older COMP");
    end
    wait_idle(5000, "two agents");
    check_counters("two agents");
    check_status_idle("two agents");
  endtask

  // Both dat_out classes held without credit, each with a line waiting, then one credit back to
  // each in the same cycle. The class that did not send last goes first, unless the fill
  // staging buffer has every output entry taken while a read waits. Four lines of a class use
  // up its credits, and the class that sends last is held last.
  task automatic dat_out_order(input bit fill_last, input int fill_lines,
                               input logic [3:0] first, input string what);
    Request fills [$];
    Forward lines [$];
    dat_watch = 1'b1;
    dat_ops.delete();
    drain_enable[CH_DAT][NETWORK] = 1'b0;
    drain_enable[CH_DAT][LOCAL] = 1'b0;
    for (int turn = 0; turn < 2; turn++) begin
      if ((turn == 0) == fill_last) begin
        // Forwarded data, one line left waiting
        for (int i = 0; i < MS_SLOTS / 2 + 1; i++) begin
          Forward forward = new_forward(OP_PRED_REQ, 5'd21, 10'(700 + i), fresh_addr(6));
          forward.latency = 1;
          issue_forward(forward, cycle + 1);
          lines.push_back(forward);
        end
      end else begin
        // Fills, fill_lines left waiting
        for (int i = 0; i < MS_SLOTS / 2 + fill_lines; i++) begin
          Request request = new_request(fresh_addr(7));
          request.latency = 2;
          issue_request(request, cycle + 1 + i);
          fills.push_back(request);
        end
      end
      wait_cycles(150);
    end
    if (agent_credits[CH_DAT][NETWORK] != 0 || agent_credits[CH_DAT][LOCAL] != 0
        || dat_ops.size() != 2 * MS_SLOTS
        || dat_ops[dat_ops.size() - 1] != (fill_last ? OP_FILL : OP_DATA))
      fail($sformatf("dat_out order, %s: %0d flits before the release", what, dat_ops.size()));
    dat_ops.delete();
    for (int k = 0; k < 2; k++) begin
      drain_budget[CH_DAT][k] = 1;
      drain_enable[CH_DAT][k] = 1'b1;
    end
    wait_cycles(20);
    if (dat_ops.size() != 2 || dat_ops[0] != first)
      fail($sformatf("dat_out order, %s: opcode %0d leaves first, %0d expected", what,
                     dat_ops.size() > 0 ? dat_ops[0] : 4'd0, first));
    for (int k = 0; k < 2; k++) drain_budget[CH_DAT][k] = -1;
    foreach (fills[i]) wait_request(fills[i]);
    foreach (lines[i]) wait_forward(lines[i]);
    dat_watch = 1'b0;
    wait_idle(3000, what);
  endtask

  // Traffic that the next reset abandons
  task automatic start_abandoned_traffic(input int region, ref Request held [$]);
    Forward served [$];

    // Forwards served first, so that the forward picks have left their reset state
    for (int i = 0; i < 6; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'd24, 10'(420 + i), fresh_addr(region));
      forward.answer = i % 2 ? ANSWER_NACK : ANSWER_DATA;
      issue_forward(forward, cycle + 1);
      served.push_back(forward);
    end
    foreach (served[i]) wait_forward(served[i]);
    for (int i = 0; i < 12; i++) begin
      Request request = new_request(fresh_addr(region));
      request.home_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1);
      held.push_back(request);
    end
    for (int i = 0; i < 8; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'd25, 10'(400 + i), fresh_addr(region));
      forward.answer = ANSWER_HOLD;
      issue_forward(forward, cycle + 1);
    end
    for (int i = 0; i < 12; i++) begin
      Request request = new_request(fresh_addr(region));
      issue_request(request, cycle + 30);
    end
    while (!held[held.size() - 1].home_seen) @(posedge mesh_clk);
    wait_cycles(20);
  endtask

  function automatic void send_stale(ref Request held [$], input logic [3:0] old_epoch);
    foreach (held[i]) begin
      logic [9:0] txn = {old_epoch, held[i].txn[5:0]};
      if (i % 3 == 2)
        send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd12, txn, held[i].addr), cycle + 1);
      else
        for (int beat = 0; beat < 2; beat++)
          send_in(CH_DAT, dat_flit(OP_DATA, SELF, 5'd12, txn, 1'(beat), 1'b0, 1'b1,
                                   held[i].data0), cycle + 1);
    end
  endfunction

  // Mesh reset in mid-traffic, late responses, table initialization
  task automatic test_mesh_reset();
    Request held [$];
    Request first;
    Forward early;
    logic [3:0] old_epoch;
    logic [39:0] line;
    int boundary = -1;
    wait_init();
    reg_write_check(REG_CONTROL, 32'ha53);
    reg_write_check(REG_THRESHOLD, 32'h3);
    start_abandoned_traffic(10, held);
    old_epoch = epoch;

    // The mesh stop leaves reset 16 cycles after the agent, both after the shortest pulse
    mesh_reset(20, 16);
    first = new_request(fresh_addr(11));
    first.latency = 100;
    issue_request(first, cycle);
    early = new_forward(OP_PRED_REQ, 5'd24, 10'h1f0, fresh_addr(11));
    early.answer = ANSWER_HOLD;
    issue_forward(early, cycle);
    line = fresh_addr(11);
    wait_cycles(CREDIT_WAIT + 4);
    reg_read_check(REG_STATUS, status_word(1'b1, 1, 1), 1'b0, "during initialization");
    send_stale(held, old_epoch);
    for (int beat = 0; beat < 2; beat++)
      send_in(CH_DAT, dat_flit(OP_DATA, SELF, 5'd12, {epoch, 6'd31}, 1'(beat), 1'b0, 1'b1, '0),
              cycle + 1);
    wait_request(first);
    early.answer = ANSWER_DATA;
    schedule_answer(A_SNOOP, early.id, cycle + 1);
    wait_forward(early);
    if (first.owner != -1) fail("lookup during initialization predicted");
    for (int i = 0; i < 2; i++) begin
      Request request = new_request(line);
      request.home_source = 12;
      issue_request(request, cycle + 1);
      wait_request(request);
    end
    if (cycle >= init_end - 20) fail("training during initialization came too late to test");
    reg_read_check(REG_CONTROL, CONTROL_RESET, 1'b0, "after mesh reset");
    reg_read_check(REG_THRESHOLD, THRESHOLD_RESET, 1'b0, "after mesh reset");
    wait_init();
    wait_idle(3000, "first mesh reset");
    expect_lookup(line, -1, "training during initialization");
    check_counters("first mesh reset");

    // Two resets in a row, the mesh stop leaving reset 16 cycles before the agent
    held.delete();
    start_abandoned_traffic(12, held);
    old_epoch = epoch;
    mesh_reset(20, -16);
    wait_cycles(40);
    mesh_reset(20, -16);
    first = new_request(fresh_addr(13));
    issue_request(first, cycle);
    wait_cycles(CREDIT_WAIT + 4);
    send_stale(held, old_epoch);
    send_stale(held, old_epoch + 4'd1);
    wait_request(first);
    wait_init();
    wait_idle(3000, "second mesh reset");
    check_status_idle("after two resets");
    check_counters("after two resets");

    // Traffic runs normally afterwards
    line = fresh_addr(13);
    train_line(line, 5'd18, 2);
    expect_lookup(line, 18, "after resets");
    wait_idle(3000, "mesh reset");

    // Lookups across the end of table initialization, first on a row that a read fault makes
    // predict, then after another reset at the same times on a row with bad parity
    mesh_reset(20, 0);
    init_edge_sweep(1'b0, boundary);
    mesh_reset(20, 0);
    init_edge_sweep(1'b1, boundary);

    // Epoch after power-up, the cold reset released with the mesh reset and five cycles later
    for (int delay = 0; delay <= 5; delay += 5) begin
      mesh_reset(20, 0, 1'b1, delay);
      wait_init();
      check_status_idle($sformatf("cold reset released %0d cycles after the mesh reset", delay));
      expect_lookup(fresh_addr(13), -1, "first request after power-up");
    end
    wait_idle(3000, "mesh reset");
    fair_mesh_reset();
    reg_write_reset_sweep();
  endtask

  // Mesh reset in mid-traffic with five or more rsp_out slots in use and some credits left at
  // the agent. The mesh stop then withholds its rsp_out announcement for 150 cycles while new
  // forwards are answered SNP_MISS. Counted from the start of the run, the credits left over
  // from before the reset would open every edge of these waits, and each NACK would pass its
  // bound.
  task automatic fair_mesh_reset();
    Request held [$];
    Forward lines [$];
    Request fills [$];
    start_case();
    start_abandoned_traffic(15, held);
    drain_enable[CH_RSP][NETWORK] = 1'b0;
    for (int i = 0; i < 5; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'd26, 10'(512 + i), fresh_addr(15));
      forward.answer = ANSWER_NACK;
      forward.latency = 1 + i % 3;
      issue_forward(forward, cycle + 1);
      lines.push_back(forward);
    end
    foreach (lines[i]) wait_forward(lines[i]);
    if (agent_credits[CH_RSP][NETWORK] == 0 || agent_credits[CH_RSP][NETWORK] > MS_SLOTS - 5)
      fail($sformatf("mesh reset case: agent holds %0d rsp_out credits before the reset",
                     agent_credits[CH_RSP][NETWORK]));
    lines.delete();
    mesh_reset(20, 0);
    announce_left[CH_RSP][NETWORK] = 0;
    for (int i = 0; i < 16; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'd27, 10'(544 + i), fresh_addr(16));
      forward.answer = i % 4 == 3 ? ANSWER_DATA : ANSWER_NACK;
      forward.latency = 1 + i % 4;
      issue_forward(forward, cycle + 1);
      lines.push_back(forward);
      if (i < 4) begin
        Request request = new_request(fresh_addr(16));
        issue_request(request, cycle + 1);
        fills.push_back(request);
      end
    end
    wait_cycles(CREDIT_WAIT + 150);
    foreach (lines[i])
      if (lines[i].answer == ANSWER_NACK && (!lines[i].miss_sent || lines[i].done))
        fail($sformatf("mesh reset case: forward %0d answered before rsp_out had a credit", i));
    announce_left[CH_RSP][NETWORK] = MS_SLOTS;
    foreach (lines[i]) wait_forward(lines[i]);
    foreach (fills[i]) wait_request(fills[i]);
    wait_init();
    wait_idle(3000, "mesh reset with rsp_out withheld");
    end_case("fair_mesh_reset", PICK_FWD_NACK);
  endtask

  // Mesh reset at every point of a THRESHOLD write, from the reg_clk edge that samples the
  // request to just past the rise of reg_ack. The step divides neither clock period, so the
  // trials meet every phase of both clocks. Every offset is an odd number of ps after a reg_clk
  // edge, which keeps it off the edges of both clocks.
  localparam realtime SWEEP_FIRST  = 0.051;
  localparam realtime SWEEP_STEP   = 0.374;
  localparam realtime SWEEP_MARGIN = 3.0;
  localparam int      SWEEP_RESET  = 30;

  task automatic reg_write_reset_sweep();
    logic [31:0] value;
    logic [31:0] rdata;
    logic error;
    realtime sampled_at;
    realtime acked_at;
    realtime window;
    realtime offset;
    realtime mesh_period;
    realtime mesh_phase;
    realtime reg_phase;
    bit acked_before;
    int trials = 0;
    int acked_first = 0;

    @(posedge mesh_clk);
    mesh_period = $realtime;
    @(posedge mesh_clk);
    mesh_period = $realtime - mesh_period;

    // Undisturbed write
    reg_edge();
    fork
      reg_access(1'b1, REG_THRESHOLD, 32'h1, rdata, error, 1'b1);
      begin
        @(posedge reg_clk);
        sampled_at = $realtime;
        wait (reg_ack === 1'b1);
        acked_at = $realtime;
      end
    join
    if (error !== 1'b0) fail("THRESHOLD write gives reg_error");
    set_register_values(model_control, 2'h1, cycle);
    window = acked_at - sampled_at + SWEEP_MARGIN;

    // One trial per offset
    for (offset = SWEEP_FIRST; offset < window; offset = SWEEP_FIRST + trials * SWEEP_STEP) begin
      value = trials % 2 ? 32'h3 : 32'h1;
      reg_edge();
      fork
        reg_access(1'b1, REG_THRESHOLD, value, rdata, error, 1'b1);
        begin
          @(posedge reg_clk);
          #(offset);
          mesh_phase = $realtime - mesh_edge_time;
          reg_phase = $realtime - reg_edge_time;
          if (mesh_phase < 0.0005 || mesh_phase > mesh_period - 0.0005 || reg_phase < 0.0005
              || reg_phase > 9.9995)
            fail($sformatf("sweep: mesh reset %0.3f ns after the request lands on a clock edge",
                           offset));
          acked_before = reg_ack === 1'b1;
          mesh_reset(SWEEP_RESET, 0, 1'b0, 1, 1'b1);
        end
      join
      if (error !== 1'b0)
        fail($sformatf("sweep: write with a mesh reset %0.3f ns after the request gives reg_error",
                       offset));

      // An acknowledged write is lost to the reset, any other is performed after it
      if (acked_before) acked_first++;
      else set_register_values(model_control, value[1:0], cycle);
      reg_read_check(REG_THRESHOLD, acked_before ? THRESHOLD_RESET : value, 1'b0,
                     $sformatf("after a mesh reset %0.3f ns into its write", offset));
      trials++;
    end
    $display("THRESHOLD write sweep: %0d resets %0.3f to %0.3f ns by %0.3f ns, %0d after reg_ack",
             trials, SWEEP_FIRST, offset - SWEEP_STEP, SWEEP_STEP, acked_first);
    if (acked_first == 0 || acked_first == trials)
      fail("sweep: the window does not span the rise of reg_ack");

    wait_init();
    wait_idle(3000, "register write sweep");
    check_status_idle("after the register write sweep");
  endtask

  // Lookups every other cycle to one row across the end of initialization. A lookup whose
  // bank read falls in the initialization goes home without a parity check. The first sweep
  // finds the first lookup that read the bank, and the second expects exactly the lookups
  // from there on to count a parity error.
  task automatic init_edge_sweep(input bit bad_parity, inout int boundary);
    logic [39:0] line = addr_in_set(3'd4, 8'd77, 24'h777);
    Request sweep [$];
    longint start = dut_release_at + INIT_CYCLES - 30;
    int first_read = -1;
    int reads = 0;
    wait_cycles(CREDIT_WAIT + 8);
    reg_write_check(REG_CONTROL, 32'hffd);
    table_fault(line, bad_parity ? 64'h1 : {32'b0, make_entry(tag_of(line), 5'd12, 2'd3)});
    init_unsure_from = start;
    init_unsure_to = start + 60;
    if (cycle >= start) fail("initialization ended before the sweep");
    for (int i = 0; i < 24; i++) begin
      Request request = new_request(line);
      issue_request(request, start + 2 * i);
      sweep.push_back(request);
    end
    foreach (sweep[i]) wait_request(sweep[i]);
    table_fault(line, '0);
    foreach (sweep[i]) begin
      if (sweep[i].owner >= 0 && first_read < 0) first_read = i;
      if (first_read >= 0 && i >= first_read && sweep[i].owner < 0 && !bad_parity)
        fail($sformatf("lookup %0d near the end of initialization went home after one predicted", i));
      if (boundary >= 0 && i >= boundary) reads++;
    end
    if (bad_parity) begin
      if (first_read >= 0) fail("lookup predicted from a row with bad parity");
      expect_parity += reads;
    end else begin
      if (first_read <= 0) fail($sformatf("initialization sweep: first bank read at lookup %0d",
                                          first_read));
      boundary = first_read;
    end
    init_unsure_from = -1;
    init_unsure_to = -1;
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    check_counters(bad_parity ? "parity at the end of initialization" : "end of initialization");
  endtask

  // Port reset with the result of the last access on the pins. reg_rdata and reg_error must stay
  // 0 from the release until the next access, a THRESHOLD read, raises reg_ack.
  task automatic port_reset_clears_result(input string after);
    logic [31:0] value;
    logic error;
    bit acked = 1'b0;
    bit reported = 1'b0;
    reg_edge();
    reg_rst_n <= 1'b0;
    reg_edge(2);
    reg_rst_n <= 1'b1;
    fork
      reg_access(1'b0, REG_THRESHOLD, 32'h0, value, error);
      for (int i = 0; i < reg_timeout && !acked; i++) begin
        @(negedge reg_clk);
        acked = reg_ack === 1'b1;
        if (!acked && !reported && (reg_rdata !== 32'h0 || reg_error !== 1'b0)) begin
          fail($sformatf("reg_rdata 0x%0h and reg_error %0b after a port reset that followed %s",
                         reg_rdata, reg_error, after));
          reported = 1'b1;
        end
      end
    join
    if (value !== 32'(model_threshold) || error !== 1'b0)
      fail($sformatf("first read after a port reset that followed %s gives 0x%0h error %0b", after,
                     value, error));
  endtask

  // Register-port reset alone and mesh reset during an access
  task automatic test_reg_reset();
    logic [31:0] value;
    logic error;
    Request background [$];
    Forward forwarded [$];
    Request first;
    Forward early;
    longint released;
    wait_init();
    for (int i = 0; i < 20; i++) begin
      Request request = new_request(fresh_addr(14));
      Forward forward = new_forward(OP_PRED_REQ, 5'(16 + i % 8), 10'(800 + i), fresh_addr(14));
      request.latency = rand_range(20, 200);
      issue_request(request, cycle + 1 + i * 8);
      background.push_back(request);
      forward.latency = rand_range(10, 150);
      forward.answer = i % 3 == 2 ? ANSWER_NACK : ANSWER_DATA;
      issue_forward(forward, cycle + 1 + i * 8);
      forwarded.push_back(forward);
    end

    // Port reset after a read and after a refused one
    reg_read_check(REG_CONTROL, 32'(model_control), 1'b0, "before a port reset");
    port_reset_clears_result("a CONTROL read");
    reg_read_check(8'h0a, 32'h0, 1'b1, "before a port reset");
    port_reset_clears_result("a refused read");

    // Port reset while a write waits for its acknowledge
    reg_edge();
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= REG_THRESHOLD;
    reg_wdata <= 32'd3;
    reg_edge();
    reg_rst_n <= 1'b0;
    reg_edge(3);
    reg_req <= 1'b0;
    reg_edge();
    reg_rst_n <= 1'b1;
    if (reg_ack !== 1'b0) fail("reg_ack high after the port reset");
    reg_write_check(REG_CONTROL, 32'h5a5);
    reg_read(REG_THRESHOLD, value);
    if (value != 32'd2 && value != 32'd3)
      fail($sformatf("THRESHOLD reads 0x%0h after a port reset during its write", value));
    set_register_values(model_control, value[1:0], cycle);
    reg_read_check(REG_CONTROL, 32'h5a5);
    reg_write_check(REG_CONTROL, CONTROL_RESET);

    // A request left high over the port reset is not replayed
    reg_edge();
    reg_req   <= 1'b1;
    reg_write <= 1'b1;
    reg_addr  <= REG_THRESHOLD;
    reg_wdata <= 32'd1;
    reg_edge();
    reg_rst_n <= 1'b0;
    reg_edge(3);
    reg_rst_n <= 1'b1;
    reg_edge(3);
    reg_req <= 1'b0;
    repeat (2) @(posedge reg_clk);
    if (reg_ack === 1'b1) fail("request left high over the port reset was served again");
    reg_read(REG_THRESHOLD, value);
    set_register_values(model_control, value[1:0], cycle);
    foreach (background[i]) wait_request(background[i]);
    foreach (forwarded[i]) wait_forward(forwarded[i]);

    // Mesh reset while a write is pending: performed after release
    fork
      begin
        reg_write_check(REG_CONTROL, 32'h3c9);
      end
      begin
        repeat (2) @(posedge reg_clk);
        mesh_reset(60, 0);
      end
    join
    set_register_values(12'h3c9, model_threshold, cycle);
    reg_read_check(REG_CONTROL, 32'h3c9, 1'b0, "written across a mesh reset");

    // Accesses in the first cycle after each reset ends
    fork
      mesh_reset(20, 0);
      begin
        @(negedge mesh_rst_n);
        @(posedge mesh_rst_n);
        reg_access(1'b0, REG_THRESHOLD, 32'h0, value, error);
        if (value !== THRESHOLD_RESET || error !== 1'b0)
          fail($sformatf("first read after mesh reset gives 0x%0h error %0b", value, error));
      end
    join
    reg_edge();
    reg_rst_n <= 1'b0;
    reg_edge(2);
    reg_rst_n <= 1'b1;
    reg_access(1'b1, REG_THRESHOLD, 32'd3, value, error, 1'b1);
    if (error !== 1'b0) fail("first write after port reset gives reg_error");
    reg_read_check(REG_THRESHOLD, 32'd3, 1'b0, "first access after port reset");
    wait_init();
    wait_idle(3000, "reg reset");
    check_counters("reg reset");

    // Cold reset alone, with no transaction in flight because the interface allows none, and
    // a register read across it. Only the epoch clears. A request and a forward are sampled
    // at the first edge after the release.
    background.delete();
    forwarded.delete();
    for (int i = 0; i < 6; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'(16 + i % 8), 10'(830 + i), fresh_addr(14));
      Request request = new_request(fresh_addr(14));
      forward.answer = i % 2 ? ANSWER_NACK : ANSWER_DATA;
      issue_forward(forward, cycle + 1);
      issue_request(request, cycle + 1);
      forwarded.push_back(forward);
      background.push_back(request);
    end
    foreach (background[i]) wait_request(background[i]);
    foreach (forwarded[i]) wait_forward(forwarded[i]);
    wait_idle(3000, "before the cold reset");
    fork
      reg_read_check(REG_CONTROL, model_control, 1'b0, "across a cold reset");
      begin
        @(posedge mesh_clk);
        mesh_cold_rst_n <= 1'b0;
        wait_cycles(6);
        mesh_cold_rst_n <= 1'b1;
        epoch = 4'd0;
        released = cycle;
        first = new_request(fresh_addr(14));
        issue_request(first, cycle);
        early = new_forward(OP_PRED_REQ, 5'd24, 10'h1f1, fresh_addr(14));
        issue_forward(early, cycle);
      end
    join
    if (!first.sent || !early.sent || first.t_in > released + 1 || early.t_in > released + 1)
      fail("first request or forward after the cold reset was not sampled at once");
    wait_request(first);
    wait_forward(early);
    reg_read(REG_STATUS, value);
    if (value[27:24] != 4'd0) fail($sformatf("epoch %0d after a cold reset alone", value[27:24]));
    wait_idle(3000, "cold reset");

    // Mesh reset in capture mode, where the synchronizers hold it released. The port must serve
    // accesses while mesh_rst_n is low, and the registers and the epoch must keep their values.
    reg_edge();
    test_mode <= 1'b1;
    reg_edge(2);
    mesh_rst_n <= 1'b0;
    reg_edge(2);
    reg_write_check(REG_CONTROL, 32'h6b7);
    reg_read_check(REG_CONTROL, 32'h6b7, 1'b0, "with mesh_rst_n low in capture mode");
    reg_edge();
    mesh_rst_n <= 1'b1;
    reg_edge(3);
    test_mode <= 1'b0;
    reg_read_check(REG_CONTROL, 32'h6b7, 1'b0, "after a mesh reset in capture mode");
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    check_status_idle("after a mesh reset in capture mode");
    wait_idle(3000, "capture mode");
  endtask

  // Staging faults: every stored bit of a word, double errors, correction off
  task automatic forward_fault(input logic [255:0] data_mask, input logic [20:0] check_mask,
                               input int number);
    Forward forward = new_forward(OP_PRED_REQ, 5'(16 + number % 8), 10'(number % 1024),
                                  fresh_addr(15));
    forward.answer = ANSWER_HOLD;
    forward.ecc_check = 1'b1;
    forward.ecc_beat = number % 2;
    forward.ecc_mask = data_mask;
    forward.ecc_check_mask = check_mask;
    forward.poison0 = number % 7 == 3;
    forward.poison1 = number % 7 == 3;
    issue_forward(forward, cycle + 1);
    while (!forward.snooped) @(posedge mesh_clk);
    cfa_sram_fault::where   = "u_fwd_stage";
    cfa_sram_fault::addr    = int'({forward.entry, 1'(forward.ecc_beat)});
    cfa_sram_fault::mask256 = data_mask;
    cfa_sram_fault::mask21  = check_mask;
    forward.answer = ANSWER_DATA;
    schedule_answer(A_SNOOP, forward.id, cycle + 1);
    wait_forward(forward);
    cfa_sram_fault::where = "";
  endtask

  // Forwards whose beat 0 is read with a double error, one line at a time. The fault moves to
  // the next line only after the faulty word has left the agent, so exactly one read meets it.
  // Training is off, so that the owner table never delays an answer.
  task automatic uncorrectable_stream(input int count);
    Forward waiting [$];
    int issued = 0;
    int armed = 0;
    reg_write_check(REG_CONTROL, 32'hffd);
    while (armed < count || live_forwards() != 0) begin
      if (issued < count && live_forwards() < 24 && inbound[CH_SNP].size() < 2) begin
        Forward forward = new_forward(OP_PRED_REQ, 5'(16 + issued % 8), 10'(issued % 1024),
                                      fresh_addr(27));
        forward.answer = ANSWER_HOLD;
        forward.ecc_check = 1'b1;
        forward.ecc_beat = 0;
        forward.ecc_mask = 256'h1 | (256'h1 << 77);
        forward.ecc_check_mask = '0;
        issue_forward(forward, cycle + 1);
        waiting.push_back(forward);
        issued++;
      end
      if (cfa_sram_fault::where == "" && waiting.size() > 0 && waiting[0].snooped) begin
        Forward forward = waiting.pop_front();
        cfa_sram_fault::where   = "u_fwd_stage";
        cfa_sram_fault::addr    = int'({forward.entry, 1'b0});
        cfa_sram_fault::mask256 = forward.ecc_mask;
        cfa_sram_fault::mask21  = '0;
        forward.answer = ANSWER_DATA;
        schedule_answer(A_SNOOP, forward.id, cycle);
        armed++;
      end
      @(posedge mesh_clk);
    end
    reg_write_check(REG_CONTROL, CONTROL_RESET);
  endtask

  // A line whose two beats sit in the staging output queue is already free, so one line
  // may serve two fills of a batch and the faulty word is read up to twice
  task automatic fill_fault(input logic [255:0] data_mask, input logic [20:0] check_mask,
                            input int word);
    Request batch [$];
    batch_mask = data_mask;
    batch_check_mask = check_mask;
    batch_hits = 0;
    cfa_sram_fault::where   = "u_fill_stage";
    cfa_sram_fault::addr    = word;
    cfa_sram_fault::mask256 = data_mask;
    cfa_sram_fault::mask21  = check_mask;
    for (int i = 0; i < BATCH_LINES; i++) begin
      Request request = new_request(fresh_addr(16));
      request.fill_mode = 1;
      request.latency = 2;
      request.poison0 = i % 9 == 4;
      issue_request(request, cycle + 1);
      batch.push_back(request);
    end
    foreach (batch[i]) while (batch[i].beats_in < 2) @(posedge mesh_clk);
    wait_cycles(20);
    drain_budget[CH_DAT][LOCAL] = 2 * BATCH_LINES;
    drain_enable[CH_DAT][LOCAL] = 1'b1;
    foreach (batch[i]) wait_request(batch[i]);
    while (drain_budget[CH_DAT][LOCAL] != 0) @(posedge mesh_clk);
    drain_enable[CH_DAT][LOCAL] = 1'b0;
    cfa_sram_fault::where = "";
    begin
      ecc_result_t result = ecc_expect('0, 1'b0, data_mask, check_mask, ecc_correct);
      expect_fill_corrected     += result.corrected * batch_hits;
      expect_fill_uncorrectable += result.uncorrectable * batch_hits;
    end
    if (batch_hits > 2)
      fail($sformatf("fill batch with mask %0h/%0h shows %0d faulty flits", data_mask,
                     check_mask, batch_hits));
    fill_fault_hits += batch_hits;
  endtask

  task automatic test_ecc();
    int stride = 8;
    int number = 0;
    void'($value$plusargs("ecc_stride=%d", stride));
    wait_init();

    // Forward buffer: each stored bit, then double errors
    for (int bit_index = 0; bit_index < 277; bit_index++) begin
      logic [255:0] data_mask = '0;
      logic [20:0] check_mask = '0;
      if (bit_index < 256) data_mask[bit_index] = 1'b1;
      else check_mask[bit_index - 256] = 1'b1;
      forward_fault(data_mask, check_mask, number++);
    end
    forward_fault(256'h1 | (256'h1 << 77), '0, number++);
    forward_fault((256'h1 << 130) | (256'h1 << 255), '0, number++);
    forward_fault((256'h1 << 5) | (256'h1 << 140), '0, number++);
    forward_fault(256'h1 << 127, 21'h1 << 18, number++);
    forward_fault('0, 21'h101, number++);
    forward_fault('0, (21'h1 << 9) | (21'h1 << 17), number++);
    forward_fault(256'h1 << 200, 21'h1 << 20, number++);

    // Triple flips: syndromes past the last position in each code, then one that the code
    // takes for a flipped check bit
    forward_fault((256'h1 << 127) | 256'h3, '0, number++);
    forward_fault((256'h1 << 255) | (256'h3 << 128), '0, number++);
    forward_fault(256'h3, 21'h1 << 18, number++);
    forward_fault((256'h1 << 120) | 256'h11, '0, number++);
    forward_fault(256'hb, '0, number++);
    check_counters("forward staging faults");

    // Correction off: single errors pass through, still counted
    reg_write_check(REG_CONTROL, 32'hffb);
    forward_fault(256'h1 << 9, '0, number++);
    forward_fault(256'h1 << 250, '0, number++);
    forward_fault('0, 21'h1 << 18, number++);
    forward_fault('0, 21'h1 << 3, number++);
    forward_fault((256'h1 << 127) | 256'h3, '0, number++);
    forward_fault(256'h3, 21'h1 << 18, number++);
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    check_counters("correction off");

    // Enough uncorrectable words to carry the forward counter into bit 12
    uncorrectable_stream(4100);
    check_counters("uncorrectable stream");

    // Fill buffer: a plug of FILL flits keeps the local class without credit, so that the
    // fills of a batch hold as many fill lines as the tracker allows and the faulty word is
    // read once. Words beyond those lines are never written, so the faulty word is kept
    // among them.
    drain_enable[CH_DAT][LOCAL] = 1'b0;
    for (int i = 0; i < MS_SLOTS / 2; i++) begin
      Request request = new_request(fresh_addr(16));
      issue_request(request, cycle + 1);
      wait_request(request);
    end
    // Single errors are made visible by switching correction off
    reg_write_check(REG_CONTROL, 32'hffb);
    for (int bit_index = 0; bit_index < 256; bit_index += stride)
      fill_fault(256'h1 << bit_index, '0, bit_index % (2 * BATCH_LINES));
    fill_fault('0, 21'h1 << 18, 13);
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    fill_fault(256'h3, '0, 7);
    fill_fault((256'h1 << 128) | (256'h1 << 129), '0, 40);
    fill_fault(256'h1 << 64, 21'h1 << 18, 2 * BATCH_LINES - 1);
    if (fill_fault_hits == 0) fail("no fill batch read its faulty word");
    drain_budget[CH_DAT][LOCAL] = -1;
    drain_enable[CH_DAT][LOCAL] = 1'b1;
    wait_idle(3000, "ecc");
    check_counters("staging faults");
    clear_counters();
    check_counters("after clearing");
  endtask

  // Owner-table fault on one row, seen by lookups that read the macro
  function automatic void table_fault(input logic [39:0] a, input logic [63:0] mask);
    fault_on   = mask != '0;
    fault_bank = bank_of(a);
    fault_set  = set_of(a);
    fault_mask = mask;
    cfa_sram_fault::where  = mask != '0 ? $sformatf("u_bank%0d", bank_of(a)) : "";
    cfa_sram_fault::addr   = int'(set_of(a));
    cfa_sram_fault::mask64 = mask;
  endfunction

  function automatic bit requester_txn_live(input logic [4:0] requester, input logic [9:0] txn);
    foreach (forwards[i]) begin
      if (!forwards[i].done && forwards[i].requester == requester
          && forwards[i].requester_txn == txn)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Forward lines from remote requesters, as fast as the snp_in credits allow. Eight
  // requesters each rotate through all 1,024 transaction IDs, so an ID comes round after 8,192
  // forwards. Within the bounds no forward is that old, and an ID still live when it comes
  // round is a failure.
  int stream_number = 0;

  task automatic forward_stream(input int count);
    int issued = 0;
    longint first = -1;
    while (issued < count) begin
      if (inbound[CH_SNP].size() < 2) begin
        Forward forward;
        logic [4:0] requester = 5'(16 + stream_number % 8);
        logic [9:0] txn = 10'(stream_number / 8);
        if (requester_txn_live(requester, txn))
          fail($sformatf("forward stream: ID %0d/0x%0h comes round while its forward is live",
                         requester, txn));
        forward = new_forward(OP_PRED_REQ, requester, txn, fresh_addr(28));
        issue_forward(forward, cycle + 1);
        if (first < 0) first = cycle;
        issued++;
        stream_number = (stream_number + 1) % 8192;
      end
      @(posedge mesh_clk);
    end
    if (count >= 1000)
      $display("forward stream: %0d lines in %0d cycles, %0.2f cycles per line", count,
               cycle - first, real'(cycle - first) / real'(count));
    wait_idle(3000, "forward stream");
  endtask

  // One requester reuses one transaction ID for each next forward, sent in the cycle after it
  // has sampled the last answer of the previous one, which is the earliest that the interface
  // allows. The answers alternate between DATA and NACK.
  task automatic txn_reuse(input int count);
    Forward previous = null;
    for (int i = 0; i < count; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'd21, 10'h155, fresh_addr(29));
      forward.answer = i % 2 ? ANSWER_NACK : ANSWER_DATA;
      forward.latency = 1;
      while (previous != null && !previous.done) @(posedge mesh_clk);
      issue_forward(forward, cycle + 1);
      previous = forward;
    end
    wait_forward(previous);
    wait_idle(3000, "transaction ID reuse");
  endtask

  // Counter saturation. A single-bit fault on every word that the forward buffer reads makes
  // each forwarded line count two corrected words. Training is off, so that no update is
  // dropped and counted on the way.
  task automatic counter_saturation();
    reg_write_check(REG_CONTROL, 32'hffd);
    cfa_sram_fault::where         = "u_fwd_stage";
    cfa_sram_fault::every_address = 1'b1;
    cfa_sram_fault::mask256       = 256'h1 << 100;
    cfa_sram_fault::mask21        = '0;

    // One word short of the limit, then one line across it
    forward_stream(32767);
    expect_fwd_corrected = 65534;
    check_counters("one below saturation");
    forward_stream(1);
    expect_fwd_corrected = 65535;
    check_counters("saturated");

    // Further events leave it at the limit
    forward_stream(200);
    check_counters("held saturated");

    // Any write clears it, and counting starts again
    reg_write_check(REG_FWD_CORRECTED, 32'h0);
    expect_fwd_corrected = 0;
    check_counters("cleared after saturation");
    forward_stream(10);
    expect_fwd_corrected = 20;
    check_counters("counting after the clear");

    cfa_sram_fault::where         = "";
    cfa_sram_fault::every_address = 1'b0;
    reg_write_check(REG_CONTROL, CONTROL_RESET);
  endtask

  // Every register, bad addresses, counters, the control bits at work
  task automatic test_regs();
    logic [31:0] patterns [$] = '{32'h0, 32'hffff_ffff, 32'h1, 32'h2, 32'h4, 32'h8,
                                  32'hffff_fff0, 32'h5, 32'ha, 32'h550, 32'haa0,
                                  32'hffff_f00f, 32'h0000_f000, 32'h0000_0f7f};
    logic [7:0] bad [$] = '{8'h0a, 8'h0b, 8'h0f, 8'h10, 8'h3c, 8'h55, 8'h80, 8'haa, 8'hfe,
                            8'hff};
    logic [39:0] line;
    logic [39:0] other;
    logic [39:0] empty;
    Request held [$];
    Forward served [$];
    int dropped_seen = 0;
    logic [39:0] victim;
    logic [39:0] replaced;
    logic [39:0] kept;
    logic [39:0] cleared;
    wait_init();

    // Reset values
    reg_read_check(REG_CONTROL, CONTROL_RESET);
    reg_read_check(REG_THRESHOLD, THRESHOLD_RESET);
    check_status_idle("reset");
    check_counters("reset");

    // Writable bits
    foreach (patterns[i]) begin
      reg_write_check(REG_CONTROL, patterns[i]);
      reg_read_check(REG_CONTROL, patterns[i] & CONTROL_MASK);
      reg_write_check(REG_THRESHOLD, patterns[i]);
      reg_read_check(REG_THRESHOLD, patterns[i] & THRESHOLD_MASK);
    end
    for (int bank = 0; bank < 8; bank++) begin
      reg_write_check(REG_CONTROL, 32'h10 << bank);
      reg_read_check(REG_CONTROL, 32'h10 << bank, 1'b0, "one bank enabled");
      reg_write_check(REG_CONTROL, ~(32'h10 << bank));
      reg_read_check(REG_CONTROL, CONTROL_MASK & ~(32'h10 << bank), 1'b0, "one bank disabled");
    end
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);

    // Read-only status and unused addresses
    reg_write_check(REG_STATUS, 32'hffff_ffff, 1'b1);
    check_status_idle("status write");
    foreach (bad[i]) begin
      reg_write_check(bad[i], 32'hffff_ffff, 1'b1);
      reg_read_check(bad[i], 32'h0, 1'b1);
    end
    reg_read_check(REG_CONTROL, CONTROL_RESET, 1'b0, "after bad writes");

    // Threshold and prediction enable
    // A predicted fill comes from the owner and raises the confidence by one
    line = fresh_addr(17);
    train_line(line, 5'd12, 1);
    expect_lookup(line, -1, "confidence 1, threshold 2");
    reg_write_check(REG_THRESHOLD, 32'd1);
    expect_lookup(line, 12, "confidence 1, threshold 1");
    reg_write_check(REG_THRESHOLD, 32'd3);
    expect_lookup(line, -1, "confidence 2, threshold 3");
    reg_write_check(REG_THRESHOLD, 32'd2);
    expect_lookup(line, 12, "confidence 2, threshold 2");
    reg_write_check(REG_THRESHOLD, 32'd3);
    expect_lookup(line, 12, "confidence 3, threshold 3");
    reg_write_check(REG_THRESHOLD, 32'd0);
    expect_lookup(line, 12, "threshold 0");
    reg_write_check(REG_CONTROL, 32'hffe);
    expect_lookup(line, -1, "prediction off");
    reg_write_check(REG_CONTROL, CONTROL_RESET & ~(32'h10 << bank_of(line)));
    expect_lookup(line, -1, "bank prediction off");
    reg_write_check(REG_CONTROL, 32'h10 << bank_of(line) | 32'hf);
    expect_lookup(line, 12, "own bank alone enabled");
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    reg_write_check(REG_THRESHOLD, 32'd1);

    // Training enable
    other = fresh_addr(17);
    reg_write_check(REG_CONTROL, 32'hffd);
    train_line(other, 5'd13, 1);
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    expect_lookup(other, -1, "training off");
    train_line(other, 5'd13, 1);
    expect_lookup(other, 13, "training on");

    // Push the trained rows out of the write line buffer
    for (int i = 0; i < 10; i++) train_line(fresh_addr(18), 5'd3, 1);

    // Parity: an empty row, a trained row, then parity checking off
    empty = fresh_addr(17);
    table_fault(empty, 64'h20);
    expect_lookup(empty, -1, "parity error on an empty row");
    table_fault(line, 64'h1);
    expect_lookup(line, -1, "parity error on a trained row");
    table_fault(line, 64'h1_0000_0000);
    expect_lookup(line, -1, "parity error in way 1");
    reg_write_check(REG_CONTROL, 32'hff7);
    table_fault(line, 64'h1);
    expect_lookup(line, 12, "parity off");
    table_fault(other, 64'(5'(13 ^ SELF)) << 3);
    expect_lookup(other, -1, "table names this agent");
    table_fault(line, '0);
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    check_counters("parity");

    // Updates with parity checking on: a bad way counts as empty, and is cleared
    victim = addr_in_set(3'd5, 8'd210, 24'h5001);
    replaced = addr_in_set(3'd5, 8'd210, 24'h5002);
    kept = addr_in_set(3'd2, 8'd200, 24'h5003);
    cleared = addr_in_set(3'd2, 8'd200, 24'h5004);
    train_line(victim, 5'd14, 2);
    train_line(kept, 5'd14, 1);
    train_line(cleared, 5'd15, 1);
    for (int i = 0; i < 10; i++) train_line(fresh_addr(18), 5'd3, 1);
    table_fault(victim, 64'h1);
    train_line(replaced, 5'd15, 1);
    table_fault(kept, 64'h1_0000_0000);
    train_line(kept, 5'd14, 1);
    table_fault(kept, '0);
    expect_lookup(victim, -1, "bad way taken as the victim");
    expect_lookup(replaced, 15, "update into a bad way");
    expect_lookup(cleared, -1, "bad way cleared by an update");
    expect_lookup(kept, 14, "good way beside a bad one");
    check_counters("parity on updates");

    // Counters clear on any write
    reg_write_check(REG_PARITY_ERRORS, 32'h0);
    expect_parity = 0;
    check_counters("cleared parity");

    // Updates meeting a long burst of lookups. The training FIFO fills, and a forward
    // tracker update that arrives beside a NACK update with one place left is dropped.
    // Which ones are lost depends on the cycle, so every served line is probed afterwards.
    reg_write_check(REG_THRESHOLD, 32'd2);
    for (int i = 0; i < 8; i++) begin
      Request request;
      logic [39:0] a = addr_in_set(3'(i), 8'(100 + i), 24'(7000 + i));
      train_line(a, 5'd12, 2);
      request = new_request(a);
      request.pred_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1);
      held.push_back(request);
    end
    foreach (held[i]) while (!held[i].pred_seen) @(posedge mesh_clk);
    for (int i = 0; i < 8; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'(16 + i), 10'(500 + i),
                                    addr_in_set(3'(i), 8'(120 + i), 24'(7100 + i)));
      forward.answer = ANSWER_HOLD;
      issue_forward(forward, cycle + 1 + i);
      served.push_back(forward);
    end
    foreach (served[i]) while (!served[i].snooped) @(posedge mesh_clk);
    wait_cycles(10);
    begin
      longint start = cycle + 4;
      for (int i = 0; i < 24; i++) begin
        Request request = new_request(fresh_addr(20));
        request.latency = 40;
        issue_request(request, start);
      end
      foreach (held[i]) begin
        held[i].pred_answer = ANSWER_NACK;
        send_in(CH_RSP, rsp_flit(OP_NACK, SELF, 5'd12, held[i].txn, held[i].addr),
                start + 8 + i, K_OWNER_NACK, held[i].id);
      end
      foreach (served[i]) begin
        served[i].answer = ANSWER_DATA;
        schedule_answer(A_SNOOP, served[i].id, start + 6);
      end
    end
    foreach (served[i]) begin
      while (served[i].update == null && !served[i].done) @(posedge mesh_clk);
      if (served[i].update != null) served[i].update.uncertain = 1'b1;
    end
    wait_idle(4000, "dropped updates");

    // Request tracker updates always enter the FIFO
    foreach (held[i]) expect_lookup(held[i].addr, -1, "NACK in a lookup burst");

    // Served lines: predicted when their update landed, else counted as dropped
    reg_write_check(REG_THRESHOLD, 32'd1);
    foreach (served[i]) begin
      Request probe = new_request(served[i].addr);
      RowHistory history = history_of(served[i].addr);
      probe.pred_answer = ANSWER_HOLD;
      probe.home_answer = ANSWER_HOLD;
      issue_request(probe, cycle + 1);
      while (!probe.decided) @(posedge mesh_clk);
      if (served[i].update == null) fail("served forward raised no update");
      else if (probe.owner == int'(served[i].requester)) begin
        served[i].update.uncertain = 1'b0;
        served[i].update.finish = cycle;
      end else if (probe.owner < 0) begin
        history.updates.delete(history.updates.size() - 1);
        dropped_seen++;
      end else fail($sformatf("served line 0x%0h predicted at agent %0d", served[i].addr,
                              probe.owner));
      release_answer(probe);
      wait_request(probe);
      wait_settled(served[i].addr);
    end
    $display("updates dropped in the lookup burst: %0d of %0d served", dropped_seen,
             served.size());
    if (dropped_seen == 0) fail("no update was dropped in the lookup burst");
    expect_dropped += dropped_seen;
    reg_write_check(REG_THRESHOLD, 32'd2);
    check_counters("dropped updates");
    clear_counters();
    check_counters("cleared");
    counter_saturation();
    check_status_idle("regs");
  endtask

  // Mixed traffic against the model
  task automatic test_random();
    logic [39:0] pool [$];
    int agents [$] = '{3, 12, 20, 27};
    int forward_txn = 0;
    for (int i = 0; i < 40; i++) pool.push_back(fresh_addr(21));
    $display("random traffic, seed %0d, first draw %0d", seed, rand_range(0, 999999));
    wait_init();
    reg_write_check(REG_THRESHOLD, 32'(rand_range(1, 2)));
    drain_stall_pct = 15;
    for (int step = 0; step < 5000; step++) begin
      int roll = rand_range(1, 100);
      if (roll <= 30 && live_requests() < 28 && inbound[CH_REQ].size() < 3) begin
        logic [39:0] a = pool[rand_range(0, pool.size() - 1)];
        if (!address_busy(a)) begin
          Request request = new_request(a);
          int source = rand_range(0, 9);
          request.home_source = source < 4 ? -1 : source < 9 ? agents[source % 4] : int'(SELF);
          request.pred_answer = rand_range(1, 10) <= 3 ? ANSWER_NACK : ANSWER_DATA;
          request.latency = rand_range(2, 40);
          request.poison0 = rand_range(1, 30) == 1;
          issue_request(request, cycle + 1);
        end
      end else if (roll <= 45 && live_forwards() < 24 && inbound[CH_SNP].size() < 3) begin
        logic [39:0] a = pool[rand_range(0, pool.size() - 1)];
        if (!forward_address_busy(a)) begin
          Forward forward = new_forward(rand_range(0, 2) == 0 ? OP_HOME_FWD : OP_PRED_REQ,
                                        5'(agents[rand_range(0, 3)] + 1),
                                        10'(forward_txn++), a);
          forward.answer = rand_range(1, 4) == 1 ? ANSWER_NACK : ANSWER_DATA;
          forward.latency = rand_range(1, 20);
          forward.poison1 = rand_range(1, 30) == 1;
          issue_forward(forward, cycle + 1);
        end
      end
      @(posedge mesh_clk);
    end
    wait_idle(10000, "random");
    check_counters("random");
    check_status_idle("random");
  endtask

  // Misses beyond the fill lines, at a tracker depth of 48. Above 32 entries the two beats
  // of a line must arrive back to back, beat 0 first, so the interleaved order of
  // murphi_r11_fill_by_line.txt runs in the races run, at depths up to 32, instead.
  task automatic test_depth48();
    Request batch [$];
    line_order = 1'b1;
    wait_init();
    for (int i = 0; i < TRACKER_DEPTH; i++) begin
      Request request = new_request(fresh_addr(22));
      request.home_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1);
      batch.push_back(request);
    end
    foreach (batch[i]) while (!batch[i].home_seen) @(posedge mesh_clk);
    wait_cycles(20);
    reg_read_check(REG_STATUS, status_word(1'b0, TRACKER_DEPTH, 0), 1'b0,
                   "tracker full of misses");
    drain_enable[CH_DAT][NETWORK] = 1'b0;
    for (int i = 0; i < 16; i++) begin
      Forward forward = new_forward(OP_PRED_REQ, 5'd20, 10'(i), fresh_addr(23));
      issue_forward(forward, cycle + 1);
    end
    foreach (batch[i]) release_answer(batch[i]);
    foreach (batch[i]) wait_request(batch[i], 6000);
    drain_enable[CH_DAT][NETWORK] = 1'b1;
    wait_idle(5000, "depth 48");
    check_status_idle("depth 48");
  endtask

  // Lines with confident entries in every bank. The owner of a bank's lines is 12 plus the
  // bank, and lines[8 * i + bank] is the i-th line of a bank.
  int bank_predicted [8];
  int bank_home [8];

  function automatic int bank_owner(input int bank);
    return 12 + bank;
  endfunction

  function automatic logic [31:0] control_word(input logic [7:0] banks,
                                               input logic [3:0] low = 4'hf);
    return {20'd0, banks, low};
  endfunction

  // Two passes take each row to confidence 2, from the owner's cache through home
  task automatic train_confident(input int per_bank, input int first_set,
                                 ref logic [39:0] lines [$]);
    lines.delete();
    for (int i = 0; i < per_bank; i++)
      for (int bank = 0; bank < 8; bank++)
        lines.push_back(addr_in_set(3'(bank), 8'(first_set + i),
                                    24'(9000 + 8 * (first_set + i) + bank)));
    for (int pass = 0; pass < 2; pass++) begin
      foreach (lines[i]) begin
        Request request = new_request(lines[i]);
        request.home_source = bank_owner(int'(bank_of(lines[i])));
        issue_request(request, cycle + 1 + 3 * i);
      end
      wait_idle(8000, "training confident lines");
      wait_cycles(SETTLE + 10);
    end
  endtask

  // One lookup of each line, spaced cycles apart, counted by bank. Home answers from the
  // owner's cache, so that a row keeps its owner whichever way the lookup went.
  task automatic bank_round(ref logic [39:0] lines [$], input int spacing, input string what);
    Request round [$];
    for (int bank = 0; bank < 8; bank++) begin
      bank_predicted[bank] = 0;
      bank_home[bank] = 0;
    end
    foreach (lines[i]) begin
      Request request = new_request(lines[i]);
      request.home_source = bank_owner(int'(bank_of(lines[i])));
      request.latency = rand_range(4, 12);
      issue_request(request, cycle + 1 + spacing * i);
      round.push_back(request);
    end
    foreach (round[i]) wait_request(round[i]);
    foreach (round[i]) begin
      int bank = int'(bank_of(round[i].addr));
      if (predicted(round[i])) begin
        bank_predicted[bank]++;
        if (round[i].owner != bank_owner(bank) || !round[i].pred_seen || !round[i].notice_seen
            || round[i].home_seen)
          fail($sformatf("%s: predicted lookup of 0x%0h in bank %0d sent PRED_REQ %0b to %0d, NOTICE %0b, HOME_REQ %0b",
                         what, round[i].addr, bank, round[i].pred_seen, round[i].owner,
                         round[i].notice_seen, round[i].home_seen));
      end else begin
        bank_home[bank]++;
        if (!round[i].home_seen)
          fail($sformatf("%s: lookup of 0x%0h sent no request", what, round[i].addr));
      end
    end
    wait_idle(3000, what);
    wait_cycles(SETTLE);
  endtask

  task automatic expect_banks(input logic [7:0] predicting, input int per_bank,
                              input string what);
    for (int bank = 0; bank < 8; bank++) begin
      int expected = predicting[bank] ? per_bank : 0;
      if (bank_predicted[bank] != expected || bank_home[bank] != per_bank - expected)
        fail($sformatf("%s: bank %0d predicted %0d and went home %0d, expected %0d and %0d",
                       what, bank, bank_predicted[bank], bank_home[bank], expected,
                       per_bank - expected));
    end
  endtask

  // Each bank disabled alone under lookups to every bank, with a parity error and training in
  // the disabled bank
  task automatic test_bank_disable();
    logic [39:0] lines [$];
    logic [39:0] parity_lines [$];
    logic [39:0] moved_lines [$];
    logic [31:0] parity_before;
    logic [31:0] parity_after;
    wait_init();
    train_confident(4, 20, lines);
    train_confident(1, 60, parity_lines);
    train_confident(1, 70, moved_lines);
    bank_round(lines, 1, "every bank enabled");
    expect_banks(8'hff, 4, "every bank enabled");

    for (int bank = 0; bank < 8; bank++) begin
      logic [7:0] enabled = ~(8'h1 << bank);
      string what = $sformatf("bank %0d disabled", bank);
      reg_write_check(REG_CONTROL, control_word(enabled));
      for (int pass = 0; pass < 2; pass++) begin
        bank_round(lines, 1, what);
        expect_banks(enabled, 4, what);
      end

      // A parity error in the disabled bank is counted
      if (in_line_buffer(parity_lines[bank]))
        fail($sformatf("%s: parity line still in the write line buffer", what));
      reg_read(REG_PARITY_ERRORS, parity_before);
      table_fault(parity_lines[bank], 64'h1);
      expect_lookup(parity_lines[bank], -1, {what, ", parity error"});
      expect_lookup(parity_lines[bank], -1, {what, ", parity error"});
      table_fault(parity_lines[bank], '0);
      reg_read(REG_PARITY_ERRORS, parity_after);
      if (parity_after != parity_before + 2)
        fail($sformatf("%s: PARITY_ERRORS went from %0d to %0d over two faulty lookups", what,
                       parity_before, parity_after));

      // The disabled bank is trained: a new owner replaces the old one, and predicts once the
      // bank is enabled again
      for (int pass = 0; pass < 2; pass++) begin
        Request request = new_request(moved_lines[bank]);
        request.home_source = 20 + bank;
        issue_request(request, cycle + 1);
        wait_request(request);
        if (predicted(request)) fail($sformatf("%s: lookup of the moved line predicted", what));
        wait_settled(moved_lines[bank]);
      end
      reg_write_check(REG_CONTROL, CONTROL_RESET);
      expect_lookup(moved_lines[bank], 20 + bank, {what, ", trained while disabled"});
    end

    bank_round(lines, 1, "every bank enabled again");
    expect_banks(8'hff, 4, "every bank enabled again");
    wait_idle(3000, "bank disable");
    check_counters("bank disable");
    check_status_idle("bank disable");
  endtask

  // predict_en against the bank enables
  task automatic test_bank_global();
    logic [39:0] lines [$];
    wait_init();
    train_confident(4, 30, lines);
    bank_round(lines, 1, "every bank enabled");
    expect_banks(8'hff, 4, "every bank enabled");
    reg_write_check(REG_CONTROL, control_word(8'hff, 4'he));
    bank_round(lines, 1, "predict_en clear, every bank enabled");
    expect_banks(8'h00, 4, "predict_en clear, every bank enabled");
    reg_write_check(REG_CONTROL, control_word(8'h00, 4'hf));
    bank_round(lines, 1, "predict_en set, every bank disabled");
    expect_banks(8'h00, 4, "predict_en set, every bank disabled");
    reg_write_check(REG_CONTROL, control_word(8'h00, 4'he));
    bank_round(lines, 1, "predict_en clear, every bank disabled");
    expect_banks(8'h00, 4, "predict_en clear, every bank disabled");
    reg_write_check(REG_CONTROL, CONTROL_RESET);
    bank_round(lines, 1, "every bank enabled again");
    expect_banks(8'hff, 4, "every bank enabled again");
    check_counters("bank global");
    check_status_idle("bank global");
  endtask

  // A write of one bank's enable bit lands at edge W while lookups of that bank are captured
  // one per cycle around it. A lookup captured at edge s is in L3 from s+3 to s+4, so one
  // captured at W-4 or earlier takes the old value and one captured at W-3 or later the new.
  localparam int SWEEP_LOOKUPS = 16;
  localparam int SWEEP_LEAD    = 10;

  function automatic string from_landing(input longint edge_number, input longint landing);
    if (edge_number >= landing) return $sformatf("W+%0d", edge_number - landing);
    return $sformatf("W-%0d", landing - edge_number);
  endfunction

  task automatic landing_sweep(ref logic [39:0] lines [$], input int bank,
                               input logic [7:0] new_banks, input string what);
    Request sweep [$];
    logic [7:0] old_banks = model_control[11:4];
    bit seen [4];
    longint first;
    longint landing;
    int landings;
    real phase;
    for (int i = 0; i < 4; i++) seen[i] = 1'b0;

    // The write is raised at the next reg_clk edge and starts at the one after
    @(posedge reg_clk);
    first = cycle + SWEEP_LEAD;
    for (int i = 0; i < SWEEP_LOOKUPS; i++) begin
      Request request = new_request(lines[8 * i + bank]);
      request.latency = 30;
      issue_request(request, first + i);
      sweep.push_back(request);
    end
    landings = landing_count;
    reg_write_check(REG_CONTROL, control_word(new_banks));
    if (landing_count != landings + 1) begin
      fail($sformatf("%s: write start not seen", what));
      return;
    end
    landing = landing_edge;
    phase = start_phase;
    foreach (sweep[i]) wait_request(sweep[i]);

    foreach (sweep[i]) begin
      longint captured = sweep[i].t_in + 1;
      bit takes_new = captured >= landing - 3;
      bit expected = takes_new ? new_banks[bank] : old_banks[bank];
      if (sweep[i].t_out - sweep[i].t_in != LOOKUP_LATENCY)
        fail($sformatf("%s: lookup captured at %s took %0d cycles", what,
                       from_landing(captured, landing), sweep[i].t_out - sweep[i].t_in));
      else if (captured - landing >= -5 && captured - landing <= -2)
        seen[captured - landing + 5] = 1'b1;
      if (predicted(sweep[i]) != expected)
        fail($sformatf("%s: lookup captured at %s (L3 from %s) %s, the %s value predicts %0b",
                       what, from_landing(captured, landing), from_landing(captured + 3, landing),
                       predicted(sweep[i]) ? "predicted" : "went home",
                       takes_new ? "new" : "old", expected));
    end
    for (int i = 0; i < 4; i++)
      if (!seen[i]) fail($sformatf("%s: no lookup captured at W-%0d", what, 5 - i));
    $display("%s: start %0.3f ns after a mesh_clk edge, W = edge %0d, lookups captured from %s to %s",
             what, phase, landing, from_landing(sweep[0].t_in + 1, landing),
             from_landing(sweep[SWEEP_LOOKUPS - 1].t_in + 1, landing));
    wait_idle(3000, what);
    wait_cycles(SETTLE);
  endtask

  task automatic test_bank_landing();
    logic [39:0] lines [$];
    wait_init();
    train_confident(SWEEP_LOOKUPS, 40, lines);
    for (int bank = 0; bank < 8; bank++) begin
      landing_sweep(lines, bank, ~(8'h1 << bank), $sformatf("bank %0d cleared", bank));
      landing_sweep(lines, bank, 8'hff, $sformatf("bank %0d set", bank));
    end
    check_counters("bank landing");
    check_status_idle("bank landing");
  endtask

  // The field over each reset alone, with an access in the first cycle after it ends
  task automatic test_bank_reset();
    logic [39:0] lines [$];
    Request held [$];
    logic [31:0] value;
    logic error;
    wait_init();
    train_confident(4, 80, lines);

    // Port reset in mid-traffic leaves the field
    reg_write_check(REG_CONTROL, control_word(8'ha5));
    fork
      bank_round(lines, 2, "across a port reset");
      begin
        wait_cycles(10);
        reg_edge();
        reg_rst_n <= 1'b0;
        reg_edge(3);
        reg_rst_n <= 1'b1;
        reg_access(1'b0, REG_CONTROL, 32'h0, value, error, 1'b1);
        if (value !== control_word(8'ha5) || error !== 1'b0)
          fail($sformatf("first read after a port reset gives 0x%0h error %0b", value, error));
      end
    join
    expect_banks(8'ha5, 4, "across a port reset");
    bank_round(lines, 1, "after a port reset");
    expect_banks(8'ha5, 4, "after a port reset");

    // Mesh reset in mid-traffic sets every bank enable again
    reg_write_check(REG_CONTROL, control_word(8'h3c));
    for (int bank = 0; bank < 8; bank++) begin
      Request request = new_request(lines[bank]);
      request.pred_answer = ANSWER_HOLD;
      request.home_answer = ANSWER_HOLD;
      issue_request(request, cycle + 1 + bank);
    end
    start_abandoned_traffic(30, held);
    fork
      mesh_reset(20, 0);
      begin
        @(negedge mesh_rst_n);
        @(posedge mesh_rst_n);
        reg_access(1'b0, REG_CONTROL, 32'h0, value, error);
        if (value !== CONTROL_RESET || error !== 1'b0)
          fail($sformatf("first read after a mesh reset gives 0x%0h error %0b", value, error));
      end
    join
    wait_init();
    wait_idle(3000, "mesh reset");
    train_confident(4, 80, lines);
    bank_round(lines, 1, "after a mesh reset");
    expect_banks(8'hff, 4, "after a mesh reset");

    // Cold reset alone, with nothing in flight, clears the epoch and leaves the field
    reg_write_check(REG_CONTROL, control_word(8'h5a));
    if (epoch == 4'd0) fail("epoch already 0 before the cold reset");
    @(posedge mesh_clk);
    mesh_cold_rst_n <= 1'b0;
    wait_cycles(20);
    mesh_cold_rst_n <= 1'b1;
    epoch = 4'd0;
    reg_access(1'b0, REG_CONTROL, 32'h0, value, error);
    if (value !== control_word(8'h5a) || error !== 1'b0)
      fail($sformatf("first read after a cold reset gives 0x%0h error %0b", value, error));
    check_status_idle("after a cold reset");
    bank_round(lines, 1, "after a cold reset");
    expect_banks(8'h5a, 4, "after a cold reset");

    // Mesh and cold reset together in mid-traffic
    reg_write_check(REG_CONTROL, control_word(8'h81, 4'h7));
    held.delete();
    start_abandoned_traffic(31, held);
    fork
      mesh_reset(20, 0, 1'b1, 1);
      begin
        @(negedge mesh_rst_n);
        @(posedge mesh_rst_n);
        reg_access(1'b0, REG_CONTROL, 32'h0, value, error);
        if (value !== CONTROL_RESET || error !== 1'b0)
          fail($sformatf("first read after a power-up reset gives 0x%0h error %0b", value,
                         error));
      end
    join
    wait_init();
    wait_idle(3000, "power-up reset");
    check_status_idle("after a power-up reset");
    train_confident(4, 80, lines);
    bank_round(lines, 1, "after a power-up reset");
    expect_banks(8'hff, 4, "after a power-up reset");
    check_counters("bank reset");
  endtask

  // The sign-off takes at most twelve runs, so the bank enable tests follow
  // other runs, each from a fresh power-up.
  task automatic then_fresh(input string name);
    wait_idle(3000, name);
    power_up(1);
  endtask

  // Run
  // Each test runs in an initial block of its own, started by its step. With every test called from
  // one block, the simulator built a single routine of half a million lines, which the C++
  // compiler had not finished after 25 minutes.
  typedef enum int {
    STEP_NONE,
    STEP_WORKLOAD,
    STEP_LOOKUP_BURST,
    STEP_FORWARD_BURST,
    STEP_RACES,
    STEP_NACK,
    STEP_TWO_AGENTS,
    STEP_MESH_RESET,
    STEP_REG_RESET,
    STEP_ECC,
    STEP_REGS,
    STEP_RANDOM,
    STEP_DEPTH48,
    STEP_BANK_DISABLE,
    STEP_BANK_GLOBAL,
    STEP_BANK_LANDING,
    STEP_BANK_RESET
  } step_t;

  step_t active_test = STEP_NONE;

  task automatic run_test(input step_t step);
    active_test = step;
    wait (active_test == STEP_NONE);
  endtask

  initial begin
    for (int i = 0; i < 64; i++) entry_owner[i] = -1;
    for (int i = 0; i < FWD_DEPTH; i++) forward_owner[i] = -1;
    set_register_values(CONTROL_RESET[11:0], THRESHOLD_RESET[1:0], 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up(test_name == "mesh_reset" ? 0 : 1);
    case (test_name)
      "workload":      run_test(STEP_WORKLOAD);
      "lookup_burst":  run_test(STEP_LOOKUP_BURST);
      "forward_burst": run_test(STEP_FORWARD_BURST);
      "races":         run_test(STEP_RACES);
      "nack":          run_test(STEP_NACK);
      "two_agents":    run_test(STEP_TWO_AGENTS);
      "mesh_reset":    run_test(STEP_MESH_RESET);
      "reg_reset": begin
        run_test(STEP_REG_RESET);
        then_fresh("bank_reset");
        run_test(STEP_BANK_RESET);
      end
      "ecc":           run_test(STEP_ECC);
      "regs": begin
        run_test(STEP_REGS);
        then_fresh("bank_disable");
        run_test(STEP_BANK_DISABLE);
        then_fresh("bank_global");
        run_test(STEP_BANK_GLOBAL);
        then_fresh("bank_landing");
        run_test(STEP_BANK_LANDING);
      end
      "random":        run_test(STEP_RANDOM);
      "depth48":       run_test(STEP_DEPTH48);
      "bank_disable":  run_test(STEP_BANK_DISABLE);
      "bank_global":   run_test(STEP_BANK_GLOBAL);
      "bank_landing":  run_test(STEP_BANK_LANDING);
      "bank_reset":    run_test(STEP_BANK_RESET);
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Tests
  initial forever begin
    wait (active_test == STEP_WORKLOAD);
    test_workload();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_LOOKUP_BURST);
    test_lookup_burst();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_FORWARD_BURST);
    test_forward_burst();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_RACES);
    test_races();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_NACK);
    test_nack();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_TWO_AGENTS);
    test_two_agents();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_MESH_RESET);
    test_mesh_reset();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_REG_RESET);
    test_reg_reset();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_ECC);
    test_ecc();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_REGS);
    test_regs();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_RANDOM);
    test_random();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_DEPTH48);
    test_depth48();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_BANK_DISABLE);
    test_bank_disable();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_BANK_GLOBAL);
    test_bank_global();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_BANK_LANDING);
    test_bank_landing();
    active_test = STEP_NONE;
  end

  initial forever begin
    wait (active_test == STEP_BANK_RESET);
    test_bank_reset();
    active_test = STEP_NONE;
  end

  // Watchdog
  initial begin
    longint limit = 400000;
    void'($value$plusargs("max_cycles=%d", limit));
    while (cycle < limit) @(posedge mesh_clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    report_open();
    finish_run();
  end

endmodule
