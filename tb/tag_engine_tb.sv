// Self-checking top-level testbench of the tag engine
`timescale 1ns/1ps

module tag_engine_tb;
  import tag_model_pkg::*;

  // register offsets
  localparam bit [11:0] REG_CTRL = 12'h000;
  localparam bit [11:0] REG_STATUS = 12'h004;
  localparam bit [11:0] REG_L1BASE_LO = 12'h008;
  localparam bit [11:0] REG_L1BASE_HI = 12'h00c;
  localparam bit [11:0] REG_AXI_ATTR = 12'h010;
  localparam bit [11:0] REG_ERRORS = 12'h014;
  localparam bit [11:0] REG_ID = 12'h018;
  localparam bit [15:0] ATTR_DEFAULT = 16'h0033;

  // tables and regions
  localparam longint unsigned TABLE_X = 64'h0000_4000_0000;
  localparam longint unsigned TABLE_Y = 64'h0000_4008_0000;
  localparam int unsigned R_A = 1;
  localparam int unsigned R_B = 2;
  localparam int unsigned R_C = 3;
  localparam int unsigned R_UNTAGGED = 4;
  localparam int unsigned R_D = 5;
  localparam int unsigned R_EMPTY = 7;
  localparam int unsigned R_ERROR = 12;
  localparam int unsigned R_ALIAS = 'h201;

  // power windows are the same length in every run that prints them
  localparam int unsigned WINDOW_CYCLES = 8000;

  // tracking entries as built
  localparam int BUILT_ENTRIES = 8;

  // run control
  string        test_name = "workload";
  real          mc_period = 1.0;
  real          hclk_period = 2.5;
  real          hclk_stretch = 1.0;
  longint       cycle = 0;
  longint       run_limit = 250000;

  // clocks and resets
  logic clk_mc = 1'b0;
  logic hclk = 1'b0;
  logic rst_mc_n = 1'b0;
  logic hresetn = 1'b0;

  // request and response links
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [1:0]   req_op = '0;
  logic [47:0]  req_addr = '0;
  logic [3:0]   req_tag = '0;
  logic [7:0]   req_id = '0;
  logic         rsp_valid;
  logic         rsp_ready = 1'b0;
  logic [7:0]   rsp_id;
  logic [3:0]   rsp_tag;
  logic         rsp_match;
  logic [1:0]   rsp_status;

  // AXI
  logic [5:0]   axi_awid;
  logic [47:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awlock;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic [3:0]   axi_awqos;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_arid;
  logic [47:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arlock;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic [3:0]   axi_arqos;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // AHB and scan
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  // design under test
  tag_engine dut (
    .clk_mc        (clk_mc),
    .rst_mc_n      (rst_mc_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_op        (req_op),
    .req_addr      (req_addr),
    .req_tag       (req_tag),
    .req_id        (req_id),
    .rsp_valid     (rsp_valid),
    .rsp_ready     (rsp_ready),
    .rsp_id        (rsp_id),
    .rsp_tag       (rsp_tag),
    .rsp_match     (rsp_match),
    .rsp_status    (rsp_status),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awlock    (axi_awlock),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awqos     (axi_awqos),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arlock    (axi_arlock),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_arqos     (axi_arqos),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // channel queue
  te_axi_memory u_memory (
    .clk     (clk_mc),
    .rst_n   (rst_mc_n),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  // protocol checkers
  logic [15:0] attributes_allowed [8];
  bit          axi_checks_on = 1'b0;

  te_axi_checker u_axi_checker (
    .clk                (clk_mc),
    .rst_n              (rst_mc_n),
    .checks_on          (axi_checks_on),
    .attributes_allowed (attributes_allowed),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .awsize  (axi_awsize),
    .awburst (axi_awburst),
    .awlock  (axi_awlock),
    .awcache (axi_awcache),
    .awprot  (axi_awprot),
    .awqos   (axi_awqos),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arlock  (axi_arlock),
    .arcache (axi_arcache),
    .arprot  (axi_arprot),
    .arqos   (axi_arqos),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .rid     (axi_rid),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready)
  );

  te_ahb_checker u_ahb_checker (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .checks_on (1'b1),
    .hsel      (ahb_hsel),
    .htrans    (ahb_htrans),
    .hready    (ahb_hready),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // ---------------------------------------------------------------------------
  // reference model and scoreboard

  typedef struct {
    bit [1:0]  op;
    bit [47:0] address;
    bit [3:0]  tag;
    int        gap;
    bit        measure;
  } request_t;

  typedef struct {
    request_t     request;
    expectation_t expected;
    longint       accepted_at;
  } flight_t;

  dram_image     image;
  tag_model      model;
  engine_mode_t  mode = MODE_ENABLED;

  request_t      requests [$];
  flight_t       flights [256];
  bit            flight_valid [256];
  bit            id_busy [256];
  int            in_flight = 0;
  bit [7:0]      next_id = '0;
  bit            staged = 1'b0;
  request_t      staged_request;
  int            staged_wait = 0;
  request_t      offered;

  // statistics
  int unsigned   accepted_total = 0;
  int unsigned   answered_total = 0;
  int unsigned   dropped_by_reset = 0;
  longint        last_response_cycle = 0;
  int            worst_hit_latency = -1;
  bit            hit_latency_printed = 1'b0;
  int unsigned   hit_requests = 0;
  bit            measure_rate = 1'b0;
  int unsigned   stream_length = 0;
  int unsigned   stream_count = 0;
  longint        stream_first = -1;
  longint        stream_last = -1;
  int unsigned   window_accepted = 0;
  bit            window_open = 1'b0;

  // reset and sweep tracking
  int unsigned   mc_reset_edges = 0;
  longint        mc_release_edges = 0;
  bit            mc_judge = 1'b0;
  bit            mc_sweep = 1'b0;
  longint        mc_ready_rise = -1;
  longint        first_accept_after_reset = -1;

  // response link policy
  int unsigned   rsp_ready_percent = 100;
  int unsigned   rsp_low_cycles = 0;
  bit            rsp_held_valid = 1'b0;
  logic [14:0]   rsp_held = '0;

  // watches
  bit            hit_phase_active = 1'b0;
  bit            idle_watch = 1'b0;
  bit            drained_watch = 1'b0;
  logic [484:0]  idle_snapshot = '0;
  logic [33:0]   idle_ahb_snapshot = '0;

  initial begin
    image = dram();
    model = new(image);
    foreach (flight_valid[i]) begin
      flight_valid[i] = 1'b0;
      id_busy[i] = 1'b0;
    end
    foreach (attributes_allowed[i])
      attributes_allowed[i] = ATTR_DEFAULT;
  end

  function automatic void fail(string message);
    bench_fail($sformatf("%s (test %s, cycle %0d, %0.1f ns)", message, test_name, cycle, $realtime));
  endfunction

  function automatic string choose(bit condition, string if_true, string if_false);
    string picked;
    picked = condition ? if_true : if_false;
    return picked;
  endfunction

  function automatic string describe(request_t r);
    string op_name;
    case (r.op)
      OP_CHECK: op_name = "check";
      OP_SET: op_name = "set";
      default: op_name = $sformatf("op%0d", r.op);
    endcase
    return $sformatf("%s %h tag %h", op_name, r.address, r.tag);
  endfunction

  function automatic bit take_id(output bit [7:0] id);
    for (int i = 0; i < 256; i++) begin
      id = next_id + 8'(i);
      if (!id_busy[id]) begin
        id_busy[id] = 1'b1;
        next_id = id + 8'd1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void accept_offered();
    flight_t f;
    f.request = offered;
    f.expected = model.accept(offered.op, offered.address, offered.tag, mode);
    f.accepted_at = cycle;
    if (f.expected.window_set)
      fail("bench sent a set while the engine was being disabled");
    flights[req_id] = f;
    flight_valid[req_id] = 1'b1;
    in_flight++;
    accepted_total++;
    if (window_open)
      window_accepted++;
    if (first_accept_after_reset < 0)
      first_accept_after_reset = cycle;
    if (offered.measure && measure_rate) begin
      if (stream_count == 0)
        stream_first = cycle;
      stream_count++;
      if (stream_count == stream_length)
        stream_last = cycle;
    end
  endfunction

  function automatic void take_response();
    flight_t f;
    answer_t seen;
    string message;
    int latency;
    if (!flight_valid[rsp_id])
      fail($sformatf("response with id %0d, which is not in flight (status %0d tag %h)", rsp_id, rsp_status, rsp_tag));
    f = flights[rsp_id];
    seen = '{status: rsp_status, tag: rsp_tag, match: rsp_match};
    message = model.check_response(f.expected, seen);
    if (message != "")
      fail($sformatf("id %0d, %s, accepted at cycle %0d: %s", rsp_id, describe(f.request), f.accepted_at, message));
    // latency counts to the edge that launches the response; with rsp_ready held high it is taken one edge later
    if (f.request.measure) begin
      latency = int'(cycle - 1 - f.accepted_at);
      hit_requests++;
      if (latency > worst_hit_latency)
        worst_hit_latency = latency;
      if (latency > 4)
        fail($sformatf("summary hit id %0d (%s) answered %0d cycles after its handshake, more than 4",
                       rsp_id, describe(f.request), latency));
    end
    flight_valid[rsp_id] = 1'b0;
    id_busy[rsp_id] = 1'b0;
    in_flight--;
    answered_total++;
    last_response_cycle = cycle;
  endfunction

  function automatic void drop_in_flight();
    for (int i = 0; i < 256; i++) begin
      if (flight_valid[i]) begin
        flight_valid[i] = 1'b0;
        id_busy[i] = 1'b0;
        dropped_by_reset++;
      end
    end
    in_flight = 0;
  endfunction

  function automatic logic [484:0] mc_outputs();
    return {req_ready, rsp_valid, rsp_id, rsp_tag, rsp_match, rsp_status,
            axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awlock, axi_awcache, axi_awprot,
            axi_awqos, axi_awvalid, axi_wdata, axi_wstrb, axi_wlast, axi_wvalid, axi_bready,
            axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arlock, axi_arcache, axi_arprot,
            axi_arqos, axi_arvalid, axi_rready, scan_out};
  endfunction

  // clk_mc side of the bench: reset watch, response monitor, request driver
  always @(posedge clk_mc) begin
    bit [7:0] id;
    if (!rst_mc_n) begin
      mc_reset_edges++;
      mc_release_edges = 0;
    end else begin
      mc_reset_edges = 0;
      mc_release_edges++;
    end

    // reset has acted: nothing may be accepted or presented until the sweep ends
    if (mc_reset_edges >= 4) begin
      if (!mc_judge || !mc_sweep) begin
        drop_in_flight();
        rsp_held_valid = 1'b0;
      end
      mc_judge = 1'b1;
      mc_sweep = 1'b1;
      first_accept_after_reset = -1;
      axi_checks_on = 1'b1;
    end
    if (mc_judge && mc_sweep) begin
      if (req_ready && mc_reset_edges >= 4)
        fail("req_ready high while clk_mc is in reset");
      if (req_ready && mc_reset_edges == 0) begin
        if (mc_release_edges < 256)
          fail($sformatf("req_ready rose %0d cycles after rst_mc_n was released, before a 256-cycle sweep", mc_release_edges));
        mc_sweep = 1'b0;
        mc_ready_rise = cycle;
      end
      if (rsp_valid && mc_reset_edges >= 4)
        fail("rsp_valid high while clk_mc is in reset");
      if (rsp_valid && mc_reset_edges == 0 && mc_sweep)
        fail("rsp_valid high during the sweep after a reset");
      if ((axi_arvalid || axi_awvalid || axi_wvalid) && mc_sweep && mc_reset_edges >= 4)
        fail("AXI valid while clk_mc is in reset");
      if ((axi_arvalid || axi_awvalid || axi_wvalid) && mc_sweep && mc_reset_edges == 0)
        fail("AXI valid during the sweep after a reset");
      if ((axi_rready || axi_bready) && mc_reset_edges >= 4)
        fail($sformatf("AXI rready %b bready %b while clk_mc is in reset", axi_rready, axi_bready));
      if ((axi_rready || axi_bready) && mc_sweep && mc_reset_edges == 0)
        fail($sformatf("AXI rready %b bready %b during the sweep after a reset", axi_rready, axi_bready));
    end

    // responses
    if (mc_judge && !mc_sweep && mc_reset_edges < 4) begin
      if (rsp_held_valid && rst_mc_n && (!rsp_valid || {rsp_id, rsp_tag, rsp_match, rsp_status} != rsp_held))
        fail($sformatf("response id %0d changed or dropped while rsp_ready was low", rsp_held[14:7]));
      if (rsp_valid && rsp_ready)
        take_response();
      rsp_held_valid = rsp_valid && !rsp_ready;
      rsp_held = {rsp_id, rsp_tag, rsp_match, rsp_status};
      if (in_flight > 0 && cycle - last_response_cycle > 30000)
        fail($sformatf("no response for 30000 cycles with %0d requests in flight", in_flight));
    end else if (in_flight == 0)
      last_response_cycle = cycle;

    // watches
    if (hit_phase_active && (axi_arvalid || axi_awvalid))
      fail($sformatf("AXI %s at %h during a hit phase: a warmed page missed",
                     choose(axi_arvalid, "read", "write"), axi_arvalid ? axi_araddr : axi_awaddr));
    if (idle_watch && mc_outputs() != idle_snapshot)
      fail($sformatf("an output moved during the idle window (changed bits %h)", mc_outputs() ^ idle_snapshot));
    if (drained_watch && (axi_arvalid || axi_awvalid || axi_wvalid))
      fail($sformatf("AXI valid (ar %b aw %b w %b) after STATUS showed the engine drained", axi_arvalid, axi_awvalid,
                     axi_wvalid));

    // request driver
    if (mc_judge && req_valid && req_ready)
      accept_offered();
    if (!req_valid || req_ready) begin
      req_valid <= 1'b0;
      if (!staged && requests.size() > 0) begin
        staged_request = requests.pop_front();
        staged_wait = staged_request.gap;
        staged = 1'b1;
      end
      if (staged) begin
        if (staged_wait > 0)
          staged_wait--;
        else if (take_id(id)) begin
          offered = staged_request;
          staged = 1'b0;
          req_valid <= 1'b1;
          req_op <= staged_request.op;
          req_addr <= staged_request.address;
          req_tag <= staged_request.tag;
          req_id <= id;
        end
      end
    end

    // response ready
    if (rsp_low_cycles > 0) begin
      rsp_ready <= 1'b0;
      rsp_low_cycles--;
    end else
      rsp_ready <= $urandom_range(0, 99) < rsp_ready_percent;
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite manager

  typedef struct {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0]  size;
  } ahb_command_t;

  ahb_command_t ahb_commands [$];
  bit [31:0]    ahb_read_data [int];
  bit           ahb_error [int];
  int           ahb_posted = 0;
  int           ahb_started = 0;
  int           ahb_done = 0;
  bit           a_valid = 1'b0;
  bit           d_valid = 1'b0;
  ahb_command_t a_command;
  int           a_index = 0;
  int           d_index = 0;

  always @(posedge hclk) begin
    // the first address phase goes out at the first edge that sees hresetn high
    if (!hresetn) begin
      a_valid = 1'b0;
      d_valid = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else if (ahb_hready) begin
      if (d_valid) begin
        ahb_read_data[d_index] = ahb_hrdata;
        ahb_error[d_index] = ahb_hresp;
        ahb_done++;
      end
      d_valid = a_valid;
      d_index = a_index;
      if (a_valid && a_command.write)
        ahb_hwdata <= a_command.data;
      if (ahb_commands.size() > 0) begin
        a_command = ahb_commands.pop_front();
        a_index = ahb_started;
        ahb_started++;
        a_valid = 1'b1;
        ahb_hsel <= 1'b1;
        ahb_htrans <= 2'b10;
        ahb_haddr <= a_command.address;
        ahb_hwrite <= a_command.write;
        ahb_hsize <= a_command.size;
      end else begin
        a_valid = 1'b0;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end
    if (idle_watch && {ahb_hreadyout, ahb_hresp, ahb_hrdata} != idle_ahb_snapshot)
      fail("an AHB output moved during the idle window");
  end

  function automatic int ahb_post(bit write, bit [11:0] address, bit [31:0] data, bit [2:0] size = 3'd2);
    ahb_command_t command;
    command.write = write;
    command.address = address;
    command.data = data;
    command.size = size;
    ahb_commands.push_back(command);
    ahb_posted++;
    return ahb_posted - 1;
  endfunction

  task automatic ahb_wait(int index, output bit [31:0] data, output bit error);
    int waited;
    waited = 0;
    while (ahb_done <= index) begin
      @(posedge hclk);
      waited++;
      if (waited > 2000)
        fail($sformatf("AHB transfer %0d never completed", index));
    end
    data = ahb_read_data[index];
    error = ahb_error[index];
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, bit expect_error = 1'b0, bit [2:0] size = 3'd2);
    bit [31:0] unused;
    bit error;
    ahb_wait(ahb_post(1'b1, address, data, size), unused, error);
    if (error != expect_error)
      fail($sformatf("AHB write of %h to %h: %s response, expected %s", data, address,
                     choose(error, "ERROR", "OKAY"), choose(expect_error, "ERROR", "OKAY")));
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, input bit expect_error = 1'b0, input bit [2:0] size = 3'd2);
    bit error;
    ahb_wait(ahb_post(1'b0, address, 32'd0, size), data, error);
    if (error != expect_error)
      fail($sformatf("AHB read of %h: %s response, expected %s", address,
                     choose(error, "ERROR", "OKAY"), choose(expect_error, "ERROR", "OKAY")));
  endtask

  task automatic ahb_expect(bit [11:0] address, bit [31:0] value, string what);
    bit [31:0] data;
    ahb_read(address, data);
    if (data != value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
  endtask

  task automatic wait_ahb_idle();
    while (ahb_commands.size() > 0 || a_valid || d_valid)
      @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // utility tasks

  task automatic cycles(int count);
    repeat (count) @(posedge clk_mc);
  endtask

  function automatic bit [33:0] page_number(int unsigned region, int unsigned page_index);
    return {region[15:0], page_index[17:0]};
  endfunction

  function automatic bit [47:0] address_of(bit [33:0] page, int unsigned granule);
    bit [47:0] address;
    address = '0;
    address[45:12] = page;
    address[11:4] = granule[7:0];
    address[3:0] = 4'($urandom_range(0, 15));
    return address;
  endfunction

  function automatic void send(bit [1:0] op, bit [47:0] address, bit [3:0] tag, int gap = 0, bit measure = 1'b0);
    request_t r;
    r.op = op;
    r.address = address;
    r.tag = tag;
    r.gap = gap;
    r.measure = measure;
    requests.push_back(r);
  endfunction

  function automatic void check(bit [33:0] page, int unsigned granule, int gap = 0);
    send(OP_CHECK, address_of(page, granule), 4'($urandom_range(0, 15)), gap);
  endfunction

  function automatic void set(bit [33:0] page, int unsigned granule, bit [3:0] tag, int gap = 0);
    send(OP_SET, address_of(page, granule), tag, gap);
  endfunction

  function automatic void check_page(bit [33:0] page);
    for (int g = 0; g < 256; g++)
      check(page, g);
  endfunction

  function automatic bit [3:0] other_tag(bit [3:0] tag);
    return tag ^ 4'($urandom_range(1, 15));
  endfunction

  task automatic wait_answered(int limit = 40000);
    int waited;
    waited = 0;
    while (requests.size() > 0 || staged || req_valid || in_flight > 0) begin
      @(posedge clk_mc);
      waited++;
      if (waited > limit)
        fail($sformatf("%0d requests still unanswered and %0d unsent after %0d cycles", in_flight,
                       requests.size(), limit));
    end
  endtask

  // wait until the memory has completed a read of, or performed a write to, an address
  task automatic wait_memory(bit is_write, longint unsigned address, int limit, output bit found);
    int seen;
    int waited;
    seen = is_write ? u_memory.performed_writes.size() : u_memory.done_reads.size();
    found = 1'b0;
    waited = 0;
    while (!found && waited < limit) begin
      @(posedge clk_mc);
      waited++;
      while (seen < (is_write ? u_memory.performed_writes.size() : u_memory.done_reads.size())) begin
        if (((is_write ? u_memory.performed_writes[seen] : u_memory.done_reads[seen]) & ~64'd31) == (address & ~64'd31))
          found = 1'b1;
        seen++;
      end
    end
  endtask

  // STATUS.drained may rise only after every AXI transaction has had its response
  function automatic void expect_axi_closed(string when);
    if (!u_memory.idle())
      fail($sformatf("STATUS showed drained %s with %0d reads, %0d writes and %0d write responses open", when,
                     u_memory.reads.size(), u_memory.writes.size(), u_memory.responses.size()));
  endfunction

  task automatic settle_attributes();
    foreach (attributes_allowed[i])
      attributes_allowed[i] = attributes_allowed[0];
  endtask

  task automatic wait_quiet(int settle = 64);
    int still;
    wait_answered();
    still = 0;
    while (still < settle) begin
      @(posedge clk_mc);
      if (u_memory.idle() && !axi_arvalid && !axi_awvalid && !axi_wvalid)
        still++;
      else
        still = 0;
    end
    settle_attributes();
  endtask

  function automatic void note_attributes(bit [15:0] value);
    for (int i = 7; i > 0; i--)
      attributes_allowed[i] = attributes_allowed[i - 1];
    attributes_allowed[0] = value;
  endfunction

  task automatic write_attributes(bit [15:0] value);
    note_attributes(value);
    ahb_write(REG_AXI_ATTR, {16'd0, value});
  endtask

  function automatic bit [15:0] random_attributes();
    bit [15:0] value;
    value = 16'($urandom());
    value[11] = 1'b0;
    return value;
  endfunction

  task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit, string what);
    bit [31:0] data;
    for (int i = 0; i < limit; i++) begin
      ahb_read(REG_STATUS, data);
      if ((data & mask) == value)
        return;
      repeat (8) @(posedge hclk);
    end
    fail($sformatf("STATUS never showed %s (last %h)", what, data));
  endtask

  // ---------------------------------------------------------------------------
  // DRAM tables

  function automatic longint unsigned region_base(int unsigned k);
    return 64'h10_0000_0000 + longint'(k) * 64'h0400_0000;
  endfunction

  function automatic void write_level1(longint unsigned table_base, int unsigned region, longint unsigned base, bit valid);
    bit [63:0] entry;
    entry = {$urandom(), $urandom()};
    entry[45:20] = base[45:20];
    entry[0] = valid;
    image.write_qword(table_base + 8 * longint'(region), entry);
  endfunction

  function automatic void map(longint unsigned table_base, int unsigned region, longint unsigned base);
    write_level1(table_base, region, base, 1'b1);
    image.allow_region(base);
    model.map_region(region[15:0], base);
  endfunction

  function automatic void build_table_x();
    image.allow_table(TABLE_X);
    model.set_base(TABLE_X);
    map(TABLE_X, R_A, region_base(0));
    map(TABLE_X, R_B, region_base(1));
    map(TABLE_X, R_C, region_base(2));
    map(TABLE_X, R_D, region_base(3));
    map(TABLE_X, R_ALIAS, region_base(4));
    map(TABLE_X, R_ERROR, region_base(5));
    write_level1(TABLE_X, R_UNTAGGED, region_base(7), 1'b0);
  endfunction

  function automatic longint unsigned base_of(bit [33:0] page);
    bit [63:0] entry;
    entry = image.read_qword(model.level1_base + 8 * longint'(page[33:18]));
    return longint'(entry[45:20]) << 20;
  endfunction

  function automatic longint unsigned summary_address(bit [33:0] page);
    return base_of(page) + longint'(page[17:0]);
  endfunction

  function automatic longint unsigned block_address(bit [33:0] page);
    return base_of(page) + BLOCK_OFFSET + 128 * longint'(page[17:0]);
  endfunction

  function automatic void poke_uniform(bit [33:0] page, bit [3:0] tag);
    image.write_byte(summary_address(page), {3'($urandom()), 1'b0, tag});
  endfunction

  function automatic void poke_block(bit [33:0] page, bit [1023:0] block);
    image.write_byte(summary_address(page), {3'($urandom()), 1'b1, 4'($urandom())});
    image.write_block(block_address(page), block);
  endfunction

  // uniform pages of one summary set push a page's summary out without touching its block slot
  function automatic void push_summary_out(bit [33:0] page);
    bit [33:0] filler;
    for (int j = 1; j <= 6; j++) begin
      filler = page + 34'(j * 'h200);
      poke_uniform(filler, 4'($urandom()));
      check(filler, 0);
    end
  endfunction

  function automatic bit [1023:0] nearly_uniform(bit [3:0] tag, int unsigned odd_granule, bit [3:0] odd_tag);
    bit [1023:0] block;
    for (int g = 0; g < 256; g++)
      block[4*g +: 4] = tag;
    block[4*odd_granule +: 4] = odd_tag;
    return block;
  endfunction

  function automatic bit row_uniform_without(bit [1023:0] tags, int unsigned row_start, int unsigned skipped);
    int unsigned reference;
    reference = (skipped == row_start) ? row_start + 1 : row_start;
    for (int g = row_start; g < row_start + 64; g++)
      if (g != skipped && tags[4*g +: 4] != tags[4*reference +: 4])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit block_backed_in_dram(bit [33:0] page);
    dram_view_t v;
    v = model.view(page);
    return v.block_backed;
  endfunction

  // once a fold has finished, DRAM holds the page as a uniform summary byte
  function automatic void expect_folded(bit [33:0] page, bit [3:0] tag, string what);
    bit [7:0] summary;
    summary = image.read_byte(summary_address(page));
    if (summary[4] || summary[3:0] != tag)
      fail($sformatf("%s: page %h has summary byte %h in DRAM, expected uniform tag %h from its fold", what, page,
                     summary, tag));
  endfunction

  function automatic bit [1023:0] random_block();
    bit [1023:0] block;
    for (int w = 0; w < 32; w++)
      block[32*w +: 32] = $urandom();
    return block;
  endfunction

  // ---------------------------------------------------------------------------
  // bring-up and configuration

  task automatic release_mc_reset();
    #(mc_period * (0.1 + 0.8 * $urandom_range(0, 99) / 100.0));
    rst_mc_n = 1'b1;
  endtask

  task automatic assert_mc_reset();
    #(mc_period * (0.1 + 0.8 * $urandom_range(0, 99) / 100.0));
    rst_mc_n = 1'b0;
  endtask

  task automatic release_ahb_reset();
    @(posedge hclk);
    #(hclk_period * 0.1);
    hresetn = 1'b1;
  endtask

  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    while (mc_sweep || !mc_judge) begin
      @(posedge clk_mc);
      waited++;
      if (waited > 4000)
        fail($sformatf("req_ready never rose after %s", what));
    end
  endtask

  task automatic bring_up();
    repeat (12) @(posedge clk_mc);
    release_ahb_reset();
    repeat (3) @(posedge clk_mc);
    release_mc_reset();
    wait_ready("the first reset");
    ahb_expect(REG_ID, 32'h5445_0001, "ID");
    ahb_expect(REG_CTRL, 32'd0, "CTRL after reset");
    ahb_expect(REG_AXI_ATTR, {16'd0, ATTR_DEFAULT}, "AXI_ATTR after reset");
    ahb_expect(REG_L1BASE_LO, 32'd0, "L1BASE_LO after reset");
    ahb_expect(REG_L1BASE_HI, 32'd0, "L1BASE_HI after reset");
    ahb_expect(REG_ERRORS, 32'd0, "ERRORS after reset");
    wait_status(32'h3, 32'h1, 200, "drained after reset");
    drained_watch = 1'b1;
    mode = MODE_DISABLED;
  endtask

  task automatic configure(longint unsigned table_base, bit [15:0] attributes);
    bit [31:0] low;
    low = {table_base[31:19], 19'h7_ffff};
    ahb_write(REG_L1BASE_LO, low);
    ahb_write(REG_L1BASE_HI, {18'd0, table_base[45:32]});
    ahb_expect(REG_L1BASE_LO, {table_base[31:19], 19'd0}, "L1BASE_LO read back");
    ahb_expect(REG_L1BASE_HI, {18'd0, table_base[45:32]}, "L1BASE_HI read back");
    write_attributes(attributes);
    ahb_expect(REG_AXI_ATTR, {16'd0, attributes}, "AXI_ATTR read back");
  endtask

  task automatic enable_engine();
    drained_watch = 1'b0;
    ahb_write(REG_CTRL, 32'd1);
    wait_status(32'h2, 32'h2, 400, "active after enable");
    mode = MODE_ENABLED;
  endtask

  task automatic start_engine();
    build_table_x();
    configure(TABLE_X, random_attributes());
    enable_engine();
    settle_attributes();
  endtask

  // With busy_port, checks stream in throughout the drain and spread the flush's steps apart
  task automatic disable_and_verify(string when, bit busy_port = 1'b0);
    string message;
    wait_answered();
    if (busy_port) begin
      mode = MODE_WINDOW;
      feed_checks_only = 1'b1;
      feeding = 1'b1;
    end
    ahb_write(REG_CTRL, 32'd0);
    wait_status(32'h3, 32'h1, 2000, "drained after disable");
    expect_axi_closed("after a disable");
    drained_watch = 1'b1;
    if (busy_port) begin
      stop_feeding();
      feed_checks_only = 1'b0;
      wait_answered();
    end
    mode = MODE_DISABLED;
    message = model.verify_exact();
    if (message != "")
      fail($sformatf("DRAM check %s: %s", when, message));
    say($sformatf("DRAM consistent %s: %0d pages checked", when, model.pages.num()));
  endtask

  // Leave dirty blocks behind so the disable has to write them back. They sit in the first and
  // last block slots, because the flush that follows a disable visits the slots in turn.
  task automatic finish_run(string when);
    int count;
    bit [5:0] slot;
    count = 0;
    foreach (hit_pages[i]) begin
      slot = hit_pages[i][5:0];
      if (count < 24 && (slot < 6'd12 || slot >= 6'd52) && block_backed_in_dram(hit_pages[i])) begin
        set(hit_pages[i], $urandom_range(0, 255), 4'($urandom()));
        count++;
      end
    end
    disable_and_verify(when);
  endtask

  task automatic flush_one_slot(bit [5:0] slot);
    bit [33:0] page;
    enable_engine();
    page = page_number(R_B, 'h24800 + slot);
    poke_block(page, random_block());
    set(page, $urandom_range(0, 255), 4'($urandom()));
    disable_and_verify($sformatf("after a flush of slot %0d alone", slot), 1'b1);
  endtask

  task automatic release_response(longint unsigned address, int hold_cycles);
    bit found;
    wait_memory(1'b1, address, 20000, found);
    if (!found)
      fail($sformatf("the block at %h was never written back", address));
    cycles(hold_cycles);
    u_memory.hold_b_address = '1;
  endtask

  // The block is cached before its one set, so the set's row is the only entry of the bank 0
  // write buffer when the disable comes. The response to the write-back, the last one of the
  // flush, is held for 600 cycles after the write, far longer than the sweep.
  task automatic flush_held_response(bit [5:0] slot);
    bit [33:0] page;
    bit [1023:0] tags;
    int unsigned granule;
    enable_engine();
    page = page_number(R_B, 'h24900 + slot);
    poke_block(page, random_block());
    check(page, 200);
    wait_quiet(32);
    granule = $urandom_range(0, 63);
    tags = model.peek_tags(page);
    set(page, granule, other_tag(tags[4*granule +: 4]));
    wait_answered();
    u_memory.hold_b_address = block_address(page);
    fork
      release_response(block_address(page), 600);
    join_none
    disable_and_verify($sformatf("after a flush of slot %0d with its write response held", slot));
  endtask

  task automatic expect_disabled_answers(int count);
    for (int i = 0; i < count; i++)
      send(1'($urandom()), address_of(page_number(R_A, $urandom_range(0, 4095)), $urandom_range(0, 255)), 4'($urandom()));
    wait_answered();
  endtask

  // ---------------------------------------------------------------------------
  // page sets and the workload mix

  bit [33:0]  hot_pages [$];
  bit [33:0]  hit_pages [$];
  bit [33:0]  hit_uniform [$];
  bit         feeding = 1'b0;
  bit         feed_checks_only = 1'b0;
  int         feed_gap_mean = 0;

  function automatic void choose_hot_pages(int count);
    int unsigned regions [4] = '{R_A, R_B, R_C, R_ALIAS};
    hot_pages.delete();
    for (int i = 0; i < count; i++)
      hot_pages.push_back(page_number(regions[$urandom_range(0, 3)], $urandom_range(0, 'h1fff)));
  endfunction

  // 256 pages in distinct summary sets; block-backed ones only where their block slot is free
  function automatic void choose_hit_pages();
    bit slot_used [64];
    bit [33:0] page;
    dram_view_t v;
    foreach (slot_used[s])
      slot_used[s] = 1'b0;
    hit_pages.delete();
    hit_uniform.delete();
    for (int i = 0; i < 256; i++) begin
      page = page_number(R_B, 'h30000 + i);
      if (!model.peek_plain(page))
        continue;
      v = model.view(page);
      if (!v.block_backed) begin
        hit_pages.push_back(page);
        hit_uniform.push_back(page);
      end else if (!slot_used[page[5:0]]) begin
        slot_used[page[5:0]] = 1'b1;
        hit_pages.push_back(page);
      end
    end
  endfunction

  function automatic bit [33:0] cold_page();
    int unsigned pick;
    pick = $urandom_range(0, 99);
    if (pick < 2)
      return page_number(R_UNTAGGED, $urandom_range(0, 'h3ffff));
    if (pick < 4)
      return page_number(R_EMPTY, $urandom_range(0, 'h3ffff));
    case ($urandom_range(0, 4))
      0: return page_number(R_A, $urandom_range(0, 'hffff));
      1: return page_number(R_B, $urandom_range(0, 'hffff));
      2: return page_number(R_C, $urandom_range(0, 'hffff));
      3: return page_number(R_D, $urandom_range(0, 'hffff));
      default: return page_number(R_ALIAS, $urandom_range(0, 'hffff));
    endcase
  endfunction

  function automatic request_t workload_request(bit checks_only);
    request_t r;
    bit [33:0] page;
    bit [1023:0] tags;
    int unsigned counts [16];
    int unsigned majority;
    int unsigned deviants [$];
    int unsigned granule;
    int unsigned roll;
    r.gap = 0;
    r.measure = 1'b0;
    roll = $urandom_range(0, 999);
    if (!checks_only && roll < 4) begin
      r.address = 48'({$urandom(), $urandom()});
      r.address[47:46] = 2'($urandom_range(1, 3));
      r.op = 2'($urandom_range(0, 1));
      r.tag = 4'($urandom());
      return r;
    end
    page = ($urandom_range(0, 99) < 80 && hot_pages.size() > 0) ? hot_pages[$urandom_range(0, hot_pages.size() - 1)] : cold_page();
    granule = $urandom_range(0, 255);
    r.address = address_of(page, granule);
    r.tag = 4'($urandom());
    if (!checks_only && roll < 8) begin
      r.op = 2'($urandom_range(2, 3));
      return r;
    end
    tags = model.peek_tags(page);
    if (checks_only || $urandom_range(0, 99) >= 55) begin
      r.op = OP_CHECK;
      if ($urandom_range(0, 1) == 0)
        r.tag = tags[4*granule +: 4];
      return r;
    end
    r.op = OP_SET;
    foreach (counts[t])
      counts[t] = 0;
    for (int g = 0; g < 256; g++)
      counts[tags[4*g +: 4]]++;
    majority = 0;
    for (int t = 1; t < 16; t++)
      if (counts[t] > counts[majority])
        majority = t;
    if (counts[majority] == 256) begin
      // uniform: keep the value or break it
      r.tag = ($urandom_range(0, 99) < 40) ? 4'(majority) : other_tag(4'(majority));
      return r;
    end
    for (int g = 0; g < 256; g++)
      if (tags[4*g +: 4] != 4'(majority))
        deviants.push_back(g);
    if (deviants.size() < 24 && $urandom_range(0, 99) < 70) begin
      // walk the page back to uniform so folds happen
      granule = deviants[$urandom_range(0, deviants.size() - 1)];
      r.address = address_of(page, granule);
      r.tag = 4'(majority);
    end else if ($urandom_range(0, 1) == 0)
      r.tag = 4'(majority);
    return r;
  endfunction

  function automatic int random_gap(int mean);
    if (mean == 0)
      return 0;
    return $urandom_range(0, 2 * mean);
  endfunction

  task automatic feeder();
    request_t r;
    forever begin
      @(posedge clk_mc);
      while (feeding && requests.size() < 3) begin
        r = workload_request(feed_checks_only);
        r.gap = random_gap(feed_gap_mean);
        requests.push_back(r);
      end
    end
  endtask

  task automatic stop_feeding();
    feeding = 1'b0;
    requests.delete();
  endtask

  // warm the hit pages, then a measured phase of back-to-back and isolated hits
  task automatic hit_phase(int burst, int isolated, int set_percent);
    bit [33:0] page;
    bit [1023:0] tags;
    int unsigned granule;
    int gap;
    rsp_ready_percent = 100;
    foreach (hit_pages[i])
      check(hit_pages[i], $urandom_range(0, 255));
    wait_quiet(64);
    hit_phase_active = 1'b1;
    for (int i = 0; i < burst + isolated; i++) begin
      page = hit_pages[$urandom_range(0, hit_pages.size() - 1)];
      granule = $urandom_range(0, 255);
      gap = i < burst ? 0 : $urandom_range(3, 12);
      if ($urandom_range(0, 99) < set_percent) begin
        page = hit_uniform[$urandom_range(0, hit_uniform.size() - 1)];
        tags = model.peek_tags(page);
        send(OP_SET, address_of(page, granule), tags[3:0], gap, 1'b1);
      end else
        send(OP_CHECK, address_of(page, granule), 4'($urandom()), gap, 1'b1);
    end
    wait_answered();
    hit_phase_active = 1'b0;
  endtask

  task automatic print_window_start();
    window_accepted = 0;
    window_open = 1'b1;
    say($sformatf("FIGURE workload_start_ns %0.1f", $realtime));
  endtask

  task automatic print_window_end();
    window_open = 1'b0;
    say($sformatf("FIGURE workload_end_ns %0.1f", $realtime));
    say($sformatf("FIGURE window_requests_per_cycle %0.3f", real'(window_accepted) / real'(WINDOW_CYCLES)));
  endtask

  // ---------------------------------------------------------------------------
  // runs

  // The quarter run measures the full rate over the same warm-up as the workload run, then
  // paces its requests at a quarter of it.
  task automatic run_load(bit quarter);
    int unsigned warm_accepted;
    real full_rate;
    start_engine();
    choose_hot_pages(640);
    choose_hit_pages();
    feed_gap_mean = 0;
    feeding = 1'b1;
    cycles(1000);
    warm_accepted = accepted_total;
    cycles(1500);
    full_rate = real'(accepted_total - warm_accepted) / 1500.0;
    say($sformatf("full-load rate over the warm-up: %0.3f requests per cycle", full_rate));
    if (quarter)
      feed_gap_mean = (full_rate > 0.0) ? int'(4.0 / full_rate) - 1 : 0;
    cycles(1000);
    print_window_start();
    cycles(WINDOW_CYCLES);
    print_window_end();
    stop_feeding();
    wait_answered();
    hit_phase(64, 16, 0);
    finish_run("after the workload");
  endtask

  function automatic void print_hit_latency();
    if (worst_hit_latency >= 0)
      say($sformatf("FIGURE hit_latency_cycles %0d", worst_hit_latency));
    hit_latency_printed = 1'b1;
  endfunction

  function automatic void start_stream(int unsigned length);
    measure_rate = 1'b1;
    stream_length = length;
    stream_count = 0;
    stream_first = -1;
    stream_last = -1;
  endfunction

  function automatic real stream_rate();
    measure_rate = 1'b0;
    if (stream_count < stream_length || stream_last < stream_first)
      fail($sformatf("only %0d of %0d stream requests were measured", stream_count, stream_length));
    return real'(stream_length) / real'(stream_last - stream_first + 1);
  endfunction

  task automatic test_hits();
    start_engine();
    choose_hit_pages();
    foreach (hit_pages[i])
      check(hit_pages[i], $urandom_range(0, 255));
    wait_quiet(64);
    // the back-to-back checks alone: handshakes over the cycles they span
    start_stream(2000);
    hit_phase(2000, 32, 0);
    say($sformatf("FIGURE hit_requests_per_cycle %0.3f", stream_rate()));
    print_hit_latency();
    if (stream_last - stream_first + 1 != 2000)
      fail($sformatf("2000 summary hits took %0d cycles: req_ready fell during the stream", stream_last - stream_first + 1));
    finish_run("after the hit stream");
  endtask

  task automatic test_idle();
    start_engine();
    choose_hit_pages();
    while (hit_pages.size() > 16)
      void'(hit_pages.pop_back());
    hit_phase(16, 16, 0);
    wait_quiet(200);
    idle_snapshot = mc_outputs();
    @(posedge hclk);
    idle_ahb_snapshot = {ahb_hreadyout, ahb_hresp, ahb_hrdata};
    idle_watch = 1'b1;
    print_window_start();
    cycles(WINDOW_CYCLES);
    idle_watch = 1'b0;
    print_window_end();
    // a lone request after the idle spell wakes the engine
    hit_phase(0, 8, 0);
    finish_run("after the idle window");

    // flushes whose only dirty block sits in the last or the first block slot
    flush_one_slot(6'd63);
    flush_one_slot(6'd0);
    flush_held_response(6'd63);
  endtask

  // rst_mc_n alone in mid-traffic
  task automatic mc_reset_mid_traffic(bit [33:0] first_page, int unsigned first_granule);
    string message;
    stop_feeding();
    assert_mc_reset();
    while (mc_reset_edges < 4)
      @(posedge clk_mc);
    check(first_page, first_granule);
    ahb_expect(REG_CTRL, 32'd1, "CTRL during a clk_mc reset");
    cycles(20);
    u_memory.hold_reads = 1'b0;
    u_memory.w_stall_address = '1;
    u_memory.hold_b_address = '1;
    release_mc_reset();
    cycles(3);
    message = model.resync_after_reset();
    if (message != "")
      fail($sformatf("DRAM after the clk_mc reset: %s", message));
    settle_attributes();
    wait_ready("a clk_mc reset in mid-traffic");
    cycles(2);
    if (first_accept_after_reset != mc_ready_rise)
      fail($sformatf("the request waiting at the end of the reset was taken at cycle %0d, req_ready rose at %0d",
                     first_accept_after_reset, mc_ready_rise));
  endtask

  // An AXI_ATTR write while rst_mc_n is held stays in transfer until the engine has taken it
  // after the sweep (Interface, rst_mc_n alone). STATUS is read back to back from the write until
  // well after req_ready rises, and the first read and write after the reset carry the new value.
  task automatic settings_write_in_mc_reset();
    bit [15:0] value;
    bit [33:0] page;
    bit [3:0] tag;
    bit [10:0] read_attributes;
    bit [10:0] write_attributes_seen;
    int first;
    int last;
    int busy_reads;
    int busy_in_reset;
    longint released_at;
    longint first_clear;
    int waited;
    string message;
    wait_quiet(64);
    assert_mc_reset();
    while (mc_reset_edges < 4)
      @(posedge clk_mc);
    do
      value = random_attributes();
    while (value == attributes_allowed[0]);
    write_attributes(value);
    settle_attributes();

    // back-to-back STATUS reads across the release and the sweep
    first = ahb_post(1'b0, REG_STATUS, 32'd0);
    last = first;
    repeat (139)
      last = ahb_post(1'b0, REG_STATUS, 32'd0);
    released_at = -1;
    fork
      begin
        cycles(20);
        release_mc_reset();
        released_at = cycle;
      end
    join_none
    busy_reads = 0;
    busy_in_reset = 0;
    first_clear = -1;
    while (ahb_done <= last) begin
      @(negedge hclk);
      if (d_valid && ahb_hready && d_index >= first && d_index <= last) begin
        if (ahb_hrdata[2]) begin
          busy_reads++;
          if (!rst_mc_n)
            busy_in_reset++;
        end else if (!rst_mc_n)
          fail($sformatf("STATUS reads %h while rst_mc_n is held after an AXI_ATTR write: settings in transfer fell",
                         ahb_hrdata));
        else if (mc_sweep)
          fail($sformatf("STATUS reads %h %0d clk_mc cycles after rst_mc_n was released, before req_ready rose: %s",
                         ahb_hrdata, mc_release_edges, "settings in transfer fell before the engine took AXI_ATTR"));
        else if (first_clear < 0)
          first_clear = cycle - released_at;
      end
    end
    if (first_clear < 0)
      wait_status(32'h4, 32'h0, 100, "settings in transfer clear after the reload");
    wait_ready("a clk_mc reset with a settings write");
    message = model.resync_after_reset();
    if (message != "")
      fail($sformatf("DRAM after a quiet clk_mc reset: %s", message));

    // the first read and the first write after the reset carry the new attributes
    page = page_number(R_C, 'h11800);
    tag = 4'($urandom());
    poke_uniform(page, tag);
    check(page, 0);
    set(page, 1, other_tag(tag));
    waited = 0;
    while (!axi_arvalid) begin
      @(posedge clk_mc);
      if (++waited > 2000)
        fail("no AXI read after the clk_mc reset");
    end
    read_attributes = {axi_arqos, axi_arprot, axi_arcache};
    while (!axi_awvalid) begin
      @(posedge clk_mc);
      if (++waited > 6000)
        fail("no AXI write after the clk_mc reset");
    end
    write_attributes_seen = {axi_awqos, axi_awprot, axi_awcache};
    if (read_attributes != {value[15:12], value[10:8], value[3:0]}
        || write_attributes_seen != {value[15:12], value[10:8], value[7:4]})
      fail($sformatf("AXI_ATTR %h written in a clk_mc reset: first read qos %h prot %h cache %h, first write %h %h %h",
                     value, read_attributes[10:7], read_attributes[6:4], read_attributes[3:0],
                     write_attributes_seen[10:7], write_attributes_seen[6:4], write_attributes_seen[3:0]));
    wait_answered();
    say($sformatf("AXI_ATTR %h written in a clk_mc reset: settings in transfer 1 in %0d reads (%0d in reset), %s",
                  value, busy_reads, busy_in_reset,
                  $sformatf("first 0 at cycle %0d after the release, req_ready rose at %0d; arcache %h awcache %h",
                            first_clear, mc_ready_rise - released_at, read_attributes[3:0], write_attributes_seen[3:0])));
  endtask

  task automatic test_reset_mc();
    bit [33:0] page;
    bit [3:0] old_tag;
    int waited;
    int unsigned performed_before;
    bit found;
    start_engine();
    choose_hot_pages(400);
    choose_hit_pages();

    // expand with a half-sent block write and reads outstanding, odd settings writes
    page = page_number(R_C, 'h11000);
    old_tag = 4'($urandom());
    poke_uniform(page, old_tag);
    feeding = 1'b1;
    cycles(1500);
    for (int i = 0; i < 3; i++)
      write_attributes(random_attributes());
    u_memory.w_stall_address = block_address(page);
    u_memory.w_stall_after = 2;
    set(page, 17, other_tag(old_tag));
    waited = 0;
    while (!u_memory.w_stalled) begin
      @(posedge clk_mc);
      if (++waited > 6000)
        fail("the expand never started its block write");
    end
    u_memory.hold_reads = 1'b1;
    cycles(40);
    if (u_memory.reads.size() == 0)
      say("note: no read outstanding at the first clk_mc reset");
    mc_reset_mid_traffic(page, 200);
    check_page(page);
    wait_answered();

    // expand whose summary byte has reached DRAM, even settings writes
    page = page_number(R_C, 'h11001);
    old_tag = 4'($urandom());
    poke_uniform(page, old_tag);
    feeding = 1'b1;
    cycles(1000);
    for (int i = 0; i < 4; i++)
      write_attributes(random_attributes());
    performed_before = u_memory.performed_writes.size();
    set(page, 33, other_tag(old_tag));
    waited = 0;
    found = 1'b0;
    while (!found) begin
      @(posedge clk_mc);
      while (performed_before < u_memory.performed_writes.size()) begin
        if (u_memory.performed_writes[performed_before] == summary_address(page))
          found = 1'b1;
        performed_before++;
      end
      if (++waited > 8000)
        fail("the expand never wrote its summary byte");
    end
    mc_reset_mid_traffic(page, 34);
    check_page(page);
    wait_answered();

    // expand whose block is written but whose write response is still held
    page = page_number(R_C, 'h11002);
    old_tag = 4'($urandom());
    poke_uniform(page, old_tag);
    feeding = 1'b1;
    cycles(800);
    u_memory.hold_b_address = block_address(page);
    set(page, 40, other_tag(old_tag));
    wait_memory(1'b1, block_address(page), 8000, found);
    if (!found)
      fail("the expand never wrote its block");
    cycles(20);
    mc_reset_mid_traffic(page, 41);
    check_page(page);
    wait_answered();

    // resets at random points of the mixed load, under random back-pressure
    u_memory.ar_ready_percent = 50;
    u_memory.w_ready_percent = 50;
    u_memory.r_valid_percent = 60;
    for (int k = 0; k < 4; k++) begin
      feeding = 1'b1;
      cycles($urandom_range(300, 1500));
      mc_reset_mid_traffic(hot_pages[$urandom_range(0, hot_pages.size() - 1)], $urandom_range(0, 255));
    end
    u_memory.ar_ready_percent = 80;
    u_memory.w_ready_percent = 80;
    u_memory.r_valid_percent = 85;
    feeding = 1'b1;
    cycles(1000);
    stop_feeding();
    wait_answered();
    settings_write_in_mc_reset();
    hit_phase(64, 16, 0);
    finish_run("after the clk_mc resets");
  endtask

  // hresetn falls in the first cycle of the ERROR response to a read of an unmapped offset. From
  // the next hclk edge on the subordinate rests with OKAY, hreadyout 1 and hrdata 0 (Interface,
  // Resets). The read is abandoned, so the manager's count of finished transfers skips it.
  task automatic reset_in_error_response();
    int waited;
    waited = 0;
    void'(ahb_post(1'b0, 12'h400, 32'd0));
    do begin
      @(posedge hclk);
      #(hclk_period * 0.3);
      if (++waited > 20)
        fail("the read of 400 got no ERROR response");
    end while (ahb_hreadyout);
    if (!ahb_hresp)
      fail("the read of 400 has hreadyout low without hresp");
    hresetn = 1'b0;
    for (int i = 1; i <= 6; i++) begin
      @(posedge hclk);
      #(hclk_period * 0.3);
      if (ahb_hresp || !ahb_hreadyout || ahb_hrdata != 32'd0)
        fail($sformatf("hreadyout %b hresp %b hrdata %h after hclk edge %0d of hresetn asserted in an ERROR response",
                       ahb_hreadyout, ahb_hresp, ahb_hrdata, i));
    end
    ahb_done = ahb_started;
    say("hresetn in the first ERROR cycle of a read of 400: hreadyout 1, hresp OKAY, hrdata 0 after each of 6 edges");
  endtask

  // hresetn alone in mid-traffic
  task automatic ahb_reset_mid_traffic(int settings_writes, bit in_error_response = 1'b0);
    bit [15:0] first_value;
    bit [15:0] second_value;
    bit [31:0] data;
    int first_index;
    int read_index;
    bit error;
    feeding = 1'b1;
    cycles(1500);
    for (int i = 0; i < settings_writes; i++)
      write_attributes(random_attributes());
    cycles(300);

    // from here on only checks, since a set may meet the disable
    feeding = 1'b0;
    requests.delete();
    while (staged || (req_valid && offered.op == OP_SET))
      @(posedge clk_mc);
    mode = MODE_WINDOW;
    feed_checks_only = 1'b1;
    feeding = 1'b1;
    wait_ahb_idle();
    if (in_error_response)
      reset_in_error_response();
    else begin
      #(hclk_period * (0.1 + 0.8 * $urandom_range(0, 99) / 100.0));
      hresetn = 1'b0;
    end
    note_attributes(ATTR_DEFAULT);
    repeat (6) @(posedge hclk);

    // first transfer after the reset is a write, read back at once
    first_value = random_attributes();
    note_attributes(first_value);
    first_index = ahb_post(1'b1, REG_AXI_ATTR, {16'd0, first_value});
    read_index = ahb_post(1'b0, REG_AXI_ATTR, 32'd0);
    release_ahb_reset();
    ahb_wait(first_index, data, error);
    if (error)
      fail("first AHB write after hresetn got ERROR");
    ahb_wait(read_index, data, error);
    if (error || data != {16'd0, first_value})
      fail($sformatf("first AHB write after hresetn reads back %h (error %b), expected %h", data, error, first_value));

    // and again after 20 idle cycles
    repeat (20) @(posedge hclk);
    second_value = random_attributes();
    note_attributes(second_value);
    first_index = ahb_post(1'b1, REG_AXI_ATTR, {16'd0, second_value});
    read_index = ahb_post(1'b0, REG_AXI_ATTR, 32'd0);
    ahb_wait(first_index, data, error);
    if (error)
      fail("AHB write after 20 idle cycles got ERROR");
    ahb_wait(read_index, data, error);
    if (error || data != {16'd0, second_value})
      fail($sformatf("AHB write after 20 idle cycles reads back %h, expected %h", data, second_value));
    ahb_expect(REG_CTRL, 32'd0, "CTRL after hresetn");
    ahb_expect(REG_L1BASE_LO, 32'd0, "L1BASE_LO after hresetn");

    // the engine finishes with its old base, writes back, sweeps, and reports drained
    wait_status(32'h3, 32'h1, 3000, "drained after hresetn");
    expect_axi_closed("after hresetn");
    drained_watch = 1'b1;
    stop_feeding();
    wait_answered();
    feed_checks_only = 1'b0;
    mode = MODE_DISABLED;
    begin
      string message;
      message = model.verify_exact();
      if (message != "")
        fail($sformatf("DRAM after hresetn: %s", message));
    end
    expect_disabled_answers(16);
    configure(TABLE_X, random_attributes());
    enable_engine();
    settle_attributes();
  endtask

  task automatic test_reset_ahb();
    start_engine();
    choose_hot_pages(400);
    choose_hit_pages();
    ahb_reset_mid_traffic(3);
    ahb_reset_mid_traffic(4, 1'b1);
    feeding = 1'b1;
    cycles(800);
    stop_feeding();
    wait_answered();
    hit_phase(64, 16, 0);
    finish_run("after two hresetn resets");
  endtask

  // ordering within the pipeline
  task automatic test_order();
    bit [33:0] page;
    bit [33:0] other;
    bit [33:0] blocked [$];
    int unsigned granule;
    bit [1023:0] tags;
    bit [3:0] tag;
    int unsigned done_before;
    int waited;
    bit found;
    start_engine();
    choose_hit_pages();

    // set then check of one granule, back to back, on uniform, block-backed and missing pages
    for (int k = 0; k < 12; k++) begin
      page = page_number(R_C, 'h20000 + k);
      if (k % 3 == 1)
        poke_block(page, random_block());
      else
        poke_uniform(page, 4'($urandom()));
      if (k % 3 != 2) begin
        check(page, 0);
        wait_answered();
      end
      tags = model.peek_tags(page);
      tag = 4'($urandom());
      set(page, 5, tag);
      check(page, 5);
      set(page, 5, other_tag(tag));
      check(page, 5);
      set(page, 5, tags[23:20]);
      check(page, 5);
      check(page, 6);
      wait_answered();
    end

    // Sets to every granule of each bank row of one cached block, offered one per cycle, so that
    // each set meets the row that the set just before it wrote. Even rows run upwards and odd
    // rows downwards, and a check of every granule follows.
    page = page_number(R_C, 'h20180);
    poke_block(page, random_block());
    check(page, 0);
    wait_answered();
    tags = model.peek_tags(page);
    for (int bank = 0; bank < 4; bank++) begin
      for (int j = 0; j < 64; j++) begin
        granule = 64 * bank + ((bank % 2 == 0) ? j : 63 - j);
        set(page, granule, other_tag(tags[4*granule +: 4]));
      end
    end
    wait_answered();
    check_page(page);
    wait_answered();

    // two granules of one bank row, and two granules of one summary set, back to back
    for (int k = 0; k < 8; k++) begin
      page = page_number(R_C, 'h20100 + k);
      poke_block(page, random_block());
      check(page, 0);
      wait_answered();
      set(page, 64 + k, 4'($urandom()));
      set(page, 65 + k, 4'($urandom()));
      set(page, 64 + k, 4'($urandom()));
      check(page, 64 + k);
      check(page, 65 + k);
      wait_answered();
    end
    for (int k = 0; k < 8; k++) begin
      page = page_number(R_C, 'h20200 + k);
      other = page_number(R_C, 'h20200 + k + 'h200);
      poke_uniform(page, 4'($urandom()));
      poke_uniform(other, 4'($urandom()));
      check(page, 0);
      check(other, 0);
      wait_answered();
      tags = model.peek_tags(page);
      set(page, 3, other_tag(tags[3:0]));
      tags = model.peek_tags(other);
      set(other, 4, other_tag(tags[3:0]));
      check(page, 3);
      check(other, 4);
      wait_answered();
      check(page, 3);
      check(other, 4);
      check(page, 200);
      check(other, 201);
      wait_answered();
    end
    // two misses in one summary set
    for (int k = 0; k < 8; k++) begin
      check(page_number(R_D, 'h20300 + k), 1);
      check(page_number(R_D, 'h20300 + k + 'h200), 1);
    end
    wait_answered();

    // set that starts a fold, a set that joins it, and a check 0 to 6 idle cycles later
    for (int k = 0; k < 2; k++) begin
      page = page_number(R_C, 'h20800 + k);
      tags = (k == 0) ? random_block() : nearly_uniform(4'd1, 0, 4'd0);
      for (int g = 0; g < 64; g++)
        tags[4*g +: 4] = 4'd1;
      tags[3:0] = 4'd0;
      poke_block(page, tags);
      check(page, 5);
      wait_answered();
      for (int idle = 0; idle <= 6; idle++) begin
        set(page, 0, 4'd1, 1);
        set(page, 0, 4'd0);
        check(page, 0, idle);
      end
      wait_answered();
      check_page(page);
      wait_answered();
    end

    // block set followed by hits that select the same bank (latency measured)
    hit_phase(32, 0, 0);
    hit_phase_active = 1'b1;
    for (int k = 0; k < 16; k++) begin
      page = hit_pages[$urandom_range(0, hit_pages.size() - 1)];
      if (block_backed_in_dram(page)) begin
        // keep the row mixed so no fold starts
        tags = model.peek_tags(page);
        tag = 4'($urandom());
        if (row_uniform_without(tags, 64 * (k % 4), 64 * (k % 4)))
          tag = other_tag(tags[4*(64*(k % 4) + 1) +: 4]);
        send(OP_SET, address_of(page, 64 * (k % 4)), tag, 0, 1'b1);
        for (int j = 0; j < 6; j++)
          send(OP_CHECK, address_of(hit_pages[$urandom_range(0, hit_pages.size() - 1)], 64 * (k % 4) + $urandom_range(0, 63)),
               4'($urandom()), 0, 1'b1);
      end
    end
    wait_answered();
    hit_phase_active = 1'b0;

    // sets that keep a uniform page's value stream like checks
    start_stream(400);
    hit_phase(400, 0, 100);
    say($sformatf("sets keeping a uniform value: %0.3f requests per cycle", stream_rate()));
    if (stream_last - stream_first + 1 != 400)
      fail($sformatf("400 sets that keep a uniform value took %0d cycles: req_ready fell",
                     stream_last - stream_first + 1));

    // Sets to block-backed pages that all write rows of bank 0, each on another row than the
    // set before. They touch even granules only and never take the tag of granule 1, so no row
    // turns uniform and no fold starts.
    blocked.delete();
    foreach (hit_pages[i])
      if (block_backed_in_dram(hit_pages[i]))
        blocked.push_back(hit_pages[i]);
    hit_phase_active = 1'b1;
    start_stream(200);
    for (int k = 0; k < 200; k++) begin
      page = blocked[k % blocked.size()];
      granule = 2 * ((k / blocked.size()) % 32);
      tags = model.peek_tags(page);
      tag = tags[4*granule +: 4] + 4'd1;
      if (tag == tags[7:4])
        tag = tag + 4'd1;
      send(OP_SET, address_of(page, granule), tag, 0, 1'b1);
    end
    wait_answered();
    hit_phase_active = 1'b0;
    say($sformatf("sets to rows of one bank: %0.3f requests per cycle", stream_rate()));

    // a check in the cycle the entry's fill completes: checks stream over the fill
    for (int k = 0; k < 8; k++) begin
      page = page_number(R_A, 'h21000 + k);
      poke_block(page, random_block());
      tags = model.peek_tags(page);
      done_before = u_memory.done_reads.size();
      set(page, 0, other_tag(tags[3:0]));
      waited = 0;
      found = 1'b0;
      while (!found) begin
        @(posedge clk_mc);
        while (done_before < u_memory.done_reads.size()) begin
          if (u_memory.done_reads[done_before] == block_address(page))
            found = 1'b1;
          done_before++;
        end
        if (++waited > 4000)
          fail("the block read of a missing page never completed");
      end
      cycles(k % 3);
      for (int j = 0; j < 6 + 3 * k; j++)
        check(page, j % 3 == 0 ? 0 : 64 * (j % 4));
      wait_answered();
    end
    hit_phase(32, 16, 0);
    finish_run("after the ordering cases");
  endtask

  // a page retagged at one set per cycle, and sets meeting folds
  task automatic test_retag();
    bit [33:0] page;
    bit [33:0] filler;
    bit [33:0] traffic [8];
    int unsigned bank;
    int unsigned granule;
    bit [3:0] tag;
    bit [3:0] odd;
    start_engine();
    choose_hit_pages();

    for (int k = 0; k < 3; k++) begin
      page = page_number(R_B, 'h22000 + k);
      if (k == 1)
        poke_block(page, random_block());
      else
        poke_uniform(page, 4'($urandom()));
      if (k != 2) begin
        check(page, 7);
        wait_answered();
      end
      tag = 4'($urandom());
      for (int g = 0; g < 256; g++)
        set(page, g, tag);
      check_page(page);
      wait_quiet(100);
      expect_folded(page, tag, "a page retagged granule by granule");
    end

    // a set right after the set that completes uniformity
    for (int k = 0; k < 12; k++) begin
      page = page_number(R_B, 'h22100 + k);
      tag = 4'($urandom());
      odd = other_tag(tag);
      poke_block(page, nearly_uniform(tag, 5 + k, odd));
      check(page, 0);
      wait_answered();
      set(page, 5 + k, tag);
      case (k % 4)
        0: set(page, 9, other_tag(tag));
        1: set(page, 5 + k + 1, other_tag(tag), 1);
        2: set(page, 5 + k, other_tag(tag), 2);
        default: set(page, 200, other_tag(tag), 3);
      endcase
      check_page(page);
      wait_answered();
    end

    // a fold followed at once by an expand of the same page, then read back from DRAM
    for (int k = 0; k < 8; k++) begin
      page = page_number(R_B, 'h22200 + k);
      tag = 4'($urandom());
      poke_block(page, nearly_uniform(tag, 100 + k, other_tag(tag)));
      check(page, 0);
      wait_answered();
      set(page, 100 + k, tag);
      set(page, 30 + k, other_tag(tag), k % 3);
      wait_answered();
      // push the page out of the summary cache and its block out of the slot
      for (int j = 1; j <= 6; j++) begin
        filler = page_number(R_B, 'h22200 + k + j * 'h200);
        check(filler, 0);
        filler = page_number(R_B, 'h22200 + k + j * 'h40);
        check(filler, 1);
      end
      wait_quiet(32);
      check_page(page);
      wait_answered();
    end

    // The set that completes a fold in each bank, with other traffic right behind or ahead of it. A
    // stream of requests right behind it keeps the drain out of R0, so the fold check finds that
    // row in the write buffer.
    for (int j = 0; j < 8; j++) begin
      traffic[j] = page_number(R_B, 'h24420 + j);
      poke_block(traffic[j], random_block());
      check(traffic[j], 0);
    end
    for (int j = 0; j < 16; j++)
      check(hit_uniform[j], 0);
    wait_answered();
    for (int k = 0; k < 24; k++) begin
      page = page_number(R_B, 'h24300 + k);
      bank = k % 4;
      tag = 4'($urandom());
      granule = 64 * bank + $urandom_range(0, 63);
      poke_block(page, nearly_uniform(tag, granule, other_tag(tag)));
      check(page, (granule + 64) % 256);
      wait_answered();
      if (k / 4 == 3) begin
        set(traffic[0], 64 * bank + 1, 4'($urandom()));
        set(traffic[1], 64 * bank + 2, 4'($urandom()));
      end
      set(page, granule, tag);
      case (k / 4)
        1: for (int j = 0; j < 20; j++)
             check(hit_uniform[$urandom_range(0, 15)], $urandom_range(0, 255));
        2: for (int j = 0; j < 3; j++)
             set(traffic[2 + j], 64 * bank + $urandom_range(0, 63), 4'($urandom()));
        4: for (int j = 0; j < 3; j++)
             set(traffic[5 + j], 64 * ((bank + 1 + j) % 4) + $urandom_range(0, 63), 4'($urandom()), j == 0 ? 2 : 0);
        5: for (int j = 0; j < 20; j++)
             check(page, 64 * (j % 4) + $urandom_range(0, 63), j == 0 ? 1 : 0);
        default: ;
      endcase
      wait_quiet(100);
      expect_folded(page, tag, $sformatf("fold completed in bank %0d, variant %0d", bank, k / 4));
    end

    hit_phase(64, 16, 0);
    finish_run("after the retag cases");
  endtask

  function automatic longint unsigned level1_address(bit [33:0] page);
    return model.level1_base + 8 * longint'(page[33:18]);
  endfunction

  // reads of the 32-byte line holding an address, from the given place in the memory's list
  function automatic int line_reads(int from, longint unsigned address);
    int count;
    count = 0;
    for (int i = from; i < u_memory.read_requests.size(); i++)
      if ((u_memory.read_requests[i] & ~64'd31) == (address & ~64'd31))
        count++;
    return count;
  endfunction

  // Pseudo-LRU of three bits over four ways is a binary tree, so a fill never takes the way of
  // either of the last two pages used in its set. Six pages of one set are used one at a time.
  // After a miss, the page itself and the two pages used last before it are surely cached, as is
  // every page that hits, until the next miss.
  task automatic plru_order(int rounds);
    bit [33:0] pool [6];
    bit [33:0] recent [$];
    bit [33:0] page;
    bit        cached [bit [33:0]];
    int reads_before;
    int misses;
    misses = 0;
    for (int j = 0; j < 6; j++) begin
      pool[j] = page_number(R_B, 'h26155 + j * 'h200);
      poke_uniform(pool[j], 4'($urandom()));
      cached[pool[j]] = 1'b0;
    end
    for (int i = 0; i < rounds; i++) begin
      // favour the page used third last, which the last miss must have kept
      if (recent.size() >= 3 && $urandom_range(0, 99) < 40)
        page = recent[2];
      else
        page = pool[$urandom_range(0, 5)];
      reads_before = u_memory.read_requests.size();
      check(page, $urandom_range(0, 255));
      wait_quiet(8);
      if (line_reads(reads_before, summary_address(page)) > 0) begin
        misses++;
        if (cached[page])
          fail($sformatf("page %h of a summary set missed, although no fill since its last use could take its way", page));
        foreach (cached[p])
          cached[p] = 1'b0;
        for (int r = 0; r < 2 && r < recent.size(); r++)
          cached[recent[r]] = 1'b1;
      end
      cached[page] = 1'b1;
      foreach (recent[r])
        if (recent[r] == page) begin
          recent.delete(r);
          break;
        end
      recent.push_front(page);
    end
    say($sformatf("pseudo-LRU order: %0d of %0d requests in one set missed", misses, rounds));
  endtask

  // Misses whose summary reads are held keep some tracking entries busy, so that the requests
  // after them are tracked by other entries. Each call uses fresh pages.
  int unsigned occupy_round = 0;

  task automatic occupy_entries(int count);
    bit [33:0] first;
    first = page_number(R_D, 'h3a000 + 32 * occupy_round);
    occupy_round++;
    u_memory.held_line = summary_address(first) & ~64'd31;
    for (int j = 0; j < count; j++)
      check(first + 34'(j), 0);
    while (requests.size() > 0 || staged || req_valid)
      @(posedge clk_mc);
    cycles(40);
  endtask

  task automatic wait_answered_but(int held);
    int waited;
    waited = 0;
    while (requests.size() > 0 || staged || req_valid || in_flight > held) begin
      @(posedge clk_mc);
      if (++waited > 20000)
        fail($sformatf("%0d requests still unanswered besides %0d held ones", in_flight - held, held));
    end
  endtask

  task automatic release_entries();
    u_memory.held_line = '1;
    wait_quiet(16);
  endtask

  // Untagged pages share a summary set with busy tagged pages, so their entries may be evicted
  // while their merged requests are replayed. Such a replay misses and reads the level-1 entry again.
  task automatic untagged_evicted(int entries);
    bit [33:0] pages [6];
    int reads_before;
    int level1_reads;
    int round;
    level1_reads = 0;
    round = 0;
    for (int busy = 0; busy <= entries - 7 || busy == 0; busy++) begin
      for (int order = 0; order < 2; order++) begin
        occupy_entries(busy);
        // the sets repeat after 32 rounds, so later rounds take pages elsewhere
        for (int j = 0; j < 6; j++) begin
          pages[j] = page_number((j < 2) == (order == 0) ? R_UNTAGGED : R_C,
                                 (round < 32 ? 'h38000 : 'h2c000) + 16 * (round % 32) + j * 'h200);
          if (pages[j][33:18] == R_C)
            poke_uniform(pages[j], 4'($urandom()));
        end
        round++;
        reads_before = u_memory.read_requests.size();
        u_memory.hold_reads = 1'b1;
        for (int k = 0; k < 5; k++)
          for (int j = 0; j < 6; j++)
            check(pages[j], $urandom_range(0, 255));
        cycles(200);
        u_memory.hold_reads = 1'b0;
        release_entries();
        level1_reads += line_reads(reads_before, level1_address(page_number(R_UNTAGGED, 0)));
      end
    end
    say($sformatf("untagged pages read their level-1 entry %0d times in %0d rounds", level1_reads, round));
  endtask

  // An entry that read the level-1 entry keeps the region base, so the fold that its replayed set
  // starts reads no level-1 entry again. The page's summary entry or its block is pushed out first,
  // and its region loses its walk entry to a region of the same index.
  task automatic fold_after_walk(int entries);
    bit [33:0] page;
    bit [33:0] other;
    bit [3:0] tag;
    int unsigned granule;
    int reads_before;
    int level1_reads;
    for (int busy = 0; busy < entries - 1; busy++) begin
      page = page_number(R_A, 'h36000 + busy);
      tag = 4'($urandom());
      granule = 64 * (busy % 4) + $urandom_range(0, 63);
      poke_block(page, nearly_uniform(tag, granule, other_tag(tag)));
      check(page, (granule + 64 + $urandom_range(0, 63)) % 256);
      wait_answered();
      if (busy % 2 == 0)
        push_summary_out(page);
      else begin
        other = page + 34'h40;
        poke_block(other, random_block());
        check(other, 0);
      end
      check(page_number(R_ALIAS, 'h36120 + busy), 0);
      wait_quiet(16);
      occupy_entries(busy);
      reads_before = u_memory.read_requests.size();
      check(page, (granule + 64 + $urandom_range(0, 63)) % 256);
      set(page, granule, tag, busy % 3);
      wait_answered_but(busy);
      cycles(100);
      release_entries();
      level1_reads = line_reads(reads_before, level1_address(page));
      if (level1_reads != 1)
        fail($sformatf("a miss and the fold that its replayed set started read the level-1 entry of page %h %0d times", page,
                       level1_reads));
      expect_folded(page, tag, "fold started by a replayed set");
    end
  endtask

  // a second request to a page at each cycle around the retirement of its entry
  task automatic join_at_retire(int entries, int offsets);
    bit [33:0] page;
    bit found;
    for (int busy = 0; busy < entries - 1; busy++) begin
      occupy_entries(busy);
      for (int offset = 0; offset < offsets; offset++) begin
        page = page_number(R_C, 'h39000 + offsets * busy + offset);
        if (offset % 3 == 2)
          poke_block(page, random_block());
        else
          poke_uniform(page, 4'($urandom()));
        check(page, 3);
        wait_memory(1'b0, summary_address(page), 2000, found);
        if (!found)
          fail("the summary read of a missing page never completed");
        cycles(offset);
        if (offset % 2 == 0)
          check(page, 4);
        else
          set(page, 4, 4'($urandom()));
        wait_answered_but(busy);
      end
      release_entries();
    end
  endtask

  // Regions based 31 MB above a 32 MB boundary, so that block addresses carry into the upper
  // base bits. One base has bits 24:5 all ones and each of the others one zero among them,
  // which together reach every carry path of the block address adder. Each region gets an
  // expand, whose block write must land at the address the table layout gives, and a block read.
  // The base without bit 5 also sets bit 25, because 32 MB below the first base it would
  // overlap that region's summary bytes.
  task automatic carry_regions();
    bit [25:0] base_bits;
    bit [33:0] page;
    bit [3:0] old_tag;
    bit found;
    for (int k = 0; k <= 20; k++) begin
      base_bits = 26'h1ff_ffff;
      if (k > 0)
        base_bits[4 + k] = 1'b0;
      if (k == 1)
        base_bits[25] = 1'b1;
      map(TABLE_X, 'h100 + k, longint'(base_bits) << 20);

      page = page_number('h100 + k, $urandom_range('h2000, 'h3f7fe));
      old_tag = 4'($urandom());
      poke_uniform(page, old_tag);
      set(page, $urandom_range(0, 255), other_tag(old_tag));
      wait_memory(1'b1, block_address(page), 6000, found);
      if (!found)
        fail($sformatf("the expand of page %h never wrote its block at %h", page, block_address(page)));
      check(page, $urandom_range(0, 255));

      poke_block(page + 34'd1, random_block());
      check(page + 34'd1, $urandom_range(0, 255));
      check(page + 34'd1, $urandom_range(0, 255));
      wait_answered();
    end
  endtask

  // Six block-backed pages share one summary set of four ways and one block slot, and a check of
  // each is offered on consecutive cycles. A steady AXI latency keeps their fills in step, which is
  // where they can keep evicting each other, so the six answers are timed against a limit.
  task automatic summary_set_block_pages();
    localparam int ANSWER_LIMIT = 1500;
    bit [33:0] page;
    bit [3:0] tag;
    int accepted_before;
    int answered_before;
    int reads_before;
    longint started;
    longint first_taken;
    longint last_taken;
    for (int j = 0; j < 6; j++) begin
      page = page_number(R_A, 'h3c0a5 + j * 'h200);
      tag = 4'($urandom());
      poke_block(page, nearly_uniform(tag, 3, other_tag(tag)));
    end
    u_memory.fix_timing(10);
    accepted_before = accepted_total;
    answered_before = answered_total;
    reads_before = u_memory.read_requests.size();
    for (int j = 0; j < 6; j++)
      check(page_number(R_A, 'h3c0a5 + j * 'h200), 3);
    started = cycle;
    first_taken = -1;
    last_taken = -1;
    while (answered_total - answered_before < 6) begin
      @(posedge clk_mc);
      if (first_taken < 0 && accepted_total - accepted_before >= 1)
        first_taken = cycle;
      if (last_taken < 0 && accepted_total - accepted_before == 6)
        last_taken = cycle;
      if (cycle - started > ANSWER_LIMIT)
        fail($sformatf("%s: %0d of six checks to block-backed pages of one summary set unanswered %0d cycles after they were offered (%0d AXI reads at a 10-cycle latency)",
                       "Interface, Requests and responses, every request taken gets exactly one response",
                       6 - (answered_total - answered_before), ANSWER_LIMIT, u_memory.read_requests.size() - reads_before));
    end
    say($sformatf("six block-backed pages of one summary set: checks taken over %0d cycles, all answered %0d cycles after the first, with %0d AXI reads",
                  last_taken - first_taken + 1, cycle - first_taken, u_memory.read_requests.size() - reads_before));
    wait_quiet(16);
    u_memory.restore_timing();
  endtask

  // Uniform pages of two regions whose level-1 entries share one walk-cache row (R_A and R_ALIAS)
  // fill one summary set, alternating between the regions, and a check of each is offered on
  // consecutive cycles. R_A's level-1 entry is cached first. A short steady AXI latency keeps the
  // summary fills in step, which is where they can keep evicting each other's ways, so the answers
  // are timed against a limit. Each call uses a fresh set.
  int unsigned uniform_set_round = 0;

  task automatic summary_set_uniform_pages(int pages, int latency);
    localparam int ANSWER_LIMIT = 3000;
    bit [33:0] set_pages [$];
    bit [17:0] first_index;
    int accepted_before;
    int answered_before;
    int reads_before;
    int summary_reads;
    longint started;
    longint first_taken;
    first_index = 18'h10000 + 18'(uniform_set_round);
    uniform_set_round++;
    for (int j = 0; j < pages; j++) begin
      set_pages.push_back(page_number(j % 2 == 0 ? R_A : R_ALIAS, first_index + 18'(j * 'h200)));
      poke_uniform(set_pages[j], 4'($urandom()));
    end
    check(page_number(R_A, first_index + 18'h100), 0);
    wait_quiet(16);

    u_memory.fix_timing(latency);
    accepted_before = accepted_total;
    answered_before = answered_total;
    reads_before = u_memory.read_requests.size();
    foreach (set_pages[j])
      check(set_pages[j], 3);
    started = cycle;
    first_taken = -1;
    while (answered_total - answered_before < pages) begin
      @(posedge clk_mc);
      if (first_taken < 0 && accepted_total - accepted_before >= 1)
        first_taken = cycle;
      if (cycle - started > ANSWER_LIMIT) begin
        summary_reads = 0;
        foreach (set_pages[j])
          summary_reads += line_reads(reads_before, summary_address(set_pages[j]));
        fail($sformatf("%s: %0d of %0d checks to uniform pages of one summary set unanswered %0d cycles after they were offered (%0d-cycle AXI latency, %0d AXI reads, %0d of them summary lines)",
                       "Interface, Requests and responses, every request taken gets exactly one response",
                       pages - (answered_total - answered_before), pages, ANSWER_LIMIT, latency,
                       u_memory.read_requests.size() - reads_before, summary_reads));
      end
    end
    summary_reads = 0;
    foreach (set_pages[j])
      summary_reads += line_reads(reads_before, summary_address(set_pages[j]));
    say($sformatf("uniform pages of one summary set, %0d at a %0d-cycle AXI latency: all answered %0d cycles after the first was taken, with %0d AXI reads, %0d of them summary lines",
                  pages, latency, cycle - first_taken, u_memory.read_requests.size() - reads_before, summary_reads));
    wait_quiet(16);
    u_memory.restore_timing();
  endtask

  // The short list runs in every build. The sweep, for builds with many tracking entries, puts
  // up to 24 pages on a set at latencies up to 16 cycles.
  task automatic summary_set_uniform_cases();
    if ($test$plusargs("summary_set_sweep")) begin
      for (int latency = 1; latency <= 2; latency++)
        summary_set_uniform_pages(12, latency);
      for (int latency = 1; latency <= 8; latency++)
        summary_set_uniform_pages(16, latency);
      for (int pages = 20; pages <= 24; pages += 4)
        for (int latency = 1; latency <= 16; latency++)
          summary_set_uniform_pages(pages, latency);
    end else begin
      summary_set_uniform_pages(12, 1);
      summary_set_uniform_pages(12, 2);
      summary_set_uniform_pages(16, 1);
      summary_set_uniform_pages(16, 4);
      summary_set_uniform_pages(16, 8);
    end
  endtask

  // Miss throughput against the number of misses in flight (Requirements, Throughput and size:
  // miss throughput scales with the tracking-entry count). Checks to granule 0 of new uniform
  // pages of one region, whose level-1 entry is cached, are offered only while fewer than a cap
  // are unanswered; every AXI read is answered a fixed 100 cycles after its address handshake, so
  // the read latency, not the engine, should bound the rate. Phase A caps the misses in flight at
  // half the entries and phase B at all of them; phase B must answer at least 1.5 times as many
  // checks a cycle. The pages are random in PA[29:12], each used once, so their summary sets are
  // random too. Runs where +miss_scaling is given (the 24-entry build's run, with caps 12 and 24).
  localparam int SCALING_PAGES = 288;
  localparam int SCALING_LATENCY = 100;

  task automatic miss_scaling_phase(bit [33:0] pages [$], int cap, output real rate);
    int sent;
    int answered_before;
    longint started;
    longint first_taken;
    int accepted_before;
    answered_before = answered_total;
    accepted_before = accepted_total;
    sent = 0;
    started = cycle;
    first_taken = -1;
    while (answered_total - answered_before < pages.size()) begin
      if (sent < pages.size() && sent - int'(answered_total - answered_before) < cap) begin
        check(pages[sent], 0);
        sent++;
      end
      @(posedge clk_mc);
      if (first_taken < 0 && accepted_total - accepted_before >= 1)
        first_taken = cycle;
      if (cycle - started > 200 * pages.size())
        fail($sformatf("miss scaling: %0d of %0d checks unanswered after %0d cycles with at most %0d in flight",
                       pages.size() - (answered_total - answered_before), pages.size(), cycle - started, cap));
    end
    rate = real'(pages.size()) / real'(cycle - first_taken);
    say($sformatf("miss scaling: %0d checks to new uniform pages, at most %0d unanswered, %0d-cycle AXI reads: answered over %0d cycles, %0.4f a cycle",
                  pages.size(), cap, SCALING_LATENCY, cycle - first_taken, rate));
  endtask

  task automatic miss_scaling_case();
    bit [33:0] pages [2][$];
    bit seen [bit [17:0]];
    bit [17:0] index;
    int cap;
    real rate [2];
    cap = 12;
    void'($value$plusargs("miss_scaling_cap=%d", cap));
    for (int phase = 0; phase < 2; phase++)
      while (pages[phase].size() < SCALING_PAGES) begin
        // 'h10000 to 'h1ffff of R_D: no other test uses these pages
        index = 18'h10000 | 18'($urandom_range(0, 'hffff));
        if (!seen.exists(index)) begin
          seen[index] = 1'b1;
          pages[phase].push_back(page_number(R_D, index));
          poke_uniform(pages[phase][$], 4'($urandom()));
        end
      end
    // the region's level-1 entry cached by one answered check
    check(page_number(R_D, 18'h0ffff), 0);
    wait_answered();
    wait_quiet(16);
    u_memory.fix_timing(SCALING_LATENCY);
    miss_scaling_phase(pages[0], cap, rate[0]);
    wait_quiet(16);
    miss_scaling_phase(pages[1], 2 * cap, rate[1]);
    wait_quiet(16);
    u_memory.restore_timing();
    say($sformatf("miss scaling: %0d in flight give %0.2f times the rate of %0d", 2 * cap, rate[1] / rate[0], cap));
    if (rate[1] < 1.5 * rate[0])
      fail($sformatf("%s: %0d misses in flight answered %0.4f checks a cycle and %0d answered %0.4f, %0.2f times as many where the %0d-cycle read latency bounds them (at least 1.5 times)",
                     "Requirements, Throughput and size, miss throughput scales with the tracking-entry count",
                     cap, rate[0], 2 * cap, rate[1], rate[1] / rate[0], SCALING_LATENCY));
  endtask

  // misses: joins under reordered reads, a full tracking table, a long miss
  task automatic test_misses();
    bit [33:0] page;
    int entries;
    int joins;
    int accepted_before;
    int waited;
    int reads_before;
    int summary_reads;
    bit found;
    start_engine();
    choose_hit_pages();
    summary_set_block_pages();
    summary_set_uniform_cases();
    if ($test$plusargs("miss_scaling"))
      miss_scaling_case();

    // a miss followed by three requests to its page, reads returned youngest first
    u_memory.youngest_first = 1'b1;
    u_memory.read_latency_min = 10;
    u_memory.read_latency_max = 40;
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < 4; k++) begin
        page = page_number(round % 2 == 0 ? R_C : R_ALIAS, 'h23000 + 16 * round + k);
        check(page, 3);
        set(page, 3, 4'($urandom()));
        check(page, 3);
        set(page, 130, 4'($urandom()));
      end
      wait_answered();
    end
    u_memory.youngest_first = 1'b0;
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 30;

    // count the tracking entries: misses with their reads held until one is refused
    u_memory.hold_reads = 1'b1;
    entries = 0;
    for (int k = 0; k < 30; k++) begin
      accepted_before = accepted_total;
      check(page_number(R_D, 'h24000 + 37 * k), 0);
      waited = 0;
      while (accepted_total == accepted_before && waited < 200) begin
        @(posedge clk_mc);
        waited++;
      end
      if (accepted_total == accepted_before)
        break;
      entries++;
      cycles(30);
    end
    say($sformatf("tracking entries seen: %0d", entries));
    if (entries < 8 || entries > 24)
      fail($sformatf("%0d misses were taken with their reads held; the tracking table holds 8 to 24", entries));
    u_memory.hold_reads = 1'b0;
    wait_answered();

    // all but one entry busy, then four back-to-back misses
    u_memory.hold_reads = 1'b1;
    for (int k = 0; k < entries - 1; k++)
      check(page_number(R_D, 'h25000 + 41 * k), 0);
    cycles(300);
    if (accepted_total - answered_total != entries - 1)
      fail($sformatf("%0d of %0d misses taken with their reads held", accepted_total - answered_total, entries - 1));
    accepted_before = accepted_total;
    for (int k = 0; k < 4; k++)
      set(page_number(R_D, 'h26000 + 43 * k), 2, 4'($urandom()));
    cycles(300);
    if (accepted_total - accepted_before > 1)
      fail($sformatf("%0d misses taken with one tracking entry free", accepted_total - accepted_before));
    u_memory.hold_reads = 1'b0;
    wait_answered();

    // requests streamed into one page under a long miss, with random rsp_ready
    for (int round = 0; round < 2; round++) begin
      page = page_number(R_A, 'h27000 + round);
      poke_block(page, random_block());
      u_memory.hold_reads = 1'b1;
      rsp_ready_percent = 60;
      for (int k = 0; k < 120; k++) begin
        if (k % 3 == 1)
          set(page, $urandom_range(0, 255), 4'($urandom()));
        else
          check(page, $urandom_range(0, 255));
      end
      cycles(400);
      u_memory.hold_reads = 1'b0;
      wait_answered();
      rsp_ready_percent = 100;
      check_page(page);
      wait_answered();
    end
    // two requests to a cold page 1 to 4 cycles apart read its summary once
    for (int gap = 0; gap < 4; gap++) begin
      for (int k = 0; k < 2; k++) begin
        page = page_number(R_C, 'h31000 + 4 * gap + k);
        if (k == 1)
          poke_block(page, random_block());
        check(page, 9);
        wait_answered();
        page = page_number(R_C, 'h31100 + 4 * gap + k);
        if (k == 1)
          poke_block(page, random_block());
        reads_before = u_memory.read_requests.size();
        check(page, 1);
        check(page, 2, gap);
        wait_answered();
        summary_reads = 0;
        for (int i = reads_before; i < u_memory.read_requests.size(); i++)
          if ((u_memory.read_requests[i] & ~64'd31) == (summary_address(page) & ~64'd31))
            summary_reads++;
        if (summary_reads != 1)
          fail($sformatf("two requests %0d cycles apart to page %h read its summary %0d times", gap + 1, page, summary_reads));
      end
    end

    // a second request at each offset after the summary data of a miss arrives
    for (int offset = 0; offset <= 10; offset++) begin
      page = page_number(R_C, 'h32000 + offset);
      if (offset % 2 == 1)
        poke_block(page, random_block());
      set(page, 3, 4'($urandom()));
      wait_memory(1'b0, summary_address(page), 2000, found);
      if (!found)
        fail("the summary read of a missing page never completed");
      cycles(offset);
      check(page, 3);
      wait_answered();
    end

    // joins parked on held misses leave at most four merged-request places (two for each entry)
    // free, then a stream into one more page
    joins = entries / 2 - 1 > 7 ? entries / 2 - 1 : 7;
    u_memory.hold_reads = 1'b1;
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < joins; j++)
        check(page_number(R_C, 'h33000 + 16 * k), j);
    cycles(200);
    accepted_before = accepted_total;
    for (int k = 0; k < 20; k++)
      check(page_number(R_C, 'h33100), k);
    cycles(300);
    if (accepted_total - accepted_before > 4)
      fail($sformatf("%0d of 20 requests to one page taken after %0d were offered to four held misses, with %0d merged-request places",
                     accepted_total - accepted_before, 4 * joins, 2 * entries));
    u_memory.hold_reads = 1'b0;
    wait_answered();

    // summary fills arriving together, two of them in one set
    for (int round = 0; round < 3; round++) begin
      u_memory.hold_reads = 1'b1;
      for (int k = 0; k < 6; k++)
        check(page_number(R_D, 'h34000 + 64 * round + k), 0);
      check(page_number(R_D, 'h34010 + 64 * round), 0);
      check(page_number(R_D, 'h34210 + 64 * round), 0);
      cycles(150);
      u_memory.hold_reads = 1'b0;
      wait_answered();
    end

    plru_order(160);
    untagged_evicted(entries);
    fold_after_walk(entries);
    join_at_retire(entries, 16);

    // a stream into a page at random gaps while its entry replays, so joins meet replays
    for (int round = 0; round < 3; round++) begin
      page = page_number(R_C, 'h37000 + round);
      if (round == 1)
        poke_block(page, random_block());
      for (int k = 0; k < 60; k++) begin
        if (k % 4 == 3)
          set(page, $urandom_range(0, 255), 4'($urandom()), $urandom_range(0, 3));
        else
          check(page, $urandom_range(0, 255), $urandom_range(0, 3));
      end
      wait_answered();
    end

    carry_regions();
    hit_phase(64, 16, 0);
    finish_run("after the miss cases");
  endtask

  // Watches for the settings writes during a drain. While attribute_watch is set, every AXI address
  // must carry attribute_expected, and while enable_reported is set no response may have status 1.
  bit          attribute_watch = 1'b0;
  bit [15:0]   attribute_expected = '0;
  int unsigned attribute_writes = 0;
  int unsigned attribute_reads = 0;
  bit          enable_reported = 1'b0;
  longint      last_write_response = 0;

  always @(posedge clk_mc) begin
    if (axi_bvalid && axi_bready)
      last_write_response = cycle;
    if (attribute_watch && axi_awvalid
        && {axi_awqos, axi_awprot, axi_awcache} != {attribute_expected[15:12], attribute_expected[10:4]})
      fail($sformatf("%s: the write at %h carries cache %h prot %h qos %h, expected %h %h %h",
                     "Interface, Settings and status, a write during a drain takes effect after it",
                     axi_awaddr, axi_awcache, axi_awprot, axi_awqos, attribute_expected[7:4],
                     attribute_expected[10:8], attribute_expected[15:12]));
    if (attribute_watch && axi_arvalid
        && {axi_arqos, axi_arprot, axi_arcache} != {attribute_expected[15:12], attribute_expected[10:8], attribute_expected[3:0]})
      fail($sformatf("%s: the read at %h carries cache %h prot %h qos %h, expected %h %h %h",
                     "Interface, Settings and status, a write during a drain takes effect after it",
                     axi_araddr, axi_arcache, axi_arprot, axi_arqos, attribute_expected[3:0],
                     attribute_expected[10:8], attribute_expected[15:12]));
    if (axi_awvalid && axi_awready)
      attribute_writes++;
    if (axi_arvalid && axi_arready)
      attribute_reads++;
    if (enable_reported && rsp_valid && rsp_ready && rsp_status == STATUS_UNTAGGED)
      fail($sformatf("%s: STATUS showed the CTRL = 1 write taken, then id %0d was answered with status 1 (disabled)",
                     "Specification, Settings and status crossings, a write during a drain takes effect after it",
                     rsp_id));
  end

  // The drain is over once every write has had its response and the 256-cycle sweep after it has run
  function automatic bit drain_open();
    return !u_memory.idle() || axi_awvalid || axi_wvalid || cycle - last_write_response < 256;
  endfunction

  function automatic void expect_drain_over(bit [31:0] status, longint written_at, string what);
    if (drain_open())
      fail($sformatf("%s: STATUS reads %h %0d cycles after %s, with %0d writes and %0d write responses open and the last write response %0d cycles ago",
                     "Interface, Settings and status, settings in transfer is 1 until clk_mc has taken the values",
                     status, cycle - written_at, what, u_memory.writes.size(), u_memory.responses.size(),
                     cycle - last_write_response));
  endfunction

  // Block-backed pages in distinct block slots, each given a few sets
  task automatic dirty_blocks(bit [33:0] first, int pages, int sets);
    for (int k = 0; k < pages; k++)
      poke_block(first + 34'(k), random_block());
    for (int i = 0; i < sets; i++)
      set(first + 34'(i % pages), $urandom_range(0, 255), 4'($urandom()));
    wait_answered();
  endtask

  // CTRL = 1 written while the flush after CTRL = 0 still runs
  task automatic enable_during_drain();
    bit [31:0] status;
    longint written_at;
    int polls;
    choose_hot_pages(200);
    feeding = 1'b1;
    cycles(400);
    stop_feeding();
    wait_answered();
    dirty_blocks(page_number(R_C, 'h3d000), 16, 32);

    ahb_write(REG_CTRL, 32'd0);
    mode = MODE_DISABLED;
    cycles(60);
    ahb_write(REG_CTRL, 32'd1);
    written_at = cycle;
    if (u_memory.idle())
      fail("the drain was over 60 cycles after CTRL = 0, so the CTRL = 1 write did not meet it");

    polls = 0;
    do begin
      ahb_read(REG_STATUS, status);
      polls++;
      if (status[0])
        fail($sformatf("Interface, Settings and status, a write of CTRL.enable = 1 clears the copy of STATUS.drained at once: STATUS reads %h after it",
                       status));
      if (cycle - written_at > 6000)
        fail("Specification, Settings and status crossings, a write during a drain takes effect after it: STATUS.settings in transfer still reads 1 6000 cycles after the CTRL = 1 write");
    end while (status[2]);
    expect_drain_over(status, written_at, "the CTRL = 1 write during a drain");
    say($sformatf("CTRL = 1 during a drain: settings in transfer for %0d cycles (%0d STATUS reads), %0d cycles after the last write-back response",
                  cycle - written_at, polls, cycle - last_write_response));

    // the engine has taken enable 1, so checks to tagged pages are answered normally
    enable_reported = 1'b1;
    mode = MODE_WINDOW;
    cycles(40);
    for (int k = 0; k < 8; k++)
      check(page_number(R_C, 'h3d000 + k), $urandom_range(0, 255), 10);
    wait_answered();
    enable_reported = 1'b0;
    wait_status(32'h7, 32'h2, 100, "active after the CTRL = 1 write during a drain");
    mode = MODE_ENABLED;
  endtask

  // AXI_ATTR written once the engine has taken CTRL = 0, while the drain still has write-backs to start
  task automatic attributes_during_drain();
    bit [15:0] changed;
    bit [31:0] status;
    longint written_at;
    int writes_before;
    int late_writes;
    int reads_before;
    string message;
    changed = 16'hA5C0 | 16'h0300;
    write_attributes(ATTR_DEFAULT);
    wait_status(32'h4, 32'h0, 100, "the default attributes taken");
    wait_quiet(16);
    dirty_blocks(page_number(R_C, 'h3e000), 24, 72);

    attribute_expected = ATTR_DEFAULT;
    attribute_watch = 1'b1;
    writes_before = attribute_writes;
    ahb_write(REG_CTRL, 32'd0);
    mode = MODE_DISABLED;
    wait_status(32'h7, 32'h0, 200, "the disable taken");
    write_attributes(changed);
    written_at = cycle;
    late_writes = attribute_writes;

    do begin
      ahb_read(REG_STATUS, status);
      if (!status[2] && !status[0])
        expect_drain_over(status, written_at, "the AXI_ATTR write during a drain");
      if (cycle - written_at > 6000)
        fail("STATUS did not show drained within 6000 cycles of the AXI_ATTR write during a drain");
    end while (!status[0]);
    expect_axi_closed("after a drain with an AXI_ATTR write");
    drained_watch = 1'b1;
    late_writes = attribute_writes - late_writes;
    if (late_writes == 0)
      fail("no write started after the AXI_ATTR write, so the drain did not meet it");
    say($sformatf("AXI_ATTR during a drain: %0d writes, %0d of them started after the write, all with the attributes in force at the disable",
                  attribute_writes - writes_before, late_writes));
    message = model.verify_exact();
    if (message != "")
      fail($sformatf("DRAM check after a drain with an AXI_ATTR write: %s", message));

    // taken after the drain, so the next transactions carry it
    wait_status(32'h4, 32'h0, 100, "the AXI_ATTR write taken after the drain");
    attribute_expected = changed;
    enable_engine();
    writes_before = attribute_writes;
    reads_before = attribute_reads;
    for (int k = 0; k < 2; k++) begin
      bit [33:0] page;
      bit [3:0] tag;
      page = page_number(R_C, 'h3e100 + k);
      tag = 4'($urandom());
      poke_uniform(page, tag);
      set(page, $urandom_range(0, 255), other_tag(tag));
    end
    wait_quiet(16);
    if (attribute_writes == writes_before || attribute_reads == reads_before)
      fail("two expands after the re-enable made no AXI read or write to judge the new attributes on");
    say($sformatf("after the re-enable: %0d reads and %0d writes, all with the new attributes",
                  attribute_reads - reads_before, attribute_writes - writes_before));
    attribute_watch = 1'b0;
    settle_attributes();
  endtask

  // pages sharing a block slot: reads overtaking queued write-backs, and sets to a block being evicted
  task automatic test_evict();
    bit [33:0] first;
    bit [33:0] second;
    bit [1023:0] tags;
    bit [3:0] tag;
    bit found;
    start_engine();
    choose_hit_pages();
    u_memory.write_latency_min = 150;
    u_memory.write_latency_max = 400;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 12;
    for (int pair = 0; pair < 4; pair++) begin
      first = page_number(R_C, 'h28000 + pair);
      second = page_number(R_C, 'h28000 + pair + 'h40 * (pair + 1));
      poke_block(first, random_block());
      poke_block(second, random_block());
      for (int k = 0; k < 16; k++) begin
        set(first, $urandom_range(0, 255), 4'($urandom()));
        check(second, $urandom_range(0, 255), pair);
        set(second, $urandom_range(0, 255), 4'($urandom()), pair);
        check(first, $urandom_range(0, 255));
      end
      wait_answered();
    end

    // a set to a dirty block while another page's expand evicts it
    for (int k = 0; k < 8; k++) begin
      first = page_number(R_A, 'h29000 + k);
      second = page_number(R_A, 'h29000 + k + 'h40);
      poke_block(second, random_block());
      poke_uniform(first, 4'($urandom()));
      check(first, 0);
      set(second, 1, 4'($urandom()));
      wait_answered();
      tags = model.peek_tags(first);
      set(first, 2, other_tag(tags[3:0]));
      for (int j = 0; j < 8; j++)
        set(second, 64 * (j % 4) + 3, 4'($urandom()), j == 0 ? k % 4 : 0);
      wait_answered();
      check_page(second);
      check(first, 2);
      wait_answered();
    end
    // a fold and an expand meeting on one block slot, the fold's summary response held
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 120;
    for (int variant = 0; variant < 4; variant++) begin
      first = page_number(R_A, 'h2a000 + variant);
      second = page_number(R_A, 'h2a000 + variant + 'h40);
      tag = 4'($urandom());
      tags = nearly_uniform(tag, 0, other_tag(tag));
      if (variant % 2 == 0)
        tags[4*200 +: 4] = other_tag(tag);
      poke_block(second, tags);
      poke_uniform(first, tag);
      check(second, 5);
      set(second, 7, tag);
      check(first, 9);
      wait_answered();
      u_memory.hold_b_address = summary_address(second);
      set(first, 0, other_tag(tag));
      set(second, 0, tag, variant / 2);
      wait_memory(1'b1, block_address(first), 400, found);
      u_memory.hold_b_address = '1;
      wait_answered();
      check_page(second);
      check_page(first);
      wait_answered();
    end

    // an expand whose block write fails after the evicted page came back
    for (int variant = 0; variant < 2; variant++) begin
      first = page_number(R_A, 'h2b000 + variant);
      second = page_number(R_A, 'h2b000 + variant + 'h40);
      poke_block(second, random_block());
      tag = 4'($urandom());
      poke_uniform(first, tag);
      image.add_error(block_address(first), block_address(first) + 128, 1'b0, 1'b1);
      check(second, 1);
      set(second, 2, 4'($urandom()));
      wait_answered();
      u_memory.hold_b_address = block_address(first);
      set(first, 0, other_tag(tag));
      set(second, 3, 4'($urandom()), variant);
      wait_memory(1'b0, block_address(second), 500, found);
      cycles(20);
      u_memory.hold_b_address = '1;
      wait_answered();
      check_page(second);
      check(first, 0);
      check(first, 1);
      wait_answered();
    end

    // the evicted page read again while its write-back is still queued
    u_memory.write_latency_min = 300;
    u_memory.write_latency_max = 400;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 6;
    for (int variant = 0; variant < 4; variant++) begin
      first = page_number(R_A, 'h2c000 + variant);
      second = page_number(R_A, 'h2c000 + variant + 'h40);
      poke_block(second, random_block());
      tag = 4'($urandom());
      poke_uniform(first, tag);
      check(second, 0);
      set(second, 1, 4'($urandom()));
      wait_answered();
      set(first, 0, other_tag(tag));
      check(second, 1, variant);
      set(second, 2, 4'($urandom()));
      wait_answered();
      check_page(second);
      wait_answered();
    end

    // the same with the evicted page's summary pushed out and the expand's block write failing
    for (int variant = 0; variant < 2; variant++) begin
      first = page_number(R_A, 'h2d000 + variant);
      second = page_number(R_A, 'h2d000 + variant + 'h40);
      poke_block(second, random_block());
      tag = 4'($urandom());
      poke_uniform(first, tag);
      image.add_error(block_address(first), block_address(first) + 128, 1'b0, 1'b1);
      check(second, 0);
      set(second, 1, 4'($urandom()));
      wait_answered();
      push_summary_out(second);
      wait_answered();
      check(second, 1);
      check(second, 1);
      set(first, 0, other_tag(tag));
      wait_answered();
      check_page(second);
      wait_answered();
    end
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 120;
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 30;

    // cold summaries: the failing expand's response held until the evicted page was read again
    for (int variant = 0; variant < 2; variant++) begin
      first = page_number(R_A, 'h2e000 + variant);
      second = page_number(R_A, 'h2e000 + variant + 'h40);
      poke_block(second, random_block());
      tag = 4'($urandom());
      poke_uniform(first, tag);
      image.add_error(block_address(first), block_address(first) + 128, 1'b0, 1'b1);
      check(second, 0);
      set(second, 1, 4'($urandom()));
      wait_answered();
      push_summary_out(second);
      wait_answered();
      u_memory.hold_b_address = block_address(first);
      check(second, 2);
      set(second, 2, 4'($urandom()));
      set(first, 0, other_tag(tag));
      set(second, 3, 4'($urandom()), 4);
      wait_memory(1'b0, block_address(second), 600, found);
      cycles(20);
      u_memory.hold_b_address = '1;
      wait_answered();
      check_page(second);
      check(first, 0);
      wait_answered();
    end

    // a fold whose summary write is held and then fails, with misses right behind it
    for (int variant = 0; variant < 2; variant++) begin
      first = page_number(R_A, 'h2f000 + variant);
      tag = 4'($urandom());
      poke_block(first, nearly_uniform(tag, 0, other_tag(tag)));
      image.add_error(summary_address(first), summary_address(first) + 1, 1'b0, 1'b1);
      check(first, 5);
      wait_answered();
      u_memory.hold_b_address = summary_address(first);
      set(first, 0, tag);
      check(first, 7);
      check(first, 0);
      for (int k = 0; k < 16; k++)
        check(page_number(R_D, 'h16000 + 32 * variant + k), 0);
      cycles(200);
      u_memory.hold_b_address = '1;
      wait_answered();
      check(first, 0);
      check(first, 200);
      wait_answered();
    end

    // a fold that loses its block slot to a miss of the page sharing it
    for (int variant = 0; variant < 4; variant++) begin
      first = page_number(R_A, 'h2f100 + variant);
      second = page_number(R_A, 'h2f100 + variant + 'h40);
      tag = 4'($urandom());
      tags = random_block();
      for (int g = 0; g < 64; g++)
        tags[4*g +: 4] = tag;
      tags[3:0] = other_tag(tag);
      poke_block(second, tags);
      poke_block(first, random_block());
      check(first, 1);
      wait_answered();
      check(second, 1);
      wait_answered();
      check(first, 2);
      set(second, 0, tag, variant);
      check(second, 0);
      check(second, 100);
      wait_answered();
      check_page(second);
      check_page(first);
      wait_answered();
    end

    // settings writes that meet a drain, with slow write responses
    u_memory.write_latency_min = 100;
    u_memory.write_latency_max = 200;
    enable_during_drain();
    attributes_during_drain();
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 120;

    hit_phase(64, 16, 0);
    finish_run("after the eviction cases");
  endtask

  // rst_mc_n low across exactly one clk_mc edge, so the synchronised reset lasts one cycle. It
  // acts at the second edge after the release, and the sweep is judged from there on.
  task automatic pulse_mc_reset();
    @(posedge clk_mc);
    #(mc_period * 0.3);
    rst_mc_n = 1'b0;
    @(posedge clk_mc);
    #(mc_period * 0.3);
    rst_mc_n = 1'b1;
    repeat (2) @(posedge clk_mc);
    #(mc_period * 0.5);
    drop_in_flight();
    rsp_held_valid = 1'b0;
    mc_sweep = 1'b1;
    first_accept_after_reset = -1;
  endtask

  // Writes to STATUS, ERRORS and ID get the two-cycle ERROR response and change nothing
  // (Interface, Access rules). A STATUS read right behind each write shows that no settings
  // transfer started.
  task automatic read_only_writes();
    bit [11:0] targets [3] = '{REG_STATUS, REG_ERRORS, REG_ID};
    int write_index [3];
    int read_index [3];
    bit [31:0] data;
    bit error;
    string seen;
    wait_status(32'h7, 32'h1, 200, "drained with no settings in transfer");
    foreach (targets[k]) begin
      write_index[k] = ahb_post(1'b1, targets[k], 32'hffff_ffff);
      read_index[k] = ahb_post(1'b0, REG_STATUS, 32'd0);
    end
    seen = "";
    foreach (targets[k]) begin
      ahb_wait(write_index[k], data, error);
      if (!error)
        fail($sformatf("write of ffffffff to read-only register %h: OKAY response, expected ERROR", targets[k]));
      ahb_wait(read_index[k], data, error);
      if (error || data != 32'h1)
        fail($sformatf("STATUS reads %h right after a write to %h, expected 00000001 (drained, no settings in transfer)",
                       data, targets[k]));
      seen = {seen, $sformatf(" %h ERROR, STATUS %h;", targets[k], data)};
    end
    ahb_expect(REG_STATUS, 32'h1, "STATUS after writes to the read-only registers");
    ahb_expect(REG_ERRORS, 32'd0, "ERRORS after a write to it");
    ahb_expect(REG_ID, 32'h5445_0001, "ID after a write to it");
    say({"writes of ffffffff to read-only registers:", seen, " ERRORS 0 and ID 54450001 read back"});
  endtask

  // A disabled engine answers address and request errors with status 2, tag 0 and match 0
  // (Interface, Requests and responses and Disabled engine). The model expects the same.
  task automatic disabled_request_errors();
    bit [47:0] address [4];
    bit [1:0] op [4] = '{2'd2, 2'd3, OP_CHECK, OP_SET};
    answer_t seen [$];
    string line;
    for (int k = 0; k < 4; k++) begin
      address[k] = address_of(page_number(R_A, 'h180), 16 * k);
      address[k][47:46] = (k < 2) ? 2'd0 : 2'(k - 1);
      send(op[k], address[k], 4'($urandom()));
    end
    while (requests.size() > 0 || staged || req_valid || in_flight > 0) begin
      @(posedge clk_mc);
      if (rsp_valid && rsp_ready)
        seen.push_back('{status: rsp_status, tag: rsp_tag, match: rsp_match});
    end
    if (seen.size() != 4)
      fail($sformatf("%0d responses to 4 request errors on a disabled engine", seen.size()));
    line = "request errors on a disabled engine answered";
    foreach (seen[k]) begin
      if (seen[k] != answer_t'{status: STATUS_REQUEST_ERROR, tag: 4'd0, match: 1'b0})
        fail($sformatf("request error on a disabled engine answered with status %0d tag %h match %0d, expected 2 0 0",
                       seen[k].status, seen[k].tag, seen[k].match));
      line = {line, $sformatf(" (%0d %h %0d)", seen[k].status, seen[k].tag, seen[k].match)};
    end
    say(line);
  endtask

  // A write of CTRL.enable = 1 clears the copy of STATUS.drained at once (Interface, Settings and
  // status), also when an earlier enable and disable went just before it. A base write right
  // behind a disable that follows such writes is refused until the engine has drained again, and
  // is taken once it has.
  task automatic enable_clears_drained();
    bit [31:0] base_low;
    bit [31:0] data [5];
    bit error [5];
    int index [5];
    base_low = {model.level1_base[31:19], 19'd0};
    wait_status(32'h7, 32'h1, 200, "drained with no settings in transfer");
    index[0] = ahb_post(1'b1, REG_CTRL, 32'd1);
    index[1] = ahb_post(1'b1, REG_CTRL, 32'd0);
    index[2] = ahb_post(1'b1, REG_CTRL, 32'd1);
    index[3] = ahb_post(1'b0, REG_STATUS, 32'd0);
    index[4] = ahb_post(1'b1, REG_CTRL, 32'd0);
    foreach (index[k])
      ahb_wait(index[k], data[k], error[k]);
    if (error[0] || error[1] || error[2] || error[3] || error[4])
      fail("a CTRL write or STATUS read got ERROR");
    if (data[3][0])
      fail($sformatf("STATUS reads %h right after CTRL writes of 1, 0 and 1: drained still 1", data[3]));
    say($sformatf("STATUS right after CTRL writes of 1, 0 and 1 reads %h", data[3]));
    wait_status(32'h7, 32'h1, 2000, "drained after CTRL writes of 1, 0, 1 and 0");

    index[0] = ahb_post(1'b1, REG_CTRL, 32'd1);
    index[1] = ahb_post(1'b1, REG_CTRL, 32'd0);
    index[2] = ahb_post(1'b1, REG_CTRL, 32'd1);
    index[3] = ahb_post(1'b1, REG_CTRL, 32'd0);
    index[4] = ahb_post(1'b1, REG_L1BASE_LO, base_low ^ 32'h8000_0000);
    foreach (index[k])
      ahb_wait(index[k], data[k], error[k]);
    if (error[0] || error[1] || error[2] || error[3])
      fail("a CTRL write got ERROR");
    if (!error[4])
      fail("L1BASE_LO write right after CTRL writes of 1, 0, 1 and 0: OKAY response, expected ERROR before a drain");
    ahb_expect(REG_L1BASE_LO, base_low, "L1BASE_LO after a write refused behind a disable");

    // once drained again the same write is taken
    wait_status(32'h7, 32'h1, 2000, "drained after CTRL writes of 1, 0, 1 and 0");
    ahb_write(REG_L1BASE_LO, base_low ^ 32'h8000_0000);
    ahb_expect(REG_L1BASE_LO, base_low ^ 32'h8000_0000, "L1BASE_LO written once drained");
    ahb_write(REG_L1BASE_LO, base_low);
    say("L1BASE_LO write right after CTRL writes of 1, 0, 1 and 0 got ERROR, and was taken once drained");
  endtask

  // table errors, request errors, register errors, attribute holding and a table change
  task automatic test_errors();
    bit [33:0] level1_error_page;
    bit [33:0] summary_error_page;
    bit [33:0] block_write_error_page;
    bit [33:0] summary_write_error_page;
    bit [33:0] block_read_error_page;
    bit [33:0] plain_page;
    bit [33:0] dirty_page;
    bit [31:0] data;
    bit [31:0] errors;
    bit [15:0] held_attributes;
    bit [33:0] expand_page;
    bit [3:0] expand_tag;
    bit entry_failed [2][BUILT_ENTRIES];
    int failures_missing [2];
    int busy;
    int write_kind;
    bit write_seen;
    bit [5:0] write_id;
    int unsigned granule;
    longint unsigned address;
    int waited;

    read_only_writes();
    build_table_x();
    configure(TABLE_X, random_attributes());
    settle_attributes();
    choose_hit_pages();
    choose_hot_pages(200);

    // a disabled, drained engine answers everything as disabled
    expect_disabled_answers(12);
    disabled_request_errors();

    level1_error_page = page_number(R_ERROR, 'h100);
    address = TABLE_X + 8 * longint'(R_ERROR);
    image.add_error(address & ~64'd31, (address & ~64'd31) + 32, 1'b1, 1'b0);
    summary_error_page = page_number(R_C, 'h12000);
    address = summary_address(summary_error_page);
    image.add_error(address, address + 1, 1'b1, 1'b0);
    block_write_error_page = page_number(R_C, 'h12100);
    poke_uniform(block_write_error_page, 4'd3);
    address = block_address(block_write_error_page);
    image.add_error(address, address + 128, 1'b0, 1'b1);
    summary_write_error_page = page_number(R_C, 'h12200);
    poke_uniform(summary_write_error_page, 4'd4);
    address = summary_address(summary_write_error_page);
    image.add_error(address, address + 1, 1'b0, 1'b1);
    block_read_error_page = page_number(R_C, 'h12300);
    poke_block(block_read_error_page, random_block());
    address = block_address(block_read_error_page);
    image.add_error(address, address + 128, 1'b1, 1'b0);

    for (int k = 0; k < 24; k++) begin
      plain_page = page_number(R_D, 'h15000 + 37 * k);
      if (k % 2 == 0) begin
        address = summary_address(plain_page);
        image.add_error(address, address + 1, 1'b1, 1'b0);
      end else begin
        poke_uniform(plain_page, 4'($urandom()));
        address = block_address(plain_page);
        image.add_error(address, address + 128, 1'b0, 1'b1);
      end
      hot_pages.push_back(plain_page);
    end

    enable_engine();
    feeding = 1'b1;
    for (int round = 0; round < 6; round++) begin
      check(level1_error_page, $urandom_range(0, 255));
      set(level1_error_page, $urandom_range(0, 255), 4'($urandom()));
      check(summary_error_page, $urandom_range(0, 255));
      set(summary_error_page, $urandom_range(0, 255), 4'($urandom()));
      set(block_write_error_page, $urandom_range(0, 255), 4'($urandom()));
      check(block_write_error_page, $urandom_range(0, 255));
      set(summary_write_error_page, $urandom_range(0, 255), 4'($urandom()));
      set(summary_write_error_page, $urandom_range(0, 255), 4'd4);
      check(summary_write_error_page, $urandom_range(0, 255));
      check(block_read_error_page, $urandom_range(0, 255));
      set(block_read_error_page, $urandom_range(0, 255), 4'($urandom()));
      for (int k = 0; k < 4; k++) begin
        send(OP_CHECK, {2'($urandom_range(1, 3)), 46'({$urandom(), $urandom()})}, 4'($urandom()));
        send(OP_SET, {2'($urandom_range(1, 3)), 46'({$urandom(), $urandom()})}, 4'($urandom()));
        send(2'($urandom_range(2, 3)), address_of(hot_pages[$urandom_range(0, hot_pages.size() - 1)], $urandom_range(0, 255)), 4'($urandom()));
      end
      cycles(300);
    end
    stop_feeding();
    wait_quiet(64);

    // An expand fails on its block or summary write while other tracking entries hold misses, so
    // it runs on an entry whose number its write ID carries (40 + entry). Each round holds a
    // random count of entries busy, and rounds go on until each kind of failing write has been
    // seen on every entry.
    foreach (entry_failed[kind, entry])
      entry_failed[kind][entry] = 1'b0;
    foreach (failures_missing[kind])
      failures_missing[kind] = BUILT_ENTRIES;
    for (int round = 0; round < 160 && failures_missing[0] + failures_missing[1] > 0; round++) begin
      busy = $urandom_range(0, BUILT_ENTRIES - 1);
      write_kind = (failures_missing[round % 2] > 0) ? round % 2 : 1 - round % 2;
      expand_page = page_number(R_C, 'h12400 + round);
      expand_tag = 4'($urandom());
      poke_uniform(expand_page, expand_tag);
      if (write_kind == 0) begin
        address = block_address(expand_page);
        image.add_error(address, address + 128, 1'b0, 1'b1);
      end else begin
        address = summary_address(expand_page);
        image.add_error(address, address + 1, 1'b0, 1'b1);
      end
      occupy_entries(busy);
      granule = $urandom_range(0, 255);
      set(expand_page, granule, other_tag(expand_tag));
      check(expand_page, (granule + 1) % 256);
      write_seen = 1'b0;
      waited = 0;
      while (requests.size() > 0 || staged || req_valid || in_flight > busy) begin
        @(posedge clk_mc);
        if (axi_awvalid && axi_awready && axi_awaddr[45:0] == (address & ~64'd31)) begin
          write_seen = 1'b1;
          write_id = axi_awid;
        end
        if (++waited > 6000)
          fail($sformatf("the failing expand of page %h was not answered within 6000 cycles while %0d other entries were busy",
                         expand_page, busy));
      end
      if (!write_seen)
        fail($sformatf("the expand of page %h was answered before its %s write was sent", expand_page,
                       choose(write_kind == 0, "block", "summary")));
      say($sformatf("expand of page %h answered after its %s write failed, on entry %0d with %0d others busy",
                    expand_page, choose(write_kind == 0, "block", "summary"), write_id - 6'd40, busy));
      if (write_id >= 6'd40 && write_id < 6'(40 + BUILT_ENTRIES) && !entry_failed[write_kind][write_id - 6'd40]) begin
        entry_failed[write_kind][write_id - 6'd40] = 1'b1;
        failures_missing[write_kind]--;
      end

      // the failed entry retires before the held misses are let go
      cycles(40);
      release_entries();
      check(expand_page, granule);
      wait_answered();
    end
    foreach (entry_failed[kind, entry])
      if (!entry_failed[kind][entry])
        fail($sformatf("in 160 rounds no failing %s write came from entry %0d", choose(kind == 0, "block", "summary"), entry));

    // ERRORS counts the error responses
    waited = 0;
    forever begin
      ahb_read(REG_ERRORS, errors);
      if (errors >= u_memory.error_transactions && errors <= u_memory.error_responses)
        break;
      if (++waited > 50)
        fail($sformatf("ERRORS reads %0d; the memory gave %0d failing transactions in %0d error responses",
                       errors, u_memory.error_transactions, u_memory.error_responses));
    end
    say($sformatf("ERRORS %0d for %0d failing transactions", errors, u_memory.error_transactions));

    // register errors
    ahb_write(REG_L1BASE_LO, 32'h1238_0000, 1'b1);
    ahb_write(REG_L1BASE_HI, 32'h0000_0011, 1'b1);
    ahb_expect(REG_L1BASE_LO, {TABLE_X[31:19], 19'd0}, "L1BASE_LO after a refused write");
    ahb_expect(REG_L1BASE_HI, {18'd0, TABLE_X[45:32]}, "L1BASE_HI after a refused write");
    ahb_write(12'h01c, 32'h1, 1'b1);
    ahb_read(12'h100, data, 1'b1);
    ahb_write(REG_CTRL, 32'h0, 1'b1, 3'd0);
    ahb_read(REG_ID, data, 1'b1, 3'd1);
    ahb_expect(REG_CTRL, 32'd1, "CTRL after a refused byte write");

    // attribute change while the AXI port is stalled
    u_memory.stall_ar = 1'b1;
    u_memory.stall_aw = 1'b1;
    for (int k = 0; k < 6; k++)
      check(cold_page(), $urandom_range(0, 255));
    for (int k = 0; k < 4; k++) begin
      plain_page = page_number(R_D, 'h14000 + k);
      poke_uniform(plain_page, 4'd1);
      set(plain_page, k, 4'd2);
    end
    waited = 0;
    while (!axi_arvalid) begin
      @(posedge clk_mc);
      if (++waited > 2000)
        fail("no read waited on the stalled AXI port");
    end
    held_attributes = random_attributes();
    write_attributes(held_attributes);
    cycles(200);
    u_memory.stall_ar = 1'b0;
    u_memory.stall_aw = 1'b0;
    wait_quiet(64);

    // disable, change the table base, enable: no tag of the old table survives
    plain_page = page_number(R_A, 'h13000);
    dirty_page = page_number(R_A, 'h13040);
    poke_uniform(plain_page, 4'd5);
    poke_block(dirty_page, random_block());
    check(plain_page, 9);
    set(dirty_page, 9, 4'($urandom()));
    set(dirty_page, 77, 4'($urandom()));
    wait_answered();
    disable_and_verify("before the table change");
    expect_disabled_answers(8);
    enable_clears_drained();

    image.clear_allowed();
    image.allow_table(TABLE_Y);
    model.set_base(TABLE_Y);
    map(TABLE_Y, R_A, region_base(6));
    map(TABLE_Y, R_B, region_base(1));
    map(TABLE_Y, R_C, region_base(2));
    write_level1(TABLE_Y, R_D, region_base(3), 1'b0);
    poke_uniform(plain_page, 4'd9);
    poke_block(dirty_page, random_block());
    ahb_write(REG_L1BASE_LO, {TABLE_Y[31:19], 19'd0});
    ahb_write(REG_L1BASE_HI, {18'd0, TABLE_Y[45:32]});
    ahb_expect(REG_L1BASE_LO, {TABLE_Y[31:19], 19'd0}, "L1BASE_LO after the table change");
    enable_engine();
    check(plain_page, 9);
    check_page(dirty_page);
    for (int k = 0; k < 300; k++)
      check(page_number(R_D, $urandom_range(0, 'hffff)), $urandom_range(0, 255));
    wait_answered();
    choose_hot_pages(300);
    feeding = 1'b1;
    cycles(1500);
    stop_feeding();
    wait_answered();
    choose_hit_pages();
    hit_phase(64, 16, 0);

    // ERRORS restarts at 0 after a clk_mc reset of one cycle that finds the engine idle. The
    // walker, which keeps the count, has its clock gated then, so only the reset opens it.
    ahb_read(REG_ERRORS, errors);
    if (errors == 0)
      fail("ERRORS reads 0 before the short clk_mc reset, so the reset cannot be seen to clear it");
    wait_quiet(64);
    pulse_mc_reset();
    begin
      string message;
      message = model.resync_after_reset();
      if (message != "")
        fail($sformatf("DRAM after a one-cycle clk_mc reset: %s", message));
    end
    settle_attributes();
    wait_ready("a one-cycle clk_mc reset");
    waited = 0;
    forever begin
      ahb_read(REG_ERRORS, errors);
      if (errors == 0)
        break;
      if (++waited > 20)
        fail($sformatf("ERRORS reads %0d after a one-cycle clk_mc reset, expected 0", errors));
      repeat (8) @(posedge hclk);
    end
    check(summary_error_page, $urandom_range(0, 255));
    wait_answered();

    // ERRORS restarts at 0 after a clk_mc reset, also one that finds the engine idle with no
    // request offered until req_ready rises
    ahb_read(REG_ERRORS, errors);
    if (errors == 0)
      fail("ERRORS reads 0 before the clk_mc reset, so the reset cannot be seen to clear it");
    wait_quiet(64);
    assert_mc_reset();
    while (mc_reset_edges < 8)
      @(posedge clk_mc);
    release_mc_reset();
    cycles(3);
    begin
      string message;
      message = model.resync_after_reset();
      if (message != "")
        fail($sformatf("DRAM after an idle clk_mc reset: %s", message));
    end
    settle_attributes();
    wait_ready("an idle clk_mc reset");
    waited = 0;
    forever begin
      ahb_read(REG_ERRORS, errors);
      if (errors == 0)
        break;
      if (++waited > 20)
        fail($sformatf("ERRORS reads %0d after a clk_mc reset, expected 0", errors));
      repeat (8) @(posedge hclk);
    end
    finish_run("after the table change");
  endtask

  // response back-pressure on a hit stream, then random back-pressure everywhere
  task automatic test_backpressure();
    int unsigned stalls [6] = '{3, 7, 12, 20, 40, 5};
    start_engine();
    choose_hit_pages();
    choose_hot_pages(500);
    foreach (hit_pages[i])
      check(hit_pages[i], $urandom_range(0, 255));
    wait_quiet(64);
    for (int i = 0; i < 600; i++)
      check(hit_pages[$urandom_range(0, hit_pages.size() - 1)], $urandom_range(0, 255));
    foreach (stalls[k]) begin
      cycles(60);
      rsp_low_cycles = stalls[k];
    end
    wait_answered();

    // with responses held back, no more requests are taken than the response FIFO holds
    for (int i = 0; i < 200; i++)
      check(hit_pages[$urandom_range(0, hit_pages.size() - 1)], $urandom_range(0, 255));
    cycles(20);
    rsp_low_cycles = 150;
    cycles(120);
    if (in_flight > 8)
      fail($sformatf("%0d requests taken and unanswered while rsp_ready was low; the response FIFO holds 8", in_flight));
    wait_answered();

    u_memory.ar_ready_percent = 30;
    u_memory.aw_ready_percent = 30;
    u_memory.w_ready_percent = 40;
    u_memory.r_valid_percent = 40;
    u_memory.b_valid_percent = 40;
    rsp_ready_percent = 60;
    feeding = 1'b1;
    cycles(12000);
    stop_feeding();
    wait_answered();
    u_memory.ar_ready_percent = 80;
    u_memory.aw_ready_percent = 80;
    u_memory.w_ready_percent = 80;
    u_memory.r_valid_percent = 85;
    u_memory.b_valid_percent = 85;
    rsp_ready_percent = 100;
    hit_phase(64, 16, 0);
    finish_run("after the back-pressure cases");
  endtask

  // ---------------------------------------------------------------------------
  // run selection

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", mc_period));
    if (test_name == "reset_ahb" || test_name == "errors")
      hclk_stretch = 1.003;
    hclk_period = 2.5 * mc_period * hclk_stretch;
  end

  initial begin
    forever begin
      #(mc_period / 2.0);
      cycle = cycle + 1;
      clk_mc = 1'b1;
      #(mc_period / 2.0);
      clk_mc = 1'b0;
    end
  end

  initial begin
    #(0.37 * mc_period);
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0);
    end
  end

  // watchdog
  initial begin
    #1;
    while (cycle < run_limit)
      @(posedge clk_mc);
    fail($sformatf("watchdog: the run passed %0d cycles", run_limit));
  end

  initial begin
    #0.1;
    fork
      feeder();
    join_none
    bring_up();
    case (test_name)
      "workload":     run_load(1'b0);
      "hits":         test_hits();
      "quarter":      run_load(1'b1);
      "idle":         test_idle();
      "reset_mc":     test_reset_mc();
      "reset_ahb":    test_reset_ahb();
      "order":        test_order();
      "retag":        test_retag();
      "misses":       test_misses();
      "evict":        test_evict();
      "errors":       test_errors();
      "backpressure": test_backpressure();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (!hit_latency_printed)
      print_hit_latency();
    say($sformatf("requests %0d answered %0d dropped by reset %0d, summary hits measured %0d",
                  accepted_total, answered_total, dropped_by_reset, hit_requests));
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
