// Two-clock FIFO of 64 flits on one fakeregfile_64x64 macro, with a reset and flush handshake.
module cdc_fifo_64x64 (
  input  logic        wclk,
  input  logic        wrst_n,
  input  logic        wr_valid,
  input  logic        wr_head,
  input  logic [63:0] wr_data,
  output logic        wr_ready,
  output logic [6:0]  wr_free,
  input  logic        wr_flush_req,
  output logic        wr_flush_busy,
  input  logic        rclk,
  input  logic        rrst_n,
  output logic        rd_valid,
  output logic        rd_head,
  output logic [63:0] rd_data,
  input  logic        rd_ready,
  output logic        rd_flush_busy,
  output logic        rd_flush_echo
);

  localparam int QUEUE_DEPTH = 3;
  localparam logic [3:0] ECHO_HOLD = 4'd15;

  function automatic logic [6:0] binary_to_gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // Flush handshake rule. Each side owns one four-phase request to the other side, raised by
  // its own reset or, on the write side, by wr_flush_req. The other side echoes the request
  // through a synchronizer, holds its pointers at zero while the echo is high, and acknowledges
  // two cycles after the echo, when its cleared pointer is published. The owner drops the
  // request once it sees the acknowledge and stays busy until the acknowledge has dropped too.
  // A side is busy while its own request is open, while it echoes the other one, and for
  // ECHO_HOLD more cycles after the echo falls. The two requests never wait on each other, so any
  // mix of resets and flushes completes. Pointers cross one register later than requests, so a
  // side is busy before a cleared pointer reaches it.
  //
  // A reset can raise a request again while the acknowledge of the previous one is still seen
  // high. The hold keeps the echoing side idle through any gap short enough for that to happen,
  // so the early acknowledge never covers an entry written after the clear. Fifteen cycles
  // allow either clock to be up to about two and a half times slower than the other. The
  // request and acknowledge synchronizers have no reset, so each side keeps watching the
  // other through its own reset.

  // WRITE SIDE
  logic        write_request;                 // own flush request, phase one
  logic        write_release;                 // own flush request, phase two
  logic        write_echo;                    // read side request seen here
  logic        write_echo_delay;
  logic [3:0]  write_echo_hold;
  logic        write_ack;                     // write pointer cleared and published
  logic        read_ack_at_write;
  logic        write_busy;
  logic        write_accept;
  logic [6:0]  write_pointer;                 // entries accepted
  logic [6:0]  write_gray;                    // entries written into the macro
  logic [6:0]  read_gray_at_write;
  logic [6:0]  read_pointer_at_write;
  logic [6:0]  write_space;
  logic [6:0]  write_free;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_word;
  logic        write_head_flag;
  logic [63:0] head_column;

  // READ SIDE
  logic        read_request;
  logic        read_release;
  logic        read_echo;                     // write side request seen here
  logic        read_echo_delay;
  logic [3:0]  read_echo_hold;
  logic        read_ack;                      // read pointer cleared and published
  logic        write_ack_at_read;
  logic        read_busy;
  logic [6:0]  read_pointer;                  // entries fetched from the macro
  logic [6:0]  read_gray;
  logic [6:0]  write_gray_at_read;
  logic [6:0]  write_pointer_at_read;
  logic        fetch;
  logic [5:0]  fetch_address;
  logic        fetch_return;
  logic        fetch_head;
  logic [63:0] fetch_word;
  logic        fetch_issue;
  logic [1:0]  queue_count;
  logic [2:0]  queue_load;                    // queue entries plus fetches in flight
  logic        queue_pop;
  logic [1:0]  queue_slot;
  logic [64:0] queue_entry [QUEUE_DEPTH];     // head flag and flit

  // WRITE SIDE SYNCHRONIZERS
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_read_request (
    .clk(wclk),
    .rst_n(1'b1),
    .d(read_request),
    .q(write_echo)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_read_ack (
    .clk(wclk),
    .rst_n(1'b1),
    .d(read_ack),
    .q(read_ack_at_write)
  );

  sync_2ff #(.WIDTH(7), .RESET_VALUE(7'd0)) u_sync_read_gray (
    .clk(wclk),
    .rst_n(wrst_n),
    .d(read_gray),
    .q(read_gray_at_write)
  );

  // WRITE SIDE FLUSH REQUEST
  // A request while this side's own request is open is merged into it. Nothing is written
  // while busy, so the open flush already covers every entry written before the request.
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_request <= 1'b1;
      write_release <= 1'b0;
    end else if (write_request) begin
      if (read_ack_at_write) begin
        write_request <= 1'b0;
        write_release <= 1'b1;
      end
    end else if (write_release) begin
      if (!read_ack_at_write) begin
        write_release <= 1'b0;
      end
    end else if (wr_flush_req) begin
      write_request <= 1'b1;
    end
  end

  assign write_busy = !wrst_n || write_request || write_release || write_echo || (write_echo_hold != 4'd0);

  // WRITE SIDE ECHO
  always_ff @(posedge wclk) begin
    write_echo_delay <= write_echo;
    write_ack <= write_echo && write_echo_delay;
  end

  always_ff @(posedge wclk) begin
    if (!wrst_n || write_echo) begin
      write_echo_hold <= ECHO_HOLD;
    end else if (write_echo_hold != 4'd0) begin
      write_echo_hold <= write_echo_hold - 4'd1;
    end
  end

  // WRITE POINTERS
  assign write_accept = wr_valid && wr_ready;

  always_ff @(posedge wclk) begin
    if (!wrst_n || write_busy) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 7'(write_accept);
    end
  end

  // The published pointer trails the accept pointer by the macro input register, so an entry
  // is in the array before the read side can see it.
  always_ff @(posedge wclk) begin
    write_gray <= binary_to_gray(write_pointer);
  end

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      read_pointer_at_write <= '0;
    end else begin
      read_pointer_at_write <= gray_to_binary(read_gray_at_write);
    end
  end

  // FREE ENTRIES
  assign write_space = 7'd64 - (write_pointer - read_pointer_at_write);

  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_free <= '0;
    end else if (write_accept) begin
      write_free <= write_space - 7'd1;
    end else begin
      write_free <= write_space;
    end
  end

  assign wr_ready = !write_busy && (write_free != 7'd0);
  assign wr_free = write_busy ? 7'd0 : write_free;
  assign wr_flush_busy = write_busy;

  // MACRO WRITE PORT
  always_ff @(posedge wclk) begin
    if (!wrst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_accept;
    end
  end

  always_ff @(posedge wclk) begin
    write_address <= write_pointer[5:0];
    write_word <= wr_data;
    write_head_flag <= wr_head;
  end

  // HEAD FLAG COLUMN
  always_ff @(posedge wclk) begin
    if (write_enable) begin
      head_column[write_address] <= write_head_flag;
    end
  end

  // MACRO
  fakeregfile_64x64 u_regfile (
    .wclk(wclk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_word),
    .wmask_in({64{1'b1}}),
    .rclk(rclk),
    .ren_in(fetch),
    .raddr_in(fetch_address),
    .rdata_out(fetch_word)
  );

  // READ SIDE SYNCHRONIZERS
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_write_request (
    .clk(rclk),
    .rst_n(1'b1),
    .d(write_request),
    .q(read_echo)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_sync_write_ack (
    .clk(rclk),
    .rst_n(1'b1),
    .d(write_ack),
    .q(write_ack_at_read)
  );

  sync_2ff #(.WIDTH(7), .RESET_VALUE(7'd0)) u_sync_write_gray (
    .clk(rclk),
    .rst_n(rrst_n),
    .d(write_gray),
    .q(write_gray_at_read)
  );

  // READ SIDE FLUSH REQUEST
  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      read_request <= 1'b1;
      read_release <= 1'b0;
    end else if (read_request) begin
      if (write_ack_at_read) begin
        read_request <= 1'b0;
        read_release <= 1'b1;
      end
    end else if (read_release) begin
      if (!write_ack_at_read) begin
        read_release <= 1'b0;
      end
    end
  end

  assign read_busy = !rrst_n || read_request || read_release || read_echo || (read_echo_hold != 4'd0);
  assign rd_flush_busy = read_busy;
  assign rd_flush_echo = read_echo;

  // READ SIDE ECHO
  always_ff @(posedge rclk) begin
    read_echo_delay <= read_echo;
    read_ack <= read_echo && read_echo_delay;
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n || read_echo) begin
      read_echo_hold <= ECHO_HOLD;
    end else if (read_echo_hold != 4'd0) begin
      read_echo_hold <= read_echo_hold - 4'd1;
    end
  end

  always_ff @(posedge rclk) begin
    if (!rrst_n) begin
      write_pointer_at_read <= '0;
    end else begin
      write_pointer_at_read <= gray_to_binary(write_gray_at_read);
    end
  end

  // FETCH
  // A fetch is issued when the queue can take it in the cycle its word returns. Counting the
  // pop of this cycle keeps one flit per cycle with three queue entries.
  assign queue_pop = rd_valid && rd_ready;
  assign queue_load = 3'(queue_count) + 3'(fetch) + 3'(fetch_return);
  assign fetch_issue = !read_busy
                       && (read_pointer != write_pointer_at_read)
                       && ((queue_load < 3'(QUEUE_DEPTH)) || queue_pop);

  always_ff @(posedge rclk) begin
    if (!rrst_n || read_busy) begin
      read_pointer <= '0;
      fetch <= 1'b0;
      fetch_return <= 1'b0;
    end else begin
      read_pointer <= read_pointer + 7'(fetch_issue);
      fetch <= fetch_issue;
      fetch_return <= fetch;
    end
  end

  // The read pointer is published on the edge that the macro samples the fetch, so the write
  // side can reuse an entry only after it has been read.
  always_ff @(posedge rclk) begin
    read_gray <= binary_to_gray(read_pointer);
  end

  always_ff @(posedge rclk) begin
    fetch_address <= read_pointer[5:0];
    fetch_head <= head_column[fetch_address];
  end

  // SHOW-AHEAD QUEUE
  assign queue_slot = queue_count - 2'(queue_pop);

  always_ff @(posedge rclk) begin
    if (!rrst_n || read_busy) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count - 2'(queue_pop) + 2'(fetch_return);
    end
  end

  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_queue
    logic [64:0] behind;

    if (slot < QUEUE_DEPTH - 1) begin : g_shift
      assign behind = queue_entry[slot + 1];
    end else begin : g_last
      assign behind = queue_entry[slot];
    end

    always_ff @(posedge rclk) begin
      if (fetch_return && (queue_slot == 2'(slot))) begin
        queue_entry[slot] <= {fetch_head, fetch_word};
      end else if (queue_pop) begin
        queue_entry[slot] <= behind;
      end
    end
  end

  assign rd_valid = !read_busy && (queue_count != 2'd0);
  assign rd_head = queue_entry[0][64];
  assign rd_data = queue_entry[0][63:0];

endmodule
