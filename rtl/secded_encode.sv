// Extended Hamming SEC-DED encoder, codeword {parity, check bits, data}.
module secded_encode #(
  parameter  int DATA_WIDTH  = 20,
  localparam int CHECK_WIDTH = (DATA_WIDTH <= 4)  ? 3 :
                               (DATA_WIDTH <= 11) ? 4 :
                               (DATA_WIDTH <= 26) ? 5 :
                               (DATA_WIDTH <= 57) ? 6 : 7,
  localparam int CODE_WIDTH  = DATA_WIDTH + CHECK_WIDTH + 1
) (
  input  wire  [DATA_WIDTH-1:0] data,
  output logic [CODE_WIDTH-1:0] codeword
);

  // Data bit 0 takes position 3, and the following bits skip every power of two.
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

  // A data bit enters the overall parity directly and once through every check bit that covers it,
  // so the parity is taken straight from the data bits whose position has an even number of ones.
  function automatic logic [DATA_WIDTH-1:0] parity_mask();
    int data_index;
    logic odd_weight;
    parity_mask = '0;
    data_index = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0 && data_index < DATA_WIDTH) begin
        odd_weight = 1'b0;
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          odd_weight = odd_weight ^ (((position >> bit_index) & 1) != 0);
        end
        parity_mask[data_index] = !odd_weight;
        data_index++;
      end
    end
  endfunction

  localparam logic [DATA_WIDTH-1:0] PARITY_MASK = parity_mask();

  logic [CHECK_WIDTH-1:0] check;

  for (genvar check_index = 0; check_index < CHECK_WIDTH; check_index++) begin : g_check
    localparam logic [DATA_WIDTH-1:0] MASK = check_mask(check_index);
    assign check[check_index] = ^(data & MASK);
  end

  assign codeword = {^(data & PARITY_MASK), check, data};

endmodule
