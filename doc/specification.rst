===========================
Otisco-UVTX specification
===========================

Otisco-UVTX is the AV1 chroma transform and rate-distortion cost unit of one encoder core. It takes a chroma
block descriptor from mode decision and the block's U and V residuals with their prediction. It derives the 4:2:0
chroma transform size and type, runs every transform-type candidate through forward transform, quantization,
dequantization, inverse transform and reconstruction, and returns the levels, the reconstructed samples and an
integer RD cost for each candidate. Intra blocks have one candidate, taken from the chroma mode. Inter blocks have
up to four, one for each luma transform type that the luma search proposes, because AV1 derives the chroma type
from the co-located luma.

The unit is hardened as one flat ASAP7 macro, ``otisco_uvtx``, at 943 ps (1.06 GHz at SS, 0.63 V, 100 C) with eight
``fakeram_256x128`` SRAMs and about 52,000 cells. Every output is bit-exact against the reference model. The ports,
the descriptor, the output formats and the registers are given in the Otisco-UVTX interface document.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 62

   * - Clock
     - Port
     - Period
     - Use
   * - ``clk``
     - ``clk``
     - 943 ps
     - every datapath, the SRAMs, the configuration registers and rate tables
   * - ``hclk``
     - ``hclk``
     - 2.5 ns
     - the AHB-Lite slave only, asynchronous to ``clk``

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 10 52

   * - Mode
     - ``clk``
     - ``hclk``
     - ``scan_en``
     - Timed
   * - func
     - 943 ps
     - 2.5 ns
     - 0
     - setup and hold at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - setup and hold at SS and FF, with both clock ports carrying the 100 MHz scan clock and every clock gate
       open

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes, with 5% OCV on cells and nets. The SRAM macro
has a typical view only, so it is derated by 10%.

Func holds ``scan_en`` at 0 by case analysis. Shift does not hold it at 1, although it is 1 while the chains
shift, because OpenSTA passes no clock through an ``ICG`` whose ``SE`` is held at 1, and every register behind a
clock gate would then go untimed. ``scan_en`` is therefore left free in shift, with the budget of the other scan
inputs in the compute domain. It is timed against ``clk`` alone, at the ``hclk`` chain's ``SE`` pins too, because a port
budget counts from the register clock of its own domain, and an input delay against ``hclk`` as well would count
``scan_en`` from the fabric registers, about 500 ps ahead of the compute registers. Every register is then clocked through its
gates, and the path from ``scan_en`` to the ``SE`` pin of every scan flop and clock gate is timed against the scan
clock. The capture paths into ``D`` are timed at 10 ns as well.

Func has one timing exception: setup to the ``SI`` pin of every scan flop is a false path. With ``scan_en`` at 0
each flop's scan mux selects ``D``, so no value on ``SI`` reaches a register in func, but the timer does not carry
the case value through the cell (the ``SI`` setup arc of ``SDFH`` is unconditional) and would otherwise time each
link of a chain at 943 ps. The proof is the equivalence check: the final netlist with ``scan_en`` held at 0 has
the function of the RTL, so the ``SI`` pins are unobservable there. Hold to ``SI`` stays timed in func, and shift
times the links for setup and hold at its own period.

Resets
------

Every control register resets synchronously, because no ASAP7 scan flop has an asynchronous reset. Datapath
registers have no reset. Each raw reset (``rst_n`` for ``clk``, ``hresetn`` for ``hclk``, both active low) enters
only a two-flop synchronizer in its own domain (``uvtx_reset_sync``). The AHB slave takes its reset straight from
the synchronizer, so the fabric domain enters reset two edges after ``hresetn`` falls and leaves it two edges
after ``hresetn`` rises.

In the compute domain a single reset net would cross the die into the reset logic of every unit. The synchronized
reset is therefore registered once more at the top level, in one copy for each unit and one for the root clock
gates and ``adv``. The copies are kept apart in synthesis and all sit one stage behind the synchronizer, so every
unit enters reset at the same edge, three edges after ``rst_n`` falls, and leaves it three edges after ``rst_n``
rises.

Counting the first ``clk`` edge at which the synchronizer samples ``rst_n`` low as edge 1, the copies rise at edge 3
and the registers behind them take their reset values at edge 4. The four handshake outputs (``desc_ready``,
``resid_ready``, ``level_valid`` and ``cost_valid``) are therefore cleared by the synchronizer output as well as by
their unit's copy. They are low from edge 3, so no transfer takes place at the edge that resets the logic behind a
port, and they still rise no earlier than the fourth edge after ``rst_n`` is first sampled high. Only these four
registers take the synchronizer output directly.

The reset forces on the clock gates of every register that has a reset, so that registers behind a closed gate
still see it. This covers the root gate of each engine (enable ``adv | rst``, from one register of the gates' own
that takes the next ``adv`` or the synchronized reset and equals the engine's copies at every edge) and the gates of the control registers. The gates of
registers without a reset stay as their function sets them, which keeps them closed in reset: the rate tables,
whose gates open only for a table write, and the held AHB address and data, whose gates open only to capture a
transfer. The SRAM gates open only for an access, and no access is made in reset. A gate forced open over a table
would load the shared write data into every entry, so this rule is what lets the tables survive a compute reset.

A reset must be held for at least 4 cycles of its own clock. The logic needs two edges of reset, one to let the
forced enable through the clock gate and one to clock the registers behind it, and the edge at each end of the
pulse may miss the asynchronous pin. The synchronizer and the copies delay the reset but do not shorten it, so
the minimum does not depend on their depth.

The configuration unit holds its own reset for ten edges after its copy falls, and the compute-ready flag stays
low with it. The slave raises a request only while its synchronized copy of the flag is high, and that copy shows
the flag as it was sampled two ``hclk`` edges earlier. Each crossing wire is bounded by one ``clk`` period, so a
request can still be raised up to 2 x 2.5 + 0.943 ns after edge 4, where the flag falls, and its level reaches
the request synchronizer up to 0.943 ns later. It must have passed both synchronizer stages before the unit's
first edge out of reset, because only the reset holds the request edge register high. With that edge k edges
after edge 4, this needs (k - 4) x 0.943 ns > 5.0 ns, that is k >= 10. A reset of the minimum length gives the
copies at least two edges, so the unit leaves reset 12 or more edges after edge 4, which would also cover an
``hclk`` period of up to 3.7 ns.

An access that the configuration unit serves at edge 3 or earlier raises its acknowledge as usual. The
acknowledge has no reset and stays high until the request falls, so the reset cannot cut it to a pulse that the
slave misses, and the slave takes an acknowledge ahead of a low ready flag. The acknowledge rises at least one edge
before the flag falls and both wires are bounded by one ``clk`` period, so it is never seen later than the flag.
Such an access completes with its own response and the read data registered when it was served, which are held
registers without reset. An access strobe that meets edge 4 is dropped with no write, response or acknowledge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every block in flight, held residual word and pending result is discarded. ``desc_ready``,
       ``resid_ready``, ``level_valid`` and ``cost_valid`` are low while the domain is in reset. CTRL,
       LAMBDA_SCALE and CAND_EN return to their reset values, and the rate tables keep their contents. The
       compute-ready flag falls, so the AHB slave answers ERROR and drops an outstanding request, unless the
       request was served before the configuration unit's reset edge, in which case its acknowledge completes it.
       After the reset the compute side accepts only a request edge that it sees after the configuration unit's
       reset has ended.
   * - ``hresetn`` alone
     - The AHB slave returns to idle with ``hreadyout`` 1 and ``hresp`` OKAY. The held address and data keep
       their values, because the compute side may still be sampling them. After the reset the slave raises no
       request until it sees the acknowledge low. The address-phase capture runs while the synchronized reset is
       still asserted, so a transfer in the first cycles after ``hresetn`` rises is held with ``hreadyout`` low
       and served. The compute domain goes on with the configuration it holds.

Clock structure
---------------

``clk`` enters at the centre of the south edge. Its tree feeds the free-running logic (descriptor intake, residual
write side, scheduler, configuration and output buffers) and one root clock gate for each engine and each SRAM. The
engine gates stand near the clock root, so that a stopped engine also stops its whole subtree. Every clock gate is
a ``uvtx_clock_gate`` wrapper around an ASAP7 ``ICGx*`` cell with ``SE`` on ``scan_en``. ``hclk`` feeds only the
AHB slave and the fabric side of the crossing.

The tree is built in three steps. Before the tree, the ten root gates (``u_cg_*``) are placed in two rows of five
beside the ``clk`` pin and sized to ``ICGx4``, and each SRAM's clock pin and its access gate are taken off ``clk``.
The tree builder then buffers ``clk`` and ``hclk`` with ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT, with clock wires
estimated as M5 and routed on M4 to M7. After the tree, each access gate is placed beside its SRAM's clock pin and
sized to ``ICGx4``, because the pin takes 25 fF. The eight gates get a branch of their own from the ``clk`` pin: a
root buffer beside the pin, a buffer chain north to a trunk buffer at the middle of the SRAM row, one buffer over
each half of the row and one tap buffer in the channel of each SRAM pair, which drives the two gates there. Every
gate is therefore at the same depth and at about the same wire length from the pin. The branch roots, this one
included, then get delay buffers until the mean clock arrival below each matches the latest branch mean at SS.
These buffers stand between the pin and the root, and on an engine's branch only the repeaters that the gate's
wire to its tree needs (one for each 60 um) follow the gate. The buffers ahead of the roots are then merged into
one delay spine of ``BUFx12`` beside the pin, and each root takes its clock from the spine at the depth of its own
buffers. Two branches then share the spine down to the shallower root, so the 5% derate of each mode does not
apply twice to that part of a path between them. Each stage of the spine drives the next one and the roots at its depth, so
the merge moves the branches, and a second balance after it adds buffers between a tap and its root until every
branch mean again matches the latest one. The root gates, the gates' enable register,
the copy of the reset that it takes and the two stages of the ``rst_n`` synchronizer are placed beside the ``clk``
pin before global placement, so that placement sees the wires that the tree step leaves them. After the second
balance, the enable register moves from the free branch to a buffer chain of its own from the pin. The chain
clocks it earlier than the free registers, so that the slack of its input and the worst slack of the gates'
enables come out about equal, but never before the latest root gate, so that no gate sees its enable change at
its own edge. Last, every register on a port path whose clock arrives more than 15 ps before its clock's mean
register arrival at SS is moved, with the other such registers of its leaf net, to a chain of ``BUFx4`` below that
leaf, sized from the median shortfall and topped up once after a second measure. A port budget counts from the
mean arrival, and sign-off holds the port registers within 5% of the period of it.
Every net of the tree that drives only buffers and gates is routed at double width and spacing.

Synthesis puts a clock gate on every group of sixteen or more registers that share an enable, except the level
and RD result output registers, which keep a hold mux. A smaller group keeps a hold mux too, since a gate's clock
arrives its own delay and its subtree's ahead of its registers and a small group saves little clock power. Their enables come from ``level_ready`` and ``cost_ready`` in
the same cycle, and a gate's clock arrives early in its branch while the port budget counts from the mean register
arrival, so a gated output register would leave the port less than its budget.

.. list-table:: Clock-domain crossings
   :header-rows: 1
   :widths: 30 16 54

   * - Signal
     - Direction
     - Scheme
   * - ``rst_n``, ``hresetn``
     - pin to own domain
     - two-flop synchronizer, for ``rst_n`` followed by a registered copy for each unit
   * - AHB request
     - ``hclk`` to ``clk``
     - level through a two-flop synchronizer, four-phase handshake
   * - held address, write flag and data
     - ``hclk`` to ``clk``
     - qualified by the synchronized request, stable while it is high
   * - acknowledge
     - ``clk`` to ``hclk``
     - two-flop synchronizer, a level without reset held until the request falls
   * - read data and response
     - ``clk`` to ``hclk``
     - qualified by the synchronized acknowledge
   * - compute-ready flag
     - ``clk`` to ``hclk``
     - two-flop synchronizer, low while the configuration unit is in reset

Configuration access
--------------------

Every register lives in ``uvtx_config`` on ``clk``. The AHB slave holds the word address, the write flag and the
write data in ``hclk`` registers and raises a request level, which enters a two-flop synchronizer. The compute
side serves a request at two edges:

#. At the edge after the synchronized request rises, the access strobe is set and the decode of the held address
   is registered with it: the register or table selected, a one-hot line for the table entry (on the low seven
   word-address bits), the write flag, and the refusals that depend on the address alone.
#. At the next edge a write is applied, the read data and the response are registered, and the acknowledge rises.
   A configuration write is refused if IDLE is 0 in the cycle before this edge.

The acknowledge therefore rises three edges after the synchronizer's first stage has taken the request, and a
write is in place before the fabric side can see it. The table clock gate enables and the read data are formed
from these registers and IDLE through a few gates, so no path runs from the held words to a gate enable or to
the read data within one cycle. The held words are bounded to one compute period, so they have settled a cycle
before the decode is registered.

Data flow and units
===================

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Descriptor intake
     - ``uvtx_desc_in``
     - two-slot buffer whose free slots take the port's word at every edge, and field decode
   * - Derivation
     - ``uvtx_derive``
     - chroma transform size, transform block split, candidate types
   * - Residual buffer
     - ``uvtx_resid_buf``
     - residual port, four plane SRAMs as rings, write scheduling
   * - Scheduler
     - ``uvtx_sched``
     - issues plane-candidates under the reservation rule, owns ``adv``
   * - Forward column and row passes
     - ``uvtx_fwd_pass`` (two instances)
     - AV1 reference-encoder forward kernels with their shifts and rectangular scaling
   * - Transpose buffers
     - ``uvtx_transpose`` (``u_fwd_transpose``, ``u_inv_transpose``)
     - ping-pong SRAM pair with a 4x4 corner-turn register at its write side
   * - Quantizer
     - ``uvtx_quant``
     - quantization, dequantization, 16-bit level saturation
   * - Rate
     - ``uvtx_rate``
     - level, position and end-of-block table lookups, rate sum per plane-candidate
   * - Inverse row and column passes
     - ``uvtx_inv_pass`` (two instances)
     - normative AV1 inverse kernels with intermediate clamping
   * - Reconstruction
     - ``uvtx_recon``
     - prediction add, clip to 10 bits, pixel-domain SSE
   * - Cost
     - ``uvtx_cost``
     - joint skip, RD cost, RD result
   * - Output
     - ``uvtx_out``
     - beat packing, three-entry level/recon buffer, two-entry RD result buffer
   * - Configuration
     - ``uvtx_config``
     - rate tables in flops, lambda scale, candidate enables, CTRL and STATUS
   * - AHB-Lite slave
     - ``uvtx_ahb``
     - decode, crossing, wait states, ERROR responses
   * - Wrappers
     - ``uvtx_sram``, ``uvtx_clock_gate``, ``uvtx_sync``, ``uvtx_reset_sync``
     - ``fakeram_256x128``, ``ICGx*``, two-flop synchronizers

A descriptor enters the intake and is decoded into a block record with its transform size, transform blocks and
candidate types. Its residual words arrive on their own port and are written into the plane SRAM of their plane
and transform-block parity. The scheduler expands the record into plane-candidates (PC), one for each transform
block, plane and evaluated candidate, in the order U c0, V c0, U c1, V c1 and so on, so the planes alternate.

For each PC, the forward column pass reads the plane SRAM, the forward transpose turns the block, and the forward
row pass feeds the quantizer. The rate unit takes the levels, and the inverse row pass takes the dequantized values
in the order the forward row pass produced them, so no buffer stands between them. The inverse transpose holds the
row outputs beside their levels, so levels travel with the data. The inverse column pass feeds reconstruction,
which needs the prediction and the original residual again. The scheduler re-reads the plane SRAM for these with
the forward address sequence, and the re-read data travel east on a registered bus. Reconstruction adds, clips and
sums the SSE, the output unit packs the beats, and the cost unit forms one RD result per candidate.

Computation
===========

All arithmetic is integer at a bit depth of 10. Round2(x, n) is (x + (1 << (n-1))) >> n for n > 0, with an
arithmetic shift, and x for n = 0.

Block derivation
----------------

The descriptor's ``bsize`` is the luma block size W x H in the order of the AV1 BLOCK_SIZE enumeration. The
chroma block is CW = max(4, W/2) by CH = max(4, H/2). The chroma transform is TW = min(CW, 32) by TH = min(CH, 32),
which equals the AV1 largest chroma transform followed by the 64 to 32 adjustment. A block has (CW/TW) x (CH/TH)
transform blocks, at most 2 x 2, taken in raster order. Reserved codes are decoded as 4x4, and the block's RD
results carry ``bad_desc``.

Transform type
--------------

An intra block has one candidate (index 0). Its type is the Mode_To_Txfm entry of ``uv_mode`` (AV1 Bitstream and
Decoding Process Specification, section 5.11.40). UV_CFL_PRED and the reserved codes 14 and 15 give DCT_DCT, and
the reserved codes also set ``bad_desc``.

An inter block evaluates the candidates c = 0 to ``num_cand_m1`` whose CAND_EN bit is set. The type of candidate c
is DCT_DCT when ``luma_skip`` is 1, and otherwise ``luma_type`` c. A luma block without coefficients stores
DCT_DCT for its transform blocks (section 5.11.39), and chroma inherits that type (section 5.11.40), so the skip
flag overrides every candidate type.

For both, a type that is not in the transform set of the chroma transform size, ``is_inter`` and
``reduced_tx_set`` (section 5.11.48, equal to the AV1 reference encoder's ``av1_get_ext_tx_set_type`` and
``av1_ext_tx_used``) becomes DCT_DCT. Candidates are evaluated even if two of them reduce to the same type.

.. list-table:: Allowed chroma types (codes as in the interface document)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Transform
     - Inter
     - Inter, reduced set
     - Intra
     - Intra, reduced set
   * - 4x4, 4x8, 8x4, 8x8, 4x16, 16x4, 8x16, 16x8
     - 0 to 15
     - 0, 9
     - 0 to 3, 9 to 11
     - 0 to 3, 9
   * - 16x16
     - 0 to 11
     - 0, 9
     - 0 to 3, 9
     - 0 to 3, 9
   * - 8x32, 32x8, 16x32, 32x16, 32x32
     - 0, 9
     - 0, 9
     - 0
     - 0

Not-evaluated blocks
--------------------

A block is not evaluated when its descriptor's ``lossless`` flag is set, or when it is inter and no candidate
c of 0 to ``num_cand_m1`` is enabled. The lossless flag is the segment's AV1 lossless state, which needs qindex and
every delta-q, luma DC included, to be zero. A lossless block needs the Walsh-Hadamard transform, which the unit
does not have. The residual words of a not-evaluated block are consumed and discarded, no level beat is sent, and
exactly one RD result is sent with ``not_evaluated`` 1, ``cand`` 0, cost 0 and ``joint_skip`` 0. Without this rule,
a block with no enabled candidate would hold its plane-buffer region for ever, the unit would never become idle,
and the configuration could not be corrected.

Forward transform
-----------------

The forward 2-D transform is the AV1 reference encoder's (libaom) ``av1_fwd_txfm2d`` for 10-bit input. The input is
shifted left by shift[0], the column transforms run (with an up-down flip of the input for FLIPADST verticals), the
result is rounded by Round2 with -shift[1], the row transforms run (with a left-right flip for FLIPADST horizontals,
column c placed at column TW-1-c before the row pass), and the result is rounded by Round2 with -shift[2]. The 2:1
rectangles are then scaled by Round2(x x 5793, 12) (NewSqrt2), and the 4:1 rectangles are not scaled. The kernels are fdct4 to
fdct32, fadst4 to fadst16 and fidentity4 to fidentity32 with libaom's cos_bit tables (``fwd_cos_bit_col``,
``fwd_cos_bit_row``), its cospi and sinpi tables and its per-size shifts. No range clamping is applied. Coefficient
C[r][c] has vertical frequency r and horizontal frequency c.

Quantization
------------

For plane p, qidx_dc = clamp(qindex + dq_dc(p), 0, 255) and qidx_ac = clamp(qindex + dq_ac(p), 0, 255). The steps
are q_dc = Dc_Qlookup[1][qidx_dc] and q_ac = Ac_Qlookup[1][qidx_ac], the 10-bit quantizer tables (AV1 Bitstream
and Decoding Process Specification, section 7.12.2). Position (0, 0) uses q_dc and every other position q_ac.

The transform scale s is 1 when TW x TH > 256 (16x32, 32x16, 32x32) and 0 otherwise. The reciprocal is
recip(q) = (65536 + q // 2) // q, a constant table held for every qindex. The level magnitude is
a = (abs(C) x recip(q) + (1 << (15 - s))) >> (16 - s), and the level is sign(C) x a, saturated to -32768 to 32767.

Dequantization
--------------

dq = ((abs(level) x q) & 0xFFFFFF) >> s, the sign of the level is restored, and dq is clipped to -(1 << 17) to
(1 << 17) - 1 (section 7.12.3, without a quantizer matrix).

Inverse transform
-----------------

The inverse 2-D transform is the normative process of section 7.13.3 at BitDepth 10. Each row i is clamped at its
input to BitDepth + 8 bits, pre-scaled by 2896 for 2:1 rectangles, transformed, rounded by Round2 with
Transform_Row_Shift[txSz] and clamped to colClampRange = max(BitDepth + 6, 16) = 16 bits. The columns are then
transformed and rounded by Round2 with 4. Flips are as section 7.13.3 gives them. The result is the residual
R'[r][c].

Reconstruction and distortion
-----------------------------

orig = pred + resid, with the 11-bit signed residual and 10-bit prediction of the residual word.
recon = clip(pred + R', 0, 1023). The SSE of a transform block is the sum of (orig - recon)^2 over its samples.
The error is taken against the clipped sample. Its magnitude is at most 2,047 (orig from -1,024 to 2,046), so it
is squared as an 11-bit value, and the unclipped difference resid - R' is never used.

Rate
----

For a transform block of plane p, the size class is sc = log2(max(TW, TH)) - 2 (0 to 3). For each coefficient
(r, c) with level l and a = abs(l):

- level term = LEVEL[p][sc][min(a, 15)], plus 16 x (2 x floor(log2(a - 14)) + 1) when a >= 15
- position term (only when a is not 0) = POS[p][sc][min(r + c, 7)]

The last diagonal d is the largest r + c + 1 over non-zero levels, or 0 when every level is zero. The end-of-block
class e is the bit length of d (0 for 0, 1 for 1, 2 for 2 to 3, up to 6 for 32 to 63). The rate of the transform
block is EOB[p][sc][e] plus every level term and every position term. Rates are in 1/16 bit, and the tables are
unsigned (LEVEL 12 bits, POS 10 bits, EOB 12 bits, SKIP 12 bits).

Joint skip and RD cost
----------------------

For each evaluated candidate, over every transform block and both planes, D is the sum of SSE, R the sum of rates
and nz is 1 when any level is non-zero.

- ``luma_skip`` 0: R_total = R and ``joint_skip`` = 0.
- ``luma_skip`` 1 and nz = 0: R_total = SKIP[1] and ``joint_skip`` = 1.
- ``luma_skip`` 1 and nz = 1: R_total = SKIP[0] + R and ``joint_skip`` = 0.

The lambda is L = (lambda x LAMBDA_SCALE + 128) >> 8, and the cost is J = (D << 7) + ((R_total x L + 256) >> 9),
saturated to 2^48 - 1.

.. list-table:: Datapath widths
   :header-rows: 1
   :widths: 20 10 70

   * - Name
     - Bits
     - Holds
   * - ``W_RES``
     - 11
     - residual, forward column input
   * - ``W_FCOL``
     - 20
     - forward column output, forward row input
   * - ``W_COEF``
     - 20
     - forward row output, quantizer input
   * - ``W_LEVEL``
     - 16
     - level
   * - ``W_DQ``
     - 18
     - dequantized value, inverse row input
   * - ``W_IROW``
     - 16
     - inverse row output, inverse column input
   * - ``W_IRES``
     - 16
     - inverse column output
   * - ``W_Q``, ``W_RECIP``
     - 13, 15
     - quantizer step, reciprocal
   * - ``W_WORK_*``
     - 19, 20, 21, 19
     - work bank of the forward column, forward row, inverse row and inverse column lanes, from the largest
       value that any schedule forms with the inverse passes' intermediate clamps (written by the kernel
       generator)
   * - ``W_SSE``, ``W_RATE``
     - 36, 28
     - SSE and rate sums of a candidate

Pipeline
========

Advance enable
--------------

The compute pipeline from the plane-buffer reads to the output buffers advances under one enable, ``adv``. It is
high when something is in flight and neither output buffer is full. It is implemented as the root clock gate of
each engine (enable ``adv | rst``), so every register of the passes, transposes, quantizer, rate and
reconstruction runs on the gated clock ``clk_adv`` and needs no enable of its own. Each SRAM's own gate opens
only for an access of that SRAM, which a transpose buffer also qualifies with ``adv``. A cycle
below is a cycle of ``clk_adv``. Because the whole pipeline stops and starts together, the latency of every
transform size is fixed. The descriptor intake, the residual write side, the configuration, the cost unit and the
output buffers run on the free clock. The cost unit takes rate and SSE values only in cycles in which its copy of
``adv`` is high, and its result FIFO is read on the free clock, so results held for a stalled output can always
be released. ``adv`` also gives the idle power, since it is low whenever nothing is in flight.

``adv`` is a register. Its next value is formed from registered state only. The scheduler gives the term that
asks to advance (the in-flight count and the head block record), and each unit that registers ``adv`` joins it
with the full flags of the level/recon buffer and the cost unit in a join of its own (``uvtx_adv_join``), placed
beside the unit. No path then crosses the die more than once: the flags reach the scheduler at the west edge, and
the request reaches the output and cost units at the east edge, but neither comes back. Every unit that uses it
(scheduler, plane buffer, both transposes, cost, output and the root clock gates) keeps its own copy of that
register, so no unit sees a combinational enable from another. The root gates' copy already includes the
reset term, so the gates' enable pins see the output of that register alone. Their clock arrives early in the
tree and the register's late, which leaves that path little more than the register's clock-to-output. Because the decision is one cycle old, ``adv`` stays
high for one idle cycle after the last PC has left and rises one cycle after a new block record arrives. Neither
changes a latency, since a PC cannot issue before its words are written.

The same delay lets one beat or result arrive after a buffer reports full. The level/recon buffer therefore holds
three beats (the output register and two spares) and reports full when two are held and ``adv`` is high, or when
three are held. The cost unit's full flag rises when more than three results are owed, one below the mark that a
combinational enable would need, so its eight-entry result FIFO keeps the same margin.

Unit boundaries
---------------

The pipeline units are placed apart, and a control signal between two of them can carry several hundred
picoseconds of wire. Every such signal therefore leaves a register or enters one, with no more than a gate or a
select on the other side. Where a register at the receiving end would add a cycle, the sender forms the signal one
cycle early from the stage before its own output register, so no latency changes.

.. list-table:: Control signals between units
   :header-rows: 1
   :widths: 30 22 48

   * - Signal
     - From, to
     - Boundary
   * - pass flags and context
     - pass to transpose, quantizer or reconstruction
     - sent a cycle early from the flag pipes, registered at the input
   * - transpose flags and context
     - transpose to pass
     - sent a cycle early from the read pipeline, registered at the input
   * - 4x4 vector flags and context
     - pass through transpose to pass
     - sent a cycle early, an and-or in the transpose, registered at the input
   * - 4x4 left-right flip
     - forward transpose
     - registered in the transpose from the early context
   * - quantizer announcement
     - forward transpose to quantizer
     - the early first flag and context, registered in the quantizer
   * - quantizer flags and context
     - quantizer to inverse row pass
     - taken from stage 5, registered at the input
   * - ``col_early_valid``, ``col_early_first``
     - plane buffer to forward column pass and scheduler
     - a select of the pad stages, registered at the input (the scheduler loads under ``adv``)
   * - ``free_due``, ``free_sram``, ``free_words``
     - scheduler to plane buffer
     - registers of the re-read queue head, qualified with the plane buffer's own ``adv``
   * - ``blk_take``
     - scheduler to plane buffer
     - the block-record handshake, an and of registered ready flags in the scheduler, which in the plane buffer
       selects between record counts formed ahead
   * - ``fwd_*``, ``rr_*``, ``tx_written``, ``rec_room``, ``col_ctx``
     - between scheduler, plane buffer and forward column pass
     - leave registers
   * - ``adv_next``
     - scheduler to every unit
     - registered by each unit
   * - synchronized compute reset
     - reset synchronizer to every unit and the root clock gates
     - registered at the top level, one copy for each, all at one depth

Sizes, rate and occupancy
-------------------------

With TW = 4 << log2w and TH = 4 << log2h, a pass moves one SRAM word of four samples every r cycles, where r = 1 when
max(TW, TH) <= 8 and r = 2 otherwise. A PC has TW x TH / 4 words, and every pass is occupied for O = r x TW x TH / 4
cycles per PC. At full rate the unit therefore takes one PC every O cycles.

.. list-table:: Pass rate by transform size (LANES = 4, 1.06 GHz)
   :header-rows: 1
   :widths: 18 6 12 12 14 14 24

   * - Transform
     - r
     - Words per PC
     - O (cycles)
     - Samples per cycle
     - G samples/s
     - Transform blocks per plane ring
   * - 4x4
     - 1
     - 4
     - 4
     - 4
     - 4.24
     - 64
   * - 4x8, 8x4
     - 1
     - 8
     - 8
     - 4
     - 4.24
     - 32
   * - 8x8
     - 1
     - 16
     - 16
     - 4
     - 4.24
     - 16
   * - 4x16, 16x4
     - 2
     - 16
     - 32
     - 2
     - 2.12
     - 16
   * - 8x16, 16x8
     - 2
     - 32
     - 64
     - 2
     - 2.12
     - 8
   * - 8x32, 32x8, 16x16
     - 2
     - 64
     - 128
     - 2
     - 2.12
     - 4
   * - 16x32, 32x16
     - 2
     - 128
     - 256
     - 2
     - 2.12
     - 2
   * - 32x32
     - 2
     - 256
     - 512
     - 2
     - 2.12
     - 1

A chroma block with n transform blocks and C evaluated candidates takes 2 x n x C x O cycles. The residual port
must deliver n x 2 x TW x TH / 4 words in that time, a share of 1 / (r x C) of its cycles. An 8x8 block with one
candidate therefore needs a residual word in every cycle.

Pass interface
--------------

Each pass (``uvtx_fwd_pass``, ``uvtx_inv_pass``, parameter ``ROW`` for the row instance) takes a serial stream of
one PC in groups of N beats, N = TH for column passes and TW for row passes. There are TW/4 groups in a column pass,
in which lane l holds column 4g+l, and TH/4 groups in a row pass, in which lane l holds row 4g+l. Beats follow every
r cycles without gaps inside a PC, and PCs may have any gap between them. ``in_first`` marks the first beat and
carries the PC context. Output beat m of a PC leaves exactly L cycles after input beat m, where L is fixed for each
pass, size and form and does not depend on the type. A new PC may start in the cycle after the previous PC's last
input beat.

The flags and the context of a beat (``in_valid``, ``in_first``, ``in_ctx`` and ``in_vec_valid``) arrive one cycle
ahead of its data and are registered at the pass input, so the controller sees them in the cycle of the data. The
pass sends its own flags the same way (``out_early_valid``, ``out_early_first``, ``out_early_ctx`` and
``out_early_vec_valid``), one cycle ahead of ``out_data`` and ``out_vec``. The context only needs to be correct in
a cycle whose first flag or vector flag is set, because it is read only then. A context that is held steady from
before the first beat (the scheduler's ``col_ctx`` and a transpose's read context) can therefore be sent without
an early copy.

Element k of a forward column output is row k of its column (the up-down flip is applied inside). Element k of a
forward row output is coefficient column k, and the forward left-right flip is made by the forward transpose's
write addresses. Element j of an inverse row output is sample column j, and element i of an inverse column output
is sample row i, each with its flip applied inside. In the inverse passes each element carries its level as
sideband, so element k leaves with the level that entered with element k of the same lane.

The forward column pass includes shift[0] and the Round2 by shift[1]. The forward row pass includes the Round2 by
shift[2] and the rectangular scaling. The inverse row pass includes the rectangular pre-scale, the input clamp,
the Round2 by the row shift and the 16-bit clamp. The inverse column pass includes the Round2 by 4.

Kernel lanes
------------

Each pass has one controller (``uvtx_kernel_ctrl``) and ``LANES`` lanes (``uvtx_kernel_lane``). A lane contains a
32-word input buffer, a 40-word work bank, a rotation unit, a constant multiplier, two butterflies and a 32-word
output shift register. The rotation unit forms two dot products of two terms, or four 4-point accumulations, per
cycle. The constant multiplier takes the sum or difference of two words times 2896, 5793 or 11586. The 8-, 16- and
32-point kernels run as schedules of unit operations on the work bank. Vectors of 8 points or fewer alternate
between words 0 to 15 and 16 to 31, and 16- and 32-point vectors use the whole bank. An input vector of 8 points or
fewer in the upper region is written to input words 16 to 23, so every work word loads from the input word of the
same index.

Every input, intermediate and output of an 8-point schedule lies in words 0 to 15, and the controller forms a word
of the upper region by setting bit 4 of the schedule's word. A vector therefore never reaches the other region.
This matters because the next vector is loaded while the previous one still computes (in an 8x8 forward column
pass, group 1 loads words 16 to 23 while group 0 runs), so a word outside the region would be overwritten by the
neighbouring vector's load or results.

The schedules, the word allocation and the pass latencies are written into ``uvtx_kernel_pkg`` by
``model/gen_kernel_rom.py``, which replays every schedule cycle by cycle, as the lane runs it, against the
reference model before it writes the package. The package is never edited by hand.

The issue cycles are fixed first, and with them the pass latencies. The words of the intermediate values, the
order of the operands and results of each rotation and butterfly, and the butterfly that takes each operation are
then chosen together for all schedules of a direction, so that every unit port reads as few words, and every word
takes as few unit outputs, as the schedules allow. Inputs and outputs keep their natural words. The generator
searches this placement by simulated annealing with a fixed seed, so the package is reproducible, and its replay
fails on any read or write that the port masks of the package do not provide. The region rule holds by
construction, because the allocation gives 8-point temporaries words 8 to 15 and the search moves a value only
among the words of its own schedule's size. The replay also runs every ordered pair of 8-point schedules as a chain of five
vectors in alternate regions on one bank, 8 and 16 cycles apart and starting in either region, and fails when a
vector's results differ from the model or two writes land in one word.

.. list-table:: Unit stages, cycle 0 is the issue cycle of the schedule
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Unit
     - Latency
     - Cycle -1
     - Cycle 0
     - Cycle 1
     - Cycle 2
   * - rotation
     - 3
     - operand fetch
     - Booth products, carry-save
     - sums and rounding
     - bank write
   * - constant multiplier
     - 3
     - operand fetch
     - pre-add, rounding offset
     - product in carry-save form
     - final add, bank write
   * - butterfly
     - 1
     - operand fetch, coefficient sign
     - add, clamp or shift, bank write
     -
     -

The latency is the number of cycles from issue to the first cycle in which the result can be read. Operands are
fetched in the cycle before issue, with the source words that the controller gives one cycle ahead. A word that is
written at the end of the fetch cycle, by a unit or by the bank load, is taken from its writer instead of the bank,
so the operand equals the word as read in the issue cycle. The package lists, for each unit port, the writers and
the loaded words that the port can meet in its fetch cycle, and the replay fails on any write that a port would
miss.

Each lane decodes the next cycle's source words, bank loads and unit writes from the control on its way into the
lane register, so the fetch in a cycle is an AND-OR of registered one-hot selects over the words, the loaded words
and the writers, and each bank word takes its writer by a registered select in the same way. The rotation unit and
the constant multiplier give their write flags and words one cycle ahead of their results for this. The butterfly
operands take the sign or zero of their coefficient on the way into the operand register, one register for each
output, and a negative coefficient's one joins the butterfly's carry-save row. These registers move the address
compares and the coefficient select out of the cycle that adds and writes, and change no cycle of the schedules.

The controller runs its timers, bank loads and output stage one cycle ahead of the lanes and registers the lane
control, so the lanes see the same control in the same cycle as the schedules give it. The fields of an input beat
are known only in the cycle of the beat, so in the forward passes and the inverse column pass they join the
registered control on its way to the lanes. They are formed apart for a first beat, from the input context, and for
a continuing beat, from the held count and configuration of the serial input or of the held vector, and the input
valid and first flags only select between the two. The inverse row pass delays its input by one cycle, and its
whole lane control leaves a register. Every lane registers its own copy of the control, and synthesis must keep the
copies apart, because one merged copy would drive all four lanes.

The fetch lookups read the schedule tables at the timer counts of the next cycle. For every unit the controller
keeps in registers the timer that will own the unit in the next cycle if no vector is loaded (its count,
schedule, region and parity), so these lookups start from flops. A vector loaded in the current cycle starts at
count 0 and has its own lookup at that count, which replaces the registered owner unless the odd-parity timer
holds the unit. The operations issued in a cycle are the registered result of the previous cycle's fetch lookup,
so every unit table is read once per cycle. A bank load never falls on a first beat, so the configuration of the
loaded vector, its unit spans at counts 0 and 1 and the flag that marks the last element are taken from registers
written at earlier beats, and the input context reaches neither the owner registers nor the fetch lookups.

The rotation unit and the constant multiplier round by 13 bits in every pass. The controller doubles the
constants of the 12-bit tables, and it negates the constants of a negated result and lowers its rounding offset by
one, because -Round2(a, 13) = (-a + 4095) >> 13. Only bits 13 to 13 + WW - 1 of a sum are kept, where WW is the
work-bank width of the pass, so the sums are formed modulo 2^(WW + 13). The butterfly never clamps and shifts the
same output.

A 4-point step multiplies one element by the four constants of its column and adds the products to four
accumulators. The rotation operand registers take the element of the next cycle from the lane input or the held
vector whenever they fetch nothing, so every 4-point form keeps the cycle count of the latency budget.

In the inverse passes each element carries its level through three 32-entry registers beside the data: one
written with the input buffer, one loaded with the work bank and one shifted out with the output register.

Quantizer
---------

The quantizer (``uvtx_quant``) is six cycles deep. Its steps and reciprocals do not come with its first beat. The
context of every PC is queued when the PC enters the forward row pass, and the quantizer turns it into per-PC
factors before that PC's first beat arrives (at least three cycles, against a forward row latency of at least 9).
The reciprocal is doubled for tx_scale 1, which leaves a fixed rounding shift of 16, and three times the factor is
held in a register for the radix-8 multiplier. The doubled reciprocal needs 16 bits (recip(4) x 2 = 32,768 at
qidx 0) and its triple 18. The queue holds four contexts, and a PC's context leaves it when the PC's factors are
loaded. The step and the transform scale travel with each beat through the stages that use them, so the beats of
two PCs that share the pipeline (4x4 PCs are four cycles apart) each use their own.

.. list-table:: Quantizer stages
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - radix-8 digits of the coefficient, with its sign folded into the digit signs, and the eight rows of the
       product
   * - 2
     - eight rows to two, and the carry out of the low 16 bits
   * - 3
     - upper product bits and the level saturation, and radix-4 digits of the step
   * - 4
     - signed level, and the 24-bit dequantizer product reduced to three rows
   * - 5
     - dequantizer add and the tx_scale shift
   * - 6
     - clip to 18 bits and the sign of the dequantized value

4x4 hand-off
------------

A 4x4 PC uses neither transpose. In the column passes each lane holds one column and in the row passes one row,
so the forward column pass hands a whole 4x4 tile to the forward row pass, and the inverse row pass hands one to
the inverse column pass, through wiring (vector form). No corner turn is needed. The forward row pass and the
inverse column pass turn the tile back into four serial beats. 4x4 PCs do not toggle the transpose parity.

Transposes
----------

Each transpose (``u_fwd_transpose``, ``u_inv_transpose``) is a ping-pong pair of SRAMs (``u_sram0``, ``u_sram1``)
with a 4x4 corner-turn register at its write side. PC k uses SRAM k mod 2, counting only PCs larger than 4x4. The
write window of PC k (O cycles) ends before its read window starts, and the write window of PC k+2 starts after
the read window of PC k ends. At full rate both windows are exactly O cycles long and adjacent, so each transpose
SRAM is written for O cycles and read for the next O cycles.

Plane buffer
------------

The plane buffer has four SRAMs, ``u_sram_u0``, ``u_sram_u1``, ``u_sram_v0`` and ``u_sram_v1``. Transform blocks
alternate between SRAM 0 and SRAM 1 of each plane by their parity in the sequence of transform blocks of evaluated
blocks, so a not-evaluated block takes no parity slot. Each SRAM is a 256-word ring. Words are allocated in arrival
order, and the words of a transform block are freed in one step after its last re-read, so the ring stays in arrival
order. A 32x32 plane fills a ring, and its words are freed one at a time instead.

The word of a 32x32 plane with arrival index L = 8 x row + group (row 0 to 31, column group 0 to 7) is stored at
base + rotl8(L, s), where rotl8 is a left rotation of the 8-bit index and the base is the ring pointer at the
plane's first word. The passes read the column groups west to east and the rows top to bottom, so read j = 32 x
group + row takes the word with L = 8 x j mod 255 (L = 255 for j = 255), which equals rotl8(j, 3). A 32x32 plane
that follows a 32x32 plane on the same SRAM takes s = s' + 3 mod 8, where s' is the rotation of the plane before it,
and every other plane takes s = 0. Both planes have the same base, because each fills the ring. Read j of a 32x32
plane then takes the address at which the next 32x32 plane on that SRAM stores its word j. The re-read of the last
candidate therefore frees one word with each read, and the next plane's words are written into the ring behind it in
arrival order. A freed word can be written from the cycle after its read, under the rules below.

The write side and the scheduler each keep, for every SRAM, the rotation of its last transform block and whether
that block was 32x32. The write side updates its copy when it writes the first word of a plane, and the scheduler
when it issues the last PC of a transform block. Not-evaluated blocks change neither copy. After a 32x32 plane the
words come free in rotated order, so a plane of any other size waits until its ring is empty before its first word
is written. A 32x32 plane after a smaller one takes s = 0 and fills the ring in order as the smaller block is freed.

A residual word is written in a cycle in which its SRAM is neither read forward nor re-read. A write also never
changes an SRAM's output while a read of that SRAM waits to be captured. When ``adv`` falls after a read, the
read register has not yet taken the data, so that SRAM is not written until ``clk_adv`` has had its next edge. The
write side has its own clock, so without this rule it would see the SRAM as free during the stall. An SRAM's clock
gate is open exactly in the cycles in which it is accessed.

The write side reports the last word of each transform block and plane one cycle after the write, from a register.
The scheduler counts these reports per SRAM and checks the count in the issue cycle itself, so the write
arbitration, which depends on the reads of the same cycle, never reaches the issue decision. The issue happens in
the same cycle as with an unregistered report, because the count is also checked a cycle later than before.

``resid_ready`` is registered and high when the residual skid buffer has room. Words wait in the skid buffer while
their ring lacks space or has not yet emptied after a 32x32 plane, while their SRAM is busy or held by a stall, or
while their block's descriptor has not been decoded. Words of not-evaluated blocks are consumed and dropped without
a write.

Scheduler
---------

The scheduler issues a PC when all its words are written and none of its uses overlaps a use already issued
(reservation rule). Every pass and every transpose SRAM is used in a window [issue + start, issue + start + O),
with start taken from the kernel latencies. Since PCs issue in order, a window is compared only with the previous
PC's window on the same resource. The re-read path is one of these resources, because one sequencer and one delay
line serve all four plane SRAMs, so a PC's re-read window [issue + R, issue + R + O) is compared with the previous
PC's re-read window whichever SRAM that PC read. The forward-read and re-read windows on a plane SRAM are compared with every
pending window on that SRAM. A block that follows a larger one therefore waits for the difference in latency, and
outputs stay in order.

At r = 2 a forward-read window may overlap a pending re-read window on the same SRAM only when both read every
other cycle on opposite cycle parities. The scheduler checks this at issue, and otherwise treats the overlap as a
conflict.

The check is prepared a cycle ahead of the issue. The fields of the PC at the head of the block records (context,
timeline, reservation bounds, re-read entry, base address and rotation) are held in registers, and the check and the
issue use these copies. The copies are exact whenever a PC can issue. The head PC changes at an issue, and the
plane-buffer read window of that PC then holds the next issue off for at least its occupancy (4 cycles at 4x4). It
also changes when a block record arrives at an empty queue or a not-evaluated record leaves, and the check then
waits one cycle. No latency changes, because a PC's words are always written at least 4 cycles after its record
arrives.

The re-read of a PC starts R cycles after its forward read. Let N be the natural offset, from the forward read of a
word to the cycle in which reconstruction needs it, less the re-read path. R is the largest offset not above N
that meets the slot rule, and the re-read data are delayed by N - R cycles in registers on the 84-bit re-read
path. At r = 1, R is an odd multiple of O, so the re-reads of a plane fall in slots in which the forward pass reads
the other plane, and the delay is less than 2 x O. At 8x8, R is O more than a multiple of 4 x O, which keeps
the re-reads clear of the slots in which the words of the block two transform blocks later are written, so one
candidate never stalls the residual port, and the delay there is less than 4 x O. At r = 2, R is odd, so re-reads take the cycles that forward reads leave
free, and the delay is at most one cycle. Where it costs fewer flops, the forward column input is delayed by a few
cycles instead (44 bits a cycle against 84 on the re-read side), which moves N onto an allowed offset.

Each issued PC holds an entry in the re-read queue from its issue to the end of its re-read, and issue waits while
the queue is full. At one PC every O cycles, with the room checked a cycle ahead of the issue, a size keeps
floor((R + O) / O) + 2 entries. The queue has 16 entries, which 4x8 and 8x4 need.

.. list-table:: Re-read offsets by transform size (scheduler timeline of commit c83c5f3)
   :header-rows: 1
   :widths: 20 12 16 14 14 12 12

   * - Transform
     - O
     - Forward pad
     - N
     - R
     - N - R
     - Entries
   * - 4x4
     - 4
     - 0
     - 38
     - 36
     - 2
     - 12
   * - 4x8, 8x4
     - 8
     - 0
     - 108
     - 104
     - 4
     - 16
   * - 8x8
     - 16
     - 0
     - 162
     - 144
     - 18
     - 12
   * - 4x16, 16x4
     - 32
     - 1
     - 221
     - 221
     - 0
     - 9
   * - 8x16, 16x8
     - 64
     - 1
     - 331
     - 331
     - 0
     - 8
   * - 8x32, 32x8
     - 128
     - 0
     - 563
     - 563
     - 0
     - 7
   * - 16x16
     - 128
     - 1
     - 505
     - 505
     - 0
     - 6
   * - 16x32, 32x16
     - 256
     - 0
     - 865
     - 865
     - 0
     - 6
   * - 32x32
     - 512
     - 1
     - 1,483
     - 1,483
     - 0
     - 5


Access schedules
----------------

At r = 1 the cycles fall into slots of O cycles, and slot s holds the forward read of PC s. Over one period of two
transform blocks (4C slots for C candidates), PC s belongs to plane s mod 2 and to transform-block parity
floor(s / 2C) mod 2. With D = R / O (odd), every slot forward-reads one SRAM of one plane and re-reads one SRAM of
the other plane, so each plane SRAM is busy in 2C of the 4C slots.

.. list-table:: Plane SRAM slots at r = 1, one period of 4C slots (indices mod 4C)
   :header-rows: 1
   :widths: 10 30 30 30

   * - SRAM
     - Forward reads
     - Re-reads
     - Words written per period
   * - U0
     - 0, 2, ..., 2C-2
     - D, D+2, ..., D+2C-2
     - TW x TH / 4
   * - V0
     - 1, 3, ..., 2C-1
     - D+1, D+3, ..., D+2C-1
     - TW x TH / 4
   * - U1
     - 2C, 2C+2, ..., 4C-2
     - 2C+D, ..., 4C+D-2
     - TW x TH / 4
   * - V1
     - 2C+1, 2C+3, ..., 4C-1
     - 2C+D+1, ..., 4C+D-1
     - TW x TH / 4

.. list-table:: Worked periods at r = 1 (F forward read, R re-read, w free for writes)
   :header-rows: 1
   :widths: 18 10 18 18 18 18

   * - Case
     - SRAM
     - Slot 0
     - Slot 1
     - Slot 2
     - Slot 3
   * - C = 1, D = 1 mod 4
     - U0
     - F
     - R
     - w
     - w
   * -
     - V0
     - w
     - F
     - R
     - w
   * -
     - U1
     - w
     - w
     - F
     - R
   * -
     - V1
     - R
     - w
     - w
     - F
   * - C = 1, D = 3 mod 4
     - U0
     - F
     - w
     - w
     - R
   * -
     - V0
     - R
     - F
     - w
     - w
   * -
     - U1
     - w
     - R
     - F
     - w
   * -
     - V1
     - w
     - w
     - R
     - F

With one candidate the words of the next blocks arrive in the order U0, V0, U1, V1, one slot each, and the table
shows that each group finds its SRAM free for two consecutive slots in that order, so the residual port can run
at one word a cycle. With two and four candidates the port needs half and a quarter of its cycles, and each SRAM is
free in 2C slots of every period.

.. list-table:: Plane SRAM use by size and candidates, per period of two transform blocks
   :header-rows: 1
   :widths: 20 10 16 18 18 18

   * - Sizes
     - C
     - Period (cycles)
     - Forward reads per SRAM
     - Re-reads per SRAM
     - Writes per SRAM
   * - r = 1
     - 1
     - 4 x O
     - O
     - O
     - O
   * - r = 1
     - 2
     - 8 x O
     - 2 x O
     - 2 x O
     - O
   * - r = 1
     - 4
     - 16 x O
     - 4 x O
     - 4 x O
     - O
   * - r = 2
     - 1
     - 4 x O
     - O / 2 (even cycles)
     - O / 2 (odd cycles)
     - O / 2
   * - r = 2
     - 2
     - 8 x O
     - O (even cycles)
     - O (odd cycles)
     - O / 2
   * - r = 2
     - 4
     - 16 x O
     - 2 x O (even cycles)
     - 2 x O (odd cycles)
     - O / 2

At r = 2 a plane SRAM is busy in a quarter of the cycles on average, and fully busy only where a forward-read window
and a re-read window of the same SRAM overlap, which happens with two or more candidates.

The ring limits only 32x32, where one transform block fills a ring. With one candidate, counting from the issue of
the U PC of transform block k, the forward read of its plane starts at cycle 1 and its re-read at cycle N + 1, one
word every other cycle. Each re-read frees the address of the matching word of block k+2, which is written in the
next cycle, and that cycle is free because the SRAM is read only every other cycle. The last U word of block k+2 is
therefore written at cycle N + O and reported at N + O + 1. Block k+2 issues 4 x O cycles after block k, so a 32x32
block with one candidate holds its rate while N + O + 1 <= 4 x O, that is N <= 1,535 cycles. The V words follow the
same pattern O cycles later on their own SRAM, and the residual port carries one word every other cycle. With two
and four candidates only the last candidate's re-read frees words. It starts 2 x O and 6 x O cycles later, while the
period grows by 4 x O and 12 x O cycles. Every smaller size has room for at least two transform blocks in a ring.

The transposes need no table of their own. At full rate the transpose SRAM of PC k is written in one slot and read
in the next, while the other SRAM of the pair serves PC k+1, so each transpose SRAM makes one access every r cycles.

Latency
-------

The prediction stage waits on each intra transform block's reconstructed edge, so for each plane of an intra 4x4
block the last reconstruction beat must leave within 48 cycles of the block's last residual word, without
contention, counted from the ``clk`` edge that transfers the block's last residual word to the edge that transfers
the plane's last beat, with ``level_ready`` high. The budget below counts one beat through every stage at the depth allocated to it. A 4x4 plane is four
beats wherever it travels serially, and its last beat trails its first by three cycles at the plane-buffer read,
again after the forward row pass, and again after the inverse column pass, because each of the two vector
hand-offs waits for the last beat of the one before.

.. list-table:: Intra 4x4 latency budget, last residual word to last reconstruction beat of one plane
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Planned (cycles)
     - Design (cycles)
   * - plane-buffer write and first read
     - 2
     - 2
   * - read registers (beside the macro, per lane)
     - 2
     - 2
   * - forward column pass
     - 7
     - 4
   * - forward row pass
     - 7
     - 9
   * - quantization and dequantization
     - 4
     - 6
   * - inverse row pass
     - 7
     - 5
   * - inverse column pass
     - 7
     - 8
   * - reconstruction and output
     - 3
     - 3
   * - corner turns
     - 0
     - 0
   * - re-read alignment (taken on the re-read side)
     - 0
     - 0
   * - one beat through the pipeline
     - 39
     - 39
   * - serial beats (three at the read, three after each vector-to-serial hand-off)
     - 9
     - 9
   * - total, against the bound of 48
     - 48
     - 48

The design column follows from the pass latency tables and the scheduler timeline. It meets the bound with no
margin, so a stage that needs a cycle more must give it back elsewhere. The forward row pass, the inverse column
pass and the quantizer take five cycles more than planned, and the forward column and inverse row passes take five
fewer. The latency run measures 48 cycles. Re-read alignment adds nothing, because the re-read is taken early and
delayed.

An inter 4x4 block with four candidates issues its eight PCs 4 cycles apart, so candidate c of a plane leaves
8 x c cycles after candidate 0. Its last candidate takes 24 cycles more than an intra block. The bound does not
apply to inter blocks, and their latency is reported separately.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Instance
     - Macro
     - Word
   * - ``u_resid_buf/u_sram_u0``, ``u_sram_u1``, ``u_sram_v0``, ``u_sram_v1``
     - ``fakeram_256x128``
     - four (residual, prediction) pairs of one plane
   * - ``u_fwd_transpose/u_sram0``, ``u_sram1``
     - ``fakeram_256x128``
     - four forward column outputs
   * - ``u_inv_transpose/u_sram0``, ``u_sram1``
     - ``fakeram_256x128``
     - four inverse row outputs and their four levels

Each SRAM sits in a ``uvtx_sram`` wrapper with the macro as ``u_macro``. The macro has one read/write port, 256
words of 128 bits, a clock-to-output of 218 ps and a typical timing view only. Read data are registered beside the
macro and registered again in each lane.

.. list-table:: Plane word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 83:0
     - bits 83:0 of the residual word (sample k: residual at 21k+10 to 21k, prediction at 21k+20 to 21k+11)
   * - 127:84
     - written 0

.. list-table:: Forward transpose word (one column, rows 4g to 4g+3)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 32k+31 to 32k
     - forward column output for row 4g+k, sign-extended from 20 bits (k = 0 to 3)

.. list-table:: Inverse transpose word (one row, columns 4g to 4g+3)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 16k+15 to 16k
     - inverse row output for column 4g+k (k = 0 to 3)
   * - 64+16k+15 to 64+16k
     - level of the same position

The kit's simulation model of ``fakeram_256x128`` ORs every write into the stored word, so a rewritten word keeps
old ones. Every project simulation therefore uses the project's own model of ``fakeram_256x128``, with the same
ports and behaviour except that a write replaces the word. An enabled edge drives ``rd_out`` with the word stored
before the edge (also on a write), and an edge with ``ce_in`` low makes ``rd_out`` unknown, as in the kit's model,
so a design that relied on the output across an idle clocked edge would fail in simulation. A bench run rewrites a
word of every SRAM with a value that clears bits and checks the result at the outputs.

Budgets
=======

Throughput
----------

The 4K60 chroma load is 3840 x 2160 x 60 x 0.5 = 249 M samples/s, or 995 M sample evaluations/s with four
candidates. Four lanes give 4.24 G samples/s at 4 and 8 points and 2.12 G samples/s at 16 and 32 points, so the
unit is at most 47% busy, on 32x32 inter blocks with four candidates. The residual port carries 62 M words/s, 6% of
its capacity, and the level port 249 M beats/s. The size parameter ``LANES`` is 4. At 2 lanes the same load would
keep the unit 94% busy, and the 8x8 rate of one PC every 16 cycles needs 4.

Cell count
----------

The products of the passes set a floor under the cell count. The 8-point ADST takes 22 products a vector with
three-product rotations, and each lane starts a vector every 8 cycles, so the four passes need 11 x ``LANES``
products a cycle. One registered 21 x 15-bit product takes 3,438 cells with the flow's mapping (run 16), and the
units outside the passes take 90,553 cells in the run 14 netlist. Products and those units alone therefore come to
about 166,000 cells at 2 lanes and 242,000 at 4, before any bank, butterfly, buffer or controller. Both lie above the 104,000-cell limit
and the sign-off size bar of 156,000, so no lane count that the requirements accept meets the planned size of
about 52,000 cells.

Core and utilization
--------------------

The eight SRAMs take 8 x 16.72 x 84 um = 11,236 um². The planned core of about 240 x 150 um (36,000 um², 1.6:1) at
54% utilization, counting cells and SRAMs, leaves 8,200 um² for standard cells, an average of 0.144 um² for the
57,000 cells expected after hold fixing (52,000 from synthesis and about 5,000 hold buffers). The core is resized
from the first synthesis as A = (standard-cell area + 11,236 um²) / 0.54, width sqrt(1.6 x A) and height
sqrt(A / 1.6). The SRAM row needs 8 x 16.72 + 4 x 15 = 194 um of width for the macros and their channels, which
leaves about 46 um of a 240 um core for the gaps between pairs and the row ends. Its 84 um height leaves an engine
band of about 60 um.

Clock
-----

The period is 943 ps, 1 / 1.06 GHz. A register-to-register stage has 915 ps after the 28 ps setup uncertainty,
before the 5% OCV derate. An SRAM read takes 218 ps plus 10%, 240 ps, which leaves about 650 ps to the register
beside the macro. These SRAM figures rest on the macro's typical view and are estimates. From there a second register stage per lane carries the data to the multiplier trees spread over
the lanes. The SRAM inputs have a 50 ps setup and a 50 ps hold time, 55 ps each after the 10% derate. At the fast
corner the hold side needs about five buffers on each of the 928 SRAM inputs in use (94 on a plane SRAM, 138 on a
transpose SRAM), some 5,000 cells. The transform type, size and quantizer step registers fan out to every lane, so
they are duplicated per lane and kept from merging in synthesis.

Port budgets
------------

Each interface's budget applies to its signals in both directions, counted from the mean clock arrival at the
registers, with minimum delays of 0 and a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load on every port. Every input
goes straight to a register and every output comes straight from one, so the share left inside the macro is the
period less the budget and the setup uncertainty. Port registers sit at their edge.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - Interface
     - Budget
     - Clock
     - Left inside
   * - descriptor (``desc_*``)
     - 425 ps
     - ``clk``
     - 490 ps
   * - residual (``resid_*``)
     - 377 ps
     - ``clk``
     - 538 ps
   * - level/recon (``level_*``)
     - 472 ps
     - ``clk``
     - 443 ps
   * - RD result (``cost_*``)
     - 330 ps
     - ``clk``
     - 585 ps
   * - AHB-Lite
     - 1.0 ns
     - ``hclk``
     - 1.47 ns
   * - scan and other ports (shift)
     - 30% of 10 ns
     - scan clock
     - 6.97 ns

In shift, ``scan_en`` is timed to the ``SE`` pin of every scan flop and clock gate (84,726 pins on the global
placement of ece47ea), so the buffer tree on its net must fit in the 6.97 ns left inside. The flow builds that
tree for slew and load and repairs these paths for hold, which is the same check at either period, but not for
setup.

Cell mix
--------

SLVT cells are at most 28% of the cells, set by the product's leakage budget. Synthesis maps to RVT and LVT first,
and SLVT is used only where a path needs it, which matters on the multiplier-heavy passes.

Idle power
----------

With clocks running and no descriptors, the standard-cell power must be at most 15% of the sustained-workload
figure, set by the core's power state when its stream is paused. ``adv`` is low when nothing is in flight, so every
engine and SRAM stops at its root gate, and the table gates are closed. What remains is the clock tree up to the
root gates, the free-running registers (descriptor and residual skid buffers, output buffers, scheduler, write
side, configuration, synchronizers), the AHB slave and leakage. The ratio is measured from the netlist with the
sustained and the idle activity.

Static IR drop
--------------

The drop on each rail must stay within 3% of the supply, 21 mV at the typical corner (0.70 V), with each SRAM
counted at 5 mW. The macro's power pins are its M9 straps, and the encoder core is assumed to feed every one of them
along its full length with M9 straps of its own at the macro's 21.6 um pitch. The core's drop down to M9 adds to the
macro's, so the 3% is split. The macro's share is 1.5% (10.5 mV) on each rail, from its M9 straps to the cell rails
and the SRAM pins, and the core keeps the other 1.5%. The sign-off check still holds the macro to the locked 3%, and
the 1.5% share is the project's own target.

The estimate below is a hand calculation on the grid of the Floorplan section, not an analysis. Layer resistances are
the flow's ASAP7 layer RC values at minimum width, scaled to the strap width. That set has no M8 or M9, so those two
come from the platform's OpenRCX extraction rules, which agree with it within 2% on M5 to M7. The kit's technology LEF
gives no resistance. Via resistances are the flow's values per cut, divided by the cut count of the arrays that the
grid generator places.

.. list-table:: Grid elements
   :header-rows: 1
   :widths: 30 22 24 24

   * - Element
     - Size
     - Sheet or cut (ohm)
     - Element (ohm)
   * - M1 and M2 rails, in parallel
     - 0.018 um each
     - 1.27 and 0.83 per square
     - 27.9 per um
   * - M5 strap
     - 0.12 um
     - 0.46 per square
     - 3.86 per um
   * - M6 strap
     - 0.288 um
     - 0.38 per square
     - 1.32 per um
   * - M7 strap
     - 0.544 um
     - 0.40 per square
     - 0.74 per um
   * - M8 strap
     - 1.6 um
     - 0.34 per square
     - 0.21 per um
   * - M9 strap
     - 1.6 um
     - 0.36 per square
     - 0.22 per um
   * - V1, M1 to M2
     - cuts along the whole rail
     - 17.2
     - negligible
   * - V2 to V4, M2 to M5 stack
     - 3, 2 and 2 cuts
     - 17.2, 17.2 and 11.8
     - 20.2
   * - V5, M5 to M6
     - 2 cuts
     - 11.8
     - 5.9
   * - V6, M6 to M7
     - 4 x 7 cuts
     - 8.2
     - 0.29
   * - V7, M7 to M8
     - 21 x 7 cuts
     - 8.2
     - 0.056
   * - V8, M8 to M9
     - 14 x 14 cuts
     - 6.3
     - 0.032

The standard-cell load is spread evenly over the 148,600 um² of core outside the SRAMs (a 506.7 x 315.4 um core in
the 511.5 x 319.7 um die of run 24), where the run 24 tree database holds about 83,800 um² of standard cells (59.46%
utilization with the SRAMs). Each 100 mW then draws 0.96 uA/um² on each rail. The core is about 4.4 times its planned
area (see Core and utilization), so this is a sixth of the 5.8 uA/um² that 100 mW would draw over the planned
24,800 um². The M9 straps are fed along their length and add no drop. Each strap is taken as a line fed at both ends
under an even load, whose middle drops by an eighth of its current times its resistance, and the levels are added at
the centre of a 21.6 x 21.6 um mesh cell.

.. list-table:: Drop on VDD at the cell rails
   :header-rows: 1
   :widths: 52 24 24

   * - Path
     - 100 mW (mV)
     - 345.1 mW (mV)
   * - M9 to M7, through V8, 2.1 um of M8 and V7, one crossing per 21.6 x 21.6 um
     - 0.22
     - 0.76
   * - M7 strap between M8 straps 21.6 um apart
     - 0.89
     - 3.08
   * - V6, one crossing per 21.6 x 5.4 um
     - 0.03
     - 0.11
   * - M6 strap between M7 straps 21.6 um apart
     - 0.40
     - 1.38
   * - V5, one crossing per 5.4 x 5.4 um
     - 0.17
     - 0.57
   * - M5 strap between M6 straps 5.4 um apart
     - 0.07
     - 0.25
   * - M2 to M5 stack, one per 5.4 um of rail
     - 0.06
     - 0.20
   * - M2 and M1 rails between M5 straps 5.4 um apart
     - 0.05
     - 0.18
   * - total
     - 1.89
     - 6.53

VSS drops 0.18 mV less per 100 mW, because its M7 strap lies under its M9 strap and needs no length of M8. The
345.1 mW column is the busy standard-cell power of the run 15b tree database, an estimate with placement parasitics
and the latest busy figure on record.

An SRAM draws 7.1 mA on each rail through its M4 pins, the three M5 straps of its own grid and the 15 or 16 M6 straps
of each net above it. Its worst position is midway between two M7 straps of its net, where each M6 strap over it is
fed from both sides and half of its current runs down each neighbouring M7 strap. The SRAM's pins then drop 5.95 mV
with no standard-cell load: 2.18 mV on M6, 0.90 mV in the M5 to M6 vias, 0.40 mV on its M5 straps, 1.83 mV on M7
and 0.64 mV in the remaining vias and M8. The standard cells beside it add 0.56 mV per 100 mW, 7.9 mV in all at
345.1 mW. As placed, an M7 strap of each net crosses every SRAM, which shortens the M6 path.

The busy estimate therefore leaves the cell rails at 6.5 mV and the SRAM pins at no more than 7.9 mV, both within the
10.5 mV share. The share is reached at about 555 mW of standard-cell power, 1.6 times the busy estimate, or where the
local power density is 1.6 times the average over a few mesh cells. The placement density target of 0.62 holds the
local cell area to about 1.1 times its average, but the power per cell area is not even. The sign-off figure comes
from the IR check on the routed grid with the measured workload power.

Floorplan
=========

The outline is a rectangle 1.6 times as wide as high. The pins are placed by edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Edge
     - Layer
     - Pins
     - Signals
   * - West
     - M4
     - 196
     - ``desc_*`` and ``resid_*``, below the SRAM row
   * - East
     - M4
     - 180
     - ``level_*`` and ``cost_*``, below the SRAM row
   * - South
     - M5
     - 123
     - ``clk`` at the centre, ``rst_n``, ``hclk``, ``hresetn``, the AHB-Lite port, ``scan_en``, ``scan_in``,
       ``scan_out``
   * - North
     -
     - 0
     - the SRAM row

The eight SRAMs stand in one row along the north edge in data-flow order from west to east: U0, U1, V0, V1, the
forward transpose pair and the inverse transpose pair. The two SRAMs of each pair face each other across a channel of
at least 15 um that holds the pair's read registers, muxes and hold buffers. The macro's pins are on its west side,
so the western SRAM of each pair is mirrored to face east. Neighbouring pairs stand back to back.

The engines sit in the band south of the row in pipeline order, from the intake and residual write side at the west,
through the forward passes, quantizer and rate under the transposes, to the inverse passes, reconstruction, cost and
output at the east. The configuration registers sit beside the rate unit and the AHB slave at the south.

The output unit is fenced into an exclusive region at the east edge, 24 um wide, whose top row is the top of the
pin band where the level pins stand. It holds three times the unit's cell area with scan flops. Without the fence,
wirelength-driven placement put the unit 250 um from its pins and ``level_ready`` missed its 443 ps by 104 ps
(run 17).

.. list-table:: Power grid (each net at the pitch given)
   :header-rows: 1
   :widths: 10 12 12 14 52

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the standard-cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, and over each SRAM straps of its own that land on the macro's M4 power pins
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps, over the SRAMs too
   * - M7
     - vertical
     - 0.544
     - 21.6
     - straps
   * - M8
     - horizontal
     - 1.6
     - 21.6
     - mesh
   * - M9
     - vertical
     - 1.6
     - 21.6
     - mesh and the macro's power pins

Signals route on M1 to M7, and M8 and M9 carry power only.

Verification and sign-off
=========================

A reference model in Python is written from this specification before the RTL. It produces the stimulus and the
expected beats and results of each bench run as data files in ``tests/cases/``. The self-checking SystemVerilog
testbench is written from this specification by someone other than the RTL's author, and it compares every output
beat and result, and their order, with the model's.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content and checks
   * - workload
     - sustained inter 8x8 blocks with four candidates, prints ``FIGURE cycles_per_8x8`` (cycles per 8x8 PC, at
       most 16), gives the activity for power
   * - rates
     - inter 8x8 blocks with one and then two candidates, each at most 16 cycles per PC. Then runs of identical
       inter blocks of every transform size with one and two candidates, and four up to an occupancy of 32 cycles,
       at full rate with the outputs ready, each at most 2 x C x O cycles per transform block between the ends of
       its third and last block (``FIGURE cycles_per_block_...``). Then back-to-back intra 32x32 blocks, eight of
       ``bsize`` 12 and four of ``bsize`` 13, prints ``FIGURE cycles_per_32x32_bsize12`` and ``_bsize13`` (cycles
       per transform block between last V beats, at most 1,024)
   * - plane_gap
     - intra 8x8, 4x4, 4x8 and 8x4 blocks one at a time, each transform block's words right behind the
       descriptor with ``resid_valid`` low for two to five cycles before or among its V words
   * - latency
     - spaced intra 4x4 blocks, prints ``FIGURE latency_4x4`` (worst plane, at most 48), and the inter 4x4
       latency with four candidates. Pairs of intra 4x4 blocks in which the second descriptor arrives 0 to 11
       cycles into the first block's words, where the first block must keep its latency alone
   * - sizes
     - every size in random order, large to small and small to large, one to four candidates, every transform
       type at every size, flipped types at 4, 8 and 16 points, every chroma mode, the reduced set
   * - extremes
     - luma skip with non-DCT candidate types, no enabled candidate (CAND_EN 0 and disjoint enables), the lossless
       flag between normal blocks, qindex 0 without the flag, level and cost saturation, reserved codes, every
       index of both quantizer step tables on 4x4 blocks, the dequantizer clip at 16x16 and 32x32 in both
       directions, and inverse column ADST sums that clamp after a negation in both directions
   * - backpressure
     - random and long stalls of ``level_ready`` and ``cost_ready`` while plane writes are pending, and lossless
       results piling up behind a 1,500-cycle ``cost_ready`` stall
   * - sram_rewrite
     - rewrites a word of every SRAM with a value that clears bits, also across an output stall
   * - ahb
     - every register, every ERROR case, a configuration write while busy, hold, wait for idle, write and
       release, prints ``FIGURE ahb_max_wait_states``; every run fails an access with more than eight wait
       states
   * - reset_compute
     - ``rst_n`` alone in mid-traffic with back-pressure held, tables kept and defaults restored, AHB accesses
       during and in the first cycle after the reset, descriptor and residual words in the first cycle after it.
       The handshake outputs low from the edge at which the copies rise to the fourth edge after the release.
       Minimum-length resets 0 to 31 cycles ahead of a CAND_EN write, where ERROR must leave the reset value, and
       across the acknowledge of a LEVEL write and read, where OKAY means served and ERROR means no effect
   * - reset_fabric
     - ``hresetn`` alone during an AHB access with stream traffic running, an access in the first cycle after it

The mutant check needs 26 of 30 mutants over all modules and 14 of 20 in control logic caught, and the coverage
check needs 90% of the RTL's lines and branches from RTL freeze on.

Sign-off is the installed ``signoff`` command, configured in ``signoff/`` with the locked limits. It checks the bench
on the RTL and the netlists, coverage, mutants, equivalence, crossings, timing in both modes at the slow and fast
corners with extracted parasitics and 5% OCV, port budgets, electrical rules, placement, routing, the power grid,
static IR drop, DRC and LVS. The project's own scripts cover the rest: a scan shift simulation through every chain,
a four-state reset simulation in Icarus in which no control output (``desc_ready``, ``resid_ready``,
``level_valid``, ``cost_valid``, ``hreadyout``, ``hresp``) is unknown after reset, the SLVT share, the idle power
ratio and the utilization. The scan chains are 16, with chain 15 holding the ``hclk`` flops and chains 0 to 14
sharing the ``clk`` flops evenly. They are stitched by location after the first global placement, and stitched
again by clock leaf once the tree is built, before timing repair: the flops of one leaf follow each other, so
that the shift paths between flops on different leaves, which need hold buffers, are few. The leaves are taken in
the tree's own order, depth first from the ``clk`` pin with the later children of each clock net first, so that
neighbouring leaves share as much of the tree as they can and a shift path between them runs from a later clock
to an earlier one. A chain's scan output moves to its new last flop with only the buffers and inverters that serve
the port alone, so a chain's polarity may change while every functional load keeps its driver.

Measured figures
================

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Target
     - Measured
   * - cells after synthesis
     - about 52,000 planned, 104,000 locked
     - 551,805, 515,445 without buffers and ties (run 26); floor of products and other units about 166,000 at
       2 lanes and 242,000 at 4 (run 16)
   * - cells in the final netlist
     - synthesis plus about 5,000
     -
   * - core and die (um)
     - about 240 x 150, 1.6:1
     - die 511.5 x 319.7 (runs 12 to 26)
   * - utilization at floorplan
     - 54%
     - 54.29% of the core at the floorplan, 59.46% after the tree (run 24)
   * - SLVT share
     - at most 28%
     - 0.8% placed (run 26); 1.48% after the tree and repair (run 24)
   * - setup and hold slack, func and shift
     - at least 0
     - setup at SS in func after placement -133.8 ps, on ``resid_valid`` into the skid buffer (run 26), 0.0 ps
       on the RTL of d8cc222 (run 24); after the tree and repair -185.9 ps, hold -116.2 ps at SS, placement
       parasitics (run 24). Shift at global placement of ece47ea with the constraints of
       400ce5a, placement parasitics and ideal clocks, without the ``scan_en`` paths: setup -1,246 ps at SS and
       -71 ps at FF, on the bounded AHB write data crossing, and hold +10.7 ps at SS and +0.2 ps at FF
   * - ``scan_en`` to the ``SE`` pins, shift
     - setup and hold slack at least 0
     - -448 ns at SS at global placement of ece47ea, where the net is not yet buffered. With a buffer tree on
       that net alone (1,547 cells, a trial on the same database): setup +2,635 ps at SS and +4,369 ps at FF,
       the last pin 4.29 ns after the port at SS, and hold +49.5 ps at SS and +17.5 ps at FF with ideal clocks
   * - cycles per 8x8 PC, four, two and one candidates
     - at most 16
     - 16.00, 16.00, 16.00 (bench); every transform size meets 2 x C x O per transform block (bench run rates)
   * - intra 4x4 latency (cycles)
     - at most 48
     - 48 (bench)
   * - inter 4x4 latency, last of four candidates (cycles)
     - stated
     - 72 (bench)
   * - cycles per 32x32 transform block, one candidate, ``bsize`` 12 and 13
     - at most 1,024
     - 1,024.00, 1,024.00 (bench run rates)
   * - natural re-read offset N at 32x32 (cycles)
     - at most 1,535
     - 1,483 (scheduler timeline of commit c83c5f3)
   * - sustained-workload power (mW)
     - stated
     -
   * - idle power ratio
     - at most 15%
     - 4.54%, an estimate on the run 24 tree database with placement parasitics
   * - static IR drop, VDD and VSS
     - at most 3%; the macro's share 1.5%
     - 6.5 mV (0.93%) on VDD at the cell rails and at most 7.9 mV at an SRAM's pins at 345.1 mW of standard-cell
       power, a hand estimate on the grid as built (Static IR drop); no analysis of the routed grid yet
   * - AHB wait states
     - at most 8
     - 7 (bench)
