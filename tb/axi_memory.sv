module axi_memory #(
  parameter int READ_LATENCY = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready = 0,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  output logic         rvalid = 0,
  input  logic         rready,
  output logic [255:0] rdata = '0,
  output logic [3:0]   rid = '0,
  output logic [1:0]   rresp = '0,
  output logic         rlast = 0,

  input  logic         awvalid,
  output logic         awready = 0,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awid,
  input  logic         wvalid,
  output logic         wready = 0,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid = 0,
  input  logic         bready,
  output logic [3:0]   bid = '0,
  output logic [1:0]   bresp = '0,

  input  logic         read_stall,           // arready low one cycle in three
  input  logic [39:0]  slave_error_low,      // reads answered with SLVERR
  input  logic [39:0]  slave_error_high,
  input  logic [39:0]  decode_error_low,     // reads answered with DECERR
  input  logic [39:0]  decode_error_high,
  input  logic [39:0]  write_error_low,      // writes answered with SLVERR
  input  logic [39:0]  write_error_high,
  input  logic [39:0]  late_low,             // writes answered late_cycles after their last beat
  input  logic [39:0]  late_high,
  input  int           late_cycles,
  input  logic         late_error,           // and with SLVERR
  input  int           beat_gap,             // cycles from one beat of a burst to the next
  input  logic         reorder,              // beats of due bursts of all IDs in random order

  output logic         write_seen = 0,
  output logic [39:0]  write_address,
  output logic [255:0] write_data,
  output logic         response_seen = 0,
  output logic [39:0]  response_address,
  output int           response_beats
);
  import copy_engine_tb_pkg::*;

  typedef struct {
    logic [39:0] address;
    int          beats;
    int          beat;
    longint      due;
    logic [3:0]  id;
    logic        error;
  } burst_t;

  burst_t       reads [16][$];
  burst_t       writes [$];
  burst_t       responses [16][$];
  logic [255:0] store [logic [34:0]];
  int           outstanding [4] = '{default: 0};
  longint       cycle = 0;
  int           read_turn = 0;
  bit           ar_order = 0;           // bursts return whole and in AR order, not interleaved over IDs
  logic [3:0]   read_order [$];
  int           response_turn = 0;
  int           read_latency = READ_LATENCY;   // core cycles from AR to the first R beat, set by a test

  logic         next_rvalid = 0;
  logic [255:0] next_rdata = '0;
  logic [3:0]   next_rid = '0;
  logic [1:0]   next_rresp = '0;
  logic         next_rlast = 0;
  logic         next_bvalid = 0;
  logic [3:0]   next_bid = '0;
  logic [1:0]   next_bresp = '0;
  logic         next_ready = 0;
  logic         next_arready = 0;

  function automatic bit in_window(logic [39:0] address, logic [39:0] low, logic [39:0] high);
    return address >= low && address < high;
  endfunction

  function automatic void check_burst(string channel, logic [39:0] address, logic [7:0] length, logic [2:0] size,
                                      logic [1:0] burst);
    if (size != 3'd5)
      fail($sformatf("%s size %0d at %h, expected 5", channel, size, address));
    if (burst != 2'b01)
      fail($sformatf("%s burst type %0d at %h, expected INCR", channel, burst, address));
    if (address[4:0] != 5'd0)
      fail($sformatf("%s address %h is not beat aligned", channel, address));
    if (length > 8'd1)
      fail($sformatf("%s length %0d beats at %h, expected 1 or 2", channel, length + 1, address));
    if (int'(address[11:0]) + 32 * (int'(length) + 1) > 4096)
      fail($sformatf("%s burst of %0d beats at %h crosses 4 KB", channel, length + 1, address));
  endfunction

  function automatic logic [255:0] memory_read(logic [34:0] beat);
    if (store.exists(beat))
      return store[beat];
    return beat_pattern(beat);
  endfunction

  // CHANNEL MODEL
  always @(posedge clk) begin
    burst_t burst;

    cycle++;
    write_seen <= 0;
    response_seen <= 0;

    if (!rst_n) begin
      for (int id = 0; id < 16; id++) begin
        reads[id].delete();
        responses[id].delete();
      end
      read_order.delete();
      writes.delete();
      outstanding = '{default: 0};
      next_rvalid = 0;
      next_bvalid = 0;
      next_ready = 0;
      next_arready = 0;
    end else begin
      next_ready = 1;
      next_arready = !(read_stall && cycle % 3 == 0);

      // read address
      if (arvalid && arready) begin
        check_burst("AR", araddr, arlen, arsize, arburst);
        burst.address = araddr;
        burst.beats = int'(arlen) + 1;
        burst.beat = 0;
        burst.due = cycle + read_latency;
        burst.id = arid;
        burst.error = 0;
        reads[arid].push_back(burst);
        read_order.push_back(arid);
        outstanding[arid[1:0]]++;
        if (outstanding[arid[1:0]] > 9)
          fail($sformatf("%0d read bursts outstanding for link %0d, at most 9 allowed",
                         outstanding[arid[1:0]], arid[1:0]));
        if (outstanding.sum() > 36)
          fail($sformatf("%0d read bursts outstanding, at most 36 allowed", outstanding.sum()));
      end

      // read data, interleaved over IDs
      if (rvalid && rready) begin
        reads[rid][0].beat++;
        reads[rid][0].due = cycle + beat_gap;
        if (reads[rid][0].beat == reads[rid][0].beats) begin
          void'(reads[rid].pop_front());
          outstanding[rid[1:0]]--;
          for (int n = 0; n < read_order.size(); n++)
            if (read_order[n] == rid) begin
              read_order.delete(n);
              break;
            end
        end
        next_rvalid = 0;
      end
      if (!next_rvalid) begin
        automatic int choice = -1;
        if (reorder) begin
          automatic int due [$];
          for (int id = 0; id < 16; id++)
            if (reads[id].size() != 0 && reads[id][0].due <= cycle)
              due.push_back(id);
          if (due.size() != 0)
            choice = due[$urandom_range(due.size() - 1)];
        end else begin
          for (int k = 1; k <= 16; k++) begin
            automatic int id = (read_turn + k) % 16;
            if (choice < 0 && reads[id].size() != 0 && reads[id][0].due <= cycle &&
                (!ar_order || 4'(id) == read_order[0]))
              choice = id;
          end
        end
        if (choice >= 0) begin
          automatic logic [39:0] address = reads[choice][0].address + 40'(32 * reads[choice][0].beat);
          next_rvalid = 1;
          next_rid = 4'(choice);
          next_rdata = memory_read(address[39:5]);
          next_rlast = reads[choice][0].beat == reads[choice][0].beats - 1;
          next_rresp = in_window(address, slave_error_low, slave_error_high) ? 2'b10 :
                       in_window(address, decode_error_low, decode_error_high) ? 2'b11 : 2'b00;
          read_turn = choice;
        end
      end

      // write address and data
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen, awsize, awburst);
        if (awid[3:2] != 2'b00)
          fail($sformatf("AW id %h at %h, expected a link number", awid, awaddr));
        burst.address = awaddr;
        burst.beats = int'(awlen) + 1;
        burst.beat = 0;
        burst.due = 0;
        burst.id = awid;
        burst.error = 0;
        writes.push_back(burst);
      end
      if (wvalid && wready) begin
        if (writes.size() == 0) begin
          fail("W beat without a write address");
        end else begin
          automatic logic [39:0] address = writes[0].address + 40'(32 * writes[0].beat);
          if (wstrb != '1)
            fail($sformatf("W strobe %h at %h, expected all ones", wstrb, address));
          if (wlast != (writes[0].beat == writes[0].beats - 1))
            fail($sformatf("W last %0d on beat %0d of a %0d-beat burst at %h", wlast, writes[0].beat,
                           writes[0].beats, writes[0].address));
          store[address[39:5]] = wdata;
          write_seen <= 1;
          write_address <= address;
          write_data <= wdata;
          if (in_window(address, write_error_low, write_error_high))
            writes[0].error = 1;
          writes[0].beat++;
          if (writes[0].beat == writes[0].beats) begin
            burst = writes.pop_front();
            burst.due = cycle + 4 + (cycle % 5);
            if (in_window(burst.address, late_low, late_high)) begin
              burst.due = cycle + late_cycles;
              burst.error |= late_error;
            end
            responses[burst.id].push_back(burst);
          end
        end
      end

      // write responses
      if (bvalid && bready) begin
        burst = responses[bid].pop_front();
        response_seen <= 1;
        response_address <= burst.address;
        response_beats <= burst.beats;
        next_bvalid = 0;
      end
      if (!next_bvalid) begin
        for (int k = 1; k <= 16; k++) begin
          automatic int id = (response_turn + k) % 16;
          if (!next_bvalid && responses[id].size() != 0 && responses[id][0].due <= cycle) begin
            next_bvalid = 1;
            next_bid = 4'(id);
            next_bresp = responses[id][0].error ? 2'b10 : 2'b00;
            response_turn = id;
          end
        end
      end
    end
  end

  // OUTPUTS AT THE FALLING EDGE
  always @(negedge clk) begin
    arready <= next_arready;
    awready <= next_ready;
    wready <= next_ready;
    rvalid <= next_rvalid;
    rdata <= next_rdata;
    rid <= next_rid;
    rresp <= next_rresp;
    rlast <= next_rlast;
    bvalid <= next_bvalid;
    bid <= next_bid;
    bresp <= next_bresp;
  end

endmodule
