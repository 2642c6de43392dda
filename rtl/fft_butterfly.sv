// Radix-2 butterfly

module fft_butterfly (
  input  logic               clock,
  input  logic               reset_n,
  input  logic               scan_enable,
  input  logic               flush,
  input  logic               inverse,
  input  logic               halve,
  input  logic               replica_weight,
  input  logic               in_valid,
  input  logic               in_tag,
  input  logic signed [15:0] x_real,
  input  logic signed [15:0] x_imag,
  input  logic signed [15:0] y_real,
  input  logic signed [15:0] y_imag,
  input  logic signed [16:0] twiddle_real,
  input  logic signed [16:0] twiddle_imag,
  input  logic [15:0]        side_in,
  output logic               out_valid,
  output logic               out_tag,
  output logic signed [15:0] x_out_real,
  output logic signed [15:0] x_out_imag,
  output logic signed [15:0] y_out_real,
  output logic signed [15:0] y_out_imag,
  output logic [15:0]        side_out
);

  // Stage order: operand, subtract, pre-add, four multiply stages, add,
  // saturate. The latency must stay odd, so that the writes of a pass fall
  // in the cycles between its reads.
  localparam int STAGES = 9;

  logic               gated_clock;
  logic [STAGES-1:0]  valid;
  logic [STAGES-1:0]  tag;

  logic signed [15:0] operand_x_real;
  logic signed [15:0] operand_x_imag;
  logic signed [15:0] operand_y_real;
  logic signed [15:0] operand_y_imag;

  logic signed [15:0] keep_real [6];
  logic signed [15:0] keep_imag [6];
  logic signed [16:0] factor_real;
  logic signed [16:0] factor_imag;
  logic signed [16:0] weight_real;
  logic signed [16:0] weight_imag;
  logic [15:0]        side [8];
  logic signed [16:0] difference_real;
  logic signed [16:0] difference_imag;
  logic signed [16:0] limited_real;
  logic signed [16:0] limited_imag;
  logic signed [16:0] next_real;
  logic signed [16:0] next_imag;

  logic signed [17:0] multiplicand [3];
  logic signed [17:0] multiplier [3];
  logic signed [20:0] part [3][6];
  logic signed [27:0] half_product [3][2];
  logic signed [35:0] product [3];
  logic signed [36:0] sum_real;
  logic signed [36:0] sum_imag;
  logic signed [19:0] rotated_real;
  logic signed [19:0] rotated_imag;
  logic signed [20:0] wide_x_real;
  logic signed [20:0] wide_x_imag;
  logic signed [20:0] wide_y_real;
  logic signed [20:0] wide_y_imag;

  function automatic logic signed [15:0] halve_rne(input logic signed [15:0] value);
    halve_rne = (value >>> 1) + $signed({15'd0, value[0] & value[1]});
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767)
      saturate = 16'sd32767;
    else if (value < -21'sd32768)
      saturate = -16'sd32768;
    else
      saturate = value[15:0];
  endfunction

  // Drop the low bits of a sum that already carries +2^14, and clear the
  // LSB on an exact tie so the result rounds to even.
  function automatic logic signed [19:0] round_rne(input logic signed [36:0] value);
    round_rne = 20'({value[36:16], value[15] & (value[14:0] != 15'd0)});
  endfunction

  clock_gate gate (
    .clock       (clock),
    .enable      (in_valid | (|valid) | flush | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // advance the valid and tag chain
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= '0;
      tag <= '0;
    end else if (flush) begin
      valid <= '0;
      tag <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
      tag <= {tag[STAGES-2:0], in_tag};
    end
  end

  // halve the operands
  always_ff @(posedge gated_clock) begin
    if (in_valid) begin
      operand_x_real <= halve ? halve_rne(x_real) : x_real;
      operand_x_imag <= halve ? halve_rne(x_imag) : x_imag;
      operand_y_real <= halve ? halve_rne(y_real) : y_real;
      operand_y_imag <= halve ? halve_rne(y_imag) : y_imag;
    end
  end

  // add and subtract ahead of the forward multiply
  assign difference_real = 17'(operand_x_real) - 17'(operand_y_real);
  assign difference_imag = 17'(operand_x_imag) - 17'(operand_y_imag);
  assign limited_real = 17'(saturate(21'(difference_real)));
  assign limited_imag = 17'(saturate(21'(difference_imag)));

  always_comb begin
    if (inverse) begin
      next_real = 17'(operand_y_real);
      next_imag = 17'(operand_y_imag);
    end else if (replica_weight) begin
      next_real = limited_real;
      next_imag = limited_imag;
    end else begin
      next_real = difference_real;
      next_imag = difference_imag;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (valid[0]) begin
      if (inverse) begin
        keep_real[0] <= operand_x_real;
        keep_imag[0] <= operand_x_imag;
      end else begin
        keep_real[0] <= saturate(21'(operand_x_real) + 21'(operand_y_real));
        keep_imag[0] <= saturate(21'(operand_x_imag) + 21'(operand_y_imag));
      end
      factor_real <= next_real;
      factor_imag <= next_imag;
      weight_real <= twiddle_real;
      weight_imag <= twiddle_imag;
    end
  end

  // Form the three-product operands in a stage of their own:
  // k0 = wr (a + b), k1 = a (wi - wr), k2 = b (wr + wi),
  // re = k0 - k2 = a wr - b wi, im = k0 + k1 = a wi + b wr.
  always_ff @(posedge gated_clock) begin
    if (valid[1]) begin
      multiplicand[0] <= 18'(factor_real) + 18'(factor_imag);
      multiplier[0] <= 18'(weight_real);
      multiplicand[1] <= 18'(factor_real);
      multiplier[1] <= 18'(weight_imag) - 18'(weight_real);
      multiplicand[2] <= 18'(factor_imag);
      multiplier[2] <= 18'(weight_real) + 18'(weight_imag);
    end
  end

  // In the last forward pass of a search the weight is a conjugate replica
  // point, and the replica point of the upper output travels alongside.
  always_ff @(posedge gated_clock) begin
    if (valid[0] && replica_weight)
      side[0] <= side_in;
    for (int i = 1; i < 8; i++) begin
      if (valid[i] && replica_weight)
        side[i] <= side[i-1];
    end
  end

  assign side_out = side[7];

  // carry the unrotated term along the multiply
  always_ff @(posedge gated_clock) begin
    for (int i = 1; i < 6; i++) begin
      if (valid[i]) begin
        keep_real[i] <= keep_real[i-1];
        keep_imag[i] <= keep_imag[i-1];
      end
    end
  end

  // form partial products on six 3-bit slices of the weight
  always_ff @(posedge gated_clock) begin
    if (valid[2]) begin
      for (int i = 0; i < 3; i++) begin
        for (int j = 0; j < 5; j++) begin
          part[i][j] <= multiplicand[i] * $signed({1'b0, multiplier[i][3 * j +: 3]});
        end
        part[i][5] <= multiplicand[i] * $signed(multiplier[i][17:15]);
      end
    end
  end

  // add the slices in threes
  always_ff @(posedge gated_clock) begin
    if (valid[3]) begin
      for (int i = 0; i < 3; i++) begin
        for (int k = 0; k < 2; k++) begin
          half_product[i][k] <= 28'(part[i][3 * k]) + (28'(part[i][3 * k + 1]) <<< 3) + (28'(part[i][3 * k + 2]) <<< 6);
        end
      end
    end
  end

  // sum the halves
  always_ff @(posedge gated_clock) begin
    if (valid[4]) begin
      for (int i = 0; i < 3; i++) begin
        product[i] <= 36'(half_product[i][0]) + (36'(half_product[i][1]) <<< 9);
      end
    end
  end

  // combine the products with the rounding offset
  always_ff @(posedge gated_clock) begin
    if (valid[5]) begin
      sum_real <= 37'(product[0]) - 37'(product[2]) + 37'sd16384;
      sum_imag <= 37'(product[0]) + 37'(product[1]) + 37'sd16384;
    end
  end

  // rounding needs no adder once the offset is in, so it feeds the last add
  assign rotated_real = round_rne(sum_real);
  assign rotated_imag = round_rne(sum_imag);

  // add
  always_ff @(posedge gated_clock) begin
    if (valid[6]) begin
      if (inverse) begin
        wide_x_real <= 21'(keep_real[5]) + 21'(rotated_real);
        wide_x_imag <= 21'(keep_imag[5]) + 21'(rotated_imag);
        wide_y_real <= 21'(keep_real[5]) - 21'(rotated_real);
        wide_y_imag <= 21'(keep_imag[5]) - 21'(rotated_imag);
      end else begin
        wide_x_real <= 21'(keep_real[5]);
        wide_x_imag <= 21'(keep_imag[5]);
        wide_y_real <= 21'(rotated_real);
        wide_y_imag <= 21'(rotated_imag);
      end
    end
  end

  // saturate
  always_ff @(posedge gated_clock) begin
    if (valid[7]) begin
      x_out_real <= saturate(wide_x_real);
      x_out_imag <= saturate(wide_x_imag);
      y_out_real <= saturate(wide_y_real);
      y_out_imag <= saturate(wide_y_imag);
    end
  end

  assign out_valid = valid[8];
  assign out_tag = tag[8];

endmodule
