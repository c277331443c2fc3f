module satipo_core #(
  parameter FIT_MULTS = 3
) (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        sync,
  input  wire        adc_dclk,
  input  wire [15:0] adc_data,
  input  wire        adc_frame,
  input  wire        spi_sclk,
  input  wire        spi_csn,
  input  wire        spi_mosi,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        adc_cnv,
  output wire        dac_clk,
  output wire [11:0] dac_data,
  output wire        res_clk,
  output wire [7:0]  res_data,
  output wire        res_valid,
  output wire        spi_miso,
  output wire        irq
);

  // clocks and resets
  wire rst_core_n;
  wire rst_dsp_n;
  wire spi_clk;
  wire rst_spi_n;
  wire soft_adc_reset;
  wire soft_dsp_reset;

  clk_rst u_clk_rst (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .spi_sclk      (spi_sclk),
    .spi_csn       (spi_csn),
    .soft_dsp_reset(soft_dsp_reset),
    .rst_core_n    (rst_core_n),
    .rst_dsp_n     (rst_dsp_n),
    .spi_clk       (spi_clk),
    .rst_spi_n     (rst_spi_n)
  );

  // adc capture
  wire        word_valid;
  wire [15:0] word_data;
  wire        word_frame;

  adc_capture u_adc_capture (
    .adc_dclk      (adc_dclk),
    .clk_core      (clk_core),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .rst_n         (rst_n),
    .rst_core_n    (rst_core_n),
    .soft_adc_reset(soft_adc_reset),
    .adc_data      (adc_data),
    .adc_frame     (adc_frame),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_frame    (word_frame)
  );

  // sequencer
  wire        run;
  wire        table_valid;
  wire [10:0] dac_ampl;
  wire        halt_req;
  wire        halt_ack_feed;
  wire        adc_drop;
  wire        smp_valid;
  wire [15:0] smp_data;
  wire [1:0]  smp_channel;
  wire [5:0]  smp_k;
  wire        smp_bank;
  wire        smp_last;
  wire        smp_complete;
  wire        smp_ready;
  wire        bank_cut_valid;
  wire [1:0]  bank_cut_channel;
  wire [1:0]  bank_cut_count;
  wire [2:0]  bank_cut_flags;
  wire [1:0]  smp_bank_count;

  mod_sequencer u_mod_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_core_n),
    .rst_dsp_n       (rst_dsp_n),
    .scan_en         (scan_en),
    .sync            (sync),
    .run             (run),
    .adc_reset       (soft_adc_reset),
    .table_valid     (table_valid),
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
    .bank_count      (smp_bank_count),
    .adc_cnv         (adc_cnv),
    .dac_clk         (dac_clk),
    .dac_data        (dac_data)
  );

  // demodulator and accumulators
  wire        bank_valid;
  wire [1:0]  bank_channel;
  wire        bank_sel;
  wire [1:0]  bank_count;
  wire [2:0]  bank_flags;
  wire        acc_rd_en;
  wire [7:0]  acc_rd_addr;
  wire [31:0] acc_rd_data_0;
  wire [31:0] acc_rd_data_1;
  wire [31:0] acc_rd_data_2;
  wire [31:0] acc_rd_data_3;
  wire        acc_wr_en;
  wire [7:0]  acc_wr_addr;
  wire [31:0] acc_wr_data_0;
  wire [31:0] acc_wr_data_1;
  wire [31:0] acc_wr_data_2;
  wire [31:0] acc_wr_data_3;
  wire        obs_req;
  wire [7:0]  obs_addr;
  wire        obs_grant;
  wire        obs_valid;
  wire [31:0] obs_data_0;
  wire [31:0] obs_data_1;
  wire [31:0] obs_data_2;
  wire [31:0] obs_data_3;
  wire        halt_ack_demod;

  harm_demod #(
    .ACC_RD_LATENCY(3)
  ) u_harm_demod (
    .clk             (clk_core),
    .rst_n           (rst_dsp_n),
    .scan_en         (scan_en),
    .run             (run),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_channel     (smp_channel),
    .smp_k           (smp_k),
    .smp_bank        (smp_bank),
    .smp_last        (smp_last),
    .smp_complete    (smp_complete),
    .smp_bank_count  (smp_bank_count),
    .smp_ready       (smp_ready),
    .bank_cut_valid  (bank_cut_valid),
    .bank_cut_channel(bank_cut_channel),
    .bank_cut_count  (bank_cut_count),
    .bank_cut_flags  (bank_cut_flags),
    .table_valid     (table_valid),
    .bist_busy_flag  (halt_req),
    .bank_valid      (bank_valid),
    .bank_channel    (bank_channel),
    .bank_sel        (bank_sel),
    .bank_count      (bank_count),
    .bank_flags      (bank_flags),
    .acc_rd_en       (acc_rd_en),
    .acc_rd_addr     (acc_rd_addr),
    .acc_rd_data_0   (acc_rd_data_0),
    .acc_rd_data_1   (acc_rd_data_1),
    .acc_rd_data_2   (acc_rd_data_2),
    .acc_rd_data_3   (acc_rd_data_3),
    .acc_wr_en       (acc_wr_en),
    .acc_wr_addr     (acc_wr_addr),
    .acc_wr_data_0   (acc_wr_data_0),
    .acc_wr_data_1   (acc_wr_data_1),
    .acc_wr_data_2   (acc_wr_data_2),
    .acc_wr_data_3   (acc_wr_data_3),
    .obs_req         (obs_req),
    .obs_addr        (obs_addr),
    .obs_grant       (obs_grant),
    .obs_valid       (obs_valid),
    .obs_data_0      (obs_data_0),
    .obs_data_1      (obs_data_1),
    .obs_data_2      (obs_data_2),
    .obs_data_3      (obs_data_3),
    .halt_req        (halt_req),
    .halt_ack        (halt_ack_demod)
  );

  // memory bist broadcast
  wire       bist_en;
  wire       bist_men;
  wire       bist_we;
  wire       bist_re;
  wire [8:0] bist_addr;
  wire       bist_data_sel;
  wire       bist_data_inv;
  wire       bist_cmp;
  wire       bist_clear;
  wire [8:0] bist_fail_bits;

  accum_ram u_accum_ram_0 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (acc_rd_en),
    .rd_addr      (acc_rd_addr),
    .rd_data      (acc_rd_data_0),
    .wr_en        (acc_wr_en),
    .wr_addr      (acc_wr_addr),
    .wr_data      (acc_wr_data_0),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[5])
  );

  accum_ram u_accum_ram_1 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (acc_rd_en),
    .rd_addr      (acc_rd_addr),
    .rd_data      (acc_rd_data_1),
    .wr_en        (acc_wr_en),
    .wr_addr      (acc_wr_addr),
    .wr_data      (acc_wr_data_1),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[6])
  );

  accum_ram u_accum_ram_2 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (acc_rd_en),
    .rd_addr      (acc_rd_addr),
    .rd_data      (acc_rd_data_2),
    .wr_en        (acc_wr_en),
    .wr_addr      (acc_wr_addr),
    .wr_data      (acc_wr_data_2),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[7])
  );

  accum_ram u_accum_ram_3 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (acc_rd_en),
    .rd_addr      (acc_rd_addr),
    .rd_data      (acc_rd_data_3),
    .wr_en        (acc_wr_en),
    .wr_addr      (acc_wr_addr),
    .wr_data      (acc_wr_data_3),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[8])
  );

  // bessel table
  wire         row_req;
  wire [8:0]   row_addr;
  wire         row_valid;
  wire [319:0] row_data;
  wire         tbl_wr_valid;
  wire         tbl_rd_valid;
  wire [13:0]  tbl_ptr;
  wire [15:0]  tbl_wr_data;
  wire         tbl_rd_done;
  wire [15:0]  tbl_rd_data;
  wire         halt_ack_table;
  wire [8:0]   mem_addr;
  wire [4:0]   mem_rd_en;
  wire [4:0]   mem_wr_en;
  wire [1:0]   mem_wr_lane;
  wire [15:0]  mem_wr_data;
  wire [63:0]  mem_rd_data_0;
  wire [63:0]  mem_rd_data_1;
  wire [63:0]  mem_rd_data_2;
  wire [63:0]  mem_rd_data_3;
  wire [63:0]  mem_rd_data_4;

  table_loader u_table_loader (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .req_wr       (tbl_wr_valid),
    .req_rd       (tbl_rd_valid),
    .ptr          (tbl_ptr),
    .wr_data      (tbl_wr_data),
    .done         (tbl_rd_done),
    .rd_data      (tbl_rd_data),
    .row_req      (row_req),
    .row_addr     (row_addr),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .halt_req     (halt_req),
    .halt_ack     (halt_ack_table),
    .mem_addr     (mem_addr),
    .mem_rd_en_0  (mem_rd_en[0]),
    .mem_rd_en_1  (mem_rd_en[1]),
    .mem_rd_en_2  (mem_rd_en[2]),
    .mem_rd_en_3  (mem_rd_en[3]),
    .mem_rd_en_4  (mem_rd_en[4]),
    .mem_wr_en_0  (mem_wr_en[0]),
    .mem_wr_en_1  (mem_wr_en[1]),
    .mem_wr_en_2  (mem_wr_en[2]),
    .mem_wr_en_3  (mem_wr_en[3]),
    .mem_wr_en_4  (mem_wr_en[4]),
    .mem_wr_lane  (mem_wr_lane),
    .mem_wr_data  (mem_wr_data),
    .mem_rd_data_0(mem_rd_data_0),
    .mem_rd_data_1(mem_rd_data_1),
    .mem_rd_data_2(mem_rd_data_2),
    .mem_rd_data_3(mem_rd_data_3),
    .mem_rd_data_4(mem_rd_data_4)
  );

  bessel_ram u_bessel_ram_0 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (mem_rd_en[0]),
    .addr         (mem_addr),
    .rd_data      (mem_rd_data_0),
    .wr_en        (mem_wr_en[0]),
    .wr_lane      (mem_wr_lane),
    .wr_data      (mem_wr_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[0])
  );

  bessel_ram u_bessel_ram_1 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (mem_rd_en[1]),
    .addr         (mem_addr),
    .rd_data      (mem_rd_data_1),
    .wr_en        (mem_wr_en[1]),
    .wr_lane      (mem_wr_lane),
    .wr_data      (mem_wr_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[1])
  );

  bessel_ram u_bessel_ram_2 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (mem_rd_en[2]),
    .addr         (mem_addr),
    .rd_data      (mem_rd_data_2),
    .wr_en        (mem_wr_en[2]),
    .wr_lane      (mem_wr_lane),
    .wr_data      (mem_wr_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[2])
  );

  bessel_ram u_bessel_ram_3 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (mem_rd_en[3]),
    .addr         (mem_addr),
    .rd_data      (mem_rd_data_3),
    .wr_en        (mem_wr_en[3]),
    .wr_lane      (mem_wr_lane),
    .wr_data      (mem_wr_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[3])
  );

  bessel_ram u_bessel_ram_4 (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .rd_en        (mem_rd_en[4]),
    .addr         (mem_addr),
    .rd_data      (mem_rd_data_4),
    .wr_en        (mem_wr_en[4]),
    .wr_lane      (mem_wr_lane),
    .wr_data      (mem_wr_data),
    .bist_en      (bist_en),
    .bist_men     (bist_men),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp     (bist_cmp),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_bits[4])
  );

  // fit engine
  wire        seed_wr_en;
  wire [1:0]  seed_wr_channel;
  wire [2:0]  seed_wr_field;
  wire [15:0] seed_wr_data;
  wire [1:0]  seed_rd_channel;
  wire [2:0]  seed_rd_field;
  wire [15:0] seed_rd_data;
  wire        rec_valid;
  wire [87:0] rec_data;
  wire        rec_ready;
  wire        fit_done;
  wire [9:0]  fit_cycles;
  wire        fit_busy;
  wire        halt_ack_fit;
  wire        job_drop;

  fit_engine #(
    .FIT_MULTS(FIT_MULTS)
  ) u_fit_engine (
    .clk            (clk_core),
    .rst_n          (rst_dsp_n),
    .scan_en        (scan_en),
    .bank_valid     (bank_valid),
    .bank_channel   (bank_channel),
    .bank_sel       (bank_sel),
    .bank_count     (bank_count),
    .bank_flags     (bank_flags),
    .table_valid    (table_valid),
    .halt_req       (halt_req),
    .halt_ack       (halt_ack_fit),
    .obs_req        (obs_req),
    .obs_addr       (obs_addr),
    .obs_grant      (obs_grant),
    .obs_valid      (obs_valid),
    .obs_data_0     (obs_data_0),
    .obs_data_1     (obs_data_1),
    .obs_data_2     (obs_data_2),
    .obs_data_3     (obs_data_3),
    .row_req        (row_req),
    .row_addr       (row_addr),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .seed_wr_en     (seed_wr_en),
    .seed_wr_channel(seed_wr_channel),
    .seed_wr_field  (seed_wr_field),
    .seed_wr_data   (seed_wr_data),
    .seed_rd_channel(seed_rd_channel),
    .seed_rd_field  (seed_rd_field),
    .seed_rd_data   (seed_rd_data),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_ready      (rec_ready),
    .job_drop       (job_drop),
    .fit_done       (fit_done),
    .fit_cycles     (fit_cycles),
    .busy           (fit_busy)
  );

  // result port
  wire       res_drop;
  wire       rec_sent;
  wire [3:0] res_level;
  wire [7:0] res_data_func;

  result_port u_result_port (
    .clk       (clk_core),
    .rst_n     (rst_dsp_n),
    .rst_core_n(rst_core_n),
    .scan_en   (scan_en),
    .rec_valid (rec_valid),
    .rec_data  (rec_data),
    .rec_ready (rec_ready),
    .res_drop  (res_drop),
    .rec_sent  (rec_sent),
    .level     (res_level),
    .res_clk   (res_clk),
    .res_data  (res_data_func),
    .res_valid (res_valid)
  );

  // host interface
  wire        reg_wr_valid;
  wire [6:0]  reg_addr;
  wire [15:0] reg_wr_data;
  wire        reg_rd_valid;
  wire        reg_rd_burst;
  wire        reg_rd_step;
  wire [15:0] reg_rd_data;
  wire        reg_rd_done;
  wire        bist_start;
  wire        bist_busy;
  wire        bist_done;
  wire [8:0]  bist_result;
  wire [15:0] bist_cycles;
  wire        table_valid_clear;

  spi_slave u_spi_slave (
    .spi_clk     (spi_clk),
    .rst_spi_n   (rst_spi_n),
    .rst_n_raw   (rst_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .reg_wr_valid(reg_wr_valid),
    .reg_addr    (reg_addr),
    .reg_wr_data (reg_wr_data),
    .reg_rd_valid(reg_rd_valid),
    .reg_rd_burst(reg_rd_burst),
    .reg_rd_step (reg_rd_step),
    .reg_rd_data (reg_rd_data),
    .reg_rd_done (reg_rd_done)
  );

  reg_file u_reg_file (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .reg_wr_valid     (reg_wr_valid),
    .reg_addr         (reg_addr),
    .reg_wr_data      (reg_wr_data),
    .reg_rd_valid     (reg_rd_valid),
    .reg_rd_burst     (reg_rd_burst),
    .reg_rd_step      (reg_rd_step),
    .reg_rd_data      (reg_rd_data),
    .reg_rd_done      (reg_rd_done),
    .run              (run),
    .table_valid      (table_valid),
    .table_valid_clear(table_valid_clear),
    .dac_ampl         (dac_ampl),
    .soft_adc_reset   (soft_adc_reset),
    .soft_dsp_reset   (soft_dsp_reset),
    .bist_start       (bist_start),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_fail        (bist_result),
    .bist_cycles      (bist_cycles),
    .tbl_wr_valid     (tbl_wr_valid),
    .tbl_rd_valid     (tbl_rd_valid),
    .tbl_ptr          (tbl_ptr),
    .tbl_wr_data      (tbl_wr_data),
    .tbl_rd_done      (tbl_rd_done),
    .tbl_rd_data      (tbl_rd_data),
    .seed_wr_en       (seed_wr_en),
    .seed_wr_channel  (seed_wr_channel),
    .seed_wr_field    (seed_wr_field),
    .seed_wr_data     (seed_wr_data),
    .seed_rd_channel  (seed_rd_channel),
    .seed_rd_field    (seed_rd_field),
    .seed_rd_data     (seed_rd_data),
    .adc_drop         (adc_drop),
    .res_drop         (res_drop),
    .job_drop         (job_drop),
    .rec_sent         (rec_sent),
    .fit_done         (fit_done),
    .fit_cycles       (fit_cycles),
    .fit_busy         (fit_busy),
    .res_fifo_level   ({4'b0000, res_level}),
    .irq              (irq)
  );

  // memory bist
  wire halt_ack_all;

  assign halt_ack_all = halt_ack_feed & halt_ack_demod & halt_ack_fit & halt_ack_table;

  mbist_ctrl u_mbist_ctrl (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .scan_en          (scan_en),
    .start            (bist_start),
    .busy             (bist_busy),
    .done             (bist_done),
    .fail             (bist_result),
    .cycles           (bist_cycles),
    .halt_req         (halt_req),
    .halt_ack         (halt_ack_all),
    .table_valid_clear(table_valid_clear),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_we          (bist_we),
    .bist_re          (bist_re),
    .bist_addr        (bist_addr),
    .bist_data_sel    (bist_data_sel),
    .bist_data_inv    (bist_data_inv),
    .bist_cmp         (bist_cmp),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail_bits)
  );

  // scan out on res_data[3:0]
  wire [3:0] scan_out;

  assign scan_out = 4'b0000;

  scan_out_mux u_scan_out_mux_0 (
    .A0(res_data_func[0]),
    .A1(scan_out[0]),
    .S (test_mode),
    .X (res_data[0])
  );

  scan_out_mux u_scan_out_mux_1 (
    .A0(res_data_func[1]),
    .A1(scan_out[1]),
    .S (test_mode),
    .X (res_data[1])
  );

  scan_out_mux u_scan_out_mux_2 (
    .A0(res_data_func[2]),
    .A1(scan_out[2]),
    .S (test_mode),
    .X (res_data[2])
  );

  scan_out_mux u_scan_out_mux_3 (
    .A0(res_data_func[3]),
    .A1(scan_out[3]),
    .S (test_mode),
    .X (res_data[3])
  );

  assign res_data[7:4] = res_data_func[7:4];

endmodule
