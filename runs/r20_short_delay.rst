.. ===========================================================================
.. r20_short_delay.rst: a BSS queue of one beat, both levels laid out again
.. ===========================================================================

==============================================================
r20 A BSS queue of one beat, both levels laid out again
==============================================================

1 Runs
======

The slice's link throttle left a queue of one beat behind any short delay
in a BSS job. The mend changes the slice's RTL, so both levels and both
ECO databases were laid out again from it by the committed flow, in the
build folder of r19. The runs are listed below.

====  ==============================================  ==================================================
run   what                                            on
====  ==============================================  ==================================================
a     the testbench on the RTL before and after the   commits 7d38dc7, 576f7ef and a8945c4
      mend (``make sim``)
b     slice to GDS and views (``make gds-slice        commit 576f7ef
      views-slice``)
c     the slice's kit-update ECO (``make eco-slice    commit 576f7ef
      eco-views-slice eco-gds-slice``)
d     top to GDS (``make gds-top``), closing stage    commit f16d60f
      only
e     ``--only slack,electrical,parasitics`` of the   top of run d, commit f16d60f
      top, ``-j 3``
f     the top's kit-update ECO on run d's top, and    commit f16d60f
      ``--only slack,electrical,parasitics,``
      ``frozen`` of it
g     top with the new mending stage, setup target    a scratch state of db07251
      3 ps, and ``--only slack,electrical,
      parasitics``
h     top and ECO top with the mending stage at       commit db07251
      6 ps (``make gds-top eco-top eco-gds-top``)
i     whole sign-off run of the slice, ``-j 3``,      slice of run b, commit f16d60f
      ``--record``
j     whole sign-off run of the ECO slice,            ECO slice of run c, commit f16d60f
      ``-j 3``, ``--record``
k     every check of the top but the timing audit     top of run h, commit db07251
      and ``drc``, ``-j 3``
l     ``--only drc`` of the top, ``-j 5``             top of run h, commit db07251
m     every check of the ECO top but the timing       ECO top of run h, commit db07251
      audit, ``drc``, power and the bench's checks,
      ``-j 2`` (started three times, see section 6)
n     ``--only power,ir`` of the top after run i      top of run h, commit db07251
o     flat timing of both level pairs (``make         runs h, i, j and k
      flat-timing``, stages ``signoff`` and ``eco``)
p     the project's own checks, the ECO top's clock   runs b, c and h
      report and ``make handoff``
q     the top's own drop analysis (``make drop-top``  runs h, i, j, n and the ECO top's
      on both tops, each with its own sign-off power  ``--only power,ir`` run, commit 4a68533
      run)
r     the SLVT share of the routed frozen slice and   runs b and h, commit 4a68533
      top (``make cell-mix-slice cell-mix-top`` with
      the routed netlists named)
====  ==============================================  ==================================================

2 The queue behind a short delay
================================

The link's port stage admits a BSS beat every other cycle, exactly the
rate at which the slice grants them, and lengthened that gap only after the
slice stage had seen the mapper's ``sel_ready`` low. That ready falls only
while the mapper's two-entry input buffer is full. A bank conflict of one
or two grant cycles leaves a queue of one beat, or of a few parts in the
gather queue, that fills nothing, so no flag reached the port and every
later value of the job took 16 or 17 cycles.

The new test ``+test=bss_short_delay`` (a8945c4) sends the case of rows 160
and 224 on slice 1 and random BSS beats with 12 one-cycle and 12 two-cycle
conflicts on slices 2 to 7 (run a). On the RTL of 7d38dc7 it read:

::

  ERROR cycle 561: slice 1, BSS, rows 160 and 224 on bank 4 at lines 2 and 3: 384 of 544
    checked values took more than 15 cycles (384 at 16 cycles), the worst 16 cycles
  ERROR cycle 561: slice 2, BSS, random beats with short conflicts: 102 of 254 checked
    values took more than 15 cycles (67 at 16 cycles 35 at 17 cycles)

A first mend dropped the mapper's ready for one cycle when a beat arrived
behind another in its buffer. It mended slice 1's case, but slices 2 to 7
still read 16 cycles, because their queue lay in the gather queue, behind
the mapper. The mend of 576f7ef watches the age of every BSS part at the
scheduler's grant register instead. A slice that keeps up grants the last
part of a value six cycles after the mapper took its beat, and any later
grant drops the mapper's ``sel_ready`` for one cycle, at most once in 13
cycles, which the link's existing flag turns into one more cycle of gap at
the port. All thirteen bench runs then pass, the new test at worst 15
cycles. In a scratch run with the recovery window cut from 32 to 16 cycles
the test still passed, and at 8 cycles it failed, so values recover within
16 cycles of the last delayed one. The gather rate of the workload run
stayed at 0.649.

3 The slice and its ECO
=======================

The slice was laid out again from the mended RTL by the committed flow
(run b): setup +4.4 ps at SS and hold +8.1 ps at FF in the flow's own
timing of the routed slice, against +16.4 ps and +6.2 ps at sign-off in
r18. Its kit-update ECO (run c) replaced 44 banned instances and changed
1,358 of 97,858 instances (1.39%), and ended at +6.5 ps and +9.0 ps in the
flow's timing:

=============================  ========  =======  ========  =======
stage, run c                   SS setup  SS hold  FF setup  FF hold
=============================  ========  =======  ========  =======
frozen, new capacitance        +6.2      +20.0    +167.1    +8.8
banned cells replaced          +3.3      +20.0    +167.1    +8.8
repaired, estimated            +7.7      +29.2    +167.1    +9.0
routed, extracted              +6.5      +29.3    +167.7    +9.0
=============================  ========  =======  ========  =======

4 The top and its mending stage
===============================

The top's RTL is unchanged, but its tree is balanced against the new
slice's latency, and after routing the top missed setup at SS by 34.0 ps.
The closing round brought it to -5.5 ps in the flow's extraction (run d),
and the sign-off read -5.08 ps at 96 ends (run e):

::

  FAIL  slack        44 of 45 items passed, 443 s
          fail setup/func/SS: -0.005083 ns (at least 0), sel6_data[127] to
          u_link_pipe_6.u_port_stage.held_q[127]$_DFF_P_/D; 96 of 57508 endpoints miss,
          by 0.1668 ns in all
  figures: period_ns=0.714 setup_slack_ns=-0.005083 hold_slack_ns=0.008951

Every miss was a port path: selection and memory inputs into their port
stages, and result outputs. The closing round's hold repair had put up to
three HB4xp67 delay cells on such paths (258 ps at SS on ``sel0_data[35]``),
against a reference register whose clock arrives about 35 ps after the
west strip's port stages at SS. The flow's own round estimated -1.7 ps
before routing, so a second closing round, which diverged in r18, would
not have had the room.

The ECO top's mending pass (``eco/top_eco_fix.tcl``), which mends each
missing end on the sign-off's extraction by the smallest change, now also
runs on the closed top, as the last stage of ``make gds-top`` (db07251). It
takes the kit's own rules where no kit update is given, mends output
ports for setup like register inputs, and, where smaller delay cells are
not enough, takes a stronger buffer or inverter of the same family on the
path while hold through it keeps its 3 ps target. With a setup target of
3 ps the sign-off read +0.64 ps setup and +6.18 ps hold (run g), and
rerouting had cost up to 3.8 ps, so the target is now 6 ps (run h):

=============================  ========  =======  ========  =======  ========
stage, run h                   SS setup  SS hold  FF setup  FF hold  SS fails
=============================  ========  =======  ========  =======  ========
routed, flow rc                -34.0     +18.3    +96.5     -6.0     \-
closing round, flow rc         -5.5      +18.2    +126.0    +9.1     \-
mending pass, sign-off rc      -7.2      +18.3    +124.7    +8.2     263
mended, sign-off rc            +6.0      +18.3    +127.8    +3.1     0
routed, flow rc                -0.1      +18.3    +129.7    +4.3     1
=============================  ========  =======  ========  =======  ========

The pass mended 637 ends (75 of them with a stronger repeater) and one
clock gate. The flow's extraction of the result reads -0.10 ps at
``u_link_pipe_7.u_port_stage.launch_q[89]``, listed as
``sge_top_flow_slack``, where the sign-off reads +6.04 ps (section 6).

5 The top's kit-update ECO
==========================

On run d's top the ECO's two rounds ended at -4.2 ps and its mending pass
could not reach the long link of column 7, whose path holds no delay cell:
the sign-off read -15.0 ps from ``u_link_pipe_7.u_port_stage.launch_q[82]``
to the slice stage of column 7 (run f). The path's repeaters include a
BUFx2 of 127 ps on 12 fF, which the pass's new repeater step now sizes up.
On run h's top:

=============================  ========  =======  ========  =======  ========
stage, run h                   SS setup  SS hold  FF setup  FF hold  SS fails
=============================  ========  =======  ========  =======  ========
frozen, new capacitance        -18.1     +23.8    +117.9    +2.9     49
round 1, extracted             -5.7      +24.1    +116.4    +8.5     15
round 2, extracted             -4.2      +24.1    +128.6    +7.4     3
mending pass, sign-off rc      -19.5     +24.4    +126.5    +7.8     19
mended, sign-off rc            +6.0      +24.4    +125.8    +7.0     0
routed, flow rc                +2.4      +23.7    +127.8    +5.6     0
=============================  ========  =======  ========  =======  ========

The pass mended 318 ends (63 with a stronger repeater) and five clock
gates.

6 Sign-off runs
===============

The slice's whole run ended in SIGNOFF PASS with 27 checks passed (run i):
setup +14.8 ps at SS, hold +8.0 ps at FF, drop 0.83%, 144.1 mW, mutants 28
of 30 and 17 of 20 in control, lines and branches 100%. The top passed
every check of run k but ``ir``, whose only failure was the pending row:
run k read the top's power before the slice's run had ended, so it had no
slice current (47.1 mW, 1.28% of drop). Run n, after the slice's run, read
11.12% on VDD and 9.55% on VSS at 1,200 mW, as in r19 (11.05%).

::

  PASS  slack        45 of 45 items passed, 1006 s
  PASS  gatesim      24 of 24 items passed, 1761 s
  PASS  mutants      2 of 2 items passed, 2118 s
  figures: bench_gather_rate=0.649 ... setup_slack_ns=0.006043 hold_slack_ns=0.005517
  OPEN  drc          3 of 4 items passed, 3122 s
          fail rule/M4.S.2: 498 of 'Min. horizontal spacing between M4 : 40nm' ...

The 498 markers of run l all lie inside the 64 register files' outlines,
by a scratch comparison of their boxes with the placements in the two DEFs.

Three runs were stopped when the machine ran out of memory: the ECO
slice's first whole run (at ``equiv``), the ECO top's first run m (after
``frozen``), and its second, which was stopped by hand to save the slice's
run. The ECO slice's whole run, started again, ended in SIGNOFF PASS with
28 checks passed: setup +13.2 ps, hold +8.9 ps, drop 0.84%, 1.39% of
instances changed. Run m on the ECO top passed 16 checks, with setup
+4.71 ps and hold +5.31 ps and 4.34% of the top's cells changed, and failed
only ``goals`` for the bench's gather rate, which it did not measure. Its
drop, read after the ECO slice's run, is 11.18% on VDD and 9.60% on VSS at
1,206.9 mW. A run of the bench's checks on the ECO top passed bench,
coverage, gate-level simulation and mutants (29 of 30, 18 of 20 in
control), and its ``goals`` item failed only on the layout's figures. The
ECO top's DRC (``-j 4``) found the same 498 M4.S.2 markers, all inside the
register files' outlines.

CI from a clean clone passed 20 of 21 steps at 4354259. The slice's scan
shift step failed in its self-test: Python 3.13 read an escaped net name
(``\u_...``) in the check's replacement text as a bad escape. The check now
takes that text literally (e4b0511), and the step passed in the same clone.

7 Flat timing and hand-off
==========================

Flat timing passes on both level pairs (run o):

=====================  ============  ===========  ============  ===========
run                    setup, r19    hold, r19    setup, r20    hold, r20
=====================  ============  ===========  ============  ===========
frozen levels          +3.84 ps      +6.19 ps     +6.00 ps      +4.23 ps
ECO levels             -1.56 ps      -2.95 ps     +4.75 ps      +0.46 ps
=====================  ============  ===========  ============  ===========

The ECO levels' worst hold is at the result port ``res3_tdata[51]``,
against flat timing's reference ``u_mem_slice_7.entry_1_q[68]`` at FF,
whose clock arrives 55 ps after the result register's. It meets the
check, but 3.3 ps less than the 3.8 ps of the layout before r18's mends,
because the result stage's registers sit early on the tree against that
reference and the mending pass mends output ports for setup only. The
ECO top's port registers read 502.9 ps of mean latency at SS, 413.5 ps at
TT and 367.0 ps at FF (``make clock-report-top TIMING_STAGE=eco``), now in
the integration notes. ``make handoff`` built the 22 views from the ECO
databases and its manifest check passed.

8 Own checks
============

Flow slack and router violations of both levels (the top's -0.10 ps
listed), the floorplan, pin, layer and keep-out checks of all four levels
(memory strips at 94.9% and 97.0%, listed), the SLVT share and banned
cells, the change count of the ECO slice (1.39%), scan shift of all four
levels, the scan hop, the register files' pin-edge spacing on all four
GDS, equivalence and the four-state reset check passed (run p). The top's
own drop analysis was run later (run q, section 9).

9 Later figures on the same layouts
===================================

Runs q and r measured the layouts of run h again, for the README and the
integration notes, without any change to them. The top's own drop analysis
draws each slice's current where the slice's own whole run draws it, with
the top's cells at the top's sign-off power run:

=========  ============  ============  ============  ============  ================
top        VDD, pin      VDD, cell     VSS, pin      VSS, cell     power, top cells
=========  ============  ============  ============  ============  ================
top        5.37%         4.88%         4.91%         4.77%         47.06 mW
ECO top    5.38%         4.91%         4.93%         4.81%         48.11 mW
=========  ============  ============  ============  ============  ================

The ECO top of r19 read 5.35% and 4.98% on VDD. The worst pin is the same
slice pin, ``pin_load_2055`` at (122.224, 181.522) um on VDD, and the
worst cells are clock buffers near the middle of the die.

The SLVT share of the routed netlists is 16.3% at the slice and 3.2% at
the top, against 16.2% and 3.3% at the ECO slice and ECO top (run p) and
18.5% and 13.4% in the synthesized netlists (run p). The routed slice holds
the 44 banned AOI cells that its ECO replaces; the routed top holds none.
