.. ============================================================================
.. design_review.rst  faults found in the plan, and their fixes
.. ============================================================================

================================
psprx design review findings
================================

1 Scope
=======

The plan was read against the requirements by reviewers who had no part in it. Each finding
below was worked through as a concrete case, and the plan was changed before the RTL was
written. Findings D1 and D2 come from a second reading of the plan against the requirements,
and E1 to E3 from a reading of the change that lets short packets share a bank.
The last column names the bench run (``+test=NAME`` of ``tb/psprx_tb.sv``), the flow report or
the project script that covers the finding.

2 Findings
==========

The findings, their severity and their disposition are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Keystream block i of each packet went to unit i mod 2. Back-to-back 15-block packets then
       gave one unit 8 blocks and the other 7, so a pass took 80 cycles (5.33 cycles a block).
     - high
     - One block counter runs across packets, and block g goes to unit g mod ``ROUND_UNITS``.
     - ``workload`` (15, 16, 17 and 31-block phases)
   * - R2
     - ``rst_n`` falling just after an accepting edge left the synchronously reset
       ``s_axis_tready`` and ``m_axis_tvalid`` high for one more edge, so one more beat was
       taken on each side and packets were split.
     - high
     - Both streams use ``rst_n`` as ARESETn. ``s_axis_tready`` and ``m_axis_tvalid`` are their
       registers ANDed with the synchronized reset, which falls asynchronously.
     - ``reset_data``, ``reset_config``
   * - R3
     - Clock gates of idle units held their registers out of the synchronous reset, leaving
       counters and valid bits unknown after reset.
     - high
     - ``psprx_clock_gate`` forces its enable on while the synchronized reset is asserted.
     - four-state reset simulation; ``reset_data``
   * - R4
     - The platform's SRAM model ORs each write into the old word, so a reused bank failed its
       tag and a cookie rewritten from 0x1 to 0x2 read 0x3.
     - high
     - Every simulation of the project binds an overwrite model named as the macro.
     - ``banks``, ``config``
   * - R5
     - One 4,096-byte packet and three small ones hold all four banks, so the next large packet
       waits until the first has left: about 2,560 cycles for 260 blocks.
     - high
     - Fixed by D1: short packets share a bank.
     - ``mixed``, ``short_rate``
   * - R6
     - L = 40 with CO = 2 passes the size rule but gives an empty egress packet, which no beat
       can carry.
     - medium
     - L = 40 is malformed, so the smallest legal packet is 41 bytes.
     - ``drops``, ``packet_rate``
   * - R7
     - Counting only encrypted blocks, 15 blocks with CO = 5 need a 76-cycle hash pass against a
       75-cycle decrypt pass.
     - medium
     - The block figure counts egress payload blocks. The hash pass restarts within 3 cycles,
       and the specification states the bound on AAD length.
     - ``workload`` (CO = 7 phase)
   * - R8
     - The round-unit region was 103% full, and the GHASH region overlapped others.
     - medium
     - The regions were dropped. The logic is placed by the timing-driven placer without fences
       at a density target of 0.60 (specification, section 7), since the trial placement met
       timing without them.
     - placement report; ``flow/check_floorplan.py``
   * - R9
     - Straps on M5 and a vertical strap layer below M8 broke the rule of signal layers M1 to M7
       and power on M8 and M9.
     - medium
     - M1 and M2 followpin rails, M8 and M9 straps, via stacks only in between.
     - ``flow/check_floorplan.py``; sign-off ``grid`` and ``ir``
   * - R10
     - Every SRAM input needs about 25 ps more hold at FF than a register's clock-to-Q gives,
       and 30 ps once the 10% derate covers the macros' hold time as well as their delays.
     - medium
     - The macros' clock pins are planned about 30 ps ahead of their registers, and hold
       buffers cover the rest.
     - hold at FF after the clock tree, and the finishing stage's worst SRAM input
   * - R11
     - At SS the AES round and the GHASH loop do not close in RVT.
     - medium
     - Both close in LVT or faster. The RVT share for the Vt limits comes from flip-flops with
       slack, the bank contexts and the header, configuration and egress logic.
     - placement timing report; Vt recovery report
   * - D1
     - Repeating one 4,096-byte packet and three 41-byte packets allows 254 x 5 + 3 x 72 = 1,486
       cycles a group, but whole-bank allocation takes about 2,554. The requirements place each
       packet in one bank but do not limit a bank to one packet.
     - high
     - Eight packet slots in arrival order replace the four bank contexts, and packets of at
       most four beats share the open short bank (specification, sections 3.3 to 3.5). The
       ``mixed`` traffic runs at 10.0 cycles a block.
     - ``mixed`` (goal ``mixed_rate_ratio``), ``short_rate``
   * - D2
     - The egress packet had no Next Header field, so two packets with equal payloads but Next
       Header 6 and 17 left as identical packets for the same VF.
     - high
     - Every egress beat carries the authenticated Next Header in ``m_axis_tuser[16:9]``.
     - ``random``, ``workload``
   * - E1
     - Six short packets between large ones: a header write, a hash read and a decrypt read of
       the open short bank meet in one cycle, the write wins, and both reads retry together.
       The address select passed the hash address, both passes loaded the same read register,
       and the decrypt pass sent the hash pass's word XORed with keystream.
     - high
     - The bank port grants the header write, then the decrypt read, then the hash read, and a
       refused read is held at issue in its own pass. Assertions hold each macro's address,
       ``ce_in`` and ``we_in`` to the grants, and each pass's loads to its own grants two cycles
       earlier and to the words that the macro returned for them.
     - ``shared`` (45 three-way meetings), ``tb/port_probe.py``, the bank port assertions
       (specification, section 3.5), ``tests/bank_port.py`` (each assertion fails on E1's fault
       or a part of it)
   * - E2
     - Four more full contexts add about 2,700 scan flip-flops and 2,300 other cells, 52.1% of
       the frozen L, and the floorplan script would have grown the die to about 201 µm.
     - high
     - The die is fixed at the outline of RTL freeze (goal ``die_area_um2``). Slots keep only
       what a waiting packet needs, and H, tag mask and ICV sit in a pool of two entries, which
       gives 50.0% at the floorplan.
     - floorplan report, ``flow/check_floorplan.py``
   * - E3
     - One 4,096-byte, one 41-byte and two 65-byte packets repeated: the three packets of the
       gap hold three banks, and the next large packet waits for the first to leave, about 14.8
       cycles a block against 10.64.
     - medium
     - The stated bound counts the short packets of a gap as one bank holder, and allows at most
       two holders between large packets. The group is measured and stated as a limit.
     - ``short_rate`` (``three_bank_block_cycles``, ``six_short_block_cycles``)
