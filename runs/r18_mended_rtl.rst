.. ===========================================================================
.. r18_mended_rtl.rst: three RTL faults and the shift hop, laid out again
.. ===========================================================================

======================================================
r18 Three RTL faults and the shift hop, laid out again
======================================================

1 Runs
======

Three RTL faults were mended, the shift constraints were made to time
scan chain 0's lockup latch hop, and both levels were laid out again from
the mended RTL on a new machine, with an empty build. The runs are listed
below.

====  ==============================================  ==================================================
run   what                                            on
====  ==============================================  ==================================================
a     slice to GDS and views (``make gds-slice        slice RTL of 2b4a14c
      views-slice``)
b     the slice's kit-update ECO (``make eco-slice    commit 9d7c5c4
      eco-views-slice eco-gds-slice``)
c     top to GDS, closing stage with two rounds       top RTL of c0859d1, flow of 9d7c5c4
d     top of the RTL before the mend, in a build      commit 1bc2319 in a worktree of its own
      folder of its own
e     top to GDS, closing stage with one round        commit 0964845
f     whole sign-off run of the slice, ``-j 4``       slice of run a, commit 9d7c5c4
g     whole sign-off run of the ECO slice, ``-j 4``   ECO slice of run b, commit 0964845
h     the top's kit-update ECO on run c's top, then   ``make eco-top``, commits 9d7c5c4 and 0964845
      on run e's top
i     the same with one repair round, on run e's top  a scratch change of ``eco/top_eco.tcl``
j     ``--only slack,electrical,parasitics`` of the   top of run e, commit 0964845
      top, ``-j 2``
k     attempts at the top's closing stage (section    run c's routed database, scratch copies of the
      5)                                              stage
l     whole sign-off run of the slice again, with     slice of run a, commit 0964845
      ``--record``
m     the project's own checks on the new layouts     runs a, b and e
====  ==============================================  ==================================================

2 RTL faults
============

Each fault has a test in the testbench that failed on the RTL of 1bc2319
and passes on the mended RTL (commit 1a45be2).

A FOR chunk whose last block held fewer than ``BLOCK``/128 rows lost that
block. The slice control derived the block count as ``(rows + (127 <<
block_code)) >> (7 + block_code)``, which adds ``BLOCK`` - 2^``job_block``
where a ceiling needs ``BLOCK`` - 1. The count now adds ``BLOCK`` - 1
(2b4a14c). On the RTL before the mend ``+test=last_block`` read:

::

  slice 1: job_done of job 1 after 35 of its 66 lines
  got 4264b485, expected 77129b8c

and slice 0 took 35 of its 66 lines, gave one of two values and hung.
``+test=last_block_sweep`` covers every remainder that lost its block
(``BLOCK`` 256 with 1, 512 with 1 to 3 and 3 rows, 1024 with 1 to 7).

The selection link took a beat in the cycle after ``job_busy`` fell: the
port stage loaded its ready flop from ``job_busy`` of the cycle before. The
job distributor now gives the link its next busy state, so the flop equals
``job_busy`` (c0859d1). The memory register slices load their ready from
the slice stage's busy bit, which falls at least three cycles ahead of
``job_busy``, so they keep it. A check on every run now fails any cycle in
which ``sel<i>_ready`` or ``mem<i>_tready`` is 1 while ``job_busy[i]`` is 0.
Before the mend it failed all twelve runs, about once after every job, and
``+test=job_handover`` read ``slice 0 took a beat of job B in cycle 172,
with job_busy 0``. ``mem<i>_tready`` was never seen high there.

A BSS job never worked off a delay. The throttle admitted one beat every
other cycle, exactly the slice's BSS grant rate, so the backlog that a late
line or a result stall built stayed for the rest of the job: two beats in
the link's slice stage, a full mapper input buffer, and ``sel_ready`` of the
slice low every other cycle. The slice stage now sends the port stage a
flag, one flop at each end, after each cycle in which the slice held its
ready low, and the throttle then keeps ``sel<i>_ready`` low for one more
cycle after the next beat (c0859d1). ``+test=bss_recovery`` runs the case
of the slow first line, a 40-cycle result stall and a FOR control:

=====================================  ==================  ==================
case, values accepted 32 cycles        before the mend     mended
after the delayed ones were out
=====================================  ==================  ==================
BSS, first line 100 cycles late        22 cycles, all      15 at most
BSS, lines first, 40-cycle stall       22 cycles, all      15 at most
FOR, first beat on one bank            15 at most          15 at most
=====================================  ==================  ==================

With no stall the beats still go in every other cycle, and the twelve
runs of ``make sim`` pass in about 15 s.

3 Shift hop of scan chain 0
===========================

The shift constraints kept ``clk`` and ``apb_pclk`` asynchronous, removed
hold both ways and bounded every crossing with ``-ignore_clock_latency``,
so chain 0's hop from its lockup latch to the first core flop had no hold
check and no clock relation. Both shift clocks now come from one tester
clock in phase (integration notes, section 4), and the hop takes no
exception (5ac6d37). ``make scan-hop-top`` traces the chain and fails
unless the hop is timed by the clocks for setup and hold, half a period
apart. On the routed top with the old constraints it failed (setup bound
by an exception, no hold path); now:

::

  setup  scan_lockup_0 (apb_pclk) to u_cdc.response_data_q[23]$_DFFE_PP_ (clk): 5000.000 ps between the edges, slack 4905.210 ps
  hold   scan_lockup_0 (apb_pclk) to u_cdc.response_data_q[23]$_DFFE_PP_ (clk): 5000.000 ps between the edges, slack 5029.311 ps
  scan hop: PASS

4 Slice
=======

The slice of the mended RTL routed with setup +5.7 ps and hold +8.3 ps in
the flow (run a). Its ECO stopped in the second put-back round on a held
cell that the legalizer had pushed aside again; held cells are now
released for each round (9d7c5c4), and the ECO replaced 39 banned
instances and changed or added 991 (run b). The slice's whole run ended in
SIGNOFF PASS (run f):

::

  SIGNOFF PASS sge_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.016357 hold_slack_ns=0.006248 ir_drop_pct=0.772 power_mw=143.28
           mutants_percent=93.3 control_mutants_percent=85.0 drc_violations=0 synth_cells=81154

Its figures were recorded again in run l, which gave the same figures. The
ECO slice's whole run was made three times: the first was stopped by the
out-of-memory killer while four layout sessions ran beside it, and in the
second the simulator's build of the power check's activity bench was killed
the same way while the top's DRC ran beside it, so power and ir failed to
run. The third ran with only the slice's own run beside it (run g):

::

  SIGNOFF PASS sge_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: setup_slack_ns=0.009598 hold_slack_ns=0.009064 ir_drop_pct=0.778 power_mw=143.95
           eco_changed_cells_pct=1.0211 drc_violations=0 synth_cells=81154

Runs f, l and g were recorded with ``--record`` into ``runs/signoff.csv``.

5 Top
=====

The top of the mended RTL routed with setup -26.6 ps and hold +0.7 ps on
its extraction, and the closing stage's two rounds ended at -39.0 ps and
-33.2 ps (657 hold misses at FF, run c). The top of the RTL before the
mend, built by the same flow in a folder of its own, ends at -4.6 ps and
+4.5 ps as in r15 (run d), so the flow repeats exactly and the miss comes
from the new layout.

=======================  ========  =======  ========  =======  ========
stage, run c             SS setup  SS hold  FF setup  FF hold  FF holds
=======================  ========  =======  ========  =======  ========
routed, extracted        -26.6     +22.8    +113.2    +0.7     0
round 1, estimated       -9.0      +28.2    +126.4    +1.5     0
round 1, extracted       -42.7     +28.0    +128.9    -3.4     12
round 2, estimated       -518.3    +28.0    -207.0    -0.9     4
round 2, extracted       -39.0     +7.1     +111.4    -33.2    657
=======================  ========  =======  ========  =======  ========

The rounds judge new and changed nets by global-route estimates. In the
second round these read the scan hops between the west strip's port
stages up to 500 ps slow, and in the kit update's ECO up to 990 ps: after
the slew repair one port stage's own path from ``held_q[84]`` to
``launch_q[84]`` ran through 25 buffers that the repair had strung along
the scan hop sharing that net. Each round thus repairs misses that are not
there and crowds the port stages further.

The cause of the extracted misses is the west strip. At run e's end its
fence holds 2,012 um2 of cells in 2,650 um2 of rows, but none free near
the port stages' registers: the hold cells that repair puts on their
inputs and scan hops are legalized 50 to 80 um away (a hold cell for
``u_link_pipe_3.u_port_stage.held_q[41]`` at y = 128.8 um went to
y = 210.1 um), where their wires cost the paths' setup. In run c the port
stages' clock arrivals also spread from 441-467 ps to 450-503 ps at SS, as
their clock wires were laid again around the new cells. The attempts of run k are listed below.

=====================================================  ================  ===============
attempt, on run c's routed database unless named       SS setup (ps)     FF hold (ps)
=====================================================  ================  ===============
closing stage as committed, two rounds (run c)         -39.0             -33.2
registers and clock cells kept in place in the         -31.4             -25.2
rounds' legalization
and the clock nets' wires kept                         -31.4             -25.2
three rounds                                           -223.1            -26.3
each end mended on the extraction by the smallest      -27.6 estimated,  -1.6 estimated,
change, a delay cell added at the pin                  -489.4 routed     -6.0 routed
the same with cells swapped in place only              -352.0 routed     -20.8 routed
mending on the sign-off's extraction of run e, every   -1.3 estimated,   +3.0 estimated,
unchanged cell held in place                           -445.1 routed     -1.3 routed
port stage registers padded by 8 sites at placement    -62.0             +9.0
(a whole run)
one round, which repairs slew with the last round's    -10.1             -11.3
margin (run e, commit 0964845)
=====================================================  ================  ===============

One round is committed, as the least miss. The sign-off reads it as below
(run j):

::

  PASS  parasitics   3 of 3 items passed, 514 s
  FAIL  electrical   7 of 13 items passed, 515 s
          fail slew/func/SS: 3 pins over; worst hold95486/A 0.3727 ns (at most 0.32)
  FAIL  slack        42 of 45 items passed, 517 s
          fail setup/func/SS: -0.01238 ns (at least 0), sel4_data[108] to
               u_link_pipe_4.u_port_stage.launch_q[108]$_DFF_P_/D; 10 of 57508 endpoints miss
          fail hold/func/FF: -0.014038 ns (at least 0), sel3_data[22] to
               u_link_pipe_3.u_port_stage.held_q[22]$_DFF_P_/D; 91 of 57493 endpoints miss
          fail hold/shift/FF: -0.014038 ns (at least 0), the same

The kit update's ECO diverged from both tops and was stopped (runs h and
i). On run c's top it went from -68.2 ps at the new capacitance to
-207.9 ps after its first round, and its second round changed 17,040
cells. On run e's top it went from -39.8 ps setup and -13.3 ps hold at the
new capacitance to -193.9 ps after the first round and -424.5 ps after the
second, and with one round to -170.4 ps. No ECO top of the mended RTL
exists, so ``make handoff`` has no top database. The next step is room in
the west strip beside the port stages, for which the die has about
2,300 um2 left under its 250,000 um2, and repairs that judge the scan hops
by their extraction.

6 Own checks
============

The project's own checks on the new layouts (run m) are listed below.

==================================  ================================================
check                               result
==================================  ================================================
SLVT share (``make cell-mix-*``)    slice 20.0%, top 3.8%, no banned cell
floorplan, pins, layers, keep-out   pass at the slice, the ECO slice and the top;
                                    the top's memory strips at up to 94.5% (listed)
router violations                   0 at the slice and the top
scan shift                          every chain of the slice, the ECO slice and the
                                    top shifts
scan hop (``make scan-hop-top``)    pass, +4,905 ps setup and +5,029 ps hold
==================================  ================================================

The top's drop (``make drop-top`` and the sign-off's), its full DRC and
flat timing were not run on the new layouts, and the top's scan shift,
Vt mix and floorplan checks of an ECO top could not run, since it does
not exist.

7 Open
======

- The top misses setup by 12.4 ps and hold by 14.0 ps at sign-off, and
  three pins miss the slew limit (``sge_top:slack``,
  ``sge_top:electrical``).
- No ECO top of the mended RTL (``sge_top_eco_database``).
- The top's drop, DRC and flat timing were not run on the new layout. A
  DRC run of the top (``--only drc``, ``-j 6``) was stopped after 20
  minutes, since its memory took the ECO slice's run down.
- The flat timing rows of ``signoff/pending`` still excuse a miss of any
  size at their corner and mode, as the slack check's rows did before
  e0aac93.
