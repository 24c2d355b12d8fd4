ECO 2, sticky truncation flags: RTL and bench, as git diff against commit 8fe14a3

diff --git a/rtl/rtr_ahb_regs.sv b/rtl/rtr_ahb_regs.sv
index 946cde2..7fd117a 100644
--- a/rtl/rtr_ahb_regs.sv
+++ b/rtl/rtr_ahb_regs.sv
@@ -56,6 +56,7 @@ module rtr_ahb_regs
   logic [31:0] acknowledge_data;
   logic [3:0]  event_toggle;
   logic [3:0]  event_seen;
+  logic        trunc_flagged;
 
   rtr_ahb_slave u_slave (
     .clk                (clk_fabric),
@@ -79,7 +80,8 @@ module rtr_ahb_regs
     .acknowledge        (acknowledge),
     .acknowledge_data   (acknowledge_data),
     .event_toggle       (event_toggle),
-    .event_seen         (event_seen)
+    .event_seen         (event_seen),
+    .trunc_flagged      (trunc_flagged)
   );
 
   rtr_reg_bank u_bank (
@@ -94,6 +96,7 @@ module rtr_ahb_regs
     .read_data          (acknowledge_data),
     .event_toggle       (event_toggle),
     .event_seen         (event_seen),
+    .trunc_flagged      (trunc_flagged),
     .router_enable      (router_enable),
     .node_id            (node_id),
     .link_enable        (link_enable),
diff --git a/rtl/rtr_ahb_slave.sv b/rtl/rtr_ahb_slave.sv
index b4cf049..b2e7e2b 100644
--- a/rtl/rtr_ahb_slave.sv
+++ b/rtl/rtr_ahb_slave.sv
@@ -3,6 +3,7 @@
 // and acknowledge. Address, data and direction are held for the router in registers that
 // no reset clears, and an access ends with ERROR while the router is seen in reset.
 // Router events arrive as toggles, and a change of one sets its interrupt status bit.
+// Status bit 4 follows the router's truncation flags as a level and is cleared there.
 module rtr_ahb_slave (
   input  logic        clk,
   input  logic        reset,
@@ -25,7 +26,8 @@ module rtr_ahb_slave (
   input  logic        acknowledge,
   input  logic [31:0] acknowledge_data,
   input  logic [3:0]  event_toggle,
-  output logic [3:0]  event_seen
+  output logic [3:0]  event_seen,
+  input  logic        trunc_flagged
 );
 
   localparam logic [9:0] IRQ_STATUS_WORD = 10'h03C;
@@ -45,6 +47,7 @@ module rtr_ahb_slave (
   logic       router_in_reset;
   logic       acknowledge_seen;
   logic [3:0] event_sampled;
+  logic       trunc_seen;
 
   rtr_sync #(
     .WIDTH (1)
@@ -70,6 +73,14 @@ module rtr_ahb_slave (
     .data_out (event_sampled)
   );
 
+  rtr_sync #(
+    .WIDTH (1)
+  ) u_trunc_sync (
+    .clk      (clk),
+    .data_in  (trunc_flagged),
+    .data_out (trunc_seen)
+  );
+
   // Address phase, captured in reset too so that a transfer waiting in its data phase
   // is served when the reset ends. The router reset is sampled with it, so an access
   // sampled in the first two cycles after the reset pin rises still ends with ERROR.
@@ -189,7 +200,7 @@ module rtr_ahb_slave (
 
   // interrupt registers
   logic [3:0] irq_status;
-  logic [3:0] irq_mask;
+  logic [4:0] irq_mask;
   logic [3:0] event_reference;
   logic [3:0] event_new;
   logic [1:0] reset_hold;
@@ -224,19 +235,19 @@ module rtr_ahb_slave (
         irq_status <= irq_status | event_new;
       end
       if (local_write && phase_word == IRQ_MASK_WORD) begin
-        irq_mask <= ahb_hwdata[3:0];
+        irq_mask <= ahb_hwdata[4:0];
       end
-      irq_fault <= |(irq_status & irq_mask);
+      irq_fault <= |({trunc_seen, irq_status} & irq_mask);
     end
   end
 
   always_comb begin
     local_read_data = '0;
     if (phase_valid && phase_word == IRQ_STATUS_WORD) begin
-      local_read_data[3:0] = irq_status;
+      local_read_data[4:0] = {trunc_seen, irq_status};
     end
     if (phase_valid && phase_word == IRQ_MASK_WORD) begin
-      local_read_data[3:0] = irq_mask;
+      local_read_data[4:0] = irq_mask;
     end
   end
 
diff --git a/rtl/rtr_reg_bank.sv b/rtl/rtr_reg_bank.sv
index 28145c2..49b8e81 100644
--- a/rtl/rtr_reg_bank.sv
+++ b/rtl/rtr_reg_bank.sv
@@ -1,8 +1,9 @@
 // The register bank serves the AHB slave's requests in the router clock domain, reading
 // the address, data and direction that the slave holds stable for the handshake. A table
 // command is passed to the input ports and acknowledged once every requested table has
-// answered. The bank also keeps the cut and drop counters and turns router events into
-// toggles for the interrupt, flipping a toggle only after the slave has seen its last flip.
+// answered. The bank also keeps the cut and drop counters and the sticky truncation flags,
+// and turns router events into toggles for the interrupt, flipping a toggle only after the
+// slave has seen its last flip.
 module rtr_reg_bank
   import rtr_pkg::*;
 (
@@ -17,6 +18,7 @@ module rtr_reg_bank
   output logic [31:0]                    read_data,
   output logic [3:0]                     event_toggle,
   input  logic [3:0]                     event_seen,
+  output logic                           trunc_flagged,
   output logic                           router_enable,
   output logic [11:0]                    node_id,
   output logic [NUM_PORTS-1:0]           link_enable,
@@ -53,6 +55,7 @@ module rtr_reg_bank
   localparam logic [5:0] WORD_FAULT_STATUS = 6'h04;
   localparam logic [5:0] WORD_FAULT_ADD = 6'h05;
   localparam logic [5:0] WORD_DROP_COUNT = 6'h18;
+  localparam logic [5:0] WORD_TRUNC_FLAG = 6'h19;
   localparam logic [5:0] WORD_TABLE_ADDR = 6'h20;
   localparam logic [5:0] WORD_TABLE_DATA_LO = 6'h21;
   localparam logic [5:0] WORD_TABLE_DATA_HI = 6'h22;
@@ -246,6 +249,31 @@ module rtr_reg_bank
     end
   end
 
+  // Truncation flags, write one to clear. A cut in the cycle of the clear wins, so that no
+  // cut goes unseen. The OR is registered because it crosses to the fabric domain.
+  logic [NUM_PORTS-1:0] trunc_flag;
+  logic [NUM_PORTS-1:0] trunc_flag_next;
+  logic [NUM_PORTS-1:0] trunc_clear;
+
+  assign trunc_clear = (access && request_write && request_address == WORD_TRUNC_FLAG)
+                     ? request_write_data[NUM_PORTS-1:0] : '0;
+
+  always_comb begin
+    for (int p = 0; p < NUM_PORTS; p++) begin
+      trunc_flag_next[p] = (trunc_flag[p] && !trunc_clear[p]) || cut_registered[p] != '0;
+    end
+  end
+
+  always_ff @(posedge gated_clock) begin
+    if (reset) begin
+      trunc_flag <= '0;
+      trunc_flagged <= 1'b0;
+    end else begin
+      trunc_flag <= trunc_flag_next;
+      trunc_flagged <= |trunc_flag_next;
+    end
+  end
+
   // read data
   logic [14:0] fault_entry [FAULT_ENTRIES];
   logic [3:0]  fault_count;
@@ -285,6 +313,9 @@ module rtr_reg_bank
       WORD_DROP_COUNT: begin
         register_value[COUNT_WIDTH-1:0] = drop_total;
       end
+      WORD_TRUNC_FLAG: begin
+        register_value[NUM_PORTS-1:0] = trunc_flag;
+      end
       WORD_TABLE_ADDR: begin
         register_value[7:0] = table_word;
         register_value[18:16] = table_select;
diff --git a/tb/coquille_rtr_tb.sv b/tb/coquille_rtr_tb.sv
index a2f6a98..16caae0 100644
--- a/tb/coquille_rtr_tb.sv
+++ b/tb/coquille_rtr_tb.sv
@@ -29,6 +29,7 @@ module coquille_rtr_tb;
   localparam logic [31:0] IRQ_OVERFLOW = 32'h2;
   localparam logic [31:0] IRQ_DROP = 32'h4;
   localparam logic [31:0] IRQ_CUT = 32'h8;
+  localparam logic [31:0] IRQ_TRUNC_FLAG = 32'h10;
 
   // Clocks and resets
 
@@ -492,13 +493,43 @@ module coquille_rtr_tb;
     expect_register(REG_STATUS, expected, 32'h001F_FFFF, "STATUS");
   endtask
 
+  // a port's truncation flag is set by any cut counted since its last clear
+  int cuts_at_clear[PORT_COUNT];
+
   task automatic check_counters();
-    for (int port = 0; port < PORT_COUNT; port++)
+    logic [31:0] flags;
+    flags = '0;
+    for (int port = 0; port < PORT_COUNT; port++) begin
       expect_register(REG_TRUNC_COUNT + 12'(4 * port), 32'(board.predicted_cuts[port]), 32'hFFFF,
                       $sformatf("TRUNC_COUNT[%s]", port_name(port)));
+      flags[port] = board.predicted_cuts[port] > cuts_at_clear[port];
+    end
+    expect_register(REG_TRUNC_FLAG, flags, 32'hFFFF_FFFF, "TRUNC_FLAG");
     expect_register(REG_DROP_COUNT, 32'(board.predicted_drops), 32'hFFFF, "DROP_COUNT");
   endtask
 
+  // the xn flag after its first cut, its interrupt and its clear
+  task automatic trunc_flag_clear();
+    expect_register(REG_TRUNC_FLAG, 32'(1 << PORT_XN), 32'hFFFF_FFFF, "TRUNC_FLAG after the cut on xn");
+    expect_register(REG_IRQ_STATUS, IRQ_TRUNC_FLAG, IRQ_TRUNC_FLAG, "IRQ_STATUS with TRUNC_FLAG set");
+    if (irq_fault)
+      bench_log::error("irq_fault is high while IRQ_MASK is clear");
+    register_write(REG_IRQ_MASK, IRQ_TRUNC_FLAG);
+    repeat (3) @(posedge clk_fabric);
+    if (!irq_fault)
+      bench_log::error("irq_fault stays low with TRUNC_FLAG set and enabled");
+    register_write(REG_TRUNC_FLAG, 32'h7F & ~32'(1 << PORT_XN));
+    expect_register(REG_TRUNC_FLAG, 32'(1 << PORT_XN), 32'hFFFF_FFFF, "TRUNC_FLAG after clearing the other ports");
+    register_write(REG_TRUNC_FLAG, 32'(1 << PORT_XN));
+    expect_register(REG_TRUNC_FLAG, 32'h0, 32'hFFFF_FFFF, "TRUNC_FLAG after its clear");
+    repeat (6) @(posedge clk_fabric);
+    expect_register(REG_IRQ_STATUS, 32'h0, IRQ_TRUNC_FLAG, "IRQ_STATUS after the TRUNC_FLAG clear");
+    if (irq_fault)
+      bench_log::error("irq_fault stays high after TRUNC_FLAG is cleared");
+    register_write(REG_IRQ_MASK, 32'h0);
+    cuts_at_clear[PORT_XN] = board.predicted_cuts[PORT_XN];
+  endtask
+
   // invalid entries read back their fields too
   task automatic check_fault_list();
     expect_register(REG_FAULT_STATUS, {23'b0, model.overflow, 4'b0, 4'(model.fault_count())}, 32'h10F,
@@ -1406,6 +1437,7 @@ module coquille_rtr_tb;
     wait_rewrite();
     check_floods(xn_link, 6'b111101, PORT_XN);
     expect_register(REG_TRUNC_COUNT + 12'(4 * PORT_XN), 32'd1, 32'hFFFF, "TRUNC_COUNT[xn]");
+    trunc_flag_clear();
     check_fault_list();
 
     // head still inside: nothing leaves
