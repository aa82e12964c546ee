(* keep_hierarchy *)
module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             iso,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic enable;

  assign enable = ~iso;

`ifdef ASAP7_CELLS
  // Each bit is an AND2 cell with data_in on A, kept as written through
  // mapping and repair. Mapped freely, the clamp can come out as an inverter
  // on data_in ahead of a NOR2, and that always-on inverter would then read
  // a switched, possibly floating, net.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_clamp
    (* keep *)
    AND2x2_ASAP7_75t_L u_gate (
      .A (data_in[i]),
      .B (enable),
      .Y (data_out[i])
    );
  end
`else
  assign data_out = data_in & {WIDTH{enable}};
`endif

endmodule
