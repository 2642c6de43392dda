Adwa-ACQ specification
======================

Adwa-ACQ is the acquisition engine of an automotive GNSS receiver. A scheduler
holds up to 32 search slots and gives the engine to one slot at a time. The
engine searches one Doppler bin of that slot over all 2,048 code phases at
once. It wipes the carrier off 1 ms of replayed samples, transforms them,
multiplies them by the conjugate spectrum of the satellite's replica code,
transforms back and accumulates the power. A peak scan keeps the four
strongest code phases of each bin and reports a detection when the strongest
passes the slot's threshold.

The block is closed as one flat level, ``adwa_acq``, on IHP SG13G2 at
122.88 MHz, with eight SRAM macros of the kit. Because ``adwa_acq`` is the only
level, its sign-off timing is the flat timing of the block.

The ports, the register map and the result words are given in
:doc:`interface`. The Python reference model in ``model/`` implements every
rule of this document bit for bit, and the testbench compares the RTL against
it.

Signals and samples
-------------------

The engine searches GPS, QZSS and SBAS L1 C/A and GLONASS L1OF. Every signal
channel of the capture memory is resampled to 2.048 Msps, so 1 ms is exactly
2,048 samples for every system. The capture memory numbers its channels and
its milliseconds (epochs), and a slot names both. GLONASS frequency channels
are separate capture channels, so the engine needs no per-system logic apart
from the replica code, which the code generator supplies.

A satellite is identified by an 8-bit number: bits 7:6 give the system
(0 GPS, 1 QZSS, 2 SBAS, 3 GLONASS) and bits 5:0 the number within the system.
The engine uses the identifier only to compare satellites and to name the
replica.

Processing of one bin
---------------------

A bin is one Doppler frequency of one slot. A bin consists of N noncoherent
intervals (N = 1 to 16), and each interval of C milliseconds (C = 1 or 2) of
coherent integration. The epochs of a bin are E0 to E0 + N·C − 1 (modulo 2^16), where E0
is the slot's start epoch. Interval i, millisecond m replays epoch
E0 + i·C + m. Every bin of a slot replays the same epochs.

All phases share one radix-2 butterfly that completes one butterfly a cycle.
The forward transform is decimation in frequency (natural order in,
bit-reversed out) and the inverse transform is decimation in time
(bit-reversed in, natural order out), so no reordering pass is needed.

.. list-table:: Phases of one interval
   :header-rows: 1
   :widths: 35 25 20 20

   * - Phase
     - Reads
     - Writes
     - Cycles
   * - Load: wipe-off, 4 samples a cycle
     - replay port
     - WS
     - 512 and fill
   * - Forward passes 1 to 10
     - WS, TW
     - WS
     - 10 × (1,024 + drain)
   * - Forward pass 11 and conjugate product
     - WS, REP (CG in a second millisecond)
     - WS (CG in a first millisecond)
     - 1,024 + drain
   * - Inverse passes 1 to 10
     - WS, TW
     - WS
     - 10 × (1,024 + drain)
   * - Inverse pass 11, power and noncoherent add
     - WS, NC
     - NC
     - 1,024 + drain
   * - Peak scan (overlaps the next bin)
     - NC
     - result port
     - 2,048 and fill

With 2 ms of coherent integration an interval runs the load and the forward
transform twice and the inverse transform once.

Cycle budget
~~~~~~~~~~~~

A pass cannot start before the last output of the pass before it has been
written, because that output decides the block exponent. The butterfly
pipeline from the first read address to the last write must therefore stay
within 24 cycles, so that a pass change costs at most 30 cycles and a
transform at most 11 × (1,024 + 30) = 11,594 cycles, within the limit of
11,600. A bin at 1 ms coherent integration and N = 1 then takes about
512 + 2 × 11,550 ≈ 23,600 cycles, within the limit of 26,000 (4,720 bins a
second at 122.88 MHz).

The transform time is counted from the cycle in which pass 1 issues its first
read to the cycle in which pass 11 issues its last write, both included.
Every transform is counted: the replica's, and each forward and inverse
transform of a bin. The butterfly loop takes 13 cycles from a read request to
its write request, so a pass takes 1,036 cycles. The product lanes add 8
cycles to the last forward pass, so a forward transform, the longest, takes
11,404 cycles. The inverse transform takes 11,403 cycles, because the power
unit lengthens its last pass, and the replica's takes 11,397. An aborted
transform or setup is not recorded.

Slot setup
~~~~~~~~~~

The replica spectrum is computed once for each slot, ahead of its first bin.
The replica (64 beats of 32 one-bit samples) is loaded into CG while the first
bin's samples are loaded into WS. CG is then transformed, and the outputs of
its last pass are quantized and written to REP. Then the first bin's forward
transform starts on WS. Slot setup is counted from the cycle in which
``replica_request_valid`` rises to the cycle of the last write into REP, and
must not exceed 12,400 cycles when the code generator answers at once and
never stalls. The first bin of a slot therefore takes at most 12,400 cycles
more than the bin limit. ``bin_cycles`` is measured only between bins after a
slot's first.

Scheduling bins
~~~~~~~~~~~~~~~

The engine keeps the slot it takes until the slot ends: every Doppler bin
k = 0 to K − 1 of the slot is searched in order, with the carrier frequency
word F(k) = F0 + k·ΔF (modulo 2^32). A bin's load starts only when the
noncoherent store that it will use has been scanned, so with result
backpressure the engine waits instead of overwriting unscanned sums. The
noncoherent stores NC0 and NC1 are used in turn, bin after bin, across slots.

The replay request of the next millisecond is issued once the previous load
has been written, before the working store is free. At most two replay
requests of the running slot and one replica request are outstanding at any
time. A slot ends when
its last bin's inverse pass 11 finishes, before that bin's scan. An aborted bin
does not advance the alternation of the noncoherent stores, so the next bin
reuses its store. A store counts as scanned once its decision is registered or
its bin is dropped.

Number formats
--------------

All data are two's complement unless stated. RNE(x / 2^s) denotes division by
a power of two rounded to the nearest integer, with ties to the even integer.
sat16 clamps to −32,768 to 32,767.

Samples and wipe-off
~~~~~~~~~~~~~~~~~~~~

A replay beat carries eight samples. Sample j of beat b is sample n = 8b + j of
the millisecond. Its in-phase part is ``replay_data[8j+3:8j]`` and its
quadrature part ``replay_data[8j+7:8j+4]``, each 4-bit two's complement
(−8 to 7).

The carrier NCO is a 32-bit phase accumulator. At sample n of an interval the
phase is φ(n) = n·F mod 2^32, where F is the bin's frequency word. The phase is
zero at the first sample of every interval and runs on without a break into
the second millisecond of a 2 ms interval (n = 2,048 to 4,095), because that
millisecond is the next epoch of the same signal. A restart would reverse the
sign of the second product for a satellite half a cycle per millisecond off a
whole kilohertz and cancel the coherent sum.

The carrier table is indexed by i = φ(n)[31:26] and holds, for i = 0 to 63,
c(i) = floor(127·cos(2πi/64) + 0.5) and s(i) = floor(127·sin(2πi/64) + 0.5).
The wiped-off sample is

  I' = sI·c(i) + sQ·s(i),  Q' = sQ·c(i) − sI·s(i)

and is written to the working store as 8·I' and 8·Q' (16 bits each). The
largest magnitude is 8 × 8 × (127 + 127) = 16,256, which never exceeds half
scale.

Replica
~~~~~~~

A replica beat carries 32 one-bit samples. Bit i of beat b is sample
n = 32b + i of the code, sampled at 2.048 Msps. A 0 bit loads I = +16,384 and a
1 bit loads I = −16,384, with Q = 0, into CG.

After the replica's forward transform, each component X of a pass 11 output is
quantized to R = clamp(RNE(X / 2^8), −127, 127) and written to REP. The
replica's block exponent is not kept, because it scales every bin of the slot
alike.

Twiddle factors
~~~~~~~~~~~~~~~

Firmware writes one octant of the twiddle table at boot. Entry j (0 to 255)
holds W^(j+1), with θ(k) = 2πk/2048:

  bits 31:16 = C(j) = min(32,767, floor(32,768·cos θ(j+1) + 0.5)),
  bits 15:0 = S(j) = floor(32,768·sin θ(j+1) + 0.5).

The table therefore runs from W^1 to W^256 (45°) inclusive. For an index k
from 0 to 1,023 the engine expands (c, s) = (cos θ(k), sin θ(k)) as follows:

.. list-table::
   :header-rows: 1

   * - k
     - c
     - s
   * - 0
     - bypass (multiply by 1)
     -
   * - 1 to 256
     - C(k − 1)
     - S(k − 1)
   * - 257 to 511
     - S(511 − k)
     - C(511 − k)
   * - 512
     - swap with negation (multiply by ∓j)
     -
   * - 513 to 1,023
     - −s of k − 512
     - c of k − 512

The forward transform multiplies by c − js, the inverse by c + js. W^0 is a
bypass because +1.0 has no 16-bit code. At k = 512 the forward multiply by −j
gives (b, −a) for an operand a + jb, and the inverse multiply by +j gives
(−b, a). In the forward butterfly the swap acts on the 17-bit difference,
which is then saturated to 16 bits. In the inverse butterfly the swapped
term stays in the 17-bit t, and only x ± t is saturated.

A complex multiply of an operand (a, b) by (wr, wi) is
re = RNE((a·wr − b·wi) / 2^15), im = RNE((a·wi + b·wr) / 2^15), each computed
exactly before the one rounding.

Block floating point
~~~~~~~~~~~~~~~~~~~~

A pass halves every input component, h(v) = RNE(v / 2), when any component of
any output of the previous pass had a magnitude over 2^14 (v > 16,384 or
v < −16,384). The load counts as the pass before forward pass 1, and the
product (or the coherent sum) as the pass before inverse pass 1. Every halving
adds one to the exponent of the transform.

Forward butterfly
~~~~~~~~~~~~~~~~~

Forward pass p (1 to 11) has span h = 2^(11−p). For every group start g (a
multiple of 2h) and j = 0 to h − 1 it takes x at position g + j and y at
g + j + h, with k = j·2^(p−1):

  x' = sat16(x + y),  d = x − y (17 bits),  y' = sat16(d·W^k)

where the multiply is the complex multiply above with (wr, wi) = (c, −s), the
bypass for k = 0 and the forward swap for k = 512. Pass 11 has k = 0 only.

Inverse butterfly
~~~~~~~~~~~~~~~~~

Inverse pass q (1 to 11) has span h = 2^(q−1). For every group start g and
j = 0 to h − 1 it takes x at g + j and y at g + j + h, with k = j·2^(11−q):

  t = y·conj(W^k) (17 bits, not saturated),  x' = sat16(x + t),  y' = sat16(x − t)

with (wr, wi) = (c, s), the bypass for k = 0 and the inverse swap for
k = 512. Pass 1 has k = 0 only. The output of pass 11 is in natural order, so
position τ is code phase τ.

Conjugate product
~~~~~~~~~~~~~~~~~

Forward pass 11 makes two spectrum points a cycle, and both are multiplied by
the conjugate replica point R of the same storage position in two product
lanes:

  P = (sat16(RNE((Xr·Rr + Xi·Ri) / 2^7)), sat16(RNE((Xi·Rr − Xr·Ri) / 2^7)))

In a 1 ms interval P is written to WS and the interval's forward exponent is
the transform's exponent E.

In a 2 ms interval the first millisecond's P1 is written to CG with its
exponent E1. In the second millisecond's pass 11, P2 (exponent E2) and P1 are
aligned: the term with the smaller exponent is divided by 2^|E1 − E2| with
RNE. The aligned terms are added and halved with one rounding,
S = RNE((A1 + A2) / 2), which cannot overflow. S is written to WS, and the
interval's forward exponent is max(E1, E2) + 1.

Power and noncoherent sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

Inverse pass 11 gives Z at code phase τ. With E the interval's forward
exponent plus the inverse transform's exponent and σ the slot's power shift
(0 to 63):

  p = Zr² + Zi² (unsigned, up to 2^31),  s = σ − 2E,
  v = min(65,535, RNE(p / 2^s)) for s ≥ 0, and min(65,535, p·2^(−s)) for s < 0.

The first interval of a bin writes v. Every later interval writes
min(65,535, old + v). Every interval of every bin is then on one scale,
2^(2E − σ) times the transform's own.

Peak scan
~~~~~~~~~

The scan reads the 2,048 sums of a finished bin and keeps the four largest
inside the slot's code-phase window: phases (W0 + i) mod 2,048 for
i = 0 to L − 1. Sums are ranked by value, and equal values by the smaller code
phase number (not the position in a window that wraps), so the result does
not depend on the scan order. Entries that the window cannot fill (L < 4)
read as sum 0 and phase 0 and rank below every sum in the window. The bin is a detection
when the largest sum is greater than the slot's threshold. The scan takes one
sum a cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
   * - ``ws0``, ``ws1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - working store, 2,048 complex points in two banks
   * - ``cg0``, ``cg1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - first-millisecond products, and the replica's working store
   * - ``rep``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - replica spectrum, four 8-bit I/Q points a word
   * - ``nc0``, ``nc1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - noncoherent sums of one bin each, four 16-bit sums a word
   * - ``tw``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - twiddle octant

A WS or CG word holds the two points of positions 2w and 2w + 1, each as
I in bits 15:0 and Q in bits 31:16 of its half (position 2w in bits 31:0).
The word index w (10 bits) is split into a bank, b = parity(w), and an
address a = w[8:0], so that in every pass the two words of a pair of
butterflies lie in different banks and each bank does one read and one write
every two cycles.

A REP word at address a holds the replica points of positions 4a to 4a + 3,
the 8-bit real part in bits 7:0 and the 8-bit imaginary part in bits 15:8
of each 16-bit field, position 4a in bits 15:0.

An NC word at address a holds the sums of code phases 2a, 2a + 1,
2a + 1,024 and 2a + 1,025, in bits 15:0, 31:16, 47:32 and 63:48.

The macros are single-port. Their clock-to-output at the slow corner is 6.4 to
6.6 ns, so each read lands in a read-capture register inside the memory
wrapper: a read issued in cycle t is available to logic in cycle t + 2. A_DLY
is tied high, the BIST inputs low and the bit mask high. In ``test_mode`` the
wrapper holds the memory enable low.

Scheduler
---------

Each slot holds the settings listed in :doc:`interface` and a state:

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
   * - idle
     - not enabled
   * - ready
     - enabled, bins left, waiting for the engine
   * - active
     - owns the engine
   * - done
     - every bin searched without a detection
   * - detected
     - a bin of this slot passed its threshold
   * - retired
     - another slot of the same satellite detected it

Setting the enable bit of a slot that is not ready or active makes it ready
from its first bin. Clearing it makes a ready slot idle. In release 1.1 it
lets an active slot finish its bin in flight and then go idle. In release 1.2
it aborts the bin in flight (see `Release 1.2: abort on a cleared enable`_).
In release 1.3, while aborted replay requests drain, a ready slot whose
satellite has a bin waiting for its scan is left out of the pick (see
`Release 1.3: requirement 8 for every detection`_).

The pick runs continuously in a registered tree of three stages. Among ready
slots it takes the highest priority, then the smallest aiding uncertainty,
then the lowest index. While a slot is active, the pick leaves out every slot
whose satellite is the active slot's. When the engine is free and the settled
pick names a slot that is still ready, the engine takes it and copies its
settings. No take is offered in the cycle in which the scan registers a
detection. Settings written to a slot while it is active take effect only when
it is next enabled.

Every bin carries its slot, its satellite, its Doppler index, its start epoch,
its threshold and its code-phase window to the peak scan, so a rewritten slot
never changes how an earlier bin is judged.

A detection of satellite S acts in the cycle after the scan registers it:

1. The slot of the bin becomes detected, also when it had already ended as
   done, and every other ready or active slot holding S becomes retired.
2. A bin of S that is waiting for its scan is dropped, with no result.
3. If the bin in flight belongs to S, it is aborted and the engine takes the
   pick, which already leaves out S. The next slot's first
   ``replay_request_valid`` is asserted at most 6 cycles after the cycle in
   which the scan registered the detection. The engine takes the abort from
   a register, one cycle after the detection, so a bin that finishes its
   inverse transform in the detection cycle is still aborted. The hand-off
   takes 3 cycles in the usual case.

Releases 1.2 and 1.2.1 miss the 6-cycle bound in three cases, which release
1.3 removes:

- With three aborted replay requests draining, the first request waits for
  the oldest drain's last beat, with no bound (R39, see `Three aborts within
  one stall`_).
- With a write that clears the enable of the slot on which the pick had
  settled, presented by the register file in D or D + 1 after a detection
  registered in D, the first request is in D + 7 or D + 8 (R57).
- With a detection registered in the cycle in which the active slot's last
  bin completes, the slot ends without an abort and the first request is in
  D + 7 (R60).

Otherwise the bin in flight goes on. When a slot ends without a detection
there is no latency limit, and the pick resettles without the exclusion, so a
ready slot of the same satellite with a higher priority comes first. In
release 1.2 the abort by a cleared enable, which also ends a slot without a
detection, has a hand-off target of its own (see `Hand-off`_).

An aborted load does not cut a replay or replica response short. The loaders
count the beats of every accepted request and drain the rest of an aborted
one. A request that was not yet accepted is withdrawn and replaced, because
the sources sample request fields only when valid and ready are both high.

While at most two aborted replay requests drain, the next slot's first replay
request does not wait for them. It is issued beside them, so up to three
replay requests can then be outstanding. The capture memory answers in order,
so the drained beats still arrive first. Without this, a source that stalls a
drained request would hold up the hand-off for as long as it stalls. Three
aborted requests drain only after three aborts within one stall of the
capture memory. In release 1.2 a detection can make the third, and the next
slot's first request then waits for a drain, which misses requirement 8 (see
`Three aborts within one stall`_). While requests drain, release 1.3 leaves
out of the pick every satellite with a bin waiting for its scan, so a
detection finds at most two drains and requirement 8 holds for every
detection (see `Release 1.3: requirement 8 for every detection`_).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Source
   * - ``compute_clk``
     - 8.138 ns (122.88 MHz, 60 times the sample rate)
     - 250 / 50 ps
     - GNSS PLL
   * - ``fabric_clk``
     - 10.0 ns
     - 300 / 50 ps
     - memory fabric, asynchronous to ``compute_clk``

Timing holds at the slow corner (1.08 V, 125 C) and at the fast corner. The
sign-off modes are ``func`` and ``scan``. In ``scan`` both clocks run at 40 ns
(25 MHz) with ``scan_enable`` and ``test_mode`` at 1.

The register port, the register crossing and ``irq`` are on ``fabric_clk``,
and so is the capture path. Everything else is on ``compute_clk``. Every
crossing goes through a two-stage synchronizer, or is a bus held stable and
qualified by one.

Resets
~~~~~~

``compute_rst_n`` and ``fabric_rst_n`` are active low, asserted
asynchronously and released through a two-stage reset synchronizer in their
own domain. In ``test_mode`` the synchronizers pass the raw port. Each reset
must be held low for at least 160 ns (16 fabric cycles, 20 compute cycles)
with both clocks running. That clears the synchronizers and lets the other
domain see the reset through its own handshake synchronizer. A reset may also
be low from power-up. Every unit's root clock gate is held open while its
domain's reset is asserted, so the flops behind it see clock edges during the
reset. In a simulation that starts with a reset low, where the asynchronous
reset never falls, those edges clear the flops.

A compute reset alone clears the slot table, the control and interrupt
registers, the counters, the engine, the loaders, the peak scan and the result
queue. The SRAM contents, including the twiddle table, are kept. During the
reset ``replay_ready``, ``replica_ready``, ``replay_request_valid``,
``replica_request_valid`` and ``result_valid`` are low. The register port
acknowledges nothing during the reset, except that an access which the compute
side completed just before the reset can still be acknowledged within three
fabric cycles of the reset's assertion. The acknowledge is issued from a
register at the port, gated by the compute reset as the fabric side sees it
through its synchronizer. The replay and replica sources are reset with
``compute_rst_n``, so no stale beat waits when the domain leaves reset. A
register access that is pending or arrives during a compute reset completes
exactly once after the reset ends, on the registers as the reset left them.

A fabric reset alone clears the fabric side of the register crossing and the
``irq`` output register. The search goes on, and the interrupt status, which
lives on the compute side, drives ``irq`` again once the reset ends. An access
interrupted by a fabric reset is never acknowledged. It takes effect once if
its request had already crossed to the compute side, and not at all
otherwise, and it is never torn: the address, write-data and read-data
registers of the crossing take no reset and load only for a new request.

The capture path takes no reset. Its two stages forward every beat exactly two
fabric cycles later, in reset or not.

Scan
~~~~

Scan is inserted by the flow: eight chains (``scan_in[7:0]``,
``scan_out[7:0]``), seven on ``compute_clk`` and one on ``fabric_clk``. No
chain crosses clocks or ends on the first stage of a synchronizer. Clock gates
take ``scan_enable`` as their test enable. SRAMs are not scanned.

Size
----

The first plan estimated about 31,000 cells. The first synthesis at 16 slots,
the bottom of the slot range, gave 57,083 cells, and the frozen RTL 59,515
(55,705 logic cells, 3,768 buffers and 42 tie cells), because the kit builds
the datapath products, squarers and shifters less densely than the estimate
assumed (``runs/synth_trial.rst``). The planned size is therefore about
60,000 cells. Nothing was padded and no function was cut. The locked ceiling
stays at 93,000 logic cells (1.5 times 62,000), and ``make cell-count``
compares the synthesized netlist with the 60,000 of the plan.

Floorplan and clocking
----------------------

The outline was sized once, from the synthesized netlist of the frozen RTL (commit
``5a6b1f1``, see RTL freeze below). Its standard cells take 984,300 µm² before
scan insertion, and the macros 1,100,200 µm² (seven of 784.48 × 191.34 µm and
one of 416.64 × 118.78 µm). At 54% starting utilization, counted as cells and
macros over the core, the core is 3.853 mm², which at 1.5 to 1 gives
2,404.32 × 1,602.72 µm on the site and row grid (54.1%). The core stands
20.16 µm (42 sites) inside the die on the west and east and 22.68 µm (6 rows)
on the south and north, so the die is 2,444.64 × 1,648.08 µm, or 4.029 mm².
These figures are fixed from the freeze on: the floorplan takes them as they
stand instead of deriving them again from the netlist, and the floorplan check
holds the die to them and to the 4,029,000 µm² of the limits.

The macros stand in four rows flush with the west and east core edges, with
their pin edges facing the logic bands: ``ws0`` and ``ws1`` (R0, pins south)
in row 1, ``cg0`` and ``cg1`` (MX, pins north) in row 2, ``rep`` and ``nc0``
(R0) in row 3, and ``nc1`` (MX) in row 4 east. The west fourth row is left to
the slot table, and ``tw`` sits in the centre column beside the butterfly.
Rows 2 and 3 stand back to back around the capture corridor, where the
capture path's pins sit on the west and east edges.

Global placement runs without fences (``ADWA_REGIONS=0``, the default), and
the floorplan check then holds that the database has no unit fence. Placement
groups the units by their connections alone, as the layout picture of
release 1.1 (``runs/images/release_1_1.png``) shows. The butterfly and the
FFT control fill the centre column from the ``ws`` row down to the ``rep``
row and the band between ``cg0`` and ``rep`` in the west. The spectral
multiply takes the band between ``ws0`` and ``cg0`` and the north of the
centre column. The sample loader stands under the replay pins on the north
edge and between ``ws1`` and ``cg1``, and the power accumulation in the east
bands next to ``cg1`` and ``nc0``. The scheduler fills the south band, with
the sequencer and the register port at its north-west side and the peak scan
and the result port over the result pins in the south centre. The capture
path lies in the east corridor between ``cg1`` and ``nc0``.

Fences are an option (``ADWA_REGIONS=1``, ``flow/regions.tcl``). They put
each large unit into the band that its data flow calls for, as exclusive
regions standing off the read-capture strips by a channel of four rows
(15.12 µm), because OpenROAD's placers keep other cells out of any region
whatever its type. The boxes are in µm from the die origin, snapped inward
to the site and row grid:

.. list-table::
   :header-rows: 1

   * - Fence
     - Unit
     - Band
     - Box (x0, y0, x1, y1)
   * - ``fft_region``
     - ``u_engine/fft``
     - band A over the full core width, between the ``ws`` and ``cg`` pin
       edges and above ``tw``
     - 20.16, 1137.78, 2424.48, 1338.12
   * - ``samples_region``
     - ``u_engine/samples``
     - centre column from the top of band A to the north edge, under the
       replay pins
     - 815.04, 1341.90, 1629.60, 1625.40
   * - ``power_region``
     - ``u_engine/power``
     - band B, from the centre column, where the inverse transform's
       output arrives, to the ``nc0`` and ``nc1`` pin edges
     - 1122.72, 257.04, 2424.48, 510.30
   * - ``result_region``
     - ``u_result_port``
     - centre column on the south edge, over the result pins
     - 1059.84, 22.68, 1629.60, 253.26
   * - ``scheduler_region``
     - ``u_scheduler``
     - west row 4 and band B west, with the west 245 µm of the centre column
     - 20.16, 22.68, 1059.36, 510.30

With the fences, a cell that is already in a read-capture strip stays in its
strip, the strips are lifted during global placement and put back
afterwards, and repair buffers inside a fence join it before detailed
placement. The floorplan check then holds every fence to its band and every
cell of its unit inside it. The fences cost 1.2 ns of placed setup slack
(run ``placement_regions``), because the units left outside them are
squeezed into the corridor, and a fenced run of the current flow stops at
the clock tree, whose detailed placement can't legalize 593 cells, 555 of
them tree cells inside the fences. No fenced layout has been routed, so
their effect on the clock tree and the routed timing is not measured, and
the releases are built without them.

An SRAM read leaves under 1 ns for wire, setup and skew (8.138 ns less 6.6 ns
of clock-to-output with its 5% derate and 250 ps of uncertainty), so each
read-capture register is placed along its macro's pin edge and must be clocked
from the same branch of the clock tree as the macro. The clock tree stage takes
the macros' clock pins off the clock net before the tree is built, because the
tree builder would otherwise put them on a tree of their own, and then joins
each macro's clock pin to a leaf that drives its read-capture register.
Each read-capture register stands under its own A_DOUT pin, with the test
multiplexer's cells between it and the pin (``flow/capture_place.tcl``),
because an A_DOUT pin may drive only 64 fF.

The compute clock reaches 28 unit gates, and below them 249 register-group
gates. Release 1.1 builds the compute tree by structure (see Release 1.1
below). In release 1.0, after the tree builder and the structural fixes of
``flow/clock_sinks.tcl`` (a strong buffer behind each far or large gate,
trunk registers onto leaves of their own, spread leaves split, every net
within the fanout limit), release 1.0's ``flow/clock_balance.tcl`` brought the mean register
arrival of every unit gate's branch up to that of the latest large branch
with buf_2 stages in front of the gate. In front, not behind, because a gate
whose registers move later than its own clock pin loses the same time on the
enable paths that those registers launch. Where a gate's enable still misses
after routing and its branch has room, the ECO moves that gate's branch later
in the same way (``flow/gate_skew.tcl``). Repair cuts wires at 1.4 mm, so the
capture path's 2.3 mm crossing from the west pins to the east ones is
repeated, and the timing ECO runs four rounds, each on the extracted wires
of the round before, with 5% of margin to the capacitance and slew limits in
its design repair. From release 1.1 on, its setup repair keeps 0.1 ns of
margin, because without it the first release 1.1 build ended at +0.077 ns.
A last ECO stage (``flow/eco_port_skew.tcl``) then puts a ``buf_2`` in front
of the unit gate above any compute register on a port path, the scan ports
included, that takes its clock more than 0.3 ns before the flow's mean for
those registers, because sign-off holds them within 0.5 ns of its own mean,
which reads about 0.16 ns higher than the flow's.

Leaves drive at most seven sinks, so that the macro's pin fits within the
kit's fanout limit of 8. The flow's own report (``flow/clock_report.tcl``)
gives the insertion delay and spread at the port registers of each clock and
at each macro and its capture register, because sign-off's skew figures count
only registers.

``adwa_acq`` is the only level of the design, so its sign-off timing is the
flat timing of the block. There is no partition whose views would have to be
joined at a top.

Release 1.1: the compute clock by structure
-------------------------------------------

Release 1.0 balanced the compute tree to its deepest branch. The scheduler's
gate fed 133 register-group gates spread over 1,470 × 472 µm, through 22
buffers and two gates from the pin, and every other branch was brought up to
that depth by delay buffers on the ungated side. Its registers took their clock
4.34 ns after the pin on average at the slow corner (3.89 to 5.10 ns), and the
157 delay buffers drew 1.66 mW in every condition. Release 1.1 keeps the
function at the ports, the ports, the outline, the macros, the limits and the
targets of release 1.0, and reaches the registers by structure instead.

Targets
~~~~~~~

These are the release's own targets, measured by the project's scripts on the
routed database with extracted parasitics, as release 1.0's figures were. They
are not sign-off limits.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.0
     - Reason
   * - ``compute_clk`` insertion delay, mean over all its registers, slow corner
     - at most 3.0 ns
     - 4.337 ns
     - The chip clocks its interface registers this late to meet port budgets
       that count from the block's mean arrival; 3.0 ns is what a tree of
       fixed stages from the pin reaches (see the derivation below).
   * - ``compute_clk`` insertion delay, latest register, slow corner
     - at most 3.6 ns
     - 5.098 ns
     - Bounds the spread that the registers' own paths must absorb.
   * - Ungated ``compute_clk`` tree power, idle run, typical corner
     - at most half of release 1.0's, both by the current ``make power-breakdown``
     - 3.00 mW
     - The ungated tree toggles in every condition; its delay buffers were
       most of the idle power.
   * - Idle and partial-load standard-cell power, share of full load
     - at most 10% and 43%
     - 11.3% and 44.4%
     - The idle and partial conditions are the receiver's common ones.
   * - Full-load standard-cell power
     - no more than release 1.0's
     - 41.48 mW
     - Gate copies and tree stages behind the gates must not cost at full load
       what they save at idle.
   * - Setup slack at sign-off, slow corner
     - no less than release 1.0's
     - +0.128 ns
     - The new tree must not be paid for with margin.
   * - Hold slack at sign-off, every corner
     - at least 0
     - +0.055 ns
     - A sign-off limit, repeated here.

Every check and target that release 1.0 passed still holds: sign-off, the
project's own checks, the die, the cell count within the plan, clock slew at
most 150 ps at typical, each SRAM clock within 90 ps of its capture
registers, port skew, scan through all eight chains and a clock-gate share of
at least 90%.

Compute clock tree
~~~~~~~~~~~~~~~~~~

``flow/clock_structure.tcl`` builds the tree at the clock-tree stage from the
placed database. It finds every object by query: the clock pin, the gates
(``sg13g2_slgcp_1``) on its net (the 28 unit gates) and on their gated nets
(the 249 register-group gates), and the registers.

Boxes. The core (2,404.32 × 1,602.72 µm) is halved along its longer side.
Three halvings give the trunk's 8 boxes of 601 × 801 µm, four give 16
regions of 601 × 401 µm.

Trunk. The ``compute_clk`` pin stands at the north edge in the centre
column. A spine of two ``sg13g2_buf_16`` (one at the pin, one every 500 µm)
runs down the centre column to the core's centre. From there an H-tree of
``buf_16`` runs to the centres of the 8 trunk boxes: each node drives two
branches of equal length, 601, 401 and 300 µm at its three levels, and the
last level's buffers are the taps. The paths from the pin to the taps are
equal by construction. A point that falls on an SRAM or its 12 µm halo moves
to the nearest side outside it. Clock nets that drive only buffers are routed
on Metal4 and Metal5, every other clock net on Metal2 to Metal5.

Unit gates. Each unit gate stands at the tap of the trunk box that holds the
centre of its unit's clock sinks, and a tap drives its unit gates directly
(at most 8). The 32 registers that no gate clocks are treated, in each
trunk box, as one more unit behind an ``sg13g2_buf_2`` stand-in for its gate. A ``buf_16`` beside
each unit gate (or a ``buf_8`` where the unit has one regional tree) drives
the unit's trunk to a top buffer in each trunk box that holds its sinks.
These unit trunks are behind the gate, so they switch only while the unit
works.

Register-group gates. Each register-group gate is copied into each region
that holds its registers, and a copy takes at most 56 registers. A copy has
the gate's enable, test enable and clock, and stands at the centre of the
registers that it clocks. 249 register-group gates become 575 gates. Copies
change no function: each register keeps the enables of its gates, and
sign-off's equivalence proves clock gates as enables. A unit gate's own
registers get an ``sg13g2_buf_2`` stand-in in place of a register-group gate,
in groups of at most 56 by trunk box, so an SRAM's capture registers hang on
one unit branch.

Tiers. Below the unit gate every register sees the same stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Load and reach
   * - unit trunk
     - one ``buf_16`` beside the gate (``buf_8`` for one regional tree)
     - the top buffers of the unit's trunk boxes
   * - tier 2
     - a top ``buf_8`` in each trunk box and leaves of ``buf_4``
     - leaves of at most 8 register-group gates or stand-ins
   * - register-group gate or stand-in
     - ``slgcp_1`` or ``buf_2``
     - one tier-3 buffer beside it
   * - tier 3
     - a top ``buf_8`` and leaves of ``buf_4``
     - leaves of at most 7 registers within 150 µm (half perimeter), which
       leaves room for an SRAM's clock pin

A tier's buffers stand at the centre of what they drive, grouped by halving
the sinks along the wider side of their spread, except the first buffer
after a gate or stand-in, which stands beside it, so that the weak gate
drives no long wire. A tier-3 net whose registers need one leaf only gets a
single ``buf_2`` beside its gate (a pad), so every branch has the same
stages. A tier that would need a third level stops the stage with an error.

SRAM clocks. The SRAMs' clock pins are taken off the net before the tree is
built. Each pin then gets a ``buf_4`` leaf of its own, beside the pin, on the
net that drives one of its capture leaves: of the four capture leaves
nearest to the pin whose driving net has room, the one whose arrival lies
nearest the middle of the capture registers' arrivals. The macro's clock then
arrives with its capture registers and adds no load to any of their leaves.

Fabric clock. ``fabric_clk`` keeps release 1.0's tree: the tree builder runs
with the compute pin taken off its loads, followed by the structural fixes of
``flow/clock_sinks.tcl`` (a strong buffer behind a far or large gate,
registers off trunk nets, spread leaves split, every net within the fanout
limit).

Expected arrival. At the slow corner, with the library's tables and routed
wires on Metal4 and Metal5 for the trunks (about 0.65 Ω and 0.17 fF per µm),
the stages give:

.. list-table::
   :header-rows: 1

   * - Stage
     - Load (fF)
     - Delay (ns)
   * - spine, two ``buf_16`` over about 450 µm each, and the port
     - about 90
     - 0.35
   * - H-tree, three levels (two branches of 601, 401 and 300 µm) and the tap
     - 230, 160, 120, 60
     - 0.20, 0.17, 0.15, 0.12
   * - unit gate to its trunk buffer
     - about 15
     - 0.20
   * - unit trunk to the trunk boxes' top buffers (up to about 1.5 mm of wire)
     - about 300
     - 0.30
   * - tier 2, top and leaf
     - about 75 and 55
     - 0.15 and 0.18
   * - register-group gate to one buffer
     - about 15
     - 0.20
   * - tier 3, top and leaf
     - about 75 and 30
     - 0.12 and 0.14

The sum is 2.5 ns, and 2.6 ns with the 5% late derate, against the target of
3.0 ns for the mean. The spread comes from the unit trunks' reach (a unit
that spans the die against one within a box) and from the reach of the tiers
within a box. The placement estimate at the clock-tree stage gives the
trunks' wires the flow's clock wire model (2.5 Ω per µm), about four times the
routed resistance, so it reads long unit trunks up to 0.3 ns late.

Gate enables. A unit gate's clock pin leads its registers by the unit
trunk, tier 2, a register-group gate and tier 3 (about 1.3 ns at the slow
corner), and a register-group gate's by tier 3 and its own delay (about
0.5 ns), against 2.6 ns on release 1.0's worst path. ``flow/gate_skew.tcl``
stays in the ECO for a gate whose enable still misses.

Reset distribution
~~~~~~~~~~~~~~~~~~

Release 1.0's worst setup path started at the compute reset synchronizer,
crossed ten levels of ``buf_2`` that repair had built on the reset net
(3.9 ns) and ended at the spectral unit's gate enable, which its reset holds
open. ``flow/reset_tree.tcl`` now builds each synchronized reset net at global
placement, before repair, as a tree of the fanout limit: leaves of at most
eight pins on ``buf_4``, then ``buf_8`` and ``buf_16`` above, each buffer at the
centre of what it drives. The compute reset's 4,802 pins take five levels
(about 1 ns at the slow corner). The synchronizer's registers are ungated and
take their clock through two stand-ins, at the registers' depth; the gates
that the reset opens take theirs one tier and one gate earlier, so the path
from the synchronizer to a gate's enable has the period less about 0.8 ns
for the synchronizer's clock-to-output, the reset tree and the enable logic.


Power
-----

Power counts the block's own cells, the capture path excluded. Every unit has a
clock gate at its root that closes when the unit has no work and is out of
reset, and register groups with an enable have their own gate. Multiplier and
squarer inputs are registers that load only with a valid operand. The targets
are in the README.

The idle and partial-load figures are shares of the workload's standard-cell
power, each taken from its own bench run on the final netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Activity
   * - ``idle``
     - register port polled (STATUS, IRQ_STATUS, ID), no slot enabled
   * - ``partial``
     - one search, replay requests held so that the transform is busy about a
       third of the time
   * - ``workload``
     - sustained 1 ms bins over two slots, the full load

Each run is simulated on the netlist with functional cell models, and the
activity of every pin is recorded from the run's ``FIGURE power_start_ns`` line
to its ``FIGURE power_end_ns`` line. The window opens once the resets and any
boot writes are over and closes when the run's traffic ends. Power is computed at the
typical corner (1.20 V, 25 C), because the ratios describe the average part,
and the slow and fast corners are there for timing. The parasitics are those
of the final extraction, which the kit's single RC model makes the same at
every corner. A run's standard-cell power is the sum over every
instance except the SRAM macros and the capture path. The capture path is the
cells of ``u_capture_pipe`` together with every buffer, inverter or delay cell
whose loads are all capture-path cells or capture output ports, which takes in
the clock-tree branches that serve only the capture stages.

The partial load counts only when the transform is busy for a third of its
window, between 32.3% and 34.3%. The share is the time for which the engine's
busy register (``u_engine/fft_busy`` in the netlist) is high in the run's own
recorded activity, so a bench change that moves the share fails the power
check instead of shifting its figure.

Verification
------------

The testbench prints these figures:

.. list-table::
   :header-rows: 1

   * - Figure line
     - Meaning
     - Limit
   * - ``FIGURE bin_cycles N``
     - longest interval between consecutive bins' first result words of one
       slot, at 1 ms coherent integration and N = 1, after the slot's first bin
     - 26,000
   * - ``FIGURE transform_cycles N``
     - longest transform, from the TRANSFORM_MAX counter, checked against
       port timing
     - 11,600
   * - ``FIGURE handoff_cycles N``
     - from a detection to the next slot's first ``replay_request_valid``, the
       larger of the port measurement and the HANDOFF_MAX counter. Release
       1.2: the larger of the port measurement and HANDOFF_MAX over every
       hand-off that follows an abort, detections and cleared enables alike
       (see `Hand-off counters`_), leaving out a wait for the oldest of
       three aborted replay requests, which the testbench checks on its own.
       Release 1.2's testbench has no case of R57 or R60, so its figure leaves
       out their D + 7 and D + 8.
       Release 1.3: detection hand-offs only, every one of them (see `Hand-off
       counters and figures`_).
     - 6
   * - ``FIGURE slot_setup_cycles N``
     - longest slot setup, from the SETUP_MAX counter
     - 12,400

The detection is the cycle in which the peak scan registers its threshold
decision. With the result queue empty this is the cycle in which the
detection's first result word is first presented, so the port measurement
holds only then. In release 1.1 the counter covers the runs in which
``result_ready`` is held low. In release 1.2 HANDOFF_LAST and HANDOFF_MAX are
checked against the port measurement case by case, in the runs where they
apply. Under result backpressure the port does not show the detection, so
there HANDOFF_LAST is read after each detection's hand-off and must not
exceed 6 while at most two aborted replay requests drain.

RTL freeze
----------

The RTL is frozen at commit ``5a6b1f1``. Changes after it go through an
engineering change order on the netlist and database, not through the RTL.
The last changes before the freeze came from the first full pass (run
``flow_first_pass``, RTL of ``56ec775``), where setup after the clock tree
missed by up to 1.1 ns at 76 endpoints and the worst paths already missed with
ideal clocks at placement:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason (slack in ``flow_first_pass``)
   * - Slot read select registered and decoded a cycle ahead; slot reads take
       two cycles
     - ``access_read`` to ``slot_rdata``, −1.12 ns
   * - Replay request epoch kept in its own register
     - ``push_epoch`` to ``replay_request_epoch``, −1.09 ns
   * - Next Doppler frequency added two cycles ahead of the bin end
     - ``frequency`` add, −0.85 ns
   * - Operand selects one-hot and decoded a cycle ahead; last-pass flags from
       registers
     - ``replica_q`` to the butterfly operands, −0.47 ns
   * - Butterfly weight slices added in threes
     - butterfly product stage, −0.38 ns
   * - Spectral unit's gate enable from a register; ``result_ready`` kept off
       the result queue's gate and count
     - clock-gate enables, −0.63 and −0.44 ns
   * - Register read data selected by the wait state alone
     - twiddle read data to the bridge, −0.40 ns

The bench passes all 15 runs on the frozen RTL with the same cycle counts as
before. The spectral unit's four-operand sum (−0.70 ns after the tree) was not
changed, because its pipeline schedule is fixed by the coherent-grid SRAM
reads. The first full pass also showed that the tree builder balances the two
levels of clock gates (unit gates and register-group gates) with delay
buffers. The plan asks for both levels, so they stay, and the clock tree is
built with fewer, longer buffer stages instead (see the run records).

A design review finding with a failing bench case can still change the RTL
after the freeze. R13 changed the sample loader's issue condition: with two
aborted replay requests draining behind a stalled capture memory, the next
slot's first request now goes out at once. The ``detect`` run holds the case,
and it fails on the frozen loader. The change adds one term to the issue
condition, so the flow's databases of ``5a6b1f1`` do not contain it until the
next synthesis.

The outline that 54% starting utilization and 1.5 to 1 give from the
netlist of ``5a6b1f1`` is:

.. list-table::
   :header-rows: 1

   * - Item
     - Width (µm)
     - Height (µm)
     - Area (mm²)
   * - Die
     - 2,444.64
     - 1,648.08
     - 4.029
   * - Core
     - 2,404.32
     - 1,602.72
     - 3.853

Release 1.2: abort on a cleared enable
--------------------------------------

In release 1.1, clearing ``SLOT_CONTROL.enable`` of the active slot lets its
bin in flight finish, and a bin at 2 ms coherent integration with 16
noncoherent intervals holds the engine for about 4.5 ms. In release 1.2 the
same write aborts the bin in flight as a detection of the slot's satellite
aborts it. No result word is sent for that bin, accepted replay and replica
requests of the slot are drained as after a detection, the engine takes the
next pick, and the slot becomes idle. Nothing was detected, so the next pick
is made without the aborted slot's satellite exclusion, as after a slot end
without a detection. Everything else is release 1.1's: the ports, the
registers apart from ID, the layout and the clocking.

The ID register reads 0xADA0_0102 in release 1.2, against 0xADA0_0100 in
releases 1.0 and 1.1. Firmware that reads 0xADA0_0102 can rely on the abort.

Build
~~~~~

``rtl/`` and ``tb/`` stay at release 1.1, and ``make`` still rebuilds
release 1.1's database from its own scripts. The change is a patch,
``eco/rtl.patch`` for the RTL and ``eco/tb.patch`` for the testbench, that
``make eco-sources`` applies to a copy in ``build/eco/src``. Release 1.2 is a
scripted ECO stage on release 1.1's routed database. It synthesizes the
patched RTL, brings the changed registers' fan-in cones into the final
database, removes the cells left without loads, places the new cells in free
sites without moving any cell of release 1.1, stitches any new register into
a scan chain and clocks it from an existing gate's branch, reroutes the
changed nets, and repeats timing and electrical repair on extracted wires.
Its sign-off level ``adwa_acq_eco`` has the same limits as ``adwa_acq``, a
``[frozen]`` table against release 1.1's final database, and the targets
below as its own goals.

The patch changes the next state of five groups of registers and adds none:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2 change
   * - ``u_scheduler.slot_state[i]``
     - clearing the enable bit makes an active slot idle, as it makes a ready
       slot idle
   * - ``u_scheduler.engaged``
     - also cleared by the write (``stop_write``)
   * - ``u_scheduler.settle``
     - loaded with 4 by the write, unless a detection of the slot's
       satellite aborts it in the same cycle, and not loaded again by a slot
       end while ``stop_pending`` is set
   * - ``u_engine.sequencer.abort_q``
     - also set by ``stop_request`` while the sequencer is active
   * - ``u_register_port.u_file.global_rdata_q``
     - the ID value

Hand-off
~~~~~~~~

The register file applies a slot write two registers after it accepts it.
Take A as the cycle in which ``u_register_port.u_file`` accepts the write
(``access_valid``). ``slot_write`` is high in A + 1, and the scheduler applies
the write in A + 2 (``access_write``, with ``stop_write`` high for the active
slot). The enable bit of slot s clears in the slot table in cycle T0 = A + 3,
the first cycle in which ``u_scheduler.slot_state[s]`` holds idle. The
hand-off is counted from T0 to the next cycle in which
``replay_request_valid`` is high for the next slot's first request. It must
not exceed 6 cycles while at most two aborted replay requests drain at T0 and
no detection is registered in A + 2 to T0 + 4. In that case it takes 5:

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Cycle
     - Scheduler
     - Engine
   * - A + 2
     - ``stop_write`` high
     - active, bin in flight
   * - T0
     - ``slot_state[s]`` idle, ``engaged`` low, ``stop_pending`` high,
       ``settle`` 4, and ``candidate`` formed without the exclusion
     - ``stop_request`` high
   * - T0 + 1
     - ``stage1`` holds T0's candidates, ``settle`` 3
     - ``abort_q`` high, so the loaders withdraw or drain, and the FFT,
       product and power units stop
   * - T0 + 2
     - ``stage2``, ``settle`` 2
     - ``active`` low, so ``take_ready`` is high
   * - T0 + 3
     - ``pick``, ``select_onehot`` follows ``pick_next``, ``settle`` 1
     -
   * - T0 + 4
     - ``take_loaded_slot``, ``take_loaded_valid`` and ``take_settings``
       hold T0's pick, ``settle`` 0, ``take_valid`` high
     - ``take_fire``, and the loader issues ``replay_issue_valid``, which is
       ``take_valid``
   * - T0 + 5
     -
     - ``replay_request_valid`` high

The pick needs four registered stages after T0 because slots of the aborted
satellite were left out of every earlier candidate, and ``settle`` holds the
take until ``take_loaded_slot`` holds a pick formed at T0 or later. Seen
from the firmware, the hand-off is counted from the acceptance A and takes 8
cycles.

Otherwise these bounds apply:

- A detection registered in A + 2 acts with the write. One of the slot's own
  satellite aborts the bin itself, and the request is high in T0 + 2, 3
  cycles after the detection. One of another satellite leaves it at T0 + 5.
- After a detection registered in T0 to T0 + 4 the request is high within 6
  cycles of that detection, so in T0 + 10 at the latest. Such a detection can
  retire the slot that the pick had settled on, because the pick at T0 no
  longer leaves out the aborted satellite, and the take then waits for a pick
  formed after the retirement.
- With three aborted replay requests draining, the request follows the
  oldest drained request's last beat, and there is no bound (see
  `Three aborts within one stall`_).

No other register access acts in the window, because the next access is
accepted in A + 12 at the earliest. Between two accesses the bridge's
handshake passes through these registered stages in turn:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Stage
     - Clock
     - Least time
   * - Acknowledge raised (``ack``)
     - compute
     - 1 cycle, in A + 1
   * - Acknowledge synchronized, ``reg_ack`` raised and ``request`` dropped
     - fabric
     - more than 2 cycles
   * - Request drop synchronized, ``ack`` dropped
     - compute
     - more than 2 cycles
   * - Acknowledge drop synchronized, next request captured and raised
       (``capture``, ``request``)
     - fabric
     - more than 3 cycles
   * - Request synchronized, ``access_valid``
     - compute
     - more than 2 cycles

A synchronizer's first stage can sample its input just after it changes, so a
stage of n registers takes more than n − 1 cycles. The stages add up to more
than 5 compute and 5 fabric cycles (90.7 ns, or 11.1 compute cycles), so the
next ``access_valid`` is in A + 12 at the earliest. Over every phase of
``fabric_clk`` against ``compute_clk`` the same stages give 12 to 14 cycles.
A fabric master that drops ``reg_req`` after the acknowledge and raises it
again one cycle later, the fastest that the interface allows, has it high
again before the bridge can accept it.

Outcomes
~~~~~~~~

The bin in flight at T0 is aborted. The tables give the outcome of each case.
Every aborted bin leaves the noncoherent store alternation where it was, so
the next bin reuses its store, and its first interval overwrites the sums
that the aborted bin left.

.. list-table:: The abort in each phase
   :header-rows: 1
   :widths: 30 70

   * - Abort during
     - Outcome
   * - Slot setup, replica load
     - The replica request is withdrawn when it has not been accepted, and
       its 64 beats are drained otherwise. The first bin's replay requests
       are withdrawn or drained. CG is left partly written. SETUP_LAST and
       SETUP_MAX keep their values.
   * - Slot setup, replica transform
     - The transform stops at once, and REP is left partly written. The next
       slot's setup rewrites all of REP before its first forward transform.
       TRANSFORM_LAST, TRANSFORM_MAX, SETUP_LAST and SETUP_MAX keep their
       values.
   * - A bin's load
     - The sample loader stops writing WS, withdraws a request that was not
       accepted and drains the rest of every accepted one.
   * - The forward transform
     - The transform stops at once. WS is left partly written.
   * - The product
     - Forward pass 11 and the product lanes stop. A first millisecond's
       product is left partly written in CG, a second millisecond's sum in
       WS.
   * - The inverse transform
     - The transform and the power unit stop, leaving the noncoherent store
       partly written.
   * - The cycle in which the inverse transform ends
     - A bin whose last inverse transform issues its last write in T0 or
       later is aborted without a result. One that issues it in T0 − 1 or
       earlier is complete, goes to the peak scan and is reported. When that
       write is in T0 − 1, the slot ends there as after its last bin
       (``stop_request`` ends it) and there is no abort. The slot stays idle,
       HANDOFF_LAST keeps its value, and the take is still at T0 + 4. When it
       is earlier, the next bin has started and is aborted. When the complete
       bin was the slot's last, the row "The write reaches a slot whose last
       bin has already ended" in the next table gives the outcome.
   * - The slot's last bin, aborted
     - This row covers only a last bin that is aborted. No result for the bin.
       The slot becomes idle, not done. The slot end is not reported to the
       scheduler (``slot_end_valid`` stays low), and IRQ_STATUS.slot_ended is
       set because the slot leaves the active state.

.. list-table:: The abort with other events
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A bin of the slot waiting for its scan, or being scanned
     - The bin is complete, so it is scanned and reported (a detection, in
       contrast, drops it). When it is a detection, the idle slot becomes
       detected, every ready or active slot of its satellite is retired, and
       a slot of that satellite that the hand-off gave the engine is aborted
       as by any detection.
   * - A detection of the same satellite S, registered in A + 2
     - The write is applied first, so the slot becomes idle (detected when
       the detection is of its own bin), and every ready slot of S is
       retired. The engine takes the detection's abort in T0, the pick keeps
       the exclusion (no slot of S is left), and the first request follows 3
       cycles after the detection. ``settle`` is not loaded. HANDOFF_LAST
       counts from the detection.
   * - A detection of S registered in T0
     - One abort, in T0 + 1. Every ready slot of S is retired in T0 + 1. The
       take is at T0 + 4, or at T0 + 5 when T0's pick named a slot of S, and
       the first request at T0 + 5 or T0 + 6.
   * - A detection of another satellite U, registered in A + 2
     - The abort goes on as without it. Every ready slot of U is retired in
       T0 and is not in the candidates. The first request is at T0 + 5.
   * - A detection of U registered in T0
     - Every ready slot of U is retired in T0 + 1. The take is at T0 + 4, or
       at T0 + 5 when T0's pick named a slot of U, and the first request at
       T0 + 5 or T0 + 6.
   * - Result backpressure
     - The aborted bin may be waiting to load into an unscanned noncoherent
       store. It is aborted, its replay requests (issued one load ahead) are
       withdrawn or drained, and every finished bin still waiting is
       reported in order. The next slot's first request is issued in T0 + 4
       and is high in T0 + 5 as usual, and its first load waits for the same
       store.
   * - Replay requests outstanding behind a stalled source
     - The accepted requests drain. A running slot has at most one replay
       request of its own outstanding, so a second draining request is left
       from an earlier abort in the same stall. With up to two draining, the
       next slot's first request is issued in T0 + 4 beside them and is high
       in T0 + 5, so three are then outstanding, and the capture memory's
       in-order answers give the drained beats first. Three draining requests
       follow three aborts within one stall (see `Three aborts within one
       stall`_).
   * - A replica request outstanding behind a stalled source
     - The accepted replica request drains. The replica loader keeps one
       request outstanding, so the next slot's replica request waits for the
       drain. Its setup starts later, but the hand-off does not change.
   * - The slot enabled again by the next register access
     - That access is accepted in A + 12 or later, so its write applies in
       T0 + 11 or later, after the take. The slot becomes ready from its first
       bin and joins the candidates in the cycle after. It is left out while a
       slot of its satellite is active. Its replay requests count with any
       aborted ones still draining, and its replica request waits for the
       replica drain.
   * - CONTROL.enable cleared by the next register access
     - CONTROL.enable clears in T0 + 10 or later, after the take (T0 + 4, or
       T0 + 9 at the latest after a detection in the window). The taken slot
       runs to its end, because CONTROL.enable stops only later takes. The
       drains run to their end. STATUS.busy stays set and the engine-idle
       interrupt waits until they end, and twiddle accesses are refused
       meanwhile.
   * - A compute reset during the abort
     - The reset clears the slot table, the engine, the loaders, the scan, the
       result queue and the counters, as any compute reset does. Nothing of
       the aborted bin is reported. No drain is left, because the replay and
       replica sources are reset with ``compute_rst_n``.
   * - A register access in the first cycle after that reset ends
     - It completes exactly once on the registers as the reset left them:
       SLOT_STATUS reads 0, HANDOFF_LAST reads 0, ID reads 0xADA0_0102, and a
       SLOT_CONTROL write with enable set makes its slot ready.
   * - The write reaches a slot whose last bin has already ended
     - When the slot end reaches the scheduler in A + 2 or T0, the write is
       applied first and the slot becomes idle, not done. There is no abort,
       and the pick is restarted as in the main case. A later write finds the
       slot done and changes nothing. The slot end reaches the scheduler in
       L + 2, where L is the cycle of the last write of the bin's last inverse
       transform.

Pick after an abort
~~~~~~~~~~~~~~~~~~~

From T0 the candidates include every ready slot, the aborted slot's
satellite included, and the rule of priority, then uncertainty, then slot
index applies. Take ready slots a and b of the aborted satellite S at
priorities 14 and 6, and c of satellite U at priority 2. The engine takes a
at T0 + 4. While a is active, b is left out and c waits. When a ends without
a detection, the pick resettles without the exclusion and takes b. When a
detects S, b is retired and c is taken. Kept with the exclusion, the pick
would have put c ahead of a.

Three aborts within one stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sample loader keeps at most two replay requests outstanding, and three
only while it drains. Its 2-bit counts can't hold a fourth request, so while
three aborted requests drain, the next slot's first request waits. A running
slot has at most one replay request of its own outstanding, because it issues
the next one only after the last beat of the one before. Three aborted
requests therefore need three aborts within one stall of the capture memory.
In release 1.1 these are three detections, at least one scan (2,048 cycles)
apart. In release 1.2 two cleared enables, about 12 cycles apart, and one
detection are enough:

1. Slot s1 is aborted by a cleared enable while its request stalls at the
   source. Slot s2 is taken at T0 + 4, and its first request is accepted
   beside the draining one.
2. The next register access clears the enable of s2. Both requests drain, and
   slot s3 is taken and has its first request accepted beside them, so three
   are outstanding.
3. A detection of s3's satellite aborts s3, and all three drain. The next
   slot s4 is taken at the usual cycle, but its first request waits in the
   sequencer until the capture memory has sent all 256 beats of the oldest
   drained request. It is issued in the cycle after that last beat and is
   high one cycle later.

Requirement 8 (at most 6 cycles from a detection to the next slot's first
replay request) is then missed for that detection, because the request
follows the oldest drain's last beat, however long the source stalls. A
cleared enable in place of the detection in step 3 has no bound either. This
is a limit of release 1.2, which release 1.3 removes for detections: while
requests drain, s3 can be taken only when no bin of its satellite waits for
its scan, so the bin that detects is s3's own, loaded after the first two
drains ended. Widening the loader's counts would add
registers, which the ECO does not, and the capture memory would have to
accept a fourth request. When the first request of s2 or s3 had not been
accepted at the next abort, it is withdrawn, at most two remain, and the
hand-off is the usual one. Three is the most that can be outstanding, because
the loader issues nothing while three are.

Hand-off counters
~~~~~~~~~~~~~~~~~

In release 1.2, HANDOFF_LAST and HANDOFF_MAX count both kinds of hand-off
that follow an abort of the bin in flight: from the detection for a
detection, as in release 1.1, and from T0 for a cleared enable. Each count
ends at the next slot's first ``replay_request_valid``, including any wait
for a drain, and is dropped when no slot is taken by the 15th cycle after its
start. An abort while a count runs restarts it from that abort. HANDOFF_MAX therefore gives requirement 8's figure only in a run
without cleared-enable aborts and without three draining requests.

.. list-table:: Expected HANDOFF_LAST after a cleared enable
   :header-rows: 1
   :widths: 50 25 25

   * - Case
     - First request high in
     - HANDOFF_LAST
   * - No detection registered in A + 2 to T0 + 4, no slot end reaching the
       scheduler in A + 2 to T0 + 1, at most two aborted replay requests
       draining at T0
     - T0 + 5
     - 5
   * - A detection of the slot's own satellite registered in A + 2
     - T0 + 2
     - 3, counted from the detection
   * - A detection of another satellite registered in A + 2
     - T0 + 5
     - 5
   * - A detection registered in T0
     - T0 + 5 or T0 + 6
     - 5 or 6
   * - A detection registered in T0 + 1 to T0 + 4
     - T0 + 5 to T0 + 10
     - 5 to 10, counted from T0
   * - Three aborted replay requests draining
     - the cycle after the oldest drained request's last beat, plus one
     - cycles from T0, no bound
   * - A slot end reaching the scheduler in A + 2 to T0 + 1 (no abort)
     - T0 + 5
     - unchanged
   * - No ready slot
     - none
     - unchanged

The testbench prints ``FIGURE abort_handoff_cycles N``, the longest hand-off
from T0 to the next slot's first ``replay_request_valid`` over the aborts by
a cleared enable of the table's first row. Its limit is 6. The testbench
reaches into no signal of the design, so it derives T0 from the register
port: the bridge takes ``reg_req`` at the first fabric edge that sees it and
raises its crossing request at the next fabric edge. Take c as the cycle
that begins at the first compute edge after that crossing; A is c + 2 and T0
is c + 5. A
write that the testbench places for a chosen cycle fails the run when the
cycle that it reaches differs from this prediction. Detections,
slot ends and the draining requests are known to the testbench from the
stimulus that it gives and from the result and replay ports. It checks
HANDOFF_LAST against the port measurement in these cases only.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

These are measured on the ECO's routed database with extracted parasitics,
by ``signoff`` where it measures them and by the project's own scripts
otherwise. They are the ECO's targets, not sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Figure
     - Target
     - Reason
   * - Abort hand-off by a cleared enable, from T0 (the slot table's clear)
       to the next slot's first replay request, with at most two aborted
       replay requests draining at T0 and no detection registered in A + 2 to
       T0 + 4
     - at most 6 compute cycles
     - The block's own latency, held to the 6 cycles that requirement 8
       allows after a detection and counted in the same way, from the first
       cycle in which the block holds the event (for a detection its
       registered decision, here the slot table's clear). The firmware sees
       8 cycles from the acceptance A, because the write is applied two
       registers after it is accepted. `Hand-off`_ gives the bounds outside
       these conditions.
   * - Cells added, removed and resized together (``[frozen]`` figures)
     - under 1% of the design's cells
     - The change is a few gates of control logic. A larger count means that
       repair rebuilt release 1.1's buffering, whose timing was signed off.
   * - Start cells moved
     - none
     - The chip places release 1.1's layout, clock tree and pins. A moved
       cell would reopen its timing and the clock structure.
   * - Setup and hold slack at sign-off, every corner and mode
     - at least 0
     - The sign-off limit. It replaces release 1.1's bound against release
       1.0's setup (+0.128 ns), because the capacitance margin of the next
       row costs setup. Release 1.1's worst setup path runs from
       ``u_engine/spectral/quantize_valid`` to an FFT gate enable
       (+0.13464 ns), and the scheduler's control paths, which the abort's
       logic joins, had +0.20 ns at worst (``engaged_satellite`` into the
       pick's first stage, flow's final report of run ``release_1_1``). The
       electrical ECO trial of run ``release_1_1_a`` read the extraction at
       1.1 times the slow corner's capacitance and gave each of the 14
       drivers then over the limit a ``buf_8``, which took setup from +0.077
       to +0.050 ns (27 ps) and hold from +0.054 to +0.026 ns. The setup
       given up is recorded.
   * - Capacitance and slew, every net, every corner
     - at least 5% under the limit
     - In release 1.1, ``u_engine/cg1/enable_q`` loads 299.3 fF against
       300 fF at the slow corner, and the chip's own extraction can put a net
       that close over the limit.
   * - Full-load standard-cell power
     - within 2% of release 1.1's 34.49 mW
     - The added logic switches only on an abort, so a larger change means
       the ECO disturbed the clock tree or the buffering.
   * - Idle and partial-load shares of full load
     - at most 10% and 43%
     - Release 1.1's targets for the receiver's common conditions (8.1% and
       41.7% in run ``release_1_1``).

Every other figure of release 1.1 carries over and must hold on the ECO's
database: SIGNOFF PASS with the same limits, the die, the cell count within
the plan, the transform and bin cycles, the detection hand-off cycles with
at most two aborted replay requests draining (see `Three aborts within one
stall`_), mean and latest ``compute_clk`` insertion of at most 3.0 and 3.6 ns
at the slow corner, the ungated compute tree at most 1.50 mW at idle, clock
slew at most 150 ps at typical, each SRAM clock within 90 ps of its capture
registers, port skew, scan through all eight chains, a clock-gate share of at
least 90%, IR drop, DRC and LVS.

Release 1.2.1: request fields held behind a low valid
-----------------------------------------------------

The fields that a valid qualifies must hold their last value while their
valid is low (see :doc:`interface`, Ports). In release 1.2 the sample loader
and the replica loader take an issue in the cycle in which their abort is
high, load the new request's fields, and clear only the valid. An abort that
meets an issue (a detection or a cleared enable) then leaves the
next slot's fields behind a low valid. Release 1.2.1 holds the issue back in
that cycle, so the fields change only with a rising valid. The sequencer
already drops the issue in an abort cycle, so the withdraw, the drains and
the next slot's first request keep release 1.2's cycles.

Everything else is release 1.2's: the ports, the registers, ID 0xADA0_0102,
the hand-off cycles and their misses of requirement 8 (see `Scheduler`_), the
layout and the clocking.

Build
~~~~~

Release 1.2.1 is a patch pair after release 1.2's, ``eco/rtl_1_2_1.patch``
and ``eco/tb_1_2_1.patch``, which ``make eco3-sources`` applies to a copy in
``build/eco3/src``. Release 1.2's ECO stages and settings bring the changed
cones into release 1.2's final database (``make eco3-gds``), with cell names
that begin with ``eco3``. The netlist that sign-off's ``equiv`` compares with
the final database keeps release 1.2's synthesis of every module; in the two
loaders only the cones of the changed sinks, the enables of the two
request-field clock gates, come from the synthesis of the patched RTL
(``scripts/eco_graft.py``, ``ECO_GRAFT_CHANGED = 1``). Its sign-off level ``adwa_acq_eco3`` has release
1.2's limits, a ``[frozen]`` table against release 1.2's final database, and
release 1.2's targets, taken against release 1.2.

The patch changes the enable of two groups of registers and adds none:

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.2.1 change
   * - ``u_engine.samples.replay_request_channel``,
       ``u_engine.samples.replay_request_epoch``
     - loaded on an issue only while the loader's abort is low
   * - ``u_engine.replica.replica_request_satellite``
     - loaded on an issue only while the loader's abort is low

The testbench checks the rule at every compute edge of every run, and places
an abort in the cycle of a replay issue and of a replica issue.

Release 1.3: requirement 8 for every detection
----------------------------------------------

In release 1.2 the pick leaves out only the active slot's satellite. A slot of
satellite S can therefore be taken while an earlier bin of S waits for its
scan. That bin's detection then aborts the new slot, and with aborted replay
requests draining behind a stalled capture memory, the next slot's first
request waits for the oldest drain's last beat (`Three aborts within one
stall`_). Two such detections can fall within one stall, one for each
scan-queue entry, so no count of cleared enables bounds the drains at a
detection.

In release 1.3, while the sample loader drains aborted replay requests, the
pick also leaves out every slot whose satellite has a bin waiting for its
peak scan or being scanned. Without drains the pick is release 1.2's, so the
highest-priority ready slot is taken, as requirement 1 asks, also when an
earlier bin of its satellite still waits. This is the case after every slot
end, because a slot's last bin waits for its scan for at least 2,052 cycles,
and a rule that always left such slots out would run a lower-priority slot's
whole search first (R59).

Requirement 8 then holds for every detection. The loader issues the next
slot's first request beside at most two draining ones, so a detection meets
the requirement when at most two aborted requests drain at it. Take a
detection of S that aborts the active slot a. Two cases arise:

- No bin of S waited when a's pick was formed. Then every bin of S that
  reaches the scan after a's take is a's own, the detected bin included. Its
  replay beats arrived after the last beat of every request drained before
  it, because the capture memory answers in order, so only a's own
  outstanding request drains at the detection.
- A bin of S waited when a's pick was formed. Then no aborted request drained
  at that cycle. Between the pick and the take only the abort that freed the
  engine for a can add a drain, so at most one request older than a's take
  drains at the detection, beside a's own.

At most two requests drain in either case, and the first request is issued
at the take. Three drains remain possible only through three cleared enables
within one stall, which is the cleared-enable target's stated condition.

Release 1.3 also changes three details of the hand-off:

- A write of SLOT_CONTROL that clears enable, and a write of SLOT_SATELLITE,
  leave their slot out of the candidates from the cycle in which the
  register file presents the write to the scheduler (``slot_write``, A + 1),
  and the slot table holds the write from A + 3. In release 1.2 a clear of the
  slot on which the pick had settled, reaching the scheduler in D + 1 or
  D + 2 after a detection registered in D, put the next slot's first request
  in D + 7 or D + 8 (R57).
- A slot end that reaches the scheduler after the engaged state has already
  ended (``slot_end_valid`` with ``engaged`` low) no longer holds the take for
  four cycles. In release 1.2 a detection registered in the cycle in which the
  active slot's last bin completes ends the slot without an abort, and the
  slot end's ``settle`` put the next slot's first request in D + 7 (R60).
- HANDOFF_LAST and HANDOFF_MAX also count that case, from the detection.

The ID register reads 0xADA0_0103 in release 1.3. Everything else is release
1.2's: the ports, the other registers, the abort on a cleared enable, the
layout and the clocking.

Build
~~~~~

``rtl/``, ``tb/``, ``eco/rtl.patch`` and ``eco/tb.patch`` stay as they are.
Release 1.3 is a second patch pair, ``eco/rtl_1_3.patch`` and
``eco/tb_1_3.patch``, which ``make eco2-sources`` applies after release 1.2's
pair to a copy in ``build/eco2/src``. The same ECO stages as in release 1.2,
with their start database, patches and build folder as parameters, bring the
change into release 1.2's routed database (``build/eco/flow/final.odb``) in
``build/eco2/flow``. Its sign-off level ``adwa_acq_eco2`` has the same limits
as the other two levels and a ``[frozen]`` table against release 1.2's final
database.

The patch changes these registers and adds two groups:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Register
     - Release 1.3 change
   * - ``u_scheduler.bin_waiting[i]`` (new, one per slot)
     - set while slot i's satellite has a bin in the scan queue (see
       `Waiting bins`_), cleared by a compute reset
   * - ``u_scheduler.drain_pipe``, ``u_scheduler.take_drain`` (new)
     - the sample loader's ``draining`` flag carried beside the pick's
       stages and the take register, cleared by a compute reset
   * - ``u_scheduler.take_waiting`` (new)
     - the take-side check of `Waiting bins`_ in a register, cleared by a
       compute reset
   * - ``u_scheduler.leave_applied[i]`` (new, one per slot)
     - set in A + 2 by a write presented in A + 1 that clears slot i's
       enable or renames it, cleared by a compute reset
   * - ``u_scheduler.stage1``
     - its candidates leave out slots that a register write is clearing or
       renaming, and while ``draining`` is high, slots with ``bin_waiting``
       set
   * - ``u_scheduler.settle``
     - loaded by a slot end only while ``engaged`` is high
   * - ``u_scheduler.activity``
     - reloaded by every decision of the scan, not only by detections, since
       ``bin_waiting`` follows each decision
   * - ``u_engine.sequencer.handoff_*``
     - also started by a detection in the cycle in which the slot ends
   * - ``u_register_port.u_file.global_rdata_q``
     - the ID value

The new registers are clocked from the scheduler's own gate, whose enable
gains ``decision_valid``, and join the scheduler's scan chain.

The change to the pick's eligibility reaches the whole pick tree, and
matching the patched netlist's cones against the database would rebuild the
tree's first stage. The patch therefore keeps the eligibility before and
after its terms as nets of their own (``pick_ready`` and ``pick_eligible``,
and ``take_slot_live`` and ``take_slot_ready`` for the take's slot check).
The ECO proves which database nets carry the first of each pair, or its
complement, moves their loads to a new gate that gives the second, and keeps
the tree behind them (``ECO_SUBSTITUTE`` in the Makefile).

Waiting bins
~~~~~~~~~~~~

The scan queue holds up to two finished bins, each with its satellite, and
every bin enters it from the active slot. The peak scan matches three
satellites against its valid entries: E, the satellite of the last take
(``engaged_satellite``, which holds after the slot ends), the satellite of a
register write (``slot_wdata[7:0]``), and that of its own decision. The
scheduler keeps ``bin_waiting[i]`` from these three matches and from the
decisions. The table gives the next value in each cycle c in which the
scheduler's clock runs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case in cycle c
     - ``bin_waiting[i]`` in c + 1
   * - Slot i's SLOT_SATELLITE written with satellite W (``access_write``)
     - set when the queue holds a bin of W in c that a detection in c does
       not drop, cleared otherwise
   * - Slot i of satellite E, and the queue holds a bin of E in c that a
       detection in c does not drop
     - set
   * - Slot i of satellite X, and a decision of X (``decision_valid``) that
       is a detection, or after which the queue holds no bin of X in c
     - cleared
   * - Otherwise
     - unchanged

A decided bin leaves the queue in the cycle in which its decision is
registered, and ``bin_waiting`` follows a cycle later. The scheduler's clock
runs in every cycle with a register access, a take, a slot end or a decision,
and for five cycles after one. A bin that enters the queue while a slot of E
is engaged is therefore seen at the latest in the cycle in which the slot end
reaches the scheduler (``slot_end_valid``), and ``bin_waiting`` is set in the
cycle in which the engaged state ends. Until then the engaged exclusion
leaves out the slots of E.

A cleared enable ends the engaged state in T0 before the bin in flight has
stopped. A bin of the slot that enters the queue in A + 2 is seen in T0, and
``bin_waiting`` is set in T0 + 1. A bin whose inverse transform issues its last
write in T0 − 1 ends the slot in T0 (see `Outcomes`_) and is seen when its slot
end reaches the scheduler in T0 + 1, so ``bin_waiting`` is set in T0 + 2. A pick
formed before that can name a slot of X while requests drain. The take
therefore checks the slot that it has loaded once more: it waits when
``bin_waiting`` of that slot is set and the pick was formed while
``draining`` was high (``take_drain``), and the take then follows the pick
formed from the cycle in which ``bin_waiting`` is set.

The check is held in a register, ``take_waiting``, so that the take path
gains one gate input and not the multiplexer over the sixteen marks. In each
cycle it is loaded with the check on the next values. The slot that the take
register holds next is selected by ``select_onehot`` (the pick's decode) when
``access_read`` is low, and by the loaded slot's decode when it is high. That
slot's own terms (mark, satellite matches, write) are selected first and the
scan's matches join after the selection, which gives the selected bit of
``waiting_next``, since the select is one-hot or empty; the drain state that
the take register loads completes the check. Every one of these registers is
clocked from the scheduler's gate and cleared by the same reset, so
``take_waiting`` equals the combinational check that it replaces in every
cycle, and the cycle counts above do not change. This rests on reading the
RTL, not on a formal proof; the bench's figures equal those of run
``release_1_3_function``.

A drain is seen by the candidates from the cycle after the abort
(``abort_q``), when the loader's ``draining`` rises. An abort that frees the
engine comes at least four cycles after the abort before it, so every drain
older than the freeing abort is seen by the pick that the take uses.

A write of SLOT_SATELLITE changes the slot's satellite in A + 3, and
``bin_waiting`` follows the written value in the same cycle. A write of
SLOT_CONTROL with enable clear makes the slot idle in A + 3. In A + 1 and
A + 2 the scheduler leaves such a slot out of the candidates, decoded from the
register file's write fields, so no pick formed before the slot table changes
names it. Other writes leave the candidates alone. The decode is used directly
in A + 1 and from ``leave_applied``, its register, in A + 2; the register file
presents one access at a time, many cycles apart, so the register holds the
decode of the write being applied.

The pick settles on a slot of a waiting satellite only from candidates formed
while nothing drains. While the scheduler's clock is stopped the pick does not
follow ``draining``, so after a drain ends without a scheduler event, a slot
left out for it joins the candidates at the next event (a register access, a
decision or a slot end).

Exact marks cost cells. Each slot's mark compares its satellite with E and
with the decision's satellite, and the database has no net for either compare
alone, so the ECO adds 32 satellite compares. A scheduler that marked slots
without compares (every slot of E while any bin waits, cleared once the queue
empties) needed 222 new cells against 613 (runs ``release_1_3_match_marks``
and ``release_1_3_match_compares``), but it left ready slots out after the
bins of their satellite had been decided. The testbench's ``detect`` run
then missed the cleared-enable hand-off with two requests draining, and in
``registers`` a stop with no slot to take kept every mark set, so that a slot
enabled later was never taken. The exact marks were kept.

Detection hand-off
~~~~~~~~~~~~~~~~~~

A detection hands the engine off when it frees the engine: it aborts the bin
in flight, alone or together with a cleared enable, or it is registered in
the cycle in which the active slot's last bin completes. Take D as the cycle
in which the scan registers it, and X as its satellite. In the usual case the
hand-off takes 3 cycles:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - Scheduler
     - Engine
   * - D
     - detection, no take offered, ``abort`` high, every ready slot of X
       retired in D + 1
     - ``abort_match`` high
   * - D + 1
     - ``engaged`` low, and ``take_valid`` high for the settled pick, which
       leaves out X
     - ``abort_q`` high, and the loaders withdraw or drain at most one
       request of the slot
   * - D + 2
     - take
     - ``active`` low, ``take_fire``, the loader issues
       ``replay_issue_valid`` beside at most two draining requests
   * - D + 3
     -
     - ``replay_request_valid`` high

When the detection meets the slot's last bin, the engine is idle from D + 1,
``slot_end_valid`` holds the take in D + 1, and the take is in D + 2, as above.
The pick settled before D stays valid through the hand-off. A detection
retires only slots of X, and no candidate is of X. The take-side check does
not hold the take either, because ``bin_waiting`` of the settled slot can rise
only by a write of its SLOT_SATELLITE, which the candidates leave out from
A + 1. Register writes move the take as follows, for a write presented by the
register file in cycle A + 1 (``slot_write``):

.. list-table:: First replay request after a detection in D
   :header-rows: 1
   :widths: 56 22 22

   * - Case
     - First request high in
     - Hand-off
   * - No write to the settled slot presented in D − 3 to D + 1
     - D + 3
     - 3
   * - Another write to the settled slot, presented in D − 1 to D + 1 (the
       take waits for the write and loads it)
     - D + 3 to D + 5
     - 3 to 5
   * - A clear of the settled slot's enable, or a write of its
       SLOT_SATELLITE, presented in D − 3 to D − 1
     - D + 3 or D + 4
     - 3 or 4
   * - The same presented in D
     - D + 4 or D + 5
     - 4 or 5
   * - The same presented in D + 1
     - D + 5 or D + 6
     - 5 or 6
   * - The detection shares its abort with a cleared enable (registered in
       T0)
     - T0 + 5
     - 5

The earlier cycle of each pair applies when a written slot stays a candidate
and is the best one. A write presented in D + 2 or later comes after the take
in D + 2. A clear then aborts the new slot as in release 1.2, with a
cleared-enable hand-off of its own from T0 = D + 4.

Cleared enable against detections, slot ends and drains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cleared-enable abort keeps release 1.2's timing (`Hand-off`_): the pick
formed in T0 is taken in T0 + 4, and the first request is high in T0 + 5.
While requests drain, that pick also leaves out the satellites of the waiting
bins. A detection registered in T0 to T0 + 4 decides a bin that was in the
queue in A + 2, so its ready slots were left out of that pick whenever
requests drained. Without drains the pick can name one of them, and the
detection then retires it, as in release 1.2. X below is the aborted slot's
satellite and U another one. A detection of U, and a detection of X after
T0, abort nothing and hand nothing off, and the cleared-enable target does
not apply with them. The table gives their cycles for completeness.

.. list-table:: First replay request with a cleared enable applied in A + 2
   :header-rows: 1
   :widths: 46 18 18 18

   * - Case
     - First request high in
     - Cleared-enable hand-off (from T0)
     - Detection hand-off (from D)
   * - No detection in A + 2 to T0 + 4, no slot end reaching the scheduler
       in A + 2 to T0 + 1, at most two aborted replay requests draining at T0
     - T0 + 5, or T0 + 6 when requests drained at T0, a bin of the slot
       entered the queue in A + 2, and T0's pick named a slot of X
     - 5 or 6
     - none
   * - Detection of X in A + 2 (aborts the bin itself, ``settle`` not loaded)
     - T0 + 2
     - none, counted from D
     - 3
   * - Detection of X in T0 (one abort in T0 + 1 for both causes)
     - T0 + 5, or T0 + 6 when T0's pick named a slot of X
     - none, counted from D
     - 5 or 6
   * - Detection of U in A + 2 (its ready slots retired in T0)
     - T0 + 5
     - 5
     - none
   * - Detection of U in T0, or of X or U in T0 + 1 to T0 + 4
     - T0 + 5 (T0 + 6 for a detection in T0 + 4, since no take is offered
       in a detection cycle), or D + 6 when T0's pick named a slot of the
       detected satellite, which the detection retires
     - 5 to 10
     - none
   * - Slot end reaching the scheduler in A + 2 (write applied first, slot
       idle, no abort)
     - T0 + 5
     - none
     - none
   * - Slot end reaching the scheduler in T0 (no abort)
     - T0 + 5, or T0 + 6 when requests drained at T0 and T0's pick named a
       slot of X
     - none
     - none
   * - Slot end reaching the scheduler in T0 + 1 (no abort)
     - T0 + 5, or up to T0 + 7 when requests drained and the pick formed in
       T0 or T0 + 1 named a slot of X
     - none
     - none
   * - Three aborted replay requests draining at T0 (two earlier cleared
       enables within one stall)
     - the cycle after the oldest drained request's last beat, plus one
     - no bound
     - none

A detection of X in A + 2 or T0 and the cleared enable make one abort, and
its hand-off is a detection hand-off, counted from D. With a detection of X
in T0, a pick formed in T0 without drains can name a slot of X, which the
detection retires in T0 + 1. The take then follows the pick formed in T0 + 1,
6 cycles after the detection.

Hand-off counters and figures
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

HANDOFF_LAST and HANDOFF_MAX count both kinds of hand-off as in release 1.2,
and also a detection in the cycle in which the active slot's last bin
completes, from the detection. The testbench prints the two figures apart:

.. list-table::
   :header-rows: 1
   :widths: 34 52 14

   * - Figure line
     - Meaning
     - Limit
   * - ``FIGURE handoff_cycles N``
     - the longest detection hand-off, from the cycle in which the scan
       registers a detection that frees the engine (see `Detection
       hand-off`_) to the next slot's first ``replay_request_valid``, over
       every such detection of every run, with nothing left out
     - 6
   * - ``FIGURE abort_handoff_cycles N``
     - the longest cleared-enable hand-off, from T0 to the next slot's
       first ``replay_request_valid``, over the cleared-enable aborts of the
       first row of the table above
     - 6

The testbench derives D from the stimulus and the result port, and T0 from
the register port as in release 1.2. Under result backpressure, where the
result port does not show the decision cycle, it reads HANDOFF_LAST after
each detection's hand-off and includes that value.

Targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

These are measured on release 1.3's routed database with extracted
parasitics, by ``signoff`` where it measures them and by the project's own
scripts otherwise.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Target
     - Reason
   * - Detection hand-off (requirement 8), every case in the testbench
     - at most 6 compute cycles, no listed limit
     - Requirement 8 has no condition, and `Detection hand-off`_ shows the
       bound for every timing of a detection against writes, cleared
       enables, slot ends and drains.
   * - Cleared-enable hand-off, under its stated conditions
     - at most 6 compute cycles
     - Release 1.2's target, unchanged, since the firmware sees the abort as
       a detection of its own.
   * - Cells added, removed and resized together against release 1.2
     - under 1% of 59,499
     - The change is a register per slot and the compares that keep it. A
       larger count means that repair rebuilt signed-off buffering.
   * - Start cells moved
     - none
     - The chip places release 1.2's layout, clock tree and pins.
   * - Setup and hold slack, every corner and mode
     - at least 0, with the setup given up against release 1.2's
       +0.1667 ns recorded and explained
     - The sign-off limit. The new terms join the pick's first stage, which
       sets the control critical path (+0.20 ns in release 1.1's flow
       report), so some setup may be given up there.
   * - Capacitance and slew, every net, every corner
     - at least 5% under the limit
     - As in release 1.2, a margin for the chip's own extraction.
   * - Full-load standard-cell power
     - within 2% of release 1.2's 34.497 mW
     - The new logic switches only on slot ends, decisions and writes. A
       larger change means the ECO disturbed the clock tree or the
       buffering.
   * - Idle and partial-load shares of full load
     - at most 10% and 43%
     - Release 1.1's targets for the receiver's common conditions.

Release 1.2's other targets carry over and must hold on release 1.3's
database: SIGNOFF PASS with the same limits, the die, the cell count within
the plan, the transform, bin and slot-setup cycles, mean and latest
``compute_clk`` insertion of at most 3.0 and 3.6 ns at the slow corner, the
ungated compute tree at most 1.50 mW at idle, clock slew at most 150 ps at
typical, each SRAM clock within 90 ps of its capture registers, port skew,
scan through all eight chains, a clock-gate share of at least 90%, IR drop,
DRC with the extra decks, LVS and the views read back.
