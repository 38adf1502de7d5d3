m01: the sign-off's mutant proof at a longer patience, and the project's own proofs
===================================================================================

1. Cause
--------

Release 1.0 left the sign-off's mutant check open: 25 of 30 mutants of the draw caught
against 26, and five survivors (20, 25, 27, 28 and 31) that ``tb/mutants.rst`` argues
change no output. The command replaces a survivor that its own equivalence proof shows
to change no output, and it left these five undecided. Its configuration takes a
``patience`` factor that multiplies the time-outs of its tools, and that factor had not
been tried.

2. The sign-off's proof at patience 30
--------------------------------------

``signoff run --only mutants`` ran on the sources of release 1.0 (commit e743115) with
``patience = 30`` at the top of a copy of the configuration, on four threads. The group
took 301 s, against 320 s at the default patience. Each survivor's proof is a command of
the form ``prlimit --cpu=20 yosys-abc ... dprove -F 2 ...``, with the same 20 s of
processor time at patience 30 as at the default, so the factor does not reach it. The
proofs ended as given in the following table (``mutants/proofs/proofN.log``).

.. list-table:: Table 1. The sign-off's proof of each survivor at patience 30
   :header-rows: 1
   :widths: 10 50 40

   * - Mutant
     - Change
     - Proof
   * - 20
     - ``apb_regs.v``, ``ncb[15]`` stuck at 1 in ``ncb - fill_count``
     - stopped at its 20 s limit, empty log, undecided
   * - 25
     - ``drm_crossbar.v``, ``!pre_distance[4]`` stuck at 1, row 1
     - "No output failed in 7 frames", then ABC's limit of 8 frames, undecided
   * - 27
     - ``desc_unit.v``, reset value of ``block_start_pulse`` stuck at 1
     - stopped at its 20 s limit, undecided
   * - 28
     - ``apb_regs.v``, ``committed_fe[15]`` stuck at 0
     - stopped at its 20 s limit, undecided
   * - 31
     - ``row_tracker.v``, reset value of ``record_prepared`` inverted
     - "Networks are not equivalent", a difference in frame 1 from a start of zeros, with
       no reset applied

The control draw passed as before (17 of 20), its three survivors also stopped at the
limit. No patience therefore lets the command decide these proofs, and the setting is not
kept in the configuration. The draw on the RTL of release 1.1 holds the same five
survivors in the 'all' draw (25 of 30 caught; mutant 24 is set aside by the command's rule
in place of its earlier proof).

3. The project's own proofs
---------------------------

``make mutant-proofs`` proves for each survivor that the mutant changes no output from a
reset, on the smallest group of units that its argument needs, with every assumption of
the argument proved as an assertion or held by one (``tb/mutants.rst``, section 3). The
equivalence checker decides mutants 20 and 25; SymbiYosys decides 27, 28 and 31 by
k-induction, after the equivalence checker left 27 undecided three times and cannot take
the assumptions of 28 and 31. The results on the sources of release 1.1 are given in the
following table, with four threads.

.. list-table:: Table 2. Own proofs on release 1.1
   :header-rows: 1
   :widths: 36 10 18 12 12

   * - Proof
     - Mutant
     - Method
     - Result
     - Time (s)
   * - ``m20_kept_count``
     - 20
     - equivalence
     - pass
     - 1.0
   * - ``m25_pre_low_mask``, with A25
     - 25
     - equivalence
     - pass
     - 5.8
   * - ``a25_count_limit``
     - 25
     - property
     - pass
     - 7.9
   * - ``m27_block_start``, with P27
     - 27
     - induction
     - pass
     - 25.2
   * - ``u27_block_start_unread``
     - 27
     - unread port
     - pass
     - 0.1
   * - ``m28_committed_fe``, with A28
     - 28
     - induction
     - pass
     - 22.1
   * - ``a28_capture_in_range``, with the APB3 rule
     - 28
     - property
     - pass
     - 1.8
   * - ``m31_record_prepared``, with A31 and P31
     - 31
     - induction
     - pass
     - 107.0
   * - ``a31_no_record_after_reset``
     - 31
     - property
     - pass
     - 1.8
   * - ``a31_take_possible_read``
     - 31
     - induction
     - pass
     - 17.5

The whole target took 104 s of wall time. ``make test-mutant-proofs`` ran the same proofs
on three mutants that the bench catches (102 of ``apb_regs``, 19 of the crossbar's row 2
and 26 of the descriptor unit), and each ended in a difference, as it must, in 1.2 to
15.4 s.

The APB3 rule that A28 rests on is a property of the master. The register file now
asserts it at its port (commit 8c8c8bc), so every bench run checks it. With the
assertion's address term inverted, the runs ``test=apb_reset`` and ``test=registers``
failed on it; synthesis ignores the assertion and writes the same netlist.

4. Reading
----------

The five survivors change no output from reset under the specification's inputs, by the
project's proofs, and the arguments of ``tb/mutants.rst`` hold with two additions: mutant
28 needs the APB3 rule, and mutant 31 also raises ``take_possible`` for one cycle, which
its only reader ignores. The sign-off still counts them as survivors, so its check stays
open under a row that starts with 'tool:' and names these proofs. No survivor pointed to a
gap of the testbench.

5. Not checked
--------------

The connections between the groups of units are read from the top level's RTL, not proved.
The proof of A28 joins two clock domains without a model of metastability. The proofs of
25 and 20 rest on synthesis of the mutated copy.
