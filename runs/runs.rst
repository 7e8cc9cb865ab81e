.. ===========================================================================
.. runs.rst: table of the implementation runs
.. ===========================================================================

===========
Runs
===========

Each run that decided something is listed below with its record. Until
r06, timing is setup at SS with 5% derates and 20 ps uncertainty before any
clock tree, so hold is not timed. From r07 on, timing is on extracted wires
with propagated clocks, setup at SS and hold at SS and FF. Cells are those
of synthesis, the level's own (the top's without its slices).

======  =======  =====  =====================  ========  ===========  ========  ========  =====  ======
run     commit   level  stage reached          WNS (ps)  TNS (ps)     hold      overflow  DRC    cells
======  =======  =====  =====================  ========  ===========  ========  ========  =====  ======
r01     450b121  slice  synthesis              none      none         not run   not run   none   77,966
r01     edbe9f5  top    synthesis              none      none         not run   not run   none   38,740
r02     450b121  slice  placement, trial       -36.4     -11,167      not run   not run   none   77,966
r03     edbe9f5  top    placement, trial       -465.4    -19,600      not run   not run   none   43,947
r04     0cd7098  slice  placement              -15.9     -188.6       not run   not run   none   79,937
r04     0cd7098  top    placement              +38.2     0            not run   not run   none   47,537
r05     various  slice  testbench workload     none      none         none      none      none   none
r06     cf8bcd1  both   mutant check           none      none         none      none      none   none
r07     f2d1abf  slice  routed, GDS            +7.8      0            +8.5      none      0      79,875
r08     408331a  slice  whole sign-off         +18.9     0            +7.5      none      0      79,867
r08     408331a  top    whole sign-off         see r08   see r08      see r08   none      0      47,547
r09     408331a  top    routed, GDS            -98.7     -54,323      -37.2     none      0      47,547
r09     06aee69  top    routed, GDS            -90.7     -17,343      -170.8    none      0      46,862
r09     06aee69  top    flat timing, func SS   -26.4     -654         -181.1    none      none   none
r10     e7568bc  both   mutant check           none      none         none      none      none   none
r11     3557860  slice  whole sign-off         +20.2     0            +2.3      none      0      79,875
r11     070c452  slice  whole sign-off         +10.1     0            +4.2      none      0      79,875
r12     9de10ac  top    routed, slack check    -10.4     -30.0        -45.5     none      0      46,862
r13     a58f275  slice  whole sign-off         +20.9     0            +6.7      none      0      79,867
r13     ff00741  top    routed, slack check    -3.8      -6.4         -26.3     none      0      46,862
r13     ff00741  both   flat timing, func SS   -22.4     -3,804       -26.5     none      none   none
r14     223ddfa  slice  whole sign-off         +13.1     0            +1.9      none      0      79,867
r14     474febf  top    routed, slack check    -1.7      see r14      -0.8      none      0      46,862
r14     726d9df  top    routed, slack check    +0.8      0            +1.2      none      0      46,862
r14     726d9df  both   flat timing, func SS   -40.4     -34,180      -2.9      none      none   none
r15     223ddfa  slice  whole sign-off         +13.1     0            +1.9      none      0      79,867
r15     8403ede  both   flat timing, func SS   +0.03     0            +2.05     none      none   none
r15     e83f1c8  top    ECO, slack check       -26.4     -202.4       +0.8      none      0      46,862
r16     af9eb14  top    ECO, slack check       -5.5      -7.9         +1.6      none      0      46,862
r16     e5322e0  top    ECO, all but audit     +1.4      0            +3.2      none      0      46,862
r16     fc5aacb  top    ECO, slack and drop    +1.4      0            +3.1      none      0      46,862
r16     fc5aacb  both   ECO flat timing, SS    -8.32     -63.9        +23.8     none      none   none
r17     106b99a  slice  ECO whole sign-off     +14.1     0            +10.9     none      0      79,867
r17     1a12ec9  slice  ECO whole sign-off     +14.1     0            +10.9     none      0      79,867
r17     63d9705  top    ECO, slack and drop    +1.4      0            +3.1      none      none   46,862
r18     2b4a14c  slice  routed, GDS            +5.7      0            +8.3      none      0      81,154
r18     9d7c5c4  slice  whole sign-off         +16.4     0            +6.2      none      0      81,154
r18     9d7c5c4  top    routed, two rounds     -39.0     -264.2       -33.2     none      0      47,877
r18     1bc2319  top    routed, before mend    -4.6      see r18      +4.5      none      0      46,862
r18     0964845  top    routed, slack check    -12.4     -22.7        -14.0     none      0      47,877
r19     752ac81  top    routed, slack check    +3.9      0            +6.5      none      0      47,877
r19     752ac81  top    ECO, slack check       +4.2      0            +6.0      none      0      47,877
r19     752ac81  both   flat timing, func SS   +3.84     0            +6.19     none      none   none
r19     752ac81  both   ECO flat timing, SS    -1.56     -1.56        -2.95     none      none   none
r19     752ac81  top    all but audit and DRC  +3.9      0            +6.5      none      0      47,877
r22     e536a8f  both   bench, mutant check    none      none         none      none      none   none
======  =======  =====  =====================  ========  ===========  ========  ========  =====  ======

The records are:

- r01_first_synthesis.rst: cells by unit at both levels, ``LANES`` kept at 8
- r02_slice_trial_placement.rst: the slice's outline and repair margin
- r03_top_trial_placement.rst: the top placed by data flow, first misses
- r04_first_placed_levels.rst: both levels placed by the committed flow
- r05_gather_rate.rst: the gather queue's depth and the gather rate
- r06_mutants.rst: the first mutant check, its baseline fault and survivors
- r07_slice_routed.rst: the slice through clock tree, routing and GDS
- r08_first_signoff_runs.rst: the first whole sign-off run of each level
- r09_top_clock_and_hold.rst: the top's clock tree and its hold misses
- r10_tests_for_survivors.rst: directed tests for mutants and coverage
- r11_slice_closure.rst: the slice's shallower tree, drop, V1 spacing and bank pins
- r12_top_clock_structure.rst: the top's H-tree, port buffers and hold
- r13_closure_second_pass.rst: slice drop and clock slew, the top's full DRC, port nets, closing stage, first ECO runs
- r14_port_clock_balance.rst: slice leaf clusters and its passing whole run, the top's west clock branch, slew on constant and long nets, port buffers, clock gate enables, the top's timing met at sign-off
- r15_top_runs_and_eco.rst: the flat port reference, the top's sign-off runs and audit rate, the top's ECO attempts, a test for a mutant survivor
- r16_top_eco_closure.rst: the top's ECO closed at the sign-off's slack; the top's drop with the slices' power open
- r17_top_drop.rst: where the sign-off feeds a slice's current, the top's own drop analysis, bump pads as feed areas, what the grid could reach
- r18_mended_rtl.rst: three RTL faults and scan chain 0's shift hop mended, both levels laid out again, the top's misses at its port stages and the ECO that diverged
- r19_west_strip.rst: the west strip sized for its port and hold cells, the top and its ECO met at sign-off, flat timing, drop and hand-off on the new layouts
- r20_short_delay.rst: a BSS queue of one beat after a short delay mended, both levels laid out again, a mending stage on the closed top
- r21_top_whole_run.rst: the top's whole sign-off run with its timing audit, port skew at the west strip, the ECO top's audit
- r22_held_tlast.rst: the bench fails a job_done that comes before its tlast beat is taken, the test held_tlast, a CI step for one-line faults

RTL freeze
==========

The RTL is frozen at commit 48684ce, after the runs of r08 called for its
last two changes (power-up-safe link assertions, one register stage on the
APB reset). The slice rebuilt from it gives the same netlist and the same
routed DEF as commit 408331a. The outlines at the freeze are those of r07
(slice, 91.584 x 265.680 um, 62.1% at start) and r09 (top, 862.920 x
286.740 um). Since then the RTL changed at 2b4a14c and c0859d1 for three
faults that tests show (r18) and at 576f7ef for a BSS queue left by a short
delay (r20), and the top's die became 287.010 um tall (r18) and 867.240 um
wide (r19).
