// Receive path of the copy engine, from the four RX FIFOs to the AXI4 write and completion ports.
module rx_path #(
  parameter int GATHER_DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       rxf_rd_valid,
  input  logic [3:0]       rxf_rd_head,
  input  logic [3:0][63:0] rxf_rd_data,
  output logic [3:0]       rxf_rd_ready,
  output logic             axi_awvalid,
  input  logic             axi_awready,
  output logic [39:0]      axi_awaddr,
  output logic [7:0]       axi_awlen,
  output logic [2:0]       axi_awsize,
  output logic [1:0]       axi_awburst,
  output logic [3:0]       axi_awid,
  output logic             axi_wvalid,
  input  logic             axi_wready,
  output logic [255:0]     axi_wdata,
  output logic [31:0]      axi_wstrb,
  output logic             axi_wlast,
  input  logic             axi_bvalid,
  output logic             axi_bready,
  input  logic [3:0]       axi_bid,
  input  logic [1:0]       axi_bresp,
  output logic             cpl_valid,
  output logic [31:0]      cpl_data,
  input  logic             cpl_ready,
  input  logic             retire_valid,
  input  logic [5:0]       retire_id,
  input  logic             retire_gen,
  output logic             retire_ready,
  output logic             stat_accept,
  output logic             stat_drop,
  output logic             stat_cpl,
  output logic             stat_read_error,
  output logic             stat_write_error
);

  // LINK OPERATIONS AND DECISIONS
  logic [3:0]       link_op_valid;
  logic [3:0]       link_op_next;
  logic [3:0]       link_op_abort;
  logic [3:0][5:0]  link_op_id;
  logic [3:0]       link_op_gen;
  logic [3:0][7:0]  link_op_index;
  logic [3:0]       link_op_last;
  logic [3:0]       link_op_grant;
  logic [3:0]       dec_valid;
  logic [3:0]       dec_accept;
  logic             retire_close;
  logic [6:0]       retire_close_row;

  // GROUPS AND BEATS
  logic [3:0]        group_valid;
  logic [3:0]        group_cross;
  logic [3:0][34:0]  group_address;
  logic [3:0]        group_pair;
  logic [3:0]        group_first;
  logic [3:0]        group_last;
  logic [3:0]        group_poison;
  logic [3:0][6:0]   group_row;
  logic [3:0]        group_take;
  logic [3:0][255:0] beat_data;
  logic [3:0]        beat_take;

  // TRACKING
  logic        count_valid;
  logic [6:0]  count_row;
  logic        count_poison;
  logic        count_write_error;
  logic        count_space;
  logic        track_op_valid;
  logic        track_op_count;
  logic [6:0]  track_op_row;
  logic [7:0]  track_op_bitmap_row;
  logic        track_op_poison;
  logic        track_op_write_error;
  logic        track_op_grant;
  logic        track_row_valid;
  logic [6:0]  track_row_address;
  logic [63:0] track_row_data;
  logic        track_row_whole;
  logic        track_row_poison;
  logic        track_row_write_error;
  logic [63:0] track_row_update;
  logic        track_clear_written;
  logic        cpl_push;
  logic [31:0] cpl_word;
  logic        cpl_space;

  // MEMORY PORTS
  logic        bitmap_ce;
  logic        bitmap_we;
  logic [7:0]  bitmap_addr;
  logic [63:0] bitmap_wdata;
  logic [63:0] bitmap_rdata;
  logic        table_ce;
  logic        table_we;
  logic [6:0]  table_addr;
  logic [63:0] table_wdata;
  logic [63:0] table_rdata;

  // GATHER PER LINK
  for (genvar link = 0; link < 4; link++) begin : g_link
    rx_gather #(
      .GATHER_DEPTH(GATHER_DEPTH)
    ) u_rx_gather (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .fifo_valid(rxf_rd_valid[link]),
      .fifo_head(rxf_rd_head[link]),
      .fifo_data(rxf_rd_data[link]),
      .fifo_ready(rxf_rd_ready[link]),
      .op_valid(link_op_valid[link]),
      .op_next(link_op_next[link]),
      .op_abort(link_op_abort[link]),
      .op_id(link_op_id[link]),
      .op_gen(link_op_gen[link]),
      .op_index(link_op_index[link]),
      .op_last(link_op_last[link]),
      .op_grant(link_op_grant[link]),
      .dec_valid(dec_valid[link]),
      .dec_accept(dec_accept[link]),
      .group_valid(group_valid[link]),
      .group_cross(group_cross[link]),
      .group_take(group_take[link]),
      .group_address(group_address[link]),
      .group_pair(group_pair[link]),
      .group_first(group_first[link]),
      .group_last(group_last[link]),
      .group_poison(group_poison[link]),
      .group_row(group_row[link]),
      .beat_data(beat_data[link]),
      .beat_take(beat_take[link]),
      .retire_close(retire_close),
      .retire_row(retire_close_row)
    );
  end

  // HEADER CHECK
  rx_check u_rx_check (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_op_valid(link_op_valid),
    .link_op_next(link_op_next),
    .link_op_abort(link_op_abort),
    .link_op_id(link_op_id),
    .link_op_gen(link_op_gen),
    .link_op_index(link_op_index),
    .link_op_last(link_op_last),
    .link_op_grant(link_op_grant),
    .dec_valid(dec_valid),
    .dec_accept(dec_accept),
    .track_op_valid(track_op_valid),
    .track_op_count(track_op_count),
    .track_op_row(track_op_row),
    .track_op_bitmap_row(track_op_bitmap_row),
    .track_op_poison(track_op_poison),
    .track_op_write_error(track_op_write_error),
    .track_op_grant(track_op_grant),
    .track_row_valid(track_row_valid),
    .track_row_address(track_row_address),
    .track_row_data(track_row_data),
    .track_row_whole(track_row_whole),
    .track_row_poison(track_row_poison),
    .track_row_write_error(track_row_write_error),
    .track_row_update(track_row_update),
    .track_clear_written(track_clear_written),
    .retire_valid(retire_valid),
    .retire_id(retire_id),
    .retire_gen(retire_gen),
    .retire_ready(retire_ready),
    .retire_close(retire_close),
    .retire_close_row(retire_close_row),
    .stat_accept(stat_accept),
    .stat_drop(stat_drop),
    .bitmap_ce(bitmap_ce),
    .bitmap_we(bitmap_we),
    .bitmap_addr(bitmap_addr),
    .bitmap_wdata(bitmap_wdata),
    .bitmap_rdata(bitmap_rdata),
    .table_ce(table_ce),
    .table_we(table_we),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_rdata(table_rdata)
  );

  sram_256x64 u_bitmap (
    .clk(clk),
    .ce(bitmap_ce),
    .we(bitmap_we),
    .addr(bitmap_addr),
    .wdata(bitmap_wdata),
    .rdata(bitmap_rdata)
  );

  sram_128x64 u_xfer_table (
    .clk(clk),
    .ce(table_ce),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_rdata)
  );

  // AXI4 WRITES
  wr_issue u_wr_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .group_valid(group_valid),
    .group_cross(group_cross),
    .group_take(group_take),
    .group_address(group_address),
    .group_pair(group_pair),
    .group_first(group_first),
    .group_last(group_last),
    .group_poison(group_poison),
    .group_row(group_row),
    .beat_data(beat_data),
    .beat_take(beat_take),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awid(axi_awid),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .count_valid(count_valid),
    .count_row(count_row),
    .count_poison(count_poison),
    .count_write_error(count_write_error),
    .count_space(count_space)
  );

  // TRANSFER TRACKING
  xfer_track u_xfer_track (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .count_valid(count_valid),
    .count_row(count_row),
    .count_poison(count_poison),
    .count_write_error(count_write_error),
    .count_space(count_space),
    .op_valid(track_op_valid),
    .op_count(track_op_count),
    .op_row(track_op_row),
    .op_bitmap_row(track_op_bitmap_row),
    .op_poison(track_op_poison),
    .op_write_error(track_op_write_error),
    .op_grant(track_op_grant),
    .row_valid(track_row_valid),
    .row_address(track_row_address),
    .row_data(track_row_data),
    .row_whole(track_row_whole),
    .row_poison(track_row_poison),
    .row_write_error(track_row_write_error),
    .row_update(track_row_update),
    .clear_written(track_clear_written),
    .cpl_push(cpl_push),
    .cpl_word(cpl_word),
    .cpl_space(cpl_space)
  );

  // COMPLETION PORT
  cpl_out u_cpl_out (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .push(cpl_push),
    .push_word(cpl_word),
    .space(cpl_space),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_ready(cpl_ready),
    .stat_cpl(stat_cpl),
    .stat_read_error(stat_read_error),
    .stat_write_error(stat_write_error)
  );

  // ASSERTIONS
  // A head flit popped in C0 that meets an accepted open chunk raises an abort in C1, and its
  // own header follows one slot after the abort, so it is decided by C7 when no other link has
  // a request in C1 to C4. A cut marker also aborts, but no header stands behind it.
  // Signals under $past are kept at module level, because Verilator never samples a net
  // declared inside a generate block there.
  logic [3:0] head_pop;        // head flit taken from the FIFO, not a cut marker
  logic [3:0] abort_request;
  logic [3:0] quiet;           // no other link has a request

  assign abort_request = link_op_valid & link_op_abort;

  for (genvar link = 0; link < 4; link++) begin : g_abort_bound
    assign head_pop[link] = rxf_rd_valid[link] & rxf_rd_ready[link] & rxf_rd_head[link] & !rxf_rd_data[link][ce_pkg::HDR_CUT_BIT];
    assign quiet[link] = !(|(link_op_valid & ~(4'b1 << link)));

    assert property (@(posedge clk) disable iff (!rst_n)
      !($past(head_pop[link], 7) && $past(abort_request[link], 6) && !$past(abort_request[link], 7)
        && $past(quiet[link], 6) && $past(quiet[link], 5) && $past(quiet[link], 4) && $past(quiet[link], 3))
      || dec_valid[link] || $past(dec_valid[link]) || $past(dec_valid[link], 2) || $past(dec_valid[link], 3)
      || $past(dec_valid[link], 4) || $past(dec_valid[link], 5))
      else $error("rx_path: link %0d header behind an abort decided later than C7", link);
  end

endmodule
