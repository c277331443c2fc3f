`timescale 1ns/1ps

module adc_restart_tb;

  reg         clk_core;
  reg         adc_dclk;
  reg         rst_n;
  reg         sync;
  reg  [15:0] adc_data;
  reg         adc_frame;
  wire        word_valid;
  wire [15:0] word_data;
  wire        word_frame;
  wire        smp_valid;
  wire [15:0] smp_data;
  wire [1:0]  smp_channel;
  wire [5:0]  smp_k;
  wire        adc_cnv;
  wire [11:0] dac_data;
  wire        adc_drop;

  adc_capture u_adc_capture (
    .adc_dclk      (adc_dclk),
    .clk_core      (clk_core),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .rst_n         (rst_n),
    .rst_core_n    (rst_n),
    .soft_adc_reset(1'b0),
    .adc_data      (adc_data),
    .adc_frame     (adc_frame),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_frame    (word_frame)
  );

  mod_sequencer u_mod_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .rst_dsp_n       (rst_n),
    .scan_en         (1'b0),
    .sync            (sync),
    .run             (1'b1),
    .adc_reset       (1'b0),
    .table_valid     (1'b1),
    .dac_ampl        (11'd2047),
    .halt_req        (1'b0),
    .halt_ack_feed   (),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_frame      (word_frame),
    .adc_drop        (adc_drop),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_channel     (smp_channel),
    .smp_k           (smp_k),
    .smp_bank        (),
    .smp_last        (),
    .smp_complete    (),
    .smp_ready       (1'b1),
    .bank_cut_valid  (),
    .bank_cut_channel(),
    .bank_cut_count  (),
    .bank_cut_flags  (),
    .bank_count      (),
    .adc_cnv         (adc_cnv),
    .dac_clk         (),
    .dac_data        (dac_data)
  );

  integer errors;
  integer offset;
  integer conversions;
  integer samples;
  integer drops;
  realtime first_conversion;

  initial begin
    clk_core = 1'b0;
    forever #4.1667 clk_core = ~clk_core;
  end

  // the adc: channel 0 of conversion n is captured offset ns after its adc_cnv edge; the clock
  // runs from time zero with the phase that gives this offset to the first conversion
  realtime first_rise;
  integer  index;

  always @(posedge adc_cnv) begin
    if (conversions == 0 && $realtime != first_conversion) begin
      $display("ERROR first adc_cnv edge at %0t", $realtime);
      errors = errors + 1;
    end
    conversions = conversions + 1;
  end

  initial begin
    adc_dclk = 1'b0;
    first_conversion = 104.175;
    #1;
    first_rise = first_conversion + offset;
    index = 0;
    while (first_rise > 83.34 + 43.0) begin
      first_rise = first_rise - 83.34;
      index = index - 1;
    end
    #(first_rise - 1.0 - 41.67);
    forever begin
      adc_data = {index[15:2], index[1:0]};
      adc_frame = index[1:0] == 2'd0;
      #41.67 adc_dclk = 1'b1;
      #41.67 adc_dclk = 1'b0;
      index = index + 1;
    end
  end

  // drive index of each conversion, read from dac_data at DAC_AMPL 2047. d may restart only
  // 40 to 80 cycles after a sync edge, plus the synchronizer.
  reg [11:0] drive [0:383];
  integer    cycle;
  integer    conversion;
  integer    d;
  integer    prediction;
  integer    d_of [0:1023];
  integer    sync_cycle;
  integer    restarts;
  reg        sync_pending;
  reg        zero_in_window;
  reg        cnv_before;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    cnv_before <= adc_cnv;
    if (adc_cnv && !cnv_before) begin
      prediction = (d + 1) % 64;
      if (sync_pending && cycle - sync_cycle > 84) begin
        if (!zero_in_window) begin
          $display("ERROR d did not restart within 80 cycles of the sync edge at cycle %0d", sync_cycle);
          errors = errors + 1;
        end
        sync_pending = 1'b0;
        restarts = restarts + 1;
      end
      if (sync_pending && cycle - sync_cycle >= 40 && dac_data === drive[192] && drive[192 + prediction] !== drive[192]) begin
        d = 0;
        sync_pending = 1'b0;
        restarts = restarts + 1;
      end else begin
        d = prediction;
        if (dac_data !== drive[192 + d]) begin
          $display("ERROR dac_data %h at conversion %0d, expected %h for d %0d", dac_data, conversion, drive[192 + d], d);
          errors = errors + 1;
        end
        if (sync_pending && cycle - sync_cycle >= 40 && d == 0) begin
          zero_in_window = 1'b1;
        end
        if (sync_pending && cycle - sync_cycle >= 40 && d == 32) begin
          $display("ERROR sync puts d = 32 in the restart window, where its word equals that of d = 0");
          errors = errors + 1;
        end
      end
      d_of[conversion % 1024] = d;
      conversion = conversion + 1;
    end
  end

  // every sample must carry k equal to the drive index of its conversion
  always @(posedge clk_core) begin
    if (smp_valid) begin
      samples <= samples + 1;
      if (smp_k != d_of[smp_data[11:2]] || smp_channel != smp_data[1:0]) begin
        $display("ERROR offset %0d ns: word %h of conversion %0d (d %0d) taken at k %0d channel %0d",
                 offset, smp_data, smp_data[15:2], d_of[smp_data[11:2]], smp_k, smp_channel);
        errors = errors + 1;
      end
    end
    if (adc_drop) begin
      drops <= drops + 1;
    end
  end

  integer round;

  initial begin
    errors = 0;
    cycle = 0;
    conversion = 0;
    d = 63;
    restarts = 0;
    sync_pending = 1'b0;
    zero_in_window = 1'b0;
    sync_cycle = 0;
    $readmemh("tests/cases/drive/drive.hex", drive);
    conversions = 0;
    samples = 0;
    drops = 0;
    sync = 1'b0;
    if (!$value$plusargs("offset=%d", offset)) begin
      offset = 150;
    end
    rst_n = 1'b0;
    #100;
    @(negedge clk_core);
    rst_n = 1'b1;

    for (round = 0; round < 6; round = round + 1) begin
      #(30000 + round * 4567);
      sync = 1'b1;
      sync_cycle = cycle;
      sync_pending = 1'b1;
      zero_in_window = 1'b0;
      #25 sync = 1'b0;
    end
    #50000;

    if (restarts != 6 || sync_pending) begin
      $display("ERROR %0d restarts of d for 6 sync edges", restarts);
      errors = errors + 1;
    end

    if (samples < 4 * 100 || drops != 0) begin
      $display("ERROR %0d samples, %0d drops", samples, drops);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS adc_restart_tb: capture %0d ns after adc_cnv, %0d samples aligned over 7 restarts", offset, samples);
    end else begin
      $display("FAIL adc_restart_tb: %0d errors at offset %0d ns", errors, offset);
    end
    $finish;
  end

endmodule
