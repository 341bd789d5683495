// Settings crossing from hclk to clk_mc and status crossing back.
// Each direction holds its word in registers of the sending domain and qualifies it with a
// four-phase request and acknowledge, so the receiver loads the word only while it is stable.
// A settings transfer starts on a register write, on a reload request from clk_mc and after
// hresetn (the register defaults). A status transfer starts when the status word changes, after
// every settings load and after rst_mc_n.
//
// clk_mc loads a settings word and acknowledges it in the same step, and never while the request
// stage drains or sweeps (settings_hold), so a transfer stays in flight, and STATUS.settings in
// transfer stays 1, until the engine has taken the values.
// rst_mc_n alone returns the clk_mc settings to the defaults. A transfer in flight stays
// unacknowledged until the sweep after the reset is over and is loaded then, and clk_mc gets the
// current registers again after it raises reload_request. The status sender restarts after a
// guard time and sends a fresh status word.
// hresetn alone returns the registers and the status view to their reset values, drops a status
// transfer in flight, and sends the defaults, which the clk_mc side answers with a fresh status
// word. Both crossings use levels only, so the number of earlier writes does not matter.
module te_settings_cdc (
  input  logic        hclk,
  input  logic        hclk_config,
  input  logic        hrst,
  input  logic        settings_write,
  input  logic        config_enable,
  input  logic        enable_write,
  input  logic [26:0] config_l1_base,
  input  logic [14:0] config_axi_attr,
  output logic        status_drained,
  output logic        status_active,
  output logic        status_busy,
  output logic [15:0] status_errors,
  output logic        settings_wake,
  input  logic        clk_mc,
  input  logic        rst,
  output logic        settings_valid,
  output logic        enable,
  output logic [26:0] l1_base,
  output logic [14:0] axi_attr,
  input  logic        reload_request,
  input  logic        settings_hold,
  input  logic        drained,
  input  logic        active,
  input  logic [15:0] errors
);

  // After rst_mc_n the status sender waits 31 cycles before it launches, so that hclk can finish
  // a load it started before the reset (at most about four hclk and two clk_mc cycles). The
  // settings receiver needs no such wait, because the sweep after rst_mc_n holds it for 256
  // cycles, by which time a request that is still high has a stable word behind it, and hresetn
  // keeps the request low for at least one hclk cycle before the next launch.
  localparam int StatusGuard = 31;

  localparam logic [14:0] AttrDefault = 15'h0033;

  // hclk side signals
  logic        settings_req;
  logic        settings_pending;
  logic        settings_idle;
  logic        settings_launch;
  logic        settings_ack_sync;
  logic        reload_sync;
  logic        held_enable;
  logic [1:0]  held_epoch;
  logic [1:0]  epoch;
  logic        enable_written;
  logic [26:0] held_l1_base;
  logic [14:0] held_axi_attr;
  logic        settings_wake_q;
  logic        status_req_sync;
  logic        status_ack;
  logic        status_req_last;
  logic        status_load;
  logic        status_drained_q;
  logic        status_active_q;
  logic [1:0]  status_epoch_q;
  logic [15:0] status_errors_q;

  // clk_mc side signals
  logic        settings_req_sync;
  logic        settings_ack;
  logic        settings_load;
  logic        settings_valid_q;
  logic        enable_q;
  logic [1:0]  epoch_q;
  logic [26:0] l1_base_q;
  logic [14:0] axi_attr_q;
  logic        reload_pending;
  logic        status_req;
  logic        status_force;
  logic [4:0]  status_guard;
  logic        status_guard_done;
  logic        status_launch;
  logic        status_ack_sync;
  logic [19:0] status_word;
  logic [19:0] held_status;

  // Synchronisers into hclk
  te_sync #(
    .Width(1)
  ) u_settings_ack_sync (
    .clk     (hclk),
    .data_in (settings_ack),
    .data_out(settings_ack_sync)
  );

  te_sync #(
    .Width(1)
  ) u_reload_sync (
    .clk     (hclk),
    .data_in (reload_pending),
    .data_out(reload_sync)
  );

  te_sync #(
    .Width(1)
  ) u_status_req_sync (
    .clk     (hclk),
    .data_in (status_req),
    .data_out(status_req_sync)
  );

  // Synchronisers into clk_mc
  te_sync #(
    .Width(1)
  ) u_settings_req_sync (
    .clk     (clk_mc),
    .data_in (settings_req),
    .data_out(settings_req_sync)
  );

  te_sync #(
    .Width(1)
  ) u_status_ack_sync (
    .clk     (clk_mc),
    .data_in (status_ack),
    .data_out(status_ack_sync)
  );

  // Settings sender, behind hclk_config
  // A new request waits for the acknowledge of the last one to fall
  assign settings_idle = ~settings_req & ~settings_ack_sync;
  assign settings_launch = settings_idle & (settings_pending | reload_sync);

  always_ff @(posedge hclk_config) begin
    if (hrst) begin
      settings_req <= 1'b0;
      settings_pending <= 1'b1;
    end else begin
      if (settings_launch) begin
        settings_req <= 1'b1;
      end else if (settings_ack_sync) begin
        settings_req <= 1'b0;
      end

      settings_pending <= settings_write | (settings_pending & ~settings_launch);
    end
  end

  // Epoch of the drained copy. A CTRL write of enable 1 stops the copy of drained from being
  // trusted at once (enable_written), and the launch that carries it advances the epoch, which
  // clk_mc returns in every status word sent after its load. A status word sent before that load
  // carries an older epoch: it reaches hclk within a few cycles of its launch, while the epoch
  // comes round again only after four more such launches, each a whole four-phase handshake.
  always_ff @(posedge hclk_config) begin
    if (hrst) begin
      epoch <= 2'd0;
      enable_written <= 1'b0;
    end else if (settings_launch) begin
      epoch <= epoch + 2'(enable_written);
      enable_written <= enable_write;
    end else begin
      enable_written <= enable_written | enable_write;
    end
  end

  // Held settings have no reset, so a load that clk_mc started before hresetn still sees them
  always_ff @(posedge hclk_config) begin
    if (settings_launch) begin
      held_enable <= config_enable;
      held_epoch <= epoch + 2'(enable_written);
      held_l1_base <= config_l1_base;
      held_axi_attr <= config_axi_attr;
    end
  end

  // Wake for the config gate, on hclk
  always_ff @(posedge hclk) begin
    if (hrst) begin
      settings_wake_q <= 1'b1;
    end else begin
      settings_wake_q <= settings_write | settings_pending | settings_req | reload_sync;
    end
  end

  assign settings_wake = settings_wake_q;
  assign status_busy = settings_pending | ~settings_idle;

  // Settings receiver, on clk_mc. The acknowledge rises only with a load, and falls after the
  // request, so a request is answered only once its word has been taken. No load is made while
  // the request stage drains or sweeps; the sweep after rst_mc_n also lets a request that was
  // high across the reset settle before it is loaded.
  assign settings_load = settings_req_sync & ~settings_ack & ~settings_hold;

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      settings_ack <= 1'b0;
      settings_valid_q <= 1'b0;
      enable_q <= 1'b0;
      epoch_q <= 2'd0;
      l1_base_q <= 27'd0;
      axi_attr_q <= AttrDefault;
      reload_pending <= 1'b0;
    end else begin
      settings_ack <= settings_req_sync & (settings_ack | settings_load);
      settings_valid_q <= settings_load;
      if (settings_load) begin
        enable_q <= held_enable;
        epoch_q <= held_epoch;
        l1_base_q <= held_l1_base;
        axi_attr_q <= held_axi_attr;
      end
      reload_pending <= reload_request | (reload_pending & ~settings_load);
    end
  end

  assign settings_valid = settings_valid_q;
  assign enable = enable_q;
  assign l1_base = l1_base_q;
  assign axi_attr = axi_attr_q;

  // Status sender, on clk_mc. Drained is sent low while the held enable is high, because the
  // engine may not have reacted to that load yet.
  assign status_word = {epoch_q, errors, active, drained & ~enable_q};
  assign status_guard_done = status_guard == 5'(StatusGuard);
  assign status_launch = ~status_req & ~status_ack_sync & status_guard_done & (status_force | (status_word != held_status));

  always_ff @(posedge clk_mc) begin
    if (rst) begin
      status_req <= 1'b0;
      status_force <= 1'b1;
      status_guard <= 5'd0;
    end else begin
      if (!status_guard_done) begin
        status_guard <= status_guard + 5'd1;
      end

      if (status_launch) begin
        status_req <= 1'b1;
      end else if (status_ack_sync) begin
        status_req <= 1'b0;
      end

      status_force <= settings_load | (status_force & ~status_launch);
    end
  end

  always_ff @(posedge clk_mc) begin
    if (status_launch) begin
      held_status <= status_word;
    end
  end

  // Status receiver, on hclk, reset as the settings receiver
  assign status_load = status_req_sync & ~status_req_last;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      status_ack <= 1'b0;
      status_req_last <= 1'b1;
      status_drained_q <= 1'b0;
      status_active_q <= 1'b0;
      status_epoch_q <= 2'd0;
      status_errors_q <= 16'd0;
    end else begin
      status_ack <= status_req_sync;
      status_req_last <= status_req_sync;
      if (status_load) begin
        status_epoch_q <= held_status[19:18];
        status_errors_q <= held_status[17:2];
        status_active_q <= held_status[1];
        status_drained_q <= held_status[0];
      end
    end
  end

  // A status word older than the last CTRL write of enable 1 is not trusted as drained
  assign status_drained = status_drained_q & (status_epoch_q == epoch) & ~enable_written;
  assign status_active = status_active_q;
  assign status_errors = status_errors_q;

endmodule
