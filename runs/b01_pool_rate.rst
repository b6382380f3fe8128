.. ============================================================================
.. b01_pool_rate.rst  packet rate of short packets at two round units
.. ============================================================================

b01 Packet rate of short packets at two round units
===================================================

The specification bounded packets below 15 ciphertext blocks at two round units by the key unit
and the hash pass alone. That gives 38 cycles a packet for CO = 2 packets of 5 ciphertext blocks
and 39 for 6. These runs measured the rate at one, two and three round units, and at two round
units with a third pool entry.

Each build is the RTL of commit ``1d0d91c`` with only ``ROUND_UNITS`` or ``POOL_ENTRIES`` changed
in ``rtl/psprx_pkg.sv``. The testbench was built by Verilator 5.046 with the options of
``tests/key_bound.py``, without the key monitor. Each case sends 130 back-to-back data packets of
one length, with egress always ready, and measures ``packet_cycles`` from packet 20 to packet
120. The cases were written in a scratch copy with the case class of ``tests/gen_cases.py``, as
follows, and are not committed.

.. code-block:: python

   for length in (104, 120, 131, 152, 168):
       case = g.Case(f"rate_{length}", 30)
       mk = case.random_bytes(32)
       cookie = case.random_bytes(8)
       case.master_key(0, mk)
       case.cookie(4, cookie)
       case.wait()
       for index in range(130):
           case.send(case.data_packet(mk, 0, length, 2, cookie), 4)
           if index == 19:
               case.mark(g.FIGURE_PACKET, False)
           if index == 119:
               case.mark(g.FIGURE_PACKET, True)
       case.write()

Every run ended with ``BENCH PASS``. The bench printed, for example, at two round units:

.. code-block:: text

   phase packet_cycles: 100 packets, 500 blocks, 3850 cycles, 38.500
   phase packet_cycles: 100 packets, 600 blocks, 4050 cycles, 40.500

The figures are listed in the following table, in cycles a packet, for CO = 2 (A = 2).

.. list-table::
   :header-rows: 1

   * - Length (bytes)
     - C
     - One unit
     - Two units
     - Three units
     - Two units, three entries
     - Hash pass bound
     - Pool term
   * - 104
     - 4
     - 40.0
     - 38.0
     - 38.0
     - 38.0
     - 31
     - 36.5
   * - 120
     - 5
     - 50.0
     - 38.5
     - 38.5
     - 38.0
     - 35
     - 38.5
   * - 131
     - 6
     - 60.0
     - 40.5
     - 40.5
     - 38.0
     - 39
     - 40.5
   * - 152
     - 7
     - 70.0
     - 42.5
     - 42.5
     - 41.0
     - 43
     - 42.5
   * - 168
     - 8
     - 80.0
     - 45.0
     - 45.0
     - 45.0
     - 47
     - 44.5

The hash pass bound is 4 (A + C + 1) + 3, and the pool term is (4 (A + C + 1) + 45) / 2. At two
round units packets of 5 to 7 ciphertext blocks run slower than the key unit and the hash pass
allow. Each of the two pool entries is taken at a packet's first beat and given back when its
hash pass decides, which is 4 (A + C + 1) + 45 cycles later in steady traffic, so two entries
give one packet in half of that. The same constant held for CO = 5 (A = 3), where 117-byte and
133-byte packets (C = 5 and 6) ran at 40.5 and 42.5 cycles a packet at two round units. At one
round unit the decrypt pass sets the rate at exactly 10 cycles a block. Packets of 56, 72 and 88
bytes (C = 1 to 3) ran at 38.0 at two round units, and packets of 184 and 200 bytes (C = 9 and
10) at 49.0 and 53.0, set by the hash pass.

One packet in 72 cycles and the block rate are met in every case, so the pool stays at two
entries. Sections 3.3 and 3.7 of the specification now give the pool term and these figures.
The runs were not repeated with other CO values or with egress back-pressure.
