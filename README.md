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
column. The tile's rows give the twelfth pass's layout of the RTL of
`132f824`, which holds the eleventh pass's mends (section Changed in the
eleventh pass). The top's layout and sign-off rows still give the tenth
pass, whose RTL came before the mends, except where a row names the twelfth
pass; the top of `132f824` was laid out and signed off in the same
release run (SIGNOFF FAIL, 22 passed: setup -203.4 ps in the allocation
loop, output setup -26.0 ps, hold -22.0 ps, slew, clocks; routing with no
marker, drc, lvs and ir pass), recorded in `runs/twelfth_pass.rst` and
`signoff/pending`; its rows below are not yet rewritten.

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
| mutants, tile draw | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (93.3%, 95%); survivors 12, 26, 91 (`tb/README.rst`) | ninth pass, tile sign-off |
| coverage | 90% of lines and branches | 98.5% of lines, 97.6% of branches | eleventh pass, CI |
| tile setup at placement | within 47 ps of 941 ps | +2.3 ps, hold +1.9 ps | twelfth pass, release run |
| tile after the clock tree | setup and hold met | setup +0.7 ps, hold +4.9 ps | twelfth pass, release run |
| tile global route | no overflow | 0 overflow, setup -1.3 ps (TNS -1.3 ps), hold +1.2 ps, 587.6 mm of wire | twelfth pass, release run |
| tile detailed route | no marker | 7 markers after the router's passes, none after the ECO stage's route; routing, drc and lvs pass by sign-off | twelfth pass, release run |
| tile timing, routed and extracted | setup and hold met at every corner | by sign-off, setup -10.8 ps at SS in `func` on 49 endpoints, all from `phy_tx_ready` into the tx data registers; hold +7.7 ps. The flow's own after the ECO stage: -0.4 ps and +7.7 ps, its input delays counting from a register 10.4 ps earlier than sign-off's (`runs/twelfth_pass.rst`) | twelfth pass, release run |
| tile cells | about 27,000 | 40,419 synthesized, 48,750 after the ECO stage with taps, hold and slew buffers | twelfth pass, release run, `make tile-check`, `runs/window_depth.rst` |
| tile outline | 2:1 at 52% with scan flops | 171.18 x 85.59 um, 61.3% of the core after the ECO stage | twelfth pass, release run, `make tile-check` |
| SLVT share | at most 32% at each level | tile 0.8% after its ECO stage (twelfth pass); top 2.10% after its ECO stage (tenth pass) | release runs, `make tile-check` and the top's ECO report |
| top setup at placement | within 47 ps of 941 ps | -60.2 ps (TNS -28.4 ns), hold -22.6 ps at FF, ideal clocks | tenth pass, release run |
| top after the clock tree | setup and hold met | setup -139.3 ps (TNS -164.7 ns), hold -8.3 ps after 7,544 hold buffers, every tile pin and PHY copy within 14.8 ps of its aim, against the routed tile's views | tenth pass, release run |
| top global route | no overflow | 1,208 overflow, all on the nets that cross the south tiles, whose guides the stage then moves to M7; setup -234.9 ps (TNS -286.1 ns), hold -25.0 ps | tenth pass, release run |
| top detailed route | no marker | 30 markers after the router's passes (27,592 after the first), 66 min on 10 threads, 3 shorts; 1 after the ECO stage's route (metal spacing to VSS on M3), no short | tenth pass, release run |
| top timing, routed and extracted | setup and hold met | after the ECO stage, by sign-off: setup -184.1 ps at SS in `func` and `func_iso` (2,337 of 18,864 endpoints in `func`), met at TT (+46.7 ps) and FF (+92.1 ps); output setup -38.8 ps (8 outputs); hold -13.7 ps at FF in `func`, -11.1 ps in `func_iso`, -17.1 ps in `shift`, the worst paths from input ports, most into the tiles. Flat timing: setup -184.1 ps and hold -22.7 ps at SS, hold -43.3 ps at FF. Before the stage, the flow's own: -211.4 ps and -30.8 ps | tenth pass, release run |
| top cells of its own | about 17,000 | 40,554 synthesized with the key copies; 67,345 instances in the routed top by sign-off's count (69,851 in the ninth pass) | tenth pass, release run |
| top outline | two rows of four tiles, channels of at most 12 um | 744.0 x 280.8 um, channels 11.664 to 11.988 um, spine 85.86 um (59.94 um before the fourth pass) | fourth pass, `runs/fourth_pass.rst` |
| window depth W | 4 to 10, nearest 27,000 placed | 4 | `runs/window_depth.rst` |
| scan chains | 4 per tile, 32 at the top, each shifts | 4 of 4 on the release run's tile and 32 of 32 on its routed top (tenth pass), as on the ninth pass's | `make scan-sim-tile scan-sim-top` |
| reset, four-state | no control output unknown after reset | none unknown, 8 ports, in the tenth pass's release run and in the CI runs on `4ed477e` and `1051350` | `make xsim-reset` |
| isolation | no unknown past a clamp with the south row unknown | pass on the release run's routed top (tenth pass): 1,227 clamp outputs defined, north ports pass 16 frames each | `make xsim-iso XSIM_NETLIST=build/vwr_top/final.v` |
| static IR drop at the workload's power | 0.3% in the tile, 2.1% at the top | tile, fed where the top's grid reaches it: the own maps give VDD 0.261% and VSS 0.280% at 21.70 mW, and sign-off's ir passes; top, routed: the own maps give VDD 1.900%, VDD_SW 1.671% and VSS 1.529%, worst along the south edge, and sign-off's ir gives VDD 1.329%, VDD_SW 0.77%, VSS 0.803%. The ninth pass's top gave VDD 2.957% by the own maps, a miss | tenth pass, release run (`runs/tenth_pass.rst`), `make ir-tile ir-top` |

## Sign-off

Both levels' sign-off ran in the tenth pass's release run, on the
databases that run built (`runs/tenth_pass.rst`):
`signoff run signoff/vwr_tile.toml -j 4`, every check in `func` and
`shift` at SS, TT and FF, and `signoff run signoff/vwr_top.toml -j 11`,
every check in `func`, `func_iso` and `shift` at SS, TT and FF. The tile's
verdict was SIGNOFF OPEN with 20 checks passed, every other check open on
its pending row. The top's was SIGNOFF FAIL with 21 checks passed: lvs
failed only because its pending row had nothing left to cover, and is
removed; every other failing check is open on its row. lock is not
applicable in the clone, which has no locked limits beside it; `signoff
lock` in the working checkout gives LOCK PASS.

The second release run's tile (`73079db`, `runs/tenth_pass.rst`),
synthesized from the same sources to the same cells under other net names
and so laid out otherwise, gave SIGNOFF FAIL with 19 checks passed: its
routing, drc, lvs and electrical checks pass (they failed only on the rows
written for the first run's tile, now removed), and slack fails by 8.1 ps
at SS in `func` on 8 endpoints from the input `cfg_addr[1]`, with hold met.
The tile rows of `signoff/pending` follow that tile.

| check | tile (tenth pass, release run) | top (tenth pass, release run) |
|---|---|---|
| lock | see above | see above |
| design | pass | pass |
| bench, coverage | pass (14 of 14) | pass (16 of 16; 98.6% of lines, 97.7% of branches) |
| mutants | pass | pass (96.7%, 85% in control) |
| size, structure, placement, grid | pass | pass |
| crossings | pass | pass |
| equiv | pass | pass (6 of 6), with the tiles' `scan_in` pins held at 0 |
| gatesim | pass (22 of 22) | pass (24 of 24) |
| rtl | open: every flop holds the inverse of its RTL register (see Open items) | open: the same cause |
| lvs | open: 1 short from the ECO stage's route, joining four signal nets at (29.0, 64.0) um in the pack region | pass (failed only on its stale row, now removed) |
| routing | open: 18 markers, 17 of them within 1.3 um of (28.9, 64.1) um on the pack fence's north edge, 3 of them shorts | open: 1 marker, metal spacing between VSS and an allocator net on M3 |
| drc | open: 4 markers at the same spot (M5.S.2, V4 and V5 spacing), 36 of 162 windows drawn | pass: no judged marker in 435 of 2,175 windows |
| slack | pass: setup +9.1 ps, hold +5.9 ps at every corner in both modes | open: setup -184.1 ps at SS in `func` and `func_iso`, met at TT and FF; output setup -38.8 ps at SS; hold -13.7 ps at FF in `func`, -11.1 ps in `func_iso` and -17.1 ps in `shift`, the worst paths from input ports, most into the tiles |
| electrical | open: 6 pins over the slew limit at SS on one net, worst 0.3859 ns; the scan enable pins pass | open: 109 pins over the slew limit at SS, worst 0.7306 ns on the far loads of two allocator nets whose drivers the ECO stage sized up to INVx8 while they stayed over, the rest output select inputs and buffers up to 0.386 ns; 1 output over its capacitance limit; the scan enable pins pass |
| clocks | pass | open: clock slew 66.6 ps at TT on one register clock pin; port skew 63.1 ps at SS against 47.05 ps on the config decoder's registers |
| power | pass: 8.67 mW at TT | pass: 89.88 mW at TT, each tile at 8.669 mW |
| ir | pass | pass: VDD 1.329%, VDD_SW 0.77%, VSS 0.803% |
| corners, parasitics | pass | pass |
| sdc, constrained, exceptions | pass | pass |
| macros | not applicable | pass |
| levels | not applicable | open: the tile's own sign-off is open |
| goals | not applicable | pass |
| record | open: no `runs/signoff.csv` row yet | open: the same |
| frozen, antenna, rebuilt, faults | not applicable (nothing frozen or listed, no antenna rules) | not applicable |

Every open check is a row in `signoff/pending` with its figure and cause.
Flat timing of the release run's routed top (`make flat-timing`, each tile
copy with its own wires) gives setup -184.1 ps and hold -22.7 ps at SS in
`func`, +42.4 ps and -30.4 ps at TT, +84.4 ps and -43.3 ps at FF, and
`func_iso` within 0.7 ps of those. Its worst hold path runs from tile 2's
crossbar output register into input 2's FIFO count, clocked 144 ps later
at FF; sign-off, which times the tiles through their views, gives -13.7 ps
there.

## make signoff

Since `bcd5612` a stage runs again only when the content of its sources
changes, so a release run can go on in a later session over a kept build
folder. Since `10a867d` the top's synthesis runs beside the tile's layout,
and the top's own checks beside its sign-off.

The tenth pass's release run is `make signoff` in a clean clone of
`10a867d` with an empty build folder, started at 01:28 UTC on 2026-12-23
(`runs/tenth_pass.rst`). The tile took 80 minutes from synthesis to GDS,
and its sign-off (35 minutes on 4 cores), scan shift and floorplan check
ran beside the top's layout. The top took 3 h 43 min from its scan stage
to GDS against the routed tile's views. The run was stopped at 07:20 UTC
during the top's sign-off, at the end of its first session. The same
command over the same build folder, in the same clone pulled to `af0e30d`
(no stage source changed), ran again from 07:42: no stage ran again, and
both sign-offs and every own check ran to their end by 10:42 UTC. So both
levels have their routed database and GDS from `make signoff`, and every
check of both sign-offs and every own check reported on them.

| step | outcome |
|---|---|
| tile synthesis, top synthesis, tile to GDS, tile views | passed in the first run; nothing to do in the second |
| tile sign-off | SIGNOFF OPEN, 20 checks passed, every other open on its pending row (second run; the first gave SIGNOFF FAIL on the slack and clocks rows, which had nothing left to cover and are removed) |
| scan shift, tile; tile floorplan, pins, chains and SLVT share | passed in both runs: 4 of 4 chains; 60.4% of the core, SLVT 1.4% |
| top to GDS | passed: 3 h 43 min against the routed tile's views; after its ECO stage the flow reads setup -184.1 ps and hold -14.7 ps, with 1 router marker |
| top sign-off | SIGNOFF FAIL, 21 checks passed, 2 h 27 min on 11 cores; lvs failed only on its stale pending row (removed), every other failing check is open on its row |
| scan shift, top; four-state reset; isolation of the final top netlist | passed in both runs: 32 of 32 chains; no control output unknown; 1,227 clamp outputs defined |
| flat timing | ran in all six sessions: `func` at SS setup -184.1 ps and hold -22.7 ps, at TT +42.4 ps and -30.4 ps, at FF +84.4 ps and -43.3 ps; `func_iso` within 0.7 ps of those |
| IR maps, tile | passed: VDD 0.261%, VSS 0.280% against 0.3% |
| IR maps, top | passed: VDD 1.900%, VDD_SW 1.671%, VSS 1.529% against 2.1% |

The step summary lists a step as passed when its command ends without an
error; `signoff run` ends so on an open or failing verdict, and the flat
timing step reports its slacks without judging them, so the verdicts and
figures above are read from each step's output.

Before, the last `make signoff` as one command was the release run of the
second pass, in a clean clone of `9e1e304` (`runs/tile_second_pass.rst`);
the third to ninth passes ran its steps by hand.

A second release run, from `73079db` (the ECO stage's route with up to 31
passes at both levels), was started in another clean clone at 09:22 UTC on
2026-12-23. Its tile's ECO route was stopped by the kernel's out-of-memory
killer while the first run's top sign-off and IR maps ran beside it; it
was started again at 10:46 over the same folder, built the tile to GDS and
ran its sign-off and own checks (next section), and was stopped at 12:05
during the top's clock tree, since `1051350` changes both levels' ECO
stage.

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
them (`132f824`), so the release run of that commit, started at 05:38 UTC
on 2026-12-24 in a clean clone, builds both levels anew. Its tile reached
the ECO stage in this session: -1.3 ps at global route with the tx path met,
7 router markers, -0.3 ps and hold -2.9 ps routed and extracted, +0.9 ps and
+2.4 ps by the stage's estimate after its edits, its route then running.

## Open items

- Top setup: -184.1 ps at SS in `func` and `func_iso` by sign-off on the
  release run's top, met at TT and FF. The worst paths run from the
  request state in one spine column (output-stalled and head-advanced
  flags, credit counters, discard flags) across the spine through another
  column's grant into that column's input head select. With ideal clocks
  the data paths of the ninth pass's top miss by 116.2 ps, and the tree
  adds about 80 ps. Two RTL remedies are open, each with the setup split
  of `runs/tenth_pass.rst` as its reason; no RTL changed in the tenth
  pass. The request state registered in each column a cycle later is a
  register inside the loop, which by the plan's loop rules deepens the
  input FIFO and the reorder window by a word; the latency (19 cycles
  against 24) has room for one. A copy in every column of each register
  that a grant reads (head valid, destination and key of every input,
  credit flags, stalled and advanced flags), loaded from the same next
  value as the original, after the source column's own grant and late
  select, adds no cycle: each grant then reads its own column's registers
  only, and the crossing moves behind the grant, to the copies' inputs. On
  the worst path of the ninth pass's top that takes the grant's fan-out
  buffers and the head select (197 ps) out of the crossing's cycle and puts
  the late select in; the copies cost about 1,300 registers and a set of
  order comparators in each column.
- Top hold: -13.7 ps at FF in `func`, -11.1 ps in `func_iso`, -17.1 ps
  in `shift` by sign-off, the worst paths of each corner from input ports, most
  into the tiles (`phy3_rx_data[18]`, `phy0_tx_ready`); flat timing gives -43.3 ps at
  FF, from a tile's crossbar output register into input 2's FIFO count,
  whose clock comes 144 ps after the tile's there.
- Top output setup: -38.8 ps at SS on 8 of 1,040 outputs
  (`u_tile_7/phy_tx_valid` to `phy7_tx_valid`).
- Top slew: 109 pins over the limit at SS, worst 0.7306 ns on the far
  loads of two allocator nets whose drivers the ECO stage sized up to
  INVx8 while the wire set the loads' slew; the slew edits then buffered
  a net only once its driver was the strongest of its kind, which four
  rounds did not reach (changed in `1051350`, not yet signed off). One output is over its capacitance limit. Top clocks: one
  register clock pin at 66.6 ps against 60, and the config decoder's port
  registers skewed by 63.1 ps against 47.05.
- Tile (twelfth pass, `132f824`): sign-off passes everything but the rtl
  check and setup, -10.8 ps at SS on 49 endpoints, all from `phy_tx_ready`
  into the tx data registers. The flow's own timing read -0.4 ps there,
  since it counts the input delay from a mean-arrival register 10.4 ps
  earlier than sign-off's, and its ECO sizing found the path's cells in
  SLVT but for the last AO21; 55 ps of the path lie in one BUFx12f with 37
  loads. The tx data registers are clocked at 267 to 300 ps (late
  arrivals at SS) against a median of 287 ps over all registers, not 77 ps
  early as the eleventh pass's first tile read. The tx outputs keep 32.4
  ps of setup and the input's hold 44.7 ps at SS (FF not read), so the next
  tile layout can split that load, give the flow a margin of the 10 ps on
  this input, or delay the tx registers' clock branch by about 15 ps.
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
- The top's own IR map of VDD passes at 1.900% on the release run's top,
  0.2 points under the target, where the ninth pass's top gave 2.957%
  with the same grid; the worst drop lies along the south edge in both,
  and the cause of the difference was not analyzed.
- The top's global route ends with overflow on the nets that cross the
  south tiles (1,208 in the tenth pass), counted before the stage moves
  their guides to M7.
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
