module reg_file (
  input             clk,
  input             rst_n,
  input             scan_en,

  input             reg_wr_valid,
  input      [6:0]  reg_addr,
  input      [15:0] reg_wr_data,
  input             reg_rd_valid,
  input             reg_rd_burst,
  input             reg_rd_step,
  output reg [15:0] reg_rd_data,
  output reg        reg_rd_done,

  output            run,
  output            table_valid,
  input             table_valid_clear,
  output     [10:0] dac_ampl,
  output            soft_adc_reset,
  output            soft_dsp_reset,

  output reg        bist_start,
  input             bist_busy,
  input             bist_done,
  input      [8:0]  bist_fail,
  input      [15:0] bist_cycles,

  output reg        tbl_wr_valid,
  output reg        tbl_rd_valid,
  output reg [13:0] tbl_ptr,
  output reg [15:0] tbl_wr_data,
  input             tbl_rd_done,
  input      [15:0] tbl_rd_data,

  output reg        seed_wr_en,
  output reg [1:0]  seed_wr_channel,
  output reg [2:0]  seed_wr_field,
  output reg [15:0] seed_wr_data,
  output     [1:0]  seed_rd_channel,
  output     [2:0]  seed_rd_field,
  input      [15:0] seed_rd_data,

  input             adc_drop,
  input             res_drop,
  input             job_drop,
  input             rec_sent,
  input             fit_done,
  input      [9:0]  fit_cycles,
  input             fit_busy,
  input      [7:0]  res_fifo_level,

  output reg        irq
);

  localparam ADDR_ID          = 7'h00;
  localparam ADDR_CTRL        = 7'h01;
  localparam ADDR_STATUS      = 7'h02;
  localparam ADDR_BIST_CTRL   = 7'h03;
  localparam ADDR_BIST_RESULT = 7'h04;
  localparam ADDR_BIST_CYCLES = 7'h05;
  localparam ADDR_TBL_ADDR    = 7'h06;
  localparam ADDR_TBL_DATA    = 7'h07;
  localparam ADDR_DAC_AMPL    = 7'h08;
  localparam ADDR_IRQ_STATUS  = 7'h09;
  localparam ADDR_IRQ_MASK    = 7'h0A;
  localparam ADDR_ADC_DROP    = 7'h0B;
  localparam ADDR_RES_DROP    = 7'h0C;
  localparam ADDR_FIT_CYCLES  = 7'h0D;
  localparam ADDR_RESET       = 7'h0E;

  localparam CHIP_ID = 16'h5D40;

  // write decode
  wire wr_ctrl        = reg_wr_valid && (reg_addr == ADDR_CTRL);
  wire wr_bist_ctrl   = reg_wr_valid && (reg_addr == ADDR_BIST_CTRL);
  wire wr_tbl_addr    = reg_wr_valid && (reg_addr == ADDR_TBL_ADDR);
  wire wr_tbl_data    = reg_wr_valid && (reg_addr == ADDR_TBL_DATA);
  wire wr_dac_ampl    = reg_wr_valid && (reg_addr == ADDR_DAC_AMPL);
  wire wr_irq_status  = reg_wr_valid && (reg_addr == ADDR_IRQ_STATUS);
  wire wr_irq_mask    = reg_wr_valid && (reg_addr == ADDR_IRQ_MASK);
  wire wr_adc_drop    = reg_wr_valid && (reg_addr == ADDR_ADC_DROP);
  wire wr_res_drop    = reg_wr_valid && (reg_addr == ADDR_RES_DROP);
  wire wr_fit_cycles  = reg_wr_valid && (reg_addr == ADDR_FIT_CYCLES);
  wire wr_reset       = reg_wr_valid && (reg_addr == ADDR_RESET);
  wire wr_seed        = reg_wr_valid && (reg_addr[6:5] == 2'b01) && (reg_addr[2:0] <= 3'd4);
  wire rd_tbl_data    = reg_rd_valid && (reg_addr == ADDR_TBL_DATA);
  wire step_tbl_data  = reg_rd_step && (reg_addr == ADDR_TBL_DATA);

  // table pointer step, order first
  reg  [13:0] table_ptr;
  wire [4:0]  ptr_order = table_ptr[4:0];
  wire [8:0]  ptr_row   = table_ptr[13:5];
  wire [13:0] ptr_next  = (ptr_order >= 5'd19) ? {ptr_row + 9'd1, 5'd0} : {ptr_row, ptr_order + 5'd1};

  // configuration bank on a gated clock
  wire clk_bank;

  clock_gate u_bank_gate (
    .CLK(clk),
    .GATE(reg_wr_valid | reg_rd_step | table_valid_clear),
    .SCE(scan_en),
    .GCLK(clk_bank)
  );

  reg         ctrl_run;
  reg         ctrl_table_valid;
  reg  [10:0] dac_ampl_q;
  reg  [3:0]  irq_mask;
  reg  [1:0]  soft_reset;

  always @(posedge clk_bank or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_run <= 1'b0;
      ctrl_table_valid <= 1'b0;
      dac_ampl_q <= 11'd0;
      irq_mask <= 4'd0;
      soft_reset <= 2'd0;
      table_ptr <= 14'd0;
    end else begin
      if (wr_ctrl) begin
        ctrl_run <= reg_wr_data[0];
        ctrl_table_valid <= reg_wr_data[1];
      end
      if (table_valid_clear) begin
        ctrl_table_valid <= 1'b0;
      end
      if (wr_dac_ampl) begin
        dac_ampl_q <= reg_wr_data[10:0];
      end
      if (wr_irq_mask) begin
        irq_mask <= reg_wr_data[3:0];
      end
      if (wr_reset) begin
        soft_reset <= reg_wr_data[1:0];
      end
      if (wr_tbl_addr) begin
        table_ptr <= reg_wr_data[13:0];
      end
      if (wr_tbl_data || step_tbl_data) begin
        table_ptr <= ptr_next;
      end
    end
  end

  assign run = ctrl_run;
  assign table_valid = ctrl_table_valid;
  assign dac_ampl = dac_ampl_q;
  assign soft_adc_reset = soft_reset[0];
  assign soft_dsp_reset = soft_reset[1];

  // table requests
  // A read after the first word of a frame is fetched before the word ahead
  // of it has finished, so it reads one entry past the pointer. The pointer
  // steps only when a read word has been sent in full.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_wr_valid <= 1'b0;
      tbl_rd_valid <= 1'b0;
      tbl_ptr <= 14'd0;
      tbl_wr_data <= 16'd0;
    end else begin
      tbl_wr_valid <= wr_tbl_data;
      tbl_rd_valid <= rd_tbl_data;
      if (wr_tbl_data) begin
        tbl_ptr <= table_ptr;
        tbl_wr_data <= reg_wr_data;
      end
      if (rd_tbl_data) begin
        tbl_ptr <= reg_rd_burst ? ptr_next : table_ptr;
      end
    end
  end

  // seed writes
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_wr_en <= 1'b0;
      seed_wr_channel <= 2'd0;
      seed_wr_field <= 3'd0;
      seed_wr_data <= 16'd0;
    end else begin
      seed_wr_en <= wr_seed;
      if (wr_seed) begin
        seed_wr_channel <= reg_addr[4:3];
        seed_wr_field <= reg_addr[2:0];
        seed_wr_data <= reg_wr_data;
      end
    end
  end

  // bist start
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= wr_bist_ctrl && reg_wr_data[0] && !bist_busy;
    end
  end

  // event counters
  reg [15:0] adc_drop_count;
  reg [15:0] res_drop_count;
  reg [9:0]  fit_cycles_max;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_drop_count <= 16'd0;
    end else if (wr_adc_drop) begin
      adc_drop_count <= {15'd0, adc_drop};
    end else if (adc_drop && (adc_drop_count != 16'hFFFF)) begin
      adc_drop_count <= adc_drop_count + 16'd1;
    end
  end

  // a record lost at the job queue and one at the result FIFO can meet in one cycle
  wire [1:0]  res_drop_step = {1'b0, res_drop} + {1'b0, job_drop};
  wire [16:0] res_drop_sum = {1'b0, res_drop_count} + {15'd0, res_drop_step};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_drop_count <= 16'd0;
    end else if (wr_res_drop) begin
      res_drop_count <= {14'd0, res_drop_step};
    end else if (res_drop_step != 2'd0) begin
      res_drop_count <= res_drop_sum[16] ? 16'hFFFF : res_drop_sum[15:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_cycles_max <= 10'd0;
    end else if (wr_fit_cycles) begin
      fit_cycles_max <= fit_done ? fit_cycles : 10'd0;
    end else if (fit_done && (fit_cycles > fit_cycles_max)) begin
      fit_cycles_max <= fit_cycles;
    end
  end

  // interrupt status, an event in the cycle of a clear is kept
  reg        bist_done_q;
  reg [3:0]  irq_status;
  wire [3:0] irq_events = {res_drop || job_drop, adc_drop, bist_done && !bist_done_q, rec_sent};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_q <= 1'b0;
      irq_status <= 4'd0;
      irq <= 1'b0;
    end else begin
      bist_done_q <= bist_done;
      if (wr_irq_status) begin
        irq_status <= (irq_status & ~reg_wr_data[3:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq <= |(irq_status & irq_mask);
    end
  end

  // read pipeline
  // The address is held for the second cycle, where the read mux and the
  // seed store read both start from it.
  reg  [6:0]  rd_addr;
  reg         rd_pending;
  reg         rd_table;
  reg  [15:0] rd_value;

  assign seed_rd_channel = rd_addr[4:3];
  assign seed_rd_field = rd_addr[2:0];

  always @(*) begin
    rd_value = 16'd0;
    case (rd_addr)
      ADDR_ID:          rd_value = CHIP_ID;
      ADDR_CTRL:        rd_value = {14'd0, ctrl_table_valid, ctrl_run};
      ADDR_STATUS:      rd_value = {res_fifo_level, 4'd0, fit_busy, ctrl_table_valid, bist_done, bist_busy};
      ADDR_BIST_RESULT: rd_value = {bist_done, 6'd0, bist_fail};
      ADDR_BIST_CYCLES: rd_value = bist_cycles;
      ADDR_TBL_ADDR:    rd_value = {2'd0, table_ptr};
      ADDR_DAC_AMPL:    rd_value = {5'd0, dac_ampl_q};
      ADDR_IRQ_STATUS:  rd_value = {12'd0, irq_status};
      ADDR_IRQ_MASK:    rd_value = {12'd0, irq_mask};
      ADDR_ADC_DROP:    rd_value = adc_drop_count;
      ADDR_RES_DROP:    rd_value = res_drop_count;
      ADDR_FIT_CYCLES:  rd_value = {6'd0, fit_cycles_max};
      ADDR_RESET:       rd_value = {14'd0, soft_reset};
      default: begin
        if ((rd_addr[6:5] == 2'b01) && (rd_addr[2:0] <= 3'd4)) begin
          rd_value = seed_rd_data;
        end
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_addr <= 7'd0;
      rd_pending <= 1'b0;
      rd_table <= 1'b0;
      reg_rd_data <= 16'd0;
      reg_rd_done <= 1'b0;
    end else begin
      reg_rd_done <= 1'b0;
      if (reg_rd_valid) begin
        rd_addr <= reg_addr;
        rd_pending <= !rd_tbl_data;
        rd_table <= rd_tbl_data;
      end
      if (rd_pending) begin
        rd_pending <= 1'b0;
        reg_rd_data <= rd_value;
        reg_rd_done <= 1'b1;
      end
      if (rd_table && tbl_rd_done) begin
        rd_table <= 1'b0;
        reg_rd_data <= tbl_rd_data;
        reg_rd_done <= 1'b1;
      end
    end
  end

endmodule
