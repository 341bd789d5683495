// AHB-Lite response checks on the configuration port
`timescale 1ns/1ps

module te_ahb_checker (
  input logic        hclk,
  input logic        hresetn,
  input logic        checks_on,
  input logic        hsel,
  input logic [1:0]  htrans,
  input logic        hready,
  input logic        hreadyout,
  input logic        hresp,
  input logic [31:0] hrdata
);

  bit          data_phase = 1'b0;
  bit          error_first = 1'b0;
  int unsigned reset_edges = 0;
  bit          live = 1'b0;

  function automatic void fail(string message);
    tag_model_pkg::bench_fail($sformatf("ahb protocol: %s (at %0.1f ns)", message, $realtime));
  endfunction

  always @(posedge hclk) begin
    if (!hresetn)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;

    // From the first edge that samples hresetn low, the subordinate rests (Interface, Resets)
    if (checks_on && reset_edges >= 1 && (hresp || !hreadyout || hrdata != 32'd0))
      fail($sformatf("hreadyout %b hresp %b hrdata %h while hresetn is asserted", hreadyout, hresp, hrdata));

    if (!hresetn || !checks_on) begin
      live <= checks_on && reset_edges >= 2;
      data_phase <= 1'b0;
      error_first <= 1'b0;
    end else if (live) begin
      // an IDLE or unselected slot gets a zero-wait OKAY
      if (!data_phase && (!hreadyout || hresp))
        fail($sformatf("response without a transfer (hreadyout %b hresp %b)", hreadyout, hresp));

      // ERROR takes two cycles, the first with hreadyout low
      if (error_first && !(hresp && hreadyout))
        fail($sformatf("second ERROR cycle missing (hreadyout %b hresp %b)", hreadyout, hresp));
      if (hresp && hreadyout && !error_first)
        fail("ERROR completed without its first cycle");
      error_first <= hresp && !hreadyout;

      if (hready)
        data_phase <= hsel && htrans[1];
    end
  end

endmodule
