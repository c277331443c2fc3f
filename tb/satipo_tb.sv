`timescale 1ns/1ps
module satipo_tb;

  import satipo_tb_pkg::*;

  logic clk_core = 1'b0;
  logic rst_n = 1'b1;
  logic sync = 1'b0;
  logic adc_dclk = 1'b0;
  logic [15:0] adc_data = 16'h0000;
  logic adc_frame = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  wire adc_cnv;
  wire dac_clk;
  wire [11:0] dac_data;
  wire res_clk;
  wire [7:0] res_data;
  wire res_valid;
  wire spi_miso;
  wire irq;

  satipo dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .sync(sync),
    .adc_dclk(adc_dclk),
    .adc_data(adc_data),
    .adc_frame(adc_frame),
    .adc_cnv(adc_cnv),
    .dac_clk(dac_clk),
    .dac_data(dac_data),
    .res_clk(res_clk),
    .res_data(res_data),
    .res_valid(res_valid),
    .spi_sclk(spi_sclk),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en)
  );

  localparam int ADDR_ID = 'h00;
  localparam int ADDR_CTRL = 'h01;
  localparam int ADDR_STATUS = 'h02;
  localparam int ADDR_BIST_CTRL = 'h03;
  localparam int ADDR_BIST_RESULT = 'h04;
  localparam int ADDR_BIST_CYCLES = 'h05;
  localparam int ADDR_TBL_ADDR = 'h06;
  localparam int ADDR_TBL_DATA = 'h07;
  localparam int ADDR_DAC_AMPL = 'h08;
  localparam int ADDR_IRQ_STATUS = 'h09;
  localparam int ADDR_IRQ_MASK = 'h0A;
  localparam int ADDR_ADC_DROP = 'h0B;
  localparam int ADDR_RES_DROP = 'h0C;
  localparam int ADDR_FIT_CYCLES = 'h0D;
  localparam int ADDR_RESET = 'h0E;
  localparam int ADDR_SEED = 'h20;

  localparam real SPI_HALF = 50.0;
  localparam real SPI_GAP = 100.0;
  localparam real DCLK = 83.333;
  localparam int PERIOD_CYCLES = 2560;
  localparam int WORK_AMPL = 1234;
  localparam real CLEAR_MARGIN = 600.0;
  localparam logic [79:0] RESET_SEED = {32'h0000_0000, 16'h3000, 16'h1000, 16'h0000};

  // reporting

  int errors = 0;
  string test_name = "none";
  int run_seed = 1;

  function automatic string now_text();
    return $sformatf("%0.1f ns", $realtime);
  endfunction

  int max_errors = 200;

  function automatic void fail(string what);
    errors++;
    $display("BENCH FAIL %s [%s] %s", now_text(), test_name, what);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s stopping after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // vectors from tests/gen_vectors.py

  int stream_periods;
  int table_rows;
  int fit_entries;
  logic [31:0] sizes [0:7];
  logic [63:0] adc_stream [0:32767];
  logic [15:0] table_words [0:4199];
  logic [79:0] seed_table [0:2047];
  logic [191:0] fit_lines [0:65535];
  logic [87:0] fit_ref [logic [103:0]];

  task automatic load_vectors();
    $readmemh("tests/cases/sizes.hex", sizes);
    stream_periods = sizes[0];
    table_rows = sizes[1];
    fit_entries = sizes[2];
    if (stream_periods < 8 || stream_periods > 512 || table_rows < 1 || table_rows > 200 || fit_entries < 1) begin
      fail($sformatf("tests/cases/sizes.hex unreadable (%0d periods, %0d rows, %0d fits)", stream_periods, table_rows, fit_entries));
      $finish;
    end
    $readmemh("tests/cases/adc_stream.hex", adc_stream, 0, stream_periods * 64 - 1);
    $readmemh("tests/cases/table_rows.hex", table_words, 0, table_rows * 21 - 1);
    $readmemh("tests/cases/seeds.hex", seed_table, 0, stream_periods * 4 - 1);
    $readmemh("tests/cases/fits.hex", fit_lines, 0, fit_entries - 1);
    for (int i = 0; i < fit_entries; i++)
      fit_ref[fit_lines[i][191:88]] = fit_lines[i][87:0];
  endtask

  // core clock

  real tcore = 8.333;
  longint cycle = 0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      tcore = period;
    forever begin
      #(tcore / 2.0);
      clk_core = ~clk_core;
    end
  end

  // drive table

  int sine_table [0:63];

  initial begin
    for (int d = 0; d < 64; d++)
      sine_table[d] = int'(8191.0 * $sin(2.0 * 3.14159265358979 * d / 64.0));
  end

  function automatic int drive(int ampl, int d);
    return 2048 + ((ampl * sine_table[d] + 4096) >>> 13);
  endfunction

  // host-visible state kept by the bench

  logic [15:0] sh_ctrl;
  logic [15:0] sh_tbl_ptr;
  logic [15:0] sh_irq_mask;
  logic [3:0] sh_irq_status;
  logic [15:0] sh_reset;
  bit bist_busy;
  logic [15:0] seed_now [0:3][0:4];
  logic [15:0] seed_old [0:3][0:4];
  real seed_changed [0:3][0:4];
  int adc_drops_sent;
  int words_in_halt;
  int records_seen;
  int valid_records;
  int missed_fits;
  int record_events;
  int channel_records [0:3] = '{0, 0, 0, 0};
  real last_record_end;
  bit drops_allowed = 0;
  int records_dropped = 0;
  bit seed_write_deferred = 0;

  // sample and bank model

  typedef struct {
    int channel;
    int period;
    longint seq;
    bit valid;
    logic [7:0] hdr_value;
    logic [7:0] hdr_mask;
    bit either;
    logic [7:0] alt_value;
    logic [7:0] alt_mask;
    real closed;
    real deadline;
    bit droppable;
  } expect_t;

  expect_t expected [$];
  bit m_run;
  bit m_tv;
  bit m_halt;
  bit m_armed;
  bit m_counting;
  bit m_dsp_reset;
  bit m_strict;
  int m_count [0:3];
  int m_period;
  longint m_seq;
  bit count_known;
  int count_offset;
  real loose_until;
  real abort_until;
  int reset_epoch;

  function automatic logic [79:0] seed_word(int c);
    return {seed_now[c][0], seed_now[c][1], seed_now[c][2], seed_now[c][3], seed_now[c][4]};
  endfunction

  function automatic void set_seed(int c, logic [79:0] value, bit from_host_reset);
    for (int f = 0; f < 5; f++) begin
      seed_old[c][f] = seed_now[c][f];
      seed_now[c][f] = value[79 - 16 * f -: 16];
      seed_changed[c][f] = from_host_reset ? $realtime : -1.0e9;
    end
  endfunction

  function automatic void push_expect(int c, bit valid, logic [7:0] value, logic [7:0] mask, real margin);
    expect_t e;
    e.channel = c;
    e.period = m_period;
    e.seq = m_seq;
    e.valid = valid;
    e.hdr_value = value | 8'(c);
    e.hdr_mask = mask | 8'h03;
    e.either = 0;
    e.alt_value = 8'h20 | 8'(c);
    e.alt_mask = 8'hF3;
    e.closed = $realtime;
    e.deadline = $realtime + (PERIOD_CYCLES + 64) * tcore + margin;
    e.droppable = drops_allowed;
    expected.push_back(e);
  endfunction

  function automatic void cut_open_banks(bit bist);
    for (int c = 0; c < 4; c++) begin
      if (m_count[c] != 0 && m_strict) begin
        if (bist)
          push_expect(c, 0, 8'h10, 8'h90, 15000.0 * tcore);
        else
          push_expect(c, 0, {2'b01, !m_tv, 5'b0}, 8'hF0, 0.0);
      end
      m_count[c] = 0;
    end
  endfunction

  // A bank that ended up to one period before TABLE_VALID fell may be fitted or not. The bench takes the
  // bank's end from channel 0 of its last frame at the pins, which leads the chip by the frame and the FIFO.
  function automatic void table_cleared(bit by_bist);
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].valid && expected[i].closed >= $realtime - PERIOD_CYCLES * tcore - CLEAR_MARGIN) begin
        expected[i].either = 1;
        if (by_bist)
          expected[i].alt_mask = 8'hE3;
      end
  endfunction

  function automatic void model_clear();
    expected.delete();
    for (int c = 0; c < 4; c++)
      m_count[c] = 0;
    m_armed = 0;
    m_counting = 0;
    count_known = 0;
    m_strict = 1;
  endfunction

  // frames stop counting once a restart is armed, so a bank left open may be closed from then on
  function automatic void arm_restart();
    if (m_run && !m_dsp_reset) begin
      if (m_counting && !m_armed)
        cut_open_banks(0);
      m_armed = 1;
    end
  endfunction

  // wrap of the drive index, seen at the dac_clk edge with d = 0
  function automatic void model_wrap();
    if (m_armed && m_run && !m_halt && !m_dsp_reset) begin
      cut_open_banks(0);
      m_armed = 0;
      m_counting = 1;
      if (!m_strict) begin
        m_strict = 1;
        count_known = 0;
        loose_until = $realtime + 3000.0;
      end
    end
  endfunction

  // a frame at the pins, converted at drive index d of period p
  function automatic void model_frame(int p, int d, int words);
    if (words > 4 && m_run && !m_halt) begin
      adc_drops_sent += words - 4;
      sh_irq_status[2] = 1'b1;
      extend_irq_grace(600.0);
    end
    if (m_halt)
      words_in_halt += words;
    if (!(m_run && m_counting && !m_armed && !m_halt && !m_dsp_reset && m_strict))
      return;
    if (d == 0) begin
      for (int c = 0; c < 4; c++) begin
        if (m_count[c] != 0)
          push_expect(c, 0, {2'b01, !m_tv, 5'b0}, 8'hF0, 0.0);
        m_count[c] = 0;
      end
      m_seq++;
      m_period = p;
    end
    for (int c = 0; c < words && c < 4; c++) begin
      if (d == 63) begin
        if (m_count[c] == 63 && m_tv)
          push_expect(c, 1, 8'h80, 8'hF0, 0.0);
        else
          push_expect(c, 0, {1'b0, m_count[c] != 63, !m_tv, 5'b0}, 8'hF0, 0.0);
        m_count[c] = 0;
      end else begin
        m_count[c]++;
      end
    end
  endfunction

  // no frame within 60 core cycles while k counts: every started bank is cut and a restart is armed
  function automatic void model_lost_frame();
    if (m_run && m_counting && !m_armed && !m_halt && !m_dsp_reset && m_strict) begin
      cut_open_banks(0);
      m_armed = 1;
    end
  endfunction

  // reset of the whole chip
  function automatic void model_chip_reset();
    model_clear();
    m_run = 0;
    m_tv = 0;
    m_halt = 0;
    m_dsp_reset = 0;
    sh_ctrl = 0;
    sh_tbl_ptr = 0;
    sh_irq_mask = 0;
    sh_irq_status = 0;
    sh_reset = 0;
    bist_busy = 0;
    for (int c = 0; c < 4; c++)
      set_seed(c, RESET_SEED, 0);
    reset_epoch++;
  endfunction

  // drive index from dac_data

  int dac_ampl_now;
  int dac_ampl_old;
  int dac_ampl_pending;
  bit dac_locked;
  bit dac_first;
  logic [63:0] dac_cand;
  int dac_d;
  int dac_period;
  int dac_edges;

  function automatic void dac_unlock();
    dac_locked = 0;
    dac_first = 1;
    dac_cand = '0;
  endfunction

  // sync restart of the drive index
  localparam int SYNC_EARLIEST = 40;
  localparam int SYNC_LATEST = 83;
  bit sync_due;
  real sync_edge_at;
  int sync_judged;
  int sync_restarts;

  function automatic bit drive_fits(int v, int d);
    return v == drive(dac_ampl_now, d) || (dac_ampl_pending > 0 && v == drive(dac_ampl_old, d));
  endfunction

  // d = 0 must start on a count 0 between 40 and 80 core cycles after the synchronized edge, that is within
  // SYNC_EARLIEST and SYNC_LATEST cycles of the pin edge. The edge came one cycle before the monitor saw it.
  function automatic int drive_after_sync(int v, int d);
    real offset = ($realtime - tcore - sync_edge_at) / tcore;
    bit restart_fits;
    bit next_fits;
    bit last;
    if (offset < SYNC_EARLIEST)
      return d;
    restart_fits = drive_fits(v, 0);
    next_fits = drive_fits(v, d);
    last = offset + 40.0 > SYNC_LATEST;
    if (restart_fits && next_fits)
      fail($sformatf("sync placed where the restart cannot be told from drive index %0d", d));
    if (restart_fits) begin
      sync_due = 0;
      sync_restarts++;
      $display("note %s: drive index restarted %0.1f core cycles after sync", now_text(), offset);
      return 0;
    end
    if (last) begin
      fail($sformatf("no drive restart within %0d core cycles of sync (dac_data %0d, drive index %0d)", SYNC_LATEST, v, d));
      sync_due = 0;
    end
    return d;
  endfunction

  function automatic void dac_edge(int v);
    logic [63:0] cand;
    dac_edges++;
    if (dac_locked) begin
      int d;
      d = (dac_d + 1) % 64;
      if (sync_due)
        d = drive_after_sync(v, d);
      if (v == drive(dac_ampl_now, d)) begin
        if (dac_ampl_pending > 0 && v != drive(dac_ampl_old, d))
          dac_ampl_pending = 0;
      end else if (dac_ampl_pending > 0 && v == drive(dac_ampl_old, d)) begin
        dac_ampl_pending--;
      end else begin
        fail($sformatf("dac_data %0d at drive index %0d, expected %0d for DAC_AMPL %0d", v, d, drive(dac_ampl_now, d), dac_ampl_now));
      end
      dac_d = d;
    end else begin
      cand = '0;
      for (int d = 0; d < 64; d++)
        if (v == drive(dac_ampl_now, d) && (dac_first || dac_cand[(d + 63) % 64]))
          cand[d] = 1'b1;
      if (cand == '0)
        for (int d = 0; d < 64; d++)
          if (v == drive(dac_ampl_now, d))
            cand[d] = 1'b1;
      if (cand == '0 && dac_ampl_pending == 0)
        fail($sformatf("dac_data %0d matches no drive index for DAC_AMPL %0d", v, dac_ampl_now));
      if (dac_ampl_pending > 0)
        dac_ampl_pending--;
      dac_cand = cand;
      dac_first = 0;
      if ($countones(cand) == 1) begin
        dac_locked = 1;
        for (int d = 0; d < 64; d++)
          if (cand[d])
            dac_d = d;
      end
    end
    // a wrap between sync and the restart of d is not the one at which k restarts
    if (dac_locked && dac_d == 0) begin
      dac_period++;
      if (!sync_due)
        model_wrap();
    end
  endfunction

  // pin monitor on every core clock edge

  logic prev_rst_n;
  logic prev_cnv;
  logic prev_dac_clk;
  logic prev_res_clk;
  logic prev_res_valid;
  logic [11:0] prev_dac_data;
  logic [7:0] prev_res_data;
  int cnv_run;
  int res_run;
  bit cnv_seen;
  bit res_seen;
  bit reset_settled;
  bit judging;
  real csn_high_since;
  int irq_mismatch;
  int irq_grace = 12;
  real irq_grace_until;
  int res_rises;

  function automatic void extend_irq_grace(real span);
    if ($realtime + span > irq_grace_until)
      irq_grace_until = $realtime + span;
  endfunction

  always @(negedge rst_n) begin
    reset_settled = 0;
    #20.0;
    if (!rst_n) begin
      reset_settled = 1;
      check_reset_outputs();
    end
  end

  always @(posedge rst_n)
    reset_settled = 0;

  always @(posedge spi_csn)
    csn_high_since = $realtime;

  function automatic void check_reset_outputs();
    if (dac_data !== 12'd2048 || res_data !== 8'h00 || res_valid !== 1'b0 || spi_miso !== 1'b0 || irq !== 1'b0)
      fail($sformatf("outputs in reset: dac_data %0d res_data %h res_valid %b spi_miso %b irq %b", dac_data, res_data, res_valid, spi_miso, irq));
  endfunction

  always @(posedge clk_core) begin
    cycle++;
    if (!judging || !rst_n || !prev_rst_n) begin
      if (reset_settled)
        check_reset_outputs();
      cnv_seen = 0;
      res_seen = 0;
      cnv_run = 0;
      res_run = 0;
      irq_mismatch = 0;
    end else begin
      if (adc_cnv !== dac_clk)
        fail("adc_cnv and dac_clk differ");

      // forwarded clock phases
      if (adc_cnv === prev_cnv) begin
        cnv_run++;
        if (cnv_seen && cnv_run == 21)
          fail($sformatf("adc_cnv held %b for more than 20 core cycles", adc_cnv));
      end else begin
        if (cnv_seen && cnv_run != 20)
          fail($sformatf("adc_cnv phase of %0d core cycles", cnv_run));
        cnv_seen = 1;
        cnv_run = 1;
      end
      if (res_clk === prev_res_clk) begin
        res_run++;
        if (res_seen && res_run == 4)
          fail($sformatf("res_clk held %b for more than 3 core cycles", res_clk));
      end else begin
        if (res_seen && res_run != 3)
          fail($sformatf("res_clk phase of %0d core cycles", res_run));
        res_seen = 1;
        res_run = 1;
      end

      // data only with the rising edge of its clock
      if (dac_data !== prev_dac_data && !(dac_clk && !prev_dac_clk))
        fail($sformatf("dac_data changed %0d -> %0d away from a rising dac_clk", prev_dac_data, dac_data));
      if ((res_data !== prev_res_data || res_valid !== prev_res_valid) && !(res_clk && !prev_res_clk))
        fail($sformatf("res_data/res_valid changed (%h,%b -> %h,%b) away from a rising res_clk", prev_res_data, prev_res_valid, res_data, res_valid));
      if (dac_clk && !prev_dac_clk)
        dac_edge(dac_data);
      if (res_valid && !prev_res_valid) begin
        res_rises++;
        sh_irq_status[0] = 1'b1;
        extend_irq_grace(12 * tcore);
      end

      if (spi_csn && $realtime - csn_high_since > 2.0 && spi_miso !== 1'b0)
        fail("spi_miso high outside a frame");

      // irq follows IRQ_STATUS and IRQ_MASK
      if (irq !== |(sh_irq_status & sh_irq_mask[3:0])) begin
        irq_mismatch++;
        if (irq_mismatch > irq_grace && $realtime > irq_grace_until) begin
          fail($sformatf("irq %b, IRQ_STATUS %b IRQ_MASK %b", irq, sh_irq_status, sh_irq_mask[3:0]));
          irq_mismatch = -100000;
        end
      end else begin
        irq_mismatch = 0;
      end

      if ((cycle & 63) == 0)
        check_overdue();
    end
    prev_rst_n = rst_n;
    prev_cnv = adc_cnv;
    prev_dac_clk = dac_clk;
    prev_res_clk = res_clk;
    prev_res_valid = res_valid;
    prev_dac_data = dac_data;
    prev_res_data = res_data;
  end

  function automatic void check_overdue();
    for (int i = 0; i < expected.size(); i++) begin
      if ($realtime > expected[i].deadline + PERIOD_CYCLES * tcore) begin
        if (expected[i].droppable) begin
          records_dropped++;
        end else begin
          fail($sformatf("no record for channel %0d bank of period %0d (closed at %0.1f ns)", expected[i].channel, expected[i].period, expected[i].closed));
          if (expected[i].valid)
            missed_fits++;
        end
        expected.delete(i);
        return;
      end
    end
  endfunction

  // adc model

  typedef struct {
    real t;
    int d;
    int p;
    bit locked;
  } conversion_t;

  conversion_t conversions [$];
  int conversion_count;
  real adc_free_at;
  real adc_drift_offset;
  int fault_kind;
  int fault_period;
  int fault_d;
  int fault_done;
  int fault_length;
  int skip_left;
  int frames_started = 0;
  int frame_started_d = -1;

  always @(posedge adc_cnv) begin
    conversion_t e;
    e.t = $realtime;
    #(tcore * 1.5);
    e.d = dac_d;
    e.p = dac_period;
    e.locked = dac_locked;
    conversions.push_back(e);
    conversion_count++;
  end

  // capture of channel 0 sweeps from 110 ns to 220 ns after adc_cnv and back, about 0.5 ns a frame
  function automatic real adc_latency(real t);
    real x = (t + adc_drift_offset) / 73333.0;
    real f = x - $floor(x);
    return (f < 0.5) ? 110.0 + 220.0 * f : 330.0 - 220.0 * f;
  endfunction

  function automatic logic [15:0] adc_word(conversion_t e, int channel);
    if (e.locked && channel < 4) begin
      logic [63:0] w;
      w = adc_stream[(e.p % stream_periods) * 64 + e.d];
      return w[63 - 16 * channel -: 16];
    end
    return 16'($urandom);
  endfunction

  initial begin
    conversion_t e;
    real start;
    real spacing;
    int words;
    forever begin
      while (conversions.size() == 0)
        @(conversion_count);
      e = conversions.pop_front();

      // adc_dclk stopped for fault_length conversions
      if (fault_kind == 3 && e.locked && e.p == fault_period && e.d == fault_d) begin
        skip_left = fault_length;
        fault_done++;
        fault_kind = 0;
      end
      if (skip_left > 0) begin
        skip_left--;
        model_lost_frame();
        continue;
      end

      start = e.t + adc_latency(e.t);
      if (start < adc_free_at)
        start = adc_free_at;
      words = 4;
      spacing = DCLK;
      if ((fault_kind == 1 || fault_kind == 2) && e.locked && e.p == fault_period && e.d == fault_d) begin
        if (fault_kind == 1) begin
          words = 5;
          spacing = 62.0;
        end else begin
          words = 2;
        end
        fault_done++;
        fault_kind = 0;
      end
      for (int i = 0; i < words; i++) begin
        real rise;
        rise = start + i * spacing;
        if ($realtime < rise - 5.5)
          #(rise - 5.5 - $realtime);
        adc_data = adc_word(e, i);
        adc_frame = (i == 0);
        #5.5;
        adc_dclk = 1'b1;
        if (i == 0) begin
          model_frame(e.p, e.d, words);
          frame_started_d = e.locked ? e.d : -1;
          frames_started++;
        end
        #2.5;
        adc_data = 16'($urandom);
        adc_frame = 1'($urandom);
        #(spacing / 2.0 - 2.5);
        adc_dclk = 1'b0;
      end
      adc_free_at = $realtime + 20.0;
    end
  end

  // result port receiver

  logic [7:0] rx [$];
  int rx_epoch;

  // a falling res_clk made by rst_n itself is no sampling edge
  always @(negedge res_clk) begin
    if (!rst_n || !judging) begin
      rx.delete();
    end else if (res_valid === 1'b1) begin
      if (rx.size() == 0)
        rx_epoch = reset_epoch;
      rx.push_back(res_data);
      if (rx.size() > 11) begin
        fail("record longer than 11 bytes");
        rx.delete();
      end
    end else if (rx.size() != 0) begin
      if (rx_epoch != reset_epoch || $realtime < abort_until) begin
        rx.delete();
      end else if (rx.size() != 11) begin
        fail($sformatf("record of %0d bytes", rx.size()));
        rx.delete();
      end else begin
        take_record();
        rx.delete();
      end
    end
  end

  function automatic bit seed_field_ok(int c, int f, logic [15:0] v);
    if (v === seed_now[c][f])
      return 1;
    return v === seed_old[c][f] && $realtime - seed_changed[c][f] < 6000.0;
  endfunction

  function automatic void check_seed_payload(int c, logic [79:0] payload, string what);
    for (int f = 0; f < 5; f++)
      if (!seed_field_ok(c, f, payload[79 - 16 * f -: 16])) begin
        fail($sformatf("%s channel %0d carries %h, seed is %h", what, c, payload, seed_word(c)));
        return;
      end
  endfunction

  function automatic void take_record();
    logic [87:0] rec;
    logic [7:0] hdr;
    logic [79:0] payload;
    int c;
    int at;
    for (int i = 0; i < 11; i++)
      rec[87 - 8 * i -: 8] = rx[i];
    hdr = rec[87:80];
    payload = rec[79:0];
    c = hdr[1:0];
    records_seen++;
    record_events++;
    channel_records[c]++;
    last_record_end = $realtime;
    at = -1;
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].channel == c) begin
        at = i;
        break;
      end
    // a record that skips bank counts stands for the later bank, and the ones between are missing
    if (at >= 0 && count_known && int'(hdr[3:2]) != ((int'(expected[at].seq) + count_offset) & 3)) begin
      for (int i = at + 1; i < expected.size(); i++)
        if (expected[i].channel == c && $realtime >= expected[i].closed && int'(hdr[3:2]) == ((int'(expected[i].seq) + count_offset) & 3)) begin
          for (int j = i - 1; j >= at; j--)
            if (expected[j].channel == c) begin
              if (expected[j].droppable) begin
                records_dropped++;
              end else begin
                fail($sformatf("no record for channel %0d bank of period %0d (closed at %0.1f ns)", c, expected[j].period, expected[j].closed));
                if (expected[j].valid)
                  missed_fits++;
              end
              expected.delete(j);
            end
          break;
        end
      at = -1;
      for (int i = 0; i < expected.size(); i++)
        if (expected[i].channel == c) begin
          at = i;
          break;
        end
    end
    if (at >= 0 && $realtime >= expected[at].closed) begin
      expect_t e;
      e = expected[at];
      expected.delete(at);
      if (e.either)
        $display("note %s: channel %0d period %0d ended before TABLE_VALID fell, %s", now_text(), c, e.period, hdr[7] ? "fitted" : "not fitted");
      if (e.either && hdr[7] === 1'b0) begin
        e.valid = 0;
        e.hdr_value = e.alt_value;
        e.hdr_mask = e.alt_mask;
      end
      if (hdr[7] !== e.valid || (hdr & e.hdr_mask) !== (e.hdr_value & e.hdr_mask))
        fail($sformatf("record header %h for channel %0d period %0d, expected %h under mask %h", hdr, c, e.period, e.hdr_value, e.hdr_mask));
      if (!count_known) begin
        count_known = 1;
        count_offset = (int'(hdr[3:2]) - int'(e.seq)) & 3;
      end else if (int'(hdr[3:2]) != ((int'(e.seq) + count_offset) & 3)) begin
        fail($sformatf("record bank count %0d for channel %0d period %0d, expected %0d", hdr[3:2], c, e.period, (int'(e.seq) + count_offset) & 3));
      end
      if (e.valid && (!hdr[7] || $realtime > e.deadline)) begin
        missed_fits++;
        if (hdr[7])
          $display("note %s: channel %0d period %0d record %0.1f ns late", now_text(), c, e.period, $realtime - e.deadline);
      end
      if (hdr[7])
        check_fit(c, e.period, payload);
      else
        check_seed_payload(c, payload, "invalid record");
    end else if ($realtime < loose_until) begin
      if (hdr[7])
        fail($sformatf("valid record %h while no bank could be fitted", rec));
      else
        check_seed_payload(c, payload, "invalid record");
    end else begin
      fail($sformatf("unexpected record %h", rec));
    end
  endfunction

  function automatic void check_fit(int c, int p, logic [79:0] payload);
    logic [103:0] key;
    key = {8'(c), 16'(p % stream_periods), seed_word(c)};
    valid_records++;
    if (!fit_ref.exists(key)) begin
      fail($sformatf("no reference fit for channel %0d period %0d from seed %h (record payload %h)", c, p % stream_periods, seed_word(c), payload));
    end else if (fit_ref[key][79:0] !== payload) begin
      fail($sformatf("fit channel %0d period %0d from seed %h: got %h, expected %h", c, p % stream_periods, seed_word(c), payload, fit_ref[key][79:0]));
    end
    set_seed(c, payload, 0);
  endfunction

`ifdef RTL_PROBES
  // probes inside the RTL

  // The netlist has none of these names, so only tests/run_bench.sh defines RTL_PROBES.
  int fifo_bound = 8;
  int fifo_most = 0;
  int probe_drops = 0;
  longint probe_cycle = 0;
  longint fit_write_at [0:3];
  int fit_writes [0:3] = '{0, 0, 0, 0};
  longint host_write_at;
  int host_writes = 0;
  int collision_tries = 0;
  int gaps_seen [longint];

  always @(posedge clk_core) begin
    probe_cycle++;
    if (judging && rst_n) begin
      if (dut.u_core.u_result_port.fill > fifo_most) begin
        fifo_most = dut.u_core.u_result_port.fill;
        if (fifo_most > fifo_bound)
          fail($sformatf("result FIFO holds %0d records, above the bound of %0d for this run", fifo_most, fifo_bound));
      end
      if (dut.u_core.u_result_port.res_drop) begin
        probe_drops++;
        if (!drops_allowed)
          fail("result record dropped outside the window aimed at");
      end
    end
    if (dut.u_core.u_fit_engine.u_seed_store.fit_write) begin
      int c = dut.u_core.u_fit_engine.u_seed_store.fit_channel;
      fit_write_at[c] = probe_cycle;
      fit_writes[c]++;
      if (c == 1 && fit_writes[0] != 0 && probe_cycle - fit_write_at[0] < 1000)
        gaps_seen[probe_cycle - fit_write_at[0]]++;
    end
    if (dut.u_core.u_fit_engine.u_seed_store.host_write) begin
      host_write_at = probe_cycle;
      host_writes++;
    end
  end

  // A host write of SEED_A(1) is aimed at the cycle in which the fit writes channel 1's seed. The spacing from
  // channel 0's write varies by a few cycles with the observation load, so each try aims at the spacing seen
  // most often so far.
  task automatic seed_collision();
    int channel = 1;
    int field = 3;
    int address = ADDR_SEED + 8 * channel + field;
    longint latency = 287;
    bit hit = 0;
    for (int attempt = 0; attempt < 20 && !hit; attempt++) begin
      longint gap = 0;
      int writes;
      int hosts;
      int records;
      longint start;
      longint delta;
      logic [15:0] data;
      logic [15:0] fitted;

      // channel 0's write sets the aim
      foreach (gaps_seen[g])
        if (gap == 0 || gaps_seen[g] > gaps_seen[gap])
          gap = g;
      if (gap == 0) begin
        fail("no fit of channel 1 followed one of channel 0");
        return;
      end
      writes = fit_writes[0];
      while (fit_writes[0] == writes)
        @(posedge clk_core);
      writes = fit_writes[channel];
      records = channel_records[channel];
      start = fit_write_at[0] + gap - latency;
      while (probe_cycle < start)
        @(posedge clk_core);
      #(1.0);

      // the model takes the write only once the fit's record has set the seed
      data = ~seed_now[channel][field];
      hosts = host_writes;
      seed_write_deferred = 1;
      spi_write(address, data);
      seed_write_deferred = 0;
      while (fit_writes[channel] == writes)
        @(posedge clk_core);
      while (channel_records[channel] == records)
        @(record_events);
      if (host_writes != hosts + 1) begin
        fail($sformatf("%0d host seed writes seen for one SPI write", host_writes - hosts));
        return;
      end
      latency = host_write_at - start;
      delta = host_write_at - fit_write_at[channel];
      collision_tries = attempt + 1;

      // a host write in or after the fit's cycle stands
      fitted = seed_now[channel][field];
      if (delta >= 0) begin
        seed_old[channel][field] = fitted;
        seed_now[channel][field] = data;
        seed_changed[channel][field] = $realtime;
      end
      $display("note %s: host seed write %0d cycles after the fit's, SEED_A(1) should read %h", now_text(), delta, seed_now[channel][field]);
      expect_read(address, seed_now[channel][field], 16'hFFFF);
      expect_read(address - 1, seed_now[channel][field - 1], 16'hFFFF);
      hit = delta == 0;

      // the fit's value back, before the channel's next fit starts from it
      if (seed_now[channel][field] !== fitted)
        spi_write(address, fitted);
    end
    if (!hit)
      fail($sformatf("no host seed write landed in the cycle of a fit's seed write in %0d tries", collision_tries));
  endtask
`endif

  // spi master, mode 0

  logic [15:0] spi_wq [$];
  logic [15:0] spi_rq [$];
  real spi_frame_end;
  real last_sclk_fall = -1.0;

  always @(spi_miso) begin
    if (judging && rst_n && !spi_csn && $realtime != last_sclk_fall)
      fail("spi_miso changed away from a falling spi_sclk edge");
  end

  // the frame runs in one process of its own, so that its loop is not copied into every caller
  bit spi_is_read;
  int spi_addr;
  int spi_words;
  int spi_cut;
  int spi_extra;
  int spi_requests;
  int spi_done;
  bit spi_raw;
  bit spi_bits [$];

  // cut gives the sclk cycles after which spi_csn rises early, or -1
  task automatic spi_frame(input bit is_read, input int addr, input int words, input int cut, input int extra_bits);
    spi_is_read = is_read;
    spi_addr = addr;
    spi_words = words;
    spi_cut = cut;
    spi_extra = extra_bits;
    spi_requests++;
    while (spi_done != spi_requests)
      @(spi_done);
  endtask

  initial begin
    forever begin
      int nbits;
      int limit;
      logic [15:0] word_in;
      bit served;
      while (spi_done == spi_requests)
        @(spi_requests);
      nbits = spi_raw ? spi_bits.size() : 8 + (spi_is_read ? 8 : 0) + 16 * spi_words + spi_extra;
      limit = (spi_cut >= 0) ? spi_cut : nbits;
      served = rst_n;
      spi_rq.delete();
      spi_csn = 1'b0;
      for (int i = 0; i < limit; i++) begin
        logic b;
        if (spi_raw)
          b = spi_bits[i];
        else if (i == 0)
          b = spi_is_read;
        else if (i < 8)
          b = spi_addr[7 - i];
        else if (!spi_is_read && i - 8 < 16 * spi_words)
          b = spi_wq[(i - 8) / 16][15 - (i - 8) % 16];
        else
          b = 1'($urandom);
        spi_mosi = b;
        #(SPI_HALF);
        if (!spi_raw && spi_is_read && i >= 16) begin
          word_in = {word_in[14:0], spi_miso};
        end else if (spi_miso !== 1'b0) begin
          if (spi_raw)
            fail($sformatf("spi_miso high in bit %0d of a frame that rst_n interrupted", i));
          else
            fail($sformatf("spi_miso high in bit %0d of a %s frame to %h", i, spi_is_read ? "read" : "write", spi_addr));
        end
        spi_sclk = 1'b1;
        if (!spi_raw && !spi_is_read && i >= 8 && i - 8 < 16 * spi_words && (i - 8) % 16 == 15 && served && rst_n)
          host_write_effect(spi_addr, spi_wq[(i - 8) / 16]);
        if (!spi_raw && spi_is_read && i >= 16 && (i - 16) % 16 == 15 && i - 16 < 16 * spi_words) begin
          spi_rq.push_back(word_in);
          if (spi_addr == ADDR_TBL_DATA && !bist_busy)
            sh_tbl_ptr = next_pointer(sh_tbl_ptr);
        end
        #(SPI_HALF);
        last_sclk_fall = $realtime;
        spi_sclk = 1'b0;
      end
      #(SPI_HALF);
      spi_csn = 1'b1;
      spi_frame_end = $realtime;
      #(SPI_GAP);
      spi_done = spi_requests;
    end
  end

  // bits sent as they are, with no register effect in the model
  task automatic spi_raw_frame(input bit bits [$]);
    spi_bits = bits;
    spi_raw = 1;
    spi_frame(0, 0, 0, -1, 0);
    spi_raw = 0;
  endtask

  task automatic spi_write(input int addr, input logic [15:0] data);
    spi_wq.delete();
    spi_wq.push_back(data);
    spi_frame(0, addr, 1, -1, 0);
  endtask

  task automatic spi_read(input int addr, output logic [15:0] data);
    spi_frame(1, addr, 1, -1, 0);
    data = spi_rq[0];
  endtask

  task automatic expect_read(input int addr, input logic [15:0] value, input logic [15:0] mask);
    logic [15:0] data;
    spi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
  endtask

  function automatic logic [15:0] next_pointer(logic [15:0] ptr);
    logic [4:0] order = ptr[4:0];
    logic [8:0] row = ptr[13:5];
    if (order >= 19) begin
      order = 0;
      row = row + 1;
    end else begin
      order = order + 1;
    end
    return {2'b00, row, order};
  endfunction

  // effect of a written word at the moment its 16th bit is sampled
  function automatic void host_write_effect(int addr, logic [15:0] data);
    case (addr)
      ADDR_CTRL: begin
        logic was_run = sh_ctrl[0];
        if (sh_ctrl[1] && !data[1])
          table_cleared(0);
        sh_ctrl = data & 16'h0003;
        m_tv = data[1];
        m_run = data[0];
        if (was_run && !data[0]) begin
          cut_open_banks(0);
          m_counting = 0;
          m_armed = 0;
        end
        if (!was_run && data[0])
          arm_restart();
      end
      ADDR_BIST_CTRL: begin
        if (data[0] && !bist_busy) begin
          bist_busy = 1;
          if (sh_ctrl[1])
            table_cleared(1);
          sh_ctrl[1] = 0;
          m_tv = 0;
          if (m_strict)
            cut_open_banks(1);
          for (int i = 0; i < expected.size(); i++)
            expected[i].deadline += 15000.0 * tcore;
          m_halt = 1;
          m_counting = 0;
          m_armed = 0;
          words_in_halt = 0;
        end
      end
      ADDR_TBL_ADDR:
        sh_tbl_ptr = data & 16'h3FFF;
      ADDR_TBL_DATA:
        if (!bist_busy)
          sh_tbl_ptr = next_pointer(sh_tbl_ptr);
      ADDR_DAC_AMPL: begin
        dac_ampl_old = dac_ampl_now;
        dac_ampl_now = data & 16'h07FF;
        dac_ampl_pending = 3;
        if (!dac_locked)
          dac_first = 1;
      end
      ADDR_IRQ_STATUS: begin
        sh_irq_status = sh_irq_status & ~data[3:0];
        extend_irq_grace(12 * tcore);
      end
      ADDR_IRQ_MASK: begin
        sh_irq_mask = data & 16'h000F;
        extend_irq_grace(12 * tcore);
      end
      ADDR_RESET: begin
        logic [1:0] was = sh_reset[1:0];
        sh_reset = data & 16'h0003;
        if (data[0] && !was[0]) begin
          m_strict = 0;
          model_clear();
          m_strict = 0;
          loose_until = 1.0e15;
        end
        if (data[1] && !was[1]) begin
          m_dsp_reset = 1;
          model_clear();
          m_strict = !sh_reset[0];
          loose_until = $realtime + 3000.0;
          abort_until = $realtime + 2000.0;
          reset_epoch++;
          for (int c = 0; c < 4; c++)
            set_seed(c, RESET_SEED, 1);
        end
        if (!data[1] && was[1]) begin
          m_dsp_reset = 0;
          arm_restart();
        end
      end
      default: begin
        if (addr >= ADDR_SEED && addr < ADDR_SEED + 32 && (addr & 7) < 5 && !seed_write_deferred) begin
          int c = (addr - ADDR_SEED) / 8;
          int f = addr & 7;
          seed_old[c][f] = seed_now[c][f];
          seed_now[c][f] = data;
          seed_changed[c][f] = $realtime;
        end
      end
    endcase
  endfunction

  // host procedures

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_d(input int d);
    int guard = 0;
    do begin
      @(dac_edges);
      guard++;
      if (guard > 200) begin
        fail($sformatf("drive index never reached %0d (dac lock %b)", d, dac_locked));
        return;
      end
    end while (!(dac_locked && dac_d == d));
  endtask

  task automatic wait_periods(input int n);
    repeat (n) wait_d(0);
  endtask

  // sync is judged only while the drive index is known and the sample index is out of reset
  task automatic pulse_sync(input real width);
    #(2.0);
    sync = 1'b1;
    if (dac_locked && !m_dsp_reset) begin
      sync_due = 1;
      sync_edge_at = $realtime;
      sync_judged++;
    end
    arm_restart();
    #(width);
    sync = 1'b0;
  endtask

  task automatic pulse_rst_n(input real low_ns);
    rst_n = 1'b0;
    model_chip_reset();
    dac_unlock();
    sync_due = 0;
    dac_ampl_now = 0;
    dac_ampl_pending = 0;
    rx.delete();
    #(low_ns);
    rst_n = 1'b1;
    judging = 1;
  endtask

  task automatic lock_drive();
    spi_write(ADDR_DAC_AMPL, 16'(WORK_AMPL));
    for (int i = 0; i < 8 && !dac_locked; i++)
      @(dac_edges);
    if (!dac_locked)
      fail("no drive index found on dac_data");
  endtask

  task automatic bring_up();
    pulse_rst_n(250.0);
    #(100.0);
    lock_drive();
  endtask

  task automatic set_ctrl(input logic [15:0] value);
    spi_write(ADDR_CTRL, value);
  endtask

  task automatic load_table();
    int r = 0;
    while (r < table_rows) begin
      int n;
      n = 1;
      while (r + n < table_rows && table_words[(r + n) * 21] == table_words[(r + n - 1) * 21] + 1)
        n++;
      spi_write(ADDR_TBL_ADDR, 16'(table_words[r * 21] << 5));
      spi_wq.delete();
      for (int i = 0; i < n; i++)
        for (int j = 0; j < 20; j++)
          spi_wq.push_back(table_words[(r + i) * 21 + 1 + j]);
      spi_frame(0, ADDR_TBL_DATA, 20 * n, -1, 0);
      r += n;
    end
  endtask

  task automatic write_seeds(input int p);
    for (int c = 0; c < 4; c++) begin
      logic [79:0] s;
      s = seed_table[(p % stream_periods) * 4 + c];
      for (int f = 0; f < 5; f++)
        spi_write(ADDR_SEED + 8 * c + f, s[79 - 16 * f -: 16]);
    end
  endtask

  // seeds for the period before the next one that starts after the writes, then TABLE_VALID mid-period
  task automatic enable_fits();
    int p;
    wait_d(20);
    p = dac_period;
    write_seeds(p + 2);
    if (dac_period != p + 2)
      fail($sformatf("seed writes took until period %0d, planned %0d", dac_period, p + 2));
    wait_d(20);
    set_ctrl(16'h0003);
  endtask

  task automatic start_run();
    set_ctrl(16'h0001);
  endtask

  function automatic int waiting_before(real horizon);
    int n = 0;
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].closed <= horizon && !expected[i].droppable)
        n++;
    return n;
  endfunction

  // wait for the records of every bank closed so far
  task automatic drain(input int periods);
    real horizon = $realtime;
    int guard = 0;
    while (waiting_before(horizon) != 0 && guard < periods * 64) begin
      @(dac_edges);
      guard++;
    end
    if (waiting_before(horizon) != 0)
      fail($sformatf("%0d expected records never arrived", waiting_before(horizon)));
  endtask

  // a reset may leave up to the rest of one frame to be counted as stray words
  task automatic expect_few_drops();
    logic [15:0] value;
    spi_read(ADDR_ADC_DROP, value);
    if (value > 3)
      fail($sformatf("ADC_DROP %0d after a reset", value));
  endtask

  task automatic clear_record_irq();
    int seen = record_events;
    while (record_events == seen)
      @(record_events);
    spi_write(ADDR_IRQ_STATUS, 16'h0001);
  endtask

  task automatic wait_irq(input int max_cycles, output bit seen);
    seen = 0;
    for (int i = 0; i < max_cycles; i++) begin
      @(posedge clk_core);
      if (irq === 1'b1) begin
        seen = 1;
        return;
      end
    end
  endtask

  // runs

  task automatic run_workload();
    logic [15:0] value;
    int periods = 16;
    bring_up();
    spi_write(ADDR_IRQ_MASK, 16'h000F);
    start_run();
    load_table();
    enable_fits();
    for (int i = 0; i < periods; i++) begin
      clear_record_irq();
      if (i == 4)
        spi_write(ADDR_FIT_CYCLES, 16'h0000);
      wait_d(40);
    end
    drain(2);
    spi_read(ADDR_FIT_CYCLES, value);
    if (value == 0 || value > 1023)
      fail($sformatf("FIT_CYCLES reads %0d", value));
    $display("FIGURE fit_cycles %0d", value);
    expect_read(ADDR_ADC_DROP, 16'h0000, 16'hFFFF);
    expect_read(ADDR_RES_DROP, 16'h0000, 16'hFFFF);
    expect_read(ADDR_STATUS, 16'h0004, 16'h00F7);
    if (valid_records < 4 * (periods - 2))
      fail($sformatf("only %0d valid records", valid_records));
    $display("FIGURE missed_fits %0d", missed_fits);
    $display("FIGURE cycles %0d", cycle);
  endtask

  task automatic run_one_bist(input logic [8:0] fails, input bit busy_checks, output int cycles);
    bit seen;
    real started;
    logic [15:0] value;
    spi_write(ADDR_BIST_CTRL, 16'h0001);
    started = spi_frame_end;
    if (busy_checks) begin
      expect_read(ADDR_STATUS, 16'h0001, 16'h0007);
      expect_read(ADDR_TBL_DATA, 16'h0000, 16'hFFFF);
      spi_write(ADDR_TBL_DATA, 16'h1234);
      spi_write(ADDR_BIST_CTRL, 16'h0001);
    end
    wait_irq(20000, seen);
    cycles = int'(($realtime - started) / tcore);
    if (!seen) begin
      fail("BIST never raised irq");
      return;
    end
    sh_irq_status[1] = 1'b1;
    bist_busy = 0;
    if (m_halt) begin
      m_halt = 0;
      arm_restart();
    end
    spi_read(ADDR_BIST_RESULT, value);
    $display("BIST_RESULT %h expected %h corrupt_macro %0d port_b_macro %0d port_b_fault %0d cycles %0d",
             value, {7'b1000000, fails}, corrupt_macro, port_b_macro, port_b_fault, cycles);
    if (value !== {7'b1000000, fails})
      fail($sformatf("BIST_RESULT reads %h, expected %h", value, {7'b1000000, fails}));
    expect_read(ADDR_STATUS, 16'h0002, 16'h0007);
    expect_read(ADDR_IRQ_STATUS, 16'h0002, 16'h000A);
    spi_read(ADDR_BIST_CYCLES, value);
    if (value > 12000 || int'(value) > cycles + 16 || int'(value) < cycles - 64)
      fail($sformatf("BIST_CYCLES %0d against %0d core cycles seen at the pins", value, cycles));
    spi_write(ADDR_IRQ_STATUS, 16'h0002);
  endtask

  // BIST ends with seven jobs queued, whose records leave at once. Two syncs then cut the four banks that open
  // at the next wrap of d before the FIFO has room for them.
  task automatic drop_after_bist();
    bit seen;
    int started;
    logic [15:0] value;
    wait_d(0);
    spi_write(ADDR_BIST_CTRL, 16'h0001);
    wait_irq(20000, seen);
    if (!seen) begin
      fail("BIST never raised irq");
      return;
    end
    sh_irq_status[1] = 1'b1;
    bist_busy = 0;
    m_halt = 0;
    arm_restart();

    // wrap of d brought forward
    pulse_sync(20.0);
    while (sync_due)
      @(dac_edges);

    // cut once channel 3 of the d = 0 frame is in, which the next frame's first word clocks
    started = frames_started;
    while (frames_started == started || frame_started_d != 1)
      @(frames_started);
    #(30.0);
    drops_allowed = 1;
    pulse_sync(20.0);
    wait_cycles(100);
    drops_allowed = 0;

    wait_periods(3);
    drain(2);
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].droppable) begin
        records_dropped++;
        expected.delete(i);
      end
    spi_read(ADDR_RES_DROP, value);
    $display("note %s: %0d records dropped after BIST, RES_DROP %0d", now_text(), records_dropped, value);
    if (records_dropped == 0 || int'(value) != records_dropped)
      fail($sformatf("RES_DROP %0d with %0d cut records missing after BIST", value, records_dropped));

    // IRQ_STATUS bit 3 alone drives irq
    sh_irq_status[3] = 1'b1;
    expect_read(ADDR_IRQ_STATUS, 16'h000A, 16'h000A);
    spi_write(ADDR_IRQ_STATUS, 16'h0002);
    spi_write(ADDR_IRQ_MASK, 16'h0008);
    wait_cycles(20);
    if (irq !== 1'b1)
      fail("irq low with IRQ_STATUS bit 3 set and unmasked");
    spi_write(ADDR_IRQ_STATUS, 16'h0008);
    wait_cycles(20);
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS bit 3 was cleared");
    spi_write(ADDR_RES_DROP, 16'h0000);
    expect_read(ADDR_RES_DROP, 16'h0000, 16'hFFFF);
  endtask

  task automatic run_bist();
    int cycles;
    int first;
    logic [15:0] value;
    bring_up();
    spi_write(ADDR_IRQ_MASK, 16'h0002);
    run_one_bist(9'h000, 0, first);
    $display("FIGURE bist_cycles %0d", first);
    for (int m = 0; m < 9; m++) begin
      corrupt_macro = m;
      run_one_bist(9'(1 << m), m == 0, cycles);
      corrupt_macro = -1;
      if (cycles > first + 2 || cycles < first - 2)
        fail($sformatf("BIST with macro %0d corrupted took %0d cycles, the clean run %0d", m, cycles, first));
    end

    // both port B write faults on every accumulator, each reported against that macro alone
    for (int m = 5; m < 9; m++) begin
      for (int kind = 1; kind <= 2; kind++) begin
        port_b_macro = m;
        port_b_fault = kind;
        run_one_bist(9'(1 << m), 0, cycles);
      end
    end
    port_b_macro = -1;
    port_b_fault = 0;

    // halt in mid-traffic, then reload
    start_run();
    load_table();
    enable_fits();
    wait_periods(2);
    spi_write(ADDR_ADC_DROP, 16'h0000);
    wait_d(20);
    fork
      begin
        #(40000.0);
        wait_d(10);
        pulse_sync(20.0);
      end
    join_none
    run_one_bist(9'h000, 0, cycles);
    expect_read(ADDR_CTRL, 16'h0001, 16'hFFFF);
    spi_read(ADDR_ADC_DROP, value);
    if (int'(value) < words_in_halt - 12 || int'(value) > words_in_halt + 12)
      fail($sformatf("ADC_DROP %0d after BIST in traffic, %0d words arrived during the halt", value, words_in_halt));
    load_table();
    enable_fits();
    wait_periods(4);
    drain(2);
    drop_after_bist();
  endtask

  task automatic run_dac();
    logic [15:0] value;
    int amplitudes [6] = '{0, 1, 1024, 1365, 2047, 0};
    pulse_rst_n(200.0);
    #(100.0);
    spi_write(ADDR_DAC_AMPL, 16'd2047);
    wait_periods(1);
    amplitudes[5] = $urandom_range(2, 2046);
    for (int i = 0; i < 6; i++) begin
      spi_write(ADDR_DAC_AMPL, 16'(amplitudes[i]) | 16'hF800);
      expect_read(ADDR_DAC_AMPL, 16'(amplitudes[i]), 16'hFFFF);
      wait_d(10);
      wait_d(9);
    end
    if (!dac_locked)
      fail("drive index never locked");
    wait_d(30);
    pulse_rst_n(200.0);
    #(100.0);
    expect_read(ADDR_DAC_AMPL, 16'h0000, 16'hFFFF);
    wait_cycles(200);
  endtask

  task automatic run_spi();
    logic [15:0] value;
    logic [15:0] expect_value;
    logic [15:0] readable [int];
    bring_up();

    // every address after reset
    readable[ADDR_ID] = 16'h5D40;
    readable[ADDR_DAC_AMPL] = 16'(WORK_AMPL);
    for (int c = 0; c < 4; c++) begin
      readable[ADDR_SEED + 8 * c + 2] = 16'h3000;
      readable[ADDR_SEED + 8 * c + 3] = 16'h1000;
    end
    for (int a = 0; a < 128; a++) begin
      spi_read(a, value);
      expect_value = readable.exists(a) ? readable[a] : 16'h0000;
      if (a == ADDR_STATUS)
        value = value & 16'hFFF7;
      // TBL_DATA reads the table memory, which reset does not clear
      if (a == ADDR_TBL_DATA)
        continue;
      if (value !== expect_value)
        fail($sformatf("register %h reads %h after reset, expected %h", a, value, expect_value));
    end

    // writable bits
    for (int c = 0; c < 4; c++)
      for (int f = 0; f < 5; f++) begin
        spi_write(ADDR_SEED + 8 * c + f, 16'hFFFF ^ 16'(c * 5 + f));
        expect_read(ADDR_SEED + 8 * c + f, 16'hFFFF ^ 16'(c * 5 + f), 16'hFFFF);
      end
    spi_write(ADDR_TBL_ADDR, 16'hFFFF);
    expect_read(ADDR_TBL_ADDR, 16'h3FFF, 16'hFFFF);
    spi_write(ADDR_IRQ_MASK, 16'hFFF0);
    expect_read(ADDR_IRQ_MASK, 16'h0000, 16'hFFFF);
    spi_write(ADDR_DAC_AMPL, 16'hFFFF);
    expect_read(ADDR_DAC_AMPL, 16'h07FF, 16'hFFFF);
    spi_write(ADDR_DAC_AMPL, 16'(WORK_AMPL));
    spi_write(ADDR_CTRL, 16'hFFFC);
    expect_read(ADDR_CTRL, 16'h0000, 16'hFFFF);
    spi_write(ADDR_RESET, 16'hFFFC);
    expect_read(ADDR_RESET, 16'h0000, 16'hFFFF);
    spi_write(ADDR_BIST_CTRL, 16'hFFFE);
    expect_read(ADDR_STATUS, 16'h0000, 16'h00F7);
    for (int c = 0; c < 4; c++)
      for (int f = 0; f < 5; f++)
        spi_write(ADDR_SEED + 8 * c + f, RESET_SEED[79 - 16 * f -: 16]);

    // burst read, extra bits, frames cut short
    spi_frame(1, ADDR_ID, 3, -1, 0);
    if (spi_rq.size() != 3 || spi_rq[0] !== 16'h5D40 || spi_rq[1] !== 16'h5D40 || spi_rq[2] !== 16'h5D40)
      fail("burst read of ID");
    spi_wq.delete();
    spi_wq.push_back(16'h0155);
    spi_frame(0, ADDR_DAC_AMPL, 1, -1, 7);
    expect_read(ADDR_DAC_AMPL, 16'h0155, 16'hFFFF);
    spi_wq.delete();
    spi_wq.push_back(16'h0266);
    spi_wq.push_back(16'h0377);
    spi_frame(0, ADDR_DAC_AMPL, 2, 8 + 16 + 9, 0);
    expect_read(ADDR_DAC_AMPL, 16'h0266, 16'hFFFF);
    spi_frame(1, ADDR_ID, 1, 20, 0);
    expect_read(ADDR_ID, 16'h5D40, 16'hFFFF);
    spi_write(ADDR_DAC_AMPL, 16'(WORK_AMPL));

    // table pointer walk and wrap
    spi_write(ADDR_TBL_ADDR, 16'((511 << 5) | 18));
    spi_wq.delete();
    for (int i = 0; i < 4; i++)
      spi_wq.push_back(16'hA000 + 16'(i));
    spi_frame(0, ADDR_TBL_DATA, 4, -1, 0);
    expect_read(ADDR_TBL_ADDR, 16'((0 << 5) | 2), 16'hFFFF);
    spi_write(ADDR_TBL_ADDR, 16'((511 << 5) | 18));
    spi_frame(1, ADDR_TBL_DATA, 4, -1, 0);
    for (int i = 0; i < 4; i++)
      if (spi_rq[i] !== 16'hA000 + 16'(i))
        fail($sformatf("table word %0d past the wrap reads %h", i, spi_rq[i]));
    expect_read(ADDR_TBL_ADDR, 16'((0 << 5) | 2), 16'hFFFF);

    // counters cleared by a write
    spi_write(ADDR_ADC_DROP, 16'h0000);
    spi_write(ADDR_RES_DROP, 16'h0000);
    spi_write(ADDR_FIT_CYCLES, 16'h0000);

    // table traffic while fits run
    start_run();
    load_table();
    enable_fits();
    wait_periods(1);
    for (int i = 0; i < 3; i++) begin
      int row;
      row = 500 + i;
      wait_d(2);
      spi_write(ADDR_TBL_ADDR, 16'(row << 5));
      spi_wq.delete();
      for (int j = 0; j < 20; j++)
        spi_wq.push_back(16'($urandom));
      begin
        logic [15:0] sent [$];
        sent = spi_wq;
        spi_frame(0, ADDR_TBL_DATA, 20, -1, 0);
        spi_write(ADDR_TBL_ADDR, 16'(row << 5));
        spi_frame(1, ADDR_TBL_DATA, 20, -1, 0);
        for (int j = 0; j < 20; j++)
          if (spi_rq[j] !== sent[j])
            fail($sformatf("table row %0d order %0d reads %h, written %h while fits ran", row, j, spi_rq[j], sent[j]));
      end
    end
    spi_write(ADDR_TBL_ADDR, 16'(table_words[0] << 5));
    spi_frame(1, ADDR_TBL_DATA, 20, -1, 0);
    for (int j = 0; j < 20; j++)
      if (spi_rq[j] !== table_words[1 + j])
        fail($sformatf("table row %0d order %0d reads %h, loaded %h", table_words[0], j, spi_rq[j], table_words[1 + j]));
    expect_read(ADDR_CTRL, 16'h0003, 16'hFFFF);
    expect_read(ADDR_STATUS, 16'h0004, 16'h00F7);
    spi_read(ADDR_FIT_CYCLES, value);
    if (value == 0 || value > 640)
      fail($sformatf("FIT_CYCLES reads %0d with fits running", value));

`ifdef RTL_PROBES
    seed_collision();
`endif

    // seeds hold the last results once fits stop
    wait_d(20);
    set_ctrl(16'h0001);
    wait_periods(2);
    drain(2);
    wait_d(40);
    for (int c = 0; c < 4; c++)
      for (int f = 0; f < 5; f++) begin
        spi_read(ADDR_SEED + 8 * c + f, value);
        if (value !== seed_now[c][f])
          fail($sformatf("seed %0d.%0d reads %h, last result %h", c, f, value, seed_now[c][f]));
      end

    // rst_n inside a read frame, the rest of which would make a write and then a read
    spi_reset_in_frame(0);
    expect_read(ADDR_SEED + 2, 16'h3000, 16'hFFFF);
    expect_read(ADDR_STATUS, 16'h0000, 16'h00F7);
    spi_reset_in_frame(1);
    expect_read(ADDR_ID, 16'h5D40, 16'hFFFF);
    spi_write(ADDR_DAC_AMPL, 16'(WORK_AMPL));
    expect_read(ADDR_DAC_AMPL, 16'(WORK_AMPL), 16'hFFFF);
  endtask

  // rst_n falls 20 ns after the rising spi_sclk of bit 1 to 3 and rises while spi_csn is low and spi_sclk runs.
  // The frame logic would take the bits from the first rising spi_sclk after that as a frame of their own.
  task automatic spi_reset_in_frame(input bit tail_read);
    bit bits [$];
    int at = $urandom_range(1, 3);
    real low = 200.0 + $urandom_range(0, 70);
    logic [6:0] addr = tail_read ? 7'(ADDR_ID) : 7'(ADDR_SEED + 2);
    logic [15:0] word = 16'h1234;
    bits.push_back(1'b1);
    for (int i = 1; i < at + 3; i++)
      bits.push_back(1'($urandom));
    bits.push_back(tail_read);
    for (int i = 6; i >= 0; i--)
      bits.push_back(addr[i]);
    if (tail_read)
      for (int i = 0; i < 8; i++)
        bits.push_back(1'b0);
    for (int i = 15; i >= 0; i--)
      bits.push_back(word[i]);
    fork
      spi_raw_frame(bits);
      begin
        repeat (at + 1)
          @(posedge spi_sclk);
        #(20.0);
        pulse_rst_n(low);
      end
    join
  endtask

  task automatic run_sync();
    int d;
    bring_up();
    start_run();
    load_table();
    enable_fits();
    wait_periods(2);

    // sync in mid-period cuts the bank and restarts d
    wait_d(26);
    pulse_sync(20.0);
    wait_periods(2);

    // any drive index and phase whose restart word differs from the next drive words
    d = $urandom_range(2, 55);
    if (d > 28)
      d += 4;
    wait_d(d);
    wait_cycles($urandom_range(0, 39));
    pulse_sync(25.0);
    wait_periods(2);

    // at d = 63 the wrap that follows is not the restart
    wait_d(63);
    wait_cycles(4);
    pulse_sync(20.0);
    wait_periods(3);

    // two frames into the bank after one that closed normally, whose fits are still queued
    wait_d(2);
    wait_cycles(6);
    pulse_sync(20.0);
    wait_periods(2);

    // a long pulse restarts d from its rising edge
    wait_d(50);
    pulse_sync(2000.0);
    wait_periods(3);

    // RUN low and high again
    wait_d(25);
    set_ctrl(16'h0002);
    wait_periods(1);
    wait_d(25);
    set_ctrl(16'h0003);
    wait_periods(3);
    drain(2);
    if (sync_judged != 5 || sync_restarts != 5)
      fail($sformatf("%0d drive restarts seen for %0d sync edges, expected 5", sync_restarts, sync_judged));
  endtask

  task automatic run_adc();
    logic [15:0] value;
    int fitted;
    bring_up();
    spi_write(ADDR_IRQ_MASK, 16'h0004);
    start_run();
    load_table();
    enable_fits();
    wait_periods(1);

    // extra word after channel 3
    wait_d(10);
    fault_period = dac_period;
    fault_d = 20;
    fault_kind = 1;
    wait_d(22);
    expect_read(ADDR_ADC_DROP, 16'h0001, 16'hFFFF);
    expect_read(ADDR_IRQ_STATUS, 16'h0004, 16'h000E);
    spi_write(ADDR_IRQ_STATUS, 16'h0004);
    wait_periods(2);

    // frames cut short in the middle and at the end of a bank
    wait_d(10);
    fault_period = dac_period;
    fault_d = 20;
    fault_kind = 2;
    wait_periods(2);
    wait_d(10);
    fault_period = dac_period;
    fault_d = 63;
    fault_kind = 2;
    wait_periods(3);
    expect_read(ADDR_ADC_DROP, 16'h0001, 16'hFFFF);
    spi_write(ADDR_ADC_DROP, 16'h0000);
    expect_read(ADDR_ADC_DROP, 16'h0000, 16'hFFFF);

    // adc_dclk stopped for ten conversions in mid-bank, then across the wrap of d
    wait_d(10);
    fault_period = dac_period;
    fault_d = 30;
    fault_length = 10;
    fault_kind = 3;
    wait_periods(2);
    fitted = valid_records;
    wait_d(10);
    fault_period = dac_period;
    fault_d = 58;
    fault_length = 10;
    fault_kind = 3;
    wait_periods(3);
    drain(2);
    if (valid_records < fitted + 8)
      fail($sformatf("%0d valid records after the clock stopped, expected at least 8", valid_records - fitted));
    expect_read(ADDR_ADC_DROP, 16'h0000, 16'hFFFF);
    if (fault_done != 5)
      fail($sformatf("only %0d of 5 bad frames were sent", fault_done));
  endtask

  // resets

  task automatic check_first_frame();
    expect_read(ADDR_ID, 16'h5D40, 16'hFFFF);
  endtask

  task automatic run_resets();
    logic [15:0] value;
    bring_up();
    start_run();
    load_table();
    enable_fits();
    wait_periods(2);

    // rst_n alone in mid-traffic, minimum length, random start
    wait_d($urandom_range(4, 56));
    wait_cycles($urandom_range(0, 39));
    pulse_rst_n(200.0);
    #(100.0);
    spi_write(ADDR_DAC_AMPL, 16'(WORK_AMPL));
    expect_read(ADDR_DAC_AMPL, 16'(WORK_AMPL), 16'hFFFF);
    expect_read(ADDR_CTRL, 16'h0000, 16'hFFFF);
    expect_read(ADDR_SEED + 2, 16'h3000, 16'hFFFF);
    for (int i = 0; i < 8 && !dac_locked; i++)
      @(dac_edges);
    start_run();
    wait_periods(2);
    enable_fits();
    wait_periods(2);

    // spi_csn high in mid-frame
    wait_d($urandom_range(4, 40));
    spi_wq.delete();
    spi_wq.push_back(16'h0555);
    spi_frame(0, ADDR_DAC_AMPL, 1, $urandom_range(9, 23), 0);
    expect_read(ADDR_DAC_AMPL, 16'(WORK_AMPL), 16'hFFFF);
    spi_frame(1, ADDR_DAC_AMPL, 1, $urandom_range(1, 30), 0);
    spi_write(ADDR_IRQ_MASK, 16'h0001);
    expect_read(ADDR_IRQ_MASK, 16'h0001, 16'hFFFF);
    spi_write(ADDR_IRQ_MASK, 16'h0000);

    // RESET bit 0 alone, with TABLE_VALID dropped first so that misaligned banks are not fitted
    wait_d(4);
    set_ctrl(16'h0001);
    spi_write(ADDR_ADC_DROP, 16'h0000);
    wait_d($urandom_range(10, 30));
    wait_cycles($urandom_range(0, 39));
    spi_write(ADDR_RESET, 16'h0001);
    spi_write(ADDR_RESET, 16'h0000);
    check_first_frame();
    expect_few_drops();
    wait_periods(1);
    wait_d(20);
    set_ctrl(16'h0000);
    loose_until = $realtime + 3000.0;
    set_ctrl(16'h0001);
    wait_periods(2);
    enable_fits();
    wait_periods(2);

    // RESET bit 1 alone, landing while records are sent
    wait_d(20);
    set_ctrl(16'h0001);
    wait_d(59);
    wait_cycles(28 + $urandom_range(0, 80));
    // sync is ignored while the sample index is in reset
    spi_write(ADDR_RESET, 16'h0002);
    pulse_sync(20.0);
    spi_write(ADDR_RESET, 16'h0000);
    check_first_frame();
    expect_read(ADDR_SEED + 8 * 3 + 3, 16'h1000, 16'hFFFF);
    wait_periods(2);
    enable_fits();
    wait_periods(2);

    // both bits together
    wait_d(20);
    set_ctrl(16'h0001);
    spi_write(ADDR_RESET, 16'h0003);
    spi_write(ADDR_RESET, 16'h0000);
    check_first_frame();
    wait_periods(1);
    wait_d(20);
    set_ctrl(16'h0000);
    loose_until = $realtime + 3000.0;
    set_ctrl(16'h0001);
    wait_periods(2);
    drain(2);

    // rst_n release stepped across an ADC word and the SPI handshake
    for (int j = 0; j < 10; j++) begin
      wait_d(30);
      @(posedge adc_dclk iff adc_frame === 1'b1);
      #(j * tcore);
      pulse_rst_n(200.0);
      #(100.0 + j * tcore);
      spi_write(ADDR_DAC_AMPL, 16'(WORK_AMPL));
      expect_read(ADDR_DAC_AMPL, 16'(WORK_AMPL), 16'hFFFF);
      for (int i = 0; i < 8 && !dac_locked; i++)
        @(dac_edges);
      if (j < 3) begin
        start_run();
        wait_periods(2);
        drain(1);
        expect_few_drops();
      end
    end
    for (int j = 0; j < 8; j++) begin
      fork
        begin
          spi_write(ADDR_IRQ_MASK, 16'h000F);
        end
        begin
          #(SPI_HALF * 2 * 24 - SPI_HALF + j * tcore);
          pulse_rst_n(200.0);
        end
      join
      #(100.0);
      expect_read(ADDR_IRQ_MASK, 16'h0000, 16'hFFFF);
      expect_read(ADDR_CTRL, 16'h0000, 16'hFFFF);
      expect_read(ADDR_DAC_AMPL, 16'h0000, 16'hFFFF);
    end
    wait_cycles(100);
  endtask

  // restarts in quick succession

  // Sync pulses about 1 us apart, the first 80 core cycles after the banks of a period close. Each pulse cuts the
  // four banks that the restart before it opened, so the cut banks queue behind the fits of the closed period.
  task automatic run_cuts();
    int pulses = 2;
    int dropped;
    int started;
    int quiet;
    real closed;
    logic [15:0] value;
    void'($value$plusargs("pulses=%d", pulses));
    bring_up();
    start_run();
    load_table();
    enable_fits();
    wait_periods(2);
    spi_write(ADDR_RES_DROP, 16'h0000);
    spi_write(ADDR_IRQ_STATUS, 16'h0008);
    expect_read(ADDR_RES_DROP, 16'h0000, 16'hFFFF);

    // first pulse once the period's banks have closed
    wait_d(60);
    started = frames_started;
    while (frames_started == started || frame_started_d != 0)
      @(frames_started);
    closed = $realtime;
    wait_cycles(80);
    dropped = records_dropped;
    drops_allowed = 1;
    pulse_sync(25.0);

    // the next pulses once channel 3 of each new bank's first frame is in
    for (int i = 1; i < pulses; i++) begin
      while (sync_due)
        @(dac_edges);
      started = frames_started;
      while (frames_started == started || frame_started_d != 1)
        @(frames_started);
      #(200.0);
      pulse_sync(25.0);
    end
    while (sync_due)
      @(dac_edges);

    // last fit of the closed period
    while (waiting_before(closed) != 0 && $realtime < closed + 2 * PERIOD_CYCLES * tcore)
      @(posedge clk_core);
    if (waiting_before(closed) != 0)
      fail($sformatf("%0d fitted records of the period closed at %0.1f ns never arrived", waiting_before(closed), closed));

    // The reference fits allow at most two cut banks before a fit from the last result, so fits stop here and
    // the seeds are written again below. The cut jobs have left the fit engine by the time this write lands.
    if (pulses > 2)
      set_ctrl(16'h0001);

    // the cut records follow the last fit back to back, so those still missing once the port is quiet were dropped
    quiet = 0;
    while (quiet < 150) begin
      @(posedge clk_core);
      quiet = (res_valid === 1'b1) ? 0 : quiet + 1;
    end
    for (int i = expected.size() - 1; i >= 0; i--)
      if (expected[i].droppable) begin
        records_dropped++;
        expected.delete(i);
      end
    drops_allowed = 0;
    dropped = records_dropped - dropped;

    // every cut bank gives a record at the pins or a count in RES_DROP
    spi_read(ADDR_RES_DROP, value);
    $display("note %s: %0d sync pulses, %0d of %0d cut records missing at the pins, RES_DROP %0d", now_text(), pulses, dropped, 4 * pulses, value);
    if (int'(value) != dropped)
      fail($sformatf("RES_DROP %0d with %0d of %0d cut records missing at the pins after %0d sync pulses", value, dropped, 4 * pulses, pulses));
    if (pulses <= 2 && dropped > 1)
      fail($sformatf("%0d cut records missing after two sync pulses, only the one behind the last fit's record may find the result FIFO full", dropped));
    expect_read(ADDR_IRQ_STATUS, (value != 0) ? 16'h0008 : 16'h0000, 16'h0008);

    // fits and records go on
    wait_periods(2);
    drain(2);
    if (pulses > 2) begin
      enable_fits();
      wait_periods(2);
      drain(2);
    end
  endtask

  // BIST during RESET bit 1

  localparam real WRITE_BIT_AT = 23 * 2 * SPI_HALF + SPI_HALF;
  localparam real WRITE_SPACING = 24 * 2 * SPI_HALF + SPI_HALF + SPI_GAP;
  localparam int BIST_LIMIT = 12000;
  localparam int MARCH_CYCLES = 10240;

  // The done irq ends the wait. Without it RESET bit 1 is cleared, so that the rest of the run still counts.
  task automatic finish_bist(input real requested, input string when, output int cycles);
    bit seen = 0;
    logic [15:0] status;
    logic [15:0] result;

    // done within 12,000 core cycles of the request
    while (!seen && $realtime < requested + BIST_LIMIT * tcore) begin
      @(posedge clk_core);
      seen = irq === 1'b1;
    end
    if (!seen) begin
      spi_read(ADDR_STATUS, status);
      spi_read(ADDR_BIST_RESULT, result);
      fail($sformatf("BIST not done %0d core cycles after the request %s: STATUS %h, BIST_RESULT %h", BIST_LIMIT, when, status, result));
      spi_write(ADDR_RESET, 16'h0000);
      wait_irq(2 * BIST_LIMIT, seen);
      if (!seen) begin
        fail("BIST never ended");
        $finish;
      end
      $display("note %s: BIST done %0.0f core cycles after the request, once RESET bit 1 was cleared", now_text(), ($realtime - requested) / tcore);
    end
    cycles = int'(($realtime - requested) / tcore);
    sh_irq_status[1] = 1'b1;
    bist_busy = 0;
    m_halt = 0;
    arm_restart();
  endtask

  // registers as after any BIST run
  task automatic check_bist_end(input int cycles, output int reported);
    logic [15:0] value;
    expect_read(ADDR_BIST_RESULT, 16'h8000, 16'hFFFF);
    expect_read(ADDR_STATUS, 16'h0002, 16'h0003);
    expect_read(ADDR_IRQ_STATUS, 16'h0002, 16'h0002);
    spi_read(ADDR_BIST_CYCLES, value);
    reported = value;
    if (value > BIST_LIMIT)
      fail($sformatf("BIST_CYCLES %0d, above the limit of %0d", value, BIST_LIMIT));
    else if (int'(value) > cycles || int'(value) < cycles - 24)
      fail($sformatf("BIST_CYCLES %0d against %0d core cycles from the request to irq at the pins", value, cycles));
    spi_write(ADDR_IRQ_STATUS, 16'h0002);
  endtask

  task automatic run_bist_reset();
    int cycles;
    int reported;
    int guard;
    int records;
    int fitted;
    int fit_length;
    int record_at;
    int margin;
    real reference;
    real requested;
    real reset_at;
    real cleared_at;
    int frames;
    int conversions;
    logic [15:0] value;
    bring_up();
    spi_write(ADDR_IRQ_MASK, 16'h0002);
    start_run();
    load_table();
    enable_fits();
    wait_periods(2);

    // request with RESET bit 1 already set
    wait_d(20);
    spi_write(ADDR_RESET, 16'h0002);
    spi_write(ADDR_ADC_DROP, 16'h0000);
    cleared_at = $realtime;
    frames = frames_started;
    spi_write(ADDR_IRQ_STATUS, 16'h0002);
    requested = $realtime + WRITE_BIT_AT;
    spi_write(ADDR_BIST_CTRL, 16'h0001);
    finish_bist(requested, "with RESET bit 1 set", cycles);
    check_bist_end(cycles, reported);

    // ADC words arrived all along, none counted
    frames = frames_started - frames;
    conversions = int'(($realtime - cleared_at) / (40 * tcore));
    if (frames < conversions - 2 || words_in_halt == 0)
      fail($sformatf("only %0d ADC frames in %0d conversion periods and %0d words during the halt, too few to judge ADC_DROP", frames, conversions, words_in_halt));
    spi_read(ADDR_ADC_DROP, value);
    if (value != 0)
      fail($sformatf("ADC_DROP %0d after BIST, but no word is counted while RESET bit 1 is set, during BIST as well", value));
    $display("note %s: ADC_DROP %0d after %0d ADC frames under RESET bit 1, %0d words during the halt", now_text(), value, frames, words_in_halt);
    spi_write(ADDR_RESET, 16'h0000);
    $display("note %s: BIST with RESET bit 1 set done after %0d core cycles, BIST_CYCLES %0d", now_text(), cycles, reported);

    // fits again
    load_table();
    enable_fits();
    wait_periods(2);
    spi_write(ADDR_FIT_CYCLES, 16'h0000);
    wait_periods(1);

    // channel 0's record and the fit length place its fit
    wait_d(63);
    reference = $realtime;
    records = channel_records[0];
    fitted = valid_records;
    guard = 0;
    while (res_valid !== 1'b1 && guard < PERIOD_CYCLES) begin
      @(posedge clk_core);
      guard++;
    end
    record_at = guard;
    while (channel_records[0] == records && guard < PERIOD_CYCLES) begin
      @(posedge clk_core);
      guard++;
    end
    if (channel_records[0] != records + 1 || valid_records != fitted + 1) begin
      fail("the first record after the banks closed was not channel 0's fit");
      return;
    end
    spi_read(ADDR_FIT_CYCLES, value);
    fit_length = value;

    // The two writes land 306 core cycles apart, so the request goes in early in channel 0's fit and RESET
    // bit 1 in its last cycles. The record reaches the pins up to 8 cycles after the fit ends.
    margin = (fit_length - int'(WRITE_SPACING / tcore) - 8) / 2;
    if (margin < 20) begin
      fail($sformatf("a fit of %0d core cycles leaves no room for a BIST request and RESET bit 1 inside it", fit_length));
      return;
    end
    requested = reference + (PERIOD_CYCLES + record_at - fit_length + margin) * tcore;
    $display("note %s: channel 0's record %0d cycles after d = 63, fits up to %0d cycles, request %0d cycles into the next one",
             now_text(), record_at, fit_length, margin);
    if ($realtime > requested - WRITE_BIT_AT) begin
      fail("no time left to aim the BIST request");
      return;
    end
    #(requested - WRITE_BIT_AT - $realtime);

    // request while channel 0's fit runs, RESET bit 1 before it ends
    spi_write(ADDR_BIST_CTRL, 16'h0001);
    reset_at = $realtime + WRITE_BIT_AT;
    spi_write(ADDR_RESET, 16'h0002);
    finish_bist(requested, "with RESET bit 1 set while a fit held the halt", cycles);
    check_bist_end(cycles, reported);
    spi_write(ADDR_RESET, 16'h0000);
    $display("note %s: BIST with RESET bit 1 set during the fit done after %0d core cycles, BIST_CYCLES %0d", now_text(), cycles, reported);

    // a fit that ended before RESET bit 1 would have let the March start earlier
    if (reported < MARCH_CYCLES + int'((reset_at - requested) / tcore) - 8)
      fail($sformatf("BIST_CYCLES %0d, so the fit no longer held the halt when RESET bit 1 was set %0.0f cycles after the request", reported, (reset_at - requested) / tcore));

    // invalid records until the table is loaded again
    wait_periods(2);
    drain(2);
  endtask

  // main

  initial begin
    int limit_us;
    real started;
    string summary;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    if ($value$plusargs("seed=%d", run_seed))
      void'($urandom(run_seed));
    adc_drift_offset = 1000.0 * (run_seed % 97);
    fault_kind = 0;
    skip_left = 0;
    spi_raw = 0;
    sync_due = 0;
    sync_judged = 0;
    sync_restarts = 0;
    port_b_macro = -1;
    port_b_fault = 0;
    for (int c = 0; c < 4; c++)
      for (int f = 0; f < 5; f++)
        seed_changed[c][f] = -1.0e9;
    model_chip_reset();
    dac_unlock();
    load_vectors();

    // rst_n starts high so that every reset net falls once. In a two-state simulation a register on a
    // gated clock takes its asynchronous reset only from that edge.
    #(100.0);
    case (test_name)
      "workload": limit_us = 1200;
      "bist": limit_us = 3200;
      "resets": limit_us = 3000;
      "spi": limit_us = 1800;
      "sync": limit_us = 1500;
      "adc": limit_us = 1200;
      "dac": limit_us = 400;
      "cuts": limit_us = 1500;
      "bist_reset": limit_us = 2500;
      default: limit_us = 10;
    endcase
`ifdef RTL_PROBES
    // result FIFO bound by traffic
    case (test_name)
      "workload", "spi": fifo_bound = 4;
      "sync", "adc": fifo_bound = 5;
      "dac": fifo_bound = 0;
      default: fifo_bound = 8;
    endcase
`endif
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog after %0d us", limit_us));
        $finish;
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "bist": run_bist();
      "resets": run_resets();
      "spi": run_spi();
      "sync": run_sync();
      "adc": run_adc();
      "dac": run_dac();
      "cuts": run_cuts();
      "bist_reset": run_bist_reset();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    wait_cycles(10);
    summary = $sformatf("%s: %0d records, %0d fitted, %0d core cycles", test_name, records_seen, valid_records, cycle);
`ifdef RTL_PROBES
    summary = {summary, $sformatf(", result FIFO up to %0d of %0d", fifo_most, fifo_bound)};
    if (probe_drops != 0)
      summary = {summary, $sformatf(", %0d dropped", probe_drops)};
    if (collision_tries != 0)
      summary = {summary, $sformatf(", seed collision in try %0d", collision_tries)};
`endif
    $display("%s", summary);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  end

endmodule
