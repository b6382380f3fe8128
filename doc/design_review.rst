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
written. Findings D1 and D2 come from a second reading of the plan against the requirements.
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
     - Open. Each packet is held in one bank, and a bank holds one packet. The mixed rate is
       printed as ``FIGURE mixed_block_cycles`` and listed as a miss of the stated rates. See
       D1.
     - ``mixed``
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
     - Regions redrawn under the notch, each below 60% density.
     - placement report; ``flow/check_floorplan.tcl``
   * - R9
     - Straps on M5 and a vertical strap layer below M8 broke the rule of signal layers M1 to M7
       and power on M8 and M9.
     - medium
     - M1 and M2 followpin rails, M8 and M9 straps, via stacks only in between.
     - ``flow/check_floorplan.tcl``; sign-off ``grid`` and ``ir``
   * - R10
     - Every SRAM input needs about 25 ps more hold at FF than a register's clock-to-Q gives.
     - medium
     - The macros' clock pins are planned about 30 ps ahead of their registers, and hold
       buffers cover the rest.
     - hold at FF after the clock tree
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
     - Open (as R5). Sharing a bank between short packets needs more packet contexts than
       banks and arbitration of a bank's single port between ingress writes and the passes.
     - ``mixed``
   * - D2
     - The egress packet had no Next Header field, so two packets with equal payloads but Next
       Header 6 and 17 left as identical packets for the same VF.
     - high
     - Every egress beat carries the authenticated Next Header in ``m_axis_tuser[16:9]``.
     - ``random``, ``workload``
