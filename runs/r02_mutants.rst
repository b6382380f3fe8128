.. ============================================================================
.. r02_mutants.rst  mutation run and the survivors that remain
.. ============================================================================

r02 Mutants and coverage
========================

``signoff run signoff/psprx.toml --only mutants,coverage`` was run on commit ``6fb4fe8``
(``ROUND_UNITS`` = 1). Both checks passed, with 26 of 30 mutants caught over all modules and 18
of 20 in control logic. Each survivor was then read against the RTL and the bench.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Outcome
   * - 14
     - ``header.cookie_addr_q[4]`` stuck at 0 at the cookie table's address
     - Caught after the ``drops`` run gained pairs of VFs that differ in one address bit, with
       different cookies, for each of the 8 bits
   * - 105
     - ``alloc_pointer[1]`` stuck at 0 in ``alloc_ready``
     - Caught after the ``banks`` run gained phases that hold the egress and require four whole
       packets to be taken into the four banks
   * - 9
     - ``egress.in_packet`` stuck at 0
     - Not observable. It feeds only ``resp_ready`` and ``egress_idle``, and a counter response
       is raised only with the pipeline empty, so it never meets a packet in progress
   * - 12
     - bit 0 of ``bank_key_in`` stuck at 0 in the keystream scheduler's ``next_ready``
     - Not observable at ``ROUND_UNITS`` = 1. The single round unit is busy for 10 cycles after
       each block, so a one-cycle gap at the change from bank 3 to bank 0 delays nothing
   * - 90
     - the enable of epoch 0's subkey clock gate inverted
     - Not observable. It only reloads the held subkey every cycle, and the first derivation that
       can read it starts 3 cycles after the subkey is done
   * - 13
     - bit 28 of a drop counter's increment stuck at 0
     - Not reachable in a short test, since it needs 2\ :sup:`28` drops of one reason

After the two new tests the run gave 27 of 30 and 19 of 20, with coverage at 99.5% of lines and
99.2% of branches. The three survivors left over all modules and the one in control logic are
those listed as not observable or not reachable.

Survivors of the current draw
-----------------------------

In the draw of the released RTL the same three changes survive as numbers 9, 12 and 92.
``signoff run signoff/psprx.toml --only lock,design,bench,mutants,coverage -j 4`` (own ``--out``
folder) printed::

    PASS  coverage     3 of 3 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 344 s
        note: survivor 9 (all): rtl/psprx_egress.sv:116: egress.in_packet stuck at 0 in 'end else if (take_item) begin', in the logic of egress.in_packet
        note: survivor 12 (all): rtl/psprx_config.sv:174: bit 28 of 'drop_count_q[i] + 32'd1' stuck at 0, in the logic of config_unit.drop_count_q (Yosys's $add, pin Y, bit 28 of 32)
        note: survivor 92 (control): rtl/psprx_config.sv:68: 'k1_done & k1_wait_q' inverted, in the logic of config_unit.epoch[0].subkey_gate.enable

None of the three can be caught by the design's own bench. Mutant 9 changes no output (proved
below). Mutant 92 makes epoch 0's subkey register load in every cycle except the one in which K1
returns, while the last master key write was to epoch 0. K1 does not change in those cycles, so
the register takes the right value one cycle late, and the earliest derivation that can read it
starts in the cycle after that. Mutant 12 needs a drop counter to reach 2\ :sup:`28`, which
takes hours of simulation. A preload or an assertion inside the design would catch both, but the
sign-off bench may neither reach inside the design nor bind a module to it, and the command
simulates each mutant on a flattened netlist, in which no RTL module remains to bind to. The
three changes are therefore answered by checks of the project's own, and they stay survivors in
the command's count.

Subkey loads and counter carries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/psprx_config_monitor.sv`` is bound into ``psprx_config`` by ``tb/config_probe.py``, which
builds the RTL bench with it and runs all twelve bench runs and one more. In every cycle out of
reset it asserts that each epoch's subkey gate is enabled exactly in the cycle in which K1
returns for a master key write to that epoch, that ``mk_loaded`` follows those writes and
returns, and that a loaded epoch holds the K1 that was returned for it. This is the rule of the
psprx interface, section 5, that a master key write completes, CMAC subkey included, before the
next packet is accepted.

The extra run, ``drop_carry``, starts from counters that the monitor deposits into
``drop_count_q`` in the first cycle after the first reset (``+drop_preload`` names the file of
four words). Its vectors come from the model with the same counters preloaded. The malformed
counter carries from 0FFFFFFF into bit 28, the key counter saturates at FFFFFFFF, the tag
counter goes from 1FFFFFFE through 1FFFFFFF to 20000000 and the cookie counter carries from
EFFFFFFF into F0000000. Three counter reads compare all four. Every counter sets bit 28 of its
sum at least once, so a bit stuck at 0 there in any of the four adders changes a read. The run
is not listed in ``design.json``, because the bench has twelve runs at most and the run needs
the monitor.

To see the checks fail, copies of the RTL were made with mutant 92 written in by hand, and with
bit 28 of one counter's sum forced to 0 (four copies, one for each counter).
``python3 tb/config_probe.py --out FOLDER`` gave the results in the following table, 39 s for
the RTL on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Design
     - Runs passed
     - First failure
   * - RTL
     - 13 of 13
     - none, 120 subkey loads checked
   * - Mutant 92 written in
     - 0 of 13
     - Every run, ``CONFIG_PROBE subkey gate enable 01, expected 00``
   * - Bit 28 stuck at 0, each of counters 0 to 3
     - 12 of 13
     - ``drop_carry``: ``BENCH FAIL egress mismatch in packet 1``

Egress ``in_packet``
~~~~~~~~~~~~~~~~~~~~

``in_packet`` is read only by ``resp_ready`` and ``egress_idle``. ``resp_ready`` matters only
while ``resp_valid`` is high, and ``egress_idle`` is used only in the header's drain condition,
together with ``buffer_idle``. If neither ``resp_valid`` nor ``buffer_idle`` is ever high with
``in_packet``, the mutant reaches the same state as the design in every cycle except in
``in_packet`` itself, and gives the same outputs. ``formal/in_packet.sby`` proves both
invariants on the RTL in every cycle from the first reset on, with every input free (``scan_en``
and later resets included). The clock gates become register enables (``formalff
-declockgate``). The key unit, the round units, GHASH and the SRAMs are black boxes with free
outputs, and the tag comparison and cookie lookup are free as well, so the proof covers every
value and every timing that they can give. The step from the two invariants to equivalence is
the argument above, not a second proof.

The task ``bad`` runs the same model on a deliberately changed design, in which the buffer
reports idle while an item still waits in the decrypt pass's egress register.
``formal/formal.mk`` holds the targets ``formal`` and ``formal-bad``, and
``make -f formal/formal.mk formal formal-bad FORMAL_BUILD=FOLDER`` exited 0 after 4 min 58 s,
with the results in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Task
     - Engine
     - Result
   * - ``prove``
     - ``abc pdr``, ``aigsmt z3``
     - PASS in 231 s (``no_idle_in_packet`` proved in frame 17, ``no_response_in_packet`` in
       frame 24)
   * - ``bad``
     - ``abc bmc3``
     - FAIL in 66 s, ``no_idle_in_packet`` at step 44

A first model that cut only the SRAMs, the tag comparison and the cookie lookup (593 flip-flops
after cleanup) was still open at PDR frame 22 after 45 minutes, and the black boxes came from
that.

Before and after
~~~~~~~~~~~~~~~~

The sign-off figures are those of the release run, as the following table shows, since the
bench and the RTL are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release run rel1
     - This round
   * - Mutants over all modules
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - Mutants in control logic
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - Lines covered
     - 99.587% (964 of 968)
     - 99.587% (964 of 968)
   * - Branches covered
     - 99.336% (449 of 452)
     - 99.336% (449 of 452)
   * - Survivors
     - 9, 12, 92
     - 9, 12, 92
   * - Survivors answered by own checks
     - none
     - 9 proved equivalent, 12 and 92 caught by the config probe

The config probe and the proof run on the RTL only, and neither is part of ``make test`` yet.
Mutant 92 is caught by an assertion but has not been shown to change no output, and the
sign-off count still holds all three survivors.
