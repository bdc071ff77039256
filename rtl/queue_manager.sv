// Slot sequencer, connection lists, free list and the memories behind them.
module queue_manager #(
  parameter int DEPTH = 128
) (
  input  wire         core_clock,
  input  wire         core_rst_n,
  input  wire         core_por_rst_n,
  input  wire         core_quiesce,
  input  wire         test_mode,
  input  wire         arrival_valid,
  input  wire  [19:0] arrival_desc,
  input  wire  [6:0]  arrival_conn,
  output logic        arrival_take,
  input  wire  [4:0]  departure_room,
  output logic        departure_push,
  output logic [19:0] departure_desc,
  output logic [6:0]  departure_conn,
  input  wire         spi_request,
  input  wire         spi_write,
  input  wire  [1:0]  spi_space,
  input  wire  [6:0]  spi_address,
  input  wire  [15:0] spi_wdata,
  output logic        spi_done,
  output logic [15:0] spi_rdata,
  input  wire  [1:0]  inject_target,
  input  wire         inject_double,
  input  wire         inject_link,
  output logic        inject_done,
  output logic [2:0]  sec_increment,
  output logic [2:0]  ded_increment,
  output logic        drop_event,
  output logic        double_error_event,
  output logic        halt_event,
  output logic        halted,
  output logic        init_done,
  output logic        queue_idle,
  input  wire         head_valid,
  input  wire  [15:0] head_stamp,
  input  wire  [6:0]  head_conn,
  output logic        sorter_pop,
  output logic        sorter_load,
  output logic [6:0]  sorter_load_conn,
  input  wire  [15:0] now,
  output logic        stamp_advance,
  output logic [15:0] stamp_last,
  output logic [15:0] stamp_increment
);

  localparam logic [7:0]  CONNECTIONS = 8'(DEPTH);
  localparam logic [15:0] SLOWEST = 16'd16383;
  localparam logic [1:0]  TARGET_BANK = 2'd1;
  localparam logic [1:0]  TARGET_STATE = 2'd2;
  localparam logic [1:0]  TARGET_RATE = 2'd3;
  localparam logic [1:0]  SPACE_RATE = 2'd1;
  localparam logic [1:0]  SPACE_LENGTH = 2'd2;

  // SLOT CYCLE AND CONTROL
  logic [4:0]  slot_cycle;               // one-hot c0 to c4
  logic        core_running;             // core reset released before the last edge
  logic        starting;                 // new work may start
  logic [7:0]  init_address;
  logic        init_write;
  logic        pop_armed;                // pop conditions met at the end of c4
  logic        sorter_inserting;         // broadcast register loaded in the last cycle
  logic        pop;

  // DEPARTURE PIPELINE
  logic        dep_valid;                // popped in c0 of this slot
  logic [6:0]  dep_conn;
  logic [15:0] dep_stamp;
  logic        dep_write_valid;          // state to write back in c1 of the next slot
  logic [6:0]  dep_write_conn;
  logic [10:0] dep_write_head;           // departing buffer, then its next pointer
  logic [10:0] dep_write_tail;
  logic [11:0] dep_write_count;
  logic [15:0] dep_write_last;
  logic [15:0] dep_increment;
  logic        dep_head_read;            // descriptor and link read in c3
  logic        dep_rewrite_valid;        // corrected rate word to write back
  logic [6:0]  dep_rewrite_conn;
  logic [15:0] dep_rewrite_value;

  // ARRIVAL PIPELINE
  logic        arr_valid;                // taken in c0 of this slot
  logic [6:0]  arr_conn;
  logic [19:0] arr_desc;
  logic        arr_accepted;             // decided in c3
  logic [15:0] arr_increment;
  logic        arr_write_valid;          // state to write back in c3 of the next slot
  logic [6:0]  arr_write_conn;
  logic [10:0] arr_write_head;
  logic [10:0] arr_write_tail;
  logic [11:0] arr_write_count;
  logic [15:0] arr_write_last;
  logic        arr_head_pending;         // head comes from this slot's departure
  logic        arr_insert;               // arrival to an empty connection
  logic        arr_link_needed;          // tail-link write in c2 of the next slot
  logic [10:0] arr_link_tail;
  logic        arr_rewrite_valid;
  logic [6:0]  arr_rewrite_conn;
  logic [15:0] arr_rewrite_value;
  logic [10:0] arr_buffer;

  // FREE LIST
  logic [10:0] free_head;
  logic [11:0] free_count;
  logic [10:0] free_next;                // link of the free head, read in c1
  logic        free_next_single;
  logic        free_next_double;
  logic        free_pop;
  logic        free_push;

  // SWEEP
  logic [6:0]  sweep_conn;               // next connection to read
  logic [6:0]  sweep_target;
  logic        sweep_reading;
  logic        sweep_holding;            // write-back waits for the next free cycle
  logic        sweep_rewrite;
  logic        sweep_cancel;
  logic [49:0] sweep_word;
  logic        sweep_read_now;
  logic        sweep_write_now;

  // SPI ACCESS
  logic        spi_busy;
  logic        spi_finished;             // spi_done in the last cycle
  logic        spi_accept;
  logic        schedule_done;
  logic [15:0] schedule_rdata;
  logic        service_accept;           // taken while the core is quiesced or initializing
  logic        service_write;
  logic        service_done;
  logic        spi_in_range;
  logic        spi_rate_access;
  logic        spi_state_access;
  logic        spi_rate_reading;
  logic        spi_state_reading;

  // STATE MEMORY
  logic        state_read;
  logic        state_write;
  logic [7:0]  state_address;
  logic [49:0] state_word;
  logic [56:0] state_code;
  logic [56:0] state_write_data;
  logic [56:0] state_read_data;
  logic [49:0] state_data;
  logic        state_single;
  logic        state_double;
  logic [10:0] state_head;
  logic [10:0] state_tail;
  logic [11:0] state_count;
  logic [15:0] state_last;

  // RATE MEMORY
  logic        rate_clearing;            // rate words still to clear after rst_n
  logic [7:0]  clear_address;
  logic        rate_enable;              // rate macro flops, on core_por_rst_n only
  logic        rate_write;
  logic        rate_from_head;
  logic [7:0]  rate_address;
  logic [21:0] rate_write_data;
  logic        rate_next_enable;
  logic        rate_next_write;
  logic        rate_next_from_head;
  logic [7:0]  rate_next_address;
  logic [15:0] rate_next_value;
  logic        rate_next_inject;
  logic [21:0] rate_code;
  logic [21:0] rate_read_data;
  logic [15:0] rate_data;
  logic        rate_single;
  logic        rate_double;
  logic [15:0] rate_increment;           // 16383 for a double error

  // BANKS
  logic        arrival_accept;           // arrival decision in c3
  logic [7:0]  bank_next_read;
  logic [7:0]  bank_next_descriptor;
  logic [7:0]  bank_next_link;
  logic [7:0]  bank_next_address;
  logic [10:0] bank_next_link_value;
  logic        bank_next_init;
  logic [7:0]  bank_read;                // bank macro flops, one access per cycle
  logic [7:0]  bank_write_descriptor;
  logic [7:0]  bank_write_link;
  logic [7:0]  bank_address;
  logic [10:0] bank_link_value;
  logic        bank_init;
  logic        bank_flip_descriptor;
  logic        bank_flip_link;
  logic [15:0] link_code;
  logic [25:0] descriptor_code;
  logic [41:0] bank_write_data;
  logic [7:0][41:0] bank_read_data;
  logic [7:0]  bank_read_delayed;
  logic [7:0]  bank_read_selected;       // one-hot bank of the word being decoded
  logic [15:0] link_read_code;
  logic [10:0] link_data;
  logic        link_single;
  logic        link_double;
  logic [25:0] descriptor_read_code;
  logic [25:0] departure_code;           // departing head's codeword, decoded on its way to the FIFO
  logic [19:0] descriptor_data;
  logic        descriptor_single;
  logic        descriptor_double;

  // FORWARDING
  logic        dep_from_arrival;
  logic        dep_from_departure;
  logic [10:0] dep_merged_head;
  logic [10:0] dep_merged_tail;
  logic [11:0] dep_merged_count;
  logic        arr_from_departure;
  logic        arr_from_arrival;
  logic [10:0] arr_merged_head;
  logic [10:0] arr_merged_tail;
  logic [11:0] arr_merged_count;
  logic [15:0] arr_merged_last;
  logic        arr_merged_empty;

  // ERRORS AND EVENTS
  logic        inject_used;
  logic        inject_armed;
  logic        inject_applied;
  logic [1:0]  inject_flip;
  logic        inject_state;
  logic        inject_descriptor;
  logic        inject_link_now;
  logic        state_checked;
  logic        rate_checked;
  logic        bank_checked;
  logic        departure_checked;        // bank_checked one cycle later, beside departure_code
  logic        link_checked;
  logic        free_checked;
  logic        halt_now;
  logic [4:0]  single_seen;              // per decoder, counted one cycle later
  logic [4:0]  double_seen;
  logic        discard_now;
  logic        busy;

  // SLOT CYCLE
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_cycle <= 5'b00001;
      core_running <= 1'b0;
    end else begin
      slot_cycle <= {slot_cycle[3:0], slot_cycle[4]};
      core_running <= 1'b1;
    end
  end

  assign starting = init_done && !halted && !core_quiesce;

  // INITIALIZATION
  assign init_write = !init_done && core_running && !core_quiesce;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_address <= '0;
      init_done <= 1'b0;
    end else if (init_write) begin
      init_address <= init_address + 8'd1;
      init_done <= init_address == 8'd255;
    end
  end

  // POP AND TAKE
  // The pop is decided in c4 so that its fanout into the sorter starts from a flop. A halt found
  // in c4 still blocks it, and a quiesce that starts at that edge lets this last pop run. This slot's
  // pop reaches the departure FIFO in c1 of the next slot, so it needs an entry of its own.
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pop_armed <= 1'b0;
      sorter_inserting <= 1'b0;
    end else begin
      pop_armed <= slot_cycle[4] && starting && !halt_now && (head_valid || sorter_inserting)
                 && departure_room >= (dep_valid ? 5'd2 : 5'd1);
      sorter_inserting <= sorter_load;
    end
  end

  assign pop = pop_armed;
  assign sorter_pop = pop;
  assign arrival_take = slot_cycle[0] && starting && arrival_valid;
  assign stamp_advance = slot_cycle[0] && (pop || starting);

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dep_valid <= 1'b0;
      dep_conn <= '0;
      dep_stamp <= '0;
      arr_valid <= 1'b0;
      arr_conn <= '0;
      arr_desc <= '0;
    end else if (slot_cycle[0]) begin
      dep_valid <= pop;
      dep_conn <= head_conn;
      dep_stamp <= head_stamp;
      arr_valid <= arrival_take && {1'b0, arrival_conn} < CONNECTIONS;
      arr_conn <= arrival_conn;
      arr_desc <= arrival_desc;
    end
  end

  // STATE DECODE
  secded_decode #(
    .DATA_WIDTH (50)
  ) u_state_decode (
    .codeword     (state_read_data),
    .data         (state_data),
    .single_error (state_single),
    .double_error (state_double)
  );

  assign state_head = state_data[10:0];
  assign state_tail = state_data[21:11];
  assign state_count = state_data[33:22];
  assign state_last = state_data[49:34];

  // RATE DECODE
  secded_decode #(
    .DATA_WIDTH (16)
  ) u_rate_decode (
    .codeword     (rate_read_data),
    .data         (rate_data),
    .single_error (rate_single),
    .double_error (rate_double)
  );

  assign rate_increment = rate_double ? SLOWEST : rate_data;

  // DEPARTURE STATE (c2)
  // The previous slot's arrival already holds that slot's departure, so it is the newest write.
  assign dep_from_arrival = arr_write_valid && arr_write_conn == dep_conn;
  assign dep_from_departure = dep_write_valid && dep_write_conn == dep_conn;

  always_comb begin
    if (dep_from_arrival) begin
      dep_merged_head = arr_write_head;
      dep_merged_tail = arr_write_tail;
      dep_merged_count = arr_write_count;
    end else if (dep_from_departure) begin
      dep_merged_head = dep_write_head;
      dep_merged_tail = dep_write_tail;
      dep_merged_count = dep_write_count;
    end else begin
      dep_merged_head = state_head;
      dep_merged_tail = state_tail;
      dep_merged_count = state_count;
    end
  end

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dep_write_valid <= 1'b0;
      dep_write_conn <= '0;
      dep_write_head <= '0;
      dep_write_tail <= '0;
      dep_write_count <= '0;
      dep_write_last <= '0;
      dep_increment <= '0;
    end else if (slot_cycle[2]) begin
      dep_write_valid <= dep_valid;
      dep_write_conn <= dep_conn;
      dep_write_head <= dep_merged_head;
      dep_write_tail <= dep_merged_tail;
      dep_write_count <= dep_merged_count - 12'd1;
      dep_write_last <= dep_stamp;
      dep_increment <= (rate_data == '0 || rate_double) ? SLOWEST : rate_data;
    end else if (slot_cycle[0] && dep_head_read) begin
      dep_write_head <= link_data;
    end
  end

  // ARRIVAL DECISION (c3)
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arr_accepted <= 1'b0;
      arr_increment <= '0;
    end else if (slot_cycle[3]) begin
      arr_accepted <= arrival_accept;
      arr_increment <= rate_increment;
    end
  end

  // ARRIVAL STATE (c4)
  // This slot's departure is merged first, and its next pointer replaces the head in c0.
  assign arr_from_departure = dep_write_valid && dep_write_conn == arr_conn;
  assign arr_from_arrival = arr_write_valid && arr_write_conn == arr_conn;

  always_comb begin
    if (arr_from_departure) begin
      arr_merged_head = dep_write_head;
      arr_merged_tail = dep_write_tail;
      arr_merged_count = dep_write_count;
      arr_merged_last = dep_write_last;
    end else if (arr_from_arrival) begin
      arr_merged_head = arr_write_head;
      arr_merged_tail = arr_write_tail;
      arr_merged_count = arr_write_count;
      arr_merged_last = arr_write_last;
    end else begin
      arr_merged_head = state_head;
      arr_merged_tail = state_tail;
      arr_merged_count = state_count;
      arr_merged_last = state_last;
    end
  end

  assign arr_merged_empty = arr_merged_count == '0;
  assign arr_buffer = dep_write_valid ? dep_write_head : free_head;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      arr_write_valid <= 1'b0;
      arr_write_conn <= '0;
      arr_write_head <= '0;
      arr_write_tail <= '0;
      arr_write_count <= '0;
      arr_write_last <= '0;
      arr_head_pending <= 1'b0;
      arr_insert <= 1'b0;
      arr_link_needed <= 1'b0;
      arr_link_tail <= '0;
    end else if (slot_cycle[4]) begin
      arr_write_valid <= arr_accepted;
      arr_write_conn <= arr_conn;
      arr_write_head <= arr_merged_empty ? arr_buffer : arr_merged_head;
      arr_write_tail <= arr_buffer;
      arr_write_count <= arr_merged_count + 12'd1;
      arr_write_last <= arr_merged_last;
      arr_head_pending <= !arr_merged_empty && arr_from_departure;
      arr_insert <= arr_merged_empty;
      arr_link_needed <= !arr_merged_empty;
      arr_link_tail <= arr_merged_tail;
    end else if (slot_cycle[0] && dep_head_read && arr_head_pending) begin
      arr_write_head <= link_data;
    end
  end

  // SORTER LOADS
  // The arrival stamp is formed in c1 and the re-stamp in c3, each inserted in the next cycle.
  // An empty connection's last stamp is never after now, so an arrival is stamped from now.
  // A pop can move now by up to 16383, so a stored last stamp may already be more than half
  // the stamp range behind and would then read as ahead.
  assign sorter_load = (slot_cycle[1] && arr_write_valid && arr_insert)
                     || (slot_cycle[3] && dep_write_valid && dep_write_count != '0);
  assign sorter_load_conn = slot_cycle[1] ? arr_write_conn : dep_write_conn;
  assign stamp_last = slot_cycle[1] ? now : dep_write_last;
  assign stamp_increment = slot_cycle[1] ? arr_increment : dep_increment;

  // FREE LIST
  assign free_pop = slot_cycle[4] && arr_accepted && !dep_write_valid;
  assign free_push = slot_cycle[4] && dep_write_valid && !arr_accepted;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_next <= '0;
      free_next_single <= 1'b0;
      free_next_double <= 1'b0;
    end else if (slot_cycle[3]) begin
      free_next <= link_data;
      free_next_single <= link_single;
      free_next_double <= link_double;
    end
  end

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_head <= '0;
      free_count <= 12'd2048;
    end else if (free_pop) begin
      free_head <= free_next;
      free_count <= free_count - 12'd1;
    end else if (free_push) begin
      free_head <= dep_write_head;
      free_count <= free_count + 12'd1;
    end
  end

  // BANK ACCESS
  // One bank access per cycle at most, so the banks share address and write data. Each access is
  // set up a cycle ahead in flops, which keeps the slot decode away from the macro pins.
  assign arrival_accept = arr_valid && rate_increment != '0 && (free_count != '0 || dep_write_valid);

  always_comb begin
    bank_next_read = '0;
    bank_next_descriptor = '0;
    bank_next_link = '0;
    bank_next_address = '0;
    bank_next_link_value = free_head;
    bank_next_init = 1'b0;
    if (init_write) begin
      bank_next_descriptor = '1;
      bank_next_link = '1;
      bank_next_address = init_address;
      bank_next_link_value = {3'd0, init_address + 8'd1};
      bank_next_init = 1'b1;
    end else if (slot_cycle[0] && init_done) begin
      bank_next_read[free_head[10:8]] = 1'b1;
      bank_next_address = free_head[7:0];
    end else if (slot_cycle[1]) begin
      bank_next_link[arr_link_tail[10:8]] = arr_write_valid && arr_link_needed;
      bank_next_address = arr_link_tail[7:0];
      bank_next_link_value = arr_write_tail;
    end else if (slot_cycle[2]) begin
      bank_next_read[dep_merged_head[10:8]] = dep_valid;
      bank_next_address = dep_merged_head[7:0];
    end else if (slot_cycle[3]) begin
      bank_next_descriptor[arr_buffer[10:8]] = arrival_accept;
      bank_next_link[dep_write_head[10:8]] = dep_write_valid && !arrival_accept;
      bank_next_address = arrival_accept ? arr_buffer[7:0] : dep_write_head[7:0];
    end
  end

  // The flip is set up whether or not a write follows, and it counts as done only when the write happens.
  assign inject_descriptor = inject_armed && inject_target == TARGET_BANK && !inject_link && !bank_next_init;
  assign inject_link_now = inject_armed && inject_target == TARGET_BANK && inject_link && !bank_next_init;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_read <= '0;
      bank_write_descriptor <= '0;
      bank_write_link <= '0;
      bank_address <= '0;
      bank_link_value <= '0;
      bank_init <= 1'b0;
      bank_flip_descriptor <= 1'b0;
      bank_flip_link <= 1'b0;
    end else begin
      bank_read <= bank_next_read;
      bank_write_descriptor <= bank_next_descriptor;
      bank_write_link <= bank_next_link;
      bank_address <= bank_next_address;
      bank_link_value <= bank_next_link_value;
      bank_init <= bank_next_init;
      bank_flip_descriptor <= inject_descriptor;
      bank_flip_link <= inject_link_now;
    end
  end

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dep_head_read <= 1'b0;
    end else if (slot_cycle[3]) begin
      dep_head_read <= bank_read != '0;
    end
  end

  secded_encode #(
    .DATA_WIDTH (11)
  ) u_link_encode (
    .data     (bank_link_value),
    .codeword (link_code)
  );

  secded_encode #(
    .DATA_WIDTH (20)
  ) u_descriptor_encode (
    .data     (bank_init ? 20'd0 : arr_desc),
    .codeword (descriptor_code)
  );

  assign bank_write_data = {link_code ^ {14'd0, bank_flip_link ? inject_flip : 2'b00},
                            descriptor_code ^ {24'd0, bank_flip_descriptor ? inject_flip : 2'b00}};

  for (genvar bank = 0; bank < 8; bank++) begin : u_bank
    logic [2:0]  init_bank;
    logic [15:0] init_bank_code;
    logic [41:0] write_data;

    // Init links {b, a} to {b, a + 1}. The code is linear, so each bank adds the codeword of its
    // own bank number to the shared one.
    assign init_bank = (bank_address == 8'd255) ? 3'(bank + 1) : 3'(bank);

    secded_encode #(
      .DATA_WIDTH (11)
    ) u_init_encode (
      .data     ({init_bank, 8'd0}),
      .codeword (init_bank_code)
    );

    assign write_data = bank_init ? {link_code ^ init_bank_code, descriptor_code} : bank_write_data;

    bank_ram u_ram (
      .clock            (core_clock),
      .reset_n          (core_rst_n),
      .test_mode        (test_mode),
      .read             (bank_read[bank]),
      .write_descriptor (bank_write_descriptor[bank]),
      .write_link       (bank_write_link[bank]),
      .address          (bank_address),
      .write_data       (write_data),
      .read_data        (bank_read_data[bank])
    );
  end

  // BANK DECODE
  // The bank of each read follows it to the decode two cycles later: the free head's link in c3
  // and the departing head's word in c0.
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bank_read_delayed <= '0;
      bank_read_selected <= '0;
    end else begin
      bank_read_delayed <= bank_read;
      bank_read_selected <= bank_read_delayed;
    end
  end

  always_comb begin
    link_read_code = '0;
    descriptor_read_code = '0;
    for (int bank = 0; bank < 8; bank++) begin
      link_read_code = link_read_code | ({16{bank_read_selected[bank]}} & bank_read_data[bank][41:26]);
      descriptor_read_code = descriptor_read_code | ({26{bank_read_selected[bank]}} & bank_read_data[bank][25:0]);
    end
  end

  secded_decode #(
    .DATA_WIDTH (11)
  ) u_link_decode (
    .codeword     (link_read_code),
    .data         (link_data),
    .single_error (link_single),
    .double_error (link_double)
  );

  // The descriptor's codeword is registered in c0 and corrected on its way into the departure FIFO, which takes it
  // in c1. Decoding ahead of the register left the bank read, the bank select across the bank column and the decoder
  // in one cycle, 1.1 ns over the period at the slow corner after routing. A halt drops the descriptor, because its
  // state word may be the one that failed.
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      departure_push <= 1'b0;
      departure_code <= '0;
      departure_conn <= '0;
      departure_checked <= 1'b0;
    end else begin
      departure_push <= slot_cycle[0] && dep_head_read && !halted;
      departure_checked <= bank_checked;
      if (slot_cycle[0]) begin
        departure_code <= descriptor_read_code;
        departure_conn <= dep_write_conn;
      end
    end
  end

  secded_decode #(
    .DATA_WIDTH (20)
  ) u_descriptor_decode (
    .codeword     (departure_code),
    .data         (descriptor_data),
    .single_error (descriptor_single),
    .double_error (descriptor_double)
  );

  assign departure_desc = descriptor_data;

  // SWEEP
  // The sweep scrubs the state memory: a word that needed a correction is written back in the next free cycle.
  assign sweep_read_now = slot_cycle[4] && !spi_state_reading && !sweep_holding && starting;
  assign sweep_write_now = slot_cycle[4] && !spi_state_reading && sweep_holding && sweep_rewrite && !sweep_cancel
                         && starting;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_conn <= '0;
      sweep_target <= '0;
      sweep_reading <= 1'b0;
      sweep_holding <= 1'b0;
      sweep_rewrite <= 1'b0;
      sweep_word <= '0;
    end else if (sweep_read_now) begin
      sweep_conn <= ({1'b0, sweep_conn} == CONNECTIONS - 8'd1) ? 7'd0 : sweep_conn + 7'd1;
      sweep_target <= sweep_conn;
      sweep_reading <= 1'b1;
    end else if (slot_cycle[4]) begin
      sweep_holding <= 1'b0;
    end else if (slot_cycle[1] && sweep_reading) begin
      sweep_reading <= 1'b0;
      sweep_holding <= !state_double;
      sweep_rewrite <= state_single;
      sweep_word <= state_data;
    end
  end

  // Traffic that writes the swept connection between the read and the write-back wins.
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sweep_cancel <= 1'b0;
    end else if (sweep_read_now) begin
      sweep_cancel <= 1'b0;
    end else if (state_write && !init_write && !slot_cycle[4] && state_address == {1'b0, sweep_target}) begin
      sweep_cancel <= 1'b1;
    end
  end

  // SPI ACCESS
  // A request is taken in c3 and served in the free cycle c4.
  assign spi_in_range = {1'b0, spi_address} < CONNECTIONS;
  assign spi_accept = slot_cycle[3] && spi_request && !spi_busy && !service_done && init_done && !core_quiesce;
  assign spi_rate_access = spi_accept && spi_space == SPACE_RATE && spi_in_range;
  assign spi_state_access = spi_accept && spi_space == SPACE_LENGTH && !spi_write && spi_in_range;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      spi_busy <= 1'b0;
      spi_finished <= 1'b0;
      spi_rate_reading <= 1'b0;
      spi_state_reading <= 1'b0;
      schedule_done <= 1'b0;
      schedule_rdata <= '0;
    end else begin
      spi_finished <= spi_done;
      schedule_done <= 1'b0;
      if (spi_accept) begin
        spi_busy <= 1'b1;
        spi_rate_reading <= spi_rate_access && !spi_write;
        spi_state_reading <= spi_state_access;
        if (!((spi_rate_access && !spi_write) || spi_state_access)) begin
          schedule_done <= 1'b1;
          schedule_rdata <= '0;
        end
      end else if (slot_cycle[1] && (spi_rate_reading || spi_state_reading)) begin
        spi_rate_reading <= 1'b0;
        spi_state_reading <= 1'b0;
        schedule_done <= 1'b1;
        schedule_rdata <= spi_rate_reading ? rate_increment : {4'd0, state_count};
      end else if (spi_finished) begin
        spi_busy <= 1'b0;
      end
    end
  end

  // RESET SERVICE
  // While the core is quiesced, in reset or initializing, a rate write goes straight to the rate port once the rate
  // clear is over, and a read returns 0. A request whose done is on its way is not taken again.
  assign service_accept = (core_quiesce || !init_done) && spi_request && !spi_busy && !spi_done && !rate_clearing;
  assign service_write = service_accept && spi_write && spi_space == SPACE_RATE && spi_in_range;

  always_ff @(posedge core_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      service_done <= 1'b0;
    end else begin
      service_done <= service_accept;
    end
  end

  assign spi_done = schedule_done || service_done;
  assign spi_rdata = service_done ? 16'd0 : schedule_rdata;

  // STATE MEMORY
  always_comb begin
    state_read = 1'b0;
    state_write = 1'b0;
    state_address = '0;
    state_word = '0;
    if (init_write) begin
      state_write = 1'b1;
      state_address = init_address;
    end else if (slot_cycle[0]) begin
      state_read = pop;
      state_address = {1'b0, head_conn};
    end else if (slot_cycle[1]) begin
      state_write = dep_write_valid;
      state_address = {1'b0, dep_write_conn};
      state_word = {dep_write_last, dep_write_count, dep_write_tail, dep_write_head};
    end else if (slot_cycle[2]) begin
      state_read = arr_valid;
      state_address = {1'b0, arr_conn};
    end else if (slot_cycle[3]) begin
      state_write = arr_write_valid;
      state_address = {1'b0, arr_write_conn};
      state_word = {arr_write_last, arr_write_count, arr_write_tail, arr_write_head};
    end else if (spi_state_reading) begin
      state_read = 1'b1;
      state_address = {1'b0, spi_address};
    end else begin
      state_read = sweep_read_now;
      state_write = sweep_write_now;
      state_address = {1'b0, sweep_write_now ? sweep_target : sweep_conn};
      state_word = sweep_word;
    end
  end

  secded_encode #(
    .DATA_WIDTH (50)
  ) u_state_encode (
    .data     (state_word),
    .codeword (state_code)
  );

  assign inject_state = inject_armed && inject_target == TARGET_STATE && state_write && !init_write;
  assign state_write_data = state_code ^ {55'd0, inject_state ? inject_flip : 2'b00};

  state_ram u_state_ram (
    .clock      (core_clock),
    .reset_n    (core_rst_n),
    .test_mode  (test_mode),
    .read       (state_read),
    .write      (state_write),
    .address    (state_address),
    .write_data (state_write_data),
    .read_data  (state_read_data)
  );

  // RATE CLEAR
  // The clear runs once after rst_n and is over long before INIT_DONE, so it never meets the slot schedule and a
  // rate write during the core reset after rst_n waits at most 256 cycles for it.
  always_ff @(posedge core_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      rate_clearing <= 1'b1;
      clear_address <= '0;
    end else if (rate_clearing) begin
      rate_clearing <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // RATE MEMORY
  // Each access is set up one cycle ahead in flops that only rst_n clears and that are
  // disabled synchronously, so a core reset never cuts a rate access short.
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      dep_rewrite_valid <= 1'b0;
      dep_rewrite_conn <= '0;
      dep_rewrite_value <= '0;
      arr_rewrite_valid <= 1'b0;
      arr_rewrite_conn <= '0;
      arr_rewrite_value <= '0;
    end else begin
      if (slot_cycle[2]) begin
        dep_rewrite_valid <= dep_valid && rate_single;
        dep_rewrite_conn <= dep_conn;
        dep_rewrite_value <= rate_data;
      end else if (slot_cycle[1] || (spi_rate_access && spi_write && spi_address == dep_rewrite_conn)) begin
        dep_rewrite_valid <= 1'b0;
      end
      if (slot_cycle[3]) begin
        arr_rewrite_valid <= arr_valid && rate_single && !(spi_rate_access && spi_write && spi_address == arr_conn);
        arr_rewrite_conn <= arr_conn;
        arr_rewrite_value <= rate_data;
      end else if (slot_cycle[2]) begin
        arr_rewrite_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    rate_next_enable = 1'b0;
    rate_next_write = 1'b0;
    rate_next_from_head = 1'b0;
    rate_next_address = '0;
    rate_next_value = '0;
    rate_next_inject = 1'b0;
    if (rate_clearing) begin
      rate_next_enable = 1'b1;
      rate_next_write = 1'b1;
      rate_next_address = clear_address;
    end else if (service_write) begin
      rate_next_enable = 1'b1;
      rate_next_write = 1'b1;
      rate_next_address = {1'b0, spi_address};
      rate_next_value = spi_wdata;
      rate_next_inject = inject_armed && inject_target == TARGET_RATE && service_write;
    end else if (!init_done) begin
      rate_next_enable = 1'b0;
    end else if (slot_cycle[4]) begin
      rate_next_enable = starting && (head_valid || sorter_inserting);
      rate_next_from_head = 1'b1;
    end else if (slot_cycle[0]) begin
      rate_next_enable = arrival_take;
      rate_next_address = {1'b0, arrival_conn};
    end else if (slot_cycle[1]) begin
      rate_next_enable = dep_rewrite_valid;
      rate_next_write = 1'b1;
      rate_next_address = {1'b0, dep_rewrite_conn};
      rate_next_value = dep_rewrite_value;
    end else if (slot_cycle[2]) begin
      rate_next_enable = arr_rewrite_valid;
      rate_next_write = 1'b1;
      rate_next_address = {1'b0, arr_rewrite_conn};
      rate_next_value = arr_rewrite_value;
    end else begin
      rate_next_enable = spi_rate_access;
      rate_next_write = spi_write;
      rate_next_address = {1'b0, spi_address};
      rate_next_value = spi_wdata;
      rate_next_inject = inject_armed && inject_target == TARGET_RATE && spi_rate_access && spi_write;
    end
  end

  secded_encode #(
    .DATA_WIDTH (16)
  ) u_rate_encode (
    .data     (rate_next_value),
    .codeword (rate_code)
  );

  always_ff @(posedge core_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      rate_enable <= 1'b0;
      rate_write <= 1'b0;
      rate_from_head <= 1'b0;
      rate_address <= '0;
      rate_write_data <= '0;
    end else begin
      rate_enable <= rate_next_enable && (rate_clearing || service_write || (core_running && !core_quiesce));
      rate_write <= rate_next_write;
      rate_from_head <= rate_next_from_head;
      rate_address <= rate_next_address;
      rate_write_data <= rate_code ^ {20'd0, rate_next_inject ? inject_flip : 2'b00};
    end
  end

  rate_ram u_rate_ram (
    .clock      (core_clock),
    .reset_n    (core_rst_n),
    .test_mode  (test_mode),
    .read       (rate_enable && !rate_write),
    .write      (rate_enable && rate_write),
    .address    (rate_from_head ? {1'b0, head_conn} : rate_address),
    .write_data (rate_write_data),
    .read_data  (rate_read_data)
  );

  // ERROR INJECTION
  // The target stays armed until the register reads zero again, so one request flips one write.
  assign inject_armed = inject_target != 2'd0 && !inject_used;
  assign inject_flip = {inject_double, 1'b1};
  assign inject_applied = (bank_flip_descriptor && bank_write_descriptor != '0)
                        || (bank_flip_link && bank_write_link != '0)
                        || inject_state
                        || rate_next_inject;

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_applied;
      if (inject_target == 2'd0) begin
        inject_used <= 1'b0;
      end else if (inject_applied) begin
        inject_used <= 1'b1;
      end
    end
  end

  // ERROR COUNTS AND HALT
  // A link is checked only where it is used, that is when the departing connection keeps cells or the
  // free head is taken. A stale link in a buffer that is reused without a link write is never counted.
  // The decoder flags are registered before they are summed, which keeps the sum off the decode paths.
  assign state_checked = (slot_cycle[2] && dep_valid) || (slot_cycle[4] && arr_valid)
                       || (slot_cycle[1] && (sweep_reading || spi_state_reading));
  assign rate_checked = (slot_cycle[2] && dep_valid) || (slot_cycle[3] && arr_valid)
                      || (slot_cycle[1] && spi_rate_reading);
  assign bank_checked = slot_cycle[0] && dep_head_read;
  assign link_checked = bank_checked && dep_write_count != '0;
  assign free_checked = free_pop;
  assign halt_now = (state_checked && state_double)
                  || (link_checked && link_double)
                  || (free_checked && free_next_double);
  assign discard_now = (slot_cycle[0] && arrival_take && {1'b0, arrival_conn} >= CONNECTIONS)
                     || (slot_cycle[3] && arr_valid && !arrival_accept);

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      halted <= 1'b0;
      halt_event <= 1'b0;
      single_seen <= '0;
      double_seen <= '0;
      sec_increment <= '0;
      ded_increment <= '0;
      double_error_event <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      halted <= halted || halt_now;
      halt_event <= halt_now && !halted;
      single_seen <= {state_checked && state_single, rate_checked && rate_single,
                      departure_checked && descriptor_single, link_checked && link_single,
                      free_checked && free_next_single};
      double_seen <= {state_checked && state_double, rate_checked && rate_double,
                      departure_checked && descriptor_double, link_checked && link_double,
                      free_checked && free_next_double};
      sec_increment <= 3'(single_seen[4]) + 3'(single_seen[3]) + 3'(single_seen[2]) + 3'(single_seen[1])
                     + 3'(single_seen[0]);
      ded_increment <= 3'(double_seen[4]) + 3'(double_seen[3]) + 3'(double_seen[2]) + 3'(double_seen[1])
                     + 3'(double_seen[0]);
      double_error_event <= double_seen != '0;
      drop_event <= discard_now;
    end
  end

  // IDLE
  assign busy = !init_done || dep_valid || dep_write_valid || dep_head_read || arr_valid || arr_write_valid
              || dep_rewrite_valid || arr_rewrite_valid || pop_armed || sorter_inserting || spi_request
              || spi_busy || spi_done || (!halted && (head_valid || arrival_valid));

  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_idle <= 1'b0;
    end else begin
      queue_idle <= !busy;
    end
  end

endmodule
