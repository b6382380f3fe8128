.. ============================================================================
.. specification.rst  psprx block specification
.. ============================================================================

==========================
psprx block specification
==========================

1 Design
========

``psprx`` is one of the eight PSP receive engines of the SmartNIC, built as a flat, L-shaped
ASAP7 hard macro. It takes PSP packets from the parser on a 128-bit AXI4-Stream, derives each
packet's AES-128 key from a 256-bit master key by AES-CMAC, checks the AES-GCM tag and the
virtualization cookie, and sends the decrypted payload to the host pipeline on a second 128-bit
AXI4-Stream. The clock is 1.1 GHz (909 ps) at SS, 0.63 V, 100 C, in one domain. What is seen at
the ports is specified in the interface document (psprx interface).

The function follows FIPS 197 (AES), NIST SP 800-38B (CMAC), NIST SP 800-108 (counter-mode key
derivation), NIST SP 800-38D (GCM) and the PSP Architecture Specification. The Python model in
``model/psprx_model.py`` implements this specification bit for bit and is the reference of the
testbench.

2 Rates
=======

Each engine carries 25 Gb/s plus 10% for authenticated headers and gaps. The targets derived from
that are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Clock
     - 909 ps at SS, 0.63 V, 100 C
   * - Decrypt rate
     - 12.8 bits a cycle for each round unit, up to one 128-bit payload block every 5 cycles
       (25.6 bits a cycle)
   * - Packet rate
     - one packet every 72 cycles
   * - Key, hash key and tag mask ready
     - within 72 cycles of the accepted beat that carries the SPI

3 Units and pipeline
====================

3.1 Units
---------

The units are listed in the following table. Each sits in its own file under ``rtl/``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``psprx_header``
     - Parses the PSP header, checks the packet, looks up the cookie, places the packet in a bank,
       realigns the ciphertext into it and decodes configuration packets
   * - ``psprx_key``
     - One AES round per cycle with AES-256 and AES-128 key expansion on the fly. Derives K, the
       hash key H and the tag mask, and the CMAC subkey K1 when a master key is written
   * - ``psprx_round_unit``
     - AES-128 counter mode, one round per cycle, ``ROUND_UNITS`` copies
   * - ``psprx_ghash``
     - GHASH, 32 bits of the running block per cycle
   * - ``psprx_buffer``
     - Packet slots and pool, bank placement and port grant, hash pass, tag and cookie decision,
       keystream order and decrypt pass
   * - ``psprx_egress``
     - Repacks the payload into beats, adds configuration responses, skid buffer
   * - ``psprx_config``
     - Master keys, K1, cookie valid bits and drop counters
   * - ``psprx_sram_bank``, ``psprx_sram_cookie``
     - Wrappers of the SRAM macros, with the read data registered
   * - ``psprx_clock_gate``, ``psprx_reset_sync``
     - Wrappers of the integrated clock gate cell and the reset synchronizer

``ROUND_UNITS`` in ``rtl/psprx_pkg.sv`` sets the number of round units (1 to 3). It is 1, the
value whose synthesized cell count comes nearest the planned 50,000 cells (50,788 cells, against
55,465 at 2 and 60,576 at 3). One engine then decrypts one payload block every 10 cycles, and the
NIC carries sixteen engines in place of eight.

3.2 Packet flow
---------------

The header unit accepts one beat per cycle. A data packet's first beat is accepted only when the
next packet slot and the next pool entry are free and the key unit is idle, and the packet takes
the slot and the entry with that beat (section 3.3). The key unit starts in the cycle after the
first beat is accepted. It runs 14 AES-256 rounds for K, then 10 AES-128 rounds for H and 10 for
the mask, so the three are ready well inside the bound of 72 cycles. Its result carries the slot
number, and a concurrent assertion in the key unit (``key_bound``) checks the bound in every
simulation.

A packet is short when ``tlast`` comes within its first four beats (L ≤ 64 bytes), so that its
AAD and ciphertext take at most four bank words. The header decides at the last beat or at beat
3, whichever comes first, and asks for a bank in the next cycle (section 3.4). Beats 1 to 3 are
accepted before the decision. Beat 4 of a longer packet waits until the packet has its bank and
its first words are being written.

The header writes the AAD from the packet's start word, with its last word zero-padded, and then
the ciphertext, rotated by 32-bit lanes so that every ciphertext block starts a bank word. The
words of beats 1 to 3 are written from registers once the packet is placed: word 0 from the
header fields, word 1 from beat 1, and the word of beat 3 from beats 1 and 2. From beat 4 on,
writes lag the stream by up to two beats so that the ICV, whose position is known only at
``tlast``, goes into the pool and never into the bank. A short packet also writes its last word
from registers. The AAD words plus the ciphertext words never exceed ⌈(L−16)/16⌉+1, which is at
most 256 for a legal packet and at most 4 for a short one. The cookie table is read with the VF
of the first beat and compared with the VC of the second.

The hash pass takes the packets in arrival order once they are written and keyed. It feeds the
AAD blocks, the ciphertext blocks and the length block to GHASH, 4 cycles a block, compares the
tag with the ICV and gives the pool entry back. The decrypt pass, also in arrival order, sends
the clear AAD bytes after the VC, then the ciphertext XOR the keystream, to the egress unit. A
slot is freed once its packet has left or has been dropped.

3.3 Packet slots and pool
-------------------------

The eight packet slots are used as a ring in arrival order. A slot holds what a packet needs
until it leaves, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Field
     - Bits
     - Loaded
   * - SPI and IV
     - 96
     - At the end of the packet
   * - VF and NH
     - 16
     - At the end of the packet
   * - CO and ciphertext length
     - 18
     - At the end of the packet
   * - Malformed, master key loaded, cookie match
     - 3
     - At the end of the packet
   * - Packet key K
     - 128
     - When the key unit finishes
   * - Bank and start word (in units of four words)
     - 8
     - At placement
   * - Pool entry
     - 1
     - At the first beat
   * - State, key in, keystream scheduled, placed, tag result, drop reason
     - 8
     - As the packet moves on

The word counts of the passes are derived from CO and the ciphertext length where they are used,
and are not stored. The hash key H, the tag mask and the ICV (384 bits) are needed only until the
hash pass decides, so they sit in a pool of two entries instead. An entry is taken with the slot
at the first beat, so the key unit can always store its result and the key bound is unchanged.
It is given back when the hash pass decides, which happens in arrival order, so the pool is a
ring as well. The slots and the pool hold 2,992 flip-flops, against 2,692 in the four bank
contexts of the frozen design.

The hash pass takes one packet at a time. One entry serves the packet being hashed, and the
other lets the packet behind it be written and keyed meanwhile. An entry is held for
4 (A + C + 1) + 45 cycles in steady traffic (section 3.7), 61 cycles for a 41-byte packet, while
packets start every 38 cycles. At one round unit two entries cost no rate, because the decrypt
pass is slower. At two or three round units packets with A + C + 1 from 8 to 10 wait for an
entry, and a third entry would take CO = 2 packets of 5, 6 and 7 ciphertext blocks from 38.5,
40.5 and 42.5 cycles a packet to 38, 38 and 41 (run b01).
Behind a 4,096-byte packet an entry is held for about 1,300 cycles while that packet is written
and hashed, and the short packets behind it wait for the entry, but they are written and hashed
long before the decrypt pass ahead of them ends.

3.4 Bank placement
------------------

Packets are placed in banks by the rules in the following table. The free bank taken is the one
with the lowest number.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Packet and banks
     - Placement
   * - Short, open short bank
     - At the open bank's fill pointer, which then moves on by four words
   * - Short, no open short bank
     - At word 0 of a free bank, which becomes the open short bank
   * - Longer than four beats
     - At word 0 of a free bank, which it holds alone
   * - No bank that fits
     - The header holds the beats it has, with ``s_axis_tready`` low, until one is freed

A short packet takes four words whatever its length, so the open short bank takes 64 short
packets. It is closed when its last four words are taken, and also when no live packet is
placed in it, that is, once its last packet has left or been dropped while no packet is being
written into it. A bank is free when no live packet is placed in it and it is not the open short
bank. A dropped packet frees its slot as one that leaves does, so a dropped short packet in a
shared bank gives the bank back once the other packets in it are gone. The wait for a bank always
ends, because every packet that holds a bank is older than the one that waits, and the decrypt
pass frees them in order.

3.5 Bank port
-------------

Each bank has one port. In the open short bank the header's write, the decrypt pass's read and
the hash pass's read can fall in one cycle, and the port is granted in fixed order: the header's
write, then the decrypt read, then the hash read. A refused read stays at issue in its own pass
and asks again in the next cycle. Each pass has its own read pipeline, and a read enters it only
when granted, so no pass ever takes another's word from a bank's read register. The header's
write is never refused, because beats arrive at up to one a cycle. The hash pass needs one word
every 4 cycles and the decrypt pass one every 10, and a short packet writes at most four words,
so both passes absorb the wait.

The requests and grants are visible in ``psprx_buffer`` under the names listed in the following
table. Each is four bits wide, one bit for each bank, and is asserted in the cycle of the request
or grant.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Signal
     - Asserted for bank b
   * - ``bank_write_request``
     - The header writes a word into bank b
   * - ``bank_decrypt_request``
     - The decrypt pass asks to read bank b
   * - ``bank_hash_request``
     - The hash pass asks to read bank b
   * - ``bank_write_grant``
     - Equal to ``bank_write_request``
   * - ``bank_decrypt_grant``
     - ``bank_decrypt_request`` without ``bank_write_request``
   * - ``bank_hash_grant``
     - ``bank_hash_request`` with neither of the other two requests

The port is checked by the concurrent assertions in ``psprx_buffer`` listed in the following
table. The pins are those of the macro inside the bank's wrapper. A pass loads a bank word when it
pushes one into its item queue, and the hash pass's length blocks and the decrypt pass's items for
dropped packets are not loads. A granted read reaches its pass two cycles after the grant, one
cycle in the macro and one in the wrapper's read register (section 4).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Assertion
     - Checked in every cycle out of reset
   * - ``bank_address``
     - For each bank, the macro's address equals ``wr_addr`` with the write grant and the pass's
       read address with a read grant
   * - ``bank_enable``
     - For each bank, the macro's ``ce_in`` is high exactly when one access is granted
   * - ``bank_write``
     - For each bank, the macro's ``we_in`` is high exactly with the write grant
   * - ``hash_return``
     - For each bank, two cycles after a hash grant the hash pass loads the word that the
       bank's macro returned for it
   * - ``decrypt_return``
     - For each bank, two cycles after a decrypt grant the decrypt pass loads the word that the
       bank's macro returned for it
   * - ``hash_load_granted``
     - The hash pass loads a bank word only two cycles after a hash grant
   * - ``decrypt_load_granted``
     - The decrypt pass loads a bank word only two cycles after a decrypt grant

The assertions are compiled into every simulation of the RTL and evaluated in every Verilator run,
the sign-off testbench included. Icarus Verilog, which runs the four-state reset test, does not
evaluate concurrent assertions. ``tests/bank_port.py`` shows each assertion failing on a copy of
the RTL with a fault that it covers.

3.6 Keystream
-------------

Each round unit produces one keystream block every 10 cycles (12.8 bits a cycle), with the
initial AddRoundKey folded into the first round. One block counter g runs on across packets, and
block g goes to unit g mod ``ROUND_UNITS``, so the units share every packet evenly whatever its
length. Keystream block i of a packet (i ≥ 1) is AES-128(K, SPI ‖ IV ‖ i+1). The units generate
keystream ahead of the tag decision into a two-block buffer each, because the keystream does not
depend on it. The decrypt pass discards the keystream of a dropped packet.

3.7 Cycle budgets
-----------------

The hash pass of a packet runs during the decrypt pass of the one ahead. With N = 10 /
min(``ROUND_UNITS``, 2) cycles a keystream block, the decrypt rate holds while

   4 (A + C + 1) + R ≤ N E

with A the AAD blocks, C the ciphertext blocks, E the egress payload blocks and R ≤ 3 the cycles
that the hash pass needs to restart. With CO = 2 the decrypt rate holds from 4 ciphertext blocks
up at one round unit, and from 15 at two. Shorter packets are bound instead by the key unit's 38
cycles a packet at one round unit. At two or three round units they are bound by the slowest of
the key unit, the hash pass and the pool of section 3.3. A pool entry is held from the packet's
first beat until its hash pass decides, which takes 4 (A + C + 1) + 45 cycles in steady traffic,
so the two entries allow one packet in (4 (A + C + 1) + 45) / 2 cycles. A packet at two or
three round units therefore takes at most

   max(38, 4 (A + C + 1) + R, (4 (A + C + 1) + 45) / 2)

cycles while the decrypt rate does not bind. The pool term is the largest when A + C + 1 is 8 or
9, so CO = 2 packets of 5 and 6 ciphertext blocks take 38.5 and 40.5 cycles a packet (run b01).
At one round unit the decrypt pass is the slower for these sizes, and the pool never binds.

The key unit also bounds the packet rate, well inside the 72 cycles of the target. Placement adds
cycles in the header that this hides. A longer packet's beat 4 comes at least five cycles after
beat 3, and a short packet is handed to the buffer four cycles later than it would be if its
words were written from the stream.

3.8 Rates with mixed sizes
--------------------------

Packets leave in arrival order, so the packets between two large ones hold their banks until the
first large one has left. The next large packet is written and hashed while the first is
decrypted only if it finds a free bank, which needs the packets between the two to hold at most
two banks. A packet of more than four beats holds a bank of its own, and the short packets of a
gap count together as one holder, because they share the open short bank. The block and packet
rates therefore hold while at most two holders come between large packets: up to six short
packets (the slots hold both large packets and six between them), or up to two longer packets,
or one longer packet with any number of short ones up to the slots. A gap with three holders,
such as one 41-byte and two 65-byte packets behind a 4,096-byte one, makes the next large packet
wait for the first to leave, and is a stated limit.

The testbench measures the cases in the following table, at one round unit, in cycles per
egress payload block. The bound is that of the block and packet rates together.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Traffic, repeated
     - Figure
     - Bound
     - Measured
   * - One 4,096-byte and three 41-byte packets
     - ``mixed_block_cycles``
     - 10.72
     - 10.00
   * - One 4,096-byte packet and six short ones (41 and 64 bytes in turn)
     - ``six_short_block_cycles``
     - 11.30
     - 10.00
   * - One 4,096-byte, one 41-byte and two 65-byte packets
     - ``three_bank_block_cycles``
     - 10.64 (stated limit)
     - 14.71

4 Memories
==========

All five SRAMs are the ASAP7 platform's FakeRAM views, each behind a wrapper. Their Liberty is
typical only, so timing derates them by 10% at every corner and in both modes, and every figure
that rests on them is an estimate. The derate covers the clock-to-output delay and the setup and
hold times of every input, which the view gives as 50 ps and timing takes as 55 ps.

.. list-table::
   :header-rows: 1
   :widths: 25 20 10 25 20

   * - Use
     - Macro
     - Count
     - Size (µm)
     - Power for IR
   * - Packet banks
     - ``fakeram_256x128``
     - 4
     - 16.72 × 84.0
     - 5 mW each
   * - Cookie table
     - ``fakeram_256x64``
     - 1
     - 16.72 × 42.0
     - 2 mW

A packet of more than four beats takes a bank to itself from word 0, and short packets share
the open short bank in regions of four words (section 3.4). Each macro is single port. Its read
data is undefined after a cycle without ``ce_in``, so it is registered in the wrapper only in the
cycle after a read, which gives a read latency of two cycles. The platform's behavioural model
ORs each write into the old word. Every simulation of the project binds an overwrite model of
each macro under the macro's name (``tb/models/``).

5 Clocks, reset and modes
=========================

There is one clock, ``clk``. The modes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - Period
     - ``scan_en``
     - Use
   * - ``func``
     - 909 ps
     - 0
     - Functional operation
   * - ``shift``
     - 10 ns
     - 1
     - Scan shift through 8 chains

Uncertainty is 27 ps for setup and 8 ps for hold in both modes, with 5% OCV derates early and
late on cells and nets.

``rst_n`` is asserted asynchronously and released through ``psprx_reset_sync``, two flip-flops
with an asynchronous clear. Every other control flip-flop resets synchronously from the
synchronizer's output, so that each maps to an ASAP7 scan flop. Data registers have no reset.
``s_axis_tready`` and ``m_axis_tvalid`` are their registers ANDed with the synchronizer output,
so they fall with ``rst_n`` and no beat transfers after reset is asserted.

The minimum reset is 2 rising edges of ``clk`` with ``rst_n`` low. One edge with the
synchronizer output low resets every control flip-flop, the clock gates' enables being forced on
while it is low. The second edge covers the gate latch, which opens in the low phase before that
edge. The first ingress beat can transfer at the fourth rising edge after release (psprx
interface, section 6).

Clock gates are ``psprx_clock_gate`` instances of the ICG cell, with the test enable tied to
``scan_en``. They gate each packet slot and pool entry, the master keys, the round units and
GHASH when idle. Scan uses 8 balanced chains, stitched by placement, from ``scan_in`` on the west
edge to ``scan_out`` on the south edge. The reset synchronizer stays out of the chains.

The clock tree is built from a BUFx16f root with BUFx12f LVT buffers, with clock wires estimated
on M5. Where three or more leaf buffers on one tree net clock their registers more than 10 ps
after the mean, they move to a new buffer at their centre fed from the net above. Each SRAM
clock pin is taken off the tree before it is built and hung on its own buffer, on the ungated
tree net that clocks it about 30 ps at SS ahead of the registers driving its inputs, which covers
most of its hold at FF. Registers on port paths must lie within 45.5 ps (5% of the period) of
the mean arrival at each corner. Tree nets that drive no register directly (trunks) are routed
with double spacing at the minimum width, since ASAP7 forbids wires of twice the minimum width on
M4 to M7.

6 Timing budgets
================

Each register-to-register path has 909 ps less 27 ps of uncertainty, clock-to-Q, setup, the scan
multiplexer and 5% OCV, which leaves about 700 ps of logic and wire at SS. An AES round with its
S-box, MixColumns, AddRoundKey and input multiplexer, and the GHASH loop, take about 20 gate
levels, so they close only in LVT or faster cells. Ingress inputs arrive 410 ps after the clock,
so each is registered next to its pin. ``s_axis_tvalid``, ``s_axis_tlast`` and
``s_axis_tuser[8]`` also feed the ready logic, which sets the ``s_axis_tready`` register and the
packet state in the same cycle. Sign-off times these paths with the same 410 ps input delay.
Egress outputs are due 455 ps before the next edge, so every egress output comes from a register
near the south edge, ``m_axis_tvalid`` through an AND with the reset synchronizer's output. Port
budgets count from the mean clock arrival at the registers.

Hold must be met at FF with at least 5 ps of slack on the block's extracted parasitics, in both
modes and at both levels. Flat timing of a parent with a block's netlist and SPEF has read the
block's own hold paths 4 to 6 ps worse than the block alone on other ASAP7 blocks of this size
(the sign-off command's notes on closing, ASAP7 at 20,000 cells and more). The 5 ps covers the
middle of that range, and the SDC's 8 ps of hold uncertainty covers the rest. The route stage repairs hold to 10 ps on the final
global routes, and the hold stage after detailed routing repairs what extraction takes back,
by Vt swaps to 8 ps and by delay buffers only where a path stays below 5 ps.

Setup at SS is met with at least 10 ps of slack on the extracted parasitics, so that the
parent's own extraction and flat timing do not take the block's paths below zero. The hold
stage repairs setup to 12 ps before it repairs hold, by Vt swaps first and larger cells where
the swaps cannot reach, and a hold swap must leave each cell's setup slack at 10 ps or more.

Port budgets count from the register that the constraints' helper finds nearest the mean clock
arrival of the corners that a session has loaded, and registers at the same mean differ by
several ps in their early and late arrivals (6.4 ps in late arrival at SS among the registers
within 1 ps of the mean, run r13). A session that times several corners at once may therefore
count a port from another register than sign-off, which times one corner a session. The Vt
recovery keeps every port path at its margin plus that difference, measured in its own session
for each corner (its port guard).

7 Floorplan
===========

The outline is a square of side W less the north-east notch of 0.4 W by 0.45 H, which the NIC
keeps for the transmit engine's key cache. The notch is a hard placement blockage and a routing
obstruction on every layer, has no rows, and carries no pins and no straps. The side was fixed at
RTL freeze at 193.05 µm (715 rows), where the standard cells (with scan flops) and the macros of
the frozen RTL filled 47.9% of the L-shaped core, and the chip's floorplan is built around it.
Utilization therefore follows the netlist, and must stay within 45% to 52%. The core has a
2.16 µm margin between die and core, a multiple of both the row height and the M4 pitch, so that
a macro flush with the core has its pins on track. The figures of ``flow/floorplan.tcl`` for the
frozen RTL and for the RTL with packet slots are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Frozen RTL
     - Packet slots
   * - Die
     - 193.05 × 193.05 µm
     - 193.05 × 193.05 µm
   * - Notch
     - from (115.83, 106.11) µm to the north-east corner
     - the same
   * - L-shaped core area
     - 29,261 µm²
     - 29,261 µm²
   * - Cells after synthesis
     - 50,705
     - 54,921
   * - Flip-flops
     - 8,861
     - 9,530
   * - Standard cells after scan swap
     - 7,703 µm²
     - 8,297 µm²
   * - Macros
     - 6,320 µm²
     - 6,320 µm²
   * - Utilization at floorplan
     - 47.9%
     - 50.0%

The data flow runs from the west edge through the banks to the south edge. The pins and macros
are placed by script from the die read back from the database, as listed in the following
table (lower-left corners).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Object
     - Orientation
     - Place
   * - Ingress pins, ``clk``, ``rst_n``, ``scan_en``, ``scan_in``
     - M4
     - West edge, 0.55 H to 0.757 H, in bus order
   * - Egress pins, ``scan_out``
     - M5
     - South edge, from 0.65 W to the south-east corner
   * - Banks B0 and B2
     - MY (pins east)
     - (2.16, 2.16) and (55.62, 2.16) µm
   * - Banks B1 and B3
     - R0 (pins west)
     - (38.88, 2.16) and (92.34, 2.16) µm
   * - Cookie table
     - MY (pins east)
     - (2.16, 146.88) µm, north-west corner

Each pair of banks faces a 20 µm channel, B1 and B2 stand back to back, and the row of banks
ends at 0.56 W. Rows are cut 2 µm around every macro and wherever less than 14 µm would remain,
so that every row has taps. A soft blockage keeps the top 10 µm of each channel free for the buses
that turn north there. The cookie table sits in the north-west corner and not along the west
edge as first planned, because there it would cover the ingress pins. Macros are only R0 or MY,
so that their M4 pins and supply stripes keep their direction. The logic is placed by the
timing-driven placer without fences, since the trial placement met timing without them.

8 Power grid
============

The grid uses M1 and M2 followpin rails and straps on M8 and M9 only, with via stacks in
between, so that M3 to M7 carry signals. The straps are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width
     - Pitch per net
     - Connection
   * - M1, M2
     - 0.018 µm
     - every row
     - followpin rails
   * - M8
     - 0.144 µm
     - 5.4 µm
     - ties the M9 straps together
   * - M9
     - 0.48 µm
     - 10.8 µm at most, placed from the floorplan
     - block supply pins; via stacks to the M2 rails (two cuts a level) and to the macros' M4
       stripes

The M9 straps carry the current. They are kept under 0.5 µm wide so that minimum spacing holds
at the notch edge and every row along the notch is fed along its length.

Each M9 strap drops a via stack onto every M2 rail of its net that lies wholly under it, so the
strap positions set where a rail is fed. The stacks' pads on M3 to M8 take tracks next to the
row edges. The block's own static drop, from the feed points below to the cells, is budgeted at
2% of the supply on each rail, which leaves 1% of the 3% limit to the parent's straps and bumps.
At a pitch of 5.4 µm a net, run f02 dropped 0.83% at worst (VSS, 0.58% on VDD), well inside that
budget. The drop along a rail between two stacks grows with the square of the pitch and the
current of a stack with the pitch. A vectorless comparison of the two pitches on the same
netlist and placement (run g01) gave 2.0 times the worst drop and 2.5 times the average drop at
10.8 µm, about 1.7% expected at sign-off, so the pitch is 10.8 µm a net, with half the stacks.

Run f03 placed the straps at a fixed offset and measured 2.40% at worst, over the block's
budget, while 99.9% of its cells saw less than 0.96%. The spot was one clock buffer at the west
end of the rows in the channel between banks B2 and B3. The VDD strap there straddled the rows'
ends, so only 7 of 37 rails under it got a stack, and the others hung 10.7 µm from the next one.
A rail fed from both ends at pitch P under a uniform load drops i·r·P²/8 at its middle, and a
rail end that hangs a length L past its last stack drops i·r·L²/2, or I·r·L for a single cell of
current I at its end, against I·r·P/4 for the same cell in the middle of a span. A rail end is
therefore no worse than the middle of a span when L is at most P/4, 2.7 µm at the 10.8 µm pitch,
and the 10.7 µm of f03 gave four times the drop of a span.

The straps are therefore placed from the floorplan read back from the database by the following
rules.

* Each end of a row, at a macro's halo, a channel edge, the notch or the core edge, gets a VDD
  strap 0.2 µm inside it and a VSS strap 0.36 µm beyond that, so that every rail end lies within
  1.3 µm of a stack of its net.
* Between these, the straps of each net are spread evenly, at 10.8 µm apart or less.
* No strap lies within 0.5 µm of a row end or a macro edge. A strap that would is moved in
  0.04 µm steps to the nearest clear place, and a gap that the moves leave wider than 10.8 µm
  gets one strap more.

This gives 22 VDD and 23 VSS straps in place of 17 and 18.

The parent's grid crosses the block east-west above M9 with straps that alternate between VDD and
VSS every 10 µm, so that each net has a strap every 20 µm, at y = 10 + 20n µm for VDD and
y = 20 + 20n µm for VSS from the die's lower edge. The block is fed only where such a strap
crosses an M9 strap of its own net, which gives 185 feed points on VDD and 179 on VSS. The M9
straps above the notch stop at its lower edge, and VSS has one parent strap fewer across the
die's height. The static drop limit is 3% of the supply on each rail, judged from
these feed points at the power of the workload run, with 5 mW for each bank and 2 mW for the
cookie table. The feed points in the sign-off configuration are generated from the power grid
database by ``flow/power_sources.py``.

9 Spare cells
=============

Spare cells allow a functional fix of control logic after tape-out in metal only. They are
placed in groups after global placement and scan stitching, so that no spare flop joins a
chain, and the detailed placer legalizes them with the logic. Each group holds the cells in the
following table, all RVT.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - INVx2
     - 2
     - inversion, and with AOI22 a 2-to-1 multiplexer, which the kit lacks as one cell
   * - BUFx2
     - 1
     - buffering a rerouted net
   * - NAND2x1, NOR2x1
     - 2 each
     - gating and decoding terms
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 1 each
     - and-or terms and the multiplexer
   * - SDFHx1
     - 1
     - a state bit, on the clock
   * - TIELOx1
     - 1
     - ties every spare input of the group low

The groups lie on a 26 µm grid over the core. A grid point that falls on a macro or its 2 µm
halo, a channel mouth or outside the rows moves to the nearest free point within half a pitch,
so that the bank channels get groups too, and is left out where there is none. Every point of
the rows then lies within one diagonal of the grid (36.8 µm) of a group, and 43 groups give
516 spare cells, about 1% of the logic cells (0.8% to 1.2% allowed). Every input of a spare is
tied low through its group's tie cell, except the flop's clock, which is on ``clk`` so that the
tree builder gives it a leaf. Outputs are left open. Every spare but the flop is ``dont_touch``,
so that no repair step resizes or removes it, and the flop is left free, since a ``dont_touch``
flop stops the tree builder. The power connection skips ``dont_touch`` cells, so the spares and
tie cells are freed for it and marked again. Every stage that writes a database, from placement
on, joins every cell to the supplies in this way and stops if any supply pin is on no net or on
the wrong one (``flow/supplies.tcl``).

Spare cells are counted apart from the logic in every cell figure. The Vt mix leaves them out,
since they carry no logic until a fix uses them and all are RVT. The floorplan check
(``flow/check_floorplan.py``) holds the placed design to these rules: complete groups, the
share of the logic cells, tied inputs, open outputs, ``dont_touch``, no spare in a keep-out, and
the spread.
