.. ===========================================================================
.. r17_top_drop.rst: the top's drop with the slices' current
.. ===========================================================================

==============================================
r17 The top's drop with the slices' current
==============================================

1 Runs
======

Both levels stand as built in r16 (slice of commit 223ddfa and its ECO,
frozen top of 8403ede, ECO top of fc5aacb). No layout was changed here.
The runs are listed below.

====  ==============================================  ==================================================
run   what                                            on
====  ==============================================  ==================================================
a     the top's drop with the slices' current at      frozen top, commit 63d9705's analysis with the
      their pins (``make drop-top``), the top's       feed points of 106b99a, the frozen slice's run
      cells at r16 run n's power                      of r15
b     the same with the bump pads as feed areas       frozen top, commit 63d9705
c     the same on the ECO top, at r16 run k's         ECO top, commit 63d9705, the frozen slice's
      power                                           run of r15
d     run b with the resistance of layers scaled      frozen top, a scratch copy of the analysis, VDD
      (what the grid could reach)                     only
e     timing of the ECO top with its M8 or M9         ECO top, flow's extraction with the updated rules
      straps widened from 1.6 to 4.4 um               and the flow's timer at SS and FF
f     whole sign-off run of the ECO slice, ``-j 6``   ECO slice of r14, commit 106b99a
g     ``--only power,ir`` of the frozen top,          frozen top, commit 63d9705
      ``-j 2``
h     ``--only slack,electrical,parasitics,frozen,    ECO top, commit 63d9705
      power,ir`` of the ECO top, ``-j 4``, with the
      slices at their own run's power
i     run c with the ECO slice's pin currents of      ECO top, commit 63d9705
      run f
j     flat timing at func SS with the top's           ECO top of r16 run i, ECO slice of run f, a
      reference register forced to the sign-off's     scratch copy of ``flow/flat_timing.tcl``
k     run i on VDD with bumps on a finer grid         ECO top, feed points written by
                                                      ``scripts/bump_sources.py --pitch`` into a copy
                                                      of the configuration
l     flat timing at func SS, and the top alone in    ECO top's netlist and extraction of run h, ECO
      the flow's timer, on the same extraction        slice's of its run started after run f
====  ==============================================  ==================================================

2 Where the sign-off's solver puts a slice's current
====================================================

In r16 run n the frozen top's drop read 17.05% on VDD and 11.51% on VSS
with each slice at its own run's 144.1 mW. That run's current report shows
where the current of a slice enters the top's grid. In the column of
``u_slice_3`` (x from 306 to 403 um), the currents of the pieces of the
slice's M5 pin straps, summed by band of height, are given below.

===============  ====================  ======================================
band (um)        current on M5 (mA)    note
===============  ====================  ======================================
0 to 100         51
100 to 120       33
120 to 140       96
140 to 160       237                   the slice's centre line, y = 143.64 um
160 to 287       119
===============  ====================  ======================================

Each of the slice's 32 VDD pin straps carries current away from
y = 143.64 um, the slice's centre, and the M5 to M6 vias next to that line
carry it up. The solver thus gives a block's current to each of its pin
shapes at the one point nearest the block's centre, so 206 mA of each
slice enters through the few top straps that cross its middle, and the
largest currents flow out of the bumps of the middle row (85.7 mA at
329.3, 143.4 um). A slice draws its current over its whole area, as its own
run shows, so this figure does not stand for the top's share of the drop.

3 The top's own drop analysis
=============================

``make drop-top`` (``flow/top/drop.tcl``, inputs from
``scripts/drop_inputs.py``) analyses the top's grid in the layout tool's
solver with each slice's current where the slice's own sign-off drop
analysis draws it from its pins: the current of every M4 to M5 via under a
pin strap, summed over one top M6 strap pitch (4.32 um), becomes a small
load on the pin strap at that place in each of the eight copies, 32,240 in
all. The top's own cells draw the figures of a sign-off power run of the
top, the feed points are those of the sign-off configuration, and the
layers take the kit's RC table at their default width, with the extraction
rules' values for M8 and M9. It fails above the top's 2.0% share.

Its first run (a) read 7.24% on VDD at a top cell and 6.86% at a slice
pin, and 6.80% on VSS, so the target is missed there too and the check was
seen to fail.

4 Bump pads as feed areas
=========================

The specification feeds the top from 16 um pads on a 50 um grid, each over
the M9 straps of its net, but the feed points were only where a pad's
centre line crosses a strap, a 1.6 um square on each. They now cover each
strap along the pad's whole side, one strap width apart (commit f15892e:
660 VDD and 640 VSS points, against 66 and 64). The table gives the drop
of ``make drop-top`` in percent of 0.7 V.

======  =================================  =========  =========  =========  =========
run     layout, feed points                VDD cell   VDD pin    VSS cell   VSS pin
======  =================================  =========  =========  =========  =========
a       frozen top, pad centre lines       7.24       6.86       6.79       6.80
b       frozen top, whole pads             5.48       4.96       5.13       4.90
c       ECO top, whole pads                5.58       4.96       5.22       4.90
======  =================================  =========  =========  =========  =========

The worst cell is ``clkbuf_leaf_2_clock_tap_5_clk`` (499.1, 168.2 um), the
leaf buffer of column 5's tree whose rail already read 1.95% with the top's
own cells alone (r16 run k). The worst slice pins lie beside the banks'
straps, where each slice draws 40 mA on the west bank column's strap and
31 to 33 mA on each of the east column's two.

5 What the grid could reach
===========================

Run d repeated run b on VDD with the resistance of some layers scaled, to
see what each part of the grid costs before any is redrawn. Scaling M8 and
M9 by 1.6/4.4 stands for straps of 4.4 um in place of 1.6 um on the same
pitch (vias as they are).

==========================================  =========  =========
layers scaled                               VDD cell   VDD pin
==========================================  =========  =========
none (run b)                                5.48       4.96
M9 by 0.36                                  4.61       4.05
M8 and M9 by 0.36                           3.62       3.11
M8 and M9 by 0.01                           2.46       1.78
M6 to M9 by 0.01                            2.11       0.98
==========================================  =========  =========

Even a mesh of no resistance on M8 and M9 leaves 2.46% at a cell, with
12.4 mV at the west bank strap's vias of slice 5 and the crowded clock
rail of column 3 (``clock_level_37_0``, which the ECO moved in r16). At
the design's power density, 1.2 W over 0.247 mm2, the M8 and M9 straps
(about 0.35 ohm a square) fed from one bump a net every 5,000 um2 carry
most of the drop, and no width of them alone meets 2.0%.

Run k asked the same of the bump grid, on the ECO top with the ECO
slice's pin currents (the 50 um row is run i):

=================  ============================  =========  =========
bump pitch (um)    M8 and M9                     VDD cell   VDD pin
=================  ============================  =========  =========
50                 as drawn                      5.58       4.97
35                 as drawn                      3.50       3.22
25                 as drawn                      3.01       2.42
25                 resistance scaled by 0.36     2.57       2.00
=================  ============================  =========  =========

Only bumps twice as dense as the specification's, with straps nearly three
times as wide, bring the slice pins to the top's share, and the worst cell
then still reads 2.57%, the leaf buffer of column 5's tree on its crowded
rail.

Run e measured what wider straps cost in timing, on the ECO top extracted
with the updated rules and timed by the flow's timer, which reads that
top 2.6 ps short of setup where the sign-off passes it:

============  ===============  ==============================  ==================
M8 / M9 (um)  setup SS (ps)    ends under 3 ps of setup at SS  hold FF (ps)
============  ===============  ==============================  ==================
1.6 / 1.6     -2.58            41                              +5.07
4.4 / 1.6     -12.71           309                             +5.47
1.6 / 4.4     -2.98            52                              +5.08
============  ===============  ==============================  ==================

Wide M8 straps lie over the top's M7 wires and add up to 14.5% to their
capacitance (0.7% on the median net over 20 fF), and the worst end, a
result port, then misses by 12.7 ps. Wide M9 straps cost 0.4 ps. So a grid
that meets the top's share needs its M8 and M9, the M6 straps at the banks'
pins and the channels' rails redrawn together, and denser bumps, with the
top's timing closed again on them. None of that was done here.

6 Sign-off's drop with the pads and the slices' power
=====================================================

Run g repeated r16 run n on the frozen top with the bump pads as feed
areas, and run f, a whole run of the ECO slice in this build, let run h
count each ECO slice with its own run's power at the ECO top, which r16
could not (section 8 there).

The table gives the sign-off's figures.

====  =================================  ==========  ==========  ==========================================
run   configuration                      power (mW)  drop VDD    drop VSS
====  =================================  ==========  ==========  ==========================================
n     frozen top, pad centre lines       1,199.6     17.05%      11.51% (r16)
g     frozen top, whole pads             1,199.6     10.87%      9.40%
h     ECO top, whole pads                1,206.5     10.93%      9.45%
====  =================================  ==========  ==========  ==========================================

Both worst points are the slices' own nodes at their centres (``u_slice_3``
at 354.6, 143.6 um on VDD, ``u_slice_6`` on VSS), where section 2 puts the
solver's feed of each slice. Run h counted each ECO slice with the
144.8 mW of run f, and in the same run ``slack``, ``electrical``,
``parasitics``, ``frozen`` and ``power`` passed with the figures of r16
run k (setup +1.42 ps at SS, hold +3.09 ps at FF), so the ECO database of
this build is the one of r16.

Run f, the ECO slice's whole run at ``-j 6``, passed 25 checks, among them
DRC, LVS, gate-level simulation, mutants, slack (setup +14.1 ps, hold
+10.9 ps) and its drop (0.94% on VDD, 0.63% on VSS), but the timing audit
failed: the sign-off stopped each of its sessions at 60 minutes, since the
ECO configuration set no patience, where the frozen slice's audit took 130
minutes at SS in r15 (run a). ``record`` then missed the audit's three
figures. The ECO configuration now takes the frozen slice's patience of 3
(commit 1a12ec9), and its whole run again (run m, ``-j 4``, commit 1a12ec9)
ended in SIGNOFF PASS: 30 checks passed, the audit's in 8,612 s, with the
figures of run f and of r14 (power 144.82 mW, setup +14.1 ps, hold
+10.9 ps).

7 The top's DRC rule
====================

The slice's and the top's GDS carry each register file as its LEF
abstract, since the kit gives it no layout, and the deck judges those
shapes like any other metal. All 499 M4.S.2 markers of the top lie inside
the register files' outlines, between the abstract's own signal pins and
its own M4 supply strips, 24 nm apart (r13, r15). Nothing in the layout
can move two shapes of the kit's abstract, so the rows stay tool items.
The slice passes its DRC only because its 54 windows, the densest ones,
hold no bank edge; a draw that held one would show the same markers
there. A GDS with empty register file cells would leave the grid's V4
vias on the banks' supply bars without their M4, so it was not tried.

8 Open
======

- The top's share of the drop is missed at both top configurations
  (``sge_top:ir``, ``sge_top_eco:ir``, ``sge_top_drop``). The project's own
  analysis reads 5.58% on VDD on the ECO top against 2.0%, and the
  sign-off's reads more because of its model of a block's current. Meeting
  it needs the top's grid redrawn in M8, M9, the M6 straps at the banks'
  pins and the channels' rails, with the top's timing closed again on it
  (section 5).
- The timing audit of both top configurations, about 6 hours each (r15),
  so no whole run of either has finished, and ``record`` and ``levels``
  stay open at the top. Release 1.0 is not declared.
- M4.S.2 inside the register files' abstracts (section 7), and the slice's
  DRC pass rests on the deck's draw of windows.
- The ECO top's margins stay thin (setup +1.4 ps, hold +3.1 ps), and the
  memory strips stay placed up to 98.4%.
- Flat timing misses setup at the top's own output ports, and the cause is
  the choice of the ports' reference register. On run h's netlist and
  extraction (run l), flat timing and the top alone in the flow's timer
  both take ``u_link_pipe_0.u_port_stage.held_q[77]`` as the register
  nearest the mean clock arrival, and both read ``res6_tdata[501]`` 8.32 ps
  short; the sign-off's own session takes
  ``u_link_pipe_1.u_slice_stage.g_entry[2].entry_q[18]``, on another branch
  of the tree, and passes it. The launch from column 6 shares only the
  clock root with the first (4.7 ps of common-path credit), so the ports'
  margin moves by about 10 ps with the register that a timer finds nearest
  the mean. With SS and FF loaded in one session the flow's timer finds yet
  another, and then 27 ports read under 3 ps, ``scan_out[7]`` 4.87 ps
  short and ``res6_tdata[501]`` +2.76 ps. Closing the ports with about
  10 ps of margin against any such register is left to the next closure
  pass. Run j, on r16 run i's top, where both picked the same register,
  read ``scan_out[7]`` 6.8 ps short in flat timing; that top was not timed
  alone.
