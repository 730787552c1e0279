// Matte output port registers
//
// Every position leaves the pixel pipeline a fixed 26 cycles after it is made,
// in the order in which it was made, and the position made by a frame start
// carries FLAG_START. No window hands a centre on from a position with
// FLAG_START to a later one, so an older frame's matte only arrives on
// positions made up to and including the latest start. We count the starts
// whose position has not yet arrived here (at most 26) and drop every position
// that arrives while the count is above zero, however many starts came after it.
module kmr_stream_out (
  input  logic clk,
  input  logic rst_n,
  input  logic en_in,
  input  logic [kmr_pkg::FLAG_WIDTH-1:0] flags_in,
  input  logic [9:0] matte,
  input  logic frame_start,
  output logic [9:0] mout_tdata,
  output logic mout_tvalid,
  output logic mout_tuser,
  output logic mout_tlast
);

  import kmr_pkg::*;

  logic [5:0] starts_ahead_q;
  logic       start_here;
  logic       transfer;

  assign start_here = en_in && flags_in[FLAG_START];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starts_ahead_q <= '0;
    end else if (frame_start && !start_here) begin
      starts_ahead_q <= starts_ahead_q + 6'd1;
    end else if (!frame_start && start_here) begin
      starts_ahead_q <= starts_ahead_q - 6'd1;
    end
  end

  assign transfer = en_in && flags_in[FLAG_PIX] && !flags_in[FLAG_BEYOND] && (starts_ahead_q == 6'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mout_tvalid <= 1'b0;
      mout_tuser <= 1'b0;
      mout_tlast <= 1'b0;
      mout_tdata <= '0;
    end else begin
      mout_tvalid <= transfer;
      mout_tuser <= transfer && flags_in[FLAG_ROW_FIRST] && flags_in[FLAG_SOL];
      mout_tlast <= transfer && flags_in[FLAG_EOL];
      mout_tdata <= matte;
    end
  end

endmodule
