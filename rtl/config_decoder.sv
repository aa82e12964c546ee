module config_decoder
  import vwr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            south_rst_n,
  input  logic [PORTS-1:0]                absent,

  input  logic [PORTS-1:0][WORD_BITS-1:0] head_data,
  input  logic [PORTS-1:0]                head_config,
  input  logic [PORTS-1:0]                discarded,
  output logic [PORTS-1:0]                config_lock,

  output logic [PORTS-1:0]                cfg_valid,
  output logic                            cfg_write,
  output logic [11:0]                     cfg_addr,
  output logic [31:0]                     cfg_wdata,
  input  logic [PORTS-1:0]                cfg_rvalid,
  input  logic [PORTS-1:0][31:0]          cfg_rdata,

  output logic                            response_absent,
  output logic [3:0]                      response_target,
  output logic [31:0]                     response_value,
  output logic [PORTS-1:0]                response_request,
  input  logic [PORTS-1:0]                response_credit
);

  localparam logic [3:0] SPINE_TARGET = 4'd8;

  logic [1:0]             word_count;
  logic                   issue;
  logic                   waiting;
  logic                   read_access;
  logic [PORTS-1:0]       requester;
  logic [PORTS-1:0][15:0] discard_count;

  logic                   busy;
  logic [PORTS-1:0]       candidates;
  logic [PORTS-1:0]       later_candidates;
  logic [PORTS-1:0]       first_candidate;
  logic [PORTS-1:0]       last_taken;
  logic                   taken;
  logic                   lock_lost;
  logic [WORD_BITS-1:0]   locked_word;
  logic [PORTS-1:0]       target_tile;
  logic                   target_absent;
  logic                   target_rvalid;
  logic [31:0]            target_rdata;
  logic [31:0]            spine_rdata;
  logic                   response_done;

  // packet selection
  assign busy = (config_lock != '0) || issue || waiting || (response_request != '0);
  assign candidates = head_config & ~absent;

  // round robin from the input after the one taken last
  assign later_candidates = candidates & ~((last_taken << 1) - 1'b1);

  always_comb begin
    if (later_candidates != '0) begin
      first_candidate = later_candidates & (~later_candidates + 1'b1);
    end else begin
      first_candidate = candidates & (~candidates + 1'b1);
    end
  end

  assign taken = (config_lock & head_config) != '0;
  assign lock_lost = (config_lock & absent) != '0;

  always_comb begin
    locked_word = '0;
    for (int i = 0; i < PORTS; i++) begin
      locked_word = locked_word | (head_data[i] & {WORD_BITS{config_lock[i]}});
    end
  end

  // target decode
  always_comb begin
    target_tile = '0;
    target_tile[response_target[2:0]] = !response_target[3];
  end

  assign target_absent = (target_tile & absent) != '0;
  assign target_rvalid = (target_tile & cfg_rvalid) != '0;

  always_comb begin
    target_rdata = '0;
    for (int t = 0; t < PORTS; t++) begin
      target_rdata = target_rdata | (cfg_rdata[t] & {32{target_tile[t]}});
    end
  end

  always_comb begin
    spine_rdata = '0;
    if (response_target == SPINE_TARGET && cfg_addr[11:3] == '0) begin
      spine_rdata[15:0] = discard_count[cfg_addr[2:0]];
    end
  end

  assign response_done = (response_request & (response_credit | absent)) != '0;

  // packet collection and access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_lock <= '0;
      last_taken <= PORTS'(1) << (PORTS - 1);
      word_count <= 2'd0;
      issue <= 1'b0;
      waiting <= 1'b0;
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      response_request <= '0;
    end else begin
      cfg_valid <= '0;
      issue <= 1'b0;

      if (!busy && candidates != '0) begin
        config_lock <= first_candidate;
        last_taken <= first_candidate;
        word_count <= 2'd0;
      end

      if (lock_lost) begin
        config_lock <= '0;
      end else if (taken && word_count == 2'd0) begin
        cfg_write <= !locked_word[CFG_READ_BIT];
        word_count <= 2'd1;
      end else if (taken && word_count == 2'd1) begin
        word_count <= 2'd2;
      end else if (taken) begin
        config_lock <= '0;
        issue <= 1'b1;
      end

      if (issue) begin
        cfg_valid <= target_tile & ~absent;
        if (read_access && target_tile != '0 && !target_absent) begin
          waiting <= 1'b1;
        end else if (read_access) begin
          response_request <= requester & ~absent;
        end
      end

      if (waiting && (target_rvalid || target_absent)) begin
        waiting <= 1'b0;
        response_request <= requester & ~absent;
      end

      if (response_done) begin
        response_request <= '0;
      end
    end
  end

  // packet fields
  always_ff @(posedge clk) begin
    if (taken && word_count == 2'd0) begin
      read_access <= locked_word[CFG_READ_BIT];
      response_target <= locked_word[CFG_TARGET_LSB +: 4];
      cfg_addr <= locked_word[CFG_ADDR_LSB +: 12];
    end
    if (taken && word_count == 2'd1) begin
      cfg_wdata <= locked_word[31:0];
    end
  end

  // a requester that goes absent is forgotten, which drops its response
  always_ff @(posedge clk) begin
    if (taken && word_count == 2'd2) begin
      requester <= config_lock & ~absent;
    end else begin
      requester <= requester & ~absent;
    end
  end

  // response fields
  always_ff @(posedge clk) begin
    if (issue) begin
      response_absent <= target_absent;
      response_value <= spine_rdata;
    end else if (waiting && target_rvalid) begin
      response_absent <= 1'b0;
      response_value <= target_rdata;
    end else if (waiting && target_absent) begin
      response_absent <= 1'b1;
      response_value <= '0;
    end
  end

  // spine counters of discarded frames
  for (genvar i = 0; i < PORTS; i++) begin : spine
    logic counter_rst_n;

    logic counted;

    assign counter_rst_n = (i < 4) ? rst_n : south_rst_n;

    // The pulse comes from the input's spine column and is registered here,
    // so the count goes up one cycle after the frame's first discarded word.
    always_ff @(posedge clk) begin
      if (!counter_rst_n) begin
        counted <= 1'b0;
      end else begin
        counted <= discarded[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!counter_rst_n) begin
        discard_count[i] <= 16'd0;
      end else if (counted) begin
        discard_count[i] <= discard_count[i] + 16'd1;
      end
    end
  end

endmodule
