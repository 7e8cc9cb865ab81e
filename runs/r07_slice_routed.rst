.. ===========================================================================
.. r07_slice_routed.rst: the slice through clock tree, routing and GDS
.. ===========================================================================

===============================================
r07 The slice through clock tree, routing, GDS
===============================================

1 Run
=====

The slice was built from RTL at commit 144aa07 (the front end with its
verdicts, release and header limits registered) by ``make route-slice
gds-slice views-slice`` with the flow of commit f2d1abf. The clock tree is
built from LVT buffers with skew bounded at 25 ps, and the register files'
clock pins are hung on the nearest leaf of the register tree after the
build. Setup is repaired at SS and hold at SS and FF, after the tree and
again on the global routes. Timing below is on extracted wires, with 5%
derates, 20 ps setup and 8 ps hold uncertainty.

2 Result
========

The first route left 44 violations on M4 and M5, and the second, with the
two fixes of section 3, none. The figures of the second route are listed
below.

================================  ==================================
figure                            value
================================  ==================================
synthesized cells                 79,875
outline (die)                     91.584 x 265.680 um
core                              90.504 x 264.600 um (23,947 um2)
start utilization                 62.1% (target 62%)
final cell area, utilization      16,352 um2, 68%
clock tree                        604 buffers, 350.4 to 352.7 ps at SS
hold cells                        741 and 2,865 after the tree, 1,143 on the global routes
setup WNS at SS                   +7.8 ps
hold WNS at SS and FF             +8.5 ps
router violations                 0
run time, floorplan to route      about 5 minutes
GDS merge                         2.5 minutes
================================  ==================================

The first route's report held two groups of faults:

::

  violation type: Short
        srcs: net:res_tkeep[0] net:res_tkeep[1]
        bbox = (86.3650, 265.6320) - (86.3890, 265.6560) on Layer M5
  violation type: Metal Spacing
        srcs: net:net8489 inst:g_bank\[0\].u_bank.u_macro
        bbox = (8.8000, 98.0640) - (8.8690, 98.0880) on Layer M4

3 Diagnosis and fixes
=====================

The result keep pins stood two tracks apart on M5 at the north edge. The
router reached each one with a via down to M4, and the M4 pads of
neighbouring vias touched. The pins now stand four tracks apart on M3 and
M5, which still leaves about twice the slots that the north edge needs.

The west bank column is mirrored so that its pins face the centre. Its
write address pins lie next to the bank's M4 supply bars, and with the
column at the core's edge they fell between the M3 and M5 tracks. The
router then ended each wire inside the bank, beside a supply bar. The
mirrored column now stands 0.080 um further east, where its pins have the
same place on the M3 and M5 tracks (0.144 um period) as the east column's,
and all of them are reached from outside.

4 Checks of the routed slice
============================

The routed netlist is proved equal to the RTL by the equivalence check in
55 s. The scan shift check passes on all twelve chains (1,146 to 1,149
flops). The whole sign-off run of this layout is recorded in r08.
