.. ===========================================================================
.. integration.rst: notes for chip integration of Tamarack-SGE
.. ===========================================================================

===============================
Tamarack-SGE integration notes
===============================

1 Design
========

Tamarack-SGE is handed over as one hardened block, the top ``sge_top``,
which contains eight copies of the hardened slice ``sge_slice``. One engine
serves one HBM3 stack, with eight memory streams on its south edge, eight
result streams on its north edge, and the selection links, job interface and
APB on its west edge. Its ports and visible behaviour are defined in the
Tamarack-SGE interface, and its design, floorplan and clocking in the
Tamarack-SGE specification.

2 Views
=======

The views below are handed over for both levels. The Makefile builds all of
them from a checkout, and the README lists its targets.

===========  ============================================  =====================================
view         content                                       variants
===========  ============================================  =====================================
GDS          merged layout, kit cells included              one
LEF          abstract with pins, obstructions, supplies     one
Liberty      timing model of the routed block              SS (0.63 V, 100 C), TT (0.7 V, 25 C),
                                                           FF (0.77 V, 0 C)
netlist      final Verilog netlist with scan               one
SPEF         parasitics extracted from the final layout    one per corner
SDC          constraints                                   ``func`` and ``shift``
===========  ============================================  =====================================

The top's views are the ones that the chip uses. The slice's views are given
for flat timing and for debugging inside the top. Each Liberty view is
written at one corner, with no driving cell on the clock port, so the chip's
own clock driver is timed into it. The slice's SDC budgets are the top's
share of each path at the slice boundary and have no meaning at the chip.

3 Outline and pins
==================

The outline is 862.920 x 286.740 um, and the LEF gives the exact pin
positions. The ports are grouped by edge as listed below.

==========================================================  =====  ============================================
ports                                                       edge   position
==========================================================  =====  ============================================
``mem<i>_*``                                                south  under slice ``<i>``, slice 0 at the west end
``res<i>_*``                                                north  over slice ``<i>``, slice 0 at the west end
``sel<i>_*``, ``job_*``, ``apb_*``                          west   along the west strip
``clk``                                                     south  x = 354.24 um, the root of the clock tree
``rst_n``, ``apb_pclk``, ``apb_presetn``                    west   along the west strip
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       west   along the west strip
==========================================================  =====  ============================================

The north-east corner of the outline is a keep-out square of about 67 um,
one quarter of the outline's height, reserved for the die's process monitor
and thermal sensor. The engine places no cell and no wire from M1 to M7 in
it.
Its own M8 and M9 power mesh crosses it, so whatever the chip places there
connects on M1 to M7 through the north or east edge.

The top routes signals on M1 to M7 and power on M8 and M9, and the slices
inside it stop at M5. The engine uses every layer up to M9, so no chip
wiring crosses it.

4 Clocks and resets
===================

The engine's timing rests on the conditions below.

===============================  ===========================================================
item                             condition
===============================  ===========================================================
``clk``                          1.4 GHz (0.714 ns) in functional use, 100 MHz in scan shift
``apb_pclk``                     100 MHz, asynchronous to ``clk``, no phase relation needed
clock uncertainty                jitter and chip skew within 20 ps for setup, 8 ps for hold
interface clock latency          the top's port registers' mean latency, at each corner
``rst_n``, ``apb_presetn``       active low, asserted asynchronously, either one alone
reset length                     at least 4 cycles of both clocks, with both clocks running
core recovery                    ports accept from the 5th ``clk`` edge after release
``scan_en``, ``test_mode``       held at 0 in functional use
===============================  ===========================================================

The port budgets of the memory streams, result streams, selection links and
job interface count from the mean clock arrival at the top's port
registers, not from the ``clk`` pin. The chip must therefore clock the
registers on the other side of each of these interfaces with the same
latency as the top's port registers, at each corner. The top's timing run
reports that mean latency for each corner. The budgets themselves are given
in the Tamarack-SGE specification, section 5.2, and at the chip each
interface has the outside share of the cycle.

While the core is in reset, every ready and valid output of the core
streams and links, ``job_ready``, ``job_busy`` and ``job_done`` are 0, and
an APB access to a core-side register ends at once with ``pslverr``.

5 Power
=======

The top's supply pins (``VDD`` and ``VSS``) are on M9, and the engine
expects them to be fed from bumps on a regular grid. The static IR drop
limit of 3% per rail is taken from those feed points, at the typical corner,
and is shared out as 2.0% in the top and 1.0% in each slice. Any drop
between the chip's supply and the feed points is outside that limit and is
the chip's own. The engine's power at the workload, with each SRAM taken as
3 mW, is given by the top's sign-off run.

6 Test
======

The top has 16 scan chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1. Each slice has
twelve chains of at most 1,200 flops, and each top chain passes six of them
with its share of the top's own flops, so all 96 slice chains are stitched.
The APB-domain flops head chain 0 behind a lockup latch. The scan chain
script reports each chain's length. Every core register is a scan flop with
a synchronous reset. The reset synchronizers are outside the chains, and
``test_mode`` bypasses them. The signed-off modes are ``func`` and ``shift``, so capture with
``test_mode`` at 1 is not timed as a mode of its own.

7 Protocol at the boundary
==========================

The points below are those that most often matter to the logic around the
engine. Each is defined in the Tamarack-SGE interface, in the section given.

* A job must be started before its lines and positions are sent, because the
  memory stream and the selection link of a slice accept nothing while it
  has no job. The job register holds one job, and a job for a busy slice
  holds back every job behind it (section 2.5).
* The memory stream must carry exactly the job's lines. ``mem<i>_tlast`` is
  checked and not used (section 4.2).
* Positions must ascend within a job. A position out of order or out of
  range gives no value and sets an error flag (section 4.1).
* During a BSS job, ``sel<i>_ready`` is 0 in the cycle after each accepted
  beat (section 2.3).
* The memory stream and the selection link must be fed independently of
  each other and of the result stream. A slice holds ``mem<i>_tready`` low
  once its 128 lines or 16 headers are still needed, and only further
  positions release them (section 4.2).
* Result beats hold 0 to 16 values, and how many depends on timing. The
  sequence of values and ``tlast`` are fixed (section 2.4).
* The 15-cycle latency holds with ``res<i>_tready`` high and the lines
  already held. Result back-pressure stops the gathers and then the
  selection link, and loses nothing (sections 4.4 and 4.5).
* A job ends, and ``job_done`` pulses, once its last line has been taken and
  its ``tlast`` beat has left ``res<i>`` (section 2.5).
* A core-side register access takes 6 to 7 ``apb_pclk`` cycles, and at
  most 12 (section 5).
