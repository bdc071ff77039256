// Behavioural model of the clock-multiplier PLL, seven output cycles per reference cycle.
`timescale 1ns/1ps
module clkmul_pll (
  input  wire REF_CLK,
  output reg  CLK_OUT,
  output reg  LOCK
);

  localparam int MULTIPLY = 7;
  localparam int LOCK_CYCLES = 8;
  localparam real NOMINAL_PERIOD = 51.44;

  realtime last_edge;
  realtime measured_period;
  realtime reference_period;       // last steady period
  realtime half_period;
  int      steady_cycles;
  bit      running;

  initial begin
    CLK_OUT = 1'b0;
    LOCK = 1'b0;
    last_edge = 0.0;
    measured_period = 0.0;
    reference_period = NOMINAL_PERIOD;
    half_period = NOMINAL_PERIOD / (2.0 * MULTIPLY);
    steady_cycles = 0;
    running = 1'b0;
  end

  // REFERENCE PERIOD AND LOCK
  // Only a period that matches the one before it is taken, so a gap in the reference never sets the watchdog step or
  // the output frequency.
  always @(posedge REF_CLK) begin
    realtime measured;
    measured = $realtime - last_edge;
    if (last_edge > 0.0) begin
      if (measured > 0.99 * measured_period && measured < 1.01 * measured_period) begin
        steady_cycles = steady_cycles + 1;
        reference_period = measured;
        half_period = measured / (2.0 * MULTIPLY);
      end else begin
        steady_cycles = 0;
      end
      measured_period = measured;
      running = 1'b1;
    end
    last_edge = $realtime;
    if (steady_cycles >= LOCK_CYCLES)
      LOCK = 1'b1;
  end

  // A reference edge missing for two periods drops lock, and the output runs on at its last frequency.
  always begin
    #(reference_period / 2.0);
    if (last_edge > 0.0 && $realtime - last_edge > 2.0 * reference_period) begin
      LOCK = 1'b0;
      steady_cycles = 0;
    end
  end

  // OUTPUT CLOCK
  always begin
    if (running) begin
      #(half_period);
      CLK_OUT = ~CLK_OUT;
    end else begin
      #1.0;
    end
  end

endmodule
