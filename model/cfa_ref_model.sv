// Reference model of the forwarding agent, kept apart from the RTL package on purpose
package cfa_ref_model;

  // Sizes
  // The bench follows the design's default depth unless a depth define is given, because
  // it may not read the design's parameters.
`ifdef CFA_DEPTH48
  localparam int TRACKER_DEPTH = 48;
`elsif CFA_DEPTH32
  localparam int TRACKER_DEPTH = 32;
`elsif CFA_DEPTH
  localparam int TRACKER_DEPTH = `CFA_DEPTH;
`else
  localparam int TRACKER_DEPTH = 24;
`endif
  localparam int FWD_DEPTH     = 32;
  localparam int FILL_LINES    = 32;
  localparam int AGENTS        = 32;

  localparam int REQ_W = 128;
  localparam int SNP_W = 128;
  localparam int RSP_W = 64;
  localparam int DAT_W = 320;

  // Receive slots announced after reset, and the wait before the first pulse
  localparam int RX_SLOTS_REQ = 5;
  localparam int RX_SLOTS_SNP = 5;
  localparam int RX_SLOTS_RSP = 5;
  localparam int RX_SLOTS_DAT = 6;
  localparam int CREDIT_WAIT  = 32;
  localparam int INIT_CYCLES  = 256;

  // Opcodes
  localparam logic [3:0] OP_LOCAL_READ = 4'd1;
  localparam logic [3:0] OP_HOME_REQ   = 4'd2;
  localparam logic [3:0] OP_PRED_REQ   = 4'd3;
  localparam logic [3:0] OP_HOME_FWD   = 4'd4;
  localparam logic [3:0] OP_SNOOP      = 4'd5;
  localparam logic [3:0] OP_NOTICE     = 4'd6;
  localparam logic [3:0] OP_COMP       = 4'd7;
  localparam logic [3:0] OP_NACK       = 4'd8;
  localparam logic [3:0] OP_SNP_MISS   = 4'd9;
  localparam logic [3:0] OP_DATA       = 4'd10;
  localparam logic [3:0] OP_SNP_DATA   = 4'd11;
  localparam logic [3:0] OP_FILL       = 4'd12;

  // Register map
  localparam logic [7:0] REG_CONTROL            = 8'h00;
  localparam logic [7:0] REG_THRESHOLD          = 8'h01;
  localparam logic [7:0] REG_STATUS             = 8'h02;
  localparam logic [7:0] REG_PARITY_ERRORS      = 8'h03;
  localparam logic [7:0] REG_FILL_CORRECTED     = 8'h04;
  localparam logic [7:0] REG_FILL_UNCORRECTABLE = 8'h05;
  localparam logic [7:0] REG_FWD_CORRECTED      = 8'h06;
  localparam logic [7:0] REG_FWD_UNCORRECTABLE  = 8'h07;
  localparam logic [7:0] REG_DROPPED_UPDATES    = 8'h08;
  localparam logic [7:0] REG_NACKS              = 8'h09;
  localparam logic [7:0] REG_LAST               = 8'h09;

  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0FFF;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0002;
  localparam logic [31:0] CONTROL_MASK    = 32'h0000_0FFF;
  localparam logic [31:0] THRESHOLD_MASK  = 32'h0000_0003;
  localparam logic [31:0] COUNTER_MASK    = 32'h0000_FFFF;

  // Training kinds
  localparam int TRAIN_FILL   = 0;
  localparam int TRAIN_SERVED = 1;
  localparam int TRAIN_NACK   = 2;

  // Common header
  function automatic logic [3:0] f_op(input logic [319:0] flit);
    return flit[3:0];
  endfunction

  function automatic logic [4:0] f_dst(input logic [319:0] flit);
    return flit[8:4];
  endfunction

  function automatic logic [4:0] f_src(input logic [319:0] flit);
    return flit[13:9];
  endfunction

  function automatic logic [9:0] f_txn(input logic [319:0] flit);
    return flit[23:14];
  endfunction

  function automatic logic [39:0] f_addr(input logic [319:0] flit);
    return flit[63:24];
  endfunction

  function automatic logic [4:0] f_req_agent(input logic [319:0] flit);
    return flit[68:64];
  endfunction

  function automatic logic [9:0] f_req_txn(input logic [319:0] flit);
    return flit[78:69];
  endfunction

  function automatic logic f_beat(input logic [319:0] flit);
    return flit[24];
  endfunction

  function automatic logic f_poison(input logic [319:0] flit);
    return flit[25];
  endfunction

  function automatic logic f_from_cache(input logic [319:0] flit);
    return flit[26];
  endfunction

  function automatic logic [255:0] f_data(input logic [319:0] flit);
    return flit[319:64];
  endfunction

  // Flit builders
  function automatic logic [127:0] req_flit(input logic [3:0] op, input logic [4:0] dst,
                                            input logic [4:0] src, input logic [9:0] txn,
                                            input logic [39:0] addr,
                                            input logic [4:0] req_agent = '0,
                                            input logic [9:0] req_txn = '0);
    logic [127:0] flit = '0;
    flit[3:0]   = op;
    flit[8:4]   = dst;
    flit[13:9]  = src;
    flit[23:14] = txn;
    flit[63:24] = addr;
    flit[68:64] = req_agent;
    flit[78:69] = req_txn;
    return flit;
  endfunction

  function automatic logic [63:0] rsp_flit(input logic [3:0] op, input logic [4:0] dst,
                                           input logic [4:0] src, input logic [9:0] txn,
                                           input logic [39:0] addr);
    logic [63:0] flit = '0;
    flit[3:0]   = op;
    flit[8:4]   = dst;
    flit[13:9]  = src;
    flit[23:14] = txn;
    flit[63:24] = addr;
    return flit;
  endfunction

  function automatic logic [319:0] dat_flit(input logic [3:0] op, input logic [4:0] dst,
                                            input logic [4:0] src, input logic [9:0] txn,
                                            input logic beat, input logic poison,
                                            input logic from_cache, input logic [255:0] data);
    logic [319:0] flit = '0;
    flit[3:0]    = op;
    flit[8:4]    = dst;
    flit[13:9]   = src;
    flit[23:14]  = txn;
    flit[24]     = beat;
    flit[25]     = poison;
    flit[26]     = from_cache;
    flit[319:64] = data;
    return flit;
  endfunction

  // Hashes of the line address
  function automatic logic [4:0] home_of(input logic [39:0] a);
    return a[4:0] ^ a[9:5] ^ a[14:10] ^ a[19:15];
  endfunction

  function automatic logic [2:0] bank_of(input logic [39:0] a);
    return a[2:0] ^ a[13:11] ^ a[24:22] ^ a[35:33];
  endfunction

  function automatic logic [7:0] set_of(input logic [39:0] a);
    return a[10:3] ^ a[21:14] ^ a[32:25] ^ {4'b0, a[39:36]};
  endfunction

  function automatic logic [23:0] tag_of(input logic [39:0] a);
    return a[34:11] ^ {19'b0, a[39:35]};
  endfunction

  // Line address for a chosen bank, set and tag, with a[39:35] zero
  function automatic logic [39:0] addr_for(input logic [2:0] bank, input logic [7:0] set,
                                           input logic [23:0] tag);
    logic [39:0] a = '0;
    a[34:11] = tag;
    a[10:3]  = set ^ a[21:14] ^ a[32:25];
    a[2:0]   = bank ^ a[13:11] ^ a[24:22] ^ a[35:33];
    return a;
  endfunction

  // Owner-table entries
  function automatic logic [31:0] make_entry(input logic [23:0] tag, input logic [4:0] owner,
                                             input logic [1:0] conf);
    logic [31:0] entry;
    entry = {tag, owner, conf, 1'b0};
    entry[0] = ^entry[31:1];
    return entry;
  endfunction

  function automatic logic [23:0] e_tag(input logic [31:0] entry);
    return entry[31:8];
  endfunction

  function automatic logic [4:0] e_owner(input logic [31:0] entry);
    return entry[7:3];
  endfunction

  function automatic logic [1:0] e_conf(input logic [31:0] entry);
    return entry[2:1];
  endfunction

  function automatic logic [31:0] way_of(input logic [63:0] row, input int way);
    return way == 0 ? row[31:0] : row[63:32];
  endfunction

  // Matching way, or -1; way 0 wins
  function automatic int hit_way(input logic [63:0] row, input logic [23:0] tag);
    for (int way = 0; way < 2; way++) begin
      logic [31:0] entry = way_of(row, way);
      if (e_conf(entry) != 2'd0 && e_tag(entry) == tag) return way;
    end
    return -1;
  endfunction

  function automatic bit row_parity_error(input logic [63:0] row);
    return (^row[31:0]) || (^row[63:32]);
  endfunction

  // Lookup decision: the predicted owner, or -1 for home. CONTROL[11:4] enable each bank.
  function automatic int decide(input logic [63:0] row, input logic [39:0] a,
                                input logic [11:0] control, input logic [1:0] threshold,
                                input logic [4:0] self_id, input bit initializing);
    int way;
    logic [31:0] entry;
    if (initializing) return -1;
    if (control[3] && row_parity_error(row)) return -1;
    if (!control[0]) return -1;
    if (!control[4 + int'(bank_of(a))]) return -1;
    way = hit_way(row, tag_of(a));
    if (way < 0) return -1;
    entry = way_of(row, way);
    if (e_conf(entry) < threshold) return -1;
    if (e_owner(entry) == self_id) return -1;
    return int'(e_owner(entry));
  endfunction

  // Training: the new row, and whether it is written at all. With parity_en set, a way of
  // the row read with bad parity counts as empty and is written back as zero unless it is
  // the target.
  function automatic logic [63:0] train(input logic [63:0] row, input logic [39:0] a,
                                        input int kind, input logic [4:0] agent,
                                        input bit parity_en, output bit written);
    logic [23:0] tag = tag_of(a);
    int way;
    logic [31:0] entry;
    logic [31:0] ways [2];
    for (int w = 0; w < 2; w++) begin
      ways[w] = way_of(row, w);
      if (parity_en && ^ways[w]) ways[w] = '0;
    end
    way = hit_way({ways[1], ways[0]}, tag);
    written = 1'b1;
    if (kind == TRAIN_NACK) begin
      if (way < 0) begin
        written = 1'b0;
        return row;
      end
      entry = ways[way];
      ways[way] = make_entry(e_tag(entry), e_owner(entry), e_conf(entry) - 2'd1);
    end else if (way >= 0) begin
      entry = ways[way];
      if (e_owner(entry) == agent)
        ways[way] = make_entry(tag, agent, e_conf(entry) == 2'd3 ? 2'd3 : e_conf(entry) + 2'd1);
      else
        ways[way] = make_entry(tag, agent, 2'd1);
    end else begin
      way = e_conf(ways[1]) < e_conf(ways[0]) ? 1 : 0;
      ways[way] = make_entry(tag, agent, 2'd1);
    end
    ways[0] = make_entry(e_tag(ways[0]), e_owner(ways[0]), e_conf(ways[0]));
    ways[1] = make_entry(e_tag(ways[1]), e_owner(ways[1]), e_conf(ways[1]));
    return {ways[1], ways[0]};
  endfunction

  // Staging word errors. Code A covers data[127:0] and the poison bit (check bit 18) with
  // check bits 8:0, code B covers data[255:128] with check bits 17:9. Bits 20:19 are spare.
  typedef struct {
    int  corrected;
    int  uncorrectable;
    bit  data_exact;
    logic [255:0] data;
    logic poison;
  } ecc_result_t;

  // Decode of one code under a flip mask on a clean word. Data bit k sits at the k-th of
  // the positions 1, 2, 3, ... without the powers of two. Returns 0 clean, 1 corrected,
  // 2 uncorrectable, and the data bit that the decoder flips (or -1).
  function automatic int secded_outcome(input logic [128:0] data_flips, input int data_bits,
                                        input logic [8:0] check_flips, output int fixed_bit);
    int syndrome = 0;
    int position = 2;
    bit parity = ^check_flips;
    fixed_bit = -1;
    for (int k = 0; k < data_bits; k++) begin
      position++;
      if ((position & (position - 1)) == 0) position++;
      if (data_flips[k]) begin
        syndrome ^= position;
        parity ^= 1'b1;
      end
    end
    for (int i = 0; i < 8; i++) if (check_flips[i]) syndrome ^= 1 << i;
    if (syndrome == 0 && !parity) return 0;
    if (!parity || syndrome > data_bits + 8) return 2;
    position = 2;
    for (int k = 0; k < data_bits; k++) begin
      position++;
      if ((position & (position - 1)) == 0) position++;
      if (position == syndrome) fixed_bit = k;
    end
    return 1;
  endfunction

  function automatic ecc_result_t ecc_expect(input logic [255:0] data, input logic poison,
                                             input logic [255:0] data_mask,
                                             input logic [20:0] check_mask, input bit correct_en);
    ecc_result_t result;
    int fixed_a;
    int fixed_b;
    int outcome_a = secded_outcome({check_mask[18], data_mask[127:0]}, 129, check_mask[8:0],
                                   fixed_a);
    int outcome_b = secded_outcome({1'b0, data_mask[255:128]}, 128, check_mask[17:9], fixed_b);
    logic [255:0] stored = data ^ data_mask;
    logic stored_poison = poison ^ check_mask[18];
    result.corrected     = 0;
    result.uncorrectable = 0;
    result.data_exact    = 1'b1;
    result.data          = stored;
    result.poison        = stored_poison;
    if (outcome_a == 2 || outcome_b == 2) result.uncorrectable = 1;
    else if (outcome_a == 1 || outcome_b == 1) result.corrected = 1;
    if (!correct_en) return result;
    if (fixed_a >= 128) result.poison = !result.poison;
    else if (fixed_a >= 0) result.data[fixed_a] = !result.data[fixed_a];
    if (fixed_b >= 0) result.data[128 + fixed_b] = !result.data[128 + fixed_b];
    if (result.uncorrectable != 0) begin
      result.data_exact = 1'b0;
      result.poison     = 1'b1;
    end
    return result;
  endfunction

endpackage
