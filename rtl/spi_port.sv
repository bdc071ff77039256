// SPI slave, request crossing into the core and the register file.
module spi_port #(
  parameter int DEPTH = 128
) (
  input  wire         spi_clock,
  input  wire         spi_rst_n,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  input  wire         core_clock,
  input  wire         core_free_clock,
  input  wire         core_por_rst_n,
  input  wire         core_rst_n,
  input  wire         core_in_reset,
  input  wire         init_done,
  input  wire         halted,
  input  wire         lock_synced,
  output logic        spi_request,
  output logic        spi_write,
  output logic [1:0]  spi_space,
  output logic [6:0]  spi_address,
  output logic [15:0] spi_wdata,
  input  wire         spi_done,
  input  wire  [15:0] spi_rdata,
  output wire  [1:0]  inject_target,
  output wire         inject_double,
  output wire         inject_link,
  input  wire         inject_done,
  input  wire  [2:0]  sec_increment,
  input  wire  [2:0]  ded_increment,
  input  wire         drop_event,
  input  wire         double_error_event,
  input  wire         halt_event,
  output logic        soft_reset_request,
  output wire         spi_pending,
  output logic        irq
);

  localparam logic [6:0] ID_ADDRESS         = 7'h00;
  localparam logic [6:0] CTRL_ADDRESS       = 7'h01;
  localparam logic [6:0] STATUS_ADDRESS     = 7'h02;
  localparam logic [6:0] IRQ_STATUS_ADDRESS = 7'h03;
  localparam logic [6:0] IRQ_ENABLE_ADDRESS = 7'h04;
  localparam logic [6:0] SEC_COUNT_ADDRESS  = 7'h05;
  localparam logic [6:0] DED_COUNT_ADDRESS  = 7'h06;
  localparam logic [6:0] DROP_COUNT_ADDRESS = 7'h07;
  localparam logic [6:0] DEPTH_ADDRESS      = 7'h08;
  localparam logic [6:0] INJECT_ADDRESS     = 7'h09;
  localparam logic [6:0] REVISION_ADDRESS   = 7'h0A;
  localparam logic [15:0] ID_VALUE          = 16'h5643;
  localparam logic [15:0] REVISION_VALUE    = 16'h0001;

  wire         frame_rst_n;
  logic [5:0]  bit_count;        // bits sampled in this frame
  logic [14:0] frame_shift;
  logic        request_toggle;
  logic        request_write;
  logic [1:0]  request_space;
  logic [6:0]  request_address;
  logic [15:0] request_wdata;
  logic [15:0] read_shift;
  wire         toggle_synced;
  logic        toggle_served;
  logic        accept;
  logic        in_range;
  logic        memory_access;
  logic        slot_load;
  logic        read_owner;       // the waiting memory read belongs to the newest frame
  logic [15:0] read_data;
  logic [15:0] register_value;
  logic [15:0] rate_value;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [15:0] sec_count;
  logic [15:0] ded_count;
  logic [15:0] drop_count;
  logic [3:0]  error_inject;

  function automatic logic [15:0] saturating_sum(input logic [15:0] count, input logic clear, input logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, clear ? 16'd0 : count} + {14'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  function automatic logic register_write(input logic [6:0] address);
    return accept && request_space == 2'd0 && request_write && request_address == address;
  endfunction

  // SPI FRAME
  // The bit counter is held in reset while spi_cs_n is high, because spi_sck runs only inside a frame.
  assign frame_rst_n = spi_rst_n && !spi_cs_n;

  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      frame_shift <= '0;
    end else begin
      bit_count <= bit_count + {5'd0, !bit_count[5]};
      frame_shift <= {frame_shift[13:0], spi_mosi};
    end
  end

  // REQUEST TOGGLE AND FIELDS
  // A read toggles when bit 10 is sampled and a write when bit 32 is, and the fields stay put until the next frame.
  always_ff @(posedge spi_clock or negedge spi_rst_n) begin
    if (!spi_rst_n) begin
      request_toggle <= 1'b0;
      request_write <= 1'b0;
      request_space <= '0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (bit_count == 6'd9) begin
      request_toggle <= request_toggle ^ !frame_shift[8];
      request_write <= frame_shift[8];
      request_space <= frame_shift[7:6];
      request_address <= {frame_shift[5:0], spi_mosi};
    end else if (bit_count == 6'd31 && request_write) begin
      request_toggle <= !request_toggle;
      request_wdata <= {frame_shift[14:0], spi_mosi};
    end
  end

  // READ DATA OUT
  // MISO is launched by the rising edge that samples the previous bit, because a falling-edge launch leaves
  // nothing of the 50 ns output budget. The core's read data is loaded at the edge that samples bit 16.
  always_ff @(posedge spi_clock or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      read_shift <= '0;
    end else if (bit_count == 6'd15) begin
      read_shift <= request_write ? 16'd0 : read_data;
    end else begin
      read_shift <= {read_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = read_shift[15];

  // REQUEST INTO THE CORE
  synchronizer u_request_sync (
    .clock    (core_free_clock),
    .reset_n  (core_por_rst_n),
    .data_in  (request_toggle),
    .data_out (toggle_synced)
  );

  assign accept = toggle_synced != toggle_served;
  assign spi_pending = accept;

  always_ff @(posedge core_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      toggle_served <= 1'b0;
    end else begin
      toggle_served <= toggle_synced;
    end
  end

  // MEMORY REQUEST
  // A read accepted during a core reset reads 0 and never reaches the core, so read_data takes a memory result only
  // within a few cycles of the accept. Every other memory access is held in the slot until done.
  assign in_range = {1'b0, request_address} < 8'(DEPTH);
  assign memory_access = accept && in_range && (request_space == 2'd1 || (request_space == 2'd2 && !request_write))
                       && (request_write || !core_in_reset);
  assign slot_load = memory_access && (!spi_request || spi_done);

  always_comb begin
    if (request_wdata[15:14] != 2'd0) begin
      rate_value = 16'd16383;
    end else if (request_wdata[13:4] == 10'd0 && request_wdata[3:0] != 4'd0) begin
      rate_value = 16'd16;
    end else begin
      rate_value = request_wdata;
    end
  end

  always_ff @(posedge core_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      spi_request <= 1'b0;
      spi_write <= 1'b0;
      spi_space <= '0;
      spi_address <= '0;
      spi_wdata <= '0;
    end else if (slot_load) begin
      spi_request <= 1'b1;
      spi_write <= request_write;
      spi_space <= request_space;
      spi_address <= request_address;
      spi_wdata <= rate_value;
    end else if (spi_done) begin
      spi_request <= 1'b0;
    end
  end

  // READ DATA
  always_comb begin
    case (request_address)
      ID_ADDRESS:         register_value = ID_VALUE;
      STATUS_ADDRESS:     register_value = {13'd0, lock_synced, halted, init_done};
      IRQ_STATUS_ADDRESS: register_value = {13'd0, irq_status};
      IRQ_ENABLE_ADDRESS: register_value = {13'd0, irq_enable};
      SEC_COUNT_ADDRESS:  register_value = sec_count;
      DED_COUNT_ADDRESS:  register_value = ded_count;
      DROP_COUNT_ADDRESS: register_value = drop_count;
      DEPTH_ADDRESS:      register_value = 16'(DEPTH);
      INJECT_ADDRESS:     register_value = {12'd0, error_inject};
      REVISION_ADDRESS:   register_value = REVISION_VALUE;
      default:            register_value = 16'd0;
    endcase
  end

  // A memory read that completes after a newer frame has been accepted leaves the read data alone.
  always_ff @(posedge core_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      read_data <= '0;
      read_owner <= 1'b0;
    end else if (accept) begin
      read_data <= (request_space == 2'd0) ? register_value : 16'd0;
      read_owner <= slot_load && !request_write;
    end else if (spi_done && read_owner) begin
      read_data <= spi_rdata;
    end
  end

  // REGISTERS
  always_ff @(posedge core_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      soft_reset_request <= 1'b0;
      irq_status <= '0;
      irq_enable <= 3'b011;
      sec_count <= '0;
      ded_count <= '0;
      drop_count <= '0;
    end else begin
      soft_reset_request <= register_write(CTRL_ADDRESS) && request_wdata[0];
      irq_status <= (irq_status & ~(register_write(IRQ_STATUS_ADDRESS) ? request_wdata[2:0] : 3'b000))
                    | {drop_event, halt_event, double_error_event};
      irq_enable <= register_write(IRQ_ENABLE_ADDRESS) ? request_wdata[2:0] : irq_enable;
      sec_count <= saturating_sum(sec_count, register_write(SEC_COUNT_ADDRESS), sec_increment);
      ded_count <= saturating_sum(ded_count, register_write(DED_COUNT_ADDRESS), ded_increment);
      drop_count <= saturating_sum(drop_count, register_write(DROP_COUNT_ADDRESS), {2'd0, drop_event});
    end
  end

  // ERR_INJECT is cleared by every core reset, so a write during one is lost.
  always_ff @(posedge core_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      error_inject <= '0;
    end else if (register_write(INJECT_ADDRESS)) begin
      error_inject <= request_wdata[3:0];
    end else if (inject_done) begin
      error_inject[1:0] <= 2'd0;
    end
  end

  assign inject_target = error_inject[1:0];
  assign inject_double = error_inject[2];
  assign inject_link = error_inject[3];

  // INTERRUPT
  always_ff @(posedge core_free_clock or negedge core_por_rst_n) begin
    if (!core_por_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

endmodule
