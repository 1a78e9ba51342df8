Verification
============

The RTL is checked against the specification in three ways. The reference model in ``model/`` computes every
output word, decision and counter of the cases in ``tests/cases/`` bit for bit. The testbench in ``tb/`` drives
``pdet_chip`` at its pins and compares against those cases and against its own reference for the streams that it
builds. The project's scripts under ``scripts/`` simulate the placed or final netlist for scan, BIST and reset
behaviour. The bench's twelve runs and its white-box build, which plants SRAM faults and watches the root clock
gates, are described in ``tb/README.rst``, and the netlist scripts in :doc:`test`.

Results
-------

The figures below come from ``signoff run signoff/pdet.toml --only`` with these checks, as CI runs them, on the frozen
RTL of commit ffcdab9. The bench, coverage and mutant figures did not change with the register and capture clock
gates of that commit. The black-box bench leaves four survivors. The white-box build, which the configuration runs
as an extra bench for coverage and mutants (``--only bench,coverage,mutants``), catches all of them but the
``corr_seq`` mutant. A release counts the black-box bench alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - Result
   * - bench
     - every run passes
     - 12 of 12, 35 s together with Verilator
   * - ``bench_search_permille``
     - 1,000 or more
     - 1,000
   * - coverage
     - 90% of lines and branches
     - passes, with no exclusion
   * - mutants
     - 26 of 30 over all modules, 14 of 20 in control logic
     - passes, 30 of 30 and 19 of 20 with the white-box build, 27 of 30 and 19 of 20 without it

Release 1.1
-----------

Release 1.1 is judged on the patched sources of ``eco/eco1/`` (``make eco1-src``), whose bench expects IDCODE
0x25044001. In run 14, ``signoff run signoff/pdet_eco1.toml`` passed the bench (12 of 12 and the white-box build),
coverage (98.8% of lines and 98.2% of branches), mutants (30 of 30 and 19 of 20, the same survivor), ``gatesim``,
``equiv`` and ``rtl`` against the patched RTL. The module ``rev_code`` holds only tie cells, so its outputs never
toggle. The coverage check counts no point in it, and an exclusion that matches nothing fails, so the exclusion is
written as a comment in ``signoff/pdet_eco1.toml``. Both netlist acceptance simulations read IDCODE 0x25044001 from
the final netlist of release 1.1. CI runs the design and bench checks of ``pdet_eco1``.

Surviving mutants
-----------------

Each mutant below survived the black-box bench, which cannot reach any of them from the pins, and was read.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reading
   * - ``clk_gate``: the array clock gate's enable stuck at 1
     - The array then runs every cycle, which costs power and changes no output, because every array register
       has its own enable. The white-box ``idle`` run catches it: ``u_cg_array`` makes 17,282 edges in the
       17,282 core cycles of the idle window, where the gate monitor allows none.
   * - ``metric``: ``square_valid`` stuck at 1
     - Not equivalent. ``make proofs`` compares every output of ``metric`` with that of the mutant under the
       same free inputs, both copies starting from reset with every register at zero. On the RTL of ffcdab9 the
       proof fails at step 2 on ``metric_busy`` (smtbmc with Z3, bound 64, 1 s), and the sign-off's own proof
       on the whole chip also finds a difference. The busy flag stays set, which keeps the metric clock gate
       (``u_cg_metric``) open from the first sweep on. The white-box ``idle`` run catches it: ``u_cg_metric``
       makes 17,282 edges in the idle window. The proof does not say whether any other output changes.
   * - ``mbist``: ``is_read`` stuck at 0
     - The march then writes and never compares, so every macro passes. The black-box bench cannot plant a
       memory fault from the pins. The white-box ``bist_fault`` run catches it: each of the seven planted faults
       reads 0xFF instead of the status with that macro's pass bit at 0.
   * - ``corr_seq``: the second queue entry's full flag cleared whenever a sweep starts (control)
     - Equivalent. The write that queues a sample never falls in a cycle in which a sweep starts, because that
       cycle reads the history port. A start therefore moves the second entry to the head or empties the queue,
       and the cleared flag belongs to an empty entry that the next queued sample overwrites. The same
       ``make proofs`` miter on ``corr_seq`` (LANES = 6) finds no difference within 128 steps (smtbmc with Z3,
       438 s), and ABC's PDR then proves every output equal at any depth (41 s). The sign-off's own proof stops
       undecided after 8 frames of the whole chip, so the sign-off still counts the mutant as a survivor.
       ``make proofs-fault`` shows that each engine fails on a mutant that changes ``sweep_skip``. The
       ``fast_adc`` run checks ``CNT_SKIPPED`` against the queue rule, which catches a queue of one sample.

Known weaknesses
----------------

* The interface does not say what a packet sends when the ADC stops after its ``out_clk`` has started but before
  the first falling edge. The RTL then makes two ``out_clk`` cycles without a word and sets ``PKT_TRUNC``, and the
  ``fast_adc`` run accepts that.
* The reference model does not simulate an ADC stop in the middle of a stream or the queue of two samples, so
  those runs use the bench's own reference.
* The SUN-O-QPSK reference is a stand-in: the 32-chip sequence of data symbol 0 of the O-QPSK PHY, since the
  SUN O-QPSK preamble chips were not at hand (``tests/cases/README.rst``).
* ``mrc_phase`` depends on one seed and threshold found by search with LANES = 6. A change to its stimulus or to
  the floor logic needs a new search.
