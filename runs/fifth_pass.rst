Fifth pass: both levels again, tiles hung on the top's tree
============================================================

This pass built both levels again from their RTL, since no database of the
fourth pass was left, and took into the flow the fixes that the fourth
pass's reports called for: the tile abstract's obstructions, the top's clock
tree, and the guides that led nets through the south tiles. Each run names
the files it used; the working tree held the commits named and the edits
listed here, which the commit that adds this record contains. Stages ran by
``make`` at the threads that the level's settings pin (8 at the tile, 4 at
the top, 10 in the top's detailed route), beside each other.

Tile
----

``make tile-gds`` on the tile of ``93c9f1c``. Synthesis gave the third
pass's count exactly (39,532 cells); placement did not (42,851 cells against
42,902), and the layout differs from there on, so the third pass's tile
figures no longer describe this tile.

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - this pass
   * - placement (ideal clocks)
     - 42,902 cells, setup -0.4 ps, hold -0.7 ps
     - 42,851 cells, 55%, setup -4.7 ps, hold +1.2 ps
   * - clock tree
     - setup 0.0 ps, hold +5.1 ps
     - setup -14.0 ps (TNS -342.4 ps), hold +5.0 ps, 60%
   * - global route
     - 0 overflow after 8 extra iterations, setup -12.2 ps
     - 0 overflow after 8, setup -117.9 ps (TNS -2,990 ps), hold -15.7 ps
   * - detailed route, markers after each pass
     - 23,342, 5,628, 5,099, 280, 6
     - 24,882, 5,753, 4,894, 293, 24 (1 h 31 min, peak 20.0 GB)
   * - extracted, before the ECO stage
     - setup +1.8 ps
     - setup -120.3 ps (TNS -4,033 ps), hold -15.0 ps

.. image:: tile_fifth_routed.png

The routed tile, M5 and M6 with the cell outlines
(``klayout -zz -r scripts/layout_picture.py -rd layout=build/vwr_tile/final.def
-rd picture=runs/tile_fifth_routed.png``).

The global-route stage's repair ended at -5.6 ps on its own estimate, and
its report after the incremental route read -117.9 ps: the worst path runs
from ``cfg_addr[10]`` through the configuration decoder, where an AND3x1
(``u_schedule.n6104``) drives 30 fF at a slew of 393 ps into six context
select registers.

The ECO stage of ``738520c`` routed again the signal nets that the
router's 24 markers name (5 shorts among them, one between VDD and
``u_window.n3793``). It took 20 nets; the router then stopped on a pin
without an access point (``u_schedule.pack_context_1[268]_reg/D``,
DRT-1231), so the 196 nets around that flop lost their wires too, and after
five passes (2,112, 226, 132, 128 markers) 128 markers were left, 63 of
them shorts around two buffer nets of the pack region (``net3332``,
``net3432``). That database was dropped, and the tile keeps the router's
(``d4c0678``); more passes or a narrower release were not tried.

Tile views
----------

The views are written from the routed tile, one session a corner. The
abstract's obstructions covered only the bounding box of the tile's shapes,
which leaves the core margins at the west and east edges (1.08 um wide)
open from M1 to M6; since this pass every obstruction on a routing layer
covers the whole outline (``flow/views/abstract.tcl``). Each timing view now
comes with the median and range of the tile's register clock latency at its
corner, which the top's tree reads.

.. list-table::
   :header-rows: 1

   * - tile register latency from ``clk``, SS
     - median
     - range
   * - view of the tile's tree stage, platform clock wires
     - 257.9 ps
     - 231.4 to 308.9 ps
   * - the same with the tree's M5 wires (as the tile's stages estimate)
     - 240.9 ps
     - 216.1 to 282.6 ps
   * - view of the routed tile
     - 179.3 ps
     - 156.2 to 198.0 ps

The top was placed against the views of the tile's tree stage, so that it
could start before the tile was routed; its tree and every later stage read
the routed tile's views. The routed tile's abstract differs from the early
one only in the implant layers' obstructions.

Top placement
-------------

``make top-detail`` on the top of ``93c9f1c`` with the views of the tile's
tree stage (ideal clocks at the top, SS): 56,723 cells (7,420 scan flops,
56 clock gates, SLVT 1.6%), 61% utilization, setup -102.1 ps (TNS
-50.8 ns), hold -27.5 ps. The worst path is again column 3's PHY isolation
copy into ``phy7_tx_data``; the fourth pass, placed against the routed
tile's views, read -93.8 ps and -40.8 ns.

Top clock tree
--------------

Since ``55f633d`` the tiles are hung on the top's tree after it is built
(``flow/vwr_top/cts_after.tcl``, ``doc/plan.rst``), aimed so that each
tile's registers, its view's median latency behind its pin, are clocked at
the spine registers' median. The trials below ran the tree stage on this
pass's placed top; each line is the last round of the choice.

.. list-table::
   :header-rows: 1

   * - trial
     - tile latency used
     - tile pins against their aim
   * - nets within 60 um, no repeaters
     - 257.9 ps (tree-stage view)
     - tiles 1, 2, 5, 6 within +37 ps; 0, 3, 4, 7 at +144 to +183 ps, since
       only leaf nets lay within reach
   * - nets within 300 um, no repeaters
     - 257.9 ps
     - wires of 300 um unbuffered took 250 ps: up to +189 ps
   * - repeaters every 80 um, 0.35 ps/um assumed
     - 257.9 ps
     - tiles 0 and 4 at +42 ps, 3 and 7 at +91 ps; loads on the trunk moved
       the spine's registers between rounds
   * - first repeater beside the tap, aim taken again each round
     - 257.9 ps
     - within 19 ps but tiles 3 and 7 at +106 ps (the east end lies 460 um
       or more from any net early enough)
   * - the same (the flow's stage)
     - 179.3 ps (routed tile's view)
     - every tile within 22 ps (0 and 4 +22, 3 and 7 +18, the others +0 to
       +5)

With the routed tile's latency the aim moved 79 ps later, which the east
tiles could reach. The spine's registers then lay between 698 and 744 ps
(10th to 90th percentile, median 721 ps).

.. list-table::
   :header-rows: 1

   * - top after its tree, SS setup, FF hold
     - fourth pass (tiles on the stock tree)
     - this pass (tiles hung)
   * - worst setup before repair
     - -187.8 ps
     - -206.7 ps (2,297 endpoints)
   * - after the bounded repair
     - -158.0 ps (116 moves)
     - -152.6 ps (100 passes)
   * - hold endpoints before repair, hold buffers
     - 4,349, 7,798
     - 4,998, 8,899
   * - stage report
     - setup -147.9 ps, TNS -207.3 ns, hold -9.9 ps
     - setup -152.8 ps, TNS -196.9 ns, hold +1.9 ps
   * - register clock latency, SS
     - 413.7 to 839.7 ps
     - 381.1 to 806.5 ps (10th to 90th percentile 698 to 744 ps)

The balance of tiles and spine did not shorten the worst paths, which now
run from the input FIFOs of the outer columns (``u_input_0``,
``u_input_3``) and through the order comparators, nor did it cut the hold
buffers: the hold repair still adds a buffer for more than every second
flop, so the spread that drives it lies elsewhere than between the tiles and
the spine. The repair after the tree crashed once with ``-max_iterations
150`` (a signal from ``odb::dbDatabase::commitEco`` at the 150th move); the
stage is bounded by passes alone since ``55f633d``.

Top global route
----------------

The first version of the guide step (``flow/common/global_route.tcl``) moved
every guide that overlapped a tile and ended outside it: 2,499 guides on
2,469 nets, most of them the short runs from the spine to the tiles' pins,
whose end cell straddles the tile's edge. That global route was stopped
before its database was saved, and since ``759008d`` a guide moves only
where its run inside a tile is longer than two cells.

The global route of ``55f633d`` (10 extra iterations, 13 minutes) ended
with 906 overflow, all on M3: 900 over the south tiles on six nets from the
spine to the south channel (the clock nets of the PHY isolation copies, the
copies' inputs ``net32421`` and ``net32422``, and two buffer nets), and 6 in
the south channel. The guide step then moved 7 guides on 7 nets to M7, and
left 7 that cross a tile with an end inside it or across the layer's
direction; the guides of the saved database have no box inside a tile, more
than 1 um from its edge, on M1 to M6. On the global route's estimate the
top reads setup -282.9 ps (TNS -327.1 ns) and hold -27.8 ps.

Top detailed route
------------------

The detailed route of ``55f633d`` (10 threads) started at 14:10 UTC; its
first pass ended 58 minutes later with 27,954 markers (27,987 in the fourth
pass), and it was in its second pass when the session's work was handed
in, so this pass's top has no routed database, extraction, GDS or sign-off
run, and whether the guide step removes the fourth pass's shorts across
the south tiles is not yet known.

Tile sign-off
-------------

``signoff run signoff/vwr_tile.toml -j 4`` on this pass's routed tile, every
check in ``func`` and ``shift`` at SS, TT and FF (58 minutes). Its verdict
was SIGNOFF FAIL: slack and drc failed with no pending row, and ir passed
under the third pass's row; ``signoff/pending`` now holds this run's
figures.

.. code-block:: text

   pass  lock, design, bench (14 of 14), coverage, mutants (28 of 30, 19 of
         20, survivors 12, 26, 91), size, equiv, structure, crossings,
         placement, grid, gatesim (22 of 22), power (8.69 mW at TT), ir,
         corners, parasitics, sdc, constrained, exceptions
   fail  slack  setup -106.0 ps at SS in func (118 of 25,281 endpoints,
                cfg_addr[10] to u_schedule.context_select[20]_reg/D),
                output setup -8.4 ps (xbar_in_credit_valid), hold -15.0 ps
                at FF and -4.9 ps at TT on scan shift paths
                (u_schedule.pack_context_1[92] to [88]/SI)
   fail  drc    2 M4.S.1 markers at 31.62, 66.95 um (the router's VSS to
                net3464 spacing marker), on the 36 windows the deck ran on
   fail  ir     passed under the pending row of the third pass
   open  lvs    4 shorts: VDD to u_window.n3793 and unpack_context_1[334],
                net3332 to u_schedule.n908, net3346 to
                unpack_context_0[503], net3322 to unpack_context_1[816]
   open  routing 24 markers, 5 of them shorts
   open  electrical 135 pins over 0.32 ns at SS (worst 432 ps, place2313/A
                and place2315/A after the configuration decoder), 33 at TT,
                28 at FF
   open  clocks clock slew 119.5 ps at TT on
                u_schedule.pack_context_1[87]_reg/CLK, 20 of 12,493 pins
   open  rtl, record (as before)

Own checks on the routed tile: ``make scan-sim-tile`` shifts all four
chains (3,123 to 3,124 flops); ``make tile-check`` passes at 59.8%
utilization with an SLVT share of 1.3%; ``make ir-tile`` with feed points
from this pass's top grid (``IR_FEED_DB=build/vwr_top/5_1_grt.odb``) gives
VDD 0.307% (a miss) and VSS 0.267% at 21.6 mW against 0.3%.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``55f633d`` passed 13 of 13 steps in 40
minutes beside the runs above.
