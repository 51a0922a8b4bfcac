Processing
==========

This page gives the arithmetic of every unit exactly, so that the reference model and the RTL agree bit for bit at the report words. Integer division and right shifts of signed values round towards minus infinity (floor). ``sat(x, lo, hi)`` clamps x to the closed range. ``popcount`` counts set bits. ``REF`` is the ``CFAR_REF`` parameter (8 by default) and ``GUARD`` is 2.

Averager
--------

For a bin of power p at index i in a sweep of direction d, with leakage entry l (0 until the direction's leakage is loaded):

.. code-block:: text

   v = max(0, p - l)                      24 bits
   acc[d][bank][i] = v                    first sweep of d in the pair
   acc[d][bank][i] = acc[d][bank][i] + v  later sweeps, 32 bits (never overflows: at most 256 sweeps)

After the pair completes, the detectors receive for each index i from 0 to 511, both directions in the same cycle:

.. code-block:: text

   x[d][i] = acc[d][bank][i] >> sweeps    24 bits, sweeps = the pair's tag

Detector
--------

Each direction has its own detector, the same for both. Let H = REF + GUARD. The cell under test c runs from H to 511 - H:

.. code-block:: text

   lag(c)  = sum of x[j], j = c-H .. c-GUARD-1          REF cells
   lead(c) = sum of x[j], j = c+GUARD+1 .. c+H          REF cells
   T(c)    = (CFAR_SCALE * (lag(c) + lead(c))) >> 12
   above(c) = x[c] > T(c)

A leading edge is a cell c with H < c <= 511 - H, above(c), and not above(c-1). For each leading edge, in increasing c:

.. code-block:: text

   a    = T(c-1) - x[c-1]                 a >= 0
   b    = x[c] - T(c)                     b >= 1
   frac = (64 * a) / (a + b)              0 .. 63
   pos  = ((c - 1) << 6) + frac           15 bits, bins with 6 fraction bits
   amp  = x[c] >> 8                       16 bits
   word = amp << 16 | d << 15 | pos       the detection word

The first 64 leading edges of a direction in a pair are detections. Later ones are counted (8 bits per direction, saturating at 255) and dropped. The scan never stalls, so the interpolation divider accepts one edge per clock.

Detection list
--------------

Detections are written to the list at address {page, direction, index}, with page = bit 0 of the pair's sequence tag and index the detection's number in its direction (0 to 63). Each detection is passed to the tracker when it is written. When both detectors produce a detection in the same cycle, the up detection goes first. The list reports the number of detections written for each direction, and the sum of both drop counts (9 bits).

Tracker
-------

The tracker holds eight tracks, numbered 0 to 7. Each track has a state (free, acquiring, valid, coasting), range R (24 bits, unsigned), range rate V (16 bits, signed, range units per 2,048 interval counts, that is per 1,024 ``clk_hi`` cycles), Doppler term D (16 bits, signed), amplitude A (16 bits), hit history h (8 bits, newest in bit 0), and a count n (4 bits, saturating at 15). A free track has every field 0. Reset frees every track.

Each pair is processed with its own tags (band, slope, interval dt, sequence) and the detection and tracking settings at its completion edge. The interval dt is 20 bits wide and saturates at 1,048,575 counts, above a pair of back-to-back sweeps at ``SWEEPS`` 8 (786,432 counts in approach), so V keeps its unit at every ``SWEEPS`` value.

**Per-pair constants.**

.. code-block:: text

   s     = max(slope, 0x010000)
   recip = (1 << 32) / s                  at most 65,536
   kband = 3 in cruise (band 0), 2 in approach (band 1)
   dtc   = max(dt, 2048)
   rdt   = (1 << 27) / dtc                at most 65,536

**Range of a detection.** For a detection word with position pos:

.. code-block:: text

   r = min((pos * kband * recip) >> 8, 0xFFFFFF)

**Prediction.** For every track that is not free at the start of the pair's scan:

.. code-block:: text

   P   = sat(R + ((V * dt) >> 11), 0, 0xFFFFFF)
   Pup = P - D,  Pdn = P + D              signed, not clamped

**Association.** A detection of direction d with range r lies in the gate of a live track t if ``|r - Pd(t)| <= GATE``. For every live track and each direction, the tracker keeps the detection of that direction with the smallest ``|r - Pd(t)|`` inside the gate; on a tie the earlier one (lower position) is kept. A detection that lies in the gate of no live track is unassociated. Of all unassociated detections of the pair, the candidate is the one with the smallest r; on equal r an up detection wins over a down one, and within a direction the earlier one wins.

**Update.** After the scan, for every live track, in order of track number:

.. code-block:: text

   hit = a best up detection (rup, ampup) exists, or a best down detection (rdn, ampdn) exists
   if both:      z = (rup + rdn) >> 1;     D = sat((rdn - rup) >> 1, -32768, 32767)
   if only up:   z = sat(rup + D, 0, 0xFFFFFF)
   if only down: z = sat(rdn - D, 0, 0xFFFFFF)
   if hit:
       e  = z - P                         signed
       R  = sat(P + ((FILTER.alpha * e) >> 8), 0, 0xFFFFFF)
       V  = sat(V + ((FILTER.beta * e * rdt) >> 24), -32768, 32767)
       A  = max(ampup, ampdn)             a missing direction counts as 0
   else:
       R  = P
   h = ((h << 1) | hit) & 0xFF

The products are exact: ``FILTER.beta * e * rdt`` needs 51 bits with its sign, and ``V * dt`` 36.

**State.** Let ``w = popcount(h & ((1 << N) - 1))``, with M and N from ``MN`` (values 0 act as 1; values above 8 act as 8), and C the coasting limit.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - state
     - next, after the update
   * - acquiring
     - n = min(n + 1, 15). If w >= M: valid, n = 0. Otherwise if n >= N: free.
   * - valid
     - hit: valid, n = 0. Miss: n = 1; coasting if n <= C, otherwise free.
   * - coasting
     - hit: valid, n = 0 (reacquired). Miss: n = min(n + 1, 15); free if n > C.

**Lead.** The lead track is the valid track with the smallest R after the state step; on equal R the lower track number wins. There is no lead when no track is valid.

**Acquisition.** A candidate starts a new track if there is no lead, or if its range is smaller than the lead's R. The slot is chosen in this order:

1. the free track with the lowest number;
2. if there is a lead, the non-lead live track with R greater than the lead's R, the largest R first, then the lowest number;
3. a non-lead live track that had no hit in this pair, with the smallest ``w`` first, then the largest R, then the lowest number.

If no slot is found, the candidate is dropped. The new track is acquiring with R = r, V = 0, D = 0, A = the candidate's amplitude, h = 1, n = 1, and its hit flag set. At most one track starts in each pair.

**History.** After each pair, every track's entry is written to the history memory at {track, sequence bits 4:0}: state in 31:30, hit in 29, R in 23:0.

**To the loops.** The tracker gives the lead track's number, whether it had a hit in this pair, its amplitude A, and its position in the pair's spectrum: ``(posup + posdn) >> 1`` of its best detections if both exist, otherwise the one that exists. It also tells whether any track is live after acquisition.

Loops
-----

Both loops act once for each pair, in the pair's update, and their words are driven ``UPDATE_LATENCY`` edges after the pair's completion edge.

**Slope.** If there is a lead with a hit:

.. code-block:: text

   e     = SLOPE_TARGET - lead_pos                        signed
   ep    = e_prev if the previous slope step used the same lead track number, otherwise e
   delta = (SLOPE_KI * e + SLOPE_KP * (e - ep)) >> 8
   limit = slope_word >> 9
   delta = sat(delta, -limit, limit)
   smin  = max(SLOPE_MIN, 0x010000)
   slope_word = sat(slope_word + delta, smin, max(SLOPE_MAX, smin))
   e_prev = e, and the lead track number is kept

The step limit keeps the change of a bin's position between two consecutive sweeps under one bin for positions below 512, so a pair that straddles a slope change is converted with its first sweep's slope with less than one bin of error. A limit applies at once. When ``SLOPE_MIN`` or ``SLOPE_MAX`` is written past the slope word, the next step brings the word within the limits, by more than the step limit if need be, and the pair in progress is not restarted.

**Search.** If no track is live after acquisition and ``SEARCH.enable`` is set, a search counter counts pairs. When it reaches or passes ``SEARCH.hold`` (0 acts as 1), it clears, and the slope word steps:

.. code-block:: text

   next = slope_word - (slope_word >> 2)
   slope_word = next if next >= smin, otherwise max(SLOPE_MAX, smin)

A search step restarts the pair in progress, at the edge at which the slope word changes, so that no pair straddles a step. The counter clears whenever a track is live. The previous error is forgotten after a search step.

**Gain.** If there is a lead with a hit:

.. code-block:: text

   eg   = GAIN_TARGET - lead_amp                          signed
   gain_word = sat(gain_word + ((GAIN_CTRL.k * eg) >> 16), GAIN_CTRL.min, max(GAIN_CTRL.max, GAIN_CTRL.min))

Otherwise both words keep their values, and both update pulses still occur.
