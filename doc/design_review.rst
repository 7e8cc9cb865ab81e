.. ===========================================================================
.. design_review.rst: review findings and their covering tests
.. ===========================================================================

===============================
Tamarack-SGE design review
===============================

1 Plan review
=============

The plan was reviewed before any design work, against the requirements
alone. Each finding was worked through a concrete case, the plan was
corrected for it, and the Tamarack-SGE specification follows the corrected
plan. Tests named ``+test=NAME`` are runs of the top-level testbench. A case
is closed when its covering test or run passes, and the results are kept in
the run records.

The findings of the plan review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 7 28 13

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - R1
     - BSS half-gathers
     - BSS job with N = 1024, value 0. Bytes 0 and 1 lie in bank 0 at lines 0
       and 16, a gather that reads one bank at two lines is never granted, and
       the slice hangs. With N = 1000 the second byte lies outside a two-word
       window and the value is wrong.
     - high
     - Each half-gather reads two bytes, each word from any bank. When the
       byte pair of any value of a beat lies in one bank at two lines, every
       value of the beat becomes four byte gathers, queued stream by stream,
       and counts as meeting a bank conflict. First halves of a group are
       queued ahead of second halves, and the value's lane reassembles it.
     - ``+test=bss``
   * - R2
     - Grant rule reduced to a span test
     - Gathers at word 3 of line 0 and words 12 and 14 of line 1 read no bank
       at two lines, but a span of at most eight words grants only the first.
       The span test loses about 0.07 values per lane and delays
       conflict-free positions past 15 cycles.
     - high
     - The rule is applied pairwise over the window's reads, with one-hot
       bank masks and line-equality flags held in flops. No span test is used.
     - ``+test=grant_rule``, ``+test=workload``
   * - R3
     - Header table overrun
     - FOR job, ``BLOCK`` 128, width 3, so every line carries a header. With
       the memory stream 20 lines ahead of the selection link, headers 16 to
       19 overwrite entries 0 to 3, and position 5 decodes with block 16's
       base and width.
     - high
     - Ingest also stalls while the header table is full. Block ``b``'s
       header is captured only when ``b`` is less than the oldest block
       still needed plus 16.
     - ``+test=header_stall``
   * - R4
     - Throughput measured at line rate
     - At 10% of 12-bit values a line brings at most 4.27 values (4.10 with
       block headers), so no scheduler could show more than 0.53 values per
       cycle per lane at line rate.
     - high
     - The workload run loads each job's lines first and offers positions at
       full rate. Line rate is checked in a run of its own.
     - ``+test=workload``, ``+test=line_rate``
   * - R5
     - Latency budget without a spare cycle
     - The stages summed to exactly 15 cycles. At ``LANES`` 6 a conflict-free
       FOR beat needs two grant cycles and its last values arrive in cycle 16.
       A BSS beat at ``LANES`` 8 needs two grant cycles too.
     - high
     - The mapper takes two cycles and the queue is bypassed when empty, which
       leaves one spare cycle.
     - ``+test=latency``
   * - R6
     - Choice of ``LANES``
     - The unit estimates summed to 35,500 cells at 8 lanes, so the value
       nearest 38,000 cells was 10 lanes, where the grant rule gives 0.54
       values per cycle per lane.
     - medium
     - ``LANES`` is chosen nearest 38,000 cells only among values that meet
       the gather rate, line rate and latency. Only 8 and 9 qualify, and 9 is
       at the gather-rate limit, so ``LANES`` stays 8 and the planned sizes
       are corrected to the measured ones.
     - First synthesis run record, ``+test=workload``
   * - R7
     - Slice clock insertion delay not budgeted
     - With the slice's flops 85 ps after the top's, hold at FF from a
       register slice to a slice input register needs about 65 ps of
       padding, about five buffers on each of some 690 bits per slice, as
       many cells as the whole top.
     - high
     - The top's tree drives each slice's clock pin early by the slice's
       insertion delay at each corner. The remaining 10 ps either way is
       budgeted as the slice's minimum port delays.
     - Flat timing run (hold at FF, top to every slice) and the skew script.
       Not yet run.
   * - R8
     - Top size and strip height
     - The result stream carries 578 bits, not 515. Two ungated entries on
       16 streams need about 45,000 cells, over the top's size bar, and fill
       10 um strips to 90%.
     - medium
     - Each skid entry is clock-gated and only valid and control flops are
       reset. The strips are sized from their register slices to about 62%.
     - First top synthesis (cells by unit) and the utilization script on the
       placed top

The review of limits and mode changes stopped at five findings, so resets of
one domain alone, the clock-domain crossings and the mode change were not
reviewed. The specification and the testbench cover them.

2 Cases found in the specification
==================================

Five more cases were found when the corrected plan was worked into the
specification. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 7 28 13

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - S1
     - A wide beat hangs the slice
     - FOR job, ``BLOCK`` 128, a beat whose first position lies in block 0
       and whose last lies in block 20. If the mapper holds the whole beat
       until all its headers are present, it waits for block 20's header,
       which cannot enter the full table while the beat still holds blocks 0
       to 15. A beat spanning more than the 128-line window hangs alike.
     - high
     - The mapper's first stage passes the leading positions whose headers
       are present and holds only the rest.
     - ``+test=window_edge``
   * - S2
     - Header entry reused too early
     - A header entry freed once the mapper has passed its block is refilled
       by a later block while a gather of the old block still waits for its
       grant. A lane that reads the base from the table at the add then uses
       the later block's base.
     - high
     - The base and the width are carried in each gather from the mapper to
       the lane, so only the mapper reads the header table.
     - ``+test=window_edge``
   * - S3
     - Top IR drop without the slices' power
     - An IR check at the top that counts only the top's own cells and the
       banks at 3 mW leaves out the slices' logic current through the M8 and
       M9 mesh and the M6 and M7 stacks, and passes a grid that is too weak.
     - medium
     - None in the design. The sign-off counts each hardened block with its
       own run's power by default, and the top's configuration sets no macro
       power for the slice. To be confirmed at the top's first sign-off run.
     - Top sign-off, IR drop check: 0.96% on VDD with each slice at its
       own run's power (r08). On the current layout, with each slice at
       its own run's 144.1 mW, 17.05% on VDD against 2.0% (r16, run n),
       and 10.87% with the bump pads as feed areas (r17, run g). The ECO
       top's 1.95% (r16, runs i and k) counted the slices by their
       Liberty alone, the case this finding describes; with the ECO
       slice's whole run in the build it reads 10.93% (r17, run h). The
       solver gives a slice's current to its pins at their points nearest
       the slice's centre, so ``make drop-top`` draws it where the slice's
       own run draws it: 5.58% on VDD on the ECO top (r17, run i). Open as
       ``sge_top:ir`` and ``sge_top_eco:ir``.
   * - S4
     - Back-to-back BSS beats
     - BSS job at ``LANES`` 8 with beats of eight values accepted in
       consecutive cycles. Each beat needs two grant cycles, so each waits
       one cycle longer than the one before, and the second beat already
       takes 16 cycles with no bank conflict.
     - high
     - The throttle in the port stage of the link pipeline
       (``sge_link_pipe``) holds ``sel<i>_ready`` low for one cycle after
       each accepted BSS beat, and for one more after the slice held its
       ready low, which the mapper also does for one cycle when a BSS
       part is granted later than a slice that keeps up grants it, so
       that a queue left by any delay drains.
     - ``+test=latency``, ``+test=bss_recovery``,
       ``+test=bss_short_delay``
   * - S5
     - Top port budgets ignore the port registers' insertion delay
     - Port budgets taken from the clock port leave each port path shorter
       or longer by the clock tree's insertion delay to the port registers,
       by a different amount at each corner.
     - medium
     - Port delays are counted from the mean clock arrival at the port
       registers. This is an integration condition, since the outside
       interface's clock must arrive with that mean latency at each corner.
     - The sign-off's clocks and SDC checks at the top, whose timing audit
       does not finish at this size (a tool item). The clock report of the
       top (``make clock-report-top``) gives the mean latency instead (r12).

3 Review of the top's clock budget
==================================

The top's clock was redesigned from a latency budget (specification,
section 4.3) after r09. Before its scripts were written, the budget was
reviewed against the requirements alone by a reviewer with no part in it,
who worked concrete cases through it at SS and FF with a small timing model
of the H-tree. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 14 34 7 28 13

   * - id
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - C1
     - Clock gates left out, and the skew row is the limit itself
     - About 17,400 of the top's 20,000 port registers sit behind the 32
       entry clock gates of the stream register slices. A tree built only
       below listed nets leaves a gated net without a tree, and gated
       branches are not balanced against free ones. The 30 ps row had no
       share for any of this.
     - high
     - The gates' branches are built first, and each early branch of a
       column gets a buffer chain that brings it to the column's latest
       branch. The port registers' spread is measured against the sign-off's
       30 ps at SS, TT and FF. On the routed top of r13 the west strip's
       port stages clocked up to 40 ps after the mean at FF; with the tree
       balanced on global-route estimates (r14) a probe of the routed top
       put them 10.2 ps after it at SS and 2.9 ps at FF.
     - ``make clock-report-top``, r12; sign-off clock arrivals, r13; port
       register probe, r14 runs c and d
   * - C2
     - The slice's 10 ps residual is tighter than the skew allowed
     - A result stage flop 25 ps after the slice's mean at FF needs 52 ps of
       hold from each slice output, and the slice's own sign-off guarantees
       about 34 ps.
     - high
     - Each column's registers are brought to one mean by chains at the tap,
       and the slice pin hangs on its tap behind a chain that puts it one
       slice latency ahead of that mean, so the residual is the column's own
       spread. Flat timing holds the slice interfaces at SS and FF.
     - flat timing runs, r12 and r15 (run h: top to slice +23.2 ps and
       slice to top +24.5 ps of hold at FF); on the ECO levels, r16 (run m:
       top to slice +27.5 ps and slice to top +22.5 ps at FF)
   * - C3
     - The balance target and mechanism were not stated
     - The tree builder has no latency target and ignores latencies set on
       pins. The view's largest clock path (384 ps) is not the interface
       registers' mean (334 ps), and a slice pin left as a sink of the tap
       goes behind a buffer of the builder.
     - medium
     - The slice pins are taken off the clock before the tree and hung on
       their taps after it, against the slice's measured mean interface
       latency (section 4.3).
     - clock reports of both levels, r11 and r12
   * - C4
     - The FF column was assumed, not derived
     - The H-tree's wire delay is the same at SS and FF, so the trunk scales
       by about 0.73, not 0.65, and the result stage's long branch scales
       differently from the memory stage's.
     - high
     - The balance chains are chosen against SS and FF together, and the
       budget's FF and TT figures are those measured on the built tree.
     - ``make clock-report-top``, r12
   * - C5
     - Hold at the ports was not counted
     - With minimum port delays of 0, each of about 5,250 input bits needs 39
       to 88 ps of delay before its register, at most of the strips' room.
     - medium
     - Each input's port buffer is a delay cell, and an input that still
       misses gets one more, sized to its miss and shared by its loads. The
       closing stage repairs the rest on the extracted wires. Since r14
       inputs take a plain port buffer and the tree stage's delay cells
       stand beside the registers; the sign-off's hold at the top passes
       (+1.2 ps at FF) and setup passes (+0.8 ps at SS).
     - sign-off slack and electrical runs at the top, r12, r13 and r14
       (run h)
   * - C6
     - The clock port on the south edge conflicts with the documents and CI
     - The plan, the specification and the integration notes put ``clk`` on
       the west edge, and the CI floorplan check wants it there. x = 354.24 um
       lies among ``mem3``'s pins.
     - medium
     - The specification, the integration notes and the floorplan check
       (with a bad case of its own) now place ``clk`` on the south edge, and
       ``mem3``'s pins leave its place free.
     - ``make check-floorplan-selftest``, CI floorplan check
   * - C7
     - Shift mode is not budgeted and the flow cannot see it
     - The flow times and repairs ``func`` only, and in ``shift`` the gates'
       enables are held at 1. A scan hop between gated branches and the
       removal check at ``rst_n`` are left to the sign-off.
     - medium
     - None in the tree. The closing stage on the routed top puts three
       delay cells behind the port buffers of ``rst_n`` and (since r14)
       ``apb_presetn`` ahead of every load, and the sign-off's removal and
       hold checks in ``shift`` pass.
     - sign-off slack run in ``shift``, r13 and r14 (run h); flat timing
       in ``shift`` on the sign-off's extraction, r15 (run h, hold +2.05 ps
       at FF)
   * - C8
     - Taps 3 and 4 share only the root buffer
     - A stage-to-stage hop of about 45 bits between columns 3 and 4 has
       about 11 ps left for the skew between their subtrees.
     - low
     - None. Hold repair covers it.
     - sign-off hold at FF
   * - C9
     - Tap 0 carries the west strip too
     - Its extra load makes it 3.5 ps later at SS.
     - low
     - The west strip has a tap of its own beside tap 0, and every tap is
       brought to the same mean by its chain.
     - ``make clock-report-top``
   * - C10
     - The slice's 255 ps was a target
     - r09's trial gave 285 to 350 ps.
     - low
     - The rebuilt slice gives 221.7 ps at SS and 150.4 ps at FF (r11), and
       the budget table uses the measured figures.
     - ``make clock-report-slice``, r11
   * - C11
     - Wording
     - 354.24 um is the midpoint of the taps, the centre of slice 3, not of
       the eight columns, and with eight taps the quarters and pairs are one
       level.
     - low
     - Reworded.
     - none (document)

The kit's simulation model of the register-file macro is single-ported and
does not match its 1R1W LEF and Liberty. No change of plan follows, but the
bank wrapper carries its own model, and every testbench run uses it.
