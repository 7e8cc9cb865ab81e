.. ===========================================================================
.. r05_gather_rate.rst: gather rate and the gather queue's depth
.. ===========================================================================

=====================================
r05 Gather rate and queue depth
=====================================

1 Run
=====

The workload run of the testbench (``+test=workload``: FOR 12-bit column,
``BLOCK`` 1024, independent 10% selection, every job's lines loaded before
its positions) was run in the simulator with four seeds, on the slice with
its 16-entry gather queue, then with 20 and 24 entries. It prints the lowest
slice's values per cycle per lane over each job's steady state.

2 Result
========

The figures are listed below. The goal ``bench_gather_rate`` is at least 0.6.

=============  ======  ======  ======  ======  ================
queue entries  seed 1  seed 2  seed 3  seed 4  queue cells
=============  ======  ======  ======  ======  ================
16             0.606   0.597   0.598   none    16,863 to 18,293
20             0.647   0.644   0.643   0.649   21,170
24             0.649   0.651   0.644   none    not synthesized
=============  ======  ======  ======  ======  ================

3 Diagnosis and fix
===================

A mapper word of up to eight gathers enters the queue whole, and only when
it fits beside the entries already held. With 16 entries and about five
grants a cycle the queue held some 11 entries after a grant, so the next
word waited a cycle, and the window was not full in the cycle after. The
review's models of the grant rule give about 0.66 at 8 lanes, and the gap
was this refill loss, not the rule. At 20 entries a word fits after any
grant of four or more, and the rate comes within 0.02 of the models. The
queue keeps 20 entries. The sign-off bench run on the top gave
``bench_gather_rate`` 0.649.

4 Not checked
=============

A partial take of a mapper word would keep 16 entries, but it changes the
mapper's output stage and was not tried.
