.. ===========================================================================
.. r15_top_runs_and_eco.rst: flat reference, top runs, top ECO
.. ===========================================================================

==========================================================
r15 Flat port reference, the top's sign-off runs, top ECO
==========================================================

1 Runs
======

Both levels were rebuilt by make on a new machine from commit c6e80ed. The
top's closing table came out as in r14 run h (flow setup -4.6 ps at SS,
hold +4.5 ps at FF), and the top rebuilt after the constraint change of
run e gave the same DEF. The runs are listed below.

====  ==============================================  ==================================================
run   what                                            on
====  ==============================================  ==================================================
a     whole sign-off run of the slice, ``-j 4         slice of commit 223ddfa, unchanged since
      --record``
b     whole sign-off run of the top, ``-j 11          top of commit 8403ede, beside run a and the ECO
      --record``
c     ``signoff run --only drc -j 8``, own ``--out``  top of commit 8403ede
d     top ECO stage, standard cells free to move      commit e83f1c8 on the top of 8403ede
e     the same with a setup margin of 30 ps           commit e83f1c8 with that one setting
f     trial pass repairing on the sign-off's          commit 909bca9 (``make eco-top-fix``) on run d
      extraction
g     run f's pass with hold repaired to 2 ps and     909bca9 with those settings, not kept
      slew repaired after it
h     flat timing on the flow's and the sign-off's    top of commit 8403ede, slice of 223ddfa
      extraction
i     mutant check of both levels, a directed test    commit 65aae97
      added
====  ==============================================  ==================================================

2 Flat timing of the top's port budgets
=======================================

The top's constraints place each port delay against the register nearest
the mean clock arrival of all registers. At the top's own sign-off these
are the top's registers, because the slices are blocks, and the
specification counts the budgets from them. Flat, the slices' registers
joined that mean and moved it 40.6 ps later at SS, so the selection ports'
stages missed setup by 40.4 ps in r14. In flat timing the reference now
comes from the top's registers alone (commit 8403ede, ``top_mean_arrival``
in ``flow/flat_timing.tcl``); outside flat timing the constraints are
unchanged. ``TIMING_STAGE=signoff`` reads the netlists and parasitics
that the levels' last sign-off runs wrote (commit caf65d1).

The table gives the worst slack in ps of run h for each extraction.

=============  =====================  =====================  =====================  =====================
run            setup, flow            hold, flow             setup, sign-off        hold, sign-off
=============  =====================  =====================  =====================  =====================
func SS        -4.93                  +21.45                 +0.03                  +20.78
func FF        +123.95                +4.50                  +126.82                +2.05
func TT        +81.45                 +12.92                 +82.67                 +10.22
=============  =====================  =====================  =====================  =====================

The shift runs give the same hold figures. On the sign-off's extraction
the flat design meets setup and hold at every corner in both modes, with
0.03 ps to spare. On the flow's extraction it misses setup by 4.9 ps at the
same selection port stages that the own row ``sge_top_flow_slack`` lists.

3 Whole sign-off runs
=====================

Run a repeated the slice's whole run of r14 on the rebuilt slice. It
ended in SIGNOFF PASS with 28 checks passed and the figures of r14 to the
last digit (setup +13.1 ps, hold +1.9 ps, 144.1 mW), so
``runs/signoff.csv`` did not change. It took 10,239 s beside the top's
runs, most of it in the timing audit.

Run b, the top's first whole run since r08, was stopped after 12 minutes
by the machine's out-of-memory killer, which took the run's own process at
13.9 GB while run a, the ECO stage and two probes ran beside it. The
checks that had ended all passed:

::

  PASS  structure    7 of 7 items passed, 99 s
  PASS  bench        16 of 16 items passed, 236 s
  PASS  crossings    10 of 10 items passed, 352 s
  PASS  parasitics   3 of 3 items passed, 551 s
  PASS  electrical   13 of 13 items passed, 558 s
  PASS  slack        45 of 45 items passed, 583 s
  PASS  equiv        6 of 6 items passed, 662 s

with size, design, placement, coverage, grid, macros and corners. Its
timing audit kept running for 25 minutes after the stop and traced 1,314
ports in ``func`` and 1,331 in ``shift``, about 53 ports a minute in each
mode. The slice's audit in run a traced each of its 1,290 ports twice (the
rows marked before and after in its trace), at about 16 and then 21 ports
a minute. At the top's rate the two passes over 10,023 ports take about 6
hours in each mode, beside a DRC of about an hour; with the rebuild and
the slice's run that must come first, the top's whole run does not fit in
a session of eight hours. The audit rows stay as tool items with this
measurement.

Run c ran the top's DRC in full again with version 1.6d of the sign-off,
since its row rests on a tool item. It took 5,356 s at 8 jobs beside the
other runs and found one judged rule, as in r13:

::

  OPEN  drc          3 of 4 items passed, 5356 s
      fail rule/M4.S.2: 499 of 'Min. horizontal spacing between M4 : 40nm' at (317.38, 88.57) in
           sge_top, (317.38, 87.85) in sge_top, (317.38, 173.48) in sge_top and 496 more

A script read the markers against the register files' places in the
routed slice and the slices' places in the top: all 499 lie inside the
outline of one of the 64 register files, where the deck judges the
abstract's own pins beside its own M4 supply strips. The row stays a tool
item with this run's figures.

4 Top ECO
=========

The frozen top at the new capacitance, with the ECO slice's views, reads
setup -33.3 ps at SS in the flow (86 ends; the reset assertion bound to
``mem6_tready`` and ``mem7_tready`` and the selection port stages) and hold
+4.2 ps at FF. The top holds no banned instance. Three ways of keeping the
frozen placement failed:

- Frozen cells put back after each repair pass, as in r13: the repair's
  own legalization moved about 2,000 frozen cells in each of four passes,
  and at the end 58 hold buffers found no room in the memory stages, which
  the frozen top fills to 98% (``DPL-0036``).
- Frozen cells locked through the repair (a probe on the frozen top at the
  new capacitance): the repair changed nothing, and setup stayed at
  -33.5 ps.

Run d lets standard cells move and keeps the slices, pins and outline
(``[frozen]`` keeps pins, pin order and outline; the change count's
``--kept sge_slice`` holds the slices). The stage repairs as the top's
closing stage does, in two rounds, each routed and extracted:

=======================  ========  =======  ========  =======  ========
stage, run d             SS setup  SS hold  FF setup  FF hold  SS fails
=======================  ========  =======  ========  =======  ========
frozen, new capacitance  -33.3     +27.7    +119.1    +4.2     86
round 1, extracted       -7.1      +27.6    +122.5    +4.1     9
round 2, extracted       -5.4      +27.6    +122.4    +5.3     3
=======================  ========  =======  ========  =======  ========

It changed 5,449 of 123,393 instances (4.42%: 2,478 added, 338 resized,
2,674 moved, none removed) and left no banned instance. The sign-off's
``--only slack,electrical,parasitics,frozen`` passed frozen, electrical
and parasitics and failed slack:

::

  FAIL  slack        44 of 45 items passed, 884 s
      fail setup/func/SS: -0.026368 ns (at least 0), u_link_pipe_7.u_port_stage.launch_q[94]$_DFF_P_/QN
           to u_link_pipe_7.u_slice_stage.g_entry[1].entry_q[94]$_DFF_P_/D; 23 of 57460 endpoints miss,
           by 0.2024 ns in all
  figures: setup_slack_ns=-0.026368 hold_slack_ns=0.000822

The flow's timer reads the same path at +15.7 ps. Along it the launch
clock arrives 17 ps later at sign-off and the data takes 33 ps longer,
mostly in two buffers that drive 33 to 38 fF of wire across the row. The
two extractions agree on those nets (1,904 and 1,917 ohm, 31.7 and
32.3 fF), so the gap lies in the delay calculation on long wires and not
in the parasitics. The flow's timer reading the sign-off's SPEF gives
-26.5 ps on that path, as the sign-off does.

Three further attempts followed, whose sign-off figures are listed below
beside run d's. Run e repaired setup with a margin of 30 ps in place of
5 ps. Run f (``make eco-top-fix``) had the sign-off extract run d's
database in a folder of its own, repaired on that extraction and routed
again. Run g repeated run f with hold repaired only to 2 ps and slew
repaired after it, with the case analysis lifted.

======  ===========  ==========  =====================  ========  =========
run     setup (ps)   hold (ps)   slew                   changed   frozen
======  ===========  ==========  =====================  ========  =========
d       -26.4 (23)   +0.8        pass                   4.42%     pass
e       -20.7 (15)   -1.8 (3)    pass                   4.45%     pass
f       -4.9 (12)    -4.2 (4)    2 pins, 0.4027 ns      9.78%     pass
g       -27.6 (24)   +0.3        pass                   6.14%     pass
======  ===========  ==========  =====================  ========  =========

Setup is the worst at SS in ``func`` and hold at FF, with the number of
failing ends in parentheses. Run f's repair inserted 1,394 cells and its
legalization moved 5,195 more frozen cells, past the 8% that the ECO's
configuration allows the top too, and its hold buffers went in on the
sign-off's extraction while the routed result read hold 6.1 ps short in
the flow. In run g the slew repair on the sign-off's extraction took setup
from -4.3 back to -35.0 ps before routing. The ECO database stays that of
run d, and ``make eco-top-fix`` that of run f. Its misses follow from
the frozen top: the port and link stages were closed with under 1 ps of
setup and hold and their strips filled to 98%, so the 10% of added wire
capacitance leaves neither margin nor room for repair.

5 Hand-off views
================

``make handoff`` built the 22 views of both levels from the ECO databases
(the slice's, and the top's of run d) and checked its manifest:

::

  handoff_manifest: wrote build/handoff/manifest.json, 22 views
  handoff_manifest: PASS, 22 views of 2 levels

The slice's views took about 3 minutes and the top's about 6. The top's
views come from an ECO database that misses setup at sign-off, so they
show that the hand-off builds and are not yet the release.

6 Mutants
=========

The top's draw left a survivor in ``sge_packer`` that held lane 0's
arrival-due check at 0 in slice 0: a beat whose single BSS value arrives
exactly when due then closed a cycle late, 16 cycles after its selection
beat. No run sent such beats to slices 0 and 3. The test ``due_arrival``
(commit 65aae97) sends beats of one to eight consecutive rows, each alone,
to every slice with the latency check on; run with the drawn change made
by hand in slice 0 it fails three times ("presented 16 cycles after its
selection beat"). The mutant check (run i) now catches 29 of 30 at the top
(18 of 20 in control logic) and 28 of 30 at the slice (17 of 20); the
bench keeps twelve runs and takes 27.4 s.

The other survivors were traced through the bench's runs and the mutated
netlist, and no proof was run for them. At the slice they are a byte index
bit that is always 1 where it is read, a lane compare of slots 5 and 6
for lane pairs that adjacent queue entries never hold, lane 2's due check
where lane 0 always holds an older value under the latency bound, and two
spill enables that need an open-row count of 28 or a value at position 31,
beyond the reachable 16 and 23. At the top they are a clock gate's test
enable, a spill flag in slice 5 that needs three closed rows in a BSS job,
and a queue entry's valid flag, which is recomputed from the reset count.
The trace also showed that the packer's age counters wrap at 64 cycles, so
a value that waits 64 cycles or more would look young; no run waits that
long, and the specification's latency bound is 15 cycles.

7 Open
======

- No whole sign-off run of the top has finished on this layout (run b);
  ``record`` and ``levels`` stay open with the audit's tool rows.
- The top's ECO misses setup at sign-off by 26.4 ps (run d) after four
  attempts; closing it needs a frozen top with setup margin on its long
  links and room in its strips.
- The memory stages of columns 0 to 3 are placed up to 98.4% against the
  80% ceiling, which also left the ECO no room to keep the frozen
  placement.
