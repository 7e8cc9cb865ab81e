.. ===========================================================================
.. r03_top_trial_placement.rst: top placement trials by data flow
.. ===========================================================================

================================
r03 Top trial placement
================================

1 Run
=====

The top's RTL (commit edbe9f5) was synthesized with the slices as black
boxes and placed on a stand-in slice abstract with no timing view, so no
path through a slice pin is timed in these figures. Timing is at SS with 5%
derates and ideal clocks, after repair with a 20 ps margin.

2 Result
========

The first trial placed the link pipelines and register slices freely and
missed by 486 ps. Fencing the units by the plan's data flow (west strip,
link stage beside each slice, register slices under and over their slice)
and sizing the strips from their fill gave the results below.

=======================================  =======  =======  ========  ========
slice outline, south/north strip (um)    south    north    WNS (ps)  TNS (ns)
=======================================  =======  =======  ========  ========
first trial, no fences                   48.2%    58.3%    -486      -113.4
66.1 x 190.1, 12 / 13                    52.1%    60.9%    -219.7    -3.60
86.4 x 250.6, 12 / 13                    40.7%    47.6%    -488.9    -63.0
86.4 x 250.6, 10 / 10.5                  49.9%    60.9%    -291.7    -8.79
86.4 x 250.6, 8 / 10.5                   62.7%    60.4%    -465.4    -19.6
=======================================  =======  =======  ========  ========

The worst paths on the grown outline:

::

  u_core_reset_sync.stage_2 -> mem7_tready             -465 ps
  u_core_reset_sync.stage_2 -> res3_tvalid             -376 ps
  u_link_pipe_7.u_slice_stage.ready_q -> same stage    -380 ps
  u_link_pipe_7.u_port_stage.entry_q -> u_slice_stage   -37 ps (66 um outline)

3 Diagnosis
===========

The port handshakes are gated by the core reset synchronizer's output in the
west strip, which is a single-cycle path to every port across the die. On
release it is a true multicycle, and the RTL and constraints are being
changed to prove or remove it. The link pipeline's ready path loops through
shared glue back into its own stage across the row. Wire delay is estimated
with the kit's average signal RC, which is pessimistic for the links that
will route on M6 and M7.

The top's 16 chains passed the floorplan checker only after its trace of
buffered scan nets was fixed. The APB-domain flops head chain 0 behind a
lockup latch.

4 Not checked
=============

Slice timing views were not yet available, and no clock tree or routing
was run.
