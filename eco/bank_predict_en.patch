diff -ruN a/model/cfa_ref_model.sv b/model/cfa_ref_model.sv
--- a/model/cfa_ref_model.sv
+++ b/model/cfa_ref_model.sv
@@ -57,9 +57,9 @@
   localparam logic [7:0] REG_NACKS              = 8'h09;
   localparam logic [7:0] REG_LAST               = 8'h09;
 
-  localparam logic [31:0] CONTROL_RESET   = 32'h0000_000F;
+  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0FFF;
   localparam logic [31:0] THRESHOLD_RESET = 32'h0000_0002;
-  localparam logic [31:0] CONTROL_MASK    = 32'h0000_000F;
+  localparam logic [31:0] CONTROL_MASK    = 32'h0000_0FFF;
   localparam logic [31:0] THRESHOLD_MASK  = 32'h0000_0003;
   localparam logic [31:0] COUNTER_MASK    = 32'h0000_FFFF;
 
@@ -223,15 +223,16 @@
     return (^row[31:0]) || (^row[63:32]);
   endfunction
 
-  // Lookup decision: the predicted owner, or -1 for home
+  // Lookup decision: the predicted owner, or -1 for home. CONTROL[11:4] enable each bank.
   function automatic int decide(input logic [63:0] row, input logic [39:0] a,
-                                input logic [3:0] control, input logic [1:0] threshold,
+                                input logic [11:0] control, input logic [1:0] threshold,
                                 input logic [4:0] self_id, input bit initializing);
     int way;
     logic [31:0] entry;
     if (initializing) return -1;
     if (control[3] && row_parity_error(row)) return -1;
     if (!control[0]) return -1;
+    if (!control[4 + int'(bank_of(a))]) return -1;
     way = hit_way(row, tag_of(a));
     if (way < 0) return -1;
     entry = way_of(row, way);
diff -ruN a/rtl/cfa_lookup.sv b/rtl/cfa_lookup.sv
--- a/rtl/cfa_lookup.sv
+++ b/rtl/cfa_lookup.sv
@@ -11,6 +11,7 @@
   input  logic         scan_en,
   input  logic [4:0]   agent_id,
   input  logic         predict_en,
+  input  logic [7:0]   bank_predict_en,
   input  logic         train_en,
   input  logic         parity_en,
   input  logic [1:0]   threshold,
@@ -344,8 +345,8 @@
   assign push_row[63:32] = target_one ? new_entry[1] : kept_entry[1];
   assign push_row[31:0] = target_one ? kept_entry[0] : new_entry[0];
 
-  // Prediction, way 0 first
-  assign predict = predict_en & ~l3_init & ~parity_error & (match[0] ? usable[0] : (match[1] & usable[1]));
+  // Prediction, way 0 first. A bank with its enable clear is still read, checked and trained.
+  assign predict = predict_en & bank_predict_en[l3_key[10:8]] & ~l3_init & ~parity_error & (match[0] ? usable[0] : (match[1] & usable[1]));
   assign predicted_owner = match[0] ? way[0][7:3] : way[1][7:3];
 
   // Update queue and write line buffer
diff -ruN a/rtl/cfa_regs.sv b/rtl/cfa_regs.sv
--- a/rtl/cfa_regs.sv
+++ b/rtl/cfa_regs.sv
@@ -11,7 +11,7 @@
   input  logic        port_req,
   input  logic        port_write,
   input  logic [7:0]  port_addr,
-  // Register fields use the low four bits alone
+  // Register fields use the low twelve bits alone
   // verilator lint_off UNUSEDSIGNAL
   input  logic [31:0] port_wdata,
   // verilator lint_on UNUSEDSIGNAL
@@ -19,6 +19,7 @@
   output logic        mesh_error,
   output logic [31:0] mesh_rdata,
   output logic        predict_en,
+  output logic [7:0]  bank_predict_en,
   output logic        train_en,
   output logic        ecc_correct_en,
   output logic        parity_en,
@@ -103,6 +104,7 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       predict_en <= 1'b1;
+      bank_predict_en <= 8'hff;
       train_en <= 1'b1;
       ecc_correct_en <= 1'b1;
       parity_en <= 1'b1;
@@ -113,6 +115,7 @@
         train_en <= port_wdata[1];
         ecc_correct_en <= port_wdata[2];
         parity_en <= port_wdata[3];
+        bank_predict_en <= port_wdata[11:4];
       end
       if (do_write && port_addr == ADDR_THRESHOLD) begin
         threshold <= port_wdata[1:0];
@@ -182,7 +185,7 @@
 
   always_comb begin
     case (port_addr)
-      ADDR_CONTROL: read_value = {28'd0, parity_en, ecc_correct_en, train_en, predict_en};
+      ADDR_CONTROL: read_value = {20'd0, bank_predict_en, parity_en, ecc_correct_en, train_en, predict_en};
       ADDR_THRESHOLD: read_value = {30'd0, threshold};
       ADDR_STATUS: read_value = {4'd0, epoch, 2'd0, fwd_used, 2'd0, req_used, 7'd0, init_busy};
       ADDR_PARITY_ERRORS: read_value = {16'd0, parity_errors};
diff -ruN a/rtl/inveruno_cfa.sv b/rtl/inveruno_cfa.sv
--- a/rtl/inveruno_cfa.sv
+++ b/rtl/inveruno_cfa.sv
@@ -158,6 +158,7 @@
 
   // Registers
   logic                  predict_en;
+  logic [7:0]            bank_predict_en;
   logic                  train_en;
   logic                  ecc_correct_en;
   logic                  parity_en;
@@ -213,6 +214,7 @@
     .mesh_error            (mesh_error),
     .mesh_rdata            (mesh_rdata),
     .predict_en            (predict_en),
+    .bank_predict_en       (bank_predict_en),
     .train_en              (train_en),
     .ecc_correct_en        (ecc_correct_en),
     .parity_en             (parity_en),
@@ -260,6 +262,7 @@
     .scan_en            (scan_en),
     .agent_id           (agent_id),
     .predict_en         (predict_en),
+    .bank_predict_en    (bank_predict_en),
     .train_en           (train_en),
     .parity_en          (parity_en),
     .threshold          (threshold),
diff -ruN a/tb/inveruno_cfa_tb.sv b/tb/inveruno_cfa_tb.sv
--- a/tb/inveruno_cfa_tb.sv
+++ b/tb/inveruno_cfa_tb.sv
@@ -177,7 +177,7 @@
   endfunction
 
   // Model state: registers, epoch, table, counters
-  logic [3:0]  model_control = CONTROL_RESET[3:0];
+  logic [11:0] model_control = CONTROL_RESET[11:0];
   logic [1:0]  model_threshold = THRESHOLD_RESET[1:0];
   logic [3:0]  epoch = 4'd0;
   longint      agent_release = 0;
@@ -267,6 +267,36 @@
     if (update != null && update.finish < 0 && !update.uncertain) update.finish = cycle + SETTLE;
   endfunction
 
+  // Register values by the mesh edge from which they hold. A lookup decides on the values of
+  // its L3 cycle, which begins three edges after its capture and three before its output.
+  longint      values_from [$];
+  logic [11:0] values_control [$];
+  logic [1:0]  values_threshold [$];
+
+  function automatic void set_register_values(input logic [11:0] control,
+                                              input logic [1:0] threshold, input longint from);
+    model_control   = control;
+    model_threshold = threshold;
+    while (values_from.size() > 0 && values_from[values_from.size() - 1] >= from) begin
+      void'(values_from.pop_back());
+      void'(values_control.pop_back());
+      void'(values_threshold.pop_back());
+    end
+    values_from.push_back(from);
+    values_control.push_back(control);
+    values_threshold.push_back(threshold);
+    if (values_from.size() > 64) begin
+      void'(values_from.pop_front());
+      void'(values_control.pop_front());
+      void'(values_threshold.pop_front());
+    end
+  endfunction
+
+  function automatic bit values_held(input int index, input longint first, input longint last);
+    longint next_from = index + 1 < values_from.size() ? values_from[index + 1] : last + 1;
+    return values_from[index] <= last && next_from > first;
+  endfunction
+
   // Decisions the agent may take for a lookup between its capture and its first output
   function automatic void allowed_outcomes(input Request request, output bit home_ok,
                                            output logic [31:0] owners, output int parity_count);
@@ -289,12 +319,15 @@
       for (int initializing = 0; initializing < 2; initializing++) begin
         bit unsure = request.t_in >= init_unsure_from && request.t_in <= init_unsure_to;
         if (!unsure && bit'(initializing) != (request.t_in + 1 < init_end)) continue;
-        owner = decide(row, request.addr, model_control, model_threshold, SELF,
-                       bit'(initializing));
-        if (owner < 0) home_ok = 1'b1;
-        else owners[owner] = 1'b1;
-        if (model_control[3] && !initializing && row_parity_error(row)) parity_rows++;
-        rows++;
+        for (int v = 0; v < values_from.size(); v++) begin
+          if (!values_held(v, request.t_in + 4, cycle - 3)) continue;
+          owner = decide(row, request.addr, values_control[v], values_threshold[v], SELF,
+                         bit'(initializing));
+          if (owner < 0) home_ok = 1'b1;
+          else owners[owner] = 1'b1;
+          if (values_control[v][3] && !initializing && row_parity_error(row)) parity_rows++;
+          rows++;
+        end
       end
     end
     parity_count = parity_rows == rows ? 1 : 0;
@@ -1240,10 +1273,22 @@
   // Register port driver
   int reg_timeout = 400;
 
+  // The register port pins and reg_rst_n change 1 ns after a reg_clk edge, never at it. A
+  // change made at the edge is seen there by some simulators and not by others, and then the
+  // landing monitor and the port disagree on the edge at which an access starts.
+  localparam realtime REG_DRIVE_DELAY = 1.0;
+
+  task automatic reg_edge(input int count = 1);
+    repeat (count) @(posedge reg_clk);
+    #(REG_DRIVE_DELAY);
+  endtask
+
+  // With at_once set the request is raised at once, by a caller that has just left reg_edge
   task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
-                            output logic [31:0] rdata, output logic error);
+                            output logic [31:0] rdata, output logic error,
+                            input bit at_once = 1'b0);
     int waited = 0;
-    @(posedge reg_clk);
+    if (!at_once) reg_edge();
     reg_req   <= 1'b1;
     reg_write <= write;
     reg_addr  <= addr;
@@ -1255,6 +1300,7 @@
     if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address 0x%0h", addr));
     rdata = reg_rdata;
     error = reg_error;
+    #(REG_DRIVE_DELAY);
     reg_req <= 1'b0;
     waited = 0;
     do begin
@@ -1271,8 +1317,10 @@
     reg_access(1'b1, addr, wdata, rdata, error);
     if (error !== expect_error)
       fail($sformatf("write to 0x%0h gives reg_error %0b", addr, error));
-    if (!expect_error && addr == REG_CONTROL) model_control = wdata[3:0];
-    if (!expect_error && addr == REG_THRESHOLD) model_threshold = wdata[1:0];
+    if (!expect_error && addr == REG_CONTROL)
+      set_register_values(wdata[11:0], model_threshold, cycle);
+    if (!expect_error && addr == REG_THRESHOLD)
+      set_register_values(model_control, wdata[1:0], cycle);
     if (!expect_error && addr == REG_CONTROL) ecc_correct = wdata[2];
   endtask
 
@@ -1294,6 +1342,54 @@
     if (error !== 1'b0) fail($sformatf("read of 0x%0h gives reg_error", addr));
   endtask
 
+  // Landing of register accesses. The port starts an access at the reg_clk edge at which it
+  // samples reg_req high while armed, and a write holds its new value from the third mesh_clk
+  // edge after that one (edge W). The model takes CONTROL and THRESHOLD from edge W on. A reset
+  // in between leaves the landing unknown, and the writer then updates the model itself.
+  bit          port_armed = 1'b0;
+  int          landing_countdown = 0;
+  longint      landing_edge = -1;
+  int          landing_count = 0;
+  real         start_phase = 0.0;
+  logic        start_write;
+  logic [7:0]  start_addr;
+  logic [31:0] start_wdata;
+  real         reg_edge_time = -1.0;
+  real         mesh_edge_time = -1.0;
+
+  always @(posedge reg_clk) begin
+    reg_edge_time = $realtime;
+    if (reg_edge_time == mesh_edge_time) fail("mesh_clk and reg_clk rise together");
+    if (reg_req === 1'b0) port_armed = 1'b1;
+    else if (reg_req === 1'b1 && port_armed && reg_rst_n === 1'b1) begin
+      port_armed  = 1'b0;
+      start_phase = reg_edge_time - mesh_edge_time;
+      start_write = reg_write;
+      start_addr  = reg_addr;
+      start_wdata = reg_wdata;
+      landing_countdown = mesh_rst_n === 1'b1 && cycle > dut_release_at + 2 ? 3 : 0;
+    end
+  end
+
+  always @(posedge mesh_clk) begin
+    mesh_edge_time = $realtime;
+    if (mesh_edge_time == reg_edge_time) fail("mesh_clk and reg_clk rise together");
+    if (landing_countdown > 0 && (mesh_rst_n !== 1'b1 || reg_rst_n !== 1'b1))
+      landing_countdown = 0;
+    if (landing_countdown > 0) begin
+      landing_countdown--;
+      if (landing_countdown == 0) begin
+        // cycle still holds the count of the previous edge here
+        landing_edge = cycle + 1;
+        landing_count++;
+        if (start_write && start_addr == REG_CONTROL)
+          set_register_values(start_wdata[11:0], model_threshold, landing_edge);
+        if (start_write && start_addr == REG_THRESHOLD)
+          set_register_values(model_control, start_wdata[1:0], landing_edge);
+      end
+    end
+  end
+
   // reg_ack may not rise without a request, and stays low while the mesh side is in reset
   logic reg_ack_seen = 1'b0;
   logic reg_req_seen = 1'b0;
@@ -1463,8 +1559,7 @@
     agent_release = cycle;
     init_end = cycle + INIT_CYCLES + 8;
     epoch = cold ? 4'd0 : epoch + 4'd1;
-    model_control   = CONTROL_RESET[3:0];
-    model_threshold = THRESHOLD_RESET[1:0];
+    set_register_values(CONTROL_RESET[11:0], THRESHOLD_RESET[1:0], cycle);
     ecc_correct     = 1'b1;
     expect_parity = 0;
     expect_fill_corrected = 0;
@@ -1495,7 +1590,7 @@
     reg_rst_n = 1'b0;
     repeat (3) @(posedge reg_clk);
     mesh_reset(20, 0, 1'b1, cold_delay);
-    @(posedge reg_clk);
+    reg_edge();
     reg_rst_n <= 1'b1;
     wait_cycles(CREDIT_WAIT + 12);
     check_quiet("after reset");
@@ -2067,7 +2162,7 @@
     end
     wait_idle(3000, "training rows");
     wait_cycles(SETTLE + 10);
-    reg_write_check(REG_CONTROL, 32'hd);
+    reg_write_check(REG_CONTROL, 32'hffd);
   endtask
 
   // Every entry predicted and holding a forward. Each gets its beat 1, then a NACK, which is
@@ -2111,7 +2206,7 @@
     foreach (batch[i]) wait_request(batch[i]);
     foreach (held[i]) wait_forward(held[i]);
     foreach (batch[i]) if (batch[i].reissues != 0) fail("NACK after a beat made a reissue");
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
     reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
   endtask
 
@@ -2155,7 +2250,7 @@
     foreach (fills[i]) wait_request(fills[i]);
     foreach (direct[i]) wait_request(direct[i]);
     if (last_send[CH_RSP] - start > 20) fail("NACK run was not back to back");
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
     reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
   endtask
 
@@ -2389,7 +2484,7 @@
     logic [39:0] line;
     int boundary = -1;
     wait_init();
-    reg_write_check(REG_CONTROL, 32'h3);
+    reg_write_check(REG_CONTROL, 32'ha53);
     reg_write_check(REG_THRESHOLD, 32'h3);
     start_abandoned_traffic(10, held);
     old_epoch = epoch;
@@ -2473,7 +2568,7 @@
     int first_read = -1;
     int reads = 0;
     wait_cycles(CREDIT_WAIT + 8);
-    reg_write_check(REG_CONTROL, 32'hd);
+    reg_write_check(REG_CONTROL, 32'hffd);
     table_fault(line, bad_parity ? 64'h1 : {32'b0, make_entry(tag_of(line), 5'd12, 2'd3)});
     init_unsure_from = start;
     init_unsure_to = start + 60;
@@ -2501,7 +2596,7 @@
     end
     init_unsure_from = -1;
     init_unsure_to = -1;
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
     check_counters(bad_parity ? "parity at the end of initialization" : "end of initialization");
   endtask
 
@@ -2519,56 +2614,56 @@
     end
 
     // Port reset while a write waits for its acknowledge
-    @(posedge reg_clk);
+    reg_edge();
     reg_req   <= 1'b1;
     reg_write <= 1'b1;
     reg_addr  <= REG_THRESHOLD;
     reg_wdata <= 32'd3;
-    @(posedge reg_clk);
+    reg_edge();
     reg_rst_n <= 1'b0;
-    repeat (3) @(posedge reg_clk);
+    reg_edge(3);
     reg_req <= 1'b0;
-    @(posedge reg_clk);
+    reg_edge();
     reg_rst_n <= 1'b1;
     if (reg_ack !== 1'b0) fail("reg_ack high after the port reset");
-    reg_write_check(REG_CONTROL, 32'h5);
+    reg_write_check(REG_CONTROL, 32'h5a5);
     reg_read(REG_THRESHOLD, value);
     if (value != 32'd2 && value != 32'd3)
       fail($sformatf("THRESHOLD reads 0x%0h after a port reset during its write", value));
-    model_threshold = value[1:0];
-    reg_read_check(REG_CONTROL, 32'h5);
+    set_register_values(model_control, value[1:0], cycle);
+    reg_read_check(REG_CONTROL, 32'h5a5);
     reg_write_check(REG_CONTROL, CONTROL_RESET);
 
     // A request left high over the port reset is not replayed
-    @(posedge reg_clk);
+    reg_edge();
     reg_req   <= 1'b1;
     reg_write <= 1'b1;
     reg_addr  <= REG_THRESHOLD;
     reg_wdata <= 32'd1;
-    @(posedge reg_clk);
+    reg_edge();
     reg_rst_n <= 1'b0;
-    repeat (3) @(posedge reg_clk);
+    reg_edge(3);
     reg_rst_n <= 1'b1;
-    repeat (3) @(posedge reg_clk);
+    reg_edge(3);
     reg_req <= 1'b0;
     repeat (2) @(posedge reg_clk);
     if (reg_ack === 1'b1) fail("request left high over the port reset was served again");
     reg_read(REG_THRESHOLD, value);
-    model_threshold = value[1:0];
+    set_register_values(model_control, value[1:0], cycle);
     foreach (background[i]) wait_request(background[i]);
 
     // Mesh reset while a write is pending: performed after release
     fork
       begin
-        reg_write_check(REG_CONTROL, 32'h9);
+        reg_write_check(REG_CONTROL, 32'h3c9);
       end
       begin
         repeat (2) @(posedge reg_clk);
         mesh_reset(60, 0);
       end
     join
-    model_control = 4'h9;
-    reg_read_check(REG_CONTROL, 32'h9, 1'b0, "written across a mesh reset");
+    set_register_values(12'h3c9, model_threshold, cycle);
+    reg_read_check(REG_CONTROL, 32'h3c9, 1'b0, "written across a mesh reset");
 
     // Accesses in the first cycle after each reset ends
     fork
@@ -2581,9 +2676,9 @@
           fail($sformatf("first read after mesh reset gives 0x%0h error %0b", value, error));
       end
     join
-    @(posedge reg_clk);
+    reg_edge();
     reg_rst_n <= 1'b0;
-    repeat (2) @(posedge reg_clk);
+    reg_edge(2);
     reg_rst_n <= 1'b1;
     reg_write_check(REG_THRESHOLD, 32'd3);
     reg_read_check(REG_THRESHOLD, 32'd3, 1'b0, "first access after port reset");
@@ -2623,7 +2718,7 @@
     Forward waiting [$];
     int issued = 0;
     int armed = 0;
-    reg_write_check(REG_CONTROL, 32'hd);
+    reg_write_check(REG_CONTROL, 32'hffd);
     while (armed < count || live_forwards() != 0) begin
       if (issued < count && live_forwards() < 24 && inbound[CH_SNP].size() < 2) begin
         Forward forward = new_forward(OP_PRED_REQ, 5'(16 + issued % 8), 10'(issued % 1024),
@@ -2649,7 +2744,7 @@
       end
       @(posedge mesh_clk);
     end
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
   endtask
 
   // A line whose two beats sit in the staging output queue is already free, so one line
@@ -2723,14 +2818,14 @@
     check_counters("forward staging faults");
 
     // Correction off: single errors pass through, still counted
-    reg_write_check(REG_CONTROL, 32'hb);
+    reg_write_check(REG_CONTROL, 32'hffb);
     forward_fault(256'h1 << 9, '0, number++);
     forward_fault(256'h1 << 250, '0, number++);
     forward_fault('0, 21'h1 << 18, number++);
     forward_fault('0, 21'h1 << 3, number++);
     forward_fault((256'h1 << 127) | 256'h3, '0, number++);
     forward_fault(256'h3, 21'h1 << 18, number++);
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
     check_counters("correction off");
 
     // Enough uncorrectable words to carry the forward counter into bit 12
@@ -2748,11 +2843,11 @@
       wait_request(request);
     end
     // Single errors are made visible by switching correction off
-    reg_write_check(REG_CONTROL, 32'hb);
+    reg_write_check(REG_CONTROL, 32'hffb);
     for (int bit_index = 0; bit_index < 256; bit_index += stride)
       fill_fault(256'h1 << bit_index, '0, bit_index % (2 * BATCH_LINES));
     fill_fault('0, 21'h1 << 18, 13);
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
     fill_fault(256'h3, '0, 7);
     fill_fault((256'h1 << 128) | (256'h1 << 129), '0, 40);
     fill_fault(256'h1 << 64, 21'h1 << 18, 2 * BATCH_LINES - 1);
@@ -2810,7 +2905,7 @@
   // each forwarded line count two corrected words. Training is off, so that no update is
   // dropped and counted on the way.
   task automatic counter_saturation();
-    reg_write_check(REG_CONTROL, 32'hd);
+    reg_write_check(REG_CONTROL, 32'hffd);
     cfa_sram_fault::where         = "u_fwd_stage";
     cfa_sram_fault::every_address = 1'b1;
     cfa_sram_fault::mask256       = 256'h1 << 100;
@@ -2838,13 +2933,14 @@
 
     cfa_sram_fault::where         = "";
     cfa_sram_fault::every_address = 1'b0;
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
   endtask
 
   // Every register, bad addresses, counters, the control bits at work
   task automatic test_regs();
     logic [31:0] patterns [$] = '{32'h0, 32'hffff_ffff, 32'h1, 32'h2, 32'h4, 32'h8,
-                                  32'hffff_fff0, 32'h5, 32'ha};
+                                  32'hffff_fff0, 32'h5, 32'ha, 32'h550, 32'haa0,
+                                  32'hffff_f00f, 32'h0000_f000, 32'h0000_0f7f};
     logic [7:0] bad [$] = '{8'h0a, 8'h0b, 8'h0f, 8'h10, 8'h3c, 8'h55, 8'h80, 8'haa, 8'hfe,
                             8'hff};
     logic [39:0] line;
@@ -2872,6 +2968,12 @@
       reg_write_check(REG_THRESHOLD, patterns[i]);
       reg_read_check(REG_THRESHOLD, patterns[i] & THRESHOLD_MASK);
     end
+    for (int bank = 0; bank < 8; bank++) begin
+      reg_write_check(REG_CONTROL, 32'h10 << bank);
+      reg_read_check(REG_CONTROL, 32'h10 << bank, 1'b0, "one bank enabled");
+      reg_write_check(REG_CONTROL, ~(32'h10 << bank));
+      reg_read_check(REG_CONTROL, CONTROL_MASK & ~(32'h10 << bank), 1'b0, "one bank disabled");
+    end
     reg_write_check(REG_CONTROL, CONTROL_RESET);
     reg_write_check(REG_THRESHOLD, THRESHOLD_RESET);
 
@@ -2899,16 +3001,20 @@
     expect_lookup(line, 12, "confidence 3, threshold 3");
     reg_write_check(REG_THRESHOLD, 32'd0);
     expect_lookup(line, 12, "threshold 0");
-    reg_write_check(REG_CONTROL, 32'he);
+    reg_write_check(REG_CONTROL, 32'hffe);
     expect_lookup(line, -1, "prediction off");
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET & ~(32'h10 << bank_of(line)));
+    expect_lookup(line, -1, "bank prediction off");
+    reg_write_check(REG_CONTROL, 32'h10 << bank_of(line) | 32'hf);
+    expect_lookup(line, 12, "own bank alone enabled");
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
     reg_write_check(REG_THRESHOLD, 32'd1);
 
     // Training enable
     other = fresh_addr(17);
-    reg_write_check(REG_CONTROL, 32'hd);
+    reg_write_check(REG_CONTROL, 32'hffd);
     train_line(other, 5'd13, 1);
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
     expect_lookup(other, -1, "training off");
     train_line(other, 5'd13, 1);
     expect_lookup(other, 13, "training on");
@@ -2924,13 +3030,13 @@
     expect_lookup(line, -1, "parity error on a trained row");
     table_fault(line, 64'h1_0000_0000);
     expect_lookup(line, -1, "parity error in way 1");
-    reg_write_check(REG_CONTROL, 32'h7);
+    reg_write_check(REG_CONTROL, 32'hff7);
     table_fault(line, 64'h1);
     expect_lookup(line, 12, "parity off");
     table_fault(other, 64'(5'(13 ^ SELF)) << 3);
     expect_lookup(other, -1, "table names this agent");
     table_fault(line, '0);
-    reg_write_check(REG_CONTROL, 32'hf);
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
     check_counters("parity");
 
     // Updates with parity checking on: a bad way counts as empty, and is cleared
@@ -3112,10 +3218,347 @@
     check_status_idle("depth 48");
   endtask
 
+  // Lines with confident entries in every bank. The owner of a bank's lines is 12 plus the
+  // bank, and lines[8 * i + bank] is the i-th line of a bank.
+  int bank_predicted [8];
+  int bank_home [8];
+
+  function automatic int bank_owner(input int bank);
+    return 12 + bank;
+  endfunction
+
+  function automatic logic [31:0] control_word(input logic [7:0] banks,
+                                               input logic [3:0] low = 4'hf);
+    return {20'd0, banks, low};
+  endfunction
+
+  // Two passes take each row to confidence 2, from the owner's cache through home
+  task automatic train_confident(input int per_bank, input int first_set,
+                                 ref logic [39:0] lines [$]);
+    lines.delete();
+    for (int i = 0; i < per_bank; i++)
+      for (int bank = 0; bank < 8; bank++)
+        lines.push_back(addr_in_set(3'(bank), 8'(first_set + i),
+                                    24'(9000 + 8 * (first_set + i) + bank)));
+    for (int pass = 0; pass < 2; pass++) begin
+      foreach (lines[i]) begin
+        Request request = new_request(lines[i]);
+        request.home_source = bank_owner(int'(bank_of(lines[i])));
+        issue_request(request, cycle + 1 + 3 * i);
+      end
+      wait_idle(8000, "training confident lines");
+      wait_cycles(SETTLE + 10);
+    end
+  endtask
+
+  // One lookup of each line, spaced cycles apart, counted by bank. Home answers from the
+  // owner's cache, so that a row keeps its owner whichever way the lookup went.
+  task automatic bank_round(ref logic [39:0] lines [$], input int spacing, input string what);
+    Request round [$];
+    for (int bank = 0; bank < 8; bank++) begin
+      bank_predicted[bank] = 0;
+      bank_home[bank] = 0;
+    end
+    foreach (lines[i]) begin
+      Request request = new_request(lines[i]);
+      request.home_source = bank_owner(int'(bank_of(lines[i])));
+      request.latency = rand_range(4, 12);
+      issue_request(request, cycle + 1 + spacing * i);
+      round.push_back(request);
+    end
+    foreach (round[i]) wait_request(round[i]);
+    foreach (round[i]) begin
+      int bank = int'(bank_of(round[i].addr));
+      if (predicted(round[i])) begin
+        bank_predicted[bank]++;
+        if (round[i].owner != bank_owner(bank) || !round[i].pred_seen || !round[i].notice_seen
+            || round[i].home_seen)
+          fail($sformatf("%s: predicted lookup of 0x%0h in bank %0d sent PRED_REQ %0b to %0d, NOTICE %0b, HOME_REQ %0b",
+                         what, round[i].addr, bank, round[i].pred_seen, round[i].owner,
+                         round[i].notice_seen, round[i].home_seen));
+      end else begin
+        bank_home[bank]++;
+        if (!round[i].home_seen)
+          fail($sformatf("%s: lookup of 0x%0h sent no request", what, round[i].addr));
+      end
+    end
+    wait_idle(3000, what);
+    wait_cycles(SETTLE);
+  endtask
+
+  task automatic expect_banks(input logic [7:0] predicting, input int per_bank,
+                              input string what);
+    for (int bank = 0; bank < 8; bank++) begin
+      int expected = predicting[bank] ? per_bank : 0;
+      if (bank_predicted[bank] != expected || bank_home[bank] != per_bank - expected)
+        fail($sformatf("%s: bank %0d predicted %0d and went home %0d, expected %0d and %0d",
+                       what, bank, bank_predicted[bank], bank_home[bank], expected,
+                       per_bank - expected));
+    end
+  endtask
+
+  // Each bank disabled alone under lookups to every bank, with a parity error and training in
+  // the disabled bank
+  task automatic test_bank_disable();
+    logic [39:0] lines [$];
+    logic [39:0] parity_lines [$];
+    logic [39:0] moved_lines [$];
+    logic [31:0] parity_before;
+    logic [31:0] parity_after;
+    wait_init();
+    train_confident(4, 20, lines);
+    train_confident(1, 60, parity_lines);
+    train_confident(1, 70, moved_lines);
+    bank_round(lines, 1, "every bank enabled");
+    expect_banks(8'hff, 4, "every bank enabled");
+
+    for (int bank = 0; bank < 8; bank++) begin
+      logic [7:0] enabled = ~(8'h1 << bank);
+      string what = $sformatf("bank %0d disabled", bank);
+      reg_write_check(REG_CONTROL, control_word(enabled));
+      for (int pass = 0; pass < 2; pass++) begin
+        bank_round(lines, 1, what);
+        expect_banks(enabled, 4, what);
+      end
+
+      // A parity error in the disabled bank is counted
+      if (in_line_buffer(parity_lines[bank]))
+        fail($sformatf("%s: parity line still in the write line buffer", what));
+      reg_read(REG_PARITY_ERRORS, parity_before);
+      table_fault(parity_lines[bank], 64'h1);
+      expect_lookup(parity_lines[bank], -1, {what, ", parity error"});
+      expect_lookup(parity_lines[bank], -1, {what, ", parity error"});
+      table_fault(parity_lines[bank], '0);
+      reg_read(REG_PARITY_ERRORS, parity_after);
+      if (parity_after != parity_before + 2)
+        fail($sformatf("%s: PARITY_ERRORS went from %0d to %0d over two faulty lookups", what,
+                       parity_before, parity_after));
+
+      // The disabled bank is trained: a new owner replaces the old one, and predicts once the
+      // bank is enabled again
+      for (int pass = 0; pass < 2; pass++) begin
+        Request request = new_request(moved_lines[bank]);
+        request.home_source = 20 + bank;
+        issue_request(request, cycle + 1);
+        wait_request(request);
+        if (predicted(request)) fail($sformatf("%s: lookup of the moved line predicted", what));
+        wait_settled(moved_lines[bank]);
+      end
+      reg_write_check(REG_CONTROL, CONTROL_RESET);
+      expect_lookup(moved_lines[bank], 20 + bank, {what, ", trained while disabled"});
+    end
+
+    bank_round(lines, 1, "every bank enabled again");
+    expect_banks(8'hff, 4, "every bank enabled again");
+    wait_idle(3000, "bank disable");
+    check_counters("bank disable");
+    check_status_idle("bank disable");
+  endtask
+
+  // predict_en against the bank enables
+  task automatic test_bank_global();
+    logic [39:0] lines [$];
+    wait_init();
+    train_confident(4, 30, lines);
+    bank_round(lines, 1, "every bank enabled");
+    expect_banks(8'hff, 4, "every bank enabled");
+    reg_write_check(REG_CONTROL, control_word(8'hff, 4'he));
+    bank_round(lines, 1, "predict_en clear, every bank enabled");
+    expect_banks(8'h00, 4, "predict_en clear, every bank enabled");
+    reg_write_check(REG_CONTROL, control_word(8'h00, 4'hf));
+    bank_round(lines, 1, "predict_en set, every bank disabled");
+    expect_banks(8'h00, 4, "predict_en set, every bank disabled");
+    reg_write_check(REG_CONTROL, control_word(8'h00, 4'he));
+    bank_round(lines, 1, "predict_en clear, every bank disabled");
+    expect_banks(8'h00, 4, "predict_en clear, every bank disabled");
+    reg_write_check(REG_CONTROL, CONTROL_RESET);
+    bank_round(lines, 1, "every bank enabled again");
+    expect_banks(8'hff, 4, "every bank enabled again");
+    check_counters("bank global");
+    check_status_idle("bank global");
+  endtask
+
+  // A write of one bank's enable bit lands at edge W while lookups of that bank are captured
+  // one per cycle around it. A lookup captured at edge s is in L3 from s+3 to s+4, so one
+  // captured at W-4 or earlier takes the old value and one captured at W-3 or later the new.
+  localparam int SWEEP_LOOKUPS = 16;
+  localparam int SWEEP_LEAD    = 10;
+
+  function automatic string from_landing(input longint edge_number, input longint landing);
+    if (edge_number >= landing) return $sformatf("W+%0d", edge_number - landing);
+    return $sformatf("W-%0d", landing - edge_number);
+  endfunction
+
+  task automatic landing_sweep(ref logic [39:0] lines [$], input int bank,
+                               input logic [7:0] new_banks, input string what);
+    Request sweep [$];
+    logic [7:0] old_banks = model_control[11:4];
+    bit seen [4];
+    longint first;
+    longint landing;
+    int landings;
+    real phase;
+    for (int i = 0; i < 4; i++) seen[i] = 1'b0;
+
+    // The write is raised at the next reg_clk edge and starts at the one after
+    @(posedge reg_clk);
+    first = cycle + SWEEP_LEAD;
+    for (int i = 0; i < SWEEP_LOOKUPS; i++) begin
+      Request request = new_request(lines[8 * i + bank]);
+      request.latency = 30;
+      issue_request(request, first + i);
+      sweep.push_back(request);
+    end
+    landings = landing_count;
+    reg_write_check(REG_CONTROL, control_word(new_banks));
+    if (landing_count != landings + 1) begin
+      fail($sformatf("%s: write start not seen", what));
+      return;
+    end
+    landing = landing_edge;
+    phase = start_phase;
+    foreach (sweep[i]) wait_request(sweep[i]);
+
+    foreach (sweep[i]) begin
+      longint captured = sweep[i].t_in + 1;
+      bit takes_new = captured >= landing - 3;
+      bit expected = takes_new ? new_banks[bank] : old_banks[bank];
+      if (sweep[i].t_out - sweep[i].t_in != LOOKUP_LATENCY)
+        fail($sformatf("%s: lookup captured at %s took %0d cycles", what,
+                       from_landing(captured, landing), sweep[i].t_out - sweep[i].t_in));
+      else if (captured - landing >= -5 && captured - landing <= -2)
+        seen[captured - landing + 5] = 1'b1;
+      if (predicted(sweep[i]) != expected)
+        fail($sformatf("%s: lookup captured at %s (L3 from %s) %s, the %s value predicts %0b",
+                       what, from_landing(captured, landing), from_landing(captured + 3, landing),
+                       predicted(sweep[i]) ? "predicted" : "went home",
+                       takes_new ? "new" : "old", expected));
+    end
+    for (int i = 0; i < 4; i++)
+      if (!seen[i]) fail($sformatf("%s: no lookup captured at W-%0d", what, 5 - i));
+    $display("%s: start %0.3f ns after a mesh_clk edge, W = edge %0d, lookups captured from %s to %s",
+             what, phase, landing, from_landing(sweep[0].t_in + 1, landing),
+             from_landing(sweep[SWEEP_LOOKUPS - 1].t_in + 1, landing));
+    wait_idle(3000, what);
+    wait_cycles(SETTLE);
+  endtask
+
+  task automatic test_bank_landing();
+    logic [39:0] lines [$];
+    wait_init();
+    train_confident(SWEEP_LOOKUPS, 40, lines);
+    for (int bank = 0; bank < 8; bank++) begin
+      landing_sweep(lines, bank, ~(8'h1 << bank), $sformatf("bank %0d cleared", bank));
+      landing_sweep(lines, bank, 8'hff, $sformatf("bank %0d set", bank));
+    end
+    check_counters("bank landing");
+    check_status_idle("bank landing");
+  endtask
+
+  // The field over each reset alone, with an access in the first cycle after it ends
+  task automatic test_bank_reset();
+    logic [39:0] lines [$];
+    Request held [$];
+    logic [31:0] value;
+    logic error;
+    wait_init();
+    train_confident(4, 80, lines);
+
+    // Port reset in mid-traffic leaves the field
+    reg_write_check(REG_CONTROL, control_word(8'ha5));
+    fork
+      bank_round(lines, 2, "across a port reset");
+      begin
+        wait_cycles(10);
+        reg_edge();
+        reg_rst_n <= 1'b0;
+        reg_edge(3);
+        reg_rst_n <= 1'b1;
+        reg_access(1'b0, REG_CONTROL, 32'h0, value, error, 1'b1);
+        if (value !== control_word(8'ha5) || error !== 1'b0)
+          fail($sformatf("first read after a port reset gives 0x%0h error %0b", value, error));
+      end
+    join
+    expect_banks(8'ha5, 4, "across a port reset");
+    bank_round(lines, 1, "after a port reset");
+    expect_banks(8'ha5, 4, "after a port reset");
+
+    // Mesh reset in mid-traffic sets every bank enable again
+    reg_write_check(REG_CONTROL, control_word(8'h3c));
+    for (int bank = 0; bank < 8; bank++) begin
+      Request request = new_request(lines[bank]);
+      request.pred_answer = ANSWER_HOLD;
+      request.home_answer = ANSWER_HOLD;
+      issue_request(request, cycle + 1 + bank);
+    end
+    start_abandoned_traffic(30, held);
+    fork
+      mesh_reset(20, 0);
+      begin
+        @(negedge mesh_rst_n);
+        @(posedge mesh_rst_n);
+        reg_access(1'b0, REG_CONTROL, 32'h0, value, error);
+        if (value !== CONTROL_RESET || error !== 1'b0)
+          fail($sformatf("first read after a mesh reset gives 0x%0h error %0b", value, error));
+      end
+    join
+    wait_init();
+    wait_idle(3000, "mesh reset");
+    train_confident(4, 80, lines);
+    bank_round(lines, 1, "after a mesh reset");
+    expect_banks(8'hff, 4, "after a mesh reset");
+
+    // Cold reset alone, with nothing in flight, clears the epoch and leaves the field
+    reg_write_check(REG_CONTROL, control_word(8'h5a));
+    if (epoch == 4'd0) fail("epoch already 0 before the cold reset");
+    @(posedge mesh_clk);
+    mesh_cold_rst_n <= 1'b0;
+    wait_cycles(20);
+    mesh_cold_rst_n <= 1'b1;
+    epoch = 4'd0;
+    reg_access(1'b0, REG_CONTROL, 32'h0, value, error);
+    if (value !== control_word(8'h5a) || error !== 1'b0)
+      fail($sformatf("first read after a cold reset gives 0x%0h error %0b", value, error));
+    check_status_idle("after a cold reset");
+    bank_round(lines, 1, "after a cold reset");
+    expect_banks(8'h5a, 4, "after a cold reset");
+
+    // Mesh and cold reset together in mid-traffic
+    reg_write_check(REG_CONTROL, control_word(8'h81, 4'h7));
+    held.delete();
+    start_abandoned_traffic(31, held);
+    fork
+      mesh_reset(20, 0, 1'b1, 1);
+      begin
+        @(negedge mesh_rst_n);
+        @(posedge mesh_rst_n);
+        reg_access(1'b0, REG_CONTROL, 32'h0, value, error);
+        if (value !== CONTROL_RESET || error !== 1'b0)
+          fail($sformatf("first read after a power-up reset gives 0x%0h error %0b", value,
+                         error));
+      end
+    join
+    wait_init();
+    wait_idle(3000, "power-up reset");
+    check_status_idle("after a power-up reset");
+    train_confident(4, 80, lines);
+    bank_round(lines, 1, "after a power-up reset");
+    expect_banks(8'hff, 4, "after a power-up reset");
+    check_counters("bank reset");
+  endtask
+
+  // The sign-off takes at most twelve runs, so the bank enable tests follow
+  // other runs, each from a fresh power-up.
+  task automatic then_fresh(input string name);
+    wait_idle(3000, name);
+    power_up(1);
+  endtask
+
   // Run
   initial begin
     for (int i = 0; i < 64; i++) entry_owner[i] = -1;
     for (int i = 0; i < FWD_DEPTH; i++) forward_owner[i] = -1;
+    set_register_values(CONTROL_RESET[11:0], THRESHOLD_RESET[1:0], 0);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
@@ -3128,11 +3571,27 @@
       "nack":          test_nack();
       "two_agents":    test_two_agents();
       "mesh_reset":    test_mesh_reset();
-      "reg_reset":     test_reg_reset();
+      "reg_reset": begin
+        test_reg_reset();
+        then_fresh("bank_reset");
+        test_bank_reset();
+      end
       "ecc":           test_ecc();
-      "regs":          test_regs();
+      "regs": begin
+        test_regs();
+        then_fresh("bank_disable");
+        test_bank_disable();
+        then_fresh("bank_global");
+        test_bank_global();
+        then_fresh("bank_landing");
+        test_bank_landing();
+      end
       "random":        test_random();
       "depth48":       test_depth48();
+      "bank_disable":  test_bank_disable();
+      "bank_global":   test_bank_global();
+      "bank_landing":  test_bank_landing();
+      "bank_reset":    test_bank_reset();
       default:         fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
