// Single-port 512x64 memory wrapper

module sram_512x64 (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic         request,
  input  logic         write,
  input  logic [8:0]   address,
  input  logic [63:0]  write_data,
  output logic [63:0]  read_data
);

  logic         gated_clock;
  logic         macro_clock;
  logic         enable_q;
  logic         write_q;
  logic [8:0]   address_q;
  logic [63:0]  data_q;
  logic         capture_q;
  logic         macro_enable;
  logic [63:0]  macro_data;

  // register the macro inputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      capture_q <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request & write;
      capture_q <= macro_enable & ~write_q;
    end
  end

  // gate the input registers
  clock_gate gate (
    .clock       (clock),
    .enable      (request),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    address_q <= address;
  end

  always_ff @(posedge gated_clock) begin
    if (write)
      data_q <= write_data;
  end

  // hold the macro off in test mode
  assign macro_enable = enable_q & ~test_mode;

  // Clock the macro and its read-capture register from one gate, which opens
  // for an access and for the capture after a read. Both stay on one branch,
  // where the 6.6 ns access leaves no room for skew.
  clock_gate macro_gate (
    .clock       (clock),
    .enable      (enable_q | capture_q),
    .test_enable (scan_enable),
    .gated_clock (macro_clock)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist memory (
    .A_CLK       (macro_clock),
    .A_MEN       (macro_enable),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({9{1'b0}}),
    .A_BIST_DIN  ({64{1'b0}}),
    .A_BIST_BM   ({64{1'b0}})
  );

  // The macro output settles 6.6 ns after the edge, so nothing but this
  // register may sit between the output pins and the next edge.
  always_ff @(posedge macro_clock) begin
    if (capture_q)
      read_data <= macro_data;
  end

endmodule
