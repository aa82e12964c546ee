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

RELEASE_RUN_PLACEHOLDER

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
24) has room for one. That is an RTL change for a later pass, with this
report as its reason; this pass changed no RTL.
