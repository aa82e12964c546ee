module crc_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_first,
  input  logic         in_last,
  input  logic         in_response,
  input  logic         in_closed,
  input  logic         in_context,
  input  logic [2:0]   in_source,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_permute,
  output logic         out_context,
  output logic         out_frame,
  output logic         crc_error
);

  logic [31:0]  crc_state;
  logic [31:0]  crc_start;
  logic [31:0]  crc_update;
  logic         mismatch;
  logic         covered;
  logic         load;
  logic [127:0] filled;

  // running crc over header and data words as they were on the link
  assign crc_start = in_first ? crc_pkg::CRC_INIT : crc_state;
  assign crc_update = crc_pkg::crc_next(crc_start, in_data);
  assign covered = in_valid & !in_last & !in_response;
  assign mismatch = crc_state != in_data[31:0];

  logic crc_clk;

  clock_gate u_crc_gate (
    .clk(clk),
    .enable(covered & !stall),
    .test_enable(scan_en),
    .gated_clk(crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_state <= crc_update;
  end

  // source, error and closed fields
  always_comb begin
    filled = in_data;
    if (!in_response && (in_first || in_last)) begin
      filled[vwr_pkg::SOURCE_LSB +: 4] = {1'b0, in_source};
    end
    if (!in_response && in_last) begin
      filled[vwr_pkg::CRC_ERROR_BIT] = in_closed | mismatch;
      filled[vwr_pkg::CRC_CLOSED_BIT] = in_closed;
    end
  end

  // output register
  assign load = in_valid & !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      crc_error <= 1'b0;
    end else begin
      if (!stall)
        out_valid <= in_valid;
      crc_error <= load & in_last & !in_response & !in_closed & mismatch;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic        gated_clk;
    logic [31:0] held;

    clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= filled[32 * slice +: 32];
    end

    assign out_data[32 * slice +: 32] = held;

    if (slice == 0) begin : g_sideband
      always_ff @(posedge gated_clk) begin
        out_permute <= !in_first & !in_last & !in_response;
        out_context <= in_context;
        out_frame <= !in_response;
      end
    end
  end

endmodule
