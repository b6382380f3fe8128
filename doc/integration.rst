.. ============================================================================
.. integration.rst  integration notes for the NIC's chip team
.. ============================================================================

=========================
psprx integration notes
=========================

1 Block
=======

``psprx`` is one of the eight PSP receive engines of the SmartNIC. It takes PSP packets from the
parser on a 128-bit AXI4-Stream on its west edge, checks the AES-GCM tag and the virtualization
cookie of each, and sends the decrypted payload to the host pipeline on a 128-bit AXI4-Stream on
its south edge. It is a flat, L-shaped ASAP7 hard macro with one clock, ``clk``, at 909 ps at
SS, 0.63 V, 100 C. It contains four ``fakeram_256x128`` packet banks and one ``fakeram_256x64``
cookie table. What is seen at the ports is specified in the psprx interface document, and the
design in the psprx block specification.

The views handed over are those of the Vt recovery ECO (``psprx_vt``). It starts from the frozen
routed database of the block and moves cells with slack to a slower threshold-voltage flavour
of the same footprint, so the placement, the wiring, the pins and the clock tree are those of the
frozen block.

Release 1.1 keeps the RTL frozen at commit ``a25131e``, so the ports and their function are those
of release 1.0. Its layout differs in the power grid, whose M9 straps are placed from the
floorplan, in 43 groups of spare cells, and in a hold stage after detailed routing. Figures marked
r13 come from run r13, which laid the block out again at commit ``12f3148`` and signed off both
levels. Figures marked r14 come from run r14, which rebuilt the Vt recovery ECO on r13's unchanged
block database at commit ``0fb2e5b``, signed it off and built the views again. Where they concern
the views, they were read from the views that ``make views`` built from r14's ECO database, or from
that database itself. Figures marked f03 and v03 come from the signed-off layout of release 1.0 and
its recovery, which the release run rel1 (commit ``611562a``) rebuilt with the same figures. They
are given only for comparison with release 1.0.

2 Instantiation
===============

The macro is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Value
   * - Cell and module name
     - ``psprx``
   * - LEF class
     - ``BLOCK``, size 193.05 × 193.05 µm (bounding box of the L)
   * - Orientation of the views
     - R0
   * - Signal layers
     - M1 to M7, pins on M4 (west) and M5 (south)
   * - Supply
     - ``VDD`` and ``VSS`` on M9 straps, 0.7 V nominal at TT
   * - Parameters
     - None. ``ROUND_UNITS`` is fixed inside the block.

The block is instantiated as below. Every port must be connected, ``scan_en`` held at 0 in
functional operation.

.. code-block:: systemverilog

   psprx u_psprx (
     .clk           (clk),
     .rst_n         (rst_n),
     .s_axis_tdata  (rx_tdata),    // [127:0]
     .s_axis_tkeep  (rx_tkeep),    // [15:0]
     .s_axis_tlast  (rx_tlast),
     .s_axis_tvalid (rx_tvalid),
     .s_axis_tuser  (rx_tuser),    // [8:0]
     .s_axis_tready (rx_tready),
     .m_axis_tdata  (host_tdata),  // [127:0]
     .m_axis_tkeep  (host_tkeep),  // [15:0]
     .m_axis_tlast  (host_tlast),
     .m_axis_tvalid (host_tvalid),
     .m_axis_tuser  (host_tuser),  // [16:0]
     .m_axis_tready (host_tready),
     .scan_en       (scan_en),
     .scan_in       (scan_in),     // [7:0]
     .scan_out      (scan_out)     // [7:0]
   );

3 Pins
======

The signal pins are listed by edge in the following table, read from r14's ECO database with
``flow/views_pins.py``. The abstract gives the same pins, and every position equals that of
release 1.0 (v03). Positions are pin centres along the edge from the die's south-west
corner. Each pin is 0.192 µm long and 0.024 µm wide, on an M4 track on the west edge and an M5
track on the south edge. Within a bus the pins run in bit order, bit 0 at the south end of a
west-edge bus and at the west end of a south-edge bus. Their spacing varies between the two
values given because each pin lies on a track.

.. list-table::
   :header-rows: 1
   :widths: 10 22 9 9 8 12 12 18

   * - Edge
     - Port
     - Dir
     - Layer
     - Pins
     - From (µm)
     - To (µm)
     - Pitch (µm)
   * - west
     - ``scan_en``
     - in
     - M4
     - 1
     - 106.284
     - 106.284
     - single pin
   * - west
     - ``scan_in``
     - in
     - M4
     - 8
     - 106.524
     - 108.156
     - 0.192 to 0.240
   * - west
     - ``rst_n``
     - in
     - M4
     - 1
     - 108.396
     - 108.396
     - single pin
   * - west
     - ``clk``
     - in
     - M4
     - 1
     - 108.588
     - 108.588
     - single pin
   * - west
     - ``s_axis_tvalid``
     - in
     - M4
     - 1
     - 108.828
     - 108.828
     - single pin
   * - west
     - ``s_axis_tlast``
     - in
     - M4
     - 1
     - 109.068
     - 109.068
     - single pin
   * - west
     - ``s_axis_tuser``
     - in
     - M4
     - 9
     - 109.308
     - 111.180
     - 0.192 to 0.240
   * - west
     - ``s_axis_tready``
     - out
     - M4
     - 1
     - 111.372
     - 111.372
     - single pin
   * - west
     - ``s_axis_tkeep``
     - in
     - M4
     - 16
     - 111.612
     - 115.116
     - 0.192 to 0.240
   * - west
     - ``s_axis_tdata``
     - in
     - M4
     - 128
     - 115.308
     - 144.780
     - 0.192 to 0.240
   * - south
     - ``m_axis_tdata``
     - out
     - M5
     - 128
     - 125.676
     - 173.964
     - 0.336 to 0.384
   * - south
     - ``m_axis_tkeep``
     - out
     - M5
     - 16
     - 174.348
     - 180.060
     - 0.336 to 0.384
   * - south
     - ``m_axis_tuser``
     - out
     - M5
     - 17
     - 180.444
     - 186.540
     - 0.336 to 0.384
   * - south
     - ``m_axis_tlast``
     - out
     - M5
     - 1
     - 186.876
     - 186.876
     - single pin
   * - south
     - ``m_axis_tvalid``
     - out
     - M5
     - 1
     - 187.260
     - 187.260
     - single pin
   * - south
     - ``m_axis_tready``
     - in
     - M5
     - 1
     - 187.644
     - 187.644
     - single pin
   * - south
     - ``scan_out``
     - out
     - M5
     - 8
     - 188.028
     - 190.716
     - 0.384

No pin lies on the north or east edge or on the notch.

4 Outline and notch
===================

The outline is a square of 193.05 µm less the north-east notch, which the NIC keeps for the
transmit engine's key cache. Its figures, read from r14's ECO database and its timing models,
are listed in the following table. They equal those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - (0, 0) to (193.05, 193.05) µm
   * - Core
     - (2.16, 2.16) to (190.89, 190.89) µm, less the notch
   * - Notch
     - (115.83, 106.11) µm to the north-east corner, 77.22 × 86.94 µm
   * - Area of the L
     - 30,554.8 µm² of die, of which the five SRAMs take 6,320 µm². The timing models give
       this area.

The notch holds no cell, pin, strap, wire or fill of the block on any layer, in the GDS as in
the database (r14). The only GDS shape over it is one box on layer 235/0 that covers the whole
bounding square, as in release 1.0. The block's M9 straps stop at y = 106.07 µm, below the
notch's lower edge. LEF has no rectilinear size, so the abstract gives the bounding box as its
size and cuts its layer obstructions back to the L.
The parent's tools must take the notch from those obstructions, or from a placement and routing
halo of its own, and not from the size.

5 Clock
=======

``clk`` is the only clock. Its period is 909 ps in functional mode (``scan_en`` = 0) and 10 ns in
scan shift (``scan_en`` = 1). The constraints carry 27 ps of setup and 8 ps of hold uncertainty
and 5% OCV derates. The block's latency from the ``clk`` pin to its 9,573 registers (the 9,530
of the logic and the 43 spare flops of section 10) is listed in the following table. It is taken
with an ideal edge at the pin, as in the timing models, and midway between early and late
arrival as the port budgets count it. The figures are those that ``make views`` wrote beside
the models of r14, the same in both modes. The parent's clock driver adds its own delay into the
pin, which loads it with 18.8 fF at SS, 19.2 fF at TT and 19.7 fF at FF (r14, the pin
capacitance of the models).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Run
   * - SS
     - 239.9
     - 221.0
     - 258.4
     - r14
   * - TT
     - 186.6
     - 170.9
     - 203.8
     - r14
   * - FF
     - 156.9
     - 143.0
     - 175.3
     - r14

The SRAM clock pins hang on the same tree ahead of the registers that drive their inputs. At SS
the four packet banks lead them by 31.3 to 38.9 ps and the cookie table by 13.2 ps (r14, read
with OpenSTA from the ECO database under the same ideal edge). The Liberty models carry the
latency in their arcs, so the parent times the block's pins from the ``clk`` pin.

6 Port budgets
==============

The block's constraints are listed by mode in the following table. Delays outside the block
count from the mean clock arrival at its registers (section 5), so an input budget of 410 ps is
the time that the parent may take from that clock edge, through its launching register and
wiring, to the pin. Every input is driven in the block's own sign-off by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 20 20

   * - Ports
     - Mode
     - Kind
     - Maximum (ps)
     - Minimum (ps)
   * - ``s_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tuser``
     - func
     - input
     - 410
     - 0
   * - ``s_axis_tready``
     - func
     - output
     - 410
     - 0
   * - ``m_axis_tdata``, ``tkeep``, ``tlast``, ``tvalid``, ``tuser``
     - func
     - output
     - 455
     - 0
   * - ``m_axis_tready``
     - func
     - input
     - 455
     - 0
   * - ``scan_en``, ``scan_in``
     - func
     - input
     - 410
     - 0
   * - ``scan_out``
     - func
     - output
     - 455
     - 0
   * - every port but ``rst_n``
     - shift
     - input and output
     - 4,000
     - 0
   * - ``rst_n``
     - func / shift
     - input
     - 909 / 4,500 from the pin to the synchronizer
     - no hold check

``s_axis_tready`` and every egress output come from registers near their edge, with only an AND
with the reset synchronizer's output after the ``s_axis_tready`` and ``m_axis_tvalid`` registers,
and every ingress input is registered next to its pin. ``s_axis_tvalid``, ``s_axis_tlast`` and
``s_axis_tuser[8]`` also feed the ready logic in the same cycle, and the block's sign-off times
these paths with the same 410 ps input delay.

7 Reset
=======

``rst_n`` is active low. It is asserted asynchronously and released through a two-stage
synchronizer, so the parent need not align it to ``clk``. It must stay low for at least 2 rising
edges of ``clk``. From the moment it falls, ``s_axis_tready`` and ``m_axis_tvalid`` are 0, so no
beat transfers on either stream. Both streams take ``rst_n`` as their ARESETn, so the parser and
the host pipeline must be reset with the block, and a packet cut by reset is lost on both sides.
Counting the first rising edge with ``rst_n`` high as edge 1, the first ingress beat can transfer
at edge 4.

8 Power
=======

The block is fed from the parent's straps above M9, which cross it east-west and alternate
between VDD and VSS every 10 µm, VDD at y = 10 + 20n µm and VSS at y = 20 + 20n µm from the
die's lower edge. The block connects only where such a strap crosses one of its M9 straps of the
same net. The grid and its figures are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Item
     - Value
     - Run
   * - M9 straps
     - 22 on VDD and 23 on VSS, north-south, 0.48 µm wide, placed from the floorplan, 2.19 to
       10.72 µm apart within a net
     - r13
   * - Feed points
     - 185 on VDD, 179 on VSS
     - r13, r14
   * - Power on the workload run, at TT
     - 55.2 mW in the frozen block and 54.8 mW after the recovery, of which 37.5 mW in the
       SRAMs (estimate)
     - r13, r14
   * - Static IR drop of the frozen block (``psprx``) from its feed points
     - 0.97% (6.81 mV) on VDD, 0.85% (5.93 mV) on VSS
     - r13
   * - Static IR drop of the recovered block (``psprx_vt``) from its feed points
     - 0.97% (6.81 mV) on VDD, 0.833% (5.83 mV) on VSS
     - r14
   * - Leakage of the standard cells at TT, no activity, before and after the Vt recovery
     - 105.50 µW before, 48.24 µW after, 54% less (estimate)
     - r13, r14

The straps follow the rules of the psprx block specification, section 8, with a VDD and a VSS strap
just inside every row end, so that every M2 rail end lies within 1.3 µm of a via stack of its net
(1.28 µm at most in r13's floorplan check). The exact feed points are generated from the database
by ``flow/power_sources.py`` and are the ones that sign-off uses. The 185 and 179 points of both
sign-off configurations (``psprx`` in r13, ``psprx_vt`` in r14) are exactly the crossings of the
parent's straps with the M9 straps of the ECO database. VSS has fewer points because the parent has
one VSS strap fewer across the die's height.

The IR budget is 3% of the supply on each rail, of which the specification gives 2% to the block,
from its feed points to its cells, and 1% to the parent's straps and bumps up to the feed points.
The parent must therefore hold its own drop to the feed points within 1%. The drop and the power
were read from r13's sign-off of the frozen block and r14's sign-off of the recovered block. In
both the worst VDD drop lies at the supply pin of bank B1's SRAM and the worst VSS rise at a clock
leaf buffer of the round unit, inside the block's 2%. Release 1.0 dropped 2.40% (f03) with straps
at a fixed offset (section 11). The leakage figures were read from r13's frozen database and r14's
ECO database with ``eco/vt_leakage.tcl``, and leave out the SRAMs, whose typical-only views state
644.5 µW for the five of them.

9 Views and corners
===================

``make views`` writes the views of the recovered block into ``build/views/``, as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - View
     - File
     - Notes
   * - Layout
     - ``psprx.gds``
     - With fill. The SRAMs are empty cells of their LEF name.
   * - Abstract
     - ``psprx.lef``
     - ``write_abstract_lef`` with occupied layers obstructed, cut back to the L
   * - Netlist
     - ``psprx.v``
     - Without taps and fill, with the spare and tie cells of section 10
   * - Timing models, functional
     - ``psprx_func_SS.lib``, ``psprx_func_TT.lib``, ``psprx_func_FF.lib``
     - For functional operation (mode ``func``). Each is written in a session of its own
       from the SDC without its driving cell. It gives the area of the L, and ``VDD`` and
       ``VSS`` as power and ground pins at the corner's voltage.
   * - Timing models, scan shift
     - ``psprx_shift_SS.lib``, ``psprx_shift_TT.lib``, ``psprx_shift_FF.lib``
     - For scan shift (mode ``shift``). They are written in the same way, with the case value
       of ``scan_en`` moved to the scan flops.
   * - Parasitics
     - ``psprx_SS.spef``, ``psprx_TT.spef``, ``psprx_FF.spef``
     - The kit has one set of extraction rules, so the three are the same extraction
   * - Constraints
     - ``psprx_func.sdc``, ``psprx_shift.sdc``
     - As the block was signed off, written out by the timer

The functional models time the block in operation, with ``scan_en`` at 0 and ``clk`` at 909 ps.
The shift models time scan shift, with ``scan_en`` at 1 and ``clk`` at 10 ns. The chip loads the
models of the mode that it times. Each library is named by mode and corner (``psprx_func_SS``,
``psprx_shift_SS`` and so on), and its cell is ``psprx``.

The scan arcs of the shift models are listed in the following table. The figures were read from
the models that ``make views`` built from r14's ECO database. Each range covers the eight bits
of the port and both edges of the data. Clock-to-output is taken at 5.76 fF, the table point
nearest to the 5 fF load of the block's own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - Port
     - Arc to or from ``clk`` rise
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``scan_in``
     - setup
     - −89.4 to −32.3
     - −89.2 to −52.2
     - −85.6 to −65.9
   * - ``scan_in``
     - hold
     - 73.2 to 147.8
     - 82.7 to 120.0
     - 88.8 to 112.6
   * - ``scan_out``
     - clock to output
     - 468.4 to 637.6
     - 341.1 to 464.6
     - 267.6 to 372.8
   * - ``scan_en``
     - setup
     - 1,448.4 to 1,451.4
     - 1,102.7 to 1,145.0
     - 913.8 to 969.5
   * - ``scan_en``
     - hold
     - −544.2 to −526.3
     - −418.6 to −400.0
     - −351.4 to −329.7

``scan_en`` is timed to the SE pins of the 37 clock gates, which must be open before the first
shift edge. Its paths to the scan flops are held at 1 in the model, as in shift. The arcs of
``scan_in`` and ``scan_out`` equal those of the functional models, because the kit's scan flop
has a setup and a hold check of SI that no value of SE disables. The two sets of models of r14
therefore differ only in the arcs of ``scan_en``, and by less than 0.001 ps in the clock tree
arcs.

In OpenSTA, a case value of 1 on the SE pin of an ``ICGx1_ASAP7_75t_R`` stops the rising clock
edge at its output. With the case on ``scan_en`` that ``psprx_shift.sdc`` sets, the 6,027
registers behind the clock gates get no rising clock edge. In r14 the chains of five
``scan_in`` bits (0, 2, 3, 4 and 5) start behind a gate and those of five ``scan_out`` bits (0,
3, 4, 5 and 6) end behind one, so these bits lose their scan arcs, and ``scan_en``, a constant
there, has no arc. The shift models are therefore written with the case on the SE pins of the
9,528 scan flops instead, which clocks all 9,573 registers. The 43 spare flops have their SE
tied low and are clocked in either case. A flat timing of the shift mode in OpenSTA with
``psprx_shift.sdc`` needs the same change.

The corners are the kit's SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C) libraries
of all three flavours. ``tests/views_check.py`` (run by ``make signoff``) checks that the netlist,
the abstract and the six models have the same ports bit by bit with the same directions, and
that each model is of its mode and corner and gives the area of the L. It also checks that every
output has its clock-to-output arc, that every stream input has its setup and hold arcs in the
functional models and every ``scan_in`` bit and ``scan_en`` theirs in the shift models, and that
those delays fall from SS to TT to FF in each mode. On the views of r14 it passed with 339
signal bits and 30,554.796 µm². The SRAMs have a typical view only, which the constraints
derate by 10% at every corner, delays and setup and hold times alike, so every figure that rests
on them is an estimate.

10 Spare cells
==============

The block contains 43 groups of spare cells for a functional fix in metal only, spread on a 26 µm
grid over the rows (psprx block specification, section 9). Each group holds the 12 cells in the
following table, all RVT, and one ``TIELOx1`` that ties every spare input of the group low. The
counts were read from r14's ECO database and netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Cell
     - In a group
     - In the block
   * - ``INVx2``
     - 2
     - 86
   * - ``BUFx2``
     - 1
     - 43
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - 86 each
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 43 each
   * - ``SDFHx1``
     - 1
     - 43
   * - ``TIELOx1``
     - 1
     - 43

Every spare output is open. The spare flop is clocked by ``clk`` from a leaf of the tree and lies
in no scan chain, and its D, SI and SE are tied low. Cells of group G are named
``spare_G_CELL_N``, its tie cell ``spare_G_tie`` and the tied net ``spare_G_low``. The spares
are in the netlist, the GDS and the SPEF, and touch no path to a port, so the timing models do
not depend on them. A metal-only fix of the block connects them through its metal and via
layers alone, and keeps the outline and the pins. The block's views are then built again, and
the parent must be timed with the new models.

11 Known limits
===============

The limits that the integration must allow for are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Limit
     - Effect
     - Status
   * - Decrypt rate
     - 12.8 bits a cycle with the one round unit built (10 cycles a 128-bit block)
     - stated
   * - Packets of mixed size
     - The block and packet rates hold while at most two banks' worth of packets lie between
       two large ones (psprx interface, section 7). One 4,096-byte, one 41-byte and two 65-byte
       packets repeated run at 14.71 cycles a block (f03, r13).
     - stated
   * - SRAM views
     - ``fakeram_256x128`` and ``fakeram_256x64`` have typical Liberty only, so SRAM timing,
       power and leakage are estimates
     - stated
   * - Setup margin
     - Functional setup at SS is met by 10.5 ps after the recovery (``psprx_vt``, r14's
       sign-off) and by 13.0 ps in the frozen block (``psprx``, r13). Both meet the 10 ps that
       the psprx block specification (section 6) keeps for the parent's own extraction and flat
       timing. The worst path is a register path of the round unit, and the worst port path,
       from the input ``m_axis_tready``, has 12.3 ps. Port delays count from the register
       nearest the mean clock arrival of the corners loaded, and in r14's ECO database the
       registers within 1 ps of the mean differ by up to 6.4 ps in late arrival at SS. A timing
       session that loads other corners than sign-off, which times one corner a session, can
       therefore read the block's port paths that much differently.
     - met
   * - Hold margin
     - Hold at FF is met by 10.1 ps in both modes after the recovery (``psprx_vt``, r14's
       sign-off), with 22.1 ps at TT and 38.1 ps at SS, and by 7.6 ps in the frozen block
       (``psprx``, r13). Both are above the specification's 5 ps. A flat timing of the parent with
       the block's netlist and SPEF can read the block's own hold paths a few picoseconds worse
       than the block alone. The models hide those paths and time only the ports.
     - met
   * - Static drop
     - The worst static drop after the recovery is 0.97% (6.81 mV) on VDD, at the supply pin
       of bank B1's SRAM, and 0.833% (5.83 mV) on VSS (``psprx_vt``, r14's sign-off). The
       frozen block gives 0.97% and 0.85% (r13). Both lie inside the block's 2% share of the 3%
       limit, so with the parent's full 1% on top the worst point sees 1.97%. Release 1.0
       dropped 2.40% at one clock buffer between banks B2 and B3 (f03).
     - met
