// FFT pass control

module fft_engine (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        start,
  input  logic        start_inverse,
  input  logic        start_replica,
  input  logic        start_product_cg,
  input  logic        abort,
  output logic        busy,
  output logic        first_read,
  output logic        done,
  output logic [4:0]  exponent,
  output logic        pass_product,
  output logic        pass_replica,
  output logic        pass_power,
  output logic        product_read,

  output logic        twiddle_request,
  output logic [7:0]  twiddle_address,
  input  logic [31:0] twiddle_data,
  input  logic [63:0] rep_rdata,

  output logic        ws_request,
  output logic        ws_write,
  output logic [8:0]  ws_address0,
  output logic [8:0]  ws_address1,
  output logic [63:0] ws_wdata0,
  output logic [63:0] ws_wdata1,
  input  logic [63:0] ws_rdata0,
  input  logic [63:0] ws_rdata1,

  output logic        cg_request,
  output logic        cg_write,
  output logic [8:0]  cg_address0,
  output logic [8:0]  cg_address1,
  output logic [63:0] cg_wdata0,
  output logic [63:0] cg_wdata1,
  input  logic [63:0] cg_rdata0,
  input  logic [63:0] cg_rdata1,

  output logic        result_valid,
  output logic        result_tag,
  output logic [31:0] result_x,
  output logic [31:0] result_y,
  output logic [15:0] result_side,

  input  logic        product_valid,
  input  logic        product_tag,
  input  logic [31:0] product_x,
  input  logic [31:0] product_y,
  input  logic        sink_done
);

  logic               gated_clock;

  logic               running;
  logic               inverse_q;
  logic               replica_q;
  logic               product_cg_q;
  logic [3:0]         pass;
  logic               reading;
  logic               phase;
  logic [8:0]         read_pair;
  logic [8:0]         write_pair;
  logic               halve;
  logic [4:0]         exponent_q;
  logic               over_half;

  logic [3:0]         next_pass;
  logic               next_inverse;
  logic [3:0]         next_span_log;
  logic [3:0]         next_position;
  logic               span_one;
  logic [9:0]         low_mask;
  logic [8:0]         partner_bit;
  logic [3:0]         twiddle_shift;
  logic               pass_last;

  logic               read_issue;
  logic [9:0]         read_word;
  logic [8:0]         read_partner;
  logic               read_swap_now;
  logic [4:1]         read_valid;
  logic [4:1]         read_swap;
    logic [9:0]         index0_q;
  logic [9:0]         index1_q;

  logic               twiddle_live;
  logic [9:0]         twiddle_index;
  logic [8:0]         twiddle_offset;
  logic               mode_bypass;
  logic               mode_swap;
  logic               mode_reflect;
  logic [7:0]         entry_index;
  logic [3:0]         mode_delay [3];
  logic signed [16:0] twiddle_real;
  logic signed [16:0] twiddle_imag;
  logic               stage_second;
  logic [15:0]        replica_lower;
  logic [15:0]        replica_upper;
  logic signed [16:0] weight_real;
  logic signed [16:0] weight_imag;

  logic               operand_second;
  logic               swap_next;
  logic               bank_x_next;
  logic               bank_y_next;
  logic               high_x_next;
  logic               high_y_next;
  logic [7:0]         select_x;
  logic [7:0]         select_y;
  logic [31:0]        source_half [8];
  logic [31:0]        x_point;
  logic [31:0]        y_point;
  logic               pass_product_q;
  logic               pass_replica_q;
  logic               pass_power_q;

  logic               butterfly_valid;
  logic               butterfly_tag;
  logic signed [15:0] out_x_real;
  logic signed [15:0] out_x_imag;
  logic signed [15:0] out_y_real;
  logic signed [15:0] out_y_imag;

  logic               write_from_product;
  logic               source_valid;
  logic               source_tag;
  logic [31:0]        source_x;
  logic [31:0]        source_y;
  logic [31:0]        hold_x;
  logic [31:0]        hold_y;
  logic               write_issue;
  logic               write_over;
  logic [9:0]         write_word;
  logic [8:0]         write_partner;
  logic               write_swap;
  logic [63:0]        word_first;
  logic [63:0]        word_second;
  logic               target_cg;
  logic               pass_end;
  logic               over_next;
  logic               done_q;
  logic               first_read_q;

  // Insert a zero at the butterfly span bit, which gives the first word of
  // a pair; its partner differs in that bit only, so lies in the other bank.
  function automatic logic [9:0] spread(input logic [8:0] pair, input logic [9:0] mask);
    spread = (({1'b0, pair} & ~mask) << 1) | ({1'b0, pair} & mask);
  endfunction

  function automatic logic beyond_half(input logic [31:0] point);
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;
    real_part = point[15:0];
    imag_part = point[31:16];
    beyond_half = (real_part > 16'sd16384) | (real_part < -16'sd16384) | (imag_part > 16'sd16384) | (imag_part < -16'sd16384);
  endfunction

  clock_gate gate (
    .clock       (clock),
    .enable      (running | start | abort | done_q | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Derive the geometry of the next pass, so that it is held in registers
  // while the pass runs
  assign next_pass = start ? 4'd1 : pass + 4'd1;
  assign next_inverse = start ? start_inverse : inverse_q;
  assign next_span_log = next_inverse ? next_pass - 4'd1 : 4'd11 - next_pass;
  assign next_position = (next_span_log == 4'd0) ? 4'd0 : next_span_log - 4'd1;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      span_one <= 1'b0;
      low_mask <= '0;
      partner_bit <= 9'd1;
      twiddle_shift <= '0;
      pass_last <= 1'b0;
    end else if (!abort && (start || (running && pass_end && !pass_last))) begin
      span_one <= next_span_log == 4'd0;
      low_mask <= (10'd1 << next_position) - 10'd1;
      partner_bit <= 9'(10'd1 << next_position);
      twiddle_shift <= 4'd10 - next_span_log;
      pass_last <= next_pass == 4'd11;
    end
  end

  // address the read pair
  assign read_issue = running & reading & ~phase;
  assign read_word = spread(read_pair, low_mask);
  assign read_partner = read_word[8:0] | partner_bit;
  assign read_swap_now = ^read_word;
  
  // pass and pair counters
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      inverse_q <= 1'b0;
      replica_q <= 1'b0;
      product_cg_q <= 1'b0;
      pass <= 4'd0;
      reading <= 1'b0;
      phase <= 1'b0;
      read_pair <= '0;
      write_pair <= '0;
      halve <= 1'b0;
      exponent_q <= '0;
      over_half <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      reading <= 1'b0;
      phase <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      inverse_q <= start_inverse;
      replica_q <= start_replica;
      product_cg_q <= start_product_cg;
      pass <= 4'd1;
      reading <= 1'b1;
      phase <= 1'b0;
      read_pair <= '0;
      write_pair <= '0;
      halve <= start_inverse & over_half;
      exponent_q <= {4'd0, start_inverse & over_half};
      over_half <= 1'b0;
    end else if (running) begin
      phase <= reading & ~phase;
      if (read_issue)
        read_pair <= read_pair + 9'd1;
      if (read_issue && read_pair == 9'd511)
        reading <= 1'b0;
      if (write_issue)
        write_pair <= write_pair + 9'd1;
      over_half <= over_next;
      if (pass_end && pass_last)
        running <= 1'b0;
      if (pass_end && !pass_last) begin
        pass <= pass + 4'd1;
        reading <= 1'b1;
        phase <= 1'b0;
        read_pair <= '0;
        write_pair <= '0;
        halve <= over_next;
        exponent_q <= exponent_q + {4'd0, over_next};
        over_half <= 1'b0;
      end
    end
  end

  // delay the pair valid to the capture registers
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= '0;
      read_swap <= '0;
    end else if (abort || start) begin
      read_valid <= '0;
      read_swap <= '0;
    end else begin
      read_valid <= {read_valid[3:1], read_issue};
      read_swap <= {read_swap[3:1], read_swap_now};
    end
  end

  always_ff @(posedge gated_clock) begin
    if (read_issue) begin
      index0_q <= 10'({read_word, 1'b0} << twiddle_shift);
      index1_q <= 10'({read_word, 1'b1} << twiddle_shift);
    end
  end

  // issue the twiddle reads one butterfly a cycle
  assign twiddle_live = read_valid[1] | read_valid[2];
  assign twiddle_index = read_valid[1] ? index0_q : index1_q;
  assign twiddle_offset = twiddle_index[8:0];
  assign mode_bypass = twiddle_index == 10'd0;
  assign mode_swap = twiddle_index == 10'd512;
  assign mode_reflect = twiddle_offset > 9'd256;
  assign entry_index = 8'(mode_reflect ? 9'd511 - twiddle_offset : twiddle_offset - 9'd1);
  assign twiddle_request = running & twiddle_live & ~mode_bypass & ~mode_swap;
  assign twiddle_address = entry_index;

  always_ff @(posedge gated_clock) begin
    if (running) begin
      mode_delay[0] <= {mode_bypass, mode_swap, twiddle_index[9], mode_reflect};
      mode_delay[1] <= mode_delay[0];
      mode_delay[2] <= mode_delay[1];
    end
  end

  twiddle_expand expand (
    .inverse     (inverse_q),
    .bypass      (mode_delay[2][3]),
    .swap        (mode_delay[2][2]),
    .upper       (mode_delay[2][1]),
    .reflect     (mode_delay[2][0]),
    .entry       (twiddle_data),
    .weight_real (twiddle_real),
    .weight_imag (twiddle_imag)
  );

  // Multiply the lower output of the last forward pass by the conjugate
  // replica point, scaled by 2^8 so that the 2^15 rounding divides by 2^7.
  always_ff @(posedge gated_clock) begin
    if (read_valid[3] || read_valid[4])
      stage_second <= operand_second;
  end

  assign replica_lower = stage_second ? rep_rdata[63:48] : rep_rdata[31:16];
  assign replica_upper = stage_second ? rep_rdata[47:32] : rep_rdata[15:0];
  assign weight_real = pass_product ? {replica_lower[7], replica_lower[7:0], 8'd0} : twiddle_real;
  assign weight_imag = pass_product ? -{replica_lower[15], replica_lower[15:8], 8'd0} : twiddle_imag;

  // Select the butterfly operands with one-hot selects over the eight read
  // halves (store, bank, half), decoded a cycle ahead from the read delay
  // line. The store and the span hold for a whole pass, and the selects
  // matter only in the cycles with a butterfly input.
  assign operand_second = read_valid[4];
  assign swap_next = read_valid[2] ? read_swap[2] : read_swap[3];
  assign bank_x_next = span_one ? swap_next ^ read_valid[3] : swap_next;
  assign bank_y_next = span_one ? swap_next ^ read_valid[3] : ~swap_next;
  assign high_x_next = ~span_one & read_valid[3];
  assign high_y_next = span_one | read_valid[3];

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      select_x <= '0;
      select_y <= '0;
    end else begin
      select_x <= 8'd1 << {replica_q, bank_x_next, high_x_next};
      select_y <= 8'd1 << {replica_q, bank_y_next, high_y_next};
    end
  end

  assign source_half[0] = ws_rdata0[31:0];
  assign source_half[1] = ws_rdata0[63:32];
  assign source_half[2] = ws_rdata1[31:0];
  assign source_half[3] = ws_rdata1[63:32];
  assign source_half[4] = cg_rdata0[31:0];
  assign source_half[5] = cg_rdata0[63:32];
  assign source_half[6] = cg_rdata1[31:0];
  assign source_half[7] = cg_rdata1[63:32];

  always_comb begin
    x_point = '0;
    y_point = '0;
    for (int k = 0; k < 8; k++) begin
      x_point = x_point | (source_half[k] & {32{select_x[k]}});
      y_point = y_point | (source_half[k] & {32{select_y[k]}});
    end
  end

  fft_butterfly butterfly (
    .clock        (clock),
    .reset_n      (reset_n),
    .scan_enable  (scan_enable),
    .flush        (abort),
    .inverse      (inverse_q),
    .halve        (halve),
    .replica_weight (pass_product),
    .in_valid     (read_valid[3] | read_valid[4]),
    .in_tag       (operand_second),
    .x_real       (x_point[15:0]),
    .x_imag       (x_point[31:16]),
    .y_real       (y_point[15:0]),
    .y_imag       (y_point[31:16]),
    .twiddle_real (weight_real),
    .twiddle_imag (weight_imag),
    .side_in      (replica_upper),
    .out_valid    (butterfly_valid),
    .out_tag      (butterfly_tag),
    .x_out_real   (out_x_real),
    .x_out_imag   (out_x_imag),
    .y_out_real   (out_y_real),
    .y_out_imag   (out_y_imag),
    .side_out     (result_side)
  );

  assign result_valid = butterfly_valid;
  assign result_tag = butterfly_tag;
  assign result_x = {out_x_imag, out_x_real};
  assign result_y = {out_y_imag, out_y_real};

  // choose what is written back
  assign write_from_product = pass_last & ~inverse_q & ~replica_q;
  assign source_valid = running & (write_from_product ? product_valid : (butterfly_valid & ~pass_last));
  assign source_tag = write_from_product ? product_tag : butterfly_tag;
  assign source_x = write_from_product ? product_x : result_x;
  assign source_y = write_from_product ? product_y : result_y;

  always_ff @(posedge gated_clock) begin
    if (source_valid && !source_tag) begin
      hold_x <= source_x;
      hold_y <= source_y;
    end
  end

  // pack and address the written pair
  assign write_issue = source_valid & source_tag;
  assign write_word = spread(write_pair, low_mask);
  assign write_partner = write_word[8:0] | partner_bit;
  assign write_swap = ^write_word;
  assign word_first = span_one ? {hold_y, hold_x} : {source_x, hold_x};
  assign word_second = span_one ? {source_y, source_x} : {source_y, hold_y};
  assign target_cg = replica_q | (pass_last & product_cg_q);
  assign write_over = write_issue & (beyond_half(hold_x) | beyond_half(hold_y) | beyond_half(source_x) | beyond_half(source_y));
  assign over_next = over_half | write_over;

  // end the pass on its last write
  assign pass_end = running & ((write_issue & (write_pair == 9'd511)) | (pass_last & ~write_from_product & sink_done));

  // drive the store ports
  assign ws_request = (read_issue & ~replica_q) | (write_issue & ~target_cg);
  assign ws_write = write_issue & ~target_cg;
  assign cg_request = (read_issue & replica_q) | (write_issue & target_cg);
  assign cg_write = write_issue & target_cg;

  always_comb begin
    if (write_issue) begin
      ws_address0 = write_swap ? write_partner : write_word[8:0];
      ws_address1 = write_swap ? write_word[8:0] : write_partner;
    end else begin
      ws_address0 = read_swap_now ? read_partner : read_word[8:0];
      ws_address1 = read_swap_now ? read_word[8:0] : read_partner;
    end
  end

  assign ws_wdata0 = write_swap ? word_second : word_first;
  assign ws_wdata1 = write_swap ? word_first : word_second;
  assign cg_address0 = ws_address0;
  assign cg_address1 = ws_address1;
  assign cg_wdata0 = ws_wdata0;
  assign cg_wdata1 = ws_wdata1;

  // Report the first read and the end of a transform a cycle late, from
  // registers, because both fan out across the sequencer.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      first_read_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      first_read_q <= read_issue & (pass == 4'd1) & (read_pair == 9'd0) & ~abort;
      done_q <= pass_end & pass_last & ~abort;
    end
  end

  assign busy = running;
  assign first_read = first_read_q;
  assign done = done_q;
  assign exponent = exponent_q;
  // Hold the last-pass flags in registers, because they enable the clock
  // gates of the units that sink the last pass. Each is set where the pass
  // counter steps from 10 to 11.
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      pass_product_q <= 1'b0;
      pass_replica_q <= 1'b0;
      pass_power_q <= 1'b0;
    end else if (abort || start) begin
      pass_product_q <= 1'b0;
      pass_replica_q <= 1'b0;
      pass_power_q <= 1'b0;
    end else if (running && pass_end) begin
      pass_product_q <= (pass == 4'd10) & ~inverse_q & ~replica_q;
      pass_replica_q <= (pass == 4'd10) & replica_q;
      pass_power_q <= (pass == 4'd10) & inverse_q;
    end
  end

  assign pass_product = pass_product_q;
  assign pass_replica = pass_replica_q;
  assign pass_power = pass_power_q;
  assign product_read = read_issue & pass_product;

endmodule
