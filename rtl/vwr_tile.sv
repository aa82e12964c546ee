module vwr_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] phy_rx_data,
  input  logic         phy_rx_valid,
  output logic         phy_rx_ready,
  output logic [127:0] phy_tx_data,
  output logic         phy_tx_valid,
  input  logic         phy_tx_ready,
  output logic [127:0] xbar_out_data,
  output logic         xbar_out_valid,
  output logic         xbar_out_cfg,
  input  logic         xbar_out_credit,
  input  logic [127:0] xbar_in_data,
  input  logic         xbar_in_valid,
  input  logic [3:0]   xbar_in_src,
  input  logic [7:0]   xbar_in_absent,
  output logic         xbar_in_credit_valid,
  output logic [3:0]   xbar_in_credit_src,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // reset register
  logic reset_q;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // The handshake registers and the ingress also see the pin, so ready, valid
  // and credits are already 0 in the first cycle after rst_n is sampled low.
  assign port_rst_n = rst_n & reset_q;

  // scan chains are stitched by the flow
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = 4'b0000;

  // schedule registers
  logic [831:0] pack_context_0;
  logic [831:0] pack_context_1;
  logic [831:0] unpack_context_0;
  logic [831:0] unpack_context_1;
  logic [383:0] slot_active;
  logic [383:0] slot_shadow;
  logic         slot_commit_pending;
  logic         slot_commit;
  logic [319:0] receive_active;
  logic [319:0] receive_shadow;
  logic         receive_commit_pending;
  logic         receive_commit;
  logic [15:0]  commit_tag;
  logic         crc_inject;
  logic         frame_sent;
  logic         frame_released;
  logic         crc_error;
  logic         stale_frame;
  logic         missed_frame;
  logic         closed_frame;
  logic         dropped_word;
  logic [15:0]  expected_tag;
  logic         window_synchronized;
  logic [1:0]   unpack_busy;

  schedule_regs u_schedule (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .pack_context_0(pack_context_0),
    .pack_context_1(pack_context_1),
    .unpack_context_0(unpack_context_0),
    .unpack_context_1(unpack_context_1),
    .slot_active(slot_active),
    .slot_shadow(slot_shadow),
    .slot_commit_pending(slot_commit_pending),
    .slot_commit(slot_commit),
    .receive_active(receive_active),
    .receive_shadow(receive_shadow),
    .receive_commit_pending(receive_commit_pending),
    .receive_commit(receive_commit),
    .commit_tag(commit_tag),
    .crc_inject(crc_inject),
    .frame_sent(frame_sent),
    .frame_released(frame_released),
    .crc_error(crc_error),
    .stale_frame(stale_frame),
    .missed_frame(missed_frame),
    .closed_frame(closed_frame),
    .dropped_word(dropped_word),
    .expected_tag(expected_tag),
    .window_synchronized(window_synchronized),
    .unpack_busy(unpack_busy)
  );

  // only entry 0 of the slot shadow is read outside the registers
  logic unused_shadow;

  assign unused_shadow = ^{slot_shadow[383:11], receive_shadow};

  // rx register at the pins
  // Ready falls only at the first edge that samples rst_n low, so a word can
  // still move at that edge. It is held through the reset and taken as slot 0
  // after it, unless the next edge samples rst_n low as well, which shows that
  // the word was offered while the reset pin was active.
  logic [127:0] rx_data_q;
  logic         rx_valid_q;
  logic         rx_held_q;

  always_ff @(posedge clk) begin
    if (phy_rx_ready)
      rx_data_q <= phy_rx_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n && !reset_q) begin
      rx_valid_q <= 1'b0;
      rx_held_q <= 1'b0;
    end else if (phy_rx_ready) begin
      rx_valid_q <= phy_rx_valid;
      rx_held_q <= !port_rst_n;
    end else if (port_rst_n) begin
      rx_valid_q <= 1'b0;
      rx_held_q <= 1'b0;
    end else begin
      rx_valid_q <= rx_valid_q & rx_held_q;
    end
  end

  // ingress
  logic         advance;
  logic [127:0] queue_data;
  logic         queue_valid;
  logic [1:0]   queue_select;
  logic [3:0]   queue_flags;

  ingress_queue u_ingress (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data_q),
    .rx_valid(rx_valid_q),
    .rx_ready(phy_rx_ready),
    .slot_active(slot_active),
    .slot_shadow_first(slot_shadow[10:0]),
    .slot_commit_pending(slot_commit_pending),
    .commit_tag(commit_tag),
    .slot_commit(slot_commit),
    .dropped_word(dropped_word),
    .advance(advance),
    .out_data(queue_data),
    .out_valid(queue_valid),
    .out_select(queue_select),
    .out_flags(queue_flags)
  );

  logic [127:0] packed_data;
  logic         packed_valid;
  logic [3:0]   packed_flags;

  pack_network u_pack (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .advance(advance),
    .context_0(pack_context_0),
    .context_1(pack_context_1),
    .in_data(queue_data),
    .in_valid(queue_valid),
    .in_select(queue_select),
    .in_flags(queue_flags),
    .out_data(packed_data),
    .out_valid(packed_valid),
    .out_flags(packed_flags)
  );

  logic [127:0] link_data;
  logic         link_valid;
  logic         link_cfg;

  frame_builder u_frame (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .in_data(packed_data),
    .in_valid(packed_valid),
    .in_flags(packed_flags),
    .crc_inject(crc_inject),
    .credit_return(xbar_out_credit),
    .advance(advance),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_cfg(link_cfg),
    .frame_sent(frame_sent)
  );

  // outbound link register
  always_ff @(posedge clk) begin
    xbar_out_data <= link_data;
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      xbar_out_valid <= 1'b0;
      xbar_out_cfg <= 1'b0;
    end else begin
      xbar_out_valid <= link_valid;
      xbar_out_cfg <= link_cfg;
    end
  end

  // inbound link register, absent flags kept in step with the words
  logic [127:0] in_data_q;
  logic [3:0]   in_src_q;
  logic         in_valid_q;
  logic [7:0]   in_absent_q;

  always_ff @(posedge clk) begin
    in_data_q <= xbar_in_data;
    in_src_q <= xbar_in_src;
  end

  always_ff @(posedge clk) begin
    if (!reset_q) begin
      in_valid_q <= 1'b0;
      in_absent_q <= 8'h00;
    end else begin
      in_valid_q <= xbar_in_valid;
      in_absent_q <= xbar_in_absent;
    end
  end

  // response register
  logic         response_write;
  logic         response_valid;
  logic [127:0] response_data;
  logic         response_taken;

  assign response_write = in_valid_q & (in_src_q == vwr_pkg::RESPONSE_SOURCE);

  response_register u_response (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .write(response_write),
    .write_data(in_data_q),
    .taken(response_taken),
    .valid(response_valid),
    .data(response_data)
  );

  // reorder window
  logic         stall;
  logic         release_valid;
  logic [127:0] release_data;
  logic         release_first;
  logic         release_last;
  logic         release_response;
  logic         release_closed;
  logic         release_context;
  logic [2:0]   release_source;
  logic         credit_valid;
  logic [3:0]   credit_source;
  logic [1:0]   window_busy;

  reorder_window u_window (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .in_valid(in_valid_q),
    .in_source(in_src_q),
    .in_data(in_data_q),
    .in_absent(in_absent_q),
    .receive_active(receive_active),
    .receive_commit_pending(receive_commit_pending),
    .commit_tag(commit_tag),
    .receive_commit(receive_commit),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_taken(response_taken),
    .stall(stall),
    .release_valid(release_valid),
    .release_data(release_data),
    .release_first(release_first),
    .release_last(release_last),
    .release_response(release_response),
    .release_closed(release_closed),
    .release_context(release_context),
    .release_source(release_source),
    .credit_valid(credit_valid),
    .credit_source(credit_source),
    .expected_tag(expected_tag),
    .window_synchronized(window_synchronized),
    .context_busy(window_busy),
    .frame_released(frame_released),
    .stale_frame(stale_frame),
    .missed_frame(missed_frame),
    .closed_frame(closed_frame)
  );

  // credit return
  // The credit leaves the tile in the cycle of the release and the crossbar's
  // counter registers it, so the allocator sees it in the next cycle with no
  // register on the tile side. reset_q is 0 from the first edge that samples
  // rst_n low, ahead of the window's own reset.
  assign xbar_in_credit_valid = credit_valid & reset_q;
  assign xbar_in_credit_src = credit_source;

  // crc check and unpack
  logic         checked_valid;
  logic [127:0] checked_data;
  logic         checked_permute;
  logic         checked_context;
  logic         checked_frame;

  crc_check u_check (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .stall(stall),
    .in_valid(release_valid),
    .in_data(release_data),
    .in_first(release_first),
    .in_last(release_last),
    .in_response(release_response),
    .in_closed(release_closed),
    .in_context(release_context),
    .in_source(release_source),
    .out_valid(checked_valid),
    .out_data(checked_data),
    .out_permute(checked_permute),
    .out_context(checked_context),
    .out_frame(checked_frame),
    .crc_error(crc_error)
  );

  logic         unpacked_valid;
  logic [127:0] unpacked_data;
  logic [1:0]   network_busy;

  unpack_network u_unpack (
    .clk(clk),
    .rst_n(reset_q),
    .scan_en(scan_en),
    .stall(stall),
    .context_0(unpack_context_0),
    .context_1(unpack_context_1),
    .in_valid(checked_valid),
    .in_data(checked_data),
    .in_permute(checked_permute),
    .in_context(checked_context),
    .in_frame(checked_frame),
    .out_valid(unpacked_valid),
    .out_data(unpacked_data),
    .context_busy(network_busy)
  );

  // unpack contexts still read by released frames
  assign unpack_busy = window_busy | network_busy;

  // tx stage at the pins
  tx_buffer u_tx (
    .clk(clk),
    .rst_n(port_rst_n),
    .scan_en(scan_en),
    .in_valid(unpacked_valid),
    .in_data(unpacked_data),
    .stall(stall),
    .tx_data(phy_tx_data),
    .tx_valid(phy_tx_valid),
    .tx_ready(phy_tx_ready)
  );

endmodule
