// Sorted list of connection stamps with the earliest stamp at entry 0.
module sorter #(
  parameter int DEPTH = 128
) (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         test_mode,
  input  wire         pop,
  input  wire         load,
  input  wire  [15:0] load_stamp,
  input  wire  [6:0]  load_conn,
  output logic        head_valid,
  output logic [15:0] head_stamp,
  output logic [6:0]  head_conn
);

  localparam int GROUPS = (DEPTH + 7) / 8;
  localparam int COPIES = (DEPTH + 31) / 32;

  logic                    insert;           // broadcast register loaded in the last cycle
  logic [COPIES-1:0][15:0] broadcast_stamp;
  logic [COPIES-1:0][6:0]  broadcast_conn;

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][15:0]  stamp;
  logic [DEPTH-1:0][6:0]   conn;

  logic [DEPTH-1:0]        ahead;            // entry leaves before the broadcast stamp
  logic [DEPTH-1:0]        take_new;
  logic [DEPTH-1:0]        take_previous;
  logic [GROUPS-1:0]       group_enable;
  logic [GROUPS-1:0]       group_clock;

  // BROADCAST REGISTER
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      insert <= 1'b0;
    end else begin
      insert <= load;
    end
  end

  // One copy with its own clock gate serves every 32 entries, which keeps the broadcast tree
  // shallow. The separate gates also stop synthesis from merging the copies.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_broadcast
    logic        copy_clock;
    logic [15:0] copy_stamp;
    logic [6:0]  copy_conn;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clock (copy_clock)
    );

    always_ff @(posedge copy_clock or negedge reset_n) begin
      if (!reset_n) begin
        copy_stamp <= '0;
        copy_conn <= '0;
      end else begin
        copy_stamp <= load_stamp;
        copy_conn <= load_conn;
      end
    end

    assign broadcast_stamp[copy] = copy_stamp;
    assign broadcast_conn[copy] = copy_conn;
  end

  // PARALLEL COMPARE
  // An entry stays ahead unless the broadcast stamp is earlier, so equal stamps keep their order.
  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      ahead[index] = valid[index] && 16'(broadcast_stamp[index/32] - stamp[index]) < 16'h8000;
    end
  end

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (index == 0) begin
        take_new[index] = insert && !ahead[index];
        take_previous[index] = 1'b0;
      end else begin
        take_new[index] = insert && !ahead[index] && ahead[index-1];
        take_previous[index] = insert && !ahead[index] && !ahead[index-1];
      end
    end
  end

  // GROUP CLOCK GATES
  // A group can change on a pop only if its first entry is valid, and on an insert only if the entry before it is.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    if (group == 0) begin : g_first
      assign group_enable[group] = (pop && valid[0]) || insert;
    end else begin : g_other
      assign group_enable[group] = (pop && valid[group*8]) || (insert && valid[group*8-1]);
    end

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (group_enable[group]),
      .test_enable (test_mode),
      .gated_clock (group_clock[group])
    );
  end

  // ENTRIES
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        next_valid;
    logic [15:0] next_stamp;
    logic [6:0]  next_conn;
    logic        previous_valid;
    logic [15:0] previous_stamp;
    logic [6:0]  previous_conn;
    logic        entry_valid;
    logic [15:0] entry_stamp;
    logic [6:0]  entry_conn;
    logic        select_next;
    logic        select_new;
    logic        select_previous;
    logic        select_hold;
    logic [23:0] chosen;

    if (index == DEPTH - 1) begin : g_last
      assign next_valid = 1'b0;
      assign next_stamp = '0;
      assign next_conn = '0;
    end else begin : g_inner
      assign next_valid = valid[index+1];
      assign next_stamp = stamp[index+1];
      assign next_conn = conn[index+1];
    end

    if (index == 0) begin : g_head
      assign previous_valid = 1'b0;
      assign previous_stamp = '0;
      assign previous_conn = '0;
    end else begin : g_tail
      assign previous_valid = valid[index-1];
      assign previous_stamp = stamp[index-1];
      assign previous_conn = conn[index-1];
    end

    // 4:1 choice
    assign select_next = pop;
    assign select_new = !pop && take_new[index];
    assign select_previous = !pop && take_previous[index];
    assign select_hold = !pop && !take_new[index] && !take_previous[index];

    assign chosen = ({24{select_next}} & {next_valid, next_stamp, next_conn})
                  | ({24{select_new}} & {1'b1, broadcast_stamp[index/32], broadcast_conn[index/32]})
                  | ({24{select_previous}} & {previous_valid, previous_stamp, previous_conn})
                  | ({24{select_hold}} & {entry_valid, entry_stamp, entry_conn});

    always_ff @(posedge group_clock[index/8] or negedge reset_n) begin
      if (!reset_n) begin
        entry_valid <= 1'b0;
        entry_stamp <= '0;
        entry_conn <= '0;
      end else begin
        entry_valid <= chosen[23];
        entry_stamp <= chosen[22:7];
        entry_conn <= chosen[6:0];
      end
    end

    assign valid[index] = entry_valid;
    assign stamp[index] = entry_stamp;
    assign conn[index] = entry_conn;
  end

  // HEAD
  assign head_valid = valid[0];
  assign head_stamp = stamp[0];
  assign head_conn = conn[0];

endmodule
