module fit_engine #(
  parameter FIT_MULTS = 3
) (
  input              clk,
  input              rst_n,
  input              scan_en,

  input              bank_valid,
  input      [1:0]   bank_channel,
  input              bank_sel,
  input      [1:0]   bank_count,
  input      [2:0]   bank_flags,

  input              table_valid,
  input              halt_req,
  output reg         halt_ack,

  output             obs_req,
  output     [7:0]   obs_addr,
  input              obs_grant,
  input              obs_valid,
  input      [31:0]  obs_data_0,
  input      [31:0]  obs_data_1,
  input      [31:0]  obs_data_2,
  input      [31:0]  obs_data_3,

  output reg         row_req,
  output reg [8:0]   row_addr,
  input              row_valid,
  input      [319:0] row_data,

  input              seed_wr_en,
  input      [1:0]   seed_wr_channel,
  input      [2:0]   seed_wr_field,
  input      [15:0]  seed_wr_data,
  input      [1:0]   seed_rd_channel,
  input      [2:0]   seed_rd_field,
  output     [15:0]  seed_rd_data,

  output reg         rec_valid,
  output reg [87:0]  rec_data,
  input              rec_ready,

  output reg         job_drop,

  output reg         fit_done,
  output reg [9:0]   fit_cycles,
  output             busy
);

  localparam ROUNDS = (16 + FIT_MULTS - 1) / FIT_MULTS;
  localparam ITERATIONS = (FIT_MULTS <= 3) ? 2 : (FIT_MULTS >= 6) ? 4 : 3;
  localparam [23:0] C_MAX = 24'd8372224;

  localparam [3:0] S_IDLE      = 4'd0;
  localparam [3:0] S_LOAD      = 4'd1;
  localparam [3:0] S_SCALE     = 4'd2;
  localparam [3:0] S_PROLOGUE  = 4'd3;
  localparam [3:0] S_PASS      = 4'd4;
  localparam [3:0] S_SOLVE     = 4'd5;
  localparam [3:0] S_CORDIC    = 4'd6;
  localparam [3:0] S_AMPLITUDE = 4'd7;
  localparam [3:0] S_RECORD    = 4'd8;

  reg  [3:0] state;

  // job queue
  // Sixteen entries hold the three fits that wait behind a running one and the cut banks of three restarts.
  // A bank event that still finds the queue full is dropped and counted as a lost record.
  reg  [7:0] queue [0:15];
  reg  [3:0] queue_write;
  reg  [3:0] queue_read;
  reg  [4:0] queue_level;

  wire [7:0] head = queue[queue_read];
  wire       start_job = (state == S_IDLE) && (queue_level != 5'd0) && !halt_req;
  wire       queue_full = (queue_level == 5'd16);
  wire       push = bank_valid && !queue_full;

  integer k;

  // a waiting bank is not fitted once TABLE_VALID has been clear
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (k = 0; k < 16; k = k + 1) begin
        queue[k] <= 8'd0;
      end
      queue_write <= 4'd0;
      queue_read <= 4'd0;
      queue_level <= 5'd0;
    end else begin
      for (k = 0; k < 16; k = k + 1) begin
        if (!table_valid && queue[k][7:5] == 3'd0) begin
          queue[k][6] <= 1'b1;
        end
      end
      if (push) begin
        queue[queue_write] <= {bank_flags, bank_count, bank_sel, bank_channel};
        queue_write <= queue_write + 4'd1;
      end
      if (start_job) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_level <= queue_level + {4'd0, push} - {4'd0, start_job};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_drop <= 1'b0;
    end else begin
      job_drop <= bank_valid && queue_full;
    end
  end

  assign busy = (state != S_IDLE) || (queue_level != 5'd0);

  // held in reset, the engine is idle and acknowledges
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halt_ack <= 1'b1;
    end else begin
      halt_ack <= halt_req && (state == S_IDLE);
    end
  end

  // datapath clock, running while a job is in hand
  wire gclk;

  clock_gate u_clock_gate (
    .CLK (clk),
    .GATE(start_job || (state != S_IDLE)),
    .SCE (scan_en),
    .GCLK(gclk)
  );

  // seed store
  reg         result_write;
  reg  [1:0]  job_channel;
  wire [31:0] seed_phi;
  wire [15:0] seed_c;
  wire [15:0] seed_a;
  wire [15:0] seed_theta;
  wire [31:0] result_phi;
  wire [15:0] result_c;
  wire [15:0] result_a;
  wire [15:0] result_theta;

  fit_seed_store u_seed_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .host_write       (seed_wr_en),
    .host_channel     (seed_wr_channel),
    .host_field       (seed_wr_field),
    .host_data        (seed_wr_data),
    .host_read_channel(seed_rd_channel),
    .host_read_field  (seed_rd_field),
    .host_read_data   (seed_rd_data),
    .fit_write        (result_write),
    .fit_channel      (job_channel),
    .fit_phi          (result_phi),
    .fit_c            (result_c),
    .fit_a            (result_a),
    .fit_theta        (result_theta),
    .seed_channel     (head[1:0]),
    .seed_phi         (seed_phi),
    .seed_c           (seed_c),
    .seed_a           (seed_a),
    .seed_theta       (seed_theta)
  );

  // job and control
  reg        job_bank;
  reg [7:0]  job_header;
  reg [2:0]  iteration;
  reg [3:0]  pro_count;
  reg [2:0]  round;
  reg [4:0]  slot_count;
  reg [9:0]  cycle_count;
  reg        row_loaded;
  reg        cordic_pending;
  reg        amplitude_started;

  wire        solver_idle;
  wire        job_valid = (head[7:5] == 3'd0) && table_valid;
  wire [2:0]  job_flags = {head[5], head[6] || (head[7:5] == 3'd0 && !table_valid), head[7]};
  wire        pro_done = (state == S_PROLOGUE) && (pro_count >= FIT_MULTS + 2) && row_loaded;
  wire        pass_last = (state == S_PASS) && (round == ROUNDS - 1) && (slot_count == 5'd16);
  wire        solve_done = (state == S_SOLVE) && solver_idle;

  // observation load
  reg  [3:0]  obs_index;
  reg  [3:0]  obs_count;
  reg  [3:0]  block_shift;

  assign obs_req = (state == S_LOAD) && !obs_index[3];
  assign obs_addr = {2'b00, job_bank, job_channel, obs_index[2:0]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      job_channel <= 2'd0;
      job_bank <= 1'b0;
      job_header <= 8'd0;
      iteration <= 3'd0;
      pro_count <= 4'd0;
      round <= 3'd0;
      slot_count <= 5'd0;
      cycle_count <= 10'd0;
      obs_index <= 4'd0;
      obs_count <= 4'd0;
      amplitude_started <= 1'b0;
    end else begin
      if (cycle_count != 10'h3FF) begin
        cycle_count <= cycle_count + 10'd1;
      end
      case (state)
        S_IDLE: begin
          if (start_job) begin
            job_channel <= head[1:0];
            job_bank <= head[2];
            job_header <= {job_valid, job_flags, head[4:3], head[1:0]};
            obs_index <= 4'd0;
            obs_count <= 4'd0;
            iteration <= 3'd0;
            cycle_count <= 10'd1;
            state <= job_valid ? S_LOAD : S_RECORD;
          end
        end
        S_LOAD: begin
          if (obs_req && obs_grant) begin
            obs_index <= obs_index + 4'd1;
          end
          if (obs_valid) begin
            obs_count <= obs_count + 4'd1;
            if (obs_count == 4'd7) begin
              state <= S_SCALE;
            end
          end
        end
        S_SCALE: begin
          pro_count <= 4'd0;
          state <= S_PROLOGUE;
        end
        S_PROLOGUE: begin
          pro_count <= pro_count + 4'd1;
          if (pro_done) begin
            round <= 3'd0;
            slot_count <= 5'd0;
            state <= S_PASS;
          end
        end
        S_PASS: begin
          if (slot_count == 5'd16) begin
            slot_count <= 5'd0;
            round <= round + 3'd1;
            if (round == ROUNDS - 1) begin
              state <= S_SOLVE;
            end
          end else begin
            slot_count <= slot_count + 5'd1;
          end
        end
        S_SOLVE: begin
          if (solve_done) begin
            pro_count <= 4'd0;
            iteration <= iteration + 3'd1;
            state <= (iteration == ITERATIONS - 1) ? S_CORDIC : S_PROLOGUE;
          end
        end
        S_CORDIC: begin
          amplitude_started <= 1'b0;
          if (!cordic_pending) begin
            state <= S_AMPLITUDE;
          end
        end
        S_AMPLITUDE: begin
          amplitude_started <= 1'b1;
          if (amplitude_started && solver_idle) begin
            state <= S_RECORD;
          end
        end
        S_RECORD: begin
          if (rec_valid && rec_ready) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // fit state
  reg  [39:0] phi;
  reg  [23:0] depth;
  reg  [23:0] amplitude;
  reg  [23:0] theta;
  reg  [23:0] magnitude;

  wire        step_c;
  wire        step_theta;
  wire        step_amplitude;
  wire [23:0] step_value;
  wire        cordic_start;
  wire [21:0] cordic_x;
  wire [21:0] cordic_y;
  wire        cordic_done;
  wire [23:0] cordic_magnitude;
  wire [23:0] cordic_angle;

  wire [24:0] depth_sum = {1'b0, depth} + {step_value[23], step_value};
  wire [24:0] seed_depth = {1'b0, seed_c, 8'd0};

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      phi <= 40'd0;
      depth <= 24'd0;
      amplitude <= 24'd0;
      theta <= 24'd0;
      magnitude <= 24'd0;
    end else begin
      if (start_job) begin
        phi <= {seed_phi, 8'd0};
        depth <= (seed_depth > {1'b0, C_MAX}) ? C_MAX : seed_depth[23:0];
        amplitude <= {seed_a, 8'd0};
        theta <= {seed_theta, 8'd0};
      end
      if (step_c) begin
        depth <= depth_sum[24] ? 24'd0 : (depth_sum[23:0] > C_MAX) ? C_MAX : depth_sum[23:0];
      end
      if (step_theta) begin
        theta <= theta + step_value;
      end
      if (step_amplitude) begin
        amplitude <= step_value;
      end
      if (cordic_done) begin
        phi <= phi + {{16{cordic_angle[23]}}, cordic_angle};
        magnitude <= cordic_magnitude;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cordic_pending <= 1'b0;
    end else if (cordic_start) begin
      cordic_pending <= 1'b1;
    end else if (cordic_done) begin
      cordic_pending <= 1'b0;
    end
  end

  // observations, word 4i+w of entry i, one clock gate an entry
  wire [31:0] observation [0:31];
  reg  [30:0] spread;

  function [30:0] magnitude_bits;
    input [31:0] word;
    begin
      magnitude_bits = word[30:0] ^ {31{word[31]}};
    end
  endfunction

  wire obs_store = (state == S_LOAD) && obs_valid;

  genvar e;

  generate
    for (e = 0; e < 8; e = e + 1) begin : g_entry
      wire entry_clk;

      clock_gate u_entry_gate (
        .CLK (clk),
        .GATE(obs_store && obs_count[2:0] == e),
        .SCE (scan_en),
        .GCLK(entry_clk)
      );

      reg  [31:0] word_0;
      reg  [31:0] word_1;
      reg  [31:0] word_2;
      reg  [31:0] word_3;

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          word_0 <= 32'd0;
          word_1 <= 32'd0;
          word_2 <= 32'd0;
          word_3 <= 32'd0;
        end else begin
          word_0 <= obs_data_0;
          word_1 <= obs_data_1;
          word_2 <= obs_data_2;
          word_3 <= obs_data_3;
        end
      end

      assign observation[4 * e] = word_0;
      assign observation[4 * e + 1] = word_1;
      assign observation[4 * e + 2] = word_2;
      assign observation[4 * e + 3] = word_3;
    end
  endgenerate

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      spread <= 31'd0;
    end else if (start_job) begin
      spread <= 31'd0;
    end else if (obs_store) begin
      spread <= spread | magnitude_bits(obs_data_0) | magnitude_bits(obs_data_1) | magnitude_bits(obs_data_2) | magnitude_bits(obs_data_3);
    end
  end

  // block shift: observations below 2^17, model amplitude below 2^19
  reg [4:0] spread_length;
  reg [4:0] amplitude_length;
  reg [3:0] shift_spread;
  reg [3:0] shift_amplitude;

  integer kb;

  always @(*) begin
    spread_length = 5'd0;
    amplitude_length = 5'd0;
    for (kb = 0; kb < 31; kb = kb + 1) begin
      if (spread[kb]) begin
        spread_length = kb[4:0] + 5'd1;
      end
    end
    for (kb = 0; kb < 19; kb = kb + 1) begin
      if (amplitude[kb + 5]) begin
        amplitude_length = kb[4:0] + 5'd1;
      end
    end
    shift_spread = (spread_length > 5'd17) ? spread_length[3:0] - 4'd1 : 4'd0;
    shift_amplitude = (amplitude_length > 5'd7) ? amplitude_length[3:0] - 4'd7 : 4'd0;
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      block_shift <= 4'd0;
    end else if (state == S_SCALE) begin
      block_shift <= (shift_spread > shift_amplitude) ? shift_spread : shift_amplitude;
    end
  end

  // prologue: row address, offset from the row and row request
  wire [24:0]        depth_rounded = {1'b0, depth} + 25'd8192;
  wire [8:0]         row_nearest = (depth_rounded[24:14] > 11'd511) ? 9'd511 : depth_rounded[22:14];
  reg  signed [14:0] delta;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      row_addr <= 9'd0;
      delta <= 15'sd0;
    end else if (state == S_PROLOGUE && pro_count == 4'd0) begin
      row_addr <= row_nearest;
      delta <= $signed({1'b0, depth[13:0]}) - $signed({1'b0, row_nearest[0] ^ depth[14], 14'd0});
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_req <= 1'b0;
      row_loaded <= 1'b0;
    end else begin
      if (state == S_PROLOGUE && pro_count == 4'd0) begin
        row_req <= 1'b1;
        row_loaded <= 1'b0;
      end else if (row_req && row_valid) begin
        row_req <= 1'b0;
        row_loaded <= 1'b1;
      end
    end
  end

  // row register: position p holds order p-1, position 0 holds J_1
  reg  [15:0] row [0:20];
  integer     kr;
  wire        row_load = row_req && row_valid;
  wire        row_shift = (state == S_PASS) && (slot_count == 5'd16);
  wire        row_clk;

  clock_gate u_row_gate (
    .CLK (clk),
    .GATE(row_load || row_shift),
    .SCE (scan_en),
    .GCLK(row_clk)
  );

  // row_data comes from the Bessel read registers and goes through one
  // multiplexer only before this register
  always @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (kr = 0; kr < 21; kr = kr + 1) begin
        row[kr] <= 16'd0;
      end
    end else if (row_load) begin
      row[0] <= row_data[31:16];
      for (kr = 0; kr < 20; kr = kr + 1) begin
        row[kr + 1] <= row_data[16 * kr +: 16];
      end
    end else begin
      for (kr = 0; kr + FIT_MULTS < 21; kr = kr + 1) begin
        row[kr] <= row[kr + FIT_MULTS];
      end
      for (kr = 21 - FIT_MULTS; kr < 21; kr = kr + 1) begin
        row[kr] <= 16'd0;
      end
    end
  end

  // phasor lookups: harmonics of the next round, then phi in the last round
  reg  [23:0] angle_next;
  reg  [4:0]  angle_harmonic;
  reg         lookup_valid;
  reg         lookup_phi;
  reg  [2:0]  lookup_lane;

  wire        pro_lookup = (state == S_PROLOGUE) && (pro_count >= 4'd1) && (pro_count <= FIT_MULTS);
  wire        pass_lookup = (state == S_PASS) && (round != ROUNDS - 1) && (slot_count >= 5'd7) && (slot_count < 7 + FIT_MULTS);
  wire        phi_lookup = (state == S_PASS) && (round == ROUNDS - 1) && (slot_count == 5'd7);
  wire [2:0]  next_lane = (state == S_PROLOGUE) ? pro_count[2:0] - 3'd1 : slot_count[2:0] - 3'd7;
  wire [23:0] harmonic_angle = angle_next + {angle_harmonic[1], 23'd0};
  wire signed [19:0] sincos_cosine;
  wire signed [19:0] sincos_sine;
  wire signed [19:0] sincos_residual;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      angle_next <= 24'd0;
      angle_harmonic <= 5'd0;
      lookup_valid <= 1'b0;
      lookup_phi <= 1'b0;
      lookup_lane <= 3'd0;
    end else begin
      if (state == S_PROLOGUE && pro_count == 4'd0) begin
        angle_next <= theta;
        angle_harmonic <= 5'd1;
      end else if (pro_lookup || pass_lookup) begin
        angle_next <= angle_next + theta;
        angle_harmonic <= angle_harmonic + 5'd1;
      end
      lookup_valid <= pro_lookup || pass_lookup;
      lookup_phi <= phi_lookup;
      lookup_lane <= next_lane;
    end
  end

  fit_sincos u_sincos (
    .clk     (gclk),
    .rst_n   (rst_n),
    .angle   (phi_lookup ? phi[23:0] : harmonic_angle),
    .cosine  (sincos_cosine),
    .sine    (sincos_sine),
    .residual(sincos_residual)
  );

  // slot pipeline: issue, operands, product, landing
  wire       issue_valid = (state == S_PASS);
  reg        operand_valid;
  reg  [4:0] operand_slot;
  reg  [2:0] operand_round;
  reg        product_valid;
  reg  [4:0] product_slot;
  reg  [2:0] product_round;
  reg        land_valid;
  reg  [4:0] land_slot;
  reg  [2:0] land_round;
  reg        term_valid;
  reg  [4:0] term_slot;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_slot <= 5'd31;
      operand_round <= 3'd0;
      product_valid <= 1'b0;
      product_slot <= 5'd31;
      product_round <= 3'd0;
      land_valid <= 1'b0;
      land_slot <= 5'd31;
      land_round <= 3'd0;
      term_valid <= 1'b0;
      term_slot <= 5'd31;
    end else begin
      operand_valid <= issue_valid;
      operand_slot <= issue_valid ? slot_count : 5'd31;
      operand_round <= round;
      product_valid <= operand_valid;
      product_slot <= operand_slot;
      product_round <= operand_round;
      land_valid <= product_valid;
      land_slot <= product_slot;
      land_round <= product_round;
      term_valid <= land_valid;
      term_slot <= land_slot;
    end
  end

  // observation operand for the next slot
  wire [2:0] next_round = (state == S_PASS && slot_count == 5'd16) ? round + 3'd1 : (state == S_PASS) ? round : 3'd0;
  wire       next_quadrature = (state == S_PASS && slot_count != 5'd16) ? ~slot_count[0] : 1'b0;

  // lanes and multipliers
  wire signed [19:0]  delta2;
  wire                solver_mul_active;
  wire signed [19:0]  solver_mul_a;
  wire signed [19:0]  solver_mul_b;
  wire signed [39:0]  lane_product [0:FIT_MULTS-1];
  wire signed [31:0]  lane_term [0:FIT_MULTS-1];

  genvar l;

  generate
    for (l = 0; l < FIT_MULTS; l = l + 1) begin : g_lane
      wire signed [19:0] mul_a;
      wire signed [19:0] mul_b;
      wire [5:0]         harmonic = l + 1 + FIT_MULTS * round;
      reg  [31:0]        next_word;
      reg  signed [19:0] operand;
      integer            r;

      always @(*) begin
        next_word = 32'd0;
        for (r = 0; r < ROUNDS; r = r + 1) begin
          if (next_round == r && l + FIT_MULTS * r < 16) begin
            next_word = observation[((l + FIT_MULTS * r) % 8) * 4 + ((l + FIT_MULTS * r) / 8) * 2 + next_quadrature];
          end
        end
      end

      always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          operand <= 20'sd0;
        end else begin
          operand <= $signed(next_word) >>> block_shift;
        end
      end

      fit_lane u_lane (
        .clk            (gclk),
        .rst_n          (rst_n),
        .slot           (issue_valid ? slot_count : 5'd31),
        .land_slot      (land_slot),
        .harmonic       (harmonic[4:0]),
        .mirror         (harmonic == 6'd1),
        .observation    (operand),
        .delta          (delta),
        .delta2         (delta2),
        .order_low2     (row[l]),
        .order_low1     (row[l + 1]),
        .order_mid      (row[l + 2]),
        .order_high1    (row[l + 3]),
        .order_high2    (row[l + 4]),
        .phasor_write   (lookup_valid && lookup_lane == l),
        .phasor_cosine  (sincos_cosine),
        .phasor_sine    (sincos_sine),
        .phasor_residual(sincos_residual),
        .mul_a          (mul_a),
        .mul_b          (mul_b),
        .product        (lane_product[l]),
        .term           (lane_term[l])
      );

      fit_multiplier u_multiplier (
        .clk  (gclk),
        .rst_n(rst_n),
        .a    ((l == 0 && solver_mul_active) ? solver_mul_a : mul_a),
        .b    ((l == 0 && solver_mul_active) ? solver_mul_b : mul_b),
        .p    (lane_product[l])
      );
    end
  endgenerate

  // parity trees into the sums
  reg signed [31:0] tree_even;
  reg signed [31:0] tree_odd;
  reg signed [31:0] sum_even;
  reg signed [31:0] sum_odd;
  reg        [2:0]  sum_key;
  reg               sum_valid;
  wire       [31:0] sums [0:13];
  reg        [5:0]  land_harmonic;
  reg        [FIT_MULTS-1:0] land_even;
  reg        [FIT_MULTS-1:0] land_odd;
  reg        [FIT_MULTS-1:0] term_even;
  reg        [FIT_MULTS-1:0] term_odd;
  integer           kt;

  // lanes past harmonic 16 add nothing
  always @(*) begin
    land_harmonic = 6'd0;
    land_even = {FIT_MULTS{1'b0}};
    land_odd = {FIT_MULTS{1'b0}};
    for (kt = 0; kt < FIT_MULTS; kt = kt + 1) begin
      land_harmonic = kt + 1 + FIT_MULTS * land_round;
      land_even[kt] = (land_harmonic <= 6'd16) && !land_harmonic[0];
      land_odd[kt] = (land_harmonic <= 6'd16) && land_harmonic[0];
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      term_even <= {FIT_MULTS{1'b0}};
      term_odd <= {FIT_MULTS{1'b0}};
    end else begin
      term_even <= land_even;
      term_odd <= land_odd;
    end
  end

  always @(*) begin
    tree_even = 32'sd0;
    tree_odd = 32'sd0;
    for (kt = 0; kt < FIT_MULTS; kt = kt + 1) begin
      tree_even = tree_even + (lane_term[kt] & {32{term_even[kt]}});
      tree_odd = tree_odd + (lane_term[kt] & {32{term_odd[kt]}});
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      sum_even <= 32'sd0;
      sum_odd <= 32'sd0;
      sum_key <= 3'd0;
      sum_valid <= 1'b0;
    end else begin
      sum_even <= tree_even;
      sum_odd <= tree_odd;
      sum_key <= term_slot[2:0] - 3'd2;
      sum_valid <= term_valid && term_slot >= 5'd10 && term_slot <= 5'd16;
    end
  end

  wire sums_clear = (state == S_PROLOGUE) && (pro_count == 4'd0);

  // Each sum is accumulated as two 16-bit halves with the low half's carry held in a register of its own, so
  // that no add is longer than 16 bits. The true sum is {high, low} + (carry << 16). The cycle after a key's
  // term, the key's gate opens once more with a zero term: the held carry then goes into the high half and the
  // sum is whole. Terms of one key are 17 slots apart, so a key's fold never meets its next term, and the
  // solver reads the sums only after the fold (sums_ready waits for fold_valid).
  reg       fold_valid;
  reg [2:0] fold_key;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      fold_valid <= 1'b0;
      fold_key <= 3'd0;
    end else begin
      fold_valid <= sum_valid;
      fold_key <= sum_key;
    end
  end

  generate
    for (e = 0; e < 7; e = e + 1) begin : g_sum
      wire sum_clk;
      wire term = sum_valid && sum_key == e;

      clock_gate u_sum_gate (
        .CLK (clk),
        .GATE(sums_clear || term || (fold_valid && fold_key == e)),
        .SCE (scan_en),
        .GCLK(sum_clk)
      );

      reg  [15:0] even_low;
      reg  [15:0] even_high;
      reg         even_carry;
      reg  [15:0] odd_low;
      reg  [15:0] odd_high;
      reg         odd_carry;

      // the term, or zero on the fold cycle
      wire [31:0] add_even = sum_even & {32{term}};
      wire [31:0] add_odd = sum_odd & {32{term}};
      wire [16:0] even_low_next = {1'b0, even_low} + {1'b0, add_even[15:0]};
      wire [16:0] odd_low_next = {1'b0, odd_low} + {1'b0, add_odd[15:0]};

      always @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
          even_low <= 16'd0;
          even_high <= 16'd0;
          even_carry <= 1'b0;
          odd_low <= 16'd0;
          odd_high <= 16'd0;
          odd_carry <= 1'b0;
        end else if (sums_clear) begin
          even_low <= 16'd0;
          even_high <= 16'd0;
          even_carry <= 1'b0;
          odd_low <= 16'd0;
          odd_high <= 16'd0;
          odd_carry <= 1'b0;
        end else begin
          even_low <= even_low_next[15:0];
          even_carry <= even_low_next[16];
          even_high <= even_high + add_even[31:16] + {15'd0, even_carry};
          odd_low <= odd_low_next[15:0];
          odd_carry <= odd_low_next[16];
          odd_high <= odd_high + add_odd[31:16] + {15'd0, odd_carry};
        end
      end

      assign sums[2 * e] = {even_high, even_low};
      assign sums[2 * e + 1] = {odd_high, odd_low};
    end
  endgenerate

  wire [447:0] sums_flat;

  generate
    for (l = 0; l < 14; l = l + 1) begin : g_sums
      assign sums_flat[32 * l +: 32] = sums[l];
    end
  endgenerate

  wire sums_ready = (state == S_SOLVE) && !operand_valid && !product_valid && !land_valid && !term_valid && !sum_valid
                    && !fold_valid;

  // scalar solver on the first multiplier
  fit_solver u_solver (
    .clk            (gclk),
    .rst_n          (rst_n),
    .start_delta    (state == S_PROLOGUE && pro_count == 4'd0),
    .start_solve    (pass_last),
    .start_amplitude(state == S_AMPLITUDE && !amplitude_started),
    .first          (iteration == 3'd0),
    .idle           (solver_idle),
    .block_shift    (block_shift),
    .amplitude_seed (amplitude),
    .magnitude      (magnitude),
    .delta          (delta),
    .delta2         (delta2),
    .sums           (sums_flat),
    .sums_ready     (sums_ready),
    .phase_write    (lookup_phi),
    .phase_cosine   (sincos_cosine),
    .phase_sine     (sincos_sine),
    .phase_residual (sincos_residual),
    .mul_active     (solver_mul_active),
    .mul_a          (solver_mul_a),
    .mul_b          (solver_mul_b),
    .product        (lane_product[0]),
    .step_c         (step_c),
    .step_theta     (step_theta),
    .step_amplitude (step_amplitude),
    .step_value     (step_value),
    .cordic_start   (cordic_start),
    .cordic_x       (cordic_x),
    .cordic_y       (cordic_y)
  );

  fit_cordic u_cordic (
    .clk      (gclk),
    .rst_n    (rst_n),
    .start    (cordic_start),
    .x_in     (cordic_x),
    .y_in     (cordic_y),
    .done     (cordic_done),
    .magnitude(cordic_magnitude),
    .angle    (cordic_angle)
  );

  // result, rounded to the interface fields
  wire [39:0] phi_rounded = phi + 40'd128;
  wire [24:0] depth_out = {1'b0, depth} + 25'd128;
  wire [24:0] amplitude_out = {1'b0, amplitude} + 25'd128;
  wire [23:0] theta_rounded = theta + 24'd128;

  assign result_phi = phi_rounded[39:8];
  assign result_c = depth_out[24] ? 16'hFFFF : depth_out[23:8];
  assign result_a = amplitude_out[24] ? 16'hFFFF : amplitude_out[23:8];
  assign result_theta = theta_rounded[23:8];

  wire enter_record = (state == S_IDLE && start_job && !job_valid) || (state == S_AMPLITUDE && amplitude_started && solver_idle);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= 88'd0;
      result_write <= 1'b0;
      fit_done <= 1'b0;
      fit_cycles <= 10'd0;
    end else begin
      result_write <= 1'b0;
      fit_done <= 1'b0;
      if (state == S_IDLE && start_job && !job_valid) begin
        rec_valid <= 1'b1;
        rec_data <= {1'b0, job_flags, head[4:3], head[1:0], seed_phi, seed_c, seed_a, seed_theta};
      end else if (enter_record) begin
        rec_valid <= 1'b1;
        rec_data <= {job_header, result_phi, result_c, result_a, result_theta};
        result_write <= 1'b1;
        fit_done <= 1'b1;
        fit_cycles <= cycle_count;
      end else if (rec_valid && rec_ready) begin
        rec_valid <= 1'b0;
      end
    end
  end

endmodule
