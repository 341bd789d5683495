// Lookup datapath of the tag engine, from the macro addresses in R0 to the resolve in S3.
// R0 addresses one summary macro, one walk macro, the tag array and only the addressed bank. The
// read cycle ends in the way compare and way select (S2), and S3 resolves each op against the
// write buffers, the slot and pseudo-LRU flip-flops and the live tracking entries, then writes
// row images into the buffers and hands its result to the walker and the response queue.
module te_lookup
  import te_pkg::*;
#(
  parameter int MISS_ENTRIES = 8,
  // Copies of the bank row's selects, one for each group of RowBits row bits
  localparam int RowCopies = 8,
  localparam int RowBits = 256 / RowCopies
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 r0_valid,
  input  kind_t                                r0_kind,
  input  logic [PageBits-1:0]                  r0_page,
  input  merged_t                              r0_request,
  input  logic [1:0]                           r0_bank,
  input  logic                                 r0_lookup,
  input  logic                                 r0_drain,
  input  logic                                 r0_sweep,
  input  logic                                 r0_answer,
  input  logic [1:0]                           r0_status,
  input  logic [7:0]                           r0_sweep_row,
  input  logic                                 walker_op_valid,
  input  walker_op_t                           walker_op,
  input  logic [255:0]                         walker_row,
  input  logic [MISS_ENTRIES-1:0]               entry_live,
  input  logic [MISS_ENTRIES-1:0][PageBits-1:0] entry_page,
  input  logic [MISS_ENTRIES-1:0]               entry_free,
  output logic                                 s3_op,
  output logic                                 s3_valid,
  output logic                                 s3_op_done,
  output s3_result_t                           s3_result,
  output logic [MISS_ENTRIES-1:0]              s3_join,
  output logic [255:0]                         compact_row,
  output logic                                 response_valid,
  output logic [14:0]                          response,
  output logic [5:0][2:0]                      buffer_used,
  output logic [5:0][2:0]                      buffer_drainable,
  output logic [5:0]                           buffer_drain_valid,
  output logic [3:0][3:0]                      bank_key_valid,
  output logic [3:0][3:0][5:0]                 bank_key,
  output logic                                 s3_bank_quiet,
  output logic [1:0]                           sum_enable,
  output logic                                 sum_write,
  output logic [7:0]                           sum_address,
  output logic [127:0]                         sum_write_data,
  input  logic [1:0][127:0]                    sum_read_data,
  output logic [1:0]                           walk_enable,
  output logic                                 walk_write,
  output logic [7:0]                           walk_address,
  output logic [33:0]                          walk_write_data,
  input  logic [1:0][33:0]                     walk_read_data,
  output logic [3:0]                           bank_enable,
  output logic [3:0]                           bank_write,
  output logic [3:0][5:0]                      bank_address,
  output logic [3:0][255:0]                    bank_write_data,
  input  logic [3:0][255:0]                    bank_read_data,
  output logic                                 tbtag_enable,
  output logic                                 tbtag_write,
  output logic [5:0]                           tbtag_address,
  output logic [27:0]                          tbtag_write_data,
  input  logic [27:0]                          tbtag_read_data
);

  localparam int EntryIndexBits = $clog2(MISS_ENTRIES);

  // Uniform check of a bank row: {all 64 granules equal, granule 0}
  function automatic logic [4:0] row_uniform(input logic [255:0] row);
    logic same;
    same = 1'b1;
    for (int k = 1; k < 64; k++) begin
      same = same & (row[4*k +: 4] == row[3:0]);
    end
    return {same, row[3:0]};
  endfunction

  // ------------------------------------------------------------------
  // R0

  walker_op_t   op_q;
  logic [255:0] fill_row_q;

  // Walker payload. The walker holds its op until R0 takes it, so a copy made at every edge
  // holds the taken op while it is in R0. The request stage takes a walker op only when this
  // clock is sure to run.
  always_ff @(posedge clk) begin
    if (walker_op_valid) begin
      op_q <= walker_op;
    end
  end

  logic                r0_port;
  logic                r0_fill_summary;
  logic                r0_fill_walk;
  logic                r0_invalidate;
  logic                r0_compact;
  logic                r0_fold;
  logic                r0_sum_read;
  logic                r0_walk_read;
  logic                r0_tbtag_read;
  logic [3:0]          r0_bank_read;

  assign r0_port = r0_kind == KindRequest;

  assign r0_fill_summary = r0_valid & (r0_kind == KindFillSummary);
  assign r0_fill_walk = r0_valid & (r0_kind == KindFillWalk);
  assign r0_invalidate = r0_valid & (r0_kind == KindInvalidateSlot);
  assign r0_compact = r0_valid & (r0_kind == KindCompactRead);
  assign r0_fold = r0_valid & (r0_kind == KindFoldCheck);

  assign r0_sum_read = r0_lookup | r0_fill_summary;
  assign r0_walk_read = r0_lookup;
  assign r0_tbtag_read = r0_lookup | r0_invalidate | r0_fold;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      r0_bank_read[b] = ((r0_lookup | r0_compact) & (r0_bank == 2'(b))) | r0_fold;
    end
  end

  // S1 register
  logic                s1_valid;
  kind_t               s1_kind;
  logic [PageBits-1:0] s1_page;
  merged_t             s1_request;
  logic                s1_answer;
  logic [1:0]          s1_status;
  logic [EntryBits-1:0] s1_entry;
  logic [PoolBits-1:0] s1_place;
  logic                s1_error;
  logic [1:0]          s1_bank;
  logic                s1_last;
  logic [7:0]          s1_summary;
  logic [BaseBits-1:0] s1_base;
  logic                s1_lookup;
  logic                s1_sum_read;
  logic                s1_walk_read;
  logic                s1_tbtag_read;

  // A fill row is held until the op resolves. Fills are spaced three slots apart, and no new
  // row is copied while one is in R0 or S1.
  logic fill_row_busy;

  assign fill_row_busy = (r0_valid & (r0_kind == KindFillRow)) | (s1_valid & (s1_kind == KindFillRow));

  always_ff @(posedge clk) begin
    if (walker_op_valid && walker_op.kind == KindFillRow && !fill_row_busy) begin
      fill_row_q <= walker_row;
    end
  end

  // Write buffers: summary (by set), four banks and the tag array (by slot)
  logic [PageBits-1:0]   s2_page;

  logic                  sum_forward_valid;
  logic [127:0]          sum_forward;
  logic [127:0]          sum_pending;
  logic                  sum_buffer_write;
  logic [127:0]          sum_image;
  logic                  sum_drain_valid;
  logic [8:0]            sum_drain_key;
  logic [127:0]          sum_drain_data;

  logic [3:0]            bank_forward_valid;
  logic [3:0][RowCopies-1:0] bank_forward_group;
  logic [3:0][255:0]     bank_forward;
  logic [3:0][4:0]       bank_forward_uniform;
  logic [3:0]            bank_pending_valid;
  logic [255:0]          bank_pending;
  logic [4:0]            bank_pending_uniform;
  logic [3:0]            bank_buffer_write;
  logic [255:0]          bank_image;
  logic [3:0]            bank_drain_valid;
  logic [3:0][5:0]       bank_drain_key;
  logic [3:0][255:0]     bank_drain_data;

  logic                  tbtag_forward_valid;
  logic [27:0]           tbtag_forward;
  logic [27:0]           tbtag_pending;
  logic                  tbtag_buffer_write;
  logic                  tbtag_drain_valid;
  logic [5:0]            tbtag_drain_key;
  logic [27:0]           tbtag_drain_data;

  te_write_buffer #(
    .Width  (128),
    .KeyBits(9),
    .Depth  (4)
  ) u_sum_buffer (
    .clk          (clk),
    .rst          (rst),
    .probe_key    (r0_page[8:0]),
    .probe_select (1'b1),
    .forward_valid(sum_forward_valid),
    .forward_group_valid(),
    .forward_data (sum_forward),
    .forward_extra(),
    .entry_valid  (),
    .entry_key    (),
    .pending_valid(),
    .write_valid  (sum_buffer_write),
    .write_key    (s2_page[8:0]),
    .pending_image(sum_pending),
    .pending_extra(1'b0),
    .drain        (r0_drain),
    .drain_valid  (sum_drain_valid),
    .drain_key    (sum_drain_key),
    .drain_data   (sum_drain_data),
    .used_count   (buffer_used[0]),
    .drainable_count(buffer_drainable[0])
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank_buffer
    te_write_buffer #(
      .Width       (256),
      .KeyBits     (6),
      .Depth       (4),
      .ExtraBits   (5),
      .SelectCopies(RowCopies)
    ) u_buffer (
      .clk          (clk),
      .rst          (rst),
      .probe_key    (r0_page[5:0]),
      .probe_select ((r0_bank == 2'(b)) | r0_fold),
      .forward_valid(bank_forward_valid[b]),
      .forward_group_valid(bank_forward_group[b]),
      .forward_data (bank_forward[b]),
      .forward_extra(bank_forward_uniform[b]),
      .entry_valid  (bank_key_valid[b]),
      .entry_key    (bank_key[b]),
      .pending_valid(bank_pending_valid[b]),
      .write_valid  (bank_buffer_write[b]),
      .write_key    (s2_page[5:0]),
      .pending_image(bank_pending),
      .pending_extra(bank_pending_uniform),
      .drain        (r0_drain),
      .drain_valid  (bank_drain_valid[b]),
      .drain_key    (bank_drain_key[b]),
      .drain_data   (bank_drain_data[b]),
      .used_count   (buffer_used[1+b]),
      .drainable_count(buffer_drainable[1+b])
    );
  end

  te_write_buffer #(
    .Width  (28),
    .KeyBits(6),
    .Depth  (4)
  ) u_tbtag_buffer (
    .clk          (clk),
    .rst          (rst),
    .probe_key    (r0_page[5:0]),
    .probe_select (1'b1),
    .forward_valid(tbtag_forward_valid),
    .forward_group_valid(),
    .forward_data (tbtag_forward),
    .forward_extra(),
    .entry_valid  (),
    .entry_key    (),
    .pending_valid(),
    .write_valid  (tbtag_buffer_write),
    .write_key    (s2_page[5:0]),
    .pending_image(tbtag_pending),
    .pending_extra(1'b0),
    .drain        (r0_drain),
    .drain_valid  (tbtag_drain_valid),
    .drain_key    (tbtag_drain_key),
    .drain_data   (tbtag_drain_data),
    .used_count   (buffer_used[5]),
    .drainable_count(buffer_drainable[5])
  );

  assign buffer_drain_valid = {tbtag_drain_valid, bank_drain_valid, sum_drain_valid};

  // Summary macros. A sweep writes its rows directly: the request stage sweeps only after reset
  // or after the disable drain, when every buffer is empty and no lookup is in flight.
  assign sum_enable[0] = (r0_sum_read & ~r0_page[0]) | (r0_drain & sum_drain_valid & ~sum_drain_key[0]) | r0_sweep;
  assign sum_enable[1] = (r0_sum_read & r0_page[0]) | (r0_drain & sum_drain_valid & sum_drain_key[0]) | r0_sweep;
  assign sum_write = r0_drain | r0_sweep;

  always_comb begin
    if (r0_drain) begin
      sum_address = sum_drain_key[8:1];
    end else if (r0_sweep) begin
      sum_address = r0_sweep_row;
    end else begin
      sum_address = r0_page[8:1];
    end
  end

  assign sum_write_data = sum_drain_data & {128{~r0_sweep}};

  // Walk macros. A walk fill writes its macro directly from R0: the row is a whole entry that
  // nothing merges into, and a lookup that reads the row before the write only misses the walk
  // cache and fetches the level-1 entry again.
  assign walk_enable[0] = ((r0_walk_read | r0_fill_walk) & ~r0_page[18]) | r0_sweep;
  assign walk_enable[1] = ((r0_walk_read | r0_fill_walk) & r0_page[18]) | r0_sweep;
  assign walk_write = r0_fill_walk | r0_sweep;
  assign walk_address = r0_sweep ? r0_sweep_row : r0_page[26:19];
  assign walk_write_data = op_q.walk & {34{~r0_sweep}};

  // Bank macros and tag array. Only summary and walk rows carry valid bits, so the sweep leaves
  // the banks and the tag array alone: their rows are read only while the slot flop is valid.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = r0_drain & bank_drain_valid[b];
      bank_enable[b] = r0_bank_read[b] | bank_write[b];
      bank_address[b] = r0_drain ? bank_drain_key[b] : r0_page[5:0];
      bank_write_data[b] = bank_drain_data[b];
    end
  end

  assign tbtag_write = r0_drain & tbtag_drain_valid;
  assign tbtag_enable = r0_tbtag_read | tbtag_write;
  assign tbtag_address = r0_drain ? tbtag_drain_key : r0_page[5:0];
  assign tbtag_write_data = tbtag_drain_data;

  // ------------------------------------------------------------------
  // S1

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_lookup <= 1'b0;
      s1_sum_read <= 1'b0;
      s1_walk_read <= 1'b0;
      s1_tbtag_read <= 1'b0;
    end else begin
      s1_valid <= r0_valid;
      s1_lookup <= r0_lookup;
      s1_sum_read <= r0_sum_read;
      s1_walk_read <= r0_walk_read;
      s1_tbtag_read <= r0_tbtag_read;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_valid) begin
      s1_kind <= r0_kind;
      s1_page <= r0_page;
      s1_request <= r0_request;
      s1_answer <= r0_port & r0_answer;
      s1_status <= r0_status;
      s1_entry <= op_q.entry;
      s1_place <= op_q.place;
      s1_error <= op_q.error;
      s1_bank <= r0_bank;
      s1_last <= op_q.last;
      s1_summary <= op_q.summary;
      s1_base <= op_q.base;
    end
  end

  // ------------------------------------------------------------------
  // S2: read cycle, way compare and select

  logic                 s2_valid;
  kind_t                s2_kind;
  merged_t              s2_request;
  logic                 s2_answer;
  logic [1:0]           s2_status;
  logic [EntryBits-1:0] s2_entry;
  logic [PoolBits-1:0]  s2_place;
  logic                 s2_error;
  logic [1:0]           s2_bank;
  logic                 s2_last;
  logic [7:0]           s2_summary;
  logic [BaseBits-1:0]  s2_base;
  logic                 s2_lookup;
  logic                 s2_sum_read;
  logic [3:0]           s2_way_hit;
  logic [6:0]           s2_way_state;
  logic [127:0]         s2_sum_row;
  logic                 s2_tbtag_match;
  logic [27:0]          s2_tbtag;
  logic [255:0]         s2_row;
  logic [MISS_ENTRIES-1:0] s2_entry_match;
  logic                 s2_same_ahead;
  logic                 s2_same_slot;
  logic                 s2_same_page;
  logic                 s2_lookup_same_slot;
  logic                 s2_set_same_slot;
  logic                 s2_compact_same_slot;
  logic                 s2_same_block;
  logic                 s2_sum_ahead;
  logic                 s2_tbtag_ahead;
  logic                 s2_bank_quiet;
  logic [3:0][4:0]      s2_bank_uniform;
  logic [63:0]          s2_granule_select;
  logic                 s2_walk_hit;
  logic [BaseBits-1:0]  s2_walk_base;
  logic                 s2_slot_valid;
  logic                 s2_slot_dirty;
  logic [BaseBits-1:0]  s2_slot_base;

  // Rows of the read cycle: a buffered image where the probe in R0 found one, else the macro
  logic [127:0] sum_row;
  logic [3:0]   way_hit_read;
  logic [6:0]   way_state_read;
  logic [33:0]  walk_row;
  logic [27:0]  tbtag_row;
  logic [255:0] bank_row;

  assign sum_row = sum_forward_valid ? sum_forward : (s1_page[0] ? sum_read_data[1] : sum_read_data[0]);

  always_comb begin
    way_state_read = '0;
    for (int w = 0; w < 4; w++) begin
      way_hit_read[w] = s1_sum_read & sum_row[32*w+6] & (sum_row[32*w+7 +: 25] == s1_page[33:9]);
      way_state_read = way_state_read | (sum_row[32*w +: 7] & {7{way_hit_read[w]}});
    end
  end

  assign tbtag_row = tbtag_forward_valid ? tbtag_forward : tbtag_read_data;

  // Only a summary fill writes the summary buffer, and only the last fill row or a block build
  // the tag array's, so S2 knows already whether the op now in S3 will write the same key.
  logic sum_ahead;
  logic tbtag_ahead;

  assign sum_ahead = s2_valid & (s2_kind == KindFillSummary) & (s1_page[8:0] == s2_page[8:0]);
  assign tbtag_ahead = s2_valid & (((s2_kind == KindFillRow) & s2_last) | (s2_kind == KindBuildBlock))
                       & (s1_page[5:0] == s2_page[5:0]);

  // The bank row is the buffered image where any bank buffer forwards, else the macro that
  // s1_bank names. A buffer that does not forward gives zeros, so the row is an AND-OR of the
  // four images and the four macros. Each group of RowBits bits takes its selects from its own
  // copies of s1_bank (one-hot) and of the buffers' forward flags, so no select net crosses the row.
  logic [RowCopies-1:0][3:0] s1_bank_copy_q;
  logic [RowCopies-1:0]      group_forward;

  always_ff @(posedge clk) begin
    if (r0_valid) begin
      for (int g = 0; g < RowCopies; g++) begin
        s1_bank_copy_q[g] <= 4'd1 << r0_bank;
      end
    end
  end

  always_comb begin
    bank_row = bank_forward[0] | bank_forward[1] | bank_forward[2] | bank_forward[3];
    for (int g = 0; g < RowCopies; g++) begin
      group_forward[g] = bank_forward_group[0][g] | bank_forward_group[1][g]
                       | bank_forward_group[2][g] | bank_forward_group[3][g];
      for (int b = 0; b < 4; b++) begin
        bank_row[RowBits*g +: RowBits] = bank_row[RowBits*g +: RowBits]
                                       | (bank_read_data[b][RowBits*g +: RowBits]
                                          & {RowBits{s1_bank_copy_q[g][b] & ~group_forward[g]}});
      end
    end
  end

  assign walk_row = s1_page[18] ? walk_read_data[1] : walk_read_data[0];

  // Page compare with the tracking entries, a cycle ahead of the join. The table misses the
  // allocation that the walker takes from its register at the next edge, so that entry is
  // compared here too; the allocation by the op now in S3 is patched in during S3.
  logic                    s3_allocated_q;
  logic [PageBits-1:0]     s3_page_q;
  logic [MISS_ENTRIES-1:0] s1_entry_match;
  logic                    s1_same_ahead;
  logic                    s1_same_allocated;

  assign s1_same_allocated = s3_allocated_q & (s3_page_q == s1_page);
  assign s1_same_ahead = s2_page == s1_page;

  always_comb begin
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      s1_entry_match[i] = (entry_live[i] & (entry_page[i] == s1_page)) | (entry_free[i] & s1_same_allocated);
    end
  end

  // Slot flip-flops. Like the buffers, S3 writes land one edge late from a write register. The
  // S2 read bypasses that register, and S3 takes the write of the op just ahead.
  logic [63:0]                slot_valid_q;
  logic [63:0]                slot_dirty_q;
  logic [63:0][BaseBits-1:0]  slot_base_q;
  logic                       slot_write;
  logic                       slot_write_valid;
  logic                       slot_write_dirty;
  logic                       slot_write_base;
  logic                       slot_pending_q;
  logic [5:0]                 slot_pending_index_q;
  logic                       slot_pending_valid_q;
  logic                       slot_pending_dirty_q;
  logic                       slot_pending_base_q;
  logic [BaseBits-1:0]        slot_pending_base_value_q;
  logic                       slot_pending_bypass;
  logic                       slot_read_valid;
  logic                       slot_read_dirty;
  logic [BaseBits-1:0]        slot_read_base;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pending_q <= 1'b0;
    end else begin
      slot_pending_q <= slot_write;
    end
  end

  // The write register takes every op, so only its valid flop waits for the resolve
  always_ff @(posedge clk) begin
    if (s2_valid) begin
      slot_pending_index_q <= s2_page[5:0];
      slot_pending_valid_q <= slot_write_valid;
      slot_pending_dirty_q <= slot_write_dirty;
      slot_pending_base_q <= slot_write_base;
      slot_pending_base_value_q <= s2_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid_q <= '0;
      slot_dirty_q <= '0;
    end else if (slot_pending_q) begin
      slot_valid_q[slot_pending_index_q] <= slot_pending_valid_q;
      slot_dirty_q[slot_pending_index_q] <= slot_pending_dirty_q;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_pending_q && slot_pending_base_q) begin
      slot_base_q[slot_pending_index_q] <= slot_pending_base_value_q;
    end
  end

  assign slot_pending_bypass = slot_pending_q & (slot_pending_index_q == s1_page[5:0]);

  // The read is split into quarters, each with its own copy of the slot index, loaded in R0 and
  // only for the quarter's own slots, so no select net drives all 64 slots.
  logic [3:0][3:0]                slot_index_q;
  logic [3:0][15:0]               slot_valid_quarter;
  logic [3:0][15:0]               slot_dirty_quarter;
  logic [3:0][15:0][BaseBits-1:0] slot_base_quarter;
  logic [3:0]                     quarter_valid;
  logic [3:0]                     quarter_dirty;
  logic [3:0][BaseBits-1:0]       quarter_base;

  assign slot_valid_quarter = slot_valid_q;
  assign slot_dirty_quarter = slot_dirty_q;
  assign slot_base_quarter = slot_base_q;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (r0_valid && r0_page[5:4] == 2'(q)) begin
        slot_index_q[q] <= r0_page[3:0];
      end
    end
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      quarter_valid[q] = slot_valid_quarter[q][slot_index_q[q]];
      quarter_dirty[q] = slot_dirty_quarter[q][slot_index_q[q]];
      quarter_base[q] = slot_base_quarter[q][slot_index_q[q]];
    end
  end

  always_comb begin
    slot_read_valid = quarter_valid[s1_page[5:4]];
    slot_read_dirty = quarter_dirty[s1_page[5:4]];
    slot_read_base = quarter_base[s1_page[5:4]];
    if (slot_pending_bypass) begin
      slot_read_valid = slot_pending_valid_q;
      slot_read_dirty = slot_pending_dirty_q;
    end
    if (slot_pending_bypass && slot_pending_base_q) begin
      slot_read_base = slot_pending_base_value_q;
    end
  end

  // Summary pseudo-LRU
  logic       plru_write;
  logic [2:0] plru_write_state;
  logic [2:0] s2_plru;

  te_plru #(
    .Sets(512)
  ) u_plru (
    .clk        (clk),
    .rst        (rst),
    .early_valid(r0_valid),
    .early_set  (r0_page[8:0]),
    .read_set   (s1_page[8:0]),
    .read_state (s2_plru),
    .write_valid(plru_write),
    .write_set  (s2_page[8:0]),
    .write_state(plru_write_state)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_lookup <= 1'b0;
      s2_sum_read <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_lookup <= s1_lookup;
      s2_sum_read <= s1_sum_read;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_kind <= s1_kind;
      s2_page <= s1_page;
      s2_request <= s1_request;
      s2_answer <= s1_answer;
      s2_status <= s1_status;
      s2_entry <= s1_entry;
      s2_place <= s1_place;
      s2_error <= s1_error;
      s2_bank <= s1_bank;
      s2_last <= s1_last;
      s2_summary <= s1_summary;
      s2_base <= s1_base;
      s2_granule_select <= 64'd1 << s1_request.granule[5:0];
      s2_way_hit <= way_hit_read;
      s2_tbtag_match <= s1_tbtag_read & (tbtag_row == s1_page[33:6]);
      s2_walk_hit <= s1_walk_read & walk_row[33] & (walk_row[32:26] == s1_page[33:27]);
      s2_same_slot <= s1_page[5:0] == s2_page[5:0];
      s2_same_page <= s1_same_ahead;
      s2_same_block <= s1_page[33:6] == s2_page[33:6];
      s2_sum_ahead <= sum_ahead;
      s2_tbtag_ahead <= tbtag_ahead;
      s2_bank_quiet <= ~((s1_request.op == OpSet) & (sum_ahead | way_state_read[4]));

      s2_slot_valid <= slot_read_valid;
      s2_slot_dirty <= slot_read_dirty;
      s2_slot_base <= slot_read_base;
    end
  end

  // Macro data is registered only when the macro was read
  always_ff @(posedge clk) begin
    if (s1_sum_read) begin
      s2_way_state <= way_state_read;
    end

    if (s1_valid && s1_kind == KindFillSummary) begin
      s2_sum_row <= sum_row;
    end

    if (s1_tbtag_read) begin
      s2_tbtag <= tbtag_row;
    end

    if (s1_lookup && s1_kind == KindRequest) begin
      s2_entry_match <= s1_entry_match;
      s2_same_ahead <= s1_same_ahead;
    end

    if (s1_walk_read) begin
      s2_walk_base <= walk_row[25:0];
    end

    if (s1_lookup || (s1_valid && s1_kind == KindCompactRead)) begin
      s2_row <= bank_row;
    end

    // Own copies of the row compare for each wide use of the write register, so that no one
    // select net fans out to all of them
    if (s1_lookup) begin
      s2_lookup_same_slot <= s1_page[5:0] == s2_page[5:0];
    end
    if (s1_lookup && s1_request.op == OpSet) begin
      s2_set_same_slot <= s1_page[5:0] == s2_page[5:0];
    end
    if (s1_valid && s1_kind == KindCompactRead) begin
      s2_compact_same_slot <= s1_page[5:0] == s2_page[5:0];
    end

    // Each buffered row image carries its own uniform check, so a fold forwards five bits a bank
    if (s1_valid && s1_kind == KindFoldCheck) begin
      for (int b = 0; b < 4; b++) begin
        s2_bank_uniform[b] <= bank_forward_valid[b] ? bank_forward_uniform[b] : row_uniform(bank_read_data[b]);
      end
    end
  end

  // ------------------------------------------------------------------
  // S3: forwarding

  logic s2_request_kind;
  logic s2_replay;
  logic s2_fill_summary;
  logic s2_fill_walk;
  logic s2_fill_row;
  logic s2_invalidate;
  logic s2_compact;
  logic s2_fold;
  logic s2_build;
  logic s2_sweep;

  assign s2_request_kind = s2_valid & (s2_kind == KindRequest);
  assign s2_replay = s2_valid & (s2_kind == KindReplay);
  assign s2_fill_summary = s2_valid & (s2_kind == KindFillSummary);
  assign s2_fill_walk = s2_valid & (s2_kind == KindFillWalk);
  assign s2_fill_row = s2_valid & (s2_kind == KindFillRow);
  assign s2_invalidate = s2_valid & (s2_kind == KindInvalidateSlot);
  assign s2_compact = s2_valid & (s2_kind == KindCompactRead);
  assign s2_fold = s2_valid & (s2_kind == KindFoldCheck);
  assign s2_build = s2_valid & (s2_kind == KindBuildBlock);
  assign s2_sweep = s2_valid & (s2_kind == KindSweep);

  // The op just ahead wrote its image into a write register at the edge, so S3 takes that image
  // where the key matches, and otherwise what S2 read and forwarded.
  logic       sum_pending_hit;
  logic       tbtag_pending_hit;
  logic       row_pending;
  logic [3:0] fold_pending_hit;

  assign sum_pending_hit = s2_sum_ahead;
  assign tbtag_pending_hit = s2_tbtag_ahead;
  assign row_pending = bank_pending_valid[s2_bank];
  assign fold_pending_hit = bank_pending_valid & {4{s2_same_slot}};

  // Summary ways. A fill just ahead started from the very row that S2 compared, and it
  // changed only its fill way, so the ways follow from S2's compare, the fill way and whether
  // the page is the fill's own, without a compare here.
  logic [3:0]      fill_way_q;
  logic [5:0]      fill_summary_q;
  logic [3:0]      kept_way_hit;
  logic [3:0]      way_hit;
  logic [6:0]      way_state;
  logic            summary_hit;
  logic [1:0]      hit_way;

  assign kept_way_hit = s2_way_hit & ~fill_way_q;

  always_comb begin
    if (sum_pending_hit && s2_same_page) begin
      way_hit = fill_way_q & {4{s2_sum_read}};
      way_state = {1'b1, fill_summary_q};
    end else if (sum_pending_hit) begin
      way_hit = kept_way_hit;
      way_state = (|kept_way_hit) ? s2_way_state : 7'd0;
    end else begin
      way_hit = s2_way_hit;
      way_state = s2_way_state;
    end
  end

  assign summary_hit = s2_sum_read & (|way_hit);
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // Whole summary row for the fill, which rewrites one way of it
  logic [127:0] summary_row;

  assign summary_row = sum_pending_hit ? sum_pending : s2_sum_row;

  // Block tag
  logic        tbtag_match;
  logic [27:0] tbtag_value;

  assign tbtag_match = tbtag_pending_hit ? s2_same_block : s2_tbtag_match;
  assign tbtag_value = tbtag_pending_hit ? tbtag_pending : s2_tbtag;

  // Slot flip-flops
  logic                slot_ahead;
  logic                slot_valid;
  logic                slot_dirty;
  logic [BaseBits-1:0] slot_base;

  assign slot_ahead = slot_pending_q & s2_same_slot;
  assign slot_valid = slot_ahead ? slot_pending_valid_q : s2_slot_valid;
  assign slot_dirty = slot_ahead ? slot_pending_dirty_q : s2_slot_dirty;
  assign slot_base = (slot_ahead & slot_pending_base_q) ? slot_pending_base_value_q : s2_slot_base;

  // Bank row of a compaction read, registered here for the compaction writer's two staging
  // writes; compaction reads are at least two slots apart
  logic [255:0] compact_row_q;

  always_ff @(posedge clk) begin
    if (s2_compact) begin
      compact_row_q <= (row_pending & s2_compact_same_slot) ? bank_pending : s2_row;
    end
  end

  assign compact_row = compact_row_q;

  // Granule of the request and the fold trigger, made on both rows and picked at the end
  logic [3:0]  row_granule;
  logic [3:0]  pending_granule;
  logic [63:0] row_same;
  logic [63:0] pending_same;
  logic [3:0]  granule_value;
  logic        row_uniform_after_set;

  always_comb begin
    row_granule = '0;
    pending_granule = '0;
    for (int k = 0; k < 64; k++) begin
      row_granule = row_granule | (s2_row[4*k +: 4] & {4{s2_granule_select[k]}});
      pending_granule = pending_granule | (bank_pending[4*k +: 4] & {4{s2_granule_select[k]}});
      row_same[k] = (s2_row[4*k +: 4] == s2_request.tag) | s2_granule_select[k];
      pending_same[k] = (bank_pending[4*k +: 4] == s2_request.tag) | s2_granule_select[k];
    end
  end

  assign granule_value = (row_pending & s2_lookup_same_slot) ? pending_granule : row_granule;
  assign row_uniform_after_set = (row_pending & s2_lookup_same_slot) ? (&pending_same) : (&row_same);

  // Fold check over the 1,024 bits of the slot
  logic [3:0][4:0] bank_uniform;
  logic            all_equal;

  assign bank_pending_uniform = row_uniform(bank_pending);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_uniform[b] = fold_pending_hit[b] ? bank_pending_uniform : s2_bank_uniform[b];
    end
  end

  assign all_equal = slot_valid & tbtag_match & bank_uniform[0][4] & bank_uniform[1][4] & bank_uniform[2][4]
                     & bank_uniform[3][4] & (bank_uniform[0][3:0] == bank_uniform[1][3:0])
                     & (bank_uniform[0][3:0] == bank_uniform[2][3:0]) & (bank_uniform[0][3:0] == bank_uniform[3][3:0]);

  // ------------------------------------------------------------------
  // S3: resolve

  // Entries that retired since the compare drop out, and the allocation by the op just ahead
  // joins in
  logic [MISS_ENTRIES-1:0]   entry_match;
  logic                      join_entry_hit;
  logic [EntryIndexBits-1:0] join_entry;

  always_comb begin
    join_entry = '0;
    for (int i = 0; i < MISS_ENTRIES; i++) begin
      entry_match[i] = (s2_entry_match[i] & entry_live[i]) | (entry_free[i] & s3_allocated_q & s2_same_ahead);
      join_entry = join_entry | (EntryIndexBits'(i) & {EntryIndexBits{entry_match[i]}});
    end
  end

  assign join_entry_hit = |entry_match;

  logic       is_set;
  logic       untagged;
  logic       block_backed;
  logic       block_hit;
  logic [3:0] stored_tag;
  logic       joins;
  logic       summary_miss;
  logic       needs_expand;
  logic       block_miss;
  logic       needs_work;
  logic       answered;
  logic       set_write;
  logic       fold_trigger;
  work_t      work;

  assign is_set = s2_request.op == OpSet;
  assign untagged = way_state[5];
  assign block_backed = way_state[4];
  assign block_hit = slot_valid & tbtag_match;
  assign stored_tag = block_backed ? granule_value : way_state[3:0];

  assign joins = s2_request_kind & s2_lookup & join_entry_hit;
  assign summary_miss = ~summary_hit;
  assign needs_expand = summary_hit & ~untagged & ~block_backed & is_set & (s2_request.tag != way_state[3:0]);
  assign block_miss = summary_hit & ~untagged & block_backed & ~block_hit;
  assign needs_work = s2_lookup & ~joins & (summary_miss | needs_expand | block_miss);
  assign answered = s2_lookup & ~joins & ~(summary_miss | needs_expand | block_miss);
  assign set_write = answered & ~untagged & block_backed & is_set & (granule_value != s2_request.tag);
  assign fold_trigger = set_write & row_uniform_after_set;

  // A lookup writes a bank only on a block-backed summary entry, so one whose set the op ahead
  // does not write and whose ways as read in S2 show no block-backed hit is known quiet.
  assign s3_bank_quiet = s2_lookup & s2_bank_quiet;

  always_comb begin
    if (fold_trigger) begin
      work = WorkFold;
    end else if (summary_miss) begin
      work = WorkMiss;
    end else if (block_backed) begin
      work = WorkBlockMiss;
    end else begin
      work = WorkExpand;
    end
  end

  // Outcome for the walker
  outcome_t outcome;
  logic     walker_op_done;

  assign walker_op_done = s2_fill_summary | s2_fill_walk | s2_fill_row | s2_invalidate | s2_compact | s2_fold | s2_build;

  always_comb begin
    outcome = OutcomeNone;
    if (joins) begin
      outcome = OutcomeJoin;
    end else if (s2_request_kind && (needs_work || fold_trigger)) begin
      outcome = OutcomeAllocate;
    end else if (s2_replay && needs_work) begin
      outcome = OutcomeReplayRetry;
    end else if (s2_replay) begin
      outcome = OutcomeReplayDone;
    end else if (walker_op_done) begin
      outcome = OutcomeOpDone;
    end
  end

  assign s3_valid = outcome != OutcomeNone;

  // An op in S3 at all, and a walker op, which always ends done; both come from flip-flops
  assign s3_op = s2_valid;
  assign s3_op_done = walker_op_done;
  assign s3_join = entry_match & {MISS_ENTRIES{joins}};

  // Allocation and page of the op leaving S3, for the compares above
  always_ff @(posedge clk) begin
    if (rst) begin
      s3_allocated_q <= 1'b0;
    end else begin
      s3_allocated_q <= outcome == OutcomeAllocate;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_page_q <= s2_page;
    end
  end

  always_comb begin
    s3_result.outcome = outcome;
    s3_result.kind = s2_kind;
    s3_result.entry = joins ? EntryBits'(join_entry) : s2_entry;
    s3_result.place = s2_place;
    s3_result.work = work;
    s3_result.page = s2_page;
    s3_result.request = s2_request;
    s3_result.walk_hit = s2_walk_hit;
    s3_result.base = s2_walk_base;
    s3_result.summary_hit = summary_hit;
    s3_result.summary = s2_fold ? {4'd0, bank_uniform[0][3:0]} : {2'd0, way_state[5:0]};
    s3_result.slot_valid = slot_valid;
    s3_result.slot_dirty = slot_dirty;
    s3_result.slot_page = {tbtag_value, s2_page[5:0]};
    s3_result.slot_base = slot_base;
    s3_result.all_equal = s2_fold & all_equal;
  end

  // Response
  logic        answer_now;
  logic [1:0]  answer_status;
  logic [3:0]  answer_tag;
  logic        answer_match;

  always_comb begin
    answer_now = 1'b1;
    answer_status = StatusOk;
    answer_tag = 4'd0;
    answer_match = 1'b0;
    if (s2_request_kind && s2_answer) begin
      answer_status = s2_status;
      answer_match = s2_status == StatusUntagged;
    end else if (s2_replay && s2_error) begin
      answer_status = StatusTableError;
    end else if (answered && untagged) begin
      answer_status = StatusUntagged;
      answer_match = 1'b1;
    end else if (answered) begin
      answer_tag = stored_tag;
      answer_match = stored_tag == s2_request.tag;
    end else begin
      answer_now = 1'b0;
    end
  end

  logic        response_valid_q;
  logic [14:0] response_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= answer_now;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      response_q <= {s2_request.id, answer_tag, answer_match, answer_status};
    end
  end

  assign response_valid = response_valid_q;
  assign response = response_q;

  // ------------------------------------------------------------------
  // S3: writes

  // Summary fill: overwrite the page's own way, else an invalid way, else the LRU way
  logic [3:0] fill_way;
  logic [1:0] victim_way;
  logic [1:0] fill_way_index;
  logic [1:0] touch_way;

  assign victim_way = s2_plru[0] ? {1'b1, s2_plru[2]} : {1'b0, s2_plru[1]};

  always_comb begin
    fill_way = '0;
    if (|way_hit) begin
      fill_way = way_hit;
    end else if (!summary_row[6]) begin
      fill_way = 4'b0001;
    end else if (!summary_row[38]) begin
      fill_way = 4'b0010;
    end else if (!summary_row[70]) begin
      fill_way = 4'b0100;
    end else if (!summary_row[102]) begin
      fill_way = 4'b1000;
    end else begin
      fill_way[victim_way] = 1'b1;
    end
  end

  assign fill_way_index = {fill_way[3] | fill_way[2], fill_way[3] | fill_way[1]};

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      if (fill_way[w]) begin
        sum_image[32*w +: 32] = {s2_page[33:9], 1'b1, s2_summary[5:0]};
      end else begin
        sum_image[32*w +: 32] = summary_row[32*w +: 32];
      end
    end
  end

  assign sum_buffer_write = s2_fill_summary;

  always_ff @(posedge clk) begin
    if (s2_fill_summary) begin
      fill_way_q <= fill_way;
      fill_summary_q <= s2_summary[5:0];
    end
  end

  // Pseudo-LRU: point away from the way just used
  assign touch_way = s2_fill_summary ? fill_way_index : hit_way;
  assign plru_write = s2_fill_summary | (s2_lookup & summary_hit & ~joins);

  always_comb begin
    plru_write_state = s2_plru;
    plru_write_state[0] = ~touch_way[1];
    if (touch_way[1]) begin
      plru_write_state[2] = ~touch_way[0];
    end else begin
      plru_write_state[1] = ~touch_way[0];
    end
  end

  // Bank rows
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      if (s2_fill_row) begin
        bank_image[4*k +: 4] = fill_row_q[4*k +: 4];
      end else if (s2_build) begin
        bank_image[4*k +: 4] = s2_summary[3:0];
      end else if (s2_granule_select[k]) begin
        bank_image[4*k +: 4] = s2_request.tag;
      end else begin
        bank_image[4*k +: 4] = (row_pending & s2_set_same_slot) ? bank_pending[4*k +: 4] : s2_row[4*k +: 4];
      end
    end

    for (int b = 0; b < 4; b++) begin
      bank_buffer_write[b] = ((set_write | s2_fill_row) & (s2_bank == 2'(b))) | s2_build;
    end
  end

  assign tbtag_buffer_write = (s2_fill_row & s2_last) | s2_build;

  // Write registers of the buffers; one image serves all four bank buffers. The bank image is
  // taken for every op that may write a bank, so its wide enable does not wait for the resolve.
  logic bank_image_load;

  assign bank_image_load = (s2_lookup & is_set) | s2_fill_row | s2_build;

  always_ff @(posedge clk) begin
    if (sum_buffer_write) begin
      sum_pending <= sum_image;
    end

    if (bank_image_load) begin
      bank_pending <= bank_image;
    end

    if (tbtag_buffer_write) begin
      tbtag_pending <= s2_page[33:6];
    end
  end

  // Slot flops
  logic slot_install;
  logic slot_clear;

  assign slot_install = (s2_fill_row & s2_last) | s2_build;
  assign slot_clear = s2_invalidate | s2_sweep;
  assign slot_write = set_write | slot_install | slot_clear;
  assign slot_write_valid = set_write | slot_install;
  assign slot_write_dirty = set_write;
  assign slot_write_base = slot_install;

endmodule
