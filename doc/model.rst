Reference model
===============

The reference model is a Python description of the signal chain, from user bits to time tags and back to
frames.
It fixes the encoding and the channel format that the block receives, writes the test cases in
``tests/cases/``, and gives the expected frames.
The decoder model is the bit-true reference for the RTL decoder.
The model needs Python 3 with NumPy and is run from the repository root as a package (``python3 -m model.NAME``).

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``model.codec``
     - CRC-32, information block, outer code, bit interleaver, inner code and ``encode``
   * - ``model.channel``
     - markers, channel interleaver and deinterleaver, channel codewords, photon channel and tag binning
   * - ``model.decoder``
     - fixed-point iterative decoder
   * - ``model.gen_cases``
     - writes and checks the channel case files
   * - ``model.run_chain``
     - end-to-end check of the model

Encoder
-------

``encode(user_bits)`` takes the 7,526 user bits of one codeword and returns its 3,780 symbol values, following
the signal format of the specification.
The steps are also available alone: ``crc32`` returns the 32 CRC bits, most significant first,
``information_block`` appends them and the two termination bits, ``outer_encode`` gives the 15,120 coded bits,
``pi`` is the bit interleaver and ``inner_encode`` accumulates and groups the interleaved bits into symbols.

Channel interleaver and markers
-------------------------------

The channel interleaver works on one stream of codeword symbols that runs across codewords, with the markers
left out.
Stream position p is on branch p mod 8 and is sent at position p + 1,152 (p mod 8).
Branch b is a delay line of 144 b symbols that holds symbols of value 0 before the first codeword.
The deinterleaver is the inverse, with branch b 144 (7 - b) symbols long, so every symbol leaves it exactly
8,064 positions after it entered the interleaver.
Codeword k is therefore complete after payload symbol 503 of channel codeword k + 3.

Channel codeword k is the marker of codeword k followed by the 3,780 interleaved symbols at stream positions
3,780 k to 3,780 k + 3,779.
Codewords of odd k carry every marker value plus 8, mod 16.

.. list-table::
   :header-rows: 1

   * - Function
     - Result
   * - ``marker(k)``
     - the 24 marker values of codeword k
   * - ``channel_interleaver()``
     - an interleaver from zeros; ``push(symbols)`` returns as many symbols as it is given
   * - ``channel_deinterleaver(fill)``
     - a deinterleaver whose branches start with ``fill``
   * - ``channel_codewords(codewords)``
     - one list of 3,804 channel symbols for each codeword, markers first
   * - ``split_channel(items)``
     - the markers and payloads of a whole number of channel codewords; items may be values or flags
   * - ``deinterleave_codewords(payloads)``
     - the codewords that are complete in the deinterleaved payloads, from codeword 0

The interleaver raises an error when a codeword does not start on branch 0 (even k) or branch 4 (odd k),
because the marker would then give the receiver the wrong branch phase.

Photon channel
--------------

``PhotonChannel`` turns a sequence of channel symbols into time tags.
Slot n starts at ``start`` + n w in tag units, with w = ``slot_width`` / (1 + ``offset_ppm`` 10^-6).
Each symbol occupies 20 slots and sends one pulse in data slot v for value v.
A pulse is detected with probability ``p_signal``, and its photon arrives at the centre of the slot with a
Gaussian jitter, clipped to the slot.
Every slot, guard slots included, also has a background detection with probability ``p_background``, at a
time uniform in the slot.
Only the first arrival in a slot is kept, and an arrival within the dead time after the previous detection is
lost.
The tag is the arrival time rounded down to a whole tag unit, but not before the first whole unit of its slot,
and taken modulo 2^32.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``slot_width``
     - 6,460.57 (60,000 x 8,192 / 76,080)
     - nominal slot width in tag units; full rate
   * - ``p_signal``
     - 1.0
     - detection probability of a pulse
   * - ``mean_signal``
     -
     - mean photons per pulse, instead of ``p_signal``; detection probability 1 - exp(-mean)
   * - ``p_background``
     - 0.0
     - background detection probability per slot
   * - ``mean_background``
     -
     - mean background photons per slot, instead of ``p_background``
   * - ``offset_ppm``
     - 0.0
     - slot rate above nominal, in ppm
   * - ``dead_time``
     - 1.0
     - detector dead time in slots, at least 1
   * - ``jitter``
     - 0.05
     - rms arrival jitter of a pulse, in slots
   * - ``fades``
     - none
     - (first slot, slot count) intervals in which no pulse is detected; background continues
   * - ``start``
     - 0.0
     - time of slot 0 in tag units; may exceed 2^32
   * - ``seed``
     - 1
     - seed of the channel's random generator

``detect(symbols)`` returns the tags together with their absolute times and slot numbers, the slot of every
pulse and whether it was detected.
With a dead time of one slot and the full-rate slot width, no clock cycle (8,192 tag units) holds more than
two tags, which is what the tag port accepts.

``bin_tags(tags, timing, slot_count)`` is the ideal receiver.
It unwraps the 32-bit tags, assuming the first tag is not earlier than the start of slot 0 and consecutive tags
are less than 2^32 apart, and sets the flag of the slot that holds each tag under the true timing
(``PhotonChannel.timing``).
``symbol_flags`` packs the flags into one 16-bit word per symbol, with bit v set when data slot v had a
detection, as on ``sym_flags``.

Case files
----------

``model.gen_cases`` writes the files below into ``tests/cases/channel/``.
Each file starts with the line ``// generated by model/gen_cases.py``, followed by one value per line in
lower-case hexadecimal.

.. list-table::
   :header-rows: 1

   * - File
     - Lines after the first
     - Contents
   * - ``good_stream.hex``
     - 45,648
     - channel codewords 0 to 11, each the 24 marker values and the 3,780 interleaved symbols, one symbol value
       (one digit) a line, with the interleaver starting from zeros
   * - ``good_frames.hex``
     - 2,832
     - the expected frames of codewords 0 to 11, 236 beats of 8 digits each
   * - ``crc_stream.hex``
     - 45,648
     - as ``good_stream.hex``, for other user data, with codewords 4 and 5 encoded with their CRC field
       inverted
   * - ``crc_frames.hex``
     - 2,832
     - the user bits of the CRC case as frames

Frame beat k carries user bit 32 k + i in bit 31 - i, and bits 25:0 of beat 235 are zero.
The user bits of each case come from Python's ``random.Random`` with a fixed seed (1 for the good case, 2 for
the CRC case), 7,526 bits a codeword from one call of ``getrandbits``, bit i of the result being user bit i.
The files are therefore the same on every host.

In the CRC case the frames of codewords 4 and 5 decode with the crc_error and erasure bits set, and their data
beats still equal the user bits, because the code itself is intact.
All other codewords of both cases decode with neither bit set.

Because of the interleaver delay, the twelve channel codewords of a stream complete codewords 0 to 8 only.
The first three channel codewords carry zero symbols on the branches that are not yet filled.

Regenerating the cases
~~~~~~~~~~~~~~~~~~~~~~

``make cases`` runs ``python3 -m model.gen_cases``, which rewrites the four files.
``make check-cases`` runs ``python3 -m model.gen_cases --check``, which writes them into a temporary folder
and compares them byte for byte with the committed ones.
It prints ``DIFFERS`` or ``MISSING`` for each file that does not match and then exits with status 1.
``--dir`` selects another folder for either use.
The files change only when the encoder, the channel format or the generator changes.

End-to-end check
----------------

``make model-check`` runs ``python3 -m model.run_chain``, which sends random codewords (``--codewords``, six by
default and at least four) through the encoder, the channel
interleaver with markers, the photon channel, ideal binning and the deinterleaver, decodes the complete
codewords at six iterations with a slot weight of 24 and checks the CRC.
Every run starts 20,000,000 tag units before the tag wrap, so the tags wrap during it.
It prints one line per check and ends with ``PASS``, or with ``FAIL`` and exit status 1 when any check fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Channel
     - Passes when
   * - tags unwrap, time order, tags a cycle
     - each channel below
     - the unwrapped tags equal the channel's absolute times, increase strictly, and no clock cycle holds more
       than two
   * - binning
     - each channel below
     - the binned slot flags equal the slots that had a detection
   * - noiseless markers and codeword symbols
     - p_signal 1, no background, +250 ppm
     - every marker symbol and every deinterleaved symbol has exactly the flag of its value
   * - fade
     - 3 photons a pulse, 0.002 background photons a slot, 40,000 slots of fade
     - no pulse is detected inside the fade, and detections outside it match the probabilities
   * - signal and background detections
     - good and weak
     - the detected pulses and the guard-slot detections are within five standard deviations of the
       expected counts
   * - good frames
     - p_signal 0.9, p_background 0.0005, -120 ppm
     - every complete codeword passes its CRC and its user bits are equal to those sent
   * - weak frames lost
     - p_signal 0.4, p_background 0.0005, -120 ppm
     - no codeword comes back correct; at 0.4 detections a pulse the channel carries 1.6 bits a symbol,
       less than the 1.99 that the code needs

``--symbols-only`` stops after the noiseless and fade checks, that is, at the deinterleaved symbols.
The decoding checks call ``model.decoder.decode(flags, slot_weight=24, iterations=6)`` with the 3,780 flag
words of a codeword, at the decoder's default of two engines, and take the decided bits u(0) to u(7559) from
the first element of its result.
When ``model.decoder`` cannot be imported, both decoding checks fail with ``cannot run``.
