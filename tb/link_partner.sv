module link_partner #(
  parameter int LINK = 0,
  parameter int FLIT_DELAY = 6,
  parameter int CREDIT_DELAY = 6
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tx_valid,
  input  logic        tx_head,
  input  logic [63:0] tx_flit,
  output logic        tx_credit = 0,
  output logic        tx_mark = 0,
  output logic        tx_retrain = 1,
  output logic        rx_valid = 0,
  output logic        rx_head = 0,
  output logic [63:0] rx_flit = '0,
  output logic        rx_retrain = 1,
  input  logic        rx_credit,

  input  logic        retrain,
  input  logic        forget,            // the engine lost its resend records (core reset)
  input  logic [1:0]  credit_mode,       // 0 pass, 1 hold, 2 one credit at a time
  input  logic        marking,
  input  int          reserve,           // credits kept back for replays
  input  logic        inject_valid,
  input  logic        inject_head,
  input  logic        inject_last,       // last flit of an injected chunk, which may be cut short
  input  logic [63:0] inject_flit,
  input  logic        audit,             // rising edge: the link is idle and must hold 64 credits each way
  input  logic        far_sender,        // from its rising edge on an idle link: injected chunks come from a far engine
  input  int          far_delay,         // cycles each way between this engine and the far receiver
  output int          injected_chunks
);
  import copy_engine_tb_pkg::*;

  localparam logic [1:0] PASS = 2'd0;
  localparam logic [1:0] SINGLE = 2'd2;

  typedef struct {
    logic        head;
    logic [63:0] flit;
    longint      due;
  } flit_t;

  typedef struct {
    logic [63:0] header;
    int          end_flit;    // number of its status flit since the last retrain, 0 until then
    longint      credited;    // cycle its status flit was credited, 0 until then
    bit          optional;    // credited just before a retrain, so a resend is allowed but not required
  } record_t;

  // A record counts as credited only once the credit has had time to reach the engine's core side.
  localparam int CREDIT_MARGIN = 32;

  flit_t  wire_flits [$];
  longint wire_credits [$];
  flit_t  replay [$];
  int     replay_lengths [$];
  int     replay_queued = 0;
  longint cycle = 0;
  int     bank = 0;               // credits off the wire, not yet passed on
  int     borrowed = 0;           // credits taken for replays
  int     stream_left = 0;        // flits left of the chunk on the wire
  int     replay_left = 0;
  int     credits_given = 0;      // rx_credit pulses since the last retrain
  int     flits_delivered = 0;
  int     credits_passed = 0;     // tx_credit pulses since the last retrain
  int     flits_sent = 0;
  int     reset_age = 0;
  int     retrain_age = 0;
  int     mark_phase = 0;
  int     injected_count = 0;
  record_t records [$];           // chunks on the wire not known to be credited, in order sent
  bit     credited_headers [logic [63:0]];   // chunks credited long ago, never to be resent
  int     resends_due = 0;        // records at the head still to be resent
  int     sending = -1;           // record of the chunk being sent
  int     sending_left = 0;
  bit     was_quiet = 1;
  bit     audit_seen = 0;

  // A far engine sends the injected chunks on the receive credits of this engine, and a far receiver takes this
  // engine's flits and returns a credit for each, so the two directions no longer share credits.
  bit     far_mode = 0;
  int     far_credits = 0;        // receive credits of this engine held by the far sender
  longint far_returns [$];        // credits for this engine's flits, on their way back

  logic        next_valid = 0;
  logic        next_head = 0;
  logic [63:0] next_flit = '0;
  logic        next_credit = 0;
  logic        next_retrain = 1;

  assign injected_chunks = injected_count;

  function automatic int chunk_flits(logic [63:0] header);
    return 4 * (int'(header[58:55]) + 1) + 2;
  endfunction

  function automatic void forget_transfer(logic [6:0] row);
    logic [63:0] headers [$];
    foreach (credited_headers[header])
      if (header[45:39] == row)
        headers.push_back(header);
    foreach (headers[n])
      credited_headers.delete(headers[n]);
  endfunction

  always @(posedge clk) begin
    flit_t flit;
    bit    quiet;

    cycle++;
    reset_age = rst_n ? 0 : reset_age + 1;
    retrain_age = tx_retrain ? retrain_age + 1 : 0;
    quiet = !rst_n || tx_retrain;

    // port rules
    if (reset_age > 4 && (tx_valid || rx_credit))
      fail($sformatf("link %0d: tx_valid or rx_credit high during lnk reset", LINK));
    if (retrain_age > 4 && tx_valid)
      fail($sformatf("link %0d: flit sent %0d cycles into a retrain", LINK, retrain_age));
    if (retrain_age > 4 && rx_credit)
      fail($sformatf("link %0d: credit returned %0d cycles into a retrain", LINK, retrain_age));

    next_valid = 0;
    next_credit = 0;
    if (forget) begin
      records.delete();
      credited_headers.delete();
      resends_due = 0;
      sending = -1;
    end

    if (quiet && !was_quiet) begin
      while (records.size() != 0 && records[0].credited != 0 && cycle - records[0].credited > CREDIT_MARGIN)
        credited_headers[records.pop_front().header] = 1;
      foreach (records[n]) begin
        records[n].optional = records[n].credited != 0;
        records[n].end_flit = 0;
        records[n].credited = 0;
      end
      resends_due = records.size();
      sending = -1;
    end
    was_quiet = quiet;

    if (far_sender && !far_mode) begin
      far_mode = 1;
      far_credits = credits_given - flits_delivered;
      wire_credits.delete();
      bank = 0;
      borrowed = 0;
    end

    if (quiet) begin
      far_credits = 0;
      far_returns.delete();
      wire_flits.delete();
      wire_credits.delete();
      replay.delete();
      replay_lengths.delete();
      replay_queued = 0;
      bank = 0;
      borrowed = 0;
      stream_left = 0;
      replay_left = 0;
      credits_given = 0;
      flits_delivered = 0;
      credits_passed = 0;
      flits_sent = 0;
    end else begin

      // engine flits onto the wire
      if (tx_valid) begin
        flits_sent++;
        if (flits_sent > credits_passed)
          fail($sformatf("link %0d: flit %0d sent with %0d credits given", LINK, flits_sent, credits_passed));
        flit.head = tx_head;
        flit.flit = tx_flit;
        flit.due = cycle + FLIT_DELAY;
        if (far_mode)
          far_returns.push_back(cycle + 2 * far_delay);
        else
          wire_flits.push_back(flit);
      end

      // resends first and in order, every chunk not credited, none long credited
      if (tx_valid && tx_head) begin
        automatic int position = -1;
        while (resends_due != 0 && records[records.size() - resends_due].optional &&
               records[records.size() - resends_due].header != tx_flit) begin
          credited_headers[records[records.size() - resends_due].header] = 1;
          records.delete(records.size() - resends_due);
          resends_due--;
        end
        foreach (records[n])
          if (records[n].header == tx_flit)
            position = n;
        if (position < 0 && credited_headers.exists(tx_flit))
          fail($sformatf("link %0d: header %h resent although its chunk was credited long before the retrain", LINK,
                         tx_flit));
        if (resends_due != 0 && position != records.size() - resends_due)
          fail($sformatf("link %0d: header %h sent while %h was due for resending", LINK, tx_flit,
                         records[records.size() - resends_due].header));
        else if (resends_due == 0 && position >= 0)
          fail($sformatf("link %0d: header %h sent again after it was resent or without a retrain", LINK, tx_flit));
        if (resends_due != 0)
          resends_due--;
        if (position < 0) begin
          records.push_back('{header: tx_flit, end_flit: 0, credited: 0, optional: 0});
          position = records.size() - 1;
        end
        sending = position;
        sending_left = chunk_flits(tx_flit) - 1;
      end else if (tx_valid && sending >= 0) begin
        sending_left--;
        if (sending_left == 0) begin
          records[sending].end_flit = flits_sent;
          sending = -1;
        end
      end
      foreach (records[n])
        if (records[n].end_flit != 0 && records[n].credited == 0 && records[n].end_flit <= credits_passed - 64)
          records[n].credited = cycle;
      while (resends_due == 0 && records.size() != 0 && records[0].credited != 0 && sending != 0 &&
             cycle - records[0].credited > CREDIT_MARGIN) begin
        credited_headers[records.pop_front().header] = 1;
        if (sending > 0)
          sending--;
      end

      // engine credits onto the wire
      if (rx_credit) begin
        credits_given++;
        if (credits_given - flits_delivered > 64)
          fail($sformatf("link %0d: %0d credits outstanding at the receiver", LINK, credits_given - flits_delivered));
        wire_credits.push_back(cycle + CREDIT_DELAY);
      end
      while (wire_credits.size() != 0 && wire_credits[0] <= cycle) begin
        void'(wire_credits.pop_front());
        if (far_mode)
          far_credits++;
        else
          bank++;
      end

      // replay flits and their credits
      // A replay spends receiver credits that the engine was owed, so they are kept back until the replay is on the
      // wire. The receiver returns them again once it pops the replayed flits, which keeps the engine's count exact.
      if (inject_valid) begin
        flit.head = inject_head;
        flit.flit = inject_flit;
        flit.due = 0;
        replay.push_back(flit);
        replay_queued++;
        if (inject_last) begin
          replay_lengths.push_back(replay_queued);
          replay_queued = 0;
        end
      end
      if (!far_mode && (replay_left > 0 || borrowed < reserve || (replay.size() != 0 && borrowed == 0))) begin
        borrowed += bank;
        bank = 0;
      end else if (!far_mode && borrowed > reserve && replay.size() == 0) begin
        bank += borrowed - reserve;
        borrowed = reserve;
      end

      // wire output, replays only between chunks
      if (replay_left == 0 && stream_left == 0 && (borrowed > 0 || far_mode) && replay_lengths.size() != 0)
        replay_left = replay_lengths.pop_front();
      if (far_mode) begin
        if (replay_left > 0 && far_credits > 0) begin
          flit = replay.pop_front();
          far_credits--;
          replay_left--;
          if (replay_left == 0)
            injected_count++;
          next_valid = 1;
        end
      end else if (replay_left > 0) begin
        if (borrowed > 0) begin
          flit = replay.pop_front();
          borrowed--;
          replay_left--;
          if (replay_left == 0)
            injected_count++;
          next_valid = 1;
        end
      end else if (wire_flits.size() != 0 && wire_flits[0].due <= cycle) begin
        flit = wire_flits.pop_front();
        if (flit.head)
          stream_left = flit.flit[63] ? 0 : chunk_flits(flit.flit) - 1;
        else if (stream_left > 0)
          stream_left--;
        next_valid = 1;
      end
      if (next_valid) begin
        next_head = flit.head;
        next_flit = flit.flit;
        flits_delivered++;
        if (flits_delivered > credits_given)
          fail($sformatf("link %0d: bench delivered flit %0d against %0d credits", LINK, flits_delivered,
                         credits_given));
      end

      // credits to the engine
      if (far_mode) begin
        if (far_returns.size() != 0 && far_returns[0] <= cycle && credit_mode == PASS) begin
          void'(far_returns.pop_front());
          credits_passed++;
          next_credit = 1;
        end
      end else if (bank > 0 && (credit_mode == PASS || (credit_mode == SINGLE && credits_passed == flits_sent))) begin
        bank--;
        credits_passed++;
        next_credit = 1;
      end
    end

    // idle link, every receive credit given out
    if (audit && !audit_seen && !quiet && wire_flits.size() == 0 && credits_given - flits_delivered != 64)
      fail($sformatf("link %0d: engine gives %0d receive credits on an idle link, 64 expected", LINK,
                     credits_given - flits_delivered));
    audit_seen = audit;

    next_retrain = retrain;
  end

  // OUTPUTS AT THE FALLING EDGE
  // Both directions leave retrain on the same edge, so the receiver never advertises credits before the sender
  // counts them.
  always @(negedge clk) begin
    rx_valid <= next_valid;
    rx_head <= next_head;
    rx_flit <= next_flit;
    tx_credit <= next_credit;
    tx_mark <= marking && mark_phase % 8 == 0;
    mark_phase = marking ? mark_phase + 1 : 0;
    tx_retrain <= next_retrain;
    rx_retrain <= next_retrain;
  end

endmodule
