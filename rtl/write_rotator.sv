module write_rotator (
  input  logic [2047:0]      entry_data,
  input  logic [7:0][2:0]    rotate_select,
  output logic [7:0][255:0]  bank_data
);

  logic [7:0][255:0] lane_data;

  assign lane_data = entry_data;

  for (genvar bank = 0; bank < 8; bank++) begin : gen_bank
    assign bank_data[bank] = lane_data[rotate_select[bank]];
  end

endmodule
