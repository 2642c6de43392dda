// Replica chip loader

module replica_loader (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        issue_valid,
  output logic        issue_ready,
  input  logic [7:0]  issue_satellite,
  input  logic        abort,
  output logic        load_done,
  output logic        busy,

  output logic        replica_request_valid,
  input  logic        replica_request_ready,
  output logic [7:0]  replica_request_satellite,
  input  logic        replica_valid,
  output logic        replica_ready,
  input  logic [31:0] replica_data,

  output logic        cg_request,
  output logic [8:0]  cg_address0,
  output logic [8:0]  cg_address1,
  output logic [63:0] cg_wdata0,
  output logic [63:0] cg_wdata1
);

  localparam logic [15:0] PLUS = 16'h4000;
  localparam logic [15:0] MINUS = 16'hc000;

  logic        gated_clock;
  logic        request_accept;
  logic        beat_fire;
  logic        head_done;
  logic        outstanding;
  logic        discard;
  logic [5:0]  beat_count;

  logic [31:0] beat_q;
  logic        beat_full;
  logic [2:0]  quarter;
  logic [3:0]  chips;
  logic        word_valid;
  logic [63:0] word_first;
  logic [63:0] word_second;
  logic [8:0]  group;
  logic        group_swap;

  clock_gate gate (
    .clock       (clock),
    .enable      (issue_valid | abort | replica_request_valid | outstanding | beat_full | word_valid | !reset_n),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // count the request and its beats
  assign request_accept = replica_request_valid & replica_request_ready;
  assign beat_fire = replica_valid & replica_ready;
  assign head_done = beat_fire & (beat_count == 6'd63);
  assign issue_ready = ~replica_request_valid & ~outstanding;
  assign replica_ready = outstanding & (discard | ~beat_full | (quarter == 3'd7));

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      replica_request_valid <= 1'b0;
      replica_request_satellite <= '0;
      outstanding <= 1'b0;
      discard <= 1'b0;
      beat_count <= '0;
    end else begin
      if (beat_fire)
        beat_count <= beat_count + 6'd1;
      if (head_done) begin
        outstanding <= 1'b0;
        discard <= 1'b0;
      end
      if (request_accept) begin
        replica_request_valid <= 1'b0;
        outstanding <= 1'b1;
      end
      if (issue_valid && issue_ready) begin
        replica_request_valid <= 1'b1;
        replica_request_satellite <= issue_satellite;
      end
      // Withdraw a request not yet taken, and drain a taken one.
      if (abort) begin
        replica_request_valid <= 1'b0;
        discard <= (outstanding & ~head_done) | request_accept;
      end
    end
  end

  // hold one beat, four chips a cycle
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_full <= 1'b0;
      quarter <= '0;
    end else if (abort) begin
      beat_full <= 1'b0;
      quarter <= '0;
    end else begin
      if (beat_full)
        quarter <= quarter + 3'd1;
      if (beat_full && quarter == 3'd7)
        beat_full <= 1'b0;
      if (beat_fire && !discard)
        beat_full <= 1'b1;
    end
  end

  always_ff @(posedge gated_clock) begin
    if (beat_fire && !discard)
      beat_q <= replica_data;
  end

  // map chips to +-16384 with zero quadrature
  assign chips = beat_q[4 * quarter +: 4];

  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      word_valid <= 1'b0;
    else if (abort)
      word_valid <= 1'b0;
    else
      word_valid <= beat_full;
  end

  always_ff @(posedge gated_clock) begin
    if (beat_full) begin
      word_first <= {16'd0, chips[1] ? MINUS : PLUS, 16'd0, chips[0] ? MINUS : PLUS};
      word_second <= {16'd0, chips[3] ? MINUS : PLUS, 16'd0, chips[2] ? MINUS : PLUS};
    end
  end

  // write two words a cycle, one to each bank
  always_ff @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      group <= '0;
    else if (abort)
      group <= '0;
    else if (word_valid)
      group <= group + 9'd1;
  end

  assign group_swap = ^group;
  assign cg_request = word_valid;
  assign cg_address0 = {group[7:0], group_swap};
  assign cg_address1 = {group[7:0], ~group_swap};
  assign cg_wdata0 = group_swap ? word_second : word_first;
  assign cg_wdata1 = group_swap ? word_first : word_second;
  assign load_done = word_valid & (group == 9'd511);
  assign busy = replica_request_valid | outstanding | beat_full | word_valid;

endmodule
