module power_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_mode,
  input  logic       pwr_south_iso,
  input  logic       pwr_south_rst_n,
  output logic       global_rst_n,
  output logic       south_tile_rst_n,
  output logic       south_rst_n,
  output logic [3:0] isolation,
  output logic [3:0] phy_isolation,
  output logic [3:0] south_absent
);

  logic south_request_n;
  logic isolation_request;
  logic south_hold;
  logic south_hold_q;

  // input registers
  always_ff @(posedge clk) begin
    global_rst_n <= rst_n;
    south_request_n <= pwr_south_rst_n;
    isolation_request <= pwr_south_iso;
  end

  // isolation and absent copies of each spine column
  // The copies are equal, so synthesis is told to keep them apart, and each
  // one can stay beside what it drives: the isolation copy beside the link
  // clamps and discard logic at the south edge of its spine column, the PHY
  // copy beside the PHY clamps in the south channel, and the absent copy
  // beside its column's grant and credit counters.
  //
  // The two isolation copies stay off the scan chains, but the registers
  // they load from are on them, so in scan mode the copies are held open:
  // shifting then passes the south tiles' chains through their clamps, and
  // neither a shifted reset nor a shifted request can close a clamp.
  for (genvar k = 0; k < 4; k++) begin : column
    logic isolation_copy;
    logic phy_copy;
    logic absent_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (scan_mode) begin
        isolation_copy <= 1'b0;
      end else if (!global_rst_n) begin
        isolation_copy <= 1'b1;
      end else begin
        isolation_copy <= isolation_request;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (scan_mode) begin
        phy_copy <= 1'b0;
      end else if (!global_rst_n) begin
        phy_copy <= 1'b1;
      end else begin
        phy_copy <= isolation_request;
      end
    end

    // Set with the crossbar's south reset and cleared one cycle after it: a
    // word that an output granted from a south input in the last cycle before
    // that input's FIFO was emptied reaches the inbound link register a cycle
    // later, and must still find the flag there, however short the reset.
    (* keep *)
    always_ff @(posedge clk) begin
      absent_copy <= south_hold || south_hold_q;
    end

    assign isolation[k] = isolation_copy;
    assign phy_isolation[k] = phy_copy;
    assign south_absent[k] = absent_copy;
  end

  // the hold looks at the column copies rather than the request, so the south
  // reset is released one cycle after every clamp has opened
  assign south_hold = !global_rst_n || !south_request_n || (isolation != 4'b0000)
                      || (phy_isolation != 4'b0000);

  // The south tiles see a reset at the same edge as the north tiles, from the
  // input registers. They read the isolation request rather than its copies,
  // which a global reset sets for a cycle, so that a reset of one edge is one
  // edge long at the tiles too; their own reset register still ends their
  // reset after the clamps have opened.
  assign south_tile_rst_n = global_rst_n && south_request_n && !isolation_request;

  always_ff @(posedge clk) begin
    south_rst_n <= !south_hold;
    south_hold_q <= south_hold;
  end

endmodule
