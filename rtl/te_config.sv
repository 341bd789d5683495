// AHB-Lite subordinate and register file of the tag engine.
// The address phase is decoded and checked on the ungated hclk, which also drives HREADYOUT,
// HRESP and the wake of the config gate, so the first transfer after hresetn or after an idle
// spell is always captured. The register file sits behind hclk_config and is written at the end
// of the data phase. An illegal access gets the two-cycle ERROR response and changes nothing.
module te_config (
  input  logic        hclk,
  input  logic        hclk_config,
  input  logic        hresetn,
  output logic        hrst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        settings_write,
  output logic        config_enable,
  output logic        enable_write,
  output logic [26:0] config_l1_base,
  output logic [14:0] config_axi_attr,
  input  logic        status_drained,
  input  logic        status_active,
  input  logic        status_busy,
  input  logic [15:0] status_errors,
  input  logic        settings_wake,
  output logic        config_wake
);

  // Register indices, offset / 4
  localparam logic [2:0] IndexCtrl = 3'd0;
  localparam logic [2:0] IndexStatus = 3'd1;
  localparam logic [2:0] IndexBaseLow = 3'd2;
  localparam logic [2:0] IndexBaseHigh = 3'd3;
  localparam logic [2:0] IndexAxiAttr = 3'd4;
  localparam logic [2:0] IndexErrors = 3'd5;
  localparam logic [2:0] IndexId = 3'd6;

  localparam logic [31:0] IdValue = 32'h5445_0001;

  logic        hrst_q;
  logic        transfer;
  logic [2:0]  address_index;
  logic        address_mapped;
  logic        base_write;
  logic        enable_next;
  logic        base_locked;
  logic        illegal;
  logic        data_valid;
  logic        data_write;
  logic [2:0]  data_index;
  logic        error_first;
  logic        error_second;
  logic        ahb_wake;
  logic        write_commit;
  logic        ctrl_enable;
  logic        read_only_write;
  logic [12:0] base_low;
  logic [13:0] base_high;
  logic [3:0]  arcache;
  logic [3:0]  awcache;
  logic [2:0]  prot;
  logic [3:0]  qos;
  logic [31:0] read_value;

  // hresetn through one register stage
  always_ff @(posedge hclk) begin
    hrst_q <= ~hresetn;
  end

  assign hrst = hrst_q;

  // Address phase decode
  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & hresetn;
  assign address_index = ahb_haddr[4:2];
  assign address_mapped = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[1:0] == 2'd0) & (address_index <= IndexId);
  assign base_write = ahb_hwrite & ((address_index == IndexBaseLow) | (address_index == IndexBaseHigh));
  assign read_only_write = ahb_hwrite & ((address_index == IndexStatus) | (address_index == IndexErrors)
                                         | (address_index == IndexId));

  // A CTRL write in its data phase counts already, so a base write right behind it is checked
  // against the new enable. The register file is still in reset while hrst is high.
  assign enable_next = hrst_q ? 1'b0 : (write_commit & (data_index == IndexCtrl)) ? ahb_hwdata[0] : ctrl_enable;
  assign base_locked = enable_next | ~status_drained | hrst_q;
  assign illegal = ~address_mapped | (ahb_hsize != 3'b010) | (base_write & base_locked) | read_only_write;

  // Address phase registers, on the ungated hclk. They need no reset because transfer is
  // held low by hresetn itself, and hresetn rather than hrst qualifies it so that the first
  // address phase after reset is taken. The second ERROR cycle is qualified by hresetn as well,
  // so that from the first edge at which hresetn is low HRESP is OKAY.
  always_ff @(posedge hclk) begin
    data_valid <= transfer;
    error_first <= transfer & illegal;
    error_second <= error_first & hresetn;
    ahb_wake <= transfer & ahb_hwrite;
    if (transfer) begin
      data_write <= ahb_hwrite;
      data_index <= address_index;
    end
  end

  assign ahb_hreadyout = ~error_first;
  assign ahb_hresp = error_first | error_second;
  assign config_wake = ahb_wake | settings_wake;

  // Register file, behind hclk_config
  // Every accepted write starts a settings transfer; a CTRL write of enable 1 also tells the
  // crossing to stop trusting its copy of drained
  assign write_commit = data_valid & data_write & ~error_first;
  assign settings_write = write_commit;
  assign enable_write = write_commit & (data_index == IndexCtrl) & ahb_hwdata[0];

  always_ff @(posedge hclk_config) begin
    if (hrst_q) begin
      ctrl_enable <= 1'b0;
      base_low <= 13'd0;
      base_high <= 14'd0;
      arcache <= 4'b0011;
      awcache <= 4'b0011;
      prot <= 3'd0;
      qos <= 4'd0;
    end else if (write_commit) begin
      case (data_index)
        IndexCtrl: begin
          ctrl_enable <= ahb_hwdata[0];
        end
        IndexBaseLow: begin
          base_low <= ahb_hwdata[31:19];
        end
        IndexBaseHigh: begin
          base_high <= ahb_hwdata[13:0];
        end
        IndexAxiAttr: begin
          arcache <= ahb_hwdata[3:0];
          awcache <= ahb_hwdata[7:4];
          prot <= ahb_hwdata[10:8];
          qos <= ahb_hwdata[15:12];
        end
        default: begin
        end
      endcase
    end
  end

  assign config_enable = ctrl_enable;
  assign config_l1_base = {base_high, base_low};
  assign config_axi_attr = {qos, prot, awcache, arcache};

  // Read data, driven only in the data phase of a read
  always_comb begin
    case (data_index)
      IndexCtrl: read_value = {31'd0, ctrl_enable};
      IndexStatus: read_value = {29'd0, status_busy, status_active, status_drained};
      IndexBaseLow: read_value = {base_low, 19'd0};
      IndexBaseHigh: read_value = {18'd0, base_high};
      IndexAxiAttr: read_value = {16'd0, qos, 1'b0, prot, awcache, arcache};
      IndexErrors: read_value = {16'd0, status_errors};
      IndexId: read_value = IdValue;
      default: read_value = 32'd0;
    endcase
  end

  assign ahb_hrdata = (data_valid & ~data_write & ~error_first) ? read_value : 32'd0;

endmodule
