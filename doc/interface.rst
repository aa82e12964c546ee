Jird-VWR interface
==================

Jird-VWR links eight emulator FPGAs. Each FPGA attaches to one PHY port and
sends, in every emulation cycle, the sampled values of its cross-partition
signals as 128-bit words. The router packs the words of each port into frames
for their destinations, switches the frames in a crossbar, releases them at
the destination in a fixed order, unpacks them and sends them to the
destination FPGA. Everything on this page is seen at the ports of ``vwr_top``
or, inside it, at the ports of a port tile (``vwr_tile``).

All logic runs on one clock (``clk``, 941 ps). Every reset is synchronous and
active low. Bit 0 is the least significant bit of every field.

Top-level ports
---------------

N runs from 0 to 7. Ports 0 to 3 form the north row and run from VDD. Ports 4
to 7 form the south row and run from the switched supply VDD_SW.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps
   * - ``scan_clk``
     - in
     - 1
     - scan shift clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - global reset, synchronous, active low
   * - ``pwr_south_iso``
     - in
     - 1
     - isolation request for the south row, active high
   * - ``pwr_south_rst_n``
     - in
     - 1
     - reset of the south row alone, synchronous, active low
   * - ``scan_mode``
     - in
     - 1
     - selects ``scan_clk`` for all registers
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - scan chains (chain 4t+k passes a spine segment, then chain k of tile t)
   * - ``phyN_rx_data``
     - in
     - 128
     - receive word from FPGA N
   * - ``phyN_rx_valid``, ``phyN_rx_ready``
     - in, out
     - 1
     - receive handshake
   * - ``phyN_tx_data``
     - out
     - 128
     - transmit word to FPGA N
   * - ``phyN_tx_valid``, ``phyN_tx_ready``
     - out, in
     - 1
     - transmit handshake

A word moves on a PHY port in a cycle in which valid and ready are both 1 at a
rising edge of ``clk``. ``phyN_rx_ready`` is a register output and may fall
while valid is 0 or 1. ``phyN_tx_valid`` stays 1, with the same data, until the
word moves. The FPGA may drop ``phyN_rx_valid``, or change the word, in any
cycle before the word has moved. Each port moves at most one word a cycle in each direction.

Port tile ports
---------------

The tile is one hardened layout placed eight times. It holds no port number of
its own: its sources and destinations are numbered by the crossbar.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``phy_rx_data``, ``phy_rx_valid``, ``phy_rx_ready``
     - in, in, out
     - 128, 1, 1
     - PHY receive
   * - ``phy_tx_data``, ``phy_tx_valid``, ``phy_tx_ready``
     - out, out, in
     - 128, 1, 1
     - PHY transmit
   * - ``xbar_out_data``, ``xbar_out_valid``, ``xbar_out_cfg``
     - out
     - 128, 1, 1
     - outbound link word, its valid bit and configuration marker
   * - ``xbar_out_credit``
     - in
     - 1
     - one outbound credit returned by the crossbar input FIFO
   * - ``xbar_in_data``, ``xbar_in_valid``
     - in
     - 128, 1
     - inbound link word, defined only while ``xbar_in_valid`` is 1. The
       word is not a register output: it crosses the spine from its source's
       sent register in the same cycle, or from the output's progress
       register, and the valid bit and source come from the output's grant
       and progress registers
   * - ``xbar_in_src``
     - in
     - 4
     - source of the inbound word: port 0 to 7, 8 for a configuration
       response, or 9 for a progress word (section Crossbar)
   * - ``xbar_in_absent``
     - in
     - 8
     - bit s is 1 while source s is absent
   * - ``xbar_in_credit_valid``, ``xbar_in_credit_src``
     - out
     - 1, 4
     - one credit returned for reorder queue s (0 to 7) or for the response
       register (8)
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 12, 32
     - configuration access from the config decoder
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - read data, three cycles after the read's ``cfg_valid``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan shift enable and 4 chains

All outputs of a tile come from registers, except ``scan_out`` before the
chains are stitched, when it is tied low.

Emulation cycles and the slot table
-----------------------------------

An FPGA sends each emulation cycle as a sequence of slots, one word a slot. The
port's slot table (32 entries) describes the slots of a cycle. A cycle is a
sequence of frames. A frame occupies a header slot, one to 30 data slots and a
CRC slot. Slot 0 of every cycle is a header slot. The header entry gives the
frame's destination and length, so the tile frames the stream by length: after
a header at slot p with length L, slots p+1 to p+L are data and slot p+L+1 is
the CRC slot. If the header entry has its ``last`` bit set, the slot after its
CRC slot is slot 0 of the next cycle. Otherwise it is the next header slot. A
cycle therefore holds at most 32 slots, and the entries of one cycle must fit
in the table.

.. list-table:: Slot-table entry (12 bits)
   :header-rows: 1

   * - bits
     - field
     - use
   * - 1:0
     - kind
     - 0 unused, 1 header, 2 data, 3 CRC
   * - 2
     - last
     - header: this frame ends the emulation cycle
   * - 5:3
     - destination
     - header: destination port
   * - 10:6
     - length
     - header: data words, 1 to 30
   * - 11
     - context
     - data: pack context 0 or 1

The kind of each entry must agree with the framing given by the header
lengths. The tile frames by length and uses kind only to find the pack
contexts in use and to recognise unused slots.

The FPGA writes the 16-bit cycle tag into bits 15:0 of each header slot. All
other bits of a header slot from the FPGA are ignored, except bit 127, which
marks a configuration packet. Data slots carry the cycle's signal values. The
content of a CRC slot from the FPGA is ignored.

A word that arrives at a header position whose entry is not a header (kind 0,
2 or 3), and that is not a configuration header, is dropped and counted in
``dropped_words``. The slot position stays where it is. After reset every entry
is unused, so only configuration packets pass until the tables are written.

Frames on the link
------------------

The tile replaces the header slot with the link header, passes each data word
through the pack network with the context of its slot, and replaces the CRC
slot with the CRC word. The crossbar and the destination see the same words.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - cycle tag, from the FPGA
   * - 20:16
     - slot number of the header in its emulation cycle
   * - 25:21
     - length in data words
   * - 28:26
     - destination port
   * - 35:32
     - source port (0 on the link, filled at the destination)
   * - 127
     - 0 (configuration marker)

All other bits are 0.

.. list-table:: CRC word
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - CRC-32 of the frame as sent on the link
   * - 35:32
     - source port (0 on the link, filled at the destination)
   * - 36
     - CRC error (0 on the link)
   * - 37
     - closed because the source became absent (0 on the link)

All other bits are 0. A closed frame's CRC word has bits 31:0 at 0. The CRC is the non-reflected CRC-32 with polynomial
0x04C11DB7, initial value 0xFFFFFFFF and no final inversion, computed over the
link header word and then each link data word, each word taken from bit 127
down to bit 0. When the tile's ``crc_inject`` bit is set, the tile inverts bit
0 of every CRC that it writes, configuration packets included. Bit 127 marks a
configuration header only at a header position.

Order key
---------

Every scheduled frame has the order key (cycle tag, slot number, source port).
Keys are compared field by field in that order. Cycle tags compare modulo
2\ :sup:`16`: tag a comes before tag b when (b - a) mod 65536 lies in 1 to
32767. Within one source the keys of successive frames rise, because slots
rise within a cycle and tags rise from cycle to cycle. Keys of different
sources differ in the source field, so no two frames in the router share a key.

The order of tags is total only over tags less than 32768 apart. The FPGAs
must keep the tags of frames in the router at one time within 16384 of each
other, which holds for sources that run the same emulation cycles. Outside
that range the allocator still grants at most one input an output in each
cycle. Keys whose tags lie exactly 32768 apart are ordered by the top bit of
their 21-bit difference of tag and slot. If tags spread further so that the
heads at an output are ordered in a circle, the output grants nothing in that
cycle and grants its lowest-numbered requester in the next.

Pack and unpack networks
------------------------

Each network is a 128-bit Benes network of 13 stages of 64 switches. Stage s
(0 to 12) pairs wires i and i + d(s), for every i whose bit log2(d(s)) is 0,
with d = 64, 32, 16, 8, 4, 2, 1, 2, 4, 8, 16, 32, 64. The switch for the m-th
such pair in increasing i is controlled by setting bit 64s + m of the context.
A setting of 1 exchanges the two wires, 0 passes them straight. Wire i of the
network input is bit i of the word. A context is 832 bits, held in 26 words of
32 bits, word k holding setting bits 32k + 31 to 32k.

The pack network uses the pack context of each data slot. The unpack network
uses the unpack context of the receive-table entry that releases the frame.
Header, CRC and configuration words pass both networks with every switch
straight.

Configuration packets
---------------------

A configuration packet occupies three slots: a header with bit 127 set, one
data word and a CRC slot. It may start at any header slot, and its slots do not
count in the slot table: the slot after its CRC slot is the same header slot
again. The tile fills the CRC slot with the CRC word, as for a frame, sends
the three words with ``xbar_out_cfg`` set, and the crossbar hands them to the
config decoder instead of an output.

.. list-table:: Configuration header (requests and responses)
   :header-rows: 1

   * - bits
     - field
   * - 127
     - 1 (configuration marker)
   * - 126
     - 1 read, 0 write
   * - 125
     - 1 in a response, 0 in a request
   * - 124
     - response: the target was absent and the read returned 0
   * - 123:120
     - target: tile 0 to 7, or 8 for the spine; in a response, the target of
       its read
   * - 111:100
     - word address; in a response, the word address of its read
   * - 31:0
     - response: read data

Bits 31:0 of the data word hold the write data. A write has no response. A
read returns one response word, which reaches tx of the requesting port between
two frames (never inside a frame). The decoder ignores the packet's CRC word.
It takes one packet at a time from the inputs and holds a read until its
response is delivered to the requesting port's response register. When it is
free, it takes the first present input whose head is a configuration word,
counting upward from the input after the one it took last and wrapping from 7
to 0. After reset the count starts at input 0. A packet at the head of an
input FIFO therefore waits for at most seven packets of other inputs, each
with its read's response. Writes to an absent tile are dropped. A read whose
target is absent when it is issued, or becomes absent while the read waits, is
answered with bit 124 set and data 0. A response is dropped if its requester
was absent at any time after its packet was taken, and a packet being taken
from an input that goes absent is abandoned. All bits of a response that are
not listed are 0.

Tile registers
--------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes,
and bits that a row does not list read 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000 to 0x019
     - pack context 0
     - rw
     - 26 words of switch settings
   * - 0x020 to 0x039
     - pack context 1
     - rw
     -
   * - 0x040 to 0x059
     - unpack context 0
     - rw
     -
   * - 0x060 to 0x079
     - unpack context 1
     - rw
     -
   * - 0x080 to 0x09F
     - slot table, shadow
     - rw
     - bits 11:0, entry 0 to 31
   * - 0x0A0 to 0x0BF
     - receive table, shadow
     - rw
     - bits 9:0, entry 0 to 31
   * - 0x0C0 to 0x0DF
     - slot table, active
     - r
     -
   * - 0x0E0 to 0x0FF
     - receive table, active
     - r
     -
   * - 0x100
     - control
     - rw
     - bit 0 ``crc_inject``
   * - 0x101
     - commit
     - rw
     - bits 15:0 commit tag; a write with bit 16 set arms both tables; read:
       bits 15:0 commit tag, bit 16 slot table pending, bit 17 receive table
       pending
   * - 0x102
     - window status
     - r
     - bits 15:0 expected tag, bit 16 synchronized
   * - 0x108
     - ``frames_sent``
     - r
     - scheduled frames sent to the crossbar
   * - 0x109
     - ``frames_released``
     - r
     - frames released to tx, closed ones included
   * - 0x10A
     - ``crc_errors``
     - r
     - released frames whose CRC did not match; a closed frame counts in
       ``closed_frames`` only
   * - 0x10B
     - ``refused_writes``
     - r
     - context writes refused
   * - 0x10C
     - ``stale_frames``
     - r
     - frames discarded because their key had passed
   * - 0x10D
     - ``missed_frames``
     - r
     - receive entries skipped (source absent or ahead)
   * - 0x10E
     - ``closed_frames``
     - r
     - frames closed because their source became absent
   * - 0x10F
     - ``dropped_words``
     - r
     - rx words dropped at unused slots

Counters are 16 bits wide, wrap, and are cleared by the tile's reset. The
contexts are not reset. The tables, the control and commit registers are
cleared by reset.

A write to a context that is in use is refused and counted in
``refused_writes``. A pack context is in use when an entry of the active slot
table has kind data and selects it. An unpack context is in use when any valid
entry of the active receive table selects it, including valid entries after
the first invalid one. It is also in use from the cycle after the window
selects a frame under it until the last word of that frame has reached the
output register of the unpack network. The header, the CRC word and the zeros
of a closed frame count as words of the frame. Counters count an event in the
cycle after it.

The spine (target 8) holds one 16-bit counter for each input at 0x000 to 0x007:
frames from that input discarded because their destination was absent. Each
frame counts once, one cycle after its first discarded word, since the pulse
is registered beside the counter. The counters of inputs 4 to 7
clear with the south row. Writes to the spine are ignored. Targets 9 to 15
drop writes and answer reads with 0 and bit 124 clear.

Commit
------

Table writes go to the shadow copies. A write to the commit register with bit
16 set arms both tables with the commit tag.

* The slot table is copied from its shadow at the first header slot 0 whose
  cycle tag equals the commit tag. That header and everything after it use the
  new table.
* The receive table is copied from its shadow when the reorder window moves
  its expected tag to the commit tag. The copy is made at the end of the cycle
  after the one in which the window selects or skips the last entry of the
  previous cycle, before the first frame of the commit tag is selected. Frames
  of the previous tag are therefore all released under the old table. A frame
  that is still on its way to tx when the table is copied keeps its unpack
  context unchanged, because a write to that context is refused until the
  frame's last word has reached the output register of the unpack network
  (section Tile registers).

A commit must be armed before any FPGA sends the commit tag, while the
expected tag of every window (window status) is still before it. A commit
armed while a window already expects the commit tag keeps that window's
receive table pending until the tag comes round again, while the slot table is
copied at the tag's header. A commit whose write reaches the tile in the
cycles around the slot-0 header of its tag either applies from that header or
waits for the tag to come round again, and each frame follows one table
whole. A configuration packet commits nothing, whatever its header slot
holds.

A commit tag that the stream never reaches leaves the tables pending. A write
to the commit register always replaces the tag. With bit 16 clear it leaves
the pending bits as they are. While the window is not synchronized, a pending
receive-table commit is taken at once and the window starts again at entry 0.

Crossbar
--------

The crossbar has one 5-word input FIFO for each port and one registered output
for each port. Every word waits in its input FIFO for one cycle before it can
be granted. Each output serves at most one word a cycle. It grants, among
the inputs whose head word is bound for it and that hold a credit for their
queue at the destination, the one whose frame has the smallest order key. A
configuration response (source 8) is granted before any frame word when it
holds its credit. Words of different frames may interleave on one output, and
each carries its source in ``xbar_in_src``.

A frame whose destination is absent when its header reaches the head of its
input FIFO is discarded word by word at one word a cycle, to its end, without
taking credit, and counted. A frame whose destination becomes absent while it
is being sent is discarded from then to its end.

An output that grants nothing in a cycle may send a progress word in the next
cycle, on the same path as a granted word and with source 9. The word carries
the order key of the head frame of one input, as it stood in the cycle without
a grant, and that input's port.

.. list-table:: Progress word
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - cycle tag of the input's head frame
   * - 20:16
     - slot number of the input's head frame
   * - 34:32
     - the input's port

All other bits are 0. Each output keeps a pointer of its own, which moves to
the next input, from 7 back to 0, once in every cycle in which the output
grants nothing. The output sends a progress word for the input that the
pointer then names if that input is present and its head word is a header,
data or CRC word of a frame. It sends nothing in that cycle for an empty FIFO,
a configuration packet, or a discarded frame from its second discarded word
on. A progress word takes no credit and changes no counter. It leaves after
every word that the output granted before it. Since the keys of one source
rise, every frame of that source that reaches the output after it has a key no
smaller than the word's.

Credits
-------

Outbound: each tile starts with 5 credits for its crossbar input FIFO. It spends
one for every word that it sends and gets one back in each cycle in which
``xbar_out_credit`` is 1. The crossbar returns a credit in the cycle after the
word leaves the FIFO.

Inbound: the crossbar holds a counter for each pair of output and source,
starting at W (the reorder window's words per queue), and one for each output's
response register, starting at 1. A grant spends one. The tile returns one
credit in each cycle in which ``xbar_in_credit_valid`` is 1, for the queue that
``xbar_in_credit_src`` names. The credit leaves the tile in the cycle in which
the word is released, with no register on the tile side, and the counter in the
tile's spine column takes it at the end of that cycle. The allocator reads the
counters alone, so a returned credit can be granted in the next cycle and no
returned credit crosses the spine in the cycle in which it arrives.

.. list-table:: Reorder credit loop, one source at full rate
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - grant; the grant register beside the destination and the source's
       sent register take the grant and the word
   * - 1
     - the word crosses the spine from the sent register through the output
       mux into the inbound link register of the destination tile
   * - 2
     - the word is written into its reorder queue
   * - 3
     - the word is released; its credit leaves the tile and the crossbar's
       counter takes it at the end of the cycle
   * - 4
     - the allocator sees the credit in the counter and can grant again on it

Four cycles pass from a grant to the grant that reuses its credit, so any W
of 4 or more carries one source at full rate.

.. list-table:: Outbound credit loop
   :header-rows: 1

   * - cycle
     - event
   * - 0
     - the tile spends a credit; the word enters its outbound link register
   * - 1
     - the word is written into the crossbar input FIFO
   * - 2
     - the word waits in the FIFO and moves to its head
   * - 3
     - the word is granted and leaves the FIFO; the credit is registered
   * - 4
     - ``xbar_out_credit`` is 1; the tile decides to send on it
   * - 5
     - the tile sends the next word on that credit

Five cycles pass, so the 5 words of the FIFO carry one source at full rate
with no credit to spare.

Reorder window
--------------

Each tile's window holds one queue of W words for each source. W is 6 unless
the plan says otherwise. Words arriving from source s go to queue s, in
order. The response word (source 8) goes to the one-word response register.

The receive table lists the frames that the port expects in one emulation
cycle, in ascending key order: by slot, then by source. The list ends at the
first invalid entry or after entry 31. A receive table whose entry 0 is
invalid releases nothing and leaves the window not synchronized, so the next
commit is taken at once.

.. list-table:: Receive-table entry (10 bits)
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 3:1
     - source port
   * - 8:4
     - slot number of the frame's header
   * - 9
     - unpack context

The window keeps an expected tag T and an entry pointer e. For entry e, with
source s and slot p, it looks at the head of queue s:

* source s gone, that is absent, or returned and not yet heard at this window
  (section Switched domain): the entry is skipped and counted in
  ``missed_frames``;
* queue s empty: the window waits;
* head key equal to (T, p, s): the frame is released, one word a cycle;
* head key smaller: the frame has passed; it is discarded to its end at one
  word a cycle, its credits are returned, it is counted in ``stale_frames``,
  and the window looks again;
* head key larger: the expected frame will never come; the entry is skipped
  and counted in ``missed_frames``.

While the window waits at entry (T, p, s), it also discards the head frame of
any other queue whose key is smaller than (T, p, s), one word a cycle with its
credits returned, and counts it in ``stale_frames``. Such a frame can never be
released, and left at the head of a full queue it would stop later frames of
its source at the crossbar input, which another window may be waiting for.

A progress word (section Crossbar) can also show that an awaited frame will
never come. It goes to no queue, to no response register and to no counter.
The window keeps the latest progress word while it is synchronized, and drops
it while its source is absent or once its tag comes before T. While the window
waits at entry (T, p, s) with queue s empty, a kept progress word of source s
whose tag and slot come after (T, p) makes the window skip the entry and count
it in ``missed_frames``, as a larger head key does. A kept word with tag T
and slot p means that the frame is still on its way, and the window waits.

After the last entry, T rises by one (modulo 65536) and e returns to 0.

The table is gone while every source that it lists, up to its first invalid
entry, is gone. A pass that skips its last entry while the table is gone
leaves T as it is and the window not synchronized, and e returns to 0. A
window that is not synchronized waits at entry 0 while the table is gone,
skipping nothing and counting nothing. Once a listed source is back, it walks
the table as any window that is not synchronized does, and takes T from the
first frame that it releases. The window therefore keeps the tag at which
its sources left, and the commit rule of the section Commit can still be met.

Frames of successive entries are released back to back when each header is at
the head of its queue by the cycle after the last word of the frame before it.
At an entry, the window takes one cycle to skip it when its source is absent,
and two cycles, from the first cycle in which it compares the entry's head or
kept progress word, to skip it on a head key or a progress word or to start
discarding a passed frame. While it scans the other queues, that comparison
waits until the scan's current step ends.

After reset the window is not synchronized. It walks the entries in the same
way with three differences. A head header whose slot equals the entry's slot
is released whatever its tag, T is set to that tag, and the window is
synchronized from then on. A head header with another slot is discarded as
stale. Neither a head key nor a progress word skips an entry, and the other
queues are not scanned. A window that is not synchronized therefore handles
the following input as shown.

.. list-table::
   :header-rows: 1

   * - input before synchronization
     - outcome
   * - an entry whose frame never comes
     - the window stays at the entry and discards every frame of its source
       with another slot, until a header with the entry's slot arrives, the
       source counts as absent or a receive table is taken
   * - a frame that no entry lists
     - the frame stays at the head of its queue until the window reaches an
       entry of its source, where it is discarded as stale, and stays for good
       if no entry names its source
   * - heads of other queues whose keys have passed
     - they stay at the heads of their queues until the window reaches an
       entry of their source

While the window stays at one entry, the queues of the other sources fill and
those sources stop at the crossbar, so any of this input can stop the router.
The in-step start described in the section Switched domain sends none of it.

Released words go through the CRC check, which fills the source into the
header and CRC words and sets the error bit of the CRC word when the
recomputed CRC differs, and through the unpack network to tx. A configuration
response waits in the response register and goes to tx in a cycle in which no
frame is open at the window.

Switched domain
---------------

.. list-table:: Power sequence
   :header-rows: 1

   * - step
     - power off
     - power on
   * - 1
     - ``pwr_south_iso`` rises
     - VDD_SW returns
   * - 2
     - ``pwr_south_rst_n`` falls
     - ``pwr_south_rst_n`` rises
   * - 3
     - VDD_SW is switched off
     - ``pwr_south_iso`` falls

Both inputs are registered in the always-on power controller. Each spine
column holds two copies of the isolation register, reset to 1 by ``rst_n``:
one drives the crossbar-side clamps of its column, the other the PHY-side
clamps in the south channel. Every output of tiles 4 to 7 passes its own AND
clamp cell, which it enters at the gate that isolation closes, and reads 0
while isolation is 1. While ``scan_mode`` is 1, both copies load
0 at every clock, whatever ``rst_n`` and ``pwr_south_iso`` hold, so that the
south tiles' scan chains pass their clamps; the south row must then be
powered.

The south row is held in reset while ``rst_n``, ``pwr_south_rst_n`` or
isolation asks for it, so its reset ends only after the clamps have opened,
whatever the order of the two inputs. The south row is absent while it is held
in reset, and for one cycle after. The crossbar input FIFOs of ports 4 to 7,
and the credit counters of outputs 4 to 7, are reset with the south row, one
cycle after its tiles. The absent flag is set in the first cycle of that
crossbar reset and cleared one cycle after it ends. A word that an output
grants from a south input in the last cycle before the input's FIFO is
emptied reaches the inbound link register one cycle later, so every window
still sees the flag with that word and ignores it, however short the reset.
``xbar_in_absent`` bits 4 to 7 are 1 while the south row is absent, and bits 0
to 3 are always 0. Each spine column has its own register of the absent flag,
which its tiles, input FIFOs, credit counters and grant copy read.

While source s is absent:

* every window skips the entries of source s, empties queue s and ignores
  words from source s;
* a frame from source s that a window is releasing is closed: its missing words
  are sent as zeros up to the header's length, and its CRC word has the
  closed and error bits set;
* the crossbar holds every counter for source s at W and ignores credits
  returned for it.

The south reset ends one cycle after all eight isolation copies read 0. When
isolation rises first, the clamps close one cycle before the south reset
starts.

After the absent flag of source s clears, a window skips each entry of source
s whose queue is empty and counts it in ``missed_frames``, as for an absent
source. It stops when a word of source s is written into queue s, or when the
window takes a receive table (section Commit) after the flag has cleared,
whichever comes first. A window that leaves reset after the flag has cleared
skips no source in this way. Frames whose key has already passed are discarded as stale. The FPGA of a
rejoining port restarts at slot 0 of a cycle of its choice, with a tag within
the range given in the section Order key.

The rejoin is made in step. While the south row is away the north ports run a
schedule that lists no south source. All tiles then commit their tables at one
common tag, and every source starts that tag at slot 0. Each window takes its
new table after the flags have cleared, so from that tag on it waits for the
frames of every source that the table lists. When the south row is reset
alone in mid-traffic and the tables stay in place, each window skips the
returning sources until they send to it, and the router keeps running. A
window whose table lists only south sources stops T, once its table is gone,
at the tag of the pass in which they left, and waits at entry 0 (section
Reorder window). Tables may then be written and committed in the south tiles
at a tag after every tag sent before the reset, and the south FPGAs restart
at slot 0 of that tag. Such a window then takes that tag from the first frame
that it releases and releases the frames of the returning sources from then
on; a frame whose entry the window has already skipped because its source
was not yet heard is discarded as stale, as at any rejoin. A
source that rejoins several cycles ahead of the windows, or frames sent to a
south tile whose tables are not yet written, can stop the router, which must
then be reset.

Resets
------

``rst_n`` resets the whole block. ``pwr_south_rst_n`` resets tiles 4 to 7 and
the crossbar state of ports 4 to 7 alone. A reset empties every queue and FIFO
it covers, clears framing, credits, counters and tables, and leaves the
contexts and data registers unchanged. The window of a tile that leaves reset
is not synchronized.

Every tile takes its reset from the input registers of the power controller,
so each reset reaches all eight tiles at the same edge. In a tile,
``phy_rx_ready``, ``phy_tx_valid``, ``xbar_out_valid`` and
``xbar_in_credit_valid`` are 0 from the first clock edge that samples its
``rst_n`` low until the end of the first cycle after ``rst_n`` returns high.
A word that moves at rx at the first of those edges is kept in the rx
register and taken as slot 0 of a new cycle once the reset ends, unless the
next edge samples ``rst_n`` low as well, which discards it.

At the top level, edge a is the first rising edge of ``clk`` at which the reset
input is sampled active and edge b the last. For a power cycle of the south
row, edge a is the first edge that samples ``pwr_south_iso`` high and edge b
the last edge that samples the later of the two released inputs active.
Every port that the reset covers refuses transfers, with ``phyN_rx_ready`` and
``phyN_tx_valid`` at 0, at edges a + 2 to b + 3. A word that moves at edge a,
or at edge a + 1 while the reset input is still sampled active there, is
discarded. A word offered in the first cycle after edge b counts as slot 0 of
a new cycle and is taken at the edge that the table gives.

.. list-table::
   :header-rows: 1

   * - reset
     - ports
     - first word taken at edge
   * - ``rst_n``, one edge (a = b)
     - all
     - b + 1
   * - ``rst_n``, two edges or more
     - all
     - b + 4
   * - ``pwr_south_rst_n`` alone, one edge
     - 4 to 7
     - b + 1
   * - ``pwr_south_rst_n`` alone, two edges or more
     - 4 to 7
     - b + 4
   * - power cycle, either input released last
     - 4 to 7
     - b + 4

Latency
-------

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - rx register at the PHY pins
     - 1
   * - ingress staging queue
     - 1
   * - pack network
     - 3
   * - frame builder
     - 2
   * - outbound link register
     - 1
   * - crossbar input FIFO
     - 2
   * - allocation into the grant and sent registers
     - 1
   * - output mux across the spine, inbound link register
     - 1
   * - reorder window
     - 2
   * - CRC check and header fill
     - 1
   * - unpack network
     - 3
   * - tx register at the PHY pins
     - 1

A word reaches tx 19 cycles after it is accepted at rx in an idle router,
within the limit of 24. Latency counts from the edge at which the word moves
at rx to the edge at which it moves at tx, with ``phyN_tx_ready`` held at 1. Words that stream at full rate without contention
take the same 19 cycles each. Full rate holds from the first frame that a
synchronized window releases, for as long as each frame that the window waits
for has its header at the head of its queue by the cycle after the last word
of the frame before it (section Reorder window). Sources that start in step
(section Switched domain) and keep their rates meet this. A source whose
frames reach a window later holds that window, the queues of the other
sources fill within W words, and their credits then stop them at the
crossbar until the late frame arrives.
