// Compressed memory-tag store engine for one DDR5 channel.
// Check and set requests enter on the west link and are answered on the response link, tables in
// DRAM are read and written through the AXI4 manager, and software configures the engine over
// AHB-Lite on hclk. Every unit runs on the gated clock of its group from the root gate bank.
module tag_engine #(
  parameter int MISS_ENTRIES = 8
) (
  input  logic         clk_mc,
  input  logic         rst_mc_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [1:0]   req_op,
  input  logic [47:0]  req_addr,
  input  logic [3:0]   req_tag,
  input  logic [7:0]   req_id,

  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [7:0]   rsp_id,
  output logic [3:0]   rsp_tag,
  output logic         rsp_match,
  output logic [1:0]   rsp_status,

  output logic [5:0]   axi_awid,
  output logic [47:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_awlock,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic [3:0]   axi_awqos,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [5:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  output logic [5:0]   axi_arid,
  output logic [47:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic         axi_arlock,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  output logic [3:0]   axi_arqos,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [5:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  input  logic         axi_rvalid,
  output logic         axi_rready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import te_pkg::*;

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // ------------------------------------------------------------------
  // Resets and clocks

  logic rst;
  logic hrst;
  logic sweep;
  logic clk_lookup;
  logic clk_tagblock;
  logic clk_walker;
  logic clk_axi;
  logic clk_compaction;
  logic clk_stage_read;
  logic hclk_config;
  logic lookup_wake;
  logic tagblock_wake;
  logic walker_wake;
  logic axi_wake;
  logic compaction_wake;
  logic stage_read_wake;
  logic config_wake;

  te_reset_sync u_reset_sync (
    .clk       (clk_mc),
    .reset_n_in(rst_mc_n),
    .reset     (rst)
  );

  te_clock_bank u_clock_bank (
    .clk_mc         (clk_mc),
    .hclk           (hclk),
    .scan_en        (scan_en),
    .rst            (rst),
    .hrst           (hrst),
    .sweep          (sweep),
    .lookup_wake    (lookup_wake),
    .tagblock_wake  (tagblock_wake),
    .walker_wake    (walker_wake),
    .axi_wake       (axi_wake),
    .compaction_wake(compaction_wake),
    .stage_read_wake(stage_read_wake),
    .config_wake    (config_wake),
    .clk_lookup     (clk_lookup),
    .clk_tagblock   (clk_tagblock),
    .clk_walker     (clk_walker),
    .clk_axi        (clk_axi),
    .clk_compaction (clk_compaction),
    .clk_stage_read (clk_stage_read),
    .hclk_config    (hclk_config)
  );

  // ------------------------------------------------------------------
  // Configuration and settings crossing

  logic        settings_write;
  logic        config_enable;
  logic        enable_write;
  logic [26:0] config_l1_base;
  logic [14:0] config_axi_attr;
  logic        status_drained;
  logic        status_active;
  logic        status_busy;
  logic [15:0] status_errors;
  logic        settings_wake;
  logic        settings_valid;
  logic        settings_enable;
  logic [26:0] settings_l1_base;
  logic [14:0] axi_attr;
  logic        reload_request;
  logic        settings_hold;
  logic        drained;
  logic        active;
  logic [15:0] errors;

  te_config u_config (
    .hclk           (hclk),
    .hclk_config    (hclk_config),
    .hresetn        (hresetn),
    .hrst           (hrst),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .settings_write (settings_write),
    .config_enable  (config_enable),
    .enable_write   (enable_write),
    .config_l1_base (config_l1_base),
    .config_axi_attr(config_axi_attr),
    .status_drained (status_drained),
    .status_active  (status_active),
    .status_busy    (status_busy),
    .status_errors  (status_errors),
    .settings_wake  (settings_wake),
    .config_wake    (config_wake)
  );

  te_settings_cdc u_settings_cdc (
    .hclk           (hclk),
    .hclk_config    (hclk_config),
    .hrst           (hrst),
    .settings_write (settings_write),
    .config_enable  (config_enable),
    .enable_write   (enable_write),
    .config_l1_base (config_l1_base),
    .config_axi_attr(config_axi_attr),
    .status_drained (status_drained),
    .status_active  (status_active),
    .status_busy    (status_busy),
    .status_errors  (status_errors),
    .settings_wake  (settings_wake),
    .clk_mc         (clk_mc),
    .rst            (rst),
    .settings_valid (settings_valid),
    .enable         (settings_enable),
    .l1_base        (settings_l1_base),
    .axi_attr       (axi_attr),
    .reload_request (reload_request),
    .settings_hold  (settings_hold),
    .drained        (drained),
    .active         (active),
    .errors         (errors)
  );

  // ------------------------------------------------------------------
  // Request stage, lookup pipeline and response queue

  logic                                 walker_op_valid;
  logic                                 walker_op_follows;
  walker_op_t                           walker_op;
  logic [255:0]                         walker_row;
  logic                                 walker_op_taken;
  logic [MISS_ENTRIES-1:0]              entry_live;
  logic [MISS_ENTRIES-1:0][PageBits-1:0] entry_page;
  logic [MISS_ENTRIES-1:0]              entry_free;
  logic [MISS_ENTRIES-1:0]              s3_join;
  logic [EntryBits-1:0]                 entries_free;
  logic [PoolBits:0]                    places_free;
  logic                                 walker_idle;
  logic                                 flush_done;
  logic                                 engine_enabled;
  logic                                 flush_request;
  logic                                 allocation_pending;
  logic [26:0]                          l1_base;

  logic                r0_valid;
  kind_t               r0_kind;
  logic [PageBits-1:0] r0_page;
  merged_t             r0_request;
  logic [1:0]          r0_bank;
  logic                r0_lookup;
  logic                r0_drain;
  logic                r0_sweep;
  logic                r0_answer;
  logic [1:0]          r0_status;
  logic [7:0]          r0_sweep_row;
  logic [5:0][2:0]     buffer_used;
  logic [5:0][2:0]     buffer_drainable;
  logic [5:0]          buffer_drain_valid;
  logic [3:0][3:0]     bank_key_valid;
  logic [3:0][3:0][5:0] bank_key;
  logic [3:0]          response_count;
  logic                s3_bank_quiet;

  logic                s3_valid;
  logic                s3_op;
  logic                s3_op_done;
  s3_result_t          s3_result;
  logic [255:0]        compact_row;
  logic                response_valid;
  logic [14:0]         response;
  logic [14:0]         response_out;

  te_request u_request (
    .clk             (clk_mc),
    .rst             (rst),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_op          (req_op),
    .req_addr        (req_addr),
    .req_tag         (req_tag),
    .req_id          (req_id),
    .settings_valid  (settings_valid),
    .settings_enable (settings_enable),
    .settings_l1_base(settings_l1_base),
    .reload_request  (reload_request),
    .settings_hold   (settings_hold),
    .drained         (drained),
    .active          (active),
    .walker_op_valid (walker_op_valid),
    .walker_op_follows(walker_op_follows),
    .walker_op       (walker_op),
    .walker_op_taken (walker_op_taken),
    .entries_free    (entries_free),
    .places_free     (places_free),
    .walker_idle     (walker_idle),
    .flush_done      (flush_done),
    .engine_enabled  (engine_enabled),
    .flush_request   (flush_request),
    .allocation_pending(allocation_pending),
    .l1_base         (l1_base),
    .r0_valid        (r0_valid),
    .r0_kind         (r0_kind),
    .r0_page         (r0_page),
    .r0_request      (r0_request),
    .r0_bank         (r0_bank),
    .r0_lookup       (r0_lookup),
    .r0_drain        (r0_drain),
    .r0_sweep        (r0_sweep),
    .r0_answer       (r0_answer),
    .r0_status       (r0_status),
    .r0_sweep_row    (r0_sweep_row),
    .buffer_used     (buffer_used),
    .buffer_drainable(buffer_drainable),
    .buffer_drain_valid(buffer_drain_valid),
    .bank_key_valid  (bank_key_valid),
    .bank_key        (bank_key),
    .response_count  (response_count),
    .s3_bank_quiet   (s3_bank_quiet),
    .sweep           (sweep),
    .lookup_wake     (lookup_wake),
    .tagblock_wake   (tagblock_wake)
  );

  logic [1:0]        sum_enable;
  logic              sum_write;
  logic [7:0]        sum_address;
  logic [127:0]      sum_write_data;
  logic [1:0][127:0] sum_read_data;
  logic [1:0]        walk_enable;
  logic              walk_write;
  logic [7:0]        walk_address;
  logic [33:0]       walk_write_data;
  logic [1:0][33:0]  walk_read_data;
  logic [3:0]        bank_enable;
  logic [3:0]        bank_write;
  logic [3:0][5:0]   bank_address;
  logic [3:0][255:0] bank_write_data;
  logic [3:0][255:0] bank_read_data;
  logic              tbtag_enable;
  logic              tbtag_write;
  logic [5:0]        tbtag_address;
  logic [27:0]       tbtag_write_data;
  logic [27:0]       tbtag_read_data;

  te_lookup #(
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_lookup (
    .clk             (clk_lookup),
    .rst             (rst),
    .r0_valid        (r0_valid),
    .r0_kind         (r0_kind),
    .r0_page         (r0_page),
    .r0_request      (r0_request),
    .r0_bank         (r0_bank),
    .r0_lookup       (r0_lookup),
    .r0_drain        (r0_drain),
    .r0_sweep        (r0_sweep),
    .r0_answer       (r0_answer),
    .r0_status       (r0_status),
    .r0_sweep_row    (r0_sweep_row),
    .walker_op_valid (walker_op_valid),
    .walker_op       (walker_op),
    .walker_row      (walker_row),
    .entry_live      (entry_live),
    .entry_page      (entry_page),
    .entry_free      (entry_free),
    .s3_op           (s3_op),
    .s3_valid        (s3_valid),
    .s3_op_done      (s3_op_done),
    .s3_result       (s3_result),
    .s3_join         (s3_join),
    .compact_row     (compact_row),
    .response_valid  (response_valid),
    .response        (response),
    .buffer_used     (buffer_used),
    .buffer_drainable(buffer_drainable),
    .buffer_drain_valid(buffer_drain_valid),
    .bank_key_valid  (bank_key_valid),
    .bank_key        (bank_key),
    .s3_bank_quiet   (s3_bank_quiet),
    .sum_enable      (sum_enable),
    .sum_write       (sum_write),
    .sum_address     (sum_address),
    .sum_write_data  (sum_write_data),
    .sum_read_data   (sum_read_data),
    .walk_enable     (walk_enable),
    .walk_write      (walk_write),
    .walk_address    (walk_address),
    .walk_write_data (walk_write_data),
    .walk_read_data  (walk_read_data),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_data  (bank_read_data),
    .tbtag_enable    (tbtag_enable),
    .tbtag_write     (tbtag_write),
    .tbtag_address   (tbtag_address),
    .tbtag_write_data(tbtag_write_data),
    .tbtag_read_data (tbtag_read_data)
  );

  te_response_fifo #(
    .Width(15),
    .Depth(8)
  ) u_response (
    .clk       (clk_lookup),
    .rst       (rst),
    .push_valid(response_valid),
    .push_data (response),
    .out_valid (rsp_valid),
    .out_data  (response_out),
    .out_ready (rsp_ready),
    .count     (response_count)
  );

  assign rsp_id = response_out[14:7];
  assign rsp_tag = response_out[6:3];
  assign rsp_match = response_out[2];
  assign rsp_status = response_out[1:0];

  // ------------------------------------------------------------------
  // Cache macros. The walk macros are read and written only by the lookup pipeline, so they run
  // on its clock; the banks and the tag array have their own group.

  te_sram_sum u_sum0 (
    .clk       (clk_lookup),
    .enable    (sum_enable[0]),
    .write     (sum_write),
    .address   (sum_address),
    .write_data(sum_write_data),
    .read_data (sum_read_data[0])
  );

  te_sram_sum u_sum1 (
    .clk       (clk_lookup),
    .enable    (sum_enable[1]),
    .write     (sum_write),
    .address   (sum_address),
    .write_data(sum_write_data),
    .read_data (sum_read_data[1])
  );

  te_sram_walk u_walk0 (
    .clk       (clk_lookup),
    .enable    (walk_enable[0]),
    .write     (walk_write),
    .address   (walk_address),
    .write_data(walk_write_data),
    .read_data (walk_read_data[0])
  );

  te_sram_walk u_walk1 (
    .clk       (clk_lookup),
    .enable    (walk_enable[1]),
    .write     (walk_write),
    .address   (walk_address),
    .write_data(walk_write_data),
    .read_data (walk_read_data[1])
  );

  te_sram_bank u_tb0 (
    .clk       (clk_tagblock),
    .enable    (bank_enable[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(bank_write_data[0]),
    .read_data (bank_read_data[0])
  );

  te_sram_bank u_tb1 (
    .clk       (clk_tagblock),
    .enable    (bank_enable[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(bank_write_data[1]),
    .read_data (bank_read_data[1])
  );

  te_sram_bank u_tb2 (
    .clk       (clk_tagblock),
    .enable    (bank_enable[2]),
    .write     (bank_write[2]),
    .address   (bank_address[2]),
    .write_data(bank_write_data[2]),
    .read_data (bank_read_data[2])
  );

  te_sram_bank u_tb3 (
    .clk       (clk_tagblock),
    .enable    (bank_enable[3]),
    .write     (bank_write[3]),
    .address   (bank_address[3]),
    .write_data(bank_write_data[3]),
    .read_data (bank_read_data[3])
  );

  te_sram_tbtag u_tbtag (
    .clk       (clk_tagblock),
    .enable    (tbtag_enable),
    .write     (tbtag_write),
    .address   (tbtag_address),
    .write_data(tbtag_write_data),
    .read_data (tbtag_read_data)
  );

  // ------------------------------------------------------------------
  // Walker, compaction writer and AXI manager

  logic                                  read_request_valid;
  logic                                  read_request_ready;
  logic [EntryBits-1:0]                  read_request_entry;
  logic [45:0]                           read_request_address;
  logic                                  read_request_block;
  logic                                  read_word_valid;
  logic [EntryBits-1:0]                  read_word_entry;
  logic                                  read_word_error;
  logic [63:0]                           read_word_data;
  logic [7:0]                            read_word_byte;
  logic                                  row_valid;
  logic [EntryBits-1:0]                  row_entry;
  logic [MISS_ENTRIES-1:0]               row_select;
  logic                                  row_error;
  logic                                  row_last;
  logic [255:0]                          row_data;
  logic                                  row_pop;
  logic                                  read_error_event;
  logic                                  write_done_valid;
  logic [5:0]                            write_done_id;
  logic                                  write_done_error;
  logic                                  axi_idle;

  logic [MISS_ENTRIES-1:0][BaseBits-1:0] entry_base;
  logic [MISS_ENTRIES-1:0][3:0]          entry_value;
  logic [MISS_ENTRIES-1:0]               write_request;
  logic [MISS_ENTRIES-1:0]               write_fold;
  logic                                  write_notify;
  logic                                  write_finish_valid;
  logic [EntryBits-1:0]                  write_finish_entry;
  logic                                  write_finish_error;
  logic                                  stage_available;
  logic                                  stage_reserve;
  logic                                  copied_valid;
  logic [EntryBits-1:0]                  copied_entry;
  logic                                  compact_request_valid;
  logic [5:0]                            compact_request_slot;
  logic [1:0]                            compact_request_bank;
  logic [2:0]                            compact_request_stage;
  logic                                  compact_request_taken;
  logic [PageBits-1:0]                   probe_page;
  logic                                  probe_blocked;
  logic                                  compaction_idle;

  logic                                  write_request_valid;
  logic                                  write_request_ready;
  logic [5:0]                            write_request_id;
  logic [45:0]                           write_request_address;
  logic                                  write_request_staged;
  logic                                  write_request_byte;
  logic [7:0]                            write_request_value;
  logic                                  stage_fetch_valid;
  logic [2:0]                            stage_fetch_slot;
  logic [1:0]                            stage_fetch_beat;
  logic                                  stage_low_valid;
  logic                                  stage_high_valid;
  logic [127:0]                          stage_data;

  te_walker #(
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_walker (
    .clk                  (clk_walker),
    .rst                  (rst),
    .walker_op_valid      (walker_op_valid),
    .walker_op_follows    (walker_op_follows),
    .walker_op            (walker_op),
    .walker_row           (walker_row),
    .walker_op_taken      (walker_op_taken),
    .entry_live           (entry_live),
    .entry_page           (entry_page),
    .entry_free           (entry_free),
    .entries_free         (entries_free),
    .places_free          (places_free),
    .s3_op                (s3_op),
    .s3_valid             (s3_valid),
    .s3_result            (s3_result),
    .s3_join              (s3_join),
    .engine_enabled       (engine_enabled),
    .flush_request        (flush_request),
    .allocation_pending   (allocation_pending),
    .flush_done           (flush_done),
    .l1_base              (l1_base),
    .walker_idle          (walker_idle),
    .errors               (errors),
    .lookup_wake          (lookup_wake),
    .walker_wake          (walker_wake),
    .read_request_valid   (read_request_valid),
    .read_request_ready   (read_request_ready),
    .read_request_entry   (read_request_entry),
    .read_request_address (read_request_address),
    .read_request_block   (read_request_block),
    .read_word_valid      (read_word_valid),
    .read_word_entry      (read_word_entry),
    .read_word_error      (read_word_error),
    .read_word_data       (read_word_data),
    .read_word_byte       (read_word_byte),
    .row_valid            (row_valid),
    .row_entry            (row_entry),
    .row_select           (row_select),
    .row_error            (row_error),
    .row_last             (row_last),
    .row_data             (row_data),
    .row_pop              (row_pop),
    .read_error_event     (read_error_event),
    .write_done_valid     (write_done_valid),
    .write_done_error     (write_done_error),
    .axi_idle             (axi_idle),
    .entry_base           (entry_base),
    .entry_value          (entry_value),
    .write_request        (write_request),
    .write_fold           (write_fold),
    .write_notify         (write_notify),
    .write_finish_valid   (write_finish_valid),
    .write_finish_entry   (write_finish_entry),
    .write_finish_error   (write_finish_error),
    .stage_available      (stage_available),
    .stage_reserve        (stage_reserve),
    .copied_valid         (copied_valid),
    .copied_entry         (copied_entry),
    .compact_request_valid(compact_request_valid),
    .compact_request_slot (compact_request_slot),
    .compact_request_bank (compact_request_bank),
    .compact_request_stage(compact_request_stage),
    .compact_request_taken(compact_request_taken),
    .probe_page           (probe_page),
    .probe_blocked        (probe_blocked),
    .compaction_idle      (compaction_idle)
  );

  te_compaction #(
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_compaction (
    .clk                  (clk_compaction),
    .stage_read_clk       (clk_stage_read),
    .rst                  (rst),
    .s3_op_done           (s3_op_done),
    .s3_result            (s3_result),
    .compact_row          (compact_row),
    .entry_page           (entry_page),
    .entry_base           (entry_base),
    .entry_value          (entry_value),
    .write_request        (write_request),
    .write_fold           (write_fold),
    .write_notify         (write_notify),
    .write_finish_valid   (write_finish_valid),
    .write_finish_entry   (write_finish_entry),
    .write_finish_error   (write_finish_error),
    .stage_available      (stage_available),
    .stage_reserve        (stage_reserve),
    .copied_valid         (copied_valid),
    .copied_entry         (copied_entry),
    .compact_request_valid(compact_request_valid),
    .compact_request_slot (compact_request_slot),
    .compact_request_bank (compact_request_bank),
    .compact_request_stage(compact_request_stage),
    .compact_request_taken(compact_request_taken),
    .probe_page           (probe_page),
    .probe_blocked        (probe_blocked),
    .compaction_idle      (compaction_idle),
    .write_request_valid  (write_request_valid),
    .write_request_ready  (write_request_ready),
    .write_request_id     (write_request_id),
    .write_request_address(write_request_address),
    .write_request_staged (write_request_staged),
    .write_request_byte   (write_request_byte),
    .write_request_value  (write_request_value),
    .write_done_valid     (write_done_valid),
    .write_done_id        (write_done_id),
    .write_done_error     (write_done_error),
    .stage_fetch_valid    (stage_fetch_valid),
    .stage_fetch_slot     (stage_fetch_slot),
    .stage_fetch_beat     (stage_fetch_beat),
    .stage_low_valid      (stage_low_valid),
    .stage_high_valid     (stage_high_valid),
    .stage_data           (stage_data),
    .compaction_wake      (compaction_wake),
    .stage_read_wake      (stage_read_wake)
  );

  te_axi_manager #(
    .MISS_ENTRIES(MISS_ENTRIES)
  ) u_axi (
    .clk                  (clk_axi),
    .rst                  (rst),
    .axi_attr             (axi_attr),
    .read_request_valid   (read_request_valid),
    .read_request_ready   (read_request_ready),
    .read_request_entry   (read_request_entry),
    .read_request_address (read_request_address),
    .read_request_block   (read_request_block),
    .read_word_valid      (read_word_valid),
    .read_word_entry      (read_word_entry),
    .read_word_error      (read_word_error),
    .read_word_data       (read_word_data),
    .read_word_byte       (read_word_byte),
    .row_valid            (row_valid),
    .row_entry            (row_entry),
    .row_select           (row_select),
    .row_error            (row_error),
    .row_last             (row_last),
    .row_data             (row_data),
    .row_pop              (row_pop),
    .write_request_valid  (write_request_valid),
    .write_request_ready  (write_request_ready),
    .write_request_id     (write_request_id),
    .write_request_address(write_request_address),
    .write_request_staged (write_request_staged),
    .write_request_byte   (write_request_byte),
    .write_request_value  (write_request_value),
    .stage_fetch_valid    (stage_fetch_valid),
    .stage_fetch_slot     (stage_fetch_slot),
    .stage_fetch_beat     (stage_fetch_beat),
    .stage_low_valid      (stage_low_valid),
    .stage_high_valid     (stage_high_valid),
    .stage_data           (stage_data),
    .write_done_valid     (write_done_valid),
    .write_done_id        (write_done_id),
    .write_done_error     (write_done_error),
    .read_error_event     (read_error_event),
    .axi_idle             (axi_idle),
    .axi_wake             (axi_wake),
    .axi_awid             (axi_awid),
    .axi_awaddr           (axi_awaddr),
    .axi_awlen            (axi_awlen),
    .axi_awsize           (axi_awsize),
    .axi_awburst          (axi_awburst),
    .axi_awlock           (axi_awlock),
    .axi_awcache          (axi_awcache),
    .axi_awprot           (axi_awprot),
    .axi_awqos            (axi_awqos),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_wlast            (axi_wlast),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_bid              (axi_bid),
    .axi_bresp            (axi_bresp),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_arid             (axi_arid),
    .axi_araddr           (axi_araddr),
    .axi_arlen            (axi_arlen),
    .axi_arsize           (axi_arsize),
    .axi_arburst          (axi_arburst),
    .axi_arlock           (axi_arlock),
    .axi_arcache          (axi_arcache),
    .axi_arprot           (axi_arprot),
    .axi_arqos            (axi_arqos),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_rid              (axi_rid),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp),
    .axi_rlast            (axi_rlast),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready)
  );

endmodule
