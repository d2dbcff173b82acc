// ======================================================================
// hje_request_queue.sv : partition request queue, eight lanes in
// ======================================================================

module hje_request_queue
  import hje_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [LANES-1:0]            in_valid,
  input  logic [2*LANES-1:0]          in_op,
  input  logic [KEY_BITS*LANES-1:0]   in_key,
  input  logic [SET_BITS*LANES-1:0]   in_set,
  input  logic [ROW_BITS*LANES-1:0]   in_payload,

  input  logic                        issue,
  output logic                        head_valid,
  output logic [1:0]                  head_op,
  output logic [KEY_BITS-1:0]         head_key,
  output logic [SET_BITS-1:0]         head_set,
  output logic [ROW_BITS-1:0]         head_payload,

  output logic                        busy
);

  // ---------------------------------------------------------------- sizes
  localparam int ENTRY_BITS = 2 + SET_BITS + KEY_BITS + ROW_BITS;
  localparam int DEPTH      = REQ_CREDITS;
  localparam int ROWS       = DEPTH / LANES;
  localparam int LANE_BITS  = $clog2(LANES);
  localparam int ROW_INDEX  = $clog2(ROWS);
  localparam int POINTER    = $clog2(DEPTH);

  // ---------------------------------------------------------------- lane register
  logic [LANES-1:0]      lane_valid;
  logic [ENTRY_BITS-1:0] lane_entry [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      lane_entry[l] <= {in_op[2*l +: 2],
                        in_set[SET_BITS*l +: SET_BITS],
                        in_key[KEY_BITS*l +: KEY_BITS],
                        in_payload[ROW_BITS*l +: ROW_BITS]};
  end

  // ---------------------------------------------------------------- lane order
  // Valid lanes are packed in lane order, and the k-th one lands in
  // entry write_pointer + k.
  logic [LANE_BITS-1:0]  lane_slot [LANES];
  logic [LANE_BITS:0]    arrivals;

  always_comb begin
    arrivals = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_slot[l] = arrivals[LANE_BITS-1:0];
      arrivals     = arrivals + {{LANE_BITS{1'b0}}, lane_valid[l]};
    end
  end

  // ---------------------------------------------------------------- storage
  // The storage is eight banks of four rows, entry 8r+b in bank b, so
  // that each bank takes at most one arrival per cycle.
  logic [POINTER-1:0]    write_pointer;
  logic [POINTER-1:0]    read_pointer;
  logic [POINTER:0]      fill;
  logic [ENTRY_BITS-1:0] storage [DEPTH];

  logic [LANE_BITS-1:0]  bank_offset [LANES];
  logic [LANES-1:0]      bank_write;
  logic [ROW_INDEX-1:0]  bank_row [LANES];
  logic [ENTRY_BITS-1:0] bank_entry [LANES];

  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      bank_offset[b] = LANE_BITS'(b) - write_pointer[LANE_BITS-1:0];
      bank_write[b]  = {1'b0, bank_offset[b]} < arrivals;
      bank_row[b]    = write_pointer[POINTER-1:LANE_BITS]
                     + ROW_INDEX'(LANE_BITS'(b) < write_pointer[LANE_BITS-1:0]);
      bank_entry[b]  = '0;
      for (int l = 0; l < LANES; l++)
        if (lane_valid[l] && lane_slot[l] == bank_offset[b])
          bank_entry[b] = bank_entry[b] | lane_entry[l];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < LANES; b++)
        if (bank_write[b] && bank_row[b] == ROW_INDEX'(r))
          storage[LANES*r + b] <= bank_entry[b];
  end

  // ---------------------------------------------------------------- pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end
    else begin
      write_pointer <= write_pointer + POINTER'(arrivals);
      read_pointer  <= read_pointer + POINTER'(issue);
      fill          <= fill + (POINTER+1)'(arrivals) - (POINTER+1)'(issue);
    end
  end

  // ---------------------------------------------------------------- head
  assign head_valid = fill != '0;
  assign {head_op, head_set, head_key, head_payload} = storage[read_pointer];

  assign busy = (lane_valid != '0) || head_valid;

  // The queue's checks stand in table_partition, where scan mode is seen.

endmodule
