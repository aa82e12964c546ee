Seventh pass: tile views with their wires, the top laid out again
=================================================================

This pass found why the top read its tiles' timing short, wrote the views
again, and laid the top out anew from its scan stage with the corrected
views and the fixes that the sixth pass's sign-off asked for. The tile's
ECO stage was reworked and run on the fifth pass's routed tile. Each run
names the files it used; the working tree held the commits named.

Tile views
----------

The view session extracted the routed tile's wires (``extract_parasitics``)
and wrote the timing model and the latency file straight after. The
extraction only fills the database: timing reads the wires once they are
written out and read back (``write_spef``, ``read_spef``), which the tile's
finish stage and flat timing do. The views of every earlier pass were
therefore written with no wires inside the tile. ``flow/views/
timing_model.tcl`` now reads the extracted SPEF back before it writes the
model (``b6d3322``).

.. list-table::
   :header-rows: 1

   * - routed tile (fifth pass), SS
     - before
     - after
   * - register latency, median
     - 179.3 ps
     - 250.8 ps
   * - register latency, range
     - 156.2 to 198.0 ps
     - 220.7 to 320.2 ps
   * - ``xbar_out_data[17]`` clock to output, 1.44 fF
     - 266.5 ps
     - 341.3 ps

The tile's own timing and flat timing had clocked its registers 246 to
305 ps after the pin, which the new figures match. The top's tree of the
sixth pass was aimed by the short latency, and the top read each tile
output about 75 ps early.

The abstract's obstructions on the implant layers followed the placed
cells and moved with the fill (1.080 against 1.039 um from the west edge),
so the top's layout and the abstract that sign-off reads differed
(``macros``). They now cover the outline, as the routing layers' do.

Top
---

The top was laid out again from its scan stage (``make top-grt``, then
``make top-route`` with the earlier stages named up to date) with the
corrected views and these changes (``341d559``, ``c10471a``, ``4366e89``):

* ``func_iso`` sets the isolation registers' case analysis before it reads
  ``func``'s constraints, so that ``at_mean_arrival`` picks a reference pin
  that the clock still reaches (the sixth pass's ``sdc`` failure).
* A bump lands on the three 1.6 um M9 straps of its net under its 16 um
  pad: each strap's piece under the pad is a pin, and no 16 um M9 square is
  drawn (the sixth pass's 34 M9.W.5 markers). 21 ``VDD``, 12 ``VDD_SW`` and
  35 ``VSS`` bumps, 204 pins.
* The 1,208 nets from the south tiles' outputs to their clamps are set
  ``dont_touch`` at the floorplan, after a check that each reaches its clamp
  alone (the sixth pass's four hold buffers ahead of a clamp).
* The scan enable's root net runs east through a BUFx8 every 100 um (5
  repeaters); the root alone had driven the far trunk buffers with 2.6 ns
  of slew.
* Register clock pins over 50 ps of estimated slew at SS after the build
  get a copy of their net's driver for each 25 um square of them (the
  sixth pass had 29 pins over 60 ps at TT).
* The register tree starts behind a chain of BUFx4 beside the root.

The last two came from the first tree of this pass, built with only the
first four changes and the corrected latency. It aimed the tile pins at
460 ps, 250.8 ps ahead of the spine registers' median, and from the root
in the middle of the spine no net was early enough for the east tiles:
tiles 3 and 7 came 115 to 127 ps late. A BUFx8 put below each slow sink's
driver had made those 129 sinks 47 ps late on the median (p90 86 ps), and
the worst setup path (-305.8 ps after the tree) started at one of them.
With the delay chain (4 buffers, the median 118.0 ps later) every tile pin
came within 16.5 ps of its aim, and 19 driver copies served the 129 slow
sinks on 16 nets.

.. list-table::
   :header-rows: 1

   * - top, flow's own timing at SS
     - sixth pass (fifth pass's layout)
     - this pass
   * - placed, ideal clocks
     - not recorded
     - setup -198.8 ps, hold -32.6 ps
   * - after the tree and its repair
     - setup -152.8 ps, hold +1.9 ps, 8,899 hold buffers
     - setup -294.5 ps, hold -20.3 ps, 9,259 hold buffers
   * - global route
     - overflow 906, 900 of it on six nets over the south tiles
     - setup -360.8 ps, hold -36.7 ps; overflow 1,058, all on 8 nets that
       cross the south tiles, whose guides the stage moved to M7

The setup figures are through the corrected views, which make every tile
output about 75 ps later than the sixth pass's views did, so the columns
do not compare path for path. The worst paths after the tree run from the
credit counters of input 7 through column 3's grant to input 3's data
select (a BUFx24 into 59 loads), 962 ps of logic and wire, and, at global
route, from input 0's read pointer across the whole spine into the order
register of input 7 (``u_allocator.port[7].u_order.next_next[0]``). Both
are register-to-register paths of the spine that one cycle does not hold,
with the clocks within the tree's spread; the order comparators' path is
the one whose RTL change is described under Open.

Tile ECO stage
--------------

The sixth pass's ECO trial had stopped on a pin without an access point
(DRT-1231, ``u_schedule.pack_context_1[268]_reg/D``), and the second
route in the same session started from the first one's 947 markers and
left 961. The stage now routes in sessions of its own and releases more
wires before the next one (``e83fd44``):

* an LVT cell on a slow stage first becomes its SLVT twin, whose footprint
  and pins are the same, so its wires stay; only an SLVT cell is sized up;
* only cells whose place and footprint did not change are locked while
  the changed ones are legalized (the sized cells had been locked over
  their neighbours);
* each detailed route runs in a new session from the edited database
  (``flow/common/eco_route.tcl``); on DRT-1231 the wires of the nets of the
  cells near the pin, and of every net whose wire passes within
  ``eco_release_reach`` (0.5 um), are destroyed before the next session
  (``flow/common/eco_release.py``, through the database's Python
  interface). Releasing only the nets of the cells around the flop (39
  nets, twice) left the same pin without access; 55 nets pass within
  0.1 um of that flop.

``make tile-eco`` on the fifth pass's routed tile, then ``make tile-gds``:

.. list-table::
   :header-rows: 1

   * - step
     - outcome
   * - slew repair
     - 21 drivers sized, 5 buffers
   * - setup, four rounds on the 200 worst paths
     - 75 cells to SLVT (share 1.28% to 1.44%), 13 sized up
   * - hold, three rounds
     - 44 BUFx2
   * - first route
     - stopped on ``u_schedule.pack_context_1[268]_reg/D`` (DRT-1231)
   * - second route, after 103 nets near that flop lost their wires
     - 4,728, 22 and 13 markers after its passes, 28 min, peak 20.0 GB

.. list-table::
   :header-rows: 1

   * - tile, flow's own extracted timing
     - before the stage
     - after
   * - setup at SS
     - -120.3 ps (TNS -4.03 ns)
     - -20.6 ps (TNS -0.47 ns)
   * - hold at FF
     - -15.0 ps
     - +2.3 ps

The router's report after the ECO route lists 13 markers: 4 shorts, 1 cut
short, 6 end-of-line keep-out and 2 metal spacing.

Tile sign-off after the ECO stage
---------------------------------

``signoff run signoff/vwr_tile.toml -j 4`` on the tile above (the files of
``e83fd44``), every check in ``func`` and ``shift`` at SS, TT and FF, 00:21
to 01:22 UTC. Verdict SIGNOFF FAIL, only because electrical and drc now
pass under their pending rows, which are removed:

.. code-block:: text

   pass  lock, design, bench (14 of 14), coverage, mutants, size, equiv,
         structure, crossings, placement, grid, gatesim (22 of 22), power,
         ir, corners, parasitics, sdc, constrained, exceptions,
         electrical, drc
   open  slack    setup -5.4 ps at SS in func (8 endpoints, phy_tx_ready
                  to u_tx.tx_data[79]_reg), output setup -8.8 ps
                  (xbar_in_credit_valid), hold -5.8 ps at FF (47
                  endpoints, phy_rx_data to rx_data_q) and -0.2 ps at TT
   open  routing  13 markers: shorts VDD to u_window.n3793 and to
                  unpack_context_1[334] on M3 (the first route's), and
                  pack_context_0[192] to u_schedule.n908 on M2 near
                  31.7 66.3 um (the ECO route's)
   open  lvs      2 shorts, the same
   open  clocks   clock slew 118.8 ps at TT, 19 register clock pins of the
                  pack context's gated branches over 60 ps
   open  rtl      every flop holds the inverse of its RTL register

``make tile-check CHECK_DB=build/vwr_tile/final.odb`` passes every item
(SLVT 674 of 46,951 cells, 1.4%), and ``make scan-sim-tile`` shifts all 4
chains.

The stage's own timing had read hold +2.3 ps; sign-off's port budgets
find 5.8 ps less at FF on the PHY inputs. A second run with margins of
10 ps (setup) and 8 ps (hold), and the first route's marker nets routed
again with the edits' nets, buffered 432 hold inputs and took 800 nets to
route; its first route stopped at the same flop (DRT-1231) and was then
killed for memory beside the top's detailed route, and the stage was
stopped before its second route. The tile
keeps the first run's database, and the settings stay those of
``e83fd44``.

RTL change prepared for the order comparators
---------------------------------------------

The top's worst path, from a tile's crossbar output through the link
clamp, the input stage's cut-through from ``link_data`` to ``next_key``,
and across the spine into another column's order comparator, needs an RTL
change (sixth pass). Two versions were written and verified on the RTL
alone, outside the main line, and neither is in this pass's layout:

* Each spine column registers every input's next key (8 x 21 flops a
  column) and its comparators read only those copies. To keep full rate
  with the cut-through, a header that reached the head straight from the
  link was left out of the order for one cycle, and a frame with a larger
  key could then pass it. The bench passed 16 of 16, but the allocator no
  longer grants strictly in cycle-tag order, which replay determinism
  needs, so this version was dropped.
* The same key copies, and every word waits one cycle in the input FIFO
  before its frame can become the head, so that its order row is always
  ready. Port-to-port latency becomes 19 cycles (limit 24). With the FIFO
  deepened to 6 words the bench, updated to the revised latency table,
  passes 16 of 16 (latency 19, link rate 1000 permille), the pipeline
  model checks strict order and deadlock (13.3 million states, 260 s),
  and the mutants meet both bars (27 of 30, 17 of 20; two new survivors
  in the order logic). The top synthesizes to 41,551 cells with 9,500
  flops. With the FIFO left at 5 words, which keeps the tile's credit
  counter and so the tile's netlist, every run passed except the latency
  run, whose bench still expected 18 cycles then, and the model streams
  at full rate.

The second version is the one to lay out next, with the FIFO depth
settled by those runs.

Top detailed route
------------------

``make top-route`` from this pass's global route, 10 threads, 00:05 to
02:22 UTC, beside the tile's ECO stage and sign-off.

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - time
   * - first
     - 27,086
     - 47 min (peak 21.8 GB)
   * - second
     - 6,325
     - 58 min (peak 23.1 GB)
   * - third
     - 5,483
     - 17 min
   * - fourth
     - 282
     - 12 min
   * - fifth
     - 14
     - 3 min
   * - total
     -
     - 2 h 16 min

The 14 markers are 6 end-of-line keep-out, 4 metal spacing, 3 shorts and
1 end-of-line spacing. The shorts join signal nets in the spine's column
3 (on M2 and M3, x 563 to 610 um, y 109 to 170 um); none lies over a
south tile. The sixth pass's route had left 32 markers, 4 of them shorts.

Top after routing
-----------------

The ECO stage of the top only reports (``eco_repair 0``); the finish stage
adds fill and writes the netlist, DEF, SPEF and database, and the GDS
merges the tile of ``e83fd44`` (``make top-gds``, 02:35 to 02:46 UTC).

.. image:: top_seventh_routed.png

The routed top, M5 and M6, drawn as in the sixth pass (``klayout -zz -r
scripts/layout_picture.py -rd layout=build/vwr_top/final.def -rd
picture=runs/top_seventh_routed.png -rd size=1200x450``).

.. list-table::
   :header-rows: 1

   * - top, extracted
     - sixth pass
     - this pass
   * - flow's own timing, setup at SS
     - -263.5 ps (TNS -241.5 ns)
     - -375.1 ps (TNS -376.0 ns)
   * - flow's own timing, hold at FF
     - -44.0 ps
     - -54.7 ps
   * - flat timing, func at SS, setup / hold
     - -340.1 / -94.6 ps
     - -375.1 / -38.1 ps
   * - flat timing, func_iso at SS, setup / hold
     - -285.3 / -94.6 ps
     - -375.1 / -39.6 ps

Flat timing and the top's own timing through the views now give the same
worst setup slack; in the sixth pass flat timing read 77 ps worse, the
views' error found above. The worst path runs from the credit counters of
input 7 (``u_allocator.port[7].source[4].count[2]``) through column 3's
grant and a BUFx24 into 59 loads to input 3's data select, with the
launching register clocked about 80 ps after the tree's median. The worst
hold in flat timing is inside tile 0 (``u_tx.tx_data[127]``, -38.1 ps),
then on a scan input of the spine (``u_input_6.head_key[5]``, -36.6 ps).

.. list-table::
   :header-rows: 1

   * - own check on the routed top
     - outcome
   * - ``make xsim-iso XSIM_NETLIST=build/vwr_top/final.v``
     - pass: 1,256 clamp outputs defined with the south tiles' outputs
       unknown, 16 frames on each north port (the sixth pass's top failed
       on four hold buffers ahead of a clamp)
   * - flat timing, ``scripts/flat/flat_timing.tcl`` as ``make
       flat-timing`` runs it, func and func_iso at SS, func at FF
     - see above and below
   * - ``make ir-top`` (own maps, each tile at its busy window's 21.60 mW)
     - fail: VDD 3.371% (131 mW, 63 bump pins), VDD_SW 1.671% (86.4 mW),
       VSS 1.529% (217 mW) against 2.1%; VDD worst along the south channel,
       as in the sixth pass (2.686%, 1.714%, 1.486%)
   * - ``make ir-tile`` (21.60 mW, fed at the 320 vias where this top
       reaches tile 0)
     - fail: VDD 0.307%, VSS 0.267% against 0.3%, as in the fifth pass

``make ir-bad`` fails on the top fed from a single bump (its three strap
pins, VDD 59.9%), as it must.

The own maps now take each bump pin, a strap's piece under the pad, as a
line of 1.6 um sources along it (``scripts/ir/ir.tcl``); a first run that
took only each pin's centre gave VDD 3.529%, VDD_SW 2.243% and VSS
1.814%. The VDD drop grew along the south channel, which no VDD bump
reaches; why it grew from the sixth pass's top is not yet analysed.
Sign-off's ir check was not run on this top.

Top sign-off
------------

``signoff run signoff/vwr_top.toml`` on this pass's routed top in parts,
each with its own ``--out``, from 02:42 UTC: the logic checks
(``top7_logic``), the timing checks (``top7_timing``), ``lvs`` with
``macros`` (``top7_lvs``) and ``drc`` (``top7_drc``).

.. code-block:: text

   pass  lock, design, size, equiv (6 of 6, with u_tile_*/scan_in* held at
         0), structure, placement, grid, corners, parasitics, macros
   open  slack       setup -375.1 ps at SS in func (2,547 of 17,456
                     endpoints), -136.9 ps at TT, -17.8 ps at FF, the same
                     in func_iso; output setup -74.5 ps (column 3's PHY
                     isolation copy to phy7_tx_data, 136 outputs); hold
                     -54.7 ps at FF (1,289 endpoints), -48.9 ps at TT,
                     -36.6 ps at SS, on scan inputs of the spine
   open  electrical  937 pins over the slew limit at SS, 557 at TT, 588 at
                     FF, worst 0.909 ns at u_allocator.n2523/A; one pin
                     0.07 fF over the capacitance limit at FF
   open  lvs         the router's 3 shorts between signal nets of column 3

``macros`` passes, so its pending row is removed: the abstract that the
top was laid out with and the one sign-off reads are the same. The scan
enable tree no longer appears among the slew misses (2.627 ns at its far
trunk buffers in the sixth pass).

Not finished when the work was handed in: the timing part's ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` (func_iso sessions still
running after 1 h 30 min), and ``drc``, which had finished 183 of its
windows. None of those 183 windows holds an M9.W.5 marker; in the sixth
pass's run 57 of the same windows held the markers of the 16 um M9 bump
squares. Not run on this top: bench, coverage, mutants, gatesim, rtl,
crossings, routing, power, ir, levels, goals, record, the scan shift
simulation, and flat timing at TT and ``func_iso`` at FF.
