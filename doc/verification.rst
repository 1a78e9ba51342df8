Verification
============

The RTL is checked against the specification in three ways. The reference model in ``model/`` computes every
output word, decision and counter of the cases in ``tests/cases/`` bit for bit. The testbench in ``tb/`` drives
``pdet_chip`` at its pins and compares against those cases and against its own reference for the streams that it
builds. The project's scripts under ``scripts/`` simulate the placed or final netlist for scan, BIST and reset
behaviour. The bench's twelve runs are listed in ``tb/README.rst``, and the netlist scripts in :doc:`test`.

Results
-------

The figures below come from ``signoff run signoff/pdet.toml --only`` with these checks, as CI runs them, on the frozen
RTL of commit ffcdab9. The bench, coverage and mutant figures did not change with the register and capture clock
gates of that commit, and the four survivors are the same mutants as before.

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
     - passes, 27 of 30 and 19 of 20

Surviving mutants
-----------------

Each survivor below was read. No bench run can reach any of them from the pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reading
   * - ``clk_gate``: the array clock gate's enable stuck at 1
     - The array then runs every cycle, which costs power and changes no output, because every array register
       has its own enable. No functional test can see it. The idle-power figure of the final netlist is where it
       shows.
   * - ``metric``: ``square_valid`` stuck at 1
     - Lanes outside ``acc_valid`` read 0, so the extra squares are 0 and never exceed a peak. It looks
       equivalent, but the proof was not decided within its time.
   * - ``mbist``: ``is_read`` stuck at 0
     - The march then writes and never compares, so every macro passes. The bench cannot plant a memory fault
       from the pins. The march's writes are checked (the ``bist`` run sees the coefficients overwritten), its
       reads are not.
   * - ``corr_seq``: the second queue entry's full flag cleared whenever a sweep starts (control)
     - The write that queues a sample never falls in a cycle in which a sweep starts, because that cycle reads the
       history port. A start therefore moves the second entry to the head or empties the queue, and the cleared
       flag belongs to an empty entry that the next queued sample overwrites. The mutant changes no output, but
       the proof did not finish in its time. The ``fast_adc`` run checks ``CNT_SKIPPED`` against the queue rule,
       which catches a queue of one sample.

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
