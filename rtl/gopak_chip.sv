// Chip top: the core partition inside its ring of 52 pads
module gopak_chip (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       i2s_sck,
  input  wire       i2s_ws,
  input  wire       i2s_sd,
  input  wire       gpio_in,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       wake,
  input  wire [7:0] scan_in,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire       mbist_en,
  output wire [7:0] scan_out,
  output wire       mbist_done,
  output wire       mbist_fail
);

  // core side of the pads
  wire       core_clk;
  wire       core_rst_n;
  wire       core_i2s_sck;
  wire       core_i2s_ws;
  wire       core_i2s_sd;
  wire       core_gpio_in;
  wire       core_spi_sck;
  wire       core_spi_cs_n;
  wire       core_spi_mosi;
  wire       core_spi_miso;
  wire       core_wake;
  wire [7:0] core_scan_in;
  wire       core_scan_en;
  wire       core_test_mode;
  wire       core_mbist_en;
  wire [7:0] core_scan_out;
  wire       core_mbist_done;
  wire       core_mbist_fail;
  wire       core_spi_miso_oe;

  gopak_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .i2s_sck     (core_i2s_sck),
    .i2s_ws      (core_i2s_ws),
    .i2s_sd      (core_i2s_sd),
    .gpio_in     (core_gpio_in),
    .spi_sck     (core_spi_sck),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .spi_miso    (core_spi_miso),
    .spi_miso_oe (core_spi_miso_oe),
    .wake        (core_wake),
    .scan_in     (core_scan_in),
    .scan_en     (core_scan_en),
    .test_mode   (core_test_mode),
    .mbist_en    (core_mbist_en),
    .scan_out    (core_scan_out),
    .mbist_done  (core_mbist_done),
    .mbist_fail  (core_mbist_fail)
  );

  // west
  pad_in u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  pad_in u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  pad_in u_pad_i2s_sck (
    .pad (i2s_sck),
    .p2c (core_i2s_sck)
  );

  pad_in u_pad_i2s_ws (
    .pad (i2s_ws),
    .p2c (core_i2s_ws)
  );

  pad_in u_pad_i2s_sd (
    .pad (i2s_sd),
    .p2c (core_i2s_sd)
  );

  pad_in u_pad_gpio_in (
    .pad (gpio_in),
    .p2c (core_gpio_in)
  );

  // east
  pad_in u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (core_spi_sck)
  );

  pad_in u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  pad_in u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  pad_tri16 u_pad_spi_miso (
    .c2p    (core_spi_miso),
    .c2p_en (core_spi_miso_oe),
    .pad    (spi_miso)
  );

  pad_out16 u_pad_wake (
    .c2p (core_wake),
    .pad (wake)
  );

  // north
  pad_in u_pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (core_scan_in[0])
  );

  pad_in u_pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (core_scan_in[1])
  );

  pad_in u_pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (core_scan_in[2])
  );

  pad_in u_pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (core_scan_in[3])
  );

  pad_in u_pad_scan_in_4 (
    .pad (scan_in[4]),
    .p2c (core_scan_in[4])
  );

  pad_in u_pad_scan_in_5 (
    .pad (scan_in[5]),
    .p2c (core_scan_in[5])
  );

  pad_in u_pad_scan_in_6 (
    .pad (scan_in[6]),
    .p2c (core_scan_in[6])
  );

  pad_in u_pad_scan_in_7 (
    .pad (scan_in[7]),
    .p2c (core_scan_in[7])
  );

  pad_in u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  pad_in u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  pad_in u_pad_mbist_en (
    .pad (mbist_en),
    .p2c (core_mbist_en)
  );

  // south
  pad_out4 u_pad_scan_out_0 (
    .c2p (core_scan_out[0]),
    .pad (scan_out[0])
  );

  pad_out4 u_pad_scan_out_1 (
    .c2p (core_scan_out[1]),
    .pad (scan_out[1])
  );

  pad_out4 u_pad_scan_out_2 (
    .c2p (core_scan_out[2]),
    .pad (scan_out[2])
  );

  pad_out4 u_pad_scan_out_3 (
    .c2p (core_scan_out[3]),
    .pad (scan_out[3])
  );

  pad_out4 u_pad_scan_out_4 (
    .c2p (core_scan_out[4]),
    .pad (scan_out[4])
  );

  pad_out4 u_pad_scan_out_5 (
    .c2p (core_scan_out[5]),
    .pad (scan_out[5])
  );

  pad_out4 u_pad_scan_out_6 (
    .c2p (core_scan_out[6]),
    .pad (scan_out[6])
  );

  pad_out4 u_pad_scan_out_7 (
    .c2p (core_scan_out[7]),
    .pad (scan_out[7])
  );

  pad_out4 u_pad_mbist_done (
    .c2p (core_mbist_done),
    .pad (mbist_done)
  );

  pad_out4 u_pad_mbist_fail (
    .c2p (core_mbist_fail),
    .pad (mbist_fail)
  );

  // supplies
  (* keep *) pad_vss u_pad_vss_west_0 ();
  (* keep *) pad_vdd u_pad_vdd_west ();
  (* keep *) pad_vss u_pad_vss_west_1 ();
  (* keep *) pad_iovdd u_pad_iovdd_west ();
  (* keep *) pad_iovss u_pad_iovss_west ();

  (* keep *) pad_vss u_pad_vss_east_0 ();
  (* keep *) pad_vdd u_pad_vdd_east ();
  (* keep *) pad_vss u_pad_vss_east_1 ();
  (* keep *) pad_iovdd u_pad_iovdd_east ();
  (* keep *) pad_iovss u_pad_iovss_east ();

  (* keep *) pad_vdd u_pad_vdd_north_0 ();
  (* keep *) pad_vss u_pad_vss_north ();
  (* keep *) pad_vdd u_pad_vdd_north_1 ();
  (* keep *) pad_iovdd u_pad_iovdd_north ();
  (* keep *) pad_iovss u_pad_iovss_north ();

  (* keep *) pad_vdd u_pad_vdd_south_0 ();
  (* keep *) pad_vss u_pad_vss_south ();
  (* keep *) pad_vdd u_pad_vdd_south_1 ();
  (* keep *) pad_iovdd u_pad_iovdd_south ();
  (* keep *) pad_iovss u_pad_iovss_south ();

endmodule
