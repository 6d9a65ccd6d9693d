Slot tracker
============

The slot tracker (``slot_tracker``) turns photon time tags into PPM symbols.
It keeps its own time on ``clk_core``, places the slots with a numerically controlled oscillator (NCO) that a
second-order loop steers on the timing of each detection, records one detection flag per slot, finds the
codeword marker and counts codeword periods for the deinterleaver.
Tags are binned as they arrive, and each slot is closed only when no tag of it can still arrive.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``tag_input``
     - input registers for the two tags, time base
   * - ``tag_binner`` (two, one a tag)
     - offset of a tag from the oldest open slot, division by the slot width, place in the slot
   * - ``slot_loop_filter``
     - timing error of the detections, phase and rate corrections
   * - ``slot_nco``
     - slot boundaries and slot width, slot closing, pending detection flags
   * - ``marker_correlator``
     - history of 478 slot flags, correlation with both marker forms at every slot offset
   * - ``slot_framer``
     - position in the period, symbol assembly, states, period counting
   * - ``period_output``
     - period starts and symbols to the deinterleaver
   * - ``tracker_counter`` (five)
     - event counters

Time base and tag latency
-------------------------

Bits 31:13 of a tag count the tagger's cycles, and bits 12:0 are the fraction of a cycle (1/8192 of a
``clk_core`` period, the tag unit).
The tracker keeps a 19-bit cycle count ``now`` that advances by one every cycle.
The first tag after reset seats it at that tag's cycle plus one.
After that, a tag whose cycle count is ahead of ``now`` pulls ``now`` forward to it, so ``now`` is never behind
the newest tag and never ahead of the tagger.
A tag more than 63 cycles ahead breaks the latency bound and seats the time base again.
Because a tag reaches the port at most TAG_LATENCY_MAX = 32 cycles after the cycle it names, every tag that is
still to come is later than ``now`` - 33 cycles.
Comparisons between tag time and ``now`` are taken modulo 2^19 cycles, so the wrap of the tag time every
524,288 cycles has no effect.

A slot is closed in the first cycle in which its end, as placed by the NCO, is not later than
``(now - CLOSE_DELAY) x 8192`` tag units, with CLOSE_DELAY = 38 cycles.
The delay is the latency bound plus the five cycles from the input register to the pending flags, plus one.
Slots close while no tag arrives, so a blanked detector still yields slots, symbols and periods.

Slot oscillator
---------------

The NCO does not store a slot boundary as a tag time.
It stores the slack ``S``, the distance from the oldest open slot boundary ``P`` to the closing limit:
``P = (now - 38) x 8192 - S``.
Each cycle the limit moves by 8192 tag units, and the NCO closes the slots whose end it has passed.

.. list-table::
   :header-rows: 1

   * - Register
     - Format
     - Meaning
   * - ``width`` (``trk_slot_width``)
     - 28 bits unsigned, 8 fractional bits, tag units
     - slot width W, the rate of the NCO
   * - ``slack``
     - 30 bits signed, 8 fractional bits, tag units
     - S, from the oldest open boundary to the closing limit
   * - ``oldest``
     - 6 bits
     - number of the oldest open slot, modulo 64
   * - ``pending``
     - 64 flags
     - detection flags of the open slots, by slot number

In each cycle the number of slots closed is ``j = 2`` if ``S >= 2W``, ``j = 1`` if ``S >= W``, else 0, and

.. code-block:: none

   S' = S - j W + 2^21 (1 + J) - dP
   W' = W + dW

where J is the number of cycles by which ``now`` jumped forward in that cycle and dP and dW are the loop
corrections (2^21 is one cycle in the units of S).
At full rate a slot is 6,460.57 tag units and 1.268 slots close a cycle, so at most two close in one cycle.
SLOT_WIDTH must exceed 4,096 tag units for the NCO to keep up, and below about 5,400 tag units the spread of
tag latencies exceeds the 64 slots that a tag can be placed in, so such tags are dropped.
W is loaded from SLOT_WIDTH in the first cycle after reset and whenever a search starts (RESTART, or the loss
of lock).
A seated time base places the oldest boundary half a slot before the seating tag.

Binning
-------

A tag in the input register is taken by its own binner.
The binner forms the offset ``d = t - P`` in whole tag units from the tag, ``now`` and the integer part of S.
A tag whose offset lies outside 0 to 2^19 - 1 or beyond 64 slots is dropped.
Three radix-4 stages divide the offset by the integer slot width and give the quotient ``k`` (6 bits) and the
remainder ``r``, with ``0 <= r < W``.
The tag belongs to slot ``oldest + k``, whose flag is set in the pending flags.
The radix-4 stages compare against W, 2W and 3W at once, from copies of the integer W and 3W that the NCO
keeps in registers.
Two tags in one slot set its flag once.

Closed slots leave the pending flags as a stream of up to two flags a cycle, oldest first.
An assertion checks that no flag is set in a slot that is closing or closed.

Tracking loop
-------------

The timing error of a detection is its place in the slot against the slot centre,
``e = r - floor(W / 2)`` in tag units.
The errors of the two lanes are added, ``E = e0 + e1``, and the loop filter forms

.. code-block:: none

   dP = round(256 E / 2^phase_shift)
   dW = round(256 E / 2^rate_shift)

in the units of S and W, rounding half up.
A positive error means that detections come late in their slots, so the boundaries move later and the slots
grow.
The gains are 2^-phase_shift on phase, per detection, and 2^-rate_shift on the slot width, per detection.
The phase correction is applied at the oldest open boundary, which lies up to about 50 slots before the tag.
The rate correction therefore also moves the tag's own slot by up to 50 dW, which raises the effective phase
gain by at most 50 x 2^-rate_shift, a small fraction of 2^-phase_shift at the gains below.

.. list-table::
   :header-rows: 1

   * - Setting
     - Reset value (LOOP 0x0000_1004)
   * - phase shift
     - 4
   * - rate shift
     - 16

The loop needs a rate shift of about 16.
At a rate shift of 10 each detection moves W by up to 3 tag units (about 500 ppm), the rate wanders by
hundreds of ppm, and a fade of 50 us (7,290 slots) without signal slips the slot phase.
The unit test's fade run fails at phase shift 3 with rate shift 10, and passes at phase shift 3 or 4 with rate
shift 16.
At the reset gains the loop pulls in from 100 ppm within about 500 symbols, and the final rate is within about
16 ppm of the sent rate in the unit test runs.
At the reset gains the loop holds the slot phase through a fade of about 50 us.
A longer fade can slip it, and then the flywheel periods up to the next search decode misaligned symbols, which
fail their CRC.

The error has gain only where the received pulse is narrower than a slot.
A detection spread evenly over a whole slot gives an error spread evenly over the slot whatever the phase, so
no slot-level detector can see the phase.
The pulses of the unit test are spread over the middle half of the
slot, and background detections over the whole slot, where they add noise without bias.

Loop latency
~~~~~~~~~~~~

The specification's limit is six cycles from a tag at the input register to the slot phase that bins later
tags.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register written
     - Work before it
   * - 0
     - tag input register
     - port
   * - 1
     - binner stage 1: offset, range
     - offset from ``now``, S and the tag
   * - 2
     - binner stage 2: quotient bits 5:4
     - one radix-4 step
   * - 3
     - binner stage 3: quotient bits 3:2
     - one radix-4 step
   * - 4
     - binner stage 4: quotient bits 1:0, remainder, slot number
     - one radix-4 step
   * - 5
     - loop filter: dP, dW (pending flag set at the same edge)
     - error, sum of lanes, two shifts
   * - 6
     - ``slack`` and ``width``
     - closing decision, sums

A tag taken at edge 6 or later is binned with the corrected phase, so the latency is six cycles.
Assertions in ``slot_tracker`` check that each binner's result comes exactly four cycles after its tag was
taken, that a correction is only ever applied in the cycle after a detection, and that the declared latency is
at most six.

Marker search
-------------

The correlator keeps the flags of the last 478 closed slots, newest first (the earliest two slots of the
480-slot marker hold no pulse of either form).
For a marker that ends at a given slot, marker symbol i has its pulse at ``479 - 20 i - M(i)`` slots back,
where M(i) is the even marker value or the odd one (value plus 8, mod 16).
Both forms are counted for the newest slot and, when two slots closed together, for the one before it, so
every slot offset is tested.
A form matches when at least ``threshold`` (MARKER bits 4:0, default 18) of its 24 pulses are present.
The even marker's off-peak correlation is at most 3, except 12 for the odd form moved by 8 slots, so a
threshold of 13 or more picks a single form.
Where both forms match, the even form is taken.

States
------

.. list-table::
   :header-rows: 1

   * - ``trk_state``
     - State
     - Behaviour
   * - 0
     - search
     - every slot offset is tested for either form, and periods carry no symbols
   * - 1
     - locked
     - the marker of the expected form is tested once a period, at the slot where it should end
   * - 2
     - flywheel
     - as locked, after one or more markers missed in a row

.. list-table::
   :header-rows: 1

   * - From
     - Event
     - To
   * - search
     - marker of either form found, and no period that carries symbols is still in progress
     - locked
   * - locked, flywheel
     - expected marker found
     - locked
   * - locked, flywheel
     - expected marker missed, fewer than ``flywheel_limit`` in a row
     - flywheel
   * - locked, flywheel
     - expected marker missed, ``flywheel_limit`` in a row (a limit of 0 acts as 1)
     - search, counted in LOCK_LOSSES
   * - any
     - ``cfg_restart``
     - search, with no earlier marker

A marker found in search realigns the position counter so that the found slot is the marker's last.
The phase loop runs in every state.
RESTART takes effect at once, but a period that already carries symbols still delivers all of them.
Loop gains, threshold and flywheel limit are taken at the first slot of each period's marker and when a search
starts.
SLOT_WIDTH is taken when a search starts.

Periods
-------

The framer counts slots in a period of 3,804 symbols of 20 slots: the marker is symbols 0 to 23, and codeword
symbol s is symbol 24 + s.
The count runs in every state, so the period boundaries keep extrapolating from the last marker.

In locked and flywheel states a period start is emitted after the expected marker's last slot.
A found marker gives a locked period with the marker's form as its parity, and a missed one (below the
flywheel limit) gives a flywheel period with the expected parity.
Both carry their 3,780 symbols.

In search, periods carry no symbols and are counted at the NCO's rate, which is SLOT_WIDTH unless detections
steer it.
A search period is emitted half a period after the nominal end of the period it stands for.
Without an earlier marker (after reset or RESTART) one search period is emitted in the middle of every period.

Every period start inverts the parity, whatever the state, so the deinterleaver's branch phase never jumps.
The tracker keeps ``lag``, the periods begun since the last accepted marker less the periods emitted since.
When a marker is found in search:

* With an earlier marker, the slots elapsed since that marker's start are rounded to the nearest number of
  periods N whose parity agrees with the new marker's form.
  This is the whole number of periods below the
  elapsed count or the one above it.
  The tracker then emits ``N - 1`` less the periods already emitted as search periods, then the locked period,
  so that exactly N periods separate the two markers.
  In counter terms the missing count is ``lag - 1``, less 1 if the marker ended before its nominal place in
  the current count, plus 1 when that number disagrees with the parity.
* Without an earlier marker, one search period is inserted when the marker's form disagrees with the next
  parity.

Because search periods are emitted half a period late, the count of periods already emitted never exceeds
``N - 1``, so no period has to be taken back.
At most two search periods are missing when a marker is found.

Output
------

``per_start`` pulses are at least four cycles apart, follow the last ``sym_valid`` of the period before by
at least four cycles, and precede the first ``sym_valid`` of their period by at least four cycles.
``per_odd`` and ``per_search`` are valid with ``per_start``.
``sym_valid`` pulses once for each of the 3,780 codeword symbols of a period that is not searching, with
``sym_flags`` bit v set when data slot v had a detection.
Period starts wait while a symbol of the period before is still in its fixed wait.
A symbol that comes while period starts are due belongs to the period that they begin, so it does not hold them
back, and at the end of its wait it leaves only once they have all been emitted and the last is four cycles old.
That hold is needed only when a marker is accepted within a few slots after a period that RESTART let finish, so
that the period's starts queue behind its last symbol, and it lasts at most two cycles at two slots a cycle.
Symbols come at least 10 cycles apart, because a symbol is 20 slots and at most two slots close a cycle, and at
least 8 cycles apart after a held symbol.

Latency
~~~~~~~

``sym_valid`` for a symbol is high ten cycles after the cycle in which the symbol's last data slot (slot 15)
closes, or up to twelve for a symbol held behind its period starts.
As that slot closes in the first cycle in which ``now - 38`` reaches its end, ``sym_valid`` is high in the
cycle in which ``now`` reads ``ceil(end / 8192) + 48``, where ``end`` is the end of slot 15 in tag units as
placed by the NCO.
The ten cycles are: pending flags to the slot stream (1), history and correlation (2), framer (1), and a fixed
wait of six cycles that leaves room for up to three period starts four cycles apart ahead of a period's first
symbol.
A period start for a marker follows the close of the marker's last slot by five cycles, and each further
period start of a burst by four more, unless the burst waits behind the last symbol of the period before, when
its first start follows that symbol's ``sym_valid`` by four cycles.

Counters
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Counts
   * - ``cnt_tags``
     - valid tags taken into the input register
   * - ``cnt_markers_found``
     - markers accepted, in search and at the expected place
   * - ``cnt_markers_missed``
     - expected markers not found in locked and flywheel states
   * - ``cnt_lock_losses``
     - returns to search after the flywheel limit
   * - ``cnt_periods``
     - ``per_start`` pulses

All are 32 bits and wrap.

Verification
------------

The unit testbench (``tests/unit/slot_tracker_tb.sv``) makes a PPM stream in the bench: a marker and 3,780
data symbols a codeword, each pulse detected with probability 0.9 at a time spread evenly over the middle half
of its slot, background detections with probability 0.0005 a slot anywhere in the slot, and each tag delivered
0 to 32 cycles after the cycle it names, at most two a cycle and in time order.
The tag time wraps early in every run.
For every period that carries symbols the bench checks parity against the codeword's parity, the alignment of
the period count to the codeword count, all 3,780 symbols' flags against the sent detections (a background
detection within 12% of a slot edge may fall in either slot), the spacing of all outputs and the symbol
latency.
In every run it also checks the Output section's rule at the tracker's outputs, and that every period that is not
searching receives exactly 3,780 symbols and a searching period none.
At the end it checks the counters, the state history and the final rate.
The runs are selected by ``+test``, and ``+seed``, ``+phase_shift`` and ``+rate_shift`` are optional.

.. list-table::
   :header-rows: 1

   * - Run
     - Stream
     - Checks beyond the common ones
   * - ``nominal``
     - nominal rate, first whole marker odd
     - acquisition, five markers found, none missed
   * - ``offset``
     - +100 ppm, first whole marker even, so a search period is inserted
     - as ``nominal``
   * - ``slow``
     - -100 ppm
     - as ``nominal``
   * - ``fade``
     - +100 ppm, 5,750 cycles without signal over one marker
     - one flywheel period decoded, then locked again, no lock loss
   * - ``search``
     - +10 ppm, detector blanked for about nine periods
     - four misses, lock loss, about six search periods, period count still aligned to the codeword count
   * - ``early``, ``late``
     - as ``search``, and codewords arrive 0.7 of a period early or late after the blank
     - the rounding chooses the period count by parity, with two missing search periods in ``early``
   * - ``restart``
     - -30 ppm, RESTART a third of the way into a locked period
     - that period delivers its symbols, then search and lock again
   * - ``restart_marker``
     - full rate, RESTART in the middle of a locked period, then the next marker ends 1 to 24 slots after that
       period, in the form that agrees with the next parity and in the other (48 cases in a row)
     - each case locks on that marker's codeword, 49 lock entries and no lock loss
   * - ``restart_marker_fast``
     - as ``restart_marker`` at 4,200 tag units a slot (1.95 slots a cycle), with every tag after the first 8 to
       32 cycles late
     - as ``restart_marker``
   * - ``burst_fast``
     - as ``early`` at 4,200 tag units a slot and +10 ppm
     - a burst of three period starts ahead of the period's first symbol

The first eight runs pass in Verilator (seeds 1 to 3) and in the four-state simulator (seed 1), each in under a
second of run time, and every run measures a symbol latency of 48 to 50 tagger cycles.
The last three pass in Verilator (seeds 1 to 8), in 1 to 4 s each, and have not been run in the four-state
simulator.
At seed 5 ``slow`` misses its 15 ppm check of the final rate (16 ppm); the scripted run uses seed 3.
The checks were seen to fail on altered RTL: a dropped flag bit, a parity that does not alternate, a flywheel
limit of one, the rounding reduced to the parity choice (``early``), search periods emitted half a period early
(``late``), a binner one stage longer than the loop's six cycles, and a period output whose period starts wait
for every symbol, as in release 1.4 (``restart_marker`` and ``restart_marker_fast`` on the output's assertion,
``burst_fast`` on the bench's own checks, with a period's first symbol ahead of its locked period start).
