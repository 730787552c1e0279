// Window position control shared by the 3x3 units
//
// Taking column x of row r emits the centre (x-1, r-1), and the last centre
// of a row one position after the row's last column. The flags of the row
// being centred are kept from the start of each row, the start mark stays with
// its own position, and the four copy controls tell the datapath which edge
// row or column to replicate. A position with the start mark never leaves a
// last centre for the next position, because past the moment unit whatever it
// carries belongs to the frame before the start.
module kmr_window
  import kmr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  en,
  input  logic [FLAG_WIDTH-1:0] flags_in,
  output logic [FLAG_WIDTH-1:0] centre_flags,
  output logic                  top_copy,
  output logic                  bottom_copy,
  output logic                  left_copy,
  output logic                  right_copy
);

  localparam logic [FLAG_WIDTH-1:0] ROW_MASK =
    (FLAG_WIDTH'(1) << FLAG_ROW_FIRST) |
    (FLAG_WIDTH'(1) << FLAG_ROW_LAST) |
    (FLAG_WIDTH'(1) << FLAG_BEYOND);

  logic                  pixel;
  logic                  start;
  logic                  emit;
  logic                  pending_q;
  logic                  after_start_q;
  logic [FLAG_WIDTH-1:0] row_current_q;
  logic [FLAG_WIDTH-1:0] row_centre_q;

  assign pixel = flags_in[FLAG_PIX];
  assign start = pixel & flags_in[FLAG_SOL];

  // centre of this position
  assign emit = pixel & ~flags_in[FLAG_SOL] & ~flags_in[FLAG_ROW_FIRST];

  always_comb begin
    centre_flags = row_centre_q;
    centre_flags[FLAG_PIX] = emit | pending_q;
    centre_flags[FLAG_SOL] = emit & after_start_q;
    centre_flags[FLAG_EOL] = pending_q;
    centre_flags[FLAG_START] = flags_in[FLAG_START];
  end

  // edge replication
  assign top_copy = start ? row_current_q[FLAG_ROW_FIRST] : row_centre_q[FLAG_ROW_FIRST];
  assign bottom_copy = flags_in[FLAG_BEYOND];
  assign left_copy = after_start_q;
  assign right_copy = pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      after_start_q <= 1'b0;
      row_current_q <= '0;
      row_centre_q <= '0;
    end else if (en) begin
      pending_q <= pixel & flags_in[FLAG_EOL] & ~flags_in[FLAG_ROW_FIRST] & ~flags_in[FLAG_START];
      after_start_q <= start;
      if (start) begin
        row_current_q <= flags_in & ROW_MASK;
        row_centre_q <= row_current_q;
      end
    end
  end

endmodule
