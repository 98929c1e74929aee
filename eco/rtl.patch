diff -ruN a/rtl/lnk_ack_coalesce.sv b/rtl/lnk_ack_coalesce.sv
--- a/rtl/lnk_ack_coalesce.sv
+++ b/rtl/lnk_ack_coalesce.sv
@@ -7,6 +7,7 @@
   input  logic [3:0]           ack_count,
   input  logic [15:0]          ack_age,
   input  logic [15:0]          time_now,
+  input  logic                 stalled,          // the consumer is stalled, from the receive buffer
 
   // results from the dedup
   input  logic                 seen_valid,
@@ -28,6 +29,7 @@
   // requests to the transmit side
   output logic                 ack_req_valid,
   output lnk_pkg::ctl_t        ack_req,
+  output logic                 ack_req_stalled,
   input  logic                 ack_req_ready,
 
   output logic                 evt_acks_sent
@@ -169,6 +171,7 @@
   logic        p_clear;
   logic        p_advance;
   ctl_t        p_req;
+  logic        p_req_stalled;
   logic        out_free;
 
   assign due        = ack_due | busy_due;
@@ -219,6 +222,7 @@
       p_req.seq     <= base_table[12*p_idx +: 12];
       p_req.path    <= path_q[p_idx];
       p_req.session <= session_table[3*p_idx +: 3];
+      p_req_stalled <= busy_due[p_idx] && stalled;
     end
   end
 
@@ -300,9 +304,11 @@
       ack_req_valid <= 1'b0;
     end
     if (reply_pop) begin
-      ack_req <= reply[reply_head];
+      ack_req         <= reply[reply_head];
+      ack_req_stalled <= 1'b0;
     end else if (p_advance) begin
-      ack_req <= p_req;
+      ack_req         <= p_req;
+      ack_req_stalled <= p_req_stalled;
     end
   end
 
diff -ruN a/rtl/lnk_apb_regs.sv b/rtl/lnk_apb_regs.sv
--- a/rtl/lnk_apb_regs.sv
+++ b/rtl/lnk_apb_regs.sv
@@ -23,6 +23,7 @@
   input  rx_evt_t     rx_evt,
   input  logic [3:0]  lane_locked,
   input  logic [63:0] failed,
+  input  logic [63:0] busy_failed,
   input  logic        clear_busy
 );
 
@@ -46,6 +47,14 @@
   localparam int COUNTERS         = 16;
   localparam int ENTRIES          = REG_COUNTER + COUNTERS;
 
+  // registers of release 1.1, decoded beside the table of release 1.0
+  localparam int EXT_STALL_TIME     = 0;
+  localparam int EXT_BUSY_FAILED_LO = 1;
+  localparam int EXT_BUSY_FAILED_HI = 2;
+  localparam int EXT_BUSY_FAILS     = 3;
+  localparam int EXTRAS             = 4;
+  localparam logic [EXTRAS-1:0] EXT_WRITABLE = 4'b1001;
+
   localparam logic [31:0] ID_VALUE         = 32'h4C4E_4B01;
   localparam logic [15:0] AM_INTERVAL_MIN  = 16'd16;
 
@@ -162,6 +171,8 @@
   logic               decode_error;
   logic [ENTRIES-1:0] write_select;
   logic [ENTRIES-1:0] read_select;
+  logic [EXTRAS-1:0]  write_select_ext;
+  logic [EXTRAS-1:0]  read_select_ext;
   logic        capture_valid;
   logic        capture_toggle;
   logic [11:0] capture_address;
@@ -191,8 +202,10 @@
 
   // DECODE
   logic [ENTRIES-1:0] hit;
+  logic [EXTRAS-1:0]  hit_ext;
   logic [9:0]         word;
   logic               access_error;
+  logic               access_error_old;
 
   assign word = capture_address[11:2];
 
@@ -210,7 +223,18 @@
     end
   end
 
-  assign access_error = (hit == '0) || (capture_write && ((hit & WRITABLE) == '0));
+  always_comb begin
+    hit_ext = '0;
+    if (capture_address[1:0] == 2'b00) begin
+      hit_ext[EXT_STALL_TIME]     = (word == 10'h00D);
+      hit_ext[EXT_BUSY_FAILED_LO] = (word == 10'h012);
+      hit_ext[EXT_BUSY_FAILED_HI] = (word == 10'h013);
+      hit_ext[EXT_BUSY_FAILS]     = (word == 10'h050);
+    end
+  end
+
+  assign access_error_old = (hit == '0) || (capture_write && ((hit & WRITABLE) == '0));
+  assign access_error     = (hit_ext != '0) ? (capture_write && ((hit_ext & EXT_WRITABLE) == '0)) : access_error_old;
 
   always_ff @(posedge core_clk) begin
     if (follow) begin
@@ -218,11 +242,15 @@
       decode_error <= 1'b0;
       write_select <= '0;
       read_select  <= '0;
+      write_select_ext <= '0;
+      read_select_ext  <= '0;
     end else begin
       decode_valid <= capture_valid;
       decode_error <= capture_valid && access_error;
       write_select <= (capture_valid && capture_write && !access_error) ? hit : '0;
       read_select  <= (capture_valid && !capture_write) ? hit : '0;
+      write_select_ext <= (capture_valid && capture_write && !access_error) ? hit_ext : '0;
+      read_select_ext  <= (capture_valid && !capture_write) ? hit_ext : '0;
     end
   end
 
@@ -238,6 +266,8 @@
   logic [15:0] ack_age;
   logic [31:0] path_init_low;
   logic [31:0] path_init_high;
+  logic [3:0]  busy_limit;
+  logic [15:0] stall_time;
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -252,6 +282,8 @@
       ack_age        <= 16'h0010;
       path_init_low  <= '0;
       path_init_high <= '0;
+      busy_limit     <= '0;
+      stall_time     <= '0;
     end else begin
       if (write_select[REG_CTRL]) begin
         enable <= capture_wdata[0];
@@ -270,6 +302,10 @@
       end
       if (write_select[REG_RETRY_LIMIT]) begin
         retry_limit <= capture_wdata[3:0];
+        busy_limit  <= capture_wdata[11:8];
+      end
+      if (write_select_ext[EXT_STALL_TIME]) begin
+        stall_time <= capture_wdata[15:0];
       end
       if (write_select[REG_AM_INTERVAL]) begin
         am_interval <= (capture_wdata[15:4] == '0) ? AM_INTERVAL_MIN : capture_wdata[15:0];
@@ -298,6 +334,8 @@
     cfg.ack_count   = ack_count;
     cfg.ack_age     = ack_age;
     cfg.path_init   = {path_init_high, path_init_low};
+    cfg.busy_limit  = busy_limit;
+    cfg.stall_time  = stall_time;
   end
 
   // COMMANDS
@@ -369,6 +407,20 @@
     end
   end
 
+  // BUSY FAILURE COUNTER
+  logic [31:0] busy_fails;
+  logic [31:0] busy_fails_base;
+
+  assign busy_fails_base = write_select_ext[EXT_BUSY_FAILS] ? capture_wdata : busy_fails;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      busy_fails <= '0;
+    end else begin
+      busy_fails <= busy_fails_base + {31'b0, tx_event.tx_busy_fails};
+    end
+  end
+
   // READ MUX
   logic [31:0] entry_value [ENTRIES];
   logic [31:0] read_value;
@@ -395,6 +447,8 @@
     end
   end
 
+  logic [31:0] read_value_ext;
+
   always_comb begin
     read_value = '0;
     for (int i = 0; i < ENTRIES; i++) begin
@@ -402,6 +456,18 @@
     end
   end
 
+  // BUSY_LIMIT reads back through RETRY_LIMIT, the other fields of 1.1 through their own selects
+  always_comb begin
+    read_value_ext = '0;
+    if (read_select[REG_RETRY_LIMIT]) begin
+      read_value_ext[11:8] = busy_limit;
+    end
+    read_value_ext = read_value_ext | ({16'b0, stall_time} & {32{read_select_ext[EXT_STALL_TIME]}});
+    read_value_ext = read_value_ext | (busy_failed[31:0] & {32{read_select_ext[EXT_BUSY_FAILED_LO]}});
+    read_value_ext = read_value_ext | (busy_failed[63:32] & {32{read_select_ext[EXT_BUSY_FAILED_HI]}});
+    read_value_ext = read_value_ext | (busy_fails & {32{read_select_ext[EXT_BUSY_FAILS]}});
+  end
+
   // RESPONSE AND ACKNOWLEDGE
   // These take no reset value. While the core or the APB domain is in reset they follow the request
   // toggle, and a request taken that way is answered with an error. The response thus changes only
@@ -416,7 +482,7 @@
     end else if (decode_valid) begin
       acknowledge    <= capture_toggle;
       response_error <= decode_error;
-      response_data  <= read_value;
+      response_data  <= read_value | read_value_ext;
     end
   end
 
diff -ruN a/rtl/lnk_dest_table.sv b/rtl/lnk_dest_table.sv
--- a/rtl/lnk_dest_table.sv
+++ b/rtl/lnk_dest_table.sv
@@ -12,6 +12,7 @@
   input  logic                     enable,
   input  logic [DESTS-1:0]         path_init,
   input  logic [3:0]               retry_limit,
+  input  logic [3:0]               busy_limit,
   input  logic [TIME_W-1:0]        arm_time,          // time_now of the previous cycle plus the timeout
 
   // INJECTION PORT
@@ -34,6 +35,7 @@
   input  logic [PTR_W-1:0]         rel_head,
   input  logic [SEQ_W-1:0]         rel_head_seq,
   input  logic                     rel_busy,
+  input  logic                     rel_stalled,       // the busy flit carried the stalled flag
   input  logic                     rel_accept,
   input  logic [SEQ_W-1:0]         rel_seq,
   input  logic                     rel_sync_req,
@@ -58,6 +60,8 @@
   output logic                     tmr_rd_progress,
   output logic                     tmr_rd_synced,
   output logic                     tmr_rd_offer_due,
+  output logic [3:0]               tmr_rd_limit,      // RETRY_LIMIT as the entry saw it at the pick
+  output logic                     tmr_rd_busy,       // the entry gave up by the busy limit
 
   // ARMING AT THE PHY HANDSHAKE
   input  logic                     send_arm,
@@ -71,7 +75,8 @@
   output logic [DESTS-1:0]         armed,
   output logic [DESTS*TIME_W-1:0]  deadlines,
   output logic [DESTS-1:0]         offer_request,     // offer due and the failure's discard done
-  output logic [DESTS-1:0]         failed
+  output logic [DESTS-1:0]         failed,
+  output logic [DESTS-1:0]         busy_failed
 );
 
   localparam logic [PTR_W-1:0] WRAP = PTR_W'(1) << SLOT_W;
@@ -92,6 +97,11 @@
   logic [DESTS-1:0]     synced;
   logic [DESTS-1:0]     offer_due;
   logic [DESTS-1:0]     reoffered;           // offer made for a mismatched accept, not yet matched
+  logic [DESTS-1:0][3:0] busy_count;
+  logic [DESTS-1:0]     busy_stalled;        // a stalled busy that freed nothing came since the last pick
+  logic [DESTS-1:0]     busy_other;          // any other answer came since the last pick
+  logic [DESTS-1:0]     busy_at_limit;       // the count has reached BUSY_LIMIT, one cycle old
+  logic [DESTS-1:0]     busy_give_up;
 
   // REGISTERED PORT SELECTS
   logic [DESTS-1:0] inj_sel;
@@ -144,6 +154,9 @@
     logic             failed_set;
     logic             failed_clear;
     logic             reload_path;
+    logic             busy_pick;
+    logic             busy_qualify;
+    logic             busy_clear;
 
     assign empty     = (head[i] == tail[i]);
     assign resending = (resend_ptr[i] != resend_end[i]);
@@ -169,7 +182,19 @@
 
     assign retries_base = progress[i] ? 4'd0 : retries[i];
     assign retries_next = (retries_base == 4'hF) ? 4'hF : retries_base + 4'd1;
-    assign give_up      = (retries_base >= retry_limit);
+    assign give_up      = busy_give_up[i] || (retries_base >= retry_limit);
+
+    // BUSY LIMIT
+    // A failed destination is not counted: busy answers that arrive after its window was discarded
+    // still re-arm it, and their picks must not fail it a second time. Otherwise a spurious pick never
+    // qualifies, since its empty window needs a free, which sets busy_other. The compare with
+    // BUSY_LIMIT is registered so that the give-up stays one gate deep beside the retry compare; the
+    // count never changes in the cycle before a qualifying pick, since a clear also sets a flag or an
+    // offer, and picks of one entry lie many cycles apart.
+    assign busy_pick       = pick_on && !offer_due[i] && !failed[i];
+    assign busy_qualify    = busy_stalled[i] && !busy_other[i];
+    assign busy_give_up[i] = busy_qualify && busy_at_limit[i];
+    assign busy_clear      = (rel_on && (rel_free || rel_resync)) || (pick_on && offer_due[i]);
 
     // An accept matches only while the head still sits at the offered start. A late accept
     // of an offer whose window a failure or resync has since discarded must not sync the
@@ -226,6 +251,11 @@
         reoffered[i]   <= 1'b0;
         offer_due[i]   <= 1'b0;
         failed[i]      <= 1'b0;
+        busy_count[i]  <= '0;
+        busy_at_limit[i] <= 1'b0;
+        busy_stalled[i] <= 1'b0;
+        busy_other[i]  <= 1'b0;
+        busy_failed[i] <= 1'b0;
       end else begin
         // injection fields
         if (inj_on && inj_grant) begin
@@ -328,6 +358,34 @@
         if (path_clear && (path_clear_dest == INDEX_W'(i))) begin
           path_failed[i] <= 2'b00;
         end
+
+        // busy limit fields, clears win over the count and set wins over the pick
+        busy_at_limit[i] <= (busy_limit != 4'd0) && (busy_count[i] >= busy_limit);
+        if (busy_pick && busy_qualify) begin
+          if (busy_give_up[i]) begin
+            busy_count[i] <= '0;
+          end else if (busy_count[i] != 4'hF) begin
+            busy_count[i] <= busy_count[i] + 4'd1;
+          end
+        end
+        if (busy_clear) begin
+          busy_count[i] <= '0;
+        end
+        if (pick_on) begin
+          busy_stalled[i] <= 1'b0;
+          busy_other[i]   <= 1'b0;
+        end
+        if (rel_on && rel_busy && rel_stalled) begin
+          busy_stalled[i] <= 1'b1;
+        end
+        if (rel_on && (rel_free || (rel_busy && !rel_stalled))) begin
+          busy_other[i] <= 1'b1;
+        end
+        if (busy_pick && busy_give_up[i]) begin
+          busy_failed[i] <= 1'b1;
+        end else if (rel_on && rel_resync) begin
+          busy_failed[i] <= 1'b0;
+        end
       end
     end
   end
@@ -356,6 +414,7 @@
   logic             tmr_progress_c;
   logic             tmr_synced_c;
   logic             tmr_offer_due_c;
+  logic             tmr_busy_c;
 
   always_comb begin
     inj_room_c        = 1'b0;
@@ -376,6 +435,7 @@
     tmr_progress_c    = 1'b0;
     tmr_synced_c      = 1'b0;
     tmr_offer_due_c   = 1'b0;
+    tmr_busy_c        = 1'b0;
     for (int i = 0; i < DESTS; i++) begin
       inj_room_c        |= inj_sel[i] & room_ok[i];
       inj_failed_c      |= inj_sel[i] & failed[i];
@@ -395,9 +455,11 @@
       tmr_progress_c    |= tmr_sel[i] & progress[i];
       tmr_synced_c      |= tmr_sel[i] & synced[i];
       tmr_offer_due_c   |= tmr_sel[i] & offer_due[i];
+      tmr_busy_c        |= tmr_sel[i] & busy_give_up[i];
     end
   end
 
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       inj_room           <= 1'b0;
@@ -418,6 +480,8 @@
       tmr_rd_progress    <= 1'b0;
       tmr_rd_synced      <= 1'b0;
       tmr_rd_offer_due   <= 1'b0;
+      tmr_rd_limit       <= '0;
+      tmr_rd_busy        <= 1'b0;
     end else begin
       inj_room           <= inj_room_c;
       inj_failed         <= inj_failed_c;
@@ -437,6 +501,9 @@
       tmr_rd_progress    <= tmr_progress_c;
       tmr_rd_synced      <= tmr_synced_c;
       tmr_rd_offer_due   <= tmr_offer_due_c;
+      // the limit of the entry's cycle goes with the read, so that a later write cannot split the decision
+      tmr_rd_limit       <= retry_limit;
+      tmr_rd_busy        <= tmr_busy_c;
     end
   end
 
diff -ruN a/rtl/lnk_flit_check.sv b/rtl/lnk_flit_check.sv
--- a/rtl/lnk_flit_check.sv
+++ b/rtl/lnk_flit_check.sv
@@ -30,6 +30,7 @@
   // control flits for the transmit side
   output logic                 ctl_valid,
   output lnk_pkg::ctl_t        ctl,
+  output logic                 ctl_stalled,
 
   output logic                 crc_error,
   output logic                 ctl_received,
@@ -57,6 +58,7 @@
   import lnk_pkg::SESSION_LSB;
   import lnk_pkg::CTYPE_LSB;
   import lnk_pkg::CTL_SESSION_LSB;
+  import lnk_pkg::CTL_STALLED_BIT;
 
   // CRC MATRIX
   typedef logic [31:0][223:0] crc_matrix_t;
@@ -308,6 +310,7 @@
     ctl.seq     <= s2_flit[SEQ_LSB +: 12];
     ctl.path    <= s2_flit[PATH_BIT];
     ctl.session <= s2_flit[CTL_SESSION_LSB +: 3];
+    ctl_stalled <= s2_flit[CTL_STALLED_BIT];
   end
 
 endmodule
diff -ruN a/rtl/lnk_pkg.sv b/rtl/lnk_pkg.sv
--- a/rtl/lnk_pkg.sv
+++ b/rtl/lnk_pkg.sv
@@ -38,9 +38,13 @@
   localparam int SESSION_LSB = 190;
   localparam int CTYPE_LSB   = 190;
   localparam int CTL_SESSION_LSB = 187;
+  localparam int CTL_STALLED_BIT = 186;             // BUSY sent while the receiver's consumer is stalled
 
   // CONFIGURATION FROM THE REGISTER BANK
+  // New fields lead each struct, so that registers of the older fields keep their bit numbers.
   typedef struct packed {
+    logic [3:0]           busy_limit;
+    logic [TIME_W-1:0]    stall_time;
     logic                 enable;
     logic [SESSION_W-1:0] session;
     logic [DEST_W-1:0]    chip_id;
@@ -63,6 +67,7 @@
 
   // COUNTER EVENTS, ONE CYCLE EACH
   typedef struct packed {
+    logic       tx_busy_fails;
     logic       tx_packets;
     logic       tx_flits;
     logic       tx_resent_flits;
diff -ruN a/rtl/lnk_port.sv b/rtl/lnk_port.sv
--- a/rtl/lnk_port.sv
+++ b/rtl/lnk_port.sv
@@ -128,8 +128,11 @@
   // RECEIVE
   logic          rx_ctl_valid;
   ctl_t          rx_ctl;
+  logic          rx_ctl_stalled;
   logic          ack_req_valid;
   ctl_t          ack_req;
+  logic          ack_req_stalled;
+  logic          inject_waiting;
   logic          ack_req_ready;
   logic [15:0]   time_now;
   logic [3:0]    lane_locked_core;
@@ -149,10 +152,13 @@
     .lane_rd_gray     (lane_read_gray),
     .cfg              (cfg),
     .time_now         (time_now),
+    .inject_waiting   (inject_waiting),
     .rx_ctl_valid     (rx_ctl_valid),
     .rx_ctl           (rx_ctl),
+    .rx_ctl_stalled   (rx_ctl_stalled),
     .ack_req_valid    (ack_req_valid),
     .ack_req          (ack_req),
+    .ack_req_stalled  (ack_req_stalled),
     .ack_req_ready    (ack_req_ready),
     .fab_out_data     (fab_out_data),
     .fab_out_chip     (fab_out_chip),
@@ -167,8 +173,11 @@
   // TRANSMIT
   cmd_t          cmd;
   logic [63:0]   failed;
+  logic [63:0]   busy_failed;
   tx_evt_t       tx_evt;
 
+  assign inject_waiting = fab_in_valid && !fab_in_ready;
+
   lnk_tx_core #(
     .DESTS (DESTS)
   ) u_tx_core (
@@ -179,10 +188,13 @@
     .evt           (tx_evt),
     .time_now      (time_now),
     .failed        (failed),
+    .busy_failed   (busy_failed),
     .rx_ctl_valid  (rx_ctl_valid),
     .rx_ctl        (rx_ctl),
+    .rx_ctl_stalled (rx_ctl_stalled),
     .ack_req_valid (ack_req_valid),
     .ack_req       (ack_req),
+    .ack_req_stalled (ack_req_stalled),
     .ack_req_ready (ack_req_ready),
     .phy_tx_data   (phy_tx_data),
     .phy_tx_valid  (phy_tx_valid),
@@ -214,6 +226,7 @@
     .rx_evt      (rx_evt),
     .lane_locked (lane_locked_core),
     .failed      (failed),
+    .busy_failed (busy_failed),
     .clear_busy  (clear_busy)
   );
 
diff -ruN a/rtl/lnk_release.sv b/rtl/lnk_release.sv
--- a/rtl/lnk_release.sv
+++ b/rtl/lnk_release.sv
@@ -17,6 +17,7 @@
   /* verilator lint_off UNUSEDSIGNAL */
   input  ctl_t                  rx_ctl,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  logic                  rx_ctl_stalled,
   input  logic                  resync_valid,
   input  logic [DEST_W-1:0]     resync_dest,
   input  logic                  discard_valid,
@@ -29,6 +30,7 @@
   output logic [PTR_W-1:0]      rel_head,
   output logic [SEQ_W-1:0]      rel_head_seq,
   output logic                  rel_busy,
+  output logic                  rel_stalled,
   output logic                  rel_accept,
   output logic [SEQ_W-1:0]      rel_seq,
   output logic                  rel_sync_req,
@@ -65,6 +67,7 @@
   } entry_t;
 
   entry_t              queue [QUEUE];
+  logic [QUEUE-1:0]    queue_stalled;
   logic [QUEUE_AW-1:0] queue_write;
   logic [QUEUE_AW-1:0] queue_read;
   logic [QUEUE_AW:0]   queue_count;
@@ -97,6 +100,7 @@
     for (int j = 0; j < QUEUE; j++) begin
       if (queue_push && (queue_write == QUEUE_AW'(j))) begin
         queue[j] <= '{peer: rx_ctl.peer, ctype: rx_ctl.ctype, seq: rx_ctl.seq};
+        queue_stalled[j] <= rx_ctl_stalled;
       end
     end
   end
@@ -327,6 +331,7 @@
   logic [SEQ_W-1:0]   walk_seq;
   logic [SEQ_W-1:0]   walk_left;
   logic               busy_pending;
+  logic               op_stalled;
   entry_t             queue_head;
   op_t                queue_op;
 
@@ -408,6 +413,8 @@
   assign rel_head_seq = walk_seq + SEQ_W'(1);
   // A busy flit that frees nothing is applied in the following idle cycle, off the range compare.
   assign rel_busy     = busy_pending;
+  // op_stalled holds until the next operation loads, which is after the busy cycle at the earliest
+  assign rel_stalled  = op_stalled;
   assign rel_accept   = (state == EVAL) && (op == OP_ACCEPT);
   assign rel_seq      = op_seq;
   assign rel_sync_req = (state == EVAL) && (op == OP_SYNC_REQ);
@@ -424,6 +431,7 @@
       walk_seq      <= '0;
       walk_left     <= '0;
       busy_pending  <= 1'b0;
+      op_stalled    <= 1'b0;
       evt_discarded <= '0;
     end else begin
       evt_discarded <= '0;
@@ -484,14 +492,17 @@
         end else if (take_resync) begin
           op <= OP_RESYNC;
         end else if (take_ack) begin
-          op     <= OP_ACK;
-          op_seq <= ack_seq[ack_index];
+          op         <= OP_ACK;
+          op_seq     <= ack_seq[ack_index];
+          op_stalled <= 1'b0;
         end else if (take_queued_ack) begin
-          op     <= OP_ACK;
-          op_seq <= queue_ack_seq[queue_read];
+          op         <= OP_ACK;
+          op_seq     <= queue_ack_seq[queue_read];
+          op_stalled <= 1'b0;
         end else begin
-          op     <= queue_op;
-          op_seq <= queue_head.seq;
+          op         <= queue_op;
+          op_seq     <= queue_head.seq;
+          op_stalled <= queue_stalled[queue_read];
         end
       end
     end
diff -ruN a/rtl/lnk_resend.sv b/rtl/lnk_resend.sv
--- a/rtl/lnk_resend.sv
+++ b/rtl/lnk_resend.sv
@@ -11,7 +11,6 @@
   input  logic                  rst_n,
   input  logic [SESSION_W-1:0]  session,
   input  logic [DEST_W-1:0]     chip_id,
-  input  logic [3:0]            retry_limit,
 
   // PICK FROM THE TIMER SCAN
   input  logic                  pick_valid,
@@ -27,6 +26,8 @@
   input  logic                  rd_progress,
   input  logic                  rd_synced,
   input  logic                  rd_offer_due,
+  input  logic [3:0]            rd_limit,         // RETRY_LIMIT as the table entry saw it at the pick
+  input  logic                  rd_busy,          // the entry gave up by the busy limit
 
   // TABLE UPDATES THROUGH THE TIMER PORT
   output logic                  tmr_advance,
@@ -61,7 +62,8 @@
   // EVENTS
   output logic                  evt_timeout,
   output logic                  evt_path_fail,
-  output logic                  evt_dest_fail
+  output logic                  evt_dest_fail,
+  output logic                  evt_busy_fail
 );
 
   localparam int DEPTH = 4;
@@ -89,7 +91,6 @@
   logic       empty;
   logic       spurious;
   logic [3:0] retries_base;
-  logic [3:0] retries_next;
   logic       give_up;
   logic       toggle;
   logic       need_offer;
@@ -97,8 +98,7 @@
   assign empty        = (rd_head == rd_tail);
   assign spurious     = !rd_offer_due && rd_synced && empty;
   assign retries_base = rd_progress ? 4'd0 : rd_retries;
-  assign retries_next = (retries_base == 4'hF) ? 4'hF : retries_base + 4'd1;
-  assign give_up      = !rd_offer_due && !spurious && (retries_base >= retry_limit);
+  assign give_up      = !rd_offer_due && !spurious && (rd_busy || (retries_base >= rd_limit));
   assign toggle       = !rd_offer_due && !spurious && !rd_progress;
   assign need_offer   = rd_offer_due || !rd_synced;
 
@@ -188,6 +188,7 @@
       evt_timeout   <= 1'b0;
       evt_path_fail <= 1'b0;
       evt_dest_fail <= 1'b0;
+      evt_busy_fail <= 1'b0;
     end else begin
       tmr_advance   <= 1'b0;
       tmr_done      <= 1'b0;
@@ -195,6 +196,7 @@
       evt_timeout   <= 1'b0;
       evt_path_fail <= 1'b0;
       evt_dest_fail <= 1'b0;
+      evt_busy_fail <= 1'b0;
       in_flight     <= in_flight + 2'(issue) - 2'(win_rd_data_valid);
 
       if (issue) begin
@@ -227,6 +229,7 @@
           evt_timeout   <= !rd_offer_due && !spurious;
           evt_path_fail <= toggle;
           evt_dest_fail <= give_up;
+          evt_busy_fail <= give_up && rd_busy;
           path          <= toggle ? !rd_path : rd_path;
           start_seq     <= rd_head_seq;
           read_ptr      <= rd_head;
diff -ruN a/rtl/lnk_rx_buffer.sv b/rtl/lnk_rx_buffer.sv
--- a/rtl/lnk_rx_buffer.sv
+++ b/rtl/lnk_rx_buffer.sv
@@ -22,7 +22,13 @@
   output logic [5:0]   fab_out_chip,
   output logic [3:0]   fab_out_len,
   output logic         fab_out_valid,
-  input  logic         fab_out_ready
+  input  logic         fab_out_ready,
+
+  // stall detection
+  input  logic         time_lsb,        // bit 0 of the time base, which toggles at each tick
+  input  logic [15:0]  stall_time,
+  input  logic         inject_waiting,  // the chip's own injection port holds a packet back
+  output logic         stalled
 );
 
   import lnk_pkg::KIND_LSB;
@@ -381,4 +387,37 @@
   assign fab_out_chip  = head_chip;
   assign fab_out_len   = head_len;
 
+  // STALL DETECTION
+  // The count holds while the chip's own injection waits, because its consumer may be waiting on that
+  // injection for a stall further along, which clears once this chip fails the stalled destination.
+  // It holds rather than restarts, so that plain backpressure at the injection port cannot hide a
+  // consumer that has stopped.
+  logic        waiting_seen;            // registered, which keeps the fabric ports off the count
+  logic        inject_seen;
+  logic        time_bit;
+  logic        tick;
+  logic [15:0] stall_ticks;
+
+  assign tick = (time_lsb != time_bit);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      waiting_seen <= 1'b0;
+      inject_seen  <= 1'b0;
+      time_bit     <= 1'b0;
+      stall_ticks  <= '0;
+      stalled      <= 1'b0;
+    end else begin
+      waiting_seen <= fab_out_valid && !fab_out_ready;
+      inject_seen  <= inject_waiting;
+      time_bit     <= time_lsb;
+      if (!waiting_seen) begin
+        stall_ticks <= '0;
+      end else if (tick && !inject_seen && (stall_ticks != 16'hFFFF)) begin
+        stall_ticks <= stall_ticks + 16'd1;
+      end
+      stalled <= waiting_seen && (stalled || ((stall_time != 16'd0) && (stall_ticks >= stall_time)));
+    end
+  end
+
 endmodule
diff -ruN a/rtl/lnk_rx_core.sv b/rtl/lnk_rx_core.sv
--- a/rtl/lnk_rx_core.sv
+++ b/rtl/lnk_rx_core.sv
@@ -16,12 +16,15 @@
   // configuration and time base
   input  lnk_pkg::cfg_t        cfg,
   input  logic [15:0]          time_now,
+  input  logic                 inject_waiting,     // fab_in_valid held without fab_in_ready
 
   // transmit side
   output logic                 rx_ctl_valid,
   output lnk_pkg::ctl_t        rx_ctl,
+  output logic                 rx_ctl_stalled,
   output logic                 ack_req_valid,
   output lnk_pkg::ctl_t        ack_req,
+  output logic                 ack_req_stalled,
   input  logic                 ack_req_ready,
 
   // delivery
@@ -132,6 +135,7 @@
     .ev_foreign   (ev_foreign),
     .ctl_valid    (rx_ctl_valid),
     .ctl          (rx_ctl),
+    .ctl_stalled  (rx_ctl_stalled),
     .crc_error    (evt_crc_errors),
     .ctl_received (evt_ctl_received),
     .check_valid  (check_valid),
@@ -207,6 +211,8 @@
   );
 
   // RECEIVE BUFFER
+  logic          stalled;
+
   lnk_rx_buffer u_rx_buffer (
     .clk           (clk),
     .rst_n         (rst_n),
@@ -224,7 +230,11 @@
     .fab_out_chip  (fab_out_chip),
     .fab_out_len   (fab_out_len),
     .fab_out_valid (fab_out_valid),
-    .fab_out_ready (fab_out_ready)
+    .fab_out_ready (fab_out_ready),
+    .time_lsb       (time_now[0]),
+    .stall_time     (cfg.stall_time),
+    .inject_waiting (inject_waiting),
+    .stalled        (stalled)
   );
 
   // ACK COALESCING
@@ -236,6 +246,7 @@
     .ack_count      (cfg.ack_count),
     .ack_age        (cfg.ack_age),
     .time_now       (time_now),
+    .stalled        (stalled),
     .seen_valid     (seen_valid),
     .seen_src       (seen_src),
     .seen_path      (seen_path),
@@ -253,6 +264,7 @@
     .session_table  (session_table),
     .ack_req_valid  (ack_req_valid),
     .ack_req        (ack_req),
+    .ack_req_stalled (ack_req_stalled),
     .ack_req_ready  (ack_req_ready),
     .evt_acks_sent  (evt_acks_sent)
   );
diff -ruN a/rtl/lnk_tx_arb.sv b/rtl/lnk_tx_arb.sv
--- a/rtl/lnk_tx_arb.sv
+++ b/rtl/lnk_tx_arb.sv
@@ -16,6 +16,7 @@
   // CONTROL FLIT REQUESTS FROM RECEIVE
   input  logic                  ack_req_valid,
   input  ctl_t                  ack_req,
+  input  logic                  ack_req_stalled,
   output logic                  ack_req_ready,
 
   // RESEND QUEUE
@@ -90,6 +91,7 @@
 
   // CONTROL REQUEST QUEUE
   ctl_t       ctl_queue [2];
+  logic [1:0] ctl_queue_stalled;
   logic       ctl_write;
   logic       ctl_read;
   logic [1:0] ctl_count;
@@ -118,7 +120,8 @@
 
   always_ff @(posedge clk) begin
     if (ack_req_valid && ack_req_ready) begin
-      ctl_queue[ctl_write] <= ack_req;
+      ctl_queue[ctl_write]         <= ack_req;
+      ctl_queue_stalled[ctl_write] <= ack_req_stalled;
     end
   end
 
@@ -218,6 +221,7 @@
     ctl_flit[PATH_BIT]                       = ctl_head.path;
     ctl_flit[CTYPE_LSB +: 3]                 = ctl_head.ctype;
     ctl_flit[CTL_SESSION_LSB +: SESSION_W]   = ctl_head.session;
+    ctl_flit[CTL_STALLED_BIT]                = ctl_queue_stalled[ctl_read];
   end
 
   always_comb begin
diff -ruN a/rtl/lnk_tx_core.sv b/rtl/lnk_tx_core.sv
--- a/rtl/lnk_tx_core.sv
+++ b/rtl/lnk_tx_core.sv
@@ -16,12 +16,15 @@
   output tx_evt_t             evt,
   output logic [TIME_W-1:0]   time_now,
   output logic [63:0]         failed,
+  output logic [63:0]         busy_failed,
 
   // FROM RECEIVE
   input  logic                rx_ctl_valid,
   input  ctl_t                rx_ctl,
+  input  logic                rx_ctl_stalled,
   input  logic                ack_req_valid,
   input  ctl_t                ack_req,
+  input  logic                ack_req_stalled,
   output logic                ack_req_ready,
 
   // PHY TRANSMIT
@@ -61,6 +64,7 @@
   logic [PTR_W-1:0]   rel_head;
   logic [SEQ_W-1:0]   rel_head_seq;
   logic               rel_busy;
+  logic               rel_stalled;
   logic               rel_accept;
   logic [SEQ_W-1:0]   rel_seq;
   logic               rel_sync_req;
@@ -83,12 +87,15 @@
   logic               tmr_rd_progress;
   logic               tmr_rd_synced;
   logic               tmr_rd_offer_due;
+  logic [3:0]         tmr_rd_limit;
+  logic               tmr_rd_busy;
 
   // TIMER SCAN
   logic [DESTS-1:0]        armed;
   logic [DESTS*TIME_W-1:0] deadlines;
   logic [DESTS-1:0]        offer_request;
   logic [DESTS-1:0]        dest_failed;
+  logic [DESTS-1:0]        dest_busy_failed;
   logic [TIME_W-1:0]       arm_time;
   logic                    pick_valid;
   logic [DESTS-1:0]        pick_sel;
@@ -190,6 +197,7 @@
     .enable             (cfg.enable),
     .path_init          (cfg.path_init[DESTS-1:0]),
     .retry_limit        (cfg.retry_limit),
+    .busy_limit         (cfg.busy_limit),
     .arm_time           (arm_time),
     .inj_load           (inj_load),
     .inj_dest           (inj_dest),
@@ -208,6 +216,7 @@
     .rel_head           (rel_head),
     .rel_head_seq       (rel_head_seq),
     .rel_busy           (rel_busy),
+    .rel_stalled        (rel_stalled),
     .rel_accept         (rel_accept),
     .rel_seq            (rel_seq),
     .rel_sync_req       (rel_sync_req),
@@ -226,10 +235,12 @@
     .tmr_rd_tail        (tmr_rd_tail),
     .tmr_rd_head_seq    (tmr_rd_head_seq),
     .tmr_rd_path        (tmr_rd_path),
-    .tmr_rd_retries     (tmr_rd_retries),
     .tmr_rd_progress    (tmr_rd_progress),
     .tmr_rd_synced      (tmr_rd_synced),
     .tmr_rd_offer_due   (tmr_rd_offer_due),
+    .tmr_rd_retries     (tmr_rd_retries),
+    .tmr_rd_limit       (tmr_rd_limit),
+    .tmr_rd_busy        (tmr_rd_busy),
     .send_arm           (send_arm),
     .send_dest          (send_dest),
     .path_clear         (path_clear),
@@ -237,7 +248,8 @@
     .armed              (armed),
     .deadlines          (deadlines),
     .offer_request      (offer_request),
-    .failed             (dest_failed)
+    .failed             (dest_failed),
+    .busy_failed        (dest_busy_failed)
   );
 
   lnk_timer_scan #(.DESTS(DESTS)) u_timer (
@@ -261,7 +273,6 @@
     .rst_n             (rst_n),
     .session           (cfg.session),
     .chip_id           (cfg.chip_id),
-    .retry_limit       (cfg.retry_limit),
     .pick_valid        (pick_valid),
     .pick_dest         (pick_dest),
     .ready             (resend_ready),
@@ -269,10 +280,12 @@
     .rd_tail           (tmr_rd_tail),
     .rd_head_seq       (tmr_rd_head_seq),
     .rd_path           (tmr_rd_path),
-    .rd_retries        (tmr_rd_retries),
     .rd_progress       (tmr_rd_progress),
     .rd_synced         (tmr_rd_synced),
     .rd_offer_due      (tmr_rd_offer_due),
+    .rd_retries        (tmr_rd_retries),
+    .rd_limit          (tmr_rd_limit),
+    .rd_busy           (tmr_rd_busy),
     .tmr_advance       (tmr_advance),
     .tmr_slot          (tmr_slot),
     .tmr_done          (tmr_done),
@@ -295,7 +308,8 @@
     .res_pop           (res_pop),
     .evt_timeout       (evt.tx_timeouts),
     .evt_path_fail     (evt.tx_path_fails),
-    .evt_dest_fail     (evt.tx_dest_fails)
+    .evt_dest_fail     (evt.tx_dest_fails),
+    .evt_busy_fail     (evt.tx_busy_fails)
   );
 
   lnk_release #(.DESTS(DESTS)) u_release (
@@ -304,6 +318,7 @@
     .session         (cfg.session),
     .rx_ctl_valid    (rx_ctl_valid),
     .rx_ctl          (rx_ctl),
+    .rx_ctl_stalled  (rx_ctl_stalled),
     .resync_valid    (cmd.resync_valid),
     .resync_dest     (cmd.resync_dest),
     .discard_valid   (discard_valid),
@@ -314,6 +329,7 @@
     .rel_head        (rel_head),
     .rel_head_seq    (rel_head_seq),
     .rel_busy        (rel_busy),
+    .rel_stalled     (rel_stalled),
     .rel_accept      (rel_accept),
     .rel_seq         (rel_seq),
     .rel_sync_req    (rel_sync_req),
@@ -368,6 +384,7 @@
     .time_now        (time_now),
     .ack_req_valid   (ack_req_valid),
     .ack_req         (ack_req),
+    .ack_req_stalled (ack_req_stalled),
     .ack_req_ready   (ack_req_ready),
     .res_valid       (res_valid),
     .res_flit        (res_flit),
@@ -406,6 +423,7 @@
     .evt_resent_flit (evt.tx_resent_flits)
   );
 
-  assign failed = 64'(dest_failed);
+  assign failed      = 64'(dest_failed);
+  assign busy_failed = 64'(dest_busy_failed);
 
 endmodule
