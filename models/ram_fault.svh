// ======================================================================
// ram_fault.svh : fault injection shared by the memory models
// ======================================================================

// ---------------------------------------------------------------- fault words
// +ram_fault=TOKEN makes bit 7 of word 3 read as 1. +ram_couple=TOKEN
// makes every write to word 40 write word 20 as well, a coupling fault
// that only the descending March elements find. +ram_rise=TOKEN makes a
// write that raises word 20 from all zeros set word 40 to all ones, a
// coupling fault that only the first ascending read of zeros finds. The
// including model defines ADDRESS_BITS and DATA_BITS.
localparam [ADDRESS_BITS-1:0] STUCK_WORD     = 3;
localparam [DATA_BITS-1:0]    STUCK_MASK     = 'h80;
localparam [ADDRESS_BITS-1:0] AGGRESSOR_WORD = 40;
localparam [ADDRESS_BITS-1:0] VICTIM_WORD    = 20;
localparam [ADDRESS_BITS-1:0] RISE_WORD      = 20;
localparam [ADDRESS_BITS-1:0] RISE_VICTIM    = 40;

reg stuck_cell;
reg coupled;
reg rise_coupled;

// ---------------------------------------------------------------- token match
// A model is chosen when every dot-separated part of TOKEN occurs, in
// order, in its own instance path, both reduced to lower-case letters
// and digits.
reg [8*256-1:0] fault_token;
reg [8*256-1:0] own_path;
reg [7:0]       path_text [0:255];
reg [7:0]       part_text [0:255];
integer         path_length;
integer         path_index;
reg [7:0]       path_character;

function is_alphanumeric(input [7:0] value);
  is_alphanumeric = (value >= "0" && value <= "9") ||
                    (value >= "A" && value <= "Z") ||
                    (value >= "a" && value <= "z");
endfunction

function [7:0] lower_case(input [7:0] value);
  lower_case = (value >= "A" && value <= "Z") ? value + 8'd32 : value;
endfunction

// path_text holds the reduced path when this is called
function token_matches(input [8*256-1:0] token);
  reg [7:0] character;
  reg       part_found;
  reg       same;
  integer   part_length;
  integer   cursor;
  integer   i;
  integer   j;
  integer   k;
  begin
    token_matches = 1'b1;
    cursor        = 0;
    part_length   = 0;
    for (i = 256; i >= 0; i = i - 1) begin
      character = (i > 0) ? token[8*(i-1) +: 8] : ".";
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
            token_matches = 1'b0;
          part_length = 0;
        end
      end
      else if (is_alphanumeric(character)) begin
        part_text[part_length] = lower_case(character);
        part_length            = part_length + 1;
      end
    end
  end
endfunction

// ---------------------------------------------------------------- fault selection
initial begin
  stuck_cell   = 1'b0;
  coupled      = 1'b0;
  rise_coupled = 1'b0;
  fault_token = 0;
  own_path    = 0;
  $sformat(own_path, "%m");

  path_length = 0;
  for (path_index = 255; path_index >= 0; path_index = path_index - 1) begin
    path_character = own_path[8*path_index +: 8];
    if (is_alphanumeric(path_character)) begin
      path_text[path_length] = lower_case(path_character);
      path_length            = path_length + 1;
    end
  end

  if ($value$plusargs("ram_fault=%s", fault_token))
    stuck_cell = token_matches(fault_token);
  fault_token = 0;
  if ($value$plusargs("ram_couple=%s", fault_token))
    coupled = token_matches(fault_token);
  fault_token = 0;
  if ($value$plusargs("ram_rise=%s", fault_token))
    rise_coupled = token_matches(fault_token);
end
