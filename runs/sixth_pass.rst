Sixth pass: the fifth pass's top routed and signed off, an ECO stage tried on the tile
=====================================================================================

This pass continued from the fifth pass's databases, which were still on
the machine: the top's detailed route ran again from its saved global
route, and the top went on to GDS and sign-off. The tile's database is the
fifth pass's (``runs/fifth_pass.rst``); an ECO stage that edits cells on it
was written and run beside the top, and is recorded here but not taken into
the tile. Each run names the files it used; the working tree held the
commits named and the edits listed here, which the commit that adds this
record contains.

Top detailed route
------------------

``make top-route`` from the fifth pass's ``5_1_grt.odb`` (the global route
of ``55f633d``, whose guide step had moved the seven guides that crossed
the south tiles to M7), 10 threads, 16:17 to 18:40 UTC.

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - time
   * - first
     - 27,954
     - 43 min (peak 21.8 GB)
   * - second
     - 6,557
     - 56 min
   * - third
     - 5,484
     - 20 min
   * - fourth
     - 465
     - 15 min
   * - fifth
     - 32
     - 
   * - total
     - 
     - 2 h 18 min (peak 23.2 GB)

The 32 markers are 21 end-of-line keep-out, 4 end-of-line spacing, 4
shorts, 2 metal spacing and 1 cut spacing. The four shorts join signal
nets in the spine (three on M2, one on M4, between 163 and 567 um in x and
108 to 171 um in y); none lies over a south tile, where the fourth pass's
router had left 30 shorts on two nets across the tiles' supply pins. One
spacing marker names VDD.

.. image:: top_sixth_routed.png

The routed top, M5 and M6 with the tiles' outlines (``klayout -zz -r
scripts/layout_picture.py -rd layout=build/vwr_top/final.def -rd
picture=runs/top_sixth_routed.png -rd size=1200x450``); the picture reader
found no abstract for the tiles and drew each as a hatched box.

Top after routing
-----------------

The ECO stage of the top only reports (``eco_repair 0``); the finish stage
adds fill and writes the netlist, DEF, SPEF and database, and the GDS
merges the fifth pass's tile.

.. list-table::
   :header-rows: 1

   * - top, extracted, flow's own timing
     - fourth pass
     - this pass
   * - setup at SS
     - -244.0 ps (TNS -319.6 ns)
     - -263.5 ps (TNS -241.5 ns)
   * - hold at FF
     - -43.4 ps
     - -44.0 ps
   * - utilization
     -
     - 61% (126,256 um2 of cells)

The worst setup path (sign-off's func SS session below) starts at tile 7's
crossbar output, whose clock pin the tree reaches at 647 ps and whose
output follows 281 ps later (the view's clock-to-output, with the tile's
own tree), passes the link clamp of column 3 and the input logic of column
3 (``u_input_7``), crosses the spine through 347 ps of buffers and wire
(``place30924`` to ``place30919``), then an eight-stage
chain of MAJ cells, and ends in the order register of input 4
(``u_allocator.port[4].u_order.next_next[7]_reg``), clocked at 689 ps. The
clocks are balanced within 42 ps on this path; the logic from a tile's
output register through the clamp and the input stage into the order
comparators of another column does not fit in one cycle at SS.

Tile ECO stage
--------------

The ECO stage gained a mode that edits cells on the routed database
(``eco_fix``, ``flow/common/eco_fix.tcl``), against the extracted wires of
all three corners: drivers of nets over the slew limit get a stronger cell
of the same function, or, where none is stronger, a buffer among the loads
over the limit; cells whose stage takes more than 35 ps on the 200 worst
failing paths get the next stronger cell, four rounds; and each register
input that misses hold by less than 2 ps gets a BUFx2 ahead of it, up to
three rounds. Only the nets of changed cells lose their wires; their guides
come from an incremental global route, and the detailed router keeps every
other wire.

``make tile-eco`` on the fifth pass's routed tile (``5_2_route.odb``),
tile settings ``eco_fix 1``:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS
     - hold at FF
   * - routed, extracted
     - -120.3 ps (TNS -4,033 ps)
     - -15.0 ps
   * - 21 drivers sized and 5 buffers for slew
     - -39.9 ps
     - -15.0 ps
   * - 76 cells sized on setup paths (three rounds)
     - -10.2 ps (TNS -69.6 ps)
     - 
   * - 44 hold buffers (two rounds)
     - -10.2 ps
     - +2.0 ps
   * - routed again and extracted
     - -14.1 ps (TNS -138.2 ps)
     - +1.8 ps

The edits' own estimate held within 4 ps after routing. The routing did
not: 268 nets lost their wires, and the router then stopped on a pin
without an access point, ``u_schedule.pack_context_1[268]_reg/D``
(DRT-1231), as it had in the fifth pass's marker reroute, a pin whose net
the edits had not touched. The stage's fallback then released the 195 nets
of the cells within 2 um of that flop, and after five passes (5,167, 1,246,
1,178, 977, 961 markers) 961 markers were left, 480 of them shorts. That
database was set aside, and the tile keeps the router's.

Top sign-off
------------

``signoff run signoff/vwr_top.toml`` on the routed top, in six runs with
their own ``--out``, side by side: the functional checks
(``--only lock,design,bench,coverage,mutants -j 4``), the logic and layout
checks (``--only logic,layout -j 2``), the timing checks (``--only timing
-j 3``), ``lvs``, ``drc``, and the project's checks with the bench whose
figures they read (``--only bench,levels,goals,faults,record,rebuilt``).
The tile in the top is the fifth pass's, with its routed views.

.. code-block:: text

   pass  lock, design, bench (16 of 16), coverage, mutants, size, structure,
         crossings, placement, grid, power, corners, parasitics, goals
   open  equiv   the 32 tile scan_in pins that the flow stitches (a tool:
                 row; signoff 1.6d still takes [[inserted]] ports of the top
                 only)
   open  rtl     every flop holds the inverse of its RTL register
   open  lvs     4 shorts, the router's four in the spine; no short to a
                 supply net, and none over the south tiles
   open  slack   setup -263.5 ps at SS in func (1,924 of 17,456 endpoints),
                 -241.7 ps in func_iso; output setup -122.7 ps at SS
                 (column 3's PHY isolation copy into phy7_tx_data); hold
                 -44.0 ps at FF, -36.9 ps at SS, on scan shift inputs and
                 the order registers
   open  electrical 672 pins over the slew limit at SS, 356 at TT, 323 at
                 FF; worst 2.627 ns at the inputs of two scan enable tree
                 buffers (scan_en_tree_3_6, scan_en_tree_3_7)
   fail  macros  the top was laid out with the tree-stage tile abstract,
                 whose implant-layer obstructions differ from the routed
                 tile's abstract (now a pending row)
   fail  levels  the tile's own sign-off fails (now a pending row)
   open  record  as before
   pass  constrained, exceptions (after 2 h 35 min)
   fail  clocks  clock slew 129.8 ps at TT on u_power.column[2].phy_copy_reg,
                 29 of 7,428 register clock pins over 60 ps (now a pending
                 row)
   fail  sdc     in func_iso the clock does not reach the -reference_pin of
                 the PHY ports' budgets (1,075 inputs, 536 outputs), so they
                 are not timed: func_iso sources func's constraints, whose
                 at_mean_arrival picks the pin, and sets the isolation
                 registers' case analysis afterwards (now a pending row;
                 the case analysis needs to come first)
   not finished  gatesim and routing (logic and layout run): still running
                 when the work was handed in, 2 h 30 min after they started

Sign-off's ir check, fed at the top's bump pins on M9, gives VDD 1.64%,
VDD_SW 0.79% and VSS 0.81% against 2.1%, and passes; the pending row that
the own maps of the fourth pass had put there is removed. Its power check
passes, with each tile counted at the 8.693 mW of its own run.

Own checks on the routed top
----------------------------

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - ``make scan-sim-top SCAN_SIM_TOP_DB=build/vwr_top/final.odb
       SCAN_SIM_TILE_DB=build/vwr_tile/final.odb``
     - pass: 32 of 32 chains shift (3,354 to 3,358 flops each)
   * - ``make xsim-iso XSIM_NETLIST=build/vwr_top/final.v``
     - fail: 4 nets carry south tile outputs past no clamp; the clamps'
       1,249 probed outputs are 0
   * - flat timing, ``scripts/flat/flat_timing.tcl`` with the arguments
       of ``make flat-timing``, one session each
     - see below
   * - ``make ir-top`` (own maps, each tile at its busy window's 21.59 mW)
     - fail: VDD 2.686% (130 mW over 21 bumps), VDD_SW 1.714% (86.4 mW,
       12 bumps), VSS 1.486% (216 mW, 35 bumps) against 2.1%

The four unclamped nets are ``south_out_data[405]`` to ``[408]``, tile 7's
crossbar outputs into the link clamp of column 3. The hold repair put a
BUFx2 on each (``hold46038``, ``hold48446``, ``hold49310``,
``hold51611``) ahead of the clamp, so a cell in the always-on domain reads
the switched tile's output. The fourth pass's top had no such buffer. The
nets from the south tiles' outputs to their clamps must be kept from
repair; this is not yet done.

.. list-table::
   :header-rows: 1

   * - flat timing, func
     - setup
     - hold
   * - SS
     - -340.1 ps
     - -94.6 ps
   * - TT
     - -55.5 ps
     - -82.3 ps
   * - FF
     - +37.9 ps
     - -73.3 ps
   * - SS, func_iso
     - -285.3 ps
     - -94.6 ps

``func_iso`` at TT and FF was not run.

Flat timing reads 77 ps more setup miss at SS than sign-off's timing
through the tile's views, on the same worst path, and 29 to 58 ps more
hold miss, where the worst hold paths end inside tile 3 (a top register
into ``u_tile_3/u_schedule.cfg_rdata[10]_reg/SI``). In flat timing tile
7's crossbar output register is clocked 265 ps after the tile's clock
pin, and in the tile's own routed timing the registers of its worst path
246 and 305 ps after it; the latency file beside the routed tile's SS
view reads 156.2 to 198.0 ps (median 179.3 ps), and the top's tree was
aimed by it. The view's clock-to-output is short by about as much. Why the
view's session, which extracts the same routed tile, gives less than the
tile's own timing is not yet found.

Sign-off's drc ran on 435 of the die's 2,175 windows (1 h 35 min) and
found 34 markers of M9.W.5, the 2 um maximum width of M9, at the bump
landings, which the top's grid draws as solid 16 um squares of M9
(``flow/vwr_top/pdn.tcl``); the 396,819 markers in the 17 rules that stock
blocks break too are not judged. The landings need to be slotted, or drawn
on the pad layer above M9 with its vias; this is not yet done. ``lvs``
took 32 minutes, the timing checks more than an hour with three sessions
at a time.

What the next pass needs
------------------------

- The tile's views: find why the routed tile's SS view gives its
  registers 70 to 85 ps less clock latency than the tile's own timing, and
  aim the top's tree and judge the top by views that agree with flat
  timing.
- The top's crossbar path from a tile's output register into another
  column's order comparator needs a register stage or a shorter comparator
  chain; RTL changes need a reason from a report, and this record is one.
- Keep the nets from the south tiles' outputs to their clamps out of every
  repair, and draw the bump landings within M9's width rule.
- The ECO stage's reroute: release less than 2 um around a pin without an
  access point, or run more router passes, before the tile's cell edits
  can be kept.
