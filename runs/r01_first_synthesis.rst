.. ===========================================================================
.. r01_first_synthesis.rst: first full-size synthesis of both levels
.. ===========================================================================

=================================
r01 First synthesis at full size
=================================

1 Run
=====

Both levels were synthesized at full size from the first complete RTL
(commit 450b121 for the slice, edbe9f5 for the top) at the SS corner with
LVT and SLVT cells, 714 ps, four threads. The top was synthesized with the
eight slices as black boxes. ``LANES`` is 8.

2 Result
========

The slice came to 77,966 cells and 12,825 registers, about twice the
planned 38,000 and just above the 76,000 ceiling of its limits. The cells
by unit are listed below.

===================  ======  ===========
unit                 cells   plan (est.)
===================  ======  ===========
``u_queue``          19,217  2,000
``u_mapper``         13,444  8,000
``u_packer``         10,723  7,000
``u_xbar``            9,202  5,000
slice-level glue      8,953  none
``g_lane[0..7]``      8,082  7,000
``u_ingest``          4,214  3,500
``u_scheduler``       3,740  1,500
``u_ctrl``              334  1,500
bank wrappers            57  8 macros
===================  ======  ===========

The top's own logic came to 38,740 cells, 23,053 of them registers, against
the plan's 32,000. The result and memory register slices take 15,296 and
12,736 cells, the link pipelines 7,104 and the job distributor 3,237.

Every flop of the kit's scan family has only an inverted output, so a
register that keeps its polarity costs a flop and an inverter. The slice
carries 14,599 such inverters.

The SLVT share was 14.4% (limit 32%). The kit update would ban 18 cells
(AOI and OAI cells of five or more inputs). No SLVT scan flop or clock gate
is used, because sequential cells are held to LVT.

3 Decision
==========

``LANES`` stays 8. The specification's latency derivation admits only 8 or 9
lanes, because below 8 a BSS beat needs three grant cycles and full FOR
beats pile up without a bank conflict. At 9 lanes the grant rule gives
about 0.60 values per lane, at the limit. The planned slice size is
corrected to the measured one, and the outline is derived from the
synthesized area (r03). The queue and mapper were sent back for area and
logic depth.

4 Not run
=========

Gate-level simulation, equivalence and the gather rate at this RTL were not
run in this step. The gather rate is measured by the workload run of the
testbench.
