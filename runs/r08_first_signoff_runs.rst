.. ===========================================================================
.. r08_first_signoff_runs.rst: the first whole sign-off run of each level
.. ===========================================================================

=======================================
r08 First whole sign-off run per level
=======================================

1 Runs
======

The slice of r07 and the top routed with it (flow of commit 408331a, hold
repair without a cap) were each taken through a whole ``signoff run``, both
modes (``func`` and ``shift``) and three corners, the slice first. The
slice's run took 2 h 22 min with four jobs, and the top's ran after it.

2 Slice
=======

The slice's run ended in SIGNOFF FAIL with 20 checks passed. The checks
that did not pass are listed below.

============  =======  ==========================================================
check         result   reason
============  =======  ==========================================================
gatesim       fail     all 24 runs: the top's link stage asserted at the first
                       clock edge (section 4); passes since 48684ce
ir            fail     2.40% on VDD and 2.20% on VSS (16.8 mV), at most 1.0%
drc           fail     88 markers of V1.S.3 in 54 of 270 windows
clocks        error    the timing audit had not finished after 60 minutes
sdc           error    as clocks, one audit
constrained   error    as clocks, one audit
exceptions    error    as clocks, one audit
record        error    no row in runs/signoff.csv yet
mutants       open     24 of 30 caught (80%, bar 85%), listed
============  =======  ==========================================================

The figures of the passing checks are listed below.

============================  ============================================
figure                        value
============================  ============================================
setup slack, SS               +18.9 ps (func), +5.54 ns (shift)
hold slack, FF and SS         +7.5 ps and +11.7 ps (both modes)
cells                         79,867 synthesized, 78,931 logic, 94,969 placed
die, core                     91.584 x 265.680 um, 90.504 x 264.600 um
utilization                   68.3%
power, TT, workload           132.3 mW (85.4 of it in the eight banks)
coverage                      lines 100% (850), branches 99.6% (251 of 252)
gather rate                   0.649
router violations             0
============================  ============================================

::

  FAIL  ir           0 of 2 items passed, 5596 s
          fail drop/VDD: 2.4033 % (at most 1), 16.8 mV at clkbuf_leaf_344_clk (10.746, 178.47)
  FAIL  drc          3 of 4 items passed, 7658 s
          fail rule/V1.S.3: 88 of 'Min. corner-to-corner spacing between two V1 instances'

3 Diagnosis
===========

The drop is local. Across the slice it averages 0.3 mV and stays at or
under 6 mV (0.86%), but a large leaf buffer of the clock tree beside the
west bank column draws 259 uA from an M1 rail whose nearest M5 strap lies
2.7 um east, since the straps over the bank halo meet no rail. M2 rails under
the M1 rails, and straps 2.88 um apart in place of 3.84 um, were each tried
on the whole slice: with M2 rails the router left 10 to 12 violations at
the mirrored banks' pins, and with the closer straps 191, so neither was
taken. A strap pair moved to the edge of the halo is the next trial.

The timing audit that serves clocks, sdc, constrained and exceptions
traces each port's paths one after the other. It had traced 200 of the
slice's 1,290 ports when it stopped at its limit. The early run in CI
covers sdc, constrained and exceptions on the placed slice, and the clock
report (``make clock-report-slice``) gives the latencies and skew.

4 Power-up assertions
=====================

Every gate-level run failed at time 0 on ``credit_overrun`` in the top's
link stage. The gate-level runs start all registers at 1, so the top's
reset tree reads as released for the cycles that the reset takes to reach
the stage, and the assertion fired on the power-up state. The link, port
and packer assertions now wait until their stage has seen its reset
(commit 48684ce). The sign-off's gate-level check, run alone on the same
slice, then passed all 24 runs:

::

  PASS  gatesim      24 of 24 items passed, 2686 s

5 Top
=====

The top's first whole run, on the routed top of commit 408331a, was
stopped in its DRC step: the flow's deck runs on 505 windows of 10 um (a
fifth of the die), and two windows took about 9 minutes each, some 19
hours in all with four jobs. Up to then it had failed structure (the lockup
latch, the unread byte offset bits and the scan outputs driven twice) and
crossings (the APB reset reaching its registers from the synchronizer's
asynchronous clear), which commits 48684ce and 06aee69 mend. Every check
but DRC was then run on the routed top of commit 06aee69, with the results
listed below.

============  =======  ==========================================================
check         result   figure or reason
============  =======  ==========================================================
structure     pass     7 of 7
crossings     pass     10 of 10
equiv         pass     with the slices' scan inputs held at 0
lvs           pass     traced to the slices' and cells' pins
power         pass     all pins annotated
slack         open     setup -63.1 ps (func SS); hold -146.8 ps at SS, -92.2 ps
                       at FF; removal -149.7 ps in shift at the synchronizer
electrical    fail     66 pins over 0.32 ns of slew at SS; 7,332 ports with no
                       buffer
corners       pass     11 of 11
bench         pass     16 of 16, gather rate 0.649
coverage      pass     3 of 3
ir            pass     VDD 6.7 mV (0.96%), VSS 5.6 mV (0.80%) at the 66 and 64
                       bump feed points, read from the run's voltage files
routing       pass     6 of 6, no router marker, no open or short
gatesim       pass     24 of 24, with the slices as RTL
============  =======  ==========================================================

::

  OPEN  slack        35 of 45 items passed, 2448 s
          fail setup/func/SS: -0.063139 ns (at least 0), mem6_tdata[115] to u_mem_slice_6.entry_1_q[115]$_DFF_P_/D
          fail hold/func/SS: -0.14683 ns (at least 0), sel2_data[117] to u_link_pipe_2.u_port_stage.held_q[117]$_DFF_P_/D
