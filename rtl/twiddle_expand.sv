// Twiddle octant expansion

module twiddle_expand (
  input  logic               inverse,
  input  logic               bypass,
  input  logic               swap,
  input  logic               upper,
  input  logic               reflect,
  input  logic [31:0]        entry,
  output logic signed [16:0] weight_real,
  output logic signed [16:0] weight_imag
);

  logic signed [16:0] entry_cosine;
  logic signed [16:0] entry_sine;
  logic signed [16:0] first;
  logic signed [16:0] second;
  logic signed [16:0] cosine;
  logic signed [16:0] sine;

  assign entry_cosine = $signed({1'b0, entry[31:16]});
  assign entry_sine = $signed({1'b0, entry[15:0]});

  // mirror about 45 degrees
  assign first = reflect ? entry_sine : entry_cosine;
  assign second = reflect ? entry_cosine : entry_sine;

  // Unit weights take 17 bits, so W^0 and the 90 degree swap pass through
  // the multiplier exactly instead of through a separate path.
  always_comb begin
    if (bypass) begin
      cosine = 17'sd32768;
      sine = 17'sd0;
    end else if (swap) begin
      cosine = 17'sd0;
      sine = 17'sd32768;
    end else if (upper) begin
      cosine = -second;
      sine = first;
    end else begin
      cosine = first;
      sine = second;
    end
  end

  // conjugate for the forward direction
  assign weight_real = cosine;
  assign weight_imag = inverse ? sine : -sine;

endmodule
