module cqs_pair (
  input          core_clk,
  input          core_rst_n,
  input          ahb_hclk,
  input          ahb_hresetn,

  // completions and SQ-head updates, one set per copy
  input          cqs0_cpl_valid,
  output         cqs0_cpl_ready,
  input  [159:0] cqs0_cpl_data,
  input          cqs0_sqh_valid,
  output         cqs0_sqh_ready,
  input  [31:0]  cqs0_sqh_data,
  input          cqs1_cpl_valid,
  output         cqs1_cpl_ready,
  input  [159:0] cqs1_cpl_data,
  input          cqs1_sqh_valid,
  output         cqs1_sqh_ready,
  input  [31:0]  cqs1_sqh_data,

  // credits and descriptors, one set per copy
  input          cqs0_crd_valid,
  output         cqs0_crd_ready,
  input  [31:0]  cqs0_crd_data,
  output         cqs0_dsc_valid,
  input          cqs0_dsc_ready,
  output [191:0] cqs0_dsc_data,
  input          cqs1_crd_valid,
  output         cqs1_crd_ready,
  input  [31:0]  cqs1_crd_data,
  output         cqs1_dsc_valid,
  input          cqs1_dsc_ready,
  output [191:0] cqs1_dsc_data,

  // AHB-Lite, one port for both copies, haddr[16] selects the copy
  input          ahb_hsel,
  input  [16:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output [31:0]  ahb_hrdata,

  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  // reset synchronizers
  reg [1:0] core_reset_sync;
  reg       core_reset_q;
  reg [1:0] copy_reset_q;
  reg [1:0] ahb_reset_sync;
  reg       ahb_reset_q;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_sync <= 2'b00;
    end else begin
      core_reset_sync <= {core_reset_sync[0], 1'b1};
    end
  end

  // each copy's core_rst_n from a register of its own beside its pin, for
  // the 200 ps budget of that port
  always @(posedge core_clk) begin
    core_reset_q <= core_reset_sync[1];
    copy_reset_q <= {2{core_reset_sync[1]}};
  end

  always @(posedge ahb_hclk or negedge ahb_hresetn) begin
    if (!ahb_hresetn) begin
      ahb_reset_sync <= 2'b00;
    end else begin
      ahb_reset_sync <= {ahb_reset_sync[0], 1'b1};
    end
  end

  always @(posedge ahb_hclk) begin
    ahb_reset_q <= ahb_reset_sync[1];
  end

  // microsecond tick, every 1,000 cycles
  reg [9:0] tick_count;
  reg       tick_q;

  always @(posedge core_clk) begin
    if (!core_reset_q || tick_count == 10'd999) begin
      tick_count <= 10'd0;
    end else begin
      tick_count <= tick_count + 10'd1;
    end
    tick_q <= core_reset_q && tick_count == 10'd999;
  end

  // AHB select and data phase
  wire [1:0]  hsel = {ahb_hsel & ahb_haddr[16], ahb_hsel & ~ahb_haddr[16]};
  wire [1:0]  hreadyout;
  wire [1:0]  hresp;
  wire [63:0] hrdata;
  reg         data_copy;

  always @(posedge ahb_hclk) begin
    if (!ahb_reset_q) begin
      data_copy <= 1'b0;
    end else if (ahb_hready) begin
      data_copy <= ahb_haddr[16];
    end
  end

  assign ahb_hreadyout = data_copy ? hreadyout[1] : hreadyout[0];
  assign ahb_hresp = data_copy ? hresp[1] : hresp[0];
  assign ahb_hrdata = data_copy ? hrdata[63:32] : hrdata[31:0];

  // stream registers
  // Every stream is registered once in each direction at the top, so the
  // neighbours see valid and ready one cycle later and must hold two entries
  // of skid.
  reg [1:0]   cpl_valid_q;
  reg [319:0] cpl_data_q;
  reg [1:0]   sqh_valid_q;
  reg [63:0]  sqh_data_q;
  reg [1:0]   crd_valid_q;
  reg [63:0]  crd_data_q;
  reg [1:0]   dsc_ready_q;
  reg [1:0]   cpl_ready_q;
  reg [1:0]   sqh_ready_q;
  reg [1:0]   crd_ready_q;
  reg [1:0]   dsc_valid_q;
  reg [383:0] dsc_data_q;
  wire [1:0]   cpl_ready;
  wire [1:0]   sqh_ready;
  wire [1:0]   crd_ready;
  wire [1:0]   dsc_valid;
  wire [383:0] dsc_data;

  always @(posedge core_clk) begin
    cpl_valid_q <= {2{core_reset_q}} & {cqs1_cpl_valid, cqs0_cpl_valid};
    cpl_data_q  <= {cqs1_cpl_data, cqs0_cpl_data};
    sqh_valid_q <= {2{core_reset_q}} & {cqs1_sqh_valid, cqs0_sqh_valid};
    sqh_data_q  <= {cqs1_sqh_data, cqs0_sqh_data};
    crd_valid_q <= {2{core_reset_q}} & {cqs1_crd_valid, cqs0_crd_valid};
    crd_data_q  <= {cqs1_crd_data, cqs0_crd_data};
    dsc_ready_q <= {cqs1_dsc_ready, cqs0_dsc_ready};
    cpl_ready_q <= cpl_ready;
    sqh_ready_q <= sqh_ready;
    crd_ready_q <= crd_ready;
    dsc_valid_q <= dsc_valid;
    dsc_data_q  <= dsc_data;
  end

  assign {cqs1_cpl_ready, cqs0_cpl_ready} = cpl_ready_q;
  assign {cqs1_sqh_ready, cqs0_sqh_ready} = sqh_ready_q;
  assign {cqs1_crd_ready, cqs0_crd_ready} = crd_ready_q;
  assign {cqs1_dsc_valid, cqs0_dsc_valid} = dsc_valid_q;
  assign {cqs1_dsc_data, cqs0_dsc_data} = dsc_data_q;

  // the copies, scan chains of the first continued in the second
  wire [15:0] chain_middle;

  imola_cqs u_cqs0 (
    .core_clk      (core_clk),
    .core_rst_n    (copy_reset_q[0]),
    .tick_1us      (tick_q),
    .cpl_valid     (cpl_valid_q[0]),
    .cpl_ready     (cpl_ready[0]),
    .cpl_data      (cpl_data_q[159:0]),
    .sqh_valid     (sqh_valid_q[0]),
    .sqh_ready     (sqh_ready[0]),
    .sqh_data      (sqh_data_q[31:0]),
    .crd_valid     (crd_valid_q[0]),
    .crd_ready     (crd_ready[0]),
    .crd_data      (crd_data_q[31:0]),
    .dsc_valid     (dsc_valid[0]),
    .dsc_ready     (dsc_ready_q[0]),
    .dsc_data      (dsc_data[191:0]),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_reset_q),
    .ahb_hsel      (hsel[0]),
    .ahb_haddr     (ahb_haddr[15:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (hreadyout[0]),
    .ahb_hresp     (hresp[0]),
    .ahb_hrdata    (hrdata[31:0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (chain_middle)
  );

  imola_cqs u_cqs1 (
    .core_clk      (core_clk),
    .core_rst_n    (copy_reset_q[1]),
    .tick_1us      (tick_q),
    .cpl_valid     (cpl_valid_q[1]),
    .cpl_ready     (cpl_ready[1]),
    .cpl_data      (cpl_data_q[319:160]),
    .sqh_valid     (sqh_valid_q[1]),
    .sqh_ready     (sqh_ready[1]),
    .sqh_data      (sqh_data_q[63:32]),
    .crd_valid     (crd_valid_q[1]),
    .crd_ready     (crd_ready[1]),
    .crd_data      (crd_data_q[63:32]),
    .dsc_valid     (dsc_valid[1]),
    .dsc_ready     (dsc_ready_q[1]),
    .dsc_data      (dsc_data[383:192]),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_reset_q),
    .ahb_hsel      (hsel[1]),
    .ahb_haddr     (ahb_haddr[15:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (hreadyout[1]),
    .ahb_hresp     (hresp[1]),
    .ahb_hrdata    (hrdata[63:32]),
    .scan_en       (scan_en),
    .scan_in       (chain_middle),
    .scan_out      (scan_out)
  );

endmodule
