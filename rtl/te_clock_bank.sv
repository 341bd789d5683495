// Root clock gates and their enables
module te_clock_bank (
  input  logic clk_mc,
  input  logic hclk,
  input  logic scan_en,
  input  logic rst,
  input  logic hrst,
  input  logic sweep,
  input  logic lookup_wake,
  input  logic tagblock_wake,
  input  logic walker_wake,
  input  logic axi_wake,
  input  logic compaction_wake,
  input  logic stage_read_wake,
  input  logic config_wake,
  output logic clk_lookup,
  output logic clk_tagblock,
  output logic clk_walker,
  output logic clk_axi,
  output logic clk_compaction,
  output logic clk_stage_read,
  output logic hclk_config
);

  logic mc_open;
  logic lookup_enable;
  logic tagblock_enable;
  logic walker_enable;
  logic axi_enable;
  logic compaction_enable;
  logic stage_read_enable;
  logic config_enable;

  // Each wake is its unit's wake register, and for the walker, the AXI manager and the
  // compaction writer also the valid or request signals of their neighbours ORed in, some of
  // them through logic; static timing checks each enable at its gate. Reset and sweep open
  // every group so that each register sees them.
  assign mc_open = rst | sweep;
  assign lookup_enable = mc_open | lookup_wake;
  assign tagblock_enable = mc_open | tagblock_wake;
  assign walker_enable = mc_open | walker_wake;
  assign axi_enable = mc_open | axi_wake;
  assign compaction_enable = mc_open | compaction_wake;
  assign stage_read_enable = mc_open | stage_read_wake;
  assign config_enable = hrst | config_wake;

  // clk_mc gates
  te_clock_gate u_gate_lookup (
    .clk        (clk_mc),
    .enable     (lookup_enable),
    .test_enable(scan_en),
    .gated_clock(clk_lookup)
  );

  te_clock_gate u_gate_tagblock (
    .clk        (clk_mc),
    .enable     (tagblock_enable),
    .test_enable(scan_en),
    .gated_clock(clk_tagblock)
  );

  te_clock_gate u_gate_walker (
    .clk        (clk_mc),
    .enable     (walker_enable),
    .test_enable(scan_en),
    .gated_clock(clk_walker)
  );

  te_clock_gate u_gate_axi (
    .clk        (clk_mc),
    .enable     (axi_enable),
    .test_enable(scan_en),
    .gated_clock(clk_axi)
  );

  te_clock_gate u_gate_compaction (
    .clk        (clk_mc),
    .enable     (compaction_enable),
    .test_enable(scan_en),
    .gated_clock(clk_compaction)
  );

  te_clock_gate u_gate_stage_read (
    .clk        (clk_mc),
    .enable     (stage_read_enable),
    .test_enable(scan_en),
    .gated_clock(clk_stage_read)
  );

  // hclk gate
  te_clock_gate u_gate_config (
    .clk        (hclk),
    .enable     (config_enable),
    .test_enable(scan_en),
    .gated_clock(hclk_config)
  );

endmodule
