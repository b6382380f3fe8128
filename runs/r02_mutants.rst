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
