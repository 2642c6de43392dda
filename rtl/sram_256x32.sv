// Single-port 256x32 memory wrapper

module sram_256x32 (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic         request,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [31:0]  write_data,
  output logic [31:0]  read_data
);

  logic         gated_clock;
  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [31:0]  data_q;
  logic         capture_q;
  logic         macro_enable;
  logic [31:0]  macro_data;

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

  // Gate only the input registers. The read-capture register stays on the
  // macro's own clock branch, where the 6.6 ns access leaves no room for skew.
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

  RM_IHPSG13_1P_256x32_c2_bm_bist memory (
    .A_CLK       (clock),
    .A_MEN       (macro_enable),
    .A_WEN       (write_q),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({8{1'b0}}),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // The macro output settles 6.6 ns after the edge, so nothing but this
  // register may sit between the output pins and the next edge.
  always_ff @(posedge clock) begin
    if (capture_q)
      read_data <= macro_data;
  end

endmodule
