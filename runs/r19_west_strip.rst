.. ===========================================================================
.. r19_west_strip.rst: room in the west strip, the top and its ECO closed
.. ===========================================================================

==========================================================
r19 Room in the west strip, the top and its ECO closed
==========================================================

1 Runs
======

The slice and the ECO slice stand as built in r18 (slice RTL of 2b4a14c,
ECO of 9d7c5c4). Only the top's floorplan changed, and the top and its
kit-update ECO were laid out again from it. The runs are listed below.

====  ==============================================  ==================================================
run   what                                            on
====  ==============================================  ==================================================
a     top to GDS with the west strip sized for its    commit 752ac81
      port and hold cells (``make gds-top``)
b     ``--only slack,electrical,parasitics`` of the   top of run a, commit 752ac81
      top, ``-j 3``
c     the top's kit-update ECO (``make eco-top        commit 752ac81; made again at 0a96c00 when the
      eco-gds-top``)                                  feed points changed, with the same DEF
d     ``--only slack,electrical,parasitics,frozen``   ECO top of run c, commit 752ac81
      of the ECO top, ``-j 2``
e     flat timing of the frozen levels (``make        top of run b, slice of r18 run l
      flat-timing TIMING_STAGE=signoff``)
f     flat timing of the ECO levels (``make           ECO top of run d, ECO slice of r18 run g
      flat-timing TIMING_STAGE=eco``)
g     every check of the top but the timing audit,    top of run a, commit 752ac81
      ``drc``, ``frozen``, ``levels`` and
      ``record``, ``-j 3``
h     every check of the ECO top but the timing       ECO top of run c, commit 0a96c00
      audit, ``drc``, the bench's checks,
      ``levels``, ``record`` and ``faults``,
      ``-j 3``
i     ``--only power,ir`` of the top with the feed    top of run a, commit 0a96c00
      points of its wider grid, ``-j 2``
j     the project's own checks on the new layouts     runs a and c
k     the top's own drop analysis                     ECO top of run c, power of run h
      (``make drop-top``)
l     views for integration (``make handoff``)        ECO slice of r18, ECO top of run c
m     ``--only drc`` of the top, ``-j 5``             top of run a, commit 0a96c00
n     ``--only bench,gatesim`` of the ECO top,        ECO top of run c, commit 0a96c00
      ``-j 2``
o     ``--only coverage,mutants,goals,bench`` of the  ECO top of run c, commit 0a96c00
      ECO top, ``-j 3``
p     ``--only drc`` of the ECO top, ``-j 5``         ECO top of run c, commit 0a96c00
====  ==============================================  ==================================================

2 The west strip
================

In r18 the top missed at its selection port stages: setup -12.4 ps at SS
and hold -14.0 ps at FF at sign-off (r18 run j). The west strip holds the
APB, the crossing, the job distributor and the eight port stages, and its
fence was sized for its cells at synthesis with the repair reserve of its
flops. That reserve leaves out the delay cell that the tree stage puts
behind each of the strip's 1,200 input ports and the hold cells of those
inputs and of the scan hops between the port stages. In r18 they took the
strip's cells from 1,436 to 2,012 um2. The ports fill the west edge only up
to about 245 um, so the rows along them ended 96% full while the rows above
stayed empty, and hold repair's cells were legalized 50 to 80 um from their
registers. Their wires then cost setup at SS, and the slew of three hold
cells' inputs missed its limit.

The strip now starts at 30% of its rows (``west_start_util``, commit
752ac81), which makes it 13.8 um wide in place of 9.2 um. The die grows
from 862.920 to 867.240 um wide, 248,907 um2 against the 250,000 um2 limit.
The rows along the ports, in 20 um bands of the strip's width, ended as
below.

===============  ======================  ======================
band (um)        r18 run e, 9.2 um       r19 run a, 13.8 um
===============  ======================  ======================
20 to 40         96.0%                   87.0%
40 to 80         95.9 to 96.4%           80.3 to 80.7%
100 to 160       95.4 to 96.3%           79.1 to 84.6%
200 to 220       82.2%                   31.5%
===============  ======================  ======================

The flow's own timing of run a, in ps, is given below.

=======================  ========  =======  ========  =======  ========
stage, run a             SS setup  SS hold  FF setup  FF hold  FF holds
=======================  ========  =======  ========  =======  ========
tree and repair          +0.9      \-       \-        +5.6     \-
routed, extracted        +5.9      +2.6     +134.5    -8.0     8
round 1, estimated       +5.9      +16.6    +134.5    +10.0    0
round 1, extracted       +3.3      +14.8    +133.7    +0.2     0
=======================  ========  =======  ========  =======  ========

The closing round changed or added 9,987 cells (r18's single round ended
at -10.1 and -11.3 ps). The sign-off's run b read:

::

  PASS  parasitics   3 of 3 items passed, 386 s
  FAIL  electrical   13 of 14 items passed, 386 s
          fail pending/*: nothing fails under the pending row sge_top:electrical: remove the row
  FAIL  slack        45 of 46 items passed, 389 s
          fail pending/*: nothing fails under the pending row sge_top:slack: remove the row
  figures: period_ns=0.714 setup_slack_ns=0.00394 hold_slack_ns=0.006463

Every timing and electrical item passed, and the one failure of each check
was r18's pending row, which the sign-off asks to remove once nothing fails
under it. The worst ends were these:

::

  setup/func/SS  0.00394 ns, mem4_tdata[370] to u_mem_slice_4.entry_1_q[370]$_DFF_P_/D
  hold/func/FF   0.006463 ns, u_link_pipe_6.u_port_stage.launch_q[13]$_DFF_P_/QN to
                 u_link_pipe_1.u_port_stage.launch_q[2]$_DFF_P_/SI
  slew/func/SS   0 pins over; worst load_slew8200/A 0.2917 ns (at most 0.32)

Both rows and the flow's two rows are gone (9972803), and run g, with the
rows still in place, read the same figures.

3 The top's kit-update ECO
==========================

The ECO that diverged on r18's top converged on this one (run c). It
found no banned instance at the top, padded the clocks of the far link
stages 6 and 7, and repaired in two rounds at the new capacitance:

=============================  ========  =======  ========  =======  ========
stage, run c                   SS setup  SS hold  FF setup  FF hold  FF holds
=============================  ========  =======  ========  =======  ========
frozen, new capacitance        -23.9     +21.3    +124.7    +6.4     0
far link stages padded         -23.9     +14.5    +124.7    -2.1     \-
round 1, extracted             +3.8      +22.2    +124.1    +9.6     0
round 2, extracted             +1.0      +24.0    +118.2    +9.8     0
mending pass, sign-off rc      -1.6      +15.7    +121.9    -3.4     97
routed, flow rc                +1.0      +24.5    +118.4    +9.7     0
=============================  ========  =======  ========  =======  ========

The mending pass changed 5 cells for setup. It mends hold only at
register inputs, and listed none, so the 97 hold ends under 0 on its
extraction are output ports. The sign-off passed the ECO top (run d):

::

  PASS  frozen       3 of 3 items passed, 162 s
  PASS  parasitics   3 of 3 items passed, 589 s
  PASS  electrical   13 of 13 items passed, 590 s
  PASS  slack        45 of 45 items passed, 593 s
  figures: period_ns=0.714 setup_slack_ns=0.004239 hold_slack_ns=0.006043

  setup/func/SS  0.004239 ns, mem4_tdata[480] to u_mem_slice_4.entry_0_q[480]$_DFF_P_/D
  hold/func/FF   0.006043 ns, u_link_pipe_6.u_port_stage.launch_q[18]$_DFF_P_/QN to
                 u_link_pipe_1.u_port_stage.launch_q[18]$_DFF_P_/SI
  slew/func/SS   0 pins over; worst load_slew8200/A 0.3195 ns (at most 0.32)

Run h found 6.16% of the top's cells changed against the 8% limit. The
feed points of the sign-off configurations follow the M9 straps, which
moved east with the slices, and were written again by ``make
bump-sources`` (0a96c00). The ECO's extraction stamp holds the ECO
configuration, so the ECO was made again, and it gave the same DEF byte
for byte and the same figures.

4 Sign-off runs
===============

Runs g and h left out the timing audit (about 6 hours at the top, r15) and
DRC, which runs m and p took on their own, and run h left the bench's
checks to runs n and o. The ``goals`` items of runs h and o each failed
only on the figures that the other run measured: the gather rate comes from
the bench, and the die area and changed cells from the layout. Run g read
the feed points of the narrow die, so its ``ir`` item was taken again in
run i. The results are listed below.

=====================  ==========================  ==========================
check                  top (runs b, g, i, m)       ECO top (runs d, h, n, o, p)
=====================  ==========================  ==========================
design, size,          pass                        pass
structure, crossings
bench, coverage,       pass, mutants 29/30 and     pass (runs n and o),
mutants, gatesim       18/20, lines and branches   mutants 29/30 and 18/20,
                       100%                        lines and branches 100%
equiv, rtl             pass                        pass
frozen                 not applicable              pass
placement, macros,     pass                        pass
grid, routing, lvs
power                  1,191.8 mW                  1,198.4 mW
ir                     11.05% VDD, 9.49% VSS       11.10% VDD, 9.54% VSS
corners, parasitics,   pass                        pass
slack, electrical
goals                  pass, 248,907 um2,          die area and changed cells
                       gather rate 0.649           pass (run h), gather rate
                                                   0.649 (run o)
drc                    414 M4.S.2 markers, all     the same 414 (run p)
                       inside the register files'
                       outlines (run m)
=====================  ==========================  ==========================

5 Flat timing
=============

Flat timing of the frozen levels passed (run e): setup +3.84 ps at func SS
and hold +6.19 ps at FF, and between the top and the slices at least
+38.1 ps of hold at FF. Flat timing of the ECO levels (run f) reads
-1.56 ps of setup at func SS at ``res1_tkeep[51]`` and -2.95 ps of hold at
FF at ``res1_tdata[278]`` and other result bits, -102.8 ps in all. These
are the top's own output ports, which the ECO top's sign-off passes
(run d). Flat timing takes ``u_res_slice_7.entry_0_q[438]`` as the
register nearest the mean clock arrival at FF, and the sign-off's timer
takes ``u_link_pipe_5.u_slice_stage.g_entry[2]`` there, on another branch
of the tree, as in r17. Every path between the top and the slices meets
both checks. The three items are listed with their figures, and since
fb3782a a flat timing row excuses a miss only down to the figure that it
gives.

6 Own checks and hand-off
=========================

The project's own checks on the new layouts (run j) are listed below.

==================================  ================================================
check                               result
==================================  ================================================
flow slack of the routed top        pass, +3.3 ps and +0.2 ps
router violations                   0 at the top
SLVT share, banned cells            pass at the top and the ECO top, no banned cell
floorplan, pins, layers, keep-out   pass at the top and the ECO top; the memory
                                    strips of columns 0 to 3 at up to 92.6% (top)
                                    and 94.2% (ECO top), listed
scan shift                          every chain of the top and the ECO top shifts
scan hop                            pass
register files' pin-edge spacing    pass at the slice, the ECO slice, the top and
                                    the ECO top
==================================  ================================================

The top's own drop analysis on the ECO top (run k) read 5.35% on VDD at a
slice pin and 4.98% at a top cell, and 4.90% and 4.78% on VSS, against the
top's 2.0% (5.58% at a cell in r17). ``make handoff`` built the 22 views of
both levels from the ECO databases and its manifest check passed (run l).

7 Open
======

- The top's drop is missed at both top configurations (``sge_top:ir``,
  ``sge_top_eco:ir``, ``sge_top_drop``), as analysed in r17.
- DRC of the top and of the ECO top found only M4.S.2, 414 markers each,
  every one inside a register file's outline, where the deck judges the
  kit's abstract as metal (runs m and p, 505 of the die's 2,523 windows,
  about an hour each at ``-j 5``). The rows stay tool items.
  ``scripts/check_macro_pin_spacing.py``, the project's check that no
  shape outside a bank takes part in such a spacing, passes on the GDS of
  the slice, the ECO slice, the top and the ECO top, and ``make signoff``
  now runs it on all four (8447381).
- The timing audit of both top configurations, about 6 hours each (r15),
  so ``record`` and ``levels`` stay open at the top. Release 1.0 is not
  declared.
- The memory strips of columns 0 to 3 are placed up to 92.6% (94.2% at
  the ECO top) against the 80% ceiling. Strips that hold the repair at
  80% would take about 1,180 um2 more of the die, where 1,094 um2 are
  left.
- Flat timing of the ECO levels misses at the top's output ports by up to
  2.95 ps against its own choice of reference register (section 5).
- The ECO top's worst slew is 0.3195 ns against 0.32 ns, and its slack
  +4.2 ps and +6.0 ps.
