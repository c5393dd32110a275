// Transaction records of the top-level testbench
package cfa_bench_pkg;

  // How a remote owner, home or the cluster answers
  localparam int ANSWER_DATA = 0;
  localparam int ANSWER_NACK = 1;
  localparam int ANSWER_HOLD = 2;

  // Hold expectation of a home-routed forward
  localparam int HOLD_NO     = 0;
  localparam int HOLD_YES    = 1;
  localparam int HOLD_EITHER = 2;

  // Inbound flit waiting in the mesh stop
  class InFlit;
    logic [319:0] flit;
    longint       ready;
    int           request;     // request it answers, or -1
    int           forward;     // forward it starts or answers, or -1
    int           kind;        // what the send means to the model
    bit           line_end;    // second beat of its line
  endclass

  // Outbound flit in a mesh-stop buffer
  class OutFlit;
    logic [319:0] flit;
    longint       arrival;
  endclass

  // One update of an owner-table row, with the window in which the agent applies it
  class RowUpdate;
    longint      start;
    longint      finish;       // -1 while the agent has not shown it done
    bit          uncertain;    // may have been dropped; a later lookup tells
    logic [63:0] row;
  endclass

  class RowHistory;
    logic [63:0] base;
    RowUpdate    updates[$];
  endclass

  // One wait under a fair-service bound. It counts open edges of its stream, or of either of two
  // streams while the outcome of a lookup is unknown, or SNOOP flits for a release.
  class Wait;
    string  what;
    int     channel;
    int     class_index;
    int     other_channel;
    int     other_class;
    longint start_edge;
    longint start_count;
    longint other_start_count;
    int     bound;
    int     pick;
    bit     done;
    bit     missed;
  endclass

  // Local request from the cluster
  class Request;
    int           id;
    logic [9:0]   cluster_txn;
    logic [39:0]  addr;
    longint       t_in;
    longint       t_out;
    longint       t_request;      // first HOME_REQ or PRED_REQ on the pins
    bit           sent;
    bit           decided;
    int           owner;          // -1 home
    bit           pred_seen;
    bit           notice_seen;
    bit           home_seen;
    bit           reissue_due;
    int           reissues;
    bit           nack_sent;
    longint       t_nack;
    longint       t_reissue;      // NACK, from the owner or home, that the reissue answers
    bit           flit_seen;      // first HOME_REQ, PRED_REQ or NOTICE on the pins
    bit           allocated;      // a later lookup has shown its outcome, so ours is in an entry
    longint       t_allocated;
    logic [9:0]   txn;
    bit           txn_known;
    int           pred_answer;
    int           home_answer;
    int           home_source;    // -1 memory, else the supplying cache
    int           latency;
    logic [255:0] data0;
    logic [255:0] data1;
    logic         poison0;
    logic         poison1;
    logic [4:0]   supplier;
    logic         from_cache;
    int           beats_in;
    longint       t_beats;
    int           fills_out;
    bit           comp_seen;
    longint       t_comp;
    longint       t_notice;
    bit           done;
    RowUpdate     fill_update;
    RowUpdate     nack_update;
    int           held_forwards;
    int           fill_mode;      // 0 exact data, 1 ECC batch
    int           home_nacks;     // home answers this many HOME_REQs with NACK first
    Wait          issue_wait;
    Wait          reissue_wait;
    Wait          read_wait;
  endclass

  // Forward from a remote requester or from home
  class Forward;
    int           id;
    logic [3:0]   op;
    logic [4:0]   requester;
    logic [9:0]   requester_txn;
    logic [39:0]  addr;
    longint       t_in;
    bit           sent;
    int           hold_request;   // request whose entry may hold it, or -1
    int           hold;
    bit           prompt;         // the snoop must come out before the request finishes
    bit           snooped;
    longint       t_snoop;
    logic [4:0]   entry;
    int           answer;
    int           latency;
    logic [255:0] data0;
    logic [255:0] data1;
    logic         poison0;
    logic         poison1;
    int           beats_in;
    bit           beat1_first;    // the cluster answers with beat 1 ahead of beat 0
    bit           miss_sent;
    bit           hold_resolved;
    RowUpdate     update;
    int           data_out;
    bit           nack_seen;
    bit           done;
    bit           ecc_check;      // data checked against an injected staging fault
    logic [255:0] ecc_mask;
    logic [20:0]  ecc_check_mask;
    int           ecc_beat;
    Wait          nack_wait;
    Wait          read_wait;
    Wait          release_wait;
  endclass

endpackage
