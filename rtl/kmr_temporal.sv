// Temporal blend with the previous frame's matte.
// The request for a previous-frame pixel is registered one cycle ahead from
// the blur's early enable, so prev_tready is high in the cycle in which the
// position reaches stage 1. The port registers take the pixel at the end of
// that cycle, and stage 2 blends it, or passes the blur output when the pixel
// is missing or stale. Two counts follow the frame store: the pixels it holds
// and the stale ones at its head, which are discarded in cycles without a
// request.
module kmr_temporal (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic en_in,
  input  logic [kmr_pkg::FLAG_WIDTH-1:0] flags_in,
  input  logic [9:0] state,
  input  logic en_next,
  input  logic [kmr_pkg::FLAG_WIDTH-1:0] flags_next,
  input  logic [8:0] wt,
  input  logic blend,
  input  logic [9:0] prev_tdata,
  input  logic prev_tvalid,
  input  logic prev_tuser,
  input  logic prev_tlast,
  input  logic frame_load,
  input  logic matte_sent,
  output logic prev_tready,
  output logic en_out,
  output logic [kmr_pkg::FLAG_WIDTH-1:0] flags_out,
  output logic [9:0] matte,
  output logic underflow,
  output logic misalign
);

  import kmr_pkg::*;

  // enable wave
  logic [1:0] enable_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
    end else begin
      enable_q <= {enable_q[0], en_in};
    end
  end

  assign en_out = enable_q[1];

  // frame store counts
  logic request;
  logic request_q;
  logic discard_q;
  logic load_q;
  logic [2:0] stale_load_q;
  logic sent_q;
  logic taken_q;
  logic stale_up_q;
  logic stale_down_q;
  logic [22:0] held_q;
  logic [22:0] stale_q;
  logic [22:0] held_now;
  logic [22:0] stale_now;
  logic stale_clear;
  logic discard_next;

  assign request = en_next && blend && flags_next[FLAG_PIX] && !flags_next[FLAG_BEYOND];

  // The prev_ inputs only set these event registers, so that the counts
  // stay off the port's 5.6 ns budget. held_q and stale_q therefore lag by
  // one cycle, and held_now and stale_now are the counts of this cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
      taken_q <= 1'b0;
      stale_up_q <= 1'b0;
      stale_down_q <= 1'b0;
    end else begin
      sent_q <= matte_sent;
      taken_q <= prev_tready && prev_tvalid;
      stale_up_q <= request_q && !prev_tvalid;
      stale_down_q <= discard_q && prev_tvalid;
    end
  end

  always_comb begin
    held_now = held_q;
    if (sent_q && !taken_q) begin
      held_now = held_q + 23'd1;
    end else if (!sent_q && taken_q) begin
      held_now = held_q - 23'd1;
    end

    if (stale_load_q[2]) begin
      stale_now = held_now;
    end else if (stale_up_q) begin
      stale_now = stale_q + 23'd1;
    end else if (stale_down_q) begin
      stale_now = stale_q - 23'd1;
    end else begin
      stale_now = stale_q;
    end
  end

  assign stale_clear = (stale_now == 23'd0);

  // A discard is asked for only while the stale pixels outnumber the
  // discards already asked for, since prev_tready is registered.
  assign discard_next = !request && ((stale_now > 23'd1) || (!stale_clear && !discard_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      stale_load_q <= '0;
      held_q <= '0;
      stale_q <= '0;
    end else begin
      load_q <= frame_load;
      // In the cycle after its start, the shadow holds that frame's blend
      // decision, so each start's load carries its own decision.
      stale_load_q <= {stale_load_q[1:0], load_q && !blend};
      held_q <= held_now;
      stale_q <= stale_now;
    end
  end

  // request and port registers
  logic [9:0] prev_data_q;
  logic prev_valid_q;
  logic prev_used_q;
  logic prev_user_q;
  logic prev_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_tready <= 1'b0;
      request_q <= 1'b0;
      discard_q <= 1'b0;
      prev_valid_q <= 1'b0;
      prev_used_q <= 1'b0;
      prev_user_q <= 1'b0;
      prev_last_q <= 1'b0;
      prev_data_q <= '0;
    end else begin
      prev_tready <= request || discard_next;
      request_q <= request;
      discard_q <= discard_next;
      prev_valid_q <= prev_tvalid;
      prev_used_q <= request_q && prev_tvalid && stale_clear;
      prev_user_q <= prev_tuser;
      prev_last_q <= prev_tlast;
      prev_data_q <= prev_tdata;
    end
  end

  // clock gates
  logic hold_clk;
  logic blend_clk;

  kmr_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (en_in | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  kmr_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (enable_q[0] | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (blend_clk)
  );

  // The blend is computed as ((256 - WT) * v + WT * s + 128) >> 8, which
  // equals v + ((WT * (s - v) + 128) >> 8) exactly. WT * s + 128 is formed in
  // stage 1, so stage 2 holds only one product behind the port register.
  logic [9:0] state_q;
  logic [17:0] partial_q;
  logic requested_q;
  logic [FLAG_WIDTH-1:0] flags_hold_q;

  // stage 1
  always_ff @(posedge hold_clk) begin
    if (!rst_n) begin
      state_q <= '0;
      partial_q <= '0;
      requested_q <= 1'b0;
      flags_hold_q <= '0;
    end else begin
      state_q <= state;
      partial_q <= 18'(wt * state) + 18'd128;
      requested_q <= request_q;
      flags_hold_q <= flags_in;
    end
  end

  // stage 2
  logic taken;
  logic [8:0] retain;
  logic [18:0] blended_sum;
  logic [9:0] blended;
  logic expected_user;
  logic expected_last;

  assign taken = requested_q && prev_used_q;
  assign retain = 9'd256 - wt;
  assign blended_sum = 19'(retain * prev_data_q) + {1'b0, partial_q};

  always_comb begin
    if (blended_sum[18]) begin
      blended = 10'd1023;
    end else begin
      blended = blended_sum[17:8];
    end
  end

  assign expected_user = flags_hold_q[FLAG_ROW_FIRST] && flags_hold_q[FLAG_SOL];
  assign expected_last = flags_hold_q[FLAG_EOL];

  always_ff @(posedge blend_clk) begin
    if (!rst_n) begin
      matte <= '0;
      flags_out <= '0;
    end else begin
      matte <= taken ? blended : state_q;
      flags_out <= flags_hold_q;
    end
  end

  // status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underflow <= 1'b0;
      misalign <= 1'b0;
    end else begin
      underflow <= enable_q[0] && requested_q && !prev_valid_q;
      misalign <= enable_q[0] && taken && ((prev_user_q != expected_user) || (prev_last_q != expected_last));
    end
  end

endmodule
