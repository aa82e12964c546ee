Twelfth pass: the layout of the mended RTL, and the absence run's seeds
======================================================================

The release run of ``132f824`` (the RTL of the six mends, with the reset
mend's second form) ran ``make signoff`` in a clean clone
(``/var/cache/jird-vwr/release13``), started at 05:38 UTC on 24 December.
The tile's ECO stage was stopped during its route at the end of the
previous session. The stage's route was run again in its own session
(``flow/common/eco_route.tcl``, as the stage runs it) from the stage's kept
edited database, and ``make signoff`` then went on over the same folder at
07:55 UTC, after a pull of ``9a3021a``, which changes records only.

Tile
----

.. list-table:: Tile of ``132f824``
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement
     - +2.3 ps
     - +1.9 ps
     - ideal clocks; 43,800 cells, 12,545 scan flops, 295 clock gates, 56%
   * - clock tree
     - +0.7 ps
     - +4.9 ps
     -
   * - global route
     - -1.3 ps
     - +1.2 ps
     - no overflow, 587.6 mm of wire
   * - detailed route
     -
     -
     - 7 markers after the router's passes
   * - ECO stage
     - -0.4 ps
     - +7.7 ps
     - 116 hold buffers, 22 slew edits, 7 cells to SLVT (0.83%); no marker
       after its route
   * - sign-off
     - -10.8 ps on 49 of 25,385 endpoints (230.8 ps in all)
     - +7.7 ps
     - ``SIGNOFF FAIL``, 21 passed; failed ir and electrical only because
       their pending rows now have nothing under them; open rtl, slack,
       record

The flow's figures are its own timing at SS (setup) and FF (hold), on the
wires that it extracted. Sign-off's figures: 8.75 mW at TT, static drop
0.17% on VDD and 0.19% on VSS against 0.3%, no pin over the slew limit, drc,
lvs, equiv, gatesim (22 of 22), bench (14 of 14), coverage and mutants pass.
The tile's scan shift and its floorplan, pin, chain and SLVT-share check
(0.8%) pass.

The worst setup path runs from ``phy_tx_ready`` into
``u_tx.tx_data[65]``: the port's buffer, a NOR2, an INVx11 and a BUFx12f
with 37 loads (55 ps of the path's 160 ps), then a NOR2 and an AO21; all but
the AO21 are SLVT. The flow read -0.4 ps on the same path: its input delays
count from the register at the clock's mean arrival, which it found at
281.4 ps, while sign-off's lies at 291.8 ps. Read on sign-off's SS wires,
the tx data registers are clocked between 267.2 and 299.6 ps (late
arrivals) against a median of 286.7 ps over all 12,545 registers; the tx
outputs keep 32.4 ps of setup (``phy_tx_valid``) and the hold from
``phy_tx_ready`` 44.7 ps at SS. A buffer split on the 37 loads, or a
flow-side margin on this input of about the 10 ps between the two
references, is what the next tile layout needs; this tile was left as it is,
since the top had been placed against its views.

.. image:: tile_twelfth_routed.png

Bench: seeds of the absence run
-------------------------------

Seeds 1 to 12 of all twelve runs on the RTL of ``132f824``, with the bench
of ``9a3021a``: every run passed every seed except ``absence``, which failed
seeds 2, 5, 9, 10, 11 and 12. Three causes were found.

* Commit tags were counted from port 0's feed. The ports' feeds drift
  apart by up to five tags when their rates differ, and with seed 9 port 3
  had already queued tag 9891 when the north-only commit of that tag was
  written. Tile 3 framed that tag under its old slot table, its crossbar
  input took data words for headers (a head key of tag 30208), and a
  progress word with that key made window 2 skip a listed frame; the north
  row then stopped. The interface asks for a commit to be armed before any
  FPGA sends its tag, so this was the bench's fault. Commit tags now count
  from the port furthest ahead (``eea9ee8``), in the absence and commit
  runs.
* The first frames across the rows were 10 to 14 data words. A frame of 10
  words has left its source before its window reaches its second word, so
  the power-down closed nothing (seeds 2, 5, 10, 11). They are now W + 8 to
  W + 12 words.
* With the new lengths, seed 1 measured the north row's rates while the
  sources that led waited at the north-only commit for the others (800 to
  935 words in 1,000 cycles). The measurement now starts once every north
  window expects two tags past that commit.

After ``eea9ee8``, seeds 1 to 12 of the twelve runs all pass except
``absence`` with seeds 3 and 12: while the south row is absent and the
tables still list it, the north rx ports move 983 to 993 words in 1,000
cycles. In seed 3 the power-down leaves the north sources up to about 14
words apart within a cycle, and each north crossbar input then waits 4 or 5
cycles in 300 with its head frame not granted: inputs 1 and 3 for a credit,
where they lead the other sources of a window, inputs 0 and 2 behind an
earlier frame at a north output. Since every source loses about as much, the
offsets stay until the north row takes its own tables. The two seeds stay
listed as misses.

``signoff run signoff/vwr_top.toml --only lock,design,bench,coverage,mutants
-j 4`` on a clean clone of ``a913450``: bench 16 of 16, coverage and mutants
pass, with survivors 4, 97, 106 and 108 as before (tb/README.rst).

Top
---

The top of ``132f824`` against the views of the tile above, in the same
run, on 8 threads:

.. list-table:: Top of ``132f824``
   :header-rows: 1

   * - stage
     - setup
     - hold
     - notes
   * - detailed placement (08:41)
     - -61.5 ps (TNS -33.6 ns)
     - -15.9 ps
     - ideal clocks; 58,531 cells, 8,331 scan flops, 61%; worst the PHY-side
       clamp enable of column 3 (an INVx4 and a BUFx6f with 33 loads) into
       ``phy7_tx_data``, then the allocation loop; the tenth pass read -60.2
       ps (TNS -28.4 ns)
   * - clock tree (09:06)
     - -137.5 ps (TNS -162.6 ns)
     - -13.2 ps
     - 6,937 hold buffers, 53 delay buffers from the tree builder
   * - global route (09:13)
     - -242.5 ps (TNS -308.2 ns)
     - -43.6 ps
     - 755 overflow (453 on M3, 302 on M5) before the stage moves the
       guides of 7 nets that cross the south tiles to M7; 1,881.7 mm of
       wire, 9% more than the tenth pass's 1,722.8 mm; worst the allocation
       loop into ``u_input_0.head_data``
   * - detailed route (10:07)
     -
     -
     - 52 minutes, peak 23.3 GB; 25 markers after its passes
   * - ECO stage (11:02)
     - -203.4 ps (TNS -224.5 ns)
     - -27.7 ps
     - before its edits -217.8 ps and -75.4 ps; slew edits 92 SLVT twins,
       39 sized, 52 buffers; 165 cells to SLVT (2.22%); 3,019 hold buffers
       in six rounds, 563 endpoints left for their setup slack; its route
       ended with no marker
   * - finish and GDS (11:09)
     -
     -
     - fill, extraction, GDS

The flow's figures are its own timing at SS (setup) and FF (hold). Read on
the ECO stage's extracted wires before its edits, the worst hold endpoints
at FF were scan inputs into the spine's first flops (-52.1 ps), the PHY
inputs into tiles 0 and 4 (about -31 to -35 ps), and one progress-word
register of output 5 (-33.4 ps); the worst setup endpoints were input 7's
head select, the allocation loop as in the tenth pass.

.. image:: top_twelfth_routed.png

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/vwr_top.toml -j 11`` in the same run, beside the
top's own checks: ``SIGNOFF FAIL``, 22 passed. routing, drc (its drawn
windows), lvs, ir, power, gatesim (24 of 24), equiv, crossings, bench,
coverage and mutants pass; routing fails only because its pending row has
nothing left under it. Open: setup -203.4 ps at SS in ``func`` and
``func_iso`` (the allocation loop, as in the tenth pass's -184.1 ps), output
setup -26.0 ps on 79 outputs (the column 3 PHY-side clamp enable), hold up to
-22.0 ps on input ports into the tiles, 102 pins over the slew limit at SS
(worst 0.4881 ns) and 3 over their capacitance limit, clock slew 71.6 ps on
5 pins and port skew 64.5 ps in the config decoder, levels (the tile's
sign-off fails) and rtl. 93.5 mW, 1,772.5 mm of wire. The top's own checks:
scan shift, four-state reset, isolation and the clamp check on the final
netlist pass; flat timing gives setup -203.4 ps and hold -37.5 ps at SS in
``func``, +9.5 ps and -36.8 ps at TT, +37.5 ps and -44.8 ps at FF. The own
IR maps pass: the tile, fed where the top's grid reaches it, VDD 0.227% and
VSS 0.230% at 21.83 mW; the top VDD 1.457%, VDD_SW 1.686% and VSS 1.543%.
