diff -ru a/rtl/helmsman_core.sv b/rtl/helmsman_core.sv
--- a/rtl/helmsman_core.sv
+++ b/rtl/helmsman_core.sv
@@ -32,6 +32,7 @@
   logic [SLOT_BITS-1:0] cfg_frame_slots;
   logic cfg_pps_align;
   logic frame_adj_req;
+  logic frame_adj_write;
   logic signed [7:0] frame_adj;
   logic soft_rst_sample;
   logic [63:0] cfg_peer_en;
@@ -157,6 +158,7 @@
   // Frame adjustment requests of the register port and the clock filter
   logic adjust_req;
   logic signed [7:0] adjust_value;
+  logic filter_adj_req_gated;
 
   // Memory BIST outputs
   logic bist_running;
@@ -215,9 +217,13 @@
 
   // Frame adjustment: a host write wins a tie, and the front end ignores either request while
   // one is pending, so the filter learns here whether its request was taken
-  assign adjust_req = frame_adj_req | filter_adj_req;
+  // The host's strobe comes a cycle after its write is decoded, so the filter's request is cut once, at its source,
+  // in the decode cycle. The time control and the filter then see the same request, and a cut request is decided
+  // again at the filter's next frame.
+  assign filter_adj_req_gated = filter_adj_req & ~frame_adj_write;
+  assign adjust_req = frame_adj_req | filter_adj_req_gated;
   assign adjust_value = frame_adj_req ? frame_adj : filter_adj;
-  assign filter_adj_taken = filter_adj_req && !frame_adj_req && !frame_adj_pending;
+  assign filter_adj_taken = filter_adj_req_gated && !frame_adj_req && !frame_adj_pending;
 
   // Units
   helmsman_frontend u_frontend (
@@ -474,6 +480,7 @@
     .cfg_int_len        (cfg_int_len),
     .cfg_frame_slots    (cfg_frame_slots),
     .frame_adj_req      (frame_adj_req),
+    .frame_adj_write    (frame_adj_write),
     .frame_adj          (frame_adj),
     .cfg_peer_en        (cfg_peer_en),
     .cfg_code_freq      (cfg_code_freq),
diff -ru a/rtl/helmsman_spi.sv b/rtl/helmsman_spi.sv
--- a/rtl/helmsman_spi.sv
+++ b/rtl/helmsman_spi.sv
@@ -31,6 +31,7 @@
   output logic [INDEX_BITS-1:0]               cfg_int_len,
   output logic [SLOT_BITS-1:0]                cfg_frame_slots,
   output logic                                frame_adj_req,
+  output logic                                frame_adj_write,
   output logic signed [7:0]                   frame_adj,
   output logic [63:0]                         cfg_peer_en,
   output logic [PHASE_WIDTH-1:0]              cfg_code_freq,
@@ -138,6 +139,7 @@
     .cfg_int_len        (cfg_int_len),
     .cfg_frame_slots    (cfg_frame_slots),
     .frame_adj_req      (frame_adj_req),
+    .frame_adj_write    (frame_adj_write),
     .frame_adj          (frame_adj),
     .cfg_peer_en        (cfg_peer_en),
     .cfg_code_freq      (cfg_code_freq),
diff -ru a/rtl/spi_registers.sv b/rtl/spi_registers.sv
--- a/rtl/spi_registers.sv
+++ b/rtl/spi_registers.sv
@@ -31,6 +31,7 @@
   output logic [INDEX_BITS-1:0]               cfg_int_len,
   output logic [SLOT_BITS-1:0]                cfg_frame_slots,
   output logic                                frame_adj_req,
+  output logic                                frame_adj_write,
   output logic signed [7:0]                   frame_adj,
   output logic [63:0]                         cfg_peer_en,
   output logic [PHASE_WIDTH-1:0]              cfg_code_freq,
@@ -169,6 +170,7 @@
   assign write_ctrl = write_go && write_addr_core == REG_CTRL;
   assign write_status = write_go && write_addr_core == REG_STATUS;
   assign write_frame_adj = write_go && write_addr_core == REG_FRAME_ADJ;
+  assign frame_adj_write = write_frame_adj;
   assign write_track_max = write_go && write_addr_core == REG_TRACK_MAX && write_data_core != '0;
 
   // Configuration registers, each clocked only by a write to its address
@@ -193,7 +195,7 @@
     REG_IRQ_EN
   };
 
-  logic [10:0] irq_enable;
+  logic [11:0] irq_enable;
   logic [WORD_COUNT-1:0] word_clk;
   logic [31:0] peer_en_low;
   logic [31:0] peer_en_high;
@@ -377,7 +379,7 @@
     if (!rst_core_n) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= write_data_core[10:0];
+      irq_enable <= write_data_core[11:0];
     end
   end
 
@@ -405,6 +407,7 @@
   logic tx_underrun_flag;
   logic twoway_flag;
   logic pps_flag;
+  logic frame_adj_dropped;
 
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
@@ -412,11 +415,13 @@
       tx_underrun_flag <= 1'b0;
       twoway_flag <= 1'b0;
       pps_flag <= 1'b0;
+      frame_adj_dropped <= 1'b0;
     end else begin
       time_lost_flag <= time_lost | (time_lost_flag & ~(write_status & write_data_core[0]));
       tx_underrun_flag <= tx_underrun | (tx_underrun_flag & ~(write_status & write_data_core[6]));
       twoway_flag <= twoway_event | (twoway_flag & ~(write_status & write_data_core[7]));
       pps_flag <= pps_event | (pps_flag & ~(write_status & write_data_core[8]));
+      frame_adj_dropped <= (frame_adj_req & frame_adj_pending) | (frame_adj_dropped & ~(write_status & write_data_core[11]));
     end
   end
 
@@ -434,9 +439,9 @@
   end
 
   // Status word and interrupt
-  logic [10:0] status;
+  logic [11:0] status;
 
-  assign status = {cfg_pps_align, frame_adj_pending, pps_flag, twoway_flag, tx_underrun_flag,
+  assign status = {frame_adj_dropped, cfg_pps_align, frame_adj_pending, pps_flag, twoway_flag, tx_underrun_flag,
                    |bist_fail, bist_done, bist_running, ~ring_empty, ring_overrun, time_lost_flag};
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
@@ -457,7 +462,7 @@
       REG_ID: read_value = CHIP_ID;
       REG_CTRL: read_value = {24'b0, cfg_host_msg, cfg_filter_enable, 1'b0, soft_rst_datapath, soft_rst_sample,
                               cfg_pps_align, cfg_tx_enable, cfg_enable};
-      REG_STATUS: read_value = {21'b0, status};
+      REG_STATUS: read_value = {20'b0, status};
       REG_NODE: read_value = {10'b0, cfg_own_code, 1'b0, cfg_own_slot, 2'b0, cfg_node_id};
       REG_SLOT: read_value = {2'b0, cfg_int_len, 2'b0, cfg_slot_len};
       REG_FRAME: read_value = {25'b0, cfg_frame_slots};
@@ -488,7 +493,7 @@
       REG_RING_DATA2: read_value = snapshot_valid ? ring_snap_data[95:64] : '0;
       REG_RING_DATA3: read_value = snapshot_valid ? ring_snap_data[127:96] : '0;
       REG_BIST: read_value = {22'b0, bist_running, bist_done, bist_fail};
-      REG_IRQ_EN: read_value = {21'b0, irq_enable};
+      REG_IRQ_EN: read_value = {20'b0, irq_enable};
       default: read_value = '0;
     endcase
   end
