Thirteenth pass: the south-reset mends, and their layout
========================================================

Two faults of a south-row reset alone were mended in ``0f6b954`` (the
absent flag one cycle past the crossbar's south reset, and a window over a
gone table keeping its tag), the messages model was extended in ``64e893a``
and the bench in ``3c2581b``. The tile's flow times ``phy_tx_ready`` 20 ps
later than its SDC from ``70f47bd`` on. The release run of ``70f47bd`` ran
``make signoff`` in a clean clone (``/var/cache/jird-vwr/release14``),
started at 15:51 UTC on 24 December; the clone was pulled to ``9c05863``
at 17:18 UTC, before the tile's sign-off, which changes the bench, the model
and records only, so no stage ran again.

Function
--------

Both bench tests fail on the RTL before the mend and pass after it, each
only on its own fault:

.. list-table::
   :header-rows: 1

   * - test
     - RTL before ``0f6b954``, seeds 1 to 12
     - after
   * - ``test=resets``, third part: a one-edge ``pwr_south_rst_n`` at 8
       phases of a south source's cycle while port 1 releases its frames
     - fails in every seed at the 4 phases 8 to 23 cycles into the south
       source's cycle: "rx port 2 moved 0 words per 1000 cycles, expected
       1000", tx ports 1 and 3 move 0 of 500
     - passes
   * - ``test=absence``, third part: windows that list only south sources,
       across a 4-edge south reset and a restart two tags above the last one
       sent
     - fails in every seed: window 1 expects tag 15761, synchronized, before
       a commit at tag 15329; 0 of 8 returning frames released; missed 662
       against 1
     - passes

All 12 runs pass seeds 1 to 12 but absence seeds 3 and 12, which fail as
before (north rx 983 to 993 words per 1,000 cycles while the south row is
absent). ``signoff run signoff/vwr_top.toml --only
lock,design,bench,coverage,mutants -j 4`` on a clean clone of ``9c05863``:
bench 16 of 16, coverage and mutants pass, survivors 4, 97, 106 and 108, as
before (their line numbers moved with the window's new lines).

The messages model's new runs (``make -C model model``, 23 runs, every
outcome as listed): ``messages_absent_gone_table`` passes (11.4 million
states, 76 s); ``messages_absent_tag_runs_ahead`` (the old rule) ends with
"a window that lists only the south source releases its frames from the
rejoin on"; ``messages_absent_gone_table_short`` (a source back in
mid-pass, two entries) ends with the same error, the loss that the interface
allows; ``messages_absent_gone_table_resent`` (a restart at a cycle already
sent) ends with "frame released twice".

Tile
----

.. list-table:: Tile of ``0f6b954``
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement (16:00)
     - -10.0 ps
     - +1.2 ps
     - ideal clocks; 44,113 cells, 12,553 scan flops, 295 clock gates, 56%;
       worst the output ``xbar_in_credit_valid`` from the window's select
       register
   * - clock tree (16:05)
     - -5.6 ps
     - +4.8 ps
     -
   * - global route (16:10)
     - -24.8 ps (TNS -1.15 ns)
     - +4.8 ps
     - no overflow, 594.4 mm of wire; worst ``phy_tx_ready`` into the tx
       data registers, read 20 ps later than the SDC gives
   * - detailed route (16:52)
     -
     -
     - 38 minutes; no marker after the router's passes
   * - ECO stage (17:17)
     - -16.7 ps
     - +7.3 ps
     - before its edits -14.9 ps and -16.0 ps; 105 hold buffers, 23 slew
       edits, 4 cells sized for setup; no marker after its route
   * - sign-off
     - output setup -15.3 ps on ``xbar_in_credit_valid``, 1 of 302 outputs;
       every register endpoint met
     - +6.1 ps
     - ``SIGNOFF OPEN``, 23 passed; open rtl, slack and record

The flow's figures are its own timing at SS (setup) and FF (hold), with
``phy_tx_ready`` 20 ps later than in the SDC. Sign-off: 40,747 synthesized
cells, 8.81 mW at TT, electrical, ir, clocks, drc, lvs, equiv, gatesim (22
of 22), bench (14 of 14), coverage and mutants pass. The tile's scan shift
(4 of 4 chains, 3,200 bits) and its floorplan check (61.3% of the core,
SLVT 1.5%) pass.

The input ``phy_tx_ready`` now meets setup at sign-off, where the twelfth
pass's tile missed it by 10.8 ps on 49 endpoints. The flow's margin did not
change the path's form (a NOR2, an INVx11 and a BUFx12f with 5 loads for 63
ps, then a NOR2 and an AO21); the tx data registers are still clocked about
31 ps ahead of the flow's reference register.

The output ``xbar_in_credit_valid`` misses by 15.3 ps: from
``u_window.select[5]`` through the head word's read, the tag compare (an
XOR and three AND5 cells), the release decision and the credit OR to the
port's buffer, 579 ps from the launching clock where the 350 ps output
budget leaves 564 ps. The eleventh pass's first tile missed the same output
by 24.6 ps. The gone-table branch adds a term to the release decision;
whether that term lies on this path was not traced. The
flow read this output at -10.0 ps after placement and within its own worst
(-16.7 ps, on the margined input) at the end, so its repair never aimed at
it. A flow margin on this output, as on the input, is the next step.

The tile sign-off's mutant draw has survivors 13, 21, 27, 91 and 95.
Survivor 21 was new: it corrupts the window's set of listed sources for one
table entry, which no south-only window of the bench reached. The absence
run's third part then gained a window of 32 south-only entries (``8bea285``,
``a792308``), and ``signoff run signoff/vwr_tile.toml --only
lock,design,bench,coverage,mutants -j 4`` on a clean clone of ``a792308``
catches it (``test=absence``); survivors 13, 27, 91 and 95 remain.

Top
---

The top of ``0f6b954`` against the views of the tile above, in the same
run, on 8 threads (10 in detailed route):

.. list-table:: Top of ``0f6b954``
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement (17:45)
     - -113.4 ps (TNS -73.1 ns)
     - -30.1 ps
     - ideal clocks; 58,796 cells, 8,332 scan flops, 56 clock gates, 61%,
       SLVT 2.1%; worst the allocation loop from input 3's discard flag into
       a credit counter of output 4; the twelfth pass read -61.5 ps
   * - clock tree (18:09)
     - -187.8 ps (TNS -231.5 ns)
     - -9.8 ps
     - 7,552 hold buffers
   * - global route (18:16)
     - -288.7 ps (TNS -374.7 ns)
     - -20.3 ps
     - 454 overflow before the stage moves the guides of the nets that cross
       the south tiles to M7 (755 in the twelfth pass); 1,943.6 mm of wire;
       worst the allocation loop into ``u_input_0.head_data``
   * - detailed route (19:23)
     -
     -
     - 64 minutes, peak 23.5 GB; 15 markers after its passes
   * - ECO stage
     - -259.2 ps
     - -9.9 ps
     - before its edits -270.4 ps and -36.4 ps; slew edits 96 SLVT twins,
       53 sized, 74 buffers; 229 setup sizings in two rounds; 2,674 hold
       buffers in six rounds, 262 endpoints left for their setup slack; its
       route ended with no marker
   * - finish and GDS (20:42)
     -
     -
     - fill, extraction, GDS

The RTL changes of ``0f6b954`` change no logic of the allocator or the
input FIFOs (the absent copies that they read stay registers). The
allocation loop's paths read 52 ps worse at placement than in the twelfth
pass and 46 ps worse at global route; the cause was not analyzed. The top's sign-off and its own checks had started at
20:42 UTC and had not finished when this record was written; the same
command over the same folder goes on from there, and runs no layout stage
again.
