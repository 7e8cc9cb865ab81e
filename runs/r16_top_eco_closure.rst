.. ===========================================================================
.. r16_top_eco_closure.rst: the top's ECO closed at the sign-off's slack
.. ===========================================================================

=====================================================================
r16 The top's kit-update ECO closed at the sign-off's slack
=====================================================================

1 Runs
======

Both levels were left as built in r15 (slice of commit 223ddfa, top of
8403ede). Every run here changes only the top's ECO. Runs a to h were
judged by ``signoff run signoff/sge_top_eco.toml --only
slack,electrical,parasitics,frozen`` with an ``--out`` of their own, or
stopped earlier on the flow's own figures.

====  ==============================================  ==================================================
run   what                                            on
====  ==============================================  ==================================================
a     clock pads ahead of the far link stage's        commit af9eb14, ``make eco-top``
      clock gates
b     a, and every port stage gate under 20 ps of     not kept, stopped after the rounds
      enable setup swapped for a faster gate
c     a, and only gates whose enable misses setup     not kept
      swapped
d     c, with a setup margin of 10 ps in the last     not kept
      round
e     d, then the r15 pass that repairs the whole     not kept
      top on the sign-off's extraction
f     rounds repaired on the sign-off's extractor     not kept, stopped in round 2
      for every net
g     rounds with the clock nets from the sign-off's  not kept, stopped after round 2
      extractor and data nets from the flow's
h     a, then the mending pass on the sign-off's      commit e5322e0, ``make eco-top``
      extraction (the ECO database)
i     sign-off of the ECO top, every check but the    commit e5322e0, ``-j 8``
      timing audit, ``record`` and ``levels``
j     flat timing of the ECO slice and top on the     commit 2f66930, ``make flat-timing
      sign-off's extraction                           TIMING_STAGE=eco``, top of run h
k     run h's pass with balance cells moved off the   commit fc5aacb (``make eco-top``), the ECO
      most crowded clock rail                         database
l     ``--only drc,lvs,routing`` on run k's GDS       commit fc5aacb, ``-j 8``
m     run j repeated on run k's top                   commit fc5aacb
n     ``--only power,ir`` on the frozen top           commit fc5aacb, top of 8403ede
o     ``--only power,ir`` on the ECO top after        commit fc5aacb
      ``--only power`` of the ECO slice
====  ==============================================  ==================================================

2 The far link stage
====================

In r15 the ECO top missed setup by 26.4 ps on the link from the west
strip's port stage to the slice stage at the far end of the row (link 7).
The launch register clocks at 553 ps at SS and the capture register at
457 ps, 96 ps earlier: the west strip's registers stand behind the trunk's
pad cells, which the frozen top needs for its port budgets, while the far
slice stage sits on a short branch. The paths after that slice stage had
106.7 ps of setup to spare at sign-off, and the paths into it 163.6 ps of
hold at FF.

The ECO now pads the clock of a slice stage whose input setup reads under
55 ps in the flow, ahead of its clock gates, with the fewest BUFx2 pads
that bring it over, while the paths that leave the stage keep 30 ps of
setup and the paths into it and into its gates' enables 20 ps of hold. The
floor of 55 ps covers the 42 ps by which the sign-off's extraction reads
these long wires slower than the flow's (r15). Only link 7 took pads:

====  ========  ========  ========  ====  ========  ========  ========
link  in        out       hold      pads  in        out       hold
====  ========  ========  ========  ====  ========  ========  ========
6     117.3     69.6      120.6     0
7     23.1      110.3     105.9     2     59.2      67.9      83.9
====  ========  ========  ========  ====  ========  ========  ========

(setup into and out of the stage at SS, hold at SS and FF, in ps, on the
flow's extraction; links 0 to 5 stood at 115.9 ps or more.) Run a took
the ECO top from -26.4 ps to -5.5 ps at sign-off and changed 4.47% of its
instances:

::

  OPEN  slack        44 of 45 items passed, 538 s
        fail setup/func/SS: -0.005455 ns (at least 0), sel0_valid to
             u_link_pipe_0.u_port_stage.u_launch_gate.u_cell/ENA; 5 of 57460 endpoints miss,
             by 0.007872 ns in all
  figures: period_ns=0.714 setup_slack_ns=-0.005455 hold_slack_ns=0.001602

The five ends left were the enable of link 0's launch gate (-5.5 ps) and
four memory inputs (-1.5 to 0.0 ps).

3 Attempts that were not kept
=============================

- The update bans SLVT clock gates, and their LVT twins with the same
  footprint (ICGx8DC and the other DC gates) need about 78 ps of enable
  setup at SS, where ICGx4 and ICGx5 need about 44. Swapping every port
  stage gate whose enable had under 20 ps (run b) moved their registers 4
  to 5 ps later together, and 482 port paths failed; the rounds did not
  recover. Swapping only the gate that missed (run c) gave -4.1 ps of setup
  and -2.7 ps of hold at sign-off, and run d, with a setup margin of 10 ps in
  the last round, -1.1 and -4.7 ps. Each small change moved the misses
  between port paths by a few ps. The two extractions disagree there: run
  d's worst hold end at sign-off, ``sel3_data[87]`` to its port register
  (-4.7 ps), read -4.3 ps in the flow's timer on the sign-off's extraction,
  while on the flow's own extraction no hold end of run d read under
  +0.6 ps.
- Repairing the whole of run d on the sign-off's extraction with margins
  of 3 and 4 ps (run e) changed 2,107 cells, and once routed missed setup
  by 0.7 ps, hold by 4.5 ps and failed ``electrical``.
- Rounds repaired on the sign-off's open extractor for every net (run f)
  changed 12,531 instances (10.2%) by round 2, where the flow's estimates
  for changed nets and that extractor's figures for them disagree. With the
  clock nets alone from that extractor (run g), round 2 read -29.1 ps at
  SS in the flow.

4 The mending pass
==================

Run h keeps run a's rounds (now in ``build/eco/sge_top_rounds``), has the
sign-off extract that layout (``--only parasitics``, its own ``--out``),
and mends on that extraction only the ends that miss 3 ps, each by the
smallest change that meets setup and hold there, before routing the
touched nets again (``eco/top_eco_fix.tcl``). Its output is the ECO
database, ``build/eco/sge_top``.

=====  ==============================================  ==========  ==========  ==========================
kind   end                                             before      after       change
=====  ==============================================  ==========  ==========  ==========================
gate   u_link_pipe_0 launch gate, enable               -5.2        +25.9       ICGx8DC to ICGx4
setup  u_mem_slice_3.entry_1_q[65]                     -1.2        +18.3       a delay cell to HB1
setup  u_mem_slice_6.entry_0_q[453]                    -0.2        +22.4       a port delay cell to HB3
setup  nine more memory inputs                         -0.1 to     +3.6 to     delay cells to HB1 or
                                                       +3.0        +26.8       BUFx2
hold   u_link_pipe_0.u_port_stage.launch_q[88]         +1.1        +11.3       BUFx2 at the pin
hold   u_link_pipe_0.u_port_stage.launch_q[117]        +3.0        +12.8       BUFx2 at the pin
=====  ==============================================  ==========  ==========  ==========================

(slack in ps on the sign-off's extraction in the flow's timer.) The pass
changed 71 cells, 56 of them only moved by legalization. The sign-off's
run on the result:

::

  PASS  frozen       3 of 3 items passed
  PASS  parasitics   3 of 3 items passed, 494 s
  PASS  electrical   13 of 13 items passed, 495 s
  FAIL  slack        45 of 46 items passed, 500 s
        fail pending/*: nothing fails under the pending row sge_top_eco:slack: remove the row
  figures: period_ns=0.714 setup_slack_ns=0.001403 hold_slack_ns=0.00315

so the pending row went, and the ECO top meets setup by 1.4 ps at SS and
hold by 3.2 ps at FF at sign-off. The flow's own timing of the result, on
its own extraction, reads -2.8 ps of setup at SS (2 ends) and +5.1 ps of
hold at FF. ``make eco-top`` rebuilt the same DEF from the committed
files (the same checksum as the trial).

The project's count against the frozen top (``make count-changes`` with
the top's DEFs and ``COUNT_KEPT=sge_slice``):

::

  added                2742
  removed                 0
  resized               347
  moved                2545
  changed              5591
  share of the frozen design instances: 4.53% (limit 8%)
  kept instances of sge_slice: 8, changed 0
  count_changes: PASS, 5591 of 123393 instances changed (4.53%)

``make banned-check`` passed on both ECO netlists (no banned instance).

5 Flat timing at the new capacitance
====================================

Run j timed the ECO top with all eight ECO slices flat, on the netlists
and extractions of the sign-off's runs of r16:

==========  =========  ========  ==========  ==========  ==========  ==========
run         setup      hold      t>s setup   s>t setup   t>s hold    s>t hold
==========  =========  ========  ==========  ==========  ==========  ==========
func SS     -6.82      +23.77    +26.52      +115.99     +77.01      +61.71
func FF     +132.21    +2.96     +276.31     +301.18     +27.46      +22.53
func TT     +91.00     +12.16    +197.50     +232.81     +50.82      +35.42
==========  =========  ========  ==========  ==========  ==========  ==========

The shift runs give the same hold figures. Every path between the top and
the slices meets setup and hold at every corner. The misses at func SS
are the top's own output ports (``scan_out[7]`` -6.82 ps, ``res2_tkeep[2]``
-3.77 ps and three more ``scan_out`` bits), timed against the reference
register that flat timing picks among the top's registers
(``u_link_pipe_4.u_slice_stage.g_entry[2].entry_q[55]`` at func SS, whose
clock reaches it at 463.2 ps in the required time). The top's own sign-off
passes these ports. They stay under the listed row
``sge_top_flat_setup_worst_func_SS``.

6 The ECO top's sign-off without the audit
==========================================

Run i ran every check of ``signoff/sge_top_eco.toml`` but the timing
audit (``clocks``, ``sdc``, ``constrained``, ``exceptions``, about 6 hours
at the top as measured in r15), ``record`` and ``levels``, with ``-j 8``
on the ECO database of run h. It took 1 h 24 min and 20 GB.

::

  SIGNOFF FAIL sge_top_eco (not signed off): 23 passed; failed: ir; open: drc;
      not applicable: antenna, rebuilt, faults; not run: clocks, sdc, constrained,
      exceptions, levels, record
  FAIL  ir           1 of 2 items passed, 1803 s
        fail drop/VDD: 2.077 % (at most 2), 14.5 mV at clock_level_37_0 (307.314, 107.19)
  OPEN  drc          3 of 4 items passed, 5008 s
        fail rule/M4.S.2: 499 of 'Min. horizontal spacing between M4 : 40nm' ...
        note: the deck ran on 505 of the die's 2523 windows; --seed draws others
  figures: bench_gather_rate=0.649 synth_cells=46854 die_area_um2=2.4743e+05
      core_area_um2=2.4743e+05 cell_area_um2=18377 wire_length_um=1.2095e+06
      power_mw=47.907 period_ns=0.714 setup_slack_ns=0.001403 hold_slack_ns=0.00315
      eco_changed_cells_pct=4.5662

Lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, power, lvs,
corners, parasitics, slack, electrical and goals passed. DRC found the same
rule as the frozen top's, M4.S.2 with 499 markers, which stays under its
tool row. The drop on VDD missed the top's share by 0.077 points, at the
root of column 3's tree in the channel between slices 2 and 3: within
4 um of one M1 rail at y = 107.19 um stood two BUFx24, three BUFx12f and
their neighbours, 84 in drive strength counted as the x number of each
buffer of x12 or more and each clock gate. The next most crowded rail
window of the top held 66 and read 1.13%. The same cells stand at the
same places in the frozen top, whose drop run n measured with the slices'
power (section 8).

7 Crowded rail
==============

The mending pass now first moves the hand-placed balance cells
(``clock_level_*``) of any rail window holding more than 66 in drive
strength, the most crowded window elsewhere, to the least crowded rail
within 12 rows, an even number of rows away so that the rows keep their
orientation and rail order (commit fc5aacb). Only the one window qualified:

================  ============  ===========  ==========
cell              drive before  drive after  moved
================  ============  ===========  ==========
clock_level_37_0  84            12           6 rows down
clock_level_37_1  72            12           8 rows down
================  ============  ===========  ==========

The pass then mended the same ends as in run h and changed 75 cells (60
only moved). Run k, ``--only slack,electrical,parasitics,frozen,power,ir``
on that result:

::

  PASS  frozen       3 of 3 items passed, 375 s
  PASS  parasitics   3 of 3 items passed, 738 s
  PASS  electrical   13 of 13 items passed, 740 s
  PASS  slack        45 of 45 items passed, 743 s
  PASS  power        4 of 4 items passed, 903 s
  PASS  ir           2 of 2 items passed, 1503 s
  figures: power_mw=47.908 period_ns=0.714 setup_slack_ns=0.001421 hold_slack_ns=0.003094

The worst drop is now 1.95% on VDD and 1.83% on VSS, at
``clkbuf_leaf_2_clock_tap_5_clk`` (499.1, 168.2), the tree of column 5,
within 0.05 points of the top's share. Like run i, this run counted the
slices by their Liberty alone (its note: "the power of sge_slice is only
what Liberty and power.macro_mw state"), since no run of the ECO slice
stood in this build, so the slices' own current is left out (section 8). ``make eco-top`` rebuilt the same
DEF from the committed files. Against the frozen top the ECO database
changes 5,595 of 123,393 instances (4.53%: 2,742 added, 347 resized, 2,549
moved, none removed), holds the eight slices in place, and neither
netlist holds a banned instance. ``make handoff`` built the 22 views of
both levels from it and its manifest check passed.

Flat timing was repeated on run k's top (run m). Every path between the
top and the slices kept its figures; the top's own output ports now miss
by up to 8.32 ps at func SS (``res6_tdata[501]`` and four more bits of
``res6_tdata``, 5 ends, -63.9 ps in all, against
``u_link_pipe_0.u_port_stage.held_q[77]`` as the flat reference), hold is
+23.8 ps at SS and +3.8 ps at FF, and the listed row takes that figure.

Run l checked run k's GDS with ``--only drc,lvs,routing`` (``-j 8``):
routing and LVS passed, and DRC found only M4.S.2, 499 markers, as in
run i (4,828 s on 505 of the die's 2,523 windows, the deck's draw).

8 Open
======

- The timing audit of the top and of the ECO top, about 6 hours each
  (r15), so no whole run of either top configuration has finished and
  ``record`` and ``levels`` stay open at the top. Release 1.0 is not
  declared.
- M4.S.2 inside the register files' abstracts, as in the frozen top.
- The ECO top's margins are thin: setup +1.4 ps, hold +3.1 ps and drop
  1.95% against 2.0% at sign-off. The flow's own timing of the ECO top on
  its own extraction reads -2.6 ps of setup (2 ends), where the sign-off
  passes.
- The frozen top's drop, measured at last on its current layout with
  each slice at its own run's 144.1 mW (run n, ``--only power,ir``, 1,199.6
  mW in all), reads 17.05% on VDD and 11.51% on VSS against the top's 2.0%,
  worst at the slices (``u_slice_3`` at 354.6, 143.6 um on VDD). The
  solver's report gives each slice a single node, at its centre on M1, for
  its 206 mA, and its largest current in one resistor is 85.7 mA, so the
  slice's current seems to enter the grid at one point rather than over
  its 32 M5 supply pins; this was read in the solver's log and not traced
  further. Whether the top's grid over the slices or that model of a
  block's current is the cause is not yet found; r08 read 0.96% on the
  layout of that time. The ECO top's 1.95% of runs i and k counts its
  slices by their Liberty alone, since no run of the ECO slice stood in
  this build (the run's note says so), and so leaves the slices' current
  out. Run o ran ``--only power`` on the ECO slice (144.82 mW) and then
  ``--only power,ir`` on the ECO top: the top's power stayed 47.9 mW and
  its drop passed as before, so a block's power came in only from a whole
  run of it. The ECO top's drop with the slices' current stays unmeasured,
  and the frozen top's figure, on the same grid, stands for it.
- Flat timing misses setup at the top's own output ports against the flat
  reference (section 5), and the memory strips stay placed up to 98.4%.
