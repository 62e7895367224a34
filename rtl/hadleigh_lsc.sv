// Compressed-block cache index and segment cleaner, top level.
module hadleigh_lsc
  import lsc_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lite_clk,
  input  logic                  lite_rst_n,

  // LOOKUP PORT
  input  logic                  lookup_req_valid,
  output logic                  lookup_req_ready,
  input  logic [63:0]           lookup_req_data,
  input  logic [15:0]           lookup_req_tag,
  output logic                  lookup_rsp_valid,
  output logic [63:0]           lookup_rsp_data,
  output logic [15:0]           lookup_rsp_tag,

  // COMMIT PORT
  input  logic                  commit_req_valid,
  output logic                  commit_req_ready,
  input  logic [63:0]           commit_req_data,
  input  logic [15:0]           commit_req_tag,
  output logic                  commit_rsp_valid,
  output logic [63:0]           commit_rsp_data,
  output logic [15:0]           commit_rsp_tag,

  // AXI4 MASTER
  output logic                  m_axi_awvalid,
  input  logic                  m_axi_awready,
  output logic [39:0]           m_axi_awaddr,
  output logic [7:0]            m_axi_awlen,
  output logic [2:0]            m_axi_awsize,
  output logic [1:0]            m_axi_awburst,
  output logic                  m_axi_wvalid,
  input  logic                  m_axi_wready,
  output logic [127:0]          m_axi_wdata,
  output logic [15:0]           m_axi_wstrb,
  output logic                  m_axi_wlast,
  input  logic                  m_axi_bvalid,
  output logic                  m_axi_bready,
  input  logic [1:0]            m_axi_bresp,
  output logic                  m_axi_arvalid,
  input  logic                  m_axi_arready,
  output logic [39:0]           m_axi_araddr,
  output logic [7:0]            m_axi_arlen,
  output logic [2:0]            m_axi_arsize,
  output logic [1:0]            m_axi_arburst,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [127:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rlast,

  // COPY DESCRIPTORS
  output logic                  copy_valid,
  input  logic                  copy_ready,
  output logic [95:0]           copy_desc,

  // AXI4-LITE SLAVE, lite_clk
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [15:0]           s_axil_awaddr,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  output logic [1:0]            s_axil_bresp,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  input  logic [15:0]           s_axil_araddr,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,

  // TEST
  input  logic                  test_mode,
  input  logic                  scan_enable,
  input  logic [SCAN_W-1:0]     scan_in,
  output logic [SCAN_W-1:0]     scan_out,
  input  logic                  bist_enable,
  output logic                  bist_done,
  output logic                  bist_fail
);

endmodule
