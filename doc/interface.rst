Adwa-ACQ interface
==================

This document gives what is seen at the ports and in the registers of
``adwa_acq``, fully enough to verify the block from it. The processing rules
and number formats are in :doc:`specification`.

Ports
-----

Every port is timed against its own clock. A valid/ready transfer takes place
at a rising edge at which both valid and ready are high. Valid never waits for
ready, and the fields stay stable while valid is high and ready low, except
for a request that an abort withdraws (see `Replay and replica requests`_).

Fields that a valid qualifies (``replay_request_channel``,
``replay_request_epoch``, ``replica_request_satellite`` and ``result_data``)
are 0 after a reset and hold their last value while their valid is low.
Release 1.2 breaks this rule when an abort meets a request's issue (see
`Release 1.2.1`_).
``reg_rdata`` is 0 in every cycle in which ``reg_ack`` is low.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``compute_clk``
     - in
     - 1
     -
     - compute clock, 122.88 MHz
   * - ``compute_rst_n``
     - in
     - 1
     -
     - compute reset, active low, asynchronous assertion
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 100 MHz
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - fabric reset, active low, asynchronous assertion
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs
   * - ``replay_request_valid``
     - out
     - 1
     - compute
     - replay request
   * - ``replay_request_ready``
     - in
     - 1
     - compute
     - capture memory takes the request
   * - ``replay_request_channel``
     - out
     - 4
     - compute
     - capture channel to replay
   * - ``replay_request_epoch``
     - out
     - 16
     - compute
     - millisecond epoch to replay, in the capture memory's numbering
   * - ``replay_valid``
     - in
     - 1
     - compute
     - sample beat valid
   * - ``replay_ready``
     - out
     - 1
     - compute
     - engine takes the beat
   * - ``replay_data``
     - in
     - 64
     - compute
     - eight 4-bit I/Q samples
   * - ``replica_request_valid``
     - out
     - 1
     - compute
     - replica request
   * - ``replica_request_ready``
     - in
     - 1
     - compute
     - code generator takes the request
   * - ``replica_request_satellite``
     - out
     - 8
     - compute
     - satellite whose code is needed
   * - ``replica_valid``
     - in
     - 1
     - compute
     - chip beat valid
   * - ``replica_ready``
     - out
     - 1
     - compute
     - engine takes the beat
   * - ``replica_data``
     - in
     - 32
     - compute
     - 32 one-bit code samples
   * - ``result_valid``
     - out
     - 1
     - compute
     - result word valid
   * - ``result_ready``
     - in
     - 1
     - compute
     - tracking allocator takes the word
   * - ``result_data``
     - out
     - 64
     - compute
     - result word
   * - ``reg_req``
     - in
     - 1
     - fabric
     - register request
   * - ``reg_ack``
     - out
     - 1
     - fabric
     - register acknowledge, one cycle
   * - ``reg_we``
     - in
     - 1
     - fabric
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - fabric
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - fabric
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - fabric
     - read data, valid with ``reg_ack``
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, active high level
   * - ``capture_in_data``
     - in
     - 128
     - fabric
     - capture write data
   * - ``capture_in_byte_enable``
     - in
     - 16
     - fabric
     - capture byte enables
   * - ``capture_in_valid``
     - in
     - 1
     - fabric
     - capture write valid
   * - ``capture_out_data``
     - out
     - 128
     - fabric
     - ``capture_in_data`` two fabric cycles later
   * - ``capture_out_byte_enable``
     - out
     - 16
     - fabric
     - ``capture_in_byte_enable`` two fabric cycles later
   * - ``capture_out_valid``
     - out
     - 1
     - fabric
     - ``capture_in_valid`` two fabric cycles later

Replay and replica requests
---------------------------

A replay request names a channel and an epoch. The capture memory answers an
accepted request with exactly 256 beats on ``replay_data``, and answers
requests in the order it accepted them. It may accept a new request while the
beats of an earlier one are still outstanding. The engine keeps at most two
replay requests outstanding, and three only while it drains the requests of
an aborted slot. The code generator answers an
accepted replica request with exactly 64 beats, in order, in the same way.

Both sources sample the request fields only at the edge at which valid and
ready are both high. Before that, the engine may drop valid, which it does when an abort (a detection, or in release 1.2 a
cleared enable) stops the bin that raised the request. A request can still
rise in the cycle in which the abort acts (D + 1, or T0 + 1 after a cleared
enable). The abort withdraws it, or drains it when the source accepts it in
that cycle. No request of the aborted slot rises later.
The engine drains the beats of an aborted request that was accepted by
counting them, holding ready high and discarding the data. Both sources must
be reset with ``compute_rst_n``.

Result words
------------

Every bin gives three result words, in this order, without other words in
between. Word 0 carries the decision.

.. list-table:: Word 0, header
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 01
   * - 61
     - detection
   * - 60:56
     - slot index
   * - 55:48
     - satellite
   * - 47:38
     - Doppler bin index k
   * - 37:22
     - start epoch of the bin
   * - 21:0
     - 0

.. list-table:: Words 1 and 2, peaks
   :header-rows: 1

   * - Bits
     - Word 1
     - Word 2
   * - 63:62
     - 10
     - 11
   * - 61:59
     - 0
     - 0
   * - 58:48
     - code phase of peak 1
     - code phase of peak 3
   * - 47:32
     - sum of peak 1
     - sum of peak 3
   * - 31:27
     - 0
     - 0
   * - 26:16
     - code phase of peak 2
     - code phase of peak 4
   * - 15:0
     - sum of peak 2
     - sum of peak 4

Peak 1 is the largest. The result queue holds eight words. The peak scan
registers a bin's decision only when the queue has room for the bin's three
words, so a decision never waits inside the block, and with the queue empty
word 0 is presented in the cycle in which the decision is registered.

With the scan idle and the queue empty, word 0 of a bin is presented 2,055
cycles after the cycle that follows the last write of the bin's last inverse
transform. The abort outcomes of release 1.2 count from that last write
itself. A
decision that waits for room is registered in the second cycle after the
cycle in which the result word that frees the room is taken, so the
testbench can place a detection in a chosen cycle.

Register port
-------------

The port is a request/acknowledge handshake on ``fabric_clk``. The fabric
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds
them until the cycle in which ``reg_ack`` is high. ``reg_ack`` is high for
exactly one cycle for each request, and ``reg_rdata`` is valid in that cycle
(0 for a write). The fabric drops ``reg_req`` in the cycle after the
acknowledge and keeps it low for at least one cycle before the next request.
An access takes about ten fabric cycles, because every access crosses to the
compute domain and back. ``reg_req`` must be low while ``fabric_rst_n`` is
low. A request that is high when the fabric reset ends is captured at the
third fabric edge after the release, as a new request.

Addresses are word addresses. Reads of unmapped addresses return 0, and writes
to them are acknowledged and ignored. Slot offsets 9 to 15, and slots at or
above the number of slots, are unmapped. Bits not listed read as 0.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 12 20 8 60

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - R
     - 0xADA0_0103 in release 1.3, 0xADA0_0102 in release 1.2, 0xADA0_0100 in
       releases 1.0 and 1.1
   * - 0x0001
     - CONTROL
     - RW
     - bit 0: engine enable
   * - 0x0002
     - STATUS
     - R
     - bit 0: engine busy (a slot active, a load, transform or drain running,
       or a bin in the scan queue); bit 1: scan pending (a finished bin waits
       for its scan, is scanned, or waits for room in the result queue); bit 2:
       a slot is active; bits 12:8: the active slot, or the last slot taken
       while none is active (0 after reset)
   * - 0x0003
     - IRQ_STATUS
     - RW1C
     - bit 0: detection; bit 1: slot ended; bit 2: engine idle; bit 3: access error
   * - 0x0004
     - IRQ_ENABLE
     - RW
     - bits 3:0, one for each IRQ_STATUS bit
   * - 0x0005
     - CONFIG
     - R
     - bits 7:0: number of slots
   * - 0x0010
     - TRANSFORM_LAST
     - R
     - cycles of the last transform
   * - 0x0011
     - TRANSFORM_MAX
     - R
     - longest transform
   * - 0x0012
     - HANDOFF_LAST
     - R
     - cycles of the last hand-off
   * - 0x0013
     - HANDOFF_MAX
     - R
     - longest hand-off
   * - 0x0014
     - SETUP_LAST
     - R
     - cycles of the last slot setup
   * - 0x0015
     - SETUP_MAX
     - R
     - longest slot setup
   * - 0x0016
     - BIN_COUNT
     - R
     - bins whose decision the scan has registered since reset or
       COUNTER_CLEAR (a dropped bin is not counted)
   * - 0x0017
     - COUNTER_CLEAR
     - W
     - writing bit 0 as 1 clears 0x0010 to 0x0016
   * - 0x0100 to 0x01FF
     - TWIDDLE[j]
     - RW
     - twiddle entry j (see the specification)

Clearing CONTROL.enable stops further takes. The active slot runs to its end.

``irq`` is high while any bit of IRQ_STATUS and IRQ_ENABLE is set in both.
A compute reset clears both registers as it is asserted, and ``irq`` is low
from the third ``fabric_clk`` edge after ``compute_rst_n`` falls (two
synchronizer stages and the output register).
An event that sets a status bit wins over a write that clears it in the same
cycle. A write to IRQ_STATUS acts in the cycle in which the register file
accepts it (A), and a detection in the cycle in which the scan registers it
(D), so they meet when A = D.
The detection bit is set by every detection, the slot-ended bit whenever a
slot goes from ready or active to idle, done, detected or retired (a take does
not set it), the engine-idle bit when the engine
becomes not busy with no slot active and either CONTROL.enable clear or no
slot ready (not on leaving reset), and the access-error bit by a
refused twiddle access.

A hand-off is counted from the cycle in which the scan registers a detection
that aborts the bin in flight to the next cycle in which
``replay_request_valid`` is high for the next slot's first request. In
release 1.2, HANDOFF_LAST and HANDOFF_MAX also count the hand-off after an
abort by a cleared enable, from the first cycle in which the slot table holds
the slot idle (see `Release 1.2`_). A counter saturates at 2^32 − 1.

.. list-table:: Slot registers, at 0x1000 + 16·s + offset for slot s
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Contents
   * - 0
     - SLOT_CONTROL
     - RW
     - bit 0: enable; bits 7:4: priority (15 highest); bit 8: 2 ms coherent integration; bits 15:12: noncoherent count N − 1; bits 21:16: power shift σ; bits 27:24: capture channel
   * - 1
     - SLOT_SATELLITE
     - RW
     - bits 7:0: satellite; bits 15:8: aiding uncertainty (smaller is better)
   * - 2
     - SLOT_WINDOW
     - RW
     - bits 10:0: code-phase window start W0; bits 26:16: window length L − 1
   * - 3
     - SLOT_DOPPLER_START
     - RW
     - carrier frequency word F0 of bin 0
   * - 4
     - SLOT_DOPPLER_STEP
     - RW
     - frequency word step ΔF
   * - 5
     - SLOT_DOPPLER_COUNT
     - RW
     - bits 9:0: number of bins K − 1
   * - 6
     - SLOT_THRESHOLD
     - RW
     - bits 15:0: detection threshold
   * - 7
     - SLOT_EPOCH
     - RW
     - bits 15:0: start epoch E0
   * - 8
     - SLOT_STATUS
     - R
     - bits 2:0: state (0 idle, 1 ready, 2 active, 3 done, 4 detected, 5 retired)

Writes to R registers are ignored, and COUNTER_CLEAR reads 0.

The enable bit reads 1 while the slot is ready or active. The frequency word
of a Doppler f in hertz is round(f / 2.048 MHz × 2^32) modulo 2^32.

.. list-table:: Slot states
   :header-rows: 1
   :widths: 14 6 36 44

   * - State
     - Code
     - Entered
     - Write of SLOT_CONTROL with enable clear
   * - idle
     - 0
     - at reset, and by clearing enable
     - no change
   * - ready
     - 1
     - by setting enable in any state but ready and active
     - idle
   * - active
     - 2
     - when the engine takes the slot
     - release 1.2: the bin in flight is aborted and the slot is idle from
       the cycle after the write is applied. Release 1.1: the bin in flight
       finishes, then the slot ends (done after its last bin, idle otherwise).
   * - done
     - 3
     - at the end of the slot's last bin without a detection
     - no change
   * - detected
     - 4
     - by a detection in one of the slot's bins, in any state
     - no change
   * - retired
     - 5
     - by a detection of its satellite in another slot, while ready or active
     - no change

A detection overrides a write in the same cycle only for the slot whose bin
detected. Otherwise the write is applied first, so a slot that the write makes
idle is not retired.

Concurrent requests
-------------------

Where two requests meet on one register or resource the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Firmware writes a slot that is active
     - The settings are stored and read back, but the search in progress keeps
       the copy it took, and every bin keeps its own threshold and window.
       Release 1.2: clearing enable aborts the bin in flight, without a
       result, and the slot becomes idle (see `Release 1.2`_). Release 1.1:
       clearing enable lets the bin in flight finish.
   * - Firmware clears the enable of the active slot, and the scan registers
       a detection in A + 2, the cycle in which the scheduler applies the
       write (release 1.2, see `Release 1.2`_)
     - The write is applied first. A detection of the slot's own satellite
       aborts the bin once and hands off as a detection does, with the next
       slot's first request 3 cycles after it (T0 + 2). A detection of
       another satellite retires that satellite's ready slots, and the abort
       goes on (T0 + 5). `Release 1.2`_ gives the cycles for a detection in
       T0 to T0 + 4.
   * - Firmware clears the enable of the active slot while an earlier bin of
       it waits for its scan (release 1.2)
     - The waiting bin is scanned and reported. If it is a detection, the
       idle slot becomes detected and the detection acts as any other.
   * - Firmware clears the enable of the active slot in the cycle in which its
       last bin ends (release 1.2)
     - The slot becomes idle, not done. A bin whose inverse transform has
       ended before the slot table holds the slot idle is reported, and no
       abort follows it.
   * - Firmware enables a slot again, or clears CONTROL.enable, with the next
       access after an abort (release 1.2)
     - The hand-off has already taken the next slot when one was ready. A
       re-enabled slot becomes ready from its first bin. Clearing CONTROL.enable stops only
       later takes. Drains of aborted requests run on, and the engine reads as
       busy until they end.
   * - Firmware enables a slot in the cycle in which the engine takes a pick
     - The new slot joins the next pick, three cycles later at most.
   * - Firmware writes the picked slot in the cycle in which the engine would
       take it
     - The take waits, and the write is applied first. A write that clears
       enable leaves the slot untaken, and any other write is taken with the
       new settings.
   * - A detection registered in A + 2, the cycle in which the scheduler
       applies a write to a slot of the same satellite
     - The write is applied first and the detection then retires the slot if
       it is ready or active. A slot that a write enables in D + 1 or later is
       not retired.
   * - Twiddle write or read while CONTROL.enable is 1 or the engine is busy
     - Refused: acknowledged, a write is dropped and a read returns 0, and
       IRQ_STATUS.access_error is set. The table can be changed only while the
       engine is stopped.
   * - A detection while another bin waits for its scan
     - The bins are scanned in the order in which they finished. A waiting bin
       of the detected satellite is dropped without a result. A waiting bin of
       another satellite is scanned and reported.
   * - Result backpressure
     - The queue fills, the scan waits before registering its decision, and a
       bin waits before loading into a noncoherent store that has not been
       scanned. No result word is lost or reordered. An abort in release 1.2
       drops only the bin in flight, and the hand-off does not wait for the
       queue.
   * - An abort while replay or replica requests are outstanding behind a
       stalled source
     - Accepted requests drain, and requests not yet accepted are withdrawn.
       The next slot's first replay request is issued beside at most two
       draining ones. With three aborted requests draining (three aborts
       within one stall of the capture memory) it waits for the last beat of
       the oldest drained request, so the hand-off has no bound. The next
       slot's replica request waits until the aborted one has drained.
   * - A register access during a compute reset
     - Waits, and completes exactly once after the reset ends. A compute reset
       during an abort clears it with everything else, and leaves nothing to
       drain.
   * - An access interrupted by a fabric reset
     - Not acknowledged. Takes effect once or not at all, never torn.
   * - Two slots with equal priority and uncertainty
     - The lower slot index wins.

Release 1.2
-----------

Release 1.2 changes one rule at the register interface: a write of
SLOT_CONTROL that clears enable in the active slot aborts the bin in flight
as a detection of its satellite does. Take A as the cycle in which the
register file accepts the write, and T0 = A + 3 as the first cycle in which
the slot table holds the slot idle. You see the following at the ports and
registers:

- No result words for the aborted bin.
- Replay and replica requests of the slot withdrawn when not yet accepted,
  and drained when accepted (``replay_ready`` or ``replica_ready`` held high
  and the data discarded).
- The next slot's first ``replay_request_valid`` in the cycle that the table
  below gives. The pick leaves out no satellite.
- SLOT_STATUS of the slot reads 0 (idle), its enable bit reads 0, and
  IRQ_STATUS.slot_ended is set.
- HANDOFF_LAST and HANDOFF_MAX count the hand-off from T0, or from the
  detection when one of the slot's own satellite in A + 2 aborts the bin.
- ID reads 0xADA0_0102.

.. list-table:: First replay request of the next slot
   :header-rows: 1
   :widths: 55 45

   * - Case
     - ``replay_request_valid`` first high in
   * - No detection registered in A + 2 to T0 + 4, and at most two aborted
       replay requests draining
     - T0 + 5, which is A + 8
   * - A detection of the slot's own satellite registered in A + 2
     - T0 + 2, 3 cycles after the detection
   * - A detection of another satellite registered in A + 2
     - T0 + 5
   * - A detection registered in T0
     - T0 + 5, or T0 + 6 when the slot that the pick had settled on is
       retired by it
   * - A detection registered in T0 + 1 to T0 + 4
     - within 6 cycles of the detection, T0 + 10 at the latest
   * - Three aborted replay requests draining (three aborts within one stall
       of the capture memory)
     - the cycle after the oldest drained request's last beat, plus one,
       with no bound
   * - A detection registered in D, and a write that clears the enable of
       the slot on which the pick had settled, presented by the register file
       in D or D + 1 (applied in D + 1 or D + 2)
     - D + 7 or D + 8, over requirement 8's 6 cycles
   * - A detection registered in D, the cycle in which the active slot's
       last bin completes (the slot ends without an abort)
     - D + 7, over requirement 8's 6 cycles, and no hand-off counter starts

The cycle-by-cycle derivation, the outcome of every case that can meet the
abort, the pick after an abort and the targets are in the specification's
Release 1.2 section.

Release 1.2.1
-------------

Release 1.2.1 keeps every rule of release 1.2 and holds the request fields
while their valid is low in every case. In release 1.2, an issue in the cycle
in which an abort acts (D + 1, or T0 + 1 after a cleared enable) loads the next
request's fields while the abort keeps its valid low, for example:

- ``replica_request_satellite`` changes from the drained slot's satellite to
  the aborted slot's while ``replica_request_valid`` is low, and no request
  of the aborted slot follows.
- ``replay_request_epoch`` changes to the epoch of the withdrawn request
  while ``replay_request_valid`` is low.

In release 1.2.1 these fields keep their values until the next request is
raised. The cycles of every request and hand-off are release 1.2's, and ID
reads 0xADA0_0102, as in release 1.2.

Release 1.3
-----------

Release 1.3 makes requirement 8 hold for every detection. While the sample
loader drains aborted replay requests behind a stalled capture memory, the
pick leaves out every ready slot whose satellite has a bin waiting for its
peak scan, or being scanned. Without drains the pick is release 1.2's, and
the highest-priority ready slot is taken. You see the following at the ports
and registers:

- A detection that frees the engine (it aborts the bin in flight, or it is
  registered in the cycle in which the slot's last bin completes) is followed
  by the next slot's first ``replay_request_valid`` within 6 cycles, 3 in the
  usual case, also while aborted replay requests drain.
- While aborted replay requests drain, a slot of satellite S stays ready
  while a bin of S waits for its scan, and another ready slot is taken.
- A write of SLOT_CONTROL that clears enable, or a write of SLOT_SATELLITE,
  leaves its slot out of the pick from the cycle in which the register file
  presents it, so a clear of the slot on which the pick had settled no
  longer delays the hand-off past 6 cycles.
- HANDOFF_LAST and HANDOFF_MAX also count a detection in the cycle in which
  the slot's last bin completes.
- The abort on a cleared enable is release 1.2's, with its first request in
  T0 + 5 (T0 + 6 in the cases of the table below) while at most two aborted
  replay requests drain.
- ID reads 0xADA0_0103.

.. list-table:: First replay request of the next slot
   :header-rows: 1
   :widths: 55 45

   * - Case
     - ``replay_request_valid`` first high in
   * - A detection, in D, frees the engine, with no write to the slot on
       which the pick had settled presented in D − 3 to D + 1
     - D + 3
   * - The same, with such a write presented in D − 3 to D + 1
     - D + 6 at the latest
   * - A cleared enable (T0) with no detection in A + 2 to T0 + 4 and at most
       two aborted replay requests draining
     - T0 + 5, or T0 + 6 when requests drain, a bin of the aborted slot
       entered the scan queue in A + 2, and the pick had settled on a slot of
       its satellite
   * - A cleared enable with a detection of the slot's own satellite in
       A + 2
     - T0 + 2, 3 cycles after the detection
   * - A cleared enable with a detection of the slot's own satellite in T0
       (one abort)
     - T0 + 5, or T0 + 6 when the pick had settled on a slot of that
       satellite
   * - A cleared enable with any other detection in A + 2 to T0 + 4, which
       aborts nothing
     - T0 + 5 or T0 + 6, or 6 cycles after the detection when it retires the
       slot on which the pick had settled
   * - A cleared enable with three aborted replay requests draining (three
       clears within one stall of the capture memory)
     - the cycle after the oldest drained request's last beat, plus one,
       with no bound

The specification's Release 1.3 section gives the derivation, every timing
of a detection against writes, cleared enables, slot ends and drains, and the
targets.
