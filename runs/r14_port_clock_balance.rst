.. ===========================================================================
.. r14_port_clock_balance.rst: slice leaf clusters, top port registers
.. ===========================================================================

==============================================================
r14 Slice clock slew, the top's port registers and port paths
==============================================================

1 Runs
======

This record covers the slice rebuilt with smaller leaf clusters for its
clock slew at TT, and three causes found behind the top's remaining port
misses of r13: the west strip's tap, the timer's view of constant nets,
and delay cells as input port buffers. The runs are listed below.

====  ===========================================  ================================================
run   what                                         on
====  ===========================================  ================================================
a     leaf clusters of 16 and 14 sinks, tree and   copies of the slice's placement of r13
      routing on copies
b     whole sign-off run of the slice, ``-j 4      slice of commit 223ddfa (clusters of 14)
      --record``
c     top rebuilt, ``--only slack,electrical,      commit 19c1004 (west chain spread, slew with
      parasitics -j 4``                            case analysis lifted)
d     top rebuilt, the same checks                 commit 474febf (global-route balance, plain
                                                   input buffers, slew after hold)
e     top rebuilt on a new machine, the same       474febf with a release chain on apb_presetn
      checks; slice rebuilt
f     closing stage again, the same checks         two repair rounds, clock gate enables ahead
                                                   of delay cells
g     closing stage again, the same checks         last round's slew margin 40%, gate enables
                                                   below 20 ps
h     closing stage again, the same checks         second round's hold repair keeps the setup
                                                   margin (commit 726d9df)
====  ===========================================  ================================================

2 Slice clock slew
==================

The slice's whole run of r13 failed only on clock slew at TT (69.7 ps
against 60 ps on 153 pins). The routed leaf nets set the figure, so runs
a tried two more leaf cluster sizes on copies of the same placement,
measured as in r13 on the flow's extraction at TT:

=============  ===================  ===========  ==========  ==========
leaf cluster   TT clock slew (ps)   pins over    setup (ps)  hold (ps)
=============  ===================  ===========  ==========  ==========
40 (r13)       70.0                 190          +9.5        not noted
20 (r13)       59.6                 0            +12.3       not noted
16             60.1                 2            +12.4       +8.3
14             53.2                 0            +8.3        +8.1
=============  ===================  ===========  ==========  ==========

The figure does not fall steadily with the cluster size, because the
worst pin sits on whichever leaf net the router takes furthest. Clusters
of 14 keep 6.8 ps of margin and were committed (223ddfa). The tree then
has 1,038 buffers on strap pairs (376 before), 81 of them pushed off a
pair by legalization. The rebuilt slice matched run a's copy exactly
(53.2 ps, setup +8.3 ps, hold +8.1 ps in the flow).

The whole sign-off run b (``-j 4 --record``, 3,713 s) of the slice rebuilt
from commit 223ddfa (unchanged to 726d9df) ended in SIGNOFF PASS, 28 checks
passed and frozen, antenna, rebuilt, levels, faults and record not
applicable. Its report lines:

.. code-block:: text

   slew/func/TT  53.076 ps (at most 60), g_lane[4].u_lane.part_field[3]$_DFF_P_/CLK; 0 of 13785 pins over
   port_skew/func/SS/clk  0.020742 ns (at most 0.0357); 0 of 1992 port registers over
   drop/VDD  0.93343 % (at most 1), 6.53 mV at clkbuf_leaf_874_clk (90.45, 21.33)
   drop/VSS  0.61929 % (at most 1), 4.33 mV at clkbuf_5_35__f_clk (62.586, 254.34)
   figures: setup_slack_ns=0.013076 hold_slack_ns=0.001944 power_mw=144.1 cell_area_um2=14104

The smaller leaf clusters cost margin elsewhere: setup fell from +20.9 ps
(r13) to +13.1 ps and hold from +6.7 ps to +1.9 ps, and the drop on VDD
rose from 0.41% to 0.93%; the worst point is again a leaf clock buffer,
and the likely cause, not measured, is the current of 1,038 leaf buffers
against 376 in r13. All stay within their limits. The timing audit
(``clocks``, ``sdc``, ``constrained``, ``exceptions``) finished within the
run, 3,712 s from its start, on a machine that also built the top.

3 The west strip's clock
========================

On the top of r13 the selection ports' stages missed hold at FF by up to
26.3 ps. A probe of the routed top (flow extraction, one corner per
session) gave each register group's clock arrival against the mean of
all registers, which the port budgets count from:

===========================  ===========  ==========  ==========  ==========
group                        registers    r13 SS      c SS        d SS
===========================  ===========  ==========  ==========  ==========
link port stages (west)      2,272        +50.7       +36.2       +10.2
job distributor (west)       40           +58.9       +36.6       +15.3
memory stages                8,248        +7.1        +9.2        +12.7
result stages                9,344        +3.0        +1.9        +5.6
===========================  ===========  ==========  ==========  ==========

The same at FF:

===========================  ==========  ==========  ==========
group                        r13 FF      c FF        d FF
===========================  ==========  ==========  ==========
link port stages (west)      +40.2       +22.2       +2.9
job distributor (west)       +44.4       +19.2       +5.2
memory stages                +4.4        +7.1        +9.6
result stages                0.0         +0.3        +3.3
===========================  ==========  ==========  ==========

The tree stage had balanced all groups to within a few picoseconds on
placement estimates. Two causes made the west strip late once routed.
First, the west tap stands at the trunk's height (y = 49 um) and its
balancing chain stood at its first load, the west tree's root at
y = 215 um, so the tap drove 166 um of bare wire. Routed, that wire took
65 ps at both corners, about three times its estimate, and being wire it
does not scale between corners as the cells do. A clock chain whose driver
shares a fence with its load is now spread evenly along the way, so that
its cells carry the distance (run c). Second, the gated branches below the
west tap run long in the narrow strip, and placement estimates price every
clock wire on M7. A global route of the r13 tree before repair already
put the west strip 33 to 42 ps late, so the tree stage now routes the
design globally once its trees stand, measures every branch and tap on
those estimates, tries the short balancing chains on placement estimates
and routes each chosen chain incrementally (run d). The balance then
takes about ten minutes longer.

4 Slew on constant nets
=======================

The top's slew misses of r13 (115 pins at 0.365 ns on result stage 7's
scan enable) had no counterpart in the flow, which read 145 ps there. Both
timers were given the same database and parasitics: the open timer gave
the BUFx2 driving that net 305 ps at its output, the layout tool's timer
9 ps at its input and 0 ps at its output. The scan enable and test mode
are held by case analysis in both modes, and this timer gives nets behind
a constant no slew at all, so design repair never saw them. With the case
analysis lifted it read 350 ps. The closing stage now lifts it around its
slew repair (run c), and repairs slew once more after hold repair, whose
delay cells on the west strip's scan hops had driven up to 0.42 ns in run
c (run d).

5 Input port buffers
====================

In run c, hold at FF passed but setup at SS failed on 188 ends, all of them
input ports into their port registers. Each input had a delay cell
(HB4xp67) as its port buffer, and that cell drove the wire to its
registers itself: 150 ps at SS for 30 ps at FF on the selection inputs,
and a second delay cell for hold at FF then took the path past the setup
budget. Inputs now take a plain buffer at the pin, and the tree stage's
hold padding stands beside the registers, where a delay cell drives
only a pin (run d).

6 Top timing at sign-off
========================

The sign-off's slack, electrical and parasitics checks on the tops of r13
(run f there) and runs c and d are listed below.

============================  ======================  ======================  ======================
item                          r13 (ff00741)           run c                   run d
============================  ======================  ======================  ======================
setup at SS (func)            -3.8 ps, 2 ends          -10.8 ps, 188 ends      -1.7 ps, 3 ends
hold at FF (func)             -26.3 ps, 106 ends       -4.8 ps, 16 ends        -0.8 ps, 1 end
removal in shift              pass                     pass                    -24.8 ps SS, -19.6 FF
                                                                               (apb_presetn)
slew over 0.32 ns at SS       115 pins, 0.365 ns       18 pins, 0.38 ns        1 pin, 0.3212 ns
parasitics                    pass                     pass                    pass
============================  ======================  ======================  ======================

In run d, the tree's hold padding beside the registers no longer delayed
``apb_presetn``, whose only buffer was now a plain one, and its release
into the APB reset synchronizer missed removal in shift. The closing
stage now puts the same chain of three HB4xp67 delay cells behind it as
behind ``rst_n``; the functional constraints bound ``apb_presetn`` at
10 ns with no clock latency and time no hold from it, so the chain costs
nothing there.

Runs e to h then took the last misses at their causes, each at the
closing stage alone (about five minutes a run) and the sign-off's three
checks (about four minutes):

============================  ======================  ======================  ======================  ======================
item                          run e                   run f                   run g                   run h (726d9df)
============================  ======================  ======================  ======================  ======================
setup at SS (func)            -1.3 ps, 1 end          -1.2 ps, 2 ends         -1.8 ps, 2 ends         +0.8 ps
hold at FF (func)             +1.5 ps                 +1.9 ps                 +2.2 ps                 +1.2 ps
removal in shift (SS)         +84.2 ps                +83.6 ps                +86.5 ps                +85.8 ps
slew at SS, worst pin         0.3212 ns, 1 pin over   0.3203 ns, 1 pin over   0.3135 ns, none over    0.3135 ns, none over
parasitics                    pass                    pass                    pass                    pass
============================  ======================  ======================  ======================  ======================

- Run e's setup miss ran from ``mem7_tvalid`` into the enable of memory
  stage 7's clock gate, through a hold cell (HB3) and the tree stage's
  port delay cell (HB1). The gate stands at the head of its gated branch
  and clocks about 150 ps before its registers, so its enable has that
  much less time, while the delay cells serve hold at the registers that
  clock later. The closing stage now moves the first logic cell of such
  a path ahead of the delay cells, one cell at a time from the last, as
  long as hold through that cell keeps the hold margin at SS and FF
  (``flow/top/gate_enables.tcl``). On run e's database that took
  the three gate enables below 10 ps to +47.1, +40.8 and +21.9 ps in the
  flow. Buffers and delay cells carry no logic, so the netlist stays
  equivalent.
- Run e's one slew miss sat at the far end of a 200 um scan hop in the
  west strip (``net7705``, 52.8 fF of wire), which a BUFx12 drove. The
  flow's timer read 0.196 ns there on its own extraction, the sign-off's
  0.321 ns. Run f added a second repair round on the first round's
  extraction, which alone did not reach it (0.3203 ns); run g repairs slew
  in the last round with a margin of 40%. Trials on run e's database found
  265 nets to repair at a margin of 35% and 582 at 45%, against 1,716
  long wires that a wire length limit of 180 um would have split.
- Run f's setup miss was a second gate enable (``sel0_valid``), which the
  sign-off read 6 ps slower than the flow; run g moves gate enables below
  20 ps of setup slack.
- Run g's setup miss (``sel3_data[48]`` into its port register, -1.8 ps)
  came from a delay cell (HB2) that the second round's hold repair added,
  trading the path's setup for hold. In run h that repair keeps the setup
  margin of 5 ps.

Run h passes setup, hold, removal, slew and parasitics at the sign-off's
slack, electrical and parasitics checks, and the pending rows for slack
and electrical went with commit 726d9df. The margins are thin (+0.8 ps
setup at SS, +1.2 ps hold at FF, both at the west strip's port stages);
the kit update's ECO at the top will start from them.

Flat timing on run h's top with all eight slices (``make flat-timing``):

=========  ==========  ==========  ===========  ===========  ===========  ===========
run        setup (ps)  hold (ps)   t>s setup    s>t setup    t>s hold     s>t hold
=========  ==========  ==========  ===========  ===========  ===========  ===========
func SS    -40.39      +20.41      +44.15       +116.31      +59.22       +66.20
func FF    +106.16     -2.94       +296.43      +330.59      +24.63       +25.95
func TT    +57.20      +12.64      +218.72      +264.27      +46.15       +40.50
=========  ==========  ==========  ===========  ===========  ===========  ===========

Every path between the top and a slice meets setup and hold at every
corner in both modes. The misses lie at the selection ports' stages
again: flat, the port delays count from a mean of all registers that
takes in the slices', 40.6 ps later at SS than the top's own mean, and the
top's own margins there are now under 1 ps.

7 Open
======

- The top has had no whole sign-off run on this layout: its DRC takes
  about an hour at 15 jobs and its timing audit is projected at about 17
  hours (see the pending rows). ``record`` and ``levels`` stay open with
  it.
- Flat timing misses setup by 40.4 ps at SS and hold by 2.9 ps at FF at
  the selection ports' stages (above).
- The memory stages of columns 0 to 3 are placed up to 98.4% against the
  80% ceiling (``make check-floorplan-top`` on run h).
- The top's kit-update ECO has not been run on this layout.

The slice's kit-update ECO was run again on the slice of run b (``make
eco-slice eco-views-slice eco-gds-slice``): 44 banned instances replaced,
1,415 cells changed or added (1.50%), flow timing +10.0 ps setup and
+12.0 ps hold after routing. Its whole sign-off run
(``signoff/sge_slice_eco.toml``, ``-j 4``) passed 29 checks and failed
only ``record``, as ``runs/signoff.csv`` had no row for it; run again
with ``--record`` it ended in SIGNOFF PASS: setup +14.1 ps, hold +10.9 ps,
drop 0.943% on VDD and 0.626% on VSS, ``frozen`` with no change.
