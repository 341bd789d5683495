// AXI4 protocol checks on the engine's manager port
`timescale 1ns/1ps

module te_axi_checker #(
  parameter int unsigned MAX_READ_IDS = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         checks_on,
  input  logic [15:0]  attributes_allowed [8],

  input  logic [5:0]   awid,
  input  logic [47:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awlock,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic [3:0]   awqos,
  input  logic         awvalid,
  input  logic         awready,

  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  input  logic         wready,

  input  logic [5:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  input  logic         bready,

  input  logic [5:0]   arid,
  input  logic [47:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arlock,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  input  logic [3:0]   arqos,
  input  logic         arvalid,
  input  logic         arready,

  input  logic [5:0]   rid,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  input  logic         rready
);

  typedef struct packed {
    logic [5:0]  id;
    logic [47:0] address;
    logic [7:0]  length;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic        lock;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  qos;
  } address_beat_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  } data_beat_t;

  address_beat_t ar_now;
  address_beat_t aw_now;
  data_beat_t    w_now;
  address_beat_t ar_held = '0;
  address_beat_t aw_held = '0;
  data_beat_t    w_held = '0;
  bit            ar_waiting = 1'b0;
  bit            aw_waiting = 1'b0;
  bit            w_waiting = 1'b0;
  int unsigned   reset_edges = 0;
  bit            tracking = 1'b0;
  int unsigned   reads_outstanding = 0;
  int unsigned   writes_outstanding = 0;
  int unsigned   edges_without_read = 3;
  int unsigned   edges_without_write = 3;

  int unsigned   reads_open [64];
  int unsigned   writes_open [64];
  int unsigned   responses_due [64];
  int unsigned   read_beats [64];
  int unsigned   read_length [64];
  logic [7:0]    aw_lengths [$];
  logic [5:0]    aw_ids [$];
  logic [47:0]   aw_addresses [$];
  int unsigned   w_beat = 0;
  logic          early_last [$];
  logic [31:0]   early_strobe [$];

  assign ar_now = '{arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
  assign aw_now = '{awid, awaddr, awlen, awsize, awburst, awlock, awcache, awprot, awqos};
  assign w_now = '{wdata, wstrb, wlast};

  initial begin
    foreach (reads_open[i]) begin
      reads_open[i] = 0;
      writes_open[i] = 0;
      responses_due[i] = 0;
      read_beats[i] = 0;
      read_length[i] = 0;
    end
  end

  function automatic void fail(string message);
    tag_model_pkg::bench_fail($sformatf("axi protocol: %s (at %0.1f ns)", message, $realtime));
  endfunction

  function automatic bit attributes_ok(logic [3:0] cache, logic [2:0] prot, logic [3:0] qos, bit is_write);
    foreach (attributes_allowed[i]) begin
      if ((is_write ? attributes_allowed[i][7:4] : attributes_allowed[i][3:0]) == cache
          && attributes_allowed[i][10:8] == prot && attributes_allowed[i][15:12] == qos)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void check_start(address_beat_t beat, bit is_write);
    string channel;
    channel = is_write ? "AW" : "AR";
    if (beat.size != 3'd5)
      fail($sformatf("%s size %0d, expected 5 (32 bytes)", channel, beat.size));
    if (beat.burst != 2'b01)
      fail($sformatf("%s burst %b, expected INCR", channel, beat.burst));
    if (beat.lock != 1'b0)
      fail($sformatf("%s lock set", channel));
    if (beat.length != 8'd0 && beat.length != 8'd3)
      fail($sformatf("%s length %0d, expected 0 or 3", channel, beat.length));
    if ((beat.address % 4096) + 32 * (longint'(beat.length) + 1) - (beat.address % 32) > 4096)
      fail($sformatf("%s burst at %h crosses a 4 KB boundary", channel, beat.address));
    if (beat.address[47:46] != 2'b00)
      fail($sformatf("%s address %h is outside the 46-bit space", channel, beat.address));
    if (!attributes_ok(beat.cache, beat.prot, beat.qos, is_write))
      fail($sformatf("%s attributes cache %h prot %h qos %h are not a configured value (AXI_ATTR %h, earlier %h %h %h)",
                     channel, beat.cache, beat.prot, beat.qos, attributes_allowed[0], attributes_allowed[1],
                     attributes_allowed[2], attributes_allowed[3]));
    if (!is_write && beat.id >= MAX_READ_IDS)
      fail($sformatf("AR ID %0d is not a tracking entry", beat.id));
    if (is_write && beat.id < 6'd32)
      fail($sformatf("AW ID %0d is neither a staging slot (32 to 39) nor an entry write (40 and up)", beat.id));
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;

    // in reset the manager drives no valid, and everything in flight is forgotten
    if (checks_on && reset_edges >= 3) begin
      if (arvalid || awvalid || wvalid)
        fail($sformatf("valid during reset (ar %b aw %b w %b)", arvalid, awvalid, wvalid));
    end
    if (reset_edges >= 3 || !checks_on) begin
      tracking <= 1'b0;
      ar_waiting <= 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
      aw_lengths.delete();
      aw_ids.delete();
      aw_addresses.delete();
      w_beat = 0;
      early_last.delete();
      early_strobe.delete();
      reads_outstanding = 0;
      writes_outstanding = 0;
      edges_without_read = 3;
      edges_without_write = 3;
      foreach (reads_open[i]) begin
        reads_open[i] = 0;
        writes_open[i] = 0;
        responses_due[i] = 0;
        read_beats[i] = 0;
      end
    end else if (rst_n && !tracking) begin
      tracking <= 1'b1;
    end else if (tracking && rst_n) begin

      // payload held while waiting
      if (ar_waiting && (!arvalid || ar_now != ar_held))
        fail($sformatf("AR changed or dropped while waiting for ready (id %0d address %h)", ar_held.id, ar_held.address));
      if (aw_waiting && (!awvalid || aw_now != aw_held))
        fail($sformatf("AW changed or dropped while waiting for ready (id %0d address %h)", aw_held.id, aw_held.address));
      if (w_waiting && (!wvalid || w_now != w_held))
        fail("W changed or dropped while waiting for ready");

      // rready and bready only while a transaction of their kind is outstanding, from its
      // address valid on, and for two cycles after the last one ends
      if (arvalid || reads_outstanding != 0)
        edges_without_read = 0;
      else if (edges_without_read < 3)
        edges_without_read++;
      if (awvalid || wvalid || writes_outstanding != 0)
        edges_without_write = 0;
      else if (edges_without_write < 3)
        edges_without_write++;
      if (rready && edges_without_read > 2)
        fail("rready high with no read outstanding");
      if (bready && edges_without_write > 2)
        fail("bready high with no write outstanding");

      // a new transaction: fields and attributes
      if (arvalid && !ar_waiting)
        check_start(ar_now, 1'b0);
      if (awvalid && !aw_waiting)
        check_start(aw_now, 1'b1);

      // AR
      if (arvalid && arready) begin
        if (reads_open[arid] != 0)
          fail($sformatf("AR ID %0d issued while its previous read is open", arid));
        reads_open[arid]++;
        reads_outstanding++;
        read_length[arid] = arlen;
        read_beats[arid] = 0;
      end

      // AW
      if (awvalid && awready) begin
        if (writes_open[awid] != 0)
          fail($sformatf("AW ID %0d issued while its previous write is open", awid));
        writes_open[awid]++;
        writes_outstanding++;
        aw_lengths.push_back(awlen);
        aw_ids.push_back(awid);
        aw_addresses.push_back(awaddr);
      end

      // W beats may come ahead of their AW, so they queue until the AW that they belong to is seen.
      // Bursts are matched to AWs in order, and wlast marks each burst's last beat.
      if (wvalid && wready) begin
        early_last.push_back(wlast);
        early_strobe.push_back(wstrb);
      end
      while (aw_lengths.size() > 0 && early_last.size() > 0) begin
        if (w_beat == 0 && (early_strobe[0] & ((32'd1 << aw_addresses[0][4:0]) - 32'd1)) != 0)
          fail($sformatf("W strobes %h below the start address %h", early_strobe[0], aw_addresses[0]));
        if (early_last[0] != (w_beat == aw_lengths[0]))
          fail($sformatf("wlast %b on beat %0d of a %0d-beat burst (ID %0d)", early_last[0], w_beat, aw_lengths[0] + 1, aw_ids[0]));
        void'(early_last.pop_front());
        void'(early_strobe.pop_front());
        if (w_beat == aw_lengths[0]) begin
          responses_due[aw_ids[0]]++;
          void'(aw_lengths.pop_front());
          void'(aw_ids.pop_front());
          void'(aw_addresses.pop_front());
          w_beat = 0;
        end else
          w_beat++;
      end

      // responses only for open IDs
      if (rvalid) begin
        if (reads_open[rid] == 0)
          fail($sformatf("R beat for ID %0d with no open read", rid));
        else if (rlast != (read_beats[rid] == read_length[rid]))
          fail($sformatf("rlast %b on beat %0d of ID %0d", rlast, read_beats[rid], rid));
      end
      if (rvalid && rready && reads_open[rid] != 0) begin
        if (rlast) begin
          reads_open[rid]--;
          reads_outstanding--;
          read_beats[rid] = 0;
        end else
          read_beats[rid]++;
      end
      if (bvalid && responses_due[bid] == 0)
        fail($sformatf("B for ID %0d with no completed write", bid));
      if (bvalid && bready && responses_due[bid] != 0) begin
        responses_due[bid]--;
        writes_open[bid]--;
        writes_outstanding--;
      end

      ar_waiting <= arvalid && !arready;
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      ar_held <= ar_now;
      aw_held <= aw_now;
      w_held <= w_now;
    end
  end

endmodule
