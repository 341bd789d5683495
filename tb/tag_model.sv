// Reference model of the tag engine and the DRAM image that holds its tables
`timescale 1ns/1ps

package tag_model_pkg;

  // opcodes and status codes
  localparam bit [1:0] OP_CHECK = 2'd0;
  localparam bit [1:0] OP_SET = 2'd1;
  localparam bit [1:0] STATUS_OK = 2'd0;
  localparam bit [1:0] STATUS_UNTAGGED = 2'd1;
  localparam bit [1:0] STATUS_REQUEST_ERROR = 2'd2;
  localparam bit [1:0] STATUS_TABLE_ERROR = 2'd3;

  // region layout
  localparam longint unsigned SUMMARY_BYTES = 64'h40000;
  localparam longint unsigned BLOCK_OFFSET = 64'h40000;
  localparam longint unsigned REGION_SPAN = 64'h40000 + 64'd128 * 64'd262144;
  localparam longint unsigned LEVEL1_SPAN = 64'd8 * 64'd65536;

  typedef enum int {MODE_ENABLED, MODE_WINDOW, MODE_DISABLED} engine_mode_t;

  typedef struct packed {
    bit [1:0] status;
    bit [3:0] tag;
    bit       match;
  } answer_t;

  typedef struct {
    answer_t        normal;
    bit             allow_table_error;
    bit             allow_disabled;
    bit             ordered;
    bit             window_set;
    bit [33:0]      page;
    int unsigned    seq;
  } expectation_t;

  // A failure ends the run, and nothing printed in the same time step may follow it.
  bit bench_failed = 1'b0;

  function automatic void bench_fail(string message);
    if (!bench_failed)
      $display("BENCH FAIL: %s", message);
    bench_failed = 1'b1;
    $finish;
  endfunction

  function automatic void say(string message);
    if (!bench_failed)
      $display("%s", message);
  endfunction

  function automatic longint unsigned mix64(longint unsigned value);
    longint unsigned x;
    x = value;
    x = x ^ (x >> 33);
    x = x * 64'hff51afd7ed558ccd;
    x = x ^ (x >> 33);
    x = x * 64'hc4ceb9fe1a85ec53;
    x = x ^ (x >> 33);
    return x;
  endfunction

  function automatic bit [33:0] page_of(bit [47:0] address);
    return address[45:12];
  endfunction

  // Sparse DRAM of 32-byte lines. A line never written reads as generated
  // content inside a declared region (summary bytes and tag blocks), else zero,
  // so every page of a region is populated without storing it.
  class dram_image;
    bit [255:0]         lines [longint unsigned];
    longint unsigned    content_regions [$];
    longint unsigned    allowed_regions [$];
    longint unsigned    allowed_tables [$];
    longint unsigned    seed;

    // error injection
    longint unsigned    error_low [$];
    longint unsigned    error_high [$];
    bit                 error_on_read [$];
    bit                 error_on_write [$];

    // engine writes since the last consistency check (summary byte or block address)
    longint unsigned    written [$];

    function new();
      seed = 64'h1234_5678_9abc_def1;
    endfunction

    function void declare_region(longint unsigned base);
      foreach (content_regions[i])
        if (content_regions[i] == base)
          return;
      content_regions.push_back(base);
    endfunction

    function void allow_region(longint unsigned base);
      declare_region(base);
      foreach (allowed_regions[i])
        if (allowed_regions[i] == base)
          return;
      allowed_regions.push_back(base);
    endfunction

    function void allow_table(longint unsigned base);
      foreach (allowed_tables[i])
        if (allowed_tables[i] == base)
          return;
      allowed_tables.push_back(base);
    endfunction

    function void clear_allowed();
      allowed_regions.delete();
      allowed_tables.delete();
    endfunction

    function void add_error(longint unsigned low, longint unsigned high, bit on_read, bit on_write);
      error_low.push_back(low);
      error_high.push_back(high);
      error_on_read.push_back(on_read);
      error_on_write.push_back(on_write);
    endfunction

    function bit overlaps_error(longint unsigned low, longint unsigned high, bit is_write);
      foreach (error_low[i]) begin
        if ((is_write && error_on_write[i]) || (!is_write && error_on_read[i]))
          if (low < error_high[i] && error_low[i] < high)
            return 1'b1;
      end
      return 1'b0;
    endfunction

    // generated content
    function bit [7:0] generated_summary(longint unsigned base, longint unsigned page_index);
      longint unsigned h;
      h = mix64(seed ^ base ^ (page_index * 64'h9e3779b97f4a7c15));
      if ((h % 100) < 55)
        return {h[15:13], 1'b0, h[11:8]};
      return {h[15:13], 1'b1, h[11:8]};
    endfunction

    function bit [3:0] generated_granule(longint unsigned base, longint unsigned page_index, int granule);
      longint unsigned h;
      longint unsigned style;
      bit [3:0] common;
      bit [7:0] summary;
      longint unsigned spread;
      h = mix64(seed ^ base ^ (page_index * 64'h9e3779b97f4a7c15) ^ 64'h5bd1e995);
      summary = generated_summary(base, page_index);
      common = h[11:8];
      style = summary[4] ? (h % 4) : 0;
      spread = mix64(h ^ longint'(granule));
      case (style)
        1: begin
          if (granule == int'(h[23:16]) || spread[7:0] < 3)
            return common ^ (4'd1 + 4'(spread[63:32] % 15));
          return common;
        end
        2: return common;
        3: return common ^ 4'(granule / 64);
        default: return 4'(mix64(h + longint'(granule) * 64'h2545f4914f6cdd1d) >> 17);
      endcase
    endfunction

    function bit [255:0] generated_line(longint unsigned address);
      bit [255:0] line;
      longint unsigned offset;
      longint unsigned page_index;
      int quarter;
      line = '0;
      foreach (content_regions[r]) begin
        if (address >= content_regions[r] && address < content_regions[r] + REGION_SPAN) begin
          offset = address - content_regions[r];
          if (offset < SUMMARY_BYTES) begin
            for (int i = 0; i < 32; i++)
              line[8*i +: 8] = generated_summary(content_regions[r], offset + longint'(i));
          end else begin
            page_index = (offset - BLOCK_OFFSET) / 128;
            quarter = int'(((offset - BLOCK_OFFSET) % 128) / 32);
            for (int g = 0; g < 64; g++)
              line[4*g +: 4] = generated_granule(content_regions[r], page_index, 64 * quarter + g);
          end
          return line;
        end
      end
      return line;
    endfunction

    // access
    function bit [255:0] read_line(longint unsigned address);
      longint unsigned key;
      key = address >> 5;
      if (lines.exists(key))
        return lines[key];
      return generated_line(key << 5);
    endfunction

    function void write_line(longint unsigned address, bit [255:0] data, bit [31:0] strobe);
      bit [255:0] line;
      line = read_line(address);
      for (int i = 0; i < 32; i++)
        if (strobe[i])
          line[8*i +: 8] = data[8*i +: 8];
      lines[address >> 5] = line;
    endfunction

    function bit [7:0] read_byte(longint unsigned address);
      bit [255:0] line;
      line = read_line(address);
      return line[8 * (address % 32) +: 8];
    endfunction

    function void write_byte(longint unsigned address, bit [7:0] value);
      bit [255:0] data;
      data = '0;
      data[8 * (address % 32) +: 8] = value;
      write_line(address, data, 32'd1 << (address % 32));
    endfunction

    function bit [63:0] read_qword(longint unsigned address);
      bit [63:0] value;
      for (int i = 0; i < 8; i++)
        value[8*i +: 8] = read_byte(address + longint'(i));
      return value;
    endfunction

    function void write_qword(longint unsigned address, bit [63:0] value);
      for (int i = 0; i < 8; i++)
        write_byte(address + longint'(i), value[8*i +: 8]);
    endfunction

    function bit [1023:0] read_block(longint unsigned address);
      bit [1023:0] block;
      for (int q = 0; q < 4; q++)
        block[256*q +: 256] = read_line(address + 32 * longint'(q));
      return block;
    endfunction

    function void write_block(longint unsigned address, bit [1023:0] block);
      for (int q = 0; q < 4; q++)
        write_line(address + 32 * longint'(q), block[256*q +: 256], '1);
    endfunction

    // legality of engine traffic
    function bit in_allowed_table(longint unsigned address);
      foreach (allowed_tables[i])
        if (address >= allowed_tables[i] && address < allowed_tables[i] + LEVEL1_SPAN)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit in_allowed_summary(longint unsigned address);
      foreach (allowed_regions[i])
        if (address >= allowed_regions[i] && address < allowed_regions[i] + SUMMARY_BYTES)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit is_allowed_block(longint unsigned address);
      foreach (allowed_regions[i])
        if (address >= allowed_regions[i] + BLOCK_OFFSET && address < allowed_regions[i] + REGION_SPAN)
          return ((address - allowed_regions[i] - BLOCK_OFFSET) % 128) == 0;
      return 1'b0;
    endfunction

    function string check_read(longint unsigned address, int length);
      if (length == 0 && (in_allowed_table(address) || in_allowed_summary(address)))
        return "";
      if (length == 3 && is_allowed_block(address))
        return "";
      return $sformatf("read of %0d beats at %h is not a level-1 entry, summary line or tag block of the active table",
                       length + 1, address);
    endfunction
  endclass

  // one DRAM image for the memory model, the reference model and the bench
  dram_image common_dram;

  function automatic dram_image dram();
    if (common_dram == null)
      common_dram = new();
    return common_dram;
  endfunction

  class page_record;
    bit           untagged;
    bit           error_all;
    bit           expand_fails;
    bit           fold_fails;
    bit [1023:0]  tags;
    bit [15:0]    history [256];
    int unsigned  next_seq;
    int unsigned  last_answered_seq;
    bit           answered_any;

    function new();
      untagged = 1'b0;
      error_all = 1'b0;
      expand_fails = 1'b0;
      fold_fails = 1'b0;
      tags = '0;
      next_seq = 0;
      last_answered_seq = 0;
      answered_any = 1'b0;
      foreach (history[g])
        history[g] = '0;
    endfunction
  endclass

  typedef struct {
    bit            untagged;
    bit            level1_error;
    bit            summary_error;
    bit            block_error;
    bit            block_backed;
    bit [1023:0]   tags;
    longint unsigned summary_address;
    longint unsigned block_address;
  } dram_view_t;

  function automatic string block_or_summary(bit block_backed);
    string name;
    name = block_backed ? "block" : "summary";
    return name;
  endfunction

  class tag_model;
    dram_image                 image;
    longint unsigned           level1_base;
    page_record                pages [bit [33:0]];
    bit [15:0]                 region_of_base [longint unsigned];
    int unsigned               accepted;
    int unsigned               answered;

    function new(dram_image memory);
      image = memory;
      level1_base = 0;
      accepted = 0;
      answered = 0;
    endfunction

    // table base and region bookkeeping
    function void set_base(longint unsigned base);
      level1_base = base;
      pages.delete();
      region_of_base.delete();
    endfunction

    function void map_region(bit [15:0] region, longint unsigned base);
      region_of_base[base] = region;
    endfunction

    function dram_view_t view(bit [33:0] page);
      dram_view_t v;
      longint unsigned entry_address;
      longint unsigned region_base;
      bit [63:0] entry;
      bit [7:0] summary;
      v.untagged = 1'b0;
      v.level1_error = 1'b0;
      v.summary_error = 1'b0;
      v.block_error = 1'b0;
      v.block_backed = 1'b0;
      v.tags = '0;
      v.summary_address = 0;
      v.block_address = 0;
      entry_address = level1_base + 8 * longint'(page[33:18]);
      v.level1_error = image.overlaps_error(entry_address & ~64'd31, (entry_address & ~64'd31) + 32, 1'b0);
      entry = image.read_qword(entry_address);
      if (!entry[0]) begin
        v.untagged = 1'b1;
        return v;
      end
      region_base = longint'(entry[45:20]) << 20;
      v.summary_address = region_base + longint'(page[17:0]);
      v.block_address = region_base + BLOCK_OFFSET + 128 * longint'(page[17:0]);
      v.summary_error = image.overlaps_error(v.summary_address & ~64'd31, (v.summary_address & ~64'd31) + 32, 1'b0);
      summary = image.read_byte(v.summary_address);
      v.block_backed = summary[4];
      if (summary[4]) begin
        v.tags = image.read_block(v.block_address);
        v.block_error = image.overlaps_error(v.block_address, v.block_address + 128, 1'b0);
      end else begin
        for (int g = 0; g < 256; g++)
          v.tags[4*g +: 4] = summary[3:0];
      end
      return v;
    endfunction

    function page_record page_state(bit [33:0] page);
      page_record record;
      dram_view_t v;
      if (pages.exists(page))
        return pages[page];
      record = new();
      v = view(page);
      record.untagged = v.untagged && !v.level1_error;
      record.error_all = v.level1_error || (!v.untagged && (v.summary_error || v.block_error));
      record.tags = v.tags;
      if (!v.untagged && !v.block_backed)
        record.expand_fails = image.overlaps_error(v.block_address, v.block_address + 128, 1'b1)
                           || image.overlaps_error(v.summary_address, v.summary_address + 1, 1'b1);
      if (!v.untagged && v.block_backed)
        record.fold_fails = image.overlaps_error(v.summary_address, v.summary_address + 1, 1'b1);
      for (int g = 0; g < 256; g++)
        record.history[g] = 16'd1 << v.tags[4*g +: 4];
      pages[page] = record;
      return record;
    endfunction

    // request at acceptance: the expected answer, with the state updated in page order
    function expectation_t accept(bit [1:0] op, bit [47:0] address, bit [3:0] tag, engine_mode_t mode);
      expectation_t e;
      page_record record;
      bit [3:0] current;
      int granule;
      accepted++;
      e.normal = '{status: STATUS_REQUEST_ERROR, tag: 4'd0, match: 1'b0};
      e.allow_table_error = 1'b0;
      e.allow_disabled = 1'b0;
      e.ordered = 1'b0;
      e.window_set = 1'b0;
      e.page = page_of(address);
      e.seq = 0;
      // Status 2 is decided first, in every state of the engine (Interface, Requests and responses)
      if (address[47:46] != 2'b00 || op > OP_SET)
        return e;
      if (mode == MODE_DISABLED) begin
        e.normal = '{status: STATUS_UNTAGGED, tag: 4'd0, match: 1'b1};
        return e;
      end
      record = page_state(e.page);
      e.ordered = 1'b1;
      e.seq = record.next_seq;
      record.next_seq++;
      if (mode == MODE_WINDOW) begin
        e.allow_disabled = 1'b1;
        e.window_set = (op == OP_SET);
      end
      if (record.error_all) begin
        e.normal = '{status: STATUS_TABLE_ERROR, tag: 4'd0, match: 1'b0};
        return e;
      end
      if (record.untagged) begin
        e.normal = '{status: STATUS_UNTAGGED, tag: 4'd0, match: 1'b1};
        return e;
      end
      granule = int'(address[11:4]);
      current = record.tags[4*granule +: 4];
      // requests that join a failing expand or fold are answered with a table error
      e.allow_table_error = record.expand_fails || (record.fold_fails && op == OP_CHECK);
      if (op == OP_SET && record.expand_fails && tag != current) begin
        // every expand of this page fails, so the page stays uniform
        e.normal = '{status: STATUS_TABLE_ERROR, tag: 4'd0, match: 1'b0};
        e.allow_table_error = 1'b0;
        return e;
      end
      e.normal = '{status: STATUS_OK, tag: current, match: current == tag};
      if (op == OP_SET) begin
        record.tags[4*granule +: 4] = tag;
        record.history[granule] |= 16'd1 << tag;
      end
      return e;
    endfunction

    // response check: "" when the answer is allowed
    function string check_response(expectation_t e, answer_t seen);
      page_record record;
      bit allowed;
      answered++;
      allowed = (seen == e.normal)
             || (e.allow_table_error && seen == answer_t'{status: STATUS_TABLE_ERROR, tag: 4'd0, match: 1'b0})
             || (e.allow_disabled && seen == answer_t'{status: STATUS_UNTAGGED, tag: 4'd0, match: 1'b1});
      if (!allowed) begin
        string also;
        also = "";
        if (e.allow_table_error)
          also = {also, " (or a table error)"};
        if (e.allow_disabled)
          also = {also, " (or disabled)"};
        return $sformatf("expected status %0d tag %h match %0d%s, seen status %0d tag %h match %0d",
                         e.normal.status, e.normal.tag, e.normal.match, also, seen.status, seen.tag, seen.match);
      end
      if (e.window_set && seen.status == STATUS_UNTAGGED && e.normal.status != STATUS_UNTAGGED)
        return "a set accepted while the engine was being disabled was dropped; the bench sends only checks there";
      if (!e.ordered || (e.allow_disabled && seen.status == STATUS_UNTAGGED))
        return "";
      if (!pages.exists(e.page))
        return "";
      record = pages[e.page];
      if (record.answered_any && e.seq <= record.last_answered_seq)
        return $sformatf("answered after a younger request to page %h (request %0d after %0d)",
                         e.page, e.seq, record.last_answered_seq);
      record.answered_any = 1'b1;
      record.last_answered_seq = e.seq;
      return "";
    endfunction

    // every engine write since the last check must belong to a page the engine was asked about
    function string check_written_pages();
      longint unsigned address;
      longint unsigned offset;
      bit [33:0] page;
      bit found;
      foreach (image.written[i]) begin
        address = image.written[i];
        found = 1'b0;
        foreach (region_of_base[base]) begin
          if (address >= base && address < base + REGION_SPAN) begin
            offset = address - base;
            if (offset >= BLOCK_OFFSET)
              offset = (offset - BLOCK_OFFSET) / 128;
            page = {region_of_base[base], offset[17:0]};
            if (!pages.exists(page))
              return $sformatf("the engine wrote %h (page %h), a page no request touched", address, page);
            found = 1'b1;
          end
        end
        if (!found)
          return $sformatf("the engine wrote %h outside every region of the active table", address);
      end
      image.written.delete();
      return "";
    endfunction

    // after a drain: DRAM holds exactly the model's tags
    function string verify_exact();
      dram_view_t v;
      string message;
      foreach (pages[page]) begin
        if (pages[page].untagged || pages[page].error_all)
          continue;
        v = view(page);
        if (v.untagged)
          return $sformatf("page %h: level-1 entry became invalid", page);
        for (int g = 0; g < 256; g++) begin
          if (v.tags[4*g +: 4] != pages[page].tags[4*g +: 4])
            return $sformatf("page %h granule %0d: DRAM %s holds tag %h, expected %h",
                             page, g, block_or_summary(v.block_backed), v.tags[4*g +: 4],
                             pages[page].tags[4*g +: 4]);
          pages[page].history[g] = 16'd1 << v.tags[4*g +: 4];
        end
      end
      message = check_written_pages();
      return message;
    endfunction

    // after a clk_mc reset: dirty blocks may be lost, so a granule may fall back to any
    // value it held since it was last known to be in DRAM, never to anything else
    function string resync_after_reset();
      dram_view_t v;
      bit [3:0] held;
      foreach (pages[page]) begin
        if (pages[page].untagged || pages[page].error_all)
          continue;
        v = view(page);
        if (v.untagged)
          return $sformatf("page %h: level-1 entry became invalid", page);
        for (int g = 0; g < 256; g++) begin
          held = v.tags[4*g +: 4];
          if (!pages[page].history[g][held])
            return $sformatf("page %h granule %0d: after the reset DRAM %s gives tag %h, which it never held (history %h, last %h)",
                             page, g, block_or_summary(v.block_backed), held,
                             pages[page].history[g], pages[page].tags[4*g +: 4]);
          pages[page].tags[4*g +: 4] = held;
          pages[page].history[g] = 16'd1 << held;
        end
      end
      return check_written_pages();
    endfunction

    // lookups for the generators
    function bit [1023:0] peek_tags(bit [33:0] page);
      page_record record;
      record = page_state(page);
      return record.tags;
    endfunction

    function bit peek_plain(bit [33:0] page);
      page_record record;
      record = page_state(page);
      return !record.untagged && !record.error_all && !record.expand_fails && !record.fold_fails;
    endfunction

    function bit peek_uniform(bit [33:0] page);
      bit [1023:0] tags;
      tags = peek_tags(page);
      for (int g = 1; g < 256; g++)
        if (tags[4*g +: 4] != tags[3:0])
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

endpackage
