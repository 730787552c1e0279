// Saturation of the new blur state
module kmr_blur_clamp (
  input  logic       overflow,
  input  logic [9:0] value,
  output logic [9:0] state
);

  assign state = overflow ? 10'd1023 : value;

endmodule
