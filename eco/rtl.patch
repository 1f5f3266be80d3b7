--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -49,10 +49,12 @@
   localparam logic [15:0] CHIP_ID = 16'h551c;
 
   logic [6:0]  ctrl_q;
+  logic        irq_voice;
   logic [15:0] energy_th_q;
   logic [15:0] spread_th_q;
   logic [12:0] plane_index;
   logic        hop_done;
+  logic        voice_done;
   logic        fresh;
   logic        busy;
   logic        search_pending;
@@ -79,8 +81,13 @@
   logic        report;
   logic        status_write;
   logic        hop_done_next;
+  logic        voice_done_next;
   logic        irq_en_next;
+  logic        irq_voice_next;
   logic [15:0] read_value;
+  // kept as nets, so that the layout adds the two read bits beside the release 1.0 read multiplexer
+  (* keep *) logic read_status;
+  (* keep *) logic read_ctrl;
   logic [4:0]  result_index;
 
   assign host_write = reg_request && reg_write;
@@ -107,6 +114,15 @@
     end
   end
 
+  // interrupt source select, beside the other control bits
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_voice <= 1'b0;
+    end else if (host_write && reg_addr == ADDR_CTRL) begin
+      irq_voice <= reg_wdata[7];
+    end
+  end
+
   assign run = ctrl_q[0];
   assign vad_force = ctrl_q[1];
   assign tdm_en = ctrl_q[2];
@@ -184,17 +200,21 @@
 
   // status flags, a hardware set wins over a host clear
   assign hop_done_next = report || (hop_done && !(status_write && reg_wdata[0]));
+  assign voice_done_next = (report && report_search) || (voice_done && !(status_write && reg_wdata[4]));
   assign irq_en_next = (host_write && reg_addr == ADDR_CTRL) ? reg_wdata[3] : ctrl_q[3];
+  assign irq_voice_next = (host_write && reg_addr == ADDR_CTRL) ? reg_wdata[7] : irq_voice;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hop_done <= 1'b0;
+      voice_done <= 1'b0;
       fresh <= 1'b0;
       irq <= 1'b0;
     end else begin
       hop_done <= hop_done_next;
+      voice_done <= voice_done_next;
       fresh <= fresh_start || (fresh && !(status_write && reg_wdata[2]));
-      irq <= hop_done_next && irq_en_next;
+      irq <= irq_en_next && (irq_voice_next ? voice_done_next : hop_done_next);
     end
   end
 
@@ -260,6 +280,10 @@
     endcase
   end
 
+  // the two new bits join the read data beside the multiplexer, which reads zero there
+  assign read_status = host_read && !plane_done && reg_addr == ADDR_STATUS;
+  assign read_ctrl = host_read && !plane_done && reg_addr == ADDR_CTRL;
+
   // answer
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -274,6 +298,12 @@
       end else if (host_read) begin
         reg_rdata <= read_value;
       end
+      if (read_status && voice_done) begin
+        reg_rdata[4] <= 1'b1;
+      end
+      if (read_ctrl && irq_voice) begin
+        reg_rdata[7] <= 1'b1;
+      end
     end
   end
 
