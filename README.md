# Jird-VWR

Jird-VWR is the virtual-wire packetizing router of an emulation link chip.
Eight emulator FPGAs attach to eight 128-bit PHY ports. In every emulation
cycle each FPGA sends its cross-partition signal values in the slots of its
port's schedule. A port tile packs the words through a Benes network into
frames with a header and CRC-32, a registered 8x8 crossbar grants the frames
in cycle-tag order, and the destination tile reorders, checks and unpacks
them for its FPGA. The block is built in ASAP7 at 1.0625 GHz (941 ps): eight
copies of one hardened port tile (`vwr_tile`) and a crossbar top (`vwr_top`).
The south row of tiles runs from a switched supply (VDD_SW) behind isolation
clamps.

![placed tile](runs/tile_placed.png)

## Targets and results

Nothing is signed off. The figures come from the runs named in the last
column. The tile's rows give the fourteenth pass's release run, which laid
out and signed off the tile of `0f6b954` (the south-reset mends, section
Changed in the thirteenth pass) with the tile flow of `8489cff` (section
Changed in the fourteenth pass): SIGNOFF FAIL, 22 checks passed, setup
-7.5 ps on 12 endpoints from `phy_tx_ready` and a static VSS drop of 0.321%
against 0.3% (`runs/fourteenth_pass.rst`). The top's rows give the twelfth
pass's release run of `132f824`, the last top that was signed off: the
thirteenth pass's top of `0f6b954` reached GDS but its build folder was gone
before its sign-off, and the fourteenth pass's top, against the tile above,
had not finished its layout when this was written
(`runs/fourteenth_pass.rst` records how far it went).

- **Fourteenth pass, release run**: `make signoff` in a clean clone of
  `8489cff`, pulled to `5c3110c` (the top's thread counts) before the
  top's first layout stage: the tile to GDS, its views, `signoff run
  signoff/vwr_tile.toml -j 4`, `make scan-sim-tile` and `make
  tile-check`, then the top's layout (`runs/fourteenth_pass.rst`).
- **Fourteenth pass, function**: `signoff run signoff/vwr_top.toml --only
  lock,design,bench,coverage,mutants -j 4` on a clean clone of `8489cff`,
  and `.ci/run` on clean clones of `5c3110c` and `fa1bb18` (15 of 15
  steps passed in each) (`runs/fourteenth_pass.rst`).
- **Thirteenth pass, release run**: `make signoff` in a clean clone of
  `70f47bd`, pulled to `9c05863` (bench, model and records only) before
  the tile's sign-off: the tile to GDS, its views, `signoff run
  signoff/vwr_tile.toml -j 4`, `make scan-sim-tile` and `make
  tile-check`, then the top's layout (`runs/thirteenth_pass.rst`).
- **Thirteenth pass, function**: the twelve runs with seeds 1 to 12 on the
  RTL of `0f6b954` and the RTL before it, `signoff run
  signoff/vwr_top.toml --only lock,design,bench,coverage,mutants -j 4` on a
  clean clone of `9c05863`, and `make -C model model`
  (`runs/thirteenth_pass.rst`).
- **Tenth pass, release run, tile**: `make signoff` in a clean clone of
  `10a867d` with an empty build folder: the tile from synthesis to GDS,
  its views, `signoff run signoff/vwr_tile.toml -j 4`, `make
  scan-sim-tile` and `make tile-check` (`runs/tenth_pass.rst`).
- **Tenth pass, release run, top**: in the same run, the top from
  synthesis to GDS against the routed tile's views; stopped during the
  top's sign-off at the end of its first session, the same command over
  the same build folder from `af0e30d` (no stage ran again) then ran
  `signoff run signoff/vwr_top.toml -j 11`, every check in `func`,
  `func_iso` and `shift` at SS, TT and FF, and the top's own checks to
  their end (`runs/tenth_pass.rst`).
- **Tenth pass, second release run, tile**: `make signoff` in a clean
  clone of `73079db` with an empty build folder: the tile to GDS, its
  views, sign-off (`-j 4`), scan shift and floorplan check; the top's
  layout was stopped (`runs/tenth_pass.rst`).
- **Tenth pass, top drc**: `signoff run signoff/vwr_top.toml --only drc
  -j 5` on the ninth pass's routed top (`runs/tenth_pass.rst`).
- **Ninth pass, tile**: the tile built again from synthesis in an empty
  build folder, `make tile-route` with the files of `5bdea83` and its ECO
  stage, finish and GDS with those of `a3d6482`, then `make views`,
  `signoff run signoff/vwr_tile.toml -j 4` (every check in `func` and
  `shift` at SS, TT and FF), `make tile-check`, `make scan-sim-tile` and
  `make ir-tile`, fed where the top's grid reaches the tile
  (`runs/ninth_pass.rst`).
- **Ninth pass, top**: the top from synthesis to global route with the
  files of `5bdea83` against the tile's clock-tree-stage views, its
  detailed route, ECO stage, finish and GDS with those of `cf38a1c`
  against the routed tile's views, then `signoff run
  signoff/vwr_top.toml -j 8 --only` every check but drc, `make
  scan-sim-top xsim-reset xsim-iso flat-timing ir-top`
  (`runs/ninth_pass.rst`).
- **Eighth pass, top**: `make top-grt` with the files of `43aae8b` against
  the views of the eighth pass's routed tile after its first ECO run
  (`9930d05`), not routed (`runs/eighth_pass.rst`).
- **Seventh pass, tile**: the fifth pass's routed tile through the ECO
  stage of `e83fd44`, then sign-off (`runs/seventh_pass.rst`).
- **Seventh pass, top**: the top laid out again from its scan stage with
  the files of `4366e89` (scan to global route) and `e83fd44` (detailed
  route to GDS), linked against the views of the seventh pass's tile,
  then `signoff run signoff/vwr_top.toml` on it in parts, `make xsim-iso`,
  flat timing and `make ir-top` (`runs/seventh_pass.rst`).
- **Sixth pass, top**: the fifth pass's top (placed with the files of
  `93c9f1c` against the views of the tile's tree stage, its tree and global
  route with those of `55f633d` against the routed tile's views,
  `runs/fifth_pass.rst`), routed from that global route, finished and
  streamed with the files of `89e951e` and linked with the fifth pass's
  tile, then `signoff run signoff/vwr_top.toml` on it in parts, each with
  its own `--out` (`runs/sixth_pass.rst`).
- **Fourth pass, top**: the top's stages from synthesis to GDS in the
  working tree, through placement with the files of commit `640e927` and
  from the clock tree on with those of `beacadb`, linked against the views
  of the third pass's tile, then `signoff run signoff/vwr_top.toml` on it
  (`runs/fourth_pass.rst`).
- **Release run**: `make signoff` in a clean clone of commit `9e1e304`
  (`runs/tile_second_pass.rst`), the last run of that kind.
- **Eighth pass, function**: `make bench` and `make mutants` on commit
  `442f865`, with the order key copies (`runs/eighth_pass.rst`).
- **Twelfth pass, release run**: `make signoff` in a clean clone of
  `132f824` (records up to `9a3021a` pulled later, no stage ran again for
  them): the tile to GDS (its ECO stage's route, stopped at a session's
  end, was run again in a session of its own from the stage's edited
  database, as the stage runs it), its views, `signoff run
  signoff/vwr_tile.toml -j 4`, `make scan-sim-tile` and `make tile-check`,
  and the top's layout (`runs/twelfth_pass.rst`).
- **Twelfth pass, bench seeds**: the twelve runs with seeds 1 to 12 on the
  RTL of `132f824`, with the bench of `9a3021a` and of `eea9ee8`, and
  `signoff run signoff/vwr_top.toml --only lock,design,bench,coverage,mutants
  -j 4` on a clean clone of `a913450` (`runs/twelfth_pass.rst`).
- **Eleventh pass, release runs**: `make signoff` in clean clones of
  `5f106f4` and, over the same folder, `abc29ee`: the tile to GDS and its
  sign-off, the top to its clock tree (`runs/eleventh_pass.rst`). Their
  tile predates the reset mend of `132f824`.
- **Eleventh pass, CI**: `.ci/run` on clean clones of commits `f5d9d3b`,
  `e816c80`, `abc29ee` and `132f824` (15 of 15 steps passed in each; later
  commits change records only), which runs the top's
  bench, coverage and mutants through `signoff`, the four-state and
  isolation simulations and the clamp check with their bad inputs, the
  tile's flow to global placement with its checks, and the early sign-off
  of both levels. Figures of the bench, coverage and mutants below come
  from the run on `e816c80`; the run on `132f824` gave the same survivors.

Timing is at SS (0.63 V, 100 C) with 5% derates and 28 ps setup
uncertainty, with ideal clocks before the tree and propagated clocks after
it.

| target | specification | measured | run |
|---|---|---|---|
| link rate, every port, both directions | 1000 permille | 1000 | function, `test=workload` |
| latency port to port, no contention | at most 24 cycles | 19, idle, at full rate and from bring-up | eleventh pass, CI, `test=latency` and `test=absence` |
| bench runs | all pass, under 40 s | 16 of 16 items pass (12 runs, six of them with a second part, 24.0 s of simulation) | eleventh pass, CI |
| mutants, top draw | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; survivors 4, 97, 106, 108, each shown to change no output the specification fixes (`tb/README.rst`); survivor 25 of `f5d9d3b`'s run now has a test | eleventh pass, CI |
| mutants, tile draw | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20; survivors 13, 27, 91, 95 (`tb/README.rst`) | fourteenth pass, release run, tile sign-off |
| coverage | 90% of lines and branches | 98.5% of lines, 97.6% of branches | eleventh pass, CI |
| tile setup at placement | within 47 ps of 941 ps | +0.6 ps with `xbar_in_credit_valid` required 20 ps early (the worst path), hold +1.3 ps | fourteenth pass, release run |
| tile after the clock tree | setup and hold met | setup -16.2 ps on `phy_tx_ready`, timed 20 ps late, hold +5.0 ps after 1,410 hold buffers | fourteenth pass, release run |
| tile global route | no overflow | 0 overflow, setup -61.7 ps on `phy_tx_ready` timed 20 ps late (TNS -7.80 ns), hold +5.1 ps, 594.5 mm of wire | fourteenth pass, release run |
| tile detailed route | no marker | 29 markers after the router's passes (64 min), none after the ECO stage's route; routing, drc and lvs pass by sign-off | fourteenth pass, release run |
| tile timing, routed and extracted | setup and hold met at every corner | by sign-off: setup -7.5 ps at SS in `func` on 12 of 25,401 endpoints, all from `phy_tx_ready` into the tx registers, which are clocked about 80 ps before the reference register of the port budgets; every other endpoint and every output meets setup, `xbar_in_credit_valid` (-15.3 ps in the thirteenth pass) too; hold +0.02 ps. The flow's own after its ECO stage read -74.2 ps on the same input with its 20 ps margin, since its reference register, chosen with three corners in one session, is clocked 47 ps later than sign-off's (`runs/fourteenth_pass.rst`) | fourteenth pass, release run |
| tile cells | about 27,000 | 40,747 synthesized, 48,915 after the ECO stage with taps, hold and slew buffers | fourteenth pass, release run, `make tile-check`, `runs/window_depth.rst` |
| tile outline | 2:1 at 52% with scan flops | 171.18 x 85.59 um, 61.5% of the core after the ECO stage | fourteenth pass, release run, `make tile-check` |
| SLVT share | at most 32% at each level | tile 1.4% after its ECO stage (fourteenth pass); top 2.22% after its ECO stage (twelfth pass) | release runs, `make tile-check` and the top's ECO report |
| top setup at placement | within 47 ps of 941 ps | -61.5 ps (TNS -33.6 ns), hold -15.9 ps at FF, ideal clocks; worst the column-3 PHY clamp enable into `phy7_tx_data`, then the allocation loop | twelfth pass, release run |
| top after the clock tree | setup and hold met | setup -137.5 ps (TNS -162.6 ns), hold -13.2 ps after 6,937 hold buffers, against the routed tile's views | twelfth pass, release run |
| top global route | no overflow | 755 overflow (453 on M3, 302 on M5), on the nets that cross the south tiles, whose guides the stage then moves to M7; setup -242.5 ps (TNS -308.2 ns), hold -43.6 ps, 1,881.7 mm of wire | twelfth pass, release run |
| top detailed route | no marker | 25 markers after the router's passes (52 min on 10 threads), none after the ECO stage's route; routing, drc and lvs pass by sign-off | twelfth pass, release run |
| top timing, routed and extracted | setup and hold met | by sign-off: setup -203.4 ps at SS in `func` and `func_iso` (2,759 of 19,278 endpoints in `func`), the allocation loop from `u_allocator.port[3].source[5].count` into `u_input_0.head_data`, met at TT and FF; output setup -26.0 ps at SS on 79 outputs, the column-3 PHY clamp enable into `phy7_tx_data`; hold -17.1 ps at FF in `func` (495 endpoints), -14.7 ps in `func_iso` and -22.0 ps at SS in `shift`, every worst path from an input port into a tile. Flat timing: setup -203.4 ps and hold -37.5 ps at SS, +9.5 ps and -36.8 ps at TT, +37.5 ps and -44.8 ps at FF. The flow's own after its ECO stage: -203.4 ps and -27.7 ps | twelfth pass, release run |
| top cells of its own | about 17,000 | 42,279 synthesized with the key copies; 58,531 after placement with scan, taps and repair | twelfth pass, release run |
| top outline | two rows of four tiles, channels of at most 12 um | 744.0 x 280.8 um, channels 11.664 to 11.988 um, spine 85.86 um (59.94 um before the fourth pass) | fourth pass, `runs/fourth_pass.rst` |
| window depth W | 4 to 10, nearest 27,000 placed | 4 | `runs/window_depth.rst` |
| scan chains | 4 per tile, 32 at the top, each shifts | 4 of 4 on the fourteenth pass's routed tile (3,138 to 3,139 flops a chain, 3,200 bits shifted); 32 of 32 on the twelfth pass's routed top (3,459 bits) | `make scan-sim-tile scan-sim-top` |
| reset, four-state | no control output unknown after reset | none unknown, 8 ports, in the twelfth pass's release run and in every CI run | `make xsim-reset` |
| isolation | no unknown past a clamp with the south row unknown | pass on the twelfth pass's routed top: 1,214 clamp outputs defined, north ports pass 16 frames each; the clamp check finds each of the 1,208 south tile outputs on the A pin of its own clamp cell | `make xsim-iso XSIM_NETLIST=build/vwr_top/final.v` |
| static IR drop at the workload's power | 0.3% in the tile, 2.1% at the top | tile of the fourteenth pass: sign-off's ir fails, VSS 0.321% (2.25 mV) and VDD 0.267%, both worst at three of the tree's delay buffers and a leaf buffer side by side in one row, at 9.04 mW; tile of the twelfth pass, fed where the top's grid reaches it: the own maps give VDD 0.227% and VSS 0.230% at 21.83 mW, and sign-off's ir passed (VDD 0.17%, VSS 0.19%); top, routed (twelfth pass): the own maps give VDD 1.457%, VDD_SW 1.686% and VSS 1.543%, and sign-off's ir passes | fourteenth pass, release run, tile sign-off; twelfth pass, release run (`runs/twelfth_pass.rst`), `make ir-tile ir-top` |

## Sign-off

The fourteenth pass's tile (RTL of `0f6b954`, tile flow of `8489cff`) gave
SIGNOFF FAIL with 22 checks passed, in `signoff run signoff/vwr_tile.toml
-j 4` in that pass's release run, every check in `func` and `shift` at SS,
TT and FF: ir fails (VSS 0.321% against 0.3%), and slack (-7.5 ps on 12
endpoints from `phy_tx_ready`), rtl and record are open
(`runs/fourteenth_pass.rst`). The top's column gives the twelfth pass, the
last top signed off; the thirteenth pass's top of `0f6b954` reached GDS but
was never signed off, and the fourteenth pass's top was still in its layout
when this was written.

The twelfth pass's top sign-off ran in its release run, on the databases
that run built from the RTL of `132f824` (`runs/twelfth_pass.rst`):
`signoff run signoff/vwr_top.toml -j 11`, every check in `func`,
`func_iso` and `shift` at SS, TT and FF. Its verdict was SIGNOFF FAIL with
22 checks passed: routing failed only on its stale pending row, now
removed, and every other failing check is open on its row. lock is not
applicable in the clones, which have no locked limits beside them.

| check | tile (fourteenth pass, release run) | top (twelfth pass, release run) |
|---|---|---|
| lock | see above | see above |
| design | pass | pass |
| bench, coverage | pass (14 of 14) | pass (16 of 16) |
| mutants | pass; survivors 13, 27, 91, 95 | pass; survivors 4, 97, 106, 108 |
| size, structure, placement, grid | pass | pass |
| crossings | pass | pass |
| equiv | pass | pass (6 of 6), with the tiles' `scan_in` pins held at 0 |
| gatesim | pass (22 of 22) | pass (24 of 24) |
| rtl | open: every flop holds the inverse of its RTL register (see Open items) | open: the same cause |
| lvs, routing, drc | pass | pass (drc: no judged marker in 435 of 2,175 windows) |
| slack | open: setup -7.5 ps at SS in `func` on 12 endpoints from `phy_tx_ready` into the tx registers; hold +0.02 ps | open: setup -203.4 ps at SS in `func` and `func_iso`, met at TT and FF; output setup -26.0 ps at SS; hold -17.1 ps at FF in `func`, -14.7 ps in `func_iso` and -22.0 ps at SS in `shift`, every worst path from an input port into a tile |
| electrical | pass | open: 102 pins over the slew limit at SS (worst 0.4881 ns), 3 outputs over their capacitance limit |
| clocks | pass | open: clock slew 71.6 ps at TT on 5 register clock pins of the config decoder; port skew 64.5 ps at SS against 47.05 ps (`u_config.cfg_wdata[7]`) |
| power | pass: 9.04 mW at TT | pass: 93.5 mW at TT, each tile at 8.754 mW |
| ir | fail in the run, now open on its row: static drop on VSS 0.321% against 0.3% (VDD 0.267%), at a row of the tree's delay buffers | pass |
| corners, parasitics | pass | pass |
| sdc, constrained, exceptions | pass | pass |
| macros | not applicable | pass |
| levels | not applicable | open: the tile's own sign-off fails |
| goals | not applicable | pass |
| record | open: no `runs/signoff.csv` row yet | open: the same |
| frozen, antenna, rebuilt, faults | not applicable (nothing frozen or listed, no antenna rules) | not applicable |

Every open check is a row in `signoff/pending` with its figure and cause.
Flat timing of the routed top (`make flat-timing`, each tile copy with its
own wires) gives setup -203.4 ps and hold -37.5 ps at SS in `func`, +9.5 ps
and -36.8 ps at TT, +37.5 ps and -44.8 ps at FF, and `func_iso` within
15.7 ps of those.

## make signoff

A stage runs again only when the content of its sources changes, so a
release run can go on in a later session over a kept build folder. The
top's synthesis runs beside the tile's layout, and the top's own checks
beside its sign-off.

The twelfth pass's release run is `make signoff` in a clean clone of
`132f824` with an empty build folder, started at 05:38 UTC on 2026-12-24
(`runs/twelfth_pass.rst`). The tile's ECO stage was stopped during its
route at a session's end. That route was run again in a session of its
own from the stage's edited database, with the stage's own script, and
the same command over the same folder then went on at 08:10: the tile's
views, its sign-off (24 minutes on 4 cores), scan shift and floorplan
check, and beside them the top from its scan stage to GDS (08:13 to
11:09), then the top's sign-off (2 h 22 min on 11 cores) beside the
top's own checks, all to their end by 13:31 UTC.

| step | outcome |
|---|---|
| tile synthesis, top synthesis, tile to GDS, tile views | passed |
| tile sign-off | SIGNOFF FAIL, 21 checks passed; slack open, ir and electrical failed only on their stale rows (removed) |
| scan shift, tile; tile floorplan, pins, chains and SLVT share | passed: 4 of 4 chains; 61.3% of the core, SLVT 0.8% |
| top to GDS | passed: 2 h 56 min against the routed tile's views; after its ECO stage the flow reads setup -203.4 ps and hold -27.7 ps, with no router marker |
| top sign-off | SIGNOFF FAIL, 22 checks passed; routing failed only on its stale row (removed), every other failing check is open on its row |
| scan shift, top; four-state reset; isolation and clamp check of the final top netlist | passed: 32 of 32 chains; no control output unknown; 1,214 clamp outputs defined; 1,208 south tile outputs each on its own clamp |
| flat timing | `func` at SS setup -203.4 ps and hold -37.5 ps, at TT +9.5 ps and -36.8 ps, at FF +37.5 ps and -44.8 ps |
| IR maps, tile | passed: VDD 0.227%, VSS 0.230% against 0.3% |
| IR maps, top | passed: VDD 1.457%, VDD_SW 1.686%, VSS 1.543% against 2.1% |

The step summary lists a step as passed when its command ends without an
error; `signoff run` ends so on an open or failing verdict, and the flat
timing step reports its slacks without judging them, so the verdicts and
figures above are read from each step's output.

The fourteenth pass's release run is `make signoff` in a clean clone of
`8489cff` with an empty build folder, started at 21:44 UTC on 2026-12-24
and pulled to `5c3110c` at 22:09, before the top's first layout stage
(`runs/fourteenth_pass.rst`): tile synthesis, top synthesis, the tile to
GDS and its views passed by 00:31 UTC on 25 December; the tile's sign-off
(SIGNOFF FAIL, 22 checks passed, 44 minutes on 4 cores), scan shift (4 of 4
chains) and floorplan check (61.5% of the core, SLVT 1.4%) by 01:17, beside
the top's layout: placement at 00:55, the tree at 01:35, global route at
01:45 (-228.1 ps, hold -50.5 ps, 606 overflow before the guides move to
M7), and its detailed route was in its second pass when this was written.
The same command over the same folder goes on from that route.

## RTL freeze

The RTL is frozen at commit `7892045`, with the tile's outline fixed at
171.18 x 85.59 um. The top's outline, declared at 744.012 x 254.880 um with
a spine of 59.94 um, is 744.012 x 280.800 um since `640e927`, with a spine
of 85.86 um, because the global route of the placed top overflowed along
the whole spine (`runs/fourth_pass.rst`). Later RTL changes need a reason
from a report, a review finding or a failing test; each is a row of the
plan's RTL freeze table. No RTL changed in the fourth to seventh passes. In
the eighth pass each spine column registers every input's next key
(`xbar_key_copy`), the order comparators read only those copies, and every
word waits one cycle in the input FIFO before its frame can become the head
(`ea276dd`), from the seventh pass's top, whose order comparators were
reached from a tile's output across the spine in the same cycle. The FIFO
stays at 5 words, so the tile's netlist is unchanged, and the latency is 19
cycles. No RTL changed in the ninth pass. The changes of the third pass
were:

- each spine column keeps its own copy of last cycle's order, the grant is
  registered beside the destination, and the granted word crosses the spine
  a cycle later from its source's sent register (`85ea7fe`, from the top's
  tree at -601.9 ps);
- the input FIFO's and the credit counters' next values are computed for
  both values of the late grant, which picks last in a kept mux (`3616f5a`,
  from the placed top at -281 and -222 ps);
- each input's key comparators form a kept row module placed in its column
  (`cb56918`, from 12,486 overflow in the middle of the spine);
- the tile's configuration read takes two register stages (`85ea7fe`, from
  the routed tile at -103.9 ps), and the tx output register takes
  `phy_tx_ready` at its inputs rather than at its clock gates (`d1a1901`,
  from the tile's tree at -33.0 ps).

## Closed in the fourth pass

- The top's global route clears its horizontal overflow since the spine is
  85.86 um high (`640e927`), and the top reaches a routed database, fill,
  extraction and GDS (`beacadb`).
- `signoff run` ran on the routed top (partly, see Sign-off), with
  lock, design, bench, coverage, mutants, size, structure, crossings,
  placement, grid and gatesim passing.
- The scan shift simulation passes on all 32 chains of the routed top, and
  the isolation simulation passes on the routed top's netlist (`e0a48db`).
- The bench's `overload` run catches top mutants 12, 14 and 94
  (`ae0699c`); mutant 4 is shown to change no output.
- `scan_out` paths are false in the functional modes, with the reason in
  the constraints and the plan (`640e927`).

## Changed in the fifth pass

- The tile's abstract blocks its whole outline on M1 to M6 (`612b977`);
  before, 1.08 um strips at its west and east edges were open to the top.
- The top's tree leaves the tiles off its build and hangs each on the tree
  where its registers meet the spine's median, aimed by the latency that
  the tile's view gives (`55f633d`): every tile pin within 22 ps of its
  aim on the fifth pass's top.
- The global-route stage moves guides that cross a tile on the tile's
  layers to M7 (`759008d`); the fifth pass's top has none left inside a
  tile on M1 to M6.
- The tile's sign-off ir check passes on the fifth pass's tile.

## Changed in the sixth pass

- The fifth pass's top reached a routed database, fill, extraction, GDS
  and a sign-off run of every check (`runs/sixth_pass.rst`). Its router
  left 32 markers, and none of its 4 shorts lies over the south tiles,
  where the fourth pass had 30; the guide step of `759008d` and the
  abstract of `612b977` cleared them.
- Sign-off's ir check passes on the routed top (VDD 1.64%, VDD_SW 0.79%,
  VSS 0.81%), and its pending row is removed.
- The scan shift simulation passes on all 32 chains of the sixth pass's
  top.
- The ECO stage can edit cells on the routed database (`eco_fix`,
  `acba93b`). On the fifth pass's tile it took extracted setup from -120.3
  to -14.1 ps and hold from -15.0 to +1.8 ps, but its reroute left 961
  markers, so the tile keeps the router's database and the setting is off.

## Changed in the seventh pass

- The tile's timing views read the extracted wires back before they are
  written (`b6d3322`): the routed tile's register latency at SS is 250.8 ps
  (median), not 179.3 ps, and its outputs come about 75 ps later. Flat
  timing and the top's timing through the views now agree on the worst
  setup slack (-375.1 ps on the seventh pass's top).
- The ECO stage (`e83fd44`) turns LVT cells on slow paths into their SLVT
  twins first, routes in sessions of its own and releases the wires near a
  pin without access. On the fifth pass's tile it took sign-off's setup
  from -106.0 to -5.4 ps and hold from -15.0 to -5.8 ps, and cleared the
  slew misses; the tile's electrical and drc rows are removed.
- The top was laid out anew (`runs/seventh_pass.rst`): isolation clamps'
  inputs kept from repair, so `make xsim-iso` passes on the final netlist;
  bumps landing on their M9 straps; `func_iso`'s case analysis ahead of the
  port budgets; the scan enable's root net repeated along the spine; the
  register tree behind a delay chain so that every tile pin is hung within
  16.5 ps of its aim; slow clock sinks given copies of their drivers. Its
  router left 14 markers, 3 of them shorts.
- The equiv check holds the tiles' `scan_in` pins at 0 and passes on both
  the sixth and the seventh pass's top; its `tool:` row is removed.
- Stages depend on their sources' content through MD5 stamps (`bcd5612`),
  so a checkout laid anew over a kept build folder reruns only what
  changed.

## Changed in the eighth pass

- The seventh pass's routed top finished its sign-off: bench, coverage,
  mutants, crossings, gatesim (24 of 24), power (89.24 mW), ir (VDD
  1.700%, VDD_SW 0.773%, VSS 0.806%), goals, exceptions, constrained and
  port skew pass, and sdc passes, so its pending row is removed. Its clock
  misses were the four PHY isolation copies (122.8 ps at TT). The scan
  shift passes on all 32 of its chains (`runs/eighth_pass.rst`).
- Each spine column registers every input's next key, the order
  comparators read only those copies, and every word waits one cycle in
  the input FIFO (`ea276dd`); latency 19 cycles, bench 16 of 16, mutants
  29 of 30 and 17 of 20 with the bench's second overload part (`3a0dd95`).
- The top's tree hangs the PHY isolation copies like the tiles, behind a
  buffer of their own aimed at the registers' median, and draws its leaf
  clusters to 25 um (`d0902b5`). On the top with the key copies every tile
  pin and PHY copy lies within 16.5 ps of its aim.
- The top with the key copies, laid out to global route against the
  routed tile's views, reads setup -289.0 ps (TNS -343.0 ns) and hold
  -20.8 ps there, where the seventh pass's read -360.8 ps; its worst path
  is now a `scan_in` port to the first flop of its spine segment, and the
  worst register path runs from the credit counters through a far
  column's grant into an input's head registers.
- The tile's ECO stage keeps a cell change only if the setup slack gets no
  worse, spares hold buffers where setup is short, aims its slew edits at
  0.27 ns and routes the first route's marker nets again with its edits
  (`c63108d`, `9930d05`, `1d02d0f`). The crossbar's checks wait for the
  first reset, which the tile's gate-level simulation needs (`b660b4e`).

## Changed in the ninth pass

- Both levels were built again from an empty build folder, in the steps
  of `make signoff` run by hand, and the top with the order key copies
  reached a routed database, ECO stage, fill and GDS for the first time
  (`runs/ninth_pass.rst`). The tile took 84 minutes from synthesis to
  GDS and the top's detailed route 57 minutes on this machine.
- The top's ECO stage edits the routed database as the tile's does
  (`cf38a1c`): on this pass's top it took extracted setup from -246.0 to
  -199.5 ps and hold from -70.2 to -37.2 ps, with 3,418 hold buffers, 130
  SLVT twins and 100 sized drivers; a hold buffer for a tile's input
  stands at the pin outside the tile.
- The slew edits turn an LVT driver into its SLVT twin first
  (`a3d6482`). On this pass's tile they did not clear the scan enable
  pins, whose misses come from the tree's groups: the scan enable tree is
  now drawn again from the final global placement (`d6ffde2`), which
  takes its leaves' median half-perimeter at the tile's placement from
  43.4 to 5.8 um and the tile's global-route wire length from 654 to 578
  mm. Neither level of this pass has that tree yet.
- `make signoff` runs the tile's IR map after the top's layout, since its
  feed comes from the top's grid (`acc02c0`).

## Changed in the tenth pass

- `make signoff` runs the top's synthesis beside the tile's layout and the
  top's own checks beside its sign-off, with `-j 4` for the tile's sign-off
  and `-j 11` for the top's (`10a867d`). Its release run, in a clean clone
  with an empty build folder, brought both levels to GDS and both
  sign-offs and every own check to their end, over two sessions
  (`runs/tenth_pass.rst`).
- `make timing-split` splits the top's setup misses between spine
  registers into the clock tree's share and the data paths' (`b2a55e3`,
  `8f905e2`). On the ninth pass's top the data paths alone miss by 116.2
  ps at SS with ideal clocks, and the tree adds about 80 ps.
- The ECO stage's route may run up to 31 passes at both levels
  (`73079db`); the release run's routes had stopped at the full route's
  five, with 18 markers in the tile and 1 at the top. On a copy of the
  release run's routed tile the stage then reached no marker at its eighth
  pass, and the second release run's tile, built with it, passes routing,
  drc and lvs.
- The ECO stage's slew edits give a net whose worst load over the limit
  sees more than twice its driver's slew a buffer among those loads, and
  the top gets six rounds of hold buffers (`1051350`). On the release
  run's routed top the pins over the limit after the edits fell from 14
  (worst 736 ps) to 3 (339 ps), and the stage's route on that trial ended
  with no marker (setup -185.5 ps, hold -14.5 ps); no layout with this
  change has been signed off yet.

## Changed in the eleventh pass

Six faults seen at the pins of `vwr_top` were mended together
(`3918dce`), each with a bench test that fails on the RTL before it, and
the messages model was extended first (`e751d69`):

- A window counts every present source as heard when it takes a receive
  table, so after power-up the north windows no longer skip the south
  sources until each first sends to them; a skipped entry costs no refill
  cycle. Test: the bring-up part of `test=absence`.
- The config decoder serves its inputs round robin, so a packet waits for
  at most seven others. Test: the fairness part of `test=config`.
- A word that moves at rx at the first edge of a tile's reset is kept in
  the rx register and taken as slot 0 after the reset, unless the reset
  lasts a second edge, and the south tiles take their reset from the input
  registers as early as the north tiles, so the word offered after a reset
  of one edge is no longer lost. Test: the pulses part of `test=resets`.
  The first form of this mend took the reset pins to the tiles without a
  register (`3918dce`); it missed setup by 242.5 ps at the top's placement
  in the release run of `abc29ee` and was replaced.
- An unpack context stays in use until the last word of every frame
  released under it has left the unpack network. Test: the second part of
  `test=contexts`.
- An output that grants nothing sends its destination a progress word with
  one input's head key, and a waiting window skips an entry whose source
  has shown a later key, so a source that leaves out a cycle no longer
  stops the router at W = 4. Test: the second part of `test=credits`; the
  messages model deadlocks without the words (`messages_skip_no_progress`)
  and passes with them (`messages_skip`).
- Each isolation clamp bit is an `AND2x2_ASAP7_75t_L` instance with the
  tile output on its A pin, kept by synthesis; layout may size it only
  within the AND2 cells that the UPF names, since the tile outputs are kept
  nets (`3918dce`, and `abc29ee` without the do-not-touch mark that stopped
  the top's placement). `make clamp-check` (in CI, with a bad input that
  must fail, and in `make signoff` on the final netlist) holds every one of
  the 1,208 south tile outputs to it.

The interface specification and the plan state the new rules, and ten
further points that a reader had to guess at (`b7657f6`).

Both levels need a new layout for these changes, and none is signed off
yet (`runs/eleventh_pass.rst`). `make signoff` in a clean clone of `5f106f4`
built the tile to GDS and stopped in the top's placement, where the clamps'
do-not-touch mark kept the resizer from buffering their isolation nets; from
`abc29ee` the same command ran the tile's sign-off (SIGNOFF FAIL, 21 checks
passed: setup -12.8 ps from `phy_tx_ready` into the tx registers and output
setup -24.6 ps on `xbar_in_credit_valid`, ir 0.385% on VDD and 9 pins at
0.3257 ns against the 0.32 ns slew limit, each now a pending row) and
placed the top, whose worst paths (-242.5 ps) were the reset pins taken to
the tiles without a register. The reset mend was then done again without
them (`132f824`), and the twelfth pass's release run laid out and signed
off both levels of that commit (sections Targets and results and Sign-off).

## Changed in the thirteenth pass

Two faults of a south-row reset alone in mid-traffic were mended
(`0f6b954`), each with a bench test that fails on the RTL before it:

- A reset of one edge on `pwr_south_rst_n` gave a one-cycle absent flag,
  shorter than the path of a word that an output granted from a south
  input before the input's FIFO was reset. A north window wrote that word,
  read it as a header and waited in a stale discard for words that never
  came, which stopped the router. The absent flag now stays set for one
  cycle after the crossbar's south reset ends.
- A north window whose table lists only south sources skipped every entry
  while they were away and raised its expected tag at each pass, so after
  the rejoin it discarded every returning frame as stale. While every
  source that a table lists is gone, a pass now keeps the expected tag and
  leaves the window not synchronized at entry 0, and the window takes its
  tag from the first returning frame.

The interface specification states both rules (sections Reorder window and
Switched domain). The tile's flow also times `phy_tx_ready` 20 ps later than
its SDC in every stage (`70f47bd`), so that repair works on the path that
sign-off found 10.4 ps later than the flow. The thirteenth pass's release
run laid out and signed off the tile of these changes; its top reached GDS,
and its build folder was gone before the top's sign-off
(`runs/thirteenth_pass.rst`).

## Changed in the fourteenth pass

No RTL changed. The tile's flow requires the output `xbar_in_credit_valid`
20 ps earlier than its SDC (`8489cff`), as it times `phy_tx_ready` 20 ps
later, and the top's stages run on 10 threads and its detailed routes on 14
(`5c3110c`). The fourteenth pass's release run laid out the RTL of
`0f6b954` again with these: its tile meets setup on that output at
sign-off (-15.3 ps in the thirteenth pass) and misses by 7.5 ps on 12
endpoints from `phy_tx_ready`, and its static VSS drop is over the limit
(`runs/fourteenth_pass.rst`).

After that run's tile, the tile's flow clocks the registers that capture
`phy_tx_ready` 30 ps later after the tree (`af2933d`,
`flow/common/capture_skew.tcl`). Run from the same placement through global
route only, the tile read -1.0 ps (TNS -1.0 ps) there, against -61.7 ps
(TNS -7.80 ns) without it; no layout of both levels has this step yet.

## Open items

- Top setup: -203.4 ps at SS in `func` and `func_iso` by sign-off on the
  twelfth pass's top (2,759 of 19,278 endpoints in `func`), met at TT and
  FF; -184.1 ps in the tenth pass. The worst paths run from the
  request state in one spine column (output-stalled and head-advanced
  flags, credit counters, discard flags) across the spine through another
  column's grant into that column's input head select. With ideal clocks
  the data paths of the ninth pass's top miss by 116.2 ps, and the tree
  adds about 80 ps. Two RTL remedies are open, each with the setup split
  of `runs/tenth_pass.rst` as its reason. The request state registered in
  each column a cycle later is a register inside the loop, which by the
  plan's loop rules deepens the input FIFO and the reorder window by a
  word; the latency (19 cycles against 24) has room for one. A copy in
  every column of each register that a grant reads (head valid,
  destination and key of every input, credit flags, stalled and advanced
  flags), loaded from the same next value as the original, after the
  source column's own grant and late select, adds no cycle: each grant
  then reads its own column's registers only, and the crossing moves
  behind the grant, to the copies' inputs. On the worst path of the ninth
  pass's top that takes the grant's fan-out buffers and the head select
  (197 ps) out of the crossing's cycle and puts the late select in; the
  copies cost about 1,300 registers and a set of order comparators in each
  column.
  On the twelfth pass's routed top the worst path starts at a free register
  clocked at 945.9 ps (SS, late) behind the tree builder's eight BUFx16f
  delay buffers (163 ps) and a leaf of 116.6 ps, and ends at input 0's head
  register behind its clock gate, at 748.7 ps (early). Measured over the
  top's registers with late arrivals at SS, the 1,955 free registers have a
  median of 921.4 ps (866.8 to 974.5 ps), and the medians of the 56 clock
  gates' registers lie from 858.3 ps (input 0's head gate) to 928.2 ps, so
  the tree builder balances the gated branches against the free ones only
  to about 60 ps. Balancing them after the tree would move the loop's
  registers on both ends of its paths, and was not tried.
- Top hold (twelfth pass): -17.1 ps at FF in `func` (495 endpoints),
  -14.7 ps in `func_iso` and -22.0 ps at SS in `shift` by sign-off, every
  worst path from an input port into a tile (`phy0_rx_data[47]`,
  `phy0_tx_ready`); flat timing gives -44.8 ps at FF. The ECO stage's
  hold buffers left 563 endpoints whose setup slack was under 25 ps.
- Top output setup: -26.0 ps at SS on 79 outputs, the column-3 PHY-side
  clamp enable (an INVx4 and a BUFx6f with 33 loads) into `phy7_tx_data`.
- Top slew and clocks (twelfth pass): 102 pins over the slew limit at SS,
  worst 0.4881 ns on slew buffer inputs, and 3 outputs over their
  capacitance limit in the allocator; clock slew 71.6 ps at TT on 5 of the
  config decoder's register clock pins against 60 ps, and the decoder's
  port registers skewed by 64.5 ps against 47.05 ps.
- Tile (fourteenth pass, `0f6b954` with the flow of `8489cff`): sign-off
  passes everything but rtl, slack and ir. Setup misses by 7.5 ps on 12
  endpoints from `phy_tx_ready` into the tx registers (`u_tx.stall_reg`,
  `u_tx.tx_data`), which hang on the free registers' branch of the tree
  behind six of the builder's delay buffers and are clocked about 80 ps
  before sign-off's reference register for the port budgets, two clock-gate
  levels deep; the thirteenth pass's tree had them about 31 ps ahead of the
  flow's reference, and its tile met this input. The flow picks its
  reference register with three corners in one session and took one 47 ps
  later than sign-off's, so it read the input at -74.2 ps. Since `af2933d`
  the tile's flow clocks the registers that capture `phy_tx_ready` 30 ps
  later after the tree; from this pass's placement its global route then
  read -1.0 ps against -61.7 ps, and it has not been routed or signed off. The static drop on VSS is 0.321% against 0.3%
  (2.25 mV), at three of the builder's delay buffers and a leaf buffer side
  by side in one row; the next worst 10 um square reads 1.38 mV, so
  spreading the tree's buffers is the next step there. The thirteenth
  pass's tile passed ir and missed only the output `xbar_in_credit_valid`
  (-15.3 ps), which the flow's output margin has mended.
- The tile's synthesis is not repeatable across clean clones: the two
  release runs' netlists have the same 39,532 cells under other net names
  and connections, and their layouts differ (setup after the ECO stage
  +9.2 ps in one, -6.5 ps in the other). The cause was not found.
- `scan_in` paths in the functional modes reach the first flop of a spine
  segment far from the west edge; the chains' order or a false path with a
  written reason is still to be decided.
- Sign-off's rtl check fails at both levels, because each flop holds the
  inverse of its RTL register; the mapping that stores true values passes
  the check but leaves the tile unroutable at its frozen outline
  (`runs/third_pass.rst`).
- The top's own IR maps pass on the twelfth pass's top (VDD 1.457%,
  VDD_SW 1.686%, VSS 1.543%), where the tenth pass's gave VDD 1.900% and
  the ninth pass's 2.957% with the same grid; the worst drop lies along the
  south edge, and the cause of the spread was not analyzed.
- The top's global route ends with overflow on the nets that cross the
  south tiles (755 in the twelfth pass, 1,208 in the tenth), counted
  before the stage moves their guides to M7.
- No `runs/signoff.csv` row is recorded at either level, since no layout
  yet has figures meant to hold.
- At the edge at which a power-down closes the south clamps, a south tile
  still sees its own ready and valid as 1 for one edge, so it can take an
  rx word that the FPGA sees refused, or send a tx word that the FPGA never
  sees; the row is then reset and its frames closed. Found by reasoning
  while the reset edges were derived; the RTL before the eleventh pass did
  the same at two edges.
- The bench's `absence` run fails with seeds 3 and 12 (bench of
  `eea9ee8`, RTL of `132f824`): while the south row is absent and the
  tables still list it, the north row's rx ports move 983 to 993 words in
  1,000 cycles, not 1,000. In seed 3 the power-down leaves the north
  sources up to about 14 words apart within a cycle (window 0 receives
  source 3's frame at slot 15 of the next tag 7 cycles after source 1's
  frame at slot 26). Each north crossbar input then waits 4 or 5 cycles in
  300 with its head frame not granted, for a credit where it leads a
  window's other sources (inputs 1 and 3) or behind an earlier frame at a
  north output (inputs 0 and 2), and since every source loses about as
  much, the offsets stay until the north row takes its own tables, after
  which the run measures full rate. The Latency section promises full rate
  only while each awaited header is in place in time, which such offsets
  break; whether the bench should ask for full rate in this interval is
  left open. The other 11 runs pass seeds 1 to 12, and CI runs
  seed 1. Earlier failures of seeds 2, 5, 9, 10 and 11 came from the bench:
  commit tags counted from port 0's feed while another port had already
  sent the tag (seed 9 then stopped the north row), and first cross-row
  frames too short to be closed. The bring-up part of `absence` checks
  that every port keeps moving words under its eight-port schedule, not
  full rate, which that schedule cannot reach (port 7 receives 52 words an
  emulation cycle), and the cases at W = 10 cannot run, since the bench
  runs at the built W.
- Every miss of the sign-off runs is a row in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and self-checking testbench |
| `model/` | Murphi models of the ordering and credit protocol |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by level and mode, UPF (`flow/upf/`) |
| `signoff/` | sign-off configurations, locked limits and pending items |
| `doc/` | specification (`interface.rst`), plan, design review |
| `runs/` | run table and run records |
| `scripts/` | CI and sign-off drivers, and the project's own checks: floorplan, scan shift, four-state and isolation simulation, clamp cells, IR maps, flat timing |
| `tests/cases/` | inputs that the project's own checks are tried on |

## Tools

The project needs the `signoff` command installed on the build machine, which
is its sign-off, and OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog and KLayout, with the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `make model` needs rumur (Debian package
`rumur`).

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants through `signoff`, the four-state reset and isolation simulations with their bad inputs, the tile flow to global placement with its checks, the scan shift of the tile's chains and its failure on a cut chain, early sign-off of both levels, the clamp check of the synthesized top and its failure on a split clamp, the floorplan check and its failure on a bad input |
| `make signoff` | both levels to GDS, `signoff run` on each, and the project's own checks on the final databases (`scripts/signoff.sh`) |
| `make bench`, `make mutants` | `signoff run --only` the functional checks on the top |
| `make model` | both Murphi models (outside CI, about 13 minutes) |
| `make tile-detail`, `make tile-cts`, `make tile-grt`, `make tile-route`, `make tile-eco`, `make tile-gds` | tile flow to each stage (`top-` alike) |
| `make views` | the tile's abstract and one Liberty view for each corner, each in a session of its own |
| `make scan-sim-tile`, `make scan-sim-top`, `make scan-sim-bad` | scan shift through every chain, and the cut chain that must fail |
| `make xsim-reset`, `make xsim-iso` (and `-bad`) | four-state reset simulation of the RTL, isolation simulation of the top netlist |
| `make clamp-check`, `make clamp-check-bad` | every south tile output into the A pin of its own AND2 clamp cell in a top netlist (`CLAMP_CHECK_NETLIST`), and a netlist with one clamp split into an inverter and a NOR2 that must fail |
| `make timing-split` | the top's setup misses between spine registers from a finished sign-off run (`SPLIT_RUN`), timed as sign-off does, without derates and with ideal clocks, and with ideal clocks by unit pair |
| `make flat-timing` | the routed top in sta with every tile copy's netlist and wires, each corner in a session |
| `make ir-tile`, `make ir-top`, `make ir-bad` | static IR maps of every supply net from the bump landings at the workload's activity, and a single-bump feed that must fail |
| `make tile-check` | floorplan, pins, regions, chains and SLVT share of a tile database |
