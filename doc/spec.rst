===========================
Osmanthus-MHP specification
===========================

Osmanthus-MHP is the illumination-compensated multi-hypothesis inter predictor of the decoder test chip.
For each block it fits a local illumination compensation (LIC) model per reference list from the block's
templates, applies it to the L0 and L1 prediction samples, forms the weighted bi-prediction, blends up to
two extra hypotheses over an intermediate buffer, and sends 10-bit prediction samples to the
reconstruction partition.
The block is one flat ASAP7 hard macro, top module ``osmanthus_mhp``, clocked by ``clk_core`` and by
``clk_fabric`` at 400 MHz for its AHB-Lite register port.
The chip runs ``clk_core`` at 1.188 GHz (841.75 ps), half the 8K60 raster pixel clock, and the faster
speed grade at 1.30 GHz (769.23 ps).
This is release 2.2, the layout of release 2.1 signed off at both clocks.
Release 2.1 added clock gates on the RAM clocks and on rarely loaded register banks for power, as a
drop-in for release 2.0, which laid the grade out anew with the function of release 1.2.
Releases 1.0 to 1.2 were laid out and signed off at 1.188 GHz, releases 2.0 and 2.1 at 1.30 GHz.

The ports, registers and the outcome of colliding requests are given in the interface description.
This document gives the function, the arithmetic, the sequencing, the resets and the physical plan.

Sizes
=====

``LANES`` is the number of samples processed per cycle.
It is 8, which gives 8 x 1.188 = 9.5 Gsamples/s at the chip's clock against the 2.99 Gsamples/s of
8K60 4:2:0 (7680 x 4320 x 1.5 x 60), enough for three passes over every sample.
Three passes need 8.97 Gsamples/s, which leaves 6% headroom at 1.188 GHz and 16% at the 1.30 GHz grade
(10.4 Gsamples/s).

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - lanes
     - 8
   * - beat
     - 8 samples of one block in raster order
   * - block
     - width and height 4 to 64, powers of two, 2 to 512 beats
   * - template count N
     - 4 to 256, a power of two, 1 to 64 template beats of four samples
   * - descriptor queue
     - 4 descriptors
   * - template queue
     - 128 words of four samples per list (512 samples, two blocks at N = 256)
   * - reference result queue
     - 4 blocks
   * - intermediate buffer
     - two pairs of 256 x 128 RAMs, 512 beats of eight 16-bit samples per pair
   * - output queue
     - 16 beats

Sample formats
==============

Template samples are 10-bit unsigned.
A prediction sample is 16-bit signed two's complement at 14-bit precision, that is a 10-bit sample
value times 16.
Scale ``a`` is signed 8-bit with 5 fraction bits (1.0 is 32).
Offset ``b`` is signed 16-bit at the prediction precision.

In the formulas below every right shift is arithmetic and rounds half up:
``rnd(x, s) = (x + 2^(s-1)) >> s`` for ``s >= 1``.
``sat16(x)`` limits ``x`` to -32768 .. 32767 and ``clip10(x)`` limits it to 0 .. 1023.

Block descriptor
================

A descriptor is one 64-bit beat on ``desc_data``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``wcode``
     - block width is ``4 << wcode``, 0 to 4
   * - 5:3
     - ``hcode``
     - block height is ``4 << hcode``, 0 to 4
   * - 8:6
     - ``tcode``
     - template count ``N = 4 << tcode``, 0 to 6
   * - 9
     - ``lic0``
     - LIC on list 0
   * - 10
     - ``lic1``
     - LIC on list 1
   * - 13:11
     - ``widx``
     - bi-prediction weight index, 0 to 4
   * - 15:14
     - ``extra``
     - number of extra hypotheses, 0 to 2
   * - 16
     - ``alpha1``
     - weight of extra hypothesis 1: 0 is 1/4, 1 is -1/8
   * - 17
     - ``alpha2``
     - weight of extra hypothesis 2: 0 is 1/4, 1 is -1/8
   * - 23:18
     - reserved
     - zero
   * - 31:24
     - ``tag``
     - block tag, reported in ``LAST_TAG`` and ``ERROR``
   * - 63:32
     - reserved
     - zero

A descriptor is malformed when ``wcode``, ``hcode`` or ``widx`` is above 4, ``tcode`` is above 6,
``extra`` is 3, or a reserved bit is set.
A malformed descriptor is still processed, with ``wcode``, ``hcode`` and ``widx`` above 4 taken as 4,
``tcode`` above 6 taken as 6, ``extra`` of 3 taken as 2, and reserved bits ignored.
The first malformed descriptor after the ``ERROR`` register is cleared sets ``ERROR.DESC`` and records its
tag and the error code of the interface description.
The block takes beats for the descriptor with its fields replaced, which keeps it in step with a
neighbor that sends beats for the block as the replaced fields describe it.
Where the neighbor sends beats for other fields, or has itself fallen out of step, every later block is
predicted from misaligned beats,
so the firmware can set ``CTRL.HALT`` (from release 1.2) to stop the descriptor port at the first
malformed descriptor.
The port then accepts at most the descriptor at the next edge and nothing more until ``ERROR.DESC`` or
``CTRL.HALT`` is cleared, and every descriptor that was accepted is processed as above.
The interface description gives the edges.

A block has ``B = (4 << wcode) * (4 << hcode) / 8`` beats in each pass.
``tcode`` is used only when ``lic0`` or ``lic1`` is set.

Stream order
============

The neighbor sends every block's descriptor before any of the block's template or hypothesis beats,
that is, no beat of a block is transferred on or before the edge that transfers its descriptor.
After that the three streams (reference templates, reconstructed template, hypotheses) may run ahead of
each other within these limits:

* within a LIC block, the reference template waits for no reconstructed or hypothesis beat, and the
  reconstructed template waits for no hypothesis beat;
* no beat waits for a beat of a later block, or for a later block's descriptor to be accepted.

The limits follow from the block's queues.
The reference templates are queued in the template RAMs ahead of the reconstructed template, whose beats
are not accepted until the block's reference template is complete, and the template latency is counted
from the last reconstructed beat.
A LIC block's passes run after its parameters are fitted, and the hypothesis queue holds four beats, so
a neighbor that holds a block's template beats until its hypothesis beats have been transferred stops
the block for good as soon as the block has more than four hypothesis beats.
Pass 0 of a 64x64 block alone is 512 beats of 256 bits, as much as all four buffer RAMs hold, so no
queue within the block's RAMs could take a block's hypotheses ahead of its templates.
A descriptor can wait for earlier blocks' beats to free a place in the descriptor queue, which is why no
beat may wait for a later block's descriptor.

* A block with ``lic0`` or ``lic1`` set has ``N/4`` reference template beats and ``N/4`` reconstructed
  template beats. Each reference beat carries four samples of both lists, also when only one list has
  LIC on.
* A block with both clear has no template beats, and neither waits for nor uses a parameter set.
* Every block has ``(1 + extra) * B`` hypothesis beats: the B beats of pass 0, then the B beats of each
  extra hypothesis in order.

Template statistics
===================

For each LIC block and each list ``l``, with ``x`` the list's reference template samples and ``y`` the
reconstructed template samples, both in stream order (sample ``i`` of each goes together):

::

   Sx  = sum x_i          (18 bits)
   Sxx = sum x_i * x_i    (28 bits)
   Sy  = sum y_i          (18 bits)
   Sxy = sum x_i * y_i    (28 bits)

Sample ``j`` of a template beat (bits ``10j+9 .. 10j``) is sample ``4t + j`` of the template, where ``t``
counts the block's beats from 0.
The four samples of a beat are summed and accumulated in one cycle: each accumulator's feedback add closes
within one clk_core cycle.

Parameter fit
=============

With ``n = log2 N`` the least-squares fit of ``y = a x + b`` gives, per list:

::

   D = (Sxx << n) - Sx * Sx          (0 .. 2^36, 37 bits signed)
   M = (Sxy << n) - Sx * Sy          (37 bits signed)

If ``D = 0`` (flat reference template) the scale is ``a = 32``.
Otherwise the division uses most-significant-one normalization and a 64-entry reciprocal table:

::

   k   = index of the most significant one of D (0 .. 36)
   idx = (D >> (k - 6)) & 63     if k >= 6
         (D << (6 - k)) & 63     if k <  6
   R   = RECIP[idx],  RECIP[i] = floor((2^22 + 64 + i) / (2 * (64 + i)))   (32768 .. 16513)
   a   = min(127, max(-128, (M * R + 2^(k+9)) >> (k+10)))

``RECIP[i]`` is 2^21 / (64 + i) rounded half up, so ``R / 2^(k+15)`` approximates ``1/D`` to within
1/64: the index keeps the seven bits of ``D`` from its leading one, so the error is largest, 1.56%, just
below ``D = 2^k * 65/64``.
The offset follows from the scale:

::

   b = sat16( rnd( (Sy << 5) - a * Sx, n + 1 ) )

This is ``16 (Sy - a Sx / 32) / N`` rounded, the offset of the means at the prediction precision.
For ``D = 0`` it is the offset of the means with scale 1.0.
A list with LIC off gets ``a = 32`` and ``b = 0``, which leaves its samples unchanged.

Prediction
==========

Pass 0 takes L0 sample ``p0`` and L1 sample ``p1`` of each lane:

::

   q0 = sat16( rnd(a0 * p0, 5) + b0 )
   q1 = sat16( rnd(a1 * p1, 5) + b1 )
   v  = sat16( rnd(w0 * q0 + w1 * q1, 3) )

with ``w1`` = -2, 3, 4, 5, 10 for ``widx`` 0 to 4 and ``w0 = 8 - w1``.

Each extra hypothesis pass takes the hypothesis sample ``h`` from the L0 field (the L1 field is ignored)
and the intermediate sample ``v`` of the previous pass:

::

   v' = sat16( rnd( (8 - c) * v + c * h, 3 ) )

with ``c = 2`` for weight 1/4 and ``c = -1`` for weight -1/8.

The last pass of a block sends ``clip10(rnd(v, 4))`` to the output.

Passes and the intermediate buffer
==================================

Each pass moves one beat per cycle.
Pass 0 with no extra hypothesis goes to the output.
Otherwise pass 0 writes the intermediate buffer, and each extra pass reads the pair that the pass before
it wrote, blends its hypothesis in, and either writes the other pair or, as the last pass, goes to the
output.
The pair written toggles on every pass that writes the buffer.
Word ``w`` of a block (its beat ``w``) lies in RAM ``w mod 2`` of the pair, at address ``w / 2``.

Every RAM is single-ported, so a read and a write of one RAM in one cycle must never happen.
A pass reads a beat at a fixed number of cycles after the beat is issued to the lanes and writes it at a
fixed, larger number of cycles after issue, and the difference between the two is odd.
In a gapless stream of issues the word that one pass writes and the word that the next pass reads in the
same cycle then always lie in different RAMs, because a block has an even number of beats.
After a gap the two can meet, so the issue logic holds a beat for a cycle when its read would meet a
write in the same RAM.
It also holds the first beats of a pass until the previous pass has written the words that they read,
which only happens for blocks shorter than the write latency.
The hypothesis input has a small queue behind the port registers, and ``hyp_ready`` follows only the
space in that queue, so that these decisions are taken at issue, where every write slot is known.

Parameter sets
==============

Each lane holds an active and a shadow parameter set (``a0, b0, a1, b1``).
The fitted parameters of a block are loaded into every lane's shadow set.
The active set is replaced at the first beat of each block's pass 0, carried down the pipeline with the
data: by the shadow set for a LIC block, and by ``a = 32, b = 0`` for both lists for a block with both LIC
enables clear.
Only one fitted set can be reserved at a time.
It is reserved when the last reconstructed template beat of a LIC block is accepted and released when the
block's first beat swaps it into the active set.
While it is reserved, ``rectpl_ready`` stays low for the last beat of the next LIC block, so the shared
solver never holds two blocks and a shadow set is never overwritten before it is used.
Reference template blocks enter the reference side at least two cycles apart.

Template latency
================

The template latency is counted in clk_core cycles from the edge that transfers a LIC block's last
reconstructed template beat to the edge that loads both lists' scale and offset into the shadow sets of
every lane.
It is at most 24 cycles.
``LATENCY`` takes a block's value at the edge after the shadow load and reports the last and the
largest value.
A LIC block whose first beat waits only for its parameters is issued at the first edge after the shadow
load, and every lane loads its active set at the second, as that beat enters the lanes.
A beat of a block's last pass that enters the lanes while the output queue is empty raises ``pred_valid``
nine edges later.

.. list-table:: Latency budget
   :header-rows: 1

   * - step
     - cycles
   * - products from the template queue word already read ahead
     - 1
   * - sums of two product pairs, then the four-sample sums, and accumulation with the solver's list 0
       operands registered beside it
     - 3
   * - ``Sx * Sy`` as two 18x9 halves, their sum, and the numerator
     - 3
   * - scale: four 37x4 quarters of the product with the reciprocal, their sum, shift, then rounding and clip
     - 4
   * - offset of list 0: product and sum, then shift and saturation
     - 2
   * - list 1, one cycle behind list 0
     - 1
   * - distribution trunk, lane-group registers and the shadow load
     - 3
   * - total (limit 24)
     - 17

The denominator, its normalization and its reciprocal are computed after the reference template, before
the reconstructed template arrives, in one pipeline shared by both lists (list 1 one cycle behind), and
are kept with ``Sx``, the flat flag, ``tcode`` and the LIC enables in the reference result queue.
An entry is held from the start of the block's reference template until the solver takes the block, so
at most four blocks can be open on the template side.
``y`` is the same for both lists, so there is one ``Sy`` accumulator.

Throughput
==========

In steady state one beat of ``LANES`` samples is issued per cycle over all passes.
A 64x64 block with two extra hypotheses takes 3 x 512 = 1,536 cycles plus the template latency.
Cycles are lost only when the hypothesis stream has a gap, when the output queue has no credit, when a
LIC block's parameters are not yet loaded, after a gap that would make a buffer read meet a write, and
after a pass of a block with fewer beats than the write latency.
A pass that the next pass reads takes at least 8 cycles, so without LIC a 4x4 block with one extra
hypothesis takes 10 cycles and an 8x4 block with two takes 20.
With gapless streams and templates ahead, back-to-back LIC blocks issue at most one block every 20
cycles: 4x4 blocks at 0.8 samples per cycle, 8x8 blocks at 3.2.
For the sustained workload (back-to-back 64x64 blocks with two extra hypotheses, output always ready,
templates ahead) the rate is at least 7.76 samples per cycle.

Clocks
======

.. list-table::
   :header-rows: 1

   * - clock
     - period, chip
     - period, faster grade
     - drives
   * - ``clk_core``
     - 841.75 ps (1.188 GHz)
     - 769.23 ps (1.30 GHz)
     - everything but the AHB slave and the fabric side of the register bridge
   * - ``clk_fabric``
     - 2.5 ns
     - 2.5 ns
     - the AHB slave and the fabric side of the register bridge

The two clocks are asynchronous.
Register accesses cross through a four-phase request and acknowledge handshake, each direction through a
two-stage synchronizer, with the address, write data and read data held in registers that take no reset
and load only when a new request is raised.
The fabric side's read data register, which drives ``ahb_hrdata``, loads only at the edge at which the
acknowledge of an open request is seen, which is the edge at which ``ahb_hreadyout`` rises to end the
transfer, so ``ahb_hrdata`` changes at no other edge.

Resets
======

``rst_core_n`` and ``rst_fabric_n`` are active low.
Each passes through a two-stage synchronizer in its own domain, for assertion and for release, and the
synchronized reset is applied synchronously to every register of the domain.
A reset therefore takes effect at the second rising edge of its clock after the pin falls and is released
at the second rising edge after the pin rises.
Clock gates are enabled while their domain is in reset, so gated registers are reset too.
From the first edge at which the registers take the synchronized reset, every pipeline valid is low,
and after the release it stays low until a stream transfer enters the domain.
Outside a reset a clock gate is open only in a cycle in which its registers load: an input port register
in every cycle in which its ready output is high, any other register when a valid beat, word or
parameter set is written into it.
Every ready output, ``pred_valid`` and ``ahb_hreadyout`` come from registers, and each ready output and
``pred_valid`` is also gated by the synchronized reset, so it is low in every cycle in which the domain is
in reset, starting with the first cycle of the reset.
No transfer completes on an edge at which the domain is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_core_n``
     - 16 clk_core cycles (13.5 ns at 1.188 GHz, 12.3 ns at 1.30 GHz)
     - the whole datapath, every queue, the core registers and the core side of the bridge
   * - ``rst_fabric_n``
     - 4 clk_fabric cycles (10 ns)
     - the AHB slave and the fabric side of the bridge

The core reset must last 16 cycles so that its synchronized state is seen by the fabric side, which
samples it at 400 MHz through two stages, and answers pending and new AHB transfers with ERROR.
Both resets may be asserted together or apart, in any order.

A core reset alone clears all blocks in flight and every queue.
The neighbor restarts its streams after the reset with a new descriptor.
While the core domain is in reset every ready output and ``pred_valid`` are low, and the AHB slave
answers every transfer with an ERROR response.
A register write that the core had received before its reset either completed before the reset or is
lost with the rest of the core state.

A fabric reset alone clears the AHB slave and drops the request to the core.
The core keeps its registers, and a request that it had already seen is carried out once.
The held address and data are never changed by the reset, so a register that is written around a fabric
reset holds either its old or its new value, never a mix of the two.
After the reset the AHB slave waits until the core has ended any earlier handshake before it starts the
next one.

In test mode (``test_mode`` high) the reset synchronizers are bypassed and the clock gates are enabled,
so that the scan clock and the reset pins control every scan register directly.

Clock gating
============

The clock gates are integrated clock-gating cells behind the wrapper ``mhp_clock_gate``, all of them on
``clk_core``.
A gate latches its enable while the clock is low and passes the rising edge that ends a cycle in which
the enable is high, so the registers behind it load at the same edge as registers on the ungated clock
with that enable as their load condition.
All gates follow the same rules:

* The enable is the load condition of the registers behind the gate, and registers that load under one
  condition share one gate. Where a gate serves registers that load in different cycles (``LATENCY``,
  ``ERROR``, the latency count), its enable covers all of them and each register keeps its own
  condition behind the gate.
* The enable is ORed with the synchronized core reset, so the registers behind the gate take their
  synchronous reset (section "Resets").
* The test enable is ``test_mode``, which opens the gate in test mode, and every flop behind a gate is a
  scan flop on a chain.

Release 2.0 has the 193 gates of the first table, on the datapath's pipeline stages, queue entries and
port registers.
Release 2.1 adds the 30 gates of the second table to cut the workload power towards its goal of at most
50 mW at TT, with the function, registers, outline and pins of release 2.0.
Eight of them gate the RAM clock pins and 22 gate register banks that load rarely, 223 gates in all.

.. list-table:: Clock gates of release 2.0
   :header-rows: 1

   * - module (instances)
     - gate
     - gates
     - enable
     - registers
   * - ``mhp_lane`` (8)
     - ``u_port_gate``
     - 8
     - ``hyp_take``
     - hypothesis port register
   * - ``mhp_lane`` (8)
     - ``g_queue[0..3].u_queue_gate``
     - 32
     - ``queue_write`` at the slot
     - hypothesis queue slot
   * - ``mhp_lane`` (8)
     - ``u_shadow_gate``
     - 8
     - ``par_load``
     - shadow parameter set
   * - ``mhp_lane`` (8)
     - ``u_active_gate``
     - 8
     - ``active_load``
     - active parameter set
   * - ``mhp_lane`` (8)
     - ``u_sample_gate``, ``u_product_gate``, ``u_scaled_gate``, ``u_weighted_gate``, ``u_result_gate``
     - 40
     - valid of the stage before (``issue_valid`` to ``weighted_valid``)
     - lane stages 1 to 5
   * - ``mhp_blend_slice`` (8)
     - ``u_read_gate``
     - 8
     - ``pipe_valid`` of the read stage
     - read term ``read_term``
   * - ``mhp_blend_slice`` (8)
     - ``u_sum_gate``, ``u_value_gate``, ``u_result_gate``
     - 24
     - ``pipe_valid`` of the stage
     - ``blend_sum``, ``blend_value``, ``slice_result``
   * - ``mhp_ibuf``
     - ``u_write_hold_gate``
     - 1
     - ``write_valid``
     - write data beside the RAMs
   * - ``mhp_ibuf``
     - ``u_capture_gate``
     - 1
     - ``read_return_valid``
     - read capture beside the RAMs
   * - ``mhp_out_fifo``
     - ``g_entry[0..14].u_entry_gate``
     - 15
     - ``out_valid`` at the entry
     - output queue entry
   * - ``mhp_out_fifo``
     - ``u_port_gate``
     - 1
     - ``port_load``
     - ``pred_data`` port register
   * - ``mhp_param_dist``
     - ``u_trunk_gate``
     - 1
     - ``par_valid``
     - distribution trunk
   * - ``mhp_param_dist``
     - ``g_group[0..3].u_group_gate``
     - 4
     - ``trunk_valid``
     - lane-group register
   * - ``mhp_param_solver``
     - ``u_block_gate``
     - 1
     - ``block_valid``
     - held block
   * - ``mhp_param_solver``
     - ``u_base_gate``
     - 1
     - ``second_list``
     - offset numerator base
   * - ``mhp_param_solver``
     - ``u_op_gate``
     - 1
     - ``op_load``
     - operands of one list
   * - ``mhp_param_solver``
     - ``u_m1_gate`` to ``u_m3_gate``, ``u_s1_gate`` to ``u_s4_gate``, ``u_o1_gate``
     - 8
     - valid of the stage before (``op_valid`` to ``s4_valid``)
     - numerator, scale and offset stages
   * - ``mhp_param_solver``
     - ``g_out[0..1].u_out_gate``
     - 2
     - ``o1_valid`` of the list
     - parameter set of the list
   * - ``mhp_tpl_stats``
     - ``u_ref_port_gate``, ``u_rec_port_gate``
     - 2
     - ``reftpl_ready_q``, ``rectpl_ready_q``
     - template port registers
   * - ``mhp_tpl_stats``
     - ``u_ref_square_gate``, ``u_ref_square_sum_gate``, ``u_ref_accumulator_gate``
     - 3
     - ``ref_valid_q``, ``r1_valid``, ``r2_valid``
     - reference squares, sums and accumulators
   * - ``mhp_tpl_stats``
     - ``u_d1_gate`` to ``u_d5_gate``
     - 5
     - ``d1_input_valid``, then the valid of the stage before
     - denominator, normalization and reciprocal
   * - ``mhp_tpl_stats``
     - ``g_result[0..3].u_header_gate``
     - 4
     - ``r3_done`` at the entry
     - reference result queue, sums of the entry
   * - ``mhp_tpl_stats``
     - ``g_result[0..3].g_list[0..1].u_fit_gate``
     - 8
     - ``d5_valid`` at the entry and list
     - reference result queue, fit of the entry and list
   * - ``mhp_tpl_stats``
     - ``g_buffer[0..2].u_slot_gate``
     - 3
     - a shift into the slot or a queue word arriving at it
     - template words read ahead
   * - ``mhp_tpl_stats``
     - ``u_cross_product_gate``, ``u_cross_pair_sum_gate``, ``u_cross_product_sum_gate``,
       ``u_cross_accumulator_gate``
     - 4
     - ``rec_valid_q``, ``c1_valid``, ``pair_valid``, ``c2_valid``
     - cross products, their sums and the cross accumulators

.. list-table:: Clock gates added in release 2.1
   :header-rows: 1

   * - module (instances)
     - gate
     - gates
     - enable
     - registers
   * - ``mhp_buf_ram`` (4)
     - ``u_clock_gate``
     - 4
     - ``chip_enable``
     - clock of the 256x128 RAM
   * - ``mhp_tpl_ram`` (2)
     - ``u_read_gate``
     - 2
     - ``read_enable``
     - read clock of the 128x64 RAM
   * - ``mhp_tpl_ram`` (2)
     - ``u_write_gate``
     - 2
     - ``write_enable``
     - write clock of the 128x64 RAM
   * - ``mhp_tpl_queue`` (2)
     - ``u_write_data_gate``
     - 2
     - ``push``
     - ``write_data_q``
   * - ``mhp_desc_fifo``
     - ``g_entry[0..3].u_entry_gate``
     - 4
     - ``port_taken`` with the write pointer at the entry
     - descriptor queue entry
   * - ``mhp_desc_fifo``
     - ``u_error_report_gate``
     - 1
     - ``port_taken``
     - ``desc_error_code``, ``desc_error_tag``
   * - ``mhp_sched``
     - ``u_next_gate``
     - 1
     - ``sd_pop``
     - ``next_*`` descriptor fields
   * - ``mhp_sched``
     - ``u_block_gate``
     - 1
     - ``block_load``
     - ``block_*`` descriptor fields
   * - ``mhp_param_dist``
     - ``u_latency_gate``
     - 1
     - ``par_slot_take | latency_running | par_loaded``
     - ``latency_count``, ``lat_cycles``
   * - ``mhp_out_fifo``
     - ``g_tag[0..7].u_tag_gate``
     - 8
     - ``tag_push`` at the slot
     - block tag queue entry
   * - ``mhp_regs``
     - ``u_last_tag_gate``
     - 1
     - ``blk_done``
     - ``LAST_TAG``
   * - ``mhp_regs``
     - ``u_latency_gate``
     - 1
     - ``lat_valid | clear_counts``
     - ``LATENCY`` last and largest value
   * - ``mhp_regs``
     - ``u_error_gate``
     - 1
     - ``desc_error | clear_error``
     - ``ERROR`` flag, code and tag
   * - ``mhp_regs``
     - ``u_scratch_gate``
     - 1
     - write of ``SCRATCH``
     - ``SCRATCH``

The register file's gates open with a register write, so after a core reset a register access can open
a gate as a stream transfer can.

RAM clock gates
---------------

A RAM acts at the edge after the one that loads its enable register, which is ``chip_enable`` for a
buffer RAM and ``read_enable`` or ``write_enable`` for a template RAM (registers in ``mhp_tpl_queue``).
Each RAM gate is therefore enabled by the registered enable pin that it serves, and not by the request
term that loads that register, so the RAM sees an edge exactly in the cycles in which its enable is set.
A gate enabled by the request term would pass the edge before the access and block the access itself.
The RAM inputs also stay still between accesses, because the buffer RAM's address register loads only
with an access, the template queue's write data register loads only with a push, and the template RAM
addresses are the queue pointers, which step only after an access.

Register bank gates
-------------------

The register banks were chosen by ``make bank-selection`` from the sign-off activity, the power at TT
and the setup slack at SS of release 2.0 (run 09).
A bank is one RTL register, and it is a candidate when it has at least 8 flops on an ungated clock and
its D changes in under 10% of the workload's cycles.
The selection gated 26 banks with 370 flops, which took 0.60 mW of register power in run 09.
Three kinds of register are never gated:

.. list-table::
   :header-rows: 1

   * - kind
     - left out in release 2.1
     - reason
   * - registers without a reset
     - ``held_wdata``, ``held_rdata``, ``reg_wdata`` and ``fabric_rdata`` of the register bridge
     - a gate opened by the reset would reload them while the other domain captures them
   * - registers with no load condition
     - port registers such as ``u_ahb.port_wdata``, pipeline stages that load in every cycle such as
       ``u_blend.pipe_*``
     - they load in every cycle, so a gate would save nothing
   * - banks with under 60 ps of D slack at SS
     - ``u_regs.blocks`` (56 ps), ``u_out_fifo.blk_done_tag`` (58 ps), the template queue counts (37 to
       40 ps)
     - the load condition needs about 50 ps of slack at SS to drive a gate

The selection reads the D slack, which bounds the slack of the load condition from below, and its
threshold of 60 ps keeps 10 ps in hand because a gate is clocked ahead of its bank.

RAM power model
---------------

The kit's RAM Liberty charges every clock edge in full, whatever the enable, while a RAM in silicon
draws much less on an edge with its enable low.
The saving that the RAM clock gates show in this flow's power figures is therefore larger than a RAM in
silicon would show, and the RAM part of every power figure of this macro is an estimate.

Test
====

Every register is a scan register with a synchronous reset, except the synchronizers, which stay off the
chains.
Sixteen chains on clk_core (``scan_in[15:0]`` to ``scan_out[15:0]``) and one on clk_fabric
(``scan_in[16]`` to ``scan_out[16]``) are stitched by location after placement.
``scan_en`` selects shift.
The scan ports are in the RTL, with the scan outputs driven low until the chains are stitched.
ASAP7 scan flops have an inverting output, so a chain can invert its data between scan in and scan out.

Units
=====

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``osmanthus_mhp``
     - top level: port registers' owners, reset synchronizers, scan ports
   * - ``mhp_desc_fifo``
     - descriptor port register, checks, four-entry queue read by the scheduler and by the template side
   * - ``mhp_tpl_queue``
     - one list's reference template in a 128x64 two-port RAM, four samples a word
   * - ``mhp_tpl_stats``
     - template port registers, reference side (``Sx``, ``Sxx``, denominator, normalization and
       reciprocal, reference result queue), cross side (``Sy``, ``Sxy``), parameter reservation
   * - ``mhp_param_solver``
     - numerator, scale and offset, list 0 then list 1, shared
   * - ``mhp_param_dist``
     - pipelined fan-out of the parameters to every lane, latency count
   * - ``mhp_lane``
     - one lane: hypothesis port register and queue slice, active and shadow parameters, LIC on L0 and L1,
       weighted bi-prediction
   * - ``mhp_blend``, ``mhp_blend_slice``
     - extra hypotheses over the intermediate buffer, output rounding and clip, one slice per lane
   * - ``mhp_ibuf``
     - four 256x128 RAMs as pairs A and B, with read capture and write registers beside them
   * - ``mhp_sched``
     - block and pass sequencing, issue with read and write slot tracking, parameter swap, output credits
   * - ``mhp_out_fifo``
     - 16-beat output queue and ``pred_data`` port register
   * - ``mhp_regs``
     - registers in the core domain
   * - ``mhp_ahb_slave``, ``mhp_reg_bridge``
     - AHB-Lite slave on clk_fabric and the handshake into clk_core
   * - ``mhp_sync``, ``mhp_reset_sync``, ``mhp_clock_gate``, ``mhp_tpl_ram``, ``mhp_buf_ram``
     - the only modules that instantiate synchronizer, clock-gate or RAM cells

Signals between units
---------------------

All are in the clk_core domain.
``rst`` is the synchronized core reset, active high.
A pulse is high for one cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``sd_valid``, ``sd_pop``, ``sd_data[31:0]``
     - descriptor queue, scheduler
     - head descriptor for the scheduler, in the descriptor layout with malformed fields already replaced
       and reserved bits zero; ``sd_pop`` takes it
   * - ``td_valid``, ``td_pop``, ``td_tcode[2:0]``, ``td_lic[1:0]``
     - descriptor queue, template side
     - next descriptor with ``lic0`` or ``lic1`` set; other descriptors are skipped on this port
   * - ``desc_error``, ``desc_error_code[4:0]``, ``desc_error_tag[7:0]``
     - descriptor queue, registers
     - pulse when a malformed descriptor is accepted
   * - ``ctrl_enable``
     - registers, descriptor queue
     - ``CTRL.ENABLE``
   * - ``ctrl_halt``, ``error_desc``
     - registers, descriptor queue
     - ``CTRL.HALT`` and ``ERROR.DESC``; the queue's ready register loads low while ``ctrl_halt`` is
       set and ``error_desc``, ``desc_error`` or the check of the descriptor in the port register shows a
       malformed descriptor
   * - ``par_slot_free``
     - scheduler, template side
     - no parameter set is reserved; falls the cycle after ``par_slot_take``
   * - ``par_slot_take``
     - template side, scheduler
     - pulse in the cycle after the last reconstructed beat of a LIC block was transferred
   * - ``lane_par_load[LANES-1:0]``, ``lane_params[48*LANES-1:0]``
     - parameter distribution, lanes
     - lane ``i`` loads its shadow set from bits ``48i+47 .. 48i`` (``a0`` in 7:0, ``b0`` in 23:8,
       ``a1`` in 31:24, ``b1`` in 47:32) at the end of a cycle with its load bit high
   * - ``par_loaded``
     - parameter distribution, scheduler
     - pulse in the cycle in which every lane's load bit is high
   * - ``lat_valid``, ``lat_cycles[7:0]``
     - parameter distribution, registers
     - pulse with the template latency of the block just loaded
   * - ``blk_done``, ``blk_done_tag[7:0]``
     - output queue side, registers
     - pulse when the last prediction beat of a block is transferred
   * - ``tpl_idle``, ``pred_idle``, ``desc_empty``
     - units, registers
     - nothing open or in flight in that unit

Floorplan
=========

The outline is the synthesized cell area plus the 6,180 um2 of the six RAMs, divided by the starting
utilization of 54%, with the long edge north at about 2:1.
The synthesis of the RTL as signed off (the freeze with the change listed under "RTL freeze") gives
5,990 um2 of cells, so the die is (5,990 + 6,180) / 0.54 = 22,536 um2, at 2:1 an outline of
211.842 x 106.380 um (the first synthesis, before the last RTL changes, gave 5,737 um2 and 209.6 x 105.3 um).
From the freeze on this outline is a fixed figure of the floorplan, and the floorplan stage prints the
outline that the current synthesis would give beside it.

The core stands one row (0.27 um) inside the south and north die edges and four sites (0.216 um) inside
the west and east edges.
The M1 and M2 rails, their via stacks and the strap ends then end inside the die, as do the shapes that
the cells draw up to 22 nm past their outlines, and every shape of the layout lies within the die that
the neighboring partition abuts.

.. list-table::
   :header-rows: 1

   * - region
     - place
   * - lane field
     - the west 80% of the north edge, lane 0 at the west end; each lane's column lies under its own pins
   * - control field
     - the east 20%: template queues, statistics, solver, descriptor queue, scheduler
   * - intermediate buffer
     - four 256x128 RAMs (16.72 x 84 um) in a row on the core's south edge under lanes 5 to 7, mirrored
       about the x axis, each with a 10 um pin channel on its west side, where all its pins are
   * - template RAMs
     - both 128x64 RAMs (8.36 x 33.6 um) on the core's south edge in the control field
   * - register port
     - west edge, beside its pins

The RAM row with its channels and 1 um halos is 115 um wide, wider than three lane columns of equal
area, so lanes 5 to 7 start at the west edge of the first RAM's channel and lanes 0 to 4 share the field
west of it.
Each column is sized to the same free area: lanes 0 to 4 are about 12.6 um wide at full height
(1,325 um2 each) and lanes 5 to 7 about 34.7 um wide above the RAMs (1,554 um2 each).
An 84 um RAM leaves a band of 21 um above it, which a lane of about 450 um2 of cells could not fill at a
sensible density in a narrow column.

The north edge carries 530 pins on M5, spread over the free tracks of each lane column, in the order of
the interface description.
The west edge carries 153 pins on M4: the scan pairs, scan enable, test mode, clocks and resets, then
the AHB-Lite port.

Each lane's datapath registers (its lane and blend slice registers, its bits of the output queue and of
``pred_data``) are placed by script before global placement, in bit order, one per 1.728 um slot in
every third row of its column, ordered north to south by pipeline stage, and are held fixed.
After detailed placement and after routing each must lie within its column and within 2 um of its
scripted site.

Spare cells
===========

The layout carries spare cells (since release 1.1), so that a later functional change of a few
flip-flops and some tens of gates can be made in the metal and via layers alone, with every base layer
kept.
They are grouped in clusters of fourteen spares and one tie cell, abutted in one row.

.. list-table:: One cluster
   :header-rows: 1

   * - cells
     - count
     - reason for the size
   * - DFFHQNx1, DFFHQNx2
     - 1 each
     - the register cells of the netlist before scan; the x2 drives a longer net
   * - INVx2
     - 2
     - inverts or drives a few gate inputs at the cluster
   * - BUFx4
     - 1
     - buffers a net that the change lengthens
   * - NAND2x1, NOR2x1
     - 2 each
     - the most common gates of the netlist, at its usual drive
   * - XOR2x2
     - 1
     - the kit's XOR2x1 is wider and slower
   * - AOI21x1, OAI21x1
     - 1 each
     - a gate with a third input where a change needs one
   * - TIEHIx1, TIELOx1
     - 1 each
     - constants for the changed logic
   * - TIELOx1 (the cluster's tie cell)
     - 1
     - ties every input of the cluster's spares; not a spare

The cells are LVT, like the flops and most of the logic.
A cluster is 6.264 um wide and covers 1.691 um2.

The clusters stand on a staggered lattice over the core, with points every 26 um along each lattice row,
rows 13 um apart and every other row shifted by 13 um.
Such a lattice leaves no point of the plane farther than a quarter of the point pitch plus half the row
pitch, 6.5 + 6.5 = 13 um, from a lattice point (Manhattan), for the least number of clusters at that
distance.
Each lattice row is closed by a point 6.5 um from the west or east edge of the core where its own points
end farther from it.
A point on a RAM or its halo moves to the nearest row piece that holds the cluster, or is dropped where
that is farther than half the row pitch.
Beside the RAMs a few places for a register are still more than 14 um from a cluster, and each gets a
cluster of its own at the nearest row piece, the farthest place first.
Every site where a scan flop fits, and every slice register, then lies within 14 um of the centre of a
cluster, so that each register of the design lies within 15 um of one after detailed placement.
The synchronizer flops (DFFHQNx1, 1.08 um) fit a 1.24 um strip east of the east template RAM that no
cluster reaches, so they are judged where they are placed.
In release 1.1 the lattice gave 85 clusters on this outline and the RAM edges 4 more, 89 in all, with
1,246 spares and 89 tie cells (150.5 um2), 2.25% of the 6,700.6 um2 of logic cells (the netlist after the
scan flops replace the functional ones, before any buffer is added).
The bounds are 1.5% and 3%.
Every lane column and the control field hold clusters, and so do the RAM pin channels, where a cluster
takes 6.3 um of a 9.9 um row piece.
Within 26 um of a register of the routed layout of release 1.1 there are four clusters at the median,
which is eight spare flip-flops and 48 spare gates for a change there.

Every input of a spare, a flip-flop's D and clock pins included, is on the net of its cluster's own tie
cell, and every output is left open.
An input tied low gives each spare a constant output and draws no crossover current, and the spare
flip-flops take no clock power.
The clusters are created at the scripted placement before global placement, in rows that the slice
registers leave free, and are placed FIRM, so that no placement moves them.
The cells and their tie nets are dont_touch, so that no repair, resizing, buffering or removal takes
them at any later stage.
The spare flip-flops' clock pins are on a tie net, so the clock-tree builder finds no sink there, and
scan stitching takes only the scan flops, so the spares stay off the tree and off the chains.
The flow's check of unclocked register pins accepts exactly these clock pins.

A metal-only change takes the spares nearest to the logic that it changes, from the spare-cell listing.
It takes each chosen spare's inputs off the tie net, wires them and the spare's output to the changed
logic, and routes the changed nets, with every cell and every other wire where it is.
A spare flip-flop that the change takes gets its clock from the nearest leaf net of the clock tree, and
the leaf's skew and the new register's setup and hold are timed again at every corner.
Such a flip-flop is no scan flop and is on no chain.
Scan can then neither load nor observe it, so the stuck-at faults of the logic that feeds only that
flip-flop are not detected, and the logic behind it sees an uncontrolled value in test, which ATPG
treats as unknown.
The change has to count these faults as lost coverage, or make the flip-flop observable through an
existing scan flop, and the test coverage figure is stated again for the changed layout.

Release 1.2 was the first change made this way, on the routed layout of release 1.1.
Its RTL kept to what the spares can build: the one new register (``CTRL.HALT``) has a synchronous
reset and a load enable, which became gates in front of a plain spare flip-flop, since the spare
flip-flops have neither a reset pin nor an enable, and the design's resets are synchronous anyway.
Every other change of function was written as a term that joins an existing register's next-state logic
at one point: ``CTRL.HALT`` joins the descriptor queue's ready register through its ``CTRL.ENABLE``
term, and the three new read-data bits join the register bridge's read-data register at its data pins.
The change took 26 spares in 8 clusters, rewired five pins of existing cells and added, removed, moved
and resized no cell.
The taken flip-flop was named ``u_regs.ctrl_halt$_DFF_P_``, as synthesis of the changed RTL names the
register, so that the equivalence check paired it with the RTL.
It was on no scan chain, so scan could neither load nor observe ``CTRL.HALT``.
The 42 stuck-at faults on the pins of that flip-flop and of the six gates that fed only it were lost,
and a fault whose test needed a known ``CTRL.HALT`` (on the gates that took its value into the ready
and read-data terms) was left to ATPG, which saw the flip-flop as unknown.
Release 1.2 is rebuilt at commit ``ce10f4f``, which holds its change flow.

In release 2.0 the halt is ordinary RTL in ``mhp_regs.sv`` and ``mhp_desc_fifo.sv``, synthesized with
the rest of the design, and ``CTRL.HALT`` is a scan flop on a chain like the other registers.
The spares are placed again for the new netlist by the rules above, so that every register lies within
15 um of a cluster, with 1.5% to 3% of the logic cell area in spares.
Release 2.0 has 89 clusters with 1,246 spares and 89 tie cells (150.5 um2), which is
2.2% of its 6,766.8 um2 of logic cells, and its farthest register lies 13.85 um from a
cluster.
Every spare is free.

Power grid
==========

The grid has M1 and M2 rails on the 0.27 um rows, M5 and M6 straps every 5.4 um, M7 straps of 0.544 um
every 10.8 um to join M6 to M8, and an M8 and M9 mesh of 1.6 um straps every 10.8 um.
The M7 pitch was first 21.6 um, which left the last M7 strap at x = 197.3 um, so both template RAMs and
the east 13 um of the core drew their current sideways on M6 and dropped 3.8% of the supply.
The M9 straps are the block's power pins and end 0.26 um inside the die.
The via arrays between M6 and M7, M7 and M8, and M8 and M9 use cut pitches of 0.078, 0.078 and
0.114 um, which keep them within the kit's spacing rules.

A RAM draws its current at its own M4 supply straps, which run across it every 0.768 um.
Each RAM therefore has four M5 pairs in every 5.4 um over it, one of the core and three of its own,
tied to its M4 straps below and to the core's M6 straps above.
With the core pairs alone a template RAM had one pair over its 8.36 um, whose 0.12 um M5 carried the
whole RAM current to the M6 straps, and the drop there was 1.77% of the supply.
The rows beside a RAM end at its 1 um halo, where the nearest core pair can lie up to 5 um from the row
ends, so an M5 pair stands 0.2 um outside the halo on each side of every RAM unless a core pair is
within 0.6 um of that place.
Each RAM pin channel thus has M5 straps of both supplies.

The static IR-drop limit is 2% of the supply on each rail, with 3.5 mW on each 256x128 RAM and 1.5 mW
on each 128x64 RAM.
It is the drop from the chip's supply to the cells, and the drop of the chip grid down to the macro's
M9 pins adds to the drop inside the macro.
The macro therefore plans for at most 1.0% on each rail, measured with ideal supplies at its M9 pins,
and leaves the other 1.0% to the chip grid between the supply and those pins.
The split is even because the chip grid's path down to the macro pins crosses top-metal straps and via
stacks of the same kind as the macro's own path from its pins to the rails.

Release 2.0 keeps the grid and its M9 pins, but its clock is 841.75 / 769.23 = 1.094 times that of
release 1.2, and the dynamic current of the RAMs and the logic rises with it.
The RAM power of the analysis is scaled by the same factor, to 3.83 mW on each 256x128 RAM and 1.65 mW
on each 128x64 RAM.
Scaled alike, the drop of release 1.1 (0.86% on VDD, 0.76% on VSS) becomes about 0.94% and 0.83%, before
any cells that the faster grade adds, which leaves little of the macro's 1.0% share.
The share stays a goal of the grade's sign-off, and release 2.0 measures 0.945% (6.61 mV, at the east template RAM) on VDD and
0.835% (5.84 mV, at the east template RAM) on VSS.

Clock trees
===========

Both clocks are built as trees of SLVT buffers (``BUFx12f``) after placement, with clock wires
estimated on M5.
Up to release 1.2 the tree buffers were LVT.
The SLVT buffers shorten the insertion delay, and with it the loss that the derates of a late launch and
an early capture clock take from every path.
They count toward the limit of 32% SLVT cells, and release 2.0 has 18.9% SLVT cells and release 2.1 16.5%.
The RAM clocks are taken off the tree builder, which would give the RAMs a macro tree of their own.
From release 2.1 every RAM clock pin is driven by its own clock gate (section "Clock gating"), whose
clock pin is taken off in the RAM's place, and the gate is placed beside the RAM clock pin.
A RAM input needs about 50 ps of hold at every corner, while the RAM's input and read paths both have
several hundred picoseconds of setup to spare, so each RAM clock pin, measured through its gate, is
clocked about 40 ps ahead of the registers' mean arrival at FF.
After the tree is built each RAM gate is changed to the SLVT ``ICGx4`` (flow setting ``ram_gate_cell``)
and fed where the nearest leaf buffer is fed, in the place of the buffer that each RAM had beside its
clock pins up to release 2.0.
A gate of the smallest size behind such a buffer would put two stages and a slow edge between the tap
and the RAM.
The gate is then fed from a net higher up the tree through a tap buffer beside that net's driver, so
that the trunk carries one more pin and not the wire down to the RAM, and the tree log lists each gated
RAM clock pin with its arrival and its target.
The template RAMs lie farthest from the trunk, so no tap reaches their target: their clock pins are 14 to
22 ps late in release 2.1 and were 13 to 20 ps late behind their buffers in release 2.0, and hold repair
adds six buffers on RAM inputs in release 2.1 where release 2.0 needed none.
Both stages of each reset synchronizer are taken off the tree builder too, get one buffer beside them
and are tapped at the registers' mean arrival, with no lead.
The reset pin's input delay counts from that mean, so a synchronizer on a late leaf would need hold
cells in shift mode, and these would lengthen its functional bound from the reset pin.
Every port gets a buffer at the clock-tree stage.
``test_mode`` reaches the test enable of every clock gate; it is a constant in the functional view,
which repair leaves alone, so its buffer tree is built at the clock-tree stage with a 20% slew margin
and kept through the timing repairs.

The scan chains are stitched by location after global placement and ordered again once the tree is
built.
Each chain keeps its flops and its ends and takes the flops of one leaf net in a row, in their order
by location.
From the latest leaf net it goes on to the nearest leaf net whose first flop is clocked no later than
the last flop taken, or, where none is left, to the nearest of those within 2 ps of the latest arrival
left.
A scan input is then fed from its own leaf net, where the shared clock path removes the derates, or
mostly from a flop clocked no earlier, so that the chains need few hold buffers, while the chains stay
short enough to need few repair buffers.

After the tree the flow times both modes at the slow and fast corners and repairs setup and hold.
The port budgets take their reference register from the arrivals when the constraints are read, so
each stage reads the constraints again once its own parasitics are in, as sign-off reads them after
its extraction.
Hold repair treats only the ends under its margin of 9 ps, and the routed repair runs again while an
end is under it after detailed routing.
The 8 ps hold uncertainty already carries the sign-off margin, so the repair margin only covers the
difference between the flow's parasitics and sign-off's extraction.
A repair that also kept slack in hand at ends that met the margin put delay cells on near-critical
setup paths (release 1.0), and a 4 ps margin on the ends under it alone left 1.6 ps of hold at FF.
It may use the kit's delay cells (HB1xp67 to HB4xp67), which give 2.6 times the delay of a BUFx2 for
1.4 times its area; every other buffer of the flow is a regular one.

Routing
=======

Signals are routed on M1 to M7 and supplies on M1 to M9.
Vias from M5 onto the template RAMs' pins land against the RAMs' own M4 supply straps, so a V4 keep-out
lies along the pin edge of both template RAMs.

RTL freeze
==========

The RTL is frozen at commit ``31ec9cb``.
A later change of the RTL needs a reason from a report, a review or a failing test, given in its commit.
The pin-order file is final at the freeze.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - commit
     - change
     - reason
   * - ``5b11df8``
     - the solver's rounding bit is taken by an arithmetic shift, and the offset sum drops its three low
       bits before its register
     - equivalence with the RTL was inconclusive: the rounding bit's index could pass the end of the
       product in the reference (synthesis warning SV-276), and the offset sum's low bits, which the
       shift always discards, had no partner in the netlist
   * - release 1.2, patch of the RTL in ``eco/`` at ``ce10f4f``
     - ``CTRL.HALT``, ``STATUS.HALTED`` and ``ID`` 0x4D485032, made in metal on the routed layout of
       release 1.1, with ``rtl/`` kept at the RTL of release 1.1 as the base of the change
     - a malformed descriptor set ``ERROR.DESC`` once and the block went on accepting and processing
       every later descriptor, so a stream that had fallen out of step could not be stopped at its first
       error, and software could not tell the revisions apart
   * - ``30c2b64`` (release 2.0)
     - the halt, ``STATUS.HALTED`` and ``ID`` 0x4D485032 of release 1.2 as ordinary RTL in
       ``mhp_regs.sv`` and ``mhp_desc_fifo.sv``, with the testbench of release 1.2
     - release 2.0 is laid out anew with the function of release 1.2, so the head builds that function
       directly
   * - ``1853f62``, ``57e6975`` (release 2.0)
     - Blend slice: the read term (8 - c) * v is formed in the read stage, where the beat's mode is
       known, and registered as ``read_term`` in place of ``read_sample``. Every valid beat loads it, a
       pass beat with zero, and the sum stage adds ``read_term``, the lane term, 4 and a carry, which
       is two operands where there were three. No stage is added. Statistics unit, reconstructed-template
       side: the four cross products of each list are added over two register stages
       (``cross_pair_sum``, then ``cross_product_sum``), so the template latency is 17 cycles (16
       before) of the 24 allowed. The lanes keep their stages and contents, and no function changes.
     - timing at 769.23 ps: the worst blend paths (to ``blend_sum``) lose an adder level, and the path
       from the cross products to ``cross_product_sum`` loses a full adder tree
   * - ``a7f13d7`` (release 2.0)
     - no change of the RTL: the testbench's register-write sweep reads the time into a real before it
       scales it to picoseconds, its only change from release 1.2's testbench
     - the sign-off simulator forms a product with ``$realtime`` on whole nanoseconds, so the sweep
       started its trials at the wrong phase of ``clk_core`` at 769.23 ps (verification plan, section
       "Sign-off simulator and the write sweep")
   * - ``33eda61``, ``6d5e3a3`` (release 2.1)
     - A clock gate on each RAM clock pin (8) and on 26 register banks that load rarely (22 gates),
       listed in section "Clock gating". The buffer RAM's address register loads only with an access,
       and ``mhp_regs``, ``mhp_desc_fifo`` and ``mhp_sched`` take ``test_mode``. The function, the
       register map, ``ID`` and the ports are unchanged.
     - workload power: the power table of run 09 gives 70.1 mW at TT against the goal of release 2.1.
       The RAM clock pins take 28.0 mW of it, because the RAM model charges every edge while each buffer
       RAM is accessed in 32% of the cycles and each template RAM port in 2.5%, and 1,975 flops on
       ungated clocks whose D changes in under 10% of the cycles take 3.3 mW
   * - ``fa6f968``, ``3367759`` (release 2.1)
     - The last-tag and scratch registers load at every edge that their gates pass. Each descriptor
       entry and block tag is a register of its own inside its generate block, read through the array.
       No function changes.
     - the gate's enable is the whole load condition, so the hold mux behind it was redundant, and an
       array written on several gated clocks reads in sign-off's RTL reading as a memory with a write
       port on each clock, which that reading cannot map
