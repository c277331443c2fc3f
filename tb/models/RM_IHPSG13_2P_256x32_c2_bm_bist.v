`timescale 1ns/1ps
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input A_CLK,
  input A_MEN,
  input A_WEN,
  input A_REN,
  input [7:0] A_ADDR,
  input [31:0] A_DIN,
  input A_DLY,
  output [31:0] A_DOUT,
  input [31:0] A_BM,
  input A_BIST_CLK,
  input A_BIST_EN,
  input A_BIST_MEN,
  input A_BIST_WEN,
  input A_BIST_REN,
  input [7:0] A_BIST_ADDR,
  input [31:0] A_BIST_DIN,
  input [31:0] A_BIST_BM,
  input B_CLK,
  input B_MEN,
  input B_WEN,
  input B_REN,
  input [7:0] B_ADDR,
  input [31:0] B_DIN,
  input B_DLY,
  output [31:0] B_DOUT,
  input [31:0] B_BM,
  input B_BIST_CLK,
  input B_BIST_EN,
  input B_BIST_MEN,
  input B_BIST_WEN,
  input B_BIST_REN,
  input [7:0] B_BIST_ADDR,
  input [31:0] B_BIST_DIN,
  input [31:0] B_BIST_BM
);

  reg [31:0] memory [0:255];
  reg [31:0] read_reg_a;
  reg [31:0] read_reg_b;
  integer identity;

  initial identity = satipo_tb_pkg::macro_index($sformatf("%m"));

  wire [7:0] addr_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask_a = A_BIST_EN ? A_BIST_BM : A_BM;
  wire men_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire wen_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire ren_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire clk_a = A_BIST_EN ? A_BIST_CLK : A_CLK;

  wire [7:0] addr_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] din_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] mask_b = B_BIST_EN ? B_BIST_BM : B_BM;
  wire men_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire wen_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire ren_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire clk_b = B_BIST_EN ? B_BIST_CLK : B_CLK;

  // one read bit flips while the bench names this instance
  wire [31:0] fault = (satipo_tb_pkg::corrupt_macro == identity) ? (32'd1 << (identity * 7 % 32)) : 32'd0;

  always @(posedge clk_a) begin
    if (men_a && wen_a) begin
      memory[addr_a] <= (memory[addr_a] & ~mask_a) | (din_a & mask_a);
      if (ren_a)
        read_reg_a <= ((memory[addr_a] & ~mask_a) | (din_a & mask_a)) ^ fault;
    end else if (men_a && ren_a) begin
      read_reg_a <= memory[addr_a] ^ fault;
    end
  end

  // port B write driver and decoder faults, chosen by the bench
  reg [31:0] stuck_b;
  reg [7:0] decoded_b;

  always @(posedge clk_b) begin
    stuck_b = 32'd0;
    decoded_b = addr_b;
    if (satipo_tb_pkg::port_b_macro == identity && satipo_tb_pkg::port_b_fault == 1)
      stuck_b = 32'd1 << (identity * 5 % 32);
    if (satipo_tb_pkg::port_b_macro == identity && satipo_tb_pkg::port_b_fault == 2)
      decoded_b = addr_b & ~(8'd1 << (identity % 8));
    if (men_b && wen_b) begin
      memory[decoded_b] <= (memory[decoded_b] & ~mask_b) | (din_b & mask_b) | stuck_b;
      if (ren_b)
        read_reg_b <= ((memory[decoded_b] & ~mask_b) | (din_b & mask_b) | stuck_b) ^ fault;
    end else if (men_b && ren_b) begin
      read_reg_b <= memory[decoded_b] ^ fault;
    end
  end

  assign A_DOUT = read_reg_a;
  assign B_DOUT = read_reg_b;

endmodule
