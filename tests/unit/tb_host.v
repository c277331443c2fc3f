`timescale 1ps / 1ps

module tb_host;

  // clocks and resets
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg spi_sclk = 1'b0;
  reg spi_csn = 1'b1;
  reg spi_mosi = 1'b0;
  wire spi_miso;

  always #4167 clk = ~clk;

  reg [1:0] core_reset_sync = 2'b00;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_reset_sync <= 2'b00;
    end else begin
      core_reset_sync <= {core_reset_sync[0], 1'b1};
    end
  end
  wire rst_core_n = core_reset_sync[1];
  wire rst_spi_n = rst_n & ~spi_csn;

  // host side
  wire        reg_wr_valid;
  wire [6:0]  reg_addr;
  wire [15:0] reg_wr_data;
  wire        reg_rd_valid;
  wire        reg_rd_burst;
  wire        reg_rd_step;
  wire [15:0] reg_rd_data;
  wire        reg_rd_done;

  spi_slave u_spi_slave (
    .spi_clk(spi_sclk),
    .rst_spi_n(rst_spi_n),
    .rst_n_raw(rst_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .clk_core(clk),
    .rst_core_n(rst_core_n),
    .reg_wr_valid(reg_wr_valid),
    .reg_addr(reg_addr),
    .reg_wr_data(reg_wr_data),
    .reg_rd_valid(reg_rd_valid),
    .reg_rd_burst(reg_rd_burst),
    .reg_rd_step(reg_rd_step),
    .reg_rd_data(reg_rd_data),
    .reg_rd_done(reg_rd_done)
  );

  wire        run;
  wire        table_valid;
  wire        table_valid_clear;
  wire [10:0] dac_ampl;
  wire        soft_adc_reset;
  wire        soft_dsp_reset;
  wire        bist_start;
  wire        bist_busy;
  wire        bist_done;
  wire [8:0]  bist_result;
  wire [15:0] bist_cycles;
  wire        tbl_wr_valid;
  wire        tbl_rd_valid;
  wire [13:0] tbl_ptr;
  wire [15:0] tbl_wr_data;
  wire        tbl_rd_done;
  wire [15:0] tbl_rd_data;
  wire        seed_wr_en;
  wire [1:0]  seed_wr_channel;
  wire [2:0]  seed_wr_field;
  wire [15:0] seed_wr_data;
  wire [1:0]  seed_rd_channel;
  wire [2:0]  seed_rd_field;
  reg  [15:0] seed_rd_data;
  reg         rec_sent = 1'b0;
  reg         adc_drop = 1'b0;
  wire        irq;

  reg_file u_reg_file (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(1'b0),
    .reg_wr_valid(reg_wr_valid),
    .reg_addr(reg_addr),
    .reg_wr_data(reg_wr_data),
    .reg_rd_valid(reg_rd_valid),
    .reg_rd_burst(reg_rd_burst),
    .reg_rd_step(reg_rd_step),
    .reg_rd_data(reg_rd_data),
    .reg_rd_done(reg_rd_done),
    .run(run),
    .table_valid(table_valid),
    .table_valid_clear(table_valid_clear),
    .dac_ampl(dac_ampl),
    .soft_adc_reset(soft_adc_reset),
    .soft_dsp_reset(soft_dsp_reset),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_result),
    .bist_cycles(bist_cycles),
    .tbl_wr_valid(tbl_wr_valid),
    .tbl_rd_valid(tbl_rd_valid),
    .tbl_ptr(tbl_ptr),
    .tbl_wr_data(tbl_wr_data),
    .tbl_rd_done(tbl_rd_done),
    .tbl_rd_data(tbl_rd_data),
    .seed_wr_en(seed_wr_en),
    .seed_wr_channel(seed_wr_channel),
    .seed_wr_field(seed_wr_field),
    .seed_wr_data(seed_wr_data),
    .seed_rd_channel(seed_rd_channel),
    .seed_rd_field(seed_rd_field),
    .seed_rd_data(seed_rd_data),
    .adc_drop(adc_drop),
    .res_drop(1'b0),
    .job_drop(1'b0),
    .rec_sent(rec_sent),
    .fit_done(1'b0),
    .fit_cycles(10'd0),
    .fit_busy(1'b0),
    .res_fifo_level(8'd0),
    .irq(irq)
  );

  // seed store stand-in
  reg [15:0] seed_store [0:19];
  integer seed_index;
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      for (seed_index = 0; seed_index < 20; seed_index = seed_index + 1) begin
        seed_store[seed_index] <= 16'd0;
      end
    end else if (seed_wr_en) begin
      seed_store[seed_wr_channel * 5 + seed_wr_field] <= seed_wr_data;
    end
  end
  always @(*) begin
    seed_rd_data = seed_store[seed_rd_channel * 5 + seed_rd_field];
  end

  // fit stand-in: row reads back to back while enabled
  reg         fit_enable = 1'b0;
  reg         row_req = 1'b0;
  reg  [8:0]  row_addr = 9'd0;
  wire        row_valid;
  wire [319:0] row_data;
  reg         fit_ack = 1'b0;
  wire        halt_req;
  wire        loader_ack;
  reg  [8:0]  fit_row_base = 9'd100;
  integer     row_reads = 0;
  integer     row_errors = 0;
  integer     collisions = 0;

  always @(posedge clk) begin
    if (row_valid) begin
      row_reads = row_reads + 1;
      if (row_data !== expected_row(row_addr)) begin
        row_errors = row_errors + 1;
        $display("ERROR row %0d read %h", row_addr, row_data);
      end
    end
    if (row_req && !row_valid) begin
      row_req <= 1'b1;
    end else if (fit_enable && !halt_req && ($random & 1)) begin
      row_req <= 1'b1;
      row_addr <= fit_row_base + {8'd0, $random & 1};
    end else begin
      row_req <= 1'b0;
    end
    fit_ack <= halt_req && !row_req;
    if (u_table_loader.row_issue && (u_table_loader.pend_wr || u_table_loader.pend_rd)) begin
      collisions = collisions + 1;
    end
  end

  // accumulator traffic stand-in
  reg         demod_enable = 1'b0;
  reg         acc_rd_en = 1'b0;
  reg  [7:0]  acc_rd_addr = 8'd0;
  reg         acc_wr_en = 1'b0;
  reg  [7:0]  acc_wr_addr = 8'd0;
  reg  [31:0] acc_wr_data = 32'd0;
  reg         demod_ack = 1'b0;

  always @(posedge clk) begin
    acc_rd_en <= demod_enable && !halt_req;
    acc_wr_en <= demod_enable && !halt_req && ($random & 1);
    acc_rd_addr <= $random;
    acc_wr_addr <= $random;
    acc_wr_data <= $random;
    demod_ack <= halt_req && !acc_rd_en && !acc_wr_en;
  end

  // accumulator shadow, read data due three cycles after the request
  reg  [31:0] acc_shadow [0:255];
  reg  [255:0] acc_known = 256'd0;
  reg  [2:0]  acc_expect_valid = 3'd0;
  reg  [31:0] acc_expect [0:2];
  integer     acc_reads = 0;
  integer     acc_errors = 0;

  always @(posedge clk) begin
    if (acc_expect_valid[2]) begin
      acc_reads = acc_reads + 1;
      if ((acc_rd_data_0 !== acc_expect[2]) || (acc_rd_data_1 !== acc_expect[2]) || (acc_rd_data_2 !== acc_expect[2]) || (acc_rd_data_3 !== acc_expect[2])) begin
        acc_errors = acc_errors + 1;
        $display("ERROR accumulator read %h expected %h", acc_rd_data_0, acc_expect[2]);
      end
    end
    acc_expect_valid <= {acc_expect_valid[1:0], acc_rd_en && acc_known[acc_rd_addr] && !(acc_wr_en && (acc_wr_addr == acc_rd_addr))};
    acc_expect[2] <= acc_expect[1];
    acc_expect[1] <= acc_expect[0];
    acc_expect[0] <= acc_shadow[acc_rd_addr];
    if (acc_wr_en) begin
      acc_shadow[acc_wr_addr] <= acc_wr_data;
      acc_known[acc_wr_addr] <= 1'b1;
    end
    if (halt_req) begin
      acc_known <= 256'd0;
    end
  end

  // table loader and bessel macros
  wire [8:0]  mem_addr;
  wire [4:0]  mem_rd_en;
  wire [4:0]  mem_wr_en;
  wire [1:0]  mem_wr_lane;
  wire [15:0] mem_wr_data;
  wire [63:0] mem_rd_data_0;
  wire [63:0] mem_rd_data_1;
  wire [63:0] mem_rd_data_2;
  wire [63:0] mem_rd_data_3;
  wire [63:0] mem_rd_data_4;

  table_loader u_table_loader (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(1'b0),
    .req_wr(tbl_wr_valid),
    .req_rd(tbl_rd_valid),
    .ptr(tbl_ptr),
    .wr_data(tbl_wr_data),
    .done(tbl_rd_done),
    .rd_data(tbl_rd_data),
    .row_req(row_req),
    .row_addr(row_addr),
    .row_valid(row_valid),
    .row_data(row_data),
    .halt_req(halt_req),
    .halt_ack(loader_ack),
    .mem_addr(mem_addr),
    .mem_rd_en_0(mem_rd_en[0]),
    .mem_rd_en_1(mem_rd_en[1]),
    .mem_rd_en_2(mem_rd_en[2]),
    .mem_rd_en_3(mem_rd_en[3]),
    .mem_rd_en_4(mem_rd_en[4]),
    .mem_wr_en_0(mem_wr_en[0]),
    .mem_wr_en_1(mem_wr_en[1]),
    .mem_wr_en_2(mem_wr_en[2]),
    .mem_wr_en_3(mem_wr_en[3]),
    .mem_wr_en_4(mem_wr_en[4]),
    .mem_wr_lane(mem_wr_lane),
    .mem_wr_data(mem_wr_data),
    .mem_rd_data_0(mem_rd_data_0),
    .mem_rd_data_1(mem_rd_data_1),
    .mem_rd_data_2(mem_rd_data_2),
    .mem_rd_data_3(mem_rd_data_3),
    .mem_rd_data_4(mem_rd_data_4)
  );

  // bist controller
  wire       bist_en;
  wire       bist_men;
  wire       bist_we;
  wire       bist_re;
  wire [8:0] bist_addr;
  wire       bist_data_sel;
  wire       bist_data_inv;
  wire       bist_cmp;
  wire       bist_clear;
  wire [8:0] bist_fail;

  mbist_ctrl u_mbist_ctrl (
    .clk(clk),
    .rst_n(rst_core_n),
    .scan_en(1'b0),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_result),
    .cycles(bist_cycles),
    .halt_req(halt_req),
    .halt_ack(loader_ack & fit_ack & demod_ack),
    .table_valid_clear(table_valid_clear),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_we(bist_we),
    .bist_re(bist_re),
    .bist_addr(bist_addr),
    .bist_data_sel(bist_data_sel),
    .bist_data_inv(bist_data_inv),
    .bist_cmp(bist_cmp),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  bessel_ram u_bessel_ram_0 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(mem_rd_en[0]), .addr(mem_addr), .rd_data(mem_rd_data_0), .wr_en(mem_wr_en[0]), .wr_lane(mem_wr_lane), .wr_data(mem_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[0]));
  bessel_ram u_bessel_ram_1 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(mem_rd_en[1]), .addr(mem_addr), .rd_data(mem_rd_data_1), .wr_en(mem_wr_en[1]), .wr_lane(mem_wr_lane), .wr_data(mem_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[1]));
  bessel_ram u_bessel_ram_2 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(mem_rd_en[2]), .addr(mem_addr), .rd_data(mem_rd_data_2), .wr_en(mem_wr_en[2]), .wr_lane(mem_wr_lane), .wr_data(mem_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[2]));
  bessel_ram u_bessel_ram_3 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(mem_rd_en[3]), .addr(mem_addr), .rd_data(mem_rd_data_3), .wr_en(mem_wr_en[3]), .wr_lane(mem_wr_lane), .wr_data(mem_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[3]));
  bessel_ram u_bessel_ram_4 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(mem_rd_en[4]), .addr(mem_addr), .rd_data(mem_rd_data_4), .wr_en(mem_wr_en[4]), .wr_lane(mem_wr_lane), .wr_data(mem_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[4]));

  wire [31:0] acc_rd_data_0;
  wire [31:0] acc_rd_data_1;
  wire [31:0] acc_rd_data_2;
  wire [31:0] acc_rd_data_3;

  accum_ram u_accum_ram_0 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(acc_rd_en), .rd_addr(acc_rd_addr), .rd_data(acc_rd_data_0), .wr_en(acc_wr_en), .wr_addr(acc_wr_addr), .wr_data(acc_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[5]));
  accum_ram u_accum_ram_1 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(acc_rd_en), .rd_addr(acc_rd_addr), .rd_data(acc_rd_data_1), .wr_en(acc_wr_en), .wr_addr(acc_wr_addr), .wr_data(acc_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[6]));
  accum_ram u_accum_ram_2 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(acc_rd_en), .rd_addr(acc_rd_addr), .rd_data(acc_rd_data_2), .wr_en(acc_wr_en), .wr_addr(acc_wr_addr), .wr_data(acc_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[7]));
  accum_ram u_accum_ram_3 (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .rd_en(acc_rd_en), .rd_addr(acc_rd_addr), .rd_data(acc_rd_data_3), .wr_en(acc_wr_en), .wr_addr(acc_wr_addr), .wr_data(acc_wr_data), .bist_en(bist_en), .bist_men(bist_men), .bist_we(bist_we), .bist_re(bist_re), .bist_addr(bist_addr), .bist_data_sel(bist_data_sel), .bist_data_inv(bist_data_inv), .bist_cmp(bist_cmp), .bist_clear(bist_clear), .bist_fail(bist_fail[8]));

  // table contents seen in the macros
  function [15:0] table_entry;
    input [8:0] row;
    input [4:0] order;
    reg [63:0] word;
    begin
      case (order[4:2])
        3'd0:    word = u_bessel_ram_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
        3'd1:    word = u_bessel_ram_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
        3'd2:    word = u_bessel_ram_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
        3'd3:    word = u_bessel_ram_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
        default: word = u_bessel_ram_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
      endcase
      table_entry = word[order[1:0] * 16 +: 16];
    end
  endfunction

  function [319:0] expected_row;
    input [8:0] row;
    integer order;
    begin
      for (order = 0; order < 20; order = order + 1) begin
        expected_row[order * 16 +: 16] = table_entry(row, order[4:0]);
      end
    end
  endfunction

  function [15:0] entry_value;
    input [8:0] row;
    input [4:0] order;
    begin
      entry_value = {row[6:0], order, 4'hA} ^ 16'h3C5A;
    end
  endfunction

  // macro rule: no access in the cycle before or after a bist enable change
  integer rule_errors = 0;

  integer en_changes = 0;

  task check_pins;
    input integer index;
    input en_now;
    input en_before;
    input busy_before;
    input busy_now;
    begin
      if (en_now !== en_before) begin
        en_changes = en_changes + 1;
        if (busy_before || busy_now) begin
          rule_errors = rule_errors + 1;
          $display("ERROR macro %0d accessed next to a bist enable change at %0t", index, $time);
        end
      end
    end
  endtask

  reg [8:0] pin_en_d = 9'd0;
  reg [8:0] pin_busy_d = 9'd0;
  wire [8:0] pin_en = {
    u_accum_ram_3.u_macro.A_BIST_EN, u_accum_ram_2.u_macro.A_BIST_EN, u_accum_ram_1.u_macro.A_BIST_EN, u_accum_ram_0.u_macro.A_BIST_EN,
    u_bessel_ram_4.u_macro.A_BIST_EN, u_bessel_ram_3.u_macro.A_BIST_EN, u_bessel_ram_2.u_macro.A_BIST_EN, u_bessel_ram_1.u_macro.A_BIST_EN,
    u_bessel_ram_0.u_macro.A_BIST_EN};
  wire [8:0] pin_busy = {
    u_accum_ram_3.u_macro.A_MEN | u_accum_ram_3.u_macro.B_MEN | u_accum_ram_3.u_macro.A_BIST_MEN | u_accum_ram_3.u_macro.B_BIST_MEN,
    u_accum_ram_2.u_macro.A_MEN | u_accum_ram_2.u_macro.B_MEN | u_accum_ram_2.u_macro.A_BIST_MEN | u_accum_ram_2.u_macro.B_BIST_MEN,
    u_accum_ram_1.u_macro.A_MEN | u_accum_ram_1.u_macro.B_MEN | u_accum_ram_1.u_macro.A_BIST_MEN | u_accum_ram_1.u_macro.B_BIST_MEN,
    u_accum_ram_0.u_macro.A_MEN | u_accum_ram_0.u_macro.B_MEN | u_accum_ram_0.u_macro.A_BIST_MEN | u_accum_ram_0.u_macro.B_BIST_MEN,
    u_bessel_ram_4.u_macro.A_MEN | u_bessel_ram_4.u_macro.A_BIST_MEN,
    u_bessel_ram_3.u_macro.A_MEN | u_bessel_ram_3.u_macro.A_BIST_MEN,
    u_bessel_ram_2.u_macro.A_MEN | u_bessel_ram_2.u_macro.A_BIST_MEN,
    u_bessel_ram_1.u_macro.A_MEN | u_bessel_ram_1.u_macro.A_BIST_MEN,
    u_bessel_ram_0.u_macro.A_MEN | u_bessel_ram_0.u_macro.A_BIST_MEN};

  integer pin;
  always @(posedge clk) begin
    for (pin = 0; pin < 9; pin = pin + 1) begin
      check_pins(pin, pin_en[pin], pin_en_d[pin], pin_busy_d[pin], pin_busy[pin]);
    end
    pin_en_d <= pin_en;
    pin_busy_d <= pin_busy;
  end

  // spi host at 10 MHz
  localparam SCLK_HALF = 50000;

  reg [15:0] read_words [0:63];
  integer errors = 0;

  // every complete word is one register access, and nothing else is
  integer words_written = 0;
  integer words_requested = 0;
  integer words_stepped = 0;
  integer write_pulses = 0;
  integer read_pulses = 0;
  integer step_pulses = 0;

  always @(posedge clk) begin
    if (reg_wr_valid) begin
      write_pulses = write_pulses + 1;
    end
    if (reg_rd_valid) begin
      read_pulses = read_pulses + 1;
    end
    if (reg_rd_step) begin
      step_pulses = step_pulses + 1;
    end
  end

  task check_access_count;
    begin
      if ((write_pulses != words_written) || (read_pulses != words_requested) || (step_pulses != words_stepped)) begin
        errors = errors + 1;
        $display("ERROR register writes %0d for %0d words, reads %0d for %0d requests, steps %0d for %0d words", write_pulses, words_written, read_pulses, words_requested, step_pulses, words_stepped);
      end
    end
  endtask

  task spi_bits;
    input [63:0] bits;
    input integer count;
    integer i;
    begin
      spi_csn = 1'b0;
      #(SCLK_HALF);
      for (i = count - 1; i >= 0; i = i - 1) begin
        spi_mosi = bits[i];
        #(SCLK_HALF);
        spi_sclk = 1'b1;
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
      #(SCLK_HALF);
      spi_csn = 1'b1;
      spi_mosi = 1'b0;
      #(2 * SCLK_HALF);
      if (count >= 8) begin
        words_written = words_written + (count - 8) / 16;
      end
    end
  endtask

  task spi_write;
    input [6:0] addr;
    input [15:0] data;
    begin
      spi_bits({40'd0, 1'b0, addr, data}, 24);
    end
  endtask

  task spi_write_burst;
    input [6:0] addr;
    input integer count;
    input [8:0] row;
    input [4:0] order;
    integer i;
    integer bit_index;
    reg [8:0] r;
    reg [4:0] o;
    reg [15:0] word;
    begin
      r = row;
      o = order;
      spi_csn = 1'b0;
      #(SCLK_HALF);
      for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
        spi_mosi = (bit_index == 7) ? 1'b0 : addr[bit_index];
        #(SCLK_HALF);
        spi_sclk = 1'b1;
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
      words_written = words_written + count;
      for (i = 0; i < count; i = i + 1) begin
        word = entry_value(r, o);
        for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
          spi_mosi = word[bit_index];
          #(SCLK_HALF);
          spi_sclk = 1'b1;
          #(SCLK_HALF);
          spi_sclk = 1'b0;
        end
        if (o == 5'd19) begin
          o = 5'd0;
          r = r + 9'd1;
        end else begin
          o = o + 5'd1;
        end
      end
      #(SCLK_HALF);
      spi_csn = 1'b1;
      spi_mosi = 1'b0;
      #(2 * SCLK_HALF);
    end
  endtask

  task spi_read_bits;
    input [6:0] addr;
    input integer data_bits;
    integer i;
    integer bit_index;
    reg [7:0] header;
    begin
      header = {1'b1, addr};
      words_requested = words_requested + 1;
      if (data_bits >= 8) begin
        words_requested = words_requested + (data_bits - 8) / 16 + 1;
      end
      words_stepped = words_stepped + data_bits / 16;
      spi_csn = 1'b0;
      #(SCLK_HALF);
      for (bit_index = 15; bit_index >= 0; bit_index = bit_index - 1) begin
        spi_mosi = (bit_index >= 8) ? header[bit_index - 8] : 1'b0;
        #(SCLK_HALF);
        if (spi_miso !== 1'b0) begin
          errors = errors + 1;
          $display("ERROR miso not low before the data phase");
        end
        spi_sclk = 1'b1;
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
      for (i = 0; i < data_bits; i = i + 1) begin
        #(SCLK_HALF);
        spi_sclk = 1'b1;
        read_words[i / 16][15 - (i % 16)] = spi_miso;
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
      #(SCLK_HALF);
      spi_csn = 1'b1;
      #(2 * SCLK_HALF);
      if (spi_miso !== 1'b0) begin
        errors = errors + 1;
        $display("ERROR miso not low after the frame");
      end
    end
  endtask

  task spi_read;
    input [6:0] addr;
    input integer count;
    begin
      spi_read_bits(addr, count * 16);
    end
  endtask

  task expect_reg;
    input [6:0] addr;
    input [15:0] value;
    begin
      spi_read(addr, 1);
      if (read_words[0] !== value) begin
        errors = errors + 1;
        $display("ERROR register %h read %h expected %h", addr, read_words[0], value);
      end
    end
  endtask

  task chip_reset;
    begin
      rst_n = 1'b0;
      check_access_count();
      words_written = 0;
      words_requested = 0;
      words_stepped = 0;
      write_pulses = 0;
      read_pulses = 0;
      step_pulses = 0;
      #200000;
      rst_n = 1'b1;
      #100000;
    end
  endtask

  task wait_bist;
    integer polls;
    begin
      polls = 0;
      read_words[0] = 16'd0;
      while ((read_words[0][1] !== 1'b1) && (polls < 400)) begin
        spi_read(7'h02, 1);
        polls = polls + 1;
      end
      if (polls >= 400) begin
        errors = errors + 1;
        $display("ERROR bist never finished");
      end
    end
  endtask

  // fault hook: corrupt one word of one macro in the middle of the march
  integer fault_macro = -1;

  task corrupt_word;
    input integer macro;
    begin
      case (macro)
        0: u_bessel_ram_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77] = u_bessel_ram_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77] ^ 64'h0000_0100_0000_0000;
        1: u_bessel_ram_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300] = u_bessel_ram_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300] ^ 64'h1;
        2: u_bessel_ram_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511] = u_bessel_ram_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[511] ^ 64'h8000_0000_0000_0000;
        3: u_bessel_ram_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0] = u_bessel_ram_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[0] ^ 64'h0000_0000_0400_0000;
        4: u_bessel_ram_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[128] = u_bessel_ram_4.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[128] ^ 64'h0010_0000_0000_0000;
        5: u_accum_ram_0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[3] = u_accum_ram_0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[3] ^ 32'h2;
        6: u_accum_ram_1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255] = u_accum_ram_1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[255] ^ 32'h8000_0000;
        7: u_accum_ram_2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[100] = u_accum_ram_2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[100] ^ 32'h0001_0000;
        8: u_accum_ram_3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[200] = u_accum_ram_3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[200] ^ 32'h0000_0040;
        default: ;
      endcase
    end
  endtask

  // read hook: flip one bit of DOUT on its way to the read register
  task corrupt_read;
    input integer macro;
    begin
      case (macro)
        0: force u_bessel_ram_0.dout = u_bessel_ram_0.u_macro.A_DOUT ^ 64'h0000_0000_0001_0000;
        1: force u_bessel_ram_1.dout = u_bessel_ram_1.u_macro.A_DOUT ^ 64'h0000_0040_0000_0000;
        2: force u_bessel_ram_2.dout = u_bessel_ram_2.u_macro.A_DOUT ^ 64'h0000_0000_0000_0008;
        3: force u_bessel_ram_3.dout = u_bessel_ram_3.u_macro.A_DOUT ^ 64'h2000_0000_0000_0000;
        4: force u_bessel_ram_4.dout = u_bessel_ram_4.u_macro.A_DOUT ^ 64'h0000_0000_8000_0000;
        5: force u_accum_ram_0.dout = u_accum_ram_0.u_macro.A_DOUT ^ 32'h0000_0100;
        6: force u_accum_ram_1.dout = u_accum_ram_1.u_macro.A_DOUT ^ 32'h0000_0001;
        7: force u_accum_ram_2.dout = u_accum_ram_2.u_macro.A_DOUT ^ 32'h0400_0000;
        8: force u_accum_ram_3.dout = u_accum_ram_3.u_macro.A_DOUT ^ 32'h0002_0000;
        default: ;
      endcase
      repeat (4) @(posedge clk);
      case (macro)
        0: release u_bessel_ram_0.dout;
        1: release u_bessel_ram_1.dout;
        2: release u_bessel_ram_2.dout;
        3: release u_bessel_ram_3.dout;
        4: release u_bessel_ram_4.dout;
        5: release u_accum_ram_0.dout;
        6: release u_accum_ram_1.dout;
        7: release u_accum_ram_2.dout;
        8: release u_accum_ram_3.dout;
        default: ;
      endcase
    end
  endtask

  integer fault_cycle = 6000;
  reg     fault_on_read = 1'b0;
  initial begin
    if (!$value$plusargs("fault=%d", fault_macro)) begin
      fault_macro = -1;
    end
    if (!$value$plusargs("fault_cycle=%d", fault_cycle)) begin
      fault_cycle = 6000;
    end
    fault_on_read = $test$plusargs("fault_on_read");
  end

  always @(posedge clk) begin
    if (bist_busy && (bist_cycles == fault_cycle[15:0]) && (fault_macro >= 0)) begin
      if (fault_on_read) begin
        $display("read fault on macro %0d at bist cycle %0d", fault_macro, fault_cycle);
        corrupt_read(fault_macro);
      end else begin
        $display("memory fault on macro %0d at bist cycle %0d", fault_macro, fault_cycle);
        corrupt_word(fault_macro);
      end
    end
  end

  // tests
  integer i;
  integer cut_bits;
  reg [8:0] row;
  reg [4:0] order;

  task test_spi;
    begin
      // first frame after reset is a read
      chip_reset();
      expect_reg(7'h00, 16'h5D40);
      expect_reg(7'h01, 16'h0000);
      expect_reg(7'h22, 16'h0000);

      // first frame after reset is a write
      chip_reset();
      spi_write(7'h08, 16'hFABC);
      expect_reg(7'h08, 16'h02BC);

      // reset in the middle of a frame, then a write first
      spi_csn = 1'b0;
      #(SCLK_HALF);
      for (i = 0; i < 11; i = i + 1) begin
        spi_mosi = i[0];
        #(SCLK_HALF);
        spi_sclk = 1'b1;
        #(SCLK_HALF);
        spi_sclk = 1'b0;
      end
      rst_n = 1'b0;
      check_access_count();
      words_written = 0;
      words_requested = 0;
      words_stepped = 0;
      write_pulses = 0;
      read_pulses = 0;
      step_pulses = 0;
      #(SCLK_HALF);
      spi_csn = 1'b1;
      #200000;
      rst_n = 1'b1;
      #100000;
      expect_reg(7'h08, 16'h0000);
      spi_write(7'h0A, 16'h0005);
      expect_reg(7'h0A, 16'h0005);

      // burst write, last word stays
      spi_bits({24'd0, 1'b0, 7'h08, 16'h0123, 16'h0456}, 40);
      expect_reg(7'h08, 16'h0456);

      // frames cut short
      for (cut_bits = 1; cut_bits < 16; cut_bits = cut_bits + 1) begin
        spi_bits({16'd0, 1'b0, 7'h08, 16'h0111, 16'h0222} >> (16 - cut_bits), 24 + cut_bits);
        expect_reg(7'h08, 16'h0111);
        spi_bits({24'd0, 1'b0, 7'h08, 16'h0333} >> (16 - cut_bits), 8 + cut_bits);
        expect_reg(7'h08, 16'h0111);
      end
      spi_bits({56'd0, 1'b0, 7'h08} >> 3, 5);
      expect_reg(7'h08, 16'h0111);

      // seed registers
      spi_write(7'h3B, 16'hBEEF);
      spi_write(7'h20, 16'h1234);
      expect_reg(7'h3B, 16'hBEEF);
      expect_reg(7'h20, 16'h1234);
      expect_reg(7'h3D, 16'h0000);

      // interrupt status and mask
      @(posedge clk);
      rec_sent <= 1'b1;
      @(posedge clk);
      rec_sent <= 1'b0;
      adc_drop <= 1'b1;
      @(posedge clk);
      adc_drop <= 1'b0;
      #1000;
      if (irq !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR irq not raised");
      end
      expect_reg(7'h09, 16'h0005);
      expect_reg(7'h0B, 16'h0001);
      spi_write(7'h09, 16'h0001);
      expect_reg(7'h09, 16'h0004);
      if (irq !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR irq dropped with a masked bit still set");
      end
      spi_write(7'h09, 16'h0004);
      #1000;
      if (irq !== 1'b0) begin
        errors = errors + 1;
        $display("ERROR irq not cleared");
      end
      expect_reg(7'h09, 16'h0000);
      spi_write(7'h0B, 16'h0000);
      expect_reg(7'h0B, 16'h0000);

      // control and reset registers
      spi_write(7'h01, 16'hFFFF);
      expect_reg(7'h01, 16'h0003);
      expect_reg(7'h02, 16'h0004);
      spi_write(7'h0E, 16'h0003);
      if ((soft_adc_reset !== 1'b1) || (soft_dsp_reset !== 1'b1)) begin
        errors = errors + 1;
        $display("ERROR soft resets not set");
      end
      spi_write(7'h0E, 16'h0000);
      expect_reg(7'h7F, 16'h0000);
      check_access_count();
    end
  endtask

  task test_table;
    begin
      chip_reset();

      // rows the fit stand-in reads
      spi_write(7'h06, {2'd0, 9'd100, 5'd0});
      spi_write_burst(7'h07, 40, 9'd100, 5'd0);

      // burst across a row, pointer after it
      spi_write(7'h06, {2'd0, 9'd3, 5'd18});
      spi_write_burst(7'h07, 4, 9'd3, 5'd18);
      expect_reg(7'h06, {2'd0, 9'd4, 5'd2});

      // burst read, pointer moves by the words read
      spi_write(7'h06, {2'd0, 9'd3, 5'd18});
      spi_read(7'h07, 4);
      row = 9'd3;
      order = 5'd18;
      for (i = 0; i < 4; i = i + 1) begin
        if (read_words[i] !== entry_value(row, order)) begin
          errors = errors + 1;
          $display("ERROR table read %0d got %h expected %h", i, read_words[i], entry_value(row, order));
        end
        if (order == 5'd19) begin
          order = 5'd0;
          row = row + 9'd1;
        end else begin
          order = order + 5'd1;
        end
      end
      expect_reg(7'h06, {2'd0, 9'd4, 5'd2});
      spi_write(7'h06, {2'd0, 9'd3, 5'd19});
      expect_reg(7'h07, entry_value(9'd3, 5'd19));
      expect_reg(7'h06, {2'd0, 9'd4, 5'd0});

      // read frames cut short step the pointer for complete words only
      for (cut_bits = 0; cut_bits < 48; cut_bits = cut_bits + 5) begin
        spi_write(7'h06, {2'd0, 9'd3, 5'd16});
        spi_read_bits(7'h07, cut_bits);
        row = 9'd3;
        order = 5'd16 + cut_bits / 16;
        if (order > 5'd19) begin
          order = order - 5'd20;
          row = 9'd4;
        end
        expect_reg(7'h06, {2'd0, row, order});
      end
      check_access_count();

      // table writes while the fit reads rows back to back
      fit_enable = 1'b1;
      spi_write(7'h06, {2'd0, 9'd500, 5'd0});
      spi_write_burst(7'h07, 60, 9'd500, 5'd0);
      spi_write(7'h06, {2'd0, 9'd511, 5'd19});
      spi_write_burst(7'h07, 2, 9'd511, 5'd19);
      spi_write(7'h06, {2'd0, 9'd500, 5'd0});
      spi_read(7'h07, 60);
      fit_enable = 1'b0;
      #100000;
      row = 9'd500;
      order = 5'd0;
      for (i = 0; i < 60; i = i + 1) begin
        if (table_entry(row, order) !== entry_value(row, order)) begin
          errors = errors + 1;
          $display("ERROR table entry %0d/%0d holds %h", row, order, table_entry(row, order));
        end
        if (read_words[i] !== entry_value(row, order)) begin
          errors = errors + 1;
          $display("ERROR table read back %0d/%0d got %h", row, order, read_words[i]);
        end
        if (order == 5'd19) begin
          order = 5'd0;
          row = row + 9'd1;
        end else begin
          order = order + 5'd1;
        end
      end
      if ((table_entry(9'd511, 5'd19) !== entry_value(9'd511, 5'd19)) || (table_entry(9'd0, 5'd0) !== entry_value(9'd0, 5'd0))) begin
        errors = errors + 1;
        $display("ERROR pointer wrap");
      end
      $display("row reads %0d, table accesses that waited for a row read %0d", row_reads, collisions);
      check_access_count();
      if ((row_reads < 1000) || (collisions == 0) || (row_errors != 0)) begin
        errors = errors + 1;
        $display("ERROR fit reads %0d, collisions %0d, row errors %0d", row_reads, collisions, row_errors);
      end
    end
  endtask

  task test_bist;
    begin
      chip_reset();
      spi_write(7'h01, 16'h0003);
      spi_write(7'h0A, 16'h0002);
      fit_enable = 1'b1;
      demod_enable = 1'b1;
      #2000000;
      spi_write(7'h03, 16'h0001);

      // while running: busy, a second start ignored, table access dropped
      spi_read(7'h02, 1);
      if (read_words[0][1:0] !== 2'b01) begin
        errors = errors + 1;
        $display("ERROR status %h while bist runs", read_words[0]);
      end
      spi_write(7'h03, 16'h0001);
      spi_write(7'h06, 16'h0000);
      spi_write(7'h07, 16'h1234);
      expect_reg(7'h07, 16'h0000);
      wait_bist();
      if (u_mbist_ctrl.cycles > 16'd12000) begin
        errors = errors + 1;
        $display("ERROR second start was not ignored");
      end
      expect_reg(7'h01, 16'h0001);
      spi_read(7'h04, 1);
      $display("BIST_RESULT %h", read_words[0]);
      if (fault_macro < 0) begin
        if (read_words[0] !== 16'h8000) begin
          errors = errors + 1;
          $display("ERROR bist reported a fail on a good set of macros");
        end
      end else if (read_words[0] !== (16'h8000 | (16'd1 << fault_macro))) begin
        errors = errors + 1;
        $display("ERROR bist result %h, fault was on macro %0d", read_words[0], fault_macro);
      end
      spi_read(7'h05, 1);
      $display("bist cycles %0d", read_words[0]);
      if (read_words[0] > 16'd12000) begin
        errors = errors + 1;
        $display("ERROR bist took %0d cycles", read_words[0]);
      end
      if (irq !== 1'b1) begin
        errors = errors + 1;
        $display("ERROR no bist interrupt");
      end
      if ((rule_errors != 0) || (en_changes != 18)) begin
        errors = errors + 1;
        $display("ERROR bist enable changes %0d, rule errors %0d", en_changes, rule_errors);
      end

      // reload after bist, rows read by the fit again
      fit_enable = 1'b0;
      #100000;
      spi_write(7'h06, {2'd0, 9'd100, 5'd0});
      spi_write_burst(7'h07, 40, 9'd100, 5'd0);
      row_errors = 0;
      fit_enable = 1'b1;
      #3000000;
      fit_enable = 1'b0;
      demod_enable = 1'b0;
      #100000;
      $display("accumulator reads checked %0d", acc_reads);
      if ((row_errors != 0) || (acc_errors != 0) || (acc_reads < 200)) begin
        errors = errors + 1;
        $display("ERROR row errors %0d, accumulator errors %0d", row_errors, acc_errors);
      end
    end
  endtask

  reg [8*16-1:0] test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "spi";
    end
    case (test_name)
      "spi":   test_spi();
      "table": test_table();
      "bist":  test_bist();
      default: begin
        errors = errors + 1;
        $display("ERROR unknown test %0s", test_name);
      end
    endcase
    if (errors == 0) begin
      $display("PASS %0s", test_name);
    end else begin
      $display("FAIL %0s with %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $display("FAIL time-out");
    $finish;
  end

endmodule
