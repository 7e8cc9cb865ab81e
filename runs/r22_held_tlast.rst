.. ===========================================================================
.. r22_held_tlast.rst: a test for job_done ahead of a held tlast beat
.. ===========================================================================

==================================================
r22 A test for job_done ahead of a held tlast beat
==================================================

1 The fault
===========

The slice stage of ``sge_top`` holds the slice's ``job_done`` until the
``tlast`` beat has left ``res<i>`` (specification, section 3.3). It keeps
a flag that is set when the slice hands the ``tlast`` beat to the result
register slice and cleared when that beat is taken at the port:

::

  assign tlast_out    = res_valid[k] & res_ready[k] & res_last[k];

A copy of the RTL in which this line reads
``res_valid[k] | res_ready[k] & res_last[k]`` clears the flag as soon as
any result beat is offered, so ``job_done[i]`` can come while the ``tlast``
beat is still held at the port. At commit e5a861b this copy passed every
CI test.

The bench saw the case but let it through: its per-cycle check failed
only when ``job_done`` counted more than one ahead of the ``tlast`` beats
taken, a bound that dates from before the stage held ``job_done`` back.
A ``job_done`` one ahead is exactly what the fault gives.

2 Tests
=======

Commit e536a8f changes the bench as follows.

- The per-cycle check fails when a slice's ``job_done`` pulses count ahead
  of its ``tlast`` beats taken at the port.
- ``check_job_end`` also fails a job whose ``job_done`` is not later than
  the cycle in which its ``tlast`` beat was taken.
- The new test ``held_tlast``, in the run with ``header_stall`` and
  ``held_results``, gives each slice a job of 256 rows. The jobs on even
  slices select nothing, so their one result beat is the ``tlast`` beat with
  keep zero; those on odd slices select three values, which leave in two
  beats of their own before a ``tlast`` beat with keep zero. The bench holds
  each result stream's ``tready`` low and lets a beat without ``tlast``
  through with ``tready`` high for one cycle. The ``tlast`` beat is held
  until the slice has taken every line of its job, and so has ended it,
  and then for 64 cycles more; ``job_done`` must stay low and ``job_busy``
  high all that time.

A first form of ``held_tlast`` held every stream from the start. On the
odd slices the ``tlast`` beat then never reached the port, behind the
value beats, and the run failed on the project's RTL; the bench now lets
the value beats through.

Commit 1d4bfd0 keeps the fault as a case of ``make bench-mutants``
(``tests/cases/bench_mutants``): the case's test must pass on the
project's RTL and fail on a copy with the one line changed, with the
case's message. ``make bench-mutants-selftest`` gives it a case that
changes nothing, which it must report as a miss. Both run in CI's new step
``bench-mutants``.

3 Runs
======

====  ==========================================================  ==============================
run   what                                                        on
====  ==========================================================  ==============================
a     ``--only design,bench`` of the top, the per-cycle check     RTL copy with the fault;
      made strict, ``held_tlast`` not yet written                 bench of run b
b     ``--only design,bench`` of the top                          RTL copy with the fault, and
                                                                  the project's RTL; e536a8f
c     ``--only lock,design,bench,coverage,mutants`` of the slice  project's RTL, e536a8f
      and the top, ``-j 4`` each, as CI runs them
d     ``make bench-mutants bench-mutants-selftest``               1d4bfd0
e     ``--only gatesim`` of the slice, the top, the ECO slice     layouts rebuilt at e536a8f by
      and the ECO top, ``-j 4``, two at a time                    the committed flow
f     ``.ci/run`` on a fresh clone, empty home, ``CI_JOBS=2``     1d4bfd0
====  ==========================================================  ==============================

Run a failed on the fault in one run of twelve, ``backpressure,spill``,
whose random back-pressure holds a ``tlast`` beat long enough: 7 errors,
the first ``ERROR cycle 5877: slice 5: job_done of a job whose tlast beat
is not yet sent``. In run b the run ``header_stall,held_results,held_tlast``
fails on it too, with 207 errors, the first ``ERROR cycle 1506: slice 0:
job_done of a job whose tlast beat is not yet sent``, on all eight slices,
while both runs pass on the project's RTL. There ``held_tlast`` shows each
``tlast`` beat taken three cycles before its ``job_done`` in the bench's
count (cycles 1594 and 1597 on every slice).

Run c passed every check at both levels:

::

  sge_top    PASS  lock  design  bench (16 of 16)  coverage (4 of 4)
             PASS  mutants      2 of 2 items passed, 577 s
  sge_slice  PASS  lock  design  bench (15 of 15)  coverage (4 of 4)
             PASS  mutants      2 of 2 items passed, 351 s

The mutant draw is that of r20 and its result is the same: the top catches
29 of 30 and 18 of 20 in control, the slice 28 of 30 and 17 of 20, with
the survivors that r10 and r20 list. Lines and branches stay at 100% of
what the coverage check counts.

Run d printed:

::

  sge_top_tlast_out: test held_tlast fails on it as it must
    (ERROR cycle 115: slice 0: job_done of a job whose tlast beat is not yet sent)
  selftest.tsv: reported as a miss as it must (sge_top_tlast_out_same: exit 0,
    BENCH PASS, but test held_tlast must fail with 'job_done of a job whose
    tlast beat is not yet sent', ...)

Run e passed at all four levels, on the synthesized and the routed
netlists, from three random starts and from all ones:

::

  sge_slice      PASS  gatesim      24 of 24 items passed, 755 s
  sge_top        PASS  gatesim      24 of 24 items passed, 376 s
  sge_slice_eco  PASS  gatesim      24 of 24 items passed, 748 s
  sge_top_eco    PASS  gatesim      24 of 24 items passed, 347 s

The layouts were rebuilt for it (``make gds-slice views-slice gds-top``
and the ECO targets) on a build folder that had none; the RTL and the flow
are those of r20.

Run f passed all 23 steps in 26 minutes 49 seconds (``23 passed, 0
failed``), the new ``bench-mutants`` step among them.

4 Not run
=========

Runs c and d used the configurations of the slice and the top. The ECO
configurations name the same design description, RTL and bench, and their
``bench``, ``coverage`` and ``mutants`` checks were not run on their own.
No whole sign-off run has been made with the new bench: the whole runs of
r20 (slice, ECO slice) and r21 (top) used the bench before it. Of their
other checks, ``power`` reads the bench, through the activity of the
workload run. The change leaves that run's stimulus as it was: its one new
term, ``res_hold``, is 0 outside ``held_tlast``, so the run draws the same
random numbers, and it prints the same gather rate (0.649) in runs b and
c. No power run was made with the new bench.
