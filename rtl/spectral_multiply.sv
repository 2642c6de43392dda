// Conjugate replica product

module spectral_multiply (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        abort,

  input  logic        product_enable,
  input  logic        replica_enable,
  input  logic        second_ms,
  input  logic [4:0]  exponent_first,
  input  logic [4:0]  exponent_second,
  input  logic        pair_read,

  input  logic        result_valid,
  input  logic        result_tag,
  input  logic [31:0] result_x,
  input  logic [31:0] result_y,
  input  logic [15:0] result_side,

  output logic        rep_request,
  output logic        rep_write,
  output logic [8:0]  rep_address,
  output logic [63:0] rep_wdata,

  output logic        cg_request,
  output logic [8:0]  cg_address0,
  output logic [8:0]  cg_address1,
  input  logic [63:0] cg_rdata0,
  input  logic [63:0] cg_rdata1,

  output logic        product_valid,
  output logic        product_tag,
  output logic [31:0] product_x,
  output logic [31:0] product_y,
  output logic        replica_done
);

  // Lane 0 multiplies the butterfly's upper output by its replica point.
  // The lower output arrives as a finished product from the butterfly's own
  // multiplier and is delayed to meet lane 0. Component index
  // c = 2 * lane + (0 real, 1 imaginary).

  logic               gated_clock;
  logic               enabled_q;
  logic               starting;

  logic [13:1]        read_delay;
  logic [8:0]         rep_read_pair;
  logic [8:0]         cg_read_pair;
  logic               cg_read_swap;

  logic               operand_valid;
  logic               operand_tag;
  logic [6:0]         valid;
  logic [6:0]         tag;
  logic               second_q;
  logic               align_first;
  logic [4:0]         align_shift;
  logic [8:0]         align_pair;

  logic signed [15:0] lane_real;
  logic signed [15:0] lane_imag;
  logic signed [7:0]  replica_real;
  logic signed [7:0]  replica_imag;
  logic [31:0]        lower_operand;

  logic signed [19:0] part_rr_low;
  logic signed [19:0] part_rr_high;
  logic signed [19:0] part_ii_low;
  logic signed [19:0] part_ii_high;
  logic signed [19:0] part_ir_low;
  logic signed [19:0] part_ir_high;
  logic signed [19:0] part_ri_low;
  logic signed [19:0] part_ri_high;
  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;
  logic [31:0]        lower_delay [2];
  logic signed [15:0] shift_source [4];
  logic signed [15:0] kept_source [4];
  logic signed [16:0] truncated [4];
  logic [16:0]        below [4];
  logic               round_up [4];
  logic signed [15:0] current [4];
  logic signed [15:0] earlier [4];
  logic signed [15:0] shifted_term [4];
  logic               shifted_round [4];
  logic signed [15:0] kept_term [4];
  logic signed [15:0] aligned_shifted [4];
  logic signed [15:0] aligned_kept [4];
  logic signed [16:0] combined [4];
  logic signed [15:0] result [4];
  logic [63:0]        cg_word;
  logic [31:0]        earlier_x;
  logic [31:0]        earlier_y;
  logic signed [15:0] quantize_real [2];
  logic signed [15:0] quantize_imag [2];

  logic               quantize_valid;
  logic               quantize_tag;
  logic [31:0]        quantized_first;
  logic [31:0]        quantized_second;
  logic [8:0]         rep_write_pair;

  function automatic logic signed [19:0] part_low(input logic signed [15:0] value, input logic [3:0] nibble);
    part_low = value * $signed({1'b0, nibble});
  endfunction

  function automatic logic signed [19:0] part_high(input logic signed [15:0] value, input logic [3:0] nibble);
    part_high = value * $signed(nibble);
  endfunction

  function automatic logic signed [15:0] round_product(input logic signed [24:0] value);
    logic signed [24:0] offset;
    logic signed [17:0] rounded;
    offset = value + 25'sd64;
    rounded = {offset[24:8], offset[7] & (offset[6:0] != 7'd0)};
    if (rounded > 18'sd32767)
      round_product = 16'sd32767;
    else if (rounded < -18'sd32768)
      round_product = -16'sd32768;
    else
      round_product = rounded[15:0];
  endfunction

  function automatic logic signed [15:0] halve_rne(input logic signed [16:0] value);
    halve_rne = 16'((value >>> 1) + $signed({16'd0, value[0] & value[1]}));
  endfunction

  function automatic logic [7:0] quantize(input logic signed [15:0] value);
    logic signed [16:0] offset;
    logic signed [8:0]  rounded;
    offset = 17'(value) + 17'sd128;
    rounded = {offset[16:9], offset[8] & (offset[7:0] != 8'd0)};
    if (rounded > 9'sd127)
      quantize = 8'sd127;
    else if (rounded < -9'sd127)
      quantize = -8'sd127;
    else
      quantize = rounded[7:0];
  endfunction

  clock_gate gate (
    .clock       (clock),
    .enable      (product_enable | replica_enable | enabled_q | operand_valid | (|valid) | (|read_delay) | quantize_valid | abort | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  assign starting = (product_enable | replica_enable) & ~enabled_q;

  // set up the pass
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      enabled_q <= 1'b0;
      second_q <= 1'b0;
      align_first <= 1'b0;
      align_shift <= '0;
    end else begin
      enabled_q <= product_enable | replica_enable;
      if (starting) begin
        second_q <= second_ms;
        align_first <= exponent_first < exponent_second;
        if (exponent_first < exponent_second)
          align_shift <= (exponent_second - exponent_first > 5'd17) ? 5'd17 : exponent_second - exponent_first;
        else
          align_shift <= (exponent_first - exponent_second > 5'd17) ? 5'd17 : exponent_first - exponent_second;
      end
    end
  end

  // time the replica and first millisecond reads
  // The first pair read of pass 11 falls in the cycle the pass begins.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_delay <= '0;
      rep_read_pair <= '0;
      cg_read_pair <= '0;
    end else if (abort) begin
      read_delay <= '0;
      rep_read_pair <= '0;
      cg_read_pair <= '0;
    end else if (starting) begin
      read_delay <= {12'd0, pair_read};
      rep_read_pair <= '0;
      cg_read_pair <= '0;
    end else begin
      read_delay <= {read_delay[12:1], pair_read};
      if (read_delay[1])
        rep_read_pair <= rep_read_pair + 9'd1;
      if (read_delay[13] && second_q)
        cg_read_pair <= cg_read_pair + 9'd1;
    end
  end

  // Word 2m of a pair lies in bank parity(m), word 2m + 1 in the other.
  assign cg_read_swap = ^cg_read_pair;
  assign cg_request = read_delay[13] & second_q;
  assign cg_address0 = {cg_read_pair[7:0], cg_read_swap};
  assign cg_address1 = {cg_read_pair[7:0], ~cg_read_swap};

  // Load the lane operands only for a product, so that the multipliers
  // hold still while the butterfly runs the other passes.
  always_ff @(posedge gated_clock) begin
    if (result_valid && product_enable) begin
      lane_real <= result_x[15:0];
      lane_imag <= result_x[31:16];
      replica_real <= result_side[7:0];
      replica_imag <= result_side[15:8];
      lower_operand <= result_y;
    end
  end

  // advance the product pipeline
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_tag <= 1'b0;
      valid <= '0;
      tag <= '0;
    end else if (abort || starting) begin
      operand_valid <= 1'b0;
      operand_tag <= 1'b0;
      valid <= '0;
      tag <= '0;
    end else begin
      operand_valid <= result_valid & product_enable;
      operand_tag <= result_tag;
      valid <= {valid[5:0], operand_valid};
      tag <= {tag[5:0], operand_tag};
    end
  end

  // form nibble partial products
  always_ff @(posedge gated_clock) begin
    if (operand_valid) begin
      part_rr_low <= part_low(lane_real, replica_real[3:0]);
      part_rr_high <= part_high(lane_real, replica_real[7:4]);
      part_ii_low <= part_low(lane_imag, replica_imag[3:0]);
      part_ii_high <= part_high(lane_imag, replica_imag[7:4]);
      part_ir_low <= part_low(lane_imag, replica_real[3:0]);
      part_ir_high <= part_high(lane_imag, replica_real[7:4]);
      part_ri_low <= part_low(lane_real, replica_imag[3:0]);
      part_ri_high <= part_high(lane_real, replica_imag[7:4]);
      lower_delay[0] <= lower_operand;
    end
  end

  // sum into the conjugate product
  always_ff @(posedge gated_clock) begin
    if (valid[0]) begin
      sum_real <= (25'(part_rr_high) <<< 4) + 25'(part_rr_low) + (25'(part_ii_high) <<< 4) + 25'(part_ii_low);
      sum_imag <= (25'(part_ir_high) <<< 4) + 25'(part_ir_low) - (25'(part_ri_high) <<< 4) - 25'(part_ri_low);
      lower_delay[1] <= lower_delay[0];
    end
  end

  // round and saturate
  always_ff @(posedge gated_clock) begin
    if (valid[1]) begin
      current[0] <= round_product(sum_real);
      current[1] <= round_product(sum_imag);
      current[2] <= lower_delay[1][15:0];
      current[3] <= lower_delay[1][31:16];
    end
  end

  // fetch the first millisecond term
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      align_pair <= '0;
    else if (abort || starting)
      align_pair <= '0;
    else if (valid[2] && tag[2])
      align_pair <= align_pair + 9'd1;
  end

  assign cg_word = (^align_pair ^ tag[2]) ? cg_rdata1 : cg_rdata0;
  assign earlier_x = cg_word[31:0];
  assign earlier_y = cg_word[63:32];

  always_comb begin
    earlier[0] = earlier_x[15:0];
    earlier[1] = earlier_x[31:16];
    earlier[2] = earlier_y[15:0];
    earlier[3] = earlier_y[31:16];
  end

  // Align the two milliseconds by shifting the term of smaller exponent,
  // in two stages: truncate with round and sticky bits, then round to even.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      shift_source[c] = align_first ? earlier[c] : current[c];
      kept_source[c] = align_first ? current[c] : earlier[c];
      truncated[c] = 17'(shift_source[c]) >>> align_shift;
      below[c] = 17'(shift_source[c]) & ((17'd1 << align_shift) - 17'd1);
      if (align_shift == 5'd0)
        round_up[c] = 1'b0;
      else
        round_up[c] = below[c][align_shift - 5'd1] & (((below[c] & ((17'd1 << (align_shift - 5'd1)) - 17'd1)) != 17'd0) | truncated[c][0]);
    end
  end

  always_ff @(posedge gated_clock) begin
    if (valid[2]) begin
      for (int c = 0; c < 4; c++) begin
        if (second_q) begin
          shifted_term[c] <= 16'(truncated[c]);
          shifted_round[c] <= round_up[c];
          kept_term[c] <= kept_source[c];
        end else begin
          shifted_term[c] <= current[c];
          shifted_round[c] <= 1'b0;
          kept_term[c] <= 16'sd0;
        end
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (valid[3]) begin
      for (int c = 0; c < 4; c++) begin
        aligned_shifted[c] <= shifted_term[c] + $signed({15'd0, shifted_round[c]});
        aligned_kept[c] <= kept_term[c];
      end
    end
  end

  // add the terms
  always_ff @(posedge gated_clock) begin
    if (valid[4]) begin
      for (int c = 0; c < 4; c++) begin
        combined[c] <= 17'(aligned_shifted[c]) + 17'(aligned_kept[c]);
      end
    end
  end

  // halve the coherent sum
  always_ff @(posedge gated_clock) begin
    if (valid[5]) begin
      for (int c = 0; c < 4; c++) begin
        result[c] <= second_q ? halve_rne(combined[c]) : combined[c][15:0];
      end
    end
  end

  assign product_valid = valid[6];
  assign product_tag = tag[6];
  assign product_x = {result[1], result[0]};
  assign product_y = {result[3], result[2]};

  // quantize the replica spectrum
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      quantize_valid <= 1'b0;
      quantize_tag <= 1'b0;
      rep_write_pair <= '0;
    end else if (abort || starting) begin
      quantize_valid <= 1'b0;
      quantize_tag <= 1'b0;
      rep_write_pair <= '0;
    end else begin
      quantize_valid <= result_valid & replica_enable;
      quantize_tag <= result_tag;
      if (rep_write)
        rep_write_pair <= rep_write_pair + 9'd1;
    end
  end

  assign quantize_real[0] = result_x[15:0];
  assign quantize_imag[0] = result_x[31:16];
  assign quantize_real[1] = result_y[15:0];
  assign quantize_imag[1] = result_y[31:16];

  always_ff @(posedge gated_clock) begin
    if (result_valid && replica_enable && !result_tag)
      quantized_first <= {quantize(quantize_imag[1]), quantize(quantize_real[1]), quantize(quantize_imag[0]), quantize(quantize_real[0])};
    if (result_valid && replica_enable && result_tag)
      quantized_second <= {quantize(quantize_imag[1]), quantize(quantize_real[1]), quantize(quantize_imag[0]), quantize(quantize_real[0])};
  end

  // drive the replica store
  assign rep_write = quantize_valid & quantize_tag;
  assign rep_request = rep_write | read_delay[1];
  assign rep_address = rep_write ? rep_write_pair : rep_read_pair;
  assign rep_wdata = {quantized_second, quantized_first};
  assign replica_done = rep_write & (rep_write_pair == 9'd511);

endmodule
