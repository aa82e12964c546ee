Fourth pass: taller spine, top routed
=====================================

This pass took the top from synthesis to GDS for the first time, on a spine
grown from 59.94 to 85.86 um, and sized the drivers of the tile's slow nets
on its routed database. Each run names the commit whose files it used. The
stages ran by ``make`` in the working tree, at 4 threads a session at the top
(10 in its detailed route) and 4 in the tile's ECO, beside each other.

Spine height
------------

A global route of the third pass's placed top (the settings of
``4375da0``, no extra iterations) overflowed along the whole spine, 222,502
in all and every bit of it horizontal. A count of the nets that cross a
vertical cut of the placed top gave the cause. At the busiest cut 2,631
nets cross, while the global router counts 2,310 horizontal tracks in a
spine of 59.94 um (22 in a 0.57 um cell over M2, M4 and M6 after the
layer adjustments).

.. list-table::
   :header-rows: 1

   * - cut x (um)
     - 150
     - 250
     - 300
     - 372
     - 450
     - 550
     - 650
   * - nets crossing
     - 1,616
     - 2,323
     - 2,584
     - 2,174
     - 2,631
     - 1,881
     - 864

The plan sets the spine's height from this demand and checks its first
floorplan against the congestion map, which had not been done before the
freeze. Since ``640e927`` the spine is 318 rows (85.86 um) high, where the
router counts 3,314 tracks, and the top's outline is 744.012 by
280.800 um. The bands of each column keep their heights, so the rows
between them are free for wires and repair buffers.

.. list-table::
   :header-rows: 1

   * - global route of the placed top
     - spine 59.94 um
     - spine 85.86 um
   * - overflow before extra iterations
     - 222,502
     - 48,914
   * - after 10 extra iterations
     - not run
     - 1,057, all vertical (M3 and M5 over the south tiles)
   * - after 20 extra iterations (the flow's stage)
     - not run
     - see below

After 10 iterations (10 minutes on 3 threads) no horizontal overflow was
left. The vertical overflow sat in seven columns over the south tiles, on
the ideal clock net and three nets that reach the south channel, so the
stage allows 20 iterations and lets the detailed router meet what is left.

Scan outputs
------------

The worst placed path of the third pass ended at ``scan_out[30]`` in the
functional modes, from the isolation copy through a link clamp of tile 7
and 600 um of buffers to the west edge. The tester reads ``scan_out`` only
while the chains shift, which the shift mode times, so since ``640e927``
its paths are false in ``func`` and ``func_iso``. The early sign-off run of
``sdc``, ``constrained`` and ``exceptions`` passes with the exception (30,
26 and 3 items, 48 excepted endpoints).

Placed top
----------

Placement and setup repair with the settings of ``640e927`` (ideal clocks,
SS). The taller spine costs the crossbar paths 20 to 100 ps, since the
north and south bands now lie 26 um further apart, and repair works only on
the worst endpoint (the bound of the third pass), so the long wires of the
other failing paths keep weak buffers (a BUFx3 taking 166 ps on one).

.. list-table::
   :header-rows: 1

   * - placed top, SS
     - third pass (59.94 um)
     - fourth pass (85.86 um)
   * - worst slack
     - -84.9 ps (``scan_out``)
     - -93.8 ps (PHY output of tile 7)
   * - total negative slack
     - -15.8 ns
     - -40.8 ns
   * - crossbar data into a tile
     - +26.2 ps
     - -76.0 ps
   * - grant into an input FIFO
     - -59.8 ps
     - -51.3 ps
   * - grant into a credit counter or output register
     - -55.1 ps
     - -83.9 ps
   * - tile into the order comparators
     - -58.0 ps
     - -71.8 ps
   * - PHY ports
     - -4.1 ps
     - -93.8 ps
   * - own cells
     - 53,334
     - 56,510 (7,420 scan flops, 56 clock gates, SLVT 1.4%)

The PHY path runs from column 3's PHY copy of the isolation register through
four buffers and a 19-load net to the clamps of tile 7, against the 612 ps
that the specification gives the pin outside.

Top clock tree
--------------

The tree stage of ``beacadb`` builds the tree from a root buffer in the
middle of the spine, then repairs setup with its moves bounded at 150 and
the last-gasp phase left out, and then repairs hold.

.. list-table::
   :header-rows: 1

   * - top after its tree, SS setup, FF hold
     - figure
   * - worst setup slack before repair
     - -187.8 ps (2,447 endpoints)
   * - after 116 setup moves
     - -158.0 ps
   * - worst hold slack before repair
     - -93.7 ps, 4,349 endpoints, worst at a scan input
   * - after hold repair
     - -9.9 ps, with 7,798 hold buffers
   * - stage report
     - setup -147.9 ps, total -207.3 ns, hold -9.9 ps
   * - register clock latency at SS
     - 413.7 to 839.7 ps (skew 426.0 ps)

The builder put the eight tiles and the 56 clock gates of the input FIFOs
on one macro tree (64 sinks, clustered four at a time over up to 342 um)
and balanced it against the tiles' insertion delay. The gated registers
then hang a whole subtree below a gate that is already late, and the worst
path runs from such a register (clock at 787.7 ps) to a tile pin clocked at
488.8 ps. The skew, not the logic, makes most of the tree's misses, and the
hold repair that follows adds a buffer for nearly every second flop.

A trial of the tree alone on a copy of the placed database took the tiles'
clock pins off before the build and hung each tile afterwards, through a
BUFx8 of its own, on the tree buffer whose output arrived nearest the
registers' median arrival less 171 ps (the views give 145 to 197 ps at SS
from the clock pin to a tile's registers). The registers then lay between
706 and 734 ps (10th to 90th percentile, median 716 ps) and the tile pins
between 558 and 616 ps, about 50 ps later than aimed, since the estimate of
the new buffer's wire was too low. Worst setup before repair was -194.3 ps
(total -201.6 ns) and hold -84.3 ps, so the balance alone did not recover
the slack: the worst path was then a tile's output into an order
comparator, whose ten-stage ripple takes 310 ps. The trial was not taken
into the flow, and the routed top below has the stock tree.

Bench and mutants
-----------------

Four survivors of the top's draw had come with the crossbar restructure.
The bench's new ``overload`` run (``ae0699c``) sends from two sources into
each of ports 4 and 7, more than either can carry, with each pair's frames
alternating in key order and the cycle tags passing 0x13FF, and reads port
2 six times while source 3 sends to it. Each tx port must carry 1000 words
per 1,000 cycles from its first frame word, and every read must be
answered. Each mutation was applied by hand to a copy of the RTL, and the
run was repeated on the sign-off tool's own mutant netlists.

.. list-table::
   :header-rows: 1

   * - mutant
     - outcome on ``overload``
   * - none
     - pass
   * - 12, a bit of a key comparison
     - fail: tx port 7 moved 992 words per 1,000 cycles
   * - 14, one pair's order bit when one head moves
     - fail: tx port 4 moved 920 words per 1,000 cycles
   * - 94, a response let into a data grant
     - fail: still busy after 4,000 cycles, 5 responses expected at port 2
   * - 4, the same term at output 1 for source 7
     - pass

Mutant 4 changes no output. An output is stalled only in the cycle after
one with requests, no response and no grant, which takes three requesters
ordered in a circle, and none of them can drop out in the stalled cycle
except inputs 4 to 7 together at a south reset. Input 7 is therefore never
the lowest requester of a stalled output 1. The mutant check cannot prove
this and counts the mutant as a survivor (``tb/README.rst``).

``signoff run signoff/vwr_top.toml --only lock,design,bench,coverage,mutants``
on ``ae0699c``: bench 16 of 16 items (12 runs, 30.4 s of simulation),
coverage 3 of 3, mutants 29 of 30 and 17 of 20 in control, survivors 4, 97,
106 and 108.

Tile driver sizing
------------------

The routed repair of OpenROAD stops or crashes on the routed tile, so its
electrical misses (99 pins over the 0.32 ns slew limit at SS) had stayed
open. The ECO stage of ``beacadb`` reads the extracted
wires, takes the driver of every pin over the limit, and swaps it for the
same function with at least twice the drive, or buffers its net where the
driver is already the largest. It repeats this up to three times, keeps
every other cell in place, and routes again the nets of changed cells and
of their neighbours in the row.

Run on a copy of the third pass's routed tile (4 threads, about 70 minutes in
all): 10 drivers were sized and 3 nets buffered, after which the estimate
showed no pin over the limit. The router first stopped twice on a pin
without an access point (``u_schedule.unpack_context_1[610]_reg/D``,
DRT-1231), which the kept wires of other nets covered. With the nets of the
cells within 2 um released too, 416 nets were routed again and five passes
left 5 markers (3 spacing, 2 shorts, both on rerouted nets), against 6
before. Setup on the extracted wires fell from +1.8 ps to -71.8 ps: a reset
buffer's net (``place2756``, 27 loads) grew to 55 fF, and the gate after it
took 223 ps. Hold stayed at +1.5 ps.

The sizing is therefore off at the tile (``eco_slew_repair 0``), and the
tile of this pass is the third pass's routed tile, unchanged. Its views were
written again from it at the start of the pass.

Top IR drop
-----------

The own maps (``make ir-top``) on the top's global-route database of this
pass, at the workload's activity with each tile's power from the tile's own
map, from the bump landings of the 280.8 um die:

.. list-table::
   :header-rows: 1

   * - net
     - bumps
     - power
     - worst drop
     - against 2.1%
   * - VDD
     - 21
     - 126.0 mW
     - 16.0 mV, 2.286%
     - miss
   * - VDD_SW
     - 12
     - 87.2 mW
     - 12.1 mV, 1.729%
     - pass
   * - VSS
     - 35
     - 213.0 mW
     - 10.5 mV, 1.500%
     - pass

The VDD drop is worst along the south channel, where the PHY clamps and the
PHY isolation copies draw always-on current. No VDD bump lies over the
south row, whose bumps carry VDD_SW and VSS, so that current runs on the M8
and M9 straps from the bump row at y = 130 um, about 120 um away; the taller
spine added 26 um to that run.

Top routing
-----------

.. image:: top_routed.png

The global route of the tree database (``beacadb``, 20 extra iterations,
19 minutes) ended with 604 overflow, none of it horizontal. The rest lay on
M3 and M5 over the south tiles, where the tiles block every layer up to M6,
on four nets from the spine to the south channel: the clock of column 2's
PHY isolation copy, the inputs of the copies of columns 0 and 1, and one
buffer net of the isolation fan-out.

.. list-table::
   :header-rows: 1

   * - detailed route of the top, 10 threads
     - markers
   * - first pass
     - 27,987
   * - second
     - 6,454
   * - third
     - 5,181
   * - fourth
     - 397
   * - fifth
     - 65 (36 shorts, 16 cut spacing, 9 end-of-line keep-out, 3 end-of-line
       spacing, 1 metal spacing)

The router took 2 h 04 min (peak 22.9 GB). Thirty of the shorts lie on
``net32510`` and ``net32516``, the inputs of the PHY isolation copies of
columns 1 and 0, which the guides took down through the south tiles on M6
across the tiles' VSS and VDD_SW pins. The fix is to keep such nets to M7
over the tiles, or in the channels between them, before global routing.

On the extracted wires the flow's own timing gives setup -244.0 ps (TNS
-319.6 ns) and hold -43.4 ps, with the register clocks still spread over
353 ps of setup skew.

Own checks on the routed top
----------------------------

The scan shift simulation of the routed top with the routed tile's
netlist shifts all 32 chains (``make scan-sim-top``).

The isolation simulation of the routed top's netlist first failed on 8
nets, each the output of a clamp's inverter that repair had buffered
before the clamp's gate. The buffer stands outside the clamp's hierarchy,
so the check took the inverter's output for a clamp output, and with the
south tiles unknown it is unknown by design. Since ``e0a48db`` a buffer
whose input a clamp drives counts as part of that clamp. The check then
passes on the routed top (1,251 clamp outputs defined, 16 frames on each
north port), and still fails on the synthesized top without the clamp of
port 5, as it must. The edit that removes a clamp reads only the
synthesized netlist's layout, so the failing case was not run on the
routed netlist.

Sign-off of the routed top
--------------------------

``signoff run signoff/vwr_top.toml`` on the routed top, in three runs with
their own ``--out``: the decks, the checks other than the decks, and a
third for the short checks that the second had not reached.

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - lock, design, bench, coverage, mutants, size, structure, crossings,
       placement, grid, gatesim (24 of 24)
     - pass
   * - equiv
     - fail: 32 tile ``scan_in`` pins, which the flow stitches, differ from
       the synthesized netlist; ``[[inserted]]`` takes only ports of the top
       (a ``tool:`` row)
   * - rtl
     - fail: every flop holds the inverse of its RTL register
   * - lvs
     - fail: 4 shorts, one of them joining VSS and VDD_SW through
       ``net32510`` and ``net32516``
   * - slack, electrical (sessions that finished)
     - setup -244.0 ps at SS; hold -50.6 ps at SS and -43.4 ps at FF;
       about 850 pins over the slew limit at SS
   * - drc, clocks, power, ir, corners, parasitics, sdc, constrained,
       exceptions, macros, levels, goals, faults, record
     - not finished when the session ended

Flat timing of the routed top in sta, each tile copy with its own netlist
and wires:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
   * - func, SS
     - -244.0
     - -35.0
   * - func, TT
     - -5.1
     - -42.8
   * - func, FF
     - +41.0
     - -46.3
   * - func_iso, SS
     - -244.0
     - -35.0

The flat script had never run before this pass; it stopped at once on
``suppress_message``, which sta lacks (``fe79247``). The other func_iso
corners did not finish.
