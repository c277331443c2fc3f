`timescale 1ns/1ps

module mod_sequencer_tb;

  localparam LAST_CONVERSION = 520;
  localparam TRUNCATED = 84;
  localparam STRAY = 94;
  localparam SYNC_AT = 168;
  localparam HALT_AT = 266;
  localparam RUN_LOW_AT = 389;

  reg         clk;
  reg         rst_n;
  reg         rst_dsp_n;
  reg         sync;
  reg         run;
  reg  [10:0] dac_ampl;
  reg         halt_req;
  wire        halt_ack_feed;
  reg         word_valid;
  reg  [15:0] word_data;
  reg         word_frame;
  wire        adc_drop;
  wire        smp_valid;
  wire [15:0] smp_data;
  wire [1:0]  smp_channel;
  wire [5:0]  smp_k;
  wire        smp_bank;
  wire        smp_last;
  wire        smp_complete;
  reg         smp_ready;
  wire        bank_cut_valid;
  wire [1:0]  bank_cut_channel;
  wire [1:0]  bank_cut_count;
  wire [2:0]  bank_cut_flags;
  wire [1:0]  bank_count;
  wire        adc_cnv;
  wire        dac_clk;
  wire [11:0] dac_data;

  mod_sequencer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_dsp_n       (rst_dsp_n),
    .scan_en         (1'b0),
    .sync            (sync),
    .run             (run),
    .adc_reset       (1'b0),
    .table_valid     (1'b1),
    .dac_ampl        (dac_ampl),
    .halt_req        (halt_req),
    .halt_ack_feed   (halt_ack_feed),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_frame      (word_frame),
    .adc_drop        (adc_drop),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_channel     (smp_channel),
    .smp_k           (smp_k),
    .smp_bank        (smp_bank),
    .smp_last        (smp_last),
    .smp_complete    (smp_complete),
    .smp_ready       (smp_ready),
    .bank_cut_valid  (bank_cut_valid),
    .bank_cut_channel(bank_cut_channel),
    .bank_cut_count  (bank_cut_count),
    .bank_cut_flags  (bank_cut_flags),
    .bank_count      (bank_count),
    .adc_cnv         (adc_cnv),
    .dac_clk         (dac_clk),
    .dac_data        (dac_data)
  );

  reg [11:0]    drive [0:383];
  reg [8*8-1:0] test_name;
  reg           main_test;
  integer       errors;

  initial begin
    clk = 1'b0;
    forever #4.1667 clk = ~clk;
  end

  integer cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
    end else begin
      cycle <= cycle + 1;
    end
  end

  // forwarded clocks and drive index
  integer    last_rise;
  integer    conversion;
  integer    d;
  integer    prediction;
  integer    amplitude_row;
  integer    amplitude_since;
  integer    since_sync;
  integer    d_of [0:1023];
  reg        cnv_before;
  reg [11:0] dac_before;
  reg        drive_checked;
  reg        sync_pending;
  reg        zero_in_window;
  integer    sync_cycle;
  integer    restarts;
  integer    restart_conversion;
  integer    restart_delay;
  event      rise_event;

  // adc frames as they leave the fifo
  integer start_of [0:1023];
  integer rise_of [0:1023];
  integer frame_cycle_of [0:1023];
  reg     must_not_count [0:1023];
  integer frame_base;
  integer jitter_span;
  integer seed;
  integer lost_first_0;
  integer lost_last_0;
  integer lost_first_1;
  integer lost_last_1;
  reg     armed_expected;
  integer m;
  integer offset;
  integer channel_slot;
  integer strays;
  integer halted_words;

  function lost;
    input integer index;
    begin
      lost = (index >= lost_first_0 && index <= lost_last_0) || (index >= lost_first_1 && index <= lost_last_1);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cnv_before <= 1'b0;
      word_valid <= 1'b0;
      last_rise = -1;
      conversion = 0;
      d = 63;
      strays = 0;
      halted_words = 0;
    end else begin
      cnv_before <= adc_cnv;
      dac_before <= dac_data;
      if (adc_cnv !== dac_clk) begin
        $display("ERROR adc_cnv and dac_clk differ at cycle %0d", cycle);
        errors = errors + 1;
      end

      // d follows the drive word, and restarts only inside the window after a sync edge
      if (adc_cnv && !cnv_before) begin
        if (last_rise >= 0 && cycle - last_rise != 40) begin
          $display("ERROR adc_cnv period %0d cycles at cycle %0d", cycle - last_rise, cycle);
          errors = errors + 1;
        end
        last_rise = cycle;
        prediction = (d + 1) % 64;
        drive_checked = (cycle - amplitude_since > 80);
        since_sync = cycle - sync_cycle;
        if (sync_pending && since_sync > 84) begin
          if (!zero_in_window) begin
            $display("ERROR d did not restart within 80 cycles of the sync edge at cycle %0d", sync_cycle);
            errors = errors + 1;
          end
          sync_pending = 1'b0;
          restarts = restarts + 1;
        end
        if (sync_pending && since_sync >= 40 && drive_checked && dac_data === drive[amplitude_row * 64] &&
            drive[amplitude_row * 64 + prediction] !== drive[amplitude_row * 64]) begin
          d = 0;
          sync_pending = 1'b0;
          restarts = restarts + 1;
          restart_conversion = conversion;
          restart_delay = since_sync;
        end else begin
          d = prediction;
          if (drive_checked && dac_data !== drive[amplitude_row * 64 + d]) begin
            $display("ERROR dac_data %h at conversion %0d, expected %h for d %0d", dac_data, conversion,
                     drive[amplitude_row * 64 + d], d);
            errors = errors + 1;
          end
          if (sync_pending && since_sync >= 40 && d == 0) begin
            zero_in_window = 1'b1;
            restart_conversion = conversion;
            restart_delay = since_sync;
          end
          if (sync_pending && since_sync >= 40 && d == 32) begin
            $display("ERROR sync test point puts d = 32 in the restart window, where its word equals that of d = 0");
            errors = errors + 1;
          end
        end
        d_of[conversion % 1024] = d;
        rise_of[conversion % 1024] = cycle;

        if (lost(conversion)) begin
          armed_expected = 1'b1;
        end else if (d == 0) begin
          armed_expected = 1'b0;
        end

        if (main_test) begin
          start_of[conversion % 1024] = cycle + 25 + ((conversion / 3) % 34 < 17 ? (conversion / 3) % 17 : 17 - (conversion / 3) % 17);
        end else begin
          seed = seed * 1103515245 + 12345;
          start_of[conversion % 1024] = cycle + frame_base + ((seed >>> 16) & 32'h7fff) % (2 * jitter_span + 1) - jitter_span;
        end
        conversion = conversion + 1;
        -> rise_event;
      end else if (last_rise >= 0 && dac_data !== dac_before) begin
        $display("ERROR dac_data moved without a dac_clk edge at cycle %0d", cycle);
        errors = errors + 1;
      end
      if (!adc_cnv && cnv_before && cycle - last_rise != 20) begin
        $display("ERROR adc_cnv high for %0d cycles", cycle - last_rise);
        errors = errors + 1;
      end

      // words every 10 cycles, channel 0 first
      word_valid <= 1'b0;
      for (m = conversion - 4; m < conversion; m = m + 1) begin
        if (m >= 0 && !lost(m)) begin
          offset = cycle - start_of[m % 1024];
          if (offset == 0 || offset == 10 || (!(main_test && m == TRUNCATED) && (offset == 20 || offset == 30))) begin
            word_valid <= 1'b1;
            word_frame <= (offset == 0);
            channel_slot = offset / 10;
            word_data <= {m[13:0], channel_slot[1:0]};
            if (offset == 0) begin
              frame_cycle_of[m % 1024] = cycle;
              must_not_count[m % 1024] = armed_expected |
                                         (sync_pending & ~zero_in_window & (cycle - sync_cycle >= 4) &
                                          ((rise_of[m % 1024] - sync_cycle < 40) | (d_of[m % 1024] != 0)));
            end
          end
          if (main_test && m == STRAY && offset == 35) begin
            word_valid <= 1'b1;
            word_frame <= 1'b0;
            word_data <= 16'hffff;
            strays = strays + 1;
          end
        end
      end
      if (word_valid && halt_req) begin
        halted_words = halted_words + 1;
      end
    end
  end

  // demodulator stand-in, busy for eight cycles per sample, and the bank model
  integer busy;
  integer samples;
  integer delivered [0:1023];
  integer channel;
  integer word_conversion;
  integer open_count [0:3];
  integer open_bank [0:3];
  integer open_samples [0:3];
  integer open_k [0:3];
  reg     open_ended [0:3];
  reg     open_cut [0:3];
  integer cut_at [0:3];
  integer bank_of_count [0:3];
  integer expected_count;
  integer expected_bank;

  // cut events
  reg  [2:0] cut_flags_expected;
  integer    cuts;
  integer    cut_cycle_log [0:63];
  integer    cut_k_log [0:63];
  reg  [6:0] cut_log [0:63];
  integer    drops;
  integer    c;

  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 0;
      smp_ready <= 1'b1;
      samples = 0;
      cuts = 0;
      drops = 0;
    end else begin
      if (smp_valid && smp_ready) begin
        smp_ready <= 1'b0;
        busy <= 7;
        samples = samples + 1;
        channel = smp_data[1:0];
        word_conversion = smp_data[15:2];
        delivered[word_conversion % 1024] = delivered[word_conversion % 1024] + 1;
        if (smp_channel != channel) begin
          $display("ERROR sample of channel %0d delivered as channel %0d", channel, smp_channel);
          errors = errors + 1;
        end
        if (must_not_count[word_conversion % 1024]) begin
          $display("ERROR conversion %0d counted while a restart was armed", word_conversion);
          errors = errors + 1;
        end
        if (smp_k != d_of[word_conversion % 1024]) begin
          $display("ERROR conversion %0d (d %0d) delivered at k %0d", word_conversion, d_of[word_conversion % 1024], smp_k);
          errors = errors + 1;
        end
        if (smp_last !== (smp_k == 6'd63)) begin
          $display("ERROR last %b at k %0d", smp_last, smp_k);
          errors = errors + 1;
        end

        if (bank_count != open_count[channel]) begin
          // a new bank: a restart reuses the bank unless the last counted frame had k = 63
          if (channel == 0) begin
            expected_count = (open_count[0] < 0) ? 0 : (open_count[0] + 1) % 4;
            expected_bank = (open_count[0] < 0) ? smp_bank : (open_ended[0] ? 1 - open_bank[0] : open_bank[0]);
            if (smp_k != 0) begin
              $display("ERROR bank of count %0d opened at k %0d", bank_count, smp_k);
              errors = errors + 1;
            end
          end else begin
            expected_count = open_count[0];
            expected_bank = bank_of_count[open_count[0] % 4];
          end
          if (open_count[channel] >= 0 && !open_ended[channel] && !open_cut[channel]) begin
            $display("ERROR channel %0d bank of count %0d was neither completed nor reported cut", channel, open_count[channel]);
            errors = errors + 1;
          end
          if (bank_count != expected_count || smp_bank != expected_bank) begin
            $display("ERROR channel %0d conversion %0d opened bank %0d count %0d, expected bank %0d count %0d",
                     channel, word_conversion, smp_bank, bank_count, expected_bank, expected_count);
            errors = errors + 1;
          end
          open_count[channel] = bank_count;
          open_bank[channel] = smp_bank;
          open_samples[channel] = 0;
          open_k[channel] = -1;
          open_ended[channel] = 1'b0;
          open_cut[channel] = 1'b0;
          if (channel == 0) begin
            bank_of_count[bank_count] = smp_bank;
          end
        end else begin
          if (open_ended[channel] || (open_cut[channel] && cycle - cut_at[channel] > 16)) begin
            $display("ERROR conversion %0d channel %0d added to a bank that was %0s", word_conversion, channel,
                     open_ended[channel] ? "completed" : "cut");
            errors = errors + 1;
          end
          if (smp_bank != open_bank[channel] || smp_k <= open_k[channel]) begin
            $display("ERROR conversion %0d channel %0d at bank %0d k %0d after bank %0d k %0d", word_conversion, channel,
                     smp_bank, smp_k, open_bank[channel], open_k[channel]);
            errors = errors + 1;
          end
        end
        open_samples[channel] = open_samples[channel] + 1;
        open_k[channel] = smp_k;
        if (smp_k == 6'd63) begin
          open_ended[channel] = 1'b1;
        end
        if (smp_complete !== (smp_k == 6'd63 && open_samples[channel] == 64)) begin
          $display("ERROR conversion %0d channel %0d: complete %b at k %0d with %0d samples", word_conversion, channel,
                   smp_complete, smp_k, open_samples[channel]);
          errors = errors + 1;
        end
      end else if (busy > 1) begin
        busy <= busy - 1;
      end else begin
        smp_ready <= 1'b1;
      end

      if (bank_cut_valid) begin
        c = bank_cut_channel;
        cut_log[cuts % 64] = {bank_cut_flags, bank_cut_count, bank_cut_channel};
        cut_cycle_log[cuts % 64] = cycle;
        cut_k_log[cuts % 64] = open_k[c];
        cuts = cuts + 1;
        if (bank_cut_flags != cut_flags_expected) begin
          $display("ERROR cut of channel %0d with flags %b, expected %b", c, bank_cut_flags, cut_flags_expected);
          errors = errors + 1;
        end
        if (open_count[c] < 0 || bank_cut_count != open_count[c] || open_ended[c] || open_cut[c]) begin
          $display("ERROR cut of channel %0d bank count %0d, open bank count %0d ended %b cut %b", c, bank_cut_count,
                   open_count[c], open_ended[c], open_cut[c]);
          errors = errors + 1;
        end
        open_cut[c] = 1'b1;
        cut_at[c] = cycle;
      end
      if (adc_drop) begin
        drops = drops + 1;
      end
    end
  end

  // the sequencer's own reset starts the bank count again
  integer i;

  always @(negedge rst_dsp_n) begin
    for (i = 0; i < 4; i = i + 1) begin
      open_count[i] = -1;
      open_k[i] = -1;
      open_ended[i] = 1'b0;
      open_cut[i] = 1'b0;
    end
  end

  // scenario helpers
  task start;
    input [10:0] amplitude;
    input integer base;
    input integer span;
    begin
      sync = 1'b0;
      run = 1'b1;
      halt_req = 1'b0;
      dac_ampl = amplitude;
      amplitude_row = (amplitude == 11'd2047) ? 3 : 0;
      amplitude_since = -1000;
      frame_base = base;
      jitter_span = span;
      rst_n = 1'b0;
      rst_dsp_n = 1'b0;
      repeat (10) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      rst_dsp_n = 1'b1;
    end
  endtask

  task pulse_sync;
    begin
      #1;
      sync = 1'b1;
      sync_cycle = cycle;
      sync_pending = 1'b1;
      zero_in_window = 1'b0;
      #25;
      sync = 1'b0;
    end
  endtask

  // sync at a given d and count, then the restart frame must be delivered at k = 0
  task sync_at;
    input integer target_d;
    input integer target_count;
    integer wait_d;
    begin
      wait_d = (target_count == 0) ? (target_d + 63) % 64 : target_d;
      @(rise_event);
      while (d != wait_d) begin
        @(rise_event);
      end
      repeat ((target_count + 39) % 40) @(posedge clk);
      pulse_sync;
      wait (!sync_pending);
      repeat (3) @(rise_event);
      if (delivered[restart_conversion % 1024] != 4) begin
        $display("ERROR sync at d %0d count %0d: %0d samples of the restart conversion %0d", target_d, target_count,
                 delivered[restart_conversion % 1024], restart_conversion);
        errors = errors + 1;
      end
      $display("sync at d %0d count %0d: d = 0 at conversion %0d, %0d cycles after sync rose", target_d, target_count,
               restart_conversion, restart_delay);
    end
  endtask

  task wait_conversion;
    input integer target;
    begin
      while (conversion < target) begin
        @(rise_event);
      end
    end
  endtask

  task expect_equal;
    input integer value;
    input integer wanted;
    input [8*48-1:0] name;
    begin
      if (value != wanted) begin
        $display("ERROR %0s is %0d, expected %0d", name, value, wanted);
        errors = errors + 1;
      end
    end
  endtask

  // scenarios
  integer    first_cut;
  integer    cut_delay;
  integer    closed_bank;
  integer    cut_bank;
  reg [6:0]  cut_expected;

  initial begin
    errors = 0;
    restarts = 0;
    sync_pending = 1'b0;
    zero_in_window = 1'b0;
    sync_cycle = 0;
    restart_conversion = 0;
    restart_delay = 0;
    armed_expected = 1'b0;
    lost_first_0 = -1;
    lost_last_0 = -1;
    lost_first_1 = -1;
    lost_last_1 = -1;
    seed = 1;
    cut_flags_expected = 3'b001;
    for (i = 0; i < 1024; i = i + 1) begin
      delivered[i] = 0;
      must_not_count[i] = 1'b0;
      d_of[i] = -1;
    end
    for (i = 0; i < 4; i = i + 1) begin
      open_count[i] = -1;
      open_k[i] = -1;
      open_ended[i] = 1'b0;
      open_cut[i] = 1'b0;
      bank_of_count[i] = 0;
    end
    $readmemh("tests/cases/drive/drive.hex", drive);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "main";
    end
    main_test = (test_name == "main");

    if (test_name == "main") begin
      start(11'd0, 25, 0);

      wait_conversion(40);
      dac_ampl = 11'd1365;
      amplitude_row = 2;
      amplitude_since = cycle;
      wait_conversion(130);
      dac_ampl = 11'd2047;
      amplitude_row = 3;
      amplitude_since = cycle;

      wait_conversion(SYNC_AT + 1);
      repeat (3) @(posedge clk);
      pulse_sync;

      wait_conversion(210);
      dac_ampl = 11'd1;
      amplitude_row = 1;
      amplitude_since = cycle;

      wait_conversion(HALT_AT + 1);
      @(posedge clk);
      cut_flags_expected = 3'b101;
      #1 halt_req = 1'b1;
      wait (halt_ack_feed);
      repeat (300) @(posedge clk);
      if (!halt_ack_feed) begin
        $display("ERROR halt_ack_feed dropped during the halt");
        errors = errors + 1;
      end
      #1 halt_req = 1'b0;
      cut_flags_expected = 3'b001;

      wait_conversion(300);
      dac_ampl = 11'd128;
      amplitude_row = 4;
      amplitude_since = cycle;

      wait_conversion(RUN_LOW_AT + 1);
      @(posedge clk);
      #1 run = 1'b0;
      repeat (200) @(posedge clk);
      #1 run = 1'b1;

      wait_conversion(440);
      dac_ampl = 11'd512;
      amplitude_row = 5;
      amplitude_since = cycle;

      wait_conversion(LAST_CONVERSION);
      repeat (100) @(posedge clk);

      // sync, halt and run low each cut the four open banks
      expect_equal(restarts, 1, "d restarts");
      expect_equal(cuts, 12, "cut events");
      for (i = 0; i < 12 && i < cuts; i = i + 1) begin
        cut_expected[6:4] = (i / 4 == 1) ? 3'b101 : 3'b001;
        cut_expected[1:0] = i[1:0];
        if (cut_log[i][6:4] != cut_expected[6:4] || cut_log[i][1:0] != cut_expected[1:0]) begin
          $display("ERROR cut event %0d is %b, expected flags %b channel %0d", i, cut_log[i], cut_expected[6:4], i % 4);
          errors = errors + 1;
        end
      end
      if (drops != strays + halted_words || strays != 1 || halted_words < 30) begin
        $display("ERROR %0d drops for %0d stray and %0d halted words", drops, strays, halted_words);
        errors = errors + 1;
      end
      if (samples < 4 * 240) begin
        $display("ERROR only %0d samples delivered", samples);
        errors = errors + 1;
      end
    end else if (test_name == "lost") begin
      // the first bank starts at conversion 64, because run rising at the end of reset arms a restart.
      // frames stop after k = 30 for 10 conversions, later for 150 conversions across two wraps of d.
      lost_first_0 = 95;
      lost_last_0 = 104;
      lost_first_1 = 150;
      lost_last_1 = 299;
      start(11'd2047, 30, 4);

      wait_conversion(110);
      expect_equal(cuts, 4, "cut events after the first gap");
      for (i = 0; i < 4 && i < cuts; i = i + 1) begin
        expect_equal(cut_log[i][3:2], 0, "bank count of the cut bank");
        expect_equal(cut_k_log[i], 30, "last k in the cut bank");
      end
      if (cuts > 0) begin
        cut_delay = cut_cycle_log[0] - frame_cycle_of[94];
        $display("first cut %0d cycles after the last frame", cut_delay);
        if (cut_delay < 62 || cut_delay > 80) begin
          $display("ERROR first cut %0d cycles after the last frame, expected 62 to 80", cut_delay);
          errors = errors + 1;
        end
      end
      wait_conversion(135);
      expect_equal(delivered[128], 4, "samples of conversion 128, d = 0");
      expect_equal(bank_of_count[1], bank_of_count[0], "bank after the lost frame");

      wait_conversion(330);
      expect_equal(cuts, 8, "cut events after the second gap");
      for (i = 4; i < 8 && i < cuts; i = i + 1) begin
        expect_equal(cut_log[i][3:2], 1, "bank count of the cut bank");
        expect_equal(cut_k_log[i], 21, "last k in the cut bank");
      end
      expect_equal(delivered[320], 4, "samples of conversion 320, d = 0");
      expect_equal(bank_of_count[2], bank_of_count[1], "bank after the long gap");

      wait_conversion(420);
      expect_equal(cuts, 8, "cut events with frames 32 to 48 cycles apart");
      for (i = 0; i < 410; i = i + 1) begin
        if (delivered[i] != (((i >= 64 && i < 95) || (i >= 128 && i < 150) || i >= 320) ? 4 : 0)) begin
          $display("ERROR %0d samples of conversion %0d", delivered[i], i);
          errors = errors + 1;
        end
      end
    end else if (test_name == "sync") begin
      start(11'd2047, 30, 0);
      wait_conversion(64);
      sync_at(10, 20);
      sync_at(20, 37);
      sync_at(40, 38);
      sync_at(50, 39);
      sync_at(25, 0);
      sync_at(5, 1);
      sync_at(63, 10);
      sync_at(62, 38);
      sync_at(63, 37);
      sync_at(45, 30);
      expect_equal(restarts, 10, "d restarts");

      // a sync while the sample index is in reset is ignored, also when it stays high after the reset
      @(rise_event);
      while (d != 20) begin
        @(rise_event);
      end
      repeat (5) @(posedge clk);
      #1 rst_dsp_n = 1'b0;
      repeat (10) @(posedge clk);
      #1 sync = 1'b1;
      #25 sync = 1'b0;
      repeat (20) @(posedge clk);
      #1 rst_dsp_n = 1'b1;
      repeat (200) @(posedge clk);
      #1 rst_dsp_n = 1'b0;
      repeat (10) @(posedge clk);
      #1 sync = 1'b1;
      repeat (20) @(posedge clk);
      #1 rst_dsp_n = 1'b1;
      repeat (20) @(posedge clk);
      #1 sync = 1'b0;
      wait_conversion(conversion + 70);
      expect_equal(restarts, 10, "d restarts");
      expect_equal(open_count[0], 0, "bank count after the sequencer reset");
    end else if (test_name == "bank") begin
      start(11'd2047, 30, 0);

      // bank of count 0 completes at k = 63, sync in d = 0 before its frame starts
      wait_conversion(124);
      sync_at(0, 24);
      closed_bank = bank_of_count[0];
      expect_equal(cuts, 0, "cut events after a completed bank");
      expect_equal(bank_of_count[1], 1 - closed_bank, "bank after a completed bank");

      // sync in the middle of the bank of count 1
      cut_bank = bank_of_count[1];
      sync_at(20, 10);
      expect_equal(cuts, 4, "cut events after a sync in a bank");
      expect_equal(bank_of_count[2], cut_bank, "bank after a cut bank");

      // the next bank follows a normal wrap
      wait_conversion(conversion + 66);
      expect_equal(bank_of_count[3], 1 - cut_bank, "bank after a normal wrap");
      expect_equal(cuts, 4, "cut events");
    end else begin
      $display("FAIL mod_sequencer_tb: unknown test %0s", test_name);
      $finish;
    end

    if (sync_pending) begin
      $display("ERROR a sync is still waiting for d to restart");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS mod_sequencer_tb %0s: %0d conversions, %0d samples, %0d cut events, %0d restarts of d",
               test_name, conversion, samples, cuts, restarts);
    end else begin
      $display("FAIL mod_sequencer_tb %0s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL mod_sequencer_tb: timeout");
    $finish;
  end

endmodule
