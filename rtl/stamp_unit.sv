// Virtual time and the stamp arithmetic of the scheduler.
module stamp_unit (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         advance,         // end of c0 while the scheduler runs
  input  wire         pop,
  input  wire         head_valid,
  input  wire  [15:0] head_stamp,
  input  wire  [15:0] last,
  input  wire  [15:0] increment,
  output logic [15:0] now,
  output logic [15:0] stamp
);

  logic [15:0] now_step;
  logic        last_behind;          // last stamp at or behind now
  logic [15:0] from_now;
  logic [15:0] from_last;
  logic [15:0] window_end;
  logic [15:0] last_overshoot;       // last + increment - now
  logic        clamp;

  // NOW
  // A pop moves now to the departing stamp, which is never behind it. An empty sorter advances now by one slot, and a
  // stalled head holds it.
  assign now_step = now + 16'd16;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      now <= '0;
    end else if (advance) begin
      if (pop) begin
        now <= head_stamp;
      end else if (!head_valid) begin
        now <= now_step;
      end
    end
  end

  // STAMP FORMATION
  // Both sums and the clamp test run in parallel to keep the formation to one adder and a
  // carry-save stage. The overshoot is exact because an increment below 2^14 cannot wrap it.
  assign last_behind = 16'(last - now) >= 16'h8000;
  assign from_now = now + increment;
  assign from_last = last + increment;
  assign window_end = now + 16'd16383;
  assign last_overshoot = last + increment - now;
  assign clamp = increment > 16'd16383 || (!last_behind && last_overshoot > 16'd16383);
  assign stamp = clamp ? window_end : (last_behind ? from_now : from_last);

endmodule
