module mod_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_dsp_n,
  input  wire        scan_en,
  input  wire        sync,
  input  wire        run,
  input  wire        adc_reset,
  input  wire        table_valid,
  input  wire [10:0] dac_ampl,
  input  wire        halt_req,
  output wire        halt_ack_feed,
  input  wire        word_valid,
  input  wire [15:0] word_data,
  input  wire        word_frame,
  output reg         adc_drop,
  output wire        smp_valid,
  output wire [15:0] smp_data,
  output wire [1:0]  smp_channel,
  output wire [5:0]  smp_k,
  output wire        smp_bank,
  output wire        smp_last,
  output wire        smp_complete,
  input  wire        smp_ready,
  output reg         bank_cut_valid,
  output reg  [1:0]  bank_cut_channel,
  output reg  [1:0]  bank_cut_count,
  output reg  [2:0]  bank_cut_flags,
  output wire [1:0]  bank_count,
  output reg         adc_cnv,
  output reg         dac_clk,
  output reg  [11:0] dac_data
);

  localparam [5:0] LAST_COUNT = 6'd39;
  localparam [5:0] HALF_COUNT = 6'd19;

  // A restart acts 13 cycles after the wrap of d, which is about the delay from the
  // adc pads to the fifo output, so a frame is placed as its capture edge lies.
  localparam [5:0] RESTART_COUNT = 6'd13;

  // a frame later than 1.5 conversion periods is lost
  localparam [5:0] FRAME_TIMEOUT = 6'd60;

  localparam [2:0] POSITION_STRAY = 3'd4;
  localparam [2:0] POSITION_UNKNOWN = 3'd5;

  reg  [5:0]  count;
  reg  [5:0]  drive_index;
  wire        count_wrap;
  wire        drive_wrap;
  reg         drive_restart_request;
  reg         drive_restart;
  reg         wrap_seen;
  wire [5:0]  drive_index_next;
  wire [13:0] sine_next;
  reg  [13:0] drive_sine;
  reg  [25:0] drive_product;
  reg  [10:0] drive_ampl;
  reg  [11:0] drive_next;
  wire [25:0] drive_rounded;

  wire        sync_synced;
  wire        sync_settled;
  wire        sync_level;
  reg         sync_delayed;
  wire        sync_rise;
  reg         run_delayed;
  reg         halt_delayed;
  wire        arm_event;
  wire        hold;
  reg         adc_reset_delayed;
  wire        restart_point;
  reg         armed;
  reg         fresh;
  reg         frame_open;
  wire        tracking;
  wire        stop_tracking;
  wire        restart_act;
  reg  [5:0]  frame_timer;
  wire        frame_timing;
  wire        frame_lost;

  reg  [2:0]  position;
  reg  [5:0]  k;
  reg         bank;
  wire        next_bank;
  reg  [1:0]  bank_counter;
  reg  [6:0]  channel_count_0;
  reg  [6:0]  channel_count_1;
  reg  [6:0]  channel_count_2;
  reg  [6:0]  channel_count_3;
  reg  [6:0]  channel_count;
  wire [3:0]  open_banks;

  wire        frame_start;
  wire        channel_word;
  wire        stray_word;
  wire        counted_frame;
  wire        k_wrap;
  wire        take_sample;
  wire [1:0]  sample_channel;
  wire [5:0]  sample_k;
  wire        sample_bank;
  wire [1:0]  sample_bank_count;
  wire        sample_last;
  wire        sample_complete;
  wire [28:0] sample_record;
  wire        cut_trigger;
  wire [2:0]  cut_flags_now;

  reg  [3:0]  cut_pending;
  reg  [1:0]  cut_count_0;
  reg  [1:0]  cut_count_1;
  reg  [1:0]  cut_count_2;
  reg  [1:0]  cut_count_3;
  reg  [2:0]  cut_flags_0;
  reg  [2:0]  cut_flags_1;
  reg  [2:0]  cut_flags_2;
  reg  [2:0]  cut_flags_3;
  reg  [3:0]  cut_clear;

  reg  [28:0] skid_0;
  reg  [28:0] skid_1;
  reg  [1:0]  skid_level;
  wire        skid_pop;
  wire        skid_push;
  wire        skid_full;

  // timebase, the count is never restarted
  assign count_wrap = (count == LAST_COUNT);
  assign drive_index_next = drive_restart ? 6'd0 : drive_index + 6'd1;

  // the first edge after reset also wraps d, but rst_dsp_n is still low then. A wrap with a
  // sync restart still pending is skipped, because d restarts again one period later.
  assign drive_wrap = count_wrap & (drive_index_next == 6'd0) & ~drive_restart_request;

  // drive index restart by sync
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_restart_request <= 1'b0;
      drive_restart <= 1'b0;
    end else begin
      if (count == 6'd0) begin
        drive_restart_request <= 1'b0;
      end else if (sync_rise) begin
        drive_restart_request <= 1'b1;
      end
      // taken only at count 0 and held to the wrap, so that counts 1 to 12 multiply the word of d = 0
      if (count == 6'd0) begin
        drive_restart <= drive_restart_request | sync_rise;
      end else if (count_wrap) begin
        drive_restart <= 1'b0;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= LAST_COUNT;
      drive_index <= 6'd63;
    end else if (count_wrap) begin
      count <= 6'd0;
      drive_index <= drive_index_next;
    end else begin
      count <= count + 6'd1;
    end
  end

  // next drive word, multiplied bit-serially in counts 1 to 12 and rounded at count 13
  sine_table u_drive_sine (
    .index(drive_index_next),
    .value(sine_next)
  );

  assign drive_rounded = drive_product + 26'd4096;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_sine <= 14'd0;
      drive_ampl <= 11'd0;
      drive_product <= 26'd0;
      drive_next <= 12'd2048;
    end else begin
      drive_sine <= sine_next;
      if (count == 6'd1) begin
        drive_ampl <= dac_ampl;
        drive_product <= 26'd0;
      end else if (count >= 6'd2 && count <= 6'd12) begin
        drive_ampl <= {drive_ampl[9:0], 1'b0};
        drive_product <= {drive_product[24:0], 1'b0} + (drive_ampl[10] ? {{12{drive_sine[13]}}, drive_sine} : 26'd0);
      end
      if (count == 6'd13) begin
        drive_next <= 12'd2048 + drive_rounded[24:13];
      end
    end
  end

  // forwarded clocks and drive word, one edge for all three. The two clock registers
  // are written differently so that synthesis keeps both, because each one must
  // stand beside its own pad.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_cnv <= 1'b0;
      dac_clk <= 1'b0;
      dac_data <= 12'd2048;
    end else begin
      dac_clk <= count_wrap | (count < HALF_COUNT);
      if (count_wrap) begin
        adc_cnv <= 1'b1;
        dac_data <= drive_next;
      end else if (count == HALF_COUNT) begin
        adc_cnv <= 1'b0;
      end
    end
  end

  // restart requests
  synchronizer #(
    .WIDTH (2),
    .STAGES(2)
  ) u_sync_synchronizer (
    .clk  (clk),
    .rst_n(rst_dsp_n),
    .d    ({1'b1, sync}),
    .q    ({sync_settled, sync_synced})
  );

  // sync counts as high until the synchronizer has settled after rst_dsp_n, because a sync
  // held high through the reset must not be taken for a rising edge (it would restart d)
  assign sync_level = sync_synced | ~sync_settled;
  assign sync_rise = sync_level & ~sync_delayed;

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      sync_delayed <= 1'b1;
      run_delayed <= 1'b0;
      halt_delayed <= 1'b0;
      adc_reset_delayed <= 1'b0;
    end else begin
      sync_delayed <= sync_level;
      run_delayed <= run;
      halt_delayed <= halt_req;
      adc_reset_delayed <= adc_reset;
    end
  end

  assign arm_event = sync_rise | frame_lost | (run & ~run_delayed) | (halt_delayed & ~halt_req) | (adc_reset_delayed & ~adc_reset);
  assign hold = ~run | halt_req | adc_reset;
  assign restart_point = wrap_seen & (count == RESTART_COUNT) & (drive_index == 6'd0);
  assign tracking = ~armed;
  assign stop_tracking = tracking & (arm_event | hold);
  assign restart_act = armed & restart_point & ~arm_event & ~hold;

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      armed <= 1'b1;
      fresh <= 1'b0;
      wrap_seen <= 1'b0;
    end else if (arm_event | hold) begin
      armed <= 1'b1;
      fresh <= 1'b0;
      wrap_seen <= 1'b0;
    end else if (restart_act) begin
      armed <= 1'b0;
      fresh <= 1'b1;
      wrap_seen <= 1'b0;
    end else begin
      if (frame_start) begin
        fresh <= 1'b0;
      end
      if (drive_wrap & armed) begin
        wrap_seen <= 1'b1;
      end
    end
  end

  // lost frame
  assign frame_timing = tracking & (fresh | frame_open);
  assign frame_lost = frame_timing & (frame_timer == FRAME_TIMEOUT);

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      frame_timer <= 6'd0;
    end else if (counted_frame | ~frame_timing) begin
      frame_timer <= 6'd0;
    end else begin
      frame_timer <= frame_timer + 6'd1;
    end
  end

  // word position in the frame
  assign frame_start = word_valid & word_frame & ~halt_req;
  assign channel_word = word_valid & ~word_frame & ~halt_req & (position < POSITION_STRAY);
  assign stray_word = word_valid & ~word_frame & (position == POSITION_STRAY);

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      position <= POSITION_UNKNOWN;
    end else if (word_valid & word_frame) begin
      position <= 3'd1;
    end else if (word_valid & (position < POSITION_STRAY)) begin
      position <= position + 3'd1;
    end
  end

  // sample index and bank
  assign counted_frame = frame_start & tracking & ~hold & ~arm_event & (fresh | frame_open);
  assign k_wrap = fresh | (k == 6'd63);

  // a restart reuses a bank that was cut or never used, because the other one may still be fitted
  assign next_bank = bank ^ (k == 6'd63);

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      frame_open <= 1'b0;
      k <= 6'd0;
      bank <= 1'b0;
      bank_counter <= 2'd3;
    end else if (stop_tracking | armed) begin
      frame_open <= 1'b0;
    end else if (counted_frame) begin
      frame_open <= 1'b1;
      if (k_wrap) begin
        k <= 6'd0;
        bank <= next_bank;
        bank_counter <= bank_counter + 2'd1;
      end else begin
        k <= k + 6'd1;
      end
    end
  end

  // samples
  assign sample_channel = word_frame ? 2'd0 : position[1:0];
  assign sample_k = (word_frame & k_wrap) ? 6'd0 : (word_frame ? k + 6'd1 : k);
  assign sample_bank = (word_frame & k_wrap) ? next_bank : bank;
  assign sample_bank_count = (word_frame & k_wrap) ? bank_counter + 2'd1 : bank_counter;
  assign take_sample = counted_frame | (channel_word & tracking & ~hold & ~arm_event & frame_open);

  always @(*) begin
    case (sample_channel)
      2'd0: channel_count = channel_count_0;
      2'd1: channel_count = channel_count_1;
      2'd2: channel_count = channel_count_2;
      default: channel_count = channel_count_3;
    endcase
  end

  assign sample_last = (sample_k == 6'd63);
  assign sample_complete = sample_last & (channel_count == 7'd63);
  assign sample_record = {sample_bank_count, sample_complete, sample_last, sample_bank, sample_k, sample_channel, word_data};

  // per channel sample counts, cleared when the bank is closed or cut
  assign open_banks = {channel_count_3 != 7'd0, channel_count_2 != 7'd0, channel_count_1 != 7'd0, channel_count_0 != 7'd0};
  assign cut_trigger = stop_tracking | (counted_frame & k_wrap);

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      channel_count_0 <= 7'd0;
      channel_count_1 <= 7'd0;
      channel_count_2 <= 7'd0;
      channel_count_3 <= 7'd0;
    end else begin
      if (cut_trigger) begin
        channel_count_0 <= 7'd0;
        channel_count_1 <= 7'd0;
        channel_count_2 <= 7'd0;
        channel_count_3 <= 7'd0;
      end
      if (take_sample & skid_push) begin
        case (sample_channel)
          2'd0: channel_count_0 <= sample_last ? 7'd0 : ((sample_k == 6'd0) ? 7'd1 : channel_count_0 + 7'd1);
          2'd1: channel_count_1 <= sample_last ? 7'd0 : ((sample_k == 6'd0) ? 7'd1 : channel_count_1 + 7'd1);
          2'd2: channel_count_2 <= sample_last ? 7'd0 : ((sample_k == 6'd0) ? 7'd1 : channel_count_2 + 7'd1);
          default: channel_count_3 <= sample_last ? 7'd0 : ((sample_k == 6'd0) ? 7'd1 : channel_count_3 + 7'd1);
        endcase
      end
    end
  end

  // cut banks, one event per cycle
  assign cut_flags_now = {halt_req, ~table_valid, 1'b1};

  always @(*) begin
    cut_clear = 4'b0000;
    if (cut_pending[0]) begin
      cut_clear = 4'b0001;
    end else if (cut_pending[1]) begin
      cut_clear = 4'b0010;
    end else if (cut_pending[2]) begin
      cut_clear = 4'b0100;
    end else if (cut_pending[3]) begin
      cut_clear = 4'b1000;
    end
  end

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      cut_pending <= 4'b0000;
      cut_count_0 <= 2'd0;
      cut_count_1 <= 2'd0;
      cut_count_2 <= 2'd0;
      cut_count_3 <= 2'd0;
      cut_flags_0 <= 3'd0;
      cut_flags_1 <= 3'd0;
      cut_flags_2 <= 3'd0;
      cut_flags_3 <= 3'd0;
    end else begin
      cut_pending <= (cut_pending & ~cut_clear) | (cut_trigger ? open_banks : 4'b0000);
      if (cut_trigger & open_banks[0]) begin
        cut_count_0 <= bank_counter;
        cut_flags_0 <= cut_flags_now;
      end
      if (cut_trigger & open_banks[1]) begin
        cut_count_1 <= bank_counter;
        cut_flags_1 <= cut_flags_now;
      end
      if (cut_trigger & open_banks[2]) begin
        cut_count_2 <= bank_counter;
        cut_flags_2 <= cut_flags_now;
      end
      if (cut_trigger & open_banks[3]) begin
        cut_count_3 <= bank_counter;
        cut_flags_3 <= cut_flags_now;
      end
    end
  end

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      bank_cut_valid <= 1'b0;
      bank_cut_channel <= 2'd0;
      bank_cut_count <= 2'd0;
      bank_cut_flags <= 3'd0;
    end else begin
      bank_cut_valid <= |cut_pending;
      case (cut_clear)
        4'b0010: begin
          bank_cut_channel <= 2'd1;
          bank_cut_count <= cut_count_1;
          bank_cut_flags <= cut_flags_1;
        end
        4'b0100: begin
          bank_cut_channel <= 2'd2;
          bank_cut_count <= cut_count_2;
          bank_cut_flags <= cut_flags_2;
        end
        4'b1000: begin
          bank_cut_channel <= 2'd3;
          bank_cut_count <= cut_count_3;
          bank_cut_flags <= cut_flags_3;
        end
        default: begin
          bank_cut_channel <= 2'd0;
          bank_cut_count <= cut_count_0;
          bank_cut_flags <= cut_flags_0;
        end
      endcase
    end
  end

  // two word skid buffer towards the demodulator
  assign skid_pop = (skid_level != 2'd0) & smp_ready;
  assign skid_full = (skid_level == 2'd2);
  assign skid_push = take_sample & (~skid_full | skid_pop);

  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      skid_0 <= 29'd0;
      skid_1 <= 29'd0;
      skid_level <= 2'd0;
    end else begin
      if (skid_pop) begin
        skid_0 <= skid_1;
      end
      if (skid_push) begin
        if (skid_level == 2'd0 || (skid_level == 2'd1 && skid_pop)) begin
          skid_0 <= sample_record;
        end else begin
          skid_1 <= sample_record;
        end
      end
      skid_level <= skid_level + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  assign smp_valid = (skid_level != 2'd0);
  assign smp_data = skid_0[15:0];
  assign smp_channel = skid_0[17:16];
  assign smp_k = skid_0[23:18];
  assign smp_bank = skid_0[24];
  assign smp_last = skid_0[25];
  assign smp_complete = skid_0[26];
  assign bank_count = skid_0[28:27];

  assign halt_ack_feed = halt_req & (skid_level == 2'd0);

  // dropped words
  always @(posedge clk or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      adc_drop <= 1'b0;
    end else begin
      adc_drop <= (word_valid & halt_req) | stray_word | (take_sample & ~skid_push);
    end
  end

endmodule
