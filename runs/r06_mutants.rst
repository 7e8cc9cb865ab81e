.. ===========================================================================
.. r06_mutants.rst: first mutant check at both levels
.. ===========================================================================

=====================================
r06 First mutant check
=====================================

1 Run
=====

The sign-off's mutant check was run at both levels (``--only mutants``,
four cores) on commit cf8bcd1, once the testbench passed all twelve runs.
It draws 30 mutants over all modules and 20 more in control logic, and
takes about 12 minutes at the slice and 15 at the top.

2 Result
========

The first attempt stopped before drawing any mutant: the baseline run with
no mutant on failed the latency and BSS runs on the RTL as the mutant tool
reads it.

::

  with no mutant on, run test=latency of sge_tb does not pass on the RTL
  as Yosys reads it: ... slice 6 job 6 value 0: got 000000ad, expected 14fadbad

The lane wrote each BSS byte through a part select at a variable position.
That tool reads it correctly, but the Verilog it writes back selects partly
outside the vector, and the simulator of the check reads that as byte 0
only. The lane now decodes each byte by comparing its index with a loop
constant, which was proved equal to the old form. Three directed cases were
then added to the testbench for survivors (order errors inside a beat,
short BSS beats, a job that fills the packer's rows). The results are
listed below.

==========================  ===========  ==========  =================
level and testbench         all modules  control     verdict
==========================  ===========  ==========  =================
slice, before the cases     24 of 30     15 of 20    all draw fails
slice, with the cases       25 of 30     17 of 20    all draw fails
top, with the cases         25 of 30     16 of 20    all draw fails
==========================  ===========  ==========  =================

The bars are 26 of 30 and 14 of 20.

3 Survivors
===========

At the slice the survivors of the whole draw change a bit of the mapper's
output record, the mapper's word-crossing sum, a bit of the scheduler's
lane compare and its bank read enables, and one bit of a queue entry. By a
reading of the RTL, not by simulation, most of these add a false conflict
or an extra read, which delays a grant but changes no value, so only a
tighter latency or rate check would catch them. At the top
the survivors are in the slice stage's CLEAR decode, ingest's header table
test, the lane's width mask, the test enable of a clock gate and the
packer's due flag. These need directed tests and stay in the pending list.
