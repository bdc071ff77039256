// Clock selection, root clock gate, reset synchronizers and the core reset sequencer.
module clock_reset (
  input  wire  pll_clk,
  input  wire  pll_lock,
  input  wire  fabric_clk,
  input  wire  spi_sck,
  input  wire  rst_n,
  input  wire  test_mode,
  input  wire  soft_reset_request,
  input  wire  init_done,
  input  wire  queue_idle,
  input  wire  arrival_pending,
  input  wire  spi_pending,
  output wire  core_free_clock,
  output wire  core_clock,
  output wire  spi_clock,
  output wire  fabric_clock,
  output wire  core_por_rst_n,
  output wire  core_rst_n,
  output wire  fabric_rst_n,
  output wire  spi_rst_n,
  output wire  fabric_hold,
  output logic core_quiesce,
  output logic core_in_reset,
  output wire  lock_synced
);

  localparam logic [2:0] RUN     = 3'd0;
  localparam logic [2:0] QUIESCE = 3'd1;
  localparam logic [2:0] HOLD    = 3'd2;
  localparam logic [2:0] RESET   = 3'd3;
  localparam logic [2:0] INIT    = 3'd4;
  localparam logic [2:0] RELEASE = 3'd5;

  wire        core_por_synced;
  wire        fabric_rst_synced;
  wire        hold_acknowledged;
  logic [2:0] state;
  logic [2:0] next_state;
  logic [2:0] step_count;
  logic [1:0] lock_low_count;
  logic       lock_lost;
  logic       reset_pending;
  logic       core_reset_n;      // sequencer's core reset
  logic       hold_request;
  logic       hold_applied;      // fabric side held for a whole cycle
  logic       wake;
  logic       gate_enable;
  logic [3:0] idle_count;

  // CLOCKS
  clock_mux u_core_clock_mux (
    .clock_0   (pll_clk),
    .clock_1   (fabric_clk),
    .select    (test_mode),
    .clock_out (core_free_clock)
  );

  clock_mux u_spi_clock_mux (
    .clock_0   (spi_sck),
    .clock_1   (fabric_clk),
    .select    (test_mode),
    .clock_out (spi_clock)
  );

  clock_gate u_root_gate (
    .clock       (core_free_clock),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clock (core_clock)
  );

  assign fabric_clock = fabric_clk;

  // RESET SYNCHRONIZERS
  synchronizer u_core_reset_sync (
    .clock    (core_free_clock),
    .reset_n  (rst_n),
    .data_in  (1'b1),
    .data_out (core_por_synced)
  );

  synchronizer u_fabric_reset_sync (
    .clock    (fabric_clk),
    .reset_n  (rst_n),
    .data_in  (1'b1),
    .data_out (fabric_rst_synced)
  );

  assign core_por_rst_n = test_mode ? rst_n : core_por_synced;
  assign fabric_rst_n = test_mode ? rst_n : fabric_rst_synced;
  assign core_rst_n = test_mode ? rst_n : core_reset_n;
  assign spi_rst_n = rst_n;

  // LOCK
  synchronizer u_lock_sync (
    .clock    (core_free_clock),
    .reset_n  (core_por_rst_n),
    .data_in  (pll_lock),
    .data_out (lock_synced)
  );

  always_ff @(posedge core_free_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      lock_low_count <= '0;
    end else if (lock_synced) begin
      lock_low_count <= '0;
    end else if (!lock_lost) begin
      lock_low_count <= lock_low_count + 2'd1;
    end
  end

  assign lock_lost = lock_low_count == 2'd3;

  // RESET SEQUENCER
  // A request during INIT starts the sequence again with the fabric hold still up. RELEASE has dropped the hold, so it
  // waits for the acknowledgement to fall before a new sequence, because HOLD would otherwise take the old one.
  always_ff @(posedge core_free_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      reset_pending <= 1'b0;
    end else begin
      reset_pending <= (state != RESET) && (reset_pending || soft_reset_request || lock_lost);
    end
  end

  always_comb begin
    next_state = state;
    case (state)
      RUN:     if (reset_pending) next_state = QUIESCE;
      QUIESCE: if (step_count[0]) next_state = HOLD;
      HOLD:    if (hold_acknowledged) next_state = RESET;
      RESET:   if (step_count == 3'd7 && lock_synced) next_state = INIT;
      INIT:    if (reset_pending) next_state = QUIESCE; else if (init_done) next_state = RELEASE;
      default: if (!hold_acknowledged) next_state = reset_pending ? QUIESCE : RUN;
    endcase
  end

  always_ff @(posedge core_free_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      state <= RESET;
      step_count <= '0;
      core_reset_n <= 1'b0;
      hold_request <= 1'b1;
      core_quiesce <= 1'b1;
      core_in_reset <= 1'b1;
    end else begin
      state <= next_state;
      step_count <= (next_state != state) ? 3'd0 : step_count + {2'd0, step_count != 3'd7};
      core_reset_n <= next_state != RESET;
      hold_request <= next_state == HOLD || next_state == RESET || next_state == INIT || (next_state == QUIESCE && hold_request);
      core_quiesce <= next_state == QUIESCE || next_state == HOLD || next_state == RESET;
      core_in_reset <= next_state != RUN;
    end
  end

  // FABRIC HOLD HANDSHAKE
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_hold_sync (
    .clock    (fabric_clk),
    .reset_n  (fabric_rst_n),
    .data_in  (hold_request),
    .data_out (fabric_hold)
  );

  // The acknowledge leaves one fabric cycle after the hold, once the FIFO pointers have been cleared.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      hold_applied <= 1'b1;
    end else begin
      hold_applied <= fabric_hold;
    end
  end

  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_hold_acknowledge_sync (
    .clock    (core_free_clock),
    .reset_n  (core_por_rst_n),
    .data_in  (hold_applied),
    .data_out (hold_acknowledged)
  );

  // ROOT GATE ENABLE
  assign wake = arrival_pending || spi_pending || reset_pending || core_in_reset || !queue_idle;

  always_ff @(posedge core_free_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      gate_enable <= 1'b1;
      idle_count <= '0;
    end else if (wake) begin
      gate_enable <= 1'b1;
      idle_count <= '0;
    end else if (idle_count == 4'd15) begin
      gate_enable <= 1'b0;
    end else begin
      idle_count <= idle_count + 4'd1;
    end
  end

endmodule
