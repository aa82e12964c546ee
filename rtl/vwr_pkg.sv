package vwr_pkg;

  // sizes
  localparam int PORTS = 8;
  localparam int WORD_BITS = 128;
  localparam int WINDOW_WORDS = 4;
  localparam int INPUT_FIFO_WORDS = 5;
  localparam int SLOTS = 32;
  localparam int SWITCHES = 64;
  localparam int STAGES = 13;
  localparam int SETTING_BITS = STAGES * SWITCHES;
  localparam int CONTEXT_WORDS = 26;

  // source codes beyond the ports: a configuration response, and a progress
  // word that carries the key of an input's head frame in the header fields
  localparam logic [3:0] RESPONSE_SOURCE = 4'd8;
  localparam logic [3:0] PROGRESS_SOURCE = 4'd9;

  // header word fields
  localparam int TAG_LSB = 0;
  localparam int SLOT_LSB = 16;
  localparam int LENGTH_LSB = 21;
  localparam int DEST_LSB = 26;
  localparam int SOURCE_LSB = 32;
  localparam int CONFIG_BIT = 127;

  // crc word fields
  localparam int CRC_ERROR_BIT = 36;
  localparam int CRC_CLOSED_BIT = 37;

  // configuration header fields
  localparam int CFG_READ_BIT = 126;
  localparam int CFG_RESPONSE_BIT = 125;
  localparam int CFG_ABSENT_BIT = 124;
  localparam int CFG_TARGET_LSB = 120;
  localparam int CFG_ADDR_LSB = 100;

  // slot-table entry kinds
  localparam logic [1:0] KIND_UNUSED = 2'd0;
  localparam logic [1:0] KIND_HEADER = 2'd1;
  localparam logic [1:0] KIND_DATA = 2'd2;
  localparam logic [1:0] KIND_CRC = 2'd3;

  // tile register map
  localparam logic [11:0] ADDR_PACK0 = 12'h000;
  localparam logic [11:0] ADDR_PACK1 = 12'h020;
  localparam logic [11:0] ADDR_UNPACK0 = 12'h040;
  localparam logic [11:0] ADDR_UNPACK1 = 12'h060;
  localparam logic [11:0] ADDR_SLOT_SHADOW = 12'h080;
  localparam logic [11:0] ADDR_RECEIVE_SHADOW = 12'h0A0;
  localparam logic [11:0] ADDR_SLOT_ACTIVE = 12'h0C0;
  localparam logic [11:0] ADDR_RECEIVE_ACTIVE = 12'h0E0;
  localparam logic [11:0] ADDR_CONTROL = 12'h100;
  localparam logic [11:0] ADDR_COMMIT = 12'h101;
  localparam logic [11:0] ADDR_WINDOW_STATUS = 12'h102;
  localparam logic [11:0] ADDR_FRAMES_SENT = 12'h108;
  localparam logic [11:0] ADDR_FRAMES_RELEASED = 12'h109;
  localparam logic [11:0] ADDR_CRC_ERRORS = 12'h10A;
  localparam logic [11:0] ADDR_REFUSED_WRITES = 12'h10B;
  localparam logic [11:0] ADDR_STALE_FRAMES = 12'h10C;
  localparam logic [11:0] ADDR_MISSED_FRAMES = 12'h10D;
  localparam logic [11:0] ADDR_CLOSED_FRAMES = 12'h10E;
  localparam logic [11:0] ADDR_DROPPED_WORDS = 12'h10F;

  // the allocator's pairs of inputs, shared evenly by the spine columns
  function automatic logic owns_pair(input int port, input int other_port);
    int distance;
    distance = (other_port - port + PORTS) % PORTS;
    return (distance >= 1 && distance < PORTS / 2) || (distance == PORTS / 2 && port < PORTS / 2);
  endfunction

  // modulo-65536 order of cycle tags
  function automatic logic tag_before(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = b - a;
    return (difference != 16'd0) && !difference[15];
  endfunction

endpackage
