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
  logic         read_room;
  logic         dropped;
  logic [1:0]   bank_en;
  logic [1:0]   bank_we;
  logic [5:0]   bank_addr  [2];
  logic [255:0] bank_rdata [2];
  side_t        side_pair  [WORDS/2][2];
  side_t        side_in;
  side_t        side_even;
  side_t        side_read;
  logic         side_write;
  logic [6:0]   side_pointer;
  side_t        side_word  [2];
  logic         out_valid;
  logic         spare_valid;

  // Every decision at the bank pins uses registered state only, so that
  // they never wait for m_axis_tready. A word read while both output
  // registers may still be full is dropped on arrival and read again.
  // counts for both outcomes of the late drop decision
  logic [7:0] stored_if_drop;
  logic [7:0] stored_if_take;
  logic       below_126;
  logic       below_127;

  assign stored_if_drop = stored + {7'd0, bank_write};
  assign stored_if_take = stored_if_drop - {7'd0, read_pending};

  assign bypass     = beat_valid & (stored == 8'd0) & ~read_pending & ~spare_valid;
  assign bank_write = beat_valid & ~bypass;
  assign read_room  = ~(out_valid & spare_valid & read_pending);
  assign bank_read  = (stored > {7'd0, read_pending}) & read_room &
                      ~(bank_write & (write_pointer[0] == read_pointer[0]));

  // A beat produced now is written two edges later. One word is kept
  // free, so that an even write never meets the unread odd word of the
  // lap before at its side register. Both room compares are kept in
  // flops, for the count after the edge.
  assign beat_ready = beat_valid ? below_126 : below_127;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      below_126     <= 1'b1;
      below_127     <= 1'b1;
      read_pending  <= 1'b0;
    end else begin
      if (bank_write)
        write_pointer <= write_pointer + 7'd1;
      if (bank_read)
        read_pointer <= read_pointer + 7'd1;
      else if (dropped)
        read_pointer <= read_pointer - 7'd1;
      stored       <= dropped ? stored_if_drop : stored_if_take;
      below_126    <= dropped ? (stored_if_drop < 8'(WORDS - 2)) : (stored_if_take < 8'(WORDS - 2));
      below_127    <= dropped ? (stored_if_drop < 8'(WORDS - 1)) : (stored_if_take < 8'(WORDS - 1));
      read_pending <= bank_read;
    end

  // A word read just after its write takes its side fields from the
  // write register, which reaches the side registers one edge later.
  always_ff @(posedge clk)
    if (bank_read) begin
      read_bank <= read_pointer[0];
      if (side_write && side_pointer == read_pointer)
        side_read <= side_word[read_pointer[0]];
      else
        side_read <= side_pair[read_pointer[6:1]][read_pointer[0]];
    end

  // Side fields of the two banks' words at one address share a register,
  // written whole at each write: an odd word brings the even word's
  // fields along from a copy, so the register needs one enable only.
  // The write is registered first, because the end of a packet decides
  // the last flag late in the cycle and the side registers are many.
  assign side_in = '{pairs: beat_pairs, last: beat_last, user: beat_user};

  always_ff @(posedge clk)
    if (bank_write && !write_pointer[0])
      side_even <= side_in;

  always_ff @(posedge clk)
    if (!rst_n)
      side_write <= 1'b0;
    else
      side_write <= bank_write;

  always_ff @(posedge clk)
    if (bank_write) begin
      side_pointer <= write_pointer;
      side_word[0] <= write_pointer[0] ? side_even : side_in;
      side_word[1] <= side_in;
    end

  always_ff @(posedge clk)
    for (int a = 0; a < WORDS / 2; a++)
      if (side_write && side_pointer[6:1] == 6'(a)) begin
        side_pair[a][0] <= side_word[0];
        side_pair[a][1] <= side_word[1];
      end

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
  // Output register and its spare
  // ==================================================================

  beat_t out_beat;
  beat_t spare_beat;
  beat_t arrival;
  logic  arrival_valid;
  logic  pop;
  logic  out_free;
  logic  spare_load;

  function automatic logic [3:0] pair_mask(input logic [2:0] pairs);
    pair_mask = 4'((5'd1 << pairs) - 5'd1);
  endfunction

  assign arrival_valid = read_pending | bypass;
  assign arrival       = read_pending ? '{data: bank_rdata[read_bank], keep: pair_mask(side_read.pairs),
                                          last: side_read.last, user: side_read.user} :
                                        '{data: beat_data, keep: pair_mask(beat_pairs),
                                          last: beat_last, user: beat_user};

  assign pop        = out_valid & m_axis_tready;
  assign out_free   = ~out_valid | pop;
  assign dropped    = read_pending & out_valid & spare_valid & ~pop;
  assign spare_load = arrival_valid & (out_free ? spare_valid : ~spare_valid);

  always_ff @(posedge clk)
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free)
        out_valid <= spare_valid | arrival_valid;
      spare_valid <= out_free ? (spare_valid & arrival_valid) : (spare_valid | arrival_valid);
    end

  always_ff @(posedge clk) begin
    if (out_free)
      out_beat <= spare_valid ? spare_beat : arrival;
    if (spare_load)
      spare_beat <= arrival;
  end

  assign m_axis_tvalid = out_valid;
  assign m_axis_tdata  = out_beat.data;
  assign m_axis_tkeep  = {{8{out_beat.keep[3]}}, {8{out_beat.keep[2]}}, {8{out_beat.keep[1]}}, {8{out_beat.keep[0]}}};
  assign m_axis_tlast  = out_beat.last;
  assign m_axis_tuser  = out_beat.user;

  assign busy = out_valid | spare_valid | (stored != 8'd0) | read_pending;

  // ==================================================================
  // Checks
  // ==================================================================

  // Checks start at the first reset, because simulation from a random
  // start holds arbitrary state until then. The flag is not logic of the
  // design: only the checks read it, and synthesis drops it.
  bit checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk)
    if (!rst_n)
      checks_armed <= 1'b1;

  bank_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(bank_write && stored >= 8'(WORDS - 1)));

  no_drop_at_issue: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !(dropped && bank_read));

  keep_from_slot_0: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    m_axis_tvalid |-> (m_axis_tkeep == 32'h0        || m_axis_tkeep == 32'h000000FF ||
                       m_axis_tkeep == 32'h0000FFFF || m_axis_tkeep == 32'h00FFFFFF ||
                       m_axis_tkeep == 32'hFFFFFFFF));

endmodule
