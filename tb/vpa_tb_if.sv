`timescale 1ns/1ps

interface vpa_tb_if;
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic op_valid;
  logic [31:0] op_data;
  logic pix_valid;
  logic [63:0] pix_data;
  logic res_ready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
endinterface
