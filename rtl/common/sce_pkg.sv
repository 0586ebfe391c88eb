// Engine-wide constants
package sce_pkg;

  // Copy width in bytes, from 16 to 32
  localparam int COPY_BYTES = 16;

  // Error codes seen at the output and in ERROR_STATUS
  localparam logic [3:0] ERR_NONE = 4'd0;
  localparam logic [3:0] ERR_CORRUPT = 4'd1;
  localparam logic [3:0] ERR_WINDOW = 4'd2;
  localparam logic [3:0] ERR_OFFSET = 4'd3;
  localparam logic [3:0] ERR_UNSUPPORTED = 4'd4;
  localparam logic [3:0] ERR_SEQUENCE = 4'd5;

  // Window and staging ring
  localparam int WINDOW_BYTES = 8192;
  localparam int RING_ENTRIES = 256;

endpackage
