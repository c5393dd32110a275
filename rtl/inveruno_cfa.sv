// Inveruno-CFA, the owner-prediction coherent forwarding agent of one mesh stop
module inveruno_cfa
  import cfa_pkg::*;
#(
  parameter int TRACKER_DEPTH = 24
) (
  // Mesh request channel
  input  logic               mesh_req_in_valid,
  input  logic [REQ_W-1:0]   mesh_req_in_flit,
  output logic               mesh_req_in_credit,
  output logic               mesh_req_out_valid,
  output logic [REQ_W-1:0]   mesh_req_out_flit,
  input  logic               mesh_req_out_credit,

  // Mesh snoop channel
  input  logic               mesh_snp_in_valid,
  input  logic [SNP_W-1:0]   mesh_snp_in_flit,
  output logic               mesh_snp_in_credit,
  output logic               mesh_snp_out_valid,
  output logic [SNP_W-1:0]   mesh_snp_out_flit,
  input  logic [1:0]         mesh_snp_out_credit,

  // Mesh response channel
  input  logic               mesh_rsp_in_valid,
  input  logic [RSP_W-1:0]   mesh_rsp_in_flit,
  output logic               mesh_rsp_in_credit,
  output logic               mesh_rsp_out_valid,
  output logic [RSP_W-1:0]   mesh_rsp_out_flit,
  input  logic               mesh_rsp_out_credit,

  // Mesh data channel
  input  logic               mesh_dat_in_valid,
  input  logic [DAT_W-1:0]   mesh_dat_in_flit,
  output logic               mesh_dat_in_credit,
  output logic               mesh_dat_out_valid,
  output logic [DAT_W-1:0]   mesh_dat_out_flit,
  input  logic [1:0]         mesh_dat_out_credit,

  // Mesh stop
  input  logic [AGENT_W-1:0] mesh_agent_id,
  input  logic               mesh_clk,
  input  logic               mesh_rst_n,
  input  logic               mesh_cold_rst_n,

  // Register port
  input  logic               reg_clk,
  input  logic               reg_rst_n,
  input  logic               reg_req,
  input  logic               reg_write,
  input  logic [7:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic               reg_ack,
  output logic               reg_error,
  output logic [31:0]        reg_rdata,

  // Scan
  input  logic               scan_en,
  input  logic               test_mode,
  // The scan inputs are stitched to the chains in the layout, so nothing in RTL reads them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]        scan_out
);

  // Resets
  logic mesh_rst;
  logic cold_rst;
  logic reg_rst;

  cfa_reset_sync u_mesh_reset_sync (
    .clk       (mesh_clk),
    .rst_n_in  (mesh_rst_n),
    .test_mode (test_mode),
    .rst_out   (mesh_rst)
  );

  cfa_reset_sync u_cold_reset_sync (
    .clk       (mesh_clk),
    .rst_n_in  (mesh_cold_rst_n),
    .test_mode (test_mode),
    .rst_out   (cold_rst)
  );

  cfa_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out   (reg_rst)
  );

  // The register port learns of a mesh reset from the pin, at once, so that it never sees an
  // acknowledge from before the reset without the reset itself.
  logic mesh_rst_on_reg;

  cfa_reset_sync u_mesh_reset_reg_sync (
    .clk       (reg_clk),
    .rst_n_in  (mesh_rst_n),
    .test_mode (test_mode),
    .rst_out   (mesh_rst_on_reg)
  );

  assign scan_out = '0;

  // Agent ID strap, registered once at the pins
  logic [AGENT_W-1:0] agent_id;

  always_ff @(posedge mesh_clk) begin
    agent_id <= mesh_agent_id;
  end

  // Receivers
  logic             req_head_valid;
  logic [REQ_W-1:0] req_head_flit;
  logic             req_head_ready;
  logic             snp_head_valid;
  logic [SNP_W-1:0] snp_head_flit;
  logic             snp_head_ready;
  logic             rsp_head_valid;
  logic [RSP_W-1:0] rsp_head_flit;
  logic             dat_head_valid;
  logic [DAT_W-1:0] dat_head_flit;
  logic             dat_head_ready;

  cfa_chan_rx #(.WIDTH(REQ_W), .DEPTH(REQ_RX_DEPTH)) u_req_rx (
    .clk       (mesh_clk),
    .rst       (mesh_rst),
    .in_valid  (mesh_req_in_valid),
    .in_flit   (mesh_req_in_flit),
    .in_credit (mesh_req_in_credit),
    .out_valid (req_head_valid),
    .out_flit  (req_head_flit),
    .out_ready (req_head_ready)
  );

  cfa_chan_rx #(.WIDTH(SNP_W), .DEPTH(SNP_RX_DEPTH)) u_snp_rx (
    .clk       (mesh_clk),
    .rst       (mesh_rst),
    .in_valid  (mesh_snp_in_valid),
    .in_flit   (mesh_snp_in_flit),
    .in_credit (mesh_snp_in_credit),
    .out_valid (snp_head_valid),
    .out_flit  (snp_head_flit),
    .out_ready (snp_head_ready)
  );

  // Every response is taken at once, so the rsp_in head never waits.
  cfa_chan_rx #(.WIDTH(RSP_W), .DEPTH(RSP_RX_DEPTH)) u_rsp_rx (
    .clk       (mesh_clk),
    .rst       (mesh_rst),
    .in_valid  (mesh_rsp_in_valid),
    .in_flit   (mesh_rsp_in_flit),
    .in_credit (mesh_rsp_in_credit),
    .out_valid (rsp_head_valid),
    .out_flit  (rsp_head_flit),
    .out_ready (1'b1)
  );

  cfa_chan_rx #(.WIDTH(DAT_W), .DEPTH(DAT_RX_DEPTH)) u_dat_rx (
    .clk       (mesh_clk),
    .rst       (mesh_rst),
    .in_valid  (mesh_dat_in_valid),
    .in_flit   (mesh_dat_in_flit),
    .in_credit (mesh_dat_in_credit),
    .out_valid (dat_head_valid),
    .out_flit  (dat_head_flit),
    .out_ready (dat_head_ready)
  );

  // Registers
  logic                  predict_en;
  logic [7:0]            bank_predict_en;
  logic                  train_en;
  logic                  ecc_correct_en;
  logic                  parity_en;
  logic [CONF_W-1:0]     threshold;
  logic                  init_busy;
  logic [USED_W-1:0]     req_used;
  logic [USED_W-1:0]     fwd_used;
  logic [EPOCH_W-1:0]    epoch;
  logic                  ev_parity;
  logic                  ev_fill_corrected;
  logic                  ev_fill_uncorrectable;
  logic                  ev_fwd_corrected;
  logic                  ev_fwd_uncorrectable;
  logic [1:0]            ev_dropped_updates;
  logic                  ev_nack;
  logic                  port_req;
  logic                  port_write;
  logic [7:0]            port_addr;
  logic [31:0]           port_wdata;
  logic                  mesh_ack;
  logic                  mesh_error;
  logic [31:0]           mesh_rdata;

  cfa_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_error     (reg_error),
    .reg_rdata     (reg_rdata),
    .port_req      (port_req),
    .port_write    (port_write),
    .port_addr     (port_addr),
    .port_wdata    (port_wdata),
    .mesh_ack      (mesh_ack),
    .mesh_error    (mesh_error),
    .mesh_rdata    (mesh_rdata),
    .mesh_in_reset (mesh_rst_on_reg)
  );

  cfa_regs u_regs (
    .clk                   (mesh_clk),
    .rst                   (mesh_rst),
    .scan_en               (scan_en),
    .port_req              (port_req),
    .port_write            (port_write),
    .port_addr             (port_addr),
    .port_wdata            (port_wdata),
    .mesh_ack              (mesh_ack),
    .mesh_error            (mesh_error),
    .mesh_rdata            (mesh_rdata),
    .predict_en            (predict_en),
    .bank_predict_en       (bank_predict_en),
    .train_en              (train_en),
    .ecc_correct_en        (ecc_correct_en),
    .parity_en             (parity_en),
    .threshold             (threshold),
    .init_busy             (init_busy),
    .req_used              (req_used),
    .fwd_used              (fwd_used),
    .epoch                 (epoch),
    .ev_parity             (ev_parity),
    .ev_fill_corrected     (ev_fill_corrected),
    .ev_fill_uncorrectable (ev_fill_uncorrectable),
    .ev_fwd_corrected      (ev_fwd_corrected),
    .ev_fwd_uncorrectable  (ev_fwd_uncorrectable),
    .ev_dropped_updates    (ev_dropped_updates),
    .ev_nack               (ev_nack)
  );

  // Lookup, fed with LOCAL_READ only; any other opcode on req_in is dropped
  logic                  lookup_valid;
  logic                  lookup_ready;
  logic [COUNT_W-1:0]    tracker_free;
  logic                  l3_valid;
  logic [ADDR_W-1:0]     l3_addr;
  logic                  res_valid;
  logic [ADDR_W-1:0]     res_addr;
  logic [TXN_W-1:0]      res_cluster_txn;
  logic                  res_predict;
  logic [AGENT_W-1:0]    res_owner;
  logic                  upd_req_valid;
  logic [1:0]            upd_req_kind;
  logic [ADDR_W-1:0]     upd_req_addr;
  logic [AGENT_W-1:0]    upd_req_agent;
  logic                  upd_fwd_valid;
  logic [ADDR_W-1:0]     upd_fwd_addr;
  logic [AGENT_W-1:0]    upd_fwd_agent;
  logic                  req_is_read;

  assign req_is_read = req_head_flit[OP_LSB +: 4] == OP_LOCAL_READ;
  assign lookup_valid = req_head_valid & req_is_read;
  assign req_head_ready = ~req_is_read | lookup_ready;

  cfa_lookup u_lookup (
    .clk                (mesh_clk),
    .rst                (mesh_rst),
    .scan_en            (scan_en),
    .agent_id           (agent_id),
    .predict_en         (predict_en),
    .bank_predict_en    (bank_predict_en),
    .train_en           (train_en),
    .parity_en          (parity_en),
    .threshold          (threshold),
    .in_valid           (lookup_valid),
    .in_flit            (req_head_flit),
    .in_ready           (lookup_ready),
    .tracker_free       (tracker_free),
    .l3_valid           (l3_valid),
    .l3_addr            (l3_addr),
    .res_valid          (res_valid),
    .res_addr           (res_addr),
    .res_cluster_txn    (res_cluster_txn),
    .res_predict        (res_predict),
    .res_owner          (res_owner),
    .upd_req_valid      (upd_req_valid),
    .upd_req_kind       (upd_req_kind),
    .upd_req_addr       (upd_req_addr),
    .upd_req_agent      (upd_req_agent),
    .upd_fwd_valid      (upd_fwd_valid),
    .upd_fwd_addr       (upd_fwd_addr),
    .upd_fwd_agent      (upd_fwd_agent),
    .init_busy          (init_busy),
    .ev_parity          (ev_parity),
    .ev_dropped_updates (ev_dropped_updates)
  );

  // Response dispatch: NACK to the request tracker, SNP_MISS to the forward tracker
  logic nack_in_valid;
  logic miss_in_valid;

  assign nack_in_valid = rsp_head_valid && rsp_head_flit[OP_LSB +: 4] == OP_NACK;
  assign miss_in_valid = rsp_head_valid && rsp_head_flit[OP_LSB +: 4] == OP_SNP_MISS;

  // Data dispatch: DATA to the fill staging buffer, SNP_DATA to the forward staging buffer
  // The dat_in head is registered here before either tracker decodes it, so that the entry match and
  // the staging queue's acceptance start from flops. The register refills in the cycle it empties,
  // so it adds a cycle of latency to a line but none to the credit loop.
  logic             fill_in_valid;
  logic             fill_in_ready;
  logic             snoop_data_in_valid;
  logic             snoop_data_in_ready;
  logic             dispatch_valid;
  logic [DAT_W-1:0] dispatch_flit;
  logic             dispatch_is_data;
  logic             dispatch_is_snoop_data;
  logic             dispatch_take;
  logic             dispatch_load;
  logic             dispatch_clk;

  assign dispatch_take = dispatch_is_data ? fill_in_ready : (dispatch_is_snoop_data ? snoop_data_in_ready : 1'b1);
  assign dat_head_ready = ~dispatch_valid | dispatch_take;
  assign dispatch_load = dat_head_valid & dat_head_ready;
  assign fill_in_valid = dispatch_valid & dispatch_is_data;
  assign snoop_data_in_valid = dispatch_valid & dispatch_is_snoop_data;

  always_ff @(posedge mesh_clk) begin
    if (mesh_rst) begin
      dispatch_valid <= 1'b0;
    end else if (dat_head_ready) begin
      dispatch_valid <= dat_head_valid;
    end
  end

  always_ff @(posedge mesh_clk) begin
    if (dispatch_load) begin
      dispatch_is_data <= dat_head_flit[OP_LSB +: 4] == OP_DATA;
      dispatch_is_snoop_data <= dat_head_flit[OP_LSB +: 4] == OP_SNP_DATA;
    end
  end

  cfa_clock_gate u_dispatch_gate (
    .clk         (mesh_clk),
    .enable      (dispatch_load),
    .test_enable (scan_en),
    .gated_clk   (dispatch_clk)
  );

  always_ff @(posedge dispatch_clk) begin
    dispatch_flit <= dat_head_flit;
  end

  // Staging buffers
  logic                  fill_wr_valid;
  logic [LINE_W-1:0]     fill_wr_line;
  logic                  fill_wr_beat;
  logic [255:0]          fill_wr_data;
  logic                  fill_wr_poison;
  logic                  fill_wr_ready;
  logic                  fill_rd_valid;
  logic [LINE_W-1:0]     fill_rd_line;
  logic                  fill_rd_beat;
  logic [FILL_TAG_W-1:0] fill_rd_tag;
  logic                  fill_rd_ready;
  logic                  fill_out_valid;
  logic                  fill_out_urgent;
  logic [255:0]          fill_out_data;
  logic                  fill_out_poison;
  logic [FILL_TAG_W-1:0] fill_out_tag;
  logic                  fill_out_ready;
  logic                  fwd_wr_valid;
  logic [LINE_W-1:0]     fwd_wr_line;
  logic                  fwd_wr_beat;
  logic [255:0]          fwd_wr_data;
  logic                  fwd_wr_poison;
  logic                  fwd_wr_ready;
  logic                  fwd_rd_valid;
  logic [LINE_W-1:0]     fwd_rd_line;
  logic                  fwd_rd_beat;
  logic [FWD_TAG_W-1:0]  fwd_rd_tag;
  logic                  fwd_rd_ready;
  logic                  fwd_out_valid;
  logic                  fwd_out_urgent;
  logic [255:0]          fwd_out_data;
  logic                  fwd_out_poison;
  logic [FWD_TAG_W-1:0]  fwd_out_tag;
  logic                  fwd_out_ready;

  cfa_stage_buffer #(.TAG_W(FILL_TAG_W)) u_fill_stage (
    .clk               (mesh_clk),
    .rst               (mesh_rst),
    .scan_en           (scan_en),
    .ecc_correct_en    (ecc_correct_en),
    .wr_valid          (fill_wr_valid),
    .wr_line           (fill_wr_line),
    .wr_beat           (fill_wr_beat),
    .wr_data           (fill_wr_data),
    .wr_poison         (fill_wr_poison),
    .wr_ready          (fill_wr_ready),
    .rd_valid          (fill_rd_valid),
    .rd_line           (fill_rd_line),
    .rd_beat           (fill_rd_beat),
    .rd_tag            (fill_rd_tag),
    .rd_ready          (fill_rd_ready),
    .out_valid         (fill_out_valid),
    .out_urgent        (fill_out_urgent),
    .out_data          (fill_out_data),
    .out_poison        (fill_out_poison),
    .out_tag           (fill_out_tag),
    .out_ready         (fill_out_ready),
    .err_corrected     (ev_fill_corrected),
    .err_uncorrectable (ev_fill_uncorrectable)
  );

  cfa_stage_buffer #(.TAG_W(FWD_TAG_W)) u_fwd_stage (
    .clk               (mesh_clk),
    .rst               (mesh_rst),
    .scan_en           (scan_en),
    .ecc_correct_en    (ecc_correct_en),
    .wr_valid          (fwd_wr_valid),
    .wr_line           (fwd_wr_line),
    .wr_beat           (fwd_wr_beat),
    .wr_data           (fwd_wr_data),
    .wr_poison         (fwd_wr_poison),
    .wr_ready          (fwd_wr_ready),
    .rd_valid          (fwd_rd_valid),
    .rd_line           (fwd_rd_line),
    .rd_beat           (fwd_rd_beat),
    .rd_tag            (fwd_rd_tag),
    .rd_ready          (fwd_rd_ready),
    .out_valid         (fwd_out_valid),
    .out_urgent        (fwd_out_urgent),
    .out_data          (fwd_out_data),
    .out_poison        (fwd_out_poison),
    .out_tag           (fwd_out_tag),
    .out_ready         (fwd_out_ready),
    .err_corrected     (ev_fwd_corrected),
    .err_uncorrectable (ev_fwd_uncorrectable)
  );

  // Trackers
  logic               fwd_valid;
  logic [ADDR_W-1:0]  fwd_addr;
  logic [AGENT_W-1:0] fwd_agent;
  logic [TXN_W-1:0]   fwd_txn;
  logic               fwd_ready;
  logic               home_valid;
  logic [REQ_W-1:0]   home_flit;
  logic               home_ready;
  logic               pred_valid;
  logic [SNP_W-1:0]   pred_flit;
  logic               pred_ready;
  logic               notice_valid;
  logic [RSP_W-1:0]   notice_flit;
  logic               notice_ready;
  logic               fill_valid;
  logic [DAT_W-1:0]   fill_flit;
  logic               fill_ready;
  logic               snoop_valid;
  logic [SNP_W-1:0]   snoop_flit;
  logic               snoop_ready;
  logic               nack_out_valid;
  logic [RSP_W-1:0]   nack_out_flit;
  logic               nack_out_ready;
  logic               data_out_valid;
  logic [DAT_W-1:0]   data_out_flit;
  logic               data_out_ready;

  cfa_req_tracker #(.TRACKER_DEPTH(TRACKER_DEPTH)) u_req_tracker (
    .clk              (mesh_clk),
    .rst              (mesh_rst),
    .scan_en          (scan_en),
    .cold_rst         (cold_rst),
    .agent_id         (agent_id),
    .epoch            (epoch),
    .tracker_free     (tracker_free),
    .req_used         (req_used),
    .l3_valid         (l3_valid),
    .l3_addr          (l3_addr),
    .res_valid        (res_valid),
    .res_addr         (res_addr),
    .res_cluster_txn  (res_cluster_txn),
    .res_predict      (res_predict),
    .res_owner        (res_owner),
    .snp_valid        (snp_head_valid),
    .snp_flit         (snp_head_flit),
    .snp_ready        (snp_head_ready),
    .fwd_valid        (fwd_valid),
    .fwd_addr         (fwd_addr),
    .fwd_agent        (fwd_agent),
    .fwd_txn          (fwd_txn),
    .fwd_ready        (fwd_ready),
    .nack_valid       (nack_in_valid),
    .nack_flit        (rsp_head_flit),
    .data_valid       (fill_in_valid),
    .data_flit        (dispatch_flit),
    .data_ready       (fill_in_ready),
    .stage_wr_valid   (fill_wr_valid),
    .stage_wr_line    (fill_wr_line),
    .stage_wr_beat    (fill_wr_beat),
    .stage_wr_data    (fill_wr_data),
    .stage_wr_poison  (fill_wr_poison),
    .stage_wr_ready   (fill_wr_ready),
    .stage_rd_valid   (fill_rd_valid),
    .stage_rd_line    (fill_rd_line),
    .stage_rd_beat    (fill_rd_beat),
    .stage_rd_tag     (fill_rd_tag),
    .stage_rd_ready   (fill_rd_ready),
    .stage_out_valid  (fill_out_valid),
    .stage_out_data   (fill_out_data),
    .stage_out_poison (fill_out_poison),
    .stage_out_tag    (fill_out_tag),
    .stage_out_ready  (fill_out_ready),
    .home_valid       (home_valid),
    .home_flit        (home_flit),
    .home_ready       (home_ready),
    .pred_valid       (pred_valid),
    .pred_flit        (pred_flit),
    .pred_ready       (pred_ready),
    .rsp_valid        (notice_valid),
    .rsp_flit         (notice_flit),
    .rsp_ready        (notice_ready),
    .fill_valid       (fill_valid),
    .fill_flit        (fill_flit),
    .fill_ready       (fill_ready),
    .upd_valid        (upd_req_valid),
    .upd_kind         (upd_req_kind),
    .upd_addr         (upd_req_addr),
    .upd_agent        (upd_req_agent),
    .ev_nack          (ev_nack)
  );

  cfa_fwd_tracker u_fwd_tracker (
    .clk              (mesh_clk),
    .rst              (mesh_rst),
    .scan_en          (scan_en),
    .agent_id         (agent_id),
    .fwd_used         (fwd_used),
    .fwd_valid        (fwd_valid),
    .fwd_addr         (fwd_addr),
    .fwd_agent        (fwd_agent),
    .fwd_txn          (fwd_txn),
    .fwd_ready        (fwd_ready),
    .miss_valid       (miss_in_valid),
    .miss_flit        (rsp_head_flit),
    .snoop_data_valid (snoop_data_in_valid),
    .snoop_data_flit  (dispatch_flit),
    .snoop_data_ready (snoop_data_in_ready),
    .stage_wr_valid   (fwd_wr_valid),
    .stage_wr_line    (fwd_wr_line),
    .stage_wr_beat    (fwd_wr_beat),
    .stage_wr_data    (fwd_wr_data),
    .stage_wr_poison  (fwd_wr_poison),
    .stage_wr_ready   (fwd_wr_ready),
    .stage_rd_valid   (fwd_rd_valid),
    .stage_rd_line    (fwd_rd_line),
    .stage_rd_beat    (fwd_rd_beat),
    .stage_rd_tag     (fwd_rd_tag),
    .stage_rd_ready   (fwd_rd_ready),
    .stage_out_valid  (fwd_out_valid),
    .stage_out_data   (fwd_out_data),
    .stage_out_poison (fwd_out_poison),
    .stage_out_tag    (fwd_out_tag),
    .stage_out_ready  (fwd_out_ready),
    .snoop_valid      (snoop_valid),
    .snoop_flit       (snoop_flit),
    .snoop_ready      (snoop_ready),
    .nack_valid       (nack_out_valid),
    .nack_flit        (nack_out_flit),
    .nack_ready       (nack_out_ready),
    .data_valid       (data_out_valid),
    .data_flit        (data_out_flit),
    .data_ready       (data_out_ready),
    .upd_valid        (upd_fwd_valid),
    .upd_addr         (upd_fwd_addr),
    .upd_agent        (upd_fwd_agent)
  );

  // Senders
  logic [REQ_W-1:0] req_tx_flit [1];
  logic [SNP_W-1:0] snp_tx_flit [2];
  logic [RSP_W-1:0] rsp_tx_flit [2];
  logic [DAT_W-1:0] dat_tx_flit [2];
  logic [0:0]       req_tx_ready;
  logic [1:0]       snp_tx_ready;
  logic [1:0]       rsp_tx_ready;
  logic [1:0]       dat_tx_ready;

  assign req_tx_flit[0] = home_flit;
  assign home_ready = req_tx_ready[0];

  cfa_chan_tx #(.WIDTH(REQ_W), .SOURCES(1), .CLASSES(1)) u_req_tx (
    .clk        (mesh_clk),
    .rst        (mesh_rst),
    .src_valid  (home_valid),
    .src_flit   (req_tx_flit),
    .src_class  (1'b0),
    .src_urgent (1'b0),
    .src_ready  (req_tx_ready),
    .out_valid  (mesh_req_out_valid),
    .out_flit   (mesh_req_out_flit),
    .out_credit (mesh_req_out_credit)
  );

  // snp_out: direct requests in the network class, snoops in the local class
  assign snp_tx_flit[0] = pred_flit;
  assign snp_tx_flit[1] = snoop_flit;
  assign pred_ready = snp_tx_ready[0];
  assign snoop_ready = snp_tx_ready[1];

  cfa_chan_tx #(.WIDTH(SNP_W), .SOURCES(2), .CLASSES(2)) u_snp_tx (
    .clk        (mesh_clk),
    .rst        (mesh_rst),
    .src_valid  ({snoop_valid, pred_valid}),
    .src_flit   (snp_tx_flit),
    .src_class  ({1'(CLASS_LOCAL), 1'(CLASS_NETWORK)}),
    .src_urgent (2'b00),
    .src_ready  (snp_tx_ready),
    .out_valid  (mesh_snp_out_valid),
    .out_flit   (mesh_snp_out_flit),
    .out_credit (mesh_snp_out_credit)
  );

  assign rsp_tx_flit[0] = notice_flit;
  assign rsp_tx_flit[1] = nack_out_flit;
  assign notice_ready = rsp_tx_ready[0];
  assign nack_out_ready = rsp_tx_ready[1];

  cfa_chan_tx #(.WIDTH(RSP_W), .SOURCES(2), .CLASSES(1)) u_rsp_tx (
    .clk        (mesh_clk),
    .rst        (mesh_rst),
    .src_valid  ({nack_out_valid, notice_valid}),
    .src_flit   (rsp_tx_flit),
    .src_class  (2'b00),
    .src_urgent (2'b00),
    .src_ready  (rsp_tx_ready),
    .out_valid  (mesh_rsp_out_valid),
    .out_flit   (mesh_rsp_out_flit),
    .out_credit (mesh_rsp_out_credit)
  );

  // dat_out: lines to requesters in the network class, fills in the local class. A staging buffer
  // whose output queue holds a read back goes first, so that its port does not stall.
  assign dat_tx_flit[0] = data_out_flit;
  assign dat_tx_flit[1] = fill_flit;
  assign data_out_ready = dat_tx_ready[0];
  assign fill_ready = dat_tx_ready[1];

  cfa_chan_tx #(.WIDTH(DAT_W), .SOURCES(2), .CLASSES(2)) u_dat_tx (
    .clk        (mesh_clk),
    .rst        (mesh_rst),
    .src_valid  ({fill_valid, data_out_valid}),
    .src_flit   (dat_tx_flit),
    .src_class  ({1'(CLASS_LOCAL), 1'(CLASS_NETWORK)}),
    .src_urgent ({fill_out_urgent, fwd_out_urgent}),
    .src_ready  (dat_tx_ready),
    .out_valid  (mesh_dat_out_valid),
    .out_flit   (mesh_dat_out_flit),
    .out_credit (mesh_dat_out_credit)
  );

endmodule
