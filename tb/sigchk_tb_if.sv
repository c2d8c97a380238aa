// Testbench control and observation signals

`timescale 1ns/1ps

interface sigchk_tb_if;

  logic clk_pix;
  logic hclk;
  logic clk_test;

  // Resets start high, so that their assertion is an edge in every simulator
  logic rst_pix_n = 1'b1;
  logic rst_chk_n = 1'b1;
  logic hresetn = 1'b1;

  logic hsel = 1'b0;
  logic [13:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;

  logic [3:0] fault_cam;
  logic fault_any;

endinterface
