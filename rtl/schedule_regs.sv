module schedule_regs
  import vwr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  output logic [831:0] pack_context_0,
  output logic [831:0] pack_context_1,
  output logic [831:0] unpack_context_0,
  output logic [831:0] unpack_context_1,
  output logic [383:0] slot_active,
  output logic [383:0] slot_shadow,
  output logic         slot_commit_pending,
  input  logic         slot_commit,
  output logic [319:0] receive_active,
  output logic [319:0] receive_shadow,
  output logic         receive_commit_pending,
  input  logic         receive_commit,
  output logic [15:0]  commit_tag,
  output logic         crc_inject,
  input  logic         frame_sent,
  input  logic         frame_released,
  input  logic         crc_error,
  input  logic         stale_frame,
  input  logic         missed_frame,
  input  logic         closed_frame,
  input  logic         dropped_word,
  input  logic [15:0]  expected_tag,
  input  logic         window_synchronized,
  input  logic [1:0]   unpack_busy
);

  localparam int CONTROL = 0;
  localparam int COMMIT = 1;
  localparam int WINDOW_STATUS = 2;
  localparam int COUNTERS = 3;

  // The address is decoded to one-hot word selects before the request
  // register. The read mux behind it is then a plain and-or tree, which fits
  // the cycle that the two-cycle read latency leaves for it.
  logic [31:0]  index_decode;
  logic [3:0]   region_decode;
  logic         context_space;
  logic         table_space;
  logic         control_space;
  logic [103:0] context_decode;
  logic [127:0] table_decode;
  logic [10:0]  control_decode;

  assign context_space = (cfg_addr[11:7] == 5'b00000);
  assign table_space = (cfg_addr[11:7] == 5'b00001);
  assign control_space = (cfg_addr[11:4] == 8'h10);

  for (genvar i = 0; i < 32; i++) begin : g_index_decode
    assign index_decode[i] = (cfg_addr[4:0] == 5'(i));
  end

  for (genvar r = 0; r < 4; r++) begin : g_region_decode
    assign region_decode[r] = (cfg_addr[6:5] == 2'(r));
  end

  for (genvar r = 0; r < 4; r++) begin : g_word_decode
    assign context_decode[26 * r +: 26] = index_decode[25:0] & {26{context_space & region_decode[r]}};
    assign table_decode[32 * r +: 32] = index_decode & {32{table_space & region_decode[r]}};
  end

  assign control_decode[CONTROL] = control_space & (cfg_addr[3:0] == 4'h0);
  assign control_decode[COMMIT] = control_space & (cfg_addr[3:0] == 4'h1);
  assign control_decode[WINDOW_STATUS] = control_space & (cfg_addr[3:0] == 4'h2);
  assign control_decode[COUNTERS +: 8] = {8{control_space & cfg_addr[3]}} & index_decode[15:8];

  // request register
  logic         request_valid;
  logic         request_write;
  logic [31:0]  request_data;
  logic [103:0] context_select;
  logic [127:0] table_select;
  logic [10:0]  control_select;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 1'b0;
    else
      request_valid <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    request_write <= cfg_write;
    request_data <= cfg_wdata;
    context_select <= context_decode;
    table_select <= table_decode;
    control_select <= control_decode;
  end

  logic write;
  logic read;

  assign write = request_valid & request_write;
  assign read = request_valid & ~request_write;

  // contexts in use by the active tables
  logic [1:0] pack_in_use;
  logic [1:0] unpack_in_use;

  always_comb begin
    pack_in_use = 2'b00;
    unpack_in_use = 2'b00;
    for (int i = 0; i < 32; i++) begin
      if (slot_active[12 * i +: 2] == KIND_DATA)
        pack_in_use[slot_active[12 * i + 11]] = 1'b1;
      if (receive_active[10 * i])
        unpack_in_use[receive_active[10 * i + 9]] = 1'b1;
    end
  end

  // context writes, refused while the context is in use
  logic [3:0]   context_in_use;
  logic [3:0]   context_group;
  logic         refused;
  logic [831:0] context_bits [4];

  // An unpack context also stays in use while words of a frame released under
  // it have yet to leave the unpack network, which reads the live registers.
  assign context_in_use = {unpack_in_use | unpack_busy, pack_in_use};

  for (genvar g = 0; g < 4; g++) begin : g_context
    logic [831:0] bits;

    assign context_group[g] = |context_select[26 * g +: 26];

    for (genvar k = 0; k < 26; k++) begin : g_word
      logic gated_clk;
      logic [31:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(write & context_select[26 * g + k] & ~context_in_use[g]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= request_data;
      end

      assign bits[32 * k +: 32] = word;
    end

    assign context_bits[g] = bits;
  end

  assign refused = write & |(context_group & context_in_use);

  assign pack_context_0 = context_bits[0];
  assign pack_context_1 = context_bits[1];
  assign unpack_context_0 = context_bits[2];
  assign unpack_context_1 = context_bits[3];

  // Tables are cleared through their clock gates, so the gates open in reset
  // and the cleared value comes in on the data side.
  logic [11:0] cleared_data;

  assign cleared_data = request_data[11:0] & {12{rst_n}};

  for (genvar i = 0; i < 32; i++) begin : g_shadow
    logic slot_clk;
    logic receive_clk;
    logic [11:0] slot_entry;
    logic [9:0] receive_entry;

    clock_gate u_slot_gate (
      .clk(clk),
      .enable(~rst_n | (write & table_select[i])),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    clock_gate u_receive_gate (
      .clk(clk),
      .enable(~rst_n | (write & table_select[32 + i])),
      .test_enable(scan_en),
      .gated_clk(receive_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_entry <= cleared_data[11:0];
    end

    always_ff @(posedge receive_clk) begin
      receive_entry <= cleared_data[9:0];
    end

    assign slot_shadow[12 * i +: 12] = slot_entry;
    assign receive_shadow[10 * i +: 10] = receive_entry;
  end

  // active tables, copied whole at a commit
  for (genvar slice = 0; slice < 12; slice++) begin : g_slot_active
    logic gated_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | slot_commit),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= slot_shadow[32 * slice +: 32] & {32{rst_n}};
    end

    assign slot_active[32 * slice +: 32] = word;
  end

  for (genvar slice = 0; slice < 10; slice++) begin : g_receive_active
    logic gated_clk;
    logic [31:0] word;

    clock_gate u_gate (
      .clk(clk),
      .enable(~rst_n | receive_commit),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= receive_shadow[32 * slice +: 32] & {32{rst_n}};
    end

    assign receive_active[32 * slice +: 32] = word;
  end

  // control and commit
  logic control_write;
  logic commit_write;

  assign control_write = write & control_select[CONTROL];
  assign commit_write = write & control_select[COMMIT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_inject <= 1'b0;
      commit_tag <= 16'd0;
      slot_commit_pending <= 1'b0;
      receive_commit_pending <= 1'b0;
    end else begin
      if (control_write)
        crc_inject <= request_data[0];
      if (commit_write)
        commit_tag <= request_data[15:0];

      // arming wins over a commit in the same cycle
      if (commit_write && request_data[16])
        slot_commit_pending <= 1'b1;
      else if (slot_commit)
        slot_commit_pending <= 1'b0;
      if (commit_write && request_data[16])
        receive_commit_pending <= 1'b1;
      else if (receive_commit)
        receive_commit_pending <= 1'b0;
    end
  end

  // event counters, pulses registered first to keep the carry off their paths
  logic [7:0]  events;
  logic [15:0] counters [8];

  always_ff @(posedge clk) begin
    if (!rst_n)
      events <= 8'd0;
    else
      events <= {dropped_word, closed_frame, missed_frame, stale_frame,
                 refused, crc_error, frame_released, frame_sent};
  end

  // each bit toggles when every lower bit is 1, which keeps the carry a short and-tree
  for (genvar c = 0; c < 8; c++) begin : g_counter
    logic [15:0] count;
    logic [15:0] toggle;

    assign toggle[0] = events[c];
    for (genvar b = 1; b < 16; b++) begin : g_toggle
      assign toggle[b] = events[c] & (&count[b - 1:0]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        count <= 16'd0;
      else
        count <= count ^ toggle;
    end

    assign counters[c] = count;
  end

  // read data
  // The contexts lie in both network fences, across the tile, so a read
  // takes two register stages: each context group's word is chosen and
  // registered in the first, beside its group, and the second joins the
  // groups with the tables and control words. Every word is sampled in the
  // first stage, in the same cycle as a one-stage read would sample it.
  logic [3:0][31:0] context_read;
  logic [11:0]      slot_read;
  logic [9:0]       receive_read;
  logic [31:0]      control_read;
  logic [31:0]      other_read;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      context_read[g] = '0;
      for (int k = 0; k < 26; k++) begin
        if (context_select[26 * g + k])
          context_read[g] = context_read[g] | context_bits[g][32 * k +: 32];
      end
    end
  end

  always_comb begin
    slot_read = '0;
    receive_read = '0;
    for (int i = 0; i < 32; i++) begin
      if (table_select[i])
        slot_read = slot_read | slot_shadow[12 * i +: 12];
      if (table_select[64 + i])
        slot_read = slot_read | slot_active[12 * i +: 12];
      if (table_select[32 + i])
        receive_read = receive_read | receive_shadow[10 * i +: 10];
      if (table_select[96 + i])
        receive_read = receive_read | receive_active[10 * i +: 10];
    end
  end

  logic [15:0] counter_read;

  always_comb begin
    counter_read = '0;
    for (int c = 0; c < 8; c++) begin
      if (control_select[COUNTERS + c])
        counter_read = counter_read | counters[c];
    end
  end

  assign control_read = ({31'd0, crc_inject} & {32{control_select[CONTROL]}})
                      | ({14'd0, receive_commit_pending, slot_commit_pending, commit_tag} & {32{control_select[COMMIT]}})
                      | ({15'd0, window_synchronized, expected_tag} & {32{control_select[WINDOW_STATUS]}})
                      | {16'd0, counter_read};

  assign other_read = {20'd0, slot_read} | {22'd0, receive_read} | control_read;

  // both stages are cleared like the tables
  logic             read_staged;
  logic [3:0][31:0] context_staged;
  logic [31:0]      other_staged;
  logic             stage_clk;
  logic             read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_staged <= 1'b0;
    else
      read_staged <= read;
  end

  clock_gate u_stage_gate (
    .clk(clk),
    .enable(~rst_n | read),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    context_staged <= context_read & {128{rst_n}};
    other_staged <= other_read & {32{rst_n}};
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(~rst_n | read_staged),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    cfg_rdata <= (context_staged[0] | context_staged[1] | context_staged[2] | context_staged[3] | other_staged)
                 & {32{rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_rvalid <= 1'b0;
    else
      cfg_rvalid <= read_staged;
  end

endmodule
