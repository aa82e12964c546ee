Jird-VWR plan
=============

Jird-VWR is the virtual-wire router of an emulation link chip. Eight emulator
FPGAs attach to eight PHY ports. A port tile serves each port, and a crossbar
top switches frames between the tiles. The block is built in ASAP7 at
1.0625 GHz (941 ps) with the team's own Yosys and OpenROAD flow, and has no
macros. What is seen at the ports and registers is specified in Jird-VWR
interface. This document gives the structure, clocking, floorplan, power and
budgets that the implementation follows.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - sign-off configuration
   * - port tile
     - ``vwr_tile``
     - ``u_tile_0`` to ``u_tile_7``, one hardened layout
     - 27,000 each
     - ``signoff/vwr_tile.toml``
   * - top
     - ``vwr_top``
     - 1
     - 17,000 of its own
     - ``signoff/vwr_top.toml``

Tiles 0 to 3 form the north row and run from VDD. Tiles 4 to 7 form the south
row and run from VDD_SW. The tile is instantiated without parameter overrides,
so every copy is the same netlist.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source port
     - period
     - use
   * - ``core_clk``
     - ``clk``
     - 941 ps
     - all functional logic
   * - ``scan_clk``
     - ``scan_clk`` at the top, ``clk`` at the tile
     - 10 ns
     - scan shift, asynchronous to ``core_clk``

The top selects the clock of the tiles and the spine in ``u_clock_mux`` from
``clk`` or ``scan_clk`` under ``scan_mode``. A tile has the single clock port
``clk``. The clock mux sits at the west end of the spine, and a single trunk
wire takes its output to the clock root, a BUFx16f in the middle of the spine
between columns 1 and 2. The tree grows from there along the spine to the
spine's registers and clock gates. The tiles are not sinks of that build:
each tile's ``clk`` pin, in the middle of the tile's inner edge, is driven by
a BUFx4 of its own beside the pin, fed through a line of BUFx8 repeaters from
the point of the built tree (or of the trunk) whose arrival lets the tile's
registers, which lie the tile's own latency behind the pin (its view gives
the median at SS), be clocked with the spine's median register. The
tile's own tree grows from a BUFx12f at that pin. Built with the tiles as
sinks, the tree put them and the input FIFOs' clock gates on one macro tree
and the spine's register clocks spread from 414 to 840 ps.

.. list-table::
   :header-rows: 1

   * - mode
     - levels
     - case analysis
     - clock
   * - ``func``
     - tile, top
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``core_clk``
   * - ``func_iso``
     - top
     - as ``func``, every isolation register output at 1
     - ``core_clk``
   * - ``shift``
     - tile, top
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk``

The isolation registers are left free in ``func``, so the paths that they
start are timed at 941 ps. Setup is checked at SS (0.63 V, 100 C), hold at FF,
and both at TT, with 5% derates early and late, 28 ps setup and 8 ps hold
uncertainty.

Every reset is synchronous and active low, because no ASAP7 scan flop has an
asynchronous reset. ``rst_n`` is registered once in ``u_power`` and drives the
spine and the north tiles. The south tiles take the south row's hold terms
from the same input registers, so every tile sees a reset at the same edge.
Each tile registers its ``rst_n`` once more. The tile's rx register keeps a
word that moved at the first edge of the tile's reset and hands it on as slot
0 once the reset ends, unless the reset lasts a second edge. The south row's
reset is held while ``rst_n``, ``pwr_south_rst_n`` or isolation asks for it.
Only control state is reset.

Data flow and pipeline
----------------------

.. list-table::
   :header-rows: 1

   * - step
     - unit
     - cycles
   * - rx register at the PHY pins
     - ``vwr_tile``
     - 1
   * - ingress staging queue, framing and slot-table lookup
     - ``ingress_queue``
     - 1
   * - pack network, 13 stages of 64 switches, 2 contexts
     - ``pack_network``
     - 3
   * - header fill, CRC-32, CRC word, outbound credits
     - ``frame_builder``
     - 2
   * - outbound link register
     - ``vwr_tile``
     - 1
   * - crossbar input FIFO, 5 words, every word waiting one cycle
     - ``xbar_input``
     - 2
   * - allocation into the grant register beside the destination and the
       source's sent register
     - ``xbar_allocator``, ``xbar_output``, ``xbar_input``
     - 1
   * - 9:1 output mux across the spine, inbound link register
     - ``xbar_output``, ``vwr_tile``
     - 1
   * - reorder window, 8 queues of W words
     - ``reorder_window``
     - 2
   * - CRC check and header fill
     - ``crc_check``
     - 1
   * - unpack network
     - ``unpack_network``
     - 3
   * - tx register at the PHY pins
     - ``vwr_tile``
     - 1

The sum is 19 cycles port to port without contention, against the limit of 24.
Both credit loops are tabulated cycle by cycle in Jird-VWR interface, section
Credits. A register added inside either loop deepens its buffer by one word.

The frame-boundary decision combines the slot count, the outbound credit and
the header select that drives the 128 output bits of the frame builder. It is
computed one cycle ahead from registered state, and the select is registered
as a one-hot word duplicated for each 32-bit slice. The ingress and egress
pipes hold on a stall through clock gates, one for each 32-bit slice of a
stage, because ASAP7 has no enable flop.

The allocator grants each output to the eligible input with the smallest order
key. Tag compares stay out of the grant path: a registered age matrix holds
the order of the eight head frames, and each cycle it is loaded from fresh
comparisons of the head and next-frame keys, selected by which heads advance.
Each spine column registers every input's next key, and an input's
comparators, in its own column, read only these copies and the input's own
head key. A frame therefore becomes the head only after its key has been in
the copies for a cycle, which the input FIFO gives by holding every word for
one cycle before the head can take it. Each spine column keeps its own copy of
last cycle's order and computes its own copy of the grant from the same
registers as the other columns, so no signal crosses the spine twice in a
cycle. The grant is registered beside the destination, and the granted word is
copied into its source's sent register as the head moves on. In the next cycle
the word crosses the spine from the sent register through the 9:1 output mux
into the destination tile's inbound link register. The grant and the word thus
cross the spine in different cycles, and the cycle count from grant to the
tile is that of an output register. In a cycle without a grant the output
registers the key of one input's head frame, and sends it as a progress word
in the next cycle through the same mux.

Floorplan
---------

Port tile
~~~~~~~~~

The tile is a 2:1 rectangle whose core holds the synthesized netlist, with
every flop already swapped for its scan twin, at 52% utilization. The core
sits 1.08 um (four rows) inside the outline on every side, so that the M5
straps end short of the signal pins at the edge.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - cells after the scan swap
     - 39,271 (12,351 scan flops, 294 clock gates)
   * - cell area
     - 7,340 um2
   * - core
     - 169.02 x 83.43 um (3,130 sites by 309 rows), 14,101 um2
   * - utilization at the start
     - 52.1%
   * - outline
     - 171.18 x 85.59 um

The core height h follows from 2 (h + 2.16) = w + 2.16 and w h = A / 0.52,
with A the cell area, rounded to whole rows and sites. The figures are those
of the first placement and are measured again at RTL freeze, when the
outline is fixed for the eight copies.

Pins
   The PHY pins lie on the north edge, rx from 2% to 48% of the width and tx
   from 52% to 98%. The south edge carries the outbound link from 2% to 38%,
   the configuration bus, ``clk``, ``rst_n`` and the scan pins from 39% to
   61%, and the inbound link from 62% to 98%. Within each group the pins are
   spread evenly in bit order from west to east, on M5 tracks, 0.024 by
   0.48 um. ``clk`` sits near the middle of the south edge.

Regions
   Each network is fenced together with its two contexts from
   ``u_schedule`` and their clock gates: the pack network in the west half
   with its top at 76% of the core height, under the rx register and the
   ingress queue, and the unpack network in the east half with its top at
   93%, under the tx register. A fence spans 46% of the core width and is as
   tall as its cells need at 55% density (62% at first, which left the
   networks' detailed route with 3,640 markers after three passes). The other units are placed freely
   around the fences, the frame builder below the pack network and the
   reorder window and CRC check below the unpack network.

Power grid
   M1 and M2 carry the rails. M5 straps (0.12 um wide, 4.32 um pitch) and M6
   straps (0.288 um wide, 4.32 um pitch) cross the core (5.4 um at first,
   which gave 0.306% and 0.342% of static drop against 0.3%), and the M6 straps
   reach the west and east edges as the supply pins. Signals route on M2 to
   M6, so nothing of the tile lies above M6.

Scan
   The four chains are stitched by location after global placement. Chain
   k takes the k-th quarter of the flops from west to east, runs north
   through the west half of its band and back south through the east half,
   and so starts and ends near the south edge. Chains invert at every flop,
   because SDFH has QN only.

Top
~~~

Tiles 0 to 3 lie west to east in the north row in R0. Tiles 4 to 7 lie below
them in the south row, mirrored (MX), so that every tile faces its PHY ports.
The spine between the rows holds the crossbar. Column k of the spine holds the
input FIFO, output stage, credit counters and isolation copy of ports k and
k + 4. Its west end holds the clock mux. The config decoder, the reset
register and the power controller sit in the middle of the spine, between
columns 1 and 2, so that the configuration bus and the resets travel at most
half the spine. Channels between tiles and at the die edges
are 12 um or less. The top is 744.012 by 280.800 um, with tiles
of 171.18 by 85.59 um at a pitch of 183.168 um, channels of 11.988 um between
tiles, 11.664 um at the west and east edges and 11.88 um at the north and
south edges, and a spine 85.86 um high. The spine's height is set by the
horizontal tracks at its busiest vertical cut. The first placements used a
spine of 59.94 um, where up to 2,631 placed nets crossed one cut against
2,310 tracks that the global router counts, and the whole spine overflowed
(222,502 before extra iterations). At 85.86 um the router counts 3,314
tracks, so the busiest cut is at 79%. Each spine column has three fenced
bands: port k's input, output and credit counters in the north band, the
column's grant copy, its copy of the next keys and the order comparators of
both inputs in the middle, and port k + 4's input, output, link
clamps, isolation copy and absent copy in the south band. The PHY clamps of
each south tile and the isolation copy that drives them are fenced in the
south channel under the tile. PHY ports 0 to 3 lie on the north edge over their tiles,
ports 4 to 7 on the south edge, in the tile pins' order. Control, reset,
clocks and scan lie on the west edge.

Power
-----

Tiles route signals on M1 to M6. Their grid has M1 and M2 rails, M5 straps and
M6 straps that form the supply pins. The top routes signals on M1 to M7. It
adds M7 straps over the tiles, an M8 and M9 mesh, and bump landings on M9,
each a 16 um pad over several strap points. Bumps are at 50 um pitch,
alternating supply and ground. Supply bumps over the south row are VDD_SW, all
others are VDD.

The static drop limit is 3% at 1.25 times the peak-workload power, which is
2.4% at the workload's power. It is split as 0.3% inside the tile and 2.1% from
the bumps to the tile pins.

The power intent is written in UPF 2.1 (``flow/upf/vwr_top.upf``, which loads
``flow/upf/vwr_tile.upf`` into each tile). The always-on domain PD_AON holds
the spine, the power controller and tiles 0 to 3 on VDD. The switched domain
PD_SOUTH holds tiles 4 to 7 on VDD_SW, which the board switches, so the design
has no power switch. Every output of a south tile is isolated at the parent
by its own AND2x2_ASAP7_75t_L cell in ``iso_clamp``, 1,208 in all, with the
tile output on A and the inverse of its column's isolation copy on B. The
crossbar-side clamps of spine column k follow ``isolation[k]`` and the PHY-side
clamps ``phy_isolation[k]``, and both give 0 while the copy holds 1. A tile
output therefore enters only the gate that isolation closes, and no other
always-on cell reads a switched net. Synthesis keeps the cells as the RTL
instantiates them. The tile outputs are kept nets from the floorplan on, so
no repair buffers, clones or moves a clamp's A pin, and sizing may only
change a clamp to another AND2 drive or threshold, which the UPF lists. The
cells are not marked do not touch, because the resizer then cannot buffer
their isolation nets and stops in placement. The inputs of the south tiles
come from the always-on domain and need no clamp. No tool on the build machine
reads the whole file. OpenROAD's UPF reader takes only a subset (it stops at
``upf_version``), and the sign-off tool does not judge power intent, so the
clamps are checked on the netlist instead (``make clamp-check``), which fails
unless every south tile output reaches the A pin of its clamp cell alone and
every clamp's B comes from its column's copy, and by simulation
(``make xsim-iso``).

Port budgets of the tile
------------------------

The tile is closed alone, so each of its ports carries the part of the
period that the top uses on the other side of the pin. Every figure counts
from the mean clock arrival at the tile's registers (``at_mean_arrival``),
so an input delay is the time from the top's clock edge to the tile pin and
an output delay is the time that the top needs from the tile pin to its
register. The tile keeps the rest: 941 ps less 28 ps of setup uncertainty
less the delay.

.. list-table:: Functional mode (core_clk, 941 ps)
   :header-rows: 1

   * - ports
     - direction
     - max delay (ps)
     - tile keeps (ps)
   * - ``phy_rx_data``, ``phy_rx_valid``, ``phy_tx_ready``
     - in
     - 675
     - 238
   * - ``phy_tx_data``, ``phy_tx_valid``, ``phy_rx_ready``
     - out
     - 700
     - 213
   * - ``xbar_in_data``, ``xbar_in_valid``, ``xbar_in_src``
     - in
     - 600
     - 313
   * - ``xbar_in_absent``, ``xbar_out_credit``, ``scan_in``
     - in
     - 250
     - 663
   * - ``xbar_out_data``, ``xbar_out_valid``, ``xbar_out_cfg``,
       ``scan_out``
     - out
     - 700
     - 213
   * - ``xbar_in_credit_valid``, ``xbar_in_credit_src``
     - out
     - 350
     - 563
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``rst_n``
     - in
     - 500
     - 413
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 700
     - 213

Every minimum delay is 0. The top's own minimum at its pins is 0 and each
path adds delay after it, so 0 is the earliest change that a tile input must
tolerate. On an output, 0 asks the tile to hold its value until the clock
edge, which a register output does. Inputs are driven by BUFx2_ASAP7_75t_L,
``clk`` by BUFx4_ASAP7_75t_L, and every output sees 4 fF, as at the top's
own ports.

The cell delays below are slow-corner LVT figures: 50 ps from clock to QN of
SDFHx1, 28 ps of setup, 25 ps for BUFx2 into a short wire, 28 ps for BUFx2
into 4 fF and 22 ps for AND2x2. Wires with repeaters are taken at 0.5 ps per
um, from the platform's M4 values of 20 ohm and 0.19 fF per um with a BUFx4
every 100 um. Sign-off keeps registers on port paths within 30 ps of the
mean arrival, and that 30 ps is added to every figure that the top carries.

PHY receive
   The top gives 612 ps at its own pins. Its port buffer (25 ps), up to 16 um
   of channel wire (8 ps) and the clock allowance (30 ps) make 675 ps at the
   tile pin. The rx register sits at the pins, and ``phy_tx_ready`` passes a
   few gates before the tx pointer and valid flags, within the 238 ps left.

PHY transmit
   From the tile pin, a south-row output passes the clamp (22 ps), the top's
   output buffer into 4 fF (28 ps) and the channel (8 ps) before the top's
   612 ps, so 700 ps with the allowance. The tx register reaches its pin in
   78 ps, well inside 213 ps.

Inbound word
   ``xbar_in_data`` crosses the spine from the sent register of its source's
   input FIFO, up to three column pitches (550 um, 275 ps) away, and passes
   the output mux of the tile's own column (70 ps). With clock to Q (50 ps),
   a buffer (25 ps) and the allowance (30 ps) it arrives at 450 ps, which is
   rounded up to 600 ps for the top's repeaters. ``xbar_in_valid`` and
   ``xbar_in_src`` come from the output's grant register and arrive much
   earlier, under the same budget. The inbound link register sits at the
   pins, within the 313 ps left.

Crossbar and scan inputs
   ``xbar_in_absent`` comes from the absent register of the tile's own
   spine column, ``xbar_out_credit`` from the credit register of its input
   FIFO and ``scan_in`` from the last flop of a spine segment. Clock to Q
   (50 ps), a buffer (25 ps), at most 150 um across the spine (75 ps) and the
   allowance (30 ps) make 180 ps, which is rounded up to 250 ps to leave the
   top room. The credit passes a little logic, within the 663 ps left.

Crossbar, configuration and scan outputs
   Every tile output but the returned credit is a register output. The tile
   needs clock to QN (50 ps), an output buffer (28 ps) and up to 20 um of
   wire, about 90 ps of its 213 ps, and the top gets 700 ps. The read data
   travels back to the config decoder in the middle of the spine (up to
   370 um, 185 ps) and through an 8-input select (60 ps) before its
   register, about 300 ps with setup and allowance.

Returned credit
   The credit leaves the window's release decision without a register, and
   the crossbar's counter in the tile's own spine column takes it. From the
   tile pin the top needs the clamp (22 ps), up to 60 um of wire (30 ps), the
   source decode and the counter's next state (about 150 ps), setup (30 ps)
   and the allowance (30 ps), about 260 ps, rounded to 350 ps. The tile keeps
   563 ps, in which the release decision is taken.

Configuration bus and reset
   The config decoder and the registers that time ``rst_n`` sit in the
   middle of the spine, up to 370 um from the middle of the farthest tile.
   Clock to Q (50 ps), the wire (185 ps), a branch buffer for the eight
   tiles (25 ps) and the allowance (30 ps) make 290 ps. The budget stays at
   500 ps, which leaves the top room for its repeaters.
   The tile keeps 413 ps for the address decode and for spreading
   ``cfg_wdata`` and the reset over the tile. The top must time ``rst_n``
   from a register of its own before it reaches the tiles, because its port
   already uses 470 ps of the period: the north tiles take that register,
   and the south tiles a gate of it with the south row's input registers.

Shift mode
   The top gives its scan ports 40% of the 10 ns shift period at its own
   pins. Between those pins and a tile lie at most a spine segment, a clamp
   and 700 um of wire, under 1 ns, so each tile data port gets 5,000 ps in
   shift mode, half the period on each side. ``scan_en`` has no delay in
   either mode, because case analysis holds it.

Budgets of the top
------------------

The top's port budgets are the specification's and are not moved. Each delay
counts from the mean clock arrival at the top's own registers
(``at_mean_arrival``), and every minimum delay is 0. The tiles are timed by
their Liberty views, so a path between a top port and a tile register is
judged against the tile's own delays, not against a budget.

.. list-table:: Top ports in ``func`` and ``func_iso`` (core_clk, 941 ps)
   :header-rows: 1

   * - ports
     - direction
     - max delay (ps)
   * - ``phyN_rx_data``, ``phyN_rx_valid``, ``phyN_tx_ready``
     - in
     - 612
   * - ``phyN_tx_data``, ``phyN_tx_valid``, ``phyN_rx_ready``
     - out
     - 612
   * - ``rst_n``, ``pwr_south_iso``, ``pwr_south_rst_n``
     - in
     - 470
   * - ``scan_in``
     - in
     - 376
   * - ``scan_out``
     - out
     - false path

The specification budgets the scan ports for shift mode alone. In the
functional modes ``scan_in`` still loads the spine segments and the tile
chains, so it gets the same 40% of the period as in shift mode. ``scan_out``
follows the last flop of a tile's chain, up to the die's width from the west
edge, and the tester samples it only while the chains shift at ``scan_clk``.
Its paths are false in ``func`` and ``func_iso``, and the shift mode times
them. In ``shift`` every data port has 4,000 ps, 40% of the 10 ns period, on
each side.

Inputs are driven by BUFx2_ASAP7_75t_L, ``clk`` and ``scan_clk`` by
BUFx4_ASAP7_75t_L, and every output sees 4 fF. ``scan_mode`` and ``scan_en``
have no delay, because case analysis holds them in every mode.

Tile budgets from the top
~~~~~~~~~~~~~~~~~~~~~~~~~

Each tile budget in Tile port budgets is the part of the period that the top
takes on the other side of the pin. The top gives its share in one of three
ways:

* At the PHY pins the tile budget is the top's port budget plus the top's
  own cells and channel wire between its port and the tile pin.
* On an input that the spine drives, the budget is the latest arrival that
  the top's register and wire may give at the tile pin.
* On an output that the spine takes, the budget is the time that the top
  needs from the tile pin to its register, setup included.

.. list-table:: Tile budgets and the top's side of each pin
   :header-rows: 1

   * - tile ports
     - top side
     - budget (ps)
     - top share
   * - ``phy_rx_*``, ``phy_tx_ready``
     - port buffer and channel wire
     - 675
     - 612 at the port, 63 for the top's cells
   * - ``phy_tx_*``, ``phy_rx_ready``
     - clamp (south row), port buffer, channel wire
     - 700
     - 612 at the port, 88 for the top's cells
   * - ``xbar_in_data``, ``xbar_in_valid``, ``xbar_in_src``
     - sent register of the source, output mux, grant register
     - 600
     - latest arrival at the tile pin
   * - ``xbar_in_absent``, ``xbar_out_credit``, ``scan_in``
     - absent register, credit register or last segment flop of the column
     - 250
     - latest arrival at the tile pin
   * - ``xbar_out_*``, ``scan_out``
     - clamp (south row), input FIFO, port (scan)
     - 700
     - time from the tile pin to the top's register
   * - ``xbar_in_credit_*``
     - clamp (south row), credit counters of the tile's spine column
     - 350
     - time from the tile pin to the top's register
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``rst_n``
     - config decoder and reset registers in the middle of the spine
     - 500
     - latest arrival at the tile pin
   * - ``cfg_rvalid``, ``cfg_rdata``
     - read select in the config decoder
     - 700
     - time from the tile pin to the top's register

The placed top is checked against these shares with the tile's views. An
arrival at a tile input later than its budget, or an output path that needs
more than its budget, is a failed budget even where the top's slack is still
positive, because the tile was closed against the budget and not against the
view.

.. list-table:: Top shares after the second placement (SS, ideal clocks)
   :header-rows: 1

   * - tile ports
     - budget (ps)
     - measured (ps)
     - result
   * - ``phy_tx_ready``, at the pin
     - 675
     - 642
     - met
   * - ``xbar_in_credit_valid``, from the pin to the top's register
     - 350
     - 455
     - failed

The measured figure is that of the path with the least slack in each group
(``runs/top_second_place.rst``). The first placement failed four budgets,
each because a register at one end of the spine decided logic at the other
end in the same cycle. The RTL now gives each spine column its own absent and
isolation registers, registers the discard pulse beside the spine counters,
takes the returned credit into the counter of the tile's own column, and puts
the config decoder and power controller in the middle of the spine.

Open points
~~~~~~~~~~~

From the tile pin, the returned credit passes the clamp and repair buffers
(225 ps, the clamp standing in the column's south band up to 100 um from the
pin) and ten gates of the counter's next state (230 ps). Both are over the
260 ps that the budget allows for, and the fix is the same as for the grant
paths below: the counter's next value computed for both values of the
late inputs.

The grant of a column is known about 700 ps into the cycle. The input FIFO's
pop and the credit counters needed up to 340 ps for their next values,
against 190 ps left, until both were computed ahead for each value of the
grant (RTL freeze, below). The output register's clock gate took its enable from
the grant as well, and after the clock tree its gate was clocked early, so it
missed most (-373 ps). Since commit ``26beace`` every crossbar clock gate
takes an enable from register outputs, and the grant selects at the
registers' inputs (RTL freeze, below).

After the top's clock tree (``runs/top_layout.rst``) the grant paths missed
by 602 ps. An input's ownership registers stood in its own spine column and
fed the grant of every column, so a far column waited for about 450 ps of
buffered wire before its grant logic started, and the grant then drove the
select of 128 output register inputs. Since commit ``85ea7fe`` every column
keeps its own copy of last cycle's order, the grant ends in a register beside
the destination, and the word crosses the spine a cycle later from its
source's sent register (Data flow and pipeline). The global route overflowed
in the middle of the spine, where the eight head words cross to the outputs;
the eight words still cross there, now from the sent registers.

OpenROAD's setup repair runs at the top again. It had looked stuck because
it prints no line before its first phase ends, and each move on the grant
paths re-times their whole fan-out cone. It repairs the worst endpoint with
its passes bounded at 150 and then sizes every failing one. The repair on
the routed database stopped at its first change (RSZ-0074) or crashed in the
global router's callback, so neither level repairs after routing.

RTL freeze
----------

The RTL is frozen at commit ``7892045``. The tile's outline is fixed at
171.18 by 85.59 um and the top's at 744.012 by 280.800 um, with the tiles at
a pitch of 183.168 um and a spine of 85.86 um. The top's outline was declared
at 254.880 um with a spine of 59.94 um and grew after the freeze, because the
global route of the placed top overflowed along the whole spine
(``runs/fourth_pass.rst``). A later RTL change needs a reason from a report,
a review finding or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - state
   * - the crossbar's clock gates (input head, input body words, input
       entry, output data) enabled from register outputs: a word available,
       a frame able to end or start, any request for the output; the grant
       selects at the registers' inputs, and an output loads zero in a cycle
       without a select (its valid bit is low)
     - top after its tree at -373 ps on ``u_output_7.u_data_gate.u_icg/ENA``
       (``runs/top_second_place.rst``)
     - made; bench, coverage and mutants pass on it
   * - next values of the input FIFO and the credit counters computed for
       both values of the grant (and of the returned credit at a counter),
       the late signal selecting last in a kept ``late_select`` mux
     - placed top at -159 ps (``runs/top_second_place.rst``), and at -281 ps
       into an input FIFO's write pointer and -222 ps into a credit counter
       after the grant and sent registers came in
     - made; bench 14 of 14
   * - isolation registers held open while ``scan_mode`` is 1
     - review finding R24, from the scan shift simulation
     - made
   * - the allocator's check that both grant copies agree waits for the
       first reset (a check only, no logic)
     - the tile's gate-level simulation in sign-off, where the check fired
       from a random start
     - made
   * - each spine column keeps its own copy of last cycle's order; the grant
       is registered beside the destination, and the granted word crosses
       the spine in the next cycle from its source's sent register into the
       tile's inbound link register, which replaces the output register
     - top after its tree at -601.9 ps from an input's order register across
       the spine through a far column's grant and the select's fan-out
       (``runs/top_layout.rst``)
     - made; latency 18 cycles, bench 14 of 14
   * - the tile's configuration read in two register stages, each context
       group's word registered beside its group; read data three cycles
       after ``cfg_valid``
     - routed tile at -103.9 ps from the context select to the read data
       register (``runs/tile_second_pass.rst``)
     - made; bench 14 of 14
   * - each input's key comparators and their registers in a kept
       ``xbar_order_row``, placed in its column's grant band
     - global route of the placed top: 12,486 of 14,443 overflow between
       x = 300 and 450 um, where 4,120 flattened allocator cells had
       gathered (``runs/third_pass.rst``)
     - made; bench 14 of 14
   * - the tile's tx output register takes ``phy_tx_ready`` at its inputs;
       its clock gates open on any word to load
     - tile after its tree at -33.0 ps from ``phy_tx_ready`` into the
       output gates' enables, clocked 120 ps ahead of the registers
       (``runs/third_pass.rst``)
     - made; bench 14 of 14
   * - each spine column registers every input's next key in a kept
       ``xbar_key_copy``, and an input's order comparators read only these
       copies and the input's own head key; the input FIFO's head loads
       only from its body, so every word waits one cycle and a frame
       becomes the head a cycle after its key is registered; the FIFO stays
       at 5 words, latency 19 cycles
     - the seventh pass's routed top misses setup by up to 375.1 ps at SS
       on spine paths that one cycle does not hold, among them a tile's
       output through the clamp and the input stage's cut-through from
       ``link_data`` to ``next_key`` across the spine into another
       column's order comparator; at its global route the worst path ran
       from an input's read pointer into an order register of input 7
       (seventh pass's run record, sections Top and Top after routing)
     - made; 704 flops more at synthesis (672 key copies); pipeline model
       passes with the wait; bench 16 of 16 at 19 cycles, mutants 29 of 30
       and 17 of 20

   * - the input stage's checks and the allocator's key check wait for
       the first reset (checks only, no logic)
     - the tile's gate-level simulation in sign-off, where the input
       stage's header pointer check fired at the first edge in all 22
       runs, from registers that start at random under a reset that starts
       high
     - made; bench 16 of 16
   * - a window counts every present source as heard when it takes a
       receive table; it keeps the next two receive entries, so a skipped
       entry costs no refill cycle
     - the bring-up part of ``test=absence``: after power-up the north
       windows skipped the south sources until each first sent to them,
       lost listed frames, stopped the router on one schedule and took 20
       cycles a word
     - made; bench 12 of 12
   * - the config decoder serves its inputs round robin from the input
       after the one taken last
     - the fairness part of ``test=config``: a low port's back-to-back
       writes held a higher port's read and its frames
     - made; bench 12 of 12
   * - the tile's rx register keeps a word that moved at the first edge of
       the tile's reset and hands it on as slot 0 after the reset, unless the
       reset lasts a second edge; the south tiles take their reset from the
       input registers through a gate, as early as the north tiles
     - the pulses part of ``test=resets``: the word offered after a one-edge
       reset moved at the edge that cleared the rx register and was lost.
       Taking the reset pins to the tiles without a register instead missed
       setup by 242.5 ps at the top's placement (``abc29ee``)
     - made; bench 12 of 12
   * - an unpack context is in use until the last word of every frame
       released under it has left the unpack network
     - the second part of ``test=contexts``: a write taken after the commit
       changed the words of the old table's last frame
     - made; bench 12 of 12
   * - an output without a grant sends its destination a progress word with
       the key of one input's head frame, and a waiting window skips an
       entry whose source has shown a later key
     - the second part of ``test=credits``: a source that left out a tag
       stopped the router at W = 4; the messages model's
       ``messages_skip_no_progress`` deadlocks the same way
     - made; bench 12 of 12; 25 flops an output
   * - each isolation clamp bit an ``AND2x2_ASAP7_75t_L`` instance with the
       tile output on A, kept through synthesis and repair
     - the synthesized top mapped every clamp to an always-on inverter on
       the switched net ahead of a NOR2 (``make clamp-check``)
     - made; 1,208 clamp cells

Cell budget and window depth
----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - other cells
     - total
   * - rx register and staging queue
     - 650
     - 500
     - 1,150
   * - pack network (3 cells a switch)
     - 400
     - 2,600
     - 3,000
   * - frame builder with CRC-32
     - 300
     - 1,600
     - 1,900
   * - schedule registers and shadow tables
     - 4,300
     - 2,100
     - 6,400
   * - reorder window, W = 6
     - 6,200
     - 4,500
     - 10,700
   * - CRC check and header fill
     - 200
     - 1,300
     - 1,500
   * - unpack network
     - 400
     - 2,600
     - 3,000
   * - link and tx registers, response register, control
     - 750
     - 950
     - 1,700
   * - tile, synthesized
     - 13,200
     - 16,150
     - 29,350
   * - crossbar input FIFOs, 8 of 5 words
     - 5,200
     - 1,700
     - 6,900
   * - output muxes and registers
     - 1,100
     - 4,300
     - 5,400
   * - allocator, age matrix, credit counters
     - 350
     - 2,700
     - 3,050
   * - config decoder
     - 200
     - 800
     - 1,000
   * - clamps, power control, reset, clock mux
     - 40
     - 1,300
     - 1,340
   * - top, own cells, synthesized
     - 6,890
     - 10,800
     - 17,690

The window depth W (``vwr_pkg::WINDOW_WORDS``) is accepted from 4 to 10 and
was set from the cell counts at the first synthesis and first placement so
that the placed tile comes nearest 27,000 cells. Those counts were 44,834 and
45,116 at W = 6, and each step of W moves about 1,790 cells, so every depth
leaves the tile above 27,000 and W = 4 comes nearest. At W = 4 the placed tile
has 41,674 cells. The networks, the schedule registers' read multiplexer and
the window's read multiplexer account for most of the difference from the
budget above.
