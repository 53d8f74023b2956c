module scoreboard (
  input  logic             core_clk,
  input  logic             lnk_clk,
  input  logic             core_rst_n,
  input  logic             lnk_rst_n,

  input  logic             dsc_valid,
  input  logic [2:0]       dsc_queue,
  input  logic [127:0]     dsc_data,
  input  logic [7:0]       dsc_ready,

  input  logic             read_valid,         // AR handshake
  input  logic [39:0]      read_address,
  input  logic [7:0]       read_length,

  input  logic [3:0]       tx_valid,
  input  logic [3:0]       tx_head,
  input  logic [63:0]      tx_flit [4],
  input  logic [3:0]       tx_retrain,
  input  logic [3:0]       rx_valid,
  input  logic [3:0]       rx_head,
  input  logic [63:0]      rx_flit [4],
  input  logic [3:0]       rx_retrain,

  input  logic             write_seen,
  input  logic [39:0]      write_address,
  input  logic [255:0]     write_data,
  input  logic             response_seen,
  input  logic [39:0]      response_address,
  input  int               response_beats,

  input  logic             cpl_valid,
  input  logic             cpl_ready,
  input  logic [31:0]      cpl_data,

  input  logic [39:0]      poison_low [2],     // read error windows
  input  logic [39:0]      poison_high [2],
  input  logic             flush_cut,          // rising edge: an lnk reset flushed the RX FIFOs
  input  logic             final_check
);
  import copy_engine_tb_pkg::*;

  // CASE FILES
  logic [131:0] descriptor_file [MAX_DESCRIPTORS];
  logic [63:0]  header_file [MAX_HEADERS];
  logic [31:0]  completion_file [MAX_DESCRIPTORS];
  int           descriptor_count = 0;
  int           first_header [MAX_DESCRIPTORS];
  int           link_enable_first = 0;    // first descriptor of the LINK_ENABLE cases
  int           loopback_first = 0;       // first descriptor of the loopback phase of test=workload

  // TRANSFER STATE
  int           active [128];
  bit           accepted [MAX_DESCRIPTORS] = '{default: 0};
  bit           completed [MAX_DESCRIPTORS] = '{default: 0};
  bit           abandoned [MAX_DESCRIPTORS] = '{default: 0};
  bit           received_only [MAX_DESCRIPTORS] = '{default: 0};   // chunks come from the link partner alone
  bit           sent_only [MAX_DESCRIPTORS] = '{default: 0};       // chunks go to a far receiver alone
  bit           refused [MAX_DESCRIPTORS] = '{default: 0};         // its row is done at the receiver, no chunk written
  bit           refusal_expected [MAX_DESCRIPTORS] = '{default: 0};
  bit           early_completion [MAX_DESCRIPTORS] = '{default: 0};  // a stale chunk counted into its row first
  bit           row_retired [128] = '{default: 0};                 // retired since the last core reset and not used since
  int           sent_link [MAX_DESCRIPTORS][256];
  int           sent_epoch [MAX_DESCRIPTORS][256];
  int           cuts [MAX_DESCRIPTORS][256];
  int           writes [logic [34:0]];
  int           pending [logic [34:0]];
  realtime      last_response [MAX_DESCRIPTORS];
  realtime      taken_time [MAX_DESCRIPTORS];
  realtime      completion_time [MAX_DESCRIPTORS];
  realtime      first_read_time [MAX_DESCRIPTORS] = '{default: 0};
  int           take_order [MAX_DESCRIPTORS];       // position among the takes of its queue

  // COUNTS FOR THE TEST
  int           accepted_count = 0;
  int           completed_count = 0;
  int           open_transfers = 0;
  int           queue_accepted [8] = '{default: 0};
  int           tx_first [4] = '{default: 0};
  int           first_link [$];          // link and descriptor of every first send, in order
  int           first_descriptor [$];
  int           tx_repeat [4] = '{default: 0};
  int           epoch [4] = '{default: 0};
  int           tx_chunks_done = 0;
  int           rx_headers = 0;
  int           rx_link_headers [4] = '{default: 0};
  int           rx_cut_copies = 0;
  int           beats_written = 0;

  // LINK MONITOR STATE
  bit           tx_open [4] = '{default: 0};
  int           queue_last_sent [4][8];                   // last descriptor of each queue first sent on a link
  int           queue_last_order [4][8] = '{default: '{default: -1}};
  int           queue_last_chunk [4][8];
  bit           tx_disturbed [4] = '{default: 0};
  int           tx_descriptor [4] = '{default: 0};
  int           tx_chunk [4] = '{default: 0};
  int           tx_position [4] = '{default: 0};
  int           tx_length [4] = '{default: 0};
  bit           rx_open [4] = '{default: 0};
  int           rx_descriptor [4] = '{default: 0};
  int           rx_chunk [4] = '{default: 0};
  int           rx_left [4] = '{default: 0};
  int           rx_recent [4][$];
  realtime      rx_header_time [4];
  logic [3:0]   tx_retrain_seen = '0;
  logic         lnk_rst_seen = 0;
  logic         flush_seen = 0;
  logic         final_seen = 0;
  logic         core_rst_seen = 0;
  logic         cpl_stalled = 0;
  logic [31:0]  cpl_stalled_data;

  function automatic void count_descriptors(inout int header_index);
    while (descriptor_count < MAX_DESCRIPTORS && descriptor_file[descriptor_count] != '1) begin
      first_header[descriptor_count] = header_index;
      header_index += chunk_total(descriptor_beats(descriptor(descriptor_count)));
      descriptor_count++;
    end
  endfunction

  function automatic void append_cases(string name, inout int header_index);
    $readmemh($sformatf("tests/cases/%s_descriptors.hex", name), descriptor_file, descriptor_count);
    $readmemh($sformatf("tests/cases/%s_headers.hex", name), header_file, header_index);
    $readmemh($sformatf("tests/cases/%s_completions.hex", name), completion_file, descriptor_count);
    count_descriptors(header_index);
  endfunction

  function automatic logic [127:0] descriptor(int index);
    return descriptor_file[index][127:0];
  endfunction

  function automatic int find_by_destination(logic [34:0] beat);
    for (int k = 0; k < descriptor_count; k++) begin
      logic [34:0] offset = beat - descriptor_destination(descriptor(k));
      if (offset < 35'(descriptor_beats(descriptor(k))))
        return k;
    end
    return -1;
  endfunction

  function automatic int find_by_source(logic [34:0] beat);
    for (int k = 0; k < descriptor_count; k++) begin
      logic [34:0] offset = beat - descriptor_source(descriptor(k));
      if (offset < 35'(descriptor_beats(descriptor(k))))
        return k;
    end
    return -1;
  endfunction

  // ROW STATE AT THE RECEIVER
  // Every row is done after a core reset, and again once a transfer has used it, so each use needs a retire first.
  function automatic void mark_retired(logic [6:0] row);
    row_retired[row] = 1;
  endfunction

  function automatic bit claim_row(int index);
    logic [6:0] row = descriptor_row(descriptor(index));
    bit         ready = row_retired[row];
    row_retired[row] = 0;
    if (!ready && !refusal_expected[index])
      fail($sformatf("descriptor %0d uses row %h, which is done and was not retired", index, row));
    return ready;
  endfunction

  // TRANSFERS THE TEST OPENS
  function automatic void expect_received(int index);
    void'(claim_row(index));
    accepted[index] = 1;
    received_only[index] = 1;
    accepted_count++;
    open_transfers++;
    active[descriptor_row(descriptor(index))] = index;
  endfunction

  function automatic void expect_sent(int index);
    sent_only[index] = 1;
  endfunction

  // A far engine abandons a transfer when its own core is reset, and the row is then retired.
  function automatic void abandon(int index);
    abandoned[index] = 1;
    refused[index] = 1;
    if (!completed[index])
      open_transfers--;
  endfunction

  function automatic bit responses_due(int index);
    for (int b = 0; b < descriptor_beats(descriptor(index)); b++) begin
      logic [34:0] beat = descriptor_destination(descriptor(index)) + 35'(b);
      if (pending.exists(beat) && pending[beat] > 0)
        return 1;
    end
    return 0;
  endfunction

  // A transfer abandoned by a core reset is submitted again as new, after its row was retired.
  function automatic void forget_transfer(int index);
    for (int b = 0; b < descriptor_beats(descriptor(index)); b++)
      writes.delete(descriptor_destination(descriptor(index)) + 35'(b));
    for (int c = 0; c < 256; c++) begin
      sent_link[index][c] = -1;
      cuts[index][c] = 0;
    end
    accepted[index] = 0;
    abandoned[index] = 0;
    refused[index] = 0;
    refusal_expected[index] = 0;
  endfunction

  // LOAD
  initial begin
    string test = test_name();
    int    header_index;

    for (int k = 0; k < MAX_DESCRIPTORS; k++)
      descriptor_file[k] = '1;
    $readmemh($sformatf("tests/cases/%s_descriptors.hex", test), descriptor_file);
    $readmemh($sformatf("tests/cases/%s_headers.hex", test), header_file);
    $readmemh($sformatf("tests/cases/%s_completions.hex", test), completion_file);
    header_index = 0;
    count_descriptors(header_index);

    // LINK_ENABLE cases and the loopback phase, appended from their own files
    link_enable_first = descriptor_count;
    if (test == "select")
      append_cases("link_enable", header_index);
    loopback_first = descriptor_count;
    if (test == "workload")
      append_cases("loopback", header_index);
    if (descriptor_count == 0)
      fail($sformatf("no descriptors in tests/cases/%s_descriptors.hex", test));
    for (int r = 0; r < 128; r++)
      active[r] = -1;
    for (int k = 0; k < MAX_DESCRIPTORS; k++)
      for (int c = 0; c < 256; c++) begin
        sent_link[k][c] = -1;
        sent_epoch[k][c] = 0;
        cuts[k][c] = 0;
      end
  end

  // DESCRIPTORS, WRITES AND COMPLETIONS
  always @(posedge core_clk) begin
    core_rst_seen <= core_rst_n;

    // core reset abandons every open transfer
    if (!core_rst_n && core_rst_seen) begin
      for (int k = 0; k < descriptor_count; k++)
        if (accepted[k] && !completed[k]) begin
          abandoned[k] = 1;
          refused[k] = 1;
        end
      open_transfers = 0;
      pending.delete();
      row_retired = '{default: 0};
      cpl_stalled <= 0;
    end

    if (core_rst_n && dsc_valid && dsc_ready[dsc_queue]) begin
      automatic int index = -1;
      for (int k = 0; k < descriptor_count; k++)
        if (descriptor_file[k] == {1'b0, dsc_queue, dsc_data})
          index = k;
      if (index < 0)
        fail($sformatf("descriptor %h taken on queue %0d is not in the case file", dsc_data, dsc_queue));
      else if (accepted[index])
        fail($sformatf("descriptor %0d taken twice", index));
      else begin
        refused[index] = sent_only[index] ? 0 : !claim_row(index);
        accepted[index] = 1;
        accepted_count++;
        if (!refused[index] && !sent_only[index])
          open_transfers++;
        take_order[index] = queue_accepted[dsc_queue];
        queue_accepted[dsc_queue]++;
        taken_time[index] = $realtime;
        first_read_time[index] = 0;
        active[descriptor_row(dsc_data)] = index;
      end
    end

    // read plan: pairs at even beat offsets of a chunk, single beats at the end and at a page end
    if (read_valid && core_rst_n) begin
      automatic int index = find_by_source(read_address[39:5]);
      if (index < 0)
        fail($sformatf("read at %h outside every source", read_address));
      else begin
        automatic int offset = int'(read_address[39:5] - descriptor_source(descriptor(index)));
        automatic int beats = chunk_beats(descriptor(index), offset / 16);
        automatic int position = offset % 16;
        automatic bit page_end = read_address[11:5] == 7'h7F;
        automatic bit page_start = read_address[11:5] == 7'h00;
        if (first_read_time[index] == 0)
          first_read_time[index] = $realtime;
        if (!(position % 2 == 0 && read_length == 8'd1 && position + 1 < beats && !page_end) &&
            !(position % 2 == 0 && read_length == 8'd0 && (position == beats - 1 || page_end)) &&
            !(position % 2 == 1 && read_length == 8'd0 && page_start))
          fail($sformatf("read of %0d beats at %h is not in the read plan of chunk %0d of descriptor %0d",
                         read_length + 1, read_address, offset / 16, index));
      end
    end

    if (write_seen && core_rst_n) begin
      automatic logic [34:0] beat = write_address[39:5];
      automatic int          index = find_by_destination(beat);
      if (index < 0)
        fail($sformatf("write at %h outside every destination", write_address));
      else begin
        automatic int          offset = int'(beat - descriptor_destination(descriptor(index)));
        automatic logic [34:0] source = descriptor_source(descriptor(index)) + 35'(offset);
        automatic int          allowed = 1 + cuts[index][offset / 16];
        if (refused[index])
          fail($sformatf("write at %h for descriptor %0d, whose row is done at the receiver", write_address, index));
        if (write_data != beat_pattern(source))
          fail($sformatf("write at %h (descriptor %0d beat %0d) carries the data of source beat %h",
                         write_address, index, offset, write_data[63:29]));
        writes[beat] = writes.exists(beat) ? writes[beat] + 1 : 1;
        pending[beat] = pending.exists(beat) ? pending[beat] + 1 : 1;
        beats_written++;
        if (!abandoned[index] && writes[beat] > allowed)
          fail($sformatf("beat %0d of descriptor %0d written %0d times, %0d allowed", offset, index, writes[beat],
                         allowed));
      end
    end

    if (response_seen && core_rst_n && find_by_destination(response_address[39:5]) >= 0)
      last_response[find_by_destination(response_address[39:5])] = $realtime;
    if (response_seen && core_rst_n)
      for (int b = 0; b < response_beats; b++) begin
        automatic logic [34:0] beat = response_address[39:5] + 35'(b);
        if (pending.exists(beat) && pending[beat] > 0)
          pending[beat]--;
      end

    // completion port
    if (cpl_stalled && core_rst_n && (!cpl_valid || cpl_data != cpl_stalled_data))
      fail($sformatf("completion %h withdrawn or changed before cpl_ready", cpl_stalled_data));
    cpl_stalled <= core_rst_n && cpl_valid && !cpl_ready;
    cpl_stalled_data <= cpl_data;
    if (core_rst_n && cpl_valid && cpl_ready) begin
      automatic int index = active[cpl_data[6:0]];
      if (index < 0)
        fail($sformatf("completion %h for a transfer never taken", cpl_data));
      else if (completed[index])
        fail($sformatf("second completion %h for descriptor %0d", cpl_data, index));
      else if (refused[index])
        fail($sformatf("completion %h for descriptor %0d, whose row is done at the receiver", cpl_data, index));
      else begin
        automatic logic [127:0] entry = descriptor(index);
        if (cpl_data != completion_file[index])
          fail($sformatf("completion %h for descriptor %0d, expected %h", cpl_data, index, completion_file[index]));
        for (int b = 0; b < descriptor_beats(entry) && !early_completion[index]; b++) begin
          automatic logic [34:0] beat = descriptor_destination(entry) + 35'(b);
          if (!writes.exists(beat)) begin
            fail($sformatf("completion of descriptor %0d before its beat %0d was written", index, b));
            break;
          end
          if (pending.exists(beat) && pending[beat] > 0) begin
            fail($sformatf("completion of descriptor %0d before the write response of beat %0d", index, b));
            break;
          end
        end
        completed[index] = 1;
        completion_time[index] = $realtime;
        completed_count++;
        if (!abandoned[index])
          open_transfers--;
      end
    end

    // end of run
    final_seen <= final_check;
    if (final_check && !final_seen)
      for (int k = 0; k < descriptor_count; k++) begin
        if (accepted[k] && !abandoned[k] && !refused[k] && !completed[k] && !sent_only[k])
          fail($sformatf("descriptor %0d never completed", k));
        if (accepted[k] && !abandoned[k] && !received_only[k])
          for (int c = 0; c < chunk_total(descriptor_beats(descriptor(k))); c++)
            if (sent_link[k][c] < 0)
              fail($sformatf("chunk %0d of descriptor %0d never sent", c, k));
      end
  end

  // TRANSMIT MONITOR
  always @(posedge lnk_clk) begin
    if (!core_rst_n)
      queue_last_order = '{default: '{default: -1}};
    for (int i = 0; i < 4; i++) begin
      if ((tx_retrain[i] && !tx_retrain_seen[i]) || (!lnk_rst_n && lnk_rst_seen))
        epoch[i]++;
      if (tx_retrain[i] || !core_rst_n || !lnk_rst_n)
        tx_disturbed[i] = 1;
    end

    // flits sent once tx_retrain is high never reach the wire
    for (int i = 0; i < 4 && lnk_rst_n; i++) begin
      automatic bit on_wire = tx_valid[i] && !tx_retrain[i];

      if (on_wire && tx_head[i]) begin
        automatic logic [63:0] flit = tx_flit[i];
        automatic int          index = active[flit[45:39]];
        automatic int          chunk = int'(flit[53:46]);
        if (tx_open[i] && !tx_disturbed[i])
          fail($sformatf("link %0d: header %h with %0d flits of the previous chunk missing", i, flit,
                         tx_length[i] - tx_position[i]));
        tx_open[i] = 0;
        tx_disturbed[i] = tx_retrain[i] || !core_rst_n || !lnk_rst_n;
        if (flit[63])
          fail($sformatf("link %0d: cut marker %h sent on the link", i, flit));
        else if (index < 0)
          fail($sformatf("link %0d: header %h of a transfer never taken", i, flit));
        else if (chunk >= chunk_total(descriptor_beats(descriptor(index))))
          fail($sformatf("link %0d: header %h has chunk index %0d beyond the transfer", i, flit, chunk));
        else begin
          if (flit != header_file[first_header[index] + chunk])
            fail($sformatf("link %0d: header %h for chunk %0d of descriptor %0d, expected %h", i, flit, chunk, index,
                           header_file[first_header[index] + chunk]));
          if (sent_link[index][chunk] < 0) begin
            automatic int queue = int'(descriptor_file[index][130:128]);
            automatic int order = take_order[index];
            if (accepted[index] && !received_only[index]) begin
              if (order < queue_last_order[i][queue] ||
                  (order == queue_last_order[i][queue] && chunk <= queue_last_chunk[i][queue]))
                fail($sformatf("link %0d: chunk %0d of descriptor %0d (take %0d of queue %0d) first sent after chunk %0d of descriptor %0d (take %0d)",
                               i, chunk, index, order, queue, queue_last_chunk[i][queue], queue_last_sent[i][queue],
                               queue_last_order[i][queue]));
              queue_last_sent[i][queue] = index;
              queue_last_order[i][queue] = order;
              queue_last_chunk[i][queue] = chunk;
            end
            sent_link[index][chunk] = i;
            sent_epoch[index][chunk] = epoch[i];
            tx_first[i]++;
            first_link.push_back(i);
            first_descriptor.push_back(index);
          end else begin
            tx_repeat[i]++;
            if (!abandoned[index] && sent_link[index][chunk] != i)
              fail($sformatf("link %0d: chunk %0d of descriptor %0d resent, first sent on link %0d", i, chunk, index,
                             sent_link[index][chunk]));
            if (!abandoned[index] && sent_epoch[index][chunk] == epoch[i])
              fail($sformatf("link %0d: chunk %0d of descriptor %0d sent twice without a retrain", i, chunk,
                             index));
            sent_epoch[index][chunk] = epoch[i];
          end
          tx_open[i] = 1;
          tx_descriptor[i] = index;
          tx_chunk[i] = chunk;
          tx_position[i] = 0;
          tx_length[i] = 4 * chunk_beats(descriptor(index), chunk) + 1;
        end
      end else if (on_wire && !tx_open[i]) begin
        if (!tx_disturbed[i])
          fail($sformatf("link %0d: flit %h outside a chunk", i, tx_flit[i]));
      end else if (on_wire) begin
        automatic int          index = tx_descriptor[i];
        automatic int          position = tx_position[i];
        automatic logic [63:0] expected;
        if (position < tx_length[i] - 1) begin
          automatic logic [34:0] beat = descriptor_source(descriptor(index)) + 35'(16 * tx_chunk[i] + position / 4);
          automatic logic [255:0] data = beat_pattern(beat);
          expected = data[64 * (position % 4) +: 64];
        end else
          expected = {63'd0, chunk_poison(descriptor(index), tx_chunk[i], poison_low, poison_high)};
        if (tx_flit[i] != expected)
          fail($sformatf("link %0d: flit %0d of chunk %0d of descriptor %0d is %h, expected %h", i, position + 1,
                         tx_chunk[i], index, tx_flit[i], expected));
        tx_position[i]++;
        if (tx_position[i] == tx_length[i]) begin
          tx_open[i] = 0;
          tx_chunks_done++;
        end
      end
    end
    tx_retrain_seen <= tx_retrain;
    lnk_rst_seen <= lnk_rst_n;
  end

  // RECEIVE MONITOR
  always @(posedge lnk_clk) begin
    for (int i = 0; i < 4 && lnk_rst_n; i++) begin
      if (rx_retrain[i] && rx_open[i]) begin
        cuts[rx_descriptor[i]][rx_chunk[i]]++;
        rx_cut_copies++;
        rx_open[i] = 0;
      end
      if (rx_valid[i] && rx_head[i]) begin
        automatic int index = find_by_destination(rx_flit[i][34:0]);
        if (rx_open[i]) begin
          cuts[rx_descriptor[i]][rx_chunk[i]]++;
          rx_cut_copies++;
        end
        rx_open[i] = 0;
        rx_headers++;
        rx_link_headers[i]++;
        rx_header_time[i] = $realtime;
        if (index < 0)
          fail($sformatf("link %0d: bench delivered header %h of no descriptor", i, rx_flit[i]));
        else begin
          rx_open[i] = 1;
          rx_descriptor[i] = index;
          rx_chunk[i] = int'(rx_flit[i][53:46]);
          rx_left[i] = 4 * (int'(rx_flit[i][58:55]) + 1) + 1;
          rx_recent[i].push_back(index * 256 + rx_chunk[i]);
          if (rx_recent[i].size() > 4)
            void'(rx_recent[i].pop_front());
        end
      end else if (rx_valid[i] && rx_open[i]) begin
        rx_left[i]--;
        if (rx_left[i] == 0)
          rx_open[i] = 0;
      end
    end

    // a flush loses chunks that were whole on the wire
    if (flush_cut && !flush_seen)
      for (int i = 0; i < 4; i++)
        foreach (rx_recent[i][n]) begin
          cuts[rx_recent[i][n] / 256][rx_recent[i][n] % 256]++;
          rx_cut_copies++;
        end
    flush_seen <= flush_cut;
  end

endmodule
