kirkby-pme interface
====================

This document gives what is seen at the ports and registers of ``pme_top``, in
enough detail to verify the design from it. The transform itself, the data
formats and the orders are defined in *kirkby-pme specification*.

Ports
-----

=================  =====  =====  =========================================================
port               dir    width  description
=================  =====  =====  =========================================================
clk                in     1      core clock, 709 ps
rst_n              in     1      core reset, asserted low, asynchronous at the pin
pclk               in     1      APB clock, 10 ns
presetn            in     1      APB reset, asserted low, asynchronous at the pin
gin_data           in     256    grid-in beat, eight points of one row
gin_valid          in     1      grid-in beat valid
gin_ready          out    1      grid-in ready
pout_data          out    256    potential-out beat
pout_valid         out    1      potential-out beat valid
pout_ready         in     1      potential-out ready
apb_paddr          in     12     APB address, byte address of a 32-bit register
apb_psel           in     1      APB select
apb_penable        in     1      APB enable
apb_pwrite         in     1      APB write
apb_pwdata         in     32     APB write data
apb_prdata         out    32     APB read data
apb_pready         out    1      APB ready
apb_pslverr        out    1      APB error
scan_en            in     1      scan shift enable, 0 in function
scan_mode          in     1      scan mode, 0 in function
scan_in            in     19     scan chain inputs: 0 to 15 slices (2 each), 16 and 17 top ``clk``, 18 top ``pclk``
scan_out           out    19     scan chain outputs, in the same order
=================  =====  =====  =========================================================

The grid-in and potential-out ports follow the usual stream rules. A transfer
happens in a cycle in which valid and ready are both high. Valid never waits
for ready, and data holds while valid is high and ready is low. Every port is
timed to ``clk`` except the APB ports, which are timed to ``pclk``.

Registers
---------

Every register is 32 bits at a word-aligned address. A read or write of any
other address completes with ``apb_pslverr`` high and has no effect. Writes
to read-only registers are ignored and complete without error. A read, or a
write that is no core command, completes with no wait state, or up to two in
the first three ``pclk`` cycles after ``presetn`` rises. A core command
completes within 8 ``pclk`` cycles. Bits of CTRL and SIZE outside their fields
are ignored and read 0.

=======  ========  ======  ==================================  ==================================================
address  name      access  reset                               fields
=======  ========  ======  ==================================  ==================================================
0x000    CTRL      RW      0x00000000                          bit 0 ``enable``
0x004    SIZE      RW      0x00000000                          bit 0 ``nx32``, bit 1 ``ny32``, bit 2 ``nz32`` (0 for 16 points, 1 for 32)
0x008    CMD       W       --                                  bit 0 ``load_g``: write 1 to start an influence load; reads 0
0x00C    STATUS    RO      0x00000000, bit 0 follows the core  see below
0x010    EXP_A     RO      0x00000000                          signed exponent of grid A, last job
0x014    EXP_B     RO      0x00000000                          signed exponent of grid B, last job
0x018    CYCLES    RO      0x00000000                          cycle count of the last job
0x01C    JOBS      RO      0x00000000                          jobs completed since the core reset, 16 bits, wrapping to 0
=======  ========  ======  ==================================  ==================================================

STATUS fields:

=====  ==============  ================================================================
bit    name            meaning
=====  ==============  ================================================================
0      core_reset      the core is in reset, as seen from ``pclk``
1      busy            a job is active
2      g_loading       an influence load is active
3      g_valid         G is loaded for the current size
4      enabled         the core's enable
7:5    --              0
11:8   phase           the sequencer's phase, for debug
31:12  --              0
=====  ==============  ================================================================

CTRL, SIZE and CMD are *core commands*. A write to one of them is passed to the
core as a four-phase request and acknowledge, with the written value held until
the acknowledge. ``apb_pready`` stays low until the core has answered. The
answer is one of:

- taken: the write completes without error and takes effect in the core;
- refused: the write completes with ``apb_pslverr`` high and has no effect.

The core refuses a core command while a job or an influence load is active.
While the core is in reset, as seen from ``pclk``, a core command completes
with ``apb_pslverr`` high at once, and one already waiting completes so as soon
as the reset is seen. The register file and STATUS.core_reset follow each edge
of ``rst_n`` within 3 ``pclk`` cycles. A command answered by the core before
the reset is seen completes as answered, and its copy is then reset. A read of CTRL and SIZE returns the value last taken by
the core. The read-only registers return the core's status as last received.

Status crosses from ``clk`` to ``pclk`` the same way, as a held word with a
four-phase request. The core sends the current word again each time the
previous handshake has returned to idle, whether or not it has changed. A read
returns the last word received, so it may lag the core by up to 12 ``pclk``
cycles.

Operation
---------

Influence load. A write of 1 to ``CMD.load_g`` while the core is idle starts
the load. ``gin_ready`` is then high until ``Nx Ny Nz / 8`` beats of G have been
accepted, in the order given in *kirkby-pme specification*, Load and unload.
STATUS.g_valid is then set. A taken CMD.load_g clears it. The load stays
active, with STATUS.g_loading set, for up to 32 ``clk`` cycles after its last G
beat, while the G words are written. Every taken write of SIZE clears it, even with
an unchanged value, and so do the settings command and a core reset.

Job. With CTRL.enable set, STATUS.g_valid set and no job active, ``gin_ready``
is high. It rises within 32 ``clk`` cycles of a load's last G beat, of a job's
last potential-out beat, or of a taken write that sets CTRL.enable. The first accepted beat starts a job: ``Nx Ny Nz / 4`` beats, grid A
then grid B. ``gin_ready`` stays high until the last beat of grid B is
accepted, then low until the job ends. Potential-out beats then leave in the
same order. A job ends when its last potential-out beat is accepted, and
CYCLES, EXP_A, EXP_B and JOBS are updated. STATUS.busy clears in the same
status word that carries them. Two jobs may use one influence
load.

``pout_ready`` may be held low for any time. No beat is lost, and the job
resumes when it rises.

Requests that meet
------------------

==========================================================  ======================================================
case                                                        outcome
==========================================================  ======================================================
core command while a job or influence load is active        refused with ``apb_pslverr``, no effect
command reaching the core with the first grid beat          the beat is accepted and the job starts; the command is refused
CTRL.enable cleared between jobs                            ``gin_ready`` falls, no new job starts
SIZE changed while idle                                     taken; G must be loaded again before the next job
CMD.load_g while the core is in reset                       ``apb_pslverr``, no effect
APB reads at any time                                       complete in one access, never refused
``pout_ready`` low for any time                             the engine waits, no beat is lost or repeated
grid-in beat while ``gin_ready`` is low                     not a transfer; the tile holds it
settings command waiting when a job ends                    taken before a next job starts; ``gin_ready`` stays low
==========================================================  ======================================================

Resets
------

=====================  ======================================================================================
reset                  effect
=====================  ======================================================================================
``rst_n`` alone        the core returns to idle: job and influence load abandoned, enable 0, size 16x16x16, G invalid, pipelines and FIFO emptied, ``gin_ready`` and ``pout_valid`` low from the third ``clk`` edge after ``rst_n`` falls (below). The register file sees STATUS.core_reset, completes any waiting core command with ``apb_pslverr``, and sets its CTRL and SIZE copies to their reset values, so that both sides agree.
``presetn`` alone      the register file returns to its reset values, with ``apb_pready`` low while it is in reset. It then sends a settings command (enable 0, size 16x16x16) to the core, which takes it once no job or influence load is active. With no job or influence load active it is taken within 10 ``pclk`` cycles after ``presetn`` rises. A core command in flight when ``presetn`` falls may or may not be taken, and a load that it starts keeps the settings command waiting until its G beats arrive or a core reset. Until it is taken, core commands are refused. A running job completes normally.
both together          both domains return to reset values; no settings command is needed, whichever reset is released first.
=====================  ======================================================================================

Minimum lengths. ``rst_n`` must be held low for at least 64 ``clk`` cycles,
which covers the synchronizer, the reset pipeline to the slices, the clock gate
latency, one more cycle, and three ``pclk`` cycles so that the register file
always sees it. ``presetn`` must be held low for at least 4 ``pclk`` cycles.
After a reset ends, the first access or beat in the next cycle is handled
normally: an APB access may start in the first ``pclk`` cycle after
``presetn`` rises, and a grid beat is taken when ``gin_ready`` is high.

No port accepts a transfer while the logic behind it is in reset.
``gin_ready`` and ``pout_valid`` come from ``clk`` registers of the
synchronized core reset. Both work as outside a reset through the third rising
``clk`` edge after ``rst_n`` falls and are low after it until the core leaves
reset, so the last beat of either stream can be taken at that edge. Where ``rst_n``
falls inside the setup and hold window of the first edge, this can be the
fourth edge. ``apb_pready`` is low while ``presetn`` is low and while the
register file is in reset.

Final revision
--------------

The final revision keeps every port, address, access type and reset value of
the base revision. EXP_A and EXP_B carry data-dependent exponents, and the
potential-out values are scaled by them. The block-scaling signals run between
the slices and the top's sequencer and are not ports of ``pme_top``.

=======  ========  ======  ===========  ========================================================================
address  name      access  reset        fields in the final revision
=======  ========  ======  ===========  ========================================================================
0x010    EXP_A     RO      0x00000000   exponent of grid A in the last job, two's complement over bits 31:0, -13 to 45
0x014    EXP_B     RO      0x00000000   exponent of grid B in the last job, two's complement over bits 31:0, -13 to 45
=======  ========  ======  ===========  ========================================================================

In the base revision both read ``lx + ly + lz`` after a job (12 to 15). In the
final revision they read ``E_A`` and ``E_B`` as defined in *kirkby-pme
specification*, Final revision, Exponent, and a potential equals its
potential-out value times ``2^EXP`` of its grid. The two grids of one job may
read different values.

- Both are updated when a job ends, from the same status word as CYCLES and
  JOBS. A read during a job returns the previous job's exponents.
- After a core reset they read 0 again, as CYCLES and JOBS do, until a job
  ends. While the core is in reset, and until the first status word after it
  arrives, they still read the values from before the reset. A job abandoned
  by the reset is never reported.
- ``presetn`` alone sets them to 0. A few ``pclk`` cycles after it ends the
  next status word brings back the last job's exponents, which the core
  keeps. A job that runs through the APB reset completes and is reported
  normally.
- A read that meets the update returns either the old or the new value of
  the whole register, never a mix. EXP_A and EXP_B read after JOBS has
  advanced belong to that job or a later one.

Inside the top, the final revision uses the two slice pins that the base
revision reserves, and a field of the spectral commands that the base leaves
unread:

====================  =====================================  ================================================
slice pin             base revision                          final revision
====================  =====================================  ================================================
``seq_cmd[15:14]``    1 on FFT stage commands, not read      shift of the FFT stage (0, 1 or 2), 0 otherwise
``seq_cmd[10:6]``     axis and stage, not read in spectral   alignment in spectral sub-passes 1 and 2 (0 to 28)
                      sub-passes
``scale_flag[1:0]``   tied to 0                              scale class of the slice's last lane command
====================  =====================================  ================================================

Their timing is in *kirkby-pme specification*, Final revision, Flag timing.
