// ======================================================================
// fakeram7_64x256.v : simulation model of the 64x256 output RAM
// ======================================================================

module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];
  reg         stuck;

  // ---------------------------------------------------------------- fault selection
  // +ram_fault=TOKEN picks this instance when every dot-separated part of
  // TOKEN, reduced to lower-case letters and digits, occurs in that order
  // in the reduced hierarchical path.
  reg [8*256-1:0] token_text;
  reg [8*256-1:0] path_text;
  reg [7:0]       path_chars  [0:255];
  reg [7:0]       part_chars  [0:255];
  integer         path_length;
  integer         part_length;
  integer         search_from;
  integer         found_at;
  integer         i;
  integer         j;
  integer         k;
  reg             matched;
  reg             part_done;

  function [7:0] reduce_char;
    input [7:0] c;
    begin
      if (c >= "A" && c <= "Z")
        reduce_char = c + 8'd32;
      else if ((c >= "a" && c <= "z") || (c >= "0" && c <= "9"))
        reduce_char = c;
      else
        reduce_char = 8'd0;
    end
  endfunction

  task find_part;
    begin
      found_at = -1;
      for (j = search_from; j + part_length <= path_length && found_at < 0; j = j + 1) begin
        matched = 1'b1;
        for (k = 0; k < part_length; k = k + 1)
          if (path_chars[j + k] != part_chars[k])
            matched = 1'b0;
        if (matched)
          found_at = j;
      end
    end
  endtask

  initial begin
    stuck = 1'b0;
    token_text = 0;
    if ($value$plusargs("ram_fault=%s", token_text)) begin
      $sformat(path_text, "%m");
      path_length = 0;
      for (i = 255; i >= 0; i = i - 1)
        if (reduce_char(path_text[8*i +: 8]) != 8'd0) begin
          path_chars[path_length] = reduce_char(path_text[8*i +: 8]);
          path_length = path_length + 1;
        end

      stuck       = 1'b1;
      search_from = 0;
      part_length = 0;
      for (i = 255; i >= -1; i = i - 1) begin
        part_done = (i < 0) ? 1'b1 : (token_text[8*i +: 8] == ".");
        if (part_done) begin
          if (part_length > 0) begin
            find_part;
            if (found_at < 0)
              stuck = 1'b0;
            else
              search_from = found_at + part_length;
          end
          part_length = 0;
        end else if (reduce_char(token_text[8*i +: 8]) != 8'd0) begin
          part_chars[part_length] = reduce_char(token_text[8*i +: 8]);
          part_length = part_length + 1;
        end
      end
    end
  end

  // ---------------------------------------------------------------- access
  // Read before write: a write cycle returns the old word.
  always @(posedge clk)
    if (ce_in) begin
      rd_out <= mem[addr_in] | ((stuck && addr_in == 6'd3) ? 256'h80 : 256'h0);
      if (we_in)
        mem[addr_in] <= wd_in;
    end

endmodule
