// ============================================================================
// ucn_top.v  Block ports around its clock root, one register a domain
// ============================================================================

module ucn_top (core_clk, adc_clk, chain_rx_clk, chain_tx_clk, rst_core_n, rst_adc_n, rst_chain_rx_n,
  rst_chain_tx_n, test_mode, scan_en, scan_in, scan_out, cfg_phase, sample_data, sample_valid,
  link_rx_data, link_rx_ctl, link_tx_data, link_tx_ctl, axi_awaddr, axi_awvalid, axi_awready,
  axi_wdata, axi_wstrb, axi_wvalid, axi_wready, axi_bresp, axi_bvalid, axi_bready, axi_araddr,
  axi_arvalid, axi_arready, axi_rdata, axi_rresp, axi_rvalid, axi_rready, est_data, est_valid,
  est_last, est_ready);
  input core_clk;
  input adc_clk;
  input chain_rx_clk;
  input chain_tx_clk;
  input rst_core_n;
  input rst_adc_n;
  input rst_chain_rx_n;
  input rst_chain_tx_n;
  input test_mode;
  input scan_en;
  input [79:0] scan_in;
  output [79:0] scan_out;
  output cfg_phase;
  input [191:0] sample_data;
  input [7:0] sample_valid;
  input [63:0] link_rx_data;
  input [4:0] link_rx_ctl;
  output [63:0] link_tx_data;
  output [4:0] link_tx_ctl;
  input [11:0] axi_awaddr;
  input axi_awvalid;
  output axi_awready;
  input [31:0] axi_wdata;
  input [3:0] axi_wstrb;
  input axi_wvalid;
  output axi_wready;
  output [1:0] axi_bresp;
  output axi_bvalid;
  input axi_bready;
  input [11:0] axi_araddr;
  input axi_arvalid;
  output axi_arready;
  output [31:0] axi_rdata;
  output [1:0] axi_rresp;
  output axi_rvalid;
  input axi_rready;
  input [95:0] est_data;
  input est_valid;
  input est_last;
  output est_ready;

  wire divide_n;
  wire select_n;
  wire cfg_clk;
  wire lane_enable_n;
  wire gram_enable_n;
  wire lane_clk;
  wire gram_clk;

  // Divider and cfg_clk bypass mux
  DFFHQNx1_ASAP7_75t_R \u_root_cluster/divide$_DFF_PN0_  (.CLK(core_clk), .D(divide_n), .QN(divide_n));
  INVx1_ASAP7_75t_R \u_root_cluster/u_cfg_mux/select_n  (.A(test_mode), .Y(select_n));
  AO22x2_ASAP7_75t_R \u_root_cluster/u_cfg_mux/u_mux  (.A1(core_clk), .A2(test_mode), .B1(divide_n),
    .B2(select_n), .Y(cfg_clk));
  DFFHQNx1_ASAP7_75t_R \u_root_cluster/cfg_phase$_DFF_P_  (.CLK(core_clk), .D(axi_awvalid), .QN(cfg_phase));

  // Gates of lane 0 and of the Gram engine
  DFFHQNx1_ASAP7_75t_R \u_root_cluster/gate_enable[0]$_DFF_P_  (.CLK(core_clk), .D(est_valid), .QN(lane_enable_n));
  DFFHQNx1_ASAP7_75t_R \u_root_cluster/gate_enable[8]$_DFF_P_  (.CLK(core_clk), .D(est_last), .QN(gram_enable_n));
  ICGx2_ASAP7_75t_R \u_root_cluster/g_gate[0].u_gate/u_icg  (.CLK(core_clk), .ENA(lane_enable_n), .SE(test_mode),
    .GCLK(lane_clk));
  ICGx2_ASAP7_75t_R \u_root_cluster/g_gate[8].u_gate/u_icg  (.CLK(core_clk), .ENA(gram_enable_n), .SE(test_mode),
    .GCLK(gram_clk));

  // One register of each domain
  ucn_lane u_lane0 (.core_clk(lane_clk), .adc_clk(adc_clk), .sample_data(sample_data[0]), .scan_in(scan_in[0]),
    .scan_out(scan_out[0]));
  DFFHQNx1_ASAP7_75t_R \u_gram/sum[0]$_DFF_P_  (.CLK(gram_clk), .D(est_data[0]), .QN(est_ready));
  DFFHQNx1_ASAP7_75t_R \u_registers/rdata[0]$_DFF_P_  (.CLK(cfg_clk), .D(axi_wdata[0]), .QN(axi_rdata[0]));
  DFFHQNx1_ASAP7_75t_R \u_chain_path/u_link_rx/word[0]$_DFF_P_  (.CLK(chain_rx_clk), .D(link_rx_data[0]),
    .QN(scan_out[78]));
  DFFHQNx1_ASAP7_75t_R \u_chain_path/u_link_tx/word[0]$_DFF_P_  (.CLK(chain_tx_clk), .D(scan_in[79]),
    .QN(link_tx_data[0]));
endmodule
