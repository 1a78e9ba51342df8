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
the final netlist of release 1.1. CI runs the design, bench, coverage and mutant checks of ``pdet_eco1``.

Release 1.2
-----------

Release 1.2 is judged on the patched sources of ``eco/eco1/`` and ``eco/eco2/`` (``make eco2-src``), whose bench
expects IDCODE 0x35044001 and differs from release 1.1's in that one value. In run 15, ``signoff run
signoff/pdet_eco2.toml`` passed the bench (12 of 12 and the white-box build), coverage (98.8% of lines and 98.2% of
branches), mutants (30 of 30 and 19 of 20, the same survivor), ``gatesim``, ``equiv`` and ``rtl`` against the patched
RTL. Both netlist acceptance simulations read IDCODE 0x35044001 from the final netlist of release 1.2. A copy of the
test patch that keeps 0x25044001 fails the ``tap`` and ``resets`` runs against the RTL of release 1.2 (``IDCODE read
0x35044001, expected 0x25044001``). CI runs the lock, design, bench, coverage and mutant checks of ``pdet_eco2``.

Release 1.3
-----------

Release 1.3 is judged on the patched sources of ``eco/eco1/``, ``eco/eco2/`` and ``eco/eco3/`` (``make eco3-src``),
whose bench expects IDCODE 0x45044001. Its test patch adds a case and removes or loosens nothing. The case runs at the
end of the ``tap`` run, from a chip reset after the TAP checks, because the locked limits allow the bench at most 12
runs and the ``bist`` run has no room for 2.2 ms more under its 6 ms watchdog, while the ``tap`` run ends after 0.2 ms.
The case places the fourth ``COEF_DATA`` word on each core edge from four before to four after the edge on which the
march takes the SRAM ports, with a march that completes, one that a TAP reset abandons and one that another
instruction abandons. A word before the take must be written at once (``COEF_BUSY`` 0 at the next read, no
``COEF_DROP``), and the march then overwrites it if it reaches the word's address. A word from the take on must be
held (``COEF_BUSY`` 1), written after the hand-back and read back by a search whose result depends on it. The
bench's rule that a march start loses every word stays for the words that the march overwrites. ``make
bench-march-edge-fault`` builds that bench on the RTL of release 1.2, requires the case to fail there on its own
check and to pass on the RTL of release 1.3, and CI runs it (113 s). In run 16 the sign-off of release 1.3 passed the
bench 12 of 12 and 3 of 3 white-box runs, coverage with lines at 98.8% and branches at 98.2%, mutants 30 of 30 and 19
of 20 (the same survivor as before, proved equivalent), gatesim 24 of 24, and equiv and rtl, which prove the spare
cells' logic against the patched RTL.

Release 2.0
-----------

Release 2.0 is judged on release 1.3's sources with ``release2/`` applied (``make rel2-src``, and ``make lanes8-src``
for part 0x5048 with its own patches on top), whose bench expects IDCODE 0x55044001 (0x25048001). Its test patch adds
cases and removes or loosens none, and the cases run inside existing runs, since the locked limits allow at most 12.
The ``review`` run ends with ``OUT_SHIFT`` written eight times during each of two replays, each word checked against
the formula for the old or the new value, and with windows that lose the sweeps that would close them (an ADC stop
with the detecting or the last sweep still queued, ``SEARCH_EN`` cleared inside a window for 2,150 sample periods,
longer than the packet ring, and ``LEAD_IN`` raised inside a window after a receiver reset). The ``regs`` run reads ``CNT_STORED`` as one word of its low half and then its high
half across the carry of the 65,536th sample, after running the counter up with ``adc_clk`` at about 74 MHz. The
``tap`` run changes the instruction with TCK stopped low in Update-IR and after five TMS-high edges, and starts a
march with TCK stopped in Update-DR, and its march-edge case now places its positions from the falling TCK edge in
Update-DR. ``tb/README.rst`` in the patched copy describes each case. ``make bench-release2-fault`` builds that bench
on release 1.3's versions of the repaired files and requires the ``review``, ``regs`` and ``tap`` runs to pass on
release 2.0 and each of twelve named checks to fail on release 1.3, and CI runs it.

The cases are narrower than the faults in three ways. The counter carry is run up at a rate the specification does
not cover, and only ``CNT_STORED`` is read across a carry, with one-word frames alone. Each ADC-stop case is run at one phase of ``adc_clk`` against ``core_clk`` and one ``WATCH`` value.
Test mode after a TMS reset is seen only through capture mode. The bench's reference leaves sweeps that are not full
out of a window's count, where the design counts them, which differs only when ``LEAD_IN`` is raised inside a window,
and no case compares the reference there.

Coefficient writes during resets
--------------------------------

A coefficient word is written at once during the receiver reset and in BIST mode, and waits only while the march
owns the SRAM ports (:doc:`interface`, Requests that meet). The ``regs`` run writes words with the receiver held in
reset (search off, and search on, where the word is dropped), and in each of eight core cycles around the end of a
receiver reset. The ``bist`` run writes a word held by a march that a TAP reset abandons, a word in BIST mode
before the march, a word held by the march and a second one dropped, and words after the march with BIST mode
still on. After each word the runs read ``STATUS``, ``COEF_DROP`` and ``COEF_ADDR``, and a later search must
commit at the preamble's index with the reference's peak, start and weights, computed from the words that the
chip should hold (``tb/README.rst``, Coefficient words).

``make bench-coef-fault`` builds the black-box bench with Verilator twice: on the RTL, and on a copy in which
``write_go`` in ``rtl/corr_seq.v`` is also gated by ``rx_rst_n``, as the old specification row described. It
passes only if ``regs`` and ``bist`` pass on the RTL and each fails on the copy in a coefficient word's ``STATUS``
check. On the commit that added it, the target passed in 134 s. The ``regs`` run failed on the copy with two
errors, the first "coefficient word during the receiver reset: STATUS (0x04): expected 0x0008, read 0x0018", and
the ``bist`` run with eleven, the first "coefficient word in BIST mode before the march: STATUS (0x04): expected
0x000c, read 0x001c".

On the same commit, ``signoff run --only bench,coverage,mutants`` gave the same figures for ``signoff/pdet.toml``
and ``signoff/pdet_eco1.toml`` as before the change: bench 12 of 12, lines 98.8% and branches 98.2%, mutants 30 of
30 and 19 of 20 with the same survivor. ``--only gatesim`` on the synthesized and final netlists of run 14's build
passed 24 of 24 for release 1.0 (679 s) and 24 of 24 for release 1.1 (686 s).

The same runs found a fault of the bench itself. After BIST mode with the ADC stopped, the bench's reference did not
restart the sample index, so its peak and start predictions for the search after an abandoned march were 346 samples
off. No check read them until the ``bist`` run compared that commit's registers. The reference now restarts there.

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

* A packet that the ADC stop ends after its ``out_clk`` has started but before the first falling edge sends no word,
  as :doc:`interface` (Output bus) says. The ``fast_adc`` run accepts such a packet among its outcomes, with
  ``PKT_TRUNC``, but does not count the ``out_clk`` cycles that it makes without a word.
* In IDCODE versions 1 to 3 of part 0x5044 (releases 1.0 to 1.2), a coefficient word whose fourth ``COEF_DATA`` word falls on the
  second core edge after the Update-DR that starts a march is lost without ``COEF_DROP`` (:doc:`interface`,
  Requests that meet). A simulation of the RTL outside the bench showed it, and the bench of those releases places
  no word in that cycle. Version 4 of part 0x5044 (release 1.3) fixes it, as does every version of part 0x5048, and the bench of both
checks that edge (Release 1.3 above).
  :doc:`integration` gives the rules that avoid the loss on the earlier chips.
* Up to release 1.2, no run abandons a march that holds a coefficient word by an instruction (only by the TAP
  reset). No run writes a coefficient word in BIST mode with ``SEARCH_EN`` at 1.
* The two core cycles from a coefficient word to its SRAM write cannot be seen at the pins. The runs check that
  ``COEF_BUSY`` reads 0 at the next read, and the step of ``regs`` that lands in the first core cycle after a
  receiver reset rests on the RTL's timing as simulated, not on a check.
* The reference model does not simulate an ADC stop in the middle of a stream or the queue of two samples, so
  those runs use the bench's own reference.
* The SUN-O-QPSK reference is a stand-in: the 32-chip sequence of data symbol 0 of the O-QPSK PHY, since the
  SUN O-QPSK preamble chips were not at hand (``tests/cases/README.rst``).
* ``mrc_phase`` depends on one seed and threshold found by search with LANES = 6. A change to its stimulus or to
  the floor logic needs a new search.
