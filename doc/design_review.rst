====================================
Otisco-UVTX design review
====================================

Each case below was shown to fail on the plan as first written, and the specification now carries the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The kit's SRAM model ORs each write into the stored word. A forward transpose word rewritten by the next
       candidate reads back as the OR of both, so a residual of -5 (0x7FB) rewritten with +3 (0x003) still reads
       -5.
     - high
     - Every simulation uses the project's own ``fakeram_256x128`` model, in which a write replaces the word.
     - bench run sram_rewrite
   * - 2
     - Padding every size to an odd number of plane slots holds about 200 cycles of 128-bit data at 32x32 with
       four candidates, some 10,000 flops.
     - high
     - Slot alternation is kept only at 4 and 8 points. At 16 and 32 points forward reads take every other cycle
       and re-reads take the free cycles near their natural offset.
     - bench runs sizes and types, synthesis cell count by unit
   * - 3
     - After an 8x8 block with one candidate, a 4x4 block reaches the forward row pass while the 8x8 block's
       second row group is still in it, so data of two blocks mix and leave out of order.
     - high
     - The scheduler issues a plane-candidate only when none of its pass and buffer windows overlaps one already
       issued.
     - bench run sizes
   * - 4
     - With ``level_ready`` held low every engine gate is closed, and a compute reset never reaches the gated
       registers, so stale beats of the old block leave after the reset.
     - high
     - The synchronized reset forces on the gates of every register that has a reset.
     - bench run reset_compute, four-state reset simulation
   * - 5
     - With ``rst_n`` low for 10 us, a lambda-scale write waits about 3,200 ``hclk`` cycles and is applied after
       the reset. A fabric reset during a write lets the compute side sample cleared address and data, and a
       stale acknowledge can complete the first access after it.
     - high
     - A synchronized compute-ready flag makes the slave answer ERROR and drop an outstanding request. The
       compute side takes only request edges seen after its own reset, the slave raises no request until the
       acknowledge is low, and the held address and data have no reset.
     - bench runs reset_compute and reset_fabric
   * - 6
     - A configuration write held until the pipeline drains waits about 16,000 cycles behind a 64x64 inter block,
       and for ever if software has paused the consumer to reprogram.
     - high
     - CTRL.HOLD lowers ``desc_ready`` and STATUS.IDLE reports an empty pipeline. A configuration write while not
       idle completes with ERROR and no effect.
     - bench run ahb
   * - 7
     - With four-cycle corner turns and padding to odd 4-cycle slots, the intra 4x4 latency reaches 51 or 52
       cycles against the bound of 48.
     - high
     - A 4x4 block hands whole tiles between passes without a corner turn, re-read alignment is taken on the
       re-read side, and the cycle budget stands in the specification.
     - bench run latency (``latency_4x4``)
   * - 8
     - An inter 4x4 block with four candidates holds the forward pass for 32 cycles, so its last candidate leaves
       at 63 cycles or more.
     - medium
     - The bound applies to intra transform blocks, each plane from its last residual word to its last beat.
       Inter latency is reported separately.
     - bench run latency
   * - 9
     - Holding a whole plane SRAM until a block's re-read makes inter 8x8 blocks with one candidate take 28 to 40
       cycles per plane-candidate instead of 16.
     - high
     - Each plane SRAM is a ring freed one transform block at a time, transform blocks alternate between the two
       SRAMs of a plane, and writes use the cycles without reads.
     - bench runs rate and workload
   * - 10
     - For an 8x8 DCT_FLIPADST candidate, the inverse transpose word of row 0, columns 0 to 3, pairs those levels
       with the samples of columns 7 to 4.
     - medium
     - The inverse row outputs of flipped types are written in sample order beside the levels of the same
       positions.
     - bench run types
   * - 11
     - An inter 8x8 block at qindex 0 with every delta-q 0 is decoded with the Walsh-Hadamard transform, so a
       reconstruction from the DCT path drifts from the decoder's.
     - medium
     - Lossless blocks are not evaluated. Their words are discarded and one result flagged as not evaluated is
       sent.
     - bench run extremes
   * - 12
     - An inter 8x8 block with the luma skip flag set and ADST_ADST as a candidate is evaluated as ADST_ADST. AV1
       stores DCT_DCT for luma without coefficients and chroma inherits it, so with non-zero chroma levels the
       decoder applies an inverse DCT to ADST levels, and the model agreed with the RTL.
     - high
     - The luma skip flag makes every inter candidate DCT_DCT before the transform-set check.
     - bench run extremes
   * - 13
     - A 16x16 block is read from U0 every other cycle while the next one is written in the free cycles. An
       output stall stops the pipeline right after a read, and the write side, which keeps its clock, writes U0.
       The word is lost if U0's clock is stopped, or replaces the output that the read register has yet to take.
     - high
     - No write reaches an SRAM whose read waits to be captured. The word waits in the residual skid buffer with
       ``resid_ready`` low.
     - bench runs backpressure and sram_rewrite
   * - 14
     - With only candidate 3 enabled, an inter block with candidates 0 and 1 issues nothing, its plane-buffer
       region is never freed and no result is sent. The unit never becomes idle, so the write that would correct
       CAND_EN gets ERROR and only a compute reset recovers. CAND_EN = 0 does this to every inter block.
     - high
     - A block with no enabled candidate is not evaluated, like a lossless one, and sends one flagged result in
       order.
     - bench run extremes
   * - 15
     - After the rate tables are loaded, ``rst_n`` alone forces every gate open and loads the shared table write
       data into every entry, although the tables are specified to survive. The held AHB address and data have the
       same hazard in a fabric reset.
     - high
     - Only the gates of registers that have a reset are forced on. The table gates and those of the held address
       and data stay closed.
     - bench run reset_compute (tables kept)
   * - 16
     - A NONSEQ write in the first ``hclk`` cycle after ``hresetn`` rises meets a slave still in its synchronizer
       tail. With ``hreadyout`` reset high it completes with OKAY and no effect, and with it low the slave leaves
       reset with no record of the transfer.
     - high
     - The address-phase capture runs during the tail, and the transfer is held with ``hreadyout`` low and served
       once the slave is out of reset.
     - bench run reset_fabric (first access)
   * - 17
     - A frame with qindex 0, chroma delta-q 0 and a luma DC delta-q of 2 is not lossless in AV1, but the test on
       qindex and the chroma deltas discarded its blocks, so the prediction stage waited for an intra edge that
       never came.
     - high
     - The descriptor carries the segment's AV1 lossless flag, which alone decides.
     - bench run extremes

Review of the changed plan
==========================

The specification and interface, as changed by the findings above, were reviewed again from the requirements
alone. Each case was worked through the documents; the table gives what the built design does about it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 18
     - An 8x8 block followed by an 8x4 block: the shorter block's inverse column outputs start before the taller
       block's have ended, so two beats reach reconstruction in one cycle.
     - high
     - The scheduler reserves the input and the output window of every pass, the transpose SRAMs and the
       reconstruction, each compared with the previous plane-candidate.
     - bench run sizes (random sizes back to back); the pass controllers assert output order
   * - 19
     - An intra 4x4 block after an 8x8 block: re-reads of V0 and U1 meet on the one re-read path in the same two
       cycles, because re-read windows were compared only per SRAM.
     - high
     - The re-read path is a reserved resource of its own.
     - bench run sizes
   * - 20
     - A 128x128 inter block whose co-located luma transform blocks have different types: AV1 takes the type per
       chroma transform block, the descriptor gives one type per candidate.
     - high
     - None in this version. The descriptor's luma type applies to every transform block of the block, so mode
       decision must send such blocks with one luma type per candidate or split them. The interface states the
       rule.
     - not covered; listed as a limitation
   * - 21
     - A 4x4 DCT_FLIPADST block: the forward left-right flip was made only by the transpose addressing, which 4x4
       blocks bypass.
     - high
     - The lanes are reversed at the 4x4 hand-off when the row type is flipped.
     - bench run sizes (every 4x4 type)
   * - 22
     - HOLD set while a source sends words ahead of the held descriptor: IDLE counted those words and never rose.
     - high
     - Words that wait for a descriptor not yet accepted are left out of IDLE.
     - bench run ahb
   * - 23
     - A LAMBDA_SCALE write waiting during a minimum-length compute reset is answered ERROR and then applied.
     - medium
     - The compute side's request edge register leaves reset as "seen high", so only a new request is served.
     - bench run reset_compute
   * - 24
     - A ready input used only through its registered copy loses or repeats a beat.
     - medium
     - The raw ready moves the output register; only the pipeline enable uses registered buffer state.
     - bench run backpressure (one-cycle ready pulses)
   * - 25
     - 32x32 with one candidate: the natural re-read offset exceeds the ring's limit, so the rate is 1 to 3%
       below one block per 2,048 cycles.
     - medium
     - None. The stated 32x32 one-candidate rate is the measured one; the 8x8 rate, which the goals hold, is met.
     - not covered by a goal; listed as open
   * - 26
     - The macro keeping the whole 3% static IR-drop limit leaves none for the core's grid.
     - medium
     - The specification gives the macro 1.5% and the core 1.5%; the locked limit stays at 3%.
     - ir check and the macro's own share, at sign-off
   * - 27
     - Pass storage alone exceeds the planned standard-cell area.
     - low
     - Confirmed by the first synthesis (run 01). The core is sized from the synthesized netlist.
     - run 01
   * - 28
     - Fabric reset statements did not allow for the synchronizer cycles.
     - low
     - The interface gives the timing relative to the synchronized reset.
     - bench run reset_fabric
   * - 29
     - A CAND_EN write one edge after a descriptor transfer may miss that block.
     - low
     - None needed in the stated procedure: software sets HOLD and waits for IDLE before writing. The interface
       states that a write outside that procedure may or may not reach a block accepted in the same cycles.
     - bench run ahb (procedure)
   * - 30
     - EOB class 7 entries are stored but never used by the rate.
     - low
     - None. They are readable registers of the map; removing them is left to the next register-map revision.
     - not covered

Review of the pipelined design
==============================

The specification, as changed for the clock (registered advance enable, six-stage quantizer, operand fetch in the
kernel lanes, reconstruction error), was reviewed again from the requirements alone. The reviewer read no RTL.
Each case was then held against the RTL, and the table gives what the built design does about it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 31
     - The cost unit's result FIFO on the gated clock deadlocks: four owed results raise the full flag, ``adv``
       falls, and the results held for the last beat can never be read.
     - high
     - None needed in the RTL: the cost unit and its FIFO run on the free clock and only take values under their
       copy of ``adv``. The specification said otherwise and was corrected.
     - bench runs backpressure and workload
   * - 32
     - With the full mark at more than three owed results, an inter 8x8 block with four candidates stalls the
       pipeline for one to three cycles while the first three results wait for the last beat, giving more than
       16 cycles per 8x8 plane-candidate.
     - medium
     - Not seen: the workload run measures 16.00 cycles with four candidates. The mark stays as built, and the
       workload figure holds it.
     - bench run workload (goal)
   * - 33
     - The doubled reciprocal of q = 4 (qidx 0 at 16x32 and larger) is 32,768, which does not fit 15 bits.
     - medium
     - None needed in the RTL: the factor register is 16 bits and its triple 18. The specification now says so.
     - bench run extremes (32x32 at qindex 0)
   * - 34
     - Two 4x4 PCs share the six-stage quantizer, so U beats could be dequantized with V's step when the planes'
       delta-q values differ.
     - medium
     - None needed in the RTL: the step and the transform scale travel with each beat. The specification now says
       so.
     - bench runs extremes and sizes; no run holds two 4x4 PCs of different AC steps back to back on purpose
   * - 35
     - The reconstruction error method was not written down, so squaring the unclipped difference could not be
       ruled out.
     - low
     - The specification now states that the error is taken against the clipped sample, at most 2,047.
     - bench run extremes (full-scale residuals)
   * - 36
     - No work-bank width was given, and a 32-point inverse row of saturated dequantized values reaches about
       2.7 million (23 bits) before its row shift, so the modulo-2^(WW+13) sums could wrap.
     - low
     - The inverse passes clamp every butterfly sum (the specification's intermediate clamping), which bounds the
       bank at 21 bits in the inverse row pass. The widths per pass are now in the specification, written by the
       kernel generator from the bounds of every schedule.
     - kernel generator replay; bench run extremes

Review of the reset and decode changes
======================================

The specification and interface, as changed for the resets of each domain, the registered configuration decode
and the word placement of the kernel lanes, were reviewed again. Each case was held against the RTL, and the table
gives what the built design does about it. Edge 1 is the first ``clk`` edge at which the reset synchronizer
samples ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 37
     - A descriptor presented between edges 3 and 4. The unit copies are high from edge 3, where the domain
       enters reset, but ``desc_ready`` was cleared by the intake's copy only at edge 4, so the descriptor
       transferred at the edge that discarded it. ``resid_ready`` did the same, and ``level_valid`` and
       ``cost_valid`` were still high from edge 3 to edge 4.
     - medium
     - The four handshake registers are also cleared by the synchronizer output, so they are low from edge 3 and
       still rise at the fourth edge after the release. Only these four registers take the early net.
     - bench run reset_compute (handshake outputs checked from edge 3 to the fourth edge after the release)
   * - 38
     - A CAND_EN write whose address phase meets a minimum-length compute reset. The slave raised its request
       before it saw the compute-ready flag fall, the request reached the compute side after the configuration
       unit had left reset, and the write was applied while the slave answered ERROR.
     - medium
     - The configuration unit stays in reset, with the flag low, for ten edges after its copy falls. It leaves
       reset 12 or more edges after the flag falls, against the 10 that the crossing needs (the specification,
       Resets, gives the derivation).
     - bench run reset_compute (minimum-length resets 0 to 31 cycles ahead of a CAND_EN write)
   * - 39
     - An access served at edge 1, 2 or 3. The compute reset cleared its acknowledge at edge 4, so the
       acknowledge could be a one-cycle pulse that the ``hclk`` synchronizer missed, and a LEVEL write that had
       been applied was answered ERROR. An access strobe that met edge 4 also wrote its table entry and was
       answered ERROR.
     - medium
     - The acknowledge has no reset and is held until the request falls, the slave takes an acknowledge ahead of
       the falling ready flag, and nothing is written or acknowledged at the reset edge. Such an access is
       answered with its own response and read data, from registers without reset, and ERROR always means no
       effect. The interface states both outcomes.
     - bench run reset_compute (minimum-length resets across the acknowledge of a LEVEL write and read)
   * - 40
     - An intermediate of an 8-point vector placed outside words 0 to 15 of its region would be overwritten by
       the next vector, which is loaded into the other region while it computes. No stated rule excluded it.
     - low
     - None needed in the RTL. The kernel generator already allocates and places every 8-point value in words 0
       to 15, and the controller sets bit 4 for the upper region. The specification states the rule, and the
       generator's replay runs 8-point vectors back to back in both regions.
     - kernel generator replay (chains of 8-point vectors in alternate regions, seen to fail with one
       intermediate moved to word 20)
   * - 41
     - The data-phase breakdown gave at most eight ``hclk`` cycles, but an access that waits for the previous
       acknowledge to fall, with crossing wires at their bound, takes nine.
     - low
     - None needed in the RTL. The interface gives the worst case once, as eight wait states.
     - every bench run, which fails an access above eight wait states (``FIGURE ahb_max_wait_states``, 7)

Pass engine plan
================

The size miss led to a proposed change of the pass engines, the Pass engine plan: lanes rebuilt around
one rotation unit of four product trees with three-product rotations, a 32-word bank, one stream buffer, level
delay lines beside the inverse transpose and no butterfly forwarding into rotation operands. Its own estimate is
232,500 cells at four lanes and 155,600 at two. It was reviewed against the requirements and the changed plan
alone, and the cases below came out of that review. Four of them block it, so it has not been adopted, and the
specification above still describes the design as built. The review found the kernel operation counts, the
bit-exactness of the three-product rotation, the 8x8 rate and the 4x4 timeline sound, and did not check the stage
delays against the library, the generator's schedules in a 32-word bank, or the controller estimate.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - At ``LANES`` = 2 the unit table of the plan gives 155,600 cells without buffers and ties. Its own parts set
       a floor of 106,700 cells at two lanes (70,800 outside the passes, four controllers of 5,000 and eight lanes
       of four product trees at 1,984) before any bank, butterfly or buffer is counted. The locked limit in the
       specification (section Measured figures) is 104,000 cells, not the 156,000 that the plan calls the size
       check. At ``LANES`` = 4 the estimate is 232,500.
     - high
     - Not adopted. The sign-off command's size bar is 1.5 times the locked setting of 104,000, so 156,000, as the
       plan says, but the four-lane estimate of 232,500 misses it either way, and two lanes halve the 8x8 rate. The
       size stays open.
     - signoff size (run 12: 512,290)
   * - 43
     - Inter block with ``bsize`` 4 (4x8 chroma), ``luma_type0`` 2 (DCT_ADST) and one candidate. In the 8 cycles
       of a PC each forward row lane runs two 4-point ADST rows, each a 4-point step of 16 products followed by
       four NewSqrt2 products, so it needs 40 tree cycles against 32. The inverse row of the same block needs the
       same count with the 2896 pre-scale. Every 4x8 type with a DCT or ADST row fails the same way. The scaling
       cannot be folded into the step, because the reference rounds twice (a DC sum of 2 gives 1 through Round2
       by 13 and then by 12, and 2 with one rounding).
     - high
     - Open. A change that is taken up keeps a scaling multiplier at the forward row output and the inverse row
       input.
     - none yet
   * - 44
     - Intra 4x4 plane whose only non-zero level is 1 at C[0][1]. The quantizer beat at cycle 27 carries
       coefficient column 1, levels (1, 0, 0, 0) for rows 0 to 3, and output beat 0 (row 0, cycle 45) must carry
       levels (0, 1, 0, 0). A delay line only delays a beat, so it cannot turn column beats into row beats. Its
       fixed delay of 13 cycles (taps 5 and 8) would also have to be 16 + i - j cycles for level (i, j), which
       ranges from 13 to 19.
     - high
     - Open. A 4x4 corner-turn register for levels on the 4x4 level path.
     - none yet
   * - 45
     - An 8x8 chroma block (``bsize`` 6) followed by a 16x16 block (``bsize`` 9), one candidate each. The V PC of
       the 8x8 puts its last level beat into the first delay line at cycle b + 15 and needs it back at b + 43. The
       U PC of the 16x16 can start its inverse row input at b + 16, so for 27 cycles the line holds beats that
       must move every cycle and beats that must move every second cycle. In the other order the 16x16
       reconstruction ends at c + 183 and the 8x8 inverse column can start at c + 157 (c is the first 16x16 inverse
       column beat), which gives the same conflict in the second line for 26 cycles. Either way levels meet the
       wrong samples.
     - high
     - Open. Level FIFOs popped by the beat flags in place of fixed delay lines.
     - none yet
   * - 46
     - Back-to-back intra blocks with ``bsize`` 12 (32x32 chroma, one candidate). With the unchanged N of 1,483
       cycles, the words of transform block k+2 can be written only from N + O + 2 = 1,997 cycles after the forward
       read of block k starts, so block k+2 issues at 2,253 instead of 4 x O = 2,048. That is 205 cycles lost every
       two transform blocks, 9% below the half rate, while the plan states that all sizes keep their rates.
     - medium
     - Open, and it holds for the current plan too (design review, case 25): the 32x32 one-candidate rate.
     - none yet
   * - 47
     - The Booth digits are encoded once in the controller and shared by the four lanes. Each of the 96 digit
       select lines (four trees, eight digits, one, two and negate) drives 22 partial-product gates in each lane,
       88 gates spread over the lane row. The 485 ps rotation issue stage allows 60 ps of clock-to-output and 40 ps
       of Booth select, which does not cover this net, and the specification (section Kernel lanes) requires each
       lane to register its own copy of the control. With per-lane copies, 96 flops a lane (1,536 at four lanes)
       are missing from the budget.
     - medium
     - Open. Booth digits registered in each lane's control copy.
     - none yet
   * - 48
     - The units outside the passes add up to 82,700 cells at four lanes and 70,800 at two in the plan's own
       unit table, not about 75,000, because the level delay lines are left out. With 44 products at 500 cells
       the four-lane floor is 104,700, above the locked limit before any bank or buffer. The 60,000 cells that
       the budget section argues against are not a figure of the specification.
     - low
     - Open. The floor is restated against the size bar.
     - none yet
   * - 49
     - The rotation unit resolves into four result registers in cycle 1 and writes the bank in cycle 2, but the
       lane budget lists only operand and accumulator registers. At WW = 20 that is 80 flops a lane, 1,280 over
       the 16 lanes.
     - low
     - Open. Result registers added to the lane budget.
     - none yet
   * - 50
     - Tree 1 takes only x + y and trees 2 and 3 take y and x. Four independent single products need a fourth
       operand at tree 1, and a 4-point step needs the lane input there, because x + y would give twice the
       element. Neither select is in the lane table, and the 465 ps operand fetch stage includes neither it nor
       the inversion for a - b, about 40 ps more. Without the select the unit gives at most three single products
       a cycle, and identity 16 takes 6 cycles instead of 4 (the 8x4 ADST row still fits in 8 of 8).
     - low
     - Open. The operand select of the first tree shown with its delay and cells.
     - none yet

Review of the rotated plane ring
================================

The specification, as changed for the 32x32 rate (rotated 32x32 planes freed word by word in their last re-read)
and for the re-read queue depth, was reviewed again from the requirements alone. The reviewer read no RTL. Each
case was then held against the RTL, and the table gives what the built design does about it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 51
     - An intra 32x32 block followed at once by an intra 8x8 block. Re-read windows were compared only on one
       plane SRAM, and the last PC of a block (V) and the first of the next (U) never share one, so with an 8x8
       re-read delay of 40 the 8x8 U re-read would start while the 32x32 V re-read still runs, on the one
       re-read path.
     - high
     - None in the RTL, which already reserves the re-read path as one resource across the four SRAMs. The
       specification now says so (section Scheduler).
     - bench run sizes (sizes back to back, large to small and small to large)
   * - 52
     - The plan gave neither the depth of the re-read queue nor the rule that sizes it, nor whether issue waits
       on a full queue.
     - medium
     - The specification now gives the rule, the depth of 16 and the wait on a full queue (section Scheduler).
     - bench run rates (every size at its rate)
   * - 53
     - N = 1,483 at 32x32 was stated without its source, and R for the small sizes could not be derived, although
       the 32x32 rate keeps only 52 cycles of margin on N.
     - low
     - The specification lists O, N, R and the queue entries of every size from the scheduler timeline of a named
       commit.
     - none (document)
   * - 54
     - The plan did not say whether a not-evaluated block takes a transform-block parity slot, which the write
       side and the scheduler must agree on to find the plane before a 32x32 plane.
     - low
     - The specification now says that it takes none, as both sides already do.
     - bench run extremes (not-evaluated blocks among evaluated ones)
   * - 55
     - No bench run was sure to take the rotated ring through all its states: a 32x32 plane at a nonzero ring
       pointer, all eight rotations on both SRAM pairs (seven planes on pair 1), a smaller plane after a 32x32
       one, and a stall of ``adv`` just after a re-read has freed a word.
     - low
     - The 32x32 set now has eight ``bsize`` 12 blocks, so both pairs take all eight rotations, and the
       backpressure run ends with a pass over it under ``level_ready`` bursts. A smaller plane after a 32x32 one
       is in the sizes run, which failed with the empty-ring wait taken out of a trial copy of the RTL. Whether
       the sizes run puts a 32x32 plane at a nonzero ring pointer was not checked. Four candidates at 32x32 do
       not occur, because the inter set at 32 points has two types.
     - bench runs rates, backpressure and sizes

Review of the delay spine
=========================

The specification, as changed for the delay spine of the clock tree (section Clock structure), was reviewed from
the requirements and the specification alone, without the RTL, the scripts or any layout figure. The reviewer had
no cell delays, so its figures are estimates. Each case was then held against the tree step and the run 30
figures.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 56
     - Each spine stage drives the next stage and every root at its depth, so the merge moves the branches, and a
       second balance that only adds buffers cannot bring a moved branch back to its old arrival.
     - medium
     - The second balance brings every branch to the latest branch mean after the merge, as the first does, and
       the specification now says so. The absolute insertion is free, because the port budgets count from the
       mean register arrival. In the run 30 trial the merge moved the root gates 55 to 67 ps earlier, because
       the pin's net lost ten loads.
     - tree step log (``FLW-0957``, passes 4 and 5)
   * - 57
     - The text placed the enable register after "the branch balance", and there are now two. A buffer added by
       the second balance ahead of the latest root gate after the register's chain was fixed would clock a gate
       after the register.
     - medium
     - The enable register step runs after the second balance, and the specification now says so.
     - tree step log (``FLW-0977``)
   * - 58
     - The enable register's own chain shares nothing with the spine beyond the pin, so hold at a root gate's
       enable sees the derate over about 400 to 500 ps of clock on both sides (about 48 to 58 ps with the hold
       uncertainty), of the order of a flop's clock-to-output.
     - medium
     - Open. No root gate enable was among the hold misses of the run 30 tree (func and shift, SS and FF,
       placement parasitics), which had the same unshared chains; tapping the spine for the register's chain is
       not done.
     - timing of the run 30 tree
   * - 59
     - Every balance and the port register step measure at SS only, and the spine is cell delay while the deep
       branches carry more wire, which scales differently at FF, so branches balanced at SS can stand apart at
       FF. Late port registers are only reported.
     - low
     - Open. The run 30 clock report gives the branch means at FF (531.4 to 564.4 ps) beside those at SS, and
       the sign-off clocks check judges the port registers' skew.
     - ``make clock-report``; signoff clocks
   * - 60
     - In shift, if both clock pins carry the scan clock, the paths of the AHB crossing between the fabric
       registers and the compute registers, about 500 ps apart in insertion, would need about 540 ps of hold
       padding at SS.
     - medium
     - None needed as specified: shift times ``clk`` and ``hclk`` as their own clocks and the crossing under its
       own exceptions (section Clock-domain crossings). The shift timing of the run 30 tree showed no hold miss
       on those paths.
     - timing of the run 30 tree
   * - 61
     - The section Advance enable gave the SRAM gates the enable ``adv | rst``, while the plane buffer and the
       resets sections open them only for an access and never in reset.
     - low
     - A fault of the document: the RTL gates each SRAM on its own access (``sram_access``), qualified with
       ``adv`` in the transpose buffers. The section Advance enable now says so.
     - bench runs (the SRAM model's reads)
