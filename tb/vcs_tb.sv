`timescale 1ns/1ps

module vcs_tb;

  // OUTCOMES, SPACES, REGISTERS
  localparam int DELIVER   = 0;
  localparam int MAY_DROP  = 1;
  localparam int MUST_DROP = 2;

  localparam int SPACE_REGISTER = 0;
  localparam int SPACE_RATE     = 1;
  localparam int SPACE_QUEUE    = 2;
  localparam int SPACE_RESERVED = 3;

  localparam int REG_ID         = 0;
  localparam int REG_CTRL       = 1;
  localparam int REG_STATUS     = 2;
  localparam int REG_IRQ_STATUS = 3;
  localparam int REG_IRQ_ENABLE = 4;
  localparam int REG_SEC_COUNT  = 5;
  localparam int REG_DED_COUNT  = 6;
  localparam int REG_DROP_COUNT = 7;
  localparam int REG_DEPTH      = 8;
  localparam int REG_ERR_INJECT = 9;
  localparam int REG_REVISION   = 10;

  localparam int DROP_CLEAR  = 0;
  localparam int DROP_SET    = 1;
  localparam int DROP_EITHER = 2;

  localparam int CREDIT_NONE   = 0;
  localparam int CREDIT_FULL   = 1;
  localparam int CREDIT_RANDOM = 2;
  localparam int CREDIT_LOOP   = 3;

  localparam int PICK_LEAST  = 0;
  localparam int PICK_RANDOM = 1;

  localparam int  MAX_ARRIVALS = 1 << 17;
  localparam real SLOT_NS      = 5.0 * 51.44 / 7.0;
  localparam real SCK_HALF     = 50.0;
  localparam real INIT_NS      = 1850.0;  // 256 core cycles, less one fabric sample
  localparam real CORE_NS      = 51.44 / 7.0;
  // From the edge that transfers a discarded arrival to the rise of irq: the FIFO write one fabric cycle later, two
  // core cycles of pointer synchronizer, c0 to c3 of the slot that takes it and two cycles to irq. The synchronizer's
  // phase, the opening of the root gate and the wait for c0 add up to six cycles more.
  localparam real DROP_IRQ_MIN_NS = 20.0 + 8.0 * CORE_NS;
  localparam real DROP_IRQ_MAX_NS = 20.0 + 14.0 * CORE_NS;

  // PINS
  logic        arr_valid = 1'b0;
  logic [19:0] arr_desc = '0;
  logic [6:0]  arr_conn = '0;
  wire         arr_ready;
  wire         dep_valid;
  wire  [19:0] dep_desc;
  wire  [6:0]  dep_conn;
  logic        dep_credit = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        ref_clk = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  wire         pll_lock;
  wire         irq;

  vcs_chip dut (
    .arr_valid  (arr_valid),
    .arr_desc   (arr_desc),
    .arr_conn   (arr_conn),
    .arr_ready  (arr_ready),
    .dep_valid  (dep_valid),
    .dep_desc   (dep_desc),
    .dep_conn   (dep_conn),
    .dep_credit (dep_credit),
    .fabric_clk (fabric_clk),
    .ref_clk    (ref_clk),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .pll_lock   (pll_lock),
    .irq        (irq)
  );

  // RUN STATE
  string test_name = "workload";
  int    seed = 1;
  real   ref_half = 25.72;
  bit    ref_enable = 1'b1;
  int    depth = 128;
  int    errors = 0;
  string case_name = "power_up";
  int    case_start_errors = 0;
  real   watchdog_ns = 3.0e6;
  real   ready_limit_ns = 3000.0;
  real   ref_rise_t = -1.0e9;
  bit    lock_edge_watch = 1'b0;

  // SCOREBOARD
  logic [6:0]  arrival_conn [MAX_ARRIVALS];
  logic [19:0] arrival_want [MAX_ARRIVALS];
  int          arrival_kind [MAX_ARRIVALS];
  int          arrival_epoch [MAX_ARRIVALS];  // reset that may flush it, 0 for none
  real         arrival_time [MAX_ARRIVALS];
  int          arrival_count = 0;
  int          pending [128][$];
  int          live = 0;                       // cells that must still depart
  int          departure_count = 0;
  int          departed [128];
  real         last_departure_t = 0.0;
  real         last_transfer_t = 0.0;
  int          last_departure_conn = 0;
  int          drops_sure = 0;
  int          drops_maybe = 0;
  int          cells_lost = 0;
  int          discards_total = 0;
  logic [19:0] desc_mask = '1;                // dep_desc bits that carry the descriptor
  real         sure_t [128][$];
  real         maybe_t [128][$];
  real         gone_t [128][$];

  // RATE MODEL
  int  rate [128];
  int  rate_before [128];
  int  rate_next [128];
  bit  rate_pending [128];
  real rate_change_t [128];
  bit  buffers_uncertain = 1'b0;

  // ORDER MODEL
  bit order_member [128];
  bit order_watch = 1'b0;
  int order_seen [$];

  // BOUND CHECKS
  // tb/vcs_checks.sv is built into the extra bench of the sign-off configuration only, which runs with +bound_checks.
  bit          bound_checks = 1'b0;
  int          rate_upsets_bound = 0;
  int          rate_upsets_done = 0;
  bit          rate_upset_go = 1'b0;
  int          rate_upset_address = 0;
  logic [21:0] rate_upset_flip = '0;
  int          synchronizer_checks = 0;
  int          sram_checks = 0;
  bit          core_idle_expected = 1'b0;
  int          core_reset_probes = 0;
  int          hold_probes = 0;
  int          core_clock_probes = 0;
  bit          fabric_hold_seen = 1'b1;
  bit          core_reset_seen = 1'b1;
  int          core_cycles = 0;                // rising edges of the PLL output
  int          take_probes = 0;
  int          take_due [$];                   // core cycle by which each arrival in the FIFO must be taken
  real         take_transfer_t [$];
  int          take_worst = -1;
  int          take_count = 0;
  int          rate_write_probes = 0;
  int          rate_write_address [$];
  int          rate_write_value [$];
  int          rate_write_cycle [$];
  int          rate_write_worst = -1;
  int          rate_write_count = 0;

  // REGISTER MODEL
  int irq_enable_model = 3;
  int irq_status_model = 0;
  int sec_model = 0;
  int ded_model = 0;

  // DROP MODEL AND IRQ EDGES
  real drop_clear_t = 0.0;                     // last write of 1 to IRQ_STATUS.DROP, or rst_n rising
  int  irq_rises = 0;
  int  irq_falls = 0;
  real irq_rise_t = 0.0;
  real irq_fall_t = 0.0;
  real spi_active_t = 0.0;                     // last edge of spi_cs_n or spi_sck

  // ARRIVAL OFFERS
  typedef struct {
    logic [6:0]  conn;
    logic [19:0] desc;
    int          kind;
    bit          flip;
  } offer_t;

  offer_t offers [$];
  int     offered [128];
  bit     taken = 1'b0;
  int     tag = 0;
  bit     garbage = 1'b1;

  bit generate_on = 1'b0;
  int generate_conns [$];
  int generate_pick = PICK_LEAST;
  int generate_gap = 0;
  int generate_jitter = 0;
  int generate_depth = 2;
  int generate_cap = 1000;
  int generate_wait = 0;
  int generate_turn = 0;

  // CREDIT
  int  credit_mode = CREDIT_NONE;
  int  credit_percent = 50;
  int  grants = 0;
  int  loop_latency_min = 2;
  int  loop_latency_max = 2;
  int  loop_due [$];
  int  loop_last_due = 0;
  int  credit_model = 0;                       // credit counted in the cycle it is given
  int  credit_late [2] = '{0, 0};              // the same, counted one and two cycles later
  bit  credit_seen [2] = '{1'b0, 1'b0};
  real last_short_t = 0.0;

  // RESET TRACKING
  int  cycle = 0;
  int  rst_rise_cycle = 0;
  bit  rst_was_low = 1'b0;
  real lock_low_since = -1.0;
  bit  low_run = 1'b0;
  real low_start = 0.0;
  int  low_departures = 0;
  bit  reset_wait = 1'b0;
  real reset_request_t = 0.0;
  real reset_deadline = 0.0;
  int  reset_epoch = 0;
  int  epoch_done = 0;
  int  windows = 0;
  bit  lossy = 1'b0;
  real ready_t = 0.0;
  real window_length = 0.0;
  bit  first_pending = 1'b0;
  int  first_id = -1;
  bit  halt_allowed = 1'b0;
  real progress_t = 0.0;
  real select_high_since = -1.0;
  real lock_fall_t = 0.0;

  // PORT CLOSING
  typedef struct {
    real   request_t;
    bit    lock;                               // a lock loss, else a soft reset
    int    edges;                              // rising edges of fabric_clk since the request
    int    limit;
    int    open_edge;                          // last edge after which a port was seen open
    bit    reported;
  } closing_t;

  localparam int CLOSE_CYCLES        = 8;
  localparam int CLOSE_REOPEN_CYCLES = 13;

  closing_t closings [$];
  int       close_worst [3] = '{-1, -1, -1};   // soft reset, lock loss, as the ports reopen
  int       close_count [3] = '{0, 0, 0};

  // SPI
  bit  spi_busy = 1'b0;
  real spi_request_t = 0.0;
  real spi_data_t = 0.0;
  real spi_write_t = 0.0;
  bit  hold_last_edge = 1'b0;                  // spi_frame waits before the edge that samples bit 32
  bit  last_edge_waiting = 1'b0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    if (errors <= 60)
      $display("BENCH FAIL [%s] at %0.1f ns: %s", case_name, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("  %s: %s", case_name, message);
  endfunction

  function automatic void begin_case(string name);
    case_name = name;
    case_start_errors = errors;
    $display("CASE %s at %0.1f ns", name, $realtime);
  endfunction

  function automatic void end_case();
    if (errors == case_start_errors)
      $display("CASE %s passed at %0.1f ns", case_name, $realtime);
    else
      $display("CASE %s failed with %0d errors", case_name, errors - case_start_errors);
  endfunction

  task automatic finish_run();
    string requests [3] = '{"soft resets", "lock losses", "requests as the ports reopened"};
    foreach (close_count[kind])
      if (close_count[kind] > 0)
        $display("ports closed within %0d fabric_clk cycles of %0d %s", close_worst[kind], close_count[kind],
                 requests[kind]);
    if (bound_checks)
      $display("arrivals taken within %0d core cycles (%0d checked), rate writes within %0d core cycles (%0d checked)",
               take_worst, take_count, rate_write_worst, rate_write_count);
    $display("arrivals %0d, departures %0d, discards %0d, lost in resets or discarded %0d, resets %0d",
             arrival_count, departure_count, discards_total, arrival_count - departure_count - discards_total, windows);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // CLOCKS
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      ref_half = period / 2.0;
    forever begin
      if (!ref_enable)
        wait (ref_enable);
      #(ref_half);
      ref_rise_t = $realtime;
      ref_clk = 1'b1;
      #(ref_half) ref_clk = 1'b0;
    end
  end

  initial begin
    forever #10.0 fabric_clk = ~fabric_clk;
  end

  // LOCK EDGE
  // The PLL's Liberty times LOCK from the rising edge of REF_CLK, so pll_lock may rise only just after a rising edge
  // of ref_clk. A lock loss drops it with no reference edge, so its fall is not checked.
  always @(posedge pll_lock) begin
    if (lock_edge_watch && $realtime > 1.0 && $realtime - ref_rise_t > 2.0)
      fail($sformatf("pll_lock rose %0.2f ns after the last rising edge of ref_clk, not on it", $realtime - ref_rise_t));
  end

  // WATCHDOG
  initial begin
    #1.0;
    #(watchdog_ns);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

  // SCOREBOARD UPDATES
  function automatic int classify(int conn);
    if (conn >= depth)
      return MUST_DROP;
    if (rate_pending[conn] && ((rate[conn] == 0) != (rate_next[conn] == 0)))
      return MAY_DROP;
    if ($realtime - rate_change_t[conn] < 500.0 && ((rate[conn] == 0) != (rate_before[conn] == 0)))
      return MAY_DROP;
    if (rate[conn] == 0)
      return MUST_DROP;
    if (buffers_uncertain)
      return MAY_DROP;
    return DELIVER;
  endfunction

  function automatic void record_arrival();
    offer_t item;
    int     id;
    item = offers[0];
    id = arrival_count;
    if (id >= MAX_ARRIVALS) begin
      fail("bench: too many arrivals");
      return;
    end
    arrival_count++;
    arrival_conn[id] = item.conn;
    arrival_want[id] = item.flip ? item.desc ^ 20'h3 : item.desc;
    arrival_kind[id] = item.kind >= 0 ? item.kind : classify(int'(item.conn));
    arrival_epoch[id] = lossy ? reset_epoch : 0;
    arrival_time[id] = $realtime;
    pending[item.conn].push_back(id);
    if (arrival_kind[id] == DELIVER && arrival_epoch[id] == 0)
      live++;
    if (arrival_kind[id] == DELIVER)
      sure_t[item.conn].push_back($realtime);
    if (arrival_kind[id] != MUST_DROP)
      maybe_t[item.conn].push_back($realtime);
    if (first_pending) begin
      first_id = id;
      first_pending = 1'b0;
    end
    last_transfer_t = $realtime;
    taken = 1'b1;
  endfunction

  function automatic void resolve_dropped(int id);
    if (arrival_epoch[id] != 0) begin
      if (arrival_kind[id] == DELIVER)
        cells_lost++;
      else
        drops_maybe++;
    end else if (arrival_kind[id] == DELIVER) begin
      fail($sformatf("cell %05h of connection %0d (taken at %0.1f ns) was lost or overtaken",
                     arrival_want[id], arrival_conn[id], arrival_time[id]));
      live--;
    end else begin
      drops_sure++;
      discards_total++;
    end
  endfunction

  function automatic void record_departure(int conn, logic [19:0] desc);
    int position;
    int id;
    position = -1;
    for (int index = 0; index < pending[conn].size(); index++) begin
      if ((arrival_want[pending[conn][index]] & desc_mask) == (desc & desc_mask)) begin
        position = index;
        break;
      end
    end
    departure_count++;
    last_departure_t = $realtime;
    last_departure_conn = conn;
    departed[conn]++;
    gone_t[conn].push_back($realtime);
    if (order_watch && order_member[conn])
      order_seen.push_back(conn);
    if (credit_mode == CREDIT_LOOP) begin
      int due;
      due = cycle + loop_latency_min + $urandom_range(loop_latency_max - loop_latency_min);
      if (due <= loop_last_due)
        due = loop_last_due + 1;
      loop_due.push_back(due);
      loop_last_due = due;
    end
    if (position < 0) begin
      fail($sformatf("departure of %05h on connection %0d matches no waiting arrival (phantom or repeated)", desc, conn));
      return;
    end
    for (int index = 0; index < position; index++)
      resolve_dropped(pending[conn][index]);
    id = pending[conn][position];
    if (arrival_kind[id] == MUST_DROP)
      fail($sformatf("cell %05h of connection %0d should have been discarded but departed", desc, conn));
    if (arrival_epoch[id] != 0 && epoch_done >= arrival_epoch[id])
      fail($sformatf("cell %05h of connection %0d departed after the core reset that flushed it", desc, conn));
    if (arrival_kind[id] == DELIVER && arrival_epoch[id] == 0)
      live--;
    for (int index = 0; index <= position; index++)
      void'(pending[conn].pop_front());
  endfunction

  function automatic void begin_core_reset(real deadline_after);
    reset_epoch++;
    for (int conn = 0; conn < 128; conn++) begin
      for (int index = 0; index < pending[conn].size(); index++) begin
        int id;
        id = pending[conn][index];
        if (arrival_epoch[id] == 0) begin
          if (arrival_kind[id] == DELIVER)
            live--;
          arrival_epoch[id] = reset_epoch;
        end
      end
    end
    lossy = 1'b1;
    reset_wait = 1'b1;
    reset_request_t = $realtime;
    if ($realtime + deadline_after > reset_deadline)
      reset_deadline = $realtime + deadline_after;
  endfunction

  function automatic void close_window();
    window_length = $realtime - low_start;
    if (low_departures > 0)
      fail($sformatf("dep_valid high in %0d cycles while the ports were closed for a reset", low_departures));
    if (window_length < INIT_NS)
      fail($sformatf("ports reopened %0.1f ns after a reset began, before initialization can finish", window_length));
    windows++;
    epoch_done = reset_epoch;
    reset_wait = 1'b0;
    lossy = 1'b0;
    ready_t = $realtime;
    first_pending = arr_valid;
    for (int conn = 0; conn < 128; conn++) begin
      sure_t[conn].delete();
      maybe_t[conn].delete();
      gone_t[conn].delete();
    end
  endfunction

  // PORT CLOSING AFTER A REQUEST
  // Each soft reset or lock loss must close both ports within CLOSE_CYCLES rising edges of fabric_clk, and they stay
  // closed until initialization can have ended. A request that finds the ports of an earlier reset reopening after it
  // may see them open for a few cycles, and gets CLOSE_REOPEN_CYCLES.
  function automatic void request_closing(bit lock);
    closing_t item;
    if (!rst_n || test_mode)
      return;
    item.request_t = $realtime;
    item.lock = lock;
    item.edges = 0;
    item.limit = CLOSE_CYCLES;
    item.open_edge = -1;
    item.reported = 1'b0;
    closings.push_back(item);
  endfunction

  function automatic void check_closings(bit reopened, real reopened_from);
    bit open;
    open = arr_ready || dep_valid;
    for (int index = 0; index < closings.size(); index++) begin
      if (reopened && reopened_from < closings[index].request_t && closings[index].open_edge < 0)
        closings[index].limit = CLOSE_REOPEN_CYCLES;
      if (open)
        closings[index].open_edge = closings[index].edges;
      if (open && closings[index].edges >= closings[index].limit && !closings[index].reported) begin
        string request;
        request = closings[index].lock ? "fall of pll_lock" : "edge that samples bit 32 of the soft reset";
        fail($sformatf("arr_ready %b dep_valid %b %0d fabric_clk cycles after the %s at %0.1f ns, bound %0d",
                       arr_ready, dep_valid, closings[index].edges, request, closings[index].request_t,
                       closings[index].limit));
        closings[index].reported = 1'b1;
      end
    end
    while (closings.size() > 0 && $realtime > closings[0].request_t + INIT_NS) begin
      int kind;
      kind = closings[0].limit == CLOSE_REOPEN_CYCLES ? 2 : int'(closings[0].lock);
      close_count[kind]++;
      if (closings[0].open_edge + 1 > close_worst[kind])
        close_worst[kind] = closings[0].open_edge + 1;
      void'(closings.pop_front());
    end
  endfunction

  always @(posedge fabric_clk) begin
    for (int index = 0; index < closings.size(); index++)
      if ($realtime > closings[index].request_t)
        closings[index].edges++;
  end

  always @(negedge pll_lock) begin
    if ($realtime > 1.0)
      request_closing(1'b1);
  end

  // CREDIT
  // The specification does not fix how many cycles a credit takes to reach the counter. That only matters while the
  // counter saturates, so the bench keeps models for zero, one and two cycles and takes the most or the least.
  function automatic int saturate(int value);
    return value > 255 ? 255 : value < 0 ? 0 : value;
  endfunction

  function automatic int credit_most();
    int most;
    most = credit_model;
    if (credit_late[0] > most)
      most = credit_late[0];
    if (credit_late[1] > most)
      most = credit_late[1];
    return most;
  endfunction

  function automatic int credit_least();
    int least;
    least = credit_model;
    if (credit_late[0] < least)
      least = credit_late[0];
    if (credit_late[1] < least)
      least = credit_late[1];
    return least;
  endfunction

  task automatic spend_credit();
    while (credit_least() > 0)
      @(negedge fabric_clk);
    #1000.0;
  endtask

  // MONITOR
  // Pins are sampled at the falling edge, which sees the values that the next rising edge takes.
  function automatic void monitor();
    cycle++;

    if (!rst_n && rst_was_low && (arr_ready || dep_valid))
      fail("arr_ready or dep_valid high while rst_n is low");
    rst_was_low = !rst_n;

    if (pll_lock)
      lock_low_since = -1.0;
    else if (lock_low_since < 0.0)
      lock_low_since = $realtime;
    else if ($realtime - lock_low_since > 250.0 && arr_ready)
      fail("arr_ready high while the PLL is out of lock");

    if (!spi_cs_n)
      select_high_since = -1.0;
    else if (select_high_since < 0.0)
      select_high_since = $realtime;
    else if (spi_miso && rst_n && $realtime - select_high_since > 20.0)
      fail("spi_miso high between frames");

    check_closings(arr_ready && low_run && $realtime - low_start > 1000.0, low_start);

    // reset windows
    if (!arr_ready) begin
      if (!low_run) begin
        low_run = 1'b1;
        low_start = $realtime;
        low_departures = 0;
      end
      if (dep_valid && reset_wait && $realtime > low_start + 30.0 && $realtime > reset_request_t + 400.0)
        low_departures++;
      if (!reset_wait && !halt_allowed && $realtime - low_start > 1000.0) begin
        fail("arr_ready low for over 1 us with no reset pending (a reset repeated or began after the ports reopened)");
        low_start = $realtime;
      end
    end else if (low_run) begin
      low_run = 1'b0;
      if (reset_wait && $realtime - low_start > 1000.0)
        close_window();
    end
    if (reset_wait && !low_run && $realtime > reset_deadline) begin
      fail("a requested core reset was not seen at the ports");
      reset_wait = 1'b0;
      lossy = 1'b0;
      epoch_done = reset_epoch;
    end

    // transfers
    if (arr_valid && arr_ready) begin
      if (offers.size() > 0)
        record_arrival();
      else
        fail("bench: transfer without an offer");
    end
    if (dep_valid) begin
      if (credit_most() <= 0)
        fail("dep_valid with no credit held");
      record_departure(int'(dep_conn), dep_desc);
    end

    // credit counter models
    if (!rst_n) begin
      credit_model = 0;
      credit_late = '{0, 0};
      credit_seen = '{1'b0, 1'b0};
    end else begin
      credit_model = saturate(credit_model + int'(dep_credit) - int'(dep_valid));
      credit_late[0] = saturate(credit_late[0] + int'(credit_seen[0]) - int'(dep_valid));
      credit_late[1] = saturate(credit_late[1] + int'(credit_seen[1]) - int'(dep_valid));
      credit_seen[1] = credit_seen[0];
      credit_seen[0] = dep_credit;
    end

    // departures must not stop while credit and cells wait
    if (dep_valid || live == 0 || credit_least() == 0 || halt_allowed || lossy || reset_wait)
      progress_t = $realtime;
    else if ($realtime - progress_t > 40000.0) begin
      fail($sformatf("no departure for 40 us with %0d cells queued and %0d credits held", live, credit_least()));
      progress_t = $realtime;
    end
  endfunction

  always @(negedge fabric_clk)
    monitor();

  always @(posedge irq) begin
    irq_rises++;
    irq_rise_t = $realtime;
  end

  always @(negedge irq) begin
    irq_falls++;
    irq_fall_t = $realtime;
  end

  always @(spi_cs_n or spi_sck)
    spi_active_t = $realtime;

  // STIMULUS
  function automatic int load(int conn);
    return pending[conn].size() + offered[conn];
  endfunction

  function automatic int pick_conn();
    int best;
    int best_load;
    int count;
    count = generate_conns.size();
    if (count == 0)
      return -1;
    if (generate_pick == PICK_RANDOM) begin
      int conn;
      conn = generate_conns[$urandom_range(count - 1)];
      if (load(conn) >= generate_cap)
        return -1;
      return conn;
    end
    best = -1;
    best_load = 1 << 30;
    for (int step = 0; step < count; step++) begin
      int conn;
      conn = generate_conns[(generate_turn + step) % count];
      if (load(conn) < best_load) begin
        best = conn;
        best_load = load(conn);
      end
    end
    generate_turn++;
    if (best_load >= generate_cap)
      return -1;
    return best;
  endfunction

  function automatic void offer(int conn, int kind = -1, bit flip = 1'b0);
    offer_t   item;
    bit [3:0] low_bits;
    low_bits = 4'($urandom);
    item.conn = conn[6:0];
    item.desc = {tag[15:0], low_bits};
    // Only bits [19:16] reach dep_desc in test mode, so they carry the low bits of the tag there.
    if (test_mode)
      item.desc[19:16] = tag[3:0];
    item.kind = kind;
    item.flip = flip;
    tag++;
    offers.push_back(item);
    offered[conn]++;
  endfunction

  function automatic void drive();
    bit give;

    // arrivals
    if (taken) begin
      offered[offers[0].conn]--;
      void'(offers.pop_front());
      taken = 1'b0;
    end
    if (generate_on) begin
      if (generate_wait > 0) begin
        generate_wait--;
      end else if (offers.size() < generate_depth) begin
        int conn;
        conn = pick_conn();
        if (conn >= 0) begin
          offer(conn);
          generate_wait = generate_gap + $urandom_range(generate_jitter);
        end
      end
    end
    if (offers.size() > 0) begin
      arr_valid = 1'b1;
      arr_conn = offers[0].conn;
      arr_desc = offers[0].desc;
    end else begin
      arr_valid = 1'b0;
      if (garbage) begin
        arr_conn = 7'($urandom);
        arr_desc = 20'($urandom);
      end
    end

    // credit
    give = 1'b0;
    case (credit_mode)
      CREDIT_FULL:   give = 1'b1;
      CREDIT_RANDOM: give = $urandom_range(99) < credit_percent;
      CREDIT_LOOP: begin
        if (loop_due.size() > 0 && loop_due[0] <= cycle) begin
          void'(loop_due.pop_front());
          give = 1'b1;
        end
      end
      default:       give = 1'b0;
    endcase
    if (grants > 0 && !give) begin
      give = 1'b1;
      grants--;
    end
    // No credit near rst_n, because the fabric side leaves reset through a synchronizer.
    if (!rst_n || cycle - rst_rise_cycle < 10)
      give = 1'b0;
    dep_credit = give;
    if (!give)
      last_short_t = $realtime;
  endfunction

  always @(posedge fabric_clk) begin
    #3.0;
    drive();
  end

  task automatic offer_many(int conn, int count);
    for (int index = 0; index < count; index++)
      offer(conn);
  endtask

  task automatic wait_offers(real limit_ns = 200000.0);
    real start;
    start = $realtime;
    while (offers.size() > 0 && $realtime - start < limit_ns)
      @(negedge fabric_clk);
    if (offers.size() > 0)
      fail($sformatf("%0d offered arrivals were not taken", offers.size()));
  endtask

  task automatic wait_departures(int count, real limit_ns);
    int  target;
    real start;
    target = departure_count + count;
    start = $realtime;
    while (departure_count < target && $realtime - start < limit_ns)
      @(negedge fabric_clk);
    if (departure_count < target)
      fail($sformatf("only %0d of %0d departures came in %0.0f ns", count - target + departure_count, count, limit_ns));
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic stop_traffic();
    generate_on = 1'b0;
    wait_offers();
  endtask

  // SPI MASTER
  // The soft reset starts the port closing check, and with +bound_checks a rate write is handed to the rate memory
  // check in tb/vcs_checks.sv.
  function automatic void note_write(int space, int address, int data);
    if (!rst_n || test_mode)
      return;
    if (space == SPACE_REGISTER && address == REG_CTRL && data[0])
      request_closing(1'b0);
    if (bound_checks && space == SPACE_RATE && address < depth) begin
      rate_write_address.push_back(address);
      rate_write_value.push_back(clamp_rate(data));
      rate_write_cycle.push_back(core_cycles);
    end
  endfunction

  task automatic spi_frame(input bit write, input int space, input int address, input int data,
                           output int read_data, input int bits = 32, input bit reset_at_end = 1'b0);
    logic [31:0] word;
    logic [15:0] captured;
    int          early;
    word = {write, 2'(space), 7'(address), 6'b0, 16'(data)};
    captured = '0;
    early = 0;
    while (spi_busy)
      #10.0;
    spi_busy = 1'b1;
    // In test mode fabric_clk replaces spi_sck, so the frame follows its edges instead.
    if (test_mode) begin
      @(posedge fabric_clk);
      #3.0;
    end
    spi_cs_n = 1'b0;
    spi_mosi = word[31];
    if (test_mode)
      @(negedge fabric_clk);
    else
      #(SCK_HALF);
    for (int bit_index = 0; bit_index < bits; bit_index++) begin
      if (bit_index == 31 && hold_last_edge) begin
        last_edge_waiting = 1'b1;
        wait (!hold_last_edge);
        last_edge_waiting = 1'b0;
      end
      if (bit_index >= 16)
        captured = {captured[14:0], spi_miso};
      else if (spi_miso)
        early++;
      if (bit_index == 9)
        spi_request_t = $realtime;
      if (bit_index == 31) begin
        spi_write_t = $realtime;
        if (reset_at_end)
          begin_core_reset(2500.0);
        if (write && bits == 32)
          note_write(space, address, data);
      end
      if (bit_index == 15)
        spi_data_t = $realtime;
      if (test_mode) begin
        @(posedge fabric_clk);
        #3.0;
      end else begin
        spi_sck = 1'b1;
        #(SCK_HALF);
        spi_sck = 1'b0;
        #5.0;
      end
      if (bit_index < 31)
        spi_mosi = word[30 - bit_index];
      if (test_mode)
        @(negedge fabric_clk);
      else
        #(SCK_HALF - 5.0);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2.0 * SCK_HALF);
    spi_busy = 1'b0;
    if (early > 0 && rst_n)
      fail($sformatf("spi_miso high before the read data (space %0d address %0d)", space, address));
    if (write && captured != 0 && rst_n)
      fail($sformatf("spi_miso high during a write frame (space %0d address %0d)", space, address));
    read_data = int'(captured);
  endtask

  task automatic write_register(int space, int address, int data);
    int unused;
    spi_frame(1'b1, space, address, data, unused);
    if (space == SPACE_REGISTER && address == REG_IRQ_STATUS && data[2])
      drop_clear_t = spi_write_t;
  endtask

  task automatic read_register(int space, int address, output int data);
    spi_frame(1'b0, space, address, 0, data);
  endtask

  task automatic expect_read(int space, int address, int want, string what);
    int value;
    read_register(space, address, value);
    if (value != want)
      fail($sformatf("%s read %0d (0x%04h), expected %0d (0x%04h)", what, value, value, want, want));
  endtask

  task automatic soft_reset();
    int unused;
    spi_frame(1'b1, SPACE_REGISTER, REG_CTRL, 1, unused, 32, 1'b1);
  endtask

  function automatic int clamp_rate(int value);
    int low16;
    low16 = value & 16'hFFFF;
    if (low16 == 0)
      return 0;
    if (low16 < 16)
      return 16;
    if (low16 > 16383)
      return 16383;
    return low16;
  endfunction

  task automatic set_rate(int conn, int value);
    int  stored;
    real start;
    stored = clamp_rate(value);
    start = $realtime;
    if (conn < depth) begin
      rate_next[conn] = stored;
      rate_pending[conn] = 1'b1;
    end
    write_register(SPACE_RATE, conn, value);
    if (conn < depth) begin
      rate_before[conn] = rate[conn];
      rate[conn] = stored;
      rate_pending[conn] = 1'b0;
      rate_change_t[conn] = spi_write_t;
      // arrivals taken well before the write keep the old outcome
      for (int index = 0; index < pending[conn].size(); index++) begin
        int id;
        id = pending[conn][index];
        if (arrival_kind[id] == MAY_DROP && !buffers_uncertain && arrival_time[id] >= start &&
            arrival_time[id] < spi_write_t - 1000.0) begin
          arrival_kind[id] = rate_before[conn] == 0 ? MUST_DROP : DELIVER;
          if (arrival_kind[id] == DELIVER && arrival_epoch[id] == 0)
            live++;
        end
      end
    end
  endtask

  function automatic void rates_cleared();
    for (int conn = 0; conn < 128; conn++) begin
      rate_before[conn] = rate[conn];
      rate[conn] = 0;
      rate_change_t[conn] = $realtime;
    end
  endfunction

  // CHECKPOINTS
  function automatic int count_until(int kind, int conn, real limit);
    int count;
    count = 0;
    case (kind)
      0: for (int index = 0; index < sure_t[conn].size(); index++) count += int'(sure_t[conn][index] <= limit);
      1: for (int index = 0; index < maybe_t[conn].size(); index++) count += int'(maybe_t[conn][index] <= limit);
      default: for (int index = 0; index < gone_t[conn].size(); index++) count += int'(gone_t[conn][index] <= limit);
    endcase
    return count;
  endfunction

  task automatic check_queue_length(int conn);
    int  value;
    int  low;
    int  high;
    int  slack;
    real asked;
    real answered;
    read_register(SPACE_QUEUE, conn, value);
    if (conn >= depth) begin
      if (value != 0)
        fail($sformatf("queue length of connection %0d above DEPTH read %0d", conn, value));
      return;
    end
    asked = spi_request_t;
    answered = spi_data_t;
    #1000.0;
    slack = $realtime - last_short_t < answered - asked + 3000.0 ? 18 : 0;
    low = count_until(0, conn, asked - 1000.0) - count_until(2, conn, answered + 1000.0) - slack;
    high = count_until(1, conn, answered) - count_until(2, conn, asked);
    if (value < low || value > high)
      fail($sformatf("queue length of connection %0d read %0d, expected %0d to %0d", conn, value, low, high));
  endtask

  task automatic check_drops(string label);
    int value;
    int low;
    int high;
    read_register(SPACE_REGISTER, REG_DROP_COUNT, value);
    low = drops_sure > 65535 ? 65535 : drops_sure;
    high = drops_sure + drops_maybe > 65535 ? 65535 : drops_sure + drops_maybe;
    if (value < low || value > high)
      fail($sformatf("%s: DROP_COUNT reads %0d, the bench saw %0d to %0d discards", label, value, low, high));
  endtask

  task automatic clear_drops();
    write_register(SPACE_REGISTER, REG_DROP_COUNT, 0);
    drops_sure = 0;
    drops_maybe = 0;
  endtask

  // A discard sets DROP about 100 ns after its transfer, or up to 16 slots later behind a full arrival FIFO, so an
  // arrival counts as sure only with a microsecond to spare before the read and 200 ns after the last clear.
  function automatic int drop_expected(real asked);
    bit maybe;
    maybe = 1'b0;
    for (int id = arrival_count - 1; id >= 0 && arrival_time[id] > drop_clear_t - 1000.0; id--) begin
      if (arrival_time[id] > asked || arrival_kind[id] == DELIVER)
        continue;
      if (arrival_kind[id] == MUST_DROP && arrival_epoch[id] == 0 && arrival_time[id] > drop_clear_t + 200.0 &&
          arrival_time[id] < asked - 1000.0)
        return DROP_SET;
      maybe = 1'b1;
    end
    return maybe ? DROP_EITHER : DROP_CLEAR;
  endfunction

  task automatic expect_irq_status(int want, string what);
    int value;
    int drop;
    read_register(SPACE_REGISTER, REG_IRQ_STATUS, value);
    drop = drop_expected(spi_request_t);
    if (drop == DROP_SET)
      want |= 4;
    else if (drop == DROP_EITHER)
      want |= value & 4;
    if (value != want)
      fail($sformatf("%s read 0x%04h, expected 0x%04h", what, value, want));
  endtask

  // Everything offered is taken, every cell that must depart has departed, and the rest is counted as discarded.
  task automatic settle(string label, real limit_ns = 400000.0);
    real start;
    credit_mode = CREDIT_FULL;
    stop_traffic();
    start = $realtime;
    while (live > 0 && $realtime - start < limit_ns)
      @(negedge fabric_clk);
    if (live > 0)
      fail($sformatf("%s: %0d cells never departed", label, live));
    while ($realtime - last_departure_t < 3000.0 || $realtime - last_transfer_t < 3000.0)
      @(negedge fabric_clk);
    for (int conn = 0; conn < 128; conn++)
      while (pending[conn].size() > 0)
        resolve_dropped(pending[conn].pop_front());
    check_drops(label);
  endtask

  task automatic check_registers(int status_want);
    expect_read(SPACE_REGISTER, REG_ID, 16'h5643, "ID");
    expect_read(SPACE_REGISTER, REG_CTRL, 0, "CTRL");
    expect_read(SPACE_REGISTER, REG_STATUS, status_want, "STATUS");
    expect_irq_status(irq_status_model, "IRQ_STATUS");
    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, irq_enable_model, "IRQ_ENABLE");
    expect_read(SPACE_REGISTER, REG_SEC_COUNT, sec_model, "SEC_COUNT");
    expect_read(SPACE_REGISTER, REG_DED_COUNT, ded_model, "DED_COUNT");
    check_drops("DROP_COUNT");
    expect_read(SPACE_REGISTER, REG_DEPTH, depth, "DEPTH");
    expect_read(SPACE_REGISTER, REG_ERR_INJECT, 0, "ERR_INJECT");
    expect_read(SPACE_REGISTER, REG_REVISION, 1, "REVISION");
    expect_read(SPACE_REGISTER, 11, 0, "unlisted register 0x0b");
    expect_read(SPACE_REGISTER, 127, 0, "unlisted register 0x7f");
    expect_read(SPACE_RESERVED, 1, 0, "reserved space");
  endtask

  task automatic expect_irq(bit want, string what);
    #300.0;
    if (irq !== want)
      fail($sformatf("irq is %b %s", irq, what));
  endtask

  task automatic wait_ready_stable(real limit_ns);
    real start;
    real high_since;
    start = $realtime;
    high_since = -1.0;
    while ($realtime - start < limit_ns) begin
      @(negedge fabric_clk);
      if (!arr_ready || reset_wait)
        high_since = -1.0;
      else if (high_since < 0.0)
        high_since = $realtime;
      else if ($realtime - high_since > 3000.0)
        return;
    end
    fail("the chip did not come out of reset");
  endtask

  task automatic wait_window(int earlier_windows, real limit_ns);
    real start;
    start = $realtime;
    while (windows == earlier_windows && $realtime - start < limit_ns)
      @(negedge fabric_clk);
    if (windows == earlier_windows)
      fail("the core reset did not finish");
  endtask

  task automatic check_first_arrival(string what);
    int id;
    id = first_id;
    if (id < 0 || arrival_time[id] < ready_t - 1.0 || arrival_time[id] > ready_t + 1.0)
      fail($sformatf("%s: the arrival held at the closed port was not taken in the first ready cycle", what));
    else
      note($sformatf("%s: ports closed %0.1f ns, first arrival (connection %0d) taken at %0.1f ns",
                     what, window_length, arrival_conn[id], arrival_time[id]));
    first_id = -1;
  endtask

  // POWER-UP
  task automatic power_up();
    real released;
    int  value;
    rst_n = 1'b0;
    begin_core_reset(8000.0);
    for (int step = 0; step < 200 && !pll_lock; step++)
      #20.0;
    if (!pll_lock)
      fail("the PLL did not lock");
    #200.0;
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    released = $realtime;
    while (!arr_ready && $realtime - released < ready_limit_ns + 1000.0)
      @(negedge fabric_clk);
    if ($realtime - released > ready_limit_ns)
      fail($sformatf("arr_ready rose %0.1f ns after rst_n, more than %0.0f ns", $realtime - released, ready_limit_ns));
    #100.0;
    read_register(SPACE_REGISTER, REG_DEPTH, value);
    if (value < 96 || value > 128) begin
      fail($sformatf("DEPTH reads %0d, outside 96 to 128", value));
      value = 128;
    end
    depth = value;
    $display("DEPTH %0d, ready %0.1f ns after rst_n", depth, ready_t - released);
  endtask

  task automatic set_rates(int first, int last, int value);
    for (int conn = first; conn <= last; conn++)
      set_rate(conn, value);
  endtask

  function automatic void traffic(int first, int last, int pick, int gap, int jitter, int queue_depth, int cap);
    generate_conns.delete();
    for (int conn = first; conn <= last; conn++)
      generate_conns.push_back(conn);
    generate_pick = pick;
    generate_gap = gap;
    generate_jitter = jitter;
    generate_depth = queue_depth;
    generate_cap = cap;
    generate_on = 1'b1;
  endfunction

  // Credit is withheld until the chip's own count is spent, so that the queues build up.
  task automatic build_backlog(int first, int last, int count);
    credit_mode = CREDIT_NONE;
    traffic(first, last, PICK_LEAST, 0, 0, 2, count);
    spend_credit();
    for (int conn = first; conn <= last; conn++)
      while (pending[conn].size() < count)
        @(negedge fabric_clk);
  endtask

  // WORKLOAD
  task automatic test_workload();
    real first_t;
    real last_t;
    real idle_start;
    real idle_end;
    real figure;
    int  window_first;
    int  busy_min;

    begin_case("workload_configure");
    garbage = 1'b0;
    credit_mode = CREDIT_NONE;
    for (int conn = 0; conn < depth; conn++) begin
      set_rate(conn, 16 * (1 + conn % 4));
      offer_many(conn, 8);
    end
    wait_offers();
    #2000.0;
    end_case();

    begin_case("workload_full_load");
    traffic(0, depth - 1, PICK_LEAST, 0, 0, 2, 12);
    credit_mode = CREDIT_FULL;
    wait_departures(100, 20000.0);
    window_first = departure_count;
    first_t = last_departure_t;
    for (int conn = 0; conn < depth; conn++)
      departed[conn] = 0;
    busy_min = 1 << 30;
    for (int part = 0; part < 11; part++) begin
      wait_departures(200, 20000.0);
      for (int conn = 0; conn < depth; conn++)
        if (pending[conn].size() < busy_min)
          busy_min = pending[conn].size();
    end
    last_t = last_departure_t;
    figure = real'(departure_count - window_first) * 1000.0 / (last_t - first_t);
    $display("FIGURE departure_mcells_per_s %0.3f", figure);
    $display("FIGURE load_start_ns %0.1f", first_t);
    $display("FIGURE load_end_ns %0.1f", last_t);
    note($sformatf("%0d departures in %0.1f ns", departure_count - window_first, last_t - first_t));
    if (figure < 27.2)
      fail($sformatf("departure rate %0.3f M cells/s is below 27.2", figure));
    if (busy_min == 0)
      fail("bench: a connection ran empty during the load window");
    for (int conn = 0; conn < depth; conn++)
      if (departed[conn] == 0)
        fail($sformatf("connection %0d never departed under full load", conn));
    end_case();

    begin_case("workload_drain");
    settle("drain after full load");
    end_case();

    begin_case("workload_idle");
    idle_start = $realtime;
    #22000.0;
    idle_end = $realtime;
    if (last_departure_t > idle_start || last_transfer_t > idle_start)
      fail("traffic during the idle window");
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);
    for (int conn = 0; conn < depth; conn += depth / 8)
      check_queue_length(conn);
    end_case();
  endtask

  // EXACT ORDER
  // A credit stall with fillers left in the sorter holds now, so every first arrival is stamped from the same now and
  // the departures of the test connections follow from their increments alone.
  task automatic test_order();
    int fillers;
    int increment [128];
    int cells [128];
    int stamp [128];
    int rank [128];
    int remaining [128];
    int next_rank;
    int expected [$];
    int total;
    int queued;
    int value;
    int departures_before;
    int mismatch;

    begin_case("exact_departure_order");
    fillers = 6;
    credit_mode = CREDIT_NONE;
    for (int conn = 0; conn < fillers; conn++)
      set_rate(conn, 16383);

    // equal increments, increments one bit apart in bits 8 to 13, and doubles
    for (int conn = fillers; conn < depth; conn++) begin
      case ((conn - fillers) % 4)
        0: value = (conn - fillers) % 8 == 0 ? 16 + $urandom_range(16367) : 16 + $urandom_range(2000);
        1: value = increment[conn - 1];
        2: value = increment[conn - 2] ^ (1 << (8 + $urandom_range(5)));
        default: value = 2 * increment[conn - 3] <= 16383 ? 2 * increment[conn - 3] : 16 + $urandom_range(255);
      endcase
      if (value < 16)
        value = 16;
      increment[conn] = value;
      cells[conn] = 2 + $urandom_range(2);
      set_rate(conn, value);
    end
    if (depth - fillers < 110)
      note($sformatf("DEPTH %0d leaves only %0d test connections", depth, depth - fillers));

    // stall the core with fillers still waiting
    for (int conn = 0; conn < fillers; conn++)
      offer_many(conn, 6 + credit_most() / fillers);
    wait_offers();
    spend_credit();
    #(40.0 * SLOT_NS);
    queued = 0;
    for (int conn = 0; conn < fillers; conn++) begin
      read_register(SPACE_QUEUE, conn, value);
      queued += value;
    end
    if (queued == 0)
      fail("bench: no filler cell left in the queues during the stall");

    // preload, one connection at a time
    departures_before = departure_count;
    for (int conn = fillers; conn < depth; conn++) begin
      order_member[conn] = 1'b1;
      offer_many(conn, cells[conn]);
    end
    wait_offers();
    #(20.0 * SLOT_NS);
    if (departure_count != departures_before)
      fail("bench: cells departed during the stall");

    // model
    next_rank = 0;
    total = 0;
    for (int conn = fillers; conn < depth; conn++) begin
      stamp[conn] = increment[conn];
      rank[conn] = next_rank++;
      remaining[conn] = cells[conn];
      total += cells[conn];
    end
    for (int step = 0; step < total; step++) begin
      int best;
      best = -1;
      for (int conn = fillers; conn < depth; conn++)
        if (remaining[conn] > 0 && (best < 0 || stamp[conn] < stamp[best] ||
                                    (stamp[conn] == stamp[best] && rank[conn] < rank[best])))
          best = conn;
      expected.push_back(best);
      remaining[best]--;
      stamp[best] += increment[best];
      rank[best] = next_rank++;
    end

    // drain and compare
    order_seen.delete();
    order_watch = 1'b1;
    settle("exact order");
    order_watch = 1'b0;
    mismatch = -1;
    for (int index = 0; index < total && index < order_seen.size(); index++)
      if (order_seen[index] != expected[index]) begin
        mismatch = index;
        break;
      end
    if (mismatch >= 0)
      fail($sformatf("departure %0d of the test connections was connection %0d (increment %0d), expected %0d (increment %0d)",
                     mismatch, order_seen[mismatch], increment[order_seen[mismatch]], expected[mismatch],
                     increment[expected[mismatch]]));
    else if (order_seen.size() != total)
      fail($sformatf("%0d departures of the test connections, expected %0d", order_seen.size(), total));
    else
      note($sformatf("%0d departures of %0d connections in the exact order", total, depth - fillers));
    for (int conn = 0; conn < 128; conn++)
      order_member[conn] = 1'b0;
    end_case();
  endtask

  // SHARES AND THE STAMP WINDOW
  task automatic test_shares();
    int a_start;
    int b_start;
    int a_count;
    int b_count;
    int a_total;
    int b_total;
    int last_d;
    int between;
    int gaps;
    int seen;
    int g_id;
    int c_before;

    test_order();

    set_rate(1, 32);
    set_rate(2, 48);
    set_rate(3, 16);
    set_rate(4, 16383);
    set_rate(5, 32);
    set_rate(6, 32);
    set_rate(7, 1600);
    set_rate(8, 16);

    begin_case("share_3_to_2");
    build_backlog(1, 2, 150);
    traffic(1, 2, PICK_LEAST, 0, 0, 2, 500);
    credit_mode = CREDIT_FULL;
    wait_departures(50, 20000.0);
    a_total = 0;
    b_total = 0;
    for (int chunk = 0; chunk < 7; chunk++) begin
      if (chunk == 3) begin
        begin_case("share_credit_stall");
        credit_mode = CREDIT_NONE;
        spend_credit();
        #(400.0 * SLOT_NS);
        if ($realtime - last_departure_t < 300.0 * SLOT_NS)
          fail("departures continued after credit ran out");
        credit_mode = CREDIT_FULL;
        end_case();
        begin_case("share_after_stall");
      end
      a_start = departed[1];
      b_start = departed[2];
      wait_departures(1000, 60000.0);
      a_count = departed[1] - a_start;
      b_count = departed[2] - b_start;
      a_total += a_count;
      b_total += b_count;
      note($sformatf("chunk %0d: connection 1 (32) %0d, connection 2 (48) %0d", chunk, a_count, b_count));
      if (a_count + b_count != 1000 || a_count < 596 || a_count > 604)
        fail($sformatf("share %0d:%0d in 1000 departures, expected 600:400", a_count, b_count));
      if (pending[1].size() == 0 || pending[2].size() == 0)
        fail("bench: a connection ran empty during the share test");
    end
    if (a_total * 2 < b_total * 3 - 20 || a_total * 2 > b_total * 3 + 20)
      fail($sformatf("total share %0d:%0d is not 3:2", a_total, b_total));
    note($sformatf("total %0d:%0d", a_total, b_total));
    settle("share drain");
    end_case();

    begin_case("share_16_against_16383");
    build_backlog(3, 3, 200);
    offer_many(4, 4);
    wait_offers();
    traffic(3, 3, PICK_LEAST, 0, 0, 2, 200);
    credit_mode = CREDIT_FULL;
    seen = departed[4];
    last_d = -1;
    gaps = 0;
    while (gaps < 2) begin
      c_before = departed[3];
      while (departed[4] == seen && departed[3] - c_before < 1400)
        @(negedge fabric_clk);
      if (departed[4] == seen) begin
        fail("connection 4 (16383) did not depart within 1400 departures of connection 3 (16)");
        gaps = 2;
      end
      seen = departed[4];
      between = departed[3] - c_before;
      if (last_d >= 0) begin
        gaps++;
        note($sformatf("%0d departures of connection 3 between two of connection 4", between));
        if (between < 1018 || between > 1030)
          fail($sformatf("%0d departures of increment 16 between two of increment 16383, expected 1024", between));
      end
      last_d = between;
    end
    settle("16 against 16383 drain");
    end_case();

    begin_case("rate_zero_while_backlogged");
    build_backlog(5, 6, 100);
    traffic(6, 6, PICK_LEAST, 0, 0, 2, 200);
    credit_mode = CREDIT_FULL;
    wait_departures(50, 20000.0);
    set_rate(5, 0);
    #(20.0 * SLOT_NS);
    a_start = departed[5];
    b_start = departed[6];
    offer_many(5, 5);
    while (departed[6] - b_start < 800)
      @(negedge fabric_clk);
    a_count = departed[5] - a_start;
    note($sformatf("connection 5 departed %0d times against 800 of connection 6", a_count));
    if (a_count > 3)
      fail($sformatf("connection 5 at increment 0 departed %0d times against 800 of increment 32", a_count));
    stop_traffic();
    settle("increment 0 drain");
    expect_read(SPACE_RATE, 5, 0, "rate of connection 5");
    end_case();

    begin_case("long_idle_connection_returns");
    set_rate(9, 16);
    credit_mode = CREDIT_FULL;
    offer(9);
    settle("connection 9 once");
    // the backlog of connection 4 is queued with credit withheld, so that the arrival FIFO is empty later
    build_backlog(4, 4, 50);
    stop_traffic();
    #(20.0 * SLOT_NS);
    credit_mode = CREDIT_FULL;
    wait_departures(30, 20000.0);
    seen = departed[9];
    offer(9);
    wait_offers();
    a_start = departed[4];
    if (pending[4].size() < 10)
      fail("bench: connection 4 is not backlogged when connection 9 returns");
    while (departed[9] == seen && departed[4] - a_start < 60)
      @(negedge fabric_clk);
    a_count = departed[4] - a_start;
    note($sformatf("connection 9 (16) departed after %0d cells of connection 4 (16383)", a_count));
    if (a_count > 6)
      fail($sformatf("connection 9 returned after a long idle and waited behind %0d cells of increment 16383", a_count));
    settle("long idle connection");
    end_case();

    begin_case("idle_then_burst");
    credit_mode = CREDIT_FULL;
    offer_many(7, 10);
    wait_offers();
    settle("first burst");
    #250000.0;
    build_backlog(8, 8, 150);
    credit_mode = CREDIT_FULL;
    wait_departures(100, 20000.0);
    // the arrival FIFO is let run empty so that the cell of connection 7 reaches the core at once
    stop_traffic();
    #(20.0 * SLOT_NS);
    g_id = arrival_count;
    offer(7);
    wait_offers();
    traffic(8, 8, PICK_LEAST, 0, 0, 2, 150);
    b_start = departed[8];
    seen = departed[7];
    while (departed[7] == seen && departed[8] - b_start < 1200)
      @(negedge fabric_clk);
    between = departed[8] - b_start;
    note($sformatf("connection 7 (1600) departed after %0d cells of connection 8 (16)", between));
    if (between < 95 || between > 106)
      fail($sformatf("connection 7 departed after %0d cells of connection 8, expected about 100", between));
    if (pending[8].size() == 0)
      fail("bench: connection 8 ran empty");
    settle("burst drain");
    end_case();
  endtask

  // COLLISIONS
  task automatic test_collisions();
    int sweep_conn;
    int reads;

    begin_case("same_connection_every_phase");
    set_rate(1, 16);
    credit_mode = CREDIT_FULL;
    for (int index = 0; index < 400; index++) begin
      if (index == 200) begin
        credit_mode = CREDIT_RANDOM;
        credit_percent = 60;
      end
      while (load(1) > 1)
        @(negedge fabric_clk);
      offer(1);
      wait_offers();
      repeat ($urandom_range(5))
        @(posedge fabric_clk);
    end
    settle("same connection");
    check_queue_length(1);
    end_case();

    begin_case("sweep_against_arrivals_and_departures");
    sweep_conn = depth - 1;
    set_rate(sweep_conn, 16383);
    for (int conn = 2; conn <= 17; conn++)
      set_rate(conn, 16);
    credit_mode = CREDIT_NONE;
    offer_many(sweep_conn, 40);
    wait_offers();
    credit_mode = CREDIT_FULL;
    generate_conns.delete();
    fork
      begin
        for (int index = 0; index < 2200; index++) begin
          int conn;
          if (load(sweep_conn) < 40)
            offer(sweep_conn);
          conn = 2 + $urandom_range(15);
          if (load(conn) == 0)
            offer(conn);
          wait_offers();
          @(posedge fabric_clk);
        end
      end
      begin
        // Single errors in state words give the sweep corrected words to write back against the traffic.
        reads = 0;
        while (reads < 30) begin
          if (reads % 3 == 2)
            write_register(SPACE_REGISTER, REG_ERR_INJECT, 2);
          else
            check_queue_length(reads % 3 == 0 ? sweep_conn : 2 + $urandom_range(15));
          reads++;
        end
      end
    join
    settle("sweep");
    end_case();

    begin_case("queue_lengths_at_end");
    check_queue_length(1);
    for (int conn = 2; conn <= 17; conn++)
      check_queue_length(conn);
    check_queue_length(sweep_conn);
    check_queue_length(0);
    check_queue_length(64);
    end_case();
  endtask

  // RESETS
  task automatic reset_traffic_setup();
    for (int conn = 1; conn <= 6; conn++)
      set_rate(conn, 16 + 8 * conn);
    // use up the credit that the chip holds, then start a closed loop of six
    credit_mode = CREDIT_NONE;
    traffic(1, 6, PICK_LEAST, 0, 0, 2, 40);
    spend_credit();
    loop_latency_min = 1;
    loop_latency_max = 12;
    loop_due.delete();
    loop_last_due = 0;
    grants = 6;
    credit_mode = CREDIT_LOOP;
    traffic(1, 6, PICK_RANDOM, 1, 2, 1, 40);
  endtask

  // A closed credit loop of six runs at the full slot rate only if the chip kept every credit.
  task automatic check_credit_loop(string what);
    int  count;
    real start;
    real figure;
    loop_latency_min = 1;
    loop_latency_max = 1;
    traffic(1, 6, PICK_LEAST, 0, 0, 2, 40);
    wait_departures(50, 20000.0);
    count = departure_count;
    start = last_departure_t;
    wait_departures(400, 40000.0);
    figure = real'(departure_count - count) * 1000.0 / (last_departure_t - start);
    note($sformatf("%s: %0.2f M cells/s with six credits in a closed loop", what, figure));
    if (figure < 26.5)
      fail($sformatf("%s: %0.2f M cells/s with six credits in the loop, credits were lost", what, figure));
    credit_mode = CREDIT_NONE;
    #3000.0;
    if (live > 0 && credit_least() > 0)
      fail($sformatf("%s: the chip stopped with %0d credits that the framer gave it", what, credit_least()));
    else
      note($sformatf("credit held by the chip ran out with %0d cells waiting", live));
    credit_mode = CREDIT_LOOP;
  endtask

  // The register read first after a reset rotates with the round.
  task automatic check_interrupt_registers(int first, int status_want, int enable_want, string what);
    for (int index = 0; index < 3; index++) begin
      case ((first + index) % 3)
        0:       expect_read(SPACE_REGISTER, REG_IRQ_STATUS, status_want, $sformatf("IRQ_STATUS %s", what));
        1:       expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, enable_want, $sformatf("IRQ_ENABLE %s", what));
        default: expect_read(SPACE_REGISTER, REG_REVISION, 1, $sformatf("REVISION %s", what));
      endcase
    end
  endtask

  // One discard on a disabled connection, with irq enabled for DROP.
  task automatic raise_drop(int conn, string what);
    offer(conn);
    wait_offers();
    #1000.0;
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 7);
    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, $sformatf("IRQ_STATUS after a discard %s", what));
    expect_irq(1'b1, $sformatf("with DROP set and IRQ_ENABLE 7 %s", what));
  endtask

  task automatic lower_drop(string what);
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
    expect_irq(1'b0, $sformatf("after DROP was cleared %s", what));
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 3);
  endtask

  task automatic test_reset_core();
    int  earlier_windows;
    int  value;
    real latest_zero;
    real earliest_stored;

    begin_case("soft_reset_repeats_no_write");
    for (int conn = 1; conn <= 6; conn++)
      set_rate(conn, 16 + 8 * conn);
    credit_mode = CREDIT_FULL;
    offer_many(9, 3);
    settle("drops before clear");
    clear_drops();
    offer_many(9, 2);
    wait_offers();
    #1500.0;
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 1);
    set_rate(3, 40);
    earlier_windows = windows;
    soft_reset();
    wait_window(earlier_windows, 8000.0);
    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 2, "DROP_COUNT cleared before the soft reset");
    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 1, "IRQ_ENABLE written before the soft reset");
    expect_read(SPACE_RATE, 3, 40, "rate written before the soft reset");
    if (windows != earlier_windows + 1)
      fail("the soft reset was taken more than once");
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 3);
    settle("after replay check");
    clear_drops();
    end_case();

    begin_case("drop_through_soft_reset");
    for (int round = 0; round < 3; round++) begin
      int falls;
      raise_drop(9, "before a soft reset");
      falls = irq_falls;
      earlier_windows = windows;
      soft_reset();
      check_interrupt_registers(round, 4, 7, "in the first frames after the soft reset");
      wait_window(earlier_windows, 8000.0);
      if (irq_falls != falls)
        fail("irq fell during a soft reset with DROP set and enabled");
      lower_drop("after the soft reset");
    end
    settle("drop through soft resets");
    clear_drops();
    end_case();

    begin_case("soft_reset_sweep_mid_traffic");
    reset_traffic_setup();
    for (int step = 0; step < 24; step++) begin
      #(2500.0 + 97.0 * step);
      @(posedge fabric_clk);
      #(1.53 * step);
      earlier_windows = windows;
      soft_reset();
      wait_window(earlier_windows, 8000.0);
      check_first_arrival($sformatf("soft reset %0d, shifted %0.2f ns", step, 1.53 * step));
      if (step % 6 == 5) begin
        for (int conn = 1; conn <= 6; conn++)
          expect_read(SPACE_RATE, conn, rate[conn], $sformatf("rate of connection %0d after soft resets", conn));
      end
    end
    #3000.0;
    if (windows != earlier_windows + 1)
      fail("a soft reset repeated itself");
    end_case();

    begin_case("credits_across_soft_resets");
    check_credit_loop("after 24 soft resets");
    settle("soft resets");
    end_case();

    // increments 32, 40 and 48 share 15:12:10, so 1,110 departures split exactly 450:360:300
    begin_case("shares_after_soft_resets");
    build_backlog(2, 4, 60);
    traffic(2, 4, PICK_LEAST, 0, 0, 2, 60);
    credit_mode = CREDIT_FULL;
    wait_departures(100, 20000.0);
    for (int conn = 2; conn <= 4; conn++)
      departed[conn] = 0;
    wait_departures(1110, 60000.0);
    note($sformatf("connections 2, 3 and 4 departed %0d, %0d and %0d times", departed[2], departed[3], departed[4]));
    if (departed[2] < 446 || departed[2] > 454 || departed[3] < 356 || departed[3] > 364 || departed[4] < 296 || departed[4] > 304)
      fail($sformatf("shares %0d:%0d:%0d after soft resets, expected 450:360:300", departed[2], departed[3], departed[4]));
    settle("shares after soft resets");
    end_case();

    // A rate read is swept across the end of the initialization after a soft reset, and each timing is run twice.
    // The read is requested at the edge that samples bit 10. Well before the ports reopen it is accepted during
    // the initialization and must read 0, well after it must read the stored value, and in between one of the two.
    // The core clock's phase against the pins differs between the two runs, so only that band may differ.
    begin_case("rate_read_across_initialization_end");
    set_rate(14, 321);
    latest_zero = -1.0e9;
    earliest_stored = 1.0e9;
    for (int step = 0; step < 32; step++) begin
      int  results [2];
      real margins [2];
      for (int run = 0; run < 2; run++) begin
        @(posedge fabric_clk);
        #3.0;
        earlier_windows = windows;
        soft_reset();
        #(100.0 + 40.0 * step);
        read_register(SPACE_RATE, 14, value);
        wait_window(earlier_windows, 8000.0);
        results[run] = value;
        margins[run] = ready_t - spi_request_t;
        if (value == 0 && -margins[run] > latest_zero)
          latest_zero = -margins[run];
        if (value == 321 && -margins[run] < earliest_stored)
          earliest_stored = -margins[run];
        if (margins[run] > 150.0 && value != 0)
          fail($sformatf("rate read requested %0.1f ns before the ports reopened read %0d, expected 0", margins[run], value));
        else if (margins[run] < -100.0 && value != 321)
          fail($sformatf("rate read requested %0.1f ns after the ports reopened read %0d, expected 321", -margins[run],
                         value));
        else if (value != 0 && value != 321)
          fail($sformatf("rate read requested %0.1f ns before the ports reopened read %0d, neither 0 nor 321",
                         margins[run], value));
      end
      if (results[0] != results[1] && (margins[0] > 150.0 || margins[0] < -100.0))
        fail($sformatf("rate read at the same timing (%0.1f and %0.1f ns before the ports reopened) read %0d, then %0d",
                       margins[0], margins[1], results[0], results[1]));
    end
    note($sformatf("relative to the ports reopening, the latest read of 0 was requested at %0.1f ns and the earliest read of 321 at %0.1f ns",
                   latest_zero, earliest_stored));
    end_case();
  endtask

  task automatic stop_reference(output real stopped);
    ref_enable = 1'b0;
    @(negedge ref_clk);
    stopped = $realtime;
    begin_core_reset(2000.0);
    while (pll_lock && $realtime - stopped < 4.0 * ref_half * 2.0)
      #1.0;
    if (pll_lock)
      fail("pll_lock did not fall with the reference stopped");
    lock_fall_t = $realtime;
  endtask

  task automatic lock_loss(int periods);
    real stopped;
    stop_reference(stopped);
    #(periods * 2.0 * ref_half - ($realtime - stopped));
    ref_enable = 1'b1;
  endtask

  // Rate accesses while the core is held in reset by a lock loss, or by a soft reset whose initialization a lock loss
  // prolongs. A soft reset alone ends before a second frame can reach its bit 32. Connections 11 to 13 are written in
  // frame order, and a read that takes the place of the second frame is accepted during the reset, so it reads 0.
  task automatic accesses_during_reset(int count, int read_space, bit with_soft_reset, int value_base, string what);
    int earlier_windows;
    int periods;
    earlier_windows = windows;
    periods = int'((real'(count) * 3450.0 + 1500.0) / (2.0 * ref_half));
    if (with_soft_reset)
      soft_reset();
    fork
      begin
        if (with_soft_reset)
          #1000.0;
        lock_loss(periods);
      end
      begin
        if (!with_soft_reset)
          wait (!pll_lock);
        for (int index = 0; index < count; index++) begin
          if (index == 1 && read_space != SPACE_REGISTER)
            expect_read(read_space, 11 + index, 0, $sformatf("%s, %s read of connection %0d in the reset", what,
                                                            read_space == SPACE_RATE ? "rate" : "queue length",
                                                            11 + index));
          else
            set_rate(11 + index, value_base + index);
        end
      end
    join
    wait_window(earlier_windows, 20000.0);
    for (int index = 0; index < count; index++)
      expect_read(SPACE_RATE, 11 + index, rate[11 + index], $sformatf("%s, rate of connection %0d", what, 11 + index));
  endtask

  task automatic test_reset_lock();
    int  earlier_windows;
    int  value;
    int  merged;
    real reopen;

    begin_case("lock_loss_clear_not_repeated");
    for (int conn = 1; conn <= 6; conn++)
      set_rate(conn, 16 + 8 * conn);
    credit_mode = CREDIT_FULL;
    offer_many(9, 3);
    settle("drops before clear");
    clear_drops();
    offer_many(9, 2);
    wait_offers();
    #1500.0;
    earlier_windows = windows;
    lock_loss(4);
    wait_window(earlier_windows, 10000.0);
    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 2, "DROP_COUNT cleared before the lock loss");
    settle("after replay check");
    clear_drops();
    end_case();

    begin_case("drop_through_lock_loss");
    for (int round = 0; round < 3; round++) begin
      int falls;
      raise_drop(9, "before a lock loss");
      falls = irq_falls;
      earlier_windows = windows;
      lock_loss(4);
      check_interrupt_registers(round, 4, 7, "in the first frames after the lock loss");
      wait_window(earlier_windows, 10000.0);
      if (irq_falls != falls)
        fail("irq fell during a lock loss with DROP set and enabled");
      lower_drop("after the lock loss");
    end
    settle("drop through lock losses");
    clear_drops();
    end_case();

    begin_case("lock_loss_mid_traffic");
    reset_traffic_setup();
    for (int step = 0; step < 10; step++) begin
      #(3000.0 + 131.0 * step);
      @(posedge fabric_clk);
      #(3.7 * step);
      earlier_windows = windows;
      case (step)
        2: begin
          write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 2);
          lock_loss(3 + step % 3);
        end
        4: begin
          set_rate(2, 88);
          lock_loss(3 + step % 3);
        end
        6: begin
          fork
            lock_loss(5);
            begin
              #300.0;
              set_rate(4, 72);
            end
          join
        end
        default: lock_loss(3 + step % 3);
      endcase
      wait_window(earlier_windows, 10000.0);
      check_first_arrival($sformatf("lock loss %0d, %0d reference periods", step, 3 + step % 3));
      if (step == 2) begin
        expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 2, "IRQ_ENABLE written before the lock loss");
        write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 3);
      end
    end
    for (int conn = 1; conn <= 6; conn++)
      expect_read(SPACE_RATE, conn, rate[conn], $sformatf("rate of connection %0d after lock losses", conn));
    end_case();

    // The lock loss is swept across the reopening of the ports after a soft reset. One that is seen before they
    // open keeps them closed through a second initialization, and one seen after closes them again.
    begin_case("lock_loss_as_ports_reopen");
    earlier_windows = windows;
    soft_reset();
    wait_window(earlier_windows, 8000.0);
    reopen = ready_t - spi_write_t;
    check_first_arrival("soft reset alone");
    merged = 0;
    for (int step = 0; step < 12; step++) begin
      @(posedge fabric_clk);
      #(1.7 * step);
      earlier_windows = windows;
      soft_reset();
      #(reopen - 320.0 + 20.0 * step - ($realtime - spi_write_t));
      lock_loss(4);
      #400.0;
      // Ports that opened between the two resets close again for the lock loss. That is allowed only while the
      // lock loss is younger than the 250 ns that the monitor allows for closing them.
      if (!reset_wait) begin
        if (ready_t - lock_fall_t > 250.0)
          fail($sformatf("ports opened %0.1f ns after pll_lock fell, before the lock loss reset", ready_t - lock_fall_t));
        begin_core_reset(8000.0);
      end
      wait_ready_stable(20000.0);
      check_first_arrival($sformatf("lock loss %0.0f ns after the soft reset", reopen - 320.0 + 20.0 * step));
      if (windows == earlier_windows + 1)
        merged++;
      else if (windows != earlier_windows + 2)
        fail($sformatf("%0d port closures for one soft reset and one lock loss", windows - earlier_windows));
    end
    note($sformatf("ports reopen %0.1f ns after the soft reset write, %0d of 12 lock losses kept them closed",
                   reopen, merged));
    end_case();

    begin_case("credits_across_lock_losses");
    check_credit_loop("after lock losses");
    settle("lock losses");
    end_case();

    begin_case("rate_accesses_in_one_reset");
    for (int conn = 11; conn <= 13; conn++)
      set_rate(conn, 100 * (conn - 6));
    accesses_during_reset(2, SPACE_REGISTER, 1'b0, 1100, "two writes in a lock loss");
    accesses_during_reset(3, SPACE_REGISTER, 1'b0, 1200, "three writes in a lock loss");
    accesses_during_reset(2, SPACE_QUEUE, 1'b0, 1300, "a write and a queue-length read in a lock loss");
    accesses_during_reset(3, SPACE_RATE, 1'b0, 1400, "a write, a rate read and a write in a lock loss");
    accesses_during_reset(2, SPACE_REGISTER, 1'b1, 1500, "two writes in a soft reset");
    accesses_during_reset(3, SPACE_REGISTER, 1'b1, 1600, "three writes in a soft reset");
    end_case();

    // The edge that samples bit 32 of a write is held until pll_lock has fallen and then given after the lead, so
    // that the write's request meets the start of the lock loss. A second write follows during the lock loss.
    begin_case("rate_write_as_lock_falls");
    for (int step = 0; step < 13; step++) begin
      real lead;
      real stopped;
      lead = 4.0 + 2.0 * step;
      earlier_windows = windows;
      hold_last_edge = 1'b1;
      fork
        set_rate(11, 2000 + step);
        begin
          wait (last_edge_waiting);
          stop_reference(stopped);
          #(lead);
          hold_last_edge = 1'b0;
        end
      join
      set_rate(12, 3000 + step);
      ref_enable = 1'b1;
      wait_window(earlier_windows, 20000.0);
      expect_read(SPACE_RATE, 11, rate[11], $sformatf("rate of connection 11 written %0.0f ns after pll_lock fell", lead));
      expect_read(SPACE_RATE, 12, rate[12], $sformatf("rate of connection 12 written during the lock loss (lead %0.0f ns)",
                                                       lead));
    end
    end_case();

    // The behavioural PLL drops LOCK two reference periods after the last edge, plus its check step.
    begin_case("lock_falls_after_reference_stops");
    for (int round = 0; round < 2; round++) begin
      real stopped;
      real last_rise;
      real   latency;
      string how;
      earlier_windows = windows;
      how = "reference stopped";
      if (round == 1) begin
        how = "stopped 100 ns after a relock that followed an 8 us stop";
        stop_reference(stopped);
        #(8000.0 - ($realtime - stopped));
        ref_enable = 1'b1;
        stopped = $realtime;
        while (!pll_lock && $realtime - stopped < 2000.0)
          #1.0;
        if (!pll_lock)
          fail("pll_lock did not rise within 2 us of a restart after 8 us");
        #100.0;
      end
      ref_enable = 1'b0;
      @(negedge ref_clk);
      last_rise = ref_rise_t;
      begin_core_reset(2000.0);
      while (pll_lock && $realtime - last_rise < 8000.0)
        #1.0;
      latency = $realtime - last_rise;
      note($sformatf("%s: pll_lock fell %0.1f ns after the last rising edge of ref_clk", how, latency));
      if (latency > 160.0)
        fail($sformatf("pll_lock fell %0.1f ns after the last rising edge of ref_clk, expected at most 160 ns", latency));
      #(8.0 * ref_half);
      ref_enable = 1'b1;
      wait_window(earlier_windows, 20000.0);
    end
    end_case();
  endtask

  task automatic pin_reset(real length);
    begin_core_reset(length + 4000.0);
    rst_n = 1'b0;
    rates_cleared();
    loop_due.delete();
    loop_last_due = 0;
    grants = 0;
    drops_sure = 0;
    drops_maybe = 0;
    irq_enable_model = 3;
    #(length);
    rst_n = 1'b1;
    rst_rise_cycle = cycle;
    // rst_n holds DROP clear until it rises and no arrival is taken for 1.9 us after, so nothing before counts.
    drop_clear_t = $realtime + 1000.0;
  endtask

  task automatic test_reset_chip();
    int  earlier_windows;
    int  value;
    real released;
    real offset;

    if (bound_checks) begin
      // Three departures leave the departure FIFO's read pointer at Gray 00010, so the first stage of the core side's
      // bit 1 synchronizer holds a 1 when rst_n falls, and the bound check sees whether the reset clears it.
      begin_case("rst_n_with_departure_pointer_at_3");
      set_rate(1, 16);
      credit_mode = CREDIT_FULL;
      offer_many(1, 3);
      wait_departures(3, 20000.0);
      #1000.0;
      earlier_windows = windows;
      pin_reset(100.0);
      wait_window(earlier_windows, 8000.0);
      settle("after rst_n with the read pointer at 3");
      clear_drops();
      end_case();

      // The root gate closes 16 core cycles after the last SPI access, so no SRAM clock may rise after 1 us.
      begin_case("sram_clocks_still_when_idle");
      #1000.0;
      core_idle_expected = 1'b1;
      #5000.0;
      core_idle_expected = 1'b0;
      end_case();
    end

    for (int round = 0; round < 2; round++) begin
      begin_case(round == 0 ? "rst_n_minimum_then_read" : "rst_n_minimum_then_write");
      for (int conn = 1; conn <= 4; conn++)
        set_rate(conn, 16 + 16 * conn);
      credit_mode = CREDIT_FULL;
      traffic(1, 4, PICK_RANDOM, 1, 2, 1, 40);
      write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 1);
      #(4000.0 + $urandom_range(8000));
      offset = $urandom_range(19);
      @(posedge fabric_clk);
      #(offset);
      earlier_windows = windows;
      wait (!spi_busy);
      pin_reset(100.0);
      released = $realtime;
      #50.0;
      if (round == 0) begin
        read_register(SPACE_REGISTER, REG_ID, value);
        if (value != 16'h5643)
          fail($sformatf("ID read %04h in the first frame after rst_n", value));
      end else begin
        write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 2);
        irq_enable_model = 2;
      end
      wait_window(earlier_windows, 8000.0);
      if (ready_t - released > 3000.0)
        fail($sformatf("arr_ready rose %0.1f ns after rst_n", ready_t - released));
      check_first_arrival("rst_n");
      expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, irq_enable_model, "IRQ_ENABLE after rst_n");
      for (int conn = 1; conn <= 4; conn++)
        expect_read(SPACE_RATE, conn, 0, "rate after rst_n");
      settle("after rst_n");
      clear_drops();
      irq_enable_model = 3;
      write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 3);
      end_case();
    end

    // An arrival is held at the closed port in round 0, and is taken only once initialization ends, after the first
    // frame has read IRQ_STATUS.
    begin_case("drop_cleared_by_rst_n");
    for (int round = 0; round < 3; round++) begin
      int rises;
      credit_mode = CREDIT_FULL;
      raise_drop(10, "before rst_n");
      earlier_windows = windows;
      wait (!spi_busy);
      fork
        pin_reset(100.0);
        begin
          #1.0;
          if (irq !== 1'b0)
            fail("irq still high 1 ns after rst_n fell");
          rises = irq_rises;
          if (round == 0)
            offer(10);
        end
      join
      #50.0;
      check_interrupt_registers(round, 0, 3, "in the first frames after rst_n");
      wait_window(earlier_windows, 8000.0);
      if (round == 0)
        check_first_arrival("rst_n with DROP set");
      if (irq_rises != rises)
        fail("irq rose after rst_n with IRQ_ENABLE at its reset value");
      settle("after rst_n with DROP set");
      clear_drops();
      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, "IRQ_STATUS after DROP was cleared");
    end
    end_case();

    for (int round = 0; round < 4; round++) begin
      real soft_offset;
      real lock_offset;
      begin_case($sformatf("all_resets_together_%0d", round));
      for (int conn = 1; conn <= 4; conn++)
        set_rate(conn, 16 + 16 * conn);
      credit_mode = CREDIT_RANDOM;
      credit_percent = 30 + $urandom_range(70);
      traffic(1, 4, PICK_RANDOM, 0, 3, 1, 40);
      #(2000.0 + $urandom_range(15000));
      soft_offset = 10 + $urandom_range(300);
      lock_offset = $urandom_range(600);
      note($sformatf("rst_n %0.0f ns and reference stop %0.0f ns after the soft reset write",
                     soft_offset, lock_offset - 300.0));
      fork
        soft_reset();
        begin
          #(3150.0 + soft_offset);
          pin_reset(100.0);
        end
        begin
          #(3150.0 + lock_offset - 300.0);
          lock_loss(3 + round % 2);
        end
      join
      // the PLL is still out of lock here, so the ports must still be closed
      if (reset_wait || !arr_ready)
        begin_core_reset(8000.0);
      wait_ready_stable(20000.0);
      check_first_arrival("all resets together");
      for (int conn = 1; conn <= 4; conn++)
        expect_read(SPACE_RATE, conn, 0, "rate after all resets together");
      expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS after all resets together");
      settle("after all resets");
      end_case();
    end
    for (int round = 0; round < 2; round++) begin
      begin_case(round == 0 ? "lock_loss_during_rst_n_initialization" : "lock_loss_during_soft_reset_initialization");
      for (int conn = 1; conn <= 4; conn++)
        set_rate(conn, 16 + 16 * conn);
      credit_mode = CREDIT_FULL;
      traffic(1, 4, PICK_RANDOM, 1, 2, 1, 40);
      #3000.0;
      @(posedge fabric_clk);
      if (round == 0) begin
        pin_reset(100.0);
        #60.0;
      end else begin
        soft_reset();
        #1000.0;
      end
      lock_loss(3);
      wait_ready_stable(20000.0);
      check_first_arrival("lock loss during initialization");
      settle("lock loss during initialization");
      end_case();
    end

    // A soft reset is landed in the last cycles of the initialization after a lock loss, where the sequencer leaves
    // it for the release of the fabric hold. The reference is restarted so that the edge that samples bit 32 of the
    // soft reset comes the lead before the ports would reopen. With +bound_checks the core reset is checked against
    // the fabric hold and the port pins, which the pins alone cannot show.
    // The lead moves in 1.5 ns steps, about a fifth of a core cycle, across the point where the sequencer stops taking
    // the request in its initialization. Just past it the request waits for the reopening, and the ports take longest
    // to close again.
    begin_case("soft_reset_as_initialization_ends");
    begin
      real stopped;
      real restart;
      real reopen;
      int  merged;
      earlier_windows = windows;
      stop_reference(stopped);
      #850.0;
      restart = $realtime;
      ref_enable = 1'b1;
      wait_window(earlier_windows, 10000.0);
      reopen = ready_t - restart;
      merged = 0;
      for (int step = 0; step < 60; step++) begin
        real lead;
        lead = 30.0 + 1.5 * step;
        earlier_windows = windows;
        stop_reference(stopped);
        fork
          begin
            #100.0;
            soft_reset();
          end
          begin
            #(100.0 + 3150.0 - reopen + lead);
            ref_enable = 1'b1;
          end
        join
        // Ports that opened before the soft reset was seen close again, and the bench then expects a second closure.
        #400.0;
        if (!reset_wait)
          begin_core_reset(8000.0);
        wait_ready_stable(20000.0);
        if (windows == earlier_windows + 1)
          merged++;
        else if (windows != earlier_windows + 2)
          fail($sformatf("%0d port closures for one lock loss and one soft reset", windows - earlier_windows));
      end
      note($sformatf("ports reopen %0.1f ns after the reference restarts, %0d of 60 soft resets kept them closed",
                     reopen, merged));
    end
    end_case();
  endtask

  // SPI
  task automatic test_spi();
    int  value;
    int  rises;
    real latency_min;
    real latency_max;

    begin_case("spi_reads_from_idle");
    for (int conn = 1; conn <= 4; conn++)
      set_rate(conn, 16 + 8 * conn);
    #3000.0;
    check_registers(5);
    for (int conn = 0; conn <= 8; conn++) begin
      #1500.0;
      expect_read(SPACE_RATE, conn, rate[conn], $sformatf("rate of connection %0d from idle", conn));
      #1500.0;
      expect_read(SPACE_QUEUE, conn, 0, $sformatf("queue length of connection %0d from idle", conn));
    end
    end_case();

    begin_case("spi_reads_under_full_load");
    build_backlog(1, 4, 30);
    traffic(1, 4, PICK_LEAST, 0, 0, 2, 60);
    credit_mode = CREDIT_FULL;
    #2000.0;
    for (int round = 0; round < 2; round++) begin
      check_registers(5);
      for (int conn = 1; conn <= 4; conn++) begin
        expect_read(SPACE_RATE, conn, rate[conn], $sformatf("rate of connection %0d under load", conn));
        check_queue_length(conn);
      end
    end
    if ($realtime - last_departure_t > 200.0)
      fail("bench: the link was not loaded during the reads");
    settle("spi load");
    end_case();

    begin_case("rate_clamp");
    for (int index = 0; index < 9; index++) begin
      int written;
      case (index)
        0: written = 1;
        1: written = 15;
        2: written = 16;
        3: written = 17;
        4: written = 16383;
        5: written = 16384;
        6: written = 65535;
        7: written = 0;
        default: written = 200;
      endcase
      set_rate(5, written);
      expect_read(SPACE_RATE, 5, clamp_rate(written), $sformatf("rate written as %0d", written));
    end
    end_case();

    begin_case("above_depth_refused");
    if (depth < 128) begin
      write_register(SPACE_RATE, depth, 100);
      write_register(SPACE_RATE, 127, 100);
      expect_read(SPACE_RATE, depth, 0, "rate at DEPTH");
      expect_read(SPACE_RATE, 127, 0, "rate of connection 127");
      expect_read(SPACE_QUEUE, depth, 0, "queue length at DEPTH");
    end else begin
      note("DEPTH is 128, so every connection number is in range");
    end
    end_case();

    begin_case("short_frames_do_not_write");
    set_rate(5, 100);
    for (int index = 0; index < 7; index++) begin
      int bits;
      case (index)
        0: bits = 31;
        1: bits = 24;
        2: bits = 17;
        3: bits = 16;
        4: bits = 10;
        5: bits = 3;
        default: bits = 1;
      endcase
      spi_frame(1'b1, SPACE_RATE, 5, 300, value, bits);
      expect_read(SPACE_RATE, 5, 100, $sformatf("rate after a write frame cut at bit %0d", bits));
    end
    spi_frame(1'b1, SPACE_REGISTER, REG_IRQ_ENABLE, 0, value, 31);
    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 3, "IRQ_ENABLE after a write frame cut at bit 31");
    end_case();

    begin_case("writes_ignored");
    write_register(SPACE_REGISTER, REG_ID, 16'hFFFF);
    write_register(SPACE_REGISTER, REG_STATUS, 16'hFFFF);
    write_register(SPACE_REGISTER, REG_DEPTH, 16'h0055);
    write_register(SPACE_REGISTER, REG_CTRL, 0);
    write_register(SPACE_REGISTER, REG_REVISION, 16'hFFFE);
    write_register(SPACE_REGISTER, 11, 16'h1234);
    write_register(SPACE_RESERVED, 1, 16'h0055);
    write_register(SPACE_QUEUE, 1, 16'h0005);
    expect_read(SPACE_REGISTER, REG_ID, 16'h5643, "ID after a write");
    expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS after a write");
    expect_read(SPACE_REGISTER, REG_DEPTH, depth, "DEPTH after a write");
    expect_read(SPACE_REGISTER, REG_CTRL, 0, "CTRL");
    expect_read(SPACE_REGISTER, REG_REVISION, 1, "REVISION after a write");
    expect_read(SPACE_REGISTER, 11, 0, "unlisted register after a write");
    expect_read(SPACE_RESERVED, 1, 0, "reserved space after a write");
    expect_read(SPACE_QUEUE, 1, 0, "queue length after a write");
    expect_read(SPACE_RATE, 1, rate[1], "rate of connection 1 after writes elsewhere");
    if (windows != 1)
      fail("a register write started a core reset");
    end_case();

    begin_case("write_clears_drop_count");
    offer_many(6, 3);
    settle("drops");
    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 3, "DROP_COUNT after three discards");
    write_register(SPACE_REGISTER, REG_DROP_COUNT, 16'h1234);
    drops_sure = 0;
    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 0, "DROP_COUNT after a write");
    end_case();

    begin_case("irq_enable_bit_2");
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 16'hFFFF);
    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 7, "IRQ_ENABLE written as 0xffff");
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 4);
    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 4, "IRQ_ENABLE written as 4");
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 16'hFFFB);
    expect_read(SPACE_REGISTER, REG_IRQ_ENABLE, 3, "IRQ_ENABLE written as 0xfffb");
    end_case();

    // The three discards above came with IRQ_ENABLE at its reset value, so DROP is set and irq stayed low.
    begin_case("drop_with_enable_clear");
    if (irq !== 1'b0)
      fail("irq is high after discards with IRQ_ENABLE bit 2 clear");
    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, "IRQ_STATUS after three discards");
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, "IRQ_STATUS after writing 1 to DROP");
    rises = irq_rises;
    offer(6);
    wait_offers();
    #1000.0;
    if (irq_rises != rises)
      fail("irq rose for a discard with IRQ_ENABLE bit 2 clear");
    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, "IRQ_STATUS after a discard with its enable clear");
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 7);
    expect_irq(1'b1, "with DROP set and IRQ_ENABLE 7");
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
    expect_irq(1'b0, "after DROP was cleared");
    end_case();

    // Every discard comes at least a microsecond after the last SPI edge, once the root clock gate has closed.
    begin_case("drop_irq_between_frames");
    latency_min = 1.0e9;
    latency_max = 0.0;
    for (int index = 0; index < 8; index++) begin
      int  id;
      real latency;
      #(1500.0 + 4.7 * index);
      rises = irq_rises;
      id = arrival_count;
      offer(6);
      wait_offers();
      while (irq_rises == rises && $realtime - arrival_time[id] < 2000.0)
        @(negedge fabric_clk);
      if (irq_rises == rises) begin
        fail("irq did not rise for a discard between SPI frames");
      end else begin
        // arrival_time is the falling edge before the transfer
        latency = irq_rise_t - arrival_time[id] - 10.0;
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency < DROP_IRQ_MIN_NS || latency > DROP_IRQ_MAX_NS)
          fail($sformatf("irq rose %0.1f ns after the transfer of a discarded arrival, expected %0.1f to %0.1f ns",
                         latency, DROP_IRQ_MIN_NS, DROP_IRQ_MAX_NS));
        if (spi_active_t > arrival_time[id] - 1000.0)
          fail("bench: an SPI edge came within a microsecond of the discard");
      end
      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, "IRQ_STATUS after a discard between frames");
      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
      expect_irq(1'b0, "after DROP was cleared");
    end
    if (latency_max > 0.0)
      note($sformatf("irq rose %0.1f to %0.1f ns after the transfers", latency_min, latency_max));
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 3);
    end_case();

    begin_case("sec_ded_counters_and_w1c");
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 1);
    expect_read(SPACE_REGISTER, REG_ERR_INJECT, 1, "ERR_INJECT read back");
    offer(1);
    settle("single error");
    expect_read(SPACE_REGISTER, REG_SEC_COUNT, 1, "SEC_COUNT after one corrected descriptor");
    write_register(SPACE_REGISTER, REG_SEC_COUNT, 0);
    expect_read(SPACE_REGISTER, REG_SEC_COUNT, 0, "SEC_COUNT after a write");
    expect_irq(1'b0, "with no double error");
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 5);
    offer(1, -1, 1'b1);
    settle("double error");
    expect_read(SPACE_REGISTER, REG_DED_COUNT, 1, "DED_COUNT after one double error");
    expect_irq_status(1, "IRQ_STATUS after a double error");
    expect_irq(1'b1, "after a double error with the interrupt enabled");
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 0);
    expect_irq(1'b0, "with IRQ_ENABLE 0");
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 1);
    expect_irq(1'b1, "with IRQ_ENABLE 1");
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 2);
    expect_irq_status(1, "IRQ_STATUS after writing 1 to the other bit");
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 1);
    expect_irq_status(0, "IRQ_STATUS after writing 1 to clear");
    expect_irq(1'b0, "after IRQ_STATUS was cleared");
    write_register(SPACE_REGISTER, REG_DED_COUNT, 16'hFFFF);
    expect_read(SPACE_REGISTER, REG_DED_COUNT, 0, "DED_COUNT after a write");
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 3);
    end_case();

    begin_case("err_inject_read_write");
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 16'h000C);
    expect_read(SPACE_REGISTER, REG_ERR_INJECT, 16'h000C, "ERR_INJECT with no target");
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 0);
    expect_read(SPACE_REGISTER, REG_ERR_INJECT, 0, "ERR_INJECT cleared");
    end_case();
  endtask

  // ERROR INJECTION
  task automatic read_counter(int address, output int value);
    read_register(SPACE_REGISTER, address, value);
  endtask

  task automatic wait_irq(real limit_ns);
    real start;
    start = $realtime;
    while (!irq && $realtime - start < limit_ns)
      #20.0;
    if (!irq)
      fail("irq did not rise");
  endtask

  // Connection 2 fills the departure FIFO with credit low, so that no pop frees a buffer while conn 1 is loaded.
  task automatic hold_departures();
    credit_mode = CREDIT_NONE;
    offer_many(2, credit_most() + 24);
    wait_offers();
    spend_credit();
    #(10.0 * SLOT_NS);
  endtask

  task automatic halt_and_recover(string what, bit clear_together);
    int count;
    int value;
    int earlier_windows;
    halt_allowed = 1'b1;
    credit_mode = CREDIT_FULL;
    wait_irq(20000.0);
    #3000.0;
    read_register(SPACE_REGISTER, REG_STATUS, value);
    if (value != 7)
      fail($sformatf("%s: STATUS reads %0d, expected INIT_DONE, HALTED and PLL_LOCK", what, value));
    expect_irq_status(3, $sformatf("%s: IRQ_STATUS", what));
    count = departure_count;
    for (int index = 0; index < 30; index++)
      offer(3, MAY_DROP);
    #10000.0;
    if (departure_count != count)
      fail($sformatf("%s: %0d cells departed while halted", what, departure_count - count));
    if (offers.size() == 0)
      fail($sformatf("%s: arrivals still taken 10 us after the halt", what));
    earlier_windows = windows;
    soft_reset();
    wait_window(earlier_windows, 8000.0);
    halt_allowed = 1'b0;
    wait_offers();
    expect_read(SPACE_REGISTER, REG_STATUS, 5, $sformatf("%s: STATUS after the soft reset", what));

    // DROP beside DOUBLE_ERROR and HALT, cleared apart from them
    offer(10);
    wait_offers();
    #1000.0;
    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 7, $sformatf("%s: IRQ_STATUS after a discard", what));
    if (clear_together) begin
      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 3, $sformatf("%s: IRQ_STATUS after writing 1 to DROP", what));
      offer(10);
      wait_offers();
      #1000.0;
      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 7, $sformatf("%s: IRQ_STATUS after another discard", what));
      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 3);
      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4,
                  $sformatf("%s: IRQ_STATUS after writing 1 to DOUBLE_ERROR and HALT", what));
    end else begin
      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 1);
      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 6, $sformatf("%s: IRQ_STATUS after writing 1 to DOUBLE_ERROR", what));
      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 2);
      expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, $sformatf("%s: IRQ_STATUS after writing 1 to HALT", what));
    end
    expect_irq(1'b0, $sformatf("%s: after IRQ_STATUS was cleared", what));
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, $sformatf("%s: IRQ_STATUS after writing 1 to DROP", what));
    offer_many(3, 10);
    settle($sformatf("%s: after the soft reset", what));
  endtask

  // Three bits of a stored rate codeword are flipped in the macro model, which ERR_INJECT cannot do. The word is
  // {parity [21], check [20:16], data [15:0]}, and data bit i sits at the i-th code position that is not a power of 2.
  task automatic upset_rate_word(int conn, logic [21:0] flip);
    int done;
    done = rate_upsets_done;
    rate_upset_address = conn;
    rate_upset_flip = flip;
    rate_upset_go = 1'b1;
    #1.0;
    rate_upset_go = 1'b0;
    if (rate_upsets_done != done + 1)
      fail("bench: the rate word upset was not applied");
  endtask

  task automatic expect_counter_rise(int address, int start, int low, int high, string what);
    int value;
    read_counter(address, value);
    if (value - start < low || value - start > high)
      fail($sformatf("%s rose by %0d, expected %0d to %0d", what, value - start, low, high));
  endtask

  task automatic test_ecc();
    int sec_start;
    int ded_start;
    int earlier_windows;

    for (int conn = 1; conn <= 3; conn++)
      set_rate(conn, 16);

    begin_case("descriptor_single_error");
    credit_mode = CREDIT_FULL;
    read_counter(REG_SEC_COUNT, sec_start);
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 1);
    offer_many(1, 4);
    settle("descriptor single");
    expect_counter_rise(REG_SEC_COUNT, sec_start, 1, 1, "SEC_COUNT");
    expect_read(SPACE_REGISTER, REG_ERR_INJECT, 0, "ERR_INJECT after its write");
    expect_irq(1'b0, "after a single error");
    end_case();

    begin_case("descriptor_double_error");
    read_counter(REG_DED_COUNT, ded_start);
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 5);
    offer(1, -1, 1'b1);
    offer_many(1, 20);
    settle("descriptor double");
    expect_counter_rise(REG_DED_COUNT, ded_start, 1, 1, "DED_COUNT");
    expect_irq_status(1, "IRQ_STATUS after a descriptor double error");
    expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS after a descriptor double error");
    expect_irq(1'b1, "after a double error");
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 1);
    expect_irq(1'b0, "after IRQ_STATUS was cleared");
    end_case();

    begin_case("link_single_error");
    read_counter(REG_SEC_COUNT, sec_start);
    hold_departures();
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 9);
    offer_many(1, 3);
    wait_offers();
    #1000.0;
    settle("link single");
    expect_counter_rise(REG_SEC_COUNT, sec_start, 1, 1, "SEC_COUNT");
    expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS after a link single error");
    end_case();

    begin_case("link_double_error_halts");
    read_counter(REG_DED_COUNT, ded_start);
    hold_departures();
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 13);
    offer_many(1, 3);
    wait_offers();
    #1000.0;
    halt_and_recover("link double", 1'b1);
    expect_counter_rise(REG_DED_COUNT, ded_start, 1, 1, "DED_COUNT");
    end_case();

    begin_case("state_single_error");
    read_counter(REG_SEC_COUNT, sec_start);
    credit_mode = CREDIT_FULL;
    #2000.0;
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 2);
    offer(1);
    settle("state single");
    // The sweep may read the word once more before the departure rewrites it.
    expect_counter_rise(REG_SEC_COUNT, sec_start, 1, 2, "SEC_COUNT");
    expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS after a state single error");
    end_case();

    begin_case("state_double_error_halts");
    read_counter(REG_DED_COUNT, ded_start);
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 6);
    offer(1, MAY_DROP);
    halt_and_recover("state double", 1'b0);
    expect_counter_rise(REG_DED_COUNT, ded_start, 1, 2, "DED_COUNT");
    end_case();
  endtask

  task automatic test_ecc_rate();
    int sec_start;
    int ded_start;
    int value;

    credit_mode = CREDIT_FULL;

    begin_case("rate_single_error_scrubbed");
    read_counter(REG_SEC_COUNT, sec_start);
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 3);
    set_rate(4, 32);
    for (int index = 0; index < 4; index++) begin
      offer(4);
      wait_offers();
      #3000.0;
    end
    settle("rate single");
    expect_counter_rise(REG_SEC_COUNT, sec_start, 1, 1, "SEC_COUNT after four arrivals");
    expect_read(SPACE_RATE, 4, 32, "rate of connection 4 after correction");
    expect_counter_rise(REG_SEC_COUNT, sec_start, 1, 1, "SEC_COUNT after the scrub");
    end_case();

    begin_case("rate_double_error");
    read_counter(REG_DED_COUNT, ded_start);
    write_register(SPACE_REGISTER, REG_ERR_INJECT, 7);
    set_rate(5, 48);
    rate[5] = 16383;
    expect_read(SPACE_RATE, 5, 16383, "rate with a double error");
    expect_counter_rise(REG_DED_COUNT, ded_start, 1, 1, "DED_COUNT after reading the rate");
    expect_irq_status(1, "IRQ_STATUS after a rate double error");
    expect_irq(1'b1, "after a rate double error");
    offer_many(5, 3);
    settle("rate double");
    expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS after a rate double error");
    expect_read(SPACE_RATE, 5, 16383, "rate with a double error, again");
    set_rate(5, 48);
    read_counter(REG_DED_COUNT, ded_start);
    expect_read(SPACE_RATE, 5, 48, "rate rewritten after a double error");
    expect_counter_rise(REG_DED_COUNT, ded_start, 0, 0, "DED_COUNT after the rewrite");
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 1);
    end_case();

    if (bound_checks) begin
      // Data bits 0 and 1 (positions 3 and 5) and check bit 4 (position 16) give syndrome 22, past position 21.
      begin_case("rate_triple_error_past_last_position");
      set_rate(7, 80);
      #1000.0;
      read_counter(REG_SEC_COUNT, sec_start);
      read_counter(REG_DED_COUNT, ded_start);
      upset_rate_word(7, 22'h100003);
      rate[7] = 16383;
      expect_read(SPACE_RATE, 7, 16383, "rate with a triple error past the last position");
      expect_counter_rise(REG_DED_COUNT, ded_start, 1, 1, "DED_COUNT after reading a triple error");
      expect_counter_rise(REG_SEC_COUNT, sec_start, 0, 0, "SEC_COUNT after reading a triple error");
      expect_irq_status(1, "IRQ_STATUS after a rate triple error");
      expect_irq(1'b1, "after a rate triple error");
      offer_many(7, 3);
      settle("rate triple error");
      expect_read(SPACE_RATE, 7, 16383, "rate with a triple error after traffic, since it is not written back");
      expect_counter_rise(REG_SEC_COUNT, sec_start, 0, 0, "SEC_COUNT after traffic on a triple error");
      set_rate(7, 80);
      read_counter(REG_DED_COUNT, ded_start);
      expect_read(SPACE_RATE, 7, 80, "rate rewritten after a triple error");
      expect_counter_rise(REG_DED_COUNT, ded_start, 0, 0, "DED_COUNT after the rewrite");
      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 1);
      expect_irq(1'b0, "after IRQ_STATUS was cleared");
      end_case();

      // Data bits 0, 1 and 3 (positions 3, 5 and 7) give syndrome 1, the position of check bit 0. The code takes it
      // for a single error in that check bit, so the data keeps all three flips and reads 80 ^ 11 = 91.
      begin_case("rate_triple_error_aliased_to_single");
      read_counter(REG_SEC_COUNT, sec_start);
      read_counter(REG_DED_COUNT, ded_start);
      upset_rate_word(7, 22'h00000B);
      rate[7] = 91;
      expect_read(SPACE_RATE, 7, 91, "rate with a triple error that aliases to check bit 0");
      expect_counter_rise(REG_SEC_COUNT, sec_start, 1, 1, "SEC_COUNT after reading an aliased triple error");
      expect_counter_rise(REG_DED_COUNT, ded_start, 0, 0, "DED_COUNT after reading an aliased triple error");
      expect_irq_status(0, "IRQ_STATUS after an aliased triple error");
      set_rate(7, 80);
      end_case();
    end

    begin_case("rate_write_back_against_spi_write");
    for (int step = 0; step < 20; step++) begin
      real offset;
      offset = -260.0 + 17.0 * step;
      write_register(SPACE_REGISTER, REG_ERR_INJECT, 3);
      set_rate(6, 64);
      fork
        set_rate(6, 100 + step);
        begin
          #(3150.0 + offset);
          offer(6);
        end
      join
      expect_read(SPACE_RATE, 6, 100 + step, $sformatf("rate written %0.0f ns against a pending write-back", offset));
    end
    settle("write-back race");
    end_case();
  endtask

  // LIMITS
  task automatic test_limits();
    int total;
    int sum;
    int value;
    int aligned;
    int gaps [6];

    for (int conn = 1; conn <= 4; conn++)
      set_rate(conn, 16);

    // No credit has been given since rst_n, so the departure FIFO fills with 16 cells and 24 stay queued. Each
    // single credit then lets one cell depart and one pop refill the FIFO.
    begin_case("single_credit_refills_departure_fifo");
    credit_mode = CREDIT_NONE;
    offer_many(1, 40);
    wait_offers();
    #(40.0 * SLOT_NS);
    expect_read(SPACE_QUEUE, 1, 24, "queue length of connection 1 with the departure FIFO full");
    for (int round = 0; round < 2; round++) begin
      total = departure_count;
      grants = 1;
      #(100.0 * SLOT_NS);
      if (departure_count != total + 1)
        fail($sformatf("%0d departures for one credit", departure_count - total));
      expect_read(SPACE_QUEUE, 1, 23 - round, $sformatf("queue length of connection 1 after single credit %0d", round + 1));
    end
    grants = 38;
    wait_departures(38, 20000.0);
    #2000.0;
    end_case();

    begin_case("free_list_empty");
    credit_mode = CREDIT_NONE;
    total = 2048 + 16 + 120;
    for (int index = 0; index < total; index++)
      offer(1 + index % 4, index < 2056 ? DELIVER : index < 2072 ? MAY_DROP : MUST_DROP);
    wait_offers();
    #2000.0;
    sum = 0;
    for (int conn = 1; conn <= 4; conn++) begin
      read_register(SPACE_QUEUE, conn, value);
      sum += value;
    end
    note($sformatf("queues hold %0d cells with every buffer taken", sum));
    if (sum != 2048)
      fail($sformatf("queues hold %0d cells with the free list empty, expected 2048", sum));
    end_case();

    // The departure for a single credit is followed by a pop, which frees one buffer for the next arrival.
    begin_case("single_credit_frees_a_buffer");
    read_register(SPACE_REGISTER, REG_DROP_COUNT, value);
    grants = 1;
    #(100.0 * SLOT_NS);
    offer(1, DELIVER);
    wait_offers();
    #2000.0;
    expect_read(SPACE_REGISTER, REG_DROP_COUNT, value, "DROP_COUNT after an arrival to the buffer freed by one credit");
    end_case();

    begin_case("freed_buffer_to_arrival");
    buffers_uncertain = 1'b1;
    credit_mode = CREDIT_RANDOM;
    credit_percent = 35;
    traffic(1, 4, PICK_RANDOM, 0, 0, 2, 4000);
    #(300.0 * SLOT_NS);
    stop_traffic();
    buffers_uncertain = 1'b0;
    settle("free list");
    for (int conn = 1; conn <= 4; conn++)
      expect_read(SPACE_QUEUE, conn, 0, "queue length after the drain");
    end_case();

    begin_case("disabled_connection_discards");
    offer_many(10, 5);
    settle("disabled connection");
    end_case();

    begin_case("connections_above_depth");
    if (depth < 128) begin
      set_rate(depth, 16);
      set_rate(127, 16);
      offer_many(depth, 3);
      offer_many(127, 3);
      offer_many(1, 3);
      settle("above DEPTH");
      expect_read(SPACE_RATE, depth, 0, "rate at DEPTH");
      expect_read(SPACE_QUEUE, 127, 0, "queue length of connection 127");
    end else begin
      note("DEPTH is 128, so no connection number is above it");
    end
    end_case();

    // Connection 10 is offered in every fabric cycle, so one arrival is discarded in every slot and DROP is set
    // again within a slot of each clear. Clears are swept across the slot. A clear in the cycle of a discard leaves
    // irq high throughout, and any other leaves it low for one to four core cycles.
    begin_case("drop_clear_meets_discard");
    clear_drops();
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
    write_register(SPACE_REGISTER, REG_IRQ_ENABLE, 7);
    expect_irq(1'b0, "before the discards");
    traffic(10, 10, PICK_LEAST, 0, 0, 2, 1 << 20);
    #2000.0;
    if (irq !== 1'b1)
      fail("irq is low with a discard in every slot and IRQ_ENABLE 7");
    aligned = 0;
    for (int length = 0; length < 6; length++)
      gaps[length] = 0;
    for (int step = 0; step < 30; step++) begin
      int falls;
      int length;
      @(posedge ref_clk);
      #(1.3 * step);
      if (irq !== 1'b1)
        fail("irq low before a clear of DROP among discards");
      falls = irq_falls;
      write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
      #(2.0 * SLOT_NS);
      if (irq !== 1'b1) begin
        fail("irq low two slots after a clear of DROP among discards");
      end else if (irq_falls == falls) begin
        aligned++;
      end else if (irq_falls != falls + 1 || irq_rise_t < irq_fall_t) begin
        fail($sformatf("irq fell %0d times for one clear of DROP among discards", irq_falls - falls));
      end else begin
        length = int'((irq_rise_t - irq_fall_t) / CORE_NS);
        gaps[length > 5 ? 5 : length]++;
        if (length > 4)
          fail($sformatf("irq low for %0d core cycles after a clear of DROP, so a discard was lost to the clear", length));
      end
    end
    note($sformatf("%0d of 30 clears met a discard in their cycle, irq low for 1 to 4 core cycles after %0d, %0d, %0d and %0d",
                   aligned, gaps[1], gaps[2], gaps[3], gaps[4]));
    if (aligned == 0)
      fail("no clear of DROP left irq high, so none met a discard in its cycle");
    end_case();

    // DROP_COUNT saturates after 65,535 discards of the same stream, and DROP is still set by the next one.
    begin_case("drop_with_drop_count_saturated");
    while (pending[10].size() < 65600)
      @(negedge fabric_clk);
    #1000.0;
    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 16'hFFFF, "DROP_COUNT after 65,600 discards");
    stop_traffic();
    #1000.0;
    write_register(SPACE_REGISTER, REG_IRQ_STATUS, 4);
    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 0, "IRQ_STATUS after the discards stopped and DROP was cleared");
    expect_irq(1'b0, "after the discards stopped and DROP was cleared");
    offer(10);
    wait_offers();
    #1000.0;
    expect_read(SPACE_REGISTER, REG_IRQ_STATUS, 4, "IRQ_STATUS after a discard with DROP_COUNT saturated");
    expect_irq(1'b1, "after a discard with DROP_COUNT saturated");
    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 16'hFFFF, "DROP_COUNT saturated after one more discard");
    settle("saturated DROP_COUNT");
    clear_drops();
    expect_read(SPACE_REGISTER, REG_DROP_COUNT, 0, "DROP_COUNT after a write");
    lower_drop("with DROP_COUNT cleared");
    end_case();
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    int conns [10];
    int steps;

    for (int index = 0; index < 10; index++) begin
      conns[index] = $urandom_range(depth - 1);
      set_rate(conns[index], $urandom_range(3) == 0 ? $urandom_range(16383) : 16 + $urandom_range(300));
    end
    generate_conns.delete();
    for (int index = 0; index < 10; index++)
      generate_conns.push_back(conns[index]);
    generate_pick = PICK_RANDOM;
    generate_cap = 200;
    generate_on = 1'b1;

    begin_case("random_traffic");
    fork
      begin
        for (int phase = 0; phase < 12; phase++) begin
          credit_mode = $urandom_range(3);
          credit_percent = 20 + $urandom_range(80);
          loop_latency_min = 1;
          loop_latency_max = 1 + $urandom_range(20);
          if (credit_mode == CREDIT_LOOP)
            grants = 1 + $urandom_range(8);
          generate_gap = $urandom_range(3);
          generate_jitter = $urandom_range(6);
          generate_depth = 1 + $urandom_range(1);
          #(8000.0 + $urandom_range(8000));
        end
      end
      begin
        for (int index = 0; index < 16; index++) begin
          int conn;
          conn = conns[$urandom_range(9)];
          case ($urandom_range(3))
            0: set_rate(conn, $urandom_range(4) == 0 ? 0 : $urandom_range(2000));
            1: expect_read(SPACE_RATE, conn, rate[conn], "rate during traffic");
            2: check_queue_length(conn);
            default: expect_read(SPACE_REGISTER, REG_STATUS, 5, "STATUS during traffic");
          endcase
          #($urandom_range(4000));
        end
      end
    join
    // every connection gets a rate again so that the drain ends
    for (int index = 0; index < 10; index++)
      if (rate[conns[index]] == 0)
        set_rate(conns[index], 16 + $urandom_range(100));
    settle("random traffic");
    for (int index = 0; index < 10; index++)
      check_queue_length(conns[index]);
    end_case();
  endtask

  // TEST MODE
  task automatic test_bypass();
    real start;
    real spacing;

    begin_case("bypass_stream");
    for (int conn = 1; conn <= 4; conn++)
      set_rate(conn, 16 * conn);
    credit_mode = CREDIT_FULL;
    for (int index = 0; index < 16; index++)
      offer(1 + index % 4);
    settle("bypass stream");
    end_case();

    // a lone backlogged connection leaves once per slot of five fabric_clk cycles
    begin_case("bypass_slot_rate");
    build_backlog(2, 2, 40);
    stop_traffic();
    credit_mode = CREDIT_FULL;
    wait_departures(24, 20000.0);
    start = last_departure_t;
    wait_departures(10, 20000.0);
    spacing = (last_departure_t - start) / 10.0;
    note($sformatf("departures every %0.1f ns", spacing));
    if (spacing < 99.0 || spacing > 101.0)
      fail($sformatf("departures every %0.1f ns in test mode, expected 100 ns", spacing));
    settle("bypass backlog");
    end_case();
  endtask

  // MAIN
  initial begin
    for (int conn = 0; conn < 128; conn++) begin
      rate[conn] = 0;
      rate_before[conn] = 0;
      rate_next[conn] = 0;
      rate_pending[conn] = 1'b0;
      rate_change_t[conn] = -1.0e9;
      offered[conn] = 0;
      departed[conn] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    bound_checks = $test$plusargs("bound_checks");
    void'($urandom(seed));
    $display("test %s, seed %0d", test_name, seed);
    // Test mode runs the core on fabric_clk, so initialization takes 256 of its cycles.
    if (test_name == "bypass") begin
      test_mode = 1'b1;
      desc_mask = 20'hF0000;
      ready_limit_ns = 256.0 * 20.0 + 1000.0;
    end
    lock_edge_watch = test_name == "reset_lock" || test_name == "reset_chip";
    case (test_name)
      "workload", "shares": watchdog_ns = 2.0e6;
      "limits":             watchdog_ns = 4.0e6;
      default:              watchdog_ns = 1.5e6;
    endcase

    power_up();
    if (bound_checks) begin
      $display("bound checks: %0d synchronizer second stages, %0d SRAMs, %0d rate memory upset", synchronizer_checks,
               sram_checks, rate_upsets_bound);
      $display("bound checks: %0d core reset probes, %0d fabric hold probe, %0d core clock probe", core_reset_probes,
               hold_probes, core_clock_probes);
      $display("bound checks: %0d arrival take probes, %0d rate write probe", take_probes, rate_write_probes);
      if (synchronizer_checks == 0 || sram_checks != 10 || rate_upsets_bound != 1 || core_reset_probes == 0 ||
          hold_probes != 1 || core_clock_probes != 1 || take_probes != 5 || rate_write_probes != 1)
        fail("bench: +bound_checks without the modules of tb/vcs_checks.sv bound into the design");
    end
    case (test_name)
      "workload":   test_workload();
      "shares":     test_shares();
      "collisions": test_collisions();
      "reset_core": test_reset_core();
      "reset_lock": test_reset_lock();
      "reset_chip": test_reset_chip();
      "spi":        test_spi();
      "ecc": begin
        test_ecc();
        test_ecc_rate();
      end
      "limits":     test_limits();
      "random":     test_random();
      "bypass":     test_bypass();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
