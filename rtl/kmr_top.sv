// Incahuasi-KMR qualifier-key matte refiner
module kmr_top
  import kmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,

  input  logic [9:0]  vin_guide_tdata,
  input  logic        vin_guide_tvalid,
  input  logic        vin_guide_tuser,
  input  logic        vin_guide_tlast,
  input  logic [9:0]  vin_key_tdata,
  input  logic        vin_key_tvalid,
  input  logic        vin_key_tuser,
  input  logic        vin_key_tlast,

  output logic [9:0]  mout_tdata,
  output logic        mout_tvalid,
  output logic        mout_tuser,
  output logic        mout_tlast,

  input  logic [9:0]  prev_tdata,
  input  logic        prev_tvalid,
  input  logic        prev_tuser,
  input  logic        prev_tlast,
  output logic        prev_tready,

  input  logic [5:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [5:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  // Trial synthesis came nearest the planned cell count with the largest table.
  localparam int RECIP_ENTRIES = 512;

  // chains are stitched after placement
  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic ctl_core_rst_n;

  kmr_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  kmr_reset_sync u_ctl_reset (
    .clk       (ctl_clk),
    .rst_in_n  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ctl_core_rst_n)
  );

  // control registers
  logic                    csr_enable;
  logic                    csr_blend;
  logic [1:0]              csr_shrink_grow;
  logic [10:0]             csr_width;
  logic [10:0]             csr_height;
  logic [15:0]             csr_eps;
  logic [8:0]              csr_w_base;
  logic [7:0]              csr_w_gain;
  logic [8:0]              csr_wt;
  logic                    clear_request;
  logic [STATUS_WIDTH-1:0] clear_mask;
  logic [STATUS_WIDTH-1:0] status;

  kmr_csr u_csr (
    .ctl_clk        (ctl_clk),
    .rst_n          (ctl_core_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .status         (status),
    .enable         (csr_enable),
    .blend          (csr_blend),
    .shrink_grow    (csr_shrink_grow),
    .width          (csr_width),
    .height         (csr_height),
    .eps            (csr_eps),
    .w_base         (csr_w_base),
    .w_gain         (csr_w_gain),
    .wt             (csr_wt),
    .clear_request  (clear_request),
    .clear_mask     (clear_mask)
  );

  // shadow copies and status
  logic                    load;
  logic                    blend_frame;
  logic                    blend_q;
  logic [1:0]              shrink_grow_q;
  logic [10:0]             width_q;
  logic [10:0]             height_q;
  logic [15:0]             eps_q;
  logic [8:0]              w_base_q;
  logic [7:0]              w_gain_q;
  logic [8:0]              wt_q;
  logic [STATUS_WIDTH-1:0] input_events;
  logic                    underflow;
  logic                    misalign;
  logic [STATUS_WIDTH-1:0] events;

  always_comb begin
    events = input_events;
    events[STATUS_PREV_UNDERFLOW] = underflow;
    events[STATUS_PREV_ALIGN] = misalign;
  end

  kmr_shadow u_shadow (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .load            (load),
    .blend           (blend_frame),
    .shrink_grow     (csr_shrink_grow),
    .width           (csr_width),
    .height          (csr_height),
    .eps             (csr_eps),
    .w_base          (csr_w_base),
    .w_gain          (csr_w_gain),
    .wt              (csr_wt),
    .blend_q         (blend_q),
    .shrink_grow_q   (shrink_grow_q),
    .width_q         (width_q),
    .height_q        (height_q),
    .eps_q           (eps_q),
    .w_base_q        (w_base_q),
    .w_gain_q        (w_gain_q),
    .wt_q            (wt_q),
    .events          (events),
    .clear_request   (clear_request),
    .clear_mask      (clear_mask),
    .status          (status)
  );

  // stream input
  logic                  input_en;
  logic [FLAG_WIDTH-1:0] input_flags;
  logic [9:0]            input_guide;
  logic [9:0]            input_key;

  kmr_stream_in u_stream_in (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .vin_guide_tdata  (vin_guide_tdata),
    .vin_guide_tvalid (vin_guide_tvalid),
    .vin_guide_tuser  (vin_guide_tuser),
    .vin_guide_tlast  (vin_guide_tlast),
    .vin_key_tdata    (vin_key_tdata),
    .vin_key_tvalid   (vin_key_tvalid),
    .vin_key_tuser    (vin_key_tuser),
    .vin_key_tlast    (vin_key_tlast),
    .enable           (csr_enable),
    .blend            (csr_blend),
    .width            (csr_width),
    .height           (csr_height),
    .width_q          (width_q),
    .height_q         (height_q),
    .en_out           (input_en),
    .flags_out        (input_flags),
    .guide_out        (input_guide),
    .key_out          (input_key),
    .load             (load),
    .blend_frame      (blend_frame),
    .events           (input_events)
  );

  // moment
  logic [9:0]            guide_above;
  logic [9:0]            guide_oldest;
  logic [9:0]            key_above;
  logic [9:0]            key_oldest;
  logic                  moment_en;
  logic [FLAG_WIDTH-1:0] moment_flags;
  logic [13:0]           sum_i;
  logic [13:0]           sum_p;
  logic [23:0]           sum_ii;
  logic [23:0]           sum_ip;
  logic [9:0]            moment_guide;

  kmr_linebuf u_lb_guide (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (input_en),
    .flags      (input_flags),
    .pixel      (input_guide),
    .row_above  (guide_above),
    .row_oldest (guide_oldest)
  );

  kmr_linebuf u_lb_key (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (input_en),
    .flags      (input_flags),
    .pixel      (input_key),
    .row_above  (key_above),
    .row_oldest (key_oldest)
  );

  kmr_moment u_moment (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .en_in        (input_en),
    .flags_in     (input_flags),
    .guide_in     (input_guide),
    .guide_above  (guide_above),
    .guide_oldest (guide_oldest),
    .key_in       (input_key),
    .key_above    (key_above),
    .key_oldest   (key_oldest),
    .en_out       (moment_en),
    .flags_out    (moment_flags),
    .sum_i        (sum_i),
    .sum_p        (sum_p),
    .sum_ii       (sum_ii),
    .sum_ip       (sum_ip),
    .guide_out    (moment_guide)
  );

  // coefficient
  logic                  coef_en;
  logic [FLAG_WIDTH-1:0] coef_flags;
  logic [9:0]            gain;
  logic [9:0]            offset;
  logic [9:0]            coef_guide;

  kmr_coef #(
    .RECIP_ENTRIES (RECIP_ENTRIES)
  ) u_coef (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .en_in     (moment_en),
    .flags_in  (moment_flags),
    .sum_i     (sum_i),
    .sum_p     (sum_p),
    .sum_ii    (sum_ii),
    .sum_ip    (sum_ip),
    .guide_in  (moment_guide),
    .eps       (eps_q),
    .en_out    (coef_en),
    .flags_out (coef_flags),
    .gain      (gain),
    .offset    (offset),
    .guide_out (coef_guide)
  );

  // apply
  logic [9:0]            gain_above;
  logic [9:0]            gain_oldest;
  logic [9:0]            offset_above;
  logic [9:0]            offset_oldest;
  logic                  apply_en;
  logic [FLAG_WIDTH-1:0] apply_flags;
  logic [9:0]            q;

  kmr_linebuf u_lb_gain (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (coef_en),
    .flags      (coef_flags),
    .pixel      (gain),
    .row_above  (gain_above),
    .row_oldest (gain_oldest)
  );

  kmr_linebuf u_lb_offset (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (coef_en),
    .flags      (coef_flags),
    .pixel      (offset),
    .row_above  (offset_above),
    .row_oldest (offset_oldest)
  );

  kmr_apply u_apply (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .en_in         (coef_en),
    .flags_in      (coef_flags),
    .gain_in       (gain),
    .gain_above    (gain_above),
    .gain_oldest   (gain_oldest),
    .offset_in     (offset),
    .offset_above  (offset_above),
    .offset_oldest (offset_oldest),
    .guide_in      (coef_guide),
    .en_out        (apply_en),
    .flags_out     (apply_flags),
    .q             (q)
  );

  // shrink/grow
  logic [9:0]            q_above;
  logic [9:0]            q_oldest;
  logic                  morph_en;
  logic [FLAG_WIDTH-1:0] morph_flags;
  logic [9:0]            morph_x;

  kmr_linebuf u_lb_morph (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en         (apply_en),
    .flags      (apply_flags),
    .pixel      (q),
    .row_above  (q_above),
    .row_oldest (q_oldest)
  );

  kmr_morph u_morph (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .en_in       (apply_en),
    .flags_in    (apply_flags),
    .q_in        (q),
    .q_above     (q_above),
    .q_oldest    (q_oldest),
    .shrink_grow (shrink_grow_q),
    .en_out      (morph_en),
    .flags_out   (morph_flags),
    .x           (morph_x)
  );

  // blur
  logic                  blur_en;
  logic [FLAG_WIDTH-1:0] blur_flags;
  logic [9:0]            blur_state;
  logic                  blur_en_next;
  logic [FLAG_WIDTH-1:0] blur_flags_next;

  kmr_blur u_blur (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .en_in      (morph_en),
    .flags_in   (morph_flags),
    .x          (morph_x),
    .w_base     (w_base_q),
    .w_gain     (w_gain_q),
    .en_out     (blur_en),
    .flags_out  (blur_flags),
    .state      (blur_state),
    .en_next    (blur_en_next),
    .flags_next (blur_flags_next)
  );

  // temporal blend
  logic                  temporal_en;
  logic [FLAG_WIDTH-1:0] temporal_flags;
  logic [9:0]            matte;

  kmr_temporal u_temporal (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .en_in       (blur_en),
    .flags_in    (blur_flags),
    .state       (blur_state),
    .en_next     (blur_en_next),
    .flags_next  (blur_flags_next),
    .wt          (wt_q),
    .blend       (blend_q),
    .prev_tdata  (prev_tdata),
    .prev_tvalid (prev_tvalid),
    .prev_tuser  (prev_tuser),
    .prev_tlast  (prev_tlast),
    .frame_load  (load),
    .matte_sent  (mout_tvalid),
    .prev_tready (prev_tready),
    .en_out      (temporal_en),
    .flags_out   (temporal_flags),
    .matte       (matte),
    .underflow   (underflow),
    .misalign    (misalign)
  );

  // stream output
  kmr_stream_out u_stream_out (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .en_in       (temporal_en),
    .flags_in    (temporal_flags),
    .matte       (matte),
    .frame_start (load),
    .mout_tdata  (mout_tdata),
    .mout_tvalid (mout_tvalid),
    .mout_tuser  (mout_tuser),
    .mout_tlast  (mout_tlast)
  );

endmodule
