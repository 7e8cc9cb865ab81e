.. ===========================================================================
.. runs.rst: table of the implementation runs
.. ===========================================================================

===========
Runs
===========

Each run that decided something is listed below with its record. Timing
is setup at SS with 5% derates and 20 ps uncertainty, before any clock tree,
so hold is not yet timed. No run has reached global or detailed routing, so
overflow and router DRC counts do not exist yet. Cells are those of
synthesis, the level's own (the top's without its slices).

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
======  =======  =====  =====================  ========  ===========  ========  ========  =====  ======

The records are:

- r01_first_synthesis.rst: cells by unit at both levels, ``LANES`` kept at 8
- r02_slice_trial_placement.rst: the slice's outline and repair margin
- r03_top_trial_placement.rst: the top placed by data flow, first misses
- r04_first_placed_levels.rst: both levels placed by the committed flow
- r05_gather_rate.rst: the gather queue's depth and the gather rate
- r06_mutants.rst: the first mutant check, its baseline fault and survivors
