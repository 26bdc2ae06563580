mutants-01: the four surviving mutants in the SRAM wrappers
===========================================================

Every SRAM wrapper registers the macro output one cycle after a read. A read sets ``read_pending``,
and in the next cycle ``read_data`` takes ``A_DOUT`` and then holds it. The sign-off command's
mutant check leaves four survivors in that logic. This run looked again for tests that catch them
and then proved each one equivalent to the RTL in the unit that reads the wrapper.

The check was run on the sources of commit a437e27 (the RTL has not changed since 65cf289)::

    signoff run signoff/dsrx.toml --only mutants --out /var/cache/dsrx/mutants_run

    PASS  mutants      2 of 2 items passed, 306 s
            note: survivor 9 (all): rtl/dsrx_sram_256x48.v:44: ...
            note: survivor 12 (all): rtl/dsrx_sram_512x64.v:39: ...
            note: survivor 20 (all): rtl/dsrx_sram_64x64.v:39: ...
            note: survivor 21 (all): rtl/dsrx_sram_512x32.v:39: ...

It caught 26 of the 30 mutants drawn over all modules and 20 of the 20 in control logic. The
survivors, as ``mutants/mutants.csv`` gives them:

.. list-table::
   :header-rows: 1

   * - mutant
     - place and change
     - effect
   * - 9
     - ``rtl/dsrx_sram_256x48.v:44``: ``u_lookup.u_session.read_data[15]`` stuck at 0 in
       ``read_data <= macro_data;`` ($mux pin A, bit 15 of 48)
     - the session word loses bit 15 (bit 0 of the stored session) in every cycle without a capture
   * - 12
     - ``rtl/dsrx_sram_512x64.v:39``: ``'~write'`` stuck at 1, in ``u_bufmgr.u_bank0.read_pending``
     - bank 0 also captures after a write
   * - 20
     - ``rtl/dsrx_sram_64x64.v:39``: ``'enable & ~write'`` stuck at 1, in
       ``u_reorder.u_rstate.read_pending``
     - the reorder state SRAM captures in every cycle
   * - 21
     - ``rtl/dsrx_sram_512x32.v:39``: ``u_reorder.u_rdesc.write`` stuck at 0 in ``'~write'``, in
       ``u_reorder.u_rdesc.read_pending``
     - the descriptor SRAM also captures after a write

Why no test sees them
---------------------

The kit's behavioural SRAM models (``SRAM_1P_behavioral_bm_bist`` and
``SRAM_2P_behavioral_bm_bist``) load their output register only at a clock edge with ``MEN`` and
``REN`` high. With ``WEN`` high as well this is a write-through. A write with ``REN`` low leaves
``A_DOUT`` alone. The single-port wrappers drive ``A_REN = enable & ~write`` and ``A_WEN = enable &
write``, so they never write through. The two-port wrapper never writes on port A, and a write on
port B does not touch port A's output register. Every wrapper ties ``A_BIST_EN`` low. So after the
first capture, ``read_data`` equals ``A_DOUT`` in every cycle except the one between a read and
its capture.

Mutants 12, 20 and 21 capture ``A_DOUT`` in cycles where it already equals ``read_data``. They
differ from the RTL only before the first read after power-up. Mutant 9 changes bit 15 from the
second cycle after a capture on. Every consumer samples the wrapper output in the cycle right
after the capture, and in no later cycle:

.. list-table::
   :header-rows: 1

   * - wrapper
     - consumer
     - sampled when
   * - ``u_lookup.u_session``
     - ``way0_*`` and the lookup result; ``table0_*`` and ``table1_*``
     - ``header_stage[2]`` and ``header_stage[3]``; ``table_read_pipe0[2]`` and ``table_read_pipe1[2]``
   * - ``u_bufmgr.u_bank0`` to ``u_bank5``
     - ``read_data`` through the 6:1 mux
     - ``return_valid[2]``
   * - ``u_reorder.u_rstate``
     - stage 3 (``current_state``, ``offset_read``)
     - every cycle, used only with ``s3_valid``
   * - ``u_reorder.u_rdesc``
     - ``handover_entry``
     - ``tag2_valid``

Two consumers take a stale word that is then never used. A configuration header still loads
``way0_*`` although it issues no read, and stage 4 of the reorder unit loads
``s4_release_start``, ``s4_release_mask``, ``s4_advance_start`` and ``s4_advance_mask`` in every
cycle and uses them only behind ``s4_push_release`` and ``s4_push_advance``.

Test search results:

- Top-level bench. The proofs below compare every output of the parser and lookup, the buffer
  manager and the reorder unit, which carry every path from these wrappers to the top-level
  ports. No input sequence changes them, so no run of ``tb/dsrx_tb.sv`` can catch these mutants
  under the kit's model, whatever its plusargs. We propose no change to the bench or to
  ``signoff/dsrx.toml``.
- Unit bench. ``tb/unit/dsrx_sram_tb.sv`` ran with the unit benches' simulator command
  (``UNIT_SIM``) on file lists that point at patched copies of the RTL
  (``tests/cases/mutant_NN.patch``). It fails on mutant 9 (``BENCH FAIL (1064 errors)``, for
  example ``256x48 got bac8296a7bc3 expected bac8296afbc3``), because it checks the held word in
  every cycle. It passes on 12, 20 and 21, which differ only before the first read, where the
  original word is undefined. Unit benches are not benches of the top, so the mutant check does
  not count them.

Proofs
------

``make mutant-proofs`` runs ``formal/mutant_proof.py`` once for each entry of
``formal/proofs.toml``. The runner applies the mutant's patch to a copy of ``rtl/`` under
``build/mutant_proofs/NAME/mutant``, builds the context twice (unmutated and mutated) with Yosys,
writes a miter and proves it with SymbiYosys:

- Both copies get the same inputs. Every output of the context, every register and every macro
  pin is asserted equal in each cycle, except the registers that a proof leaves out. Outputs
  that alias a left-out register bit are masked on those bits only. The left-out registers are
  the ones that can differ in a reachable state without being used.
- Both copies start from one arbitrary state, the same in both, and reset is asserted in the
  first cycle. The runner
  stops with an error if any flip-flop drives no compared output, so that this start covers the
  whole state.
- The macros are replaced by ``formal/sram_model.v``. Its output register loads a free word at an
  edge with ``MEN`` and ``REN`` high and holds otherwise. The free word is one input shared by both
  copies, which is sound because the macro pins are asserted equal, so both memories hold the same
  contents.
- The gated register groups (``dsrx_gated_register``) are cut out. Their outputs are free inputs
  shared by both copies, and their inputs are asserted equal.
- Undefined values (a read past the end of a register array, an ``x`` in a case) are set to 0
  in both copies.
- Asynchronous resets act at the clock edge (``async2sync``).

The engine is ``smtbmc yices`` in prove mode. The base case starts from reset, and the induction
step starts from any state of the miter, so a pass holds for all time. Results of the final run
(``build/mutant_proofs/summary.txt``), with other jobs on the machine (load average about 12 on
15 cores):

.. list-table::
   :header-rows: 1

   * - mutant
     - consumer context (top of the proof)
     - left out of the comparison
     - verdict
     - k
     - time
     - least k that passes
   * - 9
     - parser and lookup, wired as in ``dsrx`` (``formal/ingress_context.v``)
     - ``u_lookup.u_session.read_data[15]``, ``u_lookup.way0_session[0]``
     - PASS
     - 9
     - 12 s
     - 9 (8 undecided)
   * - 12
     - ``dsrx_bufmgr``, ``NUM_CHANNELS`` 24
     - ``u_bank0.read_pending``, ``u_bank0.read_data``
     - PASS
     - 8
     - 190 s
     - 4 (3 undecided)
   * - 20
     - ``dsrx_reorder``, ``NUM_CHANNELS`` 24
     - ``u_rstate.read_pending``, ``u_rstate.read_data``, ``s4_release_start``, ``s4_release_mask``,
       ``s4_advance_start``, ``s4_advance_mask``
     - PASS
     - 4
     - 70 s
     - 4 (1 to 3 undecided)
   * - 21
     - ``dsrx_reorder``, ``NUM_CHANNELS`` 24
     - ``u_rdesc.read_pending``, ``u_rdesc.read_data``
     - PASS
     - 4
     - 36 s
     - 4 (1 to 3 undecided)

Mutant 9 needs the parser in its context. With the lookup alone and ``header_valid`` free (a
one-off entry in a copy of the table, not committed), the same setup fails in the base case at
cycle 6. Two headers arrive during the table initialization, no session word is read for them,
and ``lookup_kind``, ``lookup_cells`` and ``lookup_unknown`` differ. The parser holds
``s_axis_tready`` low until the lookup's ``init_done`` and gives at least six beats between
headers, and with the parser in the context the proof passes at k = 9. The reorder unit's
``init_done`` is a free input of the context.

Mutant 12 is patched into ``u_bank0`` alone, through a parameter of the wrapper copy, as the
check drew it. When the stage 4 fields are compared, mutant 20 fails in the base case at cycle 3
after reset, which is how they were found.

The table's k for mutant 12 is 8 rather than 4 because its failing case below needs a base case
of 7 cycles. The same proofs also passed with ``smtbmc z3``, run once beside the final run:

.. list-table::
   :header-rows: 1

   * - mutant
     - k
     - time
   * - 9
     - 9
     - 40 s
   * - 12
     - 6
     - 277 s
   * - 20
     - 4
     - 987 s
   * - 21
     - 4
     - 721 s

The commands were::

    make mutant-proofs
    make test-mutant-proofs
    python3 formal/mutant_proof.py mutant_20 --work /tmp/sweep --depth 3
    python3 formal/mutant_proof.py mutant_20 --work /tmp/z3 --engine "smtbmc z3"

The last two stand for the depth sweeps behind the last column of the table and for the z3 runs.

Failing cases
-------------

``make test-mutant-proofs`` runs two patches that do change behaviour, with the setups of
mutants 12 and 9:

- ``bad_bank_pending`` sets bank 0's pending flag on writes in place of reads
  (``tests/cases/mutant_bad_bank_pending.patch``). Result ``FAIL`` in 65 s, a counterexample in
  the base case at cycle 6. A read request arrives right after reset, and then the buffer
  manager's ``read_data`` is the word read (``06dfbffffffffbff``) in the RTL but still the start
  value (``86dfbffffffffbff``) in the copy.
- ``bad_session_capture`` clears bit 15 of the session word as it is captured
  (``tests/cases/mutant_bad_session_capture.patch``). Result ``UNKNOWN`` in 5 s. The base case
  passes and the induction fails. The lookup answers only after its 256-cycle table
  initialization, far beyond a base case of 9 cycles. A bounded run to 300 cycles reached
  cycle 41 in 5 minutes and was stopped. The case shows that an undecided proof fails the
  target, but it is not a counterexample.

The target requires the first to end in ``FAIL`` with a base-case trace and the second not to
pass. Both held, and the target ended with exit status 0.

Not checked
-----------

- The SRAM model is ours. It follows the kit's behavioural models as read, and it ignores the
  BIST pins and the timing checks of the kit's views.
- The gated register groups and their clock gates are outside the proofs. So is scan mode,
  because ``test_enable`` reaches only the cut groups.
- The proofs set undefined values to 0 in both copies. A synthesis result that resolves an
  ``x`` differently in the two copies is not covered.
- The sign-off command still counts the four as survivors. Its own proof cuts instances out, so
  ``A_DOUT`` is free in every cycle there. Its verdicts and the draw were not changed, and these
  proofs do not enter its count.
- The equivalence checker was tried on the four mutants afterwards, with the SRAM outputs free in
  every cycle (section Mutant proofs of the tool layer notes, ``tools/README.rst``). It proved mutant
  21 equivalent, gave no answer within 600 s on mutants 12 and 20, and reported a difference at a
  session macro input on mutant 9 whose cause was not traced. The proofs of 9, 12 and 20 therefore
  run on SymbiYosys.
