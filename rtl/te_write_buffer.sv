// Row-image write buffer in front of one macro, keyed by macro row.
// S3 hands in a whole row image, which the owner holds in a write register for one cycle (the
// four bank buffers share one) before it goes into the entry that holds the row, or into a free
// entry. A DRAIN op copies one waiting entry into the macro. The probe is made in R0 and
// registered, so the row that S2 forwards beside the macro data is picked from flip-flops. S3
// itself forwards only from the write register, for the op directly ahead. The forward and drain
// selects are registered in SelectCopies copies, one for each group of Width / SelectCopies data
// bits, so that no one select net has to reach across a wide row within the cycle.
module te_write_buffer #(
  parameter int Width = 256,
  parameter int KeyBits = 6,
  parameter int Depth = 4,
  parameter int ExtraBits = 1,
  parameter int SelectCopies = 1,
  localparam int CountBits = $clog2(Depth + 1),
  localparam int GroupBits = Width / SelectCopies
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [KeyBits-1:0]            probe_key,
  input  logic                          probe_select,
  output logic                          forward_valid,
  output logic [SelectCopies-1:0]       forward_group_valid,
  output logic [Width-1:0]              forward_data,
  output logic [ExtraBits-1:0]          forward_extra,
  output logic [Depth-1:0]              entry_valid,
  output logic [Depth-1:0][KeyBits-1:0] entry_key,
  output logic                          pending_valid,
  input  logic                          write_valid,
  input  logic [KeyBits-1:0]            write_key,
  input  logic [Width-1:0]              pending_image,
  input  logic [ExtraBits-1:0]          pending_extra,
  input  logic                          drain,
  output logic                          drain_valid,
  output logic [KeyBits-1:0]            drain_key,
  output logic [Width-1:0]              drain_data,
  output logic [CountBits-1:0]          used_count,
  output logic [CountBits-1:0]          drainable_count
);

  if (Width % SelectCopies != 0) begin : g_copies_check
    $error("te_write_buffer: Width must be a multiple of SelectCopies");
  end

  logic [Depth-1:0]                valid_q;
  logic [Depth-1:0]                draining_q;
  logic [Depth-1:0]                merged_q;
  logic [Depth-1:0][KeyBits-1:0]   key_q;
  logic [Depth-1:0][Width-1:0]     data_q;
  logic [Depth-1:0][ExtraBits-1:0] extra_q;
  logic                            pending_valid_q;
  logic [KeyBits-1:0]              pending_key_q;

  logic [Depth-1:0] key_match;
  logic [Depth-1:0] free_slot;
  logic [Depth-1:0] allocate;
  logic [Depth-1:0] write_entry;
  logic [Depth-1:0] drain_pick_q;
  logic [Depth-1:0] capture;
  logic [Depth-1:0] release_entry;
  logic [Depth-1:0] valid_next;

  // Write register. The image is complete, because S3 built it from the row as forwarded in
  // its own cycle and no other write can land on that row before this one.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b0;
    end else begin
      pending_valid_q <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_key_q <= write_key;
  end

  assign pending_valid = pending_valid_q;

  // Target entry: the one holding the row, else the lowest free one
  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      key_match[i] = valid_q[i] & (key_q[i] == pending_key_q);
    end
  end

  always_comb begin
    free_slot = '0;
    for (int i = 0; i < Depth; i++) begin
      if (!valid_q[i] && free_slot == '0) begin
        free_slot[i] = 1'b1;
      end
    end
  end

  assign allocate = {Depth{pending_valid_q & ~(|key_match)}} & free_slot;
  assign write_entry = ({Depth{pending_valid_q}} & key_match) | allocate;

  // The drain takes the entry picked a cycle ahead, among those valid and not just captured
  assign capture = {Depth{drain}} & drain_pick_q;
  assign drain_valid = |drain_pick_q;

  // The data bits take the pick from their group's copy
  logic [SelectCopies-1:0][Depth-1:0] drain_pick_copy_q;

  always_comb begin
    drain_key = '0;
    drain_data = '0;
    for (int i = 0; i < Depth; i++) begin
      drain_key = drain_key | (key_q[i] & {KeyBits{drain_pick_q[i]}});
      for (int g = 0; g < SelectCopies; g++) begin
        drain_data[GroupBits*g +: GroupBits] = drain_data[GroupBits*g +: GroupBits]
                                             | (data_q[i][GroupBits*g +: GroupBits] & {GroupBits{drain_pick_copy_q[g][i]}});
      end
    end
  end

  // The macro takes the image at the edge after capture. Readers that read the macro before
  // that edge forward one cycle later still, so the entry stays visible for one more cycle and
  // is released only if nothing was written into it since capture.
  assign release_entry = draining_q & ~merged_q & ~write_entry;
  assign valid_next = allocate | (valid_q & ~release_entry);

  // Entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      draining_q <= '0;
      merged_q <= '0;
    end else begin
      valid_q <= valid_next;
      for (int i = 0; i < Depth; i++) begin
        if (capture[i]) begin
          draining_q[i] <= 1'b1;
          merged_q[i] <= write_entry[i];
        end else begin
          draining_q[i] <= 1'b0;
          merged_q[i] <= 1'b0;
        end
      end
    end
  end

  // Keys and data
  always_ff @(posedge clk) begin
    for (int i = 0; i < Depth; i++) begin
      if (allocate[i]) begin
        key_q[i] <= pending_key_q;
      end

      if (write_entry[i]) begin
        data_q[i] <= pending_image;
        extra_q[i] <= pending_extra;
      end
    end
  end

  // Drain pick and occupancy for the next cycle
  logic [Depth-1:0]     drainable_next;
  logic [Depth-1:0]     drain_pick_next;
  logic [CountBits-1:0] used_next;
  logic [CountBits-1:0] drainable_count_next;
  logic [CountBits-1:0] used_q;
  logic [CountBits-1:0] drainable_count_q;

  assign drainable_next = valid_next & ~capture;

  always_comb begin
    drain_pick_next = '0;
    for (int i = 0; i < Depth; i++) begin
      if (drainable_next[i] && drain_pick_next == '0) begin
        drain_pick_next[i] = 1'b1;
      end
    end
  end

  always_comb begin
    used_next = '0;
    drainable_count_next = '0;
    for (int i = 0; i < Depth; i++) begin
      used_next = used_next + CountBits'(valid_next[i]);
      drainable_count_next = drainable_count_next + CountBits'(drainable_next[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_pick_q <= '0;
      drain_pick_copy_q <= '0;
      used_q <= '0;
      drainable_count_q <= '0;
    end else begin
      drain_pick_q <= drain_pick_next;
      for (int g = 0; g < SelectCopies; g++) begin
        drain_pick_copy_q[g] <= drain_pick_next;
      end
      used_q <= used_next;
      drainable_count_q <= drainable_count_next;
    end
  end

  // Occupancy; the write register is counted by the request stage as an op ahead, and a drain
  // in R0 takes the first drainable entry
  assign used_count = used_q;
  assign drainable_count = drainable_count_q;

  // Probe in R0 for the op entering S2: the entries as they will stand, and the write register,
  // which will hold the image of the op now in S3. A write register image is newer than the
  // entry it merges into, so an entry is selected only where the write register is not.
  logic [Depth-1:0]                   hit_next;
  logic [SelectCopies-1:0]            pending_valid_copy_q;
  logic [SelectCopies-1:0]            pending_same_copy_q;
  logic [SelectCopies-1:0][Depth-1:0] entry_hit_copy_q;
  logic [SelectCopies-1:0]            pending_select;
  logic [SelectCopies-1:0][Depth-1:0] entry_select;

  always_comb begin
    for (int i = 0; i < Depth; i++) begin
      if (allocate[i]) begin
        hit_next[i] = pending_key_q == probe_key;
      end else begin
        hit_next[i] = valid_q[i] & ~release_entry[i] & (key_q[i] == probe_key);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_copy_q <= '0;
      pending_same_copy_q <= '0;
      entry_hit_copy_q <= '0;
    end else begin
      for (int g = 0; g < SelectCopies; g++) begin
        pending_valid_copy_q[g] <= write_valid;
        pending_same_copy_q[g] <= probe_select & (write_key == probe_key);
        entry_hit_copy_q[g] <= hit_next & {Depth{probe_select}};
      end
    end
  end

  // S2 forwarding, each group of data bits from its own copy of the selects
  always_comb begin
    for (int g = 0; g < SelectCopies; g++) begin
      pending_select[g] = pending_valid_copy_q[g] & pending_same_copy_q[g];
      entry_select[g] = entry_hit_copy_q[g] & {Depth{~pending_select[g]}};
      forward_group_valid[g] = pending_select[g] | (|entry_hit_copy_q[g]);
    end
  end

  assign forward_valid = forward_group_valid[0];

  always_comb begin
    forward_extra = pending_extra & {ExtraBits{pending_select[0]}};
    for (int i = 0; i < Depth; i++) begin
      forward_extra = forward_extra | (extra_q[i] & {ExtraBits{entry_select[0][i]}});
    end
  end

  always_comb begin
    for (int g = 0; g < SelectCopies; g++) begin
      forward_data[GroupBits*g +: GroupBits] = pending_image[GroupBits*g +: GroupBits]
                                             & {GroupBits{pending_select[g]}};
      for (int i = 0; i < Depth; i++) begin
        forward_data[GroupBits*g +: GroupBits] = forward_data[GroupBits*g +: GroupBits]
                                               | (data_q[i][GroupBits*g +: GroupBits] & {GroupBits{entry_select[g][i]}});
      end
    end
  end

  assign entry_valid = valid_q;
  assign entry_key = key_q;

endmodule
