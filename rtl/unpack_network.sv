module unpack_network (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         stall,
  input  logic [831:0] context_0,
  input  logic [831:0] context_1,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_permute,
  input  logic         in_context,
  input  logic         in_frame,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [1:0]   context_busy
);

  // distance of the pairs switched by each stage
  function automatic int pair_distance(input int stage);
    if (stage < 7)
      return 64 >> stage;
    return 2 << (stage - 7);
  endfunction

  // stages 0 to 4, 5 to 8 and 9 to 12 each end in a register
  function automatic int part_of(input int stage);
    if (stage < 5)
      return 0;
    if (stage < 9)
      return 1;
    return 2;
  endfunction

  logic [127:0] wire_data [14];
  logic [127:0] part_data [4];
  logic         part_valid [4];
  logic [1:0]   part_select [3];
  logic [1:0]   part_frame [3];

  // header, crc and response words pass with every switch straight
  assign part_data[0] = in_data;
  assign part_valid[0] = in_valid;
  assign part_select[0] = {in_permute & in_context, in_permute & !in_context};
  assign part_frame[0] = {in_frame & in_context, in_frame & !in_context};

  for (genvar stage = 0; stage < 13; stage++) begin : g_stage
    localparam int PART = part_of(stage);

    logic [63:0]  setting;
    logic [127:0] stage_in;

    assign setting = (context_0[64 * stage +: 64] & {64{part_select[PART][0]}})
                   | (context_1[64 * stage +: 64] & {64{part_select[PART][1]}});

    if (stage == 0 || part_of(stage - 1) != PART) begin : g_entry
      assign stage_in = part_data[PART];
    end else begin : g_chain
      assign stage_in = wire_data[stage];
    end

    benes_stage #(
      .DISTANCE(pair_distance(stage))
    ) u_stage (
      .data(stage_in),
      .setting(setting),
      .switched(wire_data[stage + 1])
    );
  end

  // pipeline registers, held by their clock gates while stalled
  for (genvar part = 0; part < 3; part++) begin : g_part
    localparam int LAST_STAGE = 4 * part + 4;

    logic load;
    logic valid;

    assign load = part_valid[part] & !stall;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid <= 1'b0;
      else if (!stall)
        valid <= part_valid[part];
    end

    assign part_valid[part + 1] = valid;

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
        held <= wire_data[LAST_STAGE + 1][32 * slice +: 32];
      end

      assign part_data[part + 1][32 * slice +: 32] = held;

      // the last register needs no switch select
      if (slice == 0 && part < 2) begin : g_select
        logic [1:0] select;
        logic [1:0] frame;

        always_ff @(posedge gated_clk) begin
          select <= part_select[part];
          frame <= part_frame[part];
        end

        assign part_select[part + 1] = select;
        assign part_frame[part + 1] = frame;
      end
    end
  end

  assign out_valid = part_valid[3];
  assign out_data = part_data[3];

  // frame words short of the last register, by context
  assign context_busy = (part_frame[0] & {2{part_valid[0]}})
                      | (part_frame[1] & {2{part_valid[1]}})
                      | (part_frame[2] & {2{part_valid[2]}});

endmodule
