.. ===========================================================================
.. interface.rst: ports, formats and registers of Tamarack-SGE
.. ===========================================================================

=============================
Tamarack-SGE interface
=============================

Tamarack-SGE is the selective gather engine of one HBM3 stack. It takes
column lines on eight memory streams, row positions on eight selection
links, and returns the selected values on eight result streams. One slice
serves each stream index. This document gives everything that is visible at
the ports and registers of the top (``sge_top``) and of the hardened slice
(``sge_slice``), fully enough to verify the design from it.

1 Conventions
=============

All core ports are sampled on the rising edge of ``clk``. All APB ports are
sampled on the rising edge of ``apb_pclk``. A valid/ready transfer takes
place in a cycle in which both are high. A source never withdraws ``valid``
or changes its payload before the transfer. Sizes are in bits unless stated.
Index ``<i>`` is the slice number, 0 to 7.

The design parameters are listed in the following table.

=============  =======  ==================================================
parameter      value    meaning
=============  =======  ==================================================
``LANES``      8        gather lanes in each slice
``BANKS``      8        SRAM banks in each slice, one 64-bit word of a line each
``LINES``      128      lines held by a slice's buffer window
``HEADERS``    16       entries of a slice's header table
=============  =======  ==================================================

2 Top ports
===========

2.1 Clock, reset and test
-------------------------

The clock, reset and test ports of the top are listed below.

================  ====  =====  ==============================================================
port              dir   width  description
================  ====  =====  ==============================================================
``clk``           in    1      core clock, 1.4 GHz
``rst_n``         in    1      core reset, active low, asserted asynchronously
``apb_pclk``      in    1      APB clock, 100 MHz, asynchronous to ``clk`` in functional use
``apb_presetn``   in    1      APB reset, active low, asserted asynchronously
``scan_en``       in    1      scan shift enable
``test_mode``     in    1      test mode: resets bypass their synchronizers
``scan_in``       in    16     scan chain inputs
``scan_out``      out   16     scan chain outputs
================  ====  =====  ==============================================================

In functional use ``scan_en`` and ``test_mode`` are held at 0.

2.2 Memory streams
------------------

Memory stream ``<i>`` (AXI4-Stream, no ``tkeep``) carries the column lines of
slice ``<i>``'s current job, one 64-byte line per transfer.

======================  ====  =====  ===============================================
port                    dir   width  description
======================  ====  =====  ===============================================
``mem<i>_tdata``        in    512    line; byte ``k`` is ``tdata[8k+7:8k]``
``mem<i>_tvalid``       in    1      line valid
``mem<i>_tlast``        in    1      last line of the job
``mem<i>_tready``       out   1      line accepted
======================  ====  =====  ===============================================

2.3 Selection links
-------------------

Selection link ``<i>`` carries the row positions of slice ``<i>``'s current
job, eight per beat, in ascending order.

======================  ====  =====  ===============================================
port                    dir   width  description
======================  ====  =====  ===============================================
``sel<i>_data``         in    128    positions; position ``k`` is ``data[16k+15:16k]``
``sel<i>_keep``         in    8      position ``k`` is present when ``keep[k]`` is 1
``sel<i>_last``         in    1      last beat of the job's positions
``sel<i>_valid``        in    1      beat valid
``sel<i>_ready``        out   1      beat accepted
======================  ====  =====  ===============================================

Positions of one job are taken in order: beat by beat, and within a beat
from position 0 to position 7. A position whose ``keep`` bit is 0 is
ignored. A beat may have any ``keep`` pattern, including none, so a job with
no selected row is sent as one beat with ``keep`` zero and ``last`` set.

During a BSS job, ``sel<i>_ready`` is 0 in the cycle after each accepted
beat. It is 0 for a second cycle after a beat whenever the slice has fallen
behind, that is, when it has held back beats or has granted a value later
than a slice that keeps up, as after a bank conflict. Such a second cycle
comes at most once in 13 cycles for a late grant. A BSS beat of eight
values needs two grant cycles, so beats at full rate would queue up and
miss the latency bound one cycle more with each beat, and a queue left by
any delay, even of one beat, must drain.

2.4 Result streams
------------------

Result stream ``<i>`` (AXI4-Stream) carries the values of slice ``<i>``'s
current job as 32-bit words, in the order of their positions.

======================  ====  =====  ===============================================
port                    dir   width  description
======================  ====  =====  ===============================================
``res<i>_tdata``        out   512    values; value ``k`` of the beat is ``tdata[32k+31:32k]``
``res<i>_tkeep``        out   64     byte enables, four set bits for each value
``res<i>_tlast``        out   1      last beat of the job
``res<i>_tvalid``       out   1      beat valid
``res<i>_tready``       in    1      beat accepted
======================  ====  =====  ===============================================

A beat holds 0 to 16 values, packed from value 0 upwards, and ``tkeep`` is
the matching prefix of ones. Bytes whose ``tkeep`` bit is 0 are undefined.
How many values a beat holds depends on timing and is not specified. The
sequence of values over all beats of a job is specified, and so is
``tlast``, which is set on exactly one beat, the job's last. That beat
carries the job's last values, or none (``tkeep`` zero) when no value was
left for it. A beat with ``tkeep`` zero is sent only with ``tlast``.

2.5 Job interface
-----------------

The job interface starts a job on one slice. Every slice runs one job at a
time.

======================  ====  =====  ===============================================
port                    dir   width  description
======================  ====  =====  ===============================================
``job_valid``           in    1      job request
``job_ready``           out   1      job accepted
``job_slice``           in    3      slice that runs the job
``job_format``          in    1      0 frame of reference (FOR), 1 byte stream split FP32 (BSS)
``job_block``           in    2      FOR block size, ``BLOCK = 128 << job_block``
``job_rows``            in    16     rows in the column chunk (``N`` for BSS)
``job_busy``            out   8      bit ``<i>`` is 1 while slice ``<i>`` runs a job
``job_done``            out   8      bit ``<i>`` pulses for one cycle when slice ``<i>`` ends a job
======================  ====  =====  ===============================================

The top takes a job into a one-entry job register. ``job_ready`` is 1 while
that register is empty and the core is out of reset, and it is a registered
output, so it does not depend on the request. A job waits in the register
until the slice named by ``job_slice`` has no job, and is then passed to it.
A job for a busy slice therefore waits, and holds back every request behind
it. ``job_ready`` rises again within 3 cycles of the later of the job's
acceptance and the fall of its slice's ``job_busy`` bit.

A job's lines and positions may be offered from the cycle after the job was
accepted on the job interface. The memory stream and the selection link of
a slice accept nothing while it has no job. While it has one, the top's
register stages can take up to two lines and five selection beats ahead of
the slice. Once the slice has taken the last line or selection beat of its
job, these can already belong to the next job. They are held in order and
go to that job when it starts.

A slice's job ends when it has taken the job's last line from the memory
stream and sent the result beat with ``tlast``. ``job_done[<i>]`` pulses
within 8 cycles of the later of two transfers at the top's ports: the job's
last line on ``mem<i>`` and its ``tlast`` beat on ``res<i>``.
``job_busy[<i>]`` falls in the cycle after ``job_done[<i>]`` pulses.

A job whose ``job_rows`` is 0, or a BSS job whose ``job_rows`` is above
2048, is accepted and dropped in the cycle after its acceptance, whether or
not its slice is busy. That slice does not start, its ``ERRORS.JOB`` is
set and no ``job_done`` follows.

2.6 APB
-------

The register file is an APB slave (AMBA APB, revision with ``pready`` and
``pslverr``) on ``apb_pclk``.

======================  ====  =====  ===============================================
port                    dir   width  description
======================  ====  =====  ===============================================
``apb_paddr``           in    12     byte address, bits 1:0 ignored
``apb_psel``            in    1      select
``apb_penable``         in    1      access phase
``apb_pwrite``          in    1      1 for a write
``apb_pwdata``          in    32     write data
``apb_prdata``          out   32     read data, valid with ``pready`` in a read
``apb_pready``          out   1      end of the access
``apb_pslverr``         out   1      error response, valid with ``pready``
======================  ====  =====  ===============================================

3 Column formats
================

A job's data is the sequence of lines on its memory stream, numbered from 0.
Bit ``a`` of the job's data is bit ``a mod 512`` of line ``a div 512``.

3.1 Frame of reference (FOR)
----------------------------

A FOR column is a sequence of blocks of ``BLOCK`` values. Block ``b`` holds
rows ``b * BLOCK`` to ``b * BLOCK + BLOCK - 1`` and starts on a line
boundary, at line ``L(b)``. Word 0 of that line is the block's header.

=========  =====  ===============================================
bits       field  meaning
=========  =====  ===============================================
31:0       base   added to every value of the block, modulo 2^32
37:32      width  bits per packed value, 1 to 32
63:38      none   ignored
=========  =====  ===============================================

The packed values follow the header, least significant bit first. The field
of row ``p`` starts at bit ``512 * L(b) + 64 + (p mod BLOCK) * width`` and
its value is ``base + field``. A block takes ``ceil((64 + BLOCK * width) /
512)`` lines, the last block of the chunk too, so ``L(b + 1)`` follows from
``L(b)`` and the header of block ``b``. The chunk holds ``ceil(rows /
BLOCK)`` blocks, and its last line ends the last block.

A header width of 0 or above 32 is an error. The block is then handled as
if its width were 32, for its layout and its values, and ``ERRORS.WIDTH``
is set.

3.2 Byte stream split (BSS)
---------------------------

A BSS FP32 column of ``N`` values (1 to 2048) holds four byte streams. Byte
``k`` of value ``i`` is byte ``k * N + i`` of the job's data, and the value
is the 32-bit word with byte 0 least significant. The chunk takes
``ceil(4N / 64)`` lines. No base is added.

4 Slice behaviour
=================

4.1 Values and order
--------------------

For each present position ``p`` of a job, in order, the result stream
carries one value, as section 3 defines it, unless the position is in error.
A position is in error and gives no value when it is not greater than the
job's previous present position (``ERRORS.ORDER``), or when it is not below
``job_rows`` (``ERRORS.RANGE``). Only positions that gave a value count as
previous positions. A position that is both out of order and out of range
sets ``ERRORS.ORDER`` only.

4.2 Memory stream
-----------------

The slice knows the job's line count from ``job_rows`` (BSS) or from the
headers (FOR). It takes exactly that many lines. ``tlast`` is checked and
not used: a ``tlast`` on any line but the last, or a last line without
``tlast``, sets ``ERRORS.TLAST``. A job whose memory stream ends early waits
for its missing lines.

The slice holds the last 128 lines and 16 headers. It holds ``mem_tready``
low while 128 lines are held that a waiting or future position may still
read, or while 16 headers are held that a waiting or future position may
still use. Positions ascend, so lines and headers below the oldest waiting
position are released. A BSS job fits the window whole.
At the top's ports the register stage takes up to two lines more than the
slice holds (section 2.5).

4.3 Line rate and throughput
----------------------------

With lines arriving every cycle and 10% of a 12-bit FOR column selected,
``mem_tready`` stays high from the job's 5th line to its last. With the
job's lines held and positions offered every cycle, each slice gives at
least 0.6 values per cycle per lane on random selections of 10% of the rows
of a 12-bit FOR column (``BLOCK`` 1024), each row chosen independently.

4.4 Latency
-----------

A position reaches its result beat within 15 cycles when its gathers meet no
bank conflict. The count runs at the top's ports from the cycle in which
its selection beat is accepted on ``sel<i>`` to the cycle in which the
result beat holding the value is first presented on ``res<i>``, with
``res<i>_tready`` high throughout and the lines already held. Of these, the
top's register stages take 3 cycles and the slice 12.

A bank conflict is two gathers among the oldest ``LANES`` waiting that read
one bank at two different lines. Each value of a FOR column is one gather,
reading the word that holds its first bit and, when the field crosses into
the next word, that word too. Each BSS value is two gathers of two bytes
each (bytes 0 and 1, then bytes 2 and 3). When the two bytes of any such pair
among the positions of one selection beat that give a value lie in one bank
at different lines, every value of that beat is instead four gathers of one
byte, and each of these values counts as meeting a bank conflict.

A position accepted while earlier positions of its job are delayed by a bank
conflict, by a line not yet held or by ``res<i>_tready`` low may be delayed
with them. The bound holds again for every position accepted 32 cycles or
more after the last of those earlier positions has reached its result beat.

4.5 Back-pressure
-----------------

While ``res<i>_tready`` is low, slice ``<i>`` keeps every value and stops
granting gathers once its result buffer would fill. The selection link then
falls back to ``sel<i>_ready`` low as its queues fill. No value is lost or
reordered, and the latency bound does not hold for values delayed so.

4.6 Shared resources
--------------------

The outcome where requests meet on one address or resource is listed below.

=====================================================  =============================================================
case                                                   outcome
=====================================================  =============================================================
two gathers read one bank at one line                  both are granted in one cycle and share the read
two gathers read one bank at two lines                 the older is granted, the younger waits at least one cycle
a gather needs a line in the cycle it is written       the gather waits, and reads the line 3 or more cycles later
a line would overwrite one that is still needed        ``mem_tready`` stays low until the line is released
a job for a busy slice                                 it waits in the job register until the slice ends its job
result stream back-pressure                            values wait in order, then gathers and the selection link stop
APB access to a core-side register during core reset   ends at once with ``pslverr`` 1, no effect, ``prdata`` 0
core-side APB write while ``apb_presetn`` is asserted  the write takes effect or not, either is allowed
CLEAR acting in a cycle in which a count is added      VALUES and JOBS restart from that cycle's count
ERRORS bit cleared in the cycle of its event           the bit stays set
=====================================================  =============================================================

5 Registers
===========

The register map is listed below. APB-side registers answer with no wait
state. A core-side register is reached through a handshake crossing, so its
access takes at most 12 ``apb_pclk`` cycles, counted from the setup cycle to
the cycle with ``apb_pready``, both included. An address that is not listed
ends with no wait state, with ``pslverr`` 1 and ``prdata`` 0, and has no
effect. A write to a read-only register is ignored without error.

The APB domain leaves reset within 5 ``apb_pclk`` cycles after
``apb_presetn`` rises. An access begun before then waits with
``apb_pready`` 0 and ends as any other.

==========================  ===========  =====  ======  ====================================================
offset                      name         side   access  description
==========================  ===========  =====  ======  ====================================================
0x000                       ID           APB    RO      0x5347_4501
0x004                       SCRATCH      APB    RW      free for software, reset 0
0x008                       STATUS       APB    RO      bit 0 CORE_READY, bits 15:8 BUSY
0x100 + 0x10 * ``<i>``      VALUES       core   RO      values sent by slice ``<i>``, modulo 2^32, reset 0
0x104 + 0x10 * ``<i>``      JOBS         core   RO      jobs ended by slice ``<i>``, modulo 2^32, reset 0
0x108 + 0x10 * ``<i>``      ERRORS       core   W1C     error flags of slice ``<i>``, reset 0
0x10C + 0x10 * ``<i>``      CLEAR        core   WO      writing bit 0 as 1 clears VALUES and JOBS of slice ``<i>``
==========================  ===========  =====  ======  ====================================================

``STATUS.CORE_READY`` is 1 when the core is out of reset, as seen in the
APB domain after synchronization. ``STATUS.BUSY`` is ``job_busy``,
synchronized bit by bit. Reads of CLEAR return 0.

The error flags of ``ERRORS`` are listed below. Each is set by its event
and cleared by writing 1 to it.

=====  =========  ================================================================
bit    name       event
=====  =========  ================================================================
0      ORDER      a position not greater than the previous one (section 4.1)
1      RANGE      a position not below ``job_rows``
2      WIDTH      a FOR header width of 0 or above 32
3      TLAST      ``mem_tlast`` missing on the last line or set on another
4      JOB        a job with ``job_rows`` 0, or BSS with ``job_rows`` above 2048
=====  =========  ================================================================

Bits of STATUS and ERRORS that are not listed read 0 and ignore writes.

6 Resets
========

Each clock domain has its own reset, and either may be asserted alone. Each
must stay asserted for at least 4 cycles of both clocks. A reset is
asserted at once and released through a synchronizer of its own domain.

===================  ===================================================  ====================================
reset                clears                                               keeps
===================  ===================================================  ====================================
``rst_n``            every job, line, position, value and beat in         SCRATCH, the APB access state
                     flight, the register stages of the streams, and
                     VALUES, JOBS and ERRORS
``apb_presetn``      SCRATCH and the APB access in progress               every core-side register, every job
                                                                          and stream
===================  ===================================================  ====================================

While the core is in reset, and for the cycles that its reset tree takes
after release, every core port accepts nothing and presents nothing:
``mem<i>_tready``, ``sel<i>_ready``, ``res<i>_tvalid``, ``job_ready``,
``job_busy`` and ``job_done`` are 0. They fall within two ``clk`` cycles of
``rst_n`` falling, since the assertion crosses the die without a clock. A
core-side APB access then ends at
once with ``pslverr``. While the APB domain is in reset, ``apb_pready`` is
0. Within 16 cycles of ``clk`` after ``rst_n`` rises the core accepts
transfers again, and an access in its first cycle of readiness behaves as
any other.

7 Hardened slice ports
======================

The slice (``sge_slice``) has the ports below. Its streams carry the top's
streams after the top's register stages, with the same meaning. ``rst_n``
is synchronous here: it comes from the top's reset tree.

======================  ====  =====  ===============================================
port                    dir   width  description
======================  ====  =====  ===============================================
``clk``                 in    1      core clock
``rst_n``               in    1      synchronous reset, active low
``scan_en``             in    1      scan shift enable
``scan_in``             in    12     scan chain inputs
``scan_out``            out   12     scan chain outputs
``job_valid``           in    1      job start
``job_ready``           out   1      slice idle and out of reset
``job_format``          in    1      as at the top
``job_block``           in    2      as at the top
``job_rows``            in    16     as at the top, checked by the top
``job_done``            out   1      one-cycle pulse at the end of the job
``mem_tdata``           in    512    as ``mem<i>_tdata``
``mem_tvalid``          in    1
``mem_tlast``           in    1
``mem_tready``          out   1
``sel_data``            in    128    as ``sel<i>_data``
``sel_keep``            in    8
``sel_last``            in    1
``sel_valid``           in    1
``sel_ready``           out   1
``res_tdata``           out   512    as ``res<i>_tdata``
``res_tkeep``           out   64
``res_tlast``           out   1
``res_tvalid``          out   1
``res_tready``          in    1
``stat_values``         out   5      values in the result beat transferred in the previous cycle
``stat_errors``         out   4      one-cycle pulses of ORDER, RANGE, WIDTH, TLAST
======================  ====  =====  ===============================================
