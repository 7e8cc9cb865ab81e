.. ===========================================================================
.. r10_tests_for_survivors.rst: directed tests for mutants and coverage
.. ===========================================================================

=========================================
r10 Directed tests for mutants, coverage
=========================================

1 Run
=====

The sign-off's mutant check was run at each level on the testbench of
commit 144aa07 and again on the testbench of commit e7568bc, with the same
draw of mutants (the RTL is that of the freeze). Coverage was taken from
the sign-off's coverage check and from a line and branch count of the same
runs.

2 Result
========

The mutant figures before and after the new tests are listed below.

=======  ==============  ==================  ==============  ==================
level    all, before     control, before     all, after      control, after
=======  ==============  ==================  ==============  ==================
slice    24 of 30        16 of 20            28 of 30        17 of 20
top      24 of 30        15 of 20            28 of 30        18 of 20
=======  ==============  ==================  ==============  ==================

Both levels now pass the bars (85% of all, 70% of the control draw). The
sign-off's coverage check reports 100% of lines at each level, and 99.6%
(slice) and 99.7% (top) of branches before the exclusion of section 3.

3 Tests and survivors
=====================

Nine tests were added, two to a bench run so that the bench stays within
twelve runs: job_chain, slow_lines, word_edge, lane_clash, spill,
sparse_tail, held_results, reset_access and register_writes. Every run now
also fails if a slice takes a line or a selection beat while its job_busy
is low. The one branch left uncovered, the mapper's choice of the higher
line of a BSS pair (``sge_mapper``, ``b_last_line``), cannot be taken: the
second byte of a pair always lies on the same or a later line. It is
excluded in both configurations with that reason.

The survivors left were traced through the mutated netlist. At the slice
they are a byte index bit that is always 1 where it is used, a lane compare
between slots 5 and 6, and in the control draw spill writes at slot 15 or
from lane 0 and a due compare that another lane always covers. At the top
they are a clock gate's test enable (held at 0 in functional mode), a due
compare, a spill enable that needs a full ring with a rare BSS lane
pattern, and the reset of queue entry flags that are recomputed anyway.

4 Not run
=========

The gate-level runs were not repeated with the new tests, and the
lane_clash test kills a hand-written mutant in the simulator but not the
drawn one. The tests that rely on random traffic (spill, sparse_tail,
lane_clash) met their targets on seeds 1 to 3.
