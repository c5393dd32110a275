// Control and status registers in the mesh clock domain, reached from the register port
//
// The port raises port_req with address and data held stable. Once the synchronized request is
// seen, the access is done in one cycle and mesh_ack rises with the read data and error flag, and
// mesh_ack falls after port_req has fallen. Event counters saturate at 16 bits and any write clears
// them. Events of the clearing cycle are counted after the clear.
module cfa_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_req,
  input  logic        port_write,
  input  logic [7:0]  port_addr,
  // Register fields use the low twelve bits alone
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] port_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        mesh_ack,
  output logic        mesh_error,
  output logic [31:0] mesh_rdata,
  output logic        predict_en,
  output logic [7:0]  bank_predict_en,
  output logic        train_en,
  output logic        ecc_correct_en,
  output logic        parity_en,
  output logic [1:0]  threshold,
  input  logic        init_busy,
  input  logic [5:0]  req_used,
  input  logic [5:0]  fwd_used,
  input  logic [3:0]  epoch,
  input  logic        ev_parity,
  input  logic        ev_fill_corrected,
  input  logic        ev_fill_uncorrectable,
  input  logic        ev_fwd_corrected,
  input  logic        ev_fwd_uncorrectable,
  input  logic [1:0]  ev_dropped_updates,
  input  logic        ev_nack
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_PARITY_ERRORS = 8'h03;
  localparam logic [7:0] ADDR_FILL_CORRECTED = 8'h04;
  localparam logic [7:0] ADDR_FILL_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] ADDR_FWD_CORRECTED = 8'h06;
  localparam logic [7:0] ADDR_FWD_UNCORRECTABLE = 8'h07;
  localparam logic [7:0] ADDR_DROPPED_UPDATES = 8'h08;
  localparam logic [7:0] ADDR_NACKS = 8'h09;

  function automatic logic [15:0] count_up(input logic [15:0] count, input logic [1:0] events);
    logic [16:0] sum;
    sum = {1'b0, count} + {15'b0, events};
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // Request crossing
  logic request;
  logic access;
  logic do_write;
  logic bad_access;

  cfa_sync #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .rst (rst),
    .d   (port_req),
    .q   (request)
  );

  assign access = request && !mesh_ack;
  assign bad_access = port_addr > ADDR_NACKS || port_write && port_addr == ADDR_STATUS;
  assign do_write = access && port_write && !bad_access;

  // Events are registered where they arrive
  logic       parity_event;
  logic       fill_corrected_event;
  logic       fill_uncorrectable_event;
  logic       fwd_corrected_event;
  logic       fwd_uncorrectable_event;
  logic [1:0] dropped_event;
  logic       nack_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      parity_event <= 1'b0;
      fill_corrected_event <= 1'b0;
      fill_uncorrectable_event <= 1'b0;
      fwd_corrected_event <= 1'b0;
      fwd_uncorrectable_event <= 1'b0;
      dropped_event <= 2'b00;
      nack_event <= 1'b0;
    end else begin
      parity_event <= ev_parity;
      fill_corrected_event <= ev_fill_corrected;
      fill_uncorrectable_event <= ev_fill_uncorrectable;
      fwd_corrected_event <= ev_fwd_corrected;
      fwd_uncorrectable_event <= ev_fwd_uncorrectable;
      dropped_event <= ev_dropped_updates;
      nack_event <= ev_nack;
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      predict_en <= 1'b1;
      bank_predict_en <= 8'hff;
      train_en <= 1'b1;
      ecc_correct_en <= 1'b1;
      parity_en <= 1'b1;
      threshold <= 2'd2;
    end else begin
      if (do_write && port_addr == ADDR_CONTROL) begin
        predict_en <= port_wdata[0];
        train_en <= port_wdata[1];
        ecc_correct_en <= port_wdata[2];
        parity_en <= port_wdata[3];
        bank_predict_en <= port_wdata[11:4];
      end
      if (do_write && port_addr == ADDR_THRESHOLD) begin
        threshold <= port_wdata[1:0];
      end
    end
  end

  // Event counters
  logic [15:0] parity_errors;
  logic [15:0] fill_corrected;
  logic [15:0] fill_uncorrectable;
  logic [15:0] fwd_corrected;
  logic [15:0] fwd_uncorrectable;
  logic [15:0] dropped_updates;
  logic [15:0] nacks;
  logic [6:0]  clear;

  // The clear selects after the increment, so that the address decode stays off the carry chain.
  // A count of the clearing cycle's event is the same as counting it after the clear.
  assign clear[0] = do_write && port_addr == ADDR_PARITY_ERRORS;
  assign clear[1] = do_write && port_addr == ADDR_FILL_CORRECTED;
  assign clear[2] = do_write && port_addr == ADDR_FILL_UNCORRECTABLE;
  assign clear[3] = do_write && port_addr == ADDR_FWD_CORRECTED;
  assign clear[4] = do_write && port_addr == ADDR_FWD_UNCORRECTABLE;
  assign clear[5] = do_write && port_addr == ADDR_DROPPED_UPDATES;
  assign clear[6] = do_write && port_addr == ADDR_NACKS;

  // The counters change only on an event, a clear or the reset. Their gate opens on any port
  // access rather than on the clear, whose address decode comes from the reg_clk side.
  logic count_load;
  logic count_clk;

  assign count_load = rst | access | parity_event | fill_corrected_event | fill_uncorrectable_event
                      | fwd_corrected_event | fwd_uncorrectable_event | (|dropped_event) | nack_event;

  cfa_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      parity_errors <= 16'd0;
      fill_corrected <= 16'd0;
      fill_uncorrectable <= 16'd0;
      fwd_corrected <= 16'd0;
      fwd_uncorrectable <= 16'd0;
      dropped_updates <= 16'd0;
      nacks <= 16'd0;
    end else begin
      parity_errors <= clear[0] ? {15'd0, parity_event} : count_up(parity_errors, {1'b0, parity_event});
      fill_corrected <= clear[1] ? {15'd0, fill_corrected_event} : count_up(fill_corrected, {1'b0, fill_corrected_event});
      fill_uncorrectable <= clear[2] ? {15'd0, fill_uncorrectable_event}
                                     : count_up(fill_uncorrectable, {1'b0, fill_uncorrectable_event});
      fwd_corrected <= clear[3] ? {15'd0, fwd_corrected_event} : count_up(fwd_corrected, {1'b0, fwd_corrected_event});
      fwd_uncorrectable <= clear[4] ? {15'd0, fwd_uncorrectable_event}
                                    : count_up(fwd_uncorrectable, {1'b0, fwd_uncorrectable_event});
      dropped_updates <= clear[5] ? {14'd0, dropped_event} : count_up(dropped_updates, dropped_event);
      nacks <= clear[6] ? {15'd0, nack_event} : count_up(nacks, {1'b0, nack_event});
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    case (port_addr)
      ADDR_CONTROL: read_value = {20'd0, bank_predict_en, parity_en, ecc_correct_en, train_en, predict_en};
      ADDR_THRESHOLD: read_value = {30'd0, threshold};
      ADDR_STATUS: read_value = {4'd0, epoch, 2'd0, fwd_used, 2'd0, req_used, 7'd0, init_busy};
      ADDR_PARITY_ERRORS: read_value = {16'd0, parity_errors};
      ADDR_FILL_CORRECTED: read_value = {16'd0, fill_corrected};
      ADDR_FILL_UNCORRECTABLE: read_value = {16'd0, fill_uncorrectable};
      ADDR_FWD_CORRECTED: read_value = {16'd0, fwd_corrected};
      ADDR_FWD_UNCORRECTABLE: read_value = {16'd0, fwd_uncorrectable};
      ADDR_DROPPED_UPDATES: read_value = {16'd0, dropped_updates};
      ADDR_NACKS: read_value = {16'd0, nacks};
      default: read_value = 32'd0;
    endcase
  end

  // Acknowledge. Read data and error are loaded only with the access and have no reset, so they
  // stay stable for the port while it samples them, also across a mesh reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      mesh_ack <= 1'b0;
    end else if (access) begin
      mesh_ack <= 1'b1;
    end else if (!request) begin
      mesh_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      mesh_rdata <= port_write || bad_access ? 32'd0 : read_value;
      mesh_error <= bad_access;
    end
  end

endmodule
