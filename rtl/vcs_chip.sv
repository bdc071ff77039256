// Pad ring, clock-multiplier PLL and scheduler core of the Nettuno VCS chip.
module vcs_chip (
  input  wire        arr_valid,
  input  wire [19:0] arr_desc,
  input  wire [6:0]  arr_conn,
  output wire        arr_ready,
  output wire        dep_valid,
  output wire [19:0] dep_desc,
  output wire [6:0]  dep_conn,
  input  wire        dep_credit,
  input  wire        fabric_clk,
  input  wire        ref_clk,
  input  wire        spi_sck,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  output wire        pll_lock,
  output wire        irq
);

  wire        arr_valid_core;
  wire [19:0] arr_desc_core;
  wire [6:0]  arr_conn_core;
  wire        arr_ready_core;
  wire        dep_valid_core;
  wire [19:0] dep_desc_core;
  wire [6:0]  dep_conn_core;
  wire        dep_credit_core;
  wire        fabric_clk_core;
  wire        ref_clk_core;
  wire        spi_sck_core;
  wire        spi_cs_n_core;
  wire        spi_mosi_core;
  wire        spi_miso_core;
  wire        rst_n_core;
  wire        scan_en_core;
  wire        test_mode_core;
  wire        irq_core;
  wire        pll_clk;
  wire        pll_locked;

  // ARRIVAL PADS
  sg13g2_IOPadIn u_pad_arr_valid (.pad(arr_valid), .p2c(arr_valid_core));

  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_pad_arr_desc
    sg13g2_IOPadIn u_pad (.pad(arr_desc[bit_index]), .p2c(arr_desc_core[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_pad_arr_conn
    sg13g2_IOPadIn u_pad (.pad(arr_conn[bit_index]), .p2c(arr_conn_core[bit_index]));
  end

  sg13g2_IOPadOut16mA u_pad_arr_ready (.pad(arr_ready), .c2p(arr_ready_core));

  // DEPARTURE PADS
  sg13g2_IOPadOut16mA u_pad_dep_valid (.pad(dep_valid), .c2p(dep_valid_core));

  for (genvar bit_index = 0; bit_index < 20; bit_index++) begin : g_pad_dep_desc
    sg13g2_IOPadOut16mA u_pad (.pad(dep_desc[bit_index]), .c2p(dep_desc_core[bit_index]));
  end

  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_pad_dep_conn
    sg13g2_IOPadOut16mA u_pad (.pad(dep_conn[bit_index]), .c2p(dep_conn_core[bit_index]));
  end

  sg13g2_IOPadIn u_pad_dep_credit (.pad(dep_credit), .p2c(dep_credit_core));

  // CLOCK, SPI AND TEST PADS
  sg13g2_IOPadIn      u_pad_fabric_clk (.pad(fabric_clk), .p2c(fabric_clk_core));
  sg13g2_IOPadIn      u_pad_ref_clk    (.pad(ref_clk),    .p2c(ref_clk_core));
  sg13g2_IOPadIn      u_pad_spi_sck    (.pad(spi_sck),    .p2c(spi_sck_core));
  sg13g2_IOPadIn      u_pad_spi_cs_n   (.pad(spi_cs_n),   .p2c(spi_cs_n_core));
  sg13g2_IOPadIn      u_pad_spi_mosi   (.pad(spi_mosi),   .p2c(spi_mosi_core));
  sg13g2_IOPadOut16mA u_pad_spi_miso   (.pad(spi_miso),   .c2p(spi_miso_core));
  sg13g2_IOPadIn      u_pad_rst_n      (.pad(rst_n),      .p2c(rst_n_core));
  sg13g2_IOPadIn      u_pad_scan_en    (.pad(scan_en),    .p2c(scan_en_core));
  sg13g2_IOPadIn      u_pad_test_mode  (.pad(test_mode),  .p2c(test_mode_core));
  sg13g2_IOPadOut16mA u_pad_pll_lock   (.pad(pll_lock),   .c2p(pll_locked));
  sg13g2_IOPadOut16mA u_pad_irq        (.pad(irq),        .c2p(irq_core));

  // SUPPLY PADS
  for (genvar pair = 0; pair < 5; pair++) begin : g_pad_core_supply
    (* keep *) sg13g2_IOPadVdd u_pad_vdd ();
    (* keep *) sg13g2_IOPadVss u_pad_vss ();
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pad_io_supply
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss ();
  end

  // The PLL supply pads are analog pads, so VDDPLL never joins the ring's vdd rail.
  (* keep *) sg13g2_IOPadAnalog u_pad_vddpll ();
  (* keep *) sg13g2_IOPadAnalog u_pad_vsspll ();

  // PLL
  clkmul_pll u_pll (
    .REF_CLK (ref_clk_core),
    .CLK_OUT (pll_clk),
    .LOCK    (pll_locked)
  );

  // CORE
  vcs_core u_core (
    .pll_clk    (pll_clk),
    .pll_lock   (pll_locked),
    .fabric_clk (fabric_clk_core),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en_core),
    .test_mode  (test_mode_core),
    .arr_valid  (arr_valid_core),
    .arr_desc   (arr_desc_core),
    .arr_conn   (arr_conn_core),
    .arr_ready  (arr_ready_core),
    .dep_valid  (dep_valid_core),
    .dep_desc   (dep_desc_core),
    .dep_conn   (dep_conn_core),
    .dep_credit (dep_credit_core),
    .spi_sck    (spi_sck_core),
    .spi_cs_n   (spi_cs_n_core),
    .spi_mosi   (spi_mosi_core),
    .spi_miso   (spi_miso_core),
    .irq        (irq_core)
  );

endmodule
