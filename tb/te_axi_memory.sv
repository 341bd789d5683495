// AXI4 subordinate over the sparse DRAM image, standing in for the channel queue
`timescale 1ns/1ps

module te_axi_memory
  import tag_model_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         awvalid,
  output logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [5:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [5:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic         arvalid,
  output logic         arready,

  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  // knobs, set by the bench
  int unsigned  ar_ready_percent = 80;
  int unsigned  aw_ready_percent = 80;
  int unsigned  w_ready_percent = 80;
  int unsigned  r_valid_percent = 85;
  int unsigned  b_valid_percent = 85;
  int unsigned  read_latency_min = 4;
  int unsigned  read_latency_max = 30;
  int unsigned  write_latency_min = 20;
  int unsigned  write_latency_max = 120;
  bit           hold_reads = 1'b0;
  longint unsigned held_line = '1;
  bit           youngest_first = 1'b0;
  bit           stall_ar = 1'b0;
  bit           stall_aw = 1'b0;
  longint unsigned w_stall_address = '1;
  longint unsigned hold_b_address = '1;
  int unsigned  w_stall_after = 2;
  bit           write_from_address = 1'b0;

  // observations for the bench
  int unsigned  error_transactions = 0;
  int unsigned  error_responses = 0;
  bit           w_stalled = 1'b0;
  longint unsigned done_reads [$];
  longint unsigned read_requests [$];
  longint unsigned performed_writes [$];

  typedef struct {
    bit [5:0]        id;
    longint unsigned address;
    int unsigned     length;
    int unsigned     beat;
    longint          ready_at;
    bit              error;
    int unsigned     order;
  } read_t;

  typedef struct {
    bit [5:0]        id;
    longint unsigned address;
    int unsigned     length;
    int unsigned     beats;
    bit [255:0]      data [4];
    bit [31:0]       strobe [4];
    bit              complete;
    longint          accepted_at;
    longint          perform_at;
  } write_t;

  typedef struct {
    bit [5:0]        id;
    bit [1:0]        response;
    longint unsigned address;
  } bresp_t;

  read_t            reads [$];
  write_t           writes [$];
  bresp_t           responses [$];
  bit [255:0]       early_data [$];
  bit [31:0]        early_strobe [$];
  longint           cycle = 0;
  int unsigned      read_order = 0;
  logic [1:0]       reset_sync = 2'b00;
  int               r_current = -1;
  int               b_current = -1;
  dram_image        image;
  int unsigned      saved_knobs [$];

  initial begin
    image = dram();
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
  end

  // reset: asserted with the pin, released through two stages like the engine
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_sync <= 2'b00;
    else
      reset_sync <= {reset_sync[0], 1'b1};
  end

  wire in_reset = !reset_sync[1];

  function automatic bit chance(int unsigned percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic void stop(string message);
    tag_model_pkg::bench_fail($sformatf("axi memory: %s (at %0.1f ns)", message, $realtime));
  endfunction

  // write legality and performing
  function automatic void perform(write_t w);
    longint unsigned line_address;
    longint unsigned byte_address;
    bit error;
    int strobes;
    bit [7:0] value;
    line_address = w.address & ~64'd31;
    byte_address = w.address;
    if (w.length == 3) begin
      if (!image.is_allowed_block(w.address))
        stop($sformatf("block write at %h is not a tag block of the active table", w.address));
      for (int b = 0; b < 4; b++)
        if (w.strobe[b] != '1)
          stop($sformatf("block write at %h beat %0d has strobes %h", w.address, b, w.strobe[b]));
      error = image.overlaps_error(w.address, w.address + 128, 1'b1);
      if (!error) begin
        for (int b = 0; b < 4; b++)
          image.write_line(line_address + 32 * longint'(b), w.data[b], w.strobe[b]);
        image.written.push_back(w.address);
      end
    end else if (w.length == 0) begin
      strobes = $countones(w.strobe[0]);
      if (strobes != 1)
        stop($sformatf("summary write at %h has %0d strobe bytes", w.address, strobes));
      byte_address = line_address;
      for (int i = 0; i < 32; i++)
        if (w.strobe[0][i])
          byte_address = line_address + longint'(i);
      value = w.data[0][8 * (byte_address % 32) +: 8];
      if (!image.in_allowed_summary(byte_address))
        stop($sformatf("summary write at %h is not a summary byte of the active table", byte_address));
      if (value[7:5] != 3'b000)
        stop($sformatf("summary byte %h written as %h: bits 7:5 must be zero", byte_address, value));
      error = image.overlaps_error(byte_address, byte_address + 1, 1'b1);
      if (!error) begin
        image.write_line(line_address, w.data[0], w.strobe[0]);
        image.written.push_back(byte_address);
      end
    end else begin
      stop($sformatf("write of %0d beats at %h", w.length + 1, w.address));
    end
    if (error) begin
      error_transactions++;
      error_responses++;
    end
    performed_writes.push_back(w.length == 0 ? byte_address : w.address);
    responses.push_back('{id: w.id, response: error ? 2'b10 : 2'b00, address: w.length == 0 ? byte_address : w.address});
  endfunction

  function automatic bit oldest_of_id_read(int index);
    for (int i = 0; i < index; i++)
      if (reads[i].id == reads[index].id)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit oldest_of_id_write(int index);
    for (int i = 0; i < index; i++)
      if (writes[i].id == writes[index].id)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit oldest_of_id_response(int index);
    for (int i = 0; i < index; i++)
      if (responses[i].id == responses[index].id)
        return 1'b0;
    return 1'b1;
  endfunction

  // Every ready and valid high, and every read and write answered a fixed number of cycles after
  // its address handshake, until restore_timing puts the earlier knobs back
  function automatic void fix_timing(int unsigned latency);
    saved_knobs = '{ar_ready_percent, aw_ready_percent, w_ready_percent, r_valid_percent, b_valid_percent,
                    read_latency_min, read_latency_max, write_latency_min, write_latency_max};
    ar_ready_percent = 100;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    r_valid_percent = 100;
    b_valid_percent = 100;
    read_latency_min = latency;
    read_latency_max = latency;
    write_latency_min = latency;
    write_latency_max = latency;
    write_from_address = 1'b1;
  endfunction

  function automatic void restore_timing();
    ar_ready_percent = saved_knobs[0];
    aw_ready_percent = saved_knobs[1];
    w_ready_percent = saved_knobs[2];
    r_valid_percent = saved_knobs[3];
    b_valid_percent = saved_knobs[4];
    read_latency_min = saved_knobs[5];
    read_latency_max = saved_knobs[6];
    write_latency_min = saved_knobs[7];
    write_latency_max = saved_knobs[8];
    write_from_address = 1'b0;
  endfunction

  function automatic bit idle();
    return reads.size() == 0 && writes.size() == 0 && responses.size() == 0 && early_data.size() == 0;
  endfunction

  always @(posedge clk) begin
    int candidates [$];
    int pick;
    int w_index;
    read_t r;
    write_t w;
    longint unsigned beat_address;
    cycle = cycle + 1;

    if (in_reset) begin
      reads.delete();
      writes.delete();
      responses.delete();
      early_data.delete();
      early_strobe.delete();
      r_current = -1;
      b_current = -1;
      w_stalled = 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
    end else begin

      // AR
      if (arvalid && arready) begin
        r.id = arid;
        r.address = araddr;
        r.length = arlen;
        r.beat = 0;
        r.ready_at = cycle + longint'($urandom_range(read_latency_min, read_latency_max));
        r.error = image.overlaps_error(araddr & ~64'd31, (araddr & ~64'd31) + 32 * (longint'(arlen) + 1), 1'b0);
        r.order = read_order;
        read_order++;
        begin
          string message;
          message = image.check_read(araddr, arlen);
          if (message != "")
            stop(message);
        end
        reads.push_back(r);
        read_requests.push_back(araddr);
      end

      // AW
      if (awvalid && awready) begin
        w.id = awid;
        w.address = awaddr;
        w.length = awlen;
        w.beats = 0;
        w.complete = 1'b0;
        w.accepted_at = cycle;
        w.perform_at = 0;
        foreach (w.data[b]) begin
          w.data[b] = '0;
          w.strobe[b] = '0;
        end
        if (awlen > 3)
          stop($sformatf("write burst of %0d beats", awlen + 1));
        writes.push_back(w);
      end

      // W: data goes to the oldest write still short of beats
      if (wvalid && wready) begin
        w_index = -1;
        foreach (writes[i])
          if (w_index < 0 && !writes[i].complete)
            w_index = i;
        // A beat queues behind earlier early beats, so that beats keep their order
        if (w_index < 0 || early_data.size() > 0) begin
          early_data.push_back(wdata);
          early_strobe.push_back(wstrb);
        end else begin
          writes[w_index].data[writes[w_index].beats] = wdata;
          writes[w_index].strobe[writes[w_index].beats] = wstrb;
          writes[w_index].beats++;
        end
      end
      foreach (writes[i]) begin
        while (!writes[i].complete && writes[i].beats <= writes[i].length && early_data.size() > 0) begin
          writes[i].data[writes[i].beats] = early_data.pop_front();
          writes[i].strobe[writes[i].beats] = early_strobe.pop_front();
          writes[i].beats++;
        end
        if (!writes[i].complete && writes[i].beats == writes[i].length + 1) begin
          writes[i].complete = 1'b1;
          if (write_from_address)
            writes[i].perform_at = writes[i].accepted_at + longint'(write_latency_min);
          else
            writes[i].perform_at = cycle + longint'($urandom_range(write_latency_min, write_latency_max));
        end
      end

      // perform writes: same ID in order, other IDs in any order
      candidates.delete();
      foreach (writes[i])
        if (writes[i].complete && writes[i].perform_at <= cycle && oldest_of_id_write(i))
          candidates.push_back(i);
      if (candidates.size() > 0) begin
        pick = candidates[$urandom_range(0, candidates.size() - 1)];
        w = writes[pick];
        writes.delete(pick);
        perform(w);
      end

      // R: hold the current beat until taken, else choose a ready burst (interleaving IDs)
      if (rvalid && rready) begin
        reads[r_current].beat++;
        if (reads[r_current].beat > reads[r_current].length) begin
          done_reads.push_back(reads[r_current].address);
          reads.delete(r_current);
        end
        r_current = -1;
      end
      if (r_current < 0) begin
        rvalid <= 1'b0;
        candidates.delete();
        if (!hold_reads)
          foreach (reads[i])
            if (reads[i].ready_at <= cycle && oldest_of_id_read(i) && (reads[i].address & ~64'd31) != held_line)
              candidates.push_back(i);
        if (candidates.size() > 0 && chance(r_valid_percent)) begin
          pick = candidates[$urandom_range(0, candidates.size() - 1)];
          if (youngest_first)
            foreach (candidates[c])
              if (reads[candidates[c]].order > reads[pick].order)
                pick = candidates[c];
          r_current = pick;
          beat_address = (reads[pick].address & ~64'd31) + 32 * longint'(reads[pick].beat);
          rvalid <= 1'b1;
          rid <= reads[pick].id;
          rdata <= image.read_line(beat_address);
          rresp <= reads[pick].error ? 2'b10 : 2'b00;
          rlast <= reads[pick].beat == reads[pick].length;
          if (reads[pick].error) begin
            error_responses++;
            if (reads[pick].beat == 0)
              error_transactions++;
          end
        end
      end

      // B
      if (bvalid && bready) begin
        responses.delete(b_current);
        b_current = -1;
      end
      if (b_current < 0) begin
        bvalid <= 1'b0;
        candidates.delete();
        foreach (responses[i])
          if (oldest_of_id_response(i) && responses[i].address != hold_b_address)
            candidates.push_back(i);
        if (candidates.size() > 0 && chance(b_valid_percent)) begin
          pick = candidates[$urandom_range(0, candidates.size() - 1)];
          b_current = pick;
          bvalid <= 1'b1;
          bid <= responses[pick].id;
          bresp <= responses[pick].response;
        end
      end

      // address and data ready, with a half-sent burst held where asked
      arready <= !stall_ar && reads.size() < 64 && chance(ar_ready_percent);
      awready <= !stall_aw && writes.size() < 16 && chance(aw_ready_percent);
      w_stalled = 1'b0;
      foreach (writes[i])
        if (!writes[i].complete && writes[i].address == w_stall_address && writes[i].beats >= w_stall_after)
          w_stalled = 1'b1;
      wready <= !w_stalled && chance(w_ready_percent);
    end
  end

endmodule
