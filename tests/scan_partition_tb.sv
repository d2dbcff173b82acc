// ======================================================================
// scan_partition_tb.sv : scan shift through the partition's chains
// ======================================================================

`timescale 1ns/1ps

module scan_partition_tb;

  localparam int CHAINS    = 8;
  localparam int PERIOD_NS = 10;

  logic          clk          = 1'b0;
  logic          rst_n        = 1'b0;
  logic [7:0]    req_valid    = '0;
  logic [15:0]   req_op       = '0;
  logic [255:0]  req_key      = '0;
  logic [63:0]   req_set      = '0;
  logic [255:0]  req_payload  = '0;
  logic          req_wake     = 1'b0;
  logic          req_credit;
  logic          rsp_valid;
  logic [1:0]    rsp_kind;
  logic [3:0]    rsp_hit;
  logic [31:0]   rsp_payload;
  logic [127:0]  rsp_row;
  logic          rsp_wake;
  logic          rsp_credit   = 1'b0;
  logic          mbist_select = 1'b0;
  logic          mbist_start  = 1'b0;
  logic          mbist_done;
  logic [3:0]    mbist_fail;
  logic          scan_en      = 1'b0;
  logic [7:0]    scan_in      = '0;
  logic [7:0]    scan_out;

  table_partition dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (req_valid),
    .req_op       (req_op),
    .req_key      (req_key),
    .req_set      (req_set),
    .req_payload  (req_payload),
    .req_wake     (req_wake),
    .req_credit   (req_credit),
    .rsp_valid    (rsp_valid),
    .rsp_kind     (rsp_kind),
    .rsp_hit      (rsp_hit),
    .rsp_payload  (rsp_payload),
    .rsp_row      (rsp_row),
    .rsp_wake     (rsp_wake),
    .rsp_credit   (rsp_credit),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "scan_chain_check.svh"

  initial begin
    scan_en = 1'b1;
    rst_n   = 1'b1;
    @(negedge clk);

    check_chains();
    $finish;
  end

endmodule
