// Power and noncoherent accumulation

module power_accumulate (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              scan_enable,
  input  logic              abort,

  input  logic              enable,
  input  logic              store,
  input  logic              first_interval,
  input  logic signed [7:0] power_shift,

  input  logic              result_valid,
  input  logic              result_tag,
  input  logic [31:0]       result_x,
  input  logic [31:0]       result_y,

  output logic              nc_request,
  output logic              nc_write,
  output logic              nc_store,
  output logic [8:0]        nc_address,
  output logic [63:0]       nc_wdata,
  input  logic [63:0]       nc_rdata0,
  input  logic [63:0]       nc_rdata1,
  output logic              done
);

  // Lane 0 takes code phase 2m + tag, lane 1 code phase 2m + 1024 + tag.
  // Component index c = 2 * lane + (0 real, 1 imaginary).

  logic               gated_clock;
  logic               enabled_q;
  logic               starting;

  logic               scale_load;
  logic               scale_decode;
  logic signed [7:0]  shift_q;
  logic               store_q;
  logic               first_q;
  logic               left_mode;
  logic               left_over;
  logic [5:0]         right_amount;
  logic [3:0]         left_amount;
  logic [33:0]        round_half;
  logic [31:0]        round_mask;
  logic               round_ties;
  logic [5:0]         right_next;
  logic [7:0]         left_next;

  logic               operand_valid;
  logic               operand_tag;
  logic [5:0]         valid;
  logic [5:0]         tag;
  logic signed [15:0] component [4];
  logic signed [15:0] square_high [4];
  logic signed [16:0] square_cross [4];
  logic [15:0]        square_low [4];
  logic [31:0]        square [4];
  logic [31:0]        lane_power [2];
  logic [33:0]        added [2];
  logic               tie [2];
  logic [33:0]        shifted [2];
  logic [15:0]        value [2];
  logic [15:0]        hold [2];
  logic [15:0]        sum [2];
  logic [63:0]        old_word;
  logic [15:0]        old_value [2];
  logic [8:0]         read_pair;
  logic [8:0]         write_pair;

  function automatic logic [15:0] saturate_unsigned(input logic [47:0] wide);
    saturate_unsigned = (wide > 48'd65535) ? 16'hffff : wide[15:0];
  endfunction

  clock_gate gate (
    .clock       (clock),
    .enable      (enable | enabled_q | operand_valid | (|valid) | abort | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  assign starting = enable & ~enabled_q;

  // Clamp the right shift at 33, where every power rounds to zero.
  assign right_next = (shift_q > 8'sd33) ? 6'd33 : shift_q[5:0];
  assign left_next = -shift_q;

  // Set up the interval scale. The shift settles one cycle after the pass
  // starts, and is taken and decoded in the two cycles after that, well
  // before the first power reaches the rounding stage.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      enabled_q <= 1'b0;
      scale_load <= 1'b0;
      scale_decode <= 1'b0;
      shift_q <= '0;
      store_q <= 1'b0;
      first_q <= 1'b0;
      left_mode <= 1'b0;
      left_over <= 1'b0;
      right_amount <= '0;
      left_amount <= '0;
      round_half <= '0;
      round_mask <= '0;
      round_ties <= 1'b0;
    end else begin
      enabled_q <= enable;
      scale_load <= starting;
      scale_decode <= scale_load;
      if (starting) begin
        store_q <= store;
        first_q <= first_interval;
      end
      if (scale_load)
        shift_q <= power_shift;
      if (scale_decode) begin
        left_mode <= shift_q < 8'sd0;
        left_over <= (shift_q < 8'sd0) && (left_next >= 8'd16);
        left_amount <= left_next[3:0];
        right_amount <= (shift_q < 8'sd0) ? 6'd0 : right_next;
        round_half <= (shift_q > 8'sd0) ? 34'd1 << (right_next - 6'd1) : 34'd0;
        round_mask <= (shift_q > 8'sd31) ? 32'hffff_ffff : (shift_q > 8'sd0) ? (32'd1 << right_next) - 32'd1 : 32'd0;
        round_ties <= shift_q > 8'sd0;
      end
    end
  end

  // advance the pipeline
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
      operand_tag <= 1'b0;
      valid <= '0;
      tag <= '0;
      read_pair <= '0;
      write_pair <= '0;
    end else if (abort || starting) begin
      operand_valid <= 1'b0;
      operand_tag <= 1'b0;
      valid <= '0;
      tag <= '0;
      read_pair <= '0;
      write_pair <= '0;
    end else begin
      operand_valid <= result_valid & enable;
      operand_tag <= result_tag;
      valid <= {valid[4:0], operand_valid};
      tag <= {tag[4:0], operand_tag};
      if (nc_request && !nc_write)
        read_pair <= read_pair + 9'd1;
      if (nc_write)
        write_pair <= write_pair + 9'd1;
    end
  end

  // Load the squarer inputs only for the power pass, so that they hold
  // still while the butterfly runs the other passes.
  always_ff @(posedge gated_clock) begin
    if (result_valid && enable) begin
      component[0] <= result_x[15:0];
      component[1] <= result_x[31:16];
      component[2] <= result_y[15:0];
      component[3] <= result_y[31:16];
    end
  end

  // square on byte slices
  always_ff @(posedge gated_clock) begin
    if (operand_valid) begin
      for (int c = 0; c < 4; c++) begin
        square_high[c] <= $signed(component[c][15:8]) * $signed(component[c][15:8]);
        square_cross[c] <= $signed(component[c][15:8]) * $signed({1'b0, component[c][7:0]});
        square_low[c] <= component[c][7:0] * component[c][7:0];
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (valid[0]) begin
      for (int c = 0; c < 4; c++) begin
        square[c] <= 32'((34'(square_high[c]) <<< 16) + (34'(square_cross[c]) <<< 9) + 34'(square_low[c]));
      end
    end
  end

  // add the two components
  always_ff @(posedge gated_clock) begin
    if (valid[1]) begin
      for (int lane = 0; lane < 2; lane++) begin
        lane_power[lane] <= square[2 * lane] + square[2 * lane + 1];
      end
    end
  end

  // Add half an LSB, and flag an exact tie beside the adder so the LSB can
  // be cleared after the shift; this keeps a bit select off the carry path.
  always_ff @(posedge gated_clock) begin
    if (valid[2]) begin
      for (int lane = 0; lane < 2; lane++) begin
        added[lane] <= {2'd0, lane_power[lane]} + round_half;
        tie[lane] <= round_ties & ((lane_power[lane] & round_mask) == round_half[31:0]);
      end
    end
  end

  // scale and clamp to 16 bits
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      shifted[lane] = added[lane] >> right_amount;
      shifted[lane][0] = shifted[lane][0] & ~tie[lane];
    end
  end

  always_ff @(posedge gated_clock) begin
    if (valid[3]) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (left_mode && left_over)
          value[lane] <= (added[lane] != 34'd0) ? 16'hffff : 16'd0;
        else if (left_mode)
          value[lane] <= saturate_unsigned({14'd0, added[lane]} << left_amount);
        else
          value[lane] <= saturate_unsigned({14'd0, shifted[lane]});
      end
    end
  end

  // accumulate into the earlier intervals
  assign old_word = store_q ? nc_rdata1 : nc_rdata0;
  assign old_value[0] = tag[4] ? old_word[31:16] : old_word[15:0];
  assign old_value[1] = tag[4] ? old_word[63:48] : old_word[47:32];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      if (first_q)
        sum[lane] = value[lane];
      else
        sum[lane] = saturate_unsigned({31'd0, 17'(old_value[lane]) + 17'(value[lane])});
    end
  end

  always_ff @(posedge gated_clock) begin
    if (valid[4] && !tag[4])
      hold <= sum;
  end

  always_ff @(posedge gated_clock) begin
    if (valid[4] && tag[4])
      nc_wdata <= {sum[1], hold[1], sum[0], hold[0]};
  end

  // read each word three cycles ahead of its sums
  assign nc_write = valid[5] & tag[5];
  assign nc_request = nc_write | (valid[1] & ~tag[1] & ~first_q);
  assign nc_store = store_q;
  assign nc_address = nc_write ? write_pair : read_pair;
  assign done = nc_write & (write_pair == 9'd511);

endmodule
