// SECDED code of the group table word
//
// Hamming positions 1 to 38 hold the check bits at the powers of two and the 32 data bits at
// the other positions in rising order. check[5:0] are the Hamming bits and check[6] is the
// parity of the data and check[5:0], so a single flip anywhere in the 39 stored bits is
// corrected and any double flip is detected.
package mru_ecc_pkg;

  localparam int DATA_BITS = 32;
  localparam int CODE_BITS = 7;
  localparam int LAST_POSITION = 38;

  // Hamming position of data bit index
  function automatic int data_position(input int index);
    int position;
    int count;
    position = 0;
    count = -1;
    for (int candidate = 1; candidate <= LAST_POSITION; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        count++;
        if (count == index) begin
          position = candidate;
        end
      end
    end
    return position;
  endfunction

  function automatic logic [5:0] hamming_bits(input logic [DATA_BITS-1:0] data);
    logic [5:0] bits;
    bits = '0;
    for (int i = 0; i < DATA_BITS; i++) begin
      for (int k = 0; k < 6; k++) begin
        if (((data_position(i) >> k) & 1) == 1) begin
          bits[k] = bits[k] ^ data[i];
        end
      end
    end
    return bits;
  endfunction

  function automatic logic [CODE_BITS-1:0] ecc_encode(input logic [DATA_BITS-1:0] data);
    logic [5:0] bits;
    bits = hamming_bits(data);
    return {(^data) ^ (^bits), bits};
  endfunction

  // syndrome of stored data and its stored Hamming bits
  function automatic logic [5:0] ecc_syndrome(input logic [DATA_BITS-1:0] data, input logic [5:0] stored);
    return hamming_bits(data) ^ stored;
  endfunction

  // data bits named by the syndrome
  // Each half of the syndrome is decoded on its own, so a data bit waits for one AND of two
  // decoded lines instead of a six-bit compare.
  function automatic logic [DATA_BITS-1:0] ecc_flips(input logic [5:0] syndrome);
    logic [7:0] high;
    logic [7:0] low;
    logic [DATA_BITS-1:0] flips;
    for (int value = 0; value < 8; value++) begin
      high[value] = syndrome[5:3] == 3'(value);
      low[value] = syndrome[2:0] == 3'(value);
    end
    for (int i = 0; i < DATA_BITS; i++) begin
      flips[i] = high[data_position(i) >> 3] & low[data_position(i) & 7];
    end
    return flips;
  endfunction

  // data with the bit named by the syndrome flipped
  function automatic logic [DATA_BITS-1:0] ecc_correct(input logic [DATA_BITS-1:0] data,
                                                       input logic [5:0] syndrome);
    return data ^ ecc_flips(syndrome);
  endfunction

endpackage
