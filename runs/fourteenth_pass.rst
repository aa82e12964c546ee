Fourteenth pass: the south-reset mends laid out again
====================================================

The thirteenth pass's build folder, with its routed top and the tile it was
built against, was gone when this pass began, so its top was never signed
off. This pass lays out the same RTL (``0f6b954``) again with two flow
changes:

- ``8489cff``: the tile's flow requires the output ``xbar_in_credit_valid``
  20 ps earlier than its SDC (370 ps of output delay for 350), as it times
  ``phy_tx_ready`` 20 ps later, since sign-off of the thirteenth pass's
  tile missed that output by 15.3 ps while the flow read it inside its own
  worst;
- ``5c3110c``: the top's stages run on 10 threads (4 before) and its
  detailed routes on 14 (10 before).

The release run is ``make signoff`` in a clean clone of ``8489cff``
(``/var/cache/jird-vwr/release15``), started at 21:44 UTC on 24 December;
the clone was pulled to ``5c3110c`` at 22:09, while the tile was being
placed and before any stage of the top's layout, which that commit alone
changes.

Function
--------

The RTL and bench are those of the thirteenth pass. ``signoff run
signoff/vwr_top.toml --only lock,design,bench,coverage,mutants -j 4`` on a
clean clone of ``8489cff`` (21:46 to 22:09 UTC): design 14 of 14, bench 16
of 16 (255 s), coverage 3 of 3 and mutants 2 of 2 pass, survivors 4, 97,
106 and 108 as before; lock is not applicable in a clone with no locked
limits beside it. ``.ci/run`` on a clean clone of ``5c3110c`` with an empty
home: 15 passed, 0 failed.

Tile
----

.. list-table:: Tile of ``0f6b954`` with the flow of ``8489cff``
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement (21:57)
     - +0.6 ps
     - +1.3 ps
     - ideal clocks; 44,127 cells, 56%; worst the output
       ``xbar_in_credit_valid`` from ``u_window.select[26]``, which the
       flow now requires 20 ps earlier (the thirteenth pass: -10.0 ps
       without that margin)
   * - clock tree (22:06)
     - -16.2 ps
     - +5.0 ps
     - 1,410 hold buffers; worst ``phy_tx_ready`` into ``u_tx.stall_reg``,
       timed 20 ps late (the thirteenth pass: -5.6 ps)
   * - global route (22:20)
     - -61.7 ps (TNS -7.80 ns)
     - +5.1 ps
     - no overflow, 594.5 mm of wire; worst the same input
       (the thirteenth pass: -24.8 ps)
   * - detailed route (23:31)
     -
     -
     - 64 minutes (beside a CI run); 29 markers after its five passes
   * - ECO stage (00:23)
     - -74.2 ps (TNS -9.94 ns)
     - -3.3 ps
     - before its edits -73.2 ps and -3.5 ps; 10 drivers to SLVT, 3 sized
       and 8 buffers for slew; no setup sizing found a gain on the input's
       paths; 165 hold buffers; its route stopped once on DRT-1231 (a
       pin without access point), released the 102 nets within 0.5 um of
       that pin and ended with no marker. Hold worst on the output
       ``cfg_rdata[20]``, which the hold step leaves to the top (51
       outputs)

The flow's figures are its own timing at SS (setup) and FF (hold), with
``phy_tx_ready`` 20 ps later and ``xbar_in_credit_valid`` 20 ps earlier
than the SDC.

The flow's worst paths are the input ``phy_tx_ready`` into the tx
registers, as in the twelfth pass. Their logic is the same as in the
thirteenth pass (a buffer, a NOR2, an INVx11, two BUFx12f and an OR3, about
150 ps); the clocks are not. The input's budget counts from the register
nearest the mean clock arrival, and the flow's final report, with SS, TT and
FF loaded in one session, takes a register clocked at 347.1 ps (SS, late),
where sign-off, one corner a session, takes
``u_schedule.unpack_context_0[538]_reg`` at 300.4 ps. Both clock
``u_tx.stall_reg`` at 220.0 ps (SS, early). The flow therefore read the input
47 ps worse than sign-off does, and its -74.2 ps (-54.2 ps without the
margin) is -6.6 ps at sign-off. The tx registers hang on the free
registers' branch, behind six delay buffers that the tree builder put in
(``delaybuf_57`` to ``_62``), and are clocked about 80 ps before sign-off's
reference register, two clock-gate levels deep on the gated branch; the
thirteenth pass's tile had them about 31 ps ahead of the flow's reference.
Measured on the tree stage run again from the same placement on 3
threads (the same worst slack and TNS), the 11,347 gated registers
have a median late arrival of 281.0 ps and the 1,206 free ones 297.0 ps, so
the free branch as a whole is not early; the tx registers are an early
corner of it.

Tile sign-off
~~~~~~~~~~~~~

``signoff run signoff/vwr_tile.toml -j 4`` in the release run (00:31 to
01:15 UTC), every check in ``func`` and ``shift`` at SS, TT and FF:
``SIGNOFF FAIL``, 22 passed. Failed: ir. Open: slack, rtl and record.
design, bench (14 of 14), coverage, mutants (survivors 13, 27, 91 and 95,
as before), size, structure, placement, grid, crossings, equiv, gatesim (22
of 22), lvs, routing, drc (36 of 162 windows), electrical, clocks, corners,
parasitics, sdc, constrained, exceptions and power (9.04 mW at TT) pass.
Its figures: 40,747 synthesized cells, 8,666 um2 of cells, 493.7 mm of
routed wire, hold +0.02 ps. ``make scan-sim-tile``: 4 of 4 chains shift
(3,138 to 3,139 flops, 3,200 bits). ``make tile-check``: 61.5% of the core,
SLVT 1.4% (668 of 48,915 cells), pins, regions and chains pass.

- slack: setup -7.5 ps at SS in ``func`` from ``phy_tx_ready`` to
  ``u_tx.stall_reg``, 12 of 25,401 endpoints, 56.8 ps in all, every one
  from that input into the tx registers. Sign-off's reference register is
  clocked at 300.4 ps, the tx registers at 220.0 ps (early). The output
  ``xbar_in_credit_valid`` meets setup.
- ir: static drop on VSS 0.321% (2.25 mV) against 0.3%, VDD 0.267%, both
  worst at ``delaybuf_18_core_clk`` to ``delaybuf_20_core_clk`` and
  ``clkbuf_leaf_50_clk``, side by side in one row at 124.0 to 125.3 um,
  34.0 um; the worst point of any other 10 um square reads 1.38 mV. The
  tile's power rose from 8.81 mW to 9.04 mW. The thirteenth pass's tile
  passed ir.
- rtl and record: as before (every flop holds the inverse of its RTL
  register; no ``runs/signoff.csv`` row).

Each is a row in ``signoff/pending``.

Capture skew, judged at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``af2933d`` the tile's flow runs a step after the tree that puts clock
buffers ahead of the registers in ``phy_tx_ready``'s fan-out until their
median arrival at SS has moved by 30 ps. The tree and global-route stages
of ``af2933d`` were run from this pass's placed tile, in a scratch folder
outside the release run: the step moved 130 registers on 18 clock nets from
290.3 ps to 324.3 ps in two rounds; the tree stage read -7.5 ps (TNS
-119.7 ps, against -16.2 ps and -279.9 ps) with 833 hold buffers (1,410),
and global route -1.0 ps (TNS -1.0 ps, against -61.7 ps and -7.80 ns) on
the margined output ``xbar_in_credit_valid``, hold +4.2 ps, no overflow,
593.5 mm of wire, with 726 hold buffers at that stage (44). The
tree-stage reference register also moved (312.1 ps against 285.8 ps), so
only part of the gain is the step's. Detailed routing and sign-off of this
flow wait for the next release run.

Top
---

The top of ``0f6b954`` with the flow of ``5c3110c``, against the views of
the tile above, in the same run (10 threads, 14 in detailed route):

.. list-table:: Top of ``0f6b954``
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement (00:55)
     - -81.4 ps (TNS -19.6 ns)
     - -17.6 ps
     - ideal clocks; 58,883 cells, 61%, SLVT 1.1%; worst the allocation
       loop from ``u_input_7.discard_flag`` into a credit counter of
       output 0 (the thirteenth pass: -113.4 ps, TNS -73.1 ns)
   * - clock tree (01:35)
     - -129.7 ps (TNS -140.6 ns)
     - -4.6 ps
     - 7,388 hold buffers (the thirteenth pass: -187.8 ps, 7,552); the
       stage's hold repair alone took about half an hour on one thread
   * - global route (01:45)
     - -228.1 ps (TNS -287.9 ns)
     - -50.5 ps
     - 606 overflow (302 on M3, 302 on M5, 2 on M4) before the stage moves
       guides across the tiles to M7 (6 on 6 nets); 1,895.6 mm of wire;
       worst the allocation loop from ``u_allocator.port[3].output_stalled``
       into ``u_input_7.head_data``; hold worst from ``phy0_rx_data[118]``
       into a tile (the thirteenth pass: -288.7 ps, -20.3 ps, 454 overflow)
   * - detailed route (from 01:45)
     -
     -
     - first pass 27.7 minutes on 14 threads, 29,407 markers, peak 23.9 GB;
       still in its second pass at 02:54 UTC, when this record was written
       and the session's run was left to be stopped

The top's stages from the clock tree on read better setup than the
thirteenth pass's top of the same RTL (placement, tree and global route by
32 to 61 ps), against a tile whose views differ from that pass's; the hold
at global route, -50.5 ps on inputs into the tiles, is worse, and the
cause was not analyzed. The run's databases up to global route are saved
in the release run's build folder, from which ``make signoff`` goes on
with the detailed route; no stage before it runs again. The top's sign-off
and own checks have not run on this layout.

``.ci/run`` on a clean clone of ``fa1bb18`` (the capture-skew step and
these records) with an empty home: 15 passed, 0 failed.
