// Departure FIFO out of the core, credit counter and fabric pin registers.
module departure_port (
  input  wire         core_clock,
  input  wire         core_rst_n,
  input  wire         departure_push,
  input  wire  [19:0] departure_desc,
  input  wire  [6:0]  departure_conn,
  output logic [4:0]  departure_room,
  input  wire         fabric_clock,
  input  wire         fabric_rst_n,
  input  wire         fabric_hold,
  input  wire         dep_credit,
  output logic        dep_valid,
  output logic [19:0] dep_desc,
  output logic [6:0]  dep_conn
);

  logic        credit_returned;  // dep_credit at the last edge
  logic [7:0]  credit;
  logic [7:0]  credit_next;
  logic        credit_up;
  logic        send;
  logic        cell_waiting;
  logic [19:0] cell_desc;
  logic [6:0]  cell_conn;

  // FIFO
  async_fifo #(
    .WIDTH (27)
  ) u_fifo (
    .write_clock     (core_clock),
    .write_rst_n     (core_rst_n),
    .write_clear     (1'b0),
    .write_enable    (departure_push),
    .write_data      ({departure_conn, departure_desc}),
    .write_room      (departure_room),
    .read_clock      (fabric_clock),
    .read_sync_clock (fabric_clock),
    .read_rst_n      (fabric_rst_n),
    .read_clear      (fabric_hold),
    .read_enable     (send),
    .read_valid      (cell_waiting),
    .read_data       ({cell_conn, cell_desc})
  );

  // CREDIT COUNTER
  always_ff @(posedge fabric_clock or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      credit_returned <= 1'b0;
      credit <= '0;
    end else begin
      credit_returned <= dep_credit;
      credit <= credit_next;
    end
  end

  assign credit_up = credit_returned && (dep_valid || credit != 8'hFF);
  assign credit_next = credit + {7'd0, credit_up} - {7'd0, dep_valid};

  // The decision uses the count that holds in the cycle of the departure.
  assign send = !fabric_hold && cell_waiting && (credit_next != 8'd0);

  // PIN REGISTERS
  always_ff @(posedge fabric_clock or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      dep_valid <= 1'b0;
      dep_desc <= '0;
      dep_conn <= '0;
    end else begin
      dep_valid <= send;
      dep_desc <= send ? cell_desc : 20'd0;
      dep_conn <= send ? cell_conn : 7'd0;
    end
  end

endmodule
