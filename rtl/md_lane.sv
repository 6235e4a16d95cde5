// Distortion lane for one sample position of the row.
// Stage D forms the magnitudes of the error src - rec and of the flicker difference
// (rec - pr) - (src - ps), zeroing the flicker where |src - ps| exceeds T. Q1 splits each
// magnitude into a high and a low half and forms their partial products, and Q2 adds them
// into the two squares.
module md_lane (
  input  logic        clk,
  input  logic [9:0]  d_src,
  input  logic [9:0]  d_rec,
  input  logic [9:0]  d_ps,
  input  logic [9:0]  d_pr,
  input  logic [9:0]  d_thresh,
  output logic [19:0] error_square,
  output logic [21:0] flicker_square
);

  // stage D: both signs of each difference, so that the magnitude is a mux
  logic [10:0] error_up;
  logic [9:0]  error_down;
  logic [11:0] flicker_up;
  logic [10:0] flicker_down;
  logic        masked;

  assign error_up = {1'b0, d_src} - {1'b0, d_rec};
  assign error_down = d_rec - d_src;
  assign flicker_up = {2'b0, d_rec} + {2'b0, d_ps} - {2'b0, d_pr} - {2'b0, d_src};
  assign flicker_down = {1'b0, d_pr} + {1'b0, d_src} - {1'b0, d_rec} - {1'b0, d_ps};

  // flicker mask, |src - ps| <= T as two one-sided limits
  assign masked = ({1'b0, d_src} <= {1'b0, d_ps} + {1'b0, d_thresh}) & ({1'b0, d_ps} <= {1'b0, d_src} + {1'b0, d_thresh});

  logic [9:0]  error_magnitude;
  logic [10:0] flicker_magnitude;

  always_ff @(posedge clk) begin
    error_magnitude <= error_up[10] ? error_down : error_up[9:0];
    if (!masked) begin
      flicker_magnitude <= 11'd0;
    end else begin
      flicker_magnitude <= flicker_up[11] ? flicker_down : flicker_up[10:0];
    end
  end

  // stage Q1: x = h * 2^k + l gives x^2 = {h^2, l^2} + h * l * 2^(k+1)
  logic [4:0]  error_high;
  logic [4:0]  error_low;
  logic [4:0]  flicker_high;
  logic [5:0]  flicker_low;
  logic [19:0] error_halves;
  logic [9:0]  error_cross;
  logic [21:0] flicker_halves;
  logic [10:0] flicker_cross;

  assign error_high = error_magnitude[9:5];
  assign error_low = error_magnitude[4:0];
  assign flicker_high = flicker_magnitude[10:6];
  assign flicker_low = flicker_magnitude[5:0];

  always_ff @(posedge clk) begin
    error_halves[19:10] <= error_high * error_high;
    error_halves[9:0] <= error_low * error_low;
    error_cross <= error_high * error_low;
    flicker_halves[21:12] <= flicker_high * flicker_high;
    flicker_halves[11:0] <= flicker_low * flicker_low;
    flicker_cross <= flicker_high * flicker_low;
  end

  // stage Q2
  always_ff @(posedge clk) begin
    error_square <= error_halves + {4'b0, error_cross, 6'b0};
    flicker_square <= flicker_halves + {4'b0, flicker_cross, 7'b0};
  end

endmodule
