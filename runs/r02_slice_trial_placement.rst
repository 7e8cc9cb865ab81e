.. ===========================================================================
.. r02_slice_trial_placement.rst: slice placement trials and repair margin
.. ===========================================================================

=====================================
r02 Slice trial placement and repair
=====================================

1 Run
=====

The slice from r01 was placed at the SS corner with 5% derates, 20 ps
uncertainty, scan flops swapped in and ideal clocks. The planned outline of
66 x 190 um would have needed 107.9% utilization, so these trials used a
widened outline (124 x 190 um first, then the derived 86.4 x 250.56 um) and
a scan chain limit raised in a scratch copy only. They are trials, not the
committed flow.

2 Result
========

The first trial missed by 181 ps with 2,066 failing endpoints. The repair
margin was then varied once each way around the chosen value, on the same
netlist, with the results below.

======================================  =========  ===========  ======
repair setting                          WNS (ps)   TNS (ps)     SLVT
======================================  =========  ===========  ======
first trial, 124 um wide                -181.3     -144,790     14.4%
derived outline, margin 0               -71.4      -28,362      12.0%
derived outline, margin 20              -41.3      -10,915      16.6%
derived outline, margin 40              -36.4      -11,167      18.0%
derived outline, margin 60              -52.9      -14,710      none
======================================  =========  ===========  ======

A margin of 40 ps is kept in the flow. Two runs with it gave the same
figures. What remains lies in the RTL's logic depth:

::

  u_mapper.a_width[2]      -> u_mapper.out_last_line[7]   -36.4 ps  419 endpoints
  u_mapper.beat_data[114]  -> u_ingest.mem_tready         -34.6 ps
  u_ctrl.stride_3[0]       -> u_mapper.a_entry[24]        -31.6 ps  215 endpoints
  g_lane[7].part_base[0]   -> g_lane[7].value[31]         -28.9 ps
  res_tready (input)       -> stat_values[0] (output)     -19.2 ps

3 Diagnosis and fix
===================

The mapper's width-times-index product runs through 25 stages of full
adders, and the line release that ingest reads is combinational from the
mapper's beat. ``stat_values`` is a function of the ``res_tready`` port,
which is a port-to-port path inside the partition. These are being fixed
in the RTL (product split across the mapper's two stages, release
registered, ``stat_values`` registered).

The placed design held 12,980 flops. Eight chains would need 1,623 flops a
chain against the plan's 1,200, so the slice now has twelve chains.

4 Not checked
=============

No clock tree or routing was run, so the figures rest on placement
estimates and ideal clocks.
