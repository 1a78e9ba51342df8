Releases
========

A release of ``pdet`` is a commit on main together with the sign-off configuration that judges its layout. The
repository carries no tags, so each release is named by its commit. Release 1.0 is built by the full flow from the
frozen RTL. Release 1.1 is the ECO ``eco1`` on the final database of release 1.0, and release 1.2 the ECO ``eco2`` on
the final database of release 1.1, each with its own configuration. A chip tells you its release in the version bits
of its IDCODE (:doc:`interface`, Test access port).

.. list-table::
   :header-rows: 1
   :widths: 7 9 15 5 22 18 24

   * - Release
     - Commit
     - Configuration
     - Run
     - Verdict
     - Open rows
     - What changed
   * - 1.0
     - 56ab63c
     - ``signoff/pdet.toml``
     - 13
     - SIGNOFF OPEN with 29 checks passing, lock and record among them. Own checks 12 of 12.
     - ``pdet:routing:top_layer``, a tool row for which ``make check-top-layer`` stands in
     - First release.
   * - 1.1
     - 96273b8
     - ``signoff/pdet_eco1.toml``
     - 14
     - SIGNOFF OPEN with 29 checks passing, frozen and goals among them (no cell of 1.0 moved, removed or
       resized). Own checks 12 of 12 on its layout. Release 1.0 judged in the same run: SIGNOFF OPEN, 29 passing.
     - ``pdet_eco1:routing:top_layer``, the same tool row
     - Revision code in metal, version 2 in IDCODE. Clusters of spare cells for later metal-only changes. Made as
       ECO ``eco1`` on the final database of release 1.0, with the RTL and test changes as patches in
       ``eco/eco1/``.
   * - 1.2
     - c2b0208
     - ``signoff/pdet_eco2.toml``
     - 15
     - SIGNOFF OPEN with 28 checks passing, frozen among them (no cell of 1.1 moved). Own checks 14 of 14 on its
       layout. Releases 1.0 and 1.1 judged in the same run: SIGNOFF OPEN, 29 and 30 passing.
     - ``pdet_eco2:routing:top_layer``, the same tool row, and ``pdet_eco2:goals:cells_removed``, a tool row for which
       ``make check-frozen-cells`` stands in
     - Power recovery on the frozen placement, 45.97 mW at full load against 52.04 mW. Version 3 in IDCODE. Made as
       ECO ``eco2`` on the final database of release 1.1, with the RTL and test changes as patches in ``eco/eco2/``
       on top of eco1's.

At commit 4a41e2b the specification row for a coefficient write during the receiver reset or BIST (:doc:`spec`,
Each reset alone) was corrected to what the RTL of both releases does, and the bench checks it (design review D1).
The chip of release 1.0 and of release 1.1 is unchanged.

Run 13 built the layout stages at cdbf3de and ran the sign-off at 1303f4b. Run 14 built release 1.0 at 56ab63c, the
change at 6cf1cb3 and its timing, finishing, sign-off, views and own checks at 999b930. None of these commits
differs from the release in an input of a stage (``runs/release_1_1.rst``). The release commit of 1.1, 96273b8, adds
the run's records and documents to 999b930. The commits after it change documents, the testbench, CI and make
rules, and no input of a layout stage. The testbench is copied with the patched sources of release 1.1, and the
synthesis of the change now waits only for its RTL and patches, so a testbench change no longer starts the change's
stages again. The verdict of release 1.0 comes from a ``make signoff`` in a fresh clone of 56ab63c with the locked
limits in place. It took 238 minutes on eight threads, 30 of them in the idle-power fault case.

Run 15 built releases 1.0 and 1.1 at 89875ed and ran ``make signoff`` at d94b8ac in the same clone. Commit da87cf3,
which adds the row ``pdet_eco2:goals:cells_removed`` and the own check that stands in for it, was brought into the
clone before the sign-off of release 1.2 started, and that check ran after ``make signoff``. None of these commits
differs from the release in an input of a stage. The release commit of 1.2, c2b0208, adds the run's records and
documents to them, and the picture of the resized cells (``runs/release_1_2.rst``).

To rebuild a release, clone the repository, check out the release's commit and run the sign-off:

.. code-block:: none

   git checkout 56ab63c
   make signoff THREADS=8

``make signoff`` rebuilds every database of that commit from its sources, the ECOs included, and then runs the
sign-off and the project's own checks. Release 1.1 builds its layout in ``build/pdet_eco1`` (``make eco1``) from the
final database of release 1.0 in ``build/pdet``, and applies its patches to a copy of the sources with ``make
eco1-src``. Release 1.2 builds its layout in ``build/pdet_eco2`` (``make eco2``) from the final database of release
1.1, and applies eco1's and eco2's patches to a copy of the sources with ``make eco2-src``. At a commit of release
1.2 or later, ``make signoff`` judges all three releases and runs the own checks on the layout of release 1.2.
