module ingress_queue
  import vwr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [383:0] slot_active,
  input  logic [10:0]  slot_shadow_first,
  input  logic         slot_commit_pending,
  input  logic [15:0]  commit_tag,
  output logic         slot_commit,
  output logic         dropped_word,
  input  logic         advance,
  output logic [127:0] out_data,
  output logic         out_valid,
  output logic [1:0]   out_select,
  output logic [3:0]   out_flags
);

  // flag bits carried with each word to the frame builder
  localparam int FLAG_START = 0;
  localparam int FLAG_HEADER = 1;
  localparam int FLAG_CRC = 2;
  localparam int FLAG_CONFIG = 3;

  // framing state, one-hot phases and a one-hot copy of the position
  logic [4:0]  position;
  logic [31:0] position_select;
  logic        header_phase;
  logic        data_phase;
  logic        crc_phase;
  logic        config_data;
  logic        config_crc;
  logic [4:0]  remaining;
  logic        frame_last;

  // slot-table entry of this position
  logic [11:0] active_entry;
  logic [31:0] header_entries;
  logic        active_header;
  logic        at_header;
  logic        commit_ready;
  logic        commit_hit;
  logic [10:2] entry;

  always_comb begin
    active_entry = '0;
    for (int i = 0; i < 32; i++) begin
      if (position_select[i])
        active_entry = active_entry | slot_active[12 * i +: 12];
    end
  end

  // header test of every entry ahead of the position select, to keep it off the framing loop
  for (genvar i = 0; i < 32; i++) begin : g_header_entry
    assign header_entries[i] = (slot_active[12 * i +: 2] == KIND_HEADER);
  end

  assign active_header = |(header_entries & position_select);
  assign at_header = header_phase & ~config_data & ~config_crc;

  // the shadow entry 0 applies from the header that commits the table
  assign commit_ready = at_header & position_select[0] & slot_commit_pending;
  assign commit_hit = commit_ready & ~rx_data[CONFIG_BIT] & (rx_data[15:0] == commit_tag);
  assign entry = commit_hit ? slot_shadow_first[10:2] : active_entry[10:2];
  assign slot_commit = rx_valid & commit_hit;

  // word classes
  logic header_here;
  logic config_header;
  logic frame_header;
  logic drop;
  logic data_word;
  logic crc_word;
  logic step;

  assign header_here = commit_hit ? (slot_shadow_first[1:0] == KIND_HEADER) : active_header;
  assign config_header = at_header & rx_data[CONFIG_BIT];
  assign frame_header = at_header & ~rx_data[CONFIG_BIT] & header_here;
  assign drop = at_header & ~rx_data[CONFIG_BIT] & ~header_here;
  assign data_word = data_phase & ~config_data & ~config_crc;
  assign crc_word = crc_phase & ~config_data & ~config_crc;
  assign step = frame_header | data_word | crc_word;

  // word as it enters the pack network, link header built here
  logic         keep;
  logic [127:0] framed_data;
  logic [1:0]   framed_select;
  logic [3:0]   framed_flags;

  assign keep = config_header | config_data | data_word;

  assign framed_data[127:29] = rx_data[127:29] & {99{keep}};
  assign framed_data[28:26] = keep ? rx_data[28:26] : (entry[5:3] & {3{frame_header}});
  assign framed_data[25:21] = keep ? rx_data[25:21] : (entry[10:6] & {5{frame_header}});
  assign framed_data[20:16] = keep ? rx_data[20:16] : (position & {5{frame_header}});
  assign framed_data[15:0] = rx_data[15:0] & {16{keep | frame_header}};

  assign framed_select[0] = data_word & ~active_entry[11];
  assign framed_select[1] = data_word & active_entry[11];

  assign framed_flags[FLAG_START] = config_header | frame_header;
  assign framed_flags[FLAG_HEADER] = frame_header;
  assign framed_flags[FLAG_CRC] = config_crc | crc_word;
  assign framed_flags[FLAG_CONFIG] = config_header | config_data | config_crc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 5'd0;
      position_select <= 32'd1;
      header_phase <= 1'b1;
      data_phase <= 1'b0;
      crc_phase <= 1'b0;
      config_data <= 1'b0;
      config_crc <= 1'b0;
      dropped_word <= 1'b0;
    end else begin
      dropped_word <= rx_valid & drop;
      if (rx_valid) begin
        config_data <= config_header;
        config_crc <= config_data;
      end
      if (rx_valid && step) begin
        if (crc_word && frame_last) begin
          position <= 5'd0;
          position_select <= 32'd1;
        end else begin
          position <= position + 5'd1;
          position_select <= {position_select[30:0], position_select[31]};
        end
        header_phase <= crc_word;
        data_phase <= (frame_header && entry[10:6] != 5'd0) || (data_word && remaining != 5'd1);
        crc_phase <= (frame_header && entry[10:6] == 5'd0) || (data_word && remaining == 5'd1);
      end
    end
  end

  // frame length and last bit, framing data with no reset
  always_ff @(posedge clk) begin
    if (rx_valid && frame_header) begin
      remaining <= entry[10:6];
      frame_last <= entry[2];
    end else if (rx_valid && data_word) begin
      remaining <= remaining - 5'd1;
    end
  end

  // staging queue
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [2:0]   count;
  logic         write;
  logic         read;
  logic [127:0] entry_data [4];
  logic [1:0]   entry_select [4];
  logic [3:0]   entry_flags [4];

  assign write = rx_valid & ~drop;
  assign out_valid = (count != 3'd0);
  assign read = advance & out_valid;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [127:0] data;
    logic [1:0] select;
    logic [3:0] flags;

    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic gated_clk;
      logic [31:0] word;

      clock_gate u_gate (
        .clk(clk),
        .enable(write & write_pointer[i]),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        word <= framed_data[32 * slice +: 32];
      end

      assign data[32 * slice +: 32] = word;

      if (slice == 0) begin : g_sideband
        always_ff @(posedge gated_clk) begin
          select <= framed_select;
          flags <= framed_flags;
        end
      end
    end

    assign entry_data[i] = data;
    assign entry_select[i] = select;
    assign entry_flags[i] = flags;
  end

  // one-hot read select
  always_comb begin
    out_data = '0;
    out_flags = '0;
    for (int i = 0; i < 4; i++) begin
      out_data = out_data | (entry_data[i] & {128{read_pointer[i]}});
      out_flags = out_flags | (entry_flags[i] & {4{read_pointer[i]}});
    end
  end

  // The context select of the head word fans out to every switch of the
  // first pack segment, so it is kept in a register of its own. It is loaded
  // from the entry that becomes the head, or from the word being written when
  // that entry is the one written.
  logic [3:0] next_read_pointer;
  logic [1:0] next_head_select;

  assign next_read_pointer = read ? {read_pointer[2:0], read_pointer[3]} : read_pointer;

  always_comb begin
    next_head_select = '0;
    for (int i = 0; i < 4; i++) begin
      if (next_read_pointer[i])
        next_head_select = (write && write_pointer[i]) ? framed_select : entry_select[i];
    end
  end

  always_ff @(posedge clk) begin
    out_select <= next_head_select;
  end

  // Ready must leave room for the word in the rx register and for the word
  // that can still be taken at the pins in the cycle ready falls.
  logic [2:0] committed;

  assign committed = count + {2'b00, rx_valid} + {2'b00, rx_ready} - {2'b00, read};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'b0001;
      read_pointer <= 4'b0001;
      count <= 3'd0;
      rx_ready <= 1'b0;
    end else begin
      if (write)
        write_pointer <= {write_pointer[2:0], write_pointer[3]};
      read_pointer <= next_read_pointer;
      count <= count + {2'b00, write} - {2'b00, read};
      rx_ready <= (committed <= 3'd3);
    end
  end

endmodule
