// Cell count case: exactly the planned 60,000 cells

module adwa_acq (
  input  [1:0] data_in,
  output [1:0] data_out
);

  wire [59898:0] inverted;
  wire [99:0] buffered;
  wire tie_low;

  // 59898 inverters and an OR gate
  assign inverted[0] = data_in[0];
  genvar index;
  generate
    for (index = 0; index < 59898; index = index + 1) begin : logic_cells
      sg13g2_inv_1 cell (.A(inverted[index]), .Y(inverted[index + 1]));
    end
  endgenerate
  assign data_out[0] = inverted[59898];
  sg13g2_or2_1 join_tie (.A(buffered[99]), .B(tie_low), .X(data_out[1]));

  // 100 buffers and one tie cell
  sg13g2_buf_1 first_buffer (.A(data_in[1]), .X(buffered[0]));
  generate
    for (index = 1; index < 100; index = index + 1) begin : buffers
      sg13g2_buf_1 cell (.A(buffered[index - 1]), .X(buffered[index]));
    end
  endgenerate
  sg13g2_tielo tie (.L_LO(tie_low));

endmodule
