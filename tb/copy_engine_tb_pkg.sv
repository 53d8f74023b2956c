package copy_engine_tb_pkg;

  localparam int MAX_DESCRIPTORS = 256;
  localparam int MAX_HEADERS = 8192;

  int    failures = 0;
  string first_failure = "";

  // FAILURE RECORD
  function automatic void fail(string reason);
    if (failures == 0)
      first_failure = reason;
    failures++;
    $display("%0.3f ns ERROR %s", $realtime, reason);
  endfunction

  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    return name;
  endfunction

  // MEMORY CONTENT
  function automatic logic [255:0] beat_pattern(logic [34:0] beat);
    logic [255:0] data;
    for (int j = 0; j < 4; j++)
      data[64*j +: 64] = {beat, 2'(j), 27'h5C0FFEE ^ beat[26:0]};
    return data;
  endfunction

  // DESCRIPTOR FIELDS
  function automatic logic [34:0] descriptor_source(logic [127:0] descriptor);
    return descriptor[34:0];
  endfunction

  function automatic logic [34:0] descriptor_destination(logic [127:0] descriptor);
    return descriptor[69:35];
  endfunction

  function automatic int descriptor_beats(logic [127:0] descriptor);
    return int'(descriptor[81:70]) + 1;
  endfunction

  function automatic logic [6:0] descriptor_row(logic [127:0] descriptor);
    return {descriptor[92], descriptor[91:86]};
  endfunction

  function automatic int chunk_total(int beats);
    return (beats + 15) / 16;
  endfunction

  function automatic int chunk_beats(logic [127:0] descriptor, int index);
    int remaining = descriptor_beats(descriptor) - 16 * index;
    return remaining > 16 ? 16 : remaining;
  endfunction

  function automatic logic chunk_poison(logic [127:0] descriptor, int index, logic [39:0] low [2],
                                       logic [39:0] high [2]);
    for (int b = 0; b < chunk_beats(descriptor, index); b++) begin
      logic [39:0] address = {descriptor_source(descriptor) + 35'(16 * index + b), 5'd0};
      for (int w = 0; w < 2; w++)
        if (address >= low[w] && address < high[w])
          return 1;
    end
    return 0;
  endfunction

  // RING PACKETS
  localparam logic [1:0] RING_READ = 2'b01;
  localparam logic [1:0] RING_WRITE = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;

  localparam logic [1:0] RING_OK = 2'b00;
  localparam logic [1:0] RING_CORE_RESET = 2'b01;
  localparam logic [1:0] RING_UNKNOWN = 2'b10;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_MARK_WEIGHT = 8'h02;
  localparam logic [7:0] REG_RETIRE = 8'h03;
  localparam logic [7:0] REG_TX_CHUNKS = 8'h04;
  localparam logic [7:0] REG_RESENT = 8'h08;
  localparam logic [7:0] REG_RX_ACCEPTED = 8'h0C;
  localparam logic [7:0] REG_RX_DROPPED = 8'h0D;
  localparam logic [7:0] REG_COMPLETIONS = 8'h0E;
  localparam logic [7:0] REG_LINK_ENABLE = 8'h0F;

endpackage
