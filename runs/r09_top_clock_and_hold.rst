.. ===========================================================================
.. r09_top_clock_and_hold.rst: the top's clock tree and its hold misses
.. ===========================================================================

========================================
r09 The top's clock tree and hold misses
========================================

1 Run
=====

The top was routed by the committed flow with the slice's routed views of
r07, and three changes to its clock and hold repair were tried on the same
placement. The figures are those of the flow's own timing at SS and FF on
placement estimates after the tree (section 2) and on extracted wires after
routing (section 3), with 5% derates.

2 Cause
=======

The top's tree gives the slices' clock pins the insertion delay of their
views (384 ps at SS), so that the slices' registers and the top's register
stages share one arrival. The pins are reached at 405 to 460 ps, and the
top's registers then lie at 757 to 814 ps at SS. Every path whose two clock
paths part early pays the 5% derates on most of that latency:

- ports, whose delays count from a reference register, with no credit for
  a shared clock path (about 80 ps at SS);
- the slices' outputs into the result stages, whose launch is inside the
  slice's timing view (about 80 ps);
- the top's own register stages, which the tree builder balances by
  padding each branch separately.

The slice's internal tree also scales from SS to FF by 0.59, and the top's
by 0.71, so a balance at SS leaves the slices' registers 49 ps early at FF.

A census of the hold misses after the tree, before repair, is listed below.

==========================  =========  ===========
start and end               ends       worst (ps)
==========================  =========  ===========
port to register            10,697     -115.7
slice to register           7,821      -92.3
register to register        3,134      -76.0
register to port            2,835      -44.1
==========================  =========  ===========

3 Attempts
==========

Three changes were tried. Their figures after the tree are listed below.

====================================================  ==========  ==========  ===============
attempt                                               setup (ps)  hold (ps)   hold cells
====================================================  ==========  ==========  ===============
tree as built, hold repair with its default cap       -75.5       -130.7      1,554
larger buffers, longer spans, looser slew (3 trees)   -72.6       -107.6      not repaired
each slice pin moved onto its stages' clock path      -69.1       -168.2      not repaired
hold repair without the cap, delay cells allowed      -53.0       -7.2        about 30,000
hold repair as above, setup may be given up           -169.4      +2.1        about 30,000
====================================================  ==========  ==========  ===============

Moving each slice's clock pin onto the clock path of its own memory and
result stages cut the slice-to-stage hold misses from 7,821 to 1,774
(worst -37.9 ps), but the extra load on the shared buffers moved the
stages' own arrival, and the port misses grew. It was not taken. The
repair without the cap was taken. After routing it gives setup -98.7 ps
and hold -37.2 ps (TNS -54,323 ps), against -75.5 and -130.7 ps before.

4 Open
======

The miss is structural. Any tree that waits for the slices' 384 ps puts
about 800 ps of latency under the 5% derates. A lower slice insertion
delay (a shallower slice tree took 350 to 285 ps in a trial), and a top tree
built as a trunk with one tap per slice column, so that each slice and its
stages share the path down to that tap, are the next steps. Both change
the slice, and so the views and the sign-off runs of both levels.
