// Arrival handshake at the fabric pins and the FIFO into the core.
module arrival_port (
  input  wire         fabric_clock,
  input  wire         fabric_rst_n,
  input  wire         fabric_hold,
  input  wire         arr_valid,
  input  wire  [19:0] arr_desc,
  input  wire  [6:0]  arr_conn,
  output logic        arr_ready,
  input  wire         core_clock,
  input  wire         core_free_clock,
  input  wire         core_rst_n,
  output logic        arrival_valid,
  output logic [19:0] arrival_desc,
  output logic [6:0]  arrival_conn,
  input  wire         arrival_take,
  output logic        arrival_pending
);

  logic        offered;          // arr_valid at the last edge
  logic        offered_ready;    // arr_ready at the last edge
  logic [19:0] offered_desc;
  logic [6:0]  offered_conn;
  logic        transfer;
  logic [4:0]  write_room;

  // PIN REGISTERS
  always_ff @(posedge fabric_clock or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      offered <= 1'b0;
      offered_ready <= 1'b0;
      offered_desc <= '0;
      offered_conn <= '0;
    end else begin
      offered <= arr_valid;
      offered_ready <= arr_ready;
      offered_desc <= arr_desc;
      offered_conn <= arr_conn;
    end
  end

  assign transfer = offered && offered_ready;

  // READY
  // A transfer is written two edges after arr_ready was set, so the room must cover the one in the pin
  // registers, the one that may happen at this edge and the next one.
  always_ff @(posedge fabric_clock or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      arr_ready <= 1'b0;
    end else begin
      arr_ready <= !fabric_hold && (write_room > {4'd0, transfer} + {4'd0, arr_ready});
    end
  end

  // FIFO
  async_fifo #(
    .WIDTH (27)
  ) u_fifo (
    .write_clock     (fabric_clock),
    .write_rst_n     (fabric_rst_n),
    .write_clear     (fabric_hold),
    .write_enable    (transfer),
    .write_data      ({offered_conn, offered_desc}),
    .write_room      (write_room),
    .read_clock      (core_clock),
    .read_sync_clock (core_free_clock),
    .read_rst_n      (core_rst_n),
    .read_clear      (1'b0),
    .read_enable     (arrival_take),
    .read_valid      (arrival_valid),
    .read_data       ({arrival_conn, arrival_desc})
  );

  assign arrival_pending = arrival_valid;

endmodule
