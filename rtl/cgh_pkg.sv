// Tilefish-CGH shared parameters

package cgh_pkg;

  // CORDIC depth, 10 to 14, set from the placed partition's cell count
  localparam int CORDIC_ITERATIONS = 12;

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

endpackage
