Eleventh pass: six faults at the top's ports, and the release run
=================================================================

Six faults seen at the pins of ``vwr_top`` at W = 4 were mended together in
the RTL of ``3918dce``, the messages model was extended first
(``e751d69``), and the reset mend was done a second time in ``132f824``
after the first form failed timing at the top's placement. Both levels were
laid out by ``make signoff`` in clean clones of ``5f106f4`` and ``abc29ee``;
the release run of ``132f824`` was started at 05:38 UTC.

Function
--------

Each fault has a bench test that fails on the RTL of ``573c64e`` (the last
commit before the mends) and passes on ``3918dce``. The bench keeps twelve
runs; each new test is a second part of an existing run.

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - on the RTL before the mends
   * - a window skips a present south source until that source first sends
       to it
     - ``test=absence``, bring-up part
     - 22 errors: listed frames of source 4 lost and counted stale and
       missed, all eight ports stopped under the eight-port schedule, 20
       cycles a word for the single stream, 151 missed frames
   * - a low port's configuration packets starve a higher port
     - ``test=config``, fairness part
     - port 3's read not answered within 1,000 cycles, 10 frames in 1,000
       cycles where at least 112 are due
   * - the first word after a short reset is taken and lost
     - ``test=resets``, pulses part
     - no port's read answered after ``rst_n`` low at one edge
   * - an unpack context written after a commit corrupts the old table's
       last frame
     - ``test=contexts``, second part
     - wrong data words and ``refused_writes`` counts, 41 errors
   * - a source one cycle ahead stops the router
     - ``test=credits``, second part
     - no word moved after the left-out tag, 11 errors
   * - the clamps read the switched nets through an always-on inverter
     - ``make clamp-check`` on the synthesized top
     - 1,208 problems, each tile output into an ``INVx1`` ahead of a
       ``NOR2x1``

CI (``.ci/run``) on clean clones of ``f5d9d3b`` and ``e816c80`` passed 15 of
15 steps in each. On ``e816c80`` the bench passes 16 of 16 items (24.0 s of
simulation), coverage is 98.5% of lines and 97.6% of branches, and the
mutant draw kills 29 of 30 (17 of 20 in control). The run on ``f5d9d3b``
left survivor 25, bit 1 of tile 1's kept progress tag stuck at 0, which the
second left-out tag case (``e816c80``) now catches; survivors 4, 97, 106 and
108 are explained in the bench's notes. Survivor 97 leaves the table
wait out of the logic of the window's unsynchronize signal only; the commit
run's new part catches the wait left out of the whole window, which the
window's missing refill cycle would otherwise leave unseen.

``make -C model model`` with the committed model (``e751d69``), 4 threads:

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - states
   * - ``messages_bring_up``
     - pass
     - 2,054,590
   * - ``messages_bring_up_heard_by_word``
     - fails as it must: entry skipped while its source was present
       throughout
     - 493
   * - ``messages_skip``
     - pass
     - 15,835,176
   * - ``messages_skip_no_progress``
     - fails as it must: deadlock
     - 1,046,772
   * - ``messages_skip_progress_equal``
     - fails as it must: a progress word skipped a frame that can still
       arrive
     - 153
   * - ``messages_absent``, ``messages_absent_progress_no_hold``
     - pass
     - 23,209,376; 22,611,913
   * - the other twelve runs
     - seven pass, five fail as they must, as before (``pipeline_checks``
       now runs as two halves with the same 14,297,348 states)
     -

The model folds the progress word into the window's skip (a waiting
window may skip on any head key its source has shown), because a progress
register per window and source filled by its own event did not finish
within the time limit. The folded form allows more skips than the RTL
makes, so the safety check stays on the safe side; that an idle output's
pointer reaches every input, so that a stuck window gets every head key,
is an argument, not a checked property.

The four-state reset simulation's own check of its start (that the
handshake outputs begin unknown) sampled at the first falling edge, after
the handshake registers now see the reset pin; it samples before the first
edge since ``3918dce``. ``make xsim-reset``, ``xsim-iso``, their bad inputs
and ``make clamp-check`` with its bad input pass on the synthesized top of
``3918dce``, and ``make xsim-reset`` on the RTL of ``132f824``.

The reset edges
---------------

A probe on ``vwr_top`` applied pulses of ``rst_n`` and ``pwr_south_rst_n`` of
1, 2, 3 and 10 edges, idle and with a word offered at every edge, and both
power-up orders, and recorded ready, the moves and the clears edge by edge.

.. list-table::
   :header-rows: 1

   * - RTL
     - refused at
     - first word after the reset
     - moved at a clearing edge
   * - ``573c64e`` (before the mends)
     - from a + 1 (north) or a + 2 (south)
     - b + 4 (north), b + 5 or b + 6 (south); lost after one edge of
       ``rst_n`` and after one or two of ``pwr_south_rst_n``
     - yes, at the tile's first reset edge
   * - ``3918dce`` (reset pins to the tiles)
     - a + 1 to b + 2 (north), up to b + 4 (south)
     - b + 3 to b + 5
     - none
   * - ``132f824`` (rx register keeps the word)
     - a + 2 to b + 3 on every port and reset
     - b + 4, or b + 1 after a reset of one edge
     - none

The form of ``3918dce`` took the reset pins to the tiles without a register.
The top's port budget gives the pins 470 ps, and at the placement of the
release run of ``abc29ee`` the path through the power controller's hold to
tile 7 missed by 242.5 ps (tile 3: 181.6 ps), with 223 ps of wire from the
west edge to the middle of the spine. ``132f824`` takes the reset from the
input registers again and keeps, instead, the word that can still move at
the tile's first reset edge.

Layout
------

``make signoff`` in a clean clone of ``5f106f4`` (``/var/cache/jird-vwr/
release12``), started at 03:09 UTC, built the tile to GDS with its views, and
stopped in the top's global placement: the timing-driven placer's repair
could not buffer ``u_clamp_phy_7.enable``, whose loads the power grid stage
had marked do not touch (ODB-1211, RSZ-3006). ``abc29ee`` drops the mark; the
same command over the same folder from ``abc29ee`` left the tile as built and
ran its sign-off, scan shift and floorplan check beside the top's layout,
which was stopped at its global route once ``132f824`` changed the tile.

.. list-table:: Tile of ``5f106f4`` (RTL of ``3918dce``)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement
     - -3.3 ps
     - +1.3 ps
     - ideal clocks
   * - clock tree
     - -13.0 ps
     - -4.1 ps
     - worst on ``xbar_in_credit_valid``; hold from ``rst_n``
   * - global route
     - -34.3 ps (TNS -1,696.5 ps)
     - +4.2 ps
     - no overflow, 48.1% of the resources, 589.7 mm of wire; worst
       ``phy_tx_ready`` into ``u_tx.tx_data[29]``
   * - detailed route
     -
     -
     - 4 markers after the router's passes
   * - ECO stage
     - -32.5 ps (TNS -1,639.2 ps)
     - +7.7 ps
     - 179 hold buffers, 9 slew edits, 48 cells to SLVT; no marker after
       its route; SLVT 1.8%, 61.2% of the core, 4 chains of 3,136 flops
   * - sign-off (``abc29ee``)
     - -12.8 ps on 17 endpoints; output -24.6 ps on ``xbar_in_credit_valid``
     - +1.2 ps
     - ``SIGNOFF FAIL``, 21 passed; failed ir (VDD 0.385%) and electrical
       (9 pins at 0.3257 ns against 0.32); open rtl, slack, record

The worst setup path runs from ``phy_tx_ready`` (675 ps) through its
fan-out of buffers into the tx data registers, whose clock comes about
77 ps ahead of the registers' mean (253 against 330 ps at SS); the ECO
stage's sizing found its cells already in SLVT. The tenth pass's tiles met
this path, so the clock tree's placement of the tx registers is the first
thing to read on the next tile.

.. list-table:: Top of ``abc29ee`` against that tile
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement
     - -242.5 ps (TNS -85.3 ns)
     - -18.4 ps
     - ideal clocks; 58,991 cells, 61%; the worst paths are ``rst_n`` into
       the tiles' ``rst_n`` pins and the south absent copies
   * - clock tree
     - -365.7 ps (TNS -245.6 ns)
     - -11.3 ps
     - the same paths first; stopped during global route

.. list-table:: Tile of ``132f824``, release run started at 05:38 UTC (``/var/cache/jird-vwr/release13``)
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement
     - +2.3 ps
     - +1.9 ps
     - ideal clocks
   * - clock tree
     - +0.7 ps
     - +4.9 ps
     -
   * - global route
     - -1.3 ps (TNS -1.3 ps)
     - +1.2 ps
     - worst ``phy_rx_data[59]`` into ``rx_data_q[59]``, through the rx
       register's load select; the tx path meets on this layout
   * - detailed route
     -
     -
     - 7 markers after the router's passes
   * - ECO stage, before its edits
     - -0.3 ps
     - -2.9 ps
     - extracted
   * - ECO stage, after its edits
     - +0.9 ps (estimate)
     - +2.4 ps (estimate)
     - 116 hold buffers, 22 slew edits, 7 cells to SLVT (0.83%); its route
       was still running at 07:06 UTC, when this record was written

The run goes on to the tile's GDS, views, sign-off and the top's layout; at
the end of this session it had not reached them.

No figure of these runs is a sign-off of the design as it now stands: the
tile's rx register and the tiles' reset changed in ``132f824``, and the top
was not routed. No layout picture was drawn of them.

