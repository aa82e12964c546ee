Design review
=============

The plan was reviewed before design work by engineers who had no part in it
and who received only the requirements and the plan. Each finding below came
with a concrete failing case. Findings R1 to R14 come from the first review
and R15 to R19 from a second reading of the plan. R20 to R24 were found
later, by reasoning, by the bench and its mutants, and by the scan shift
simulation. Every fix is in the
specification (Jird-VWR interface) and the plan (Jird-VWR plan). The last
column names the bench run, model or flow run that shows the case handled.
Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 32 slots sent as 4 frames of 8 words: the PHY stream carried 33 words a
       cycle and the link 40, so both directions ran at 825 permille.
     - serious
     - The PHY stream reserves the header and CRC slots of every frame. The
       tile fills them in place and tx returns them with the source and check
       result.
     - ``test=workload`` prints ``link_rate_permille``, counted at the PHY
       pins.
   * - R2
     - Grant to next grant on a returned credit took 5 cycles, so W = 4 carried
       one source at 800 permille. The 4-word input FIFO had the same fault.
     - serious
     - Reorder loop fixed at 4 cycles with the credit registered at the tile
       edge and used in the cycle it arrives. Input FIFO of 5 words. Both
       loops are tabulated cycle by cycle in the specification.
     - ``test=orders`` streams one source at the built W, and the pipeline
       model's ``pipeline_stream_w4`` (W = 3 fails, as it must).
   * - R3
     - Release by source number: crossed send orders with 10-word frames and
       W = 6 ran almost in series, about 670 permille.
     - serious
     - Release and grant by the order key, with the expected frames listed in
       the receive table.
     - ``test=orders`` with crossed send orders, and the messages model.
   * - R4
     - A configuration read response had no queue or credit at its output and
       blocked the next configuration packet.
     - serious
     - A one-word response register in each egress with its own credit,
       source code 8, sent to tx between frames.
     - ``test=config`` reads status with ``phy_tx_ready`` held low.
   * - R5
     - The age matrix still described the old head frame in the cycle that a
       new header reached the head, so a later key won.
     - minor
     - The matrix is loaded each cycle from fresh comparisons of head and
       next-frame keys, chosen by which heads advance.
     - Allocator assertion on every grant, in every run, and the pipeline
       model.
   * - R6
     - A south frame cut off by isolation left a north window waiting for its
       eleventh word, and sources 0 to 3 stopped.
     - serious
     - Registered absent flags reach every window, which skips the source,
       closes the open frame with zeros to its length and marks it failed.
     - ``test=absence``. The isolation simulation of the final netlist
       follows with the routed layout.
   * - R7
     - With the south reset low and isolation clear, frames kept being granted
       into a tile in reset, and a frame tail was later read as a header.
     - serious
     - Frames to an absent port are discarded whole from the header, or from
       the moment the port goes absent, without taking credit.
     - ``test=resets`` resets the south row alone in mid-traffic with an
       access in the first cycle after.
   * - R8
     - The isolation register was held constant in both functional modes, so
       its fan-out to over 1,000 clamps was never timed.
     - serious
     - ``func`` leaves the isolation registers free and ``func_iso`` sets them
       to 1. Each spine column has its own copy, reset to 1.
     - Timing of the top in ``func``. At the second placement
       (``runs/top_second_place.rst``) the PHY isolation copies miss by 92 ps
       and the link copies' paths to ``scan_out`` by 159 ps, each for want of
       buffering that repair did not reach. Since the fourth pass the paths
       to ``scan_out`` are false in the functional modes, and the PHY copy
       of column 3 misses by 93.8 ps into ``phy7_tx_data`` at placement
       (``runs/fourth_pass.rst``). On the sixth pass's routed top, timed in
       ``func`` by sign-off, that copy misses by 122.7 ps at SS, 48.7 ps at
       TT and 8.4 ps at FF into ``phy7_tx_data`` (257 of 1,040 outputs at
       SS; ``runs/sixth_pass.rst``). On the seventh pass's routed top it
       misses by 74.5 ps at SS (136 of 1,040 outputs;
       ``runs/seventh_pass.rst``). With the copies hung on the tree at the
       registers' median, the eighth pass's top after its tree reads
       -99.2 ps from column 0's copy into ``phy4_tx_data`` at SS, on the
       placement's wire estimate (``runs/eighth_pass.rst``). On the ninth
       pass's routed top after its ECO stage, sign-off in ``func`` gives
       output setup -61.1 ps at SS on 203 of 1,040 outputs; 189 of them
       start at the PHY copies, whose worst is -49.6 ps
       (``runs/ninth_pass.rst``). On the tenth pass's release run top,
       sign-off in ``func`` gives output setup -38.8 ps at SS on 8 of
       1,040 outputs, the worst from ``u_tile_7/phy_tx_valid`` through its
       clamp to ``phy7_tx_valid``; the run's reports list the worst paths
       only, so the copies' share was not read (``runs/tenth_pass.rst``).
       Open.

   * - R9
     - A slot-table write reached tile 0 at word 4 of a cycle, so a frame ended
       early and two ports lost framing.
     - serious
     - Table writes go to shadow copies, swapped at the commit tag. Writes to
       an active context are refused and counted.
     - ``test=commit`` under full traffic.
   * - R10
     - A request crossed the spine to a far allocator and its grant crossed
       back in the same cycle, 972 um of wire, leaving 18 ps at SS.
     - serious
     - Grants come from register outputs only, and each input column computes
       its own copy of the grant.
     - Placed top timing at SS of the grant paths, and the pipeline model's
       check that the copies agree. The copies agree. The grant paths miss by
       146 to 156 ps at the second placement, after the pop and counter logic
       that follows the grant (``runs/top_second_place.rst``). After the top's
       clock tree (``runs/top_layout.rst``) they miss by 601.9 ps: an input's
       ownership register in one spine column reaches another column's grant
       through about 450 ps of buffered wire, and the grant then selects 128
       register inputs. Since then each column keeps its own copy of last
       cycle's order, the grant ends in a register beside the destination
       with the word crossing a cycle later, and the FIFO and counter next
       values are chosen last by the grant. The third placement misses by
       269.8 ps before setup repair and 56.8 ps on its worst endpoint during
       it, ideal clocks (``runs/third_pass.rst``). On the taller spine of
       the fourth pass the grant paths miss by 51.3 ps into an input FIFO
       and 83.9 ps into an output register at placement, and the top misses
       by 147.9 ps after its tree, where the register clocks spread from 414
       to 840 ps (``runs/fourth_pass.rst``). On the sixth pass's routed
       top sign-off gives setup -263.5 ps at SS, on a path from a tile's
       crossbar output through its column's clamp and input stage into
       another column's order comparator, with the clocks within 42 ps
       (``runs/sixth_pass.rst``). On the seventh pass's routed top, timed
       through tile views that now carry the tile's extracted wires, sign-off
       gives setup -375.1 ps at SS on a grant path, from the credit counters
       of input 7 through column 3's grant into input 3's 59-load data
       select (``runs/seventh_pass.rst``). In the eighth pass the order
       comparators read registered key copies in every column, and the top
       with them reads -289.0 ps at its global route, -139.5 ps on register
       paths after its tree, from the credit counters through a far
       column's grant into an input's head key. An allocator that
       arbitrates every output in every column from its own copies did no
       better (-150.6 ps), since the returned credits still cross the spine
       (``runs/eighth_pass.rst``). On the ninth pass's routed top with
       the key copies, after its ECO stage, sign-off gives setup -199.6 ps
       at SS (3,014 endpoints), from an input's ``head_advanced``
       register through a far column's grant into another input's head
       key, and meets setup at TT and FF; flat timing gives -209.0 ps at
       SS (``runs/ninth_pass.rst``). Split by ``make timing-split`` on
       that run, the register-to-register paths of the spine miss by
       -199.5 ps (1,654 endpoints) as timed, by -110.5 ps on the same path
       without the 5% derates, and by -116.2 ps (1,316 endpoints) with
       ideal clocks, from a credit counter through column 3's grant into
       output 7's valid register: the data paths alone miss, and the tree
       adds about 80 ps of skew and derate (``runs/tenth_pass.rst``). On
       the tenth pass's release run top sign-off gives -184.1 ps at SS
       (2,337 endpoints in ``func``), from allocator port 3's
       ``output_stalled`` register in column 3 across the spine through
       column 0's grant into input 4's head data select, and flat timing
       the same
       (``runs/tenth_pass.rst``). The finding stays open.
   * - R11
     - The tile outline was sized with plain flops and would have started at
       58.9% utilization.
     - serious
     - The outline is sized at 52% of the netlist with scan flops.
     - The floorplan check in CI reads the starting utilization: 52.1%.
       In the CI run on ``d6ffde2`` it reads 53.4% at the tile's global
       placement against the 52% target, which it passes, and the ninth
       pass's routed tile fills 60.4% of its core (``make tile-check``,
       ``runs/ninth_pass.rst``), as does the tenth pass's release run tile
       after its ECO stage (``runs/tenth_pass.rst``).
   * - R12
     - With alternating supply and ground bumps, a 1.8% top share of the IR
       budget held only below about 1.1 W/mm2.
     - serious
     - Split of 0.3% in the tile and 2.1% at the top, 16 um bump landings over
       several strap points.
     - IR maps of both levels from the bump landings (``make ir-tile
       ir-top``) at the workload's activity, and sign-off's ir check on the
       routed tile. Tile: 0.306% (VDD) and 0.342% (VSS) in the first pass;
       with the straps at 4.32 um, 0.209% and 0.193% against 0.3% by
       sign-off (``runs/tile_second_pass.rst``), and 0.254% and 0.277% by the
       own maps at the busy window's 22.0 mW. Top: 1.90% (VDD), 2.09%
       (VDD_SW) and 2.50% (VSS) against 2.1% on the placed top, and 2.114%,
       2.657% and 3.186% after its tree with each tile at 22.0 mW
       (``runs/top_layout.rst``); VSS carries both domains' return. With the
       M8 straps at a 5 um pitch the top gives 1.557%, 1.714% and 1.614% on
       a copy of that database. The third pass's tile gives 0.31% on VDD by
       sign-off and 0.390% and 0.400% by the own maps, at local spots in the
       pack region (``runs/third_pass.rst``). On the fourth pass's taller
       die the own maps of the top's global-route database give VDD 2.286%,
       VDD_SW 1.729% and VSS 1.500%, VDD worst along the south channel
       (``runs/fourth_pass.rst``). The fifth pass's rebuilt tile passes
       sign-off's ir check, and its own maps give 0.307% on VDD and 0.267%
       on VSS at 21.6 mW (``runs/fifth_pass.rst``). On the sixth pass's
       routed top sign-off's ir check, fed at the bump pins, gives VDD
       1.64%, VDD_SW 0.79% and VSS 0.81% and passes, with each tile at
       its average power; the own maps, each tile at its busy window's
       21.59 mW, give VDD 2.686%, VDD_SW 1.714% and VSS 1.486%
       (``runs/sixth_pass.rst``). The seventh pass lands each bump on its
       three M9 straps instead of a 16 um M9 square; its tile, after the
       ECO stage, gives 0.307% and 0.267% by the own maps, fed where the
       seventh pass's top reaches it (``runs/seventh_pass.rst``). Sign-off's
       ir check on the seventh pass's routed top gives VDD 1.700%, VDD_SW
       0.773% and VSS 0.806% and passes, and the eighth pass's tile gives
       0.240% and 0.259% by the own maps at 21.9 mW, fed where the top's
       grid reaches it (``runs/eighth_pass.rst``). The ninth pass's tile
       gives 0.264% and 0.247% by the own maps at 21.90 mW and 0.234% by
       sign-off; its routed top gives VDD 2.957%, VDD_SW 1.686% and VSS
       1.543% by the own maps (``runs/ninth_pass.rst``). In the tenth
       pass's release run the tile gives 0.261% and 0.280% by the own maps
       at 21.70 mW and passes sign-off's ir check; the routed top gives VDD
       1.900%, VDD_SW 1.671% and VSS 1.529% by the own maps and VDD 1.329%
       by sign-off (``runs/tenth_pass.rst``). Both levels pass on that run,
       but the ninth pass's 2.957%, with the same grid on another layout,
       is not explained, so the top's 0.2 points of margin are not shown
       to hold. Open.
   * - R13
     - The cell budget counted one cell for each Benes switch.
     - minor
     - Three cells for each switch, and W is set from the placed count.
     - Cell counts at first synthesis and first placement in the run
       record on the window depth.
   * - R14
     - The latency table gave the link register and the input FIFO one cycle
       together.
     - minor
     - The table counts 18 cycles.
     - ``test=latency`` prints ``latency_cycles``.
   * - R15
     - South tiles left reset while the clamps still held. FPGA 5 held a header
       valid, the tile saw ready but the FPGA saw 0, so the tile took the word
       every cycle and spent its credits into a clamped link.
     - serious
     - The south row is held in reset while any isolation register is 1, so
       its reset ends after the clamps open, whatever the order of the inputs.
     - ``test=absence`` holds ``phy5_rx_valid`` with a configuration header
       through both power-up orders.
   * - R16
     - Release by frame index with unequal frame lengths: an earlier frame of
       one source waited for a later-indexed frame of another, and the loss
       repeated every cycle, about 32 words in 40 cycles.
     - serious
     - The order key uses the header's slot number, not the frame index.
     - ``test=orders`` includes the unequal-length schedule.
   * - R17
     - A receive table swapped at the first header with the commit tag could
       wait for a frame of the old table's first source that never came, or
       drop a frame of the old tag that the new table no longer listed.
     - serious
     - The window keeps an expected tag and copies the receive table when that
       tag reaches the commit tag, after the old cycle's last entry.
     - ``test=commit`` across the tag wrap, and the messages model's
       ``messages_commit`` with a new table that omits the old first source.
   * - R18
     - A rejoining source's first frame arrived after its place in the release
       order had passed, so the window waited forever or ran a cycle behind.
     - serious
     - Frames whose key has passed are discarded and their credits returned. An
       entry whose source shows a larger key is skipped.
     - ``test=absence`` with a late source, and the messages model's
       ``messages_absent``, which also found the two rules of the fix.
   * - R19
     - With one-word frames a 5-word input FIFO holds three frame starts, but
       the age matrix had rows for two.
     - minor
     - Each input keeps a queue of the keys of its frames, and the matrix is
       recomputed from the head and next keys every cycle, however many frames
       are queued.
     - ``test=contention`` with runs of one-word frames, and the pipeline
       model's ``pipeline_checks``.
   * - R20
     - After a south-row reset a window is not synchronized and waits at its
       first entry, holding full queues of other sources. A source blocked
       behind such a queue can be the one another window waits for, which can
       deadlock the router. Found by reasoning, not yet run. The bench also
       saw the router stop when south sources rejoined three cycles ahead of
       the windows, and when north frames reached south tiles whose tables
       were not yet written. A receive list that names only absent sources
       makes its window raise the expected tag on every pass.
     - serious
     - Open. The specification asks for a rejoin in step at a common commit
       tag, which the bench follows. A rule for the unsynchronized window
       (for example, synchronize at the first listed header of any queue)
       and a bound on a window's tag must be added to the messages model
       before the RTL changes.
     - ``test=absence`` rejoins in step. The failing cases are not yet
       runs.
   * - R21
     - Mutants 97, 106 and 108 of the top's draw (28, 95, 106 and 109 before
       the late selects and order rows renumbered it) survive every bench
       run. The
       window's entry index without a reset, the synchronized flag kept over
       a table reload, and a scan of the other queues that starts one or two
       cycles early change no output that the specification times.
     - minor
     - None in the design. Each is explained in the bench's notes, and the
       bars of the mutant check are met (29 of 30, 17 of 20). The tile's own
       draw named only the workload run until the tile's bench list took
       every run; with the read-back of every shadow table entry and the
       slots run it catches 28 of 30 and 19 of 20, and its survivors 12, 26
       and 91 are explained in the bench's notes. Since the crossbar
       restructure four more survived in the top's draw (4 and 94, the
       response kept out of a data grant at one output; 12, a bit of a key
       comparison; 14, one pair's order bit when one head moves). The
       ``overload`` run catches 12, 14 and 94, and 4 changes no output, as
       the bench's notes explain.
     - ``signoff run --only mutants`` in CI for the top;
       ``signoff run signoff/vwr_tile.toml --only lock,design,bench,mutants``
       for the tile (``runs/third_pass.rst``).
   * - R22
     - A commit tag equal to the tag that the window already expects copies
       the slot table at the header but leaves the receive table pending until
       the next re-arm or the tag wrap, so the two tables disagree for a while.
       Found by the bench's ``contexts`` run.
     - minor
     - The specification states the outcome (Jird-VWR interface, section
       Commit): a commit must be armed while every window's expected tag is
       still before the commit tag, and one armed later keeps the receive
       table pending until the tag comes round again.
     - ``test=contexts`` meets the case and checks only what the specification
       states.
   * - R23
     - After a plain ``rst_n`` the isolation registers are 1, so every north
       window treats each south source as not yet rejoined, and under tx
       stalls the first frame of a south source can be skipped and later
       discarded as stale. The spine's discard counters 4 to 7 can never count,
       because the south inputs are in reset whenever the south row is absent.
       Found by the bench writer.
     - minor
     - A window also counts every present source as heard when it takes a
       receive table, so after the in-step start it waits for every listed
       source (Jird-VWR interface, section Switched domain). The counters of
       inputs 4 to 7 are kept for symmetry.
     - ``test=bringup``, ``test=credits``.
   * - R24
     - The isolation registers are kept off the chains but still clock during
       shift, and they load from ``global_rst_n_reg`` and
       ``isolation_request_reg``, which are scan flops. Random shift data
       closes the south clamps at random, and chains 16 to 31, which run
       through the south tiles, lose about 1,300 of 3,376 bits. Found by the
       scan shift simulation.
     - serious
     - In scan mode both isolation copies of every column are loaded with
       0, so the clamps stay open whatever is shifted into the two flops.
       The clamps' closed state is then not reached by scan patterns; it is
       covered by the isolation simulation.
     - ``make scan-sim-top`` on the top after its tree
       (``runs/top_layout.rst``): its free pass, whose patterns hold nothing,
       now shifts all 32 chains, the south ones included. Its verdict still
       comes from the second pass, which holds the two flops.

