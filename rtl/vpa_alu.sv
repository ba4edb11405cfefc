module vpa_alu
  import vpa_pkg::*;
(
  input  logic [2:0] op,
  input  logic [3:0] shift,
  input  logic [PIXEL_BITS-1:0] a,
  input  logic [PIXEL_BITS-1:0] b,
  output logic [PIXEL_BITS-1:0] result
);

  localparam logic [PIXEL_BITS-1:0] MAXIMUM = 16'h7fff;
  localparam logic [PIXEL_BITS-1:0] MINIMUM = 16'h8000;

  logic [PIXEL_BITS:0] sum;
  logic [PIXEL_BITS:0] difference;
  logic [PIXEL_BITS-1:0] reverse;
  logic [PIXEL_BITS-1:0] distance;
  logic less;
  logic [2*PIXEL_BITS-2:0] widened;
  logic [2*PIXEL_BITS-2:0] shifted_left;
  logic left_fits;
  logic signed [PIXEL_BITS-1:0] a_signed;
  logic [PIXEL_BITS-1:0] shifted_right;
  logic [PIXEL_BITS-1:0] sum_sat;
  logic [PIXEL_BITS-1:0] difference_sat;
  logic [PIXEL_BITS-1:0] distance_sat;
  logic [PIXEL_BITS-1:0] shifted_left_sat;

  // 17-bit add and subtract
  assign sum = {a[PIXEL_BITS-1], a} + {b[PIXEL_BITS-1], b};
  assign difference = {a[PIXEL_BITS-1], a} - {b[PIXEL_BITS-1], b};
  assign less = difference[PIXEL_BITS];

  // b - a runs beside a - b so that absdiff needs no negation after the subtract
  assign reverse = b - a;
  assign distance = less ? reverse : difference[PIXEL_BITS-1:0];

  // saturation to 16 bits
  function automatic logic [PIXEL_BITS-1:0] saturate(logic [PIXEL_BITS:0] value);
    if (value[PIXEL_BITS] == value[PIXEL_BITS-1]) begin
      return value[PIXEL_BITS-1:0];
    end
    return value[PIXEL_BITS] ? MINIMUM : MAXIMUM;
  endfunction

  assign sum_sat = saturate(sum);
  assign difference_sat = saturate(difference);
  assign distance_sat = distance[PIXEL_BITS-1] ? MAXIMUM : distance;

  // shifts
  assign widened = {{(PIXEL_BITS-1){a[PIXEL_BITS-1]}}, a};
  assign shifted_left = widened << shift;
  assign left_fits = &shifted_left[2*PIXEL_BITS-2:PIXEL_BITS-1] || ~|shifted_left[2*PIXEL_BITS-2:PIXEL_BITS-1];
  assign shifted_left_sat = left_fits ? shifted_left[PIXEL_BITS-1:0] : (a[PIXEL_BITS-1] ? MINIMUM : MAXIMUM);
  assign a_signed = a;
  assign shifted_right = a_signed >>> shift;

  // function select
  always_comb begin
    case (op)
      ALU_ADD: result = sum_sat;
      ALU_SUB: result = difference_sat;
      ALU_ABSDIFF: result = distance_sat;
      ALU_MIN: result = less ? a : b;
      ALU_MAX: result = less ? b : a;
      ALU_SHL: result = shifted_left_sat;
      ALU_ASR: result = shifted_right;
      default: result = a;
    endcase
  end

endmodule
