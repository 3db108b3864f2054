=====================================
Caliper-IMG imaging engine: datasheet
=====================================

1. Function
===========

Caliper-IMG forms E-field images for one 50 kHz channel of a low-frequency
array. Every time sample carries 256 complex antenna voltages. The engine adds
each voltage into one of four w-layer grids of 32 x 32 cells, transforms every
layer with a two-dimensional 32-point FFT, multiplies the three outer layers
by their phase screens, sums the four layers, and adds the squared magnitude
of the sum into a 32 x 32 image integrator. After a programmed number of good
samples the image leaves on the output stream.

The block is one flat level, ``caliper_img``, on ASAP7 with a 1.0 GHz core
clock. The number of butterfly lanes is the parameter ``LANES`` (2 or 3).
The interface, with its ports, registers and every case in which requests
meet on one resource, is given in the interface description. This datasheet
gives the arithmetic, the schedule, the memories, the clocks and resets, the
floorplan and the power plan.

2. Data formats
===============

The formats below are used throughout. Complex values hold the real part in
the low half and the imaginary part in the high half. All signed values are
two's complement.

=================  =====  =========================================================
item               bits   layout
=================  =====  =========================================================
antenna voltage    8      [3:0] real, [7:4] imaginary, each -8 to +7
grid cell          32     [15:0] real, [31:16] imaginary, signed 16-bit
screen value       32     as a grid cell, fixed point with 14 fraction bits (16384 = 1.0)
layer sum          32     as a grid cell
image pixel        32     unsigned
table entry        32     [4:0] u, [9:5] v, [11:10] layer, [12] enable, [31:13] kept, not used
=================  =====  =========================================================

Antenna ``a`` of a sample is carried by beat ``a / 4`` of the input stream,
in byte ``a % 4`` of ``s_axis_tdata``.

3. Arithmetic
=============

3.1 Operators
-------------

Two operators are used by every stage. ``rnd(x, s)`` divides the integer
``x`` by 2^s and rounds to the nearest integer, with ties to the even one.
``sat16(x)`` limits ``x`` to -32768 to 32767, and ``satu32(x)`` limits it to
0 to 4294967295. Complex operators act on the real and imaginary parts
separately. A complex product ``p = x * w`` is exact:
``p.re = x.re * w.re - x.im * w.im`` and ``p.im = x.re * w.im + x.im * w.re``.

3.2 Gridding
------------

For each antenna whose table entry has ``enable`` set, the voltage is
shifted left by 8 bits and added into the cell (u, v) of grid ``layer``::

    cell.re = sat16(cell.re + (volt.re << 8))
    cell.im = sat16(cell.im + (volt.im << 8))

Antennas with ``enable`` clear leave the grids unchanged. The shift is derived
from the dynamic range. The ten halvings of the two transforms divide by
1,024, so a single full-scale antenna (7 + 7j, shifted to 1,792 + 1,792j)
leaves 1.75 per pixel before rounding, which is still visible. A cell holds at
most 32,767 / 1,792 = 18 coherent antennas of +7, or 16 of -8, before it
saturates.

3.3 Row and column transforms
-----------------------------

Each transform is a 32-point radix-2 FFT with the twiddles
``W^k = exp(-2 pi i k / 32)``, in five stages, done in place in the register
file. The input is in natural order and the output in bit-reversed order:
after the transform, register entry ``r`` holds frequency ``bitrev5(r)``.

Stage ``s`` (0 to 4) has the span ``h = 16 >> s``. It applies one butterfly
to every pair of entries ``(i, i + h)`` whose bit ``h`` of ``i`` is clear.
The twiddle index of that butterfly is ``k = bitrev_s(i / (2h)) * h``, where
``bitrev_s`` reverses the low ``s`` bits (``k = 0`` in stage 0). The twiddle
ROM holds ``W^k`` for ``k`` = 0 to 15 as screen values::

    tw.re = round(16384 * cos(2 pi k / 32))
    tw.im = round(-16384 * sin(2 pi k / 32))

A butterfly with entries ``a`` (port A) and ``b`` (port B) computes, with
``pa = a * 16384`` and ``pb = b * tw``::

    a' = sat16(rnd(pa + pb, 15))
    b' = sat16(rnd(pa - pb, 15))

The result is halved at every stage, so a transform divides by 32 and the two
passes by 1,024.

3.4 Row pass, column pass and image
-----------------------------------

The row pass transforms every row ``v`` of every layer over ``u`` and writes
the result back in register order: grid word ``{v, w}`` cell ``j`` receives
entry ``4w + j``, which holds row frequency ``bitrev5(4w + j)``.

The column pass produces image column ``l`` (0 to 31, the frequency
conjugate to ``u``) from grid column ``c = bitrev5(l)``. It loads the 32 cells
``(c, v)`` with ``v`` as the register entry, transforms over ``v``, and
stores frequency ``m`` (0 to 31, conjugate to ``v``) from entry
``bitrev5(m)``. Each stored value ``x`` is multiplied by its layer's screen
value ``sc(l, m)``::

    y = sat16(rnd(x * sc, 14))

Layer 0 is the reference layer. Its screen is fixed at 1.0, so ``y = x``
exactly. The four layers are then combined pixel by pixel::

    layer 0:  sum = y0
    layer 1:  sum = sat16(sum + y1)
    layer 2:  sum = sat16(sum + y2)
    layer 3:  t   = sat16(sum + y3)
              pw  = t.re^2 + t.im^2                   (at most 2^31)
              img = pw                  first sample of an integration
              img = satu32(img + pw)    other samples

The first sample of an integration overwrites the image. After the last
sample the image ``img(l, m)`` is sent on the output stream instead of being
written back. An integration of one sample sends ``pw``.

The reference model computes every value above bit for bit. The bench
compares every output beat with it.

4. Memories
===========

All ten macros are single-ported, read and write whole words, have no write
mask, and are clocked by ``clk``. Read data is valid only in the cycle after
the read, and a write returns the old word.

==============================  ================  =========================  ===================
instance                        macro             contents                   word address
==============================  ================  =========================  ===================
``u_grid0`` to ``u_grid3``      fakeram_256x128   layer grids                ``{v[4:0], u[4:2]}``
``u_screen1`` to ``u_screen3``  fakeram_256x128   screens of layers 1 to 3   ``{l[4:0], m[4:2]}``
``u_sum``                       fakeram_256x128   layer sum                  ``{l[4:0], m[4:2]}``
``u_image``                     fakeram_256x128   image integrator           ``{l[4:0], m[4:2]}``
``u_table``                     fakeram7_256x32   antenna table              antenna number
==============================  ================  =========================  ===================

In the 128-bit macros, word bits ``[32j+31:32j]`` hold the entry with
``u[1:0] = j`` or ``m[1:0] = j``. The grids are the only memories that are
cleared by the engine. The table and the screens are written only through
AXI4-Lite, and ``u_sum`` and ``u_image`` are always written before they are
read within a sample or an integration.

5. Units
========

Each unit is one module in its own file.

=================  ===============================================================
unit               function
=================  ===============================================================
``axis_in``        beat register, antenna split, beat count against TLAST, discard
``gridder``        table look-up, grid read-modify-write, word forwarding
``sequencer``      phase control, clears, transform schedule, twiddle ROM, counters
``regfile``        32 x 32-bit flip-flop array, 2 read and 2 write ports a lane
``fft_lane``       two complex multipliers, add and subtract, round, saturate
``image_acc``      layer sum, squared magnitude, image integration, output beats
``axis_out``       16-beat output buffer with registered outputs
``axil_regs``      AXI4-Lite slave and registers, in ``lite_clk``
``cfg_port``       table and screen accesses from ``lite_clk`` into ``clk``
``clock_gate``     ICG cell wrapper
``sram_256x128``   fakeram_256x128 wrapper
``sram_256x32``    fakeram7_256x32 wrapper
=================  ===============================================================

6. Schedule
===========

6.1 Phases
----------

The sequencer runs one phase at a time. After ``rst_n`` it clears the four
grids by writing zeros to all 256 words of every grid at once (256 cycles).
It then repeats, for every sample, gridding, the row pass and the column
pass. A dropped sample sends the sequencer back to the clear.

======  =================================================================
phase   work
======  =================================================================
clear   zero words 0 to 255 of the four grids, one word a cycle
grid    one antenna every two cycles, until antenna 255 of a good sample has been written
rows    for v = 0 to 31, for layer = 0 to 3: one row transform
cols    for layer = 0 to 3, for l = 0 to 31: one column transform
======  =================================================================

A drop is counted in the cycle in which ``axis_in`` finds it. A malformed
sample can also be found while the engine transforms the previous one, since
the beat register may take the first beat of the next sample then (TLAST on
beat 0, for example). The sequencer then keeps the drop pending and clears
the grids once before its next grid phase. After antenna 255 of a good
sample the gridder takes no more antennas until the grid phase ends, because
the beat register may already hold the next sample's first beat.

6.2 Gridder pipeline
--------------------

An antenna is accepted in the cycle in which the gridder takes it from the
beat register in ``axis_in``, and the table read is issued in that cycle
(cycle ``t``). The grid read is issued in ``t + 2``, the sum is formed in
``t + 3``, and the grid write is issued in ``t + 5``. Antennas are accepted
no more often than every second cycle, so grid reads fall on one parity of
cycle and grid writes on the other, and the single port never sees both.

Antenna ``n + 1`` reads its word in ``t + 4``, before antenna ``n`` writes in
``t + 5``. When both have the same layer and word address
``{v, u[4:2]}``, the whole 128-bit result of antenna ``n`` replaces the read
data of antenna ``n + 1``. Antenna ``n + 2`` reads after that write and needs
no forwarding. Forwarding compares word addresses, not cells, because a write
replaces all four cells of a word. Every accepted antenna reaches its grid
write 5 cycles after acceptance, within the limit of six.

6.3 Transform pipeline
----------------------

A lane reads two register entries in the issue cycle ``t`` through its two
32-to-1 read multiplexers, multiplies both by a coefficient, adds and
subtracts, rounds and saturates, and holds the results in its output
registers in ``t + 5``. The register file takes them at the end of
``t + 5``, so an entry written by an operation issued in ``t`` can be read by
an operation issued in ``t + 6`` or later (depth ``D = 6``).

================  =========================================================
cycle             lane stage
================  =========================================================
t                 read multiplexers, operand registers
t + 1             partial products
t + 2             complex products
t + 3             sum and difference
t + 4             rounding and saturation into the output registers
t + 5             write into the register file, or store data to its consumer
================  =========================================================

Port A is multiplied by 1.0 (16384) in a butterfly and port B by the
twiddle. In a store, both ports multiply by the screen value, or by 1.0 for
rows and for layer 0, and the result is ``sat16(rnd(p, 14))``.

A load writes the register file through the lanes' write ports: load data
enters a lane's output registers directly and is written one cycle later.

6.4 Butterfly order
-------------------

A stage of 16 butterflies takes 8 issue cycles at two lanes. The order of the
butterflies in each stage is chosen so that no butterfly reads an entry
earlier than 6 cycles after the butterfly that wrote it was issued, with the
five stages issued back to back in 40 cycles. At three lanes no such order
exists for 6-cycle stages, so each stage takes 7 cycles (35 in all). The
orders are found by a seeded search, checked against the rule and against a
floating-point FFT, and kept as a generated table in the sequencer. The
sequencer asserts the rule on every read.

6.5 Loads and stores
--------------------

Row load: 8 cycles, grid word ``{v, w}`` in cycle ``w``, its four cells into
entries ``4w`` to ``4w + 3``. Row store: entries ``4w`` to ``4w + 3`` are read
in cycle ``w`` and written to grid word ``{v, w}``.

Column load: 32 cycles, one cell a cycle. In cycle ``i`` the grid word
``{bitrev5(i), c[4:2]}`` is read and its cell ``c[1:0]`` goes into entry
``bitrev5(i)``. Column store: 8 words, one every two cycles. Word ``k``
(``m = 4k`` to ``4k + 3``) reads entries ``bitrev5(4k + j)`` in cycle ``2k``.

The store of a transform runs in the same cycles as the load of the next one.
The load writes the entries in the order in which the store reads them, and
never before the store has read an entry. The next transform's butterflies
start when the load's last write has landed.

Layers are innermost in the row pass, so a row store and the next row load
use different grid macros. In the column pass, a column with
``c[1:0] = 3`` is the last of the four that share its grid words. While its
butterflies run, the sequencer writes zeros to those 32 grid words, which
leaves every grid clear at the end of the column pass.

A column store reads ``u_sum`` (layers 1 to 3) or ``u_image`` (layer 3)
and writes it one word every two cycles. In the last sample of an
integration the 16 output beats of a column go into the output buffer. A
column store of that sample starts only when the buffer is empty, so the
buffer never overflows, whatever ``m_axis_tready`` does.

``image_acc`` reads ``u_sum`` in the cycle ``r`` in which a store result
arrives and writes it in ``r + 3``. It reads ``u_image`` in ``r + 3`` and
writes it in ``r + 8``, with the image add and its saturation in cycles of
their own. Reads fall on one parity of cycle and writes on the other. A
``u_image`` word is read while the two stores before it are still pending,
so no word may be stored twice within 8 cycles; the schedule stores every
word once a sample, and ``image_acc`` asserts the rule.

6.6 Cycle budget
----------------

A lane has one output register a port, so a load and a pipeline result can
never land in it in the same cycle. A row store fits around the next row load
(words 0 to 2 before it, words 3 to 7 with it), and a row transform takes its
8-cycle load, 2 cycles until the last loaded entry can be read, 40 issue
cycles and the 6-cycle depth. At two lanes a column store uses both lanes,
so the 32 column loads go into the cycles between store results, and a
column transform takes 85 cycles in place of 80.

The budget below is for two lanes.

=====================  =====  ===========  =======
phase                  count  cycles each  cycles
=====================  =====  ===========  =======
grid                   256    2            512
rows                   128    56           7,168
cols                   128    85           10,880
last store and phases                      42
total                                      18,602
=====================  =====  ===========  =======

The limit is 19,500 cycles a sample. At three lanes the stages take 7 cycles
and the column loads go through lane 2, which stores never use. The table
below gives the measured figures beside the budget. At the ports a sample is
measured as the longest interval between the first beats of two samples
taken on ``s_axis``.

======  ==========  ==========  ===================================================
lanes   budget      measured    measured by
======  ==========  ==========  ===================================================
2       18,602      18,604      workload run of the testbench at the ports
                                (``FIGURE cycles_per_sample``), the sign-off figure
                                ``bench_cycles_per_sample`` of run function-14
3                   16,300      workload run of the testbench at the ports, built
                                with ``LANES`` = 3 (run lanes3-bench)
3                   16,299      a unit test of the sequencer alone, which the
                                repository does not keep and which was not run again
======  ==========  ==========  ===================================================

With the output stalled, the engine waits at each column store of layer 3
of the last sample, and the sample takes longer by the stall.

7. Clocks, resets and modes
===========================

``clk`` is the 1.0 GHz core clock. ``s_axil_aclk`` (clock ``lite_clk``) is
divided from ``clk`` outside the block and rises with every second rising
edge of ``clk``. The two are synchronous and every path between them is
timed; the block has no synchronizer. The core side samples the AXI4-Lite
side only from ``lite_clk`` flip-flops, and the reverse.

Both resets are active low and synchronous to their own clock. Each is
registered once at the port and then distributed. The ready registers of
``axis_in`` and ``axil_regs`` also see the reset input itself, since the
registered reset reaches them one edge later and their ports would
otherwise stay open at the second edge of a reset (interface description,
section 7). ``rst_n`` must be held for at least 4 ``clk`` cycles and
``s_axil_aresetn`` for at least 2 ``lite_clk`` cycles, so that each domain
sees the other's reset. No flip-flop has an
asynchronous reset. Every clock gate of a register is held open while its
domain's reset is asserted, so that the synchronous reset reaches gated
registers. The SRAM gates are the exception: the macros have no reset, and
a gate held open in reset would give them clock edges with the chip enable
low, so each SRAM's gate follows its chip enable alone.

A reset of one domain alone leaves the other domain running:

======================  ==================================================================
reset                   effect
======================  ==================================================================
``rst_n``               core state and the core side of ``cfg_port`` cleared; grids cleared
                        in the 256 cycles after release; table, screens and AXI4-Lite
                        registers kept; outstanding table or screen accesses end with SLVERR
``s_axil_aresetn``      AXI4-Lite state and registers to reset values; the core side of
                        ``cfg_port`` cleared; the engine keeps running, and the
                        integration length in use is kept until the next integration
======================  ==================================================================

The two modes are functional and scan shift.

======  =========  ==========  =========  ===========
mode    clk        lite_clk    scan_en    test_mode
======  =========  ==========  =========  ===========
func    1.0 ns     2.0 ns      0          0
shift   10 ns      10 ns       1          1
======  =========  ==========  =========  ===========

Every clock gate is an ICG cell behind the ``clock_gate`` wrapper, with its
test enable on ``test_mode``, so shift mode holds every gate open. The
gates and their enables are listed below. No enable of a ``clk`` gate
depends on an input port, because a gate's enable is timed against the
gate's own clock pin, which the tree places ahead of the registers' clock
from which the port budgets are measured. The stream ports therefore only
select the next value of a register whose gate opens whenever the port
could load it. Only the AXI4-Lite gates see their ports, through one level
of logic, inside a budget of 1 ns of the 2 ns ``lite_clk`` cycle.

=============================  =====  ==================================================
gate                           gates  enable (``rst`` is the domain's registered reset)
=============================  =====  ==================================================
SRAM (in each wrapper)         10     the macro's chip enable
``axis_in`` beat register      1      ready and not discarding, or an antenna taken,
                                      or ``rst``
``axis_out`` buffer entry      16     a push into that entry, or ``rst``
``axis_out`` head register     1      the buffer holds a word, or ``rst``
``regfile`` entry              32     a write to the entry on any port, or ``rst``
lane stages                    10     the stage ahead of each holds a butterfly (the
                                      output stage also on a load), or ``rst``
``gridder`` word and result    2      stage 3 and stage 4 loads, or ``rst``
``image_acc`` stages           9      that stage's valid (and layer, where it loads
                                      only for some layers), or ``rst``
``cfg_port`` word              1      a merge, or the clear
``sequencer`` length           1      the length copy at an integration's start, or
                                      ``rst``
``axil_regs``                  5      the address, response, length and read data
                                      transfers, or ``lite_rst``
=============================  =====  ==================================================

An SRAM's clock therefore rises only in cycles in which the macro is read
or written, and its read data holds between accesses. The ``axis_in`` beat
register and the ``axis_out`` head register load through a hold
multiplexer when their gate is open and no transfer takes place, and a
formal proof compares both units with their form in release 1.2 cycle by
cycle (``make gate-proofs``).

Both clock trees are built after placement, with clusters of 16 sinks
within 40 um. The SRAMs and their gates are taken off the net while the
tree is built, since the tree builder balances a gate as a sink of its own
and an SRAM gate with no load during building moved the whole register
tree (``runs/sram_clock_gates.rst``). Each gate is then placed beside its
macro's clock pin, sized to ICGx4, and connected to whichever of the eight
nearest ungated tree nets brings the macro's clock closest to the mean
flip-flop arrival at both the slow and the fast corner. The ``lite_clk``
root is delayed by buffers until its mean arrival is within 10 ps of that of
``clk``.

Sinks more than 45 um from their leaf buffer are grouped within 11 um of
each other, and each group gets a buffer of its own at its centre, which
holds the clock slew at the far sinks.

Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``. Chains
0 to 6 hold ``clk`` flip-flops and chain 7 holds the ``lite_clk``
flip-flops, so no chain mixes the clocks. The chains are stitched after
placement. The flip-flops of each clock net (a clock gate's output, or the
ungated tree) follow each other in serpentine order, and the groups follow
in serpentine order of their centres, so that neighbours in a chain share a
clock branch. The ``clk`` flip-flops are then cut into seven chains of equal
length, and each chain starts at its first flip-flop on the ungated tree,
because a chain head takes ``scan_in`` and counts as a port register. ASAP7 scan flip-flops have only an inverted output, so each
flip-flop inverts the chain. The last flip-flop of each chain reaches
``scan_out`` through an AND gate with ``scan_en``, so the port stays low in
functional mode, as the RTL drives it. Every clock gate has its test enable
on ``test_mode``.

=======  ============  ============
chain    clock         flip-flops
=======  ============  ============
0 to 6   ``clk``       911 or 912
7        ``lite_clk``  125
=======  ============  ============

A shift pattern that enters ``scan_in[c]`` leaves ``scan_out[c]`` after as
many ``clk`` (or ``lite_clk``) cycles as the chain has flip-flops,
inverted when that number is odd. The stitch stage writes the order of each
chain to ``scan_chains.tsv`` in the flow's build folder.

8. Unit connections
===================

All units use the registered resets of their own domain (``core_rst`` or
``lite_rst``, active high) and ``test_mode`` for their clock gates, and the
ready registers named in section 7 also see the reset input. Signals
named ``*_q`` in the tables below are flip-flop outputs of the driving unit.
Lane ports are given for lane ``n``; the register-file ports of lane ``n``
are read ports and write ports ``2n`` (A) and ``2n + 1`` (B).

8.1 Antenna path
----------------

=========================  ===========  ===================  ============================================
signal                     bits         from, to             meaning
=========================  ===========  ===================  ============================================
``ant_valid``              1            axis_in, gridder     the beat register holds an antenna
``ant_index``              8            axis_in, gridder     its number ``4b + k``
``ant_volt``               8            axis_in, gridder     its voltage, as on the stream
``ant_last``               1            axis_in, gridder     it is antenna 255 of a good sample
``ant_take``               1            gridder, axis_in     taken this cycle; at most every second cycle
``accept_en``              1            sequencer, axis_in   core ready: the beat register may fill
``drop``                   1            axis_in, sequencer   one cycle: a malformed sample was found
``grid_go``                1            sequencer, gridder   grid phase: antennas may be taken
``grid_done``              1            gridder, sequencer   one cycle: antenna 255's write was issued
``grid_idle``              1            gridder, sequencer   no antenna in the gridder pipeline
=========================  ===========  ===================  ============================================

8.2 Lane issue and results
--------------------------

The sequencer issues to every lane in cycle ``t``; the lane registers its
operands at the end of ``t`` and presents results in ``t + 5``.

=========================  ===========  =====================================================
signal                     bits         meaning
=========================  ===========  =====================================================
``rd_addr``                2L x 5       sequencer to regfile, read addresses (flip-flops)
``rd_data``                2L x 32      regfile to lanes, read data (combinational)
``iss_valid``              L            sequencer to lane: an operation is issued
``iss_store``              1            0 butterfly, 1 store (both coefficients multiply)
``iss_coef_a``             L x 32       port A coefficient (1.0 or screen value)
``iss_coef_b``             L x 32       port B coefficient (twiddle, 1.0 or screen value)
``iss_dst_a``, ``_b``      L x 5        entries that a butterfly writes
``iss_tag``                16           passed to the results unchanged (store target)
``ld_we_a``, ``_b``        L            load: write ``ld_data`` into the lane output registers
``ld_dst_a``, ``_b``       L x 5        load entries
``ld_data_a``, ``_b``      L x 32       load data
``wr_en``                  2L           lane to regfile write ports (flip-flops)
``wr_addr``                2L x 5       lane to regfile
``wr_data``                2L x 32      lane to regfile; also the store data of the lane
``st_valid``               L            lane: store data valid in ``wr_data``
``st_tag``                 L x 16       lane: the tag of that store
=========================  ===========  =====================================================

The sequencer takes the row store data from lanes 0 and 1 to the grid write
data in the order lane 0 A, lane 0 B, lane 1 A, lane 1 B (cells 0 to 3), and
``image_acc`` takes the column store data in the same order (``m[1:0]`` = 0
to 3). The store tag holds ``{1'b0, first, last, layer[1:0], l[4:0], k[2:0],
kind[2:0]}``, with ``kind`` 0 for a row store and 1 for a column store; for a
row store ``l`` and ``k`` hold ``v`` and ``w`` and ``layer`` the grid.

8.3 Macro ports
---------------

The grids are driven by the gridder in the grid phase and by the sequencer
in the others; the top selects by ``seq_grid_own``. The table is requested
by the gridder and the screens by the sequencer through ``cfg_port``, which
gives the engine every cycle it asks for and takes the others for AXI4-Lite
accesses. ``u_sum`` and ``u_image`` are driven by ``image_acc``.

8.4 Configuration and status
----------------------------

=========================  ===========  ==========================================================
signal                     bits         meaning
=========================  ===========  ==========================================================
``int_len``                16           axil_regs (lite_clk) to sequencer
``core_ready``             1            sequencer to axil_regs, cfg_port, axis_in: out of reset and its clear
``engine_busy``            1            sequencer: a sample is in its rows or columns
``sample_count``           16           sequencer
``drop_count``             16           sequencer
``image_count``            16           sequencer
``out_empty``              1            axis_out to sequencer: the output buffer is empty
``image_sent``             1            axis_out to sequencer, one cycle: the beat with TLAST was taken
``acc_push``               1            image_acc to axis_out, with ``acc_data`` (64) and ``acc_last``
=========================  ===========  ==========================================================

9. Floorplan
============

9.1 Outline
-----------

The block is an L. Its bounding box is 1.6 W by 1 H, and the northeast
quarter (x of W/2 and more, y of H/2 and more) is left out, so the die is
0.75 W H. The notch carries no rows, cells, pins or supply wires, and a hard
placement blockage and routing obstructions on M1 to M9 cover it.

No row has an edge on the outline, because a cell rail on the outline
cannot be joined to the straps. The core is therefore the L inset by one
row (0.27 um) along the south and north die edges and along the notch's
lower edge, and the rows fill the core exactly. The detailed placer counts
rows from the core's lower edge, so its checks need the core and the rows
to agree.

The outline is sized for 50% utilisation. The cell area is measured on the
synthesized netlist with every flip-flop counted as its scan flip-flop, and
the macro area is 9 x 16.72 x 84.0 + 8.36 x 42.0 = 12,991 um2. Then
H = sqrt((cell area + macro area) / (0.50 x 0.75 x 1.6)) and W = 1.6 H. Both
half sizes are rounded to 2.16 um, which is 8 rows and 60 M2 tracks. The
measured figures at ``LANES`` = 2 are given in the table below.

=======================  ====================
item                     value
=======================  ====================
standard cells           96,722
cell area, scan counted  11,492 um2
macro area               12,991 um2
W x H                    324.00 x 203.04 um
south arm (H/2)          101.52 um
die area (the L)         49,339 um2
core area                49,164 um2
utilisation              0.498
=======================  ====================

The figures are those of the placement run place-d in the run records.
With them, H = sqrt(24,483 / 0.60) = 202.0 um and W = 1.6 H = 323.2 um, and
rounding the halves up to 2.16 um gives 101.52 and 162.00 um.

The outline was frozen at RTL freeze with the figures above. Its width and
height are held in ``flow/outline.tcl``, which the floorplan stage reads,
and the stage stops when the starting utilisation lies outside 0.48 to
0.52. The floorplan check (``scripts/check_floorplan.py``), run in CI and on
the final database, compares the die and the core with the frozen L within
0.01 um and holds the utilisation between 0.48 and 0.56. The sign-off limits
hold the die width (323.99 to 324.01 um), the die height (203.03 to
203.05 um) and the die area of the bounding box (65,784 to 65,785 um2). The
table gives the frozen figures.

=======================  ======================
item                     value
=======================  ======================
bounding box             324.00 x 203.04 um
bounding box area        65,784.96 um2
notch                    162.00 x 101.52 um
die (the L)              49,339 um2
=======================  ======================

9.2 Macros
----------

Macros are placed by instance name on the placement grid (2.16 um in y,
which also puts their M4 pins on track, and the 0.054 um site in x). They
are upright (R0) or mirrored (MY) only, because the SRAMs cannot be turned.
Their pins are on the left edge in R0 and on the right edge in MY. Rows are
kept 2 um from every macro, and row pieces under 14 um are removed because
they would have no tap.

The north row stands against the north edge of the northwest quarter and
the south row against the south edge of the south arm, with its last macro
at the east edge. Each row stands on the first grid line inside the core,
so the south row's lower edge is 2.16 um above the die edge and the north
row's upper edge 2.40 um below it. A south arm under 88 um cannot hold an 84 um SRAM,
and the south row then moves into the west half. The table gives the order
from west to east.

=============  ===========  ===========  ==========================================
row            instance     orientation  position
=============  ===========  ===========  ==========================================
north          u_table      MY           west edge, pins east
north          u_grid0      MY           18 um past the table
north          u_grid1      R0           across a pin channel from u_grid0
north          u_grid2      MY           back to back with u_grid1 (1.08 um)
north          u_grid3      R0           across a pin channel, ends at the notch
south          u_screen1    R0           pins west, into the open southwest quarter
south          u_screen2    R0           one channel east of u_screen1
south          u_screen3    R0           one channel east of u_screen2
south          u_sum        R0           one channel east of u_screen3
south          u_image      R0           east edge
=============  ===========  ===========  ==========================================

The two grid pin channels share what is left of W/2 after the table, its
18 um gap, four grids and the 1.08 um back gap. The south channels split the
arm width less five macros in five. They carry no rows, and their pins reach the logic on
M5 to M7 over the SRAMs, whose obstructions end at M4.

9.3 Register-file fence
-----------------------

The register-file flip-flops sit in one exclusive region at the centre of
the southwest quarter, below the grid pin channels. The lane logic is
placed east of it by the placer. The region's group holds the flip-flops
and the logic ahead of their D inputs that drives nothing else (the write
multiplexers, two levels of cells whose every load is already a member).
The fence is a square sized for 30% density of its members, with the
flip-flops counted as scan flip-flops, rounded up to 2.16 um, and it must
not exceed 12% of the core. Before each legalisation, every buffer or
inverter that repair has added and whose loads are all members (other than
clock pins) joins the group, so that the buffers of the split write nets
stand inside the fence beside their loads. Such a buffer is first moved to
the mean position of its loads inside the fence. Other cells, clock gates
and clock buffers included, stay outside it. Every member is legalised with
two sites of padding on each side, so that no 5.4 um bin of members is over
about 0.75 cell density. Every legalisation notes the members' positions
and stops the stage if more than 1% of them moved more than 5 um.

A fence sized for 65% of the flip-flops alone (25.92 um) left the read and
write logic piled along its edges at up to 0.97 local density; on that
placement detailed routing kept 14,369 violations after three iterations
(run record "Placement spread for routing"). At 45% of the flip-flops
alone (30.24 um), once repair split every net of more than 24 loads, 1,485
buffers stood within 10 um of the fence and detailed routing kept 2,683
violations along its west and south edges after six iterations (run
route-e, run record "Closure round"). With the write logic in the group and
the fence at 45% of the members (38.88 um), the placer drew the members
against the fence edges (12 bins of 5.4 um over 0.85 density) and detailed
routing kept 27,480 violations after two iterations, most along those
edges (run route-f); at 30% (47.52 um) no bin over the fence and 10 um
round it exceeds 0.70 (probe place-k). A later placement of the same fence
(place-n) packed members against its west edge at up to 0.99, and detailed
routing kept 46,581 violations there after three iterations (run route-h).
The padding above lowered the densest bin to 0.75 (place-p), but routing
still stalled at that edge (runs route-i and route-j). The cause was the
detailed placer: repair had left 127 of the 463 buffers that joined the
group outside the fence, and when a group cell finds no site near where it
stands, the placer unplaces the whole group and packs it toward the edges
of its region. 1,823 of 3,131 members moved more than 5 um, to 0.81 cell
density in the westmost 2.16 um of the fence and under 0.2 in its middle.
With each joining buffer moved to its loads first, no member moved more
than 5 um and the strips over the fence hold 0.30 to 0.55 (place-q; run
record "The cause: the detailed placer packed the fence group").

=======================  ==============
item                     value
=======================  ==============
flip-flops               1,024 (373 um2)
write logic ahead        2,425 cells (297 um2)
box                      47.52 x 47.52 um
share of the core        4.6%
density of the members   0.30 at the floorplan
=======================  ==============

9.4 Pins and layers
-------------------

Input stream, AXI4-Lite, clocks, resets and scan pins are on the west edge
on M4, from 4 um above the south-west corner to 4 um below the table. The
output stream is on the south edge on M5, under the southwest quarter, in
one span of 0.6 um a pin. The span is centred on the cells that a placement
without pins puts on the stream's nets, which are the output registers of
``axis_out`` (115.7 to 155.9 um in run place-n). Each pin keeps one M5
track clear of the core grid's M5 straps, which reach the south edge, and
moves east along the edge until it does.
Signals route on M2 to M7 (clocks on M4 to M7). M8 and M9 carry supply only.

10. Power
=========

One supply pair, ``VDD`` and ``VSS``, feeds the block through its M9 straps,
which are the block pins. The core grid runs from the cell rails to the M9
mesh, and every SRAM has a grid of its own over its M4 supply bars. No grid
is drawn in the notch. The table lists the straps.

=====  ==========  ===========  ========  ==============================
layer  direction   width (um)   pitch     use
=====  ==========  ===========  ========  ==============================
M1     horizontal  0.018        0.54      cell rails
M2     horizontal  0.018        0.54      cell rails
M5     vertical    0.12         5.4       core straps
M5     vertical    0.12         2.7       over each SRAM, to its M4 bars
M6     horizontal  0.288        5.4       core straps
M7     vertical    0.544        10.8      core straps
M8     horizontal  1.6          21.6      mesh
M9     vertical    1.6          21.6      mesh, block pins
=====  ==========  ===========  ========  ==============================

The M5 and M6 pitch is the platform's. Each layer above doubles it, so every
strap crossing lands on a lower strap, and the M8 and M9 pitch of 21.6 um
gives about 14 straps of each net across the full width and 4 over the
height of the south arm. V6 cuts
are placed on a pitch of 0.34 by 0.08 um and V8 cuts on 0.114 um, because
the generator's default arrays break the deck's cut spacing. M8 and M9 take
8.4 and 8.9 mohm a square from the extraction rules, since the platform
gives them no resistance.

Without SRAM clock gates (release 1.2, run signoff-m) the block drew
74.6 mW on the sign-off workload at TT. 65.8 mW of it was the SRAMs': their
stated power (4.0 mW for each 256x128 macro, 1.5 mW for the table) plus
the power of their Liberty views, nearly all clock-pin energy on every
edge, although each SRAM is enabled in 0.8 to 6.1% of the workload's
cycles. The standard cells drew 8.87 mW: the clock tree 2.78 mW, the lanes
2.20 and 2.28 mW, the rest 1.6 mW. With each SRAM's clock gated on its chip
enable (section 7), the workload estimate at the tree stage is 48.4 mW,
with 2.32 mW of SRAM Liberty power and 8.53 mW of standard cells (probe
cand-e). Release 1.4 with the gates (run signoff-r, on a build that
reused earlier runs' stages; not signed off) draws 48.8 mW there: 39.85 mW of SRAM stated and Liberty power and 8.93 mW of
standard cells. A channel in operation keeps the grids enabled in at least 9.2%
of its cycles and the layer sum in 7.9%, so the gates there save about
25 mW of the 26.9 mW clock-pin power, at least 23 mW. These SRAM figures
rest on the macros' abstract Liberty views and are estimates. 6,018 of the
6,517 registers (the SRAMs counted) sit behind 88 clock gates; the lanes'
gates are open in 38 to 54% of the workload's cycles and every other
register gate in at most 5.1%, while the tree above the gates toggles
every cycle (1.46 mW in release 1.2). The split is made by ``make
power-split`` from the sign-off run's power report.
