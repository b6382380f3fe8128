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
     - Parses the PSP header, checks the packet, looks up the cookie, realigns the ciphertext into
       a bank and decodes configuration packets
   * - ``psprx_key``
     - One AES round per cycle with AES-256 and AES-128 key expansion on the fly. Derives K, the
       hash key H and the tag mask, and the CMAC subkey K1 when a master key is written
   * - ``psprx_round_unit``
     - AES-128 counter mode, one round per cycle, ``ROUND_UNITS`` copies
   * - ``psprx_ghash``
     - GHASH, 32 bits of the running block per cycle
   * - ``psprx_buffer``
     - Bank allocation, bank contexts, hash pass, tag and cookie decision, keystream order and
       decrypt pass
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
next bank in rotation is free and the key unit is idle. The header writes the AAD into bank
words from word 0, with its last word zero-padded, and then the ciphertext, rotated by 32-bit
lanes so that every ciphertext block starts a bank word. Writes lag the stream by up to two beats
so that the ICV, whose position is known only at ``tlast``, goes into the bank context and never
into the bank. The AAD words plus the ciphertext words never exceed ⌈(L−16)/16⌉+1 ≤ 256, so
every legal packet fits one bank. The cookie table is read with the VF of the first beat and
compared with the VC of the second.

The key unit starts in the cycle after the first beat is accepted. It runs 14 AES-256 rounds for
K, then 10 AES-128 rounds for H and 10 for the mask, so the three are ready well inside the bound
of 72 cycles. A concurrent assertion in the key unit (``key_bound``) checks the bound in every
simulation.

The four banks rotate through write, wait for the key, hash pass and decrypt pass. The hash pass
feeds the AAD blocks, the ciphertext blocks and the length block to GHASH, 4 cycles a block, and
compares the tag with the ICV. The decrypt pass sends the clear AAD bytes after the VC, then the
ciphertext XOR the keystream, to the egress unit. A bank is freed once its packet has left or has
been dropped.

3.3 Keystream
-------------

Each round unit produces one keystream block every 10 cycles (12.8 bits a cycle), with the
initial AddRoundKey folded into the first round. One block counter g runs on across packets, and
block g goes to unit g mod ``ROUND_UNITS``, so the units share every packet evenly whatever its
length. Keystream block i of a packet (i ≥ 1) is AES-128(K, SPI ‖ IV ‖ i+1). The units generate
keystream ahead of the tag decision into a two-block buffer each, because the keystream does not
depend on it. The decrypt pass discards the keystream of a dropped packet.

3.4 Cycle budgets
-----------------

The hash pass of a packet runs during the decrypt pass of the one ahead. With N = 10 /
min(``ROUND_UNITS``, 2) cycles a keystream block, the decrypt rate holds while

   4 (A + C + 1) + R ≤ N E

with A the AAD blocks, C the ciphertext blocks, E the egress payload blocks and R ≤ 3 the cycles
that the hash pass needs to restart. With CO = 2 this holds from 3 ciphertext blocks up at one
round unit, and from 15 at two. Shorter packets are bound by the packet rate instead.

The packet rate is bound by the key unit, which takes a new packet every 37 cycles or so, against
the 72 cycles of the target.

3.5 Stated limit
----------------

Each packet is held in one bank, and a bank holds one packet. Because packets leave in order,
three small packets behind a 4,096-byte packet hold every bank, and the next large packet waits
until the first has left. Repeating one 4,096-byte packet and three 41-byte packets then takes
14.8 cycles a payload block at one round unit, against 10.7 that the block and packet rates allow
together ((254 × 10 + 3 × 72) / 257). The testbench prints the rate of this mix as
``mixed_block_cycles``. The stated rates hold for packets of similar size
and for up to two small packets between large ones.

4 Memories
==========

All five SRAMs are the ASAP7 platform's FakeRAM views, each behind a wrapper. Their Liberty is
typical only, so timing derates them by 10% and every figure that rests on them is an estimate.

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

Each macro is single port. Its read data is undefined after a cycle without ``ce_in``, so it is
registered in the wrapper only in the cycle after a read, which gives a read latency of two
cycles. The platform's behavioural model ORs each write into the old word. Every simulation of
the project binds an overwrite model of each macro under the macro's name
(``tb/models/``).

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
``scan_en``. They gate each bank context, the master keys, the round units and GHASH when idle.
Scan uses 8 balanced chains, stitched by placement, from ``scan_in`` on the west edge to
``scan_out`` on the south edge. The reset synchronizer stays out of the chains.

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
so each is registered next to its pin. Egress outputs are due 455 ps before the next edge, so
every egress output comes straight from a register near the south edge. Port budgets count from
the mean clock arrival at the registers.

7 Floorplan
===========

The outline is a square of side W less the north-east notch of 0.4 W by 0.45 H, which the NIC
keeps for the transmit engine's key cache. The notch is a hard placement blockage and a routing
obstruction on every layer, has no rows, and carries no pins and no straps. The side is the
smallest multiple of the row height at which the standard cells (with scan flops) and the macros
fill no more than 48% of the L-shaped core, with a 2.16 µm margin between die and core. The
margin is a multiple of both the row height and the M4 pitch, so that a macro flush with the core
has its pins on track. The figures of the trial run (``flow/floorplan.tcl``, run ``p01``) are
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - Die
     - 193.05 × 193.05 µm
   * - Notch
     - from (115.83, 106.11) µm to the north-east corner
   * - L-shaped core area
     - 29,261 µm²
   * - Standard cells after scan swap
     - 7,703 µm²
   * - Macros
     - 6,320 µm²
   * - Utilization at floorplan
     - 47.9%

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
     - 5.4 µm (VDD and VSS alternate every 2.7 µm)
     - block supply pins; via stacks to the M2 rails (two cuts a level) and to the macros' M4
       stripes

The M9 straps carry the current. They are kept under 0.5 µm wide so that minimum spacing holds
at the notch edge and every row along the notch is fed along its length.

The parent's grid crosses the block east-west above M9 with straps that alternate between VDD and
VSS every 10 µm, so that each net has a strap every 20 µm, at y = 10 + 20n µm for VDD and
y = 20 + 20n µm for VSS from the die's lower edge. The block is fed only where such a strap
crosses an M9 strap of its own net, which gives 280 feed points on VDD and 259 on VSS. The M9
straps above the notch stop at its lower edge, and VSS has one parent strap fewer across the
die's height. The static drop limit is 3% of the supply on each rail, judged from
these feed points at the power of the workload run, with 5 mW for each bank and 2 mW for the
cookie table. The feed points in the sign-off configuration are generated from the power grid
database by ``flow/power_sources.py``.
