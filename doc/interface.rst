Interface
=========

Sukkur-BDE takes the channelizer's samples on its west edge and hands the same samples,
3,840 cycles later, and a record for each burst to the demodulators on its east edge. The
host reaches the registers and the record banks over AHB-Lite on the south edge, where the
test and memory BIST pins also sit. All ports are registered at the edge of the block.
Outputs come straight from flip-flops, and inputs pass through nothing but a capture enable
before their first register.


Ports
-----

Timing budgets are those of the block's constraints, counted from the mean arrival of the
port's clock at the block's registers. West, east and AHB budgets apply in the functional
and memory BIST modes, and scan budgets in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 9 26 36

   * - Port
     - Dir
     - Width
     - Clock
     - Timing budget
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - 8.695 ns (115 MHz), 50 ns in shift
     - Block clock
   * - ``rst_n``
     - in
     - 1
     - none
     - 2.0 ns outside, 8.0 ns to its synchronizer
     - Reset of the ``clk`` domain, active low
   * - ``hclk``
     - in
     - 1
     -
     - 20 ns (50 MHz), 50 ns in shift
     - Bus clock, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - none
     - 2.0 ns outside, 8.0 ns to its synchronizer
     - Reset of the ``hclk`` domain, active low
   * - ``west_valid``
     - in
     - 1
     - ``clk``
     - input 0 to 3.5 ns, driven by ``sg13g2_buf_2``
     - A sample is on the west port
   * - ``west_carrier``
     - in
     - 3
     - ``clk``
     - as ``west_valid``
     - Carrier of the sample
   * - ``west_i``, ``west_q``
     - in
     - 12 each
     - ``clk``
     - as ``west_valid``
     - Sample, two's complement
   * - ``west_slot``
     - in
     - 1
     - ``clk``
     - as ``west_valid``
     - First sample of a slot on that carrier
   * - ``east_valid``
     - out
     - 1
     - ``clk``
     - output 0 to 4.3 ns, 10 fF
     - A sample is on the east port
   * - ``east_carrier``
     - out
     - 3
     - ``clk``
     - as ``east_valid``
     - Carrier of the sample, 0 when not valid
   * - ``east_i``, ``east_q``
     - out
     - 12 each
     - ``clk``
     - as ``east_valid``
     - Sample, 0 when not valid
   * - ``east_slot``
     - out
     - 1
     - ``clk``
     - as ``east_valid``
     - Slot flag of the sample, 0 when not valid
   * - ``east_rec_valid``
     - out
     - 1
     - ``clk``
     - as ``east_valid``
     - A record is on the record port
   * - ``east_rec_data``
     - out
     - 64
     - ``clk``
     - as ``east_valid``
     - Record, 0 when not valid
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - 59
     - ``hclk``
     - input 0 to 11 ns, driven by ``sg13g2_buf_4``
     - AHB-Lite slave inputs
   * - ``ahb_hrdata[31:0]``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 34
     - ``hclk``
     - output 0 to 10 ns, 20 fF
     - AHB-Lite slave outputs
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional and BIST modes, 1 in scan
     - Opens the clock gates and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in functional and BIST modes, 1 in shift
     - Scan shift enable
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - in, out
     - 7 each
     - ``clk``
     - 0 to 20 ns in shift, 10 fF on outputs
     - Scan chains 0 to 6
   * - ``scan_in[7]``, ``scan_out[7]``
     - in, out
     - 1 each
     - ``hclk``
     - 0 to 20 ns in shift, 10 fF on the output
     - Scan chain 7
   * - ``mbist_start``
     - in
     - 1
     - none
     - 2.0 ns outside, 8.0 ns to its synchronizer
     - A rising edge requests a memory BIST run
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - output 0 to 4.3 ns, 10 fF
     - The last run has ended
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - as ``mbist_done``
     - The last run found a fault, valid while ``mbist_done`` is high

``rst_n``, ``hresetn`` and ``mbist_start`` belong to no clock. Each enters a synchronizer of
its domain, which takes any arrival time. The resets are asserted asynchronously and
released two edges of their clock later.


West port
---------

The channelizer presents one sample per cycle at most, qualified by ``west_valid``. The other
west inputs are ignored in a cycle where ``west_valid`` is low. ``west_slot`` is high with the
first sample of each slot on that carrier. The block does not push back, so it takes or drops
each sample in the cycle it is presented.

The channelizer must keep two rules for each carrier:

* four samples per symbol at up to 3.5 Msym/s, which is one sample every 8.21 cycles on
  average, so the full group fills 97.4% of the cycles,
* at most 480 samples of one carrier in any 3,840 consecutive cycles.

Samples of one carrier may come in any order against the other carriers, in consecutive
cycles too, and with silences of any length. A sample is dropped without a trace on the east
port when its carrier is not enabled, when the ``clk`` domain is in reset, or when its ring
would overrun. Only the last case is counted, in the carrier's ``OVERRUN`` register, and it
happens only when the second rule is broken. ``west_slot`` samples of carrier 0 are counted
for the frames whether or not carrier 0 is enabled.


East sample port
----------------

A sample accepted on the west pins in cycle t is on the east pins in cycle t + 3,840, with the
same carrier, I, Q and slot flag. This holds for all accepted samples of the enabled
carriers and any arrival pattern that keeps the west rules. In any other cycle ``east_valid``
is low and the other east sample outputs are zero. The demodulators must take each sample,
since there is no backpressure.

A carrier that is disabled stops being accepted at the west pins, but the samples accepted
before that still leave east at their times. The east stream of a carrier therefore ends
exactly 3,840 cycles after its last accepted sample.


Record port
-----------

``east_rec_valid`` is high for one cycle per record, and ``east_rec_data`` holds the record in
that cycle and is zero otherwise. At most one record leaves per cycle. Records leave in the
order the estimator served the bursts, oldest marked sample first among the carriers whose
ring is not meeting the replay of its own samples with dense writes (specification,
Estimator), so the records of one carrier keep
the order of its bursts, while records of different carriers may interleave
differently from their bursts' starts. A record and a sample may leave in the same cycle.

The marked first sample of a burst is the carrier's sample 32 samples before the one that
triggered the detection. The lead
of a record is the number of cycles from its exit to the cycle in which its marked first
sample is on the east pins. For carriers from 2.8 to 3.5 Msym/s the lead is at least 64
cycles, even when all eight carriers open bursts together. A record with a lead below 64
carries the late flag and a lead of 0, and is counted in ``LATE_COUNT``. The specification
derives the rate range.

.. list-table:: Record layout
   :header-rows: 1
   :widths: 14 24 62

   * - Bits
     - Field
     - Meaning
   * - [63:61]
     - carrier
     - Carrier of the burst
   * - [60]
     - late
     - The record left with a lead below 64 cycles, or its window had been overwritten
   * - [59:48]
     - lead
     - Cycles from the record's exit to its marked first sample's east time, 0 when late
   * - [47:36]
     - slot power
     - Fast envelope ``ef[19:8]`` after the window's last sample
   * - [35:26]
     - offset
     - Carrier frequency offset, signed, in units of Rs/2048 (-256 to 255 covers ±Rs/8)
   * - [25:24]
     - timing phase
     - Chosen sample phase, counted from the marked first sample
   * - [23:16]
     - carrier phase
     - In units of 2π/256
   * - [15:11]
     - UW position
     - Start of the unique word, 0 to 31 symbols from the marked first sample
   * - [10:0]
     - score
     - Correlation score of the unique word at that position

The arithmetic behind the offset, phase, UW position and score is in the estimator chapter.


AHB-Lite slave
--------------

The slave is 32-bit, on ``hclk``, and serves one access at a time. A transfer starts when
``ahb_hsel``, ``ahb_hready`` and a NONSEQ or SEQ ``ahb_htrans`` are seen in an address phase.
IDLE and BUSY transfers get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are ignored,
so an INCR burst is served beat by beat. Write data is taken in the first cycle of the data
phase.

Each access crosses into the ``clk`` domain as one request and acknowledge through a
four-phase handshake, and ``ahb_hreadyout`` stays low from the first data-phase cycle until
the answer is back. At the nominal clocks, with the bus otherwise idle and ``ahb_hready``
following ``ahb_hreadyout``, a register access takes 5 wait states and so does a read of a
record's high word. A read of a record's low word takes two more, 7, whether or not its index is
below the readable bank's count. An access that follows the previous one closely also waits for
the previous handshake to return to zero. ``ahb_hreadyout`` is low for at most 16
cycles of one data phase while the ``clk`` domain is out of reset. ``ahb_hrdata`` holds the
last read data until the next read completes, and is 0 after ``hresetn``. A read answered
with ERROR leaves ``ahb_hrdata`` unchanged.

ERROR is the standard two-cycle response, ``ahb_hresp`` high with ``ahb_hreadyout`` low and
then high, after any wait states. A write that gets ERROR changes nothing. An access gets
ERROR when:

* ``ahb_hsize`` is not a word (2),
* ``ahb_haddr[1:0]`` is not 0,
* the offset is not in the register map,
* it writes a read-only register or the record window,
* it reaches the record window while a memory BIST run is in progress,
* the ``clk`` domain is in reset.

Resets at the bus
~~~~~~~~~~~~~~~~~

While the bus interface is in reset, ``ahb_hreadyout`` is low and ``ahb_hresp`` is OKAY, so
no transfer is accepted. The interface leaves reset at the second ``hclk`` edge after
``hresetn`` rises, and ``ahb_hreadyout`` goes high at the third. A transfer that the master starts in the first
cycle after the rise therefore waits in its address phase and is then served normally. Note
that this departs from the AHB-Lite rule of a high ``HREADYOUT`` during reset, because the
block must not accept a transfer while the logic behind the port is in reset. An access in
flight when ``hresetn`` falls is abandoned with no answer. A write in flight takes effect if
the ``clk`` side had already seen its request, and not otherwise, so after such a reset the
register holds either value. The first access after the reset may also wait for the
abandoned handshake, within the 16 cycles above.

Outside reset and its own data phases, ``ahb_hreadyout`` is high. The reset behaviour above
holds only where ``ahb_hready`` equals ``ahb_hreadyout`` whenever no other slave's data phase
is open, that is, where the block is its multiplexor's default slave. With any other wiring
the master must not address the block while ``hresetn`` is low, or before ``ahb_hreadyout``
has risen after it.

While ``rst_n`` is low, every access waits at most 16 cycles for the ``clk`` domain and then
gets ERROR, and an access in flight when ``rst_n`` falls is answered with ERROR. After ``rst_n``
rises, the ``clk`` domain leaves reset two ``clk`` edges later and the register file is ready
16 ``clk`` cycles after that, which the bus sees through its synchronizer. An access that
starts in the first ``hclk`` cycle after the rise waits for that and is served normally, and
so is every later one. The first access served sees reset values, with ``STATUS`` at 0.


Register map
------------

Offsets are bytes from the block's base. All registers are 32 bits. Bits not listed read 0
and ignore writes. Offsets 0x060 to 0x7FC are unmapped and get ERROR. Registers and counters
live in the ``clk`` domain and are reset by ``rst_n`` only. Counters saturate at 0xFFFF.

.. list-table::
   :header-rows: 1
   :widths: 13 14 7 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5342_4445
     - Block identifier
   * - 0x004
     - ``PARAM``
     - RO
     - 0x0F00_0808
     - [4:0] ``UW_LANES``, [15:8] carriers (8), [31:16] pass-through (3,840). The reset
       value is that of ``UW_LANES`` = 8.
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [7:0] carrier enable, one bit per carrier
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [7:0] carrier ON, [15:8] carrier DRAINING, [16] estimator busy, [17] BIST running,
       [18] ``mbist_done``, [19] ``mbist_fail``, [20] ``MBIST_REFUSED``
   * - 0x010
     - ``DET_ON``
     - RW
     - 0x0000_0100
     - [15:0] start threshold above the slow envelope, in units of (I² + Q²) / 256
   * - 0x014
     - ``DET_OFF``
     - RW
     - 0x0000_0080
     - [15:0] end threshold, same units
   * - 0x018
     - ``UW_LO``
     - RW
     - 0x912B_5B7F
     - Unique word symbols 0 to 15, two bits each. Bit 2m is the sign of I of symbol m and
       bit 2m + 1 the sign of Q, with 0 for plus and 1 for minus.
   * - 0x01C
     - ``UW_HI``
     - RW
     - 0x6985_8267
     - Symbols 16 to 31, as ``UW_LO``
   * - 0x020
     - ``EST_CFG``
     - RW
     - 0x0000_0006
     - [3:0] quantization shift of the correlator input
   * - 0x024
     - ``FRAME_CFG``
     - RW
     - 0x0000_0008
     - [5:0] slots per frame, 1 to 32. A write of 0 stores 1, and a write above 32 stores 32.
   * - 0x028
     - ``BANK_CMD``
     - WO
     -
     - [0] release bank 0, [1] release bank 1, [2] force swap, [8] clear ``MBIST_REFUSED``.
       Reads return 0.
   * - 0x02C
     - ``BANK0_STAT``
     - RO
     - 0x8000_0000
     - [8:0] record count (0 to 256), [23:16] frame number mod 256, [30] released,
       [31] write bank
   * - 0x030
     - ``BANK1_STAT``
     - RO
     - 0x4000_0000
     - As ``BANK0_STAT``
   * - 0x034
     - ``FRAME_DROP``
     - RO
     - 0
     - [15:0] records not stored because the write bank was closed or full
   * - 0x038
     - ``LATE_COUNT``
     - RO
     - 0
     - [15:0] late records
   * - 0x03C
     - ``QUEUE_DROP``
     - RO
     - 0
     - [15:0] estimator requests dropped because the carrier's three queue entries were held
   * - 0x040 to 0x05C
     - ``OVERRUN0`` to ``OVERRUN7``
     - RO
     - 0
     - [15:0] samples of carrier c (at 0x040 + 4c) dropped because its ring was full
   * - 0x800 to 0xFFC
     - ``RECORDS``
     - RO
     -
     - Readable bank. Record r has its low word at 0x800 + 8r and its high word at
       0x804 + 8r.

A carrier's enable bit starts its enable or disable sequence, and ``STATUS`` shows where the
sequence is. A carrier is enabled when its ``STATUS`` ON bit is set, and fully off when
neither its ON nor its DRAINING bit is set. ``MBIST_REFUSED`` is set when a BIST request is
refused and stays set until a write of ``BANK_CMD`` bit 8. The estimator busy bit is set
while any burst is queued or in the estimator.

Writes to ``DET_ON``, ``DET_OFF``, ``UW_LO``, ``UW_HI`` and ``EST_CFG`` take effect at once,
so a burst in progress may use the old or the new value. The host should change them only
while the carriers concerned are disabled. A change of ``FRAME_CFG`` applies from the next
slot tick.

Reading the records
~~~~~~~~~~~~~~~~~~~

The record window always maps the readable bank, the one whose ``BANKn_STAT`` bit 31 is
clear. The host reads a frame as follows:

1. Read ``BANK0_STAT`` and ``BANK1_STAT``. The readable bank's count and frame number say
   what it holds, and a clear released bit means it has not been handed back yet.
2. For each record r below the count, read the low word at 0x800 + 8r and then the high word
   at 0x804 + 8r. The low-word read latches all 64 bits, and the high-word read returns the
   latched upper half, so the two words always belong to one record.
3. Write the readable bank's release bit to ``BANK_CMD``, together with bit 2 if the bank
   being written should become readable at once rather than at the next frame boundary.

A bank changes role only through a swap, and a swap needs the host's release, so a host
that reads only between its status read and its release does not see the window change under
it. A low-word read of a record at or beyond the bank's count returns 0 without a macro access
and latches 0. The count and the record are both taken from the bank that is readable when
the read reaches the record memories, so a read that meets a swap returns what it would
return wholly before or wholly after the swap. A high-word read returns the latch as it stands, 0 after ``rst_n``. When a
``BANK_CMD`` write sets a release bit and the force swap bit together, the release is
applied first.


Memory BIST and scan
--------------------

A tester starts memory BIST with a rising edge on ``mbist_start``, which the block accepts
only when all carriers are fully off, the estimator is idle and no host record access is in
flight. The host disables the carriers and waits until ``STATUS`` bits [16:0] read 0 before
the tester raises ``mbist_start``. A level that is already high when ``rst_n`` is released
does not count, so after a reset ends the pin must be low at a ``clk`` edge before its rising
edge starts a run. A refused request sets ``MBIST_REFUSED`` and leaves
``mbist_done`` unchanged. After an accepted start, ``mbist_done`` falls, and it rises again
when the run ends, with ``mbist_fail`` valid. Both hold until the next accepted start. The
run takes all macros, so the records of the last frames are gone after it.

An accepted start puts the record banks in their reset state, except for bank 0's frame
number, whatever state they were in. Bank 0 becomes the write bank and is open, so the
records that follow the run are stored in it even if the write bank was closed before.
``FRAME_DROP``, the frame counter and the slot ticks counted towards the next boundary keep
their values.

.. list-table:: Bank status after an accepted start
   :header-rows: 1
   :widths: 28 36 36

   * - Field
     - ``BANK0_STAT``
     - ``BANK1_STAT``
   * - [31] write bank
     - 1
     - 0
   * - [30] released
     - 0
     - 1
   * - [23:16] frame number
     - The current frame number
     - 0
   * - [8:0] record count
     - 0
     - 0

The status reads this way until the first boundary or ``BANK_CMD`` write after the start,
both of which act as usual during the run. Because bank 1 is released, the first boundary
swaps to it. A host that reads both status words after ``mbist_done`` rises therefore sees
the state above only if no boundary has passed since the start.

In scan shift, ``test_mode`` and ``scan_en`` are high and both clocks run at 20 MHz. Chains
0 to 6 shift on ``clk`` and chain 7 on ``hclk``. The chain order and lengths are set when the
flow stitches the chains.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - A record write and a host read of the same bank in one cycle
     - Cannot start on one bank, since records go to the write bank and host reads to the
       readable one. When a swap falls between a record's exit and its macro write, the
       write goes first and the host read follows in the next cycle, returning the record
       just written if it addressed it.
   * - A record exit and a frame boundary close together
     - The record goes to the bank that is the write bank in its exit cycle. The boundary
       takes effect a fixed few cycles after the clock edge that captures the completing
       ``west_slot``, so for a record that leaves within 32 cycles of that edge the bank is
       free. The record is stored in exactly one bank or counted in ``FRAME_DROP``.
   * - A force swap in the same cycle as a frame boundary
     - One swap at most. If the readable bank is released, the banks swap once and the new
       write bank takes the new frame's number. If not, neither swaps and the write bank
       closes for the new frame.
   * - Release of the bank being written
     - Ignored. The write is answered OKAY and changes no flag.
   * - Release of a bank that is already released
     - No change.
   * - The 257th record of a frame
     - Not stored, counted in ``FRAME_DROP``, and sent on the east port as usual.
   * - Two enables in flight (two ``CTRL`` writes close together, enabling different
       carriers)
     - Each carrier runs its own sequence, and both end ON. The order in which they finish
       is free.
   * - An enable written while the carrier is DRAINING
     - Stored at once. The enable starts when the disable has finished and the carrier is
       OFF.
   * - A host write to ``CTRL`` while a disable sequence runs
     - Stored at once and answered OKAY. The draining carrier finishes its disable unless
       the write sets its bit, in which case it is enabled again after it is OFF. Other
       carriers follow their bits at once.
   * - A disable while the estimator holds a burst of the carrier
     - The carrier stays DRAINING, with its ring on, until the burst's record has left.
       The record is sent and stored as usual.
   * - A disable in the middle of a window
     - The window is abandoned and gives no record. Samples already accepted leave east
       as usual. A window is in progress until six ``clk`` edges after the edge that
       captures its last sample.
   * - A BIST request while a carrier drains, a burst is in the estimator or a host record
       access is in flight
     - Refused. ``MBIST_REFUSED`` is set, ``mbist_done`` and ``mbist_fail`` keep their
       values, and no macro is touched.
   * - A refused BIST request and a ``BANK_CMD`` write of bit 8 together
     - The order is free. In the same cycle the flag is set.
   * - A rising edge on ``mbist_start`` during a run
     - Ignored.
   * - An enable written during a BIST run
     - Stored at once. The enable starts when the run has ended.
   * - A record-window access during a BIST run
     - ERROR. Bank status reads and ``BANK_CMD`` writes are served as usual.
   * - A frame boundary close to an accepted BIST start
     - The order is free, and both counts are 0 after either. A boundary that acts first
       is undone by the start apart from the frame count, so bank 0 is the write bank with
       the new frame's number. In the same cycle the frame is counted and nothing swaps, so
       bank 0 is the write bank with the number of the frame that ended. A boundary that
       acts after the start swaps to bank 1, which takes the new frame's number, and bank 0
       is readable and not released.
   * - A ``BANK_CMD`` write close to an accepted BIST start
     - The order is free. A write that acts first or in the same cycle is undone by the
       start. One that acts after it finds bank 0 written and bank 1 released, so only its
       force swap bit changes anything, and bank 1 then becomes the write bank with the
       current frame number.
   * - Two detections on one carrier in one slot
     - Each burst gets its own request and record.
   * - A request for a carrier whose three queue entries are all held
     - Dropped and counted in ``QUEUE_DROP``. A carrier's queue holds every request of a
       stream that keeps the west rules as long as no run shuts a ring while a stage reads
       from it and no stage gives back or parks a burst of the carrier, since each such burst
       leaves the estimator within 3,826 cycles of its request (specification, Record
       deadline). For other streams it is not shown, and no stream that drops a request has
       been found.
   * - A run of one carrier that meets the replay of its samples of 3,840 cycles before,
       while a stage reads one of the carrier's windows
     - Before the window's 32nd word the stage gives the burst back after 16 cycles without
       a word, drops the words read and serves the other carriers, and the burst is read
       again once the run has ended. From the 32nd word on the stage waits for the run to
       end, and gives the burst back only after 64 cycles without a word. Either way the run
       costs the estimator one stage visit of at most about 165 cycles, and the record leaves
       with the lead that is left.
   * - An access in flight when either reset falls
     - See the section on resets at the bus.


Integration
-----------

Each reset must stay low for at least four cycles of its clock, with that clock running,
so that the abandoned handshake settles before the first access. When ``rst_n`` falls, the
east outputs fall to zero at once, not at a clock edge, so the demodulators should be reset
with the block or ignore that cycle. The block has no frame input, so frame boundaries
follow from the count of carrier 0's slot ticks since reset. A host that needs frames aligned
to the network sets ``FRAME_CFG`` and uses a force swap at the right slot.
