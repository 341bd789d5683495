// Walker of the tag engine: the tracking entries, their merged requests and the ops they send
// to R0. S3 allocates an entry for a miss, an expand or a fold, and later requests to the page
// join its list. The entry fetches what it needs over AXI, installs it with fill ops, owns its
// block slot while it evicts, rebuilds, folds or drops the block, and replays its list in
// arrival order, one replay at a time, until the list is empty. After a disable we let the
// live entries finish and then invalidate every block slot, so that each dirty block is
// written back before the flush is reported done.
module te_walker
  import te_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,

  // ops toward R0
  output logic                                  walker_op_valid,
  output logic                                  walker_op_follows,
  output walker_op_t                            walker_op,
  output logic [255:0]                          walker_row,
  input  logic                                  walker_op_taken,

  // entry table as the pipeline sees it
  output logic [MISS_ENTRIES-1:0]               entry_live,
  output logic [MISS_ENTRIES-1:0][PageBits-1:0] entry_page,
  output logic [MISS_ENTRIES-1:0]               entry_free,
  output logic [EntryBits-1:0]                  entries_free,
  output logic [PoolBits:0]                     places_free,

  // S3 results
  input  logic                                  s3_op,
  input  logic                                  s3_valid,
  input  s3_result_t                            s3_result,
  input  logic [MISS_ENTRIES-1:0]               s3_join,

  // engine state
  input  logic                                  engine_enabled,
  input  logic                                  flush_request,
  input  logic                                  allocation_pending,
  output logic                                  flush_done,
  input  logic [26:0]                           l1_base,
  output logic                                  walker_idle,
  output logic [15:0]                           errors,
  input  logic                                  lookup_wake,
  output logic                                  walker_wake,

  // AXI manager: reads
  output logic                                  read_request_valid,
  input  logic                                  read_request_ready,
  output logic [EntryBits-1:0]                  read_request_entry,
  output logic [45:0]                           read_request_address,
  output logic                                  read_request_block,
  input  logic                                  read_word_valid,
  input  logic [EntryBits-1:0]                  read_word_entry,
  input  logic                                  read_word_error,
  input  logic [63:0]                           read_word_data,
  input  logic [7:0]                            read_word_byte,
  input  logic                                  row_valid,
  input  logic [EntryBits-1:0]                  row_entry,
  input  logic [MISS_ENTRIES-1:0]               row_select,
  input  logic                                  row_error,
  input  logic                                  row_last,
  input  logic [255:0]                          row_data,
  output logic                                  row_pop,
  input  logic                                  read_error_event,
  input  logic                                  write_done_valid,
  input  logic                                  write_done_error,
  input  logic                                  axi_idle,

  // compaction writer
  output logic [MISS_ENTRIES-1:0][BaseBits-1:0] entry_base,
  output logic [MISS_ENTRIES-1:0][3:0]          entry_value,
  output logic [MISS_ENTRIES-1:0]               write_request,
  output logic [MISS_ENTRIES-1:0]               write_fold,
  output logic                                  write_notify,
  input  logic                                  write_finish_valid,
  input  logic [EntryBits-1:0]                  write_finish_entry,
  input  logic                                  write_finish_error,
  input  logic                                  stage_available,
  output logic                                  stage_reserve,
  input  logic                                  copied_valid,
  input  logic [EntryBits-1:0]                  copied_entry,
  input  logic                                  compact_request_valid,
  input  logic [5:0]                            compact_request_slot,
  input  logic [1:0]                            compact_request_bank,
  input  logic [2:0]                            compact_request_stage,
  output logic                                  compact_request_taken,
  output logic [PageBits-1:0]                   probe_page,
  input  logic                                  probe_blocked,
  input  logic                                  compaction_idle
);

  localparam logic [EntryBits-1:0] NoEntry = '1;

  // Merged-request pool, two places per entry
  localparam int PoolPlaces = 2 * MISS_ENTRIES;
  localparam int PlaceBits = $clog2(PoolPlaces);

  localparam logic [4:0] StateIdle = 5'd0;
  localparam logic [4:0] StateLevel1Read = 5'd1;
  localparam logic [4:0] StateLevel1Wait = 5'd2;
  localparam logic [4:0] StateFillWalk = 5'd3;
  localparam logic [4:0] StateSummaryRead = 5'd4;
  localparam logic [4:0] StateSummaryWait = 5'd5;
  localparam logic [4:0] StateFillSummary = 5'd6;
  localparam logic [4:0] StateOwn = 5'd7;
  localparam logic [4:0] StateEvict = 5'd8;
  localparam logic [4:0] StateEvictWait = 5'd9;
  localparam logic [4:0] StateCopyWait = 5'd10;
  localparam logic [4:0] StateBlockRead = 5'd11;
  localparam logic [4:0] StateBlockWait = 5'd12;
  localparam logic [4:0] StateBuild = 5'd13;
  localparam logic [4:0] StateWrite = 5'd14;
  localparam logic [4:0] StateFoldCheck = 5'd15;
  localparam logic [4:0] StateFoldWait = 5'd16;
  localparam logic [4:0] StateDrop = 5'd17;
  localparam logic [4:0] StateReplay = 5'd18;
  localparam logic [4:0] StateReplayWait = 5'd19;

  localparam logic [2:0] FlushIdle = 3'd0;
  localparam logic [2:0] FlushEntries = 3'd1;
  localparam logic [2:0] FlushSlots = 3'd2;
  localparam logic [2:0] FlushDrain = 3'd3;
  localparam logic [2:0] FlushDone = 3'd4;

  // Summary field values of a fill: {untagged, block-backed, tag}
  localparam logic [5:0] SummaryUntagged = 6'b100000;
  localparam logic [5:0] SummaryBlock = 6'b010000;

  // ------------------------------------------------------------------
  // Entry table

  logic [MISS_ENTRIES-1:0]                 live_q;
  logic [MISS_ENTRIES-1:0][PageBits-1:0]   page_q;
  logic [MISS_ENTRIES-1:0][BaseBits-1:0]   base_q;
  logic [MISS_ENTRIES-1:0]                 base_known_q;
  work_t                                   work_q [MISS_ENTRIES];
  logic [4:0]                              state_q [MISS_ENTRIES];
  logic [MISS_ENTRIES-1:0]                 error_q;
  logic [MISS_ENTRIES-1:0][5:0]            summary_q;
  logic [MISS_ENTRIES-1:0]                 owns_q;
  logic [MISS_ENTRIES-1:0]                 issued_q;
  logic [MISS_ENTRIES-1:0][1:0]            fill_count_q;
  logic [MISS_ENTRIES-1:0][PlaceBits-1:0]  head_q;
  logic [MISS_ENTRIES-1:0][PlaceBits-1:0]  tail_q;
  logic [MISS_ENTRIES-1:0]                 empty_q;

  // ------------------------------------------------------------------
  // S3 results. Every result is registered first and acts one cycle later, so S3's late
  // outcome reaches only these flip-flops. The lookup covers the allocation still in this
  // register with its own compare, and tells us which entries the op in S3 joins.

  logic                 late_valid_q;
  outcome_t             late_outcome_q;
  kind_t                late_kind_q;
  logic [EntryBits-1:0] late_entry_q;
  logic [PlaceBits-1:0] late_place_q;
  work_t                late_work_q;
  logic [PageBits-1:0]  late_page_q;
  merged_t              late_request_q;
  logic                 late_walk_hit_q;
  logic [BaseBits-1:0]  late_base_q;
  logic [3:0]           late_value_q;
  logic                 late_victim_q;
  logic                 late_all_equal_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid_q <= 1'b0;
    end else begin
      late_valid_q <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_op) begin
      late_outcome_q <= s3_result.outcome;
      late_kind_q <= s3_result.kind;
      late_entry_q <= s3_result.entry;
      late_place_q <= s3_result.place[PlaceBits-1:0];
      late_work_q <= s3_result.work;
      late_page_q <= s3_result.page;
      late_request_q <= s3_result.request;
      late_walk_hit_q <= s3_result.walk_hit;
      late_base_q <= s3_result.base;
      late_value_q <= s3_result.summary[3:0];
      late_victim_q <= s3_result.slot_valid & s3_result.slot_dirty;
      late_all_equal_q <= s3_result.all_equal;
    end
  end

  logic late_allocate;
  logic late_join;
  logic late_store;
  logic late_replay_done;
  logic late_replay_retry;
  logic late_op_done;
  logic late_evict_done;
  logic late_fold_done;
  logic late_flush_done;

  assign late_allocate = late_valid_q & (late_outcome_q == OutcomeAllocate);
  assign late_join = late_valid_q & (late_outcome_q == OutcomeJoin);
  assign late_store = late_join | (late_allocate & (late_work_q != WorkFold));
  assign late_replay_done = late_valid_q & (late_outcome_q == OutcomeReplayDone);
  assign late_replay_retry = late_valid_q & (late_outcome_q == OutcomeReplayRetry);
  assign late_op_done = late_valid_q & (late_outcome_q == OutcomeOpDone);
  assign late_evict_done = late_op_done & (late_kind_q == KindInvalidateSlot);
  assign late_fold_done = late_op_done & (late_kind_q == KindFoldCheck);
  assign late_flush_done = late_evict_done & (late_entry_q == NoEntry);

  logic [MISS_ENTRIES-1:0] late_select;

  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      late_select[e] = late_entry_q == EntryBits'(e);
    end
  end

  // ------------------------------------------------------------------
  // Free entry and free place pointers, chosen a cycle ahead

  logic [MISS_ENTRIES-1:0] free_entry_q;
  logic                    free_entry_valid_q;
  logic [MISS_ENTRIES-1:0] entry_candidates;
  logic [MISS_ENTRIES-1:0] entry_candidate;
  logic [MISS_ENTRIES-1:0] allocate_entry;

  assign entry_candidates = ~live_q & ~free_entry_q;
  assign entry_candidate = entry_candidates & (~entry_candidates + MISS_ENTRIES'(1));
  assign allocate_entry = free_entry_q & {MISS_ENTRIES{late_allocate}};

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entry_q <= MISS_ENTRIES'(1);
      free_entry_valid_q <= 1'b1;
    end else if (late_allocate | ~free_entry_valid_q) begin
      free_entry_q <= entry_candidate;
      free_entry_valid_q <= |entry_candidates;
    end
  end

  assign entry_free = free_entry_q;

  logic [PoolPlaces-1:0] pool_free_q;
  logic [PlaceBits-1:0]  free_place_q;
  logic                  free_place_valid_q;
  logic [PoolPlaces-1:0] place_candidates;
  logic [PlaceBits-1:0]  place_candidate;

  always_comb begin
    place_candidates = pool_free_q;
    place_candidates[free_place_q] = 1'b0;
    place_candidate = '0;
    for (int p = PoolPlaces - 1; p >= 0; p--) begin
      if (place_candidates[p]) begin
        place_candidate = PlaceBits'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_place_q <= '0;
      free_place_valid_q <= 1'b1;
    end else if (late_store | ~free_place_valid_q) begin
      free_place_q <= place_candidate;
      free_place_valid_q <= |place_candidates;
    end
  end

  // Free counts. The entry count is taken from the table before this edge, so an entry
  // retiring now is counted a cycle late, while one allocated now is counted at once.
  logic [EntryBits-1:0] live_free_count;
  logic [EntryBits-1:0] live_free_less;
  logic [EntryBits-1:0] entries_free_q;
  logic [PoolBits:0]    places_free_q;
  logic [PoolBits:0]    places_kept;
  logic [PoolBits:0]    places_less;

  always_comb begin
    live_free_count = EntryBits'(MISS_ENTRIES);
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      live_free_count = live_free_count - EntryBits'(live_q[e]);
    end
  end

  assign live_free_less = live_free_count - EntryBits'(1);
  assign places_kept = places_free_q + (PoolBits+1)'(late_replay_done);
  assign places_less = places_kept - (PoolBits+1)'(1);

  always_ff @(posedge clk) begin
    if (rst) begin
      entries_free_q <= EntryBits'(MISS_ENTRIES);
      places_free_q <= (PoolBits+1)'(PoolPlaces);
    end else begin
      entries_free_q <= late_allocate ? live_free_less : live_free_count;
      places_free_q <= late_store ? places_less : places_kept;
    end
  end

  assign entries_free = entries_free_q;
  assign places_free = places_free_q;

  // ------------------------------------------------------------------
  // Merged-request pool. A stored request takes the free place, and a join links it behind
  // its entry's tail at the same edge.

  merged_t [PoolPlaces-1:0]             pool_record_q;
  logic [PoolPlaces-1:0][PlaceBits-1:0] pool_next_q;
  logic [MISS_ENTRIES-1:0]              join_select;
  logic [PlaceBits-1:0]                 join_tail;
  logic                                 join_link;
  logic [PlaceBits-1:0]                 popped_next;

  always_ff @(posedge clk) begin
    if (late_store) begin
      pool_record_q[free_place_q] <= late_request_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pool_free_q <= '1;
    end else begin
      for (int p = 0; p < PoolPlaces; p++) begin
        if (late_store && free_place_q == PlaceBits'(p)) begin
          pool_free_q[p] <= 1'b0;
        end else if (late_replay_done && late_place_q == PlaceBits'(p)) begin
          pool_free_q[p] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    join_tail = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      join_select[e] = late_join & late_select[e];
      join_tail = join_tail | (tail_q[e] & {PlaceBits{join_select[e]}});
    end
  end

  // An empty list has a stale tail, which may already belong to another list
  assign join_link = |(join_select & ~empty_q);

  always_ff @(posedge clk) begin
    if (join_link) begin
      pool_next_q[join_tail] <= free_place_q;
    end
  end

  assign popped_next = pool_next_q[late_place_q];

  // ------------------------------------------------------------------
  // Op register toward R0 and its sources

  walker_op_t              op_q;
  logic                    op_valid_q;
  logic [MISS_ENTRIES-1:0] op_owner_q;
  logic                    op_free;
  logic                    op_holds_fill;
  logic                    op_is_fill_taken;
  logic [MISS_ENTRIES-1:0] op_taken_by;

  // entry op grant
  logic                    grant_valid_q;
  logic [MISS_ENTRIES-1:0] grant_select_q;
  logic [EntryBits-1:0]    grant_entry_q;
  kind_t                   grant_kind_q;
  logic                    grant_evict_q;
  logic [MISS_ENTRIES-1:0] want_op_q;
  logic [MISS_ENTRIES-1:0] evict_q;
  logic [MISS_ENTRIES-1:0] fill_summary_q;
  logic [MISS_ENTRIES-1:0] want_op;
  logic [MISS_ENTRIES-1:0] grant_pick;
  logic [EntryBits-1:0]    grant_pick_entry;
  logic                    grant_advance;
  logic                    grant_now;
  kind_t                   pick_kind;
  logic                    pick_evict;

  // sources loaded into the op register
  logic                    row_discard;
  logic                    fill_load;
  logic                    compact_load;
  logic                    grant_load;
  logic                    flush_load;
  logic                    flush_wants;

  assign op_free = ~op_valid_q | walker_op_taken;
  assign op_holds_fill = op_valid_q & (op_q.kind == KindFillRow);
  assign op_is_fill_taken = op_holds_fill & walker_op_taken;
  assign op_taken_by = op_owner_q & {MISS_ENTRIES{op_valid_q & walker_op_taken}};

  // A beat of an entry that already saw an error, or that carries one, is dropped
  logic                    row_entry_error;
  logic [PageBits-1:0]     row_page;
  logic [BaseBits-1:0]     row_base;
  logic [1:0]              row_bank;

  always_comb begin
    row_entry_error = 1'b0;
    row_page = '0;
    row_base = '0;
    row_bank = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      row_entry_error = row_entry_error | (error_q[e] & row_select[e]);
      row_page = row_page | (page_q[e] & {PageBits{row_select[e]}});
      row_base = row_base | (base_q[e] & {BaseBits{row_select[e]}});
      row_bank = row_bank | (fill_count_q[e] & {2{row_select[e]}});
    end
  end

  assign row_discard = row_valid & (row_error | row_entry_error);
  assign row_pop = row_discard | op_is_fill_taken;

  // Fills first, so that R beats keep flowing, then compaction reads, then entry ops. A
  // compaction read is loaded only into an empty register, so two of them are always at
  // least two R0 slots apart: the staging write of one row takes two cycles. The source is
  // picked without the take, which only decides whether the register loads.
  logic pick_fill;
  logic pick_compact;
  logic pick_grant;
  logic pick_flush;

  assign pick_fill = row_valid & ~row_discard & ~op_holds_fill;
  assign pick_compact = ~op_valid_q & compact_request_valid & ~pick_fill;
  assign pick_grant = grant_valid_q & ~pick_fill & ~pick_compact;
  assign pick_flush = flush_wants & ~pick_fill & ~pick_compact & ~grant_valid_q;

  assign fill_load = op_free & pick_fill;
  assign compact_load = pick_compact;
  assign grant_load = op_free & pick_grant;
  assign flush_load = op_free & pick_flush;
  assign compact_request_taken = compact_load;

  // The op of the granted entry
  logic [PageBits-1:0]  grant_page;
  logic [BaseBits-1:0]  grant_base;
  logic [5:0]           grant_summary;
  logic [PlaceBits-1:0] grant_head;
  logic                 grant_error;
  walker_op_t           entry_op;
  walker_op_t           fill_op;
  walker_op_t           compact_op;
  walker_op_t           flush_op;
  logic [5:0]           flush_slot_q;

  always_comb begin
    grant_page = '0;
    grant_base = '0;
    grant_summary = '0;
    grant_head = '0;
    grant_error = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      grant_page = grant_page | (page_q[e] & {PageBits{grant_select_q[e]}});
      grant_base = grant_base | (base_q[e] & {BaseBits{grant_select_q[e]}});
      grant_summary = grant_summary | (summary_q[e] & {6{grant_select_q[e]}});
      grant_head = grant_head | (head_q[e] & {PlaceBits{grant_select_q[e]}});
      grant_error = grant_error | (error_q[e] & grant_select_q[e]);
    end
  end

  always_comb begin
    entry_op = '0;
    entry_op.kind = grant_kind_q;
    entry_op.entry = grant_entry_q;
    entry_op.page = grant_page;
    entry_op.base = grant_base;
    entry_op.summary = {2'b00, grant_summary};
    entry_op.walk = {1'b1, grant_page[33:27], grant_base};
    entry_op.error = grant_error;
    entry_op.request = pool_record_q[grant_head];
    if (grant_kind_q == KindReplay) begin
      entry_op.place = PoolBits'(grant_head);
    end else begin
      entry_op.place = PoolBits'(grant_evict_q);
    end
  end

  always_comb begin
    fill_op = '0;
    fill_op.kind = KindFillRow;
    fill_op.entry = row_entry;
    fill_op.page = row_page;
    fill_op.base = row_base;
    fill_op.bank = row_bank;
    fill_op.last = row_last;
  end

  // A compaction read names the staging slot and bank in its place field, which S3 returns
  always_comb begin
    compact_op = '0;
    compact_op.kind = KindCompactRead;
    compact_op.entry = NoEntry;
    compact_op.page = PageBits'(compact_request_slot);
    compact_op.bank = compact_request_bank;
    compact_op.place = {compact_request_bank, compact_request_stage};
  end

  always_comb begin
    flush_op = '0;
    flush_op.kind = KindInvalidateSlot;
    flush_op.entry = NoEntry;
    flush_op.page = PageBits'(flush_slot_q);
    flush_op.place = PoolBits'(1);
  end

  walker_op_t              next_op;
  logic [MISS_ENTRIES-1:0] next_owner;

  always_comb begin
    if (pick_fill) begin
      next_op = fill_op;
      next_owner = row_select;
    end else if (pick_compact) begin
      next_op = compact_op;
      next_owner = '0;
    end else if (pick_grant) begin
      next_op = entry_op;
      next_owner = grant_select_q;
    end else begin
      next_op = flush_op;
      next_owner = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
    end else if (op_free) begin
      op_valid_q <= pick_fill | pick_compact | pick_grant | pick_flush;
    end
  end

  always_ff @(posedge clk) begin
    if (op_free) begin
      op_q <= next_op;
      op_owner_q <= next_owner;
    end
  end

  assign walker_op_valid = op_valid_q;
  assign walker_op_follows = pick_fill | pick_compact | pick_grant | pick_flush;
  assign walker_op = op_q;
  assign walker_row = row_data;

  // Round-robin grant among entries that want an op. The wish is registered from the state
  // and checked again against issued and live, which are up to date. An evicting invalidate
  // needs a staging slot, reserved at the grant, one per two cycles so the count is current.
  logic stage_reserve_q;
  logic stage_open;

  assign stage_open = stage_available & ~stage_reserve_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      want_op_q[e] <= (state_q[e] == StateFillWalk)
                      | (state_q[e] == StateFillSummary)
                      | (state_q[e] == StateEvict)
                      | (state_q[e] == StateBuild)
                      | (state_q[e] == StateFoldCheck)
                      | (state_q[e] == StateDrop)
                      | ((state_q[e] == StateReplay) & ~empty_q[e]);
      evict_q[e] <= state_q[e] == StateEvict;
      fill_summary_q[e] <= state_q[e] == StateFillSummary;
    end
  end

  // An entry leaves a state that wants something only through its grant, issue or take, so
  // the registered wish is masked for the one cycle after such an exit.
  logic [MISS_ENTRIES-1:0] exit_q;

  assign want_op = want_op_q & live_q & ~issued_q & ~exit_q & (~evict_q | {MISS_ENTRIES{stage_open}});

  // A summary fill holds its set until the filler's replay is taken
  //
  // A summary fill may evict another page's way of the same summary set (PA[20:12], four ways,
  // pseudo-LRU), so a replay that waited behind other entries' fills to its set could find its
  // own page gone and fetch it again, over and over. Each entry granted a summary fill holds it
  // until its first replay is taken (or it retires). A fill is granted only while no other
  // entry holds a fill to the same set, so at most one fill per set is outstanding, and fills
  // to other sets, which cannot evict the holder's page, go on meanwhile, as do other ops, which
  // never install a summary entry. Fills are granted in their own round-robin order ahead of
  // other ops whenever one may go, so each waiting fill gets its turn.
  logic [MISS_ENTRIES-1:0] summary_hold_q;
  logic [MISS_ENTRIES-1:0] fill_blocked;
  logic [MISS_ENTRIES-1:0] want_fill;
  logic [MISS_ENTRIES-1:0] want_other;
  logic                    fill_first;
  logic [MISS_ENTRIES-1:0] fill_pick;
  logic [EntryBits-1:0]    fill_pick_entry;
  logic [MISS_ENTRIES-1:0] other_pick;
  logic [EntryBits-1:0]    other_pick_entry;
  logic [MISS_ENTRIES-1:0] summary_release;

  // One comparator for each pair of entries
  logic [MISS_ENTRIES-1:0][MISS_ENTRIES-1:0] same_set;

  always_comb begin
    same_set = '0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      for (int f = 0; f < e; f++) begin
        same_set[e][f] = page_q[e][8:0] == page_q[f][8:0];
        same_set[f][e] = same_set[e][f];
      end
    end
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      fill_blocked[e] = |(same_set[e] & summary_hold_q);
    end
  end

  assign want_fill = want_op & fill_summary_q & ~fill_blocked;
  assign want_other = want_op & ~fill_summary_q;
  assign fill_first = |want_fill;

  te_walker_arbiter #(
    .Width(MISS_ENTRIES)
  ) u_fill_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (want_fill),
    .advance (grant_advance),
    .grant   (fill_pick),
    .index   (fill_pick_entry)
  );

  te_walker_arbiter #(
    .Width(MISS_ENTRIES)
  ) u_op_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (want_other),
    .advance (grant_advance & ~fill_first),
    .grant   (other_pick),
    .index   (other_pick_entry)
  );

  assign grant_pick = fill_first ? fill_pick : other_pick;
  assign grant_pick_entry = fill_first ? fill_pick_entry : other_pick_entry;

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (rst) begin
        summary_hold_q[e] <= 1'b0;
      end else if (grant_advance && fill_first && fill_pick[e]) begin
        summary_hold_q[e] <= 1'b1;
      end else if (summary_release[e]) begin
        summary_hold_q[e] <= 1'b0;
      end
    end
  end

  always_comb begin
    pick_kind = KindReplay;
    pick_evict = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (grant_pick[e]) begin
        case (state_q[e])
          StateFillWalk: pick_kind = KindFillWalk;
          StateFillSummary: pick_kind = KindFillSummary;
          StateEvict: pick_kind = KindInvalidateSlot;
          StateBuild: pick_kind = KindBuildBlock;
          StateFoldCheck: pick_kind = KindFoldCheck;
          StateDrop: pick_kind = KindInvalidateSlot;
          default: pick_kind = KindReplay;
        endcase
        pick_evict = evict_q[e];
      end
    end
  end

  assign grant_advance = ~grant_valid_q | grant_load;
  assign grant_now = grant_advance & (fill_first | (|want_other));

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid_q <= 1'b0;
    end else if (grant_advance) begin
      grant_valid_q <= fill_first | (|want_other);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      grant_select_q <= grant_pick;
      grant_entry_q <= grant_pick_entry;
      grant_kind_q <= pick_kind;
      grant_evict_q <= pick_evict;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_reserve_q <= 1'b0;
    end else begin
      stage_reserve_q <= (grant_now & pick_evict) | flush_load;
    end
  end

  assign stage_reserve = stage_reserve_q;

  // ------------------------------------------------------------------
  // Reads: grant, then the staging check, then the address into the request register

  logic [MISS_ENTRIES-1:0] want_read;
  logic [MISS_ENTRIES-1:0] read_pick;
  logic [EntryBits-1:0]    read_pick_entry;
  logic [MISS_ENTRIES-1:0] want_read_q;
  logic                    read_grant_valid_q;
  logic [MISS_ENTRIES-1:0] read_grant_select_q;
  logic [EntryBits-1:0]    read_grant_entry_q;
  logic                    read_grant_advance;
  logic                    read_grant_now;

  logic                    probe_valid_q;
  logic [MISS_ENTRIES-1:0] probe_select_q;
  logic [EntryBits-1:0]    probe_entry_q;
  logic [PageBits-1:0]     probe_page_q;
  logic [BaseBits-1:0]     probe_base_q;
  logic                    probe_level1_q;
  logic                    probe_summary_q;
  logic                    probe_issue;
  logic                    probe_drop;
  logic                    probe_advance;

  logic                    read_valid_q;
  logic [EntryBits-1:0]    read_entry_q;
  logic [45:0]             read_address_q;
  logic                    read_block_q;

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      want_read_q[e] <= (state_q[e] == StateLevel1Read)
                        | (state_q[e] == StateSummaryRead)
                        | (state_q[e] == StateBlockRead);
    end
  end

  assign want_read = want_read_q & live_q & ~issued_q & ~exit_q;

  te_walker_arbiter #(
    .Width(MISS_ENTRIES)
  ) u_read_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (want_read),
    .advance (read_grant_advance),
    .grant   (read_pick),
    .index   (read_pick_entry)
  );

  assign probe_issue = probe_valid_q & ~probe_blocked & (~read_valid_q | read_request_ready);
  assign probe_drop = probe_valid_q & probe_blocked;
  // The probe stage refills only when empty, so the staging compare stays off the grant path
  assign probe_advance = ~probe_valid_q;
  assign read_grant_advance = ~read_grant_valid_q | probe_advance;
  assign read_grant_now = read_grant_advance & (|want_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_grant_valid_q <= 1'b0;
    end else if (read_grant_advance) begin
      read_grant_valid_q <= |want_read;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant_now) begin
      read_grant_select_q <= read_pick;
      read_grant_entry_q <= read_pick_entry;
    end
  end

  // Page and base of the granted entry
  logic [PageBits-1:0]  read_page;
  logic [BaseBits-1:0]  read_base;
  logic                 read_level1;
  logic                 read_summary;

  always_comb begin
    read_page = '0;
    read_base = '0;
    read_level1 = 1'b0;
    read_summary = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      read_page = read_page | (page_q[e] & {PageBits{read_grant_select_q[e]}});
      read_base = read_base | (base_q[e] & {BaseBits{read_grant_select_q[e]}});
      read_level1 = read_level1 | (read_grant_select_q[e] & (state_q[e] == StateLevel1Read));
      read_summary = read_summary | (read_grant_select_q[e] & (state_q[e] == StateSummaryRead));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid_q <= 1'b0;
    end else if (probe_advance) begin
      probe_valid_q <= read_grant_valid_q;
    end else if (probe_issue || probe_drop) begin
      probe_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_advance && read_grant_valid_q) begin
      probe_select_q <= read_grant_select_q;
      probe_entry_q <= read_grant_entry_q;
      probe_page_q <= read_page;
      probe_base_q <= read_base;
      probe_level1_q <= read_level1;
      probe_summary_q <= read_summary;
    end
  end

  assign probe_page = probe_page_q;

  // Addresses: the level-1 entry, the summary byte and the tag block of the page
  logic [45:0] level1_address;
  logic [45:0] summary_address;

  assign level1_address = {l1_base, probe_page_q[33:18], 3'b000};
  assign summary_address = {probe_base_q, 2'b00, probe_page_q[17:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else if (probe_issue) begin
      read_valid_q <= 1'b1;
    end else if (read_request_ready) begin
      read_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_issue) begin
      read_entry_q <= probe_entry_q;
      read_block_q <= ~probe_level1_q & ~probe_summary_q;
      if (probe_level1_q) begin
        read_address_q <= level1_address;
      end else if (probe_summary_q) begin
        read_address_q <= summary_address;
      end else begin
        read_address_q <= tag_block_address(probe_base_q, probe_page_q[17:0]);
      end
    end
  end

  assign read_request_valid = read_valid_q;
  assign read_request_entry = read_entry_q;
  assign read_request_address = read_address_q;
  assign read_request_block = read_block_q;

  // ------------------------------------------------------------------
  // Block slot ownership: one candidate per cycle, granted when no entry owns its slot

  logic [MISS_ENTRIES-1:0] want_own;
  logic [MISS_ENTRIES-1:0] own_pick;
  logic [MISS_ENTRIES-1:0] want_own_q;
  logic                    own_valid_q;
  logic [MISS_ENTRIES-1:0] own_select_q;
  logic [5:0]              own_slot_q;
  logic [5:0]              own_pick_slot;
  logic                    own_conflict;
  logic [MISS_ENTRIES-1:0] own_grant;
  logic [MISS_ENTRIES-1:0] own_reject;

  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      want_own_q[e] <= state_q[e] == StateOwn;
    end
  end

  assign want_own = want_own_q & live_q & ~issued_q & ~exit_q;

  logic [5:0] entry_slot [MISS_ENTRIES];

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_slot
    assign entry_slot[e] = page_q[e][5:0];
  end

  always_comb begin
    own_pick_slot = '0;
    own_conflict = 1'b0;
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      own_pick_slot = own_pick_slot | (entry_slot[e] & {6{own_pick[e]}});
      own_conflict = own_conflict | (owns_q[e] & (entry_slot[e] == own_slot_q));
    end
  end

  te_walker_arbiter #(
    .Width(MISS_ENTRIES)
  ) u_own_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (want_own),
    .advance (1'b1),
    .grant   (own_pick),
    .index   ()
  );

  assign own_grant = own_select_q & {MISS_ENTRIES{own_valid_q & ~own_conflict}};
  assign own_reject = own_select_q & {MISS_ENTRIES{own_valid_q & own_conflict}};

  always_ff @(posedge clk) begin
    if (rst) begin
      own_valid_q <= 1'b0;
    end else begin
      own_valid_q <= |want_own;
    end
  end

  always_ff @(posedge clk) begin
    if (|want_own) begin
      own_select_q <= own_pick;
      own_slot_q <= own_pick_slot;
    end
  end

  // Wishes are masked for a cycle after an exit
  always_ff @(posedge clk) begin
    if (rst) begin
      exit_q <= '0;
    end else begin
      exit_q <= op_taken_by | (probe_select_q & {MISS_ENTRIES{probe_issue}}) | own_grant;
    end
  end

  // ------------------------------------------------------------------
  // Entries

  logic [MISS_ENTRIES-1:0] retire;
  logic [MISS_ENTRIES-1:0] retire_ready;
  logic [MISS_ENTRIES-1:0] write_start;

  for (genvar e = 0; e < MISS_ENTRIES; e++) begin : g_entry

    logic late_mine;
    logic replay_done;
    logic replay_retry;
    logic evict_done;
    logic fold_done;
    logic word;
    logic row_mine;
    logic fill_loaded;
    logic discarded;
    logic taken;
    logic copied;
    logic finished;
    logic pop;
    logic append;
    logic join_pending;
    logic retry_base;
    logic [4:0] next_after_evict;

    assign late_mine = late_select[e];
    assign replay_done = late_replay_done & late_mine;
    assign replay_retry = late_replay_retry & late_mine;
    assign evict_done = late_evict_done & late_mine;
    assign fold_done = late_fold_done & late_mine;
    assign word = read_word_valid & (read_word_entry == EntryBits'(e));
    assign row_mine = row_select[e];
    assign fill_loaded = fill_load & row_mine;
    assign discarded = row_discard & row_mine;
    assign taken = op_taken_by[e];
    assign copied = copied_valid & (copied_entry == EntryBits'(e));
    assign finished = write_finish_valid & (write_finish_entry == EntryBits'(e));
    assign pop = replay_done;
    assign append = join_select[e];
    assign join_pending = append | s3_join[e];
    assign retry_base = late_walk_hit_q | base_known_q[e];
    assign next_after_evict = (work_q[e] == WorkExpand) ? StateBuild : StateBlockRead;

    // The entry retires once its list is empty and no join is on its way, in S3 or registered
    assign retire_ready[e] = live_q[e] & (state_q[e] == StateReplay) & empty_q[e] & ~issued_q[e];
    assign retire[e] = retire_ready[e] & ~join_pending;
    assign summary_release[e] = (taken & (state_q[e] == StateReplay)) | retire[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        live_q[e] <= 1'b0;
      end else if (allocate_entry[e]) begin
        live_q[e] <= 1'b1;
      end else if (retire[e]) begin
        live_q[e] <= 1'b0;
      end
    end

    // list pointers
    always_ff @(posedge clk) begin
      if (rst) begin
        empty_q[e] <= 1'b1;
      end else if (allocate_entry[e]) begin
        empty_q[e] <= late_work_q == WorkFold;
        head_q[e] <= free_place_q;
        tail_q[e] <= free_place_q;
      end else if (append) begin
        tail_q[e] <= free_place_q;
        empty_q[e] <= 1'b0;
        if (empty_q[e]) begin
          head_q[e] <= free_place_q;
        end
      end else if (pop) begin
        head_q[e] <= popped_next;
        empty_q[e] <= head_q[e] == tail_q[e];
      end
    end

    // state
    always_ff @(posedge clk) begin
      if (rst) begin
        issued_q[e] <= 1'b0;
        owns_q[e] <= 1'b0;
        state_q[e] <= StateIdle;
      end else if (allocate_entry[e]) begin
        page_q[e] <= late_page_q;
        work_q[e] <= late_work_q;
        base_q[e] <= late_base_q;
        base_known_q[e] <= late_walk_hit_q;
        summary_q[e] <= {2'b00, late_value_q};
        error_q[e] <= 1'b0;
        owns_q[e] <= 1'b0;
        issued_q[e] <= 1'b0;
        fill_count_q[e] <= 2'd0;
        if (!late_walk_hit_q) begin
          state_q[e] <= StateLevel1Read;
        end else if (late_work_q == WorkMiss) begin
          state_q[e] <= StateSummaryRead;
        end else begin
          state_q[e] <= StateOwn;
        end
      end else if (live_q[e]) begin
        if (grant_now && grant_pick[e]) begin
          issued_q[e] <= 1'b1;
        end
        if (read_grant_now && read_pick[e]) begin
          issued_q[e] <= 1'b1;
        end
        if (|want_own && own_pick[e]) begin
          issued_q[e] <= 1'b1;
        end
        if (own_reject[e]) begin
          issued_q[e] <= 1'b0;
        end
        if (probe_drop && probe_select_q[e]) begin
          issued_q[e] <= 1'b0;
        end

        case (state_q[e])
          // reads
          StateLevel1Read,
          StateSummaryRead: begin
            if (probe_issue && probe_select_q[e]) begin
              issued_q[e] <= 1'b0;
              state_q[e] <= (state_q[e] == StateLevel1Read) ? StateLevel1Wait : StateSummaryWait;
            end
          end
          StateBlockRead: begin
            if (probe_issue && probe_select_q[e]) begin
              issued_q[e] <= 1'b0;
              fill_count_q[e] <= 2'd0;
              state_q[e] <= StateBlockWait;
            end
          end
          StateLevel1Wait: begin
            if (word) begin
              base_q[e] <= read_word_data[45:20];
              if (read_word_error) begin
                error_q[e] <= 1'b1;
                state_q[e] <= StateReplay;
              end else if (read_word_data[0]) begin
                base_known_q[e] <= 1'b1;
                state_q[e] <= StateFillWalk;
              end else begin
                work_q[e] <= WorkMiss;
                summary_q[e] <= SummaryUntagged;
                state_q[e] <= StateFillSummary;
              end
            end
          end
          StateSummaryWait: begin
            if (word) begin
              summary_q[e] <= {1'b0, read_word_byte[4:0]};
              if (read_word_error) begin
                error_q[e] <= 1'b1;
                state_q[e] <= StateReplay;
              end else begin
                state_q[e] <= StateFillSummary;
              end
            end
          end

          // fills
          StateFillWalk: begin
            if (taken) begin
              issued_q[e] <= 1'b0;
              state_q[e] <= (work_q[e] == WorkMiss) ? StateSummaryRead : StateOwn;
            end
          end
          StateFillSummary: begin
            if (taken) begin
              issued_q[e] <= 1'b0;
              state_q[e] <= (work_q[e] == WorkFold) ? StateDrop : StateReplay;
            end
          end

          // slot ownership and eviction
          StateOwn: begin
            if (own_grant[e]) begin
              issued_q[e] <= 1'b0;
              owns_q[e] <= 1'b1;
              state_q[e] <= (work_q[e] == WorkFold) ? StateFoldCheck : StateEvict;
            end
          end
          StateEvict: begin
            if (taken) begin
              issued_q[e] <= 1'b0;
              state_q[e] <= StateEvictWait;
            end
          end
          StateEvictWait: begin
            if (evict_done) begin
              state_q[e] <= late_victim_q ? StateCopyWait : next_after_evict;
            end
          end
          StateCopyWait: begin
            if (copied) begin
              state_q[e] <= next_after_evict;
            end
          end

          // block fill
          StateBlockWait: begin
            if (fill_loaded || discarded) begin
              fill_count_q[e] <= fill_count_q[e] + 2'd1;
            end
            if (discarded) begin
              error_q[e] <= 1'b1;
            end
            if (discarded && row_last) begin
              owns_q[e] <= 1'b0;
              state_q[e] <= StateReplay;
            end else if (taken && op_q.last) begin
              state_q[e] <= StateReplay;
            end
          end

          // expand
          StateBuild: begin
            if (taken) begin
              issued_q[e] <= 1'b0;
              state_q[e] <= StateWrite;
            end
          end
          StateWrite: begin
            if (finished && write_finish_error) begin
              error_q[e] <= 1'b1;
              if (work_q[e] == WorkFold) begin
                owns_q[e] <= 1'b0;
                state_q[e] <= StateReplay;
              end else begin
                state_q[e] <= StateDrop;
              end
            end else if (finished) begin
              if (work_q[e] != WorkFold) begin
                summary_q[e] <= SummaryBlock;
              end
              state_q[e] <= StateFillSummary;
            end
          end

          // fold
          StateFoldCheck: begin
            if (taken) begin
              issued_q[e] <= 1'b0;
              state_q[e] <= StateFoldWait;
            end
          end
          StateFoldWait: begin
            if (fold_done && late_all_equal_q) begin
              summary_q[e] <= {2'b00, late_value_q};
              state_q[e] <= StateWrite;
            end else if (fold_done) begin
              owns_q[e] <= 1'b0;
              state_q[e] <= StateReplay;
            end
          end
          StateDrop: begin
            if (taken) begin
              issued_q[e] <= 1'b0;
              owns_q[e] <= 1'b0;
              state_q[e] <= StateReplay;
            end
          end

          // replay
          StateReplay: begin
            if (taken) begin
              issued_q[e] <= 1'b0;
              state_q[e] <= StateReplayWait;
            end
          end
          StateReplayWait: begin
            if (replay_done && late_work_q == WorkFold) begin
              // the replayed set made its row uniform: this entry becomes the fold
              work_q[e] <= WorkFold;
              if (owns_q[e]) begin
                state_q[e] <= StateFoldCheck;
              end else begin
                state_q[e] <= base_known_q[e] ? StateOwn : StateLevel1Read;
              end
            end else if (replay_done) begin
              owns_q[e] <= 1'b0;
              state_q[e] <= StateReplay;
            end else if (replay_retry) begin
              work_q[e] <= late_work_q;
              if (late_walk_hit_q) begin
                base_q[e] <= late_base_q;
                base_known_q[e] <= 1'b1;
              end
              if (late_work_q == WorkExpand) begin
                summary_q[e] <= {2'b00, late_value_q};
              end
              if (late_work_q == WorkMiss) begin
                // The summary entry was evicted before the replay used the block: an owner keeps
                // the slot, and so its block, while it fetches the summary byte again
                state_q[e] <= retry_base ? StateSummaryRead : StateLevel1Read;
              end else if (owns_q[e]) begin
                state_q[e] <= StateEvict;
              end else begin
                state_q[e] <= retry_base ? StateOwn : StateLevel1Read;
              end
            end
          end
          default: begin
          end
        endcase
      end
    end

    assign write_start[e] = live_q[e]
                            & (((state_q[e] == StateBuild) & taken)
                               | ((state_q[e] == StateFoldWait) & fold_done & late_all_equal_q));
    assign write_request[e] = live_q[e] & (state_q[e] == StateWrite);
    assign write_fold[e] = work_q[e] == WorkFold;
    assign entry_value[e] = summary_q[e][3:0];
  end

  assign entry_live = live_q;
  assign entry_page = page_q;
  assign entry_base = base_q;

  // The compaction writer looks at the write requests when it is told that one was raised
  logic write_notify_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_notify_q <= 1'b0;
    end else begin
      write_notify_q <= |write_start;
    end
  end

  assign write_notify = write_notify_q;

  // ------------------------------------------------------------------
  // Flush after a disable

  logic [2:0] flush_state_q;
  logic [6:0] flush_results_q;
  logic       flush_done_q;

  assign flush_wants = (flush_state_q == FlushSlots) & stage_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state_q <= FlushIdle;
      flush_done_q <= 1'b0;
      flush_slot_q <= '0;
      flush_results_q <= '0;
    end else if (!flush_request) begin
      flush_state_q <= FlushIdle;
      flush_done_q <= 1'b0;
    end else begin
      case (flush_state_q)
        FlushIdle: begin
          flush_state_q <= FlushEntries;
        end
        FlushEntries: begin
          if (!(|live_q) && !allocation_pending) begin
            flush_slot_q <= '0;
            flush_results_q <= '0;
            flush_state_q <= FlushSlots;
          end
        end
        FlushSlots: begin
          if (flush_load) begin
            flush_slot_q <= flush_slot_q + 6'd1;
            if (flush_slot_q == 6'd63) begin
              flush_state_q <= FlushDrain;
            end
          end
        end
        FlushDrain: begin
          if (flush_results_q == 7'd64 && compaction_idle && axi_idle && !op_valid_q) begin
            flush_done_q <= 1'b1;
            flush_state_q <= FlushDone;
          end
        end
        default: begin
        end
      endcase
      if (late_flush_done) begin
        flush_results_q <= flush_results_q + 7'd1;
      end
    end
  end

  assign flush_done = flush_done_q;

  // ------------------------------------------------------------------
  // Error count, saturating

  logic [15:0] errors_q;
  logic [1:0]  error_events_q;
  logic [16:0] errors_sum;

  // The events come from the AXI manager across the block, so they are registered first
  always_ff @(posedge clk) begin
    if (rst) begin
      error_events_q <= '0;
    end else begin
      error_events_q <= 2'(read_error_event) + 2'(write_done_valid & write_done_error);
    end
  end

  assign errors_sum = {1'b0, errors_q} + 17'(error_events_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      errors_q <= '0;
    end else if (error_events_q != 2'd0) begin
      errors_q <= errors_sum[16] ? 16'hffff : errors_sum[15:0];
    end
  end

  assign errors = errors_q;

  // ------------------------------------------------------------------
  // Idle and wake

  logic [MISS_ENTRIES-1:0] entry_active;
  logic                    stages_busy;
  logic                    local_idle_q;
  logic                    flush_active;
  logic                    wake_q;
  logic                    wake_next;
  logic                    neighbour_events;

  // Entries waiting on AXI or the compaction writer need no clock until that neighbour's
  // registered event arrives, and those events open the gate by themselves.
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      entry_active[e] = live_q[e]
                        & (state_q[e] != StateLevel1Wait)
                        & (state_q[e] != StateSummaryWait)
                        & (state_q[e] != StateBlockWait)
                        & (state_q[e] != StateCopyWait)
                        & (state_q[e] != StateWrite);
    end
  end

  assign stages_busy = op_valid_q
                     | grant_valid_q
                     | read_grant_valid_q
                     | probe_valid_q
                     | read_valid_q
                     | own_valid_q
                     | late_valid_q
                     | stage_reserve_q
                     | write_notify_q
                     | (error_events_q != 2'd0);

  assign flush_active = (flush_state_q != FlushIdle) & (flush_state_q != FlushDone);

  assign neighbour_events = read_word_valid
                          | row_valid
                          | read_error_event
                          | write_done_valid
                          | copied_valid
                          | compact_request_valid
                          | write_finish_valid
                          | (flush_request ^ (flush_state_q != FlushIdle));

  assign wake_next = (|entry_active) | stages_busy | flush_active | neighbour_events;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q <= 1'b1;
      local_idle_q <= 1'b1;
    end else begin
      wake_q <= wake_next;
      local_idle_q <= ~(|live_q) & ~stages_busy & ~flush_active;
    end
  end

  assign walker_wake = wake_q | lookup_wake | neighbour_events;
  assign walker_idle = local_idle_q & axi_idle & compaction_idle;

endmodule
