.. ===========================================================================
.. r11_slice_closure.rst: slice clock tree, drop, V1 spacing and bank pins
.. ===========================================================================

==================================================
r11 Slice closure: clock tree, drop and V1 spacing
==================================================

1 Runs
======

The slice was rebuilt from the frozen RTL by ``make route-slice gds-slice
views-slice`` after each change below. Trials ran the same stage scripts
in build folders of their own. The figures marked "flow" are the layout
tool's own timing on extracted wires with 5% derates, and its static drop
analysis (TT, 0.1 activity, the straps as sources), which read 17.3 mV on
the slice of r08 where the sign-off read 16.8 mV. A whole sign-off run on
commit 3557860 judged the first layout, and a second on commit 070c452 the
final one (section 6).

2 Clock tree
============

The slice's insertion delay sets the top's latency, and with it the derate
cost at every port of the top (r09). The tree is now built from SLVT
buffers of 12 to 24 drives, which the kit update allows, with a slew target
of 60 ps at SS, leaves of at most 40 sinks and 150 um between buffers. The
clock report (``make clock-report-slice``) on the routed slice gives the
arrivals below.

=================================  ==========  ==========  ==========
figure                             r07 (LVT)   SS          FF
=================================  ==========  ==========  ==========
insertion delay, mean (ps)         384 (view)  221.7       150.4
interface registers, mean (ps)     334         222.2       150.7
skew, all registers (ps)           57          29.9        19.8
FF to SS ratio                     0.59        0.68
=================================  ==========  ==========  ==========

The TT mean is 175.0 ps.

3 Static drop
=============

The drop of r08 (2.40% on VDD, 2.20% on VSS) sat at a large leaf buffer
beside the west bank column, on a rail whose west end met no strap, since
the straps over the halo meet no rail. The grid now starts its strap
pattern at the inner edge of the west halo and adds single pairs at the
east halo and the core's west edge. Each of those steps was measured, and
two of them failed for reasons of their own.

=====================================================  ==========  ==========  ===========
grid (flow drop analysis)                              VDD (mV)    VSS (mV)    router
=====================================================  ==========  ==========  ===========
r08: pairs every 3.84 um, none at the halos            17.3        15.8        0
pairs added beside both halos                          7.6         17.7        9
pattern from the west halo, pin room beside banks      10.5        8.7         1
as above, no pin room, core-edge pair                  7.3         15.5        0
pairs clear of the end caps                            7.7         7.7         0
pairs every 2.88 um (taken)                            5.6         5.6         0
leaves of 20 sinks instead (not taken)                 6.7         6.6         0
=====================================================  ==========  ==========  ===========

Two causes showed on the way. A stripe's offset places its centre line, so
the first pairs lay half over the halo's edge. Pairs over the end caps got
almost no vias, since a tap cell there blocks them, which left VSS at
15.5 mV with the pair in place. The last 2 mV came from the pitch, at the
large clock leaves between straps. A pitch of 2.88 um had left 191 router
violations in r08, all at the bank pins of section 5, and routes clean now.

The sign-off's own analysis (whole run of section 6) reads 8.5 mV, 1.21%,
on each rail, still over the 1.0% share. Its ten worst points on VDD are
listed below against those of r08. Every point after the change lies at or
beside one of the 16 BUFx24 SLVT buffers of the tree's fourth level, which
sit between straps, where the r08 points all lay on one rail beside the
west bank column.

=====  ====================================  ==========  =====================================  ==========
rank   r08 point (x, y in um)                drop (mV)   final point (x, y in um)               drop (mV)
=====  ====================================  ==========  =====================================  ==========
1      filler (10.26, 178.47)                16.8        filler (26.68, 173.07)                 8.5
2      filler (10.45, 178.47)                16.8        clkbuf_4_11__f_clk (26.51, 173.07)     8.5
3      filler (10.37, 178.47)                16.8        clkbuf_4_2__f_clk (20.90, 68.85)       8.1
4      end cap (10.04, 178.47)               16.8        clkbuf_4_4__f_clk (28.40, 221.13)      7.1
5      end cap (10.04, 178.47)               16.8        clkbuf_4_6__f_clk (22.73, 242.19)      7.1
6      clkbuf_leaf_344_clk (10.75, 178.47)   16.8        flop of u_packer (22.82, 242.19)       7.1
7      flop of u_xbar (11.31, 178.47)        14.0        clkbuf_4_7__f_clk (61.72, 246.51)      6.6
8      flop of u_xbar (11.69, 178.47)        12.0        gate of u_packer (61.67, 246.51)       6.6
9      filler (12.04, 178.47)                10.1        filler (28.62, 221.13)                 6.6
10     filler (10.26, 111.51)                6.7         filler (28.70, 221.13)                 6.6
=====  ====================================  ==========  =====================================  ==========

The next step is to keep those 16 buffers on the straps' columns, or to
build the tree's middle levels from smaller buffers, which costs a few
picoseconds of insertion delay.

4 V1 corner spacing
===================

The 88 V1.S.3 markers of r08 all lay at the grid's V1 arrays, where a rail
meets a strap, against pin vias that the router put diagonally beside them
(corner distances of about 19 nm, where the deck asks 30 nm). The router's
technology rules hold only V1's 18 nm spacing. A 30 nm V1 keep-out around
each array during detailed routing cut the markers to 27, since the router
still placed pin vias inside the keep-outs. A 7 nm M2 pad over each array
then gave it an M2 end cap, so the deck asks 27 nm, and the router's own M2
spacing to the pad keeps its vias at least 27 nm away.

==============================================  ==========================
grid                                            markers in the 54 windows
==============================================  ==========================
r08                                             88 V1.S.3
V1 keep-outs (commit 3557860)                   27 V1.S.3
keep-outs and 9 nm M2 pads                      0 V1.S.3, 10 M2.S.6
keep-outs and 7 nm M2 pads (commit 070c452)     none
==============================================  ==========================

The 9 nm pads closed V1.S.3, but their corners came within M2's 20 nm corner
spacing of wires on the next track, which 7 nm pads leave at exactly 20 nm.
A first pad, 12 nm and only as wide as the V1 array, made a cross with the
V2 array's wider M2 pad, and the router flagged all 57,524 as non-rectangular
M2; the pad now covers both arrays.

5 Bank pins
===========

Every change to the grid or the tree first left 1 to 9 router violations at
the pins of the mirrored west banks: M4 spacing and end-of-line markers
between x = 8.880 and 8.932 um. Nets shared by the stacked banks ran on the
M5 track just inside the banks' pin edge and dropped to their pins there,
which put the via's M4 pad 8 nm from the bank's M4 obstruction. Wider room
beside the banks only made this rarer (1 violation with 1 um), and a V4
keep-out inside the edge was ignored by the router's pin access (16
violations). An M5 keep-out over the bank from 80 to 200 nm inside its pin
edge, during detailed routing only, leaves no room for such a via, while a
via on the first track outside the edge keeps its M5 pad clear of it. The
slice has routed with 0 violations in every run since.

6 Sign-off
==========

The whole run on commit 3557860 (keep-outs, no M2 pads) passed timing
(setup +20.2 ps, hold +2.3 ps) and failed DRC with the 27 markers of section
4; its power and drop checks were killed for memory beside other runs, and
its timing audit stopped at 60 minutes after tracing 1,227 of 1,290 ports in
func at SS. The whole run on commit 070c452 (``signoff run
signoff/sge_slice.toml -j 6 --record``, patience 3) ended SIGNOFF OPEN, with
the results below.

============  =======  ======================================================
check         result   figure or reason
============  =======  ======================================================
26 checks     pass     lock, grid, design, macros, placement, size,
                       structure, crossings, LVS, equiv, rtl, parasitics,
                       electrical, slack, corners, coverage, bench, routing,
                       power, DRC, gatesim, mutants, exceptions,
                       constrained, sdc, goals
slack         pass     setup +10.1 ps (func SS), hold +4.2 ps
power         pass     134.1 mW
ir            open     1.21% on each rail (8.5 mV), at most 1.0%
clocks        open     clock slew 72.2 ps at TT on 208 of 13,785 register
                       clock pins, at most 60 ps
============  =======  ======================================================

::

  OPEN  ir           0 of 2 items passed, 4256 s
          fail drop/VDD: 1.2131 % (at most 1), 8.49 mV at clkbuf_4_11__f_clk (26.514, 173.07)
  OPEN  clocks       8 of 10 items passed, 7897 s
          fail slew/func/TT: 72.208 ps (at most 60), u_ingest.header_base[59]$_DFFE_PP_/CLK; 208 of 13785 pins over
  PASS  sdc          20 of 20 items passed, 7899 s
  SIGNOFF OPEN sge_slice (not signed off): 26 passed; open: ir, clocks

The timing audit behind clocks, sdc, constrained and exceptions finished
in 7,897 s under patience 3, on a machine loaded with other runs, so the
slice's audit rows are no longer tool items. Three of its checks pass. The
clocks check found a real miss: the tree's slew target was raised from 45 to
60 ps at SS to make it shallower, and 208 register clock pins reach 72 ps
at TT after routing, against the sign-off's 60 ps. The tree's target must
come down again, at some cost in insertion delay. The run's figures are in
``runs/signoff.csv``.

7 Not checked
=============

The deck judges 54 of the slice's 270 windows, a fifth, as the sign-off
does for every die of this size. Other windows were not drawn with another
seed.
