// Header check against the chunk bitmap and transfer table, owning both memory ports.
module rx_check (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      link_op_valid,
  input  logic [3:0]      link_op_next,
  input  logic [3:0]      link_op_abort,
  input  logic [3:0][5:0] link_op_id,
  input  logic [3:0]      link_op_gen,
  input  logic [3:0][7:0] link_op_index,
  input  logic [3:0]      link_op_last,
  output logic [3:0]      link_op_grant,
  output logic [3:0]      dec_valid,
  output logic [3:0]      dec_accept,
  input  logic            track_op_valid,
  input  logic            track_op_count,       // 1 count, 0 bitmap row clear
  input  logic [6:0]      track_op_row,
  input  logic [7:0]      track_op_bitmap_row,
  input  logic            track_op_poison,
  input  logic            track_op_write_error,
  output logic            track_op_grant,
  output logic            track_row_valid,
  output logic [6:0]      track_row_address,
  output logic [63:0]     track_row_data,
  output logic            track_row_whole,      // count reaches the last index with this chunk
  output logic            track_row_poison,
  output logic            track_row_write_error,
  input  logic [63:0]     track_row_update,
  output logic            track_clear_written,
  input  logic            retire_valid,
  input  logic [5:0]      retire_id,
  input  logic            retire_gen,
  output logic            retire_ready,
  output logic            retire_close,         // close open chunks of the retired row
  output logic [6:0]      retire_close_row,
  output logic            stat_accept,
  output logic            stat_drop,
  output logic            bitmap_ce,
  output logic            bitmap_we,
  output logic [7:0]      bitmap_addr,
  output logic [63:0]     bitmap_wdata,
  input  logic [63:0]     bitmap_rdata,
  output logic            table_ce,
  output logic            table_we,
  output logic [6:0]      table_addr,
  output logic [63:0]     table_wdata,
  input  logic [63:0]     table_rdata
);

  import ce_pkg::*;

  localparam logic [2:0] OP_HEADER = 3'd0;
  localparam logic [2:0] OP_ABORT = 3'd1;
  localparam logic [2:0] OP_COUNT = 3'd2;
  localparam logic [2:0] OP_CLEAR = 3'd3;
  localparam logic [2:0] OP_RETIRE = 3'd4;

  // MEMORY CLEAR AFTER RESET
  // Every table row comes out of reset done, so it drops all headers until software retires
  // it. A sender that kept running through this engine's reset cannot reopen a row.
  logic       init_busy;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_row <= '0;
    end else if (init_busy) begin
      init_row <= init_row + 8'd1;
      if (init_row == 8'hFF) begin
        init_busy <= 1'b0;
      end
    end
  end

  // An operation reads in the cycle it is issued and writes three cycles later. Issue is
  // allowed on alternate cycles only, so reads fall on one parity and writes on the other
  // and the single-port memories never see both in one cycle.
  logic issue_slot;

  always_ff @(posedge clk) begin
    if (!rst_n || init_busy) begin
      issue_slot <= 1'b0;
      if (init_row == 8'hFF) begin
        issue_slot <= 1'b1;
      end
    end else begin
      issue_slot <= !issue_slot;
    end
  end

  // LINK ARBITRATION
  // The pick is made a cycle ahead from the requests as they will stand in the issue cycle,
  // so the issue cycle only muxes the winner onto the memory address.
  logic [1:0] last_link;
  logic [1:0] next_pick;
  logic       next_found;
  logic [1:0] link_pick;
  logic       link_found;

  always_comb begin
    next_pick = last_link;
    next_found = 1'b0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!next_found && link_op_next[2'(last_link + 2'(offset))]) begin
        next_found = 1'b1;
        next_pick = 2'(last_link + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_pick <= '0;
      link_found <= 1'b0;
    end else begin
      link_pick <= next_pick;
      link_found <= next_found;
    end
  end

  // RETIRE SEQUENCE
  // Bitmap rows 0 to 2 are cleared first and the table row goes idle with row 3. Link ops
  // may issue between these four, so a header of the row issued before the last of them is
  // dropped, as it could otherwise set a bit in a bitmap row already cleared.
  logic       retire_active;
  logic [2:0] retire_step;      // ops issued

  // ISSUE
  logic issue_open;
  logic issue_link;
  logic issue_retire;
  logic issue_track;

  assign issue_open = issue_slot & !init_busy;
  assign issue_link = issue_open & link_found;
  assign issue_retire = issue_open & !link_found & retire_active & !retire_step[2];
  assign issue_track = issue_open & !link_found & !issue_retire & track_op_valid;

  always_comb begin
    link_op_grant = '0;
    link_op_grant[link_pick] = issue_link;
  end

  assign track_op_grant = issue_track;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_link <= '0;
      retire_active <= 1'b0;
      retire_step <= '0;
      retire_ready <= 1'b0;
    end else begin
      if (issue_link) begin
        last_link <= link_pick;
      end

      if (retire_valid & !retire_active & !retire_ready) begin
        retire_active <= 1'b1;
        retire_step <= '0;
      end

      if (issue_retire) begin
        retire_step <= retire_step + 3'd1;
      end

      // Ready after the last write
      retire_ready <= retire_close;
      if (retire_close) begin
        retire_active <= 1'b0;
      end
    end
  end

  // Issued operation
  logic [7:0] pick_index;
  logic [5:0] pick_id;
  logic [2:0] issue_kind;
  logic [7:0] issue_bitmap_row;
  logic [6:0] issue_table_row;
  logic       issue_last;
  logic       issue_bitmap_read;
  logic       issue_table_read;

  assign pick_index = link_op_index[link_pick];
  assign pick_id = link_op_id[link_pick];

  always_comb begin
    issue_kind = OP_CLEAR;
    issue_bitmap_row = track_op_bitmap_row;
    issue_table_row = track_op_row;
    issue_last = link_op_last[link_pick];
    issue_bitmap_read = 1'b0;
    issue_table_read = 1'b0;
    if (issue_link) begin
      issue_kind = link_op_abort[link_pick] ? OP_ABORT : OP_HEADER;
      issue_bitmap_row = {pick_id, pick_index[7:6]};
      issue_table_row = {link_op_gen[link_pick], pick_id};
      issue_bitmap_read = 1'b1;
      issue_table_read = !link_op_abort[link_pick];
    end else if (issue_retire) begin
      issue_kind = OP_RETIRE;
      issue_bitmap_row = {retire_id, retire_step[1:0]};
      issue_table_row = {retire_gen, retire_id};
      issue_last = (retire_step[1:0] == 2'd3);
    end else if (issue_track) begin
      issue_kind = track_op_count ? OP_COUNT : OP_CLEAR;
      issue_table_read = track_op_count;
    end
  end

  // CAPTURE STAGE
  logic        capture_valid;
  logic [2:0]  capture_kind;
  logic [1:0]  capture_link;
  logic [7:0]  capture_bitmap_row;
  logic [6:0]  capture_table_row;
  logic [7:0]  capture_index;
  logic        capture_last;
  logic        capture_poison;
  logic        capture_write_error;
  logic        capture_retiring;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue_link | issue_retire | issue_track;
    end
  end

  logic issue_clock;

  clock_gate u_issue_gate (
    .clk(clk),
    .enable(issue_open),
    .test_en(scan_en),
    .gclk(issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    capture_kind <= issue_kind;
    capture_link <= link_pick;
    capture_bitmap_row <= issue_bitmap_row;
    capture_table_row <= issue_table_row;
    capture_index <= pick_index;
    capture_last <= issue_last;
    capture_poison <= track_op_poison;
    capture_write_error <= track_op_write_error;
    capture_retiring <= retire_active & !retire_step[2];
  end

  // WRITE STAGE REGISTERS
  logic        write_bitmap_we;
  logic [7:0]  write_bitmap_row;
  logic [63:0] write_bitmap_data;
  logic        write_table_we;
  logic [6:0]  write_table_row;
  logic [63:0] write_table_data;

  // COMPARE STAGE
  logic        compare_valid;
  logic [2:0]  compare_kind;
  logic [1:0]  compare_link;
  logic [7:0]  compare_bitmap_row;
  logic [6:0]  compare_table_row;
  logic [7:0]  compare_index;
  logic        compare_last;
  logic        compare_poison;
  logic        compare_write_error;
  logic [63:0] compare_bitmap_raw;
  logic [63:0] compare_table_raw;
  logic        compare_bitmap_hit;   // the op ahead wrote this row after this op read it
  logic        compare_table_hit;
  logic        compare_forward_bit;  // chunk bit in the op ahead's bitmap word
  logic        compare_forward_whole;
  logic        compare_retiring;     // row under retire, header dropped

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= capture_valid;
    end
  end

  // The op issued one slot earlier writes while this one is in capture, after this one read, so
  // its row is compared now and its data, still held in the write stage, replaces the stale word.
  logic capture_clock;

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_valid),
    .test_en(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    compare_kind <= capture_kind;
    compare_link <= capture_link;
    compare_bitmap_row <= capture_bitmap_row;
    compare_table_row <= capture_table_row;
    compare_index <= capture_index;
    compare_last <= capture_last;
    compare_poison <= capture_poison;
    compare_write_error <= capture_write_error;
    compare_bitmap_hit <= write_bitmap_we & (write_bitmap_row == capture_bitmap_row);
    compare_table_hit <= write_table_we & (write_table_row == capture_table_row);
    compare_forward_bit <= write_bitmap_data[capture_index[5:0]];
    compare_forward_whole <= write_table_data[ROW_LAST_KNOWN_BIT] & (write_table_data[ROW_COUNT_LSB +: 9] == {1'b0, write_table_data[ROW_LAST_LSB +: 8]});
    compare_bitmap_raw <= bitmap_rdata;
    compare_table_raw <= table_rdata;
    compare_retiring <= capture_retiring & (capture_table_row == {retire_gen, retire_id});
  end

  // Decision
  logic [63:0] bitmap_now;
  logic [63:0] table_now;
  logic [63:0] bit_mask;
  logic        bit_now;
  logic [1:0]  row_state;
  logic        header_accept;
  logic [63:0] header_row;
  logic        is_header;

  assign bitmap_now = compare_bitmap_hit ? write_bitmap_data : compare_bitmap_raw;
  assign table_now = compare_table_hit ? write_table_data : compare_table_raw;
  assign bit_mask = 64'd1 << compare_index[5:0];
  assign bit_now = compare_bitmap_hit ? compare_forward_bit : compare_bitmap_raw[compare_index[5:0]];
  assign row_state = compare_table_hit ? write_table_data[ROW_STATE_LSB +: 2] : compare_table_raw[ROW_STATE_LSB +: 2];
  assign header_accept = (row_state != ROW_DONE) & ((row_state == ROW_IDLE) | !bit_now) & !compare_retiring;
  assign is_header = compare_valid & (compare_kind == OP_HEADER);

  always_comb begin
    header_row = table_now;
    header_row[ROW_STATE_LSB +: 2] = ROW_OPEN;
    if (compare_last) begin
      header_row[ROW_LAST_LSB +: 8] = compare_index;
      header_row[ROW_LAST_KNOWN_BIT] = 1'b1;
    end
  end

  assign track_row_valid = compare_valid & (compare_kind == OP_COUNT);
  assign track_row_address = compare_table_row;
  assign track_row_data = table_now;
  assign track_row_whole = compare_table_hit ? compare_forward_whole : compare_table_raw[ROW_LAST_KNOWN_BIT] & (compare_table_raw[ROW_COUNT_LSB +: 9] == {1'b0, compare_table_raw[ROW_LAST_LSB +: 8]});
  assign track_row_poison = compare_poison;
  assign track_row_write_error = compare_write_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= '0;
      dec_accept <= '0;
      stat_accept <= 1'b0;
      stat_drop <= 1'b0;
    end else begin
      for (int link = 0; link < 4; link++) begin
        dec_valid[link] <= is_header & (compare_link == 2'(link));
        dec_accept[link] <= is_header & (compare_link == 2'(link)) & header_accept;
      end
      stat_accept <= is_header & header_accept;
      stat_drop <= is_header & !header_accept;
    end
  end

  // WRITE STAGE
  logic write_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_bitmap_we <= 1'b0;
      write_table_we <= 1'b0;
      write_clear <= 1'b0;
      retire_close <= 1'b0;
    end else begin
      write_bitmap_we <= compare_valid & (compare_kind == OP_HEADER ? header_accept : compare_kind != OP_COUNT);
      write_table_we <= compare_valid & ((is_header & header_accept) | (compare_kind == OP_COUNT) | ((compare_kind == OP_RETIRE) & compare_last));
      write_clear <= compare_valid & (compare_kind == OP_CLEAR);
      retire_close <= compare_valid & (compare_kind == OP_RETIRE) & compare_last;
    end
  end

  logic write_clock;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(compare_valid),
    .test_en(scan_en),
    .gclk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_bitmap_row <= compare_bitmap_row;
    write_table_row <= compare_table_row;
    case (compare_kind)
      OP_HEADER: write_bitmap_data <= bitmap_now | bit_mask;
      OP_ABORT: write_bitmap_data <= bitmap_now & ~bit_mask;
      default: write_bitmap_data <= '0;
    endcase
    case (compare_kind)
      OP_HEADER: write_table_data <= header_row;
      OP_COUNT: write_table_data <= track_row_update;
      default: write_table_data <= '0;
    endcase
  end

  assign track_clear_written = write_clear;
  assign retire_close_row = write_table_row;

  // MEMORY PORTS
  assign bitmap_ce = init_busy | (issue_open & issue_bitmap_read) | write_bitmap_we;
  assign bitmap_we = init_busy | write_bitmap_we;
  assign bitmap_addr = init_busy ? init_row : (write_bitmap_we ? write_bitmap_row : issue_bitmap_row);
  assign bitmap_wdata = init_busy ? 64'd0 : write_bitmap_data;
  assign table_ce = init_busy | (issue_open & issue_table_read) | write_table_we;
  assign table_we = init_busy | write_table_we;
  assign table_addr = init_busy ? init_row[6:0] : (write_table_we ? write_table_row : issue_table_row);
  assign table_wdata = init_busy ? 64'(ROW_DONE) << ROW_STATE_LSB : write_table_data;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(issue_open & (write_bitmap_we | write_table_we)))
    else $error("rx_check: read and write on one memory cycle");

  // A header is popped in the cycle it reaches the FIFO output of an idle link and asks for
  // issue from the next cycle, so five cycles from the FIFO output are four from the request.
  logic [3:0] header_request;
  logic [3:0] quiet;

  assign header_request = link_op_valid & ~link_op_abort;

  for (genvar link = 0; link < 4; link++) begin : g_bound
    assign quiet[link] = !(|(link_op_valid & ~(4'b1 << link)));

    assert property (@(posedge clk) disable iff (!rst_n) !link_op_grant[link] || link_op_valid[link])
      else $error("rx_check: link %0d granted without a request", link);

    assert property (@(posedge clk) disable iff (!rst_n)
      !($past(header_request[link], 4) && !$past(header_request[link], 5) && !$past(init_busy, 4) && $past(quiet[link], 4) && $past(quiet[link], 3))
      || dec_valid[link] || $past(dec_valid[link]) || $past(dec_valid[link], 2) || $past(dec_valid[link], 3))
      else $error("rx_check: link %0d header decision later than five cycles", link);

    // Four headers that rise together take four slots, so the last is decided by C11
    assert property (@(posedge clk) disable iff (!rst_n)
      !(($past(header_request, 10) == 4'hF) && ($past(header_request, 11) == 4'h0) && !$past(init_busy, 10))
      || dec_valid[link] || $past(dec_valid[link]) || $past(dec_valid[link], 2) || $past(dec_valid[link], 3)
      || $past(dec_valid[link], 4) || $past(dec_valid[link], 5) || $past(dec_valid[link], 6)
      || $past(dec_valid[link], 7) || $past(dec_valid[link], 8) || $past(dec_valid[link], 9))
      else $error("rx_check: link %0d header decision later than C11 with four headers at once", link);
  end

endmodule
