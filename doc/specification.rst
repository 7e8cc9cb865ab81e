.. ===========================================================================
.. specification.rst: design, floorplan and clocking of Tamarack-SGE
.. ===========================================================================

===============================
Tamarack-SGE specification
===============================

1 Design
========

Tamarack-SGE is the selective gather engine of a columnar scan accelerator.
One engine serves one HBM3 stack, whose 1,024 pins at 5.6 Gb/s deliver
716.8 GB/s, which is one 64-byte line per cycle for each of eight slices at
1.4 GHz (0.714 ns). Each slice keeps the last 128 lines of its column chunk
in eight SRAM banks, maps row positions from the filter stage to bit
addresses, extracts the selected values in parallel gather lanes and returns
them in selection order as 512-bit beats. Ports, formats, registers and
visible behaviour are defined in the Tamarack-SGE interface, which this
specification does not repeat.

The design has two levels. Their names are those of the locked sign-off
limits. The table gives each level's own cells as first estimated, as
planned and as measured by synthesis. The planned count is that of the
locked limits, twice the first estimate, because synthesis settings alone
move the count by half. The sign-off's size check allows 1.5 times the
planned count, and that is the only bar on the cell count.

=====  =============  ======================  ==============  =======  ===============  ==========
level  module         placed                  first estimate  planned  measured, about  size bar
=====  =============  ======================  ==============  =======  ===============  ==========
slice  ``sge_slice``  8 copies of one block   38,000          76,000   80,000           114,000
top    ``sge_top``    once                    32,000          64,000   47,000           96,000
=====  =============  ======================  ==============  =======  ===============  ==========

No logic is added or removed to reach a size. The exact counts, by unit,
are kept in the run records.

The sizing parameter is ``LANES``, the number of gather lanes in a slice,
set in ``sge_pkg`` at 8. It may lie from 4 to 10, nearest 38,000 cells, but
only among the values that keep 0.6 values per cycle per lane, line rate at
10% of 12-bit values and the 15-cycle latency. Below 8 lanes, a BSS beat
needs three grant cycles and FOR beats of eight positions accepted in
consecutive cycles pile up without a bank conflict, so they miss the latency
bound (section 2.8). Models of the grant rule give 0.66 values per cycle per
lane at 8 lanes, 0.60 at 9 and 0.54 at 10. Only 8 and 9 therefore qualify,
and 9 lies at the gather-rate limit, so ``LANES`` stays 8 (design review
finding R6).

2 Slice
=======

2.1 Units
---------

The slice contains the units below, one module per file, in data-flow
order.

==================  ======================  ==============================================================
unit                module                  function
==================  ======================  ==============================================================
control             ``sge_slice_ctrl``      job register, line release, error events, stamp counter
ingest              ``sge_ingest``          memory stream input register, line count, bank writes,
                                            header capture into the 16-entry header table
banks               ``sge_sram_128x64``     wrapper of ``fakeregfile_128x64`` (1R1W, 128 x 64 bits)
mapper              ``sge_mapper``          selection input buffer, order and range checks, positions to
                                            gathers
gather queue        ``sge_gather_queue``    16-entry FIFO of gathers, its oldest ``LANES`` the window
scheduler           ``sge_scheduler``       grants of the window, bank read addresses
read crossbar       ``sge_read_xbar``       bank output registers, each lane's two words
lanes               ``sge_lane``            funnel shift, width mask, base add, BSS byte assembly
packer              ``sge_packer``          16 values per beat in order, result output register
==================  ======================  ==============================================================

The kit's simulation model of the register file is single-ported and does
not match its 1R1W LEF and Liberty, so the project carries its own model of
the macro. A read of the word written at the same edge returns X in that
model, and the design never issues one (section 2.5).

2.2 Data flow
-------------

A line accepted on the memory stream is registered by ingest and written in
the next cycle to all eight banks at address ``line mod 128``. Bank ``b``
holds word ``b`` (bits ``64b + 63`` to ``64b``) of every line. Ingest also
follows the block layout of a FOR column and copies each block header into
the header table.

A selection beat enters the mapper's input buffer. The mapper checks each
present position, looks up its block header and turns it into one or more
gathers. A gather names up to two reads, each a bank, a line and a bit or
byte offset, and carries the value's width, base, format flags and
acceptance stamp. Gathers wait in the gather queue, whose oldest ``LANES``
entries form the scheduling window. The scheduler grants a prefix of the
window, one gather per lane, and drives the banks' read addresses. The
banks' outputs are registered, and the read crossbar gives each granted lane
its two words in the lane input register. The lane shifts, masks and adds
the base, or places a byte of a BSS value, and hands finished values to the
packer, which builds result beats in selection order.

2.3 Column formats and addressing
---------------------------------

The FOR and BSS layouts are those of the Tamarack-SGE interface, section 3.
Inside the slice every access is reduced to a bit address ``a`` within the
job's data. Its line is ``a div 512``, its bank ``(a div 64) mod 8`` and its
offset ``a mod 64``. A FOR field of width ``w`` reads that word and, only when
``offset + w`` exceeds 64, the next word, which is bank ``(b + 1) mod 8`` and
the next line when ``b`` is 7.

For FOR columns the mapper finds block ``p div BLOCK`` in the header table
and computes ``a = 512 * L(b) + 64 + (p mod BLOCK) * width``. A header width
of 0 or above 32 is replaced by 32 at capture, and ingest uses the same
corrected width to find the next block's first line. For BSS columns byte
``k`` of value ``i`` lies at byte address ``k * N + i``, whose line is the
address divided by 64 and whose bank is the address divided by 8, modulo 8.

2.4 Job start and selection input
---------------------------------

The slice takes a job when ``job_valid`` and ``job_ready`` are both high.
The job fields are registered in that cycle and the sizes derived from them
in the next, and the units start two cycles after the handshake
(``job_start``). Ingest can raise ``mem_tready`` from then on.

The selection input is a two-entry buffer in the mapper with a registered
``sel_ready``, so a beat can be taken every cycle without a path from the
mapper's stall to the port. The buffer opens at ``job_start`` and closes
when the beat with ``sel_last`` is accepted, and ``sel_ready`` is high while
it is open and holds fewer than two beats. Each beat is stamped with the
slice's cycle count modulo 64 as it is accepted.

The first mapper stage checks the head beat's positions in order. Each
present position is compared with the last position of the job that gave a
value, and with every earlier present position of its beat that is below
``job_rows``. It is an ORDER error when it is not above all of them. A
position that is not an ORDER error and not below ``job_rows`` is a RANGE
error. An out-of-order position is never above the last position that gave
a value, so comparing with it gives the same verdict as comparing with
positions that gave a value alone. An error event is raised in the cycle after the one in which
its position leaves the buffer, and the position gives no gather.

2.5 Gather queue and scheduler rule
-----------------------------------

The gather queue holds 20 gathers, and entries 0 to ``LANES - 1`` are the
scheduling window, read by the scheduler straight from the entry flops. The
mapper delivers up to eight gathers a cycle, compacted towards slot 0. Its
word is accepted whole, and only when the stored count plus the word's
gathers is at most 16. An arriving word is placed behind the stored entries
in the same cycle as the window advances, so when the queue is empty it is
written straight into the window.

Each entry carries a resident flag, set once its last line has been
written. A line written to the banks in cycle ``w`` is first read in cycle
``w + 3`` at the earliest, one cycle after the flag could first be seen, so
a gather never reads a line in the cycle in which it is written.

In each cycle the scheduler grants the longest prefix of the window in which
every gather is resident, no bank is read at two different lines and no lane
receives two gathers. Two reads of one bank at one line share the read. FOR
gather ``i`` of the prefix goes to lane ``i``, and a BSS part goes to the
lane given in section 2.6. A job-end marker that follows BSS parts is
granted only from slot 0, after every part of its job.

The decision runs from flops to the registered grant in one cycle, and the
window advances by the grant count in the same cycle, because a second cycle
would halve issue on clustered selections. To fit the cycle, each gather's
reads are held as one-hot bank masks with their lines, and the rule is
evaluated pairwise over every read of the window. A span test over word
addresses is stricter than this rule, costs about 0.07 values per lane and
delays conflict-free positions past the latency bound, so it is not used.

2.6 Byte stream split gathers
-----------------------------

A BSS value is issued as two half-gathers. The first reads its bytes of
streams 0 and 1, the second its bytes of streams 2 and 3, and each byte takes
its word from any bank. The group is the positions of one selection beat
that give a value. The mapper queues the first halves of the whole group, in
value order, ahead of its second halves, so the reads of one stream share
words.

A half-gather whose two bytes lie in one bank at two different lines could
never be granted. When the byte pair of any value of the beat clashes so,
every value of the beat becomes four one-byte gathers, queued stream by
stream (stream 0 of every value, then stream 1, and so on), and every value
of the beat counts as meeting a bank conflict (Tamarack-SGE interface,
section 4.4). The two bytes of a pair are ``N`` bytes apart, so a clash
needs ``N`` of 57 or more with ``N mod 64`` below 8 or above 56. Splitting
whole beats keeps every value's final part (its second half, or its stream
3 byte) in value order, so values leave the lanes in selection order.

Every part of a value goes to the lane of the value's place in its group,
counted from 0. ``LANES`` is 8, so every place has a lane of its own. The
lane holds the bytes of earlier parts and delivers the FP32 value with the
final part. With the no-two-gathers-per-lane rule, a grant never holds the
final parts of two groups, so within one cycle lane order is value order.

2.7 Buffer window and headers
-----------------------------

Lines are written at the tail of a circular window of 128 lines. For a FOR
job, ingest takes line ``L`` only when ``L < release + 128``. The release
line is the lowest line that a waiting or future position may still read,
taken from the first of these that applies:

#. the first line read by the oldest entry of the gather queue,
#. the first line read by the oldest gather in the mapper's output register,
#. the first line of the block whose addresses the mapper is computing,
#. the lines written so far, when the next position waits for its header,
#. the first line of the last block that the mapper has taken.

Once every position of the job has been mapped and none waits, the window
has no limit. A BSS job has no line limit either, because it is at most 128
lines long and fits the window whole.

Each gather carries its block's base and width from the mapper to the lane,
so only the mapper reads the header table. The header of block ``b`` takes
entry ``b mod 16``, and it is captured only when ``b < oldest + 16``. The
oldest block is that of the first position in the mapper's address stage
while its addresses are computed, or else that of the head beat's first
position that can give a value, or else that of the last position passed.
Once every position has been passed the table has no limit. Ingest holds
``mem_tready`` low while the next header cannot be captured, because short
blocks (one line each at ``BLOCK`` 128 and width 3) can bring a header with
every line.

When a header line is accepted, its width field, still on the memory
stream, shows in time for the next ready whether the block takes a second
line. Ingest therefore takes the next line at once, unless that line is a
header with no table entry free or lies past the job's end. The job's last
block costs no cycle, at the slice or at the top's ports, and the line-rate
run (``+test=line_rate``) passes.

The mapper passes the leading positions of a beat whose headers are present
and holds only the rest. A beat whose positions span more than 16 blocks, or
more than the line window, then drains its leading positions, which frees
their headers and lines, and cannot deadlock.

2.8 Pipeline and latency
------------------------

A position meeting no bank conflict reaches its result beat within 15
cycles, counted at the top's ports as the Tamarack-SGE interface, section
4.4, defines. The slice has 12 of these cycles. A beat accepted on the
slice's ``sel`` port in cycle 0 passes the stages below, each of which loads
its register at the end of the cycle given.

=====  ===========================================================  ================
cycle  stage                                                        unit
=====  ===========================================================  ================
0      selection input buffer                                       mapper
1      order and range checks, header lookup, compaction            mapper
2      address multiply and add, gather build, output register      mapper
3      queue entry, straight into the window when empty             gather queue
4      grant decision, grant register                               scheduler
5      SRAM read                                                    banks
6      bank output register                                         read crossbar
7      crossbar to the lane input register                          read crossbar
8      funnel shift and mask                                        lanes
9      base add or byte assembly                                    lanes
10     open beat                                                    packer
11     spare, beat due at age 11 loads the result output register   packer
=====  ===========================================================  ================

The beat holding the value is presented on ``res_tvalid`` in cycle 12 at the
latest. The top adds two selection link stages ahead of the slice and one
result register stage after it, which gives 2 + 12 + 1 = 15 cycles. The
spare cycle serves a beat whose gathers need two grant cycles with no bank
conflict, whose second grant reaches the packer in cycle 11. That is the
case for FOR beats at ``LANES`` 4 to 7 and for BSS beats of eight values
(sixteen half-gathers) at ``LANES`` 8. A BSS beat at fewer than 8 lanes
needs three or more grant cycles.

2.9 Packer and back-pressure
----------------------------

The packer takes values in grant order, cycle by cycle and lane by lane,
which is selection order, and packs them from slot 0 upwards. It holds four
rows of 16 values and the result output register. The open row is the beat
being filled, and values that arrive past its slot 15 spill into the next
row. A beat is closed on one of these conditions:

* it holds 16 values,
* a job-end marker arrives in any lane, which applies after that cycle's
  values, so values that spill carry the end into the next row,
* its oldest value's age is 11 or more.

The age is ``now - stamp`` modulo 64, where ``now`` is the slice's cycle
count. Ages 11 to 63 count as due, and a due flag keeps the open row due
while it waits, so the count wrapping round does not make it young again.
Every conflict-free value is therefore on ``res_tvalid`` by age 12. A value
that bank conflicts have delayed by 64 cycles or more can arrive looking
young, and its beat then closes at most 11 cycles later. Only values outside
the latency bound are affected. A due row is closed only when it can go
straight to the output register. While the output is stalled it keeps
filling, so stalls leave no part-filled rows in the ring.

The packer raises ``grant_hold`` to the scheduler while its buffer could
overflow. A gather decided in cycle ``d`` reaches the packer in cycle
``d + 6``. Suppose the occupancy first passes the hold level ``H`` in cycle
``t``. It is then at most ``H + LANES``, and ``grant_hold``, registered at
the end of cycle ``t``, stops decisions from cycle ``t + 1``. The decisions
of cycles ``t - 5`` to ``t`` still arrive, six cycles of ``LANES`` values.
Seven cycles of ``LANES`` values must therefore fit above the level, one for
the crossing cycle, five for the pipeline and one for the hold register.

::

  H = 4 x 16 - 7 x LANES = 64 - 56 = 8

The occupancy counts the open row's values and 16 for every closed row,
because a row that ends a job may be short. While ``grant_hold`` is high
nothing is granted, the queue fills, the mapper stops and ``sel_ready``
falls. No value is lost or reordered, and the latency bound does not hold
for values delayed so.

``stat_values`` and ``end_sent`` are registered, so no path runs from
``res_tready`` to an output. ``stat_values`` gives the number of values in
the beat transferred in the previous cycle. ``end_sent`` follows
the transfer of the ``tlast`` beat by one cycle, and the slice's
``job_done`` follows it by two, once ingest has taken the job's last line.

2.10 Throughput
---------------

Models of the grant rule give about 0.66 values per cycle per lane on random
selections, and the slice must sustain at least 0.6. At 8 lanes that is 5.3
values per cycle granted. This is a grant capacity, so the workload run of
the testbench measures it with the lines already resident. It loads each
job's 128 lines, then offers positions of a 12-bit FOR column (``BLOCK``
1024) with independent 10% selection at full rate, and prints ``FIGURE
gather_rate X``, the lowest slice's values per cycle per lane over each
job's steady state. Both levels hold it to the goal ``bench_gather_rate`` of
at least 0.6.

Line rate is a separate requirement. A 512-bit line holds 42.7 values of 12
bits, so 10% selection brings 4.27 values per line. With the block format a
block of 1024 values takes ``ceil((64 + 1024 * 12) / 512) = 25`` lines, which
gives 4.10 values per line. Both are below the 5.3 that 8 lanes grant, and
below the 4.8 of the 0.6 goal. The line-rate run checks that ``mem_tready``
stays high in the steady state with lines arriving every cycle.

3 Top
=====

3.1 Units
---------

The top contains the units below. The register slices hold most of its
cells.

=========================  ======================  ===========================================================
unit                       module or block         function
=========================  ======================  ===========================================================
APB register file          ``sge_apb_regs``        APB slave, ID, SCRATCH and STATUS
clock-domain crossing      ``sge_cdc``             register access and status crossings, from ``sge_sync``
job distributor            ``sge_job_dist``        job register and dispatch
slice stages               ``g_slice_stage[k]``    counters, error flags, job handover, register access hop
stream register slices     ``sge_axis_slice``      two-entry skid buffer on each of the 16 wide streams
selection link pipeline    ``sge_link_pipe``       two register stages per link, BSS throttle
reset synchronizers        ``sge_reset_sync``      one for each clock domain, then the core reset tree
clock gates                ``sge_clock_gate``      wrapper of the kit's ICG cell
=========================  ======================  ===========================================================

A memory stream carries 514 data and control bits and a result stream 578.
Two entries on all sixteen streams take about 17,400 flops. Each entry is
behind its own clock gate and only its valid and control flops are reset,
so a data bit needs one select cell. Ungated entries would need about
13,000 more cells.

3.2 Slice stages and register access
------------------------------------

Each slice has a stage of its own in ``sge_top`` (``g_slice_stage[k]``),
placed beside it, so no core path crosses the die in one cycle. The stage
holds the slice's VALUES, JOBS and ERRORS, registers its ``stat_values``,
``stat_errors`` and ``job_done``, keeps a copy of the job fields for the
handover (section 3.3), and is one hop of the core-side register access.

A core-side register command leaves the crossing in the west strip and moves
east one slice stage a cycle. The stage that it addresses decodes it, and
the answer moves back west one stage a cycle to the crossing. Only one
access is in flight, so answers never meet. A core-side APB access takes 7
to 8 ``apb_pclk`` cycles from its setup cycle to the cycle with
``apb_pready``, both included. One whose setup cycle falls while the APB
domain leaves reset waits up to 4 cycles more, within the 12 that the
interface allows.

VALUES adds the registered ``stat_values`` every cycle and JOBS counts the
stage's ``job_done``. A CLEAR restarts both counters from the count of its
own cycle, so no value is lost, and a flag of ERRORS that is set and
cleared in one cycle stays set.

3.3 Job handover and completion
-------------------------------

The job distributor holds one job. A job waits there until its slice has no
job (``job_busy`` bit low), and is then passed to that slice's stage, which
copies its fields. The register empties in the next cycle, so ``job_ready``
rises as soon as the job has passed to the stage. The stage presents the job
to its slice until the slice takes it. A job with ``job_rows`` 0, or a BSS
job above 2,048 rows, is dropped from the register and sets ERRORS.JOB.

The memory register slice accepts lines while the stage holds a job, and the
link pipeline accepts beats while ``job_busy[i]`` is high. Their entries
can therefore hold up to two lines and five selection beats ahead of the
slice, as the Tamarack-SGE interface, section 2.5, allows. The link's ready
flop loads from the job distributor's next busy state, so it is 0 in every
cycle in which ``job_busy[i]`` is 0.

The slice ends its job once the ``tlast`` beat has entered the result
register slice, which may still hold it. The stage holds the slice's
``job_done`` until that beat has left ``res<i>``, and only then passes it
on, so ``job_done[i]`` never runs ahead of the beat. ``job_busy[i]`` falls
in the cycle after ``job_done[i]``.

3.4 Selection link throttle
---------------------------

A BSS beat of eight values is sixteen half-gathers and needs two grant
cycles at 8 lanes. Beats accepted in consecutive cycles would each wait one
cycle longer than the one before, and the second would already miss 15
cycles with no bank conflict. While slice ``<i>`` runs a BSS job, the port
stage of its link pipeline (``sge_link_pipe``) therefore holds
``sel<i>_ready`` low for one cycle after each accepted beat. The job
distributor gives each link the format of its slice's current job. FOR jobs
are not throttled.

Beats admitted every other cycle arrive exactly as fast as the slice grants
them, so any queue in the slice would stay for the rest of the job.
A long queue builds while lines are not yet held or ``res<i>_tready`` is
low, and fills the mapper's two-entry input buffer, whose ``sel_ready``
then falls. A bank conflict of one or two grant cycles leaves a queue of
one beat, or of a few parts in the gather queue, which fills nothing. The
slice therefore also watches the age of each BSS part at its grant
register, counted from the cycle in which the mapper took its beat. A slice
that keeps up grants the last part of a value at an age of 6 cycles. When a
part is granted older than that, the mapper drops its ``sel_ready`` for one
cycle. Grants in the next 12 cycles belong to beats that left the port
before the throttle could answer, so they raise no second drop.

The slice stage sends the port stage a flag, one flop at each end, in each
cycle after the slice held its ``sel_ready`` low, for either reason. On a
flag the throttle keeps ``sel<i>_ready`` low for a second cycle after the
next accepted beat, and the queue drains by one cycle with each such beat.
A slice that keeps up sends no flag, and beats go in every other cycle
again.

4 Clocks, modes and resets
==========================

4.1 Clocks and modes
--------------------

The design has two clocks and two modes. The periods are listed below.

=============  =============  ================================  ============================
clock          port           ``func``                          ``shift``
=============  =============  ================================  ============================
``clk``        ``clk``        0.714 ns                          10 ns
``apb_pclk``   ``apb_pclk``   10 ns, asynchronous to ``clk``    10 ns, in phase with ``clk``
=============  =============  ================================  ============================

In ``shift``, ``scan_en`` and ``test_mode`` are 1 by case analysis, and in
``func`` both are 0. Uncertainty is 20 ps for setup and 8 ps for hold in both
modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
5% on-chip variation. The slice has ``clk`` alone, in both modes.

Every functional crossing between the clocks is a handshake in ``sge_cdc``
built from ``sge_sync``. Each crossing path is bounded by a maximum delay
with its hold check removed, and no clock group is declared.

4.2 Resets
----------

Each clock domain has its own reset, asserted asynchronously into its
synchronizer (``sge_reset_sync``) and released synchronously. What each reset
alone clears and keeps, its minimum length and the time to readiness after
release are given in the Tamarack-SGE interface, section 6. In short, a core
reset alone empties the engine and clears the core-side registers but keeps
SCRATCH and the APB access state, and an APB reset alone clears SCRATCH
and the access in progress but keeps every job, stream and core-side
register.

No ASAP7 scan flop has an asynchronous reset, so every core register uses a
synchronous reset, and only the synchronizers use asynchronous flops. They
stay out of the scan chains, and ``test_mode`` bypasses them.

The core reset reaches the logic through a pipelined tree, so the slice's
``rst_n`` is a synchronous input. The stages of the tree are listed below,
with the ``clk`` edge after which each releases, counted from the rise of
``rst_n``.

=========================================  =============================  =======
stage                                      place                          release
=========================================  =============================  =======
synchronizer, two flops                    west strip                     2nd
centre stage                               centre of the row              3rd
slice stage, one for each slice            beside the slice               4th
control stage                              beside the control logic       4th
=========================================  =============================  =======

The slices leave reset after the 4th edge, the top's port handshakes can
first rise after the 5th, and the first transfer at a core port takes place
at the 6th ``clk`` edge after ``rst_n`` rises at the earliest. The tree lags
an asynchronous assertion at ``rst_n`` by its depth. To avoid a transfer in
those cycles, the port handshakes (``mem<i>_tready``, ``sel<i>_ready``,
``res<i>_tvalid``, ``job_ready``, ``job_busy`` and ``job_done``) are gated
by the synchronizer's output, so they fall at once when ``rst_n`` is
asserted.

On release, the gate's path from the synchronizer to those ports is a
multicycle path of 3 cycles for setup and 2 for hold. It is a true
multicycle, because every gated flop stays in reset for two further edges
of the tree after the synchronizer's output rises. An assertion in
``sge_top`` fails if a gated flop is set in the first three cycles after
that rise.

``STATUS.CORE_READY`` is the core's out-of-reset state, synchronized into the
APB domain. While it is 0 the APB side ends a core-side access at once with
``pslverr``, so a core reset in mid-access never leaves the APB waiting.
Each side of a crossing is cleared by its own reset.

4.3 Clock tree and latency budget
---------------------------------

Every ``clk`` register of the top pays the 5% derates on the part of its
clock path that it does not share with the other end of a path. A port
register shares nothing with the outside interface, whose clock is the
ideal reference of the port delays, so a port path pays about 10% of the
register's whole latency. A path between a slice and its memory or result
stage pays 5% of each branch below the point where the two clock paths
part. The first tree of the top waited for the slice's insertion delay of
384 ps on a trunk from the west edge, so its port registers lay at 757 to
814 ps at SS and every port lost about 80 ps. The tree is therefore built to
the budget below.

The clock port ``clk`` is on the south edge at x = 358.572 um, the midpoint
of the eight column taps (the centre of slice 3), because that point is
equally far from every tap. A buffered H-tree runs from it in the south
strip, with junctions at the centres of the halves and of the pairs of
columns, and ends in one tap for each column. The tap is a buffer in the
channel west of its slice, at the height of the slice's ``clk`` pin
(49.26 um), and the west strip has a tap of its own beside tap 0. Every
branch from the port to a tap has the same length, about 390 um, and the
trunk's buffers and nets are fixed once placed.

Each tap drives the memory and result stages of its column and the link
and slice stages in its channel. The tree builder builds only below the
taps, from the same SLVT buffers as the slice's own tree. The 32 entry
clock gates of the stream register slices, behind which about 17,400 of
the 20,000 port registers sit, get their branches first, so that the
column's tree balances gated registers against free ones. A buffer chain
at each tap then brings its column to one mean arrival, chosen against SS
and FF together. The slice's ``clk`` pin is taken off the clock while the
tree is built and hung on its tap behind a chain that puts it one slice
latency (the mean of the slice's interface registers, from its clock
report) ahead of its column. The residual skew between a slice's interface
registers and its stages is then the column's own spread, which the
slice's minimum delays of 10 ps cover only in part, so the flat timing run
checks every slice interface at SS and FF (section 5.1).

The budget and the figures measured on the routed top are listed below.
The FF figures of the budget were first scaled from the slice's tree, and
the H-tree, whose wire delay does not scale, came out later at FF than
that scaling gave.

==============================================  =========  =========  =============  =============
segment                                         budget SS  budget FF  measured SS    measured FF
==============================================  =========  =========  =============  =============
slice insertion delay, interface registers      255 ps     155 ps     222 ps         151 ps
slice ``clk`` pins                              185 ps     120 ps     272 ps         196 ps
port registers, mean                            440 ps     275 ps     466 ps         341 ps
port registers off their mean                   30 ps      30 ps      32 ps          27 ps
==============================================  =========  =========  =============  =============

The measured figures are those of the routed top on the slice of commit
3557860 (r12). A port path thus pays about 47 ps of derates at SS, against
about 80 ps on the first tree, and a slice interface pays 5% of its two
branches below the tap, about 25 ps at SS. Each input port's buffer is a delay cell, since every input
needs 40 to 90 ps before its register to meet hold at 5% derates, and an
input that still misses gets one more cell sized to its miss. The flow
times and repairs ``func`` alone. In ``shift`` the gates' enables are held
at 1, and the scan hops between gated branches and the removal check at
``rst_n`` are left to the sign-off and to ECO on the routed top.

5 Timing budgets
================

5.1 Slice partition budgets
---------------------------

The slice is timed at 0.714 ns in ``func`` and 10 ns in ``shift``, with port
delays counted from the mean clock arrival at its port registers. The
budgets below are the top's share of each path.

===================================================  =====  =======  =======
slice ports                                          dir    max      min
===================================================  =====  =======  =======
``mem_tdata``, ``mem_tvalid``, ``mem_tlast``,        in     200 ps   -10 ps
``res_tready``
``mem_tready``, ``res_tdata``, ``res_tkeep``,        out    200 ps   -10 ps
``res_tlast``, ``res_tvalid``
``sel_*``, ``job_*``, ``rst_n``                      in     300 ps   -10 ps
``sel_ready``, ``job_ready``, ``job_done``,          out    300 ps   -10 ps
``stat_*``
``scan_en``, ``scan_in`` (``shift``)                 in     4 ns     -10 ps
``scan_out`` (``shift``)                             out    4 ns     -10 ps
===================================================  =====  =======  =======

The stream budgets are small because the top's register slice flops sit in
the strips next to those pins, so the top's share is a clock-to-output delay
and a few microns of wire. After 20 ps of uncertainty the slice keeps
494 ps between a stream pin and its own register. Selection, job and reset
signals come from the link and slice stages in the channel west of the
slice and run along its west edge, so they get 300 ps and the slice keeps
394 ps. The minimum delays stand for the residual skew of section 4.3. The
top's registers may clock up to 10 ps before (inputs) or after (outputs) the
slice's own, and no credit is taken for the top's clock-to-output or wire
delay.

5.2 Top port budgets
--------------------

The top's port budgets are those of the locked limits. The table below gives
the outside share and what remains for the top in ``func``. Minimum delays
are 0, every port is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF.

===================================  ========  =======================  ============
ports                                edge      outside share            top's share
===================================  ========  =======================  ============
``mem<i>_*``                         south     321 ps (45%), both ways  373 ps
``res<i>_*``                         north     286 ps (40%), both ways  408 ps
``sel<i>_*``, ``job_*``              west      357 ps (50%), both ways  337 ps
``apb_*``                            west      4 ns on ``apb_pclk``     5.98 ns
every port in ``shift``              all       4 ns (40% of 10 ns)      5.98 ns
===================================  ========  =======================  ============

Port delays count from the mean clock arrival at the top's port registers,
not from the clock port. The budgets therefore hold only if the outside
interface's clock arrives with the port registers' mean latency at each
corner. This is an integration condition, stated in the integration notes.

6 Floorplan
===========

6.1 Top
-------

The die is a rectangle of about 3:1, with the memory streams entering on the
south edge, the results leaving on the north edge, and APB, job interface,
selection links, reset and test ports on the west edge. The clock enters
mid-way along the south edge, at the root of its tree (section 4.3). The
die's regions, from west to east, are listed below.

=====================  =================================  ===================================================
region                 size                               contents
=====================  =================================  ===================================================
west strip             about 20 um wide                   APB, crossing, job distributor, link port stages,
                                                          reset root, their pins
slice row              8 slices of about 86 x 248 um      one slice per column
channels               6 um (12 um at most)               trunk buffers, link repeaters, link and slice
                                                          stages of the slice to the east
south strip            about 8.6 um high                  memory register slices, each under its slice
north strip            about 10.5 um high                 result register slices, each over its slice
east column            one quarter of the die's height    keep-out at the north end, filler and decap below
=====================  =================================  ===================================================

The strips are sized so that the register slices under and over each slice
fill them to about 62%. The west strip starts at 30%, because the delay and
hold cells of its 1,200 input ports and of the scan hops between its port
stages join it after placement and add about 40% to its cells. The die
comes to 867.2 x 287.0 um, a ratio of about 3.0.

The keep-out is a square one quarter of the die's height on a side, about
67 um, and the east column takes its width. The column costs about 8% of the
die, of which the keep-out itself is 2%, and in return no wide stream
detours around it. No cell and no wire from M1 to M7 enters the keep-out,
and only the M8 and M9 power mesh crosses it. The top routes on M1 to M7
over the channels and strips, and on M6 and M7 over the slices, which are
capped at M5. Selection links cross the slices on M6 with repeaters in the
channels.

6.2 Slice outline
-----------------

The slice's outline is derived from its synthesized area at the starting
utilization of 62%, with the die kept at 3:1. The area to place is

::

  A = (cell area + bank area) / 0.62

where the bank area is that of eight 8.36 x 33.6 um macros, 2,247 um2. With
slice height ``H``, width ``W`` and strips ``s`` high in total, the die is
``H + s`` high and ``25 + 8 W + 7 x 6 + (H + s) / 4`` wide, with the west
strip, eight slices, seven channels and the east column. Setting the width
to three times the height gives

::

  8 W = 2.75 (H + s) - 67

The slice flow takes ``s`` as 25 um, the strips' first height, which gives
the two equations below. With ``W H = A`` they are solved for ``H``.

::

  W = (2.75 H + 1.75) / 8
  2.75 H^2 + 1.75 H - 8 A = 0

``H`` is rounded up to whole rows (2.16 um) and ``W`` to whole sites
(0.432 um). The flow writes the measured areas and the outline to
``build/sge_slice/outline.txt``, and the run records keep each outline that
was used. The current synthesis gives about 10,870 um2 of cells, so ``A`` is
about 21,150 um2 and the slice about 86 x 248 um, at 61.4%. The narrower
strips of section 6.1 leave the die slightly wider than 3:1.

6.3 Slice interior
------------------

Inside a slice the eight banks stand in two columns of four against the west
and east edges, with 1 um gaps and halos. A bank's pins lie on its west edge
on M4, so the west column is mirrored and every bank's pins face the centre.
A column of four is about 137 um high, which leaves about 110 um of the
slice's height. Six tenths of it lie at the south end, where
ingest sits under the memory stream pins and the mapper, queue and scheduler
next to the selection pins. The packer sits at the north end under the
result pins. The lanes and the read crossbar fill the centre band between the
bank columns, which gives the crossbar its shortest wires.

The slice's pins are placed as follows.

=====  ================================================================  =====  =========
edge   pins                                                              count  layers
=====  ================================================================  =====  =========
south  ``mem_*``                                                         515    M5 and M3
north  ``res_*``                                                         579    M5 and M3
west   ``clk``, ``rst_n``, ``scan_*``, ``job_*``, ``sel_*``, ``stat_*``  197    M4
=====  ================================================================  =====  =========

The north pins alternate between M5 and M3, so each layer's pins are about
0.3 um apart over the 86 um edge.

7 Power
=======

The slice's grid has M1 rails and pairs of M5 straps 2.88 um apart, with its
supply pins on the straps, which end at the core's edge. The pattern starts
at the inner edge of the west bank column's halo, and single pairs stand at
the east column's halo and the core's west edge. A rail then meets a strap
at least every 2.88 um, and no rail ends more than a micron from one. The
straps over the bank columns reach the banks' own M4 supply bars. The top
has an M8 and M9 mesh fed from bumps on a 50 um grid, and M6 and M7 stacks
down to the slices' M5 pins and to the top's own rows. Each bump is a
16 um pad, and the IR analysis feeds every M9 strap of the pad's net under
it along the pad's whole side.

The static IR drop limit of 3% per rail is shared out between the levels,
because their drops add. It is taken at the typical corner (0.7 V), with each
SRAM counted as 3 mW.

=====  =====  ======  ======================================================
level  share  drop    power counted
=====  =====  ======  ======================================================
slice  1.0%   7 mV    its own workload run, 24 mW of banks
top    2.0%   14 mV   its own cells, and each slice with its own run's power
=====  =====  ======  ======================================================

At the top each slice counts with its own run's power, which the sign-off
takes by default for a hardened block. No macro power is set for the slice
in the top's configuration, which would replace that figure.

8 Implementation
================

8.1 Flow
--------

The flow is one Tcl script per stage, each writing a checkpoint, driven by
make. The slice is built first, and its LEF and one timing view per corner
feed the top. The stages are the same at both levels.

=================  ============================================================
stage              work
=================  ============================================================
synthesis          LVT and SLVT cells, SLVT at most 32% of cells, flops and
                   clock gates LVT
floorplan          outline, macro placement and pins by query, keep-out, scan
                   flop swap
power grid         rails, straps and stacks of section 7
placement          global placement, scan stitching by location, detailed
                   placement
clock tree         tree of section 4.3, then the SDC read again for port delays
routing            slice on M1 to M5, top on M1 to M7, with the keep-outs below
views              GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
=================  ============================================================

The router's technology rules do not hold every rule of the kit's deck,
and two of them were broken at fixed shapes. Detailed routing therefore
keeps V1 out of a 30 nm band around the grid's V1 arrays (V1 corner
spacing) and V4 out of a 0.1 um strip inside each bank's pin edge, where a
via's M4 pad came within M4 spacing of the bank's obstruction. Both
keep-outs are removed once the router is done.

Project scripts time the flat design across the hierarchy and measure
utilization, the Vt mix, skew and insertion delay, the keep-out, pin sides,
macro orientation, routing layers and scan chains.

8.2 Scan
--------

Each slice has twelve scan chains of at most 1,200 flops. The slice holds
about 12,800 flops, which would need 1,600 a chain in eight. The top has
sixteen chains. Each starts and ends on a flop in the west strip next to its
ports, and top chain ``j`` passes through chains ``6 (j mod 2)`` to
``6 (j mod 2) + 5`` of slice ``j div 2``, between two halves of its share of
the top's own flops. The APB-domain flops head chain 0 behind a lockup latch
(``DLLx1_ASAP7_75t_L``) that is open while ``apb_pclk`` is low, so no chain
passes from one clock to the other without one. Synchronizer stages stay out
of the chains.

8.3 Kit update
--------------

The late kit update is applied by a script at build time to a run-time copy
of the kit, outside the repository. It bans every AOI and OAI cell with five
or more inputs (21 cell types in each Vt flavour), the SLVT scan flops and
the SLVT clock gates. It raises capacitance per unit length by 10% on M1 to
M7, in the extraction rules and the layer RC alike.

The update is taken as an ECO on the frozen databases of both levels, and
macro placement and partition pins are kept. The ECO replaces each banned
instance by cells of the same function, re-extracts at the new capacitance,
repairs timing and routes the changes incrementally. It may change no more
than 8% of any slice's instances, and it has its own sign-off configuration
with the same limits and a table of what stays frozen. Any RTL or test change
is a patch applied to a copy. Flops and clock gates are LVT from the start,
so the SLVT bans should touch nothing. The first synthesis reports the count
of banned cells, and the frozen design keeps setup margin at the slow corner
for the higher capacitance, so the ECO is known to fit before the design is
frozen.
