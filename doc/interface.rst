Interface
=========

jacksmelt-trk takes averaged-to-be range spectra from the range-FFT block on a valid-only stream, closes the slope and gain loops towards the chirp synthesizer and the receiver, and sends reports to the avionics interface on a valid/ready port in the host clock domain. This page gives what is seen at the ports and in the registers. The arithmetic of each unit is given in the processing description (Processing, all sections), which is part of this specification.

Cycle numbering: an edge is a rising edge of ``clk_core``. A stream word is *sampled* at the edge at which ``fft_valid`` is high. All cycle counts in this page are ``clk_core`` cycles unless a unit is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - edge
     - function
   * - ``clk_hi``
     - in
     - west
     - 86.4 MHz rate clock, cruise band
   * - ``clk_lo``
     - in
     - west
     - 57.6 MHz rate clock, approach band, same synthesizer as ``clk_hi``
   * - ``clk_scan``
     - in
     - west
     - 25 MHz scan shift clock, used only when ``scan_mode`` is 1
   * - ``rst_core_n``
     - in
     - west
     - core reset, active low, asynchronous assert
   * - ``rate_lo``
     - in
     - west
     - rate select, asynchronous: 0 selects ``clk_hi``, 1 selects ``clk_lo``
   * - ``rate_ack``
     - out
     - west
     - leg in use, synchronous to ``clk_core``: 0 for ``clk_hi``, 1 for ``clk_lo``
   * - ``fft_valid``
     - in
     - west
     - stream word valid, sampled at every edge; there is no backpressure
   * - ``fft_data[31:0]``
     - in
     - west
     - stream word
   * - ``scan_mode``
     - in
     - west
     - test mode: ``clk_scan`` drives both clock trees, clock gates open, resets held inactive
   * - ``scan_en``
     - in
     - west
     - scan shift enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - west
     - eight scan chains; chain 7 holds the host-side registers
   * - ``slope_word[23:0]``
     - out
     - north
     - chirp slope word, registered
   * - ``slope_update``
     - out
     - north
     - one-cycle pulse in the cycle in which a new ``slope_word`` is first driven
   * - ``gain_word[7:0]``
     - out
     - north
     - receiver gain word, registered
   * - ``gain_update``
     - out
     - north
     - one-cycle pulse in the cycle in which a new ``gain_word`` is first driven
   * - ``clk_host``
     - in
     - east
     - 50 MHz host clock, asynchronous to all others
   * - ``rst_host_n``
     - in
     - east
     - host reset, active low, asynchronous assert
   * - ``host_valid``
     - out
     - east
     - report word valid, registered on ``clk_host``
   * - ``host_ready``
     - in
     - east
     - host accepts the word; a word moves at a ``clk_host`` edge with both high
   * - ``host_data[63:0]``
     - out
     - east
     - report word, stable while ``host_valid`` is high and ``host_ready`` low

Stream words
------------

Every word sampled with ``fft_valid`` high is one of the following, by its type field in bits 31:28. Packet words may come between any two bins.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - type
     - word
     - fields
   * - 0
     - bin
     - power in 23:0 (unsigned), direction in 24 (0 up, 1 down), first in 25, last in 26
   * - 1
     - register write
     - register address in 27:24, data in 23:0
   * - 2
     - leakage header
     - direction in 24, start address in 8:0
   * - 3
     - leakage data
     - leakage power in 23:0, written at the current leakage address, which then increments modulo 512
   * - 4
     - read-back request
     - space in 27:24 (0 registers, 1 detection list, 2 track history), address in 11:0
   * - 5
     - standby
     - bit 0: 1 enters standby, 0 leaves it
   * - 6 to 15
     - unknown
     - ignored and counted in ``PACKET_ERRORS``

Bits outside a word's fields are ignored. A leakage data word with no leakage header since reset is ignored and counted in ``PACKET_ERRORS``. A register write to an address with no writable register is ignored and counted there too. A read-back request with an unknown space is answered with data 0.

Sweeps and averaged pairs
-------------------------

A sweep is 512 bins of one direction. Bins are counted from the bin with first set (index 0). The bin at index 511 must carry last, and no earlier bin may. The framing rules are applied to each bin in stream order:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - event
     - outcome
   * - bin with first set, no sweep open
     - opens a sweep of the bin's direction at index 0
   * - bin with first set while a sweep is open
     - the open sweep is discarded (``SWEEP_ERRORS`` +1), the pair restarts, and the bin opens a new sweep
   * - bin without first, no sweep open
     - ignored, ``STRAY_BINS`` +1
   * - bin in an open sweep whose direction differs
     - the sweep is discarded (``SWEEP_ERRORS`` +1), the pair restarts, the bin is ignored
   * - bin with last set at an index below 511
     - the sweep is discarded (``SWEEP_ERRORS`` +1), the pair restarts
   * - bin at index 511 without last
     - the sweep is discarded (``SWEEP_ERRORS`` +1), the pair restarts; later bins without first are stray
   * - bin at index 511 with last
     - the sweep is complete
   * - change of ``rate_ack``, standby entry, slope search step
     - an open sweep is discarded (``SWEEP_ERRORS`` +1 only if one was open) and the pair restarts, whether or not a sweep was open

A bin with first set is judged by the first-set rows whatever its direction. If it also carries last, the sweep that it opens is discarded at once (``SWEEP_ERRORS`` +1 more).

Every bin of an open sweep is accumulated as it arrives. A discarded sweep has already been added to the bank, so the pair in progress restarts: the sweeps that it holds are dropped, and the next sweep of each direction is written without adding. A restart keeps the pair's bank.

An averaged pair holds ``2^SWEEPS`` complete sweeps of each direction (``SWEEPS`` from 0 to 8; larger values act as 8). ``SWEEPS`` and the band are taken at the first bin of the pair, that is the first bin after reset, after a restart or after the previous pair's completion that opens a sweep. A sweep of a direction that already holds its count in the pair in progress is not accumulated and does not restart the pair. Such an extra sweep is counted in ``EXTRA_SWEEPS`` at its first bin, and a framing error in it also counts in ``SWEEP_ERRORS`` and restarts the pair. The pair is complete at the edge that samples the last bin of its last sweep. That edge is the pair's completion edge E.

Each pair carries tags latched with it, which every later unit uses in place of the current settings:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tag
     - value
   * - sequence
     - number of pairs completed since reset before this one (the first pair is 0), 16 bits, wrapping
   * - band
     - ``rate_ack`` at the pair's first bin (a change restarts the pair, so every sweep of a pair has one band)
   * - sweeps
     - ``SWEEPS`` at the pair's first bin, limited to 8
   * - slope
     - the ``slope_word`` output during the cycle before the edge that samples the pair's first bin
   * - interval
     - the time from the previous completion edge (or from the release of the core reset) to E, counted as 2 per edge in cruise and 3 per edge in approach (``rate_ack`` at that edge, that is the value that the edge samples, before a change at it), through gaps, restarts and standby, 20 bits, saturating at 1,048,575. One count is half a ``clk_hi`` period. The number of edges between a change of ``rate_lo`` and the change of ``rate_ack`` that follows it is not specified.

The detection and tracking settings (``CFAR_SCALE`` to ``SEARCH``) used for a pair are the register values at its completion edge E. A register write sampled at E or earlier applies to that pair.

Pairs alternate between bank A (even sequence numbers) and bank B (odd). The detectors scan a pair after its last accumulation write, while the next pair is accumulated in the other bank, so a pair's first bins may follow the previous pair's last bin in the next cycle.

Outputs and timing
------------------

``slope_word`` and ``gain_word`` change, and ``slope_update`` and ``gain_update`` pulse, exactly ``UPDATE_LATENCY`` = 760 edges after each pair's completion edge, for every pair, whether or not the words change. This is within the specification's 800-cycle limit. ``slope_word`` resets to 0x100000 and ``gain_word`` to 0x80. A pair's report is written to the report FIFO after the update.

The block accepts one bin in every cycle without a gap, in either band.

Standby
-------

A standby word with bit 0 set enters standby at once, in stream order. The pair in progress restarts, bins are ignored (and counted in ``STRAY_BINS``), and the detectors, tracker and averager keep running until the pair already complete has been scanned, tracked, updated and reported. Each of the three root clock gates then closes once its unit is idle. Configuration registers, the loops, the report path and the host interface stay clocked. During standby a leakage load opens the averager's gate, a read-back of the detection list opens the detectors' gate, and a read-back of the track history opens the tracker's gate, each until its access ends. A standby word with bit 0 clear leaves standby: the gates open, and the next bin with first opens a sweep of a new pair. Tracks, settings and loop words are kept through standby.

Registers
---------

Register writes take one word each. Every register keeps the value written; the read-back returns it. Reserved bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 20 14 40

   * - addr
     - name
     - fields
     - reset
     - use
   * - 0
     - ``SWEEPS``
     - 3:0
     - 0
     - log2 of sweeps per direction in a pair
   * - 1
     - ``CFAR_SCALE``
     - 11:0
     - 0x200 (512)
     - threshold scale, threshold = scale x (sum of both windows) / 4096; the reset value puts the threshold at twice the window mean with ``CFAR_REF`` 8
   * - 2
     - ``GATE``
     - 15:0
     - 0x0400
     - association gate half-width, range units
   * - 3
     - ``FILTER``
     - alpha 7:0, beta 15:8
     - alpha 0x80, beta 0x40
     - alpha-beta gains, each /256
   * - 4
     - ``MN``
     - M 3:0, N 7:4, coast 11:8
     - M 3, N 4, coast 2
     - validation M of N (1 to 8), coasting limit in pairs
   * - 5
     - ``SLOPE_TARGET``
     - 14:0
     - 0x4000 (bin 256)
     - lead track target position, bins with 6 fraction bits
   * - 6
     - ``SLOPE_KI``
     - 15:0
     - 0x0100
     - slope loop integral gain
   * - 7
     - ``SLOPE_KP``
     - 15:0
     - 0x0000
     - slope loop proportional gain
   * - 8
     - ``SLOPE_MIN``
     - 23:0
     - 0x040000
     - slope word lower limit (values below 0x010000 act as 0x010000)
   * - 9
     - ``SLOPE_MAX``
     - 23:0
     - 0x400000
     - slope word upper limit
   * - 10
     - ``GAIN_TARGET``
     - 15:0
     - 0x1000
     - lead track target amplitude
   * - 11
     - ``GAIN_CTRL``
     - k 7:0, min 15:8, max 23:16
     - k 0x10, min 0x00, max 0xFF
     - gain loop gain and limits
   * - 12
     - ``SEARCH``
     - hold 3:0, enable 4
     - hold 4, enable 1
     - slope search: pairs per step, enable

Read-only registers in the register space, at read-back addresses 16 to 23, 16 bits each, saturating, cleared only by ``rst_core_n``:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - addr
     - name
     - counts
   * - 16
     - ``SWEEP_ERRORS``
     - discarded sweeps (framing, rate change, standby, search step)
   * - 17
     - ``STRAY_BINS``
     - bins outside a sweep
   * - 18
     - ``EXTRA_SWEEPS``
     - sweeps beyond a direction's count
   * - 19
     - ``PACKET_ERRORS``
     - unknown packet types, orphan leakage data, writes to unknown addresses
   * - 20
     - ``DET_DROPS``
     - detections beyond 64 per direction and pair, both directions
   * - 21
     - ``REPORT_DROPS``
     - reports dropped because the FIFO had less room than the report
   * - 22
     - ``REPORT_LOSSES``
     - FIFO resets while the FIFO held a word, as the core side sees it (Resets)
   * - 23
     - ``READBACK_DROPS``
     - read-back requests dropped because four were already waiting

Any other address in the register space reads 0.

Leakage spectra
---------------

A leakage header sets the direction and the start address, and each following leakage data word writes one entry of that direction's leakage bank. The leakage bank of a direction is used only after a header for that direction has been received since reset; before that its leakage is taken as 0. A bin uses the leakage entry written by the last leakage data word sampled before it. The leakage bank is read and written on separate ports in separate cycles, so a load and a bin of the same address never meet.

Reports
-------

Reports are sequences of 64-bit words. Bit 63 is set in a report's first word and clear in every other word. Bits 62:60 of the first word give the type, and bits 59:56 the number of words less one.

**Pair report** (type 1, 10 words), one for each completed pair, written after the loop update:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - word
     - bits
     - field
   * - 0
     - 63, 62:60, 59:56
     - start 1, type 1, length 9
   * - 0
     - 55:40
     - pair sequence tag
   * - 0
     - 39
     - band tag (1 approach)
   * - 0
     - 38:32, 31:25
     - detections written to the list, up and down (0 to 64)
   * - 0
     - 24:22, 21, 20
     - lead track number (0 when there is no lead), lead valid, lead hit in this pair
   * - 0
     - 15:0
     - detections dropped beyond 64 in this pair, both directions, saturating
   * - 1
     - 55:32, 31:24, 23:0
     - ``slope_word`` and ``gain_word`` after the update, slope tag of the pair
   * - 2 to 9
     - 62:61
     - track 0 to 7: state (0 free, 1 acquiring, 2 valid, 3 coasting)
   * - 2 to 9
     - 60, 59:56, 55:48
     - hit in this pair, count (acquiring: age; valid or coasting: consecutive misses), hit history
   * - 2 to 9
     - 47:24, 23:8, 7:0
     - range (unsigned), range rate (signed), amplitude bits 15:8

Every other bit is 0. A free track reads as all zero.

**Read-back response** (type 2, 1 word): start 1, type 2, length 0, space in 55:52, address in 51:40, data in 31:0. Detection list entries are the detection words of the processing description, at address {page, direction, index} (page = bit 0 of the pair's sequence tag, index 0 to 63 in bin order). Track history entries are at address {track, bits 4:0 of the sequence tag}: state in 31:30, hit in 29 (bit 0 of the track's hit history, so the entry of a free track is 0), range in 23:0. Addresses 256 to 4095 of the list and history spaces read 0. An entry that has not been written since power-up has no defined value.

**Order.** Reports enter the FIFO whole, in the order in which they are started. A pair report is started when its loop update happens. Read-back requests wait in a queue of four, in stream order, and each is answered when no report is being written. A pair report that is ready in the same cycle goes first. Apart from that wait, a register read-back holds the head of the queue for one cycle, a list read-back for six (seven when the list writes the entry in the cycle in which it would be read), and a history read-back for seven. A fifth waiting request is dropped and counted, so list or history read-backs sent less than six or seven cycles apart can be dropped even when no report is being written. A register read-back returns the value in stream order, unchanged by later writes. A counter read-back returns a value from between the request and its answer. A pair's list entries are written during its scan and its history entries before its update. A read of a list or history entry in the cycle in which that entry is written returns the new value.

**Full FIFO.** The FIFO holds 16 words, the word on offer at ``host_data`` included. A report that is about to start when the FIFO has less free room than the report's length, as seen on the core side, is dropped whole and counted in ``REPORT_DROPS``. A word that the host takes is seen as free room on the core side within four ``clk_core`` cycles of the ``clk_host`` edge that takes it. The stream and the loops are never stalled.

Resets
------

Both resets assert asynchronously and are released inside the block through synchronizers on each clock that they serve.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - reset
     - clears
     - keeps
   * - ``rst_core_n``
     - every core register: settings, counters, tracks, loop words, the rate mux enables (``clk_core`` stops while it is low and restarts on the leg that ``rate_lo`` selects), and the report FIFO on both sides, the write side at once and the read side at the second ``clk_host`` edge after the fall (the third if the fall meets an edge)
     - memory contents (leakage, banks, list and history are not cleared, but the leakage-loaded flags are)
   * - ``rst_host_n``
     - the host side, and the report FIFO on both sides, the read side at once and the write side at the second ``clk_core`` edge after the fall (the third if the fall meets an edge), also when the reset has ended by then. If ``clk_core`` pauses in a rate switch, that edge comes at most 12 cycles of the new leg after the last change of ``rate_lo``. The read side leaves reset only after the write side has entered it. A report being written is abandoned, and the reset counts once in ``REPORT_LOSSES`` if, as the core side sees it, the FIFO still held a word. A reset within three ``clk_core`` cycles of the host taking the last word may also count.
     - all core processing, settings, counters and tracks. Pair reports that come while the FIFO is in reset are dropped without a count, and the gap shows in the sequence tags. Read-back answers wait in the queue until the FIFO leaves reset.

No port accepts a transfer while the logic behind it is in reset, and ``host_valid`` stays low while either reset holds the FIFO's read side. A reset of one domain alone reaches the other domain's side of the FIFO only at that side's clock edges, so ``host_valid`` and ``host_data`` change only on ``clk_host`` edges, and the report unit sees the write side change only on ``clk_core`` edges. With ``rst_core_n`` alone, ``host_valid`` falls just after the second ``clk_host`` edge after the fall (the third if the fall meets an edge), and a word that the host takes before then is one of the discarded report's words. Leakage data words sampled in the last four ``clk_core`` edges before ``rst_core_n`` falls may be lost.

**Minimum length.** Each reset must be held low for at least 80 ns. For ``rst_core_n`` the longest chain that it must clear is the two-flop synchronizer of the slowest clock that it serves, followed by the register that it clears there. These are ``clk_host`` (20 ns, the FIFO read side, in reset at most three edges after the fall) and ``clk_lo`` (17.361 ns, rate leg enable, which is cleared at the falling edge after its synchronizer asserts): 3 x 20 ns plus a margin of one period gives 80 ns. ``rst_host_n`` clears the host side at once, and two flops on the write side hold it until that side has taken it, so the write side is cleared whatever the reset's length and whether or not ``clk_core`` pauses meanwhile. The same 80 ns minimum applies to ``rst_host_n`` so that both resets have one rule. A shorter pulse may leave a domain uncleared.

After ``rst_core_n`` rises, ``clk_core`` starts within 8 cycles of the selected leg, and the first stream word accepted is the one sampled at its fifth edge. After ``rst_host_n`` rises, ``host_valid`` can rise from the third ``clk_host`` edge. A pair report that starts at or before the fourth ``clk_core`` edge after ``rst_host_n`` rises may also be dropped without a count, whether or not ``clk_core`` ran through the reset. A second ``rst_host_n`` that falls in the two ``clk_core`` cycles in which the write side leaves reset of the first can let it out for one cycle before it enters reset again; a report that starts in that cycle is abandoned and counted once in ``REPORT_LOSSES``.

Rate switches
-------------

Changing ``rate_lo`` moves ``clk_core`` to the other leg. The old leg's enable drops in that leg's low phase, and the new leg's enable rises in its own low phase only after the old one has dropped, so ``clk_core`` never has a phase shorter than the shorter leg's phase (5.787 ns in cruise, 8.68 ns in approach), and it pauses for a few cycles of both legs. ``rate_ack`` changes on ``clk_core`` after the new leg runs, and it follows the last change of ``rate_lo`` within 12 cycles of the new leg. The change of ``rate_ack`` restarts the pair in progress. A word sampled at or before the edge at which ``rate_ack`` changes belongs to the old band, and the restart comes before the word sampled at the next edge. The FFT neighbour is expected to start a new sweep after ``rate_ack`` changes. Pairs already complete keep their own band tag and are tracked with it.
