Tenth pass: the release run, the top's drc, and the top's setup split
=====================================================================

This pass started ``make signoff`` as one command in a clean clone of
``10a867d`` with an empty build folder (the release run), ran drc on the
ninth pass's routed top, which that pass had left out, and split the ninth
pass's top setup misses between the clock tree and the data paths.

Since ``10a867d`` the command runs the top's synthesis beside the tile's
layout and the top's own checks beside its sign-off, and gives each
sign-off its cores (``-j 4`` for the tile beside the top's layout, ``-j
11`` for the top).

The release run
---------------

``make signoff`` in a clean clone of ``10a867d`` with an empty build folder
(``/var/cache/jird-vwr/release10``), started at 01:28 UTC on 2026-12-23.
Each step's outcome is in ``build/make_signoff/*.status``:

.. list-table::
   :header-rows: 1

   * - step
     - time (UTC)
     - outcome
   * - tile synthesis; top synthesis beside the tile's layout
     - 01:28
     - passed, both
   * - tile to GDS
     - 01:28 to 02:48
     - passed: 80 minutes
   * - tile views from the routed tile
     - 02:48 to 02:49
     - passed: median register latency at SS 255.3 ps (227.1 to 323.1)
   * - tile sign-off, ``-j 4``, beside the top's layout
     - 02:49 to 03:24
     - failed, SIGNOFF FAIL with 18 checks passed (below)
   * - scan shift, tile; tile floorplan, pins, chains and SLVT share
     - 03:24 to 03:35
     - passed: 4 of 4 chains agree (3,123 to 3,124 flops); 60.4% of the
       core, SLVT 1.4%
   * - top to GDS
     - 02:49 to 06:32
     - passed: 3 h 43 min (below)
   * - top sign-off and the top's own checks
     - 06:29 to 07:20
     - stopped at the session's end, before the top's verdict; the same
       steps ran again over the build folder (next row)
   * - the same command over the same build folder, from ``af0e30d``
     - 07:42 to 10:42 on 2026-12-23
     - no stage ran again; tile sign-off ``SIGNOFF OPEN`` with 20 checks
       passed, scan shift and floorplan check passed again; top sign-off
       ``SIGNOFF FAIL`` with 21 checks passed (2 h 27 min on 11 cores);
       own checks: scan shift, four-state reset, isolation, flat timing in
       all six sessions and the IR maps of both levels ran (below)

Tile
~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement
     - -2.0 ps
     - +1.5 ps
     - ideal clocks
   * - clock tree
     - -0.4 ps
     - +4.9 ps
     -
   * - global route
     - -2.5 ps
     - +3.9 ps
     - no overflow, 47.3% of the resources, 580.8 mm of wire (654 mm in
       the ninth pass, before the scan enable tree was drawn from the
       final placement)
   * - detailed route
     - 
     - 
     - 34 minutes on 8 threads, peak 19.9 GB; 21,104 markers after the
       first pass, 10 at the end (7 rechecks, 2 metal spacing, 1
       end-of-line keep-out)
   * - ECO stage
     - +9.2 ps
     - +5.9 ps
     - 24 minutes: slew edits 15 SLVT twins, 8 sized, 2 buffers; setup
       edits 9 cells to SLVT (share 1.37%); 153 hold buffers. Its route
       stopped on a pin without access (DRT-1231 at
       ``u_schedule.pack_context_0[623]_reg/SE``), released 102 nets
       within 0.5 um and routed again, and left 18 markers

The flow's figures are its own extracted timing (``reports/*.txt`` of
each stage). Sign-off of the tile (``build/signoff/vwr_tile``)::

    SIGNOFF FAIL vwr_tile (not signed off): 18 passed; failed: drc, slack, clocks;
      open: rtl, routing, lvs, electrical, record

slack and clocks failed only because their pending rows, written for the
ninth pass's tile, had nothing left to cover: setup is met by +9.1 ps and
hold by +5.9 ps at every corner in both modes (51,166 endpoints timed),
and the clock slew and port skew items pass. Those rows are removed. The
misses that stay:

- routing: 18 markers, 17 of them within 1.3 um of (28.9, 64.1) um, on the
  north edge of the pack region's fence (y 64.53 um), where the scan
  enable net ``scan_en_tree_1_114_net``, context words and
  ``queue_data[34]`` cross: 3 shorts on M2, M3 and M4, end-of-line and
  cut spacing on M3 to M5; and one metal spacing to VSS at (40.3, 67.0) um;
- lvs: the one short there joins ``pack_context_1[224]``,
  ``queue_data[34]``, ``scan_en_tree_1_114_net`` and ``u_pack.n4582``;
- drc: 4 judged markers at the same spot (M5.S.2 twice, V4.S.1-2-3,
  V5.S.1-2-3), in the 36 windows drawn of 162;
- electrical: 6 pins over the 0.32 ns slew limit, worst 0.3859 ns at SS
  at ``place2483/A``, with 4 unpack context registers' D pins behind it.
  The scan enable pins, 43 of them over the limit in the ninth pass, all
  pass with the tree drawn from the final placement.

Power 8.67 mW at TT; ir, power, bench (14 of 14), coverage, mutants,
gatesim (22 of 22), equiv, crossings, grid, parasitics, corners and sdc
pass.

Top
~~~

The top against the routed tile's views (latency 255.3 ps at SS),
balanced to them from its tree on, where the ninth pass's was balanced to
the tile's clock-tree-stage views:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement (03:13)
     - -60.2 ps (TNS -28.4 ns)
     - -22.6 ps
     - ideal clocks; the ninth pass's read -101.4 ps
   * - clock tree (03:36)
     - -139.3 ps (TNS -164.7 ns)
     - -8.3 ps
     - 7,544 hold buffers, 53 delay buffers from the tree builder; spine
       registers' median clock 856.1 ps, 839.4 to 903.2 ps from the 10th
       to the 90th percentile; every tile pin and PHY copy within 14.8 ps
       of its aim; 61% of the core
   * - global route (03:42)
     - -234.9 ps (TNS -286.1 ns)
     - -25.0 ps
     - 1,208 overflow (604 on M3, 604 on M5), on the nets that cross the
       south tiles, whose guides the stage then moves to M7 (9 nets);
       1,722.8 mm of wire
   * - detailed route (04:48)
     -
     -
     - 66 minutes on 10 threads, peak 22.8 GB; 27,592 markers after the
       first pass, 30 at the end (3 shorts, 19 end-of-line keep-out)
   * - ECO stage (06:21)
     - -184.1 ps (TNS -204.9 ns)
     - -14.7 ps
     - 93 minutes: slew edits 83 SLVT twins, 57 sized, 13 buffers; setup
       edits 166 cells to SLVT (share 2.10%); 2,110 hold buffers in three
       rounds, 296 endpoints left for their setup slack; its route (35
       minutes, peak 25.0 GB) stopped once on a pin without access
       (``u_allocator.port[6].source[6].count[2]_reg/SI``), released 92
       nets and routed again, and left 1 marker: metal spacing between
       ``u_allocator.n951`` and VSS on M3 at (158.2, 111.8) um. The ninth
       pass's top left 7, 3 of them shorts
   * - finish and GDS (06:32)
     -
     -
     - fill, extraction, GDS

The figures are the flow's own timing at SS (setup) and FF (hold). The
ECO stage took setup from -211.4 to -184.1 ps and hold from -30.8 to -14.7
ps.

The ninth pass's top: drc
-------------------------

``signoff run signoff/vwr_top.toml --only drc -j 5 --out
build/signoff/vwr_top_drc`` on the ninth pass's routed top (the GDS of
``cf38a1c``) took 86 minutes (5,165 s), about a minute a window on each
core, not the 5 minutes a window that the ninth pass had assumed::

    FAIL  drc          3 of 4 items passed, 5165 s
            fail pending/*: nothing fails under the pending row vwr_top:drc: remove the row
            note: the deck ran on 435 of the die's 2175 windows; --seed draws others
            note: 397018 markers lie in 17 rules that stock blocks break too, and are not judged

The GDS holds every wire, via, pin and cell of the database, and the deck's
258 rules found no judged marker in the 435 windows drawn: the top's drc
passes, and its pending row is removed. Its only failing item was that
row. The run drew 435 of the die's 2,175 windows; other draws (``--seed``)
were not run.

The ninth pass's top: setup split between tree and data paths
-------------------------------------------------------------

``make timing-split`` (``scripts/timing_split.tcl``, ``b2a55e3``) reads the
database, SS parasitics and cell views of the ninth pass's top sign-off
run (``build/signoff/vwr_top``), with the constraints of ``func``, and
times the paths between two spine registers three ways. Paths that start
or end at a tile or a port are left out, since with an ideal clock a
tile's view still holds its own latency.

.. list-table::
   :header-rows: 1

   * - timing
     - worst
     - spine endpoints that miss
     - total
     - worst path
   * - propagated clock, 5% derates (as sign-off)
     - -199.5 ps
     - 1,654
     - -218.6 ns
     - ``u_allocator.port[0].head_advanced_reg`` to ``u_input_6.head_key[16]_reg``
   * - propagated clock, no derate
     - -110.5 ps
     - 1,418
     - -88.5 ns
     - the same
   * - ideal clock, 5% derates
     - -116.2 ps
     - 1,316
     - -56.5 ns
     - ``u_allocator.port[7].source[0].count[0]_reg`` to ``u_output_7.out_valid_reg``

On the worst path sign-off's report gives a data path of 923.7 ps against
889.8 ps left by the period, the 28 ps uncertainty and the flop's setup
(-33.9 ps), and a clock share of -165.3 ps: the launching register, on a
leaf below an overloaded net of the register tree (``clkbuf_3_2_1``, 20
loads, 68 fF, 84 ps of slew), is clocked at 952.7 ps, the latest of the
top's 8,140 register clock pins, and the capturing one, behind input 6's
entry clock gate, at 842.2 ps late and 736.6 ps early, with 50.4 ps given
back for the common part of the tree above ``clock_root_delay_3``. The
top's register clocks lie at a median of 865.9 ps, 838.0 to 907.0 ps from
the 10th to the 90th percentile; the allocator's at a median of 898.4 ps
and the input FIFOs' at 832 to 880 ps.

So the tree costs about 80 ps on the worst paths, through its spread and
the derates over some 450 ps of tree below the last common buffer, and the
data paths alone still miss by up to 116.2 ps with ideal clocks: a better
tree does not close the top's setup without shorter grant and crossbar
paths. The tree's structure explains part of the spread: the tree builder
takes the 56 clock gates of the input FIFOs as the sinks of one net (its
"macros") and the 1,744 registers that no gate feeds as another, and
balanced the second behind 8 delay buffers (about 160 ps at SS) which the
gated registers don't pass (``build/vwr_top/logs/4_1_cts.log`` of the
ninth pass).

With ideal clocks, the misses between spine registers group by their
registers' units as follows (the ten worst pairs of the 26 that miss; the
script prints them all):

.. list-table::
   :header-rows: 1

   * - from
     - to
     - worst, ideal clock
     - endpoints
   * - allocator's port registers
     - output 7
     - -116.2 ps
     - 4
   * - input 7
     - input 0
     - -105.9 ps
     - 180
   * - input 7
     - allocator's port registers
     - -88.9 ps
     - 15
   * - input 3
     - input 3
     - -83.2 ps
     - 179
   * - allocator's port registers
     - input 4
     - -82.6 ps
     - 30
   * - allocator's port registers
     - allocator's port registers
     - -81.7 ps
     - 85
   * - allocator's port registers
     - output 3
     - -79.3 ps
     - 3
   * - input 7
     - input 7
     - -74.0 ps
     - 180
   * - input 5
     - input 5
     - -64.2 ps
     - 68
   * - input 1
     - allocator's port registers
     - -63.7 ps
     - 13

The worst path from input 7 to input 0, as sign-off times it (-150.2 ps),
starts at input 7's discard flag in column 3 (clock to output 86 ps),
crosses the spine to column 0 through 478 ps of buffered wire and two of
the allocator's gates, passes column 0's grant (85 ps) and its fan-out
buffers (114 ps), and ends in input 0's head key select (83 ps). Each such path
crosses the spine once, as the plan allows, but a crossing, a grant and a
head select don't fit one cycle at SS with the derates. Registering the
request state (discard flags, credits, head valid) in each column, as the
eighth pass did with the order keys, would leave each grant one column's
wire; by the plan's loop rules each register so added deepens the input
FIFO and the reorder window by a word, and the latency (19 cycles against
24) has room for one. A copy of each such register in every column, loaded
from the same next value as the original after the source column's own
grant and late select, adds no cycle instead: the grants then read only
their own column's registers, and the crossing follows the grant, ending at
the copies' inputs, so that the fan-out buffers and the head select (197
ps on this path) leave the crossing's cycle. The copies of every input's
head valid, destination and key, of the credit flags and of the stalled
and advanced flags come to about 1,300 registers, with a set of order
comparators in each column. Either is an RTL change for a later pass, with
this report as its reason; this pass changed no RTL.

The release run's end
---------------------

The release run's build folder was kept, and ``make signoff`` was started
again in the same clone, pulled to ``af0e30d``, at 07:42 UTC on
2026-12-23. Between ``10a867d`` and ``af0e30d`` no stage source changed,
so no stage ran again (``make -n tile-gds top-gds`` had nothing to do);
the run repeated the tile's sign-off and own checks and ran the top's
sign-off and own checks to their end. It finished at 10:42 UTC. Its step
summary (``build/make_signoff/summary.txt``) lists every step as passed,
since a step passes when its command ends without an error, and
``signoff run`` ends so with an open or failing verdict; the verdicts
follow.

Tile sign-off, ``-j 4``, 07:42 to 08:15::

    SIGNOFF OPEN vwr_tile (not signed off): 20 passed; open: rtl, routing,
      drc, lvs, electrical, record; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, goals, faults

The same database as in the first run: setup +9.1 ps and hold +5.9 ps are
met at every corner in both modes, and slack and clocks now pass with their
rows removed. Every open check is a row of ``signoff/pending``.

Top sign-off, ``-j 11``, 08:15 to 10:42::

    SIGNOFF FAIL vwr_top (not signed off): 21 passed; failed: lvs;
      open: rtl, routing, slack, clocks, electrical, levels, record;
      not applicable: lock, frozen, antenna, rebuilt, faults

lvs failed only because its pending row, written for the ninth pass's
three shorts, had nothing left to cover; the row is removed. lock is not
applicable in the clone, which has no locked limits beside it; ``signoff
lock`` in the working checkout, with the same limits files, gives LOCK
PASS.

.. list-table::
   :header-rows: 1

   * - check
     - outcome on the release run's top
   * - design, size, structure, placement, grid, macros, goals
     - pass; 67,345 placed cells, 61.1% of the core, 1,618 mm of wire
   * - bench, equiv, coverage, gatesim, mutants, crossings
     - pass: 16 of 16, 6 of 6, 98.6% of lines and 97.7% of branches, 24
       of 24, 96.7% of mutants (85% in control)
   * - rtl
     - open: 520 of 1,040 outputs and 7,731 of 7,813 registers differ,
       since every flop holds the inverse of its RTL register
   * - lvs
     - pass on the layout; failed only on its stale pending row
   * - routing
     - open: 1 marker, metal spacing on M3 between VSS and
       ``u_allocator.n951`` at (158.2, 111.8) um
   * - drc
     - pass: no judged marker in 435 of 2,175 windows, reported 2,990 s
       into the run
   * - slack
     - open: setup -184.1 ps at SS in ``func`` (2,337 of 18,864 endpoints,
       -205.0 ns) and ``func_iso`` (2,491, -203.2 ns), met at TT (+46.7 ps)
       and FF (+92.1 ps); output setup -38.8 ps at SS (8 of 1,040
       outputs); hold -17.1 ps at FF in ``shift``, -13.7 ps in ``func``
       and -11.1 ps in ``func_iso``, the worst paths from input ports, most
       into the tiles
       (``phy3_rx_data[18]``; ``phy0_tx_ready`` at SS and TT)
   * - electrical
     - open: 109 pins over the slew limit at SS, worst 0.7306 ns at
       ``u_allocator.n2561/C`` (11 allocator pins from 0.55 to 0.73 ns on
       two nets, ``u_allocator.n782`` and ``n1135``, whose INVx1 drivers
       the ECO stage's four rounds of slew edits took to SLVT and then to
       INVx2, x4 and x8, after which its report still read 0.736 ns
       at the worst load; the rest
       select inputs of outputs 0, 1, 3 and 5 and buffer inputs up to
       0.386 ns; no scan enable pin); 1 output over its capacitance limit
   * - clocks
     - open: clock slew 66.6 ps at TT on one register clock pin of the
       config decoder; port skew 63.1 ps at SS against 47.05 ps
   * - power
     - pass: 89.88 mW at TT over the workload, each tile at 8.669 mW
   * - ir
     - pass: VDD 1.329%, VDD_SW 0.77%, VSS 0.803%
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - levels
     - open: the tile's own sign-off is open
   * - record
     - open: no ``runs/signoff.csv`` row yet

Against the ninth pass's top, this top's sign-off setup is 15.5 ps better
at SS (-184.1 against -199.6 ps) with 677 fewer endpoints missing, output
setup 22.3 ps better, hold at FF 9.0 ps better in ``func``, and the lvs
shorts are gone; the slew misses rose in size (0.7306 against 0.5455 ns)
though the scan enable pins now pass. The worst setup path starts at
``u_allocator.port[3].output_stalled`` in column 3, crosses the spine,
passes column 0's grant and ends in ``u_input_4.head_data[43]``, the path class
that the setup split above assigns to the data paths.

The top's own checks:

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - ``make scan-sim-top``
     - pass: 32 of 32 chains agree
   * - ``make xsim-reset``
     - pass: no control output unknown after reset, 8 ports
   * - ``make xsim-iso`` on the final netlist
     - pass: 1,227 clamp outputs defined, 16 frames on each north port
   * - ``make flat-timing``, every tile copy with its own wires
     - ``func``: SS setup -184.1 ps, hold -22.7 ps; TT +42.4 ps, -30.4
       ps; FF +84.4 ps, -43.3 ps. ``func_iso``: SS -184.1 ps, -22.0 ps;
       TT +41.9 ps, -30.4 ps; FF +83.9 ps, -43.3 ps. The worst hold path
       runs from tile 2's ``xbar_out_valid`` register into input 2's FIFO
       count, whose clock comes 144 ps after the tile's at FF
   * - ``make ir-tile``, fed where the top's grid reaches the tile
     - pass: VDD 0.261%, VSS 0.280% against 0.3%, at 21.70 mW
   * - ``make ir-top``, fed at the bump pins, each tile at its busy
       window's power
     - pass: VDD 1.900% (130.00 mW), VDD_SW 1.671% (86.80 mW), VSS
       1.529% (217.00 mW) against 2.1%

The own maps' VDD drop of the ninth pass's top, 2.957%, failed. Here it is
1.900%, with the same grid, bumps and settings; in both maps the worst drop
lies along the south edge below the south tiles
(``runs/top_tenth_ir_vdd.png``), and it is 7.4 mV lower here. The cause of
the difference, which follows the layout of that edge, was not analyzed;
the margin is 0.2 points.

.. image:: top_tenth_ir_vdd.png

So every check of ``signoff run`` reported at both levels, in ``func``,
``func_iso`` (top) and ``shift`` at SS, TT and FF, and every own check ran
on the release run's databases.

The ECO stage's route after this run
------------------------------------

The routing markers of both levels' ECO stages were the last pass's: the
stage's route had the full route's limit of five passes (``-droute_end_iter
4``). The tile's ECO route fell from 22 markers to 20 and 18 in its last
passes, the top's from 23 to 1. The tile's ECO stage was run again, with
the files of ``af0e30d`` and a pass limit of 30 for its route only, on a
copy of the release run's routed tile
(``/var/cache/jird-vwr/exp_eco``): the same edits (15 SLVT twins, 8 sized,
2 buffers, 9 setup swaps, 153 hold buffers), the same DRT-1231 stop and
release of 102 nets, and the route then went from 18 markers after its
fifth pass to 17, 17 and none at its eighth, 17 minutes in all, with setup
+9.2 ps and hold +5.9 ps. ``73079db`` gives both levels' ECO routes up to
31 passes. A second release run from ``73079db`` was started at 09:22 in a
clean clone (``/var/cache/jird-vwr/release11``); its tile ECO route was
stopped by the kernel's out-of-memory killer at about 10:27 (the route at
19.7 GB), while the first run's top sign-off (about 15 GB) and IR maps ran
beside it, and it was started again at 10:46, after the first run had
ended (below).

The second release run's tile
-----------------------------

``make signoff`` in a clean clone of ``73079db`` with an empty build
folder (``/var/cache/jird-vwr/release11``), started at 09:22 UTC and, after
its tile ECO route had been killed, again at 10:46 over the same folder,
built the tile to GDS and ran its sign-off and own checks. Its top layout
was stopped at 12:05 during the top's clock tree, since ``1051350`` changes
the ECO stage of both levels and that layout could not stand.

Its synthesis gave the same 39,532 cells as the first run's, but the two
netlists differ in their net names and connections (the first difference
in ``1_synth.v`` is the D input of an ingress register, ``u_ingress.n744``
against ``n740``), so the tile was placed and routed otherwise: the same
sources in two clean clones gave two layouts. The cause was not found.

.. list-table::
   :header-rows: 1

   * - stage
     - first run (``10a867d``)
     - second run (``73079db``)
   * - detailed placement
     - -2.0 ps, hold +1.5 ps
     - +1.2 ps, hold +1.4 ps
   * - global route
     - -2.5 ps, hold +3.9 ps
     - -13.3 ps, hold -3.3 ps
   * - detailed route
     - 10 markers
     - 1 marker
   * - ECO stage, before
     - -2.6 ps, hold +0.3 ps
     - -10.7 ps, hold -8.1 ps
   * - ECO stage, edits
     - 15 twins, 8 sized, 2 buffers; 9 setup swaps; 153 hold buffers
     - 16 twins, 11 sized, 4 buffers; 7 setup swaps; 274 hold buffers
   * - ECO stage's route
     - stopped once on a pin without access, 102 nets released; 18
       markers after its fifth and last pass
     - stopped once on a pin without access, 97 nets released; 2,156,
       137, 87, 1, 1 and 0 markers after its first six passes
   * - after the ECO stage
     - +9.2 ps, hold +5.9 ps
     - -6.5 ps, hold +7.6 ps

Sign-off of the second run's tile, ``-j 4``::

    SIGNOFF FAIL vwr_tile (not signed off): 19 passed; failed: routing,
      drc, lvs, slack, electrical; open: rtl, record

routing, drc, lvs and electrical failed only because their pending rows,
written for the first run's tile, had nothing left to cover: no router
marker, no judged drc marker in the 36 windows drawn, no short, and no pin
over the slew or capacitance limits. Those rows are removed. slack fails:
setup -8.1 ps at SS in ``func`` on 8 of 25,281 endpoints, from the input
``cfg_addr[1]`` into ``u_schedule.table_select[85]``, met at TT (+52.3
ps) and FF (+74.1 ps) and in ``shift``; hold is met at every corner
(+7.6 ps at FF). It has a row now. The own checks: scan shift 4 of 4
chains agree, floorplan and pins pass, 60.4% of the core, SLVT 1.1% (541
of 47,669 cells); power 8.69 mW at TT by sign-off.

The tile's slew misses
----------------------

The six pins over the slew limit all lie on one net,
``u_schedule.n4081``: an INVx4 at (79, 5) um drives ten loads spread up to
(141, 64) um over 40 fF of wire. The ECO stage's slew edits did not list
it, since the net was under 270 ps on the routed wires then; one of its
loads got a hold buffer, the net was routed again, and came out at 0.3859
ns. On the stage's database, its SLVT twin gives 0.3736 ns and an INVx6
0.3525 ns, so only a buffer among the far loads brings it under the limit.

The top's ECO stage with wire-bound slew buffers
------------------------------------------------

On the release run's top the slew edits took the drivers of two allocator
nets, ``u_allocator.n782`` and ``n1135``, from INVx1 to an SLVT INVx8 in
their four rounds, and the far loads stayed at 0.73 ns. ``1051350`` gives
a net whose worst load over the limit sees more than twice its driver's own
slew a buffer among those loads, in place of a twin or a stronger driver,
and gives the top six rounds of hold buffers in place of three. The top's
ECO stage with those files ran on a copy of the release run's routed top
(``/var/cache/jird-vwr/exp_top``, from 10:51 UTC):

.. list-table::
   :header-rows: 1

   * - after the edits, on the wires of the old nets
     - release run
     - trial
   * - slew edits
     - 83 SLVT twins, 57 sized, 13 buffers
     - 52 SLVT twins, 22 sized, 37 buffers
   * - pins over the slew limit after them
     - 14, worst 736 ps (``u_allocator.n2561/C``)
     - 3, worst 339 ps (``place36859/A``)
   * - hold buffers
     - 2,110 in three rounds, worst -22.1 ps
     - 2,119 in six rounds, worst -14.8 ps; rounds four to six buffered
       6, 2 and 1 inputs, and 296 endpoints wait on their setup slack
       (under 25 ps)
   * - setup after the edits
     - -186.8 ps (TNS -202.7 ns)
     - -186.8 ps (TNS -202.1 ns)

The two allocator nets got their buffers only in the fourth round, after
three sizings, since their INVx1 drivers were slow themselves. The trial's
route was stopped by the out-of-memory killer at 11:10, while the
second release run's tile ECO route ran beside it. Run again alone from
11:50, the stage stopped once on a pin without access
(``u_allocator.port[6].source[6].count[2]_reg/SI``), released 92 nets,
and its route then went from 9,728 markers to 708, 416, 22, 1, 1 and none
at its seventh pass (37 minutes, peak 24.2 GB). After the route the
stage's extracted timing reads setup -185.5 ps (TNS -203.3 ns) and hold
-14.5 ps, against -184.1 ps and -14.7 ps in the release run. Neither the
slew on the new wires nor sign-off was run on this database.
