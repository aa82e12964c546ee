module vwr_top
  import vwr_pkg::*;
(
  input  logic         clk,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         pwr_south_iso,
  input  logic         pwr_south_rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output wire  [31:0]  scan_out,

  input  logic [127:0] phy0_rx_data,
  input  logic         phy0_rx_valid,
  output logic         phy0_rx_ready,
  output logic [127:0] phy0_tx_data,
  output logic         phy0_tx_valid,
  input  logic         phy0_tx_ready,

  input  logic [127:0] phy1_rx_data,
  input  logic         phy1_rx_valid,
  output logic         phy1_rx_ready,
  output logic [127:0] phy1_tx_data,
  output logic         phy1_tx_valid,
  input  logic         phy1_tx_ready,

  input  logic [127:0] phy2_rx_data,
  input  logic         phy2_rx_valid,
  output logic         phy2_rx_ready,
  output logic [127:0] phy2_tx_data,
  output logic         phy2_tx_valid,
  input  logic         phy2_tx_ready,

  input  logic [127:0] phy3_rx_data,
  input  logic         phy3_rx_valid,
  output logic         phy3_rx_ready,
  output logic [127:0] phy3_tx_data,
  output logic         phy3_tx_valid,
  input  logic         phy3_tx_ready,

  input  logic [127:0] phy4_rx_data,
  input  logic         phy4_rx_valid,
  output logic         phy4_rx_ready,
  output logic [127:0] phy4_tx_data,
  output logic         phy4_tx_valid,
  input  logic         phy4_tx_ready,

  input  logic [127:0] phy5_rx_data,
  input  logic         phy5_rx_valid,
  output logic         phy5_rx_ready,
  output logic [127:0] phy5_tx_data,
  output logic         phy5_tx_valid,
  input  logic         phy5_tx_ready,

  input  logic [127:0] phy6_rx_data,
  input  logic         phy6_rx_valid,
  output logic         phy6_rx_ready,
  output logic [127:0] phy6_tx_data,
  output logic         phy6_tx_valid,
  input  logic         phy6_tx_ready,

  input  logic [127:0] phy7_rx_data,
  input  logic         phy7_rx_valid,
  output logic         phy7_rx_ready,
  output logic [127:0] phy7_tx_data,
  output logic         phy7_tx_valid,
  input  logic         phy7_tx_ready
);

  localparam int KEY_BITS = LENGTH_LSB - TAG_LSB;
  localparam int SOUTH = PORTS / 2;

  // clock and power
  logic                            clock;
  logic                            global_rst_n;
  logic                            south_tile_rst_n;
  logic                            south_rst_n;
  logic [SOUTH-1:0]                isolation;
  logic [SOUTH-1:0]                phy_isolation;
  logic [SOUTH-1:0]                south_absent;
  logic [SOUTH-1:0][PORTS-1:0]     column_absent;
  logic [PORTS-1:0]                port_rst_n;

  // crossbar side of every tile, after the clamps
  wire  [PORTS-1:0][WORD_BITS-1:0] link_data;
  wire  [PORTS-1:0]                link_valid;
  wire  [PORTS-1:0]                link_cfg;
  wire  [PORTS-1:0]                credit_valid;
  wire  [PORTS-1:0][3:0]           credit_source;
  wire  [PORTS-1:0]                cfg_rvalid;
  wire  [PORTS-1:0][31:0]          cfg_rdata;

  // south tile outputs ahead of the clamps
  wire  [SOUTH-1:0][WORD_BITS-1:0] south_out_data;
  wire  [SOUTH-1:0]                south_out_valid;
  wire  [SOUTH-1:0]                south_out_cfg;
  wire  [SOUTH-1:0]                south_credit_valid;
  wire  [SOUTH-1:0][3:0]           south_credit_source;
  wire  [SOUTH-1:0]                south_rvalid;
  wire  [SOUTH-1:0][31:0]          south_rdata;
  wire  [SOUTH-1:0][3:0]           south_scan_out;
  wire  [SOUTH-1:0]                south_rx_ready;
  wire  [SOUTH-1:0][WORD_BITS-1:0] south_tx_data;
  wire  [SOUTH-1:0]                south_tx_valid;

  // input fifos
  wire  [PORTS-1:0]                link_credit;
  wire  [PORTS-1:0][WORD_BITS-1:0] head_data;
  wire  [PORTS-1:0][WORD_BITS-1:0] sent_data;
  wire  [PORTS-1:0]                head_frame;
  wire  [PORTS-1:0]                head_config;
  wire  [PORTS-1:0][PORTS-1:0]     head_destination;
  wire  [PORTS-1:0][KEY_BITS-1:0]  head_key;
  wire  [PORTS-1:0][KEY_BITS-1:0]  next_key;
  wire  [PORTS-1:0]                advance;
  wire  [PORTS-1:0]                discarded;

  // allocation
  logic [PORTS-1:0]                grant;
  logic [PORTS-1:0][PORTS:0]       select;
  logic [PORTS-1:0]                response_credit;

  // outputs
  wire  [PORTS-1:0][WORD_BITS-1:0] out_data;
  wire  [PORTS-1:0]                out_valid;
  wire  [PORTS-1:0][3:0]           out_source;

  // configuration
  logic [PORTS-1:0]                config_lock;
  logic [PORTS-1:0]                cfg_valid;
  logic                            cfg_write;
  logic [11:0]                     cfg_addr;
  logic [31:0]                     cfg_wdata;
  logic                            response_absent;
  logic [3:0]                      response_target;
  logic [31:0]                     response_value;
  logic [PORTS-1:0]                response_request;

  clock_mux u_clock_mux (
    .clk          (clk),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .selected_clk (clock)
  );

  power_control u_power (
    .clk              (clock),
    .rst_n            (rst_n),
    .scan_mode        (scan_mode),
    .pwr_south_iso    (pwr_south_iso),
    .pwr_south_rst_n  (pwr_south_rst_n),
    .global_rst_n     (global_rst_n),
    .south_tile_rst_n (south_tile_rst_n),
    .south_rst_n      (south_rst_n),
    .isolation        (isolation),
    .phy_isolation    (phy_isolation),
    .south_absent     (south_absent)
  );

  // absent flags of every port, one copy for each spine column; only the south
  // row can be absent
  for (genvar k = 0; k < SOUTH; k++) begin : column
    assign column_absent[k] = {{SOUTH{south_absent[k]}}, {SOUTH{1'b0}}};
  end

  // The south tiles take the south row's hold ahead of its register, so that
  // a reset reaches their rx registers at the same edge as the north tiles'.
  assign port_rst_n = {{SOUTH{south_rst_n}}, {SOUTH{global_rst_n}}};

  // north row
  vwr_tile u_tile_0 (
    .clk                  (clock),
    .rst_n                (global_rst_n),
    .phy_rx_data          (phy0_rx_data),
    .phy_rx_valid         (phy0_rx_valid),
    .phy_rx_ready         (phy0_rx_ready),
    .phy_tx_data          (phy0_tx_data),
    .phy_tx_valid         (phy0_tx_valid),
    .phy_tx_ready         (phy0_tx_ready),
    .xbar_out_data        (link_data[0]),
    .xbar_out_valid       (link_valid[0]),
    .xbar_out_cfg         (link_cfg[0]),
    .xbar_out_credit      (link_credit[0]),
    .xbar_in_data         (out_data[0]),
    .xbar_in_valid        (out_valid[0]),
    .xbar_in_src          (out_source[0]),
    .xbar_in_absent       (column_absent[0]),
    .xbar_in_credit_valid (credit_valid[0]),
    .xbar_in_credit_src   (credit_source[0]),
    .cfg_valid            (cfg_valid[0]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid[0]),
    .cfg_rdata            (cfg_rdata[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  vwr_tile u_tile_1 (
    .clk                  (clock),
    .rst_n                (global_rst_n),
    .phy_rx_data          (phy1_rx_data),
    .phy_rx_valid         (phy1_rx_valid),
    .phy_rx_ready         (phy1_rx_ready),
    .phy_tx_data          (phy1_tx_data),
    .phy_tx_valid         (phy1_tx_valid),
    .phy_tx_ready         (phy1_tx_ready),
    .xbar_out_data        (link_data[1]),
    .xbar_out_valid       (link_valid[1]),
    .xbar_out_cfg         (link_cfg[1]),
    .xbar_out_credit      (link_credit[1]),
    .xbar_in_data         (out_data[1]),
    .xbar_in_valid        (out_valid[1]),
    .xbar_in_src          (out_source[1]),
    .xbar_in_absent       (column_absent[1]),
    .xbar_in_credit_valid (credit_valid[1]),
    .xbar_in_credit_src   (credit_source[1]),
    .cfg_valid            (cfg_valid[1]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid[1]),
    .cfg_rdata            (cfg_rdata[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  vwr_tile u_tile_2 (
    .clk                  (clock),
    .rst_n                (global_rst_n),
    .phy_rx_data          (phy2_rx_data),
    .phy_rx_valid         (phy2_rx_valid),
    .phy_rx_ready         (phy2_rx_ready),
    .phy_tx_data          (phy2_tx_data),
    .phy_tx_valid         (phy2_tx_valid),
    .phy_tx_ready         (phy2_tx_ready),
    .xbar_out_data        (link_data[2]),
    .xbar_out_valid       (link_valid[2]),
    .xbar_out_cfg         (link_cfg[2]),
    .xbar_out_credit      (link_credit[2]),
    .xbar_in_data         (out_data[2]),
    .xbar_in_valid        (out_valid[2]),
    .xbar_in_src          (out_source[2]),
    .xbar_in_absent       (column_absent[2]),
    .xbar_in_credit_valid (credit_valid[2]),
    .xbar_in_credit_src   (credit_source[2]),
    .cfg_valid            (cfg_valid[2]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid[2]),
    .cfg_rdata            (cfg_rdata[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  vwr_tile u_tile_3 (
    .clk                  (clock),
    .rst_n                (global_rst_n),
    .phy_rx_data          (phy3_rx_data),
    .phy_rx_valid         (phy3_rx_valid),
    .phy_rx_ready         (phy3_rx_ready),
    .phy_tx_data          (phy3_tx_data),
    .phy_tx_valid         (phy3_tx_valid),
    .phy_tx_ready         (phy3_tx_ready),
    .xbar_out_data        (link_data[3]),
    .xbar_out_valid       (link_valid[3]),
    .xbar_out_cfg         (link_cfg[3]),
    .xbar_out_credit      (link_credit[3]),
    .xbar_in_data         (out_data[3]),
    .xbar_in_valid        (out_valid[3]),
    .xbar_in_src          (out_source[3]),
    .xbar_in_absent       (column_absent[3]),
    .xbar_in_credit_valid (credit_valid[3]),
    .xbar_in_credit_src   (credit_source[3]),
    .cfg_valid            (cfg_valid[3]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (cfg_rvalid[3]),
    .cfg_rdata            (cfg_rdata[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  // south row, every output through a clamp of its column
  vwr_tile u_tile_4 (
    .clk                  (clock),
    .rst_n                (south_tile_rst_n),
    .phy_rx_data          (phy4_rx_data),
    .phy_rx_valid         (phy4_rx_valid),
    .phy_rx_ready         (south_rx_ready[0]),
    .phy_tx_data          (south_tx_data[0]),
    .phy_tx_valid         (south_tx_valid[0]),
    .phy_tx_ready         (phy4_tx_ready),
    .xbar_out_data        (south_out_data[0]),
    .xbar_out_valid       (south_out_valid[0]),
    .xbar_out_cfg         (south_out_cfg[0]),
    .xbar_out_credit      (link_credit[4]),
    .xbar_in_data         (out_data[4]),
    .xbar_in_valid        (out_valid[4]),
    .xbar_in_src          (out_source[4]),
    .xbar_in_absent       (column_absent[0]),
    .xbar_in_credit_valid (south_credit_valid[0]),
    .xbar_in_credit_src   (south_credit_source[0]),
    .cfg_valid            (cfg_valid[4]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (south_rvalid[0]),
    .cfg_rdata            (south_rdata[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (south_scan_out[0])
  );

  iso_clamp #(
    .WIDTH (WORD_BITS + 44)
  ) u_clamp_link_4 (
    .iso      (isolation[0]),
    .data_in  ({south_out_data[0], south_out_valid[0], south_out_cfg[0], south_credit_valid[0],
                south_credit_source[0], south_rvalid[0], south_rdata[0], south_scan_out[0]}),
    .data_out ({link_data[4], link_valid[4], link_cfg[4], credit_valid[4],
                credit_source[4], cfg_rvalid[4], cfg_rdata[4], scan_out[19:16]})
  );

  iso_clamp #(
    .WIDTH (WORD_BITS + 2)
  ) u_clamp_phy_4 (
    .iso      (phy_isolation[0]),
    .data_in  ({south_rx_ready[0], south_tx_data[0], south_tx_valid[0]}),
    .data_out ({phy4_rx_ready, phy4_tx_data, phy4_tx_valid})
  );

  vwr_tile u_tile_5 (
    .clk                  (clock),
    .rst_n                (south_tile_rst_n),
    .phy_rx_data          (phy5_rx_data),
    .phy_rx_valid         (phy5_rx_valid),
    .phy_rx_ready         (south_rx_ready[1]),
    .phy_tx_data          (south_tx_data[1]),
    .phy_tx_valid         (south_tx_valid[1]),
    .phy_tx_ready         (phy5_tx_ready),
    .xbar_out_data        (south_out_data[1]),
    .xbar_out_valid       (south_out_valid[1]),
    .xbar_out_cfg         (south_out_cfg[1]),
    .xbar_out_credit      (link_credit[5]),
    .xbar_in_data         (out_data[5]),
    .xbar_in_valid        (out_valid[5]),
    .xbar_in_src          (out_source[5]),
    .xbar_in_absent       (column_absent[1]),
    .xbar_in_credit_valid (south_credit_valid[1]),
    .xbar_in_credit_src   (south_credit_source[1]),
    .cfg_valid            (cfg_valid[5]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (south_rvalid[1]),
    .cfg_rdata            (south_rdata[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:20]),
    .scan_out             (south_scan_out[1])
  );

  iso_clamp #(
    .WIDTH (WORD_BITS + 44)
  ) u_clamp_link_5 (
    .iso      (isolation[1]),
    .data_in  ({south_out_data[1], south_out_valid[1], south_out_cfg[1], south_credit_valid[1],
                south_credit_source[1], south_rvalid[1], south_rdata[1], south_scan_out[1]}),
    .data_out ({link_data[5], link_valid[5], link_cfg[5], credit_valid[5],
                credit_source[5], cfg_rvalid[5], cfg_rdata[5], scan_out[23:20]})
  );

  iso_clamp #(
    .WIDTH (WORD_BITS + 2)
  ) u_clamp_phy_5 (
    .iso      (phy_isolation[1]),
    .data_in  ({south_rx_ready[1], south_tx_data[1], south_tx_valid[1]}),
    .data_out ({phy5_rx_ready, phy5_tx_data, phy5_tx_valid})
  );

  vwr_tile u_tile_6 (
    .clk                  (clock),
    .rst_n                (south_tile_rst_n),
    .phy_rx_data          (phy6_rx_data),
    .phy_rx_valid         (phy6_rx_valid),
    .phy_rx_ready         (south_rx_ready[2]),
    .phy_tx_data          (south_tx_data[2]),
    .phy_tx_valid         (south_tx_valid[2]),
    .phy_tx_ready         (phy6_tx_ready),
    .xbar_out_data        (south_out_data[2]),
    .xbar_out_valid       (south_out_valid[2]),
    .xbar_out_cfg         (south_out_cfg[2]),
    .xbar_out_credit      (link_credit[6]),
    .xbar_in_data         (out_data[6]),
    .xbar_in_valid        (out_valid[6]),
    .xbar_in_src          (out_source[6]),
    .xbar_in_absent       (column_absent[2]),
    .xbar_in_credit_valid (south_credit_valid[2]),
    .xbar_in_credit_src   (south_credit_source[2]),
    .cfg_valid            (cfg_valid[6]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (south_rvalid[2]),
    .cfg_rdata            (south_rdata[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[27:24]),
    .scan_out             (south_scan_out[2])
  );

  iso_clamp #(
    .WIDTH (WORD_BITS + 44)
  ) u_clamp_link_6 (
    .iso      (isolation[2]),
    .data_in  ({south_out_data[2], south_out_valid[2], south_out_cfg[2], south_credit_valid[2],
                south_credit_source[2], south_rvalid[2], south_rdata[2], south_scan_out[2]}),
    .data_out ({link_data[6], link_valid[6], link_cfg[6], credit_valid[6],
                credit_source[6], cfg_rvalid[6], cfg_rdata[6], scan_out[27:24]})
  );

  iso_clamp #(
    .WIDTH (WORD_BITS + 2)
  ) u_clamp_phy_6 (
    .iso      (phy_isolation[2]),
    .data_in  ({south_rx_ready[2], south_tx_data[2], south_tx_valid[2]}),
    .data_out ({phy6_rx_ready, phy6_tx_data, phy6_tx_valid})
  );

  vwr_tile u_tile_7 (
    .clk                  (clock),
    .rst_n                (south_tile_rst_n),
    .phy_rx_data          (phy7_rx_data),
    .phy_rx_valid         (phy7_rx_valid),
    .phy_rx_ready         (south_rx_ready[3]),
    .phy_tx_data          (south_tx_data[3]),
    .phy_tx_valid         (south_tx_valid[3]),
    .phy_tx_ready         (phy7_tx_ready),
    .xbar_out_data        (south_out_data[3]),
    .xbar_out_valid       (south_out_valid[3]),
    .xbar_out_cfg         (south_out_cfg[3]),
    .xbar_out_credit      (link_credit[7]),
    .xbar_in_data         (out_data[7]),
    .xbar_in_valid        (out_valid[7]),
    .xbar_in_src          (out_source[7]),
    .xbar_in_absent       (column_absent[3]),
    .xbar_in_credit_valid (south_credit_valid[3]),
    .xbar_in_credit_src   (south_credit_source[3]),
    .cfg_valid            (cfg_valid[7]),
    .cfg_write            (cfg_write),
    .cfg_addr             (cfg_addr),
    .cfg_wdata            (cfg_wdata),
    .cfg_rvalid           (south_rvalid[3]),
    .cfg_rdata            (south_rdata[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:28]),
    .scan_out             (south_scan_out[3])
  );

  iso_clamp #(
    .WIDTH (WORD_BITS + 44)
  ) u_clamp_link_7 (
    .iso      (isolation[3]),
    .data_in  ({south_out_data[3], south_out_valid[3], south_out_cfg[3], south_credit_valid[3],
                south_credit_source[3], south_rvalid[3], south_rdata[3], south_scan_out[3]}),
    .data_out ({link_data[7], link_valid[7], link_cfg[7], credit_valid[7],
                credit_source[7], cfg_rvalid[7], cfg_rdata[7], scan_out[31:28]})
  );

  iso_clamp #(
    .WIDTH (WORD_BITS + 2)
  ) u_clamp_phy_7 (
    .iso      (phy_isolation[3]),
    .data_in  ({south_rx_ready[3], south_tx_data[3], south_tx_valid[3]}),
    .data_out ({phy7_rx_ready, phy7_tx_data, phy7_tx_valid})
  );

  // input fifos, ports k and k + 4 in spine column k
  xbar_input u_input_0 (
    .clk              (clock),
    .rst_n            (port_rst_n[0]),
    .scan_en          (scan_en),
    .link_data        (link_data[0]),
    .link_valid       (link_valid[0]),
    .link_cfg         (link_cfg[0]),
    .link_credit      (link_credit[0]),
    .absent           (column_absent[0]),
    .grant            (grant[0]),
    .config_lock      (config_lock[0]),
    .head_data        (head_data[0]),
    .sent_data        (sent_data[0]),
    .head_frame       (head_frame[0]),
    .head_config      (head_config[0]),
    .head_destination (head_destination[0]),
    .head_key         (head_key[0]),
    .next_key         (next_key[0]),
    .advance          (advance[0]),
    .discarded        (discarded[0])
  );

  xbar_input u_input_1 (
    .clk              (clock),
    .rst_n            (port_rst_n[1]),
    .scan_en          (scan_en),
    .link_data        (link_data[1]),
    .link_valid       (link_valid[1]),
    .link_cfg         (link_cfg[1]),
    .link_credit      (link_credit[1]),
    .absent           (column_absent[1]),
    .grant            (grant[1]),
    .config_lock      (config_lock[1]),
    .head_data        (head_data[1]),
    .sent_data        (sent_data[1]),
    .head_frame       (head_frame[1]),
    .head_config      (head_config[1]),
    .head_destination (head_destination[1]),
    .head_key         (head_key[1]),
    .next_key         (next_key[1]),
    .advance          (advance[1]),
    .discarded        (discarded[1])
  );

  xbar_input u_input_2 (
    .clk              (clock),
    .rst_n            (port_rst_n[2]),
    .scan_en          (scan_en),
    .link_data        (link_data[2]),
    .link_valid       (link_valid[2]),
    .link_cfg         (link_cfg[2]),
    .link_credit      (link_credit[2]),
    .absent           (column_absent[2]),
    .grant            (grant[2]),
    .config_lock      (config_lock[2]),
    .head_data        (head_data[2]),
    .sent_data        (sent_data[2]),
    .head_frame       (head_frame[2]),
    .head_config      (head_config[2]),
    .head_destination (head_destination[2]),
    .head_key         (head_key[2]),
    .next_key         (next_key[2]),
    .advance          (advance[2]),
    .discarded        (discarded[2])
  );

  xbar_input u_input_3 (
    .clk              (clock),
    .rst_n            (port_rst_n[3]),
    .scan_en          (scan_en),
    .link_data        (link_data[3]),
    .link_valid       (link_valid[3]),
    .link_cfg         (link_cfg[3]),
    .link_credit      (link_credit[3]),
    .absent           (column_absent[3]),
    .grant            (grant[3]),
    .config_lock      (config_lock[3]),
    .head_data        (head_data[3]),
    .sent_data        (sent_data[3]),
    .head_frame       (head_frame[3]),
    .head_config      (head_config[3]),
    .head_destination (head_destination[3]),
    .head_key         (head_key[3]),
    .next_key         (next_key[3]),
    .advance          (advance[3]),
    .discarded        (discarded[3])
  );

  xbar_input u_input_4 (
    .clk              (clock),
    .rst_n            (port_rst_n[4]),
    .scan_en          (scan_en),
    .link_data        (link_data[4]),
    .link_valid       (link_valid[4]),
    .link_cfg         (link_cfg[4]),
    .link_credit      (link_credit[4]),
    .absent           (column_absent[0]),
    .grant            (grant[4]),
    .config_lock      (config_lock[4]),
    .head_data        (head_data[4]),
    .sent_data        (sent_data[4]),
    .head_frame       (head_frame[4]),
    .head_config      (head_config[4]),
    .head_destination (head_destination[4]),
    .head_key         (head_key[4]),
    .next_key         (next_key[4]),
    .advance          (advance[4]),
    .discarded        (discarded[4])
  );

  xbar_input u_input_5 (
    .clk              (clock),
    .rst_n            (port_rst_n[5]),
    .scan_en          (scan_en),
    .link_data        (link_data[5]),
    .link_valid       (link_valid[5]),
    .link_cfg         (link_cfg[5]),
    .link_credit      (link_credit[5]),
    .absent           (column_absent[1]),
    .grant            (grant[5]),
    .config_lock      (config_lock[5]),
    .head_data        (head_data[5]),
    .sent_data        (sent_data[5]),
    .head_frame       (head_frame[5]),
    .head_config      (head_config[5]),
    .head_destination (head_destination[5]),
    .head_key         (head_key[5]),
    .next_key         (next_key[5]),
    .advance          (advance[5]),
    .discarded        (discarded[5])
  );

  xbar_input u_input_6 (
    .clk              (clock),
    .rst_n            (port_rst_n[6]),
    .scan_en          (scan_en),
    .link_data        (link_data[6]),
    .link_valid       (link_valid[6]),
    .link_cfg         (link_cfg[6]),
    .link_credit      (link_credit[6]),
    .absent           (column_absent[2]),
    .grant            (grant[6]),
    .config_lock      (config_lock[6]),
    .head_data        (head_data[6]),
    .sent_data        (sent_data[6]),
    .head_frame       (head_frame[6]),
    .head_config      (head_config[6]),
    .head_destination (head_destination[6]),
    .head_key         (head_key[6]),
    .next_key         (next_key[6]),
    .advance          (advance[6]),
    .discarded        (discarded[6])
  );

  xbar_input u_input_7 (
    .clk              (clock),
    .rst_n            (port_rst_n[7]),
    .scan_en          (scan_en),
    .link_data        (link_data[7]),
    .link_valid       (link_valid[7]),
    .link_cfg         (link_cfg[7]),
    .link_credit      (link_credit[7]),
    .absent           (column_absent[3]),
    .grant            (grant[7]),
    .config_lock      (config_lock[7]),
    .head_data        (head_data[7]),
    .sent_data        (sent_data[7]),
    .head_frame       (head_frame[7]),
    .head_config      (head_config[7]),
    .head_destination (head_destination[7]),
    .head_key         (head_key[7]),
    .next_key         (next_key[7]),
    .advance          (advance[7]),
    .discarded        (discarded[7])
  );

  xbar_allocator u_allocator (
    .clk              (clock),
    .port_rst_n       (port_rst_n),
    .absent           (column_absent),
    .head_frame       (head_frame),
    .head_destination (head_destination),
    .head_key         (head_key),
    .next_key         (next_key),
    .advance          (advance),
    .credit_valid     (credit_valid),
    .credit_source    (credit_source),
    .response_request (response_request),
    .grant            (grant),
    .select           (select),
    .response_credit  (response_credit)
  );

  // output stages
  xbar_output u_output_0 (
    .clk             (clock),
    .rst_n           (port_rst_n[0]),
    .sent_data       (sent_data),
    .absent          (column_absent[0]),
    .head_frame      (head_frame),
    .head_key        (head_key),
    .response_absent (response_absent),
    .response_target (response_target),
    .response_addr   (cfg_addr),
    .response_value  (response_value),
    .select          (select[0]),
    .out_data        (out_data[0]),
    .out_valid       (out_valid[0]),
    .out_source      (out_source[0])
  );

  xbar_output u_output_1 (
    .clk             (clock),
    .rst_n           (port_rst_n[1]),
    .sent_data       (sent_data),
    .absent          (column_absent[1]),
    .head_frame      (head_frame),
    .head_key        (head_key),
    .response_absent (response_absent),
    .response_target (response_target),
    .response_addr   (cfg_addr),
    .response_value  (response_value),
    .select          (select[1]),
    .out_data        (out_data[1]),
    .out_valid       (out_valid[1]),
    .out_source      (out_source[1])
  );

  xbar_output u_output_2 (
    .clk             (clock),
    .rst_n           (port_rst_n[2]),
    .sent_data       (sent_data),
    .absent          (column_absent[2]),
    .head_frame      (head_frame),
    .head_key        (head_key),
    .response_absent (response_absent),
    .response_target (response_target),
    .response_addr   (cfg_addr),
    .response_value  (response_value),
    .select          (select[2]),
    .out_data        (out_data[2]),
    .out_valid       (out_valid[2]),
    .out_source      (out_source[2])
  );

  xbar_output u_output_3 (
    .clk             (clock),
    .rst_n           (port_rst_n[3]),
    .sent_data       (sent_data),
    .absent          (column_absent[3]),
    .head_frame      (head_frame),
    .head_key        (head_key),
    .response_absent (response_absent),
    .response_target (response_target),
    .response_addr   (cfg_addr),
    .response_value  (response_value),
    .select          (select[3]),
    .out_data        (out_data[3]),
    .out_valid       (out_valid[3]),
    .out_source      (out_source[3])
  );

  xbar_output u_output_4 (
    .clk             (clock),
    .rst_n           (port_rst_n[4]),
    .sent_data       (sent_data),
    .absent          (column_absent[0]),
    .head_frame      (head_frame),
    .head_key        (head_key),
    .response_absent (response_absent),
    .response_target (response_target),
    .response_addr   (cfg_addr),
    .response_value  (response_value),
    .select          (select[4]),
    .out_data        (out_data[4]),
    .out_valid       (out_valid[4]),
    .out_source      (out_source[4])
  );

  xbar_output u_output_5 (
    .clk             (clock),
    .rst_n           (port_rst_n[5]),
    .sent_data       (sent_data),
    .absent          (column_absent[1]),
    .head_frame      (head_frame),
    .head_key        (head_key),
    .response_absent (response_absent),
    .response_target (response_target),
    .response_addr   (cfg_addr),
    .response_value  (response_value),
    .select          (select[5]),
    .out_data        (out_data[5]),
    .out_valid       (out_valid[5]),
    .out_source      (out_source[5])
  );

  xbar_output u_output_6 (
    .clk             (clock),
    .rst_n           (port_rst_n[6]),
    .sent_data       (sent_data),
    .absent          (column_absent[2]),
    .head_frame      (head_frame),
    .head_key        (head_key),
    .response_absent (response_absent),
    .response_target (response_target),
    .response_addr   (cfg_addr),
    .response_value  (response_value),
    .select          (select[6]),
    .out_data        (out_data[6]),
    .out_valid       (out_valid[6]),
    .out_source      (out_source[6])
  );

  xbar_output u_output_7 (
    .clk             (clock),
    .rst_n           (port_rst_n[7]),
    .sent_data       (sent_data),
    .absent          (column_absent[3]),
    .head_frame      (head_frame),
    .head_key        (head_key),
    .response_absent (response_absent),
    .response_target (response_target),
    .response_addr   (cfg_addr),
    .response_value  (response_value),
    .select          (select[7]),
    .out_data        (out_data[7]),
    .out_valid       (out_valid[7]),
    .out_source      (out_source[7])
  );

  config_decoder u_config (
    .clk              (clock),
    .rst_n            (global_rst_n),
    .south_rst_n      (south_rst_n),
    .absent           (column_absent[0]),
    .head_data        (head_data),
    .head_config      (head_config),
    .discarded        (discarded),
    .config_lock      (config_lock),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rdata        (cfg_rdata),
    .response_absent  (response_absent),
    .response_target  (response_target),
    .response_value   (response_value),
    .response_request (response_request),
    .response_credit  (response_credit)
  );

endmodule
