// Icarus 13 gives a wrong $isunknown on some concatenations of variable
// selects, so a reduction XOR stands in for it.
`define UNKNOWN(value) ((^(value)) === 1'bx)

module reset_tb;

  localparam int PORTS = 8;
  localparam int RESET_CYCLES = 8;
  localparam int SOUTH_OFF_CYCLES = 20;
  localparam int ISOLATION_CYCLES = 4;
  localparam int IDLE_CYCLES = 40;

  // pins at power-up
  logic                    clk = 1'b0;
  logic                    scan_clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    pwr_south_iso = 1'b1;
  logic                    pwr_south_rst_n = 1'b0;
  logic                    scan_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [31:0]             scan_in = '0;
  wire  [31:0]             scan_out;
  logic [PORTS-1:0][127:0] rx_data = '0;
  logic [PORTS-1:0]        rx_valid = '0;
  wire  [PORTS-1:0]        rx_ready;
  wire  [PORTS-1:0][127:0] tx_data;
  wire  [PORTS-1:0]        tx_valid;
  logic [PORTS-1:0]        tx_ready = '0;

  `include "top_pins.svh"

  always #5 clk = !clk;

  // unknown handshake outputs, sampled in the middle of every cycle
  int cycle = 0;
  bit checking = 1'b0;
  int unknown = 0;
  bit [PORTS-1:0] reported_tx = '0;
  bit [PORTS-1:0] reported_rx = '0;

  // registers must start unknown, or the check below proves nothing
  bit started_unknown = 1'b0;

  // Sampled before the first edge, because the handshake registers see the
  // reset pin directly and are known from that edge on.
  initial begin
    #1;
    started_unknown = `UNKNOWN({tx_valid, rx_ready});
  end

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      for (int port = 0; port < PORTS; port++) begin
        if (`UNKNOWN(tx_valid[port])) begin
          unknown++;
          if (!reported_tx[port])
            $display("FAIL phy%0d_tx_valid is %b at cycle %0d", port, tx_valid[port], cycle);
          reported_tx[port] = 1'b1;
        end
        if (`UNKNOWN(rx_ready[port])) begin
          unknown++;
          if (!reported_rx[port])
            $display("FAIL phy%0d_rx_ready is %b at cycle %0d", port, rx_ready[port], cycle);
          reported_rx[port] = 1'b1;
        end
      end
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    $display("reset ends at cycle %0d", cycle);

    // power-up of the south row, reset first, then isolation
    repeat (SOUTH_OFF_CYCLES) @(negedge clk);
    pwr_south_rst_n = 1'b1;
    repeat (ISOLATION_CYCLES) @(negedge clk);
    pwr_south_iso = 1'b0;
    $display("south row released at cycle %0d", cycle);

    repeat (IDLE_CYCLES) @(negedge clk);

    // Every port must be ready by now. A port still held would make the idle
    // stretch prove nothing about its own registers.
    if (rx_ready !== {PORTS{1'b1}}) begin
      $display("FAIL rx_ready is %b after the idle stretch, expected every port ready", rx_ready);
      unknown++;
    end

    if (!started_unknown) begin
      $display("FAIL no handshake output was unknown before reset, so registers did not start at X");
      unknown++;
    end

    if (unknown == 0) begin
      $display("summary: reset check passed, %0d ports, %0d cycles after reset", PORTS, cycle - RESET_CYCLES);
      $finish;
    end
    $display("summary: reset check failed, %0d unknown or wrong handshake samples", unknown);
    $fatal(1, "reset check failed");
  end

endmodule
