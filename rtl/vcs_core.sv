// Scheduler core between the pad ring and the PLL.
module vcs_core #(
  parameter int DEPTH = 128
) (
  input  wire         pll_clk,
  input  wire         pll_lock,
  input  wire         fabric_clk,
  input  wire         rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire         scan_en,           // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         test_mode,
  input  wire         arr_valid,
  input  wire  [19:0] arr_desc,
  input  wire  [6:0]  arr_conn,
  output wire         arr_ready,
  output wire         dep_valid,
  output wire  [19:0] dep_desc,
  output wire  [6:0]  dep_conn,
  input  wire         dep_credit,
  input  wire         spi_sck,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq
);

  // CLOCKS AND RESETS
  wire        core_free_clock;
  wire        core_clock;
  wire        spi_clock;
  wire        fabric_clock;
  wire        core_por_rst_n;
  wire        core_rst_n;
  wire        fabric_rst_n;
  wire        spi_rst_n;
  wire        fabric_hold;
  wire        core_quiesce;
  wire        core_in_reset;
  wire        lock_synced;

  // ARRIVAL AND DEPARTURE
  wire        arrival_valid;
  wire [19:0] arrival_desc;
  wire [6:0]  arrival_conn;
  wire        arrival_take;
  wire        arrival_pending;
  wire        departure_push;
  wire [19:0] departure_desc;
  wire [6:0]  departure_conn;
  wire [4:0]  departure_room;
  wire [19:0] dep_desc_functional;

  // SPI
  wire        spi_request;
  wire        spi_write;
  wire [1:0]  spi_space;
  wire [6:0]  spi_address;
  wire [15:0] spi_wdata;
  wire        spi_done;
  wire [15:0] spi_rdata;
  wire [1:0]  inject_target;
  wire        inject_double;
  wire        inject_link;
  wire        inject_done;
  wire [2:0]  sec_increment;
  wire [2:0]  ded_increment;
  wire        drop_event;
  wire        double_error_event;
  wire        halt_event;
  wire        soft_reset_request;
  wire        spi_pending;

  // SCHEDULER
  wire        halted;
  wire        init_done;
  wire        queue_idle;
  wire        head_valid;
  wire [15:0] head_stamp;
  wire [6:0]  head_conn;
  wire        sorter_pop;
  wire        sorter_load;
  wire [6:0]  sorter_load_conn;
  wire [15:0] now;
  wire        stamp_advance;
  wire [15:0] stamp_last;
  wire [15:0] stamp_increment;
  wire [15:0] stamp;

  clock_reset u_clock_reset (
    .pll_clk            (pll_clk),
    .pll_lock           (pll_lock),
    .fabric_clk         (fabric_clk),
    .spi_sck            (spi_sck),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .soft_reset_request (soft_reset_request),
    .init_done          (init_done),
    .queue_idle         (queue_idle),
    .arrival_pending    (arrival_pending),
    .spi_pending        (spi_pending),
    .core_free_clock    (core_free_clock),
    .core_clock         (core_clock),
    .spi_clock          (spi_clock),
    .fabric_clock       (fabric_clock),
    .core_por_rst_n     (core_por_rst_n),
    .core_rst_n         (core_rst_n),
    .fabric_rst_n       (fabric_rst_n),
    .spi_rst_n          (spi_rst_n),
    .fabric_hold        (fabric_hold),
    .core_quiesce       (core_quiesce),
    .core_in_reset      (core_in_reset),
    .lock_synced        (lock_synced)
  );

  arrival_port u_arrival_port (
    .fabric_clock    (fabric_clock),
    .fabric_rst_n    (fabric_rst_n),
    .fabric_hold     (fabric_hold),
    .arr_valid       (arr_valid),
    .arr_desc        (arr_desc),
    .arr_conn        (arr_conn),
    .arr_ready       (arr_ready),
    .core_clock      (core_clock),
    .core_free_clock (core_free_clock),
    .core_rst_n      (core_rst_n),
    .arrival_valid   (arrival_valid),
    .arrival_desc    (arrival_desc),
    .arrival_conn    (arrival_conn),
    .arrival_take    (arrival_take),
    .arrival_pending (arrival_pending)
  );

  departure_port u_departure_port (
    .core_clock     (core_clock),
    .core_rst_n     (core_rst_n),
    .departure_push (departure_push),
    .departure_desc (departure_desc),
    .departure_conn (departure_conn),
    .departure_room (departure_room),
    .fabric_clock   (fabric_clock),
    .fabric_rst_n   (fabric_rst_n),
    .fabric_hold    (fabric_hold),
    .dep_credit     (dep_credit),
    .dep_valid      (dep_valid),
    .dep_desc       (dep_desc_functional),
    .dep_conn       (dep_conn)
  );

  spi_port #(
    .DEPTH (DEPTH)
  ) u_spi_port (
    .spi_clock          (spi_clock),
    .spi_rst_n          (spi_rst_n),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .core_clock         (core_clock),
    .core_free_clock    (core_free_clock),
    .core_por_rst_n     (core_por_rst_n),
    .core_rst_n         (core_rst_n),
    .core_in_reset      (core_in_reset),
    .init_done          (init_done),
    .halted             (halted),
    .lock_synced        (lock_synced),
    .spi_request        (spi_request),
    .spi_write          (spi_write),
    .spi_space          (spi_space),
    .spi_address        (spi_address),
    .spi_wdata          (spi_wdata),
    .spi_done           (spi_done),
    .spi_rdata          (spi_rdata),
    .inject_target      (inject_target),
    .inject_double      (inject_double),
    .inject_link        (inject_link),
    .inject_done        (inject_done),
    .sec_increment      (sec_increment),
    .ded_increment      (ded_increment),
    .drop_event         (drop_event),
    .double_error_event (double_error_event),
    .halt_event         (halt_event),
    .soft_reset_request (soft_reset_request),
    .spi_pending        (spi_pending),
    .irq                (irq)
  );

  queue_manager #(
    .DEPTH (DEPTH)
  ) u_queue_manager (
    .core_clock         (core_clock),
    .core_rst_n         (core_rst_n),
    .core_por_rst_n     (core_por_rst_n),
    .core_quiesce       (core_quiesce),
    .test_mode          (test_mode),
    .arrival_valid      (arrival_valid),
    .arrival_desc       (arrival_desc),
    .arrival_conn       (arrival_conn),
    .arrival_take       (arrival_take),
    .departure_room     (departure_room),
    .departure_push     (departure_push),
    .departure_desc     (departure_desc),
    .departure_conn     (departure_conn),
    .spi_request        (spi_request),
    .spi_write          (spi_write),
    .spi_space          (spi_space),
    .spi_address        (spi_address),
    .spi_wdata          (spi_wdata),
    .spi_done           (spi_done),
    .spi_rdata          (spi_rdata),
    .inject_target      (inject_target),
    .inject_double      (inject_double),
    .inject_link        (inject_link),
    .inject_done        (inject_done),
    .sec_increment      (sec_increment),
    .ded_increment      (ded_increment),
    .drop_event         (drop_event),
    .double_error_event (double_error_event),
    .halt_event         (halt_event),
    .halted             (halted),
    .init_done          (init_done),
    .queue_idle         (queue_idle),
    .head_valid         (head_valid),
    .head_stamp         (head_stamp),
    .head_conn          (head_conn),
    .sorter_pop         (sorter_pop),
    .sorter_load        (sorter_load),
    .sorter_load_conn   (sorter_load_conn),
    .now                (now),
    .stamp_advance      (stamp_advance),
    .stamp_last         (stamp_last),
    .stamp_increment    (stamp_increment)
  );

  stamp_unit u_stamp_unit (
    .clock      (core_clock),
    .reset_n    (core_rst_n),
    .advance    (stamp_advance),
    .pop        (sorter_pop),
    .head_valid (head_valid),
    .head_stamp (head_stamp),
    .last       (stamp_last),
    .increment  (stamp_increment),
    .now        (now),
    .stamp      (stamp)
  );

  sorter #(
    .DEPTH (DEPTH)
  ) u_sorter (
    .clock      (core_clock),
    .reset_n    (core_rst_n),
    .test_mode  (test_mode),
    .pop        (sorter_pop),
    .load       (sorter_load),
    .load_stamp (stamp),
    .load_conn  (sorter_load_conn),
    .head_valid (head_valid),
    .head_stamp (head_stamp),
    .head_conn  (head_conn)
  );

  // SCAN-OUT MUXES
  // The scan tails are tied low here and connected by scan insertion.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .functional (dep_desc_functional[bit_index]),
      .scan       (1'b0),
      .test_mode  (test_mode),
      .out        (dep_desc[bit_index])
    );
  end

  assign dep_desc[19:16] = dep_desc_functional[19:16];

endmodule
