.. ============================================================================
.. interface.rst  what is seen at the ports of psprx
.. ============================================================================

=========================
psprx interface
=========================

1 Overview
==========

``psprx`` takes PSP packets from the parser on a 128-bit AXI4-Stream (``s_axis_``), checks and
decrypts them, and sends the payload of every packet that passes to the host pipeline on a
second 128-bit AXI4-Stream (``m_axis_``). Configuration packets on the ingress stream write the
master keys and the cookie table and read the drop counters. Everything here is observable at
the ports, and the testbench checks against it.

2 Ports
=======

The ports are listed in the following table. Ingress pins lie on the west edge and egress pins
on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 20 6 6 68

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Clock, 909 ps in ``func``, 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released through a two-stage synchronizer
   * - ``s_axis_tdata``
     - in
     - 128
     - Ingress data, byte n in bits 8n+7 to 8n
   * - ``s_axis_tkeep``
     - in
     - 16
     - Ingress byte enables
   * - ``s_axis_tlast``
     - in
     - 1
     - Last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - Ingress beat valid
   * - ``s_axis_tuser``
     - in
     - 9
     - Bits 7 to 0 the virtual function (VF), bit 8 set for a configuration packet
   * - ``s_axis_tready``
     - out
     - 1
     - Ingress ready, from a register
   * - ``m_axis_tdata``
     - out
     - 128
     - Egress data
   * - ``m_axis_tkeep``
     - out
     - 16
     - Egress byte enables, all set except on a last beat
   * - ``m_axis_tlast``
     - out
     - 1
     - Last beat of a packet
   * - ``m_axis_tvalid``
     - out
     - 1
     - Egress beat valid
   * - ``m_axis_tuser``
     - out
     - 17
     - Bits 7 to 0 the VF, bit 8 set on a configuration response, bits 16 to 9 the packet's
       Next Header (zero on a response)
   * - ``m_axis_tready``
     - in
     - 1
     - Egress ready
   * - ``scan_en``
     - in
     - 1
     - Scan enable, held 0 in ``func`` and 1 in ``shift``
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

Both streams follow AXI4-Stream. A beat transfers at a rising edge of ``clk`` where ``tvalid``
and ``tready`` are both 1. ``tkeep`` must be all ones on every beat but the last, and nonzero
and contiguous from byte 0 on the last. Once ``m_axis_tvalid`` is 1, it and every other egress
output hold their values until the beat transfers.

3 Data packets
==============

3.1 Format
----------

The parser removes every header ahead of the PSP header, so byte 0 of the first beat is the PSP
Next Header field. The fields used are listed in the following table, with CO the crypt offset
and L the packet length in bytes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bytes
     - Content
   * - 0
     - Next Header (NH), sent with the payload in ``m_axis_tuser[16:9]``
   * - 1
     - Hdr Ext Len, not checked
   * - 2
     - Bits 5 to 0 the crypt offset CO, in 4-byte units from byte 16
   * - 3
     - Bit 1 the V flag (must be 1), bits 5 to 2 the version (must be 0, AES-GCM-128)
   * - 4 to 7
     - SPI, most significant byte first. Bit 31 selects master key epoch 0 or 1
   * - 8 to 15
     - IV
   * - 16 to 23
     - Virtualization cookie (VC)
   * - 0 to 16+4CO-1
     - Additional authenticated data (AAD)
   * - 16+4CO to L-17
     - Ciphertext
   * - L-16 to L-1
     - Integrity check value (ICV)

The packet key is K = AES-CMAC(MK, 00000001 50763000 SPI 00000080), under the 256-bit master
key MK of the epoch. The GCM IV is bytes 4 to 15 (SPI and IV), and the ICV is the GCM tag of the
AAD and the ciphertext under K.

3.2 Egress
----------

A data packet leaves only if all of the following hold: it is well formed, the master key of its
epoch has been written since reset, its tag equals the ICV, and the cookie entry of its VF has
been written since reset and equals its VC. The egress packet holds bytes 24 to L-17 of the
ingress packet, with the ciphertext decrypted, starting at byte 0 of its first beat. Its length
is L-40 bytes. Every beat carries the VF of the packet's first ingress beat and the packet's NH
in ``m_axis_tuser``. Packets leave in the order in which they arrived.

3.3 Drops
---------

Every other packet is dropped whole, and exactly one drop counter is incremented. Where several
reasons apply, the first in the following table is counted.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Counter
     - Reason
     - Condition
   * - 0
     - malformed
     - V flag 0, version not 0, CO < 2, L < 32+4CO, L > 4096, L = 40, a beat other than the last
       with a partial ``tkeep``, or a last beat whose ``tkeep`` is zero or not contiguous from
       byte 0; a configuration packet with an unknown opcode, a wrong length or such a ``tkeep``
   * - 1
     - key
     - The master key of the SPI's epoch has not been written since reset
   * - 2
     - tag
     - The computed tag differs from the ICV
   * - 3
     - cookie
     - The VF's cookie entry has not been written since reset, or differs from the VC

A packet longer than 4,096 bytes is taken in whole and dropped. Counters are 32 bits wide,
saturate at 2\ :sup:`32`-1 and are cleared only by reset.

4 Configuration packets
=======================

A packet whose first beat has ``s_axis_tuser[8]`` set is a configuration packet. The
``tuser`` of its later beats is ignored. The opcode is byte 0. The formats are listed in the
following table. A configuration packet of another length or opcode is dropped and counted as
malformed, and changes nothing else.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Opcode
     - Operation
     - Length
     - Fields
   * - 0x01
     - Master key write
     - 48
     - Byte 1 bit 0 the epoch, bytes 16 to 47 the 256-bit key (byte 16 is the first key byte of
       FIPS 197)
   * - 0x02
     - Cookie write
     - 16
     - Byte 1 the VF, bytes 8 to 15 the cookie, in the order of VC bytes 16 to 23
   * - 0x03
     - Counter read
     - 16
     - None

A counter read returns one egress beat with ``m_axis_tkeep`` all ones, ``m_axis_tlast`` 1 and
``m_axis_tuser`` holding bit 8 set, the VF of the request in bits 7 to 0 and zero in bits 16 to
9. Bytes 4i to 4i+3 hold counter i of section 3.3, most significant byte first. Reading does
not clear the counters.

5 Ordering
==========

A configuration packet is applied only when every earlier packet has left or been dropped, and
before any later packet is accepted. The engine may take the first beat of a configuration
packet and then hold ``s_axis_tready`` low until the packets ahead of it are gone. This fixes the
outcome wherever requests meet on one resource, as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Configuration write against data packets in flight
     - Every earlier packet is judged with the old keys and cookies, and every later one with the
       new
   * - Cookie write against a lookup of the same VF
     - A packet ahead of the write is compared with the old entry, and one behind it with the new
   * - Master key write against a derivation under that epoch
     - A packet ahead of the write is derived from the old key, and one behind it from the new.
       The write completes, including the CMAC subkey, before the next packet is accepted
   * - Counter read against drops in flight
     - The response counts every packet ahead of the read and none behind it, and leaves ahead of
       every later egress packet
   * - Slots and banks
     - Packets take the eight packet slots in arrival order. A data packet's first beat is
       accepted only when the next slot and an entry of the hash key pool are free and the key
       unit is idle. Beats 1 to 3 are then accepted. A short packet (``tlast`` within the first
       four beats) goes into the open short bank, or into a free bank that becomes the open short
       bank. A longer packet takes a free bank to itself, and its beat 4 is accepted only then.
       While no slot or no bank that fits is free, ``s_axis_tready`` stays low and the beats
       already taken are held
   * - Header write and pass reads on one bank
     - The port is granted in the order header write, decrypt read, hash read. A refused read
       is repeated, so the outcome at the ports does not depend on the meeting
   * - Egress back-pressure
     - ``m_axis_tready`` low stops the egress. Packets wait in their slots, up to eight while
       short ones share banks and up to four longer ones, and once the slots or the banks are
       full ``s_axis_tready`` stays low. A packet whose data has all moved on into the decrypt
       pass and the egress unit frees its slot and bank, so up to four egress beats of packets
       that have left their slots also wait there. Nothing is lost or reordered

6 Reset
=======

``rst_n`` must be held low for at least 2 rising edges of ``clk``. While it is low, and from the
moment it falls, ``s_axis_tready`` and ``m_axis_tvalid`` are 0, so no beat transfers on either
stream. Both streams take ``rst_n`` as their ARESETn, so a packet cut by reset is lost on both
sides. Reset frees every packet slot and every bank, and clears both master key epochs, all 256
cookie entries and the drop counters. Counting the first rising edge at which ``rst_n`` is
sampled high as edge 1, ``s_axis_tready`` is 1 after edge 3, so the first ingress beat can
transfer at edge 4. From then on, ``s_axis_tready`` is 1 whenever the engine is empty, without
waiting for ``s_axis_tvalid``. The engine is empty from the edge after the last packet taken has
left, been dropped or, for a configuration packet, been applied.

7 Rates
=======

The sustained rates with one round unit (``ROUND_UNITS`` = 1) are listed in the following
table, with the egress always ready. They are measured by the testbench in cycles per egress
payload block, or per packet for the packet rate. Each further round unit up to two halves the
block bound.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Traffic
     - Bound
     - Bench figure
   * - Back-to-back packets of one size, CO = 2 or 7, from 15 ciphertext blocks up to 4,096
       bytes
     - 10 cycles per egress payload block
     - ``block_cycles``
   * - Back-to-back 41-byte packets
     - 72 cycles per packet
     - ``packet_cycles``
   * - One 4,096-byte packet and three 41-byte packets, repeated
     - 10.72
     - ``mixed_block_cycles``
   * - One 4,096-byte packet and six short ones (41 and 64 bytes in turn), repeated
     - 11.30
     - ``six_short_block_cycles``
   * - One 4,096-byte, one 41-byte and two 65-byte packets, repeated
     - not met (stated limit)
     - ``three_bank_block_cycles``

The block rate holds while the hash pass of a packet, 4(A+C+1) cycles plus a restart of at most
3, fits within the decrypt pass of the one ahead, 10 cycles per egress payload block, with A the
AAD blocks and C the ciphertext blocks. Between two large packets it also needs the packets in
between to hold at most two banks. Each packet of more than four beats holds one, and the short
packets of the gap together hold one. The rates therefore hold for up to six short packets, up
to two longer ones, or one longer packet with any number of short ones up to the slots. The
bound of a mixed group is that of the block and packet rates together, for example
(254 × 10 + 3 × 72) / 257 = 10.72 for the first group above.
