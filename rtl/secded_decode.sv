// Extended Hamming SEC-DED decoder with single and double error flags.
module secded_decode #(
  parameter  int DATA_WIDTH  = 20,
  localparam int CHECK_WIDTH = (DATA_WIDTH <= 4)  ? 3 :
                               (DATA_WIDTH <= 11) ? 4 :
                               (DATA_WIDTH <= 26) ? 5 :
                               (DATA_WIDTH <= 57) ? 6 : 7,
  localparam int CODE_WIDTH  = DATA_WIDTH + CHECK_WIDTH + 1
) (
  input  wire  [CODE_WIDTH-1:0] codeword,
  output logic [DATA_WIDTH-1:0] data,
  output logic                  single_error,
  output logic                  double_error
);

  localparam int LAST_POSITION = DATA_WIDTH + CHECK_WIDTH;

  function automatic logic [DATA_WIDTH-1:0] check_mask(input int check_index);
    int data_index;
    check_mask = '0;
    data_index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0 && data_index < DATA_WIDTH) begin
        check_mask[data_index] = ((position >> check_index) & 1) != 0;
        data_index++;
      end
    end
  endfunction

  function automatic logic [CHECK_WIDTH-1:0] data_position(input int wanted_index);
    int data_index;
    data_position = '0;
    data_index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data_index == wanted_index) begin
          data_position = position[CHECK_WIDTH-1:0];
        end
        data_index++;
      end
    end
  endfunction

  logic [DATA_WIDTH-1:0]  stored_data;
  logic [CHECK_WIDTH-1:0] stored_check;
  logic [CHECK_WIDTH-1:0] syndrome;
  logic                   parity_error;  // odd number of flipped bits
  logic                   position_valid;

  assign stored_data = codeword[DATA_WIDTH-1:0];
  assign stored_check = codeword[CODE_WIDTH-2:DATA_WIDTH];

  // SYNDROME
  for (genvar check_index = 0; check_index < CHECK_WIDTH; check_index++) begin : g_syndrome
    localparam logic [DATA_WIDTH-1:0] MASK = check_mask(check_index);
    assign syndrome[check_index] = stored_check[check_index] ^ (^(stored_data & MASK));
  end

  assign parity_error = ^codeword;

  // CORRECTION
  for (genvar data_index = 0; data_index < DATA_WIDTH; data_index++) begin : g_correct
    localparam logic [CHECK_WIDTH-1:0] POSITION = data_position(data_index);
    assign data[data_index] = stored_data[data_index] ^ (parity_error && syndrome == POSITION);
  end

  // An odd error count that points past the last position cannot be one flipped bit.
  assign position_valid = {1'b0, syndrome} <= (CHECK_WIDTH + 1)'(LAST_POSITION);
  assign single_error = parity_error && position_valid;
  assign double_error = (!parity_error && syndrome != '0) || (parity_error && !position_valid);

endmodule
