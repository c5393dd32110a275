// Widths, flit fields, opcodes and hashes shared by the agent's units
package cfa_pkg;

  // Sizes
  localparam int AGENT_W = 5;
  localparam int ADDR_W = 40;
  localparam int TXN_W = 10;
  localparam int EPOCH_W = 4;
  localparam int ENTRY_W = 6;
  localparam int FWD_DEPTH = 32;
  localparam int FILL_LINES = 32;
  localparam int LINE_W = 5;

  // Channel widths
  localparam int REQ_W = 128;
  localparam int SNP_W = 128;
  localparam int RSP_W = 64;
  localparam int DAT_W = 320;

  // Receive buffer depths, from the credit loop
  localparam int REQ_RX_DEPTH = 5;
  localparam int SNP_RX_DEPTH = 5;
  localparam int RSP_RX_DEPTH = 5;
  localparam int DAT_RX_DEPTH = 6;

  // Credit classes on snp_out and dat_out
  localparam int CLASS_NETWORK = 0;
  localparam int CLASS_LOCAL = 1;

  // Opcodes
  typedef enum logic [3:0] {
    OP_NONE       = 4'd0,
    OP_LOCAL_READ = 4'd1,
    OP_HOME_REQ   = 4'd2,
    OP_PRED_REQ   = 4'd3,
    OP_HOME_FWD   = 4'd4,
    OP_SNOOP      = 4'd5,
    OP_NOTICE     = 4'd6,
    OP_COMP       = 4'd7,
    OP_NACK       = 4'd8,
    OP_SNP_MISS   = 4'd9,
    OP_DATA       = 4'd10,
    OP_SNP_DATA   = 4'd11,
    OP_FILL       = 4'd12
  } opcode_t;

  // Common header
  localparam int OP_LSB = 0;
  localparam int DST_LSB = 4;
  localparam int SRC_LSB = 9;
  localparam int TXN_LSB = 14;
  localparam int HDR_W = 24;

  // Request, snoop and response flits
  localparam int ADDR_LSB = 24;
  localparam int REQ_AGENT_LSB = 64;
  localparam int REQ_TXN_LSB = 69;
  localparam int REISSUE_BIT = 79;

  // Data flits
  localparam int BEAT_BIT = 24;
  localparam int POISON_BIT = 25;
  localparam int FROM_CACHE_BIT = 26;
  localparam int DATA_LSB = 64;

  // Training update kinds
  localparam logic [1:0] UPD_FILL = 2'd0;
  localparam logic [1:0] UPD_NACK = 2'd1;
  localparam logic [1:0] UPD_SERVED = 2'd2;

  // Owner table entry
  localparam int TAG_W = 24;
  localparam int CONF_W = 2;

  // Tracker counts
  localparam int COUNT_W = 7;
  localparam int USED_W = 6;
  localparam int FWD_ENTRY_W = 5;

  // Read tags carried through the staging buffers
  localparam int FILL_TAG_W = ENTRY_W + TXN_W + AGENT_W + 2;
  localparam int FWD_TAG_W = FWD_ENTRY_W + AGENT_W + TXN_W + 1;

  // Each hash reads only its own address bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] bank_hash(input logic [ADDR_W-1:0] a);
    return a[2:0] ^ a[13:11] ^ a[24:22] ^ a[35:33];
  endfunction

  function automatic logic [7:0] set_hash(input logic [ADDR_W-1:0] a);
    return a[10:3] ^ a[21:14] ^ a[32:25] ^ {4'b0, a[39:36]};
  endfunction

  function automatic logic [TAG_W-1:0] tag_hash(input logic [ADDR_W-1:0] a);
    return a[34:11] ^ {19'b0, a[39:35]};
  endfunction

  function automatic logic [AGENT_W-1:0] home_hash(input logic [ADDR_W-1:0] a);
    return a[4:0] ^ a[9:5] ^ a[14:10] ^ a[19:15];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [HDR_W-1:0] header(input opcode_t op, input logic [AGENT_W-1:0] dst,
                                               input logic [AGENT_W-1:0] src, input logic [TXN_W-1:0] txn);
    logic [HDR_W-1:0] fields;
    fields[OP_LSB +: 4] = op;
    fields[DST_LSB +: AGENT_W] = dst;
    fields[SRC_LSB +: AGENT_W] = src;
    fields[TXN_LSB +: TXN_W] = txn;
    return fields;
  endfunction

endpackage
