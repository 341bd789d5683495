// AXI4 manager for the table traffic. Reads come from the walker with the entry as ID and
// return by ID: single beats as a selected lane, block beats through a two-row queue that
// feeds the fill ops. Writes come from the compaction writer one transaction at a time,
// with their data replicated from a nibble or byte or fetched from staging per beat.
// Every channel register holds still while its valid waits, and the attributes are taken
// with each address.
module te_axi_manager
  import te_pkg::*;
#(
  parameter int MISS_ENTRIES = 8
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [14:0]          axi_attr,

  // read requests from the walker
  input  logic                 read_request_valid,
  output logic                 read_request_ready,
  input  logic [EntryBits-1:0] read_request_entry,
  input  logic [45:0]          read_request_address,
  input  logic                 read_request_block,

  // single-beat read data
  output logic                 read_word_valid,
  output logic [EntryBits-1:0] read_word_entry,
  output logic                 read_word_error,
  output logic [63:0]          read_word_data,
  output logic [7:0]           read_word_byte,

  // block beats
  output logic                 row_valid,
  output logic [EntryBits-1:0] row_entry,
  output logic [MISS_ENTRIES-1:0] row_select,
  output logic                 row_error,
  output logic                 row_last,
  output logic [255:0]         row_data,
  input  logic                 row_pop,

  // write requests from the compaction writer
  input  logic                 write_request_valid,
  output logic                 write_request_ready,
  input  logic [5:0]           write_request_id,
  input  logic [45:0]          write_request_address,
  input  logic                 write_request_staged,
  input  logic                 write_request_byte,
  input  logic [7:0]           write_request_value,

  // staging reads for write-back beats
  output logic                 stage_fetch_valid,
  output logic [2:0]           stage_fetch_slot,
  output logic [1:0]           stage_fetch_beat,
  input  logic                 stage_low_valid,
  input  logic                 stage_high_valid,
  input  logic [127:0]         stage_data,

  // write responses
  output logic                 write_done_valid,
  output logic [5:0]           write_done_id,
  output logic                 write_done_error,

  output logic                 read_error_event,
  output logic                 axi_idle,
  output logic                 axi_wake,

  // AW
  output logic [5:0]           axi_awid,
  output logic [47:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic                 axi_awlock,
  output logic [3:0]           axi_awcache,
  output logic [2:0]           axi_awprot,
  output logic [3:0]           axi_awqos,
  output logic                 axi_awvalid,
  input  logic                 axi_awready,

  // W
  output logic [255:0]         axi_wdata,
  output logic [31:0]          axi_wstrb,
  output logic                 axi_wlast,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,

  // B
  input  logic [5:0]           axi_bid,
  input  logic [1:0]           axi_bresp,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,

  // AR
  output logic [5:0]           axi_arid,
  output logic [47:0]          axi_araddr,
  output logic [7:0]           axi_arlen,
  output logic [2:0]           axi_arsize,
  output logic [1:0]           axi_arburst,
  output logic                 axi_arlock,
  output logic [3:0]           axi_arcache,
  output logic [2:0]           axi_arprot,
  output logic [3:0]           axi_arqos,
  output logic                 axi_arvalid,
  input  logic                 axi_arready,

  // R
  input  logic [5:0]           axi_rid,
  input  logic [255:0]         axi_rdata,
  input  logic [1:0]           axi_rresp,
  input  logic                 axi_rlast,
  input  logic                 axi_rvalid,
  output logic                 axi_rready
);

  localparam int RowDepth = 2;
  localparam int IndexBits = $clog2(MISS_ENTRIES);

  // AR channel register
  logic                 ar_valid_q;
  logic [5:0]           ar_id_q;
  logic [47:0]          ar_addr_q;
  logic [7:0]           ar_len_q;
  logic [3:0]           ar_cache_q;
  logic [2:0]           ar_prot_q;
  logic [3:0]           ar_qos_q;
  logic                 read_load;

  // per entry: block read, byte offset of the word, error seen on an earlier beat
  logic [MISS_ENTRIES-1:0] read_block_q;
  logic [MISS_ENTRIES-1:0] read_failed_q;
  logic [4:0]           read_offset_q [MISS_ENTRIES];
  logic [5:0]           reads_open_q;

  // R capture and routing
  logic                 rready_q;
  logic                 r_valid_q;
  logic [5:0]           r_id_q;
  logic [255:0]         r_data_q;
  logic                 r_error_q;
  logic                 r_last_q;
  logic                 r_known;
  logic [EntryBits-1:0] r_entry;
  logic                 r_block;
  logic [4:0]           r_offset_q;
  logic [63:0]          r_lane;
  logic                 r_push;
  logic                 r_word;
  logic                 r_failed;

  logic                 word_valid_q;
  logic [EntryBits-1:0] word_entry_q;
  logic                 word_error_q;
  logic [63:0]          word_data_q;
  logic [2:0]           word_offset_q;
  logic                 read_error_q;

  // block row queue
  logic [255:0]         queue_data_q [RowDepth];
  logic [EntryBits-1:0]    head_entry_q;
  logic [MISS_ENTRIES-1:0] head_select_q;
  logic                    head_error_q;
  logic                    head_last_q;
  logic [EntryBits-1:0]    second_entry_q;
  logic [MISS_ENTRIES-1:0] second_select_q;
  logic                    second_error_q;
  logic                    second_last_q;
  logic [MISS_ENTRIES-1:0] r_select;
  logic                 queue_write_q;
  logic                 queue_read_q;
  logic [1:0]           queue_count_q;
  logic                 queue_pop;
  logic [2:0]           read_credit;

  // AW channel register
  logic                 aw_valid_q;
  logic [5:0]           aw_id_q;
  logic [47:0]          aw_addr_q;
  logic [7:0]           aw_len_q;
  logic [3:0]           aw_cache_q;
  logic [2:0]           aw_prot_q;
  logic [3:0]           aw_qos_q;
  logic                 write_load;

  // W job and W channel register
  logic                 job_active_q;
  logic                 job_staged_q;
  logic [2:0]           job_slot_q;
  logic [1:0]           job_beat_q;
  logic                 job_fetching_q;
  logic                 fetch_q;
  logic                 w_valid_q;
  logic [255:0]         w_data_q;
  logic [31:0]          w_strb_q;
  logic                 w_last_q;
  logic                 w_accept;
  logic [31:0]          byte_strobe;
  logic [5:0]           writes_open_q;

  // B capture
  logic                 bready_q;
  logic                 b_valid_q;
  logic [5:0]           b_id_q;
  logic                 b_error_q;

  logic                 wake_q;
  logic                 wake_next;

  // AR
  assign read_request_ready = ~ar_valid_q;
  assign read_load = read_request_valid & ~ar_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid_q <= 1'b0;
    end else if (read_load) begin
      ar_valid_q <= 1'b1;
    end else if (axi_arready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      ar_id_q <= 6'(read_request_entry);
      ar_addr_q <= {2'b00, read_request_address[45:5], 5'b00000};
      ar_len_q <= read_request_block ? 8'd3 : 8'd0;
      ar_cache_q <= axi_attr[3:0];
      ar_prot_q <= axi_attr[10:8];
      ar_qos_q <= axi_attr[14:11];
      read_block_q[read_request_entry[IndexBits-1:0]] <= read_request_block;
      read_offset_q[read_request_entry[IndexBits-1:0]] <= read_request_address[4:0];
    end
  end

  // A read with an error on any of its beats counts once, at its last beat
  always_ff @(posedge clk) begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      if (read_load && read_request_entry == EntryBits'(e)) begin
        read_failed_q[e] <= 1'b0;
      end else if (r_valid_q && r_error_q && r_entry == EntryBits'(e)) begin
        read_failed_q[e] <= 1'b1;
      end
    end
  end

  assign axi_arid = ar_id_q;
  assign axi_araddr = ar_addr_q;
  assign axi_arlen = ar_len_q;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_arlock = 1'b0;
  assign axi_arcache = ar_cache_q;
  assign axi_arprot = ar_prot_q;
  assign axi_arqos = ar_qos_q;
  assign axi_arvalid = ar_valid_q;

  // Open reads are counted from the address load to the last beat leaving the capture
  // register, so the group stays awake for every beat that can still arrive.
  logic read_done;

  assign read_done = r_valid_q & r_last_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_open_q <= '0;
    end else if (read_load && !read_done) begin
      reads_open_q <= reads_open_q + 6'd1;
    end else if (!read_load && read_done) begin
      reads_open_q <= reads_open_q - 6'd1;
    end
  end

  // R credit: queued rows, the captured beat and the beat that ready may still admit.
  // Counting every beat as a block beat keeps the queue from overflowing without
  // looking at the port in this path. rready stays low while no read is open, so it is
  // 0 through reset and the sweep that follows.
  assign read_credit = 3'(queue_count_q) + 3'(r_valid_q) + 3'(rready_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      rready_q <= (read_credit < 3'(RowDepth)) & ((reads_open_q != 6'd0) | read_load);
      r_valid_q <= axi_rvalid & rready_q;
    end
  end

  // The word offset is looked up by the incoming ID, so the lane select starts from a register
  always_ff @(posedge clk) begin
    if (rready_q) begin
      r_id_q <= axi_rid;
      r_offset_q <= read_offset_q[axi_rid[IndexBits-1:0]];
      r_data_q <= axi_rdata;
      r_error_q <= axi_rresp[1];
      r_last_q <= axi_rlast;
    end
  end

  assign axi_rready = rready_q;

  // route by ID
  assign r_known = r_id_q < 6'(MISS_ENTRIES);
  assign r_entry = r_id_q[EntryBits-1:0];
  assign r_block = r_known & read_block_q[r_entry[IndexBits-1:0]];
  assign r_lane = r_data_q[64*r_offset_q[4:3]+:64];
  assign r_push = r_valid_q & r_block;
  assign r_word = r_valid_q & r_known & ~r_block;
  assign r_failed = r_error_q | (r_known & read_failed_q[r_entry[IndexBits-1:0]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid_q <= 1'b0;
      read_error_q <= 1'b0;
    end else begin
      word_valid_q <= r_word;
      read_error_q <= r_valid_q & r_last_q & r_failed;
    end
  end

  always_ff @(posedge clk) begin
    if (r_word) begin
      word_entry_q <= r_entry;
      word_error_q <= r_error_q;
      word_data_q <= r_lane;
      word_offset_q <= r_offset_q[2:0];
    end
  end

  assign read_word_valid = word_valid_q;
  assign read_word_entry = word_entry_q;
  assign read_word_error = word_error_q;
  assign read_word_data = word_data_q;
  // The byte of a summary read is picked from the registered lane
  assign read_word_byte = word_data_q[8*word_offset_q+:8];
  assign read_error_event = read_error_q;

  // block row queue
  assign queue_pop = row_pop & (queue_count_q != 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_q <= 1'b0;
      queue_read_q <= 1'b0;
      queue_count_q <= 2'd0;
    end else begin
      queue_write_q <= queue_write_q ^ r_push;
      queue_read_q <= queue_read_q ^ queue_pop;
      queue_count_q <= queue_count_q + 2'(r_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (r_push) begin
      queue_data_q[queue_write_q] <= r_data_q;
    end
  end

  // The entry, error and last of the head row and the row behind it are kept in order in
  // their own registers, so the walker reads the head's from flip-flops and not through the
  // wide data mux. The entry is kept decoded as well.
  always_comb begin
    for (int e = 0; e < MISS_ENTRIES; e++) begin
      r_select[e] = r_entry == EntryBits'(e);
    end
  end

  logic head_from_second;
  logic head_from_push;
  logic second_from_push;

  assign head_from_second = queue_pop & (queue_count_q == 2'd2);
  assign head_from_push = r_push & ((queue_count_q == 2'd0) | (queue_pop & (queue_count_q == 2'd1)));
  assign second_from_push = r_push & (queue_count_q != 2'd0) & ~head_from_push;

  always_ff @(posedge clk) begin
    if (head_from_second) begin
      head_entry_q <= second_entry_q;
      head_select_q <= second_select_q;
      head_error_q <= second_error_q;
      head_last_q <= second_last_q;
    end else if (head_from_push) begin
      head_entry_q <= r_entry;
      head_select_q <= r_select;
      head_error_q <= r_error_q;
      head_last_q <= r_last_q;
    end

    if (second_from_push) begin
      second_entry_q <= r_entry;
      second_select_q <= r_select;
      second_error_q <= r_error_q;
      second_last_q <= r_last_q;
    end
  end

  assign row_valid = queue_count_q != 2'd0;
  assign row_entry = head_entry_q;
  assign row_select = head_select_q;
  assign row_error = head_error_q;
  assign row_last = head_last_q;
  assign row_data = queue_data_q[queue_read_q];

  // AW and the W job are taken together, one write transaction at a time
  assign write_request_ready = ~aw_valid_q & ~job_active_q;
  assign write_load = write_request_valid & write_request_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid_q <= 1'b0;
    end else if (write_load) begin
      aw_valid_q <= 1'b1;
    end else if (axi_awready) begin
      aw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      aw_id_q <= write_request_id;
      aw_addr_q <= {2'b00, write_request_address[45:5], 5'b00000};
      aw_len_q <= write_request_byte ? 8'd0 : 8'd3;
      aw_cache_q <= axi_attr[7:4];
      aw_prot_q <= axi_attr[10:8];
      aw_qos_q <= axi_attr[14:11];
    end
  end

  assign axi_awid = aw_id_q;
  assign axi_awaddr = aw_addr_q;
  assign axi_awlen = aw_len_q;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awlock = 1'b0;
  assign axi_awcache = aw_cache_q;
  assign axi_awprot = aw_prot_q;
  assign axi_awqos = aw_qos_q;
  assign axi_awvalid = aw_valid_q;

  // W job
  assign w_accept = w_valid_q & axi_wready;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_active_q <= 1'b0;
      job_fetching_q <= 1'b0;
      fetch_q <= 1'b0;
    end else if (write_load) begin
      job_active_q <= 1'b1;
      job_fetching_q <= write_request_staged;
      fetch_q <= write_request_staged;
    end else begin
      fetch_q <= w_accept & ~w_last_q & job_staged_q;
      if (w_accept & w_last_q) begin
        job_active_q <= 1'b0;
      end
      if (w_accept & ~w_last_q & job_staged_q) begin
        job_fetching_q <= 1'b1;
      end else if (stage_high_valid) begin
        job_fetching_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      job_staged_q <= write_request_staged;
      job_slot_q <= write_request_id[2:0];
      job_beat_q <= 2'd0;
    end else if (w_accept) begin
      job_beat_q <= job_beat_q + 2'd1;
    end
  end

  assign stage_fetch_valid = fetch_q;
  assign stage_fetch_slot = job_slot_q;
  assign stage_fetch_beat = job_beat_q;

  // W channel register. A summary byte goes in its own lane with the other lanes 0.
  logic [255:0] byte_data;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      byte_strobe[b] = write_request_address[4:0] == 5'(b);
      byte_data[8*b+:8] = write_request_value & {8{byte_strobe[b]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w_valid_q <= 1'b0;
    end else if (write_load) begin
      w_valid_q <= ~write_request_staged;
    end else if (job_fetching_q & stage_high_valid) begin
      w_valid_q <= 1'b1;
    end else if (w_accept & (w_last_q | job_staged_q)) begin
      w_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      w_strb_q <= write_request_byte ? byte_strobe : '1;
      w_last_q <= write_request_byte;
    end else if (job_fetching_q & stage_high_valid) begin
      w_strb_q <= '1;
      w_last_q <= job_beat_q == 2'd3;
    end else if (w_accept) begin
      w_last_q <= job_beat_q == 2'd2;
    end
  end

  // Replicated data is loaded once and stays for all four beats.
  always_ff @(posedge clk) begin
    if (write_load & write_request_byte) begin
      w_data_q <= byte_data;
    end else if (write_load) begin
      w_data_q <= {64{write_request_value[3:0]}};
    end else begin
      if (job_fetching_q & stage_low_valid) begin
        w_data_q[127:0] <= stage_data;
      end
      if (job_fetching_q & stage_high_valid) begin
        w_data_q[255:128] <= stage_data;
      end
    end
  end

  assign axi_wdata = w_data_q;
  assign axi_wstrb = w_strb_q;
  assign axi_wlast = w_last_q;
  assign axi_wvalid = w_valid_q;

  // Counts step by one, so the request, which arrives late, only picks the step
  always_ff @(posedge clk) begin
    if (rst) begin
      writes_open_q <= '0;
    end else if (write_load && !b_valid_q) begin
      writes_open_q <= writes_open_q + 6'd1;
    end else if (!write_load && b_valid_q) begin
      writes_open_q <= writes_open_q - 6'd1;
    end
  end

  // B, ready only while a write is open
  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q <= (writes_open_q != 6'd0) | write_load;
      b_valid_q <= axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (bready_q) begin
      b_id_q <= axi_bid;
      b_error_q <= axi_bresp[1];
    end
  end

  assign axi_bready = bready_q;
  assign write_done_valid = b_valid_q;
  assign write_done_id = b_id_q;
  assign write_done_error = b_valid_q & b_error_q;

  // Wake for the next edge. The requests of the walker and the compaction writer come from
  // their registers, so they open the gate directly. The wake register starts set, so the
  // first edge after reset runs.
  assign wake_next = ar_valid_q
                   | read_load
                   | aw_valid_q
                   | job_active_q
                   | write_load
                   | (reads_open_q != 6'd0)
                   | (writes_open_q != 6'd0)
                   | r_valid_q
                   | word_valid_q
                   | read_error_q
                   | (queue_count_q != 2'd0)
                   | b_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_q <= 1'b1;
    end else begin
      wake_q <= wake_next;
    end
  end

  assign axi_wake = wake_q | read_request_valid | write_request_valid;
  assign axi_idle = ~wake_q;

endmodule
