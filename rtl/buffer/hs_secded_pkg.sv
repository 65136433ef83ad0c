// Hsiao (72,64) SECDED code of the cell buffer
package hs_secded_pkg;

  // Column i is bits 8i+7:8i. The table is kept flat because Icarus
  // cannot index a two-dimensional packed parameter.
  typedef logic [511:0] column_table_t;

  typedef struct packed {
    logic [63:0] data;
    logic        corrected;
    logic        uncorrectable;
  } secded_result_t;

  function automatic int weight8(input logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // We take the 56 columns of
  // weight 3 and then the first 8 of weight 5 in numeric order, so every
  // column is odd and a double error always gives an even syndrome.
  function automatic column_table_t hsiao_columns();
    column_table_t columns;
    int n;
    columns = '0;
    n = 0;
    for (int w = 3; w <= 5; w += 2)
      for (int v = 0; v < 256; v++)
        if (n < 64 && weight8(8'(v)) == w) begin
          columns[8*n +: 8] = 8'(v);
          n++;
        end
    return columns;
  endfunction

  localparam column_table_t H_COLUMNS = hsiao_columns();

  function automatic logic [7:0] secded_check(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 64; i++)
      if (data[i])
        check ^= H_COLUMNS[8*i +: 8];
    return check;
  endfunction

  // Stored word is {check, data}
  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    return {secded_check(data), data};
  endfunction

  function automatic logic [7:0] secded_syndrome(input logic [71:0] word);
    return word[71:64] ^ secded_check(word[63:0]);
  endfunction

  function automatic secded_result_t secded_correct(input logic [63:0] data, input logic [7:0] syndrome);
    secded_result_t result;
    logic [63:0] flip;
    logic        check_bit_only;

    for (int i = 0; i < 64; i++)
      flip[i] = (syndrome == H_COLUMNS[8*i +: 8]);
    check_bit_only = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);

    result.data          = data ^ flip;
    result.corrected     = (|flip) || check_bit_only;
    result.uncorrectable = (syndrome != 8'd0) && !(|flip) && !check_bit_only;
    return result;
  endfunction

endpackage
