module xbar_output
  import vwr_pkg::*;
#(
  parameter int KEY_BITS = LENGTH_LSB - TAG_LSB
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [PORTS-1:0][WORD_BITS-1:0]  sent_data,
  input  logic [PORTS-1:0]                 absent,
  input  logic [PORTS-1:0]                 head_frame,
  input  logic [PORTS-1:0][KEY_BITS-1:0]   head_key,
  input  logic                             response_absent,
  input  logic [3:0]                       response_target,
  input  logic [11:0]                      response_addr,
  input  logic [31:0]                      response_value,
  input  logic [PORTS:0]                   select,
  output logic [WORD_BITS-1:0]             out_data,
  output logic                             out_valid,
  output logic [3:0]                       out_source
);

  localparam int TAG_BITS = SLOT_LSB - TAG_LSB;
  localparam int SLOT_BITS = LENGTH_LSB - SLOT_LSB;
  localparam int PORT_BITS = $clog2(PORTS);

  logic [WORD_BITS-1:0] response_data;
  logic [PORTS:0]       chosen;
  logic                 granted;
  logic [3:0]           granted_source;
  logic [3:0]           selected_source;

  logic [PORT_BITS-1:0] progress_port;
  logic [PORT_BITS-1:0] progress_port_next;
  logic [KEY_BITS-1:0]  progress_key;
  logic                 progress_ready;
  logic                 progress_send;
  logic [WORD_BITS-1:0] progress_data;

  // The grant is registered here, beside the destination tile. In the next
  // cycle the chosen word comes from its source's sent register, or from the
  // config decoder's response fields, which hold until a new packet is taken,
  // and the tile's inbound link register takes it. The cycle count from grant
  // to the tile's register is the same as with an output register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chosen <= '0;
      granted <= 1'b0;
      granted_source <= 4'd0;
    end else begin
      chosen <= select;
      granted <= select != '0;
      granted_source <= selected_source;
    end
  end

  always_comb begin
    selected_source = select[PORTS] ? RESPONSE_SOURCE : 4'd0;
    for (int i = 0; i < PORTS; i++) begin
      selected_source = selected_source | (select[i] ? 4'(i) : 4'd0);
    end
  end

  // response word, constant apart from its fields
  always_comb begin
    response_data = '0;
    response_data[CONFIG_BIT] = 1'b1;
    response_data[CFG_READ_BIT] = 1'b1;
    response_data[CFG_RESPONSE_BIT] = 1'b1;
    response_data[CFG_ABSENT_BIT] = response_absent;
    response_data[CFG_TARGET_LSB +: 4] = response_target;
    response_data[CFG_ADDR_LSB +: 12] = response_addr;
    response_data[31:0] = response_value;
  end

  // progress candidate
  // The candidate is taken from the input registers and never from the
  // select, which arrives late. It goes out only in a cycle that follows no
  // grant, so after every word granted before it. Since granted holds last
  // cycle's select, the pointer moves once for each cycle without a grant.
  assign progress_port_next = granted ? progress_port : progress_port + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      progress_port <= '0;
      progress_ready <= 1'b0;
    end else begin
      progress_port <= progress_port_next;
      progress_ready <= head_frame[progress_port_next] && !absent[progress_port_next];
    end
  end

  always_ff @(posedge clk) begin
    progress_key <= head_key[progress_port_next];
  end

  assign progress_send = progress_ready && !granted;

  always_comb begin
    progress_data = '0;
    progress_data[TAG_LSB +: TAG_BITS] = progress_key[KEY_BITS-1 -: TAG_BITS];
    progress_data[SLOT_LSB +: SLOT_BITS] = progress_key[SLOT_BITS-1:0];
    progress_data[SOURCE_LSB +: PORT_BITS] = progress_port;
  end

  assign out_valid = granted || progress_send;
  assign out_source = progress_send ? PROGRESS_SOURCE : granted_source;

  // one-hot and-or mux, zero in a cycle that follows no grant and sends no
  // progress word
  always_comb begin
    out_data = (response_data & {WORD_BITS{chosen[PORTS]}}) | (progress_data & {WORD_BITS{progress_send}});
    for (int i = 0; i < PORTS; i++) begin
      out_data = out_data | (sent_data[i] & {WORD_BITS{chosen[i]}});
    end
  end

  // The response fields must not move between the grant and the transfer.
  // Checked once a reset has reached the output, since from a random start
  // the grant register may hold a response select. The flag and the copy
  // serve the check only and drive no logic.
  logic [WORD_BITS-1:0] granted_response;
  logic                 reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    granted_response <= response_data;
    if (rst_n && reset_seen && chosen[PORTS]) begin
      assert (response_data == granted_response);
    end
  end

endmodule
