module clk_rst (
  input  wire clk_core,
  input  wire rst_n,
  input  wire test_mode,
  input  wire scan_en,
  input  wire spi_sclk,
  input  wire spi_csn,
  input  wire soft_dsp_reset,
  output wire rst_core_n,
  output wire rst_dsp_n,
  output wire spi_clk,
  output wire rst_spi_n
);

  wire dsp_reset_source_n;
  wire csn_synced;
  reg  spi_block;

  // core reset
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_core_n)
  );

  // the RESET register is a scan flop, so it is kept off the dsp reset in test mode
  assign dsp_reset_source_n = rst_core_n & ~(soft_dsp_reset & ~test_mode);

  reset_sync u_dsp_reset (
    .clk       (clk_core),
    .rst_n     (dsp_reset_source_n),
    .test_mode (test_mode),
    .rst_sync_n(rst_dsp_n)
  );

  // spi clock
  clock_mux u_spi_clock_mux (
    .A0(spi_sclk),
    .A1(clk_core),
    .S (test_mode),
    .X (spi_clk)
  );

  // spi block after reset
  synchronizer #(
    .WIDTH (1),
    .STAGES(2)
  ) u_csn_synchronizer (
    .clk  (clk_core),
    .rst_n(rst_core_n),
    .d    (spi_csn),
    .q    (csn_synced)
  );

  // spi_block is cleared only while spi_csn is high, which holds the frame logic in reset
  // by itself, so its release never starts a frame. The 100 ns minimum of spi_csn high
  // leaves twelve core cycles for the synchronizer.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      spi_block <= 1'b1;
    end else if (csn_synced) begin
      spi_block <= 1'b0;
    end
  end

  // spi frame reset, released by the falling edge of spi_csn while sclk is idle
  assign rst_spi_n = rst_n & (test_mode | (~spi_csn & ~spi_block));

endmodule
