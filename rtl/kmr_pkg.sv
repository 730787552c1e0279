// Position flags shared by the pixel pipeline
package kmr_pkg;

  localparam int FLAG_WIDTH = 7;

  // flag bits
  localparam int FLAG_PIX = 0;
  localparam int FLAG_SOL = 1;
  localparam int FLAG_EOL = 2;
  localparam int FLAG_ROW_FIRST = 3;
  localparam int FLAG_ROW_LAST = 4;
  localparam int FLAG_BEYOND = 5;
  localparam int FLAG_START = 6;  // the slot made by a frame start

  localparam int STATUS_WIDTH = 7;

  // status bits
  localparam int STATUS_KEY_MISMATCH = 0;
  localparam int STATUS_SHORT_LINE = 1;
  localparam int STATUS_LONG_LINE = 2;
  localparam int STATUS_EARLY_SOF = 3;
  localparam int STATUS_STRAY = 4;
  localparam int STATUS_PREV_UNDERFLOW = 5;
  localparam int STATUS_PREV_ALIGN = 6;

endpackage
