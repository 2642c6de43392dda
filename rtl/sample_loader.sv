// Sample replay and carrier wipe-off

module sample_loader (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [3:0]  issue_channel,
  input  logic [15:0] issue_epoch,
  input  logic        abort,

  input  logic        load_start,
  input  logic [31:0] load_frequency,
  input  logic        load_continue,
  output logic        load_done,
  output logic        busy,

  output logic        replay_request_valid,
  input  logic        replay_request_ready,
  output logic [3:0]  replay_request_channel,
  output logic [15:0] replay_request_epoch,
  input  logic        replay_valid,
  output logic        replay_ready,
  input  logic [63:0] replay_data,

  output logic        ws_request,
  output logic [8:0]  ws_address0,
  output logic [8:0]  ws_address1,
  output logic [63:0] ws_wdata0,
  output logic [63:0] ws_wdata1
);

  logic               gated_clock;
  logic               gate_enable;
  logic               issue_fire;

  logic               request_accept;
  logic               beat_fire;
  logic               head_done;
  logic [1:0]         outstanding;
  logic [1:0]         outstanding_next;
  logic [1:0]         discard;
  logic [7:0]         beat_count;
  logic               draining;

  logic               loading;
  logic [8:0]         load_beats;
  logic               load_taking;
  logic [63:0]        beat_q;
  logic               beat_full;
  logic               half;
  logic               group_live;
  logic [31:0]        group_samples;

  logic [31:0]        phase;
  logic [31:0]        step1;
  logic [31:0]        step2;
  logic [31:0]        step3;
  logic [31:0]        step4;
  logic [31:0]        phase_offset [4];

  logic               index_valid;
  logic [5:0]         index [4];
  logic [31:0]        index_samples;
  logic               carrier_valid;
  logic signed [7:0]  carrier_cosine [4];
  logic signed [7:0]  carrier_sine [4];
  logic [31:0]        carrier_samples;
  logic               wiped_valid;
  logic               word_valid;
  logic [63:0]        word_first;
  logic [63:0]        word_second;
  logic [8:0]         group;
  logic               group_swap;
  logic signed [3:0]  sample_i [4];
  logic signed [3:0]  sample_q [4];
  logic signed [12:0] wiped_i [4];
  logic signed [12:0] wiped_q [4];
  logic [15:0]        placed_i [4];
  logic [15:0]        placed_q [4];

  // quarter wave of floor(127 sin(2 pi j / 64) + 0.5)
  function automatic logic [7:0] quarter(input logic [4:0] step);
    case (step)
      5'd0: quarter = 8'd0;
      5'd1: quarter = 8'd12;
      5'd2: quarter = 8'd25;
      5'd3: quarter = 8'd37;
      5'd4: quarter = 8'd49;
      5'd5: quarter = 8'd60;
      5'd6: quarter = 8'd71;
      5'd7: quarter = 8'd81;
      5'd8: quarter = 8'd90;
      5'd9: quarter = 8'd98;
      5'd10: quarter = 8'd106;
      5'd11: quarter = 8'd112;
      5'd12: quarter = 8'd117;
      5'd13: quarter = 8'd122;
      5'd14: quarter = 8'd125;
      5'd15: quarter = 8'd126;
      default: quarter = 8'd127;
    endcase
  endfunction

  function automatic logic signed [7:0] sine(input logic [5:0] angle);
    logic [7:0] magnitude;
    if (angle[4])
      magnitude = quarter(5'd16 - {1'b0, angle[3:0]});
    else
      magnitude = quarter({1'b0, angle[3:0]});
    sine = angle[5] ? -$signed(magnitude) : $signed(magnitude);
  endfunction

  // Open the gate only in cycles that change a register behind it.
  // A request that waits for the source or a load that waits for its beats
  // changes nothing, so those waits no longer hold the gate open.
  assign gate_enable = issue_fire | abort | load_start | request_accept | beat_fire | beat_full | index_valid | carrier_valid | wiped_valid | word_valid;

  clock_gate gate (
    .clock       (clock),
    .enable      (gate_enable | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // count requests and beats
  assign request_accept = replay_request_valid & replay_request_ready;
  assign beat_fire = replay_valid & replay_ready;
  assign head_done = beat_fire & (beat_count == 8'd255);
  assign outstanding_next = outstanding + {1'b0, request_accept} - {1'b0, head_done};
  assign draining = discard != 2'd0;
  // Let the next slot's first request go while two aborted ones drain, so
  // that a stalled source does not hold up the hand-off. The capture memory
  // answers in order, so the drained beats still come first.
  assign issue_ready = ~replay_request_valid & ((outstanding < 2'd2) | ((outstanding == 2'd2) & draining));
  assign issue_fire = issue_valid & issue_ready;

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      replay_request_valid <= 1'b0;
      replay_request_channel <= '0;
      replay_request_epoch <= '0;
      outstanding <= '0;
      discard <= '0;
      beat_count <= '0;
    end else begin
      outstanding <= outstanding_next;
      if (beat_fire)
        beat_count <= beat_count + 8'd1;
      if (head_done && draining)
        discard <= discard - 2'd1;
      if (request_accept)
        replay_request_valid <= 1'b0;
      if (issue_fire) begin
        replay_request_valid <= 1'b1;
        replay_request_channel <= issue_channel;
        replay_request_epoch <= issue_epoch;
      end
      // Withdraw a request not yet taken, and drain every taken one.
      if (abort) begin
        replay_request_valid <= 1'b0;
        discard <= outstanding_next;
      end
    end
  end

  // take beats into the half-beat buffer
  assign load_taking = loading & (load_beats != 9'd256) & (~beat_full | half);
  assign replay_ready = draining | load_taking;
  assign group_live = beat_full;
  assign group_samples = half ? beat_q[63:32] : beat_q[31:0];

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      loading <= 1'b0;
      load_beats <= '0;
      beat_full <= 1'b0;
      half <= 1'b0;
    end else if (abort) begin
      loading <= 1'b0;
      beat_full <= 1'b0;
      half <= 1'b0;
    end else begin
      if (load_start) begin
        loading <= 1'b1;
        load_beats <= '0;
      end
      if (load_done)
        loading <= 1'b0;
      if (beat_full)
        half <= ~half;
      if (beat_full && half)
        beat_full <= 1'b0;
      if (beat_fire && !draining) begin
        beat_full <= 1'b1;
        load_beats <= load_beats + 9'd1;
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (beat_fire && !draining)
      beat_q <= replay_data;
  end

  // step the carrier phase four samples a cycle
  always_ff @(posedge gated_clock) begin
    if (load_start) begin
      step1 <= load_frequency;
      step2 <= load_frequency << 1;
      step3 <= load_frequency + (load_frequency << 1);
      step4 <= load_frequency << 2;
    end
  end

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      phase <= '0;
    else if (load_start && !load_continue)
      phase <= '0;
    else if (group_live)
      phase <= phase + step4;
  end

  assign phase_offset[0] = phase;
  assign phase_offset[1] = phase + step1;
  assign phase_offset[2] = phase + step2;
  assign phase_offset[3] = phase + step3;

  // advance the wipe-off pipeline
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      index_valid <= 1'b0;
      carrier_valid <= 1'b0;
      wiped_valid <= 1'b0;
      word_valid <= 1'b0;
    end else if (abort) begin
      index_valid <= 1'b0;
      carrier_valid <= 1'b0;
      wiped_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      index_valid <= group_live;
      carrier_valid <= index_valid;
      wiped_valid <= carrier_valid;
      word_valid <= wiped_valid;
    end
  end

  // index the carrier table
  always_ff @(posedge gated_clock) begin
    if (group_live) begin
      for (int k = 0; k < 4; k++) begin
        index[k] <= phase_offset[k][31:26];
      end
      index_samples <= group_samples;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (index_valid) begin
      for (int k = 0; k < 4; k++) begin
        carrier_cosine[k] <= sine(index[k] + 6'd16);
        carrier_sine[k] <= sine(index[k]);
      end
      carrier_samples <= index_samples;
    end
  end

  // rotate each sample by the carrier
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sample_i[k] = carrier_samples[8 * k +: 4];
      sample_q[k] = carrier_samples[8 * k + 4 +: 4];
      placed_i[k] = {wiped_i[k], 3'd0};
      placed_q[k] = {wiped_q[k], 3'd0};
    end
  end

  always_ff @(posedge gated_clock) begin
    if (carrier_valid) begin
      for (int k = 0; k < 4; k++) begin
        wiped_i[k] <= 13'(sample_i[k]) * 13'(carrier_cosine[k]) + 13'(sample_q[k]) * 13'(carrier_sine[k]);
        wiped_q[k] <= 13'(sample_q[k]) * 13'(carrier_cosine[k]) - 13'(sample_i[k]) * 13'(carrier_sine[k]);
      end
    end
  end

  always_ff @(posedge gated_clock) begin
    if (wiped_valid) begin
      word_first <= {placed_q[1], placed_i[1], placed_q[0], placed_i[0]};
      word_second <= {placed_q[3], placed_i[3], placed_q[2], placed_i[2]};
    end
  end

  // write two words a cycle, one to each bank
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      group <= '0;
    else if (load_start || abort)
      group <= '0;
    else if (word_valid)
      group <= group + 9'd1;
  end

  assign group_swap = ^group;
  assign ws_request = word_valid;
  assign ws_address0 = {group[7:0], group_swap};
  assign ws_address1 = {group[7:0], ~group_swap};
  assign ws_wdata0 = group_swap ? word_second : word_first;
  assign ws_wdata1 = group_swap ? word_first : word_second;
  assign load_done = word_valid & (group == 9'd511);
  assign busy = replay_request_valid | (outstanding != 2'd0) | loading;

endmodule
