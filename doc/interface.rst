=========================
Osmanthus-MHP interface
=========================

The block has five valid/ready streams from and to the motion-compensation and reconstruction partition,
an AHB-Lite register port, scan ports, and two clocks with their resets.
Formats and arithmetic are in the specification; this page gives what is seen at the ports and in the
registers.

Streams
=======

A transfer takes place at each rising edge of ``clk_core`` at which valid and ready are both high.
Valid, once raised, stays high with its data unchanged until the transfer.
Ready may rise and fall at any time and does not wait for valid.
Every data input enters a register with no logic in front, and every output leaves a register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - content
   * - ``hyp_valid``, ``hyp_ready``
     - in, out
     - 1
     - hypothesis handshake
   * - ``hyp_data``
     - in
     - 256
     - lane ``i``: L0 sample in ``32i+15 .. 32i``, L1 sample in ``32i+31 .. 32i+16``, 16-bit signed;
       in an extra hypothesis pass the L0 field carries the hypothesis and the L1 field is ignored
   * - ``reftpl_valid``, ``reftpl_ready``
     - in, out
     - 1
     - reference template handshake
   * - ``reftpl_data``
     - in
     - 80
     - four L0 samples in ``39 .. 0`` and four L1 samples in ``79 .. 40``, sample ``j`` of a list in its
       bits ``10j+9 .. 10j``
   * - ``rectpl_valid``, ``rectpl_ready``
     - in, out
     - 1
     - reconstructed template handshake
   * - ``rectpl_data``
     - in
     - 40
     - four samples, sample ``j`` in ``10j+9 .. 10j``
   * - ``desc_valid``, ``desc_ready``
     - in, out
     - 1
     - descriptor handshake
   * - ``desc_data``
     - in
     - 64
     - one descriptor
   * - ``pred_valid``, ``pred_ready``
     - out, in
     - 1
     - prediction handshake
   * - ``pred_data``
     - out
     - 80
     - lane ``i`` in ``10i+9 .. 10i``, 10-bit unsigned

Beats of each stream belong to blocks in descriptor order.
What a beat of one stream may wait for in another is given in the specification, section "Stream
order"; a neighbor that holds a block's template beats behind its hypothesis beats stops the block.
Predictions leave in block order and raster order within a block, one beat of eight samples per transfer.

When ready is low
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - ready is low when
   * - ``desc_ready``
     - the descriptor queue is full (see Colliding requests for the count), ``CTRL.ENABLE`` is clear, the
       block is halted on a malformed descriptor (see Halt on a malformed descriptor), or the core is in
       reset
   * - ``reftpl_ready``
     - the template queue of either list is full (a block's reference template waits for space), the
       reference side is starting a block (one cycle between blocks), no LIC descriptor is waiting for a
       reference template, the reference result queue is full, or the core is in reset; space is counted
       per word, and up to three words are read ahead out of the queue, so up to 131 reference beats of
       blocks with N = 256 are accepted ahead of the reconstructed stream
   * - ``rectpl_ready``
     - the block's reference template is not complete, the beat is a block's last and the parameter set
       is still reserved by an earlier block, no LIC descriptor is waiting for a reconstructed template,
       or the core is in reset
   * - ``reftpl_ready``, ``rectpl_ready``, one cycle more
     - the cycle after a ready cycle without a transfer, when a transfer in that cycle would have made
       ready low (a block's last beat, the last free queue word, a one-beat block, or a last beat while
       the parameter set is reserved), because the valid input is registered before the logic that
       decides ready
   * - ``hyp_ready``
     - the hypothesis queue behind the port register is full, or the core is in reset; with no beat
       issued to the lanes it stays high for exactly four transfers after the queue was empty; a beat
       keeps its slot until the edge after its issue, so after a beat is held at issue ``hyp_ready`` can
       be low for a cycle while three beats wait
   * - ``pred_valid``
     - the output queue is empty, or the core is in reset

In the first cycle after a core reset is released, ``desc_ready`` and ``hyp_ready`` are high, because
their queues are empty, and ``reftpl_ready``, ``rectpl_ready`` and ``pred_valid`` are low, because no
descriptor is waiting and nothing is queued for output.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a buffer word is due to be read and written in one cycle
     - the read is held for a cycle at issue; the data are unchanged, only the rate falls
   * - both template queues full
     - ``reftpl_ready`` stays low until reconstructed beats free words; the reconstructed template waits
       for no reference beat of a later block (specification, section "Stream order"), so this cannot
       deadlock
   * - descriptors ahead of templates and hypotheses
     - up to six descriptors are accepted ahead of their beats: four in the descriptor queue, and the
       current and next block, which the scheduler holds; a queue entry is also held until the template
       side has taken or passed it, so only five are accepted when the first two both have LIC set;
       each waits for its own beats
   * - reconstructed beats ahead of the block's reference template
     - not accepted until the block's reference template is complete
   * - hypotheses ahead of the block's parameters
     - accepted into the hypothesis queue and held there until the parameters are loaded
   * - two LIC blocks finish their reconstructed templates in consecutive cycles
     - the second block's last beat waits until the first block's parameters are swapped in
   * - a block with both LIC enables clear between LIC blocks
     - no template beats are consumed for it, and the parameter set is left alone

Register port
=============

The AHB-Lite port is a 32-bit slave on ``clk_fabric``.
Only word transfers (``ahb_hsize`` of 2) are supported; any other size gets an ERROR response.
``ahb_haddr[5:2]`` selects the register and the other address bits are not decoded.
``ahb_hburst`` and ``ahb_hprot`` are not used.
Every transfer is answered with wait states while the request crosses to the core and back.
The first data-phase cycle is always an OKAY wait state, in which the registered address and size are
decoded.
The slave answers a transfer with that wait state and a two-cycle ERROR response when the core is in
reset or the size is not a word, and the transfer then has no effect.
If the core's acknowledge and its reset are seen in the same fabric cycle, the answer is OKAY.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
   * - ``ahb_haddr``, ``ahb_hwdata``
     - in
     - 32
   * - ``ahb_htrans``
     - in
     - 2
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
   * - ``ahb_hprot``
     - in
     - 4
   * - ``ahb_hrdata``
     - out
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1

While the fabric domain is in reset, from the third rising edge of ``clk_fabric`` after
``rst_fabric_n`` falls until the reset is released, ``ahb_hreadyout`` is high and ``ahb_hresp`` is low,
and any transfer presented is ignored.

Registers
---------

The register map and ``ID`` of release 2.0 are those of release 1.2.
The two releases differ in their clock alone, so software cannot tell them apart by ``ID``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D485032
     - block identifier of releases 1.2 and 2.0 (release 1.1 and earlier read 0x4D485031)
   * - 0x04
     - ``CTRL``
     - RW
     - 0x1
     - bit 0 ``ENABLE``: descriptors are accepted; bit 1 ``CLEAR``: write 1 to clear ``BLOCKS`` and
       ``LATENCY.MAX``, reads 0; bit 2 ``HALT``: stop accepting descriptors after a malformed one
   * - 0x08
     - ``STATUS``
     - RO
     - 0x1
     - bit 0 ``IDLE``: no descriptor is open and no beat is in flight; bit 1 ``HALTED``: ``CTRL.HALT``
       and ``ERROR.DESC`` are both set
   * - 0x0C
     - ``BLOCKS``
     - RO
     - 0
     - blocks whose last prediction beat has been transferred, modulo 2^32
   * - 0x10
     - ``LAST_TAG``
     - RO
     - 0
     - bits 7:0 tag of the last completed block; bit 8 set once a block has completed
   * - 0x14
     - ``ERROR``
     - RW1C
     - 0
     - bit 0 ``DESC``: a malformed descriptor was accepted, write 1 to clear the register;
       bits 12:8 ``CODE`` of the first one; bits 23:16 its tag
   * - 0x18
     - ``LATENCY``
     - RO
     - 0
     - bits 7:0 ``LAST``, bits 15:8 ``MAX``: template latency in clk_core cycles
   * - 0x1C
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no function

Offsets 0x20 to 0x3C read zero and ignore writes.
Bits that a register does not list read zero.
A write to a read-only register gets an OKAY response and has no effect.
IDLE and BUSY transfers, and transfers while ``ahb_hsel`` is low, get an OKAY response with no wait
state.

``ERROR.CODE`` has one bit for each faulty field: bit 0 ``wcode`` or ``hcode`` above 4, bit 1 ``tcode``
above 6, bit 2 ``widx`` above 4, bit 3 ``extra`` of 3, bit 4 a reserved bit set.

Halt on a malformed descriptor
------------------------------

With ``CTRL.HALT`` clear, a malformed descriptor is recorded in ``ERROR`` and the block goes on
accepting descriptors, exactly as in release 1.1.
With ``CTRL.HALT`` set, ``desc_ready`` falls at the first rising edge of ``clk_core`` after a malformed
descriptor is transferred, and stays low while ``CTRL.HALT`` and ``ERROR.DESC`` are both set.
At most one descriptor after the malformed one is therefore accepted, the one transferred at that next
edge, and it is processed as usual, like the malformed descriptor itself with its fields replaced.
``STATUS.HALTED`` reads 1 while ``CTRL.HALT`` and ``ERROR.DESC`` are both set.

Writing 1 to ``ERROR.DESC``, or 0 to ``CTRL.HALT``, releases the halt: ``desc_ready`` rises within
three clk_core cycles of the core receiving the write, as after ``CTRL.ENABLE`` is set, given space in
the queue.
If the core receives the write that sets ``CTRL.HALT`` at the edge at which the malformed descriptor is
transferred, or earlier, the halt applies as above.
If it receives the write later, while the error is still recorded, ``desc_ready`` falls within three
clk_core cycles of the write, as for ``CTRL.ENABLE``.
The firmware is expected to drain or realign the descriptor stream with the neighbor before it releases
the halt.

Register accesses against core activity
---------------------------------------

The core receives a register write at one rising edge of ``clk_core``, at which every field of the
write takes effect.
In this table a malformed descriptor counts as accepted, and a block as completed, at the edge at which
the registers record it: the second edge after the descriptor's transfer and the first edge after the
transfer of the block's last prediction beat.
``CTRL.HALT`` acts on descriptors from their transfer edge, as the section on the halt states.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``CTRL.ENABLE`` cleared while descriptors arrive
     - descriptors already transferred are processed; ``desc_ready`` falls within three clk_core cycles
       of the core receiving the write
   * - ``ERROR`` cleared in the cycle in which a malformed descriptor is accepted
     - the new error is recorded
   * - ``CTRL.HALT`` received at the transfer edge of a malformed descriptor
     - the halt applies to it: at most the descriptor at the next edge is accepted after it; a write
       received one edge later lets at most two more through
   * - ``ERROR`` cleared in the cycle in which a malformed descriptor is accepted, with ``CTRL.HALT`` set
     - the new error is recorded and the block halts on it
   * - ``CTRL.ENABLE`` and ``CTRL.HALT`` written together
     - each takes effect as it would alone; ``desc_ready`` is high only with ``ENABLE`` set and no halt
   * - core reset while halted
     - ``CTRL.HALT`` and ``ERROR`` return to their reset values, and ``desc_ready`` is high in the first
       cycle after the release
   * - ``CTRL.CLEAR`` in the cycle in which a block completes
     - the completion is counted after the clear: ``BLOCKS`` reads 1
   * - ``CTRL.CLEAR`` received at the edge at which ``LATENCY`` takes a block's value (the edge after the
       shadow load)
     - ``LATENCY.MAX`` takes the new value
   * - any access while the core is in reset
     - ERROR response, no effect
   * - access in the first cycles after the core reset ends
     - until the end of the core reset has crossed to the fabric side (1 clk_core and up to 3 clk_fabric
       cycles) an access may still get an ERROR response with no effect; later accesses complete
   * - register write around a fabric reset
     - the register holds its old or its new value, never a mix
   * - first access after a fabric reset
     - completes normally, after any handshake that the core had not ended

Scan, test, clocks and resets
=============================

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - use
   * - ``clk_core``
     - in
     - 1
     - core clock, 841.75 ps (1.188 GHz) in the chip, 769.23 ps (1.30 GHz) in the faster grade
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low
   * - ``clk_fabric``
     - in
     - 1
     - AHB clock, 2.5 ns
   * - ``rst_fabric_n``
     - in
     - 1
     - fabric reset, active low
   * - ``scan_en``
     - in
     - 1
     - scan shift
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers and enables every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - chains 0 to 15 on clk_core, chain 16 on clk_fabric

Pin placement
=============

The five streams are on the north edge and the rest on the west edge.
On the north edge, west to east, lane 0 to lane 7 each hold their ``hyp_data`` L0 bits, L1 bits and
``pred_data`` bits, least significant bit first, followed by ``reftpl_data``, ``rectpl_data`` and
``desc_data``, least significant bit first, and the ten handshake pins.
The pin-order file written by the flow is the reference for integration.
