// ======================================================================
// fakeregfile_128x64.v : simulation model of the run context macro
// ======================================================================

module fakeregfile_128x64 (
  input             wclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input      [63:0] wmask_in,
  input      [63:0] wdata_in,
  input             rclk,
  input      [6:0]  raddr_in,
  input             ren_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:127];
  reg        stuck_cell;

  // ---------------------------------------------------------------- fault selection
  // The cell at bit 7 of word 3 is stuck at 1 when every dot-separated
  // part of +ram_fault=TOKEN occurs, in order, in this instance's path.
  // Both are compared as lower-case letters and digits only.
  reg [8*256-1:0] fault_token;
  reg [8*256-1:0] own_path;
  reg [7:0]       path_text [0:255];
  reg [7:0]       part_text [0:255];
  reg [7:0]       character;
  reg             matched;
  reg             part_found;
  reg             same;
  integer         path_length;
  integer         part_length;
  integer         cursor;
  integer         i;
  integer         j;
  integer         k;

  function is_alphanumeric(input [7:0] value);
    is_alphanumeric = (value >= "0" && value <= "9") ||
                      (value >= "A" && value <= "Z") ||
                      (value >= "a" && value <= "z");
  endfunction

  function [7:0] lower_case(input [7:0] value);
    lower_case = (value >= "A" && value <= "Z") ? value + 8'd32 : value;
  endfunction

  initial begin
    stuck_cell  = 1'b0;
    fault_token = 0;
    own_path    = 0;
    if ($value$plusargs("ram_fault=%s", fault_token)) begin
      $sformat(own_path, "%m");

      path_length = 0;
      for (i = 255; i >= 0; i = i - 1) begin
        character = own_path[8*i +: 8];
        if (is_alphanumeric(character)) begin
          path_text[path_length] = lower_case(character);
          path_length            = path_length + 1;
        end
      end

      matched     = 1'b1;
      cursor      = 0;
      part_length = 0;
      for (i = 256; i >= 0; i = i - 1) begin
        character = (i > 0) ? fault_token[8*(i-1) +: 8] : ".";
        if (character == ".") begin
          if (part_length > 0) begin
            part_found = 1'b0;
            for (j = cursor; j + part_length <= path_length; j = j + 1) begin
              if (!part_found) begin
                same = 1'b1;
                for (k = 0; k < part_length; k = k + 1)
                  if (path_text[j+k] != part_text[k])
                    same = 1'b0;
                if (same) begin
                  part_found = 1'b1;
                  cursor     = j + part_length;
                end
              end
            end
            if (!part_found)
              matched = 1'b0;
            part_length = 0;
          end
        end
        else if (is_alphanumeric(character)) begin
          part_text[part_length] = lower_case(character);
          part_length            = part_length + 1;
        end
      end

      stuck_cell = matched;
    end
  end

  // ---------------------------------------------------------------- write port
  // Only the bits selected by wmask_in change. The update is nonblocking,
  // so a read at the same edge returns the old word.
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // ---------------------------------------------------------------- read port
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in] | ((stuck_cell && raddr_in == 7'd3) ? 64'h80 : 64'h0);
  end

endmodule
