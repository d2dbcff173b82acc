// ======================================================================
// hje_output_buffer.sv : output beat FIFO on two RAM banks
// ======================================================================

module hje_output_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [2:0]   beat_pairs,
  input  logic         beat_last,
  input  logic [1:0]   beat_user,
  output logic         beat_ready,

  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,

  input  logic         bist_select,
  input  logic         bist_en,
  input  logic         bist_we,
  input  logic [5:0]   bist_addr,
  input  logic [255:0] bist_wdata,
  output logic [511:0] bist_rdata,

  output logic         busy
);

  localparam int WORDS = 128;

  typedef struct packed {
    logic [2:0] pairs;
    logic       last;
    logic [1:0] user;
  } side_t;

  typedef struct packed {
    logic [255:0] data;
    logic [3:0]   keep;
    logic         last;
    logic [1:0]   user;
  } beat_t;

  // ==================================================================
  // Bank FIFO, even words in bank 0 and odd words in bank 1
  // ==================================================================

  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic [7:0]   stored;
  logic         bank_write;
  logic         bank_read;
  logic         bypass;
  logic         read_pending;
  logic         read_bank;
  logic [2:0]   queue_valid;
  logic         queue_room;
  logic [1:0]   bank_en;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr  [2];
  logic [255:0] bank_rdata [2];
  side_t        side       [WORDS];
  side_t        side_read;

  // Every decision below uses registered state only, so that the bank
  // pins never wait for m_axis_tready.
  assign bypass     = beat_valid & (stored == 8'd0) & ~read_pending & ~queue_valid[2];
  assign bank_write = beat_valid & ~bypass;
  assign queue_room = read_pending ? ~queue_valid[1] : ~queue_valid[2];
  assign bank_read  = (stored != 8'd0) & queue_room &
                      ~(bank_write & (write_pointer[0] == read_pointer[0]));

  // beat produced now is written two edges later
  assign beat_ready = ({1'b0, stored} + {8'd0, beat_valid}) < 9'(WORDS);

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      if (bank_write)
        write_pointer <= write_pointer + 7'd1;
      if (bank_read)
        read_pointer <= read_pointer + 7'd1;
      stored       <= stored + {7'd0, bank_write} - {7'd0, bank_read};
      read_pending <= bank_read;
    end

  always_ff @(posedge clk)
    if (bank_read) begin
      read_bank <= read_pointer[0];
      side_read <= side[read_pointer];
    end

  always_ff @(posedge clk)
    if (bank_write)
      side[write_pointer] <= '{pairs: beat_pairs, last: beat_last, user: beat_user};

  // banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_we[b]   = bank_write & (write_pointer[0] == 1'(b));
    assign bank_en[b]   = bank_we[b] | (bank_read & (read_pointer[0] == 1'(b)));
    assign bank_addr[b] = bank_we[b] ? write_pointer[6:1] : read_pointer[6:1];
  end

  hje_outbuf_ram u_outbuf_0 (
    .clk         (clk),
    .en          (bank_en[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0]),
    .wdata       (beat_data),
    .rdata       (bank_rdata[0]),
    .bist_select (bist_select),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata[255:0])
  );

  hje_outbuf_ram u_outbuf_1 (
    .clk         (clk),
    .en          (bank_en[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1]),
    .wdata       (beat_data),
    .rdata       (bank_rdata[1]),
    .bist_select (bist_select),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_rdata  (bist_rdata[511:256])
  );

  // ==================================================================
  // Output queue, entry 0 is the m_axis register
  // ==================================================================

  beat_t      queue [3];
  beat_t      arrival;
  side_t      arrival_side;
  logic       push;
  logic       pop;
  logic [2:0] valid_if_pop;
  logic [2:0] write_if_pop;
  logic [2:0] write_if_hold;
  beat_t      next_if_pop  [3];
  beat_t      next_if_hold [3];

  function automatic logic [3:0] pair_mask(input logic [2:0] pairs);
    pair_mask = 4'((5'd1 << pairs) - 5'd1);
  endfunction

  assign push         = read_pending | bypass;
  assign arrival_side = read_pending ? side_read : '{pairs: beat_pairs, last: beat_last, user: beat_user};
  assign arrival      = '{data: read_pending ? bank_rdata[read_bank] : beat_data,
                          keep: pair_mask(arrival_side.pairs),
                          last: arrival_side.last,
                          user: arrival_side.user};

  // Both outcomes are prepared, so that m_axis_tready, which arrives
  // late, only picks one of them.
  assign valid_if_pop  = {1'b0, queue_valid[2:1]};
  assign write_if_pop  = {push & valid_if_pop[1], push & valid_if_pop[0] & ~valid_if_pop[1], push & ~valid_if_pop[0]};
  assign write_if_hold = {push & queue_valid[1] & ~queue_valid[2], push & queue_valid[0] & ~queue_valid[1],
                          push & ~queue_valid[0]};

  always_comb
    for (int i = 0; i < 3; i++) begin
      next_if_hold[i] = write_if_hold[i] ? arrival : queue[i];
      next_if_pop[i]  = write_if_pop[i]  ? arrival : queue[(i < 2) ? i + 1 : 2];
    end

  assign pop = queue_valid[0] & m_axis_tready;

  always_ff @(posedge clk)
    if (!rst_n)
      queue_valid <= '0;
    else
      queue_valid <= pop ? (valid_if_pop | write_if_pop) : (queue_valid | write_if_hold);

  always_ff @(posedge clk)
    for (int i = 0; i < 3; i++)
      queue[i] <= pop ? next_if_pop[i] : next_if_hold[i];

  assign m_axis_tvalid = queue_valid[0];
  assign m_axis_tdata  = queue[0].data;
  assign m_axis_tkeep  = {{8{queue[0].keep[3]}}, {8{queue[0].keep[2]}},
                          {8{queue[0].keep[1]}}, {8{queue[0].keep[0]}}};
  assign m_axis_tlast  = queue[0].last;
  assign m_axis_tuser  = queue[0].user;

  assign busy = queue_valid[0] | (stored != 8'd0) | read_pending;

  // ==================================================================
  // Checks
  // ==================================================================

  bank_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(bank_write && !bank_read && stored == 8'(WORDS)));

  keep_from_slot_0: assert property (@(posedge clk) disable iff (!rst_n)
    m_axis_tvalid |-> (m_axis_tkeep == 32'h0        || m_axis_tkeep == 32'h000000FF ||
                       m_axis_tkeep == 32'h0000FFFF || m_axis_tkeep == 32'h00FFFFFF ||
                       m_axis_tkeep == 32'hFFFFFFFF));

endmodule
