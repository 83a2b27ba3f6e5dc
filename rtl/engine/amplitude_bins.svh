// The lint inlines mask_check into engine_back and then finds both copies of
// these functions in one scope, so its hiding warning is turned off here.
// verilator lint_off VARHIDDEN

// a bit set at or above 7 + shift
function automatic logic above_window(input logic [15:0] difference, input logic [3:0] shift);
  logic [15:7] above;
  logic [15:0] reach;
  above[15] = difference[15];
  for (int i = 14; i >= 7; i--) above[i] = above[i + 1] || difference[i];
  reach = 16'(above);
  return reach[shift];
endfunction

// difference >> shift, with the shift cut to the bits that can reach the bin
function automatic logic [6:0] window_bin(input logic [15:0] difference, input logic [3:0] shift);
  logic [13:0] by_eight;
  logic [9:0]  by_four;
  logic [7:0]  by_two;
  by_eight = shift[3] ? 14'(difference[15:8]) : difference[13:0];
  by_four = shift[2] ? by_eight[13:4] : by_eight[9:0];
  by_two = shift[1] ? by_four[9:2] : by_four[7:0];
  return shift[0] ? by_two[7:1] : by_two[6:0];
endfunction

// min(127, max(0, difference >>> shift))
function automatic logic [6:0] amplitude_bin(input logic signed [16:0] difference, input logic [3:0] shift);
  if (difference[16]) amplitude_bin = 7'd0;
  else if (above_window(difference[15:0], shift)) amplitude_bin = 7'd127;
  else amplitude_bin = window_bin(difference[15:0], shift);
endfunction

// verilator lint_on VARHIDDEN
