// Formats shared by the copy engine units.
package ce_pkg;

  localparam int LINKS = 4;
  localparam int CHUNK_BEATS = 16;

  // DESCRIPTOR FIELDS
  localparam int DSC_SRC_LSB = 0;
  localparam int DSC_DST_LSB = 35;
  localparam int DSC_LEN_LSB = 70;
  localparam int DSC_ENDPOINT_LSB = 82;
  localparam int DSC_ID_LSB = 86;
  localparam int DSC_GEN_BIT = 92;

  // HEADER FIELDS
  localparam int HDR_ADDR_LSB = 0;
  localparam int HDR_ENDPOINT_LSB = 35;
  localparam int HDR_ID_LSB = 39;
  localparam int HDR_GEN_BIT = 45;
  localparam int HDR_INDEX_LSB = 46;
  localparam int HDR_LAST_BIT = 54;
  localparam int HDR_BEATS_LSB = 55;
  localparam int HDR_CUT_BIT = 63;

  // STATUS FLIT
  localparam int STATUS_POISON_BIT = 0;

  // TRANSFER TABLE ROW
  localparam logic [1:0] ROW_IDLE = 2'd0;
  localparam logic [1:0] ROW_OPEN = 2'd1;
  localparam logic [1:0] ROW_DONE = 2'd2;
  localparam int ROW_STATE_LSB = 0;
  localparam int ROW_COUNT_LSB = 2;
  localparam int ROW_LAST_LSB = 11;
  localparam int ROW_LAST_KNOWN_BIT = 19;
  localparam int ROW_READ_ERROR_BIT = 20;
  localparam int ROW_WRITE_ERROR_BIT = 21;

  // COMPLETION WORD
  localparam int CPL_ID_LSB = 0;
  localparam int CPL_GEN_BIT = 6;
  localparam int CPL_READ_ERROR_BIT = 7;
  localparam int CPL_WRITE_ERROR_BIT = 8;
  localparam int CPL_CHUNKS_LSB = 9;

  typedef struct packed {
    logic [34:0] source;
    logic [34:0] destination;
    logic [11:0] beats_less_one;
    logic [3:0]  endpoint;
    logic [5:0]  id;
    logic        generation;
  } descriptor_t;

  typedef struct packed {
    logic [34:0] address;
    logic [3:0]  endpoint;
    logic [5:0]  id;
    logic        generation;
    logic [7:0]  index;
    logic        last;
    logic [3:0]  beats_less_one;
  } header_t;

  function automatic descriptor_t unpack_descriptor(input logic [127:0] word);
    descriptor_t value;
    value.source = word[DSC_SRC_LSB +: 35];
    value.destination = word[DSC_DST_LSB +: 35];
    value.beats_less_one = word[DSC_LEN_LSB +: 12];
    value.endpoint = word[DSC_ENDPOINT_LSB +: 4];
    value.id = word[DSC_ID_LSB +: 6];
    value.generation = word[DSC_GEN_BIT];
    return value;
  endfunction

  function automatic logic [63:0] pack_header(input header_t value);
    logic [63:0] word;
    word = '0;
    word[HDR_ADDR_LSB +: 35] = value.address;
    word[HDR_ENDPOINT_LSB +: 4] = value.endpoint;
    word[HDR_ID_LSB +: 6] = value.id;
    word[HDR_GEN_BIT] = value.generation;
    word[HDR_INDEX_LSB +: 8] = value.index;
    word[HDR_LAST_BIT] = value.last;
    word[HDR_BEATS_LSB +: 4] = value.beats_less_one;
    return word;
  endfunction

  function automatic header_t unpack_header(input logic [63:0] word);
    header_t value;
    value.address = word[HDR_ADDR_LSB +: 35];
    value.endpoint = word[HDR_ENDPOINT_LSB +: 4];
    value.id = word[HDR_ID_LSB +: 6];
    value.generation = word[HDR_GEN_BIT];
    value.index = word[HDR_INDEX_LSB +: 8];
    value.last = word[HDR_LAST_BIT];
    value.beats_less_one = word[HDR_BEATS_LSB +: 4];
    return value;
  endfunction

  // Flits of a chunk: header, four per beat, status
  function automatic logic [6:0] chunk_flits(input logic [3:0] beats_less_one);
    return 7'(({3'b0, beats_less_one} + 7'd1) * 7'd4 + 7'd2);
  endfunction

  function automatic logic [15:0] binary_to_gray16(input logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] gray_to_binary16(input logic [15:0] value);
    logic [15:0] result;
    result[15] = value[15];
    for (int bit_index = 14; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  function automatic logic [7:0] binary_to_gray8(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary8(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

endpackage
