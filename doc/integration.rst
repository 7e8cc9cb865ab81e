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
result streams on its north edge, and the selection links, job interface,
APB, reset and test ports on its west edge. Its ports and visible behaviour
are defined in the Tamarack-SGE interface, and its design, floorplan and
clocking in the Tamarack-SGE specification.

The block is handed over from the databases of the kit update ECO
(section 9). It is not signed off. What is still open is listed in
section 11 and, with its figures, in ``signoff/pending``.

2 Hand-off views
================

``make handoff`` builds the views of both levels from the ECO databases
(``build/eco/sge_slice`` and ``build/eco/sge_top``) into
``build/handoff/sge_slice`` and ``build/handoff/sge_top``. The views are
built, never committed. The files of each level are listed below, with
``<level>`` for ``sge_slice`` or ``sge_top``.

==========  ===================================  ==========================================================
view        file                                 content
==========  ===================================  ==========================================================
GDS         ``<level>.gds``                      layout of the ECO database, kit cells and, at the top,
                                                 the slices' layout merged in
LEF         ``<level>.lef``                      abstract with pins, supply pins and obstructions
Liberty     ``<level>_SS.lib``, ``_TT.lib``,     timing model of the routed block at one corner
            ``_FF.lib``
netlist     ``<level>.v``                        final Verilog netlist with scan
SPEF        ``<level>_SS.spef``, ``_TT.spef``,   parasitics extracted from the ECO layout
            ``_FF.spef``
SDC         ``<level>.func.sdc``,                constraints of the ``func`` and ``shift`` modes
            ``<level>.shift.sdc``
==========  ===================================  ==========================================================

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C).
Each Liberty view is written in a session with only its own corner loaded,
from the SPEF of that corner and with no driving cell on the inputs, so the
chip's own drivers are timed into it. The top's view reads the slice's
hand-off view of the same corner. The chip needs the top's timing view
because the port budgets count from the top's port registers (section 5),
whose clock latency only that view carries.

The parasitics are extracted with the kit update's rules at 10% more
capacitance on M1 to M7. The kit has one rules file with one model for all
corners, so each level is extracted once and the same file is written for
SS, TT and FF. The manifest says so as well.

Each SDC file is written by the timer from the committed constraints of its
mode, on the final layout with SS and FF loaded. It holds plain commands
and needs none of the project's scripts. Every port delay names, as its
reference pin, the register clock pin nearest the mean clock arrival at both
corners (section 5).

The top's netlist instantiates ``sge_slice``, whose netlist is the slice's
view. The kit has no layout of the register-file macro
(``fakeregfile_128x64``), so each of the 64 banks stands in the GDS as its
abstract, and the memory that replaces it must be merged in by the chip.
The slice's views are given for flat timing and for debugging inside the
top. The slice's SDC budgets are the top's share of each path at the slice
boundary and have no meaning at the chip.

``build/handoff/manifest.json`` lists every view with its SHA-256
checksum, its size in bytes and the make rule that produced it, together
with the extraction rules file and its checksum. ``make handoff`` ends by
checking the manifest, and the same check can be run on a copy of the
folder:

::

  python3 scripts/handoff_manifest.py build/handoff/manifest.json --check

The check fails when a listed file is missing, empty or differs from its
checksum or size, when a file does not open as its kind of view, and when
any level lacks a view, a corner or a mode.

3 Outline, pins and keep-out
============================

The outline is 867.240 x 287.010 um, and the LEF gives the exact pin
positions. The ports are grouped by edge as listed below.

==========================================================  =====  ============================================
ports                                                       edge   position
==========================================================  =====  ============================================
``mem<i>_*``                                                south  under slice ``<i>``, slice 0 at the west end
``res<i>_*``                                                north  over slice ``<i>``, slice 0 at the west end
``clk``                                                     south  x = 358.572 um, on M5
``sel<i>_*``, ``job_*``, ``apb_*``                          west   along the west strip
``rst_n``, ``apb_pclk``, ``apb_presetn``                    west   along the west strip
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``       west   along the west strip
==========================================================  =====  ============================================

The north-east corner of the outline is a keep-out square, one quarter of
the outline's height rounded up to whole rows, 71.82 um on a side. It is
reserved for the die's process monitor and thermal sensor. The engine
places no cell and no wire from M1 to M7 in it, and only its M8 and M9
power mesh crosses it, so whatever the chip places there connects on M1 to
M7 through the north or east edge. The top's LEF blocks every layer in use
over the outline, except the keep-out on M1 to M7 and on the implant
layers.

The top routes signals on M1 to M7 and power on M8 and M9, and the slices
inside it stop at M5. The engine uses every layer up to M9, so no chip
wiring crosses it.

4 Clocks
========

The clock ``clk`` enters on the south edge at x = 358.572 um, on M5. That
point is the root of an H-tree in the south strip, with branches of equal
length to one tap for each column (Tamarack-SGE specification, section
4.3). The clock conditions are listed below.

===============================  ===========================================================
item                             condition
===============================  ===========================================================
``clk``                          1.4 GHz (0.714 ns) in ``func``, 100 MHz in ``shift``
``apb_pclk``                     100 MHz, asynchronous to ``clk`` in ``func``
``clk`` and ``apb_pclk``         from one tester clock, in phase, while ``scan_en`` is 1
clock uncertainty                20 ps for setup and 8 ps for hold, for jitter and for any
                                 mismatch against the latency below
===============================  ===========================================================

The port budgets of the core interfaces count from the mean clock arrival
at the top's port registers, not from the ``clk`` pin. The chip must
therefore clock its registers on the other side of each core interface at
the same time as those port registers, which means that its clock must
reach the ``clk`` entry point earlier than its own interface registers by
the latency of the top's port registers, at each corner. The latency of
the handed-off ECO database, on the sign-off's extraction (``make
clock-report-top TIMING_STAGE=eco``, r20), is listed below.

======  ===============================  ===============================
corner  port registers, mean latency     port registers, off their mean
======  ===============================  ===============================
SS      502.9 ps                         41.4 ps
TT      413.5 ps                         29.9 ps
FF      367.0 ps                         25.1 ps
======  ===============================  ===============================

The sign-off holds every register on a port path within 5% of the period
(35.7 ps) of that mean at each corner. At SS the top misses it: the port
stages of the selection links, the job distributor and the CDC in the west
strip arrive up to 42.3 ps after the mean on the top of r21's whole run
(41.3 ps on the handed-off ECO top, r21), about 30 ps after the other port
registers. The top's own timing counts
each register's arrival, so the port budgets of section 5 are met all the
same. TT (31.7 ps) and FF (26.6 ps) pass. This is open as
``sge_top:clocks`` (section 11).

The top's Liberty views carry this latency as the clock arcs of every
port. The APB ports count from
the mean arrival at the top's APB registers in the same way, with 4 ns of
the 10 ns period outside.

5 Port budgets
==============

Each budget below is the outside share of the path, as the port's input or
output delay. It counts from the mean clock arrival at the top's port
registers (section 4). Minimum delays are 0, every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 5 fF.

=======================================  ========  ======================  ====================
ports                                    edge      clock                   outside share
=======================================  ========  ======================  ====================
``mem<i>_*``                             south     ``clk``                 321 ps, both ways
``res<i>_*``                             north     ``clk``                 286 ps, both ways
``sel<i>_*``, ``job_*``                  west      ``clk``                 357 ps, both ways
``scan_in[15:1]``, ``scan_out`` (func)   west      ``clk``                 357 ps
``scan_in[0]`` (func)                    west      ``apb_pclk``            357 ps
``apb_*``                                west      ``apb_pclk``            4 ns
every port in ``shift``                  all       ``clk``, ``apb_pclk``   4 ns
=======================================  ========  ======================  ====================

The reverse signal of each interface (a ready, or ``tready`` on the result
streams) has the same share as its data.

The top meets these shares against the register that the sign-off finds
nearest the mean clock arrival. A register on another branch of the tree,
as close to the mean, gives a path less common-path credit. Flat timing of
the handed-off ECO levels takes such a register at each corner
(``u_mem_slice_7.entry_1_q[68]`` at FF), and against it the result ports
keep 0.46 ps of hold at FF (``res3_tdata[51]``) and the port paths at least
4.75 ps of setup at SS (r20). A chip whose own registers share none of the
top's tree should allow the result ports no more hold than that margin.

6 Resets
========

Each clock domain has its own reset, and either may be asserted alone.
Both resets are listed below.

===============  ============  ==========================================================
reset            domain        condition
===============  ============  ==========================================================
``rst_n``        ``clk``       active low, asserted asynchronously, released through the
                               core reset synchronizer
``apb_presetn``  ``apb_pclk``  active low, asserted asynchronously, released through the
                               APB reset synchronizer
===============  ============  ==========================================================

A reset must stay asserted for at least 4 cycles of both clocks, with both
clocks running. While the core is in reset, every ready and valid output of
the core streams and links, ``job_ready``, ``job_busy`` and ``job_done``
are 0, and they fall within two ``clk`` cycles of ``rst_n`` falling. After
``rst_n`` rises, the core ports accept transfers again within 16 ``clk``
cycles, the first at the 6th ``clk`` edge after the rise at the earliest.
An APB access to a core-side register during a core reset ends at once
with ``apb_pslverr``. While the APB domain is in reset, ``apb_pready`` is
0. In test, ``test_mode`` at 1 bypasses both synchronizers.

7 Power
=======

The top's supply pins ``VDD`` and ``VSS`` are its M9 straps. The engine
expects them to be fed from bumps on a 50 um grid, ``VDD`` and ``VSS``
alternating, each bump a 16 um pad over the M9 straps of its net and in
contact with them along its whole side. The static IR drop limit of 3% per
rail is taken from those pads, at the typical corner and with each SRAM
taken as 3 mW. It is shared out between the levels, because their drops
add.

=====  =====  ======
level  share  drop
=====  =====  ======
slice  1.0%   7 mV
top    2.0%   14 mV
=====  =====  ======

Any drop between the chip's supply and the feed points is outside that
limit and is the chip's own.

The drop of the handed-off ECO databases of r20 is listed below. The
top's share is not met. The sign-off's figure is higher than the top's own
analysis, because its solver gives each slice's current to the slice's pins
at their points nearest its centre, where the top's own analysis (``make
drop-top``) draws it where the slice's own run draws it.

=========  =======================================  ========  ========  =====================================
level      analysis                                 VDD       VSS       run
=========  =======================================  ========  ========  =====================================
ECO slice  sign-off, its own workload               0.84%     0.82%     r20, the ECO slice's whole run
ECO top    own analysis, each ECO slice's current   5.38%     4.93%     r20, ``make drop-top`` with the ECO
           at its pins                                                  top's sign-off power
ECO top    sign-off, each ECO slice at its own      11.18%    9.60%     r20, ``--only power,ir`` after the
           run's power                                                  ECO slice's whole run
=========  =======================================  ========  ========  =====================================

The top's own analysis reads its worst drop at a slice pin; at a cell of
the top it reads 4.91% on VDD and 4.81% on VSS.

At 1.2 W over 0.249 mm2 the M8 and M9 mesh between the bumps carries most
of the top's drop. The top's own analysis reaches its 2.0% at the slice
pins only with bumps on a 25 um grid and M8 and M9 straps about 4.4 um wide
(r17, run k), and a chip that keeps the 50 um grid must allow for the
figures above until the top's grid is redrawn.

8 Test
======

The top has 16 scan chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at 100 MHz with ``scan_en`` and ``test_mode`` at 1. Each slice has
twelve chains of at most 1,200 flops (1,139 to 1,150 in r20). Top chain
``j`` passes through chains ``6 (j mod 2)`` to ``6 (j mod 2) + 5`` of slice
``j div 2``, between two halves of its share of the top's own flops, so all
96 slice chains are stitched. The APB-domain flops head chain 0 behind a
lockup latch (``DLLx1_ASAP7_75t_L``), so ``scan_in[0]`` is timed against
``apb_pclk``. From the latch the chain passes on to core flops, and that hop
is timed with ``clk`` and ``apb_pclk`` in phase (section 4).

The kit's scan flops have an inverted output only, so a chain may invert its
data. The scan shift check (``make scan-shift-top``) reports each chain's
length and whether it inverts. Every core register is a scan flop with a
synchronous reset. The reset synchronizers are outside the chains. The
signed-off modes are ``func`` and ``shift``, so capture with ``test_mode``
at 1 is not timed as a mode of its own.

9 Kit update ECO
================

The late kit update is applied as an ECO on the frozen databases of both
levels, with macro placement, pins and outline kept. The changes are listed
below.

=====================================  =====================================================
change                                 effect
=====================================  =====================================================
banned cells                           every AOI and OAI cell with five or more inputs, the
                                       SLVT scan flops and the SLVT clock gates
capacitance                            10% more per unit length on M1 to M7, in the
                                       extraction rules and the layer RC alike
replacement                            each AOI221 becomes an AOI211 and an AND2: the gate
                                       keeps the banned cell's name and place, and the
                                       input pair with more setup slack moves into the AND2,
                                       which drives the gate's B pin
changed instances                      at most 8% of any slice's instances
=====================================  =====================================================

The flow never uses SLVT flops or clock gates, so the SLVT bans touch no
instance. Each level's ECO has a sign-off configuration of its own with the
same limits (``signoff/sge_slice_eco.toml`` and
``signoff/sge_top_eco.toml``).

At the slice of r20, 44 banned instances were replaced and 1.39% of the
instances changed, with macro placement, pins, pin order and outline kept.
The top holds no banned instance. Its ECO repairs the top at the new
capacitance and kept the eight slices, pins, pin order and outline. On the
top of r20 it changed 4.34% of the top's instances and meets setup and
hold at sign-off (+4.7 ps at SS, +5.3 ps at FF). The ECO slice's whole
sign-off run passed.
The pins and outline are those of the frozen blocks, so the chip's
floorplan does not change.

10 Protocol at the boundary
===========================

The points below are those that most often matter to the logic around the
engine. Each is defined in the Tamarack-SGE interface, in the section given.

* A job's lines and positions may be offered from the cycle after the job
  was accepted on the job interface. The memory stream and the selection
  link of a slice accept nothing until the job has passed to the slice, so
  the job must not be held back until they are taken. The job register
  holds one job, and a job for a busy slice holds back every job behind it
  (section 2.5).
* The memory stream must carry exactly the job's lines. ``mem<i>_tlast`` is
  checked and not used (section 4.2).
* Positions must ascend within a job. A position out of order or out of
  range gives no value and sets an error flag (section 4.1).
* During a BSS job, ``sel<i>_ready`` is 0 in the cycle after each accepted
  beat, and a cycle longer while the slice works off a queue, including the
  single beat left by a bank conflict (section 2.3).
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
* A core-side register access takes at most 12 ``apb_pclk`` cycles, its
  setup cycle and the cycle with ``apb_pready`` included (section 5).

11 Open items
=============

The engine is handed over with the open items below. Each stands in
``signoff/pending`` under the key given, with its figure and cause.

=============================================  ===========================================================
key in ``signoff/pending``                     item
=============================================  ===========================================================
``sge_top:clocks``                             the west strip's port registers up to 42.3 ps from the
                                               port registers' mean clock arrival at SS, against
                                               35.7 ps (section 4)
``sge_top_eco:clocks``                         the same at the ECO top, 41.3 ps at SS against 35.7 ps
``sge_top:drc``, ``sge_top_eco:drc``           markers inside the register files' own abstracts
``sge_top:ir``, ``sge_top_eco:ir``,            the top's drop with the slices' current, 5.38% on VDD
``sge_top_drop``                               against 2.0% in the top's own analysis, about 11% at
                                               sign-off, whose solver gives a slice's current to its
                                               pins at their points nearest its centre (section 7)
``sge_top_eco:record``,                        no whole sign-off run of the ECO top has been made
``sge_top_eco:levels``
``sge_top_placed_utilization``,                memory strips up to 94.9% (97.0% at the ECO top) against
``sge_top_eco_placed_utilization``             the 80% ceiling after the input delay cells and hold
                                               repair
``sge_top_flow_slack``                         the flow's own extraction of the top, 0.10 ps short of
                                               setup at one port stage flop, which the sign-off passes
=============================================  ===========================================================

The slice is signed off. The top's whole sign-off run passes every check
but three: the drop, whose top share is not met (section 7), the port
registers' clock spread at SS (section 4), and DRC's markers inside the
register files' abstracts. The ECO slice is signed off. The ECO top meets
setup and hold at sign-off and, in its checks run in parts, misses the same
three.
