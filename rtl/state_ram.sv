// State memory macro with its read capture register.
module state_ram (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         test_mode,
  input  wire         read,
  input  wire         write,
  input  wire  [7:0]  address,
  input  wire  [56:0] write_data,       // state codeword
  output logic [56:0] read_data
);

  logic [56:0] macro_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  macro_spare;              // always written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic        capture;                 // a read was issued at the last edge
  logic        capture_clock;

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (clock),
    .A_MEN       (read || write),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       ({7'd0, write_data}),
    .A_DLY       (1'b1),
    .A_DOUT      ({macro_spare, macro_data}),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // CAPTURE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read;
    end
  end

  clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
