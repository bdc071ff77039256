--- a/tb/vcs_tb.sv
+++ b/tb/vcs_tb.sv
@@ -22,6 +22,11 @@
   localparam int REG_DROP_COUNT = 7;
   localparam int REG_DEPTH      = 8;
   localparam int REG_ERR_INJECT = 9;
+  localparam int REG_REVISION   = 10;
+
+  localparam int DROP_CLEAR  = 0;
+  localparam int DROP_SET    = 1;
+  localparam int DROP_EITHER = 2;
 
   localparam int CREDIT_NONE   = 0;
   localparam int CREDIT_FULL   = 1;
@@ -35,6 +40,12 @@
   localparam real SLOT_NS      = 5.0 * 51.44 / 7.0;
   localparam real SCK_HALF     = 50.0;
   localparam real INIT_NS      = 1850.0;  // 256 core cycles, less one fabric sample
+  localparam real CORE_NS      = 51.44 / 7.0;
+  // From the edge that transfers a discarded arrival to the rise of irq: the FIFO write one fabric cycle later, two
+  // core cycles of pointer synchronizer, c0 to c3 of the slot that takes it and two cycles to irq. The synchronizer's
+  // phase, the opening of the root gate and the wait for c0 add up to six cycles more.
+  localparam real DROP_IRQ_MIN_NS = 20.0 + 8.0 * CORE_NS;
+  localparam real DROP_IRQ_MAX_NS = 20.0 + 14.0 * CORE_NS;
 
   // PINS
   logic        arr_valid = 1'b0;
@@ -147,6 +158,14 @@
   int sec_model = 0;
   int ded_model = 0;
 
+  // DROP MODEL AND IRQ EDGES
+  real drop_clear_t = 0.0;                     // last write of 1 to IRQ_STATUS.DROP, or rst_n rising
+  int  irq_rises = 0;
+  int  irq_falls = 0;
+  real irq_rise_t = 0.0;
+  real irq_fall_t = 0.0;
+  real spi_active_t = 0.0;                     // last edge of spi_cs_n or spi_sck
+
   // ARRIVAL OFFERS
   typedef struct {
     logic [6:0]  conn;
@@ -544,6 +563,19 @@
   always @(negedge fabric_clk)
     monitor();
 
+  always @(posedge irq) begin
+    irq_rises++;
+    irq_rise_t = $realtime;
+  end
+
+  always @(negedge irq) begin
+    irq_falls++;
+    irq_fall_t = $realtime;
+  end
+
+  always @(spi_cs_n or spi_sck)
+    spi_active_t = $realtime;
+
   // STIMULUS
   function automatic int load(int conn);
     return pending[conn].size() + offered[conn];
@@ -759,6 +791,8 @@
   task automatic write_register(int space, int address, int data);
     int unused;
     spi_frame(1'b1, space, address, data, unused);
+    if (space == SPACE_REGISTER && address == REG_IRQ_STATUS && data[2])
+      drop_clear_t = spi_write_t;
   endtask
 
   task automatic read_register(int space, int address, output int data);
@@ -878,6 +912,35 @@
     drops_maybe = 0;
   endtask
 
+  // A discard sets DROP about 100 ns after its transfer, or up to 16 slots later behind a full arrival FIFO, so an
+  // arrival counts as sure only with a microsecond to spare before the read and 200 ns after the last clear.
+  function automatic int drop_expected(real asked);
+    bit maybe;
+    maybe = 1'b0;
+    for (int id = arrival_count - 1; id >= 0 && arrival_time[id] > drop_clear_t - 1000.0; id--) begin
+      if (arrival_time[id] > asked || arrival_kind[id] == DELIVER)
+        continue;
+      if (arrival_kind[id] == MUST_DROP && arrival_epoch[id] == 0 && arrival_time[id] > drop_clear_t + 200.0 &&
+          arrival_time[id] < asked - 1000.0)
+        return DROP_SET;
+      maybe = 1'b1;
+    end
+    return maybe ? DROP_EITHER : DROP_CLEAR;
+  endfunction
+
+  task automatic expect_irq_status(int want, string what);
+    int value;
+    int drop;
+    read_register(SPACE_REGISTER, REG_IRQ_STATUS, value);
+    drop = drop_expected(spi_request_t);
+    if (drop == DROP_SET)
+      want |= 4;
+    else if (drop == DROP_EITHER)
+      want |= value & 4;
+    if (value != want)
+      fail($sformatf("%s read 0x%04h, expected 0x%04h", what, value, want));
+  endtask
+
   // Everything offered is taken, every cell that must depart has departed, and the rest is counted as discarded.
   task automatic settle(string label, real limit_ns = 400000.0);
     real start;
@@ -900,14 +963,15 @@
     expect_read(SPACE_REGISTER, REG_ID, 16'h5643, "ID");
     expect_read(SPACE_REGISTER, REG_CTRL, 0, "CTRL");
     expect_read(SPACE_REGISTER, REG_STATUS, status_want, "STATUS");
-    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, irq_status_model, "IRQ_STATUS");
+    expect_irq_status(irq_status_model, "IRQ_STATUS");
     expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, irq_enable_model, "IRQ_ENABLE");
     expect_read(SPACE_REGISTER, REG_SEC_COUNT, sec_model, "SEC_COUNT");
     expect_read(SPACE_REGISTER, REG_DED_COUNT, ded_model, "DED_COUNT");
     check_drops("DROP_COUNT");
     expect_read(SPACE_REGISTER, REG_DEPTH, depth, "DEPTH");
     expect_read(SPACE_REGISTER, REG_ERR_INJECT, 0, "ERR_INJECT");
-    expect_read(SPACE_REGISTER, 10, 0, "unlisted register 0x0a");
+    expect_read(SPACE_REGISTER, REG_REVISION, 1, "REVISION");
+    expect_read(SPACE_REGISTER, 11, 0, "unlisted register 0x0b");
     expect_read(SPACE_REGISTER, 127, 0, "unlisted register 0x7f");
     expect_read(SPACE_RESERVED, 1, 0, "reserved space");
   endtask
@@ -1475,6 +1539,33 @@
     credit_mode = CREDIT_LOOP;
   endtask
 
+  // The register read first after a reset rotates with the round.
+  task automatic check_interrupt_registers(int first, int status_want, int enable_want, string what);
+    for (int index = 0; index < 3; index++) begin
+      case ((first + index) % 3)
+        0:       expect_read(SPACE_REGISTER, REG_IRQ_STATUS, status_want, $sformatf("IRQ_STATUS %s", what));
+        1:       expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, enable_want, $sformatf("IRQ_ENABLE %s", what));
+        default: expect_read(SPACE_REGISTER, REG_REVISION, 1, $sformatf("REVISION %s", what));
+      endcase
+    end
+  endtask
+
+  // One discard on a disabled connection, with irq enabled for DROP.
+  task automatic raise_drop(int conn, string what);
+    offer(conn);
+    wait_offers();
+    #1000.0;
+    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 7);
+    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, $sformatf("IRQ_STATUS after a discard %s", what));
+    expect_irq(1'b1, $sformatf("with DROP set and IRQ_ENABLE 7 %s", what));
+  endtask
+
+  task automatic lower_drop(string what);
+    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+    expect_irq(1'b0, $sformatf("after DROP was cleared %s", what));
+    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 3);
+  endtask
+
   task automatic test_reset_core();
     int earlier_windows;
     int value;
@@ -1504,6 +1595,23 @@
     clear_drops();
     end_case();
 
+    begin_case("drop_through_soft_reset");
+    for (int round = 0; round < 3; round++) begin
+      int falls;
+      raise_drop(9, "before a soft reset");
+      falls = irq_falls;
+      earlier_windows = windows;
+      soft_reset();
+      check_interrupt_registers(round, 4, 7, "in the first frames after the soft reset");
+      wait_window(earlier_windows, 8000.0);
+      if (irq_falls != falls)
+        fail("irq fell during a soft reset with DROP set and enabled");
+      lower_drop("after the soft reset");
+    end
+    settle("drop through soft resets");
+    clear_drops();
+    end_case();
+
     begin_case("soft_reset_sweep_mid_traffic");
     reset_traffic_setup();
     for (int step = 0; step < 24; step++) begin
@@ -1584,6 +1692,23 @@
     clear_drops();
     end_case();
 
+    begin_case("drop_through_lock_loss");
+    for (int round = 0; round < 3; round++) begin
+      int falls;
+      raise_drop(9, "before a lock loss");
+      falls = irq_falls;
+      earlier_windows = windows;
+      lock_loss(4);
+      check_interrupt_registers(round, 4, 7, "in the first frames after the lock loss");
+      wait_window(earlier_windows, 10000.0);
+      if (irq_falls != falls)
+        fail("irq fell during a lock loss with DROP set and enabled");
+      lower_drop("after the lock loss");
+    end
+    settle("drop through lock losses");
+    clear_drops();
+    end_case();
+
     begin_case("lock_loss_mid_traffic");
     reset_traffic_setup();
     for (int step = 0; step < 10; step++) begin
@@ -1676,6 +1801,8 @@
     #(length);
     rst_n = 1'b1;
     rst_rise_cycle = cycle;
+    // rst_n holds DROP clear until it rises and no arrival is taken for 1.9 us after, so nothing before counts.
+    drop_clear_t = $realtime + 1000.0;
   endtask
 
   task automatic test_reset_chip();
@@ -1747,6 +1874,40 @@
       end_case();
     end
 
+    // An arrival is held at the closed port in round 0, and is taken only once initialization ends, after the first
+    // frame has read IRQ_STATUS.
+    begin_case("drop_cleared_by_rst_n");
+    for (int round = 0; round < 3; round++) begin
+      int rises;
+      credit_mode = CREDIT_FULL;
+      raise_drop(10, "before rst_n");
+      earlier_windows = windows;
+      wait (!spi_busy);
+      fork
+        pin_reset(100.0);
+        begin
+          #1.0;
+          if (irq !== 1'b0)
+            fail("irq still high 1 ns after rst_n fell");
+          rises = irq_rises;
+          if (round == 0)
+            offer(10);
+        end
+      join
+      #50.0;
+      check_interrupt_registers(round, 0, 3, "in the first frames after rst_n");
+      wait_window(earlier_windows, 8000.0);
+      if (round == 0)
+        check_first_arrival("rst_n with DROP set");
+      if (irq_rises != rises)
+        fail("irq rose after rst_n with IRQ_ENABLE at its reset value");
+      settle("after rst_n with DROP set");
+      clear_drops();
+      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, "IRQ_STATUS after DROP was cleared");
+    end
+    end_case();
+
     for (int round = 0; round < 4; round++) begin
       real soft_offset;
       real lock_offset;
@@ -1808,7 +1969,10 @@
 
   // SPI
   task automatic test_spi();
-    int value;
+    int  value;
+    int  rises;
+    real latency_min;
+    real latency_max;
 
     begin_case("spi_reads_from_idle");
     for (int conn = 1; conn <= 4; conn++)
@@ -1896,14 +2060,16 @@
     write_register(SPACE_REGISTER, REG_STATUS, 16'hFFFF);
     write_register(SPACE_REGISTER, REG_DEPTH, 16'h0055);
     write_register(SPACE_REGISTER, REG_CTRL, 0);
-    write_register(SPACE_REGISTER, 10, 16'h1234);
+    write_register(SPACE_REGISTER, REG_REVISION, 16'hFFFE);
+    write_register(SPACE_REGISTER, 11, 16'h1234);
     write_register(SPACE_RESERVED, 1, 16'h0055);
     write_register(SPACE_QUEUE, 1, 16'h0005);
     expect_read(SPACE_REGISTER, REG_ID, 16'h5643, "ID after a write");
     expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS after a write");
     expect_read(SPACE_REGISTER, REG_DEPTH, depth, "DEPTH after a write");
     expect_read(SPACE_REGISTER, REG_CTRL, 0, "CTRL");
-    expect_read(SPACE_REGISTER, 10, 0, "unlisted register after a write");
+    expect_read(SPACE_REGISTER, REG_REVISION, 1, "REVISION after a write");
+    expect_read(SPACE_REGISTER, 11, 0, "unlisted register after a write");
     expect_read(SPACE_RESERVED, 1, 0, "reserved space after a write");
     expect_read(SPACE_QUEUE, 1, 0, "queue length after a write");
     expect_read(SPACE_RATE, 1, rate[1], "rate of connection 1 after writes elsewhere");
@@ -1920,6 +2086,73 @@
     expect_read(SPACE_REGISTER, REG_DROP_COUNT, 0, "DROP_COUNT after a write");
     end_case();
 
+    begin_case("irq_enable_bit_2");
+    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 16'hFFFF);
+    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 7, "IRQ_ENABLE written as 0xffff");
+    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 4);
+    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 4, "IRQ_ENABLE written as 4");
+    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 16'hFFFB);
+    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 3, "IRQ_ENABLE written as 0xfffb");
+    end_case();
+
+    // The three discards above came with IRQ_ENABLE at its reset value, so DROP is set and irq stayed low.
+    begin_case("drop_with_enable_clear");
+    if (irq !== 1'b0)
+      fail("irq is high after discards with IRQ_ENABLE bit 2 clear");
+    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, "IRQ_STATUS after three discards");
+    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, "IRQ_STATUS after writing 1 to DROP");
+    rises = irq_rises;
+    offer(6);
+    wait_offers();
+    #1000.0;
+    if (irq_rises != rises)
+      fail("irq rose for a discard with IRQ_ENABLE bit 2 clear");
+    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, "IRQ_STATUS after a discard with its enable clear");
+    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 7);
+    expect_irq(1'b1, "with DROP set and IRQ_ENABLE 7");
+    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+    expect_irq(1'b0, "after DROP was cleared");
+    end_case();
+
+    // Every discard comes at least a microsecond after the last SPI edge, once the root clock gate has closed.
+    begin_case("drop_irq_between_frames");
+    latency_min = 1.0e9;
+    latency_max = 0.0;
+    for (int index = 0; index < 8; index++) begin
+      int  id;
+      real latency;
+      #(1500.0 + 4.7 * index);
+      rises = irq_rises;
+      id = arrival_count;
+      offer(6);
+      wait_offers();
+      while (irq_rises == rises && $realtime - arrival_time[id] < 2000.0)
+        @(negedge fabric_clk);
+      if (irq_rises == rises) begin
+        fail("irq did not rise for a discard between SPI frames");
+      end else begin
+        // arrival_time is the falling edge before the transfer
+        latency = irq_rise_t - arrival_time[id] - 10.0;
+        if (latency < latency_min)
+          latency_min = latency;
+        if (latency > latency_max)
+          latency_max = latency;
+        if (latency < DROP_IRQ_MIN_NS || latency > DROP_IRQ_MAX_NS)
+          fail($sformatf("irq rose %0.1f ns after the transfer of a discarded arrival, expected %0.1f to %0.1f ns",
+                         latency, DROP_IRQ_MIN_NS, DROP_IRQ_MAX_NS));
+        if (spi_active_t > arrival_time[id] - 1000.0)
+          fail("bench: an SPI edge came within a microsecond of the discard");
+      end
+      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, "IRQ_STATUS after a discard between frames");
+      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+      expect_irq(1'b0, "after DROP was cleared");
+    end
+    if (latency_max > 0.0)
+      note($sformatf("irq rose %0.1f to %0.1f ns after the transfers", latency_min, latency_max));
+    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 3);
+    end_case();
+
     begin_case("sec_ded_counters_and_w1c");
     write_register(SPACE_REGISTER, REG_ERR_INJECT, 1);
     expect_read(SPACE_REGISTER, REG_ERR_INJECT, 1, "ERR_INJECT read back");
@@ -1933,16 +2166,16 @@
     offer(1, -1, 1'b1);
     settle("double error");
     expect_read(SPACE_REGISTER, REG_DED_COUNT, 1, "DED_COUNT after one double error");
-    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 1, "IRQ_STATUS after a double error");
+    expect_irq_status(1, "IRQ_STATUS after a double error");
     expect_irq(1'b1, "after a double error with the interrupt enabled");
     write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 0);
     expect_irq(1'b0, "with IRQ_ENABLE 0");
     write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 1);
     expect_irq(1'b1, "with IRQ_ENABLE 1");
     write_register(SPACE_REGISTER, REG_IRQ_STATUS, 2);
-    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 1, "IRQ_STATUS after writing 1 to the other bit");
+    expect_irq_status(1, "IRQ_STATUS after writing 1 to the other bit");
     write_register(SPACE_REGISTER, REG_IRQ_STATUS, 1);
-    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, "IRQ_STATUS after writing 1 to clear");
+    expect_irq_status(0, "IRQ_STATUS after writing 1 to clear");
     expect_irq(1'b0, "after IRQ_STATUS was cleared");
     write_register(SPACE_REGISTER, REG_DED_COUNT, 16'hFFFF);
     expect_read(SPACE_REGISTER, REG_DED_COUNT, 0, "DED_COUNT after a write");
@@ -1980,7 +2213,7 @@
     #(10.0 * SLOT_NS);
   endtask
 
-  task automatic halt_and_recover(string what);
+  task automatic halt_and_recover(string what, bit clear_together);
     int count;
     int value;
     int earlier_windows;
@@ -1991,7 +2224,7 @@
     read_register(SPACE_REGISTER, REG_STATUS, value);
     if (value != 7)
       fail($sformatf("%s: STATUS reads %0d, expected INIT_DONE, HALTED and PLL_LOCK", what, value));
-    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 3, $sformatf("%s: IRQ_STATUS", what));
+    expect_irq_status(3, $sformatf("%s: IRQ_STATUS", what));
     count = departure_count;
     for (int index = 0; index < 30; index++)
       offer(3, MAY_DROP);
@@ -2006,8 +2239,31 @@
     halt_allowed = 1'b0;
     wait_offers();
     expect_read(SPACE_REGISTER, REG_STATUS, 5, $sformatf("%s: STATUS after the soft reset", what));
-    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 3);
+
+    // DROP beside DOUBLE_ERROR and HALT, cleared apart from them
+    offer(10);
+    wait_offers();
+    #1000.0;
+    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 7, $sformatf("%s: IRQ_STATUS after a discard", what));
+    if (clear_together) begin
+      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 3, $sformatf("%s: IRQ_STATUS after writing 1 to DROP", what));
+      offer(10);
+      wait_offers();
+      #1000.0;
+      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 7, $sformatf("%s: IRQ_STATUS after another discard", what));
+      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 3);
+      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4,
+                  $sformatf("%s: IRQ_STATUS after writing 1 to DOUBLE_ERROR and HALT", what));
+    end else begin
+      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 1);
+      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 6, $sformatf("%s: IRQ_STATUS after writing 1 to DOUBLE_ERROR", what));
+      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 2);
+      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, $sformatf("%s: IRQ_STATUS after writing 1 to HALT", what));
+    end
     expect_irq(1'b0, $sformatf("%s: after IRQ_STATUS was cleared", what));
+    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, $sformatf("%s: IRQ_STATUS after writing 1 to DROP", what));
     offer_many(3, 10);
     settle($sformatf("%s: after the soft reset", what));
   endtask
@@ -2059,7 +2315,7 @@
     offer_many(1, 20);
     settle("descriptor double");
     expect_counter_rise(REG_DED_COUNT, ded_start, 1, 1, "DED_COUNT");
-    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 1, "IRQ_STATUS after a descriptor double error");
+    expect_irq_status(1, "IRQ_STATUS after a descriptor double error");
     expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS after a descriptor double error");
     expect_irq(1'b1, "after a double error");
     write_register(SPACE_REGISTER, REG_IRQ_STATUS, 1);
@@ -2085,7 +2341,7 @@
     offer_many(1, 3);
     wait_offers();
     #1000.0;
-    halt_and_recover("link double");
+    halt_and_recover("link double", 1'b1);
     expect_counter_rise(REG_DED_COUNT, ded_start, 1, 1, "DED_COUNT");
     end_case();
 
@@ -2105,7 +2361,7 @@
     read_counter(REG_DED_COUNT, ded_start);
     write_register(SPACE_REGISTER, REG_ERR_INJECT, 6);
     offer(1, MAY_DROP);
-    halt_and_recover("state double");
+    halt_and_recover("state double", 1'b0);
     expect_counter_rise(REG_DED_COUNT, ded_start, 1, 2, "DED_COUNT");
     end_case();
   endtask
@@ -2139,7 +2395,7 @@
     rate[5] = 16383;
     expect_read(SPACE_RATE, 5, 16383, "rate with a double error");
     expect_counter_rise(REG_DED_COUNT, ded_start, 1, 1, "DED_COUNT after reading the rate");
-    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 1, "IRQ_STATUS after a rate double error");
+    expect_irq_status(1, "IRQ_STATUS after a rate double error");
     expect_irq(1'b1, "after a rate double error");
     offer_many(5, 3);
     settle("rate double");
@@ -2164,7 +2420,7 @@
       expect_read(SPACE_RATE, 7, 16383, "rate with a triple error past the last position");
       expect_counter_rise(REG_DED_COUNT, ded_start, 1, 1, "DED_COUNT after reading a triple error");
       expect_counter_rise(REG_SEC_COUNT, sec_start, 0, 0, "SEC_COUNT after reading a triple error");
-      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 1, "IRQ_STATUS after a rate triple error");
+      expect_irq_status(1, "IRQ_STATUS after a rate triple error");
       expect_irq(1'b1, "after a rate triple error");
       offer_many(7, 3);
       settle("rate triple error");
@@ -2188,7 +2444,7 @@
       expect_read(SPACE_RATE, 7, 91, "rate with a triple error that aliases to check bit 0");
       expect_counter_rise(REG_SEC_COUNT, sec_start, 1, 1, "SEC_COUNT after reading an aliased triple error");
       expect_counter_rise(REG_DED_COUNT, ded_start, 0, 0, "DED_COUNT after reading an aliased triple error");
-      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, "IRQ_STATUS after an aliased triple error");
+      expect_irq_status(0, "IRQ_STATUS after an aliased triple error");
       set_rate(7, 80);
       end_case();
     end
@@ -2217,6 +2473,8 @@
     int total;
     int sum;
     int value;
+    int aligned;
+    int gaps [6];
 
     for (int conn = 1; conn <= 4; conn++)
       set_rate(conn, 16);
@@ -2270,6 +2528,73 @@
       note("DEPTH is 128, so no connection number is above it");
     end
     end_case();
+
+    // Connection 10 is offered in every fabric cycle, so one arrival is discarded in every slot and DROP is set
+    // again within a slot of each clear. Clears are swept across the slot. A clear in the cycle of a discard leaves
+    // irq high throughout, and any other leaves it low for one to four core cycles.
+    begin_case("drop_clear_meets_discard");
+    clear_drops();
+    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 7);
+    expect_irq(1'b0, "before the discards");
+    traffic(10, 10, PICK_LEAST, 0, 0, 2, 1 << 20);
+    #2000.0;
+    if (irq !== 1'b1)
+      fail("irq is low with a discard in every slot and IRQ_ENABLE 7");
+    aligned = 0;
+    for (int length = 0; length < 6; length++)
+      gaps[length] = 0;
+    for (int step = 0; step < 30; step++) begin
+      int falls;
+      int length;
+      @(posedge ref_clk);
+      #(1.3 * step);
+      if (irq !== 1'b1)
+        fail("irq low before a clear of DROP among discards");
+      falls = irq_falls;
+      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+      #(2.0 * SLOT_NS);
+      if (irq !== 1'b1) begin
+        fail("irq low two slots after a clear of DROP among discards");
+      end else if (irq_falls == falls) begin
+        aligned++;
+      end else if (irq_falls != falls + 1 || irq_rise_t < irq_fall_t) begin
+        fail($sformatf("irq fell %0d times for one clear of DROP among discards", irq_falls - falls));
+      end else begin
+        length = int'((irq_rise_t - irq_fall_t) / CORE_NS);
+        gaps[length > 5 ? 5 : length]++;
+        if (length > 4)
+          fail($sformatf("irq low for %0d core cycles after a clear of DROP, so a discard was lost to the clear", length));
+      end
+    end
+    note($sformatf("%0d of 30 clears met a discard in their cycle, irq low for 1 to 4 core cycles after %0d, %0d, %0d and %0d",
+                   aligned, gaps[1], gaps[2], gaps[3], gaps[4]));
+    if (aligned == 0)
+      fail("no clear of DROP left irq high, so none met a discard in its cycle");
+    end_case();
+
+    // DROP_COUNT saturates after 65,535 discards of the same stream, and DROP is still set by the next one.
+    begin_case("drop_with_drop_count_saturated");
+    while (pending[10].size() < 65600)
+      @(negedge fabric_clk);
+    #1000.0;
+    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 16'hFFFF, "DROP_COUNT after 65,600 discards");
+    stop_traffic();
+    #1000.0;
+    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
+    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, "IRQ_STATUS after the discards stopped and DROP was cleared");
+    expect_irq(1'b0, "after the discards stopped and DROP was cleared");
+    offer(10);
+    wait_offers();
+    #1000.0;
+    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, "IRQ_STATUS after a discard with DROP_COUNT saturated");
+    expect_irq(1'b1, "after a discard with DROP_COUNT saturated");
+    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 16'hFFFF, "DROP_COUNT saturated after one more discard");
+    settle("saturated DROP_COUNT");
+    clear_drops();
+    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 0, "DROP_COUNT after a write");
+    lower_drop("with DROP_COUNT cleared");
+    end_case();
   endtask
 
   // RANDOM TRAFFIC
@@ -2383,6 +2708,7 @@
     lock_edge_watch = test_name == "reset_lock" || test_name == "reset_chip";
     case (test_name)
       "workload", "shares": watchdog_ns = 2.0e6;
+      "limits":             watchdog_ns = 4.0e6;
       default:              watchdog_ns = 1.5e6;
     endcase
 
