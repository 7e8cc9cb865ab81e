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
visible behaviour are defined in the Tamarack-SGE interface document, which
this specification does not repeat.

The design has two levels. Their names are those of the locked sign-off
limits, and the cell counts below are plan estimates of each level's own
cells.

=====  =============  ======================  ===================  ============
level  module         placed                  own cells, estimate  cell ceiling
=====  =============  ======================  ===================  ============
slice  ``sge_slice``  8 copies of one block   38,000               76,000
top    ``sge_top``    once                    32,000               64,000
=====  =============  ======================  ===================  ============

The sizing parameter is ``LANES``, the number of gather lanes in a slice,
planned at 8 and set in ``sge_pkg``. After the first synthesis it may be set
from 4 to 10 to bring the slice nearest 38,000 cells, but only among the
values that keep 0.6 values per cycle per lane, line rate at 10% of 12-bit
values and the 15-cycle latency. Models of the grant rule give 0.66 per lane
at 8 lanes, 0.60 at 9 and 0.54 at 10. Below 8 lanes, FOR beats of eight
positions accepted in consecutive cycles need more grant cycles than they
leave, and their latency grows with no bank conflict. Only 8 and 9 therefore
qualify, and 8 is expected to stay. If the slice
then differs from 38,000 cells, the planned size is corrected in this
document and no logic is added or removed to reach it.

2 Slice
=======

2.1 Units
---------

The slice contains the units below, one module per file, in data-flow
order. The cell counts are estimates at 8 lanes.

==================  ======================  ==========================================================  ==========
unit                module                  function                                                    cells
==================  ======================  ==========================================================  ==========
ingest              ``sge_ingest``          memory stream input register, line count, bank writes,      3,500
                                            header capture into the 16-entry header table
banks               ``sge_sram_128x64``     wrapper of ``fakeregfile_128x64`` (1R1W, 128 x 64 bits)     8 macros
mapper              ``sge_mapper``          positions to line, bank, bit offset, width and base         8,000
gather queue        ``sge_gather_queue``    FIFO of mapped gathers, eight in, up to ``LANES`` out        2,000
scheduler           ``sge_scheduler``       grants of the scheduling window, bank read addresses        1,500
read crossbar       ``sge_read_xbar``       registered bank outputs to each lane's two words            5,000
lanes               ``sge_lane``            funnel shift, width mask, base add, BSS byte assembly       7,000
packer              ``sge_packer``          value order, 16 values per beat, result output register     7,000
control             ``sge_slice_ctrl``      job register, line window, counters, error flags            1,500
==================  ======================  ==========================================================  ==========

The estimates sum to 35,500 cells, below the planned 38,000. The kit's simulation model of the
register file is single-ported and does not match its 1R1W LEF and Liberty,
so the bank wrapper carries its own behavioural model.

2.2 Data flow
-------------

A line accepted on the memory stream is registered by ingest and written in
the next cycle to all eight banks at address ``line mod 128``. Bank ``b``
holds word ``b`` (bits ``64b + 63`` to ``64b``) of every line. Ingest also
follows the block layout of a FOR column and copies each block header into
the header table.

A selection beat is registered on entry and passed to the mapper, which
turns each present position into one or more gathers. A gather names up to
two reads, each a bank, a line and a bit or byte offset, and carries the
value's width, base, format flags and acceptance stamp. Gathers wait in the
gather queue and move into the scheduling window, the oldest ``LANES``
gathers. The scheduler grants a prefix of the window, one gather per lane,
and drives the banks' read addresses. The banks' outputs are registered, and
the read crossbar gives each granted lane its two words in the lane input
register. The lane shifts, masks and adds the base, or places a byte of a
BSS value, and hands finished values to the packer, which builds result
beats in selection order.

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

2.4 Scheduler rule
------------------

The scheduling window is the oldest ``LANES`` waiting gathers. In each cycle
the scheduler grants the longest prefix of the window in which no bank is
read at two different lines and no lane receives two gathers. Two reads of
one bank at one line share the read. The prefix also ends at the first
gather whose line, or next line for a straddling field, cannot be read yet
(section 2.6). FOR gather ``i`` of the prefix goes to lane ``i``, and a BSS
part goes to the lane given in section 2.5.

The decision runs from flops to the registered grant in one cycle, and the
window advances by the grant count in the same cycle. A second cycle would
halve issue on clustered selections. To fit the cycle, each gather's reads
are held as one-hot bank masks, and the line-equality flags between every
pair of window reads are computed in flops as a gather enters the window.
The rule is then evaluated pairwise over those flags. A span test over word
addresses is stricter than this rule, costs about 0.07 values per lane and
delays conflict-free positions past the latency bound, so it is not used.

2.5 Byte stream split gathers
-----------------------------

A BSS value is issued as two half-gathers. The first reads its bytes of
streams 0 and 1, the second its bytes of streams 2 and 3, and each byte takes
its word from any bank. A group is the present positions of one selection
beat. The mapper queues the first halves of the whole group, in value order,
ahead of its second halves, so the reads of one stream share words.

A half-gather whose two bytes lie in one bank at two different lines could
never be granted. When any half-gather of a group would do so, the whole
group is split into four byte gathers per value and queued stream by stream
(stream 0 of every value, then stream 1, and so on). For ``N`` of 57 or more
this happens to every value when ``N`` is a multiple of 64, and to some or all
values whenever ``N mod 64`` is below 8 or above 56. Splitting whole groups
keeps every value's final part (its second half, or its stream 3 byte) in
value order, so values leave the lanes in selection order. A split group
of eight values takes four grant cycles, although its conflicting bytes may
never share the window. Every value of a split group therefore counts as
meeting a bank conflict (Tamarack-SGE interface, section 4.4), and the
latency bound does not apply to it.

Every part of a value goes to the lane of the value's place in its group,
counted from 0 over the beat's positions that give a value. ``LANES`` is at
least 8 (section 1), so every place has a lane of its own. The lane holds
the bytes of earlier parts and delivers the FP32 value with the final part.
With the no-two-gathers-per-lane rule, a grant never holds the final parts
of two groups, so within one cycle lane order is value order.

2.6 Buffer window and headers
-----------------------------

Lines are written at the tail of a circular window of 128 lines and retired
from its head. A gather may read a line from the cycle after the line's
write ends, and never in the cycle in which the same address is written. The
head advances past a line once no waiting gather and no future position of
the job can refer to it. Positions ascend, so the head is the lowest line
referred to by the oldest waiting gather or by the mapper's next position.
A position that waits for its header can only refer to lines that have not
arrived, so it holds no line. Ingest holds ``mem_tready`` low while 128
lines are held. A BSS job of at most 2,048 values takes at most 128 lines and
fits the window whole.

Each gather carries its block's base and width from the mapper to the lane,
so nothing reads the header table after mapping. A header entry is
therefore freed once the mapper has passed every position of its block,
that is when the mapper's next position lies in a later block or the job's
last position has been mapped. Ingest holds ``mem_tready`` low while all 16 entries are held,
because short blocks (one line each at ``BLOCK`` 128 and width 3) can bring a
header with every line.

The mapper passes the leading positions of a beat whose headers are present
and holds only the rest. A beat whose positions span more than 16 blocks, or
more than the line window, then drains its leading positions, which frees
their headers and lines, and cannot deadlock.

2.7 Pipeline and latency
------------------------

A position meeting no bank conflict reaches its result beat within 15
cycles, counted at the top's ports as the Tamarack-SGE interface, section 4.4,
defines. The slice has 12 of these cycles. Counting from acceptance on the
slice's ``sel`` port in cycle 0, a value passes the stages below.

=====  ==================================================  =========================
cycle  stage                                               unit
=====  ==================================================  =========================
1      selection input register                            mapper
2      header lookup                                       mapper
3      address multiply and add, gather build              mapper
4      scheduling window (queue bypassed when empty)       gather queue
5      grant register                                      scheduler
6      SRAM read                                           banks
7      bank output register                                read crossbar
8      lane input register                                 lanes
9      funnel shift and mask                               lanes
10     base add or byte assembly                           lanes
11     result output register                              packer
12     spare                                               packer
=====  ==================================================  =========================

The top adds two selection link stages ahead of the slice and one result
register stage after it, which gives 2 + 12 + 1 = 15 cycles. The spare cycle
serves a beat whose gathers need two grant cycles with no bank conflict. That
is the case for FOR beats at ``LANES`` 4 to 7 and for BSS beats of eight values
(sixteen half-gathers) at ``LANES`` 8. Below 8 lanes a BSS beat needs three or
more grant cycles, which is one more reason to keep 8.

2.8 Packer and back-pressure
----------------------------

The packer takes values in grant order, cycle by cycle and lane by lane,
which is selection order, and packs them from value 0 upwards. It closes a
beat when it holds 16 values, at the end of the job, or when its oldest value
would otherwise be presented later than cycle 12 after that value's
acceptance. Every gather carries a 6-bit stamp, the slice's cycle count
modulo 64 when its beat was accepted, and the packer takes the age as the
difference modulo 64. A value that bank conflicts have delayed by 64 cycles
or more can look young. Its beat then waits at most until the age comes
round to the deadline again, and only values outside the latency bound are
affected.

The packer raises ``grant_hold`` to the scheduler while its free space is
less than the values that may already be granted and not yet delivered. That
is ``LANES`` values for each cycle from the grant register to the packer's
input (cycles 5 to 10) plus one for the cycle in which ``grant_hold`` takes
effect, 56 values at 8 lanes. While ``grant_hold`` is high nothing is
granted, the queue fills, the mapper stops and ``sel_ready`` falls. No value
is lost or reordered, and the latency bound does not hold for values delayed
so.

2.9 Throughput
--------------

Models of the grant rule give about 0.66 values per cycle per lane on random
selections, and the slice must sustain at least 0.6. At 8
lanes that is 5.3 values per cycle granted. This is a grant capacity, so the
workload run of the testbench measures it with the lines already resident.
It loads each job's 128 lines, then offers positions of a 12-bit FOR column
(``BLOCK`` 1024) with independent 10% selection at full rate, and prints
``FIGURE gather_rate X``, the lowest slice's values per cycle per lane over
each job's steady state. Both levels hold it to the goal
``bench_gather_rate`` of at least 0.6.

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

=========================  ====================  ===========================================================
unit                       module                function
=========================  ====================  ===========================================================
APB register file          ``sge_apb_regs``      control, status, per-slice counters and error flags
clock-domain crossing      ``sge_cdc``           handshake crossings between APB and core, from ``sge_sync``
job distributor            ``sge_job_dist``      job register, dispatch to the slices, completion
stream register slices     ``sge_axis_slice``    two-entry skid buffer on each of the 16 wide streams
selection link pipeline    ``sge_link_pipe``     two register stages per link, BSS throttle
reset synchronizers        ``sge_reset_sync``    one for each clock domain
clock gates                ``sge_clock_gate``    wrapper of the kit's ICG cell
=========================  ====================  ===========================================================

A memory stream carries 514 data and control bits and a result stream 578.
Two entries on all sixteen streams take about 17,400 flops. Each entry is
behind its own clock gate and only its valid and control flops are reset,
so a data bit needs one select cell and the top comes to about 32,000 cells
(estimate). Ungated entries would need about 45,000.

3.2 Selection link throttle
---------------------------

A BSS beat of eight values is sixteen half-gathers and needs two grant
cycles at 8 lanes. Beats accepted in consecutive cycles would each wait one
cycle longer than the one before, and the second would already miss 15
cycles with no bank conflict. While slice ``<i>`` runs a BSS job, its link
pipeline therefore holds ``sel<i>_ready`` low for one cycle after each
accepted beat. The job distributor gives each link the format of its slice's
current job. FOR jobs are not throttled.

4 Clocks, modes and resets
==========================

4.1 Clocks and modes
--------------------

The design has two clocks and two modes. The periods are listed below.

=============  =============  ================================  ==========
clock          port           ``func``                          ``shift``
=============  =============  ================================  ==========
``clk``        ``clk``        0.714 ns                          10 ns
``apb_pclk``   ``apb_pclk``   10 ns, asynchronous to ``clk``    10 ns
=============  =============  ================================  ==========

In ``shift``, ``scan_en`` and ``test_mode`` are 1 by case analysis, and in
``func`` both are 0. Uncertainty is 20 ps for setup and 8 ps for hold in both
modes. Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with
5% on-chip variation. The slice has ``clk`` alone, in both modes.

Every crossing between the clocks is a handshake in ``sge_cdc`` built from
``sge_sync``. Each crossing path is bounded by a maximum delay with its hold
check removed, and no clock group is declared.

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

The core reset reaches the slices through a pipelined reset tree whose last
stage for slice ``<i>`` sits beside it, so the slice's ``rst_n`` is a
synchronous input. The tree lags the asynchronous assertion at ``rst_n`` by
its depth. To avoid a transfer in those cycles, every core ready and valid
output of the top, ``job_busy`` and ``job_done`` are gated by the core reset
synchronizer's output, which falls at once with ``rst_n``. After release the
registers behind those outputs stay cleared until the tree releases them, so
no port accepts or presents a transfer while the logic behind it is in reset.
The synchronizer and the tree together must release the ports within the 16
cycles that the Tamarack-SGE interface allows.

``STATUS.CORE_READY`` is the core's out-of-reset state, synchronized into the
APB domain. While it is 0 the APB side ends a core-side access at once with
``pslverr``, so a core reset in mid-access never leaves the APB waiting.
Each side of a crossing is cleared by its own reset.

4.3 Clock tree
--------------

The top's clock tree follows the data flow. Its root is in the west strip,
and a trunk runs east along the slice row on M6 and M7 with its buffers in
the channels. Branches feed each slice's clock pin and the register slices
under and over it. The tree builder would otherwise treat a hardened slice
as a macro sink, and the slice's flops would then arrive about 85 ps after
the top's. Hold at FF from a register slice to a slice input register would
need about five buffers on each of some 690 interface bits per slice.

Each slice's clock pin is therefore driven early by the slice's own
insertion delay, taken from its timing view at each corner, so the slice's
interface registers and the top's register slices share one arrival. The
residual skew between them is budgeted at 10 ps either way in the slice's
minimum delays (section 5.1). A project script measures skew and insertion
delay at the slice boundary, and the flat timing run checks hold from the
top into every slice at FF.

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
signals come from the last register stage in the channel west of the slice
and run along its west edge, so they get 300 ps and the slice keeps 394 ps.
The minimum delays stand for the residual skew of section 4.3. The top's
registers may clock up to 10 ps before (inputs) or after (outputs) the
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
selection links, clock, reset and test ports on the west edge. Its regions,
from west to east, are listed below.

=====================  =================================  ===================================================
region                 size                               contents
=====================  =================================  ===================================================
west strip             25 um wide                         APB, job distributor, first link stages, clock and
                                                          reset roots, their pins
slice row              8 slices of 66 x 190 um            one slice per column
channels               6 um (12 um at most)               trunk buffers, link repeaters, last link, job and
                                                          reset stages of the slice to the east
south strip            12 um high                         memory register slices, each under its slice
north strip            13 um high                         result register slices, each over its slice
east column            54 um wide                         keep-out at the north end, filler and decap below
=====================  =================================  ===================================================

The sizes follow from the contents.

* A bank is 8.36 x 33.6 um, so eight take 2,247 um2. At an estimated
  0.145 um2 per cell (about one cell in five a scan flop of 0.36 um2), 38,000
  cells take about 5,500 um2. At 62% utilization, cells and macros over the
  core, the slice needs about 12,500 um2, and 66 x 190 um gives 12,540 um2.
* The die is 25 + 8 x 66 + 7 x 6 + 54 = 649 um wide and 12 + 190 + 13 = 215 um
  high, a ratio of 3.02. The slice's 66 x 190 um is the shape of that area
  that gives 3:1 with the strips and columns.
* Under each slice column of 72 um, a memory register slice holds 1,028 scan
  flops and 514 select cells, about 440 um2 (estimate), which fills the
  864 um2 of a 12 um strip to about 51%, and to about 62% with clock gates and
  buffers. A result register slice holds 1,156 flops and 578 select cells, so
  the north strip is 13 um.
* The keep-out is a square one quarter of the die's height on a side,
  215 / 4 = 53.75 um, so the east column is 54 um wide. It costs about 8% of
  the die, of which the keep-out itself is 2%. In return no wide stream
  detours around it.

No cell and no wire from M1 to M7 enters the keep-out, and only the M8 and M9
power mesh crosses it. The top routes on M1 to M7 over the channels and
strips, and on M6 and M7 over the slices, which are capped at M5. Selection
links cross the slices on M6 with repeaters in the channels.

6.2 Slice
---------

Inside a slice the eight banks stand in two columns of four against the west
and east edges, with 1 um gaps and halos. A bank's pins lie on its west edge
on M4, so the west column is mirrored and every bank's pins face the centre.
A column of four is about 139 um high with its halos, which leaves about
25 um at each end. Ingest sits at the south end under the memory stream pins and the packer at the
north end under the result pins. Mapper, queue and scheduler sit in the
south-west next to the selection pins, and the lanes and the read crossbar
fill the centre band between the bank columns, which gives the crossbar its
shortest wires.

The slice's pins are placed as follows.

=====  ================================================================  =====  =========
edge   pins                                                              count  layers
=====  ================================================================  =====  =========
south  ``mem_*``                                                         515    M5 and M3
north  ``res_*``                                                         579    M5 and M3
west   ``clk``, ``rst_n``, ``scan_*``, ``job_*``, ``sel_*``, ``stat_*``  189    M4
=====  ================================================================  =====  =========

On the north edge 579 pins over 66 um need a pitch of 0.114 um, a little over
two M5 tracks, so the pins alternate between M5 and M3.

7 Power
=======

The slice's grid has M1 rails and M4 and M5 straps, with its supply pins on
M5. The M5 straps run over the bank columns and reach the banks' own M4
supply pins. The top has an M8 and M9 mesh fed from bumps on a regular grid,
which the IR analysis takes as its sources, and M6 and M7 stacks down to the
slices' M5 pins and to the top's own rows.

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
routing            slice on M1 to M5, top on M1 to M7
views              GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode
=================  ============================================================

Each slice has eight scan chains of at most 1,200 flops, and the top
exposes 16 chains. Project scripts time the flat design across the hierarchy and measure
utilization, the Vt mix, skew and insertion delay, the keep-out, pin sides,
macro orientation, routing layers and scan chains.

8.2 Kit update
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

9 Measured sizes
================

The cell counts of the first synthesis, by unit at both levels, and the
``LANES`` value chosen from them are kept in the run records of that synthesis
and in the runs table. Where they differ from the estimates of sections 1,
2.1 and 3.1, this document is corrected to them.
