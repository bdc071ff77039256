// Sixteen-entry FIFO between two clock domains with Gray-coded pointers.
module async_fifo #(
  parameter int WIDTH = 27
) (
  input  wire              write_clock,
  input  wire              write_rst_n,
  input  wire              write_clear,
  input  wire              write_enable,
  input  wire  [WIDTH-1:0] write_data,
  output logic [4:0]       write_room,
  input  wire              read_clock,
  input  wire              read_sync_clock,
  input  wire              read_rst_n,
  input  wire              read_clear,
  input  wire              read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  logic [15:0][WIDTH-1:0] storage;
  logic [4:0]             write_binary;
  logic [4:0]             write_gray;
  logic [4:0]             write_next;
  logic [4:0]             read_binary;
  logic [4:0]             read_gray;
  logic [4:0]             read_next;
  logic [4:0]             write_gray_synced;
  logic [4:0]             read_gray_synced;
  logic [4:0]             read_binary_synced;

  // WRITE SIDE
  assign write_next = write_binary + 5'd1;

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      storage <= '0;
    end else if (write_enable) begin
      storage[write_binary[3:0]] <= write_data;
    end
  end

  // READ POINTER INTO WRITE DOMAIN
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_pointer_sync
    synchronizer u_sync (
      .clock    (write_clock),
      .reset_n  (write_rst_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_read_pointer_binary
    assign read_binary_synced[bit_index] = ^read_gray_synced[4:bit_index];
  end

  assign write_room = 5'd16 - (write_binary - read_binary_synced);

  // READ SIDE
  assign read_next = read_binary + 5'd1;

  always_ff @(posedge read_clock or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // WRITE POINTER INTO READ DOMAIN
  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_write_pointer_sync
    synchronizer u_sync (
      .clock    (read_sync_clock),
      .reset_n  (read_rst_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );
  end

  // Words are read only behind the synchronized write pointer, so the storage needs no read clock.
  assign read_valid = write_gray_synced != read_gray;
  assign read_data = storage[read_binary[3:0]];

endmodule
