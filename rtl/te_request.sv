// Request stage of the tag engine, on the ungated clk_mc branch.
// It runs the engine state (sweep after reset, settings load, run, drain after a disable and the
// sweep that follows), fills R0 each cycle from the port or from the highest internal op, and
// raises req_ready one cycle ahead only when admission has room for the request it promises.
// It also drives the wake enables of the lookup and tag-block clock groups.
module te_request
  import te_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [1:0]          req_op,
  input  logic [47:0]         req_addr,
  input  logic [3:0]          req_tag,
  input  logic [7:0]          req_id,
  input  logic                settings_valid,
  input  logic                settings_enable,
  input  logic [26:0]         settings_l1_base,
  output logic                reload_request,
  output logic                settings_hold,
  output logic                drained,
  output logic                active,
  input  logic                walker_op_valid,
  input  logic                walker_op_follows,
  input  walker_op_t          walker_op,
  output logic                walker_op_taken,
  input  logic [EntryBits-1:0] entries_free,
  input  logic [PoolBits:0]   places_free,
  input  logic                walker_idle,
  input  logic                flush_done,
  output logic                engine_enabled,
  output logic                flush_request,
  output logic                allocation_pending,
  output logic [26:0]         l1_base,
  output logic                r0_valid,
  output kind_t               r0_kind,
  output logic [PageBits-1:0] r0_page,
  output merged_t             r0_request,
  output logic [1:0]          r0_bank,
  output logic                r0_lookup,
  output logic                r0_drain,
  output logic                r0_sweep,
  output logic                r0_answer,
  output logic [1:0]          r0_status,
  output logic [7:0]          r0_sweep_row,
  input  logic [5:0][2:0]     buffer_used,
  input  logic [5:0][2:0]     buffer_drainable,
  input  logic [5:0]          buffer_drain_valid,
  input  logic [3:0][3:0]     bank_key_valid,
  input  logic [3:0][3:0][5:0] bank_key,
  input  logic [3:0]          response_count,
  input  logic                s3_bank_quiet,
  output logic                sweep,
  output logic                lookup_wake,
  output logic                tagblock_wake
);

  localparam int ResponseDepth = 8;
  localparam int BufferDepth = 4;

  // Buffer index in the write masks below
  localparam int BufferSummary = 0;
  localparam int BufferTag = 5;

  typedef enum logic [2:0] {
    StateSweep = 3'd0,
    StateLoad = 3'd1,
    StateRun = 3'd2,
    StateFlush = 3'd3,
    StateClean = 3'd4,
    StateIdle = 3'd5
  } state_t;

  // Per-stage summary of an op for admission
  typedef struct packed {
    logic       valid;
    logic       quiet;
    logic       answers;
    logic       allocates;
    logic       fill_row;
    logic [5:0] writes;
    logic [5:0] slot;
  } shadow_t;

  state_t      state_q;
  logic [7:0]  sweep_count_q;
  logic        load_started_q;
  logic [26:0] l1_base_q;
  logic        req_ready_q;
  logic        walker_seen_q;
  logic        walker_taken_q;
  logic        lookup_wake_q;
  logic        tagblock_wake_q;

  shadow_t     r0_shadow_q;
  shadow_t     s1_shadow_q;
  shadow_t     s2_shadow_q;
  shadow_t     s3_shadow_q;
  shadow_t     s2_resolved;
  shadow_t     next_shadow;
  shadow_t     walker_shadow;

  logic                r0_valid_q;
  kind_t               r0_kind_q;
  logic [PageBits-1:0] r0_page_q;
  merged_t             r0_request_q;
  logic [1:0]          r0_bank_q;
  logic                r0_lookup_q;
  logic                r0_drain_q;
  logic                r0_sweep_q;
  logic                r0_answer_q;
  logic [1:0]          r0_status_q;

  // ------------------------------------------------------------------
  // Engine state

  logic sweeping;
  logic take_sweep;
  logic sweep_last;
  logic flush_finished;
  logic pipeline_busy;
  logic buffers_empty;

  assign sweeping = (state_q == StateSweep) | (state_q == StateClean);
  assign sweep_last = take_sweep & (sweep_count_q == 8'd255);

  always_comb begin
    buffers_empty = 1'b1;
    for (int i = 0; i < 6; i++) begin
      buffers_empty = buffers_empty & (buffer_used[i] == 3'd0);
    end
  end

  // Requests answered at once touch nothing, so they may still be in flight
  assign pipeline_busy = (r0_shadow_q.valid & ~r0_shadow_q.quiet) | (s1_shadow_q.valid & ~s1_shadow_q.quiet)
                         | (s2_shadow_q.valid & ~s2_shadow_q.quiet);
  assign flush_finished = walker_idle & flush_done & buffers_empty & ~pipeline_busy & ~walker_op_valid;

  // A request admitted before the disable may still allocate an entry, up to the edge after S3
  assign allocation_pending = r0_shadow_q.allocates | s1_shadow_q.allocates | s2_shadow_q.allocates
                              | s3_shadow_q.allocates;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= StateSweep;
      sweep_count_q <= 8'd0;
      load_started_q <= 1'b0;
      l1_base_q <= 27'd0;
    end else begin
      if (take_sweep) begin
        sweep_count_q <= sweep_count_q + 8'd1;
      end

      case (state_q)
        StateSweep: begin
          if (sweep_last) begin
            state_q <= StateLoad;
          end
        end

        StateLoad: begin
          load_started_q <= 1'b1;
          if (settings_valid && load_started_q) begin
            l1_base_q <= settings_l1_base;
            if (settings_enable) begin
              state_q <= StateRun;
            end else begin
              state_q <= StateIdle;
            end
          end
        end

        StateRun: begin
          if (!settings_enable) begin
            state_q <= StateFlush;
          end
        end

        StateFlush: begin
          if (flush_finished) begin
            state_q <= StateClean;
          end
        end

        StateClean: begin
          if (sweep_last) begin
            state_q <= StateIdle;
          end
        end

        StateIdle: begin
          if (settings_enable) begin
            l1_base_q <= settings_l1_base;
            state_q <= StateRun;
          end
        end

        default: begin
          state_q <= StateSweep;
        end
      endcase
    end
  end

  // A settings load that arrives before the reload request went out belongs to the old epoch
  assign reload_request = (state_q == StateLoad) & ~load_started_q;
  assign drained = state_q == StateIdle;
  assign active = state_q == StateRun;
  assign engine_enabled = state_q == StateRun;
  assign flush_request = state_q == StateFlush;
  // The settings crossing takes nothing while the engine drains or sweeps
  assign settings_hold = (state_q == StateFlush) | sweeping;
  assign l1_base = l1_base_q;
  assign sweep = sweeping;

  // ------------------------------------------------------------------
  // Resources still to be taken by the ops ahead, counted at resolve and conservatively. The
  // counts are made one cycle early for the ops that will then be ahead (S2, S1, R0 and the op
  // entering R0), so admission starts from flip-flops. A lookup in S3 whose summary entry is
  // not block-backed, as read and forwarded, writes no bank row, and from then on it is not
  // counted as a bank writer.

  shadow_t [4:0]   chain;
  logic [3:0]      row_new [1:4];
  logic [2:0]      answers_next;
  logic [2:0]      allocates_next;
  logic [5:0][2:0] writes_next;
  logic [2:0]      answers_ahead;
  logic [2:0]      allocates_ahead;
  logic [5:0][2:0] writes_ahead;
  logic            fill_row_close;

  always_comb begin
    s2_resolved = s2_shadow_q;
    if (s3_bank_quiet) begin
      s2_resolved.writes[4:1] = 4'b0000;
    end
  end

  // Oldest first: the op in the write register, S2, S1, R0 and the op entering R0
  assign chain = {next_shadow, r0_shadow_q, s1_shadow_q, s2_resolved, s3_shadow_q};

  // A bank write to a row that the buffer or an older op already holds takes no new entry. If
  // that entry drains away first, its release makes the room the write then takes. The op
  // entering R0 is always counted as new, because a port request's row arrives late.
  for (genvar j = 1; j <= 3; j++) begin : g_ahead
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [3:0]   in_buffer;
      logic [j-1:0] in_older;

      for (genvar e = 0; e < 4; e++) begin : g_entry
        assign in_buffer[e] = bank_key_valid[b][e] & (bank_key[b][e] == chain[j].slot);
      end

      for (genvar k = 0; k < j; k++) begin : g_older
        assign in_older[k] = chain[k].writes[1+b] & (chain[k].slot == chain[j].slot);
      end

      assign row_new[j][b] = chain[j].writes[1+b] & ~(|in_buffer) & ~(|in_older);
    end
  end

  assign row_new[4] = chain[4].writes[4:1];

  // The ops ahead are summed first; the op entering R0, which depends on the port, is added
  // at the end.
  logic [2:0]      answers_older;
  logic [2:0]      allocates_older;
  logic [5:0][2:0] writes_older;
  logic [5:0]      writes_entering;

  always_comb begin
    answers_older = '0;
    allocates_older = '0;
    writes_older = '0;
    for (int j = 1; j <= 3; j++) begin
      answers_older = answers_older + 3'(chain[j].answers);
      allocates_older = allocates_older + 3'(chain[j].allocates);
      writes_older[BufferSummary] = writes_older[BufferSummary] + 3'(chain[j].writes[BufferSummary]);
      writes_older[BufferTag] = writes_older[BufferTag] + 3'(chain[j].writes[BufferTag]);
      writes_older[1] = writes_older[1] + 3'(row_new[j][0]);
      writes_older[2] = writes_older[2] + 3'(row_new[j][1]);
      writes_older[3] = writes_older[3] + 3'(row_new[j][2]);
      writes_older[4] = writes_older[4] + 3'(row_new[j][3]);
    end
  end

  assign writes_entering = {chain[4].writes[BufferTag], row_new[4], chain[4].writes[BufferSummary]};

  always_comb begin
    answers_next = chain[4].answers ? answers_older + 3'd1 : answers_older;
    allocates_next = chain[4].allocates ? allocates_older + 3'd1 : allocates_older;
    for (int i = 0; i < 6; i++) begin
      writes_next[i] = writes_entering[i] ? writes_older[i] + 3'd1 : writes_older[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      answers_ahead <= '0;
      allocates_ahead <= '0;
      writes_ahead <= '0;
    end else begin
      answers_ahead <= answers_next;
      allocates_ahead <= allocates_next;
      writes_ahead <= writes_next;
    end
  end

  // The op moving into S2 is counted in writes_ahead as a new writer of its row. When it turns
  // out quiet in S3 we take that count back, unless the op behind it leaned on the same row.
  logic [3:0] claim_next;
  logic [3:0] lean_next;
  logic [3:0] claim_q;
  logic [3:0] lean_q;
  logic [3:0] bank_release;

  for (genvar b = 0; b < 4; b++) begin : g_claim
    assign claim_next[b] = row_new[2][b];
    assign lean_next[b] = chain[3].writes[1+b] & chain[2].writes[1+b] & (chain[3].slot == chain[2].slot);
    assign bank_release[b] = s3_bank_quiet & claim_q[b] & ~lean_q[b];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      claim_q <= '0;
      lean_q <= '0;
    end else begin
      claim_q <= claim_next;
      lean_q <= lean_next;
    end
  end

  // Fill rows hold their data in the lookup's R0 payload until they resolve
  assign fill_row_close = r0_shadow_q.fill_row | s1_shadow_q.fill_row;

  // Places left after the ops ahead: response queue, tracking entries, pool, each buffer. The
  // buffer tests are made on the counts and only then take in the release from S3, which
  // arrives last.
  logic signed [5:0] response_room;
  logic signed [6:0] entry_room;
  logic signed [7:0] place_room;
  logic signed [4:0] buffer_room [6];
  logic [5:0]        room_one;
  logic [5:0]        room_two;

  always_comb begin
    response_room = 6'(ResponseDepth) - 6'(response_count) - 6'(answers_ahead);
    entry_room = 7'(entries_free) - 7'(allocates_ahead);
    place_room = 8'(places_free) - 8'(allocates_ahead);
    for (int i = 0; i < 6; i++) begin
      buffer_room[i] = 5'(BufferDepth) - 5'(buffer_used[i]) - 5'(writes_ahead[i]);
      room_one[i] = buffer_room[i] >= 5'sd1;
      room_two[i] = buffer_room[i] >= 5'sd2;
    end
    for (int b = 0; b < 4; b++) begin
      room_one[1+b] = (buffer_room[1+b] >= 5'sd1) | (bank_release[b] & (buffer_room[1+b] >= 5'sd0));
      room_two[1+b] = (buffer_room[1+b] >= 5'sd2) | (bank_release[b] & (buffer_room[1+b] >= 5'sd1));
    end
  end

  // ------------------------------------------------------------------
  // Internal op for the next R0 slot

  logic    walker_eligible;
  logic    walker_admit;
  logic    drain_needed;
  logic    drain_urgent;

  always_comb begin
    walker_shadow = '0;
    walker_shadow.valid = 1'b1;
    walker_shadow.slot = walker_op.page[5:0];
    case (walker_op.kind)
      KindReplay: begin
        walker_shadow.answers = 1'b1;
        walker_shadow.writes[4:1] = (4'b0001 << walker_op.request.granule[7:6]) & {4{(walker_op.request.op == OpSet) & ~walker_op.error}};
      end
      KindFillSummary: begin
        walker_shadow.writes[BufferSummary] = 1'b1;
      end
      KindFillRow: begin
        walker_shadow.fill_row = 1'b1;
        walker_shadow.writes[4:1] = 4'b0001 << walker_op.bank;
        walker_shadow.writes[BufferTag] = walker_op.last;
      end
      KindBuildBlock: begin
        walker_shadow.writes[4:1] = 4'b1111;
        walker_shadow.writes[BufferTag] = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // The lookup clock is sure to run at the next edge only for an op that already waited a cycle
  // The walker hears of a take one edge late, so its op stays valid for one cycle after the
  // take and is not offered again.
  logic walker_offered;

  assign walker_offered = walker_op_valid & ~walker_taken_q;
  assign walker_eligible = walker_offered & walker_seen_q & ~(walker_shadow.fill_row & fill_row_close);

  logic [5:0] walker_writes;

  assign walker_writes = walker_shadow.writes;

  always_comb begin
    walker_admit = walker_eligible;
    if (walker_shadow.answers && response_room < 6'sd1) begin
      walker_admit = 1'b0;
    end
    for (int i = 0; i < 6; i++) begin
      if (walker_writes[i] && !room_one[i]) begin
        walker_admit = 1'b0;
      end
    end
  end

  // Entries waiting for a drain: the drainable ones less the one that a drain in R0 captures.
  // Each count is tested on the registered count first and the capture taken in last.
  logic [5:0] capturing;
  logic [5:0] waiting_one;
  logic [5:0] waiting_two;
  logic [5:0] waiting_three;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      capturing[i] = r0_drain_q & buffer_drain_valid[i];
      waiting_one[i] = (buffer_drainable[i] >= 3'd2) | ((buffer_drainable[i] >= 3'd1) & ~capturing[i]);
      waiting_two[i] = (buffer_drainable[i] >= 3'd3) | ((buffer_drainable[i] >= 3'd2) & ~capturing[i]);
      waiting_three[i] = (buffer_drainable[i] >= 3'd4) | ((buffer_drainable[i] >= 3'd3) & ~capturing[i]);
    end
  end

  always_comb begin
    drain_needed = |waiting_one;
    drain_urgent = |waiting_two;
    if (state_q == StateFlush) begin
      drain_urgent = drain_needed;
    end
  end

  // ------------------------------------------------------------------
  // R0 arbitration: port (promised slot), sweep, urgent drain, walker op, drain

  logic    port_take;
  logic    take_drain;
  logic    take_walker;
  logic    port_error;
  logic    port_answer;

  assign port_take = req_ready_q & req_valid;
  assign take_sweep = sweeping;
  // A walker op never waits on req_valid, which arrives late in the cycle: it takes only a slot
  // that was not promised to the port. Drains and sweeps may use an unused promised slot.
  assign take_walker = ~req_ready_q & ~sweeping & ~drain_urgent & walker_admit;
  assign take_drain = ~port_take & ~sweeping & ~take_walker & drain_needed;
  assign walker_op_taken = walker_taken_q;

  assign port_error = (req_addr[47:46] != 2'd0) | req_op[1];
  assign port_answer = (state_q != StateRun) | port_error;

  always_comb begin
    next_shadow = '0;
    if (port_take) begin
      next_shadow.valid = 1'b1;
      next_shadow.quiet = port_answer;
      next_shadow.answers = 1'b1;
      next_shadow.allocates = ~port_answer;
      next_shadow.slot = req_addr[17:12];
      next_shadow.writes[4:1] = (4'b0001 << req_addr[11:10]) & {4{~port_answer & (req_op == OpSet)}};
    end else if (take_walker) begin
      next_shadow = walker_shadow;
    end else if (take_sweep || take_drain) begin
      next_shadow.valid = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid_q <= 1'b0;
      r0_kind_q <= KindNone;
    end else begin
      r0_valid_q <= port_take | take_sweep | take_drain | take_walker;
      if (port_take) begin
        r0_kind_q <= KindRequest;
      end else if (take_sweep) begin
        r0_kind_q <= KindSweep;
      end else if (take_walker) begin
        r0_kind_q <= walker_op.kind;
      end else if (take_drain) begin
        r0_kind_q <= KindDrain;
      end else begin
        r0_kind_q <= KindNone;
      end
    end
  end

  // Page, request and bank of the op, so that R0 addresses the macros straight from these
  // flip-flops; a sweep op carries its row in the page field
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_page_q <= '0;
      r0_request_q <= '0;
      r0_bank_q <= '0;
      r0_answer_q <= 1'b0;
      r0_status_q <= StatusOk;
    end else if (port_take) begin
      r0_page_q <= req_addr[45:12];
      r0_request_q.op <= req_op;
      r0_request_q.granule <= req_addr[11:4];
      r0_request_q.tag <= req_tag;
      r0_request_q.id <= req_id;
      r0_bank_q <= req_addr[11:10];
      r0_answer_q <= port_answer;
      // an address or request error is decided first, in every state of the engine
      r0_status_q <= port_error ? StatusRequestError : StatusUntagged;
    end else if (take_sweep) begin
      r0_page_q <= PageBits'(sweep_count_q);
    end else if (take_walker) begin
      r0_page_q <= walker_op.page;
      r0_request_q <= walker_op.request;
      r0_bank_q <= (walker_op.kind == KindReplay) ? walker_op.request.granule[7:6] : walker_op.bank;
    end
  end

  // A lookup reads the summary, walk and tag caches: a port request that is not answered at
  // once, or a replay without an error
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_lookup_q <= 1'b0;
      r0_drain_q <= 1'b0;
      r0_sweep_q <= 1'b0;
    end else begin
      r0_lookup_q <= (port_take & ~port_answer) | (take_walker & (walker_op.kind == KindReplay) & ~walker_op.error);
      r0_drain_q <= take_drain;
      r0_sweep_q <= take_sweep;
    end
  end

  assign r0_valid = r0_valid_q;
  assign r0_kind = r0_kind_q;
  assign r0_page = r0_page_q;
  assign r0_request = r0_request_q;
  assign r0_bank = r0_bank_q;
  assign r0_lookup = r0_lookup_q;
  assign r0_drain = r0_drain_q;
  assign r0_sweep = r0_sweep_q;
  assign r0_answer = r0_answer_q;
  assign r0_status = r0_status_q;
  assign r0_sweep_row = r0_page_q[7:0];

  // Shadow pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      r0_shadow_q <= '0;
      s1_shadow_q <= '0;
      s2_shadow_q <= '0;
      s3_shadow_q <= '0;
    end else begin
      r0_shadow_q <= next_shadow;
      s1_shadow_q <= r0_shadow_q;
      s2_shadow_q <= s1_shadow_q;
      s3_shadow_q <= s2_resolved;
    end
  end

  // ------------------------------------------------------------------
  // req_ready for the slot after next. The op entering R0 now counts as one more op ahead; the
  // promised request itself may answer, allocate, join and write any bank.

  logic walker_waiting;
  logic urgent_next;
  logic accepting;
  logic room_ok;
  logic ready_next;

  // req_ready stays low through every sweep slot, so a sweep never waits on req_valid
  assign accepting = (state_q == StateRun) | ((state_q == StateFlush) & ~flush_finished) | (state_q == StateIdle);
  // Right after a take the walker's next op is not offered yet, so the slot after next is kept
  // free when the walker says one follows.
  assign walker_waiting = (walker_offered & ~take_walker) | (walker_taken_q & walker_op_follows);

  always_comb begin
    urgent_next = take_drain ? (|waiting_three) : (|waiting_two);
    if (state_q == StateFlush) begin
      urgent_next = take_drain ? (|waiting_two) : (|waiting_one);
    end
  end

  // Each test is made for both counts of the entering op and picked by it at the end, because
  // that op may be the port request taken at this edge.
  logic response_ok;
  logic entry_ok;
  logic place_ok;
  logic [4:1] bank_ok;

  assign response_ok = next_shadow.answers ? (response_room >= 6'sd2) : (response_room >= 6'sd1);
  assign entry_ok = next_shadow.allocates ? (entry_room >= 7'sd2) : (entry_room >= 7'sd1);
  assign place_ok = next_shadow.allocates ? (place_room >= 8'sd2) : (place_room >= 8'sd1);

  logic [5:0] next_writes;

  assign next_writes = next_shadow.writes;

  always_comb begin
    for (int b = 1; b <= 4; b++) begin
      bank_ok[b] = next_writes[b] ? room_two[b] : room_one[b];
    end
  end

  assign room_ok = response_ok & entry_ok & place_ok & (&bank_ok);

  assign ready_next = accepting & ~walker_waiting & ~urgent_next & room_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_ready_q <= 1'b0;
      walker_seen_q <= 1'b0;
      walker_taken_q <= 1'b0;
    end else begin
      req_ready_q <= ready_next;
      walker_seen_q <= walker_op_valid;
      walker_taken_q <= take_walker;
    end
  end

  assign req_ready = req_ready_q;

  // ------------------------------------------------------------------
  // Wakes for the next edge. The lookup group runs while any stage or the response queue holds
  // something, and while a walker op waits, because the op payload is taken on that clock. The
  // tag-block group runs only for an R0 op that reads or writes a bank or the tag array.

  logic next_touches_block;

  assign next_touches_block = port_take | take_drain
                              | (take_walker & ((walker_op.kind == KindReplay) | (walker_op.kind == KindInvalidateSlot)
                                                | (walker_op.kind == KindCompactRead) | (walker_op.kind == KindFoldCheck)));

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_wake_q <= 1'b1;
      tagblock_wake_q <= 1'b1;
    end else begin
      lookup_wake_q <= next_shadow.valid | r0_shadow_q.valid | s1_shadow_q.valid | s2_shadow_q.valid
                       | s3_shadow_q.valid | (response_count != 4'd0) | walker_op_valid;
      tagblock_wake_q <= next_touches_block;
    end
  end

  assign lookup_wake = lookup_wake_q;
  assign tagblock_wake = tagblock_wake_q;

endmodule
