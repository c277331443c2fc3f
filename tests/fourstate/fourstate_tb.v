`timescale 1ns / 1ps

module fourstate_tb;

  parameter real    CORE_PERIOD = 8.333;
  parameter real    ADC_PERIOD = 83.333;
  parameter real    SPI_HALF = 50.0;
  parameter real    RESET_START = 100.0;
  parameter real    RESET_LENGTH = 200.0;
  parameter real    RESET_SETTLE = 20.0;
  parameter integer RUN_CYCLES = 600;

  reg         clk_core;
  reg         rst_n;
  reg         sync;
  reg         adc_dclk;
  reg  [15:0] adc_data;
  reg         adc_frame;
  reg         spi_sclk;
  reg         spi_csn;
  reg         spi_mosi;
  reg         test_mode;
  reg         scan_en;

  wire        adc_cnv;
  wire        dac_clk;
  wire [11:0] dac_data;
  wire        res_clk;
  wire [7:0]  res_data;
  wire        res_valid;
  wire        spi_miso;
  wire        irq;

  satipo dut (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .sync     (sync),
    .adc_dclk (adc_dclk),
    .adc_data (adc_data),
    .adc_frame(adc_frame),
    .adc_cnv  (adc_cnv),
    .dac_clk  (dac_clk),
    .dac_data (dac_data),
    .res_clk  (res_clk),
    .res_data (res_data),
    .res_valid(res_valid),
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq      (irq),
    .test_mode(test_mode),
    .scan_en  (scan_en)
  );

  // checked outputs
  // Every output counts as a control output here, the data buses included, because the reset table
  // defines each of them from reset on. spi_miso is also checked at each sampling edge of a read.
  localparam integer PORTS = 8;

  wire [11:0] port_value [0:PORTS-1];
  reg  [8*9:1] port_name [0:PORTS-1];

  assign port_value[0] = {11'd0, adc_cnv};
  assign port_value[1] = {11'd0, dac_clk};
  assign port_value[2] = dac_data;
  assign port_value[3] = {11'd0, res_clk};
  assign port_value[4] = {4'd0, res_data};
  assign port_value[5] = {11'd0, res_valid};
  assign port_value[6] = {11'd0, spi_miso};
  assign port_value[7] = {11'd0, irq};

  initial begin
    port_name[0] = "adc_cnv";
    port_name[1] = "dac_clk";
    port_name[2] = "dac_data";
    port_name[3] = "res_clk";
    port_name[4] = "res_data";
    port_name[5] = "res_valid";
    port_name[6] = "spi_miso";
    port_name[7] = "irq";
  end

  // clocks, with no phase relation between them
  initial begin
    clk_core = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  end

  initial begin
    adc_dclk = 1'b0;
    #3.1;
    forever #(ADC_PERIOD / 2.0) adc_dclk = ~adc_dclk;
  end

  // adc words, four a frame, changed on the falling edge
  reg [1:0]  adc_channel;
  reg [11:0] adc_count;

  initial begin
    adc_channel = 2'd0;
    adc_count = 12'd0;
    adc_data = 16'h0000;
    adc_frame = 1'b0;
  end

  always @(negedge adc_dclk) begin
    adc_frame <= (adc_channel == 2'd0);
    adc_data <= {adc_channel, adc_count, 2'b01};
    adc_channel <= adc_channel + 2'd1;
    if (adc_channel == 2'd3) begin
      adc_count <= adc_count + 12'd1;
    end
  end

  // output checks
  reg             checking;
  reg             in_reset;
  reg [PORTS-1:0] unknown_seen;
  reg [PORTS-1:0] value_bad;
  integer         port;
  integer         unknown_count;

  initial begin
    checking = 1'b0;
    in_reset = 1'b0;
    unknown_seen = {PORTS{1'b0}};
    value_bad = {PORTS{1'b0}};
    unknown_count = 0;
  end

  task note_unknown;
    input integer index;
    begin
      unknown_count = unknown_count + 1;
      if (!unknown_seen[index]) begin
        unknown_seen[index] = 1'b1;
        case (index)
          2: $display("%0.3f ns: dac_data is %b", $realtime, dac_data);
          4: $display("%0.3f ns: res_data is %b", $realtime, res_data);
          default: $display("%0.3f ns: %0s is %b", $realtime, port_name[index], port_value[index][0]);
        endcase
      end
    end
  endtask

  task note_value;
    input integer index;
    input [11:0]  expected;
    begin
      if (port_value[index] !== expected && !value_bad[index]) begin
        value_bad[index] = 1'b1;
        $display("%0.3f ns: %0s is %0d in reset, %0d expected", $realtime, port_name[index], port_value[index],
                 expected);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      for (port = 0; port < PORTS; port = port + 1) begin
        if (^port_value[port] === 1'bx) begin
          note_unknown(port);
        end
      end
    end
  end

  // reset values, from 20 ns after rst_n falls until it rises
  always @(negedge clk_core) begin
    if (checking && in_reset) begin
      note_value(2, 12'd2048);
      note_value(4, 12'd0);
      note_value(5, 12'd0);
      note_value(6, 12'd0);
      note_value(7, 12'd0);
    end
  end

  // spi read frame, mode 0, 10 MHz
  reg [15:0] spi_word;
  integer    spi_bit;

  task spi_cycle;
    input value;
    begin
      spi_mosi = value;
      #SPI_HALF;
      spi_sclk = 1'b1;
      #SPI_HALF;
      spi_sclk = 1'b0;
    end
  endtask

  task spi_read;
    input  [6:0]  address;
    output [15:0] word;
    begin
      spi_csn = 1'b0;
      #SPI_HALF;
      spi_cycle(1'b1);
      for (spi_bit = 6; spi_bit >= 0; spi_bit = spi_bit - 1) begin
        spi_cycle(address[spi_bit]);
      end
      for (spi_bit = 0; spi_bit < 8; spi_bit = spi_bit + 1) begin
        spi_cycle(1'b0);
      end
      for (spi_bit = 0; spi_bit < 16; spi_bit = spi_bit + 1) begin
        spi_mosi = 1'b0;
        #SPI_HALF;
        if (spi_miso !== 1'b0 && spi_miso !== 1'b1) begin
          note_unknown(6);
        end
        word = {word[14:0], spi_miso};
        spi_sclk = 1'b1;
        #SPI_HALF;
        spi_sclk = 1'b0;
      end
      #SPI_HALF;
      spi_csn = 1'b1;
    end
  endtask

  // reset sequence and run
  integer index;

  initial begin
    rst_n = 1'b1;
    sync = 1'b0;
    spi_sclk = 1'b0;
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    spi_word = 16'd0;

    // rst_n low for exactly its minimum length, with outputs judged from 20 ns after it falls,
    // where the reset table wants them at their reset values
    #RESET_START;
    rst_n = 1'b0;
    #RESET_SETTLE;
    checking = 1'b1;
    in_reset = 1'b1;
    #(RESET_LENGTH - RESET_SETTLE);
    in_reset = 1'b0;
    rst_n = 1'b1;

    // one read of ID, 150 ns after release, so that spi_miso is seen in a frame
    #150;
    spi_read(7'h00, spi_word);

    while ($realtime < RESET_START + RESET_LENGTH + RUN_CYCLES * CORE_PERIOD) begin
      @(posedge clk_core);
    end

    if (spi_word !== 16'h5D40 && !unknown_seen[6]) begin
      $display("ID reads 0x%h, 0x5d40 expected", spi_word);
      value_bad[6] = 1'b1;
    end

    $display("%0d core cycles after release, %0d unknown samples", RUN_CYCLES, unknown_count);
    if ((unknown_seen | value_bad) == {PORTS{1'b0}}) begin
      $display("FOURSTATE PASS");
      $finish(0);
    end else begin
      $write("FOURSTATE FAIL");
      for (index = 0; index < PORTS; index = index + 1) begin
        if (unknown_seen[index] || value_bad[index]) begin
          $write(" %0s", port_name[index]);
        end
      end
      $write("\n");
      $finish_and_return(1);
    end
  end

endmodule
