.. ===========================================================================
.. r12_top_clock_structure.rst: the top's H-tree, port buffers and hold
.. ===========================================================================

===============================================
r12 The top's clock structure, ports and hold
===============================================

1 Runs
======

The top was rebuilt by the committed flow (commit 9de10ac) with the clock
structure of the specification, section 4.3: the clock port mid-way along
the south edge, an H-tree of fixed buffers to one tap per column, the tree
builder below the taps, balance chains at the taps, the slice pins hung on
their taps after the tree, and a buffer at every switching port. Unless
stated otherwise, the figures are those of the routed top on the slice of
commit 3557860 (the slice's views differ from the final slice's only by its
M2 pads), from the flow's clock report and census and from
``signoff run signoff/sge_top.toml --only slack,electrical``.

2 Clock latencies
=================

The clock report (``make clock-report-top``) on the routed top gives the
arrivals below, against r09's stock tree.

================================  ==============  ==========  ==========  ==========
figure                            r09, SS         SS          TT          FF
================================  ==============  ==========  ==========  ==========
port registers, mean (ps)         about 790       465.5       383.4       340.7
port registers, off mean (ps)     not measured    32.4        28.8        27.3
slice clock pins, mean (ps)       405 to 460      271.5       222.5       196.5
================================  ==============  ==========  ==========  ==========

The port registers lie 32.4 ps off their mean at SS, against the
sign-off's 30 ps, with the latest ones in column 4.

3 Hold census
=============

The census by class after the tree and before repair is listed below, with
r09's for comparison. After repair the flow's census at SS finds no miss.

==========================  ===================  ===================  ===================
start and end               r09, SS              SS                   FF
==========================  ===================  ===================  ===================
port to register            10,697, -115.7 ps    3,056, -22.0 ps      9,186, -35.1 ps
slice to register           7,821, -92.3 ps      none                 none
register to register        3,134, -76.0 ps      74, -18.4 ps         10,484, -21.1 ps
register to port            2,835, -44.1 ps      none                 11, -0.7 ps
==========================  ===================  ===================  ===================

4 Sign-off timing and electrical checks
=======================================

The sign-off's slack and electrical checks on the routed top give the
figures below, against r08.

==========================  ==============================  ==============================
item                        r08 (commit 06aee69)            this run
==========================  ==============================  ==============================
setup, func SS              -63.1 ps                        -10.4 ps, 7 ends (``sel0_valid``)
hold, func SS               -146.8 ps                       -38.1 ps, 79 ends
hold, func FF               -92.2 ps                        -45.5 ps, 791 ends
removal, shift SS           -149.7 ps                       -64.5 ps at ``rst_n``'s
                                                            synchronizer
slew over 0.32 ns at SS     66 pins                         34 pins, worst 0.336 ns
ports without a buffer      7,332                           none
==========================  ==============================  ==============================

The hold misses lie at the selection link ports of column 6 into their
port stage (``sel6_data[89]`` the worst), whose delay cells were sized at
the placement estimate. The removal miss is the asynchronous reset into the
core reset's synchronizer in ``shift`` (review finding C7), which the flow
does not time.

The same flow, built from a clean clone on the final slice (CI dry run of
commit 0c5498b), gives setup +0.95 ps and hold +5.43 ps in the flow's own
timing after routing. The sign-off's checks were not run on that build. Its
floorplan check finds the memory stages of columns 0, 1, 3 and 4 filled to
93.3% at most after the input delay cells and hold repair, against the 80%
ceiling.

5 Open
======

The top is not closed. Hold at the selection ports, the removal at
``rst_n`` in ``shift``, 34 slew pins and the port registers' 2.4 ps over the
skew bound remain, each for an ECO on the routed top, and the memory strips
must be sized for the delay cells. DRC, the timing audit
and the whole sign-off run of the top were not run on this layout.
