// ======================================================================
// hje_mbist_engine.sv : March C- engine for identical memories
// ======================================================================

module hje_mbist_engine #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int MEMS      = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      start,
  output logic                      bist_en,
  output logic                      bist_we,
  output logic [ADDR_BITS-1:0]      bist_addr,
  output logic [DATA_BITS-1:0]      bist_wdata,
  input  logic [MEMS*DATA_BITS-1:0] bist_rdata,
  output logic                      done,
  output logic [MEMS-1:0]           fail
);

  // ---------------------------------------------------------------- march elements
  // 0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 up(r0)
  localparam logic [2:0] ELEMENT_FIRST = 3'd0;
  localparam logic [2:0] ELEMENT_LAST  = 3'd5;

  localparam logic [ADDR_BITS-1:0] ADDRESS_LOW  = '0;
  localparam logic [ADDR_BITS-1:0] ADDRESS_HIGH = '1;

  logic                 running;
  logic                 finishing;
  logic [2:0]           element;
  logic                 second_op;
  logic [ADDR_BITS-1:0] address;
  logic                 check;
  logic                 expect_ones;

  logic                 single_op;
  logic                 descending;
  logic                 read_op;
  logic                 last_op_here;
  logic                 last_address;
  logic                 next_descending;

  // ---------------------------------------------------------------- operation decode
  assign single_op       = (element == ELEMENT_FIRST) || (element == ELEMENT_LAST);
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign read_op         = (element == ELEMENT_LAST) || (!single_op && !second_op);
  assign last_op_here    = single_op || second_op;
  assign last_address    = address == (descending ? ADDRESS_LOW : ADDRESS_HIGH);

  assign bist_en    = running;
  assign bist_we    = running && !read_op;
  assign bist_addr  = address;
  assign bist_wdata = {DATA_BITS{element[0]}};

  // ---------------------------------------------------------------- sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= 1'b0;
      finishing <= 1'b0;
    end
    else if (start) begin
      running   <= 1'b1;
      finishing <= 1'b0;
    end
    else begin
      finishing <= running && last_op_here && last_address && element == ELEMENT_LAST;
      if (running && last_op_here && last_address && element == ELEMENT_LAST)
        running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      element   <= ELEMENT_FIRST;
      second_op <= 1'b0;
      address   <= ADDRESS_LOW;
    end
    else if (running) begin
      if (!last_op_here) begin
        second_op <= 1'b1;
      end
      else if (last_address) begin
        element   <= element + 3'd1;
        second_op <= 1'b0;
        address   <= next_descending ? ADDRESS_HIGH : ADDRESS_LOW;
      end
      else begin
        second_op <= 1'b0;
        address   <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- compare
  // Read data arrives one cycle after the read, so the expected value
  // is carried along in check and expect_ones.
  always_ff @(posedge clk) begin
    if (!rst_n)
      check <= 1'b0;
    else
      check <= running && read_op && !start;
  end

  always_ff @(posedge clk) begin
    expect_ones <= !element[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail <= '0;
      done <= 1'b0;
    end
    else if (start) begin
      fail <= '0;
      done <= 1'b0;
    end
    else begin
      for (int m = 0; m < MEMS; m++)
        if (check && bist_rdata[m*DATA_BITS +: DATA_BITS] != {DATA_BITS{expect_ones}})
          fail[m] <= 1'b1;
      if (finishing)
        done <= 1'b1;
    end
  end

endmodule
