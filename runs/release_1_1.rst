Release 1.1: the eco1 change
============================

Release 1.1 is the ECO ``eco1`` on the final database of release 1.0: the IDCODE version in tie cells that one metal
change can flip, 89 clusters of spare cells, and nothing else. ``make eco1`` builds it in ``build/pdet_eco1`` from
``build/pdet/6_final.odb`` (``mk/release_eco1.mk``, ``flow/eco1/``), and ``signoff/pdet_eco1.toml`` judges it with
the locked limits and a ``[frozen]`` table from that database. Run 14 is the release run, one ``make signoff
THREADS=8 ECO1_SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder.

Development on run 13's layout
------------------------------

The stage was brought up on the final database of run 13. A fresh build of release 1.0 (the first part of run 14)
gave a netlist and DEF byte for byte equal to run 13's, so the development figures carry over. Each problem below
was found on a development run and fixed in the flow before run 14.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Found
     - Cause and fix
   * - 165 cluster sites for a 100 um reach from a plain lattice, sites moved out of macros and one site per far
       cell
     - The west strip, the SRAM channels and the register strips are narrow. A lattice of diamonds seeds the open
       rows and a greedy cover takes the rest: 109 clusters reach every cell within 100 um and 79 within 120 um. The
       plan takes 120 um, about 2% of the cells, and ten more clusters over the control units.
   * - The nearest clock leaf with room lay up to 790 um from a cluster (median 160 um)
     - A new leaf buffer on the net that drives the nearest leaf buffers, where no leaf with room lies within 60 um.
   * - 12 Metal5 shorts with the straps over ``u_hist_a``
     - A spare joined a tree net across the SRAM, where Metal5 is strapped and Metal1 to Metal4 are blocked. No net
       is joined across a macro.
   * - ``eco1_timing: func, worst setup slack -0.330 ns with the fill``, ``rst_n`` to the TAP's reset pins
       (``set_max_delay`` 8.68 ns)
     - The copied cone took ``rst_n`` at its pad net, 1.6 mm from the TAP, which loaded the reset path. Each input of
       the change is moved to the nearest buffered copy of its net (5 inputs): +0.011 ns.
   * - Skew 1.326 ns against 0.6 ns in ``make check-clock-tree``, a spare flop clocked at 1.188 ns
     - It sat on the leaf of a root clock gate, near the root. Only leaves of flops whose mean arrival lies within
       5% to 95% of the tree's spread take spares, and the new leaf buffers are ``sg13g2_buf_16`` (a ``buf_8`` leaf
       gave 150.9 ps of clock slew against 150 ps at the typical corner).
   * - ``grid``: 3,326 supply pins on no net; ``routing`` and ``lvs``: 551 open nets
     - ``global_connect`` skips dont_touch cells, and the database keeps no connection rules: the rules are given
       again and dont_touch is set after. Incremental global routing takes up only nets created or changed inside
       its window, and joining a pin again does not count: every changed net is made again inside the window.
   * - ``DRT-0222``: the old output nets of four gates that the change left without load kept only their driver
     - Those nets are taken off their gates.
   * - Antenna ratio 213 against 200 on Metal4 at a buffer of the scan enable tree, and then 202 and 228 on two
       nets; jumpers (``repair_antennas -jumper_only``) mended none
     - Each tree net takes one cluster, a spare gate's test enable joins a scan enable net only within 60 um (10 of
       89 stay on a tie), and a diode placed in filler space beside each broken gate mends the rest, in a session of
       its own, since a second detailed route in the placing session crashed in pin access.
   * - ``coverage``: the ``[[coverage.exclude]]`` of ``rev_code`` matched 0 points
     - The coverage check counts no point in a module of cell instances, so the exclusion is written as a comment.
   * - ``[frozen]`` counted no removed cell although about 3,800 fillers were displaced
     - The comparison leaves fillers out, so the table needs no ``except``. The removed fillers are listed in
       ``build/pdet_eco1/reports/displaced_fillers.txt``.

Run 14
------

Run 14 ran in a fresh clone with an empty build folder at eight threads. ``make finish`` built release 1.0 first, at
commit 56ab63c, in 99 minutes; its netlist and DEF came out byte for byte equal to run 13's. The clone was then brought
to commit 6cf1cb3, whose changes touch no input of a release 1.0 stage, and ``make signoff THREADS=8
ECO1_SIGNOFF_ARGS=--record`` started. It was stopped once by a stop signal meant for another process
while the change was being extracted, and started again in the same clone, where make went on from the extraction.
The timing stage then read -0.089 ns on the reset recovery path of the TAP. That figure belonged to its own session,
not to the layout: the SDC chose its reference register before the extraction was read, from unextracted wires, 0.24
ns off the mean clock arrival. The stage was corrected to time one corner a session with the extraction read first
(commit 999b930, which changes only the timing stage and ``make signoff``), and ``make signoff`` was started once more
in the same clone. It redid the extraction and everything after it and went through. The stages before the
extraction (patches, synthesis, logic, spares, routing, antenna repair) ran once, at commit 6cf1cb3, with inputs equal
to those of 999b930.

``make eco1`` reported, from ``build/pdet_eco1/logs``::

   changed: 2 registers with a new next state, 2 rewired to new cells, 0 new registers
   eco1_logic: 4 registers moved, 46 cells and 42 nets added, 4 start cells left without load
   eco1_spares: 5 inputs of the change moved to a nearer buffered copy of their net
   eco1_spares: 1154 spare cells and 441 ties in 89 clusters, 70 new clock leaves, 10 gate test enables on a tie
   eco1_spares: reach to the nearest cluster, median 71.2 um, largest 128.6 um, 99.92% of 48060 cells within 120 um
   eco1_spares: 3796 fillers displaced, 2127 fillers added
   eco1_route: 736 nets to route, 553 of them new, 4 nets of unloaded gates taken off
   eco1_antenna: diode eco1_diode_1 at 928.32 691.74 on net7245 for fanout7245/A
   eco1_antenna: diode eco1_diode_2 at 1494.72 1625.40 on net7946 for fanout7944/A
   eco1_timing: func at the slow corner, worst setup slack 0.013 ns, worst hold slack 0.143 ns
   eco1_timing: shift at the fast corner, worst setup slack 15.725 ns, worst hold slack 0.010 ns

``signoff run signoff/pdet_eco1.toml --record`` ended ``SIGNOFF OPEN pdet_eco1 (not signed off): 29 passed; open:
routing``, the open item being the tool row of the bond pads. ``signoff run signoff/pdet.toml`` on release 1.0 in the
same run ended ``SIGNOFF OPEN pdet (not signed off): 29 passed; open: routing``, lock and record among the passes.
The ``[frozen]`` check passed 4 of 4 (placement, pins, pin order, outline) with ``cells_added=1707
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1172``; it leaves fillers out, so the 3,796 displaced
fillers are neither counted nor listed. What the other checks did with the spares: ``size`` counts the synthesized
netlist, which has none, so ``synth_cells`` moved only with the revision ties (41,177 to 41,200); ``placement``
counts them, utilization 60.6% to 61.9%; ``equiv`` and ``rtl`` passed with the spare flops in the layout (the
frozen-design netlist has no such registers, and no entry was needed); ``gatesim`` passed from its random starts;
``structure`` and ``constrained`` passed with the spares' outputs open and their inputs on ties; ``clocks`` passed
with the 104 spare flops and 89 spare gates as sinks; ``electrical`` passed 46 of 46 with every tie at 8 loads or
fewer; ``lvs`` passed 27 of 27.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 13)
     - Release 1.1 (run 14)
   * - Setup, slow corner (func, capture, shift, tap)
     - +0.176, +0.181, +10.17, +23.14 ns
     - +0.141, +0.147, +10.16, +23.14 ns
   * - Hold, worst (fast corner)
     - +0.037 ns
     - +0.010 ns (shift), +0.032 ns (func)
   * - Cell area, utilization
     - 763,407 um2, 60.6%
     - 790,701 um2, 61.9%
   * - Placed cells (sign-off count)
     - 52,466
     - 54,179
   * - Wire, vias
     - 2,716 mm, 355,597
     - 2,745 mm, 362,912
   * - Power at full load, of it clock
     - 50.2 mW, 18.4 mW
     - 52.0 mW, 19.7 mW
   * - Static IR drop
     - 0.32%
     - 0.33%
   * - DRC markers, LVS
     - 0, 27 of 27
     - 0, 27 of 27

The project's own checks on the layout of release 1.1, run by ``make signoff`` in two groups side by side (the
idle-power cases beside the rest), all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0 (run 13)
     - Release 1.1 (run 14)
   * - Setup with the GDS fill grounded (``make check-fill-timing``)
     - +0.056 ns
     - +0.013 ns, hold +0.009 ns, slack 102 of 102 and electrical 46 of 46 (its fault case: -0.188 ns, fails)
   * - Core clock insertion and skew (``make check-clock-tree``)
     - 2.463 ns and 0.369 ns, 4,452 sinks
     - 2.538 ns and 0.445 ns, 4,556 sinks (the spare flops and gates among them)
   * - Hold buffers (``make check-hold-share``)
     - 0.64%
     - 0.62% (the same 291 buffers over more cell area)
   * - Fill density (``make check-fill-density``)
     - lowest 800 um window 26.8% (Metal3)
     - lowest 800 um window 26.7% (Metal3), every layer in range
   * - Idle power, typical corner (``make idle-power``)
     - 5.8% (2.169 of 37.167 mW)
     - 5.9% (2.272 of 38.835 mW); slow 5.9%, fast 5.9%
   * - Scan shift and BIST on the final netlist (``make sims``)
     - pass
     - pass, IDCODE 0x25044001 in both, 575 bits on every chain, BIST 11111111 and 11111011 with the planted fault
   * - Views read back (``make views-check``)
     - pass
     - pass, func +0.141 ns setup on ``pdet_chip.v`` with the SPEF

What went unchecked or stays weak: hold is down to +0.010 ns in shift mode at the fast corner (+0.009 ns with the fill
grounded), where the spare flops loaded some clock leaves; the fill-grounded setup margin is +0.013 ns on the reset
recovery path of the TAP, against +0.056 ns in release 1.0, because the copied cone adds a load to the ``rst_n``
tree; utilization rose 1.3 points, not under one as planned; the spare cells and the four gates left without load
are untested by scan; the kit's stricter antenna deck and the fill as floating metal were not run on this layout.
