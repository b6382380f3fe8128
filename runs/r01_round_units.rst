.. ============================================================================
.. r01_round_units.rst  first synthesis and the number of round units
.. ============================================================================

r01 First synthesis and ROUND_UNITS
===================================

The specification sets ``ROUND_UNITS`` from the first synthesis of the full RTL, at the value
whose cell count comes nearest the planned 50,000 cells. The RTL of commit ``6fb4fe8`` was
synthesized by ``flow/synth.tcl`` (slow corner, LVT, RVT and SLVT libraries, before scan) once
for each value, with only ``rtl/psprx_pkg.sv`` changed.

The counts are listed in the following table (``reports/synth_stat.txt`` of each run).

.. list-table::
   :header-rows: 1

   * - ROUND_UNITS
     - Cells
     - Flip-flops
     - Clock gates
     - Cell area (µm²)
   * - 1
     - 50,788
     - 8,861
     - 25
     - 13,248.4
   * - 2
     - 55,465
     - 9,381
     - 28
     - 13,914.8
   * - 3
     - 60,576
     - 9,901
     - 31
     - 14,665.0

Each round unit adds about 5,000 cells and 520 flip-flops. The rest of the design is about
46,000 cells, against the plan's estimate of 41,000, mainly because the header (6,500 cells),
the buffer (13,800) and GHASH (10,300) came out larger than estimated. ``ROUND_UNITS`` is set
to 1, which is 1.6% from the planned size.

The testbench gave the following figures at each value (``signoff run --only
lock,design,bench``, every run passing).

.. list-table::
   :header-rows: 1

   * - ROUND_UNITS
     - block_cycles
     - packet_cycles
     - mixed_block_cycles
   * - 1
     - 10.000
     - 38
     - 14.833
   * - 2
     - 5.000
     - 38
     - 9.895
   * - 3
     - 4.867
     - 38
     - 8.261

At one unit the engine sustains 12.8 bits a cycle, which the requirements accept with sixteen
engines in the NIC. The locked goal ``bench_block_cycles × min(bench_round_units, 2) / 2 ≤ 5``
is met at 5.0 exactly, because the single round unit is busy in every cycle of a steady phase.
