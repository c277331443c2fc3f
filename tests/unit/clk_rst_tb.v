`timescale 1ns/1ps

module clk_rst_tb;

  reg  clk_core;
  reg  rst_n;
  reg  test_mode;
  reg  spi_sclk;
  reg  spi_csn;
  reg  soft_dsp_reset;
  wire rst_core_n;
  wire rst_dsp_n;
  wire spi_clk;
  wire rst_spi_n;

  clk_rst dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (1'b0),
    .spi_sclk      (spi_sclk),
    .spi_csn       (spi_csn),
    .soft_dsp_reset(soft_dsp_reset),
    .rst_core_n    (rst_core_n),
    .rst_dsp_n     (rst_dsp_n),
    .spi_clk       (spi_clk),
    .rst_spi_n     (rst_spi_n)
  );

  integer errors;
  integer round;
  real    phase;

  initial begin
    clk_core = 1'b0;
    forever #4.1667 clk_core = ~clk_core;
  end

  // sclk at 10 MHz while a frame runs
  reg sclk_running;

  initial begin
    sclk_running = 1'b0;
    forever begin
      #50;
      if (sclk_running) begin
        spi_sclk = ~spi_sclk;
      end else begin
        spi_sclk = 1'b0;
      end
    end
  end

  // the frame logic must stay in reset while it is blocked
  reg spi_blocked;

  always @(posedge rst_spi_n) begin
    if (spi_blocked) begin
      $display("ERROR rst_spi_n released at %0t before spi_csn was high after rst_n", $time);
      errors = errors + 1;
    end
    if (spi_csn && !test_mode) begin
      $display("ERROR rst_spi_n released at %0t while spi_csn is high", $time);
      errors = errors + 1;
    end
  end

  task check;
    input       value;
    input       wanted;
    input [8*56-1:0] name;
    begin
      if (value !== wanted) begin
        $display("ERROR %0s is %b at %0t", name, value, $time);
        errors = errors + 1;
      end
    end
  endtask

  // csn high for the minimum gap, then a new frame that the frame logic serves at once
  task frame_after_gap;
    input real gap;
    begin
      sclk_running = 1'b0;
      #60;
      spi_csn = 1'b1;
      #1 check(rst_spi_n, 1'b0, "rst_spi_n with csn high");
      spi_blocked = 1'b0;
      #(gap - 1.0);
      spi_csn = 1'b0;
      #1 check(rst_spi_n, 1'b1, "rst_spi_n in the next frame");
      sclk_running = 1'b1;
      #500 check(rst_spi_n, 1'b1, "rst_spi_n through the next frame");
      sclk_running = 1'b0;
      #60;
      spi_csn = 1'b1;
      #200;
    end
  endtask

  initial begin
    errors = 0;
    spi_blocked = 1'b0;
    test_mode = 1'b0;
    spi_sclk = 1'b0;
    spi_csn = 1'b1;
    soft_dsp_reset = 1'b0;
    rst_n = 1'b0;
    #1;
    check(rst_core_n, 1'b0, "rst_core_n in reset");
    check(rst_dsp_n, 1'b0, "rst_dsp_n in reset");
    check(rst_spi_n, 1'b0, "rst_spi_n in reset");
    #200;

    // release after two core edges, dsp one stage later
    @(negedge clk_core);
    rst_n = 1'b1;
    @(posedge clk_core);
    #1 check(rst_core_n, 1'b0, "rst_core_n after 1 edge");
    @(posedge clk_core);
    #1 check(rst_core_n, 1'b1, "rst_core_n after 2 edges");
    check(rst_dsp_n, 1'b0, "rst_dsp_n after 2 edges");
    repeat (2) @(posedge clk_core);
    #1 check(rst_dsp_n, 1'b1, "rst_dsp_n after 4 edges");

    // soft reset of the dsp domain alone, asserted at once
    soft_dsp_reset = 1'b1;
    #1 check(rst_dsp_n, 1'b0, "rst_dsp_n with soft reset");
    check(rst_core_n, 1'b1, "rst_core_n with soft reset");
    repeat (3) @(posedge clk_core);
    #1 soft_dsp_reset = 1'b0;
    repeat (2) @(posedge clk_core);
    #1 check(rst_dsp_n, 1'b1, "rst_dsp_n after soft reset");

    // frame reset follows csn without a clock edge
    check(rst_spi_n, 1'b0, "rst_spi_n with csn high");
    spi_csn = 1'b0;
    #1 check(rst_spi_n, 1'b1, "rst_spi_n with csn low");
    spi_sclk = 1'b1;
    #1 check(spi_clk, 1'b1, "spi_clk from sclk");
    spi_sclk = 1'b0;
    #1 check(spi_clk, 1'b0, "spi_clk from sclk");
    spi_csn = 1'b1;
    #1 check(rst_spi_n, 1'b0, "rst_spi_n with csn high");
    #200;

    // a frame that starts 100 ns after rst_n rises is served in full
    rst_n = 1'b0;
    #200 rst_n = 1'b1;
    #100 spi_csn = 1'b0;
    #1 check(rst_spi_n, 1'b1, "rst_spi_n 100 ns after rst_n");
    #300 spi_csn = 1'b1;
    #200;

    // rst_n pulsed inside a frame at several clock phases: the rest of the frame is ignored
    for (round = 0; round < 6; round = round + 1) begin
      phase = round * 1.37;
      #(phase);
      spi_csn = 1'b0;
      sclk_running = 1'b1;
      #(300 + 10 * round);
      rst_n = 1'b0;
      spi_blocked = 1'b1;
      #1 check(rst_spi_n, 1'b0, "rst_spi_n with rst_n low");
      check(rst_core_n, 1'b0, "rst_core_n asserted without a clock");
      #199 rst_n = 1'b1;
      #1 check(rst_spi_n, 1'b0, "rst_spi_n after rst_n inside a frame");
      #(1500 + 7 * round);
      frame_after_gap(100.0 + 0.9 * round);
    end

    // a frame that starts while rst_n is low is ignored to its end, even if csn was high in the reset
    spi_csn = 1'b0;
    rst_n = 1'b0;
    spi_blocked = 1'b1;
    #50 spi_csn = 1'b1;
    #50 spi_csn = 1'b0;
    sclk_running = 1'b1;
    #100 rst_n = 1'b1;
    #1 check(rst_spi_n, 1'b0, "rst_spi_n after a reset that started the frame");
    #1000;
    frame_after_gap(100.0);

    // test mode: the frame reset follows rst_n, csn is not looked at
    test_mode = 1'b1;
    spi_csn = 1'b0;
    #1 check(rst_spi_n, 1'b1, "rst_spi_n in test mode");
    rst_n = 1'b0;
    #1 check(rst_spi_n, 1'b0, "rst_spi_n follows rst_n in test mode");
    check(rst_dsp_n, 1'b0, "rst_dsp_n follows rst_n in test mode");
    #200 rst_n = 1'b1;
    #1 check(rst_spi_n, 1'b1, "rst_spi_n follows rst_n with csn low in test mode");
    check(rst_core_n, 1'b1, "rst_core_n in test mode");
    spi_csn = 1'b1;
    soft_dsp_reset = 1'b1;
    #1 check(rst_spi_n, 1'b1, "rst_spi_n with csn high in test mode");
    check(rst_dsp_n, 1'b1, "rst_dsp_n with soft reset in test mode");
    repeat (4) begin
      @(posedge clk_core);
      #1 check(spi_clk, 1'b1, "spi_clk in test mode");
    end
    rst_n = 1'b0;
    #1 check(rst_spi_n, 1'b0, "rst_spi_n follows rst_n in test mode");
    #200 rst_n = 1'b1;
    #1 check(rst_spi_n, 1'b1, "rst_spi_n follows rst_n in test mode");

    if (errors == 0) begin
      $display("PASS clk_rst_tb");
    end else begin
      $display("FAIL clk_rst_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
