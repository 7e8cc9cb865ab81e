.. ===========================================================================
.. r21_top_whole_run.rst: the top's first whole sign-off run since r08
.. ===========================================================================

===================================================
r21 The top's whole sign-off run and its audit
===================================================

1 Runs
======

The timing audit had been left out of every top run since r15, whose
measurement put it at about 6 hours. It was tried again on the layouts of
r20, with no change to them. The runs are listed below.

====  ================================================  ==================================================
run   what                                              on
====  ================================================  ==================================================
a     ``--only clocks`` of the top, ``-j 4``, stopped   top of r20 run h, commit 4a68533
      after 18 minutes to measure the audit's rate
b     whole sign-off run of the top, ``-j 4``,          top of r20 run h, commit 9cd3109, from the
      ``--record``                                      project's own checkout, so the lock is compared
c     ``--only clocks,sdc,constrained,exceptions`` of   ECO top of r20 run h, commit 9cd3109
      the ECO top, ``-j 2``
d     the same as run c at ``-j 4``                     ECO top of r20 run h, commit 9cd3109
====  ================================================  ==================================================

2 The audit's rate
==================

Run a traced 1,100 ports of 10,023 in ``func`` in 11.5 minutes (about 96 a
minute), where the top's run of r15 traced about 53 a minute with other
runs beside it. In run b the audit began 18 minutes into the run; its
first pass over the ports of each mode took about 50 minutes and its second
about 50 more, and the ``sdc``, ``constrained``, ``exceptions`` and
``clocks`` checks ended 7,195 to 7,205 s into the run. The whole run took
8,689 s, its DRC the last check to end.

3 The top's whole run
=====================

Run b ended as below (``SIGNOFF FAIL`` only because of two pending rows,
see below):

::

  PASS  slack        45 of 45 items passed, 1078 s
  OPEN  ir           0 of 2 items passed, 1570 s
  PASS  gatesim      24 of 24 items passed, 2555 s
  PASS  mutants      2 of 2 items passed, 6592 s
  PASS  exceptions   19 of 19 items passed ... (3 items), 7195 s
  OPEN  clocks       15 of 16 items passed, 7197 s
          fail port_skew/func/SS/clk: 0.042313 ns (at most 0.0357),
          u_link_pipe_7.u_port_stage.launch_q[7]$_DFF_P_/CLK at 0.5273, mean 0.485;
          491 of 19928 port registers over
  PASS  constrained  19 of 19 items passed, 7198 s
  PASS  sdc          21 of 21 items passed, 7205 s
  OPEN  drc          3 of 4 items passed, 8689 s
          fail rule/M4.S.2: 498 of 'Min. horizontal spacing between M4 : 40nm' ...
  FAIL  levels       1 of 2 items passed, 0 s
          fail pending/*: nothing fails under the pending row sge_top:levels: remove the row
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row sge_top:record: remove the row
          note: 15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL sge_top (not signed off): 25 passed; failed: levels, record;
    open: ir, drc, clocks; not applicable: frozen, antenna, rebuilt, faults

(The exceptions line is shortened here.) Every other check passed: lock,
size, structure, placement, design, crossings, grid, equiv, rtl, lvs,
parasitics, electrical, corners, power, bench, macros, coverage and
routing. ``levels`` found the slice's whole run of r20 passed, and
``record`` wrote the top's 15 figures to ``runs/signoff.csv`` for the
first time. Both failed only on their own pending rows, which said that no
whole run had finished; those rows, and the rows of ``sdc``,
``constrained`` and ``exceptions``, are taken out. With them out, the
failures of run b are all on the pending list (``ir``, ``drc`` and
``clocks``); no run has been made with the new list.

Setup and hold read +6.04 ps and +5.52 ps, mutants 29 of 30 and 18 of 20
in control, lines and branches 100%, and the drop 11.12% on VDD, all as in
r20.

4 Port skew at the top
======================

The ``clocks`` check holds every register on a port path within 5% of the
period (35.7 ps) of the mean clock arrival, at each corner. At SS the
top's port registers spread 42.3 ps from their mean of 485.0 ps, and 491
of 19,928 are over; at TT (31.7 ps) and FF (26.6 ps) all pass. A grouping
of the clock sinks of run b's timing at SS (``sink`` rows of its trace)
shows where they lie:

==================================  ==========  ===========  ============
registers                           count       mean (ps)    over 520.7
==================================  ==========  ===========  ============
selection links' port stages (8)    2,296       508.6-518.3  458
job distributor                     64          521.1        56
CDC                                 49          520.9        34
selection links' slice stages (8)   4,504       468.5-500.6  0
memory stages (8)                   8,320       462.4-504.2  0
result stages (8)                   9,352       459.6-505.5  0
==================================  ==========  ===========  ============

(The job distributor's and the CDC's registers are counted here whether
or not they lie on a port path.) Every register over the limit hangs on
the west strip's branch of the tree, which arrives about 30 ps after the
columns' strips at SS. The tree stage balances that branch on global-route
estimates (r14, where it came to +10 ps at SS), and after r19 widened the
strip and r20's closing and mending passes, the routed top puts it 30 ps
late again. The project's clock report gave the same spread (41.4 ps off
the mean at SS on the ECO top, r20) without holding it to the limit.

The late branch is what the port paths were closed against: the input
paths' hold repair and the mending pass's setup at the west port stages
count on it. Bringing the branch 7 ps or more earlier at SS means mending
those paths again, and then another audit of about 2 hours at each top,
which the session did not leave time for. ``sge_top:clocks`` now gives
this miss in place of the tool reason.

5 The ECO top's audit
=====================

Run c, at ``-j 2``, ran the audit of ``func`` alone, so run d started the
same checks at ``-j 4`` beside it.

Run d ended after 6,985 s; run c, which had traced the second pass of
``func`` and started ``shift``, was then stopped:

::

  PASS  exceptions   3 of 3 items passed, 6974 s
  OPEN  clocks       15 of 16 items passed, 6975 s
          fail port_skew/func/SS/clk: 0.041256 ns (at most 0.0357),
          u_link_pipe_1.u_port_stage.launch_q[20]$_DFF_P_/CLK at 0.5445, mean 0.5032;
          214 of 19928 port registers over
  PASS  constrained  19 of 19 items passed, 6976 s
  PASS  sdc          21 of 21 items passed, 6985 s

The ECO top's port registers miss on the same west strip branch, by up to
5.6 ps, with fewer of them over (214) since its mean lies 18 ps later than
the frozen top's. The rows of ``sdc``, ``constrained`` and ``exceptions``
are taken out for the ECO top too, and ``sge_top_eco:clocks`` gives the
miss. Its exceptions note names the two reset multicycle paths of the
``func`` constraints as needing the project's proof or assertion, which
the assertion in ``sge_top`` that the constraints cite gives.
