`timescale 1ns/1ps

// RATE WORD UPSET
// Every module here is bound to a kit cell or macro model and reaches the bench through vcs_tb only, because the
// mutant builds flatten the design and keep no other instance or net name.
module rate_word_upset;

  initial vcs_tb.rate_upsets_bound++;

  always @(posedge vcs_tb.rate_upset_go) begin
    RM_IHPSG13_1P_256x32_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[vcs_tb.rate_upset_address] =
      RM_IHPSG13_1P_256x32_c2_bm_bist.i_SRAM_1P_behavioral_bm_bist.memory[vcs_tb.rate_upset_address]
      ^ {10'd0, vcs_tb.rate_upset_flip};
    vcs_tb.rate_upsets_done++;
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist rate_word_upset u_rate_word_upset ();

// SYNCHRONIZER RESET
// Bound to every reset flop, active only in the second stage of a synchronizer, whose D is the first stage's Q.
// Both stages share one reset, so the first stage must read 0 whenever that reset is low. The test runs 1 ps after
// the reset falls or D rises, once the flops of that time step have settled.
module synchronizer_reset_check (
  input wire D,
  input wire RESET_B
);

  function automatic bit second_stage(string path);
    for (int index = 0; index + 8 <= path.len(); index++)
      if (path.substr(index, index + 7) == "u_stage2")
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (second_stage($sformatf("%m"))) begin
      vcs_tb.synchronizer_checks++;
      forever begin
        @(negedge RESET_B or posedge D);
        #0.001;
        if (!RESET_B && D) begin
          vcs_tb.errors++;
          if (vcs_tb.errors <= 60)
            $display("BENCH FAIL [synchronizer] at %0.3f ns: first stage high while its reset is low (%m)",
                     $realtime);
        end
      end
    end
  end

endmodule

bind sg13g2_dfrbpq_1 synchronizer_reset_check u_synchronizer_reset_check (.D(D), .RESET_B(RESET_B));

// QUIET SRAM PINS
// The pins are read at the clock edge, before the flops that drive them change.
module sram_pin_check (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_WEN,
  input wire A_REN
);

  initial vcs_tb.sram_checks++;

  always @(posedge A_CLK) begin
    if (!vcs_tb.rst_n && $realtime > 1.0 && (A_MEN || A_WEN || A_REN)) begin
      vcs_tb.errors++;
      if (vcs_tb.errors <= 60)
        $display("BENCH FAIL [sram pins] at %0.3f ns: A_MEN %b A_WEN %b A_REN %b while rst_n is low (%m)",
                 $realtime, A_MEN, A_WEN, A_REN);
    end
    if (vcs_tb.core_idle_expected) begin
      vcs_tb.errors++;
      if (vcs_tb.errors <= 60)
        $display("BENCH FAIL [sram pins] at %0.3f ns: A_CLK rose while the core is idle (%m)", $realtime);
    end
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_pin_check u_sram_pin_check (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN),
                                                                      .A_REN(A_REN));
bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_pin_check u_sram_pin_check (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN),
                                                                      .A_REN(A_REN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_pin_check u_sram_pin_check (.A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN),
                                                                      .A_REN(A_REN));

// CORE RESET UNDER THE FABRIC HOLD
// The core reset is read at the reset of the arrival FIFO's write pointer synchronizer, and the fabric hold at the
// second stage of its own synchronizer, which stores it inverted. Outside rst_n and test mode the core reset may be
// low only while the hold is high, and arr_ready and dep_valid must then be low. One probe of the core reset checks.
module core_reset_check (
  input wire RESET_B,
  input wire Q
);

  function automatic bit named(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit functional();
    return vcs_tb.rst_n && !vcs_tb.test_mode;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (named(path, "u_hold_sync") && named(path, "u_stage2")) begin
      vcs_tb.hold_probes++;
      forever begin
        vcs_tb.fabric_hold_seen = !Q;
        @(Q);
      end
    end else if (named(path, "u_arrival_port") && named(path, "g_write_pointer_sync") && named(path, "u_stage1")) begin
      if (vcs_tb.core_reset_probes++ == 0) begin
        fork
          forever begin
            vcs_tb.core_reset_seen = !RESET_B;
            @(RESET_B);
          end
          forever begin
            @(RESET_B or vcs_tb.fabric_hold_seen);
            #0.001;
            if (functional() && !RESET_B && !vcs_tb.fabric_hold_seen) begin
              vcs_tb.errors++;
              if (vcs_tb.errors <= 60)
                $display("BENCH FAIL [core reset] at %0.3f ns: core reset low while the fabric hold is low",
                         $realtime);
            end
          end
          forever begin
            @(negedge vcs_tb.fabric_clk);
            if (functional() && !RESET_B && (vcs_tb.arr_ready || vcs_tb.dep_valid)) begin
              vcs_tb.errors++;
              if (vcs_tb.errors <= 60)
                $display("BENCH FAIL [core reset] at %0.3f ns: arr_ready %b dep_valid %b while the core is in reset",
                         $realtime, vcs_tb.arr_ready, vcs_tb.dep_valid);
            end
          end
        join
      end
    end
  end

endmodule

bind sg13g2_dfrbpq_1 core_reset_check u_core_reset_check (.RESET_B(RESET_B), .Q(Q));

// CORE CLOCK PERIOD
// Bound to the core clock multiplexer, whose A0 is the PLL output. Once running, every period must stay near seven
// times the reference frequency, also across a lock loss and the restart after it.
module core_clock_check (
  input wire A0,
  input wire S
);

  localparam real CORE_NS = 51.44 / 7.0;

  function automatic bit named(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (named($sformatf("%m"), "u_core_clock_mux")) begin
      real last;
      real period;
      vcs_tb.core_clock_probes++;
      last = -1.0;
      forever begin
        @(posedge A0);
        vcs_tb.core_cycles++;
        period = $realtime - last;
        if (last >= 0.0 && !S && (period < 0.9 * CORE_NS || period > 1.1 * CORE_NS)) begin
          vcs_tb.errors++;
          if (vcs_tb.errors <= 60)
            $display("BENCH FAIL [core clock] at %0.3f ns: PLL output period %0.3f ns, expected %0.3f ns",
                     $realtime, period, CORE_NS);
        end
        last = $realtime;
      end
    end
  end

endmodule

bind sg13g2_mux2_2 core_clock_check u_core_clock_check (.A0(A0), .S(S));

// ARRIVAL TAKE
// Bound to the first stages of the arrival FIFO's read pointer synchronizer, whose D inputs are the core's Gray read
// pointer, so every change of one of them is one arrival taken by the core. While the scheduler runs, an arrival must
// be taken within 15 core cycles (three slots) of the edge that transfers it, and 5 more for each arrival ahead of it.
// The bench's pins are read at the falling edge, which gives the transfer of the next rising edge.
module arrival_take_check (
  input wire D
);

  localparam int TAKE_CYCLES = 15;
  localparam int SLOT_CYCLES = 5;

  function automatic bit named(string path, string part);
    for (int index = 0; index + part.len() <= path.len(); index++)
      if (path.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit running();
    return vcs_tb.rst_n && !vcs_tb.test_mode && !vcs_tb.reset_wait && !vcs_tb.lossy && !vcs_tb.halt_allowed &&
           !vcs_tb.core_reset_seen && !vcs_tb.fabric_hold_seen;
  endfunction

  function automatic void report(string message);
    vcs_tb.errors++;
    if (vcs_tb.errors <= 60)
      $display("BENCH FAIL [arrival take] at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void flush();
    vcs_tb.take_due.delete();
    vcs_tb.take_transfer_t.delete();
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (named(path, "u_arrival_port") && named(path, "g_read_pointer_sync") && named(path, "u_stage1")) begin
      if (vcs_tb.take_probes++ == 0) begin
        fork
          forever begin
            bit transfer;
            @(negedge vcs_tb.fabric_clk);
            transfer = vcs_tb.arr_valid && vcs_tb.arr_ready && running();
            @(posedge vcs_tb.fabric_clk);
            if (transfer) begin
              vcs_tb.take_due.push_back(vcs_tb.core_cycles + TAKE_CYCLES + SLOT_CYCLES * vcs_tb.take_due.size());
              vcs_tb.take_transfer_t.push_back($realtime);
            end
          end
          forever begin
            @(vcs_tb.core_cycles);
            #0.001;
            if (!running())
              flush();
            else if (vcs_tb.take_due.size() > 0 && vcs_tb.core_cycles > vcs_tb.take_due[0]) begin
              report($sformatf("arrival transferred at %0.1f ns not taken within %0d core cycles and %0d for each %s",
                               vcs_tb.take_transfer_t[0], TAKE_CYCLES, SLOT_CYCLES, "arrival ahead"));
              flush();
            end
          end
        join_none
      end
      forever begin
        @(D);
        #0.001;
        if (!running()) begin
          flush();
        end else if (vcs_tb.take_due.size() > 0) begin
          int used;
          used = vcs_tb.core_cycles - vcs_tb.take_due[0] + TAKE_CYCLES;
          if (used > TAKE_CYCLES)
            report($sformatf("arrival transferred at %0.1f ns taken after %0d core cycles, bound %0d",
                             vcs_tb.take_transfer_t[0], used, TAKE_CYCLES));
          if (used > vcs_tb.take_worst)
            vcs_tb.take_worst = used;
          vcs_tb.take_count++;
          void'(vcs_tb.take_due.pop_front());
          void'(vcs_tb.take_transfer_t.pop_front());
        end
      end
    end
  end

endmodule

bind sg13g2_dfrbpq_1 arrival_take_check u_arrival_take_check (.D(D));

// RATE WRITE
// An SPI rate write must reach the rate memory within 11 core cycles of the edge that samples bit 32. The bench queues
// each write with the core cycle count at that edge. Data bits 0 and 1 are left out of the compare, because an
// injected error flips them.
module rate_write_check (
  input wire        A_CLK,
  input wire        A_MEN,
  input wire        A_WEN,
  input wire [7:0]  A_ADDR,
  input wire [31:0] A_DIN
);

  localparam int WRITE_CYCLES = 11;

  function automatic void report(string message);
    vcs_tb.errors++;
    if (vcs_tb.errors <= 60)
      $display("BENCH FAIL [rate write] at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void flush();
    vcs_tb.rate_write_address.delete();
    vcs_tb.rate_write_value.delete();
    vcs_tb.rate_write_cycle.delete();
  endfunction

  initial begin
    vcs_tb.rate_write_probes++;
    forever begin
      @(vcs_tb.core_cycles);
      #0.001;
      if (!vcs_tb.rst_n || vcs_tb.test_mode)
        flush();
      else if (vcs_tb.rate_write_cycle.size() > 0 &&
               vcs_tb.core_cycles - vcs_tb.rate_write_cycle[0] > WRITE_CYCLES) begin
        report($sformatf("rate write to connection %0d not in the rate memory %0d core cycles after bit 32",
                         vcs_tb.rate_write_address[0], WRITE_CYCLES));
        void'(vcs_tb.rate_write_address.pop_front());
        void'(vcs_tb.rate_write_value.pop_front());
        void'(vcs_tb.rate_write_cycle.pop_front());
      end
    end
  end

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      int address;
      int value;
      address = int'(A_ADDR);
      value = int'(A_DIN[15:0]);
      #0.001;
      for (int index = 0; index < vcs_tb.rate_write_address.size(); index++) begin
        if (vcs_tb.rate_write_address[index] == address && (vcs_tb.rate_write_value[index] >> 2) == (value >> 2)) begin
          int used;
          used = vcs_tb.core_cycles - vcs_tb.rate_write_cycle[index];
          if (used > WRITE_CYCLES)
            report($sformatf("rate write to connection %0d reached the rate memory %0d core cycles after %s, bound %0d",
                             address, used, "bit 32", WRITE_CYCLES));
          if (used > vcs_tb.rate_write_worst)
            vcs_tb.rate_write_worst = used;
          vcs_tb.rate_write_count++;
          vcs_tb.rate_write_address.delete(index);
          vcs_tb.rate_write_value.delete(index);
          vcs_tb.rate_write_cycle.delete(index);
          break;
        end
      end
    end
  end

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist rate_write_check u_rate_write_check (.A_CLK(A_CLK), .A_MEN(A_MEN),
                                                                         .A_WEN(A_WEN), .A_ADDR(A_ADDR),
                                                                         .A_DIN(A_DIN));
