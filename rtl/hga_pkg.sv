// Constants shared by the tile's units
package hga_pkg;

  // Request and operand kinds
  localparam logic [1:0] KIND_TARGET   = 2'd0;
  localparam logic [1:0] KIND_NEIGHBOR = 2'd1;
  localparam logic [1:0] KIND_PROJ     = 2'd2;
  localparam logic [1:0] KIND_EMPTY    = 2'd3;

  // Run end kinds from the MAC array to the fusion unit
  localparam logic [1:0] END_REL   = 2'd0;
  localparam logic [1:0] END_PROJ  = 2'd1;
  localparam logic [1:0] END_EMPTY = 2'd2;

  // Cycles from the lane operand register to the attention weight
  localparam int ATTN_LATENCY = 9;

endpackage
