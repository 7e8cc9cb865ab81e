.. ===========================================================================
.. r13_closure_second_pass.rst: slice grid and tree, top DRC, top ports
.. ===========================================================================

==================================================================
r13 Slice drop and clock slew, the top's DRC, port nets and repair
==================================================================

1 Runs
======

This record covers the slice rebuilt with its clock buffers on the strap
pairs (commit a58f275), the top's first full DRC run, the top's port nets
as the sign-off reads them, and a closing stage that repairs the routed
top on its extracted wires. The runs are listed below.

====  ===========================================  ================================================
run   what                                         on
====  ===========================================  ================================================
a     ``signoff run signoff/sge_top.toml --only    routed top of commit fc9ab66 (flow of 190368f,
      drc -j 15``                                  slice of commit 070c452)
b     ``signoff run signoff/sge_top.toml --only    the same top
      slack,electrical -j 4``
c     closing stage on the top of run a            ``flow/top/close.tcl`` on a copy, then b again
d     whole sign-off run of the slice, ``-j 6      slice of commit a58f275
      --record``
e     slice ECO stage and its whole sign-off run   ``make eco-slice``, ``signoff/sge_slice_eco.toml``
f     top rebuilt on the slice of d, with the      port names without brackets and the closing
      closing stage                                stage
====  ===========================================  ================================================

2 Slice clock slew and drop
===========================

The whole run of r11 left two items open: the clock slew at TT (72.2 ps on
208 register clock pins against 60 ps) and the static drop (1.21% on each
rail against 1.0%), both from the tree. The slew came from raising the
tree's slew target from 45 ps to 60 ps at SS. The drop sat at the 16
BUFx24 buffers of the tree's fourth level, up to 1.4 um along the M1 rail
from the nearest strap pair.

The target goes back to 45 ps, and after the tree is built every clock
buffer is moved along its row until its centre lies on the nearest M5
strap pair, then held in place (FIRM) through the later legalizations. 376
buffers moved, at most 1.46 um; 32 were pushed off their pair again by
legalization. The tree's flow estimate stays at 223 to 237 ps of insertion
at SS, with a largest register slew of 42.5 ps.

The flow's own drop analysis (TT, activity 0.1), which read 5.6 mV where
the sign-off read 8.5 mV in r11, now reads 3.1 mV on VDD and 3.1 mV on VSS.
The sign-off's figures of run d are in section 6.

3 The top's DRC in full
=======================

Run a checked the deck's 505 windows of 10 um (the sign-off's fifth of the
die's 2,523) with 15 jobs and nothing else heavy on the machine. It took
3,737 s: 15 minutes to read the layout and hold it to the database, 6 to
cut the windows and 42 for the deck itself, about 1.2 minutes a window on
each job, against the 9 minutes a window that r08 measured on its two
densest windows with four jobs. A full run therefore fits well within a
session. The result::

    OPEN  drc          3 of 4 items passed, 3737 s
        fail rule/M4.S.2: 473 of 'Min. horizontal spacing between M4 : 40nm'
             at (317.38, 88.57) in sge_top, (317.38, 87.85) in sge_top, ...
        note: the deck ran on 505 of the die's 2523 windows
        note: 546061 markers lie in 18 rules that stock blocks break too

All 473 markers lie on ten vertical lines, 8.93 um and 82.71 um into each
slice, which are the pin edges of the register files in the west and east
bank columns. The register file's abstract draws each signal pin from 0 to
24 nm off its edge and its M4 supply strips from 48 nm, so wherever a pin
row meets a strip row the two stand 24 nm apart, inside the macro. Both
edges of every marker are the macro's own shapes. The slice's run of r11
passed because its 54 windows, the densest ones, held no bank edge.

Nothing in the layout can widen a gap between two shapes of the same
black box, so the top's row stays open as a tool item with this
measurement, and a check of the project's own stands in:
``scripts/check_macro_pin_spacing.py`` looks at a band along each bank's
pin edges and fails on any M4 spacing under 40 nm that a shape outside the
bank takes part in (``make pin-spacing-slice``, ``pin-spacing-top``; a
generated bad case fails in CI's self-tests). On the layouts of run a it
finds 416 spacings inside the slice's 8 banks and 3,328 inside the top's
64, and none with a wire or cell outside them.

4 Port nets without parasitics at sign-off
==========================================

Run b failed hold at FF by 51.4 ps (sel7_data[92], 1,015 ends) where the
flow's own timing had +5.4 ps. The path shows the cause: the sign-off
timed the port buffer's output net with 0.28 fF, where the flow's
extraction has 11.4 fF for its 46 um of wire, and its log lists the nets::

    [WARNING STA-1650] .../parasitics/FF.spef line 406955,
        net port_buffer_apb_paddr\[10\] not found.

The flow named each port buffer and its output net after the port, so the
net had the same name as the cell that drives it, brackets included
(``port_buffer_sel7_data[32]``). Two things then broke the annotation. The
written netlist declares such nets as buses (``wire [127:0]
port_buffer_sel7_data``) while the extraction writes each as one escaped
name. With the brackets taken out, the sign-off's parasitics check still
failed on 4,967 of 122,002 loaded nets, all of them port buffer outputs
that share their driver's name. A copy of the routed top with those nets
renamed (suffix ``_out``) passed the same check (``--only parasitics``,
897 s). The flow now names port cells without brackets and their output
nets with the suffix (``port_cell_name`` in ``flow/top/config.tcl``).

5 Closing stage on the routed top
=================================

The top's routing stage repairs on global-route estimates. A new stage,
``flow/top/close.tcl``, extracts the routed database again with each via
layer's resistance taken from the kit's RC settings (the technology LEF
gives the cuts none), reads the constraints after the parasitics so that
the port delays count from the extracted clock arrival, holds every clock
cell, and repairs slew, setup (5 ps margin) and hold (10 ps margin, delay
cells allowed). It places the changed cells, takes out the wires of every
net whose cells changed, and routes again incrementally.

In shift, ``rst_n`` is a plain input into the reset synchronizers' clear
pins and the reset root register, which the functional constraints leave
without hold or removal checks. Run b failed that removal by 63.4 ps and,
once two delay cells stood ahead of the synchronizer alone, the root
register's hold in shift by 39.6 ps. The stage now puts three delay cells
behind the port buffer ahead of every load of ``rst_n``. The functional
bound on ``rst_n`` (714 ps without clock latency) keeps room for them.

The stage's own timing table (ps) on the top of run f is listed below.
The last row is what the flow sees after the incremental route.

=======================  ========  =======  ========  =======  ========  ========
stage                    SS setup  SS hold  FF setup  FF hold  SS holds  FF holds
=======================  ========  =======  ========  =======  ========  ========
routed, extracted        -46.5     -9.7     120.3     -43.4    61        2,358
repaired, estimated      -0.3      5.0      134.7     -30.0    0         103
closed, extracted        -12.9     5.4      135.2     -30.1    0         119
=======================  ========  =======  ========  =======  ========  ========

Hold at FF cannot be repaired further at the selection ports, because
each delay cell there costs about twice as much setup at SS as it gains
hold at FF, and those paths have little setup to give.

6 Top: sign-off timing before and after
=======================================

The sign-off's slack, electrical and parasitics checks on the tops of
runs b and f are listed below, with r12 for comparison.

============================  ======================  ======================  ======================
item                          r12 (slice 3557860)     run b (slice 070c452)   run f (slice a58f275)
============================  ======================  ======================  ======================
setup, func SS                -10.4 ps, 7 ends        -3.1 ps, 37 ends        -3.8 ps, 2 ends
hold, func SS                 -38.1 ps                -34.0 ps, 183 ends      pass
hold, func TT                 -42.9 ps                -43.0 ps, 451 ends      -12.7 ps, 3 ends
hold, func FF                 -45.5 ps, 791 ends      -51.4 ps, 1,015 ends    -26.3 ps, 106 ends
removal, shift                -64.5 ps                -63.4 ps                pass
hold at rst_n, shift          not the worst           not the worst           pass
slew over 0.32 ns, SS         34 pins                 61 pins                 115 pins
parasitics                    not run                 not run (4,967 nets     pass
                                                      unannotated)
============================  ======================  ======================  ======================

The remaining hold misses lie where the west strip's port stages receive
the selection links. Their gated branches clock up to 40 ps after the
port registers' mean at FF (``u_link_pipe_7`` 346 to 393 ps against a mean
of 357 ps in run b), which the sign-off's clocks check also bounds at
30 ps. The slew misses are on the scan enable nets of result stage 7,
which the flow's extraction reads at about 160 ps and the sign-off at
365 ps. Both are for the next pass: the first by balancing each tap's
port registers rather than all its registers, the second by finding why
the two extractions differ on those nets.

The memory stages of columns 0 to 3 fill up to 93.7% against the 80%
ceiling (floorplan check on run f).

7 Slice: whole sign-off run
===========================

Run d (``signoff run signoff/sge_slice.toml -j 4 --record`` on commit
0ea29c5, the layout of a58f275, 8,718 s) ends as follows::

    PASS  ir           2 of 2 items passed, 5119 s
    PASS  drc          3 of 3 items passed, 5602 s
    FAIL  clocks       8 of 10 items passed, 8717 s
        fail slew/func/TT: 69.664 ps (at most 60), u_ingest.header_base[443]$_DFFE_PP_/CLK;
             153 of 13785 pins over
    SIGNOFF FAIL sge_slice (not signed off): 27 passed; failed: clocks

Every other check passed, the timing audit's ``sdc``, ``constrained`` and
``exceptions`` among them, with setup +20.9 ps at SS, hold +6.7 ps at FF
and 133.4 mW (``runs/signoff.csv``). The drop's ten worst points after the
change are listed below, beside those of r11.

=====  ====================================  ==========  =====================================  ==========
rank   r11 point (x, y in um)                drop (mV)   r13 point (x, y in um), VDD            drop (mV)
=====  ====================================  ==========  =====================================  ==========
1      filler (26.68, 173.07)                8.5         filler (21.44, 18.09)                  2.86
2      clkbuf_4_11__f_clk (26.51, 173.07)    8.5         clkbuf_5_7__f_clk (21.60, 18.09)       2.86
3      clkbuf_4_2__f_clk (20.90, 68.85)      8.1         filler (27.54, 122.31)                 2.73
4      clkbuf_4_4__f_clk (28.40, 221.13)     7.1         filler (27.62, 122.31)                 2.73
5      clkbuf_4_6__f_clk (22.73, 242.19)     7.1         clkbuf_5_15__f_clk (27.65, 122.31)     2.73
6      flop of u_packer (22.82, 242.19)      7.1         filler (82.08, 218.97)                 2.71
7      clkbuf_4_7__f_clk (61.72, 246.51)     6.6         clkbuf_leaf_273_clk (82.13, 218.97)    2.71
8      gate of u_packer (61.67, 246.51)      6.6         clkbuf_2_2_0_clk (41.80, 110.97)       2.66
9      filler (28.62, 221.13)                6.6         filler (27.32, 122.31)                 2.53
10     filler (28.70, 221.13)                6.6         filler (20.90, 18.09)                  2.29
=====  ====================================  ==========  =====================================  ==========

The clock slew at TT hardly moved with the tree's target (72.2 ps on 208
pins at 60 ps in r11, 69.7 ps on 153 pins at 45 ps now). The builder judges
slew on wires estimated on M5, while the routed leaf nets of 40 sinks run
longer, so the leaves, not the target, set the figure. The slice's clocks
row is back in the pending list with this figure, and the run's verdict is
FAIL because that row had been taken out before the run.

The flow's own measure of the routed slice (every register clock pin at
TT, on the flow's extracted wires) reads 70.0 ps with 190 pins over, close
to the sign-off's, so smaller leaf clusters were tried on copies of the
same placement, through routing, and measured that way. They were not
committed or signed off in this pass.

=============  ===================  ===========  ==================  ==========
leaf cluster   TT clock slew (ps)   pins over    insertion, SS (ps)  setup (ps)
=============  ===================  ===========  ==================  ==========
40 (run d)     70.0                 190          223 to 237          +9.5
25             62.5                 2            233 to 248          +4.4
20             59.6                 0            229 to 243          +12.3
=============  ===================  ===========  ==================  ==========

The insertion and setup figures are the flow's own. Clusters of 20 sinks
bring the slew just under the limit, with 0.4 ps to spare, which is too
little for the sign-off's own extraction; the next pass should go a step
smaller and take the slice through a whole sign-off run again.

8 Slice ECO
===========

``make eco-slice eco-views-slice eco-gds-slice`` ran the kit update's ECO on
the slice of run d (frozen database of commit a58f275). It replaced the 44
banned AOI221x1 cells (AOI211x1 and AND2x2, each gate keeping the banned
cell's name and place) and routed the changed nets with no router
violation. The project's count and the sign-off's ``frozen`` figures agree:

============================================  ==============================
figure                                        value
============================================  ==============================
instances changed (``make count-changes``)    1,001 of 93,641 (1.07%)
cells added (sign-off ``frozen``)             898
cells resized                                 103
cells moved, removed                          0, 0
nets routed again                             2,383
banned instances left (``banned-check``)      0 in the ECO slice's netlist
============================================  ==============================

The ECO stage's timing table (ps; worst over all path groups, flow
extraction with the updated rules) is listed below.

=======================  ========  =======  ========  =======
stage                    SS setup  SS hold  FF setup  FF hold
=======================  ========  =======  ========  =======
frozen, new capacitance  +10.5     +24.1    +163.0    +7.0
banned cells replaced    +7.0      +24.1    +163.0    +7.0
repaired, estimated      +10.4     +34.3    +163.0    +12.0
routed, extracted        +10.5     +34.3    +163.0    +11.9
=======================  ========  =======  ========  =======

The whole sign-off run of ``signoff/sge_slice_eco.toml`` (``-j 4``) passed
lock, grid, placement, size, macros, design, structure, crossings, frozen,
lvs, equiv, electrical, parasitics, slack (at the new capacitance, all
three corners), corners, rtl and bench, and was then killed by the
machine's memory limit at 3,922 s, beside the slice's own run and CI. Its
power, drop, DRC, gate-level simulation, mutant, timing audit, goal and
record checks did not run. A later run of ``--only frozen,goals`` gave the
figures above but no goal verdict, because the goals need figures from the
whole run.

9 Top ECO, first run
====================

``make eco-top`` ran end to end on the top of run f for the first time. It
found no banned instance, changed 8,566 of 110,498 cells and left no router
violation, but its timing table (ps) shows that the stage does not work
yet at the top:

=======================  ========  =======  ========  =======  ========
stage                    SS setup  SS hold  FF setup  FF hold  SS fails
=======================  ========  =======  ========  =======  ========
frozen, new capacitance  -29.1     7.9      131.8     -29.6    537
repaired, estimated      -172.8    14.8     86.9      -21.7    479
routed, extracted        -160.5    15.1     98.4      -27.0    427
=======================  ========  =======  ========  =======  ========

Each repair round moved about 1,400 frozen cells, which the stage then put
back at their frozen size, undoing the repair. At the top the frozen
placement must give way to what the repair needs, within the cells that the
top's own checks allow, before the stage can close.

10 Flat timing
==============

``make flat-timing`` times the top of run f with all eight copies of the
slice of run d flat, one session a mode and corner. The interfaces between
the levels now meet setup and hold at every corner, against r09's -65 to
-73 ps of hold from slice to top:

=========  ========  ========  =========  =========  =========  =========
run        setup     hold      t>s setup  s>t setup  t>s hold   s>t hold
=========  ========  ========  =========  =========  =========  =========
func SS    -22.4     +11.7     +8.3       +148.5     +67.7      +48.3
func FF    +139.3    -26.5     +287.2     +347.8     +46.4      +14.8
func TT    +89.4     -9.7      +192.5     +276.0     +57.3      +27.5
=========  ========  ========  =========  =========  =========  =========

The shift runs give the same hold figures. Both remaining misses are the
top's own selection port stages. The setup miss at SS is larger in flat
timing than in the top's own run, because there the port delays count from
the mean of all registers, the slices' included, which lies 14 ps later at
SS than the top's.

11 Not run
==========

The top's whole sign-off run and its timing audit were not run, so its
audit rows keep the projection of r11. The top's ECO did not reach a
sign-off run.
