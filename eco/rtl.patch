--- a/rtl/spi_port.sv
+++ b/rtl/spi_port.sv
@@ -46,7 +46,9 @@
   localparam logic [6:0] DROP_COUNT_ADDRESS = 7'h07;
   localparam logic [6:0] DEPTH_ADDRESS      = 7'h08;
   localparam logic [6:0] INJECT_ADDRESS     = 7'h09;
+  localparam logic [6:0] REVISION_ADDRESS   = 7'h0A;
   localparam logic [15:0] ID_VALUE          = 16'h5643;
+  localparam logic [15:0] REVISION_VALUE    = 16'h0001;
 
   wire         frame_rst_n;
   logic [5:0]  bit_count;        // bits sampled in this frame
@@ -68,8 +70,8 @@
   logic [15:0] read_data;
   logic [15:0] register_value;
   logic [15:0] rate_value;
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_enable;
   logic [15:0] sec_count;
   logic [15:0] ded_count;
   logic [15:0] drop_count;
@@ -202,13 +204,14 @@
     case (request_address)
       ID_ADDRESS:         register_value = ID_VALUE;
       STATUS_ADDRESS:     register_value = {13'd0, lock_synced, halted, init_done};
-      IRQ_STATUS_ADDRESS: register_value = {14'd0, irq_status};
-      IRQ_ENABLE_ADDRESS: register_value = {14'd0, irq_enable};
+      IRQ_STATUS_ADDRESS: register_value = {13'd0, irq_status};
+      IRQ_ENABLE_ADDRESS: register_value = {13'd0, irq_enable};
       SEC_COUNT_ADDRESS:  register_value = sec_count;
       DED_COUNT_ADDRESS:  register_value = ded_count;
       DROP_COUNT_ADDRESS: register_value = drop_count;
       DEPTH_ADDRESS:      register_value = 16'(DEPTH);
       INJECT_ADDRESS:     register_value = {12'd0, error_inject};
+      REVISION_ADDRESS:   register_value = REVISION_VALUE;
       default:            register_value = 16'd0;
     endcase
   end
@@ -231,15 +234,15 @@
     if (!core_por_rst_n) begin
       soft_reset_request <= 1'b0;
       irq_status <= '0;
-      irq_enable <= 2'b11;
+      irq_enable <= 3'b011;
       sec_count <= '0;
       ded_count <= '0;
       drop_count <= '0;
     end else begin
       soft_reset_request <= register_write(CTRL_ADDRESS) && request_wdata[0];
-      irq_status <= (irq_status & ~(register_write(IRQ_STATUS_ADDRESS) ? request_wdata[1:0] : 2'b00))
-                    | {halt_event, double_error_event};
-      irq_enable <= register_write(IRQ_ENABLE_ADDRESS) ? request_wdata[1:0] : irq_enable;
+      irq_status <= (irq_status & ~(register_write(IRQ_STATUS_ADDRESS) ? request_wdata[2:0] : 3'b000))
+                    | {drop_event, halt_event, double_error_event};
+      irq_enable <= register_write(IRQ_ENABLE_ADDRESS) ? request_wdata[2:0] : irq_enable;
       sec_count <= saturating_sum(sec_count, register_write(SEC_COUNT_ADDRESS), sec_increment);
       ded_count <= saturating_sum(ded_count, register_write(DED_COUNT_ADDRESS), ded_increment);
       drop_count <= saturating_sum(drop_count, register_write(DROP_COUNT_ADDRESS), {2'd0, drop_event});
