// Tilefish-CGH shared parameters

package cgh_pkg;

  // CORDIC depth, 10 to 14, set from the placed partition's cell count
  localparam int CORDIC_ITERATIONS = 10;

  // tile geometry
  localparam int POINTS = 128;
  localparam int LINES = 16;
  localparam int SLOTS = 8;

  // sample widths
  localparam int SAMPLE_BITS = 16;
  localparam int FFT_BITS = 23;

  // pipeline depth of every spine bus between the top's centre and a slot
  localparam int SPINE_DEPTH = 3;

  // pass kinds
  localparam logic [1:0] PASS_P1 = 2'd0;
  localparam logic [1:0] PASS_P2 = 2'd1;
  localparam logic [1:0] PASS_P3 = 2'd2;
  localparam logic [1:0] PASS_P4 = 2'd3;

  // CORDIC angles atan(2^-i), 2^16 = 2 pi
  function automatic logic [15:0] cordic_angle(input int index);
    case (index)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

endpackage
