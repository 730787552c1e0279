// Video input, position counters and the pixel enable
//
// The port registers take both streams in every cycle. From them and the
// frame state, each cycle makes at most one position: the first pixel of a
// frame, a pad of a short line, a pixel of an open line, a drain position
// below the frame or an empty flush position, in that order of precedence.
// The pixel enable is high exactly when a position is made, and the flags
// and data of the position leave in the same cycle.
module kmr_stream_in
  import kmr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [9:0]              vin_guide_tdata,
  input  logic                    vin_guide_tvalid,
  input  logic                    vin_guide_tuser,
  input  logic                    vin_guide_tlast,
  input  logic [9:0]              vin_key_tdata,
  input  logic                    vin_key_tvalid,
  input  logic                    vin_key_tuser,
  input  logic                    vin_key_tlast,
  input  logic                    enable,
  input  logic                    blend,
  input  logic [10:0]             width,
  input  logic [10:0]             height,
  input  logic [10:0]             width_q,
  input  logic [10:0]             height_q,
  output logic                    en_out,
  output logic [FLAG_WIDTH-1:0]   flags_out,
  output logic [9:0]              guide_out,
  output logic [9:0]              key_out,
  output logic                    load,
  output logic                    blend_frame,
  output logic [STATUS_WIDTH-1:0] events
);

  localparam logic [4:0] FLUSH_LENGTH = 5'd31;

  // port registers
  logic [9:0] guide_data_q;
  logic       guide_valid_q;
  logic       guide_user_q;
  logic       guide_last_q;
  logic [9:0] key_data_q;
  logic       key_valid_q;
  logic       key_user_q;
  logic       key_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guide_valid_q <= 1'b0;
      guide_user_q <= 1'b0;
      guide_last_q <= 1'b0;
      key_valid_q <= 1'b0;
      key_user_q <= 1'b0;
      key_last_q <= 1'b0;
    end else begin
      guide_valid_q <= vin_guide_tvalid;
      guide_user_q <= vin_guide_tuser;
      guide_last_q <= vin_guide_tlast;
      key_valid_q <= vin_key_tvalid;
      key_user_q <= vin_key_tuser;
      key_last_q <= vin_key_tlast;
    end
  end

  always_ff @(posedge clk) begin
    guide_data_q <= vin_guide_tdata;
    key_data_q <= vin_key_tdata;
  end

  // frame state
  logic        active_q;
  logic        accept_q;
  logic        skip_q;
  logic        pad_q;
  logic [9:0]  pad_guide_q;
  logic [9:0]  pad_key_q;
  logic [10:0] column_q;
  logic [10:0] row_q;
  logic [4:0]  flush_q;
  logic        drain_q;
  logic        drain_wait_q;
  logic [1:0]  drain_count_q;
  logic        final_q;
  logic [15:0] period_count_q;
  logic [15:0] period_q;
  logic        complete_q;
  logic        enable_low_q;

  // position of this cycle
  logic start;
  logic pad;
  logic take;
  logic drain_begin;
  logic drain;
  logic flush;
  logic line_position;
  logic last_column;
  logic first_column;
  logic first_row;
  logic last_row;
  logic line_end;
  logic short_line;
  logic long_line;
  logic pad_drop;
  logic collision;

  assign start = guide_valid_q & guide_user_q & enable;
  assign pad = pad_q & ~start;
  assign take = guide_valid_q & accept_q & ~skip_q & ~pad_q & ~start;
  assign drain_begin = drain_wait_q & (period_count_q >= period_q) & ~start;
  assign drain = (drain_q & ~start) | drain_begin;
  assign flush = (flush_q != 5'd0) & ~start & ~pad & ~take & ~drain;
  assign line_position = pad | take | drain;

  assign last_column = (column_q == width_q - 11'd1);
  assign first_column = (column_q == 11'd0);
  assign first_row = (row_q == 11'd0);
  assign last_row = (row_q == height_q - 11'd1);
  assign line_end = line_position & last_column;

  // W is at least 8, so the first pixel of a frame never ends its line
  assign short_line = guide_last_q & (start | (take & ~last_column));
  assign long_line = take & last_column & ~guide_last_q;

  // A pixel offered during padding cannot be taken. Above the last row it is
  // the next line's first pixel, so the frame is abandoned rather than let
  // every later line start one column late.
  assign pad_drop = guide_valid_q & pad_q & ~start;
  assign collision = pad_drop & ~last_row;

  always_comb begin
    flags_out = '0;
    flags_out[FLAG_PIX] = start | line_position;
    flags_out[FLAG_SOL] = start | ((take | drain) & first_column);
    flags_out[FLAG_EOL] = line_end;
    flags_out[FLAG_ROW_FIRST] = start | ((take | pad) & first_row);
    flags_out[FLAG_ROW_LAST] = (take | pad) & last_row;
    flags_out[FLAG_BEYOND] = drain;
    flags_out[FLAG_START] = start;
  end

  assign en_out = start | line_position | flush;
  assign guide_out = pad ? pad_guide_q : guide_data_q;
  assign key_out = pad ? pad_key_q : key_data_q;

  // line and frame progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      accept_q <= 1'b0;
      skip_q <= 1'b0;
      pad_q <= 1'b0;
      column_q <= 11'd0;
      row_q <= 11'd0;
      flush_q <= 5'd0;
      drain_q <= 1'b0;
      drain_wait_q <= 1'b0;
      drain_count_q <= 2'd0;
      final_q <= 1'b0;
    end else if (start) begin
      active_q <= 1'b1;
      accept_q <= 1'b1;
      skip_q <= 1'b0;
      pad_q <= guide_last_q;
      column_q <= 11'd1;
      row_q <= 11'd0;
      flush_q <= 5'd0;
      drain_q <= 1'b0;
      drain_wait_q <= 1'b0;
      drain_count_q <= 2'd0;
      final_q <= 1'b0;
    end else begin
      // long line excess
      if (long_line) begin
        skip_q <= 1'b1;
      end else if (skip_q & guide_valid_q & guide_last_q & ~pad_q) begin
        skip_q <= 1'b0;
      end

      // short line padding
      if (short_line) begin
        pad_q <= 1'b1;
      end else if (line_end) begin
        pad_q <= 1'b0;
      end

      // columns
      if (line_position) begin
        column_q <= last_column ? 11'd0 : column_q + 11'd1;
      end

      // flush after every line, stopped by the next line
      if (line_end) begin
        flush_q <= FLUSH_LENGTH;
      end else if (take | drain_begin) begin
        flush_q <= 5'd0;
      end else if (flush) begin
        flush_q <= flush_q - 5'd1;
      end

      // rows of the frame
      if (line_end & ~drain) begin
        row_q <= row_q + 11'd1;
        if (last_row) begin
          accept_q <= 1'b0;
          drain_wait_q <= 1'b1;
        end
      end

      // drain lines
      if (drain_begin) begin
        drain_q <= 1'b1;
        drain_wait_q <= 1'b0;
      end
      if (drain & last_column) begin
        drain_q <= 1'b0;
        drain_count_q <= drain_count_q + 2'd1;
        if (drain_count_q == 2'd2) begin
          final_q <= 1'b1;
        end else begin
          drain_wait_q <= 1'b1;
        end
      end

      // frame complete after the last flush
      if (flush & final_q & (flush_q == 5'd1)) begin
        active_q <= 1'b0;
        final_q <= 1'b0;
      end

      // frame abandoned by a pixel during padding
      if (collision) begin
        active_q <= 1'b0;
        accept_q <= 1'b0;
        skip_q <= 1'b0;
        pad_q <= 1'b0;
        flush_q <= 5'd0;
      end
    end
  end

  // line period, between the first pixels of the last two lines
  logic line_first;

  assign line_first = start | (take & first_column) | drain_begin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count_q <= 16'd0;
      period_q <= 16'hffff;
    end else begin
      if (line_first) begin
        period_count_q <= 16'd1;
      end else if (period_count_q != 16'hffff) begin
        period_count_q <= period_count_q + 16'd1;
      end

      if (take & first_column & last_row) begin
        period_q <= period_count_q;
      end
    end
  end

  // pad pixel
  always_ff @(posedge clk) begin
    if (short_line) begin
      pad_guide_q <= guide_data_q;
      pad_key_q <= key_data_q;
    end
  end

  // blend decision for the next frame
  logic [10:0] width_clamped;
  logic [10:0] height_clamped;
  logic        same_size;

  always_comb begin
    if (width < 11'd8) begin
      width_clamped = 11'd8;
    end else if (width > 11'd1280) begin
      width_clamped = 11'd1280;
    end else begin
      width_clamped = width;
    end

    if (height < 11'd4) begin
      height_clamped = 11'd4;
    end else begin
      height_clamped = height;
    end
  end

  assign same_size = (width_clamped == width_q) & (height_clamped == height_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_q <= 1'b0;
      enable_low_q <= 1'b1;
    end else begin
      if (start) begin
        complete_q <= 1'b0;
      end else if (flush & final_q & (flush_q == 5'd1)) begin
        complete_q <= 1'b1;
      end

      if (!enable) begin
        enable_low_q <= 1'b1;
      end else if (start) begin
        enable_low_q <= 1'b0;
      end
    end
  end

  assign load = start;
  assign blend_frame = blend & complete_q & ~enable_low_q & same_size;

  // status events
  always_comb begin
    events = '0;
    // TUSER and TLAST carry nothing while TVALID is low
    events[STATUS_KEY_MISMATCH] = (key_valid_q != guide_valid_q) |
                                  (guide_valid_q & ((key_user_q != guide_user_q) | (key_last_q != guide_last_q)));
    events[STATUS_SHORT_LINE] = short_line;
    events[STATUS_LONG_LINE] = long_line;
    events[STATUS_EARLY_SOF] = start & active_q;
    events[STATUS_STRAY] = (guide_valid_q & ~guide_user_q & enable & ~accept_q & ~skip_q & ~pad_q) | (pad_drop & enable);
  end

endmodule
