.. ===========================================================================
.. r04_first_placed_levels.rst: both levels placed by the committed flow
.. ===========================================================================

============================================
r04 Both levels placed by the committed flow
============================================

1 Run
=====

Both levels were built from a clean build folder by ``make place-slice
views-slice place-top``, with the RTL that passes all twelve testbench runs
(gather queue of 20 entries, flop-to-flop selection link, ingest without the
header bubble). Timing is at SS with 5% derates and 20 ps uncertainty, scan
flops in, ideal clocks, and wires estimated by placement. The top is timed
with the slice's placement-based timing views, one corner per session, so
its figures are estimates until the slice is routed.

2 Result
========

The figures of the committed flow are listed below, with the trials of r02
and r03 for comparison. The last two rows are the state at commit 0cd7098.

====================================  =========  =========  ===========  ===========
level and run                         WNS (ps)   TNS (ps)   start util   placed util
====================================  =========  =========  ===========  ===========
slice, r02 trial                      -36.4      -11,167    63.0%        72%
slice, outline before the scan swap   -19.2      -2,251     67.7%        71.7%
top, r03 trial                        -465.4     -19,600    none         none
top, fences sized after the swap      -18.0      -18.0      60.5 to 62%  53 to 83%
slice, outline after the scan swap    -15.9      -188.6     62.2%        66.3%
top, strips alone hold the band       +38.2      0          44.8 to 58%  48 to 60%
====================================  =========  =========  ===========  ===========

The slice's worst path is the lane's base add (``g_lane[5]``, from
``part_base[16]`` to ``value[31]``), built as a ripple of full-adder cells.
In the fourth row the top's only failing endpoint was the slice's ``rst_n``
pin of ``u_slice_1``, fed by ``reset_slice_n_q[1]`` in its stage beside the
slice:

::

  Startpoint: reset_slice_n_q[1]$_DFF_P_
  Endpoint:   u_slice_1 (rising edge-triggered flip-flop clocked by clk)
              -18.03   slack (VIOLATED)

Both levels are within the 5% of the period (about -36 ps) that the trial
netlist aims at.

3 Diagnosis and fixes
=====================

The slice's outline was first sized before the scan swap, so it started at
67.7% once its flops were scan flops. The outline is now sized with every
flop counted at its scan twin's area, which gives 91.2 x 263.5 um.

At the top, repair buffered the long nets of the small slice stages and
filled one to 83%, over the 80% ceiling. Only the strips are sized by the
plan, so only they now hold the 62% band, and the west strip, link bands
and slice stages may start as low as 45%. The die is 858.9 x 284.9 um.

The top's link pipeline now launches and captures every signal of its long
hop in flops, with credits returned through a flop at each end. That took
the top from -300.6 ps to within 20 ps, with the fences sized after the scan
swap and a reserve for repair.

4 Not checked
=============

No clock tree, hold repair or routing was run. The slice's views carry no
insertion delay, so the top's paths into the slices are estimates.
