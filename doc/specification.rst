Eureka-DEMOD specification
==========================

Eureka-DEMOD takes twelve channelized streams from the radio front end and
demodulates eight BLE Coded PHY channels and three 802.15.4 channels of one
16 MHz sub-band at the same time. The twelfth stream is a spare, whose words
are taken from the bus and dropped. BLE packets share one 16-state trellis that
decodes up to ``SLOTS`` packets at once (16 by default, 12 to 20 accepted).
802.15.4 packets are decoded by a chip-sequence correlator. One packet tracker
checks both kinds and hands them to the link layer as 32-bit words on a
valid/ready port, and configuration and counters sit behind an AHB-Lite slave.

The block is one flat level, ``eureka_demod``, in IHP SG13G2, built with
OpenROAD-flow-scripts. It is signed off in the ``func``, ``shift`` and
``capture`` modes at the slow (1.08 V, 125 C) and fast corners with 5% OCV. At
``SLOTS`` = 16 it holds about 63,000 logic cells, twice the 32,000 planned
(see Size), and seven SRAM macros. We keep it flat because one level of this
size places and routes in a few hours, each clock tree stays inside one
insertion budget and no partition interface needs a separate budget. Being
flat, the block needs no timing script across partitions: sign-off times the
whole netlist at once.

The ports, packet words and registers, with the ordering rules seen from
outside, are specified in the interface document (``interface.rst``).


Data path
---------

Samples enter on the west edge at ``clk_smp``, are discriminated and searched
at ``clk_fe``, cross into ``clk_trl`` for decoding and checking, and leave on
the east edge at ``hclk``. Each crossing is a Gray-pointer FIFO or a
synchronized handshake.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 28

   * - instance
     - clock
     - function
     - main storage
   * - ``u_smp``
     - ``clk_smp``
     - registers the bus, drops words with tags 11 to 15, writes the sample
       FIFO ``u_smp_fifo``
     - 8 x 24-bit FIFO
   * - ``u_disc``
     - ``clk_fe``
     - per-stream frequency discriminator with offset removal
     - 11 x 20-bit history, 11 offset accumulators
   * - ``u_acq``
     - ``clk_fe``
     - BLE preamble detection and coded access-address search on eight
       streams, slot requests
     - 8 x 64-bit coded shift registers
   * - ``u_corr``
     - ``clk_fe``
     - 802.15.4 SHR and SFD search, PHR length and symbol decisions on three
       streams
     - 3 x 64 soft samples
   * - ``u_fe2trl``
     - ``clk_fe`` to ``clk_trl``
     - typed FIFO of BLE samples, slot requests and 802.15.4 symbols
     - 16 x 13 bits
   * - ``u_slot``
     - ``clk_trl``
     - slot allocation and release
     - ``SLOTS`` contexts
   * - ``u_bmu``
     - ``clk_trl``
     - branch metrics per slot
     - ``SLOTS`` x 8 accumulators
   * - ``u_acs``
     - ``clk_trl``
     - step scheduler and sixteen add-compare-select units
     - path metrics in ``u_pm0`` to ``u_pm2``
   * - ``u_tb``
     - ``clk_trl``
     - windowed and terminal traceback, one engine per survivor SRAM
     - decisions in ``u_dec0`` to ``u_dec3``
   * - ``u_pkt``
     - ``clk_trl``
     - dewhitening, length, CRC-24 and FCS, packing into words
     - ``SLOTS`` + 3 contexts
   * - ``u_trl2h``
     - ``clk_trl`` to ``hclk``
     - packet FIFO and packet port
     - 16 x 38 bits
   * - ``u_regs``
     - ``hclk``
     - AHB-Lite slave, configuration shadows, counter snapshots
     - about 40 registers

A context is one packet in progress. Slot ``s`` is context ``s`` and 802.15.4
stream ``z`` (0 to 2, bus tags 8 to 10) is context ``SLOTS + z``. Survivor
SRAMs number ``ceil(SLOTS/4)``, four slots to each.


Air formats
-----------

The block and its reference model share these facts. BLE bit orders and
rules come from the Bluetooth Core Specification v5.4, Vol 6, Part B, Sections
1.2 (bit ordering), 2.2 (LE Coded packet format), 3.1.1 (CRC generation), 3.2
(data whitening), 3.3.1 (FEC encoder) and 3.3.2 (pattern mapper), and Vol 6,
Part A, Section 3.1 (modulation). 802.15.4 rules come from IEEE Std
802.15.4-2006, Sections 6.3 (PPDU format), 6.5.2.2 to 6.5.2.5 (bit-to-symbol
and symbol-to-chip mapping, O-QPSK modulation, pulse shape) and 7.2.1.9 (FCS
field). Every field goes on air least significant bit first.

Sampling:

- 4 Msps per stream, complex, 10-bit signed I and Q.

BLE LE Coded:

- GFSK, BT = 0.5, modulation index 0.5, 1 Msym/s, giving 4 samples per symbol.
- Preamble of 80 symbols (00111100 repeated).
- FEC block 1 at S=8: access address (32 bits), coding indicator (2 bits,
  value 0 for S=8 and 1 for S=2, 2 and 3 reserved), TERM1 (3 zero bits). S=2
  therefore goes on air as 1 then 0. Both valid values end in 0, so only a
  reserved indicator leaves the trellis in state 8 at TERM1.
- FEC block 2 at the rate of the indicator: whitened PDU (16-bit header with
  the length in bits 8 to 15, then the payload), CRC-24 and TERM2 (3 zero
  bits).
- Convolutional code K=4, G0 = 1 + D + D^2 + D^3, G1 = 1 + D^2 + D^3, G0 sent
  first. The encoder starts at 000 at the first access-address bit and runs
  through both blocks without a reset. TERM1 returns it to 000.
- Pattern mapper: at S=2 each coded bit is one symbol, at S=8 coded bit 0 is
  sent as 0011 and 1 as 1100.
- CRC-24 with polynomial 0x00065B over the PDU. The register holds
  positions 0 to 23 as bits 0 to 23, is preset from ``CRC_INIT`` (position 0
  from its LSB), shifts towards position 23 and is sent from position 23 down
  to 0.
- Whitening with x^7 + x^4 + 1 over PDU and CRC, position 0 set to 1 and
  positions 1 to 6 to the channel index (MSB in position 1), output taken from
  position 6 and restarted at the first PDU bit of each packet.

802.15.4 at 2.4 GHz:

- O-QPSK with half-sine shaping, 2 Mchip/s, 32-chip sequences, 4 bits per
  symbol, low nibble first. Received as MSK, at 2 samples per chip and 64 per
  symbol.
- Symbol 0 is the chip sequence 11011001110000110101001000101110 (chip 0
  first). Symbols 1 to 7 rotate it right by four chips each, and symbols 8 to
  15 are symbols 0 to 7 with every odd chip inverted.
- SHR of eight zero symbols and the SFD 0xA7, a PHR with a 7-bit length, then
  the PSDU.
- FCS: ITU-T CRC-16 (x^16 + x^12 + x^5 + 1, preset 0, bits LSB first) over
  the PSDU less its last two bytes, sent low byte first.

A BLE packet of ``L`` payload bytes holds ``16 + 8L + 24`` PDU and CRC bits and
3 TERM2 bits in block 2, which lasts ``43 + 8L`` trellis steps. One step
takes 2 us at S=2 and 8 us at S=8. The longest packet (``L`` = 255) has 2,083
steps, 4.2 ms at S=2 and 16.7 ms at S=8.

Worked example, from the reference model. An S=2 packet on channel 37 with the
default access address (0x8E89BED6) and ``CRC_INIT``, and the PDU 0x02 0x01
0x5A (header 0x02, length 1, payload 0x5A). Bits are in air order, first on
the left:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - stage
     - bits
   * - block 1 input (address, indicator, TERM1)
     - 01101011011111011001000101110001 10 000
   * - block 1 coded, first 16
     - 0011010111010010
   * - block 1 as S=8 symbols, first 16
     - 0011001111001100
   * - PDU
     - 010000001000000001011010
   * - CRC (register 0x47EC91)
     - 010001111110110010010001
   * - whitening, channel 37
     - 101100010100101111101010100001011011110011100101
   * - whitened PDU and CRC
     - 111100011100101110110000110000100101000001110100
   * - block 2 coded, S=2 symbols with TERM2
     - 110110011000111101101000001000101010111001001100110101001100111011001000011111000011011010110111110000


Front end
---------

The front end runs at ``clk_fe``, four cycles per sample. All three
``clk_fe`` units rely on the bus rule: samples of one stream reach ``u_disc``
at least 8 words, so 32 ``clk_fe`` cycles, apart, which is longer than every
pipeline below. Per-stream state is therefore read and written without
bypasses. Cycle numbers below count ``clk_fe`` edges from the cycle of the
named input.

Sample capture (``u_smp``, ``clk_smp``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``smp_i``, ``smp_q``, ``smp_tag`` and ``smp_valid`` are registered at the
  pins with no logic in front.
- A registered word with tag 0 to 10 is offered to ``u_smp_fifo`` in the next
  cycle as ``{tag, i, q}``. There is no holding register, so a word that finds
  the FIFO refusing is dropped.
- A word with tag 11 (the spare stream) is taken and dropped in the same
  register stage. No counter sees it, and the discriminator keeps no history
  or offset for it, because nothing in the block reads the spare.
- ``ev_tag_drop`` pulses for each word with tag 12 to 15 and
  ``ev_smp_overflow`` for each dropped word with tag 0 to 10, both two
  ``clk_smp`` cycles after the word is on the pins. While the ``clk_fe`` side
  holds the FIFO in reset, every word with tag 0 to 10 counts as an overflow.

Discriminator (``u_disc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Read pacing. A word is read when one is waiting and at least three cycles
have passed since the last read. A full bus delivers 48 Mwords/s and the
reader accepts 48 Mwords/s, so ``clk_fe`` must run at exactly four times
``clk_smp`` or faster. The radio divides both from one clock, and the sample
FIFO then absorbs phase only. The FIFO does not accept reads during reset and
in the first cycle after it.

Pipeline. With the sample ``z = I + jQ`` and the stream's previous sample
``zp = Ip + jQp``, the unit forms ``dot = I*Ip + Q*Qp`` and ``cross = Q*Ip -
I*Qp``, and ``atan2(cross, dot)`` is the phase step:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - work
   * - 0
     - FIFO read
   * - 1
     - previous sample of the stream read and new one written
   * - 2 to 8
     - one three-stage multiplier forms ``I*Ip``, ``Q*Qp``, ``Q*Ip`` and
       ``I*Qp`` in four consecutive cycles, ``dot`` in cycle 6 and ``cross``
       in cycle 8 (21 bits each)
   * - 9 to 11
     - leading bit found, both scaled to 12 bits, quadrant fold
   * - 12 to 19
     - CORDIC iterations 0 to 7
   * - 20
     - angle rounded to ``pi/128`` and saturated (``raw``)
   * - 21 to 23
     - offset read and subtracted, ``disc_freq`` saturated, accumulator sum
       formed
   * - 24
     - ``disc_valid`` high for one cycle, accumulator limited and written

Arctangent:

- Scaling. With ``m = onescomp(dot) | onescomp(cross)`` and ``e`` the position
  of its leading one, both components become ``(v * 2^10) >>> e`` in 12 bits,
  so the larger has its leading bit at bit 10 for strong and weak samples
  alike. ``m = 0`` gives 0.
- Fold. For ``x < 0``, ``(x, y)`` becomes ``(y, -x)`` with a start angle of
  +1024 if ``y >= 0``, else ``(-y, x)`` with -1024. Angles are in units of
  ``pi/2048``.
- CORDIC in vectoring mode, for ``i`` = 0 to 7: if ``y >= 0`` then ``x += y
  >>> i``, ``y -= x >>> i``, ``z += A[i]``, else the opposite signs, with
  ``A`` = 512, 302, 160, 81, 41, 20, 10, 5. ``x`` and ``y`` are 14 bits and
  ``z`` 13 bits.
- ``raw = (z + 8) >>> 4``, with +128 saturated to +127.
- Over 200,000 random vectors with amplitudes 50 to 511, ``raw`` is within
  0.88 LSB of ``128 * dphi / pi`` (0.34 LSB rms), so never more than 1 LSB
  from its rounding.

``disc_freq`` is 8-bit signed, nominally ``round(128 * dphi / pi)``. A long
run of equal BLE symbols gives +-16 and 802.15.4 chips give +-32.

Offset removal. Each stream has a 16-bit accumulator ``acc``, reset to 0. For
each sample ``offset = (acc + 512) >>> 10``, ``difference = raw - offset`` and
``disc_freq = sat8(difference)``. The accumulator takes ``step = difference``,
or ``step = -offset`` for a weak sample (``m < 128``, with ``m`` from the
arctangent's scaling), and ``acc = min(32255, max(-32256, acc + step))``:

- The estimate is the mean of ``raw`` over a time constant of 1,024 samples
  of the stream (256 us). A +-40 kHz offset is 2.56 LSB per sample, and after
  the 320-sample BLE preamble about 73% of it (``exp(-320/1024)``) is still
  present. The trellis and acquisition therefore tolerate a residual of up to
  about 2.6 LSB against the symbol level of 16, which the +-40 kHz offsets of
  the workload case exercise. With the integer loop a constant 3 LSB input
  comes out as 2 LSB after 171 samples, 1 LSB after 683 and 0 from about
  1,706 samples on.
- The time constant is long so that the data barely move the estimate. At
  128 samples a long run of equal BLE symbols was cancelled, and the
  ``saturate`` run decoded complemented bytes. The preamble and S=8 coded
  bits have zero mean. A run of ``n`` equal symbols at S=2 moves the estimate
  by about ``n/16`` LSB, and the SHR (512 samples of symbol 0, mean about
  3 LSB) by about 1 LSB, well inside the correlator's quantizer step of 8.
- A weak sample counts as 0 in the estimate, so on a stream that carries only
  a low noise floor the estimate decays towards 0, as on a silent stream. The
  angles of such small vectors come mostly from the rounding of the sample
  lattice and read positive on average (a step of exactly 180 degrees always
  gives +127). Averaged as ``raw``, they would move the estimate by several
  LSB on a floor of 1 or 2 LSB per component, enough to lose the preamble of
  a clean packet at -35 kHz that follows. A floor of more than a few LSB
  passes the threshold more and more often, and the angles of those samples
  are no longer biased by the lattice. Two equal samples give ``m >= 128`` at
  any phase step from an amplitude of 13.5 LSB up. A weaker carrier is not
  tracked and keeps its whole offset, at most 2.56 LSB at +-40 kHz.
- ``acc`` settles at 1,024 times the mean of ``raw``. Its limits put the
  offset at -31 and +31 LSB and keep ``acc + 512`` inside 16 bits. A steady
  BLE symbol at the largest offset is 18.6 LSB, well inside. A mean beyond
  31 LSB, such as a tone more than about 480 kHz from the channel centre,
  holds ``acc`` at its limit, and ``disc_freq`` then carries the excess
  (``sat8(raw - 31)`` for a positive mean). The estimate recovers as soon as
  the mean moves back inside, without a reset.

The eleven 20-bit histories and eleven accumulators sit behind 22 clock gates,
each enabled for the stream being written.

BLE acquisition (``u_acq``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample is taken when ``disc_stream`` is 0 to 7 and the stream is enabled
in ``CTRL``. It is forwarded as a sample entry in the next cycle. Samples of
disabled streams are neither forwarded nor processed, and the stream's lock is
cleared while it is disabled.

Symbols and timing:

- ``S4`` is the sum of the stream's last four samples (10 bits). A free-running
  2-bit count per stream gives each sample its phase, and ``S4`` at phase
  ``p`` is the symbol that ends on a sample of phase ``p``.
- When the sign of ``x(n)`` differs from that of ``x(n-1)``, the phase of
  ``x(n-1)`` gets a vote. The votes are kept as a vector of two 8-bit
  components (phase 0 = +x, 1 = +y, 2 = -x, 3 = -y). On each crossing both
  decay by ``v >>> 3`` and the voted component moves by 8. The timing phase is
  the direction of the larger component (x on a tie).

Preamble detection, on each sample at the timing phase:

- decision ``d = (S4 >= 0)`` into a 4-bit history,
- term ``t = clip(+-S4, -96, 96) >>> 2``, negated when the decision four
  symbols back was 1, so ``t`` is positive on the preamble,
- quality ``Q = Q - (Q >>> 3) + t`` (9 bits, signed).

A detection is a symbol whose last four decisions are 0011 or 1100 and whose
``Q``, compared as a signed value, is at least ``PREAMBLE_THRESHOLD`` taken as
0 to 255. A negative ``Q`` therefore never detects. On a clean preamble ``Q``
settles between 111 and 118 after about 30 symbols, depending on the symbol
timing and the offset, and first reaches 0x40 after about 12, so the reset
value is about 55% of the clean level.

Lock and access-address search. A lock has a sample phase, a coded-bit
boundary every four symbols at that phase, a count of confirmations (0 to 2)
and a lock quality. Each coded bit can be confirmed once, by a detection on
its boundary or on the sample just before or after it, and a further
detection on those three samples is ignored. The timing phase of a
preamble whose symbol boundaries lie near the middle between two samples
moves between those two phases, and noise moves it at lower SNR, so the lock
follows it instead of starting again:

- A detection while unlocked starts a lock at its sample phase, counting
  symbols in fours from the next one, with the coded register cleared and the
  lock quality set to ``Q``.
- A confirmation adds to the count, up to two, and raises the lock quality
  to ``Q`` if higher.
- Two confirmations in a row on the same side of the boundary move the lock
  to that phase. A move to the earlier phase completes the coded bit on the
  detection's sample. A confirmation on the boundary keeps the phase.
- A lock with fewer than two confirmations is dropped on the sample after a
  boundary when that coded bit has no confirmation, which discards locks
  started by noise.
- A detection elsewhere replaces a lock that is not confirmed twice, or whose
  lock quality less the number of coded bits since its last confirmation is
  below its ``Q``. A stronger preamble on the same channel takes over, while
  the access address of the locked packet does not. A lock that its own
  packet no longer confirms loses one per coded bit, so a new preamble takes
  over from the lock left by a cut-off transmission or by a packet's own
  coding indicator and TERM1.
- A lock is dropped after 80 coded bits without a confirmation.
- Coded bit: ``s = -S4/4 - S4/4 + S4/4 + S4/4`` over the four symbols (each
  ``S4 >>> 2``), 1 when ``s < 0``, shifted into bit 0 of the 64-bit coded
  register.
- The expected pattern is ``ACCESS_ADDR`` encoded LSB first from state 000,
  G0 first. Coded bit ``j`` is compared with register bit ``63 - j``. For the
  reset address the register reads 0x35D27A5B90BF8A8F on a match.
- A match is a mismatch count of at most ``AA_THRESHOLD`` after a coded bit.
  It pulses ``ev_aa_match``, clears the lock and restarts the search at once,
  so a later or overlapping packet on the stream gets its own request.

The request (payload ``{4'b0, ACCESS_ADDR[31:28]}``) is sent 7 cycles after
the stream's last access-address sample is forwarded, or 8 when a sample takes
the output in that cycle, and at least 24 cycles before the stream's next
sample. On a signal sampled on the symbol boundaries, the last address sample
is disc sample ``4 * (80 + 256)`` counted from the start of the preamble.

We measure acquisition with ``scripts/acquisition_sweep.sh``, which replays
bus words through ``u_disc`` and ``u_acq`` alone and logs each request with the
stream's sample count. Each noise level gets 30 packets at amplitude 400 (S=2
and S=8, 0 to 4 payload bytes) on the eight BLE streams, each packet 150 to
450 us after the end of the one before it on its stream. The carrier offset
is drawn per stream within +-40 kHz, with streams 1 and 6 at +40 and -40 kHz.
SNR is the signal power over the complex noise power per sample. On the grid
the symbol boundaries fall on the sample instants. At any timing each packet
has its boundaries 0 to 0.95 of a sample after the sample instants, in steps
of 0.05. A request counts as at the right sample when it is less than one
sample from the instant at which the last address symbol ends, which on the
grid is exactly that sample, and as within one sample when it is less than two
samples from it. The figures below come from the script's default run (seed
0) on the commit that holds this section:

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - SNR
     - grid, right sample
     - grid, within one sample
     - any timing, right sample
     - any timing, within one sample
   * - 32 dB
     - 100%
     - 100%
     - 100%
     - 100%
   * - 17 dB
     - 100%
     - 100%
     - 100%
     - 100%
   * - 13.5 dB
     - 87%
     - 93%
     - 97%
     - 100%
   * - 11 dB
     - 70%
     - 83%
     - 70%
     - 90%

The same run sends 60 clean packets at every timing from 0 to 0.95 of a
sample, at 0 and at +-40 kHz, and 32 clean packets at amplitude 300 and
offsets within +-40 kHz, each 20 to 420 us after a cut-off transmission on
its stream (a preamble and 4 to 60 coded bits). Then, for each noise floor
of 1, 2 and 4 LSB per component, it sends 64 packets at amplitude 400, eight
on each BLE stream, each after 1 ms of the floor alone, with the floor going
on under them. The first packet of each stream comes at -35 kHz and the
others at offsets within +-40 kHz. The first two on each stream are on the
grid and the other six at any timing. Every
one of these packets is requested at the right sample, at most 0.55 of a
sample from the end of the address. The script fails when a clean packet,
one after a floor or one at 17 dB or above is not requested at the right
sample. With ``--packets 240`` and seeds 2000 and 3000 the grid shares at
13.5 dB are 85% and 86% at the right sample and 98% and 97% within one
sample, and at 11 dB 62% and 56%, and 84% and 82%. At 32 dB and at 17 dB all
960 packets of each level are requested at the right sample.

Acquisition sets the sensitivity of the block. Below about 13 dB single symbol
errors break the 0011/1100 test, so locks are dropped before their second
confirmation, and noise moves the timing phase. A lock moves only on two
confirmations in a row on one side, so a single noisy detection beside the
boundary does not pull a lock off the right phase near the end of the access
address. The loss of one quality step per unconfirmed coded bit is small
against the quality of a preamble (about 110 to 118). A confirmed lock keeps
most of its quality through its own access address, where detections made by
noise seldom reach it, while a lock that has gone 40 coded bits (160 us)
without a confirmation gives way to a clean preamble within its first two
detections.

802.15.4 correlator (``u_corr``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sample is taken when ``disc_stream`` is 8 to 10 and the stream is enabled
in ``CTRL``.

- Each sample is kept as ``q = sat4((disc_freq + 4) >>> 3)``, -8 to 7, so a
  clean chip reads +-4. Each stream holds its last 64 values behind one clock
  gate.
- Chip interval ``m`` (0 to 31) of a symbol ending on the newest sample covers
  window samples ``2m`` and ``2m + 1``, and its chip sum is ``q(2m) +
  q(2m+1)``. Its frequency sign is ``(-1)^(m+1) * c(m-1) * c(m)``. Interval 0
  depends on the previous symbol and is left out, so the correlation runs over
  intervals 1 to 31.
- The sixteen sign masks come from ``rtl/zb_pattern_pkg.sv``, generated by
  ``scripts/gen_zb_patterns.py`` from the chip table, which checks that both
  samples of every used interval are equal and +-32. Symbols 8 to 15 are the
  negated patterns of 0 to 7.
- The score of a symbol sums the chip sums with the mask's signs. A clean
  symbol sampled on the chip boundaries scores 248, and less when sampled
  between them. Two correlators score symbols ``2 * phase + j`` in the
  four cycles of a sample, and the negated score of each is that of symbol
  ``2 * phase + j + 8``. The best score wins, the lower symbol on a tie.
- A score is above threshold when it is at least ``2 * ZB_THRESHOLD``. The
  reset value 0x40 puts the threshold at 128, about half a clean symbol.

Receive states:

- Search: at every sample, a best symbol 0 above threshold starts state SHR
  and makes the sample the reference.
- In each receive state the samples 63, 64 and 65 after the reference are
  compared, and the best score (the earliest on a tie) gives the symbol and
  the next reference. Timing thus follows the transmitter by up to one sample
  per symbol.
- SHR: symbol 0 above threshold stays, 7 above threshold goes to SFD, anything
  else returns to search.
- SFD: symbol 0xA above threshold pulses ``ev_sfd`` and goes to PHR, anything
  else returns to search. The number of zeros before the 7 is not checked.
- PHR: the low nibble is marked first, the high nibble has bit 3 ignored,
  giving the 7-bit length ``L``. Then ``2L`` PSDU symbols follow, the last
  marked last. For ``L`` = 0 the second PHR symbol is marked last. The stream
  then searches again.
- Symbols after the SFD are not tested against the threshold.

A sample in cycle 0 gives ``corr_valid`` in cycle 12, and a stream's symbols
are 63 to 65 samples apart.

Select registers
~~~~~~~~~~~~~~~~

After the first placement single select registers lost up to 3.25 ns in
``clk_fe``, because the repair tool strung buffers on their fanout (the
correlator window select, the correlator phase and ``disc_stream`` into the
BLE contexts). Each unit now keeps one-hot register copies next to the logic
they steer:

- ``u_disc`` copies its input valid flag, the normalization shift and the
  sign of each CORDIC iteration, and reads the offset accumulators through an
  AND-OR select steered by two one-hot copies of the stream.
- ``u_acq`` registers the sample before any per-stream context is read and
  reads its contexts through AND-OR selects steered by one-hot copies of the
  stream.
- ``u_corr`` holds the window select in eight one-hot copies and loads the
  pair controls of the next phase one cycle ahead, in four copies.

The largest fanout of a flop falls from 285 to 33 in ``u_corr``, from 129 to
32 in ``u_acq`` and from 103 to 67 in ``u_disc``. The copies carry
``(* keep *)``, because synthesis would otherwise merge them. The outputs of
the three units are unchanged bit for bit and cycle for cycle.

Crossing to the trellis clock
-----------------------------

``u_fe2trl`` is a 16-entry Gray-pointer FIFO of 13-bit entries
``{kind[1:0], payload[10:0]}``:

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - kind
     - entry
     - payload
   * - 0
     - BLE sample
     - ``{stream[2:0], freq[7:0]}``
   * - 1
     - slot request
     - ``{stream[2:0], 4'b0, aa_tail[3:0]}``
   * - 2
     - 802.15.4 symbol
     - ``{zstream[1:0], first, last, 3'b0, symbol[3:0]}``

Kind 3 is never written and is discarded if read.

Write side (``clk_fe``):

- ``u_acq`` output is registered every cycle and ``u_corr`` output goes into
  a one-entry hold register, so the FIFO is written from flops only. An
  ``acq_valid`` at edge ``n`` is written at edge ``n + 1``.
- The ``u_acq`` entry has priority. The hold register writes in the first
  cycle without an ``u_acq`` entry. A correlator entry that finds the hold
  register occupied and not leaving is dropped.
- Each write is tried once. A write that finds the FIFO refusing is dropped.
  ``ev_fe_overflow`` pulses one cycle after each cycle with a drop. Because
  ``u_acq`` sends at most one entry every other cycle, one pulse counts one
  entry.

Read side (``clk_trl``):

- The head entry is popped into a head register that drives the consumer
  interfaces (``u_slot``, ``u_bmu`` or ``u_pkt``) directly. At most one
  consumer sees a valid entry, and the head waits for that consumer.
- The next entry is popped in the cycle the head is taken, so one entry
  passes per cycle.

Entries leave in the order they were written, across kinds. Slot requests
therefore reach ``u_slot`` one at a time, in the order of their
access-address matches, and in line with the samples of their stream.


Trellis
-------

Slot manager (``u_slot``):

- Allocates the lowest-numbered free slot on each request and binds it to the
  stream, the coded-bit phase and the start state.
- A stream holds at most ``ceil(SLOTS/8)`` slots at once (2 at 16 slots, 3
  at 17 to 20). A request beyond that, or with no slot free, is dropped and
  pulses ``ev_slot_drop``.
- A slot is released one cycle after its ``END`` or ``ABORT`` is accepted. A
  request decided in that cycle can take it.
- ``slot_busy`` shows the allocated slots.

Branch metrics (``u_bmu``):

- A BLE sample updates each slot bound to its stream, one slot per cycle.
- A slot accumulates the sample times eight Gaussian pulse trajectories, one
  for each hypothesis of previous symbol and two coded symbols.
- A finished step is scaled to eight 6-bit metrics and held for the trellis.
- A step spans 8 samples at S=2 and 32 at S=8, one fewer after an early
  timing adjust (see symbol timing below).

Add-compare-select (``u_acs``):

- The trellis state is the 3-bit code state plus one earlier input bit, which
  fixes the previous coded symbol and with it the pulse memory. State ``n`` is
  ``8 * earlier_bit + code_state``.
- Path metrics are 10 bits, 160 bits per slot: states 0 to 5 in ``u_pm0``,
  6 to 11 in ``u_pm1``, 12 to 15 in ``u_pm2``, row = slot.
- A step can be issued every second cycle. The metric word travels between the
  macros and the array in registered legs of one cycle each, and the sixteen
  add-compare-select units run in exactly one cycle from registers beside the
  array to the write register beside the array.
- The scheduler never issues a slot whose previous write has not landed.
- The sixteen decision bits of a step go to port A of the slot's survivor
  SRAM.

Step pipeline. Edge D registers the scheduler's decision. Decisions are taken
only before even edges, so the SRAMs sample reads on odd edges and writes on
even edges:

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - edge
     - registered
     - placed
   * - D
     - decision and read command
     - scheduler
   * - D+1
     - read sampled by the SRAMs, branch metrics from the step queue into
       ``metric_hold``
     - at the step queue
   * - D+2
     - ``read_metric`` from the SRAM data outputs
     - at the path-metric macro pins
   * - D+3
     - ``array_metric``, ``branch`` and ``branch_delta``
     - beside the array
   * - D+4
     - ``write_metric`` and ``write_decision``, the add-compare-select result
     - beside the array
   * - D+5
     - ``store_data`` (the seed word for a new slot) and the path-metric write
       command, ``store_decision`` and the port A write command
     - at the path-metric and survivor macro pins
   * - D+6
     - write sampled by the SRAMs, step event
     -

- Each leg takes one cycle between adjacent edges: macro pins to the array,
  array to write register, write register back to the pins. Only the seed
  multiplexer ahead of ``store_data`` sits on a leg, and no leg needs a
  multicycle exception.
- Two stages between the write register and the SRAMs keep the write command
  on an odd edge. A single stage would put it on an even edge, where read
  commands are registered.
- The step queue pops its head at D+1. The branch metrics wait in
  ``metric_hold`` so that the array register takes them together with the
  path-metric word, and the next step, decided at D+2 at the earliest, cannot
  overwrite them in this step's add-compare-select cycle.
- A slot decided at D may be read again from a decision at D+6, after its
  write has landed. The decisions at D+2 and D+4 pass it over for steps and
  for seeding. In those cycles the slot is in op stages 1 and 3, which the
  scheduler keeps as one register with a bit per slot. One slot therefore
  steps at most once per six cycles, against the one step per 288 cycles that
  it needs at S=2. The step queue is served in order, so a head whose slot was
  decided in either of the last two decisions leaves its decision cycle idle.
  Two steps of one slot back to back (the block-2 replay) then cost two idle
  decisions, four cycles. In the worst order the trellis still takes one step
  every six cycles, against one per 18 cycles needed at ``SLOTS`` = 16 and one
  per 14.4 at ``SLOTS`` = 20.
- Seeding is decided like a step but issues no read. The seed word enters
  ``store_data`` at D+5 and is written at D+6, so the slot's first step reads
  it at D+7 at the earliest.
- ``step_valid`` is high in the cycle after D+3, and ``u_slot`` registers it
  one-hot, so the step count advances at D+5, one edge before the write. The
  port A write plan (``plan_valid``, ``plan_slot``, ``plan_row``) is valid in
  the same cycle, three edges ahead of the write at D+6, and an engine holds
  back any port B read that would sample that row at D+6.
- The step event is registered at D+6, when the step's decisions are in the
  survivor SRAM, and the trigger takes the advanced step count on the next
  edge. ``event_best8`` comes from ``write_metric``, which holds the step's
  word until D+6.

Metrics compare modulo 1024, which is exact as long as two compared
candidates differ by less than 512. The budget section derives the bound.

Packet timing:

- The trellis starts at the state given by the request's ``aa_tail``.
- Block 1 (coding indicator and TERM1) is decoded at S=8. TERM1 returns the
  code state to 000, but the earlier input bit is the indicator's last bit, so
  the terminal traceback starts from the better of states 0 and 8. It decodes
  the indicator as soon as block 1 ends. A reserved indicator aborts the
  packet.
- Samples of block 2 that arrive before the indicator is known are held per
  slot and replayed, so no sample is lost at the rate switch.
- The packet tracker returns the dewhitened length field as soon as it has
  the first 16 bits. Block 2 then holds ``43 + 8L`` steps.
- TERM2 ends the packet in the same way: the last CRC bit is the earlier
  input bit, so the final traceback also starts from the better of states 0
  and 8.
- An empty PDU (``L`` = 0) ends after 43 block-2 steps, before the first
  regular traceback at step 48 has delivered the length. The trellis
  therefore records, for each slot at block-2 step 43, which of states 0 and
  8 is better, keeps the 64-row survivor window intact until the length is
  known, and for a length of 0 runs the final traceback from step 43 and that
  state, discarding later steps.

Trellis details:

- State ``s`` holds b[n-4] in bit 3 and b[n-1], b[n-2], b[n-3] in bits 2 to
  0. Input ``b`` moves ``s`` to ``{s[0], b, s[2], s[1]}``. Decision bit ``t``
  is the earlier bit of the surviving predecessor of state ``t``, and a tie
  goes to the predecessor with earlier bit 1.
- The hypothesis of a transition is ``{q, c0, c1}`` with ``q = s[2] ^ s[0] ^
  s[3]``, ``c0 = b ^ s[2] ^ s[1] ^ s[0]`` and ``c1 = b ^ s[1] ^ s[0]``. A step
  is in S=8 mode (previous symbol ``not q``), S=2 mode (previous symbol
  ``q``) or, for the first S=2 step after S=8, S=2 with previous symbol ``not
  q``.
- Trajectories come from ``rtl/pulse_table.sv``, generated by
  ``scripts/gen_pulse_table.py``: the mean GFSK frequency over each sample
  interval times 8, so a steady symbol gives 8.
- The sample after a slot request is skipped. Block-1 step ``k`` takes samples
  ``1 + 32k`` to ``32 + 32k`` after the request, and block 2 starts at sample
  161.
- Samples are clamped to -31 to 31 and ``score[h] = sum(x * t[h]) - E[h]``,
  with products divided by 4 at S=8. Bits 12 to 6 of each score give
  ``metric[h] = min(63, max(score) - score[h])``, so the best hypothesis has
  metric 0.
- After block 1 (5 steps) a slot holds later samples in a 4-entry replay
  buffer until the coding indicator is known, about 150 cycles after block 1
  ends. A step queue of 4 finished steps feeds the scheduler.
- A new slot is seeded without a read: 0 for the start state ``{aa_tail[0],
  aa_tail[3:1]}`` and 256 for the others. Compared candidates then differ by
  at most 508 in the first four steps and 315 afterwards, and an assertion
  checks both bounds on every unit in every step, in the cycle from D+3 to
  D+4.
- Window ``k`` runs from block-2 step ``16k + 47`` when ``k`` = 0 or the
  length is known and ``16k + 48`` is at most ``N = 40 + 8L``. The final
  traceback runs from step ``N + 2`` after the last window. The block-2 step
  count stops at ``N + 3``.
- A slot whose length has not arrived when its 51st block-2 step is written
  aborts with reason 3, so the rows of an empty PDU are never overwritten. For
  an empty PDU the final traceback starts at step 42 from the recorded state
  and sends bits 16 to 39 in two passes.
- A request is decided the cycle after it is taken, and the grant reaches
  the other trellis units from a register one cycle later. No request is
  granted while ``fe_in_reset`` is high, and each busy slot then aborts with
  reason 2 and is freed after its ``ABORT`` is accepted.
- ``bsm_ready`` comes from a flop and is high only when the sample register of
  ``u_bmu`` will be empty in the next cycle. It stays low in the two cycles
  after a request moves into ``u_slot``, so the sample behind a request finds
  its slot allocated.

Registered handshakes. Every event into the per-slot state of ``u_slot``
arrives from a register: grants and releases as one-hot vectors, the coding
indicator from a register after the traceback arbiter and the length from a
register on entry. The end and deadline checks run per slot from the slot's
own step count and length, so the step event needs no shared multiplexer. In
``u_bmu`` the trajectory table output is registered ahead of the products,
and the slot's bank word is selected one stage before the accumulate, with
the adder's sum forwarded when the same slot is written on that edge, so the
sum passes one multiplexer. The step event reaches ``u_slot`` one cycle early
from ``u_acs`` and is registered there one-hot, so step counts change on the
same edge as before. The traceback triggers compare a registered slot context
one cycle after the step event, and an engine's message register takes a
message only when it is empty, which costs one idle cycle per message. In
``u_pkt`` one-hot registers of the open job drive the context write enables
and the context read. None of these cycles is seen at a port, and the
throughput is unchanged. Before this, single registers (``u_bmu.awake``,
``p2_select``, ``p2_first``, ``u_pkt.job_ctx``) steered up to 966 endpoints
and lost up to 3.3 ns after placement.

The trellis units with their SRAMs synthesize to about 22,200 cells at
``SLOTS`` = 16. With ideal wires and ``repair_design`` the worst slack at
6.944 ns is 1.33 ns, in the traceback trigger, where ``event_slot`` selects
the slot's step count and length before the compares. The path-metric SRAM
read has 1.38 ns, the scheduler decision 2.57 ns and the slot manager's end
check 3.10 ns (0.55 ns before the checks went per slot).
A unit testbench with an ideal discriminator passes at ``SLOTS`` of 12, 16 and
20 for S=2 and S=8, lengths 0 to 29, 37 and 255, both last CRC bits,
back-to-back packets on one stream and reserved indicators.

Symbol timing over a long packet. The preamble sets the symbol timing, and
each slot then tracks it through the packet. A 255-byte S=8 packet lasts
about 17 ms, and a symbol clock error of 50 ppm moves the timing by 0.85 us
(3.4 samples) by its end. A slot must decode a 255-byte S=8 packet with a
good CRC at a symbol clock error of +50 ppm and of -50 ppm, where +50 ppm means
that the transmitter's symbols are 50 ppm short. The same rule serves S=2 and
S=8.

Sign changes of the discriminator output fall on symbol boundaries, which
lie between step positions ``4k - 1`` and ``4k`` when the step grid is right.
Each slot therefore watches where the signs of its samples change and moves
its grid by one sample when it has seen enough changes on one side:

- A slot keeps the sign of its last accumulated sample and a 6-bit signed
  timing count. Both are 0 at allocation, and the count saturates at -32
  and +31.
- Every accumulated sample of block 1 or block 2, live or replayed, whose
  sign differs from the kept one votes by its step position ``p``:
  ``p mod 4`` = 1 adds 1 to the count (the signal is late), ``p mod 4`` = 3
  subtracts 1 (early), and 0 and 2 leave it. The sample's sign is then kept.
  A sample is negative when it is below 0.
- When the last sample of a block-2 step has been accumulated live, the count
  including its vote is compared with the threshold of 16. At +16 or more the
  slot drops its next sample, and at -16 or less its next step ends one
  position early. Either adjust sets the count to 0. Below the threshold the
  count carries on.
- A dropped sample is taken from the sample stage but neither accumulated nor
  voted, so the grid moves one sample later. An early step gets no sample at
  its last position (31 at S=8, 7 at S=2) and finishes on position 30 or 6,
  so the grid moves one sample earlier. Every hypothesis has the same
  trajectory magnitude at the last position, so the missing product favours
  none. The number of steps does not change.
- Block-1 steps make no adjust. The count and the kept sign carry across the
  rate switch, and held samples vote in order when they are replayed.
- A step whose last sample came from the replay buffer makes no adjust either,
  and the count carries on. An adjust therefore happens only with the replay
  buffer empty, so the dropped sample is always the next one in time.

The detector and the adjust sit in ``u_bmu`` one stage after the sample is
accumulated: the slot's count and kept sign are selected by the registered
slot number, the count is updated and compared, and the slot's skip flag or
short-step flag is set in the same cycle. After a live sample the slot's next
sample is accumulated two cycles later at the earliest, so the flags are
always in time. Each slot adds eight flops (sign, count and short-step flag).

Votes come only from sign changes a whole sample off the boundary, so the
grid is left alone while it is within about half a sample, and noise votes on
both sides cancel in the count. In the model (255-byte S=8 packets, four per
point at 0, +-50 and +-200 ppm) a threshold of 8 let noise move the grid and
lose packets at 9 dB SNR, while 16 held every packet down to 7.4 dB (noise
sigma 120 at amplitude 400). A vote on the magnitudes of the two samples at a
boundary change was tried first and dropped. A bias of a few hundredths of a
sample made it move the grid back and forth more than 100 times per packet,
because one-sample steps cannot settle on a fraction.


Traceback
---------

- Each slot owns 64 rows of its survivor SRAM, row =
  ``(slot mod 4) * 64 + (step mod 64)``.
- After each 16 new steps the engine traces back 48 steps from the newest and
  emits the oldest 16 bits through the engine's 16-bit buffer. An engine
  works on one slot at a time, so one buffer per engine is enough.
- The 16 rows not yet read keep the writer clear of the rows being read. No
  engine ever reads the row that port A writes in the same cycle, because the
  macro has no collision logic.
- At TERM2, ``32 + (N mod 16)`` steps of a block 2 of ``N`` steps are still
  unemitted. With whole bytes that is 43 steps (40 PDU and CRC bits) for an
  even payload length and 35 steps (32 bits) for an odd one. The final
  traceback runs in up to three passes from the terminal state, each emitting the oldest
  16 remaining bits through the same buffer (at most 48 + 32 + 16 reads).
- TERM2 bits are not emitted.

The traceback hands ``u_pkt`` one message per cycle at most:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - kind
     - meaning
   * - ``START``
     - the indicator is decoded, ``tb_data = {12'b0, s8, stream[2:0]}``, sent
       once per packet before any data
   * - ``DATA``
     - ``tb_count`` (1 to 16) whitened block-2 bits in
       ``tb_data[tb_count-1:0]``, oldest at bit 0
   * - ``END``
     - all PDU and CRC bits have been sent and the slot is free
   * - ``ABORT``
     - the packet stopped early, ``tb_data[1:0]`` = 1 reserved indicator
       (sent instead of ``START``), 2 ``clk_fe`` side reset, 3 length never
       arrived


Packet tracker
--------------

``u_pkt`` keeps ``SLOTS + 3`` contexts in flops: phase (idle, head, body,
check), header written, truncated, rate, stream, whitening register, CRC or
FCS register, bit count, length and the data word being packed. Each context
also has a pending status flag and its three status bits.

One engine serves all contexts, one input at a time. It loads the context
into a working copy, processes one bit per cycle, offers at most one word per
cycle and writes the copy back. A ``DATA`` entry of ``n`` bits takes ``n + 5``
cycles plus one per completed word, and ``tb_ready`` is low meanwhile. An
802.15.4 symbol takes 9 cycles plus its words. At S=2 with 16 slots the
engine is busy less than 15% of the time. The aborts after a ``clk_fe`` reset
go first, then traceback messages and symbols take turns.

BLE packets:

- ``START`` opens the context, seeds the whitening register from
  ``CHANNEL[stream]`` and the CRC register from ``CRC_INIT``. A ``START`` on
  an open context first closes the old packet as aborted.
- ``DATA`` bits are taken from bit 0 upwards. A count above 16 is taken as
  16, and ``DATA`` or ``END`` for an idle context is ignored.
- After PDU bit 15 the length is known. ``len_valid`` pulses once with the
  length, whatever happens to the words, and the header word is offered.
- PDU bit ``k`` goes to bit ``k mod 32`` of a data word. A word is offered
  when its bit 31 is filled or the last PDU bit arrives.
- The 24 CRC bits run through the same register, and the packet is good when
  the register is zero after exactly 24 CRC bits. Further bits make the check
  fail.
- ``END`` closes the packet with that result. ``ABORT`` closes it as aborted.
  If the header was written, the status word follows the data words already
  complete, and the partial word is not sent.

Dewhitening uses the register of the air formats section, seeded with
position 0 = 1 and positions 1 to 6 = channel index bits 5 down to 0. For
channel 37 the first 16 whitening bits are 1011000101001011.

802.15.4 packets:

- A symbol marked first opens the context and closes a packet still open on
  that stream as aborted. Symbol bits are taken bit 0 first.
- The first 8 bits are the PHR, length ``L`` = PHR[6:0]. PHR[7] is ignored.
  The PHR is neither delivered nor part of the FCS.
- The first ``L - 2`` PSDU bytes (none for ``L`` below 3) are packed into data
  words, and all PSDU bits run through the FCS register. The packet is good
  when the register is zero after exactly 16 FCS bits, so ``L`` of 0 or 1
  always gives ``crc_ok`` = 0.
- The symbol marked last closes the packet after its four bits.
- A rising ``fe_in_reset`` closes each open 802.15.4 context as aborted.

Words. Header and data words come from the engine and are offered in exactly
one cycle. A status word is never sent by the engine. Closing a packet whose
header was written sets the context's pending flag, and a drain register that
scans the contexts in rotating order offers the pending status words in
cycles when the engine offers nothing, until they are written. Pending status
words are therefore served round robin, and a context has at most one word in
flight, which keeps its words in order. The rules for a full packet FIFO and
the word formats are given in the interface document.

Events, each a registered one-cycle pulse:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - one pulse per
   * - ``ev_ble_ok``, ``ev_ble_crc_err``
     - BLE packet reaching ``END``, whether delivered, truncated or dropped
   * - ``ev_zb_ok``, ``ev_zb_fcs_err``
     - 802.15.4 packet reaching its last symbol
   * - ``ev_abort``
     - ``ABORT`` message (also for a context with no packet, as after a
       reserved coding indicator), ``START`` on an open slot, first symbol on
       an open stream, open stream at a ``clk_fe`` reset
   * - ``ev_truncated``
     - packet whose header or a data word found the FIFO full
   * - ``ev_fe_overflow``
     - ``clk_fe`` cycle with a dropped entry at ``u_fe2trl``

Packet FIFO (``u_trl2h``). A 16-word Gray-pointer FIFO of ``{last, ctx[4:0],
data[31:0]}``. The ``hclk`` side pops the head into the port register whenever
that register is empty or being taken, so one word can move per ``hclk``
cycle and the port is driven from flops. A word written at a ``clk_trl`` edge
reaches the pins at the third ``hclk`` edge after it. A flag per context is
set when a word with ``last`` low is loaded into the port register and cleared
when a status word is loaded. Only ``hresetn`` clears the port register, so a
loaded word always reaches the link layer and the flag means that the header
was read and the status word was not.


Registers
---------

``u_regs`` is the AHB-Lite slave. Configuration registers live in ``hclk``
and each has a shadow copy in the domain that uses it:

- ``clk_fe``: ``CTRL``, ``ACCESS_ADDR``, ``AA_THRESHOLD``,
  ``PREAMBLE_THRESHOLD``, ``ZB_THRESHOLD``.
- ``clk_trl``: ``CRC_INIT``, ``CHANNEL[0]`` to ``CHANNEL[7]``.

It is built from one ``cfg_shadow`` per configured domain (65 bits to
``clk_fe``, 72 bits to ``clk_trl``), one ``counter_snapshot`` per counting
domain (32 bits in ``clk_smp``, 48 in ``clk_fe``, ``112 + SLOTS`` in
``clk_trl``) and twelve ``event_counter`` instances.

Configuration load:

- A write marks the domain's load pending. At the next ``hclk`` edge, if no
  load is in flight, the hold register takes the bus registers and the request
  toggle flips.
- The toggle passes a ``sync_bit`` in the domain. The shadow takes the hold
  register at the third domain edge after the toggle at the latest, and the
  domain returns the toggle as the acknowledge, which passes a ``sync_bit``
  back to ``hclk``.
- A write during a load marks exactly one more load, which starts in the cycle
  after the acknowledge and carries the last written values.
- Each time ``hclk`` sees a domain leave reset, through a ``sync_bit`` on the
  domain's synchronized reset, a full load of that domain is marked, whatever
  the parity of the toggles. The first rise after ``hresetn`` does the same,
  so the reset values reach the domains after a host reset too. Unequal
  parity left by a reset makes the domain take the unchanged hold register
  once more, which is harmless.
- Shadows reset to the register reset values.

Counters and snapshots:

- Counters are 16 bits, saturating, cleared by the reset of their domain
  and by a clearing snapshot (release 1.1).
- A snapshot flips a request toggle to each domain out of reset. The domain
  copies its counters into a hold register at its third edge at the latest
  and acknowledges.
- A clearing snapshot is an accepted ``SNAPSHOT`` write with bits 0 and 1
  set. Bit 1 is stored in one ``hclk`` flop, ``snapshot_clear``, by every
  accepted write, so a plain snapshot stores 0. The flop is read by each
  domain only at its copy edge, when the synchronized toggle differs from the
  acknowledged one, and it changes only with an accepted write, which cannot
  come before every domain has acknowledged. It therefore crosses like the
  hold registers in the other direction, as a qualified signal.
- At the copy edge of a clearing snapshot each counter of the domain loads
  the event of that edge (0 or 1) in place of its count, so the event is the
  first of the next interval, as it is for a plain snapshot.
- ``hresetn`` clears ``snapshot_clear`` at once, asynchronously to the
  domains. A domain whose copy edge meets that reset can see the flop change
  at the edge, and its counters can then restart in part. The interface
  document tells firmware to discard the first reading after ``hresetn``.
- The hold registers have no reset, because a domain reset would otherwise
  change them while the host reads them. A readable flag in ``hclk``, set by
  an accepted snapshot and cleared by a host or domain reset, and the
  acknowledge decide whether the read multiplexer shows the hold register or
  0.
- ``CNT_OVERFLOW`` is the sum of the ``clk_smp`` and ``clk_fe`` counts, formed
  at the read and saturating at 0xFFFF.

The latencies and read rules seen from the bus are given in the interface
document.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 34 18 26

   * - instances
     - macro
     - size (um)
     - use
   * - ``u_pm0``, ``u_pm1``, ``u_pm2``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.48 x 64.36
     - path metrics, row = slot
   * - ``u_dec0`` to ``u_dec3``
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - 419.95 x 136.97
     - decisions, port A writes, port B reads

- Each macro sits behind its wrapper (``pm_sram``, ``dec_sram``). The BIST
  inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1.
- Clock to data out at the slow corner is 5.22 ns (64x64) and 5.14 ns
  (256x16), 75% of the ``clk_trl`` period. Each read data bit goes straight
  into a register placed at the macro pin, with no logic in between.
- All signal pins are on the macro's bottom edge, and the floorplan turns that
  edge towards the logic.
- No SRAM is cleared by a reset. A slot's path metrics are written at its
  start and its survivor rows are written before they are read.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - clock
     - period
     - source
     - clocks
   * - ``clk_smp``
     - 20.833 ns (48 MHz)
     - radio divider, south
     - sample bus, write side of the sample FIFO
   * - ``clk_fe``
     - 5.208 ns (192 MHz)
     - radio divider, south
     - discriminator, BLE acquisition, 802.15.4 correlator
   * - ``clk_trl``
     - 6.944 ns (144 MHz)
     - radio divider, south
     - slot manager, branch metrics, trellis, traceback, packet tracker,
       all SRAMs
   * - ``hclk``
     - 15.625 ns (64 MHz)
     - system fabric, east
     - AHB-Lite registers, read side of the packet FIFO
   * - ``scan_clk``
     - 40 ns (25 MHz)
     - test controller, north
     - shift of all chains, capture of the ``clk_smp`` and ``hclk``
       domains

All clocks are asynchronous to each other. Setup uncertainty is 3% of the
period (rounded up, 0.157 ns for ``clk_fe``, 0.209 ns for ``clk_trl``) and hold
uncertainty is 50 ps.

Clock structure. Each root sits behind a wrapper, which the flow places at the
centre of the bounding box of the registers that it clocks. The physical tree
below it is described under Clock insertion delay.

- ``u_ctl_fe`` and ``u_ctl_trl`` are clock controllers (module
  ``clock_controller``). With ``test_mode`` low they pass the radio clock
  through an open gate and the mux, whatever ``scan_en`` does. With
  ``test_mode`` and ``scan_en`` high they pass ``scan_clk``. When ``scan_en``
  falls in test mode, the controller synchronizes the fall to its radio clock
  (two flops), loads the pulse count from ``test_fe_pulses`` or
  ``test_trl_pulses`` (0, 1 or 2, and 3 acts as 2), opens its gate for exactly
  that many radio-clock cycles and keeps it closed until ``scan_en`` rises
  again. The mux select is ``test_mode & scan_en``, taken straight from the
  ports, so case analysis on the ports selects the path in each mode. The
  gate enable is ``!test_mode | (count != 0)``.
- The controller's five flops (a two-flop ``sync_bit`` for ``scan_en``, the
  previous synchronized value and a 2-bit count) run on the raw radio clock,
  have no reset and are not scanned. At power-up the count runs down to 0
  within three radio-clock cycles, and in ``func`` the gate is open whatever
  it holds.
- The controller gate's test enable is tied low. Tied to ``scan_en`` it would
  stand open at the fall of ``scan_en`` and could pass a radio-clock high
  phase into the mux as it switches. A pulse is always a whole high phase of
  the radio clock, because the gate latch holds its enable while the clock is
  high.
- ``u_mux_smp`` and ``u_mux_h`` are static muxes that select ``scan_clk``
  when ``test_mode`` is high.
- Clock gates (``clock_gate``, an ``sg13g2_slgcp_1`` with its test enable on
  ``scan_en``) switch the per-slot branch-metric banks, the trellis
  registers, the traceback engines and the per-stream history registers.
  The flow copies each gate once for every cluster of eight registers that
  it clocks. Every copy takes the enable and test enable of the original, so
  the copies act as one gate.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - mode
     - case analysis
     - clocks timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_smp``, ``clk_fe``, ``clk_trl``, ``hclk`` at their periods
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - ``scan_clk`` at all scan flops. ``clk_fe`` and ``clk_trl`` are
       defined at their ports and reach only the controllers' flops
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - ``clk_fe`` and ``clk_trl`` through their controllers at the functional
       period, ``scan_clk`` at the ``clk_smp`` and ``hclk`` domains

Crossings. Each crossing goes through ``sync_bit``, ``reset_sync`` or
``async_fifo``:

- ``u_smp_fifo`` (``clk_smp`` to ``clk_fe``), ``u_fe2trl`` (``clk_fe`` to
  ``clk_trl``) and ``u_trl2h`` (``clk_trl`` to ``hclk``), Gray pointers
  through two-flop synchronizers.
- Configuration loads from ``hclk`` to ``clk_fe`` and ``clk_trl``, and
  snapshots from ``hclk`` to ``clk_smp``, ``clk_fe`` and ``clk_trl``, as
  toggles with the data held stable while they cross.
- The synchronized reset of each domain into ``hclk`` for ``u_regs``, the
  synchronized reset of each FIFO side into the other side, and the write
  side's view of the read side back to the read clock through three flops.
  In ``func`` the reset pins reach only the reset synchronizers of their own
  domain.
- ``scan_en`` into the controllers' synchronizers. The pulse counts are held
  data captured by radio-clock flops after that synchronizer, so they take a
  crossing bound rather than the 16 ns port budget against ``scan_clk``, which
  they would miss by 11 ns.

Two crossings carry data that a handshake qualifies. The hold register of a
shadow changes with its request toggle and is loaded at least two domain edges
later, so its bound is one domain period. A snapshot hold register changes at
least two ``hclk`` edges before its acknowledge is seen, so its bound is one
``hclk`` period. Before placement both are under 0.5 ns.

The timer bounds all paths between clocks with ``set_max_delay
-ignore_clock_latency`` and ``set_false_path -hold``, never with clock groups,
in ``func`` and in ``capture``. Each exception has its reason in a comment
above it:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - mode
     - exception
     - reason
   * - all
     - case analysis on ``test_mode`` and ``scan_en``
     - the mode table
   * - ``func``
     - max delay of the faster period, hold false, between each pair of
       ``clk_smp``, ``clk_fe``, ``clk_trl`` and ``hclk``
     - Gray FIFOs and toggle handshakes
   * - ``func``
     - max delay 5.208 ns, hold false, from the four reset pins
     - asynchronous pins into reset synchronizers only
   * - ``func``
     - max delay 40 ns from ``scan_clk`` to the four clocks
     - ``scan_in`` and the pulse counts are static, bounded by the tester's
       period
   * - ``capture``
     - max delay 40 ns to ``scan_out``
     - the tester strobes once a ``scan_clk`` period; in ``func`` the
       ``test_mode`` gate holds ``scan_out`` low, so no bound is needed
   * - ``shift``
     - max delay 40 ns, hold false, from ``scan_clk`` to ``clk_fe`` and
       ``clk_trl``
     - pulse counts into the controllers' own flops, static during the
       pattern
   * - ``capture``
     - the ``func`` pairs, with the pulse clocks, the raw radio clocks and
       ``scan_clk``
     - every path between clocks keeps a bound

In ``capture`` the bounds include ``scan_clk`` to ``clk_fe`` and ``clk_trl``
and the fast-domain chain ends at ``scan_out``. Only one fast domain pulses
per capture pattern, which is the written reason for the ``capture`` entries
of the crossing check.

The pulse counts enter on ports timed against ``scan_clk`` and are captured
by the controllers' flops on the raw radio clocks. Like every other path from
``scan_clk`` to a radio clock, they have no hold check in any mode, because
the counts stay static while the radio clocks sample them. Before that
exception, run 10 read -0.63 ns of hold on them in ``capture``.

The flow's own SDC, used only for placement and repair, leaves ``scan_en``
and ``test_mode`` free and separates ``scan_clk`` from the functional clocks
with logically exclusive groups that describe the muxes. The sign-off SDCs do
not use it.


Resets
------

Each domain has a separate active-low reset pin and a ``reset_sync``
(asynchronous assert, release on the second rising edge of the domain clock).
With ``test_mode`` high the wrapper passes the pin straight through, so the
tester controls all resets and the synchronizer flops can be scanned.

Each ``reset_sync`` is placed with its domain's controller or mux at the
centre of the domain's registers, so the reset tree that it drives spreads
from the middle of the domain. The reset pins of ``clk_smp``, ``clk_fe`` and
``clk_trl`` sit on the south edge beside their clock pins, and ``hresetn``
stays with the AHB-Lite pins on the east edge. The clock-root trials on run
9's placement left the synchronizers where run 9 had put them and measured
+1.04 ns of recovery slack in ``func`` at the slow corner, so the new
placement has not been timed yet.

Each reset pin must stay asserted for at least 100 ns, with the domain's
clock running. Assertion itself is asynchronous and clears the domain's flops
at once. The length is set by the logic in other domains that watches the
reset through synchronizers:

- ``u_regs`` sees the synchronized reset of each domain through a two-flop
  synchronizer on ``hclk``, which needs the domain reset to last two ``hclk``
  periods (31.25 ns).
- ``hresetn`` must last until each domain has seen the request toggles of
  ``u_regs`` go low (three ``clk_smp`` edges, 62.5 ns), so that no stale
  acknowledge shows as a pending snapshot.
- The side of a FIFO in the domain that stays up must see the reset (three
  edges of its clock, the first sample possibly metastable) and load the
  pointer of the side in reset (one more edge) before the reset ends. After a
  reset of the write domain the write side must also see the loaded read
  pointer before it starts (one edge of its own clock). This is 83.3 ns for
  ``fe_rst_n`` at the ``clk_smp`` side of ``u_smp_fifo``, 69.4 ns for
  ``trl_rst_n`` at the ``hclk`` side of ``u_trl2h`` and less for the other
  sides.
- Logic on the far side of a FIFO acts on that side's in-reset level
  (``fe_in_reset`` at ``u_slot`` and ``u_pkt``, ``h_in_reset`` at ``u_pkt``,
  the ``clk_trl`` reset at the host side of ``u_trl2h``).

The longest of these needs is the 83.3 ns of ``fe_rst_n``. 100 ns spans at
least four rising edges of the slowest watching clock, ``clk_smp``
(20.833 ns), and more of the others (six of ``hclk``, fourteen of ``clk_trl``,
nineteen of ``clk_fe``). A watching two-flop synchronizer therefore samples
the asserted level on at least two edges even when its first sample goes
metastable, and its output is asserted before the pin is released. Every
``reset_sync`` and every ``sync_bit`` with a reset then leaves reset from
zero and releases through its two flops on the edges that follow. The margin
above 83.3 ns covers recovery and removal on the reset tree. The domain clock
must run because its ``reset_sync`` and the watching FIFO sides act only on
clock edges.

Each side of ``u_smp_fifo``, ``u_fe2trl`` and ``u_trl2h`` runs only while its
own domain is out of reset and it sees the other domain out of reset through
a two-flop ``sync_bit`` on its own clock. A side that does not run offers no
word and takes none. The side in the domain that stays up therefore stops on
its own clock edge, two to three edges after the other pin falls, and then
loads the pointer of the side in reset, which empties the FIFO:

- The read pointer clears with the read domain's reset, and the write side
  takes it over.
- The write pointer keeps its value through the write domain's reset, and
  the read side takes it over.
- After its own reset the read side starts only when the write side has seen
  it out of reset, through a three-flop ``sync_bit`` back to the read clock,
  because the write side loads the read pointer until then. The extra flop
  lets a pointer loaded in the cycle that the write side's view rises settle
  at the read side first. The write side starts on the second edge after its
  pin rises if the read domain is up.

While a side runs, the other side's pointer as it sees it changes by one Gray
step at a time, and its handshakes change only on its own clock edges. In
test mode the wrappers pass the pins and either pin of a FIFO clears both of
its pointers at once, because the tester may pulse a reset with the other
clock stopped. Each side's in-reset flag then follows that side's own reset
alone. The write registers of ``u_fe2trl`` take the flag as their reset, and
the synchronizer flops behind the flag in ``func`` sit on the scan chains.

While a domain is in reset, the output handshakes it drives are inactive and
the ports and FIFO sides in front of it refuse transfers.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - inside the domain
     - seen from the other domains
   * - ``smp_rst_n``
     - ``u_smp`` clears, bus words are ignored. The write pointer of
       ``u_smp_fifo`` keeps its value.
     - The ``clk_fe`` side of ``u_smp_fifo`` stops and takes over the write
       pointer. ``u_disc`` gets no samples until the FIFO refills. Packets on the air
       lose samples and end with ``crc_ok`` = 0 or are not found. ``STATUS[2]``
       is high and snapshots skip ``clk_smp``.
   * - ``fe_rst_n``
     - ``u_disc``, ``u_acq`` and ``u_corr`` clear, acquisition restarts and
       offsets are learnt again. The read pointer of ``u_smp_fifo`` clears
       and the write pointer of ``u_fe2trl`` keeps its value. The ``clk_fe``
       shadows return to their reset values.
     - The ``clk_smp`` side of ``u_smp_fifo`` stops and takes over the read
       pointer. Words it accepted before are lost, and from then on ``u_smp``
       finds the FIFO refusing and drops bus words, counted as overflow. The
       ``clk_trl`` side of ``u_fe2trl`` stops and takes over the write
       pointer, and ``fe_in_reset`` rises at ``clk_trl``: ``u_slot`` aborts all
       BLE slots and ``u_pkt`` aborts all open 802.15.4 contexts (a status
       word with ``aborted`` = 1 for each packet whose header was written).
       ``STATUS[3]`` is high. After the reset ends ``u_regs`` reloads the
       ``clk_fe`` shadows.
   * - ``trl_rst_n``
     - ``u_slot``, ``u_bmu``, ``u_acs``, ``u_tb`` and ``u_pkt`` clear, all
       slots are free and open packets are dropped. The read pointer of
       ``u_fe2trl`` clears and the write pointer of ``u_trl2h`` keeps its
       value. The ``clk_trl`` shadows return to their reset values.
     - The ``clk_fe`` side of ``u_fe2trl`` stops and takes over the read
       pointer. From then on its write registers are held cleared and
       entries are dropped without counting. The host side of ``u_trl2h``
       stops reading and takes over the write pointer, so the words it has
       not read are lost. It delivers the word then in its port register,
       then a status word with ``aborted`` = 1 for each open context in
       ascending order, and reads nothing more until it sees the ``clk_trl``
       side out of reset and has offered those status words. Pending status
       words in ``u_pkt`` are lost. ``STATUS[4]`` is high.
       After the reset ends ``u_regs`` reloads the ``clk_trl`` shadows.
   * - ``hresetn``
     - ``u_regs`` returns its registers to their reset values and drops
       pending loads and snapshots. The read pointer of ``u_trl2h`` and the
       port register clear, and ``pkt_valid`` falls at once.
     - The ``clk_trl`` side of ``u_trl2h`` stops and takes over the read
       pointer, so the words in the FIFO are lost, and ``h_in_reset`` rises
       at ``clk_trl``: ``u_pkt`` stops each packet whose
       header was written (no more data or status words of it) and drops its
       pending status words. A packet whose header falls inside the reset is
       dropped and counted as truncated. Packets whose header comes after the
       reset are delivered in full. After the reset ends ``u_regs`` reloads the shadows of each
       domain out of reset, and the domains again match the registers.
       Counters live in the other domains and keep counting, but the counter
       registers read 0 until the next snapshot.

The counters of a domain restart at 0 with its reset, and its snapshot copies
read 0 until the next snapshot.

``fe_in_reset`` and ``h_in_reset`` are two-flop copies of the in-reset flags
of the ``clk_trl`` sides of ``u_fe2trl`` and ``u_trl2h``. A flag is high while
its side does not run. The copies rise four to five ``clk_trl`` cycles after
the ``fe_rst_n`` or ``hresetn`` pin falls and fall two cycles after the side
runs again. The handshakes of those sides fall two cycles before their copy
rises. After ``trl_rst_n`` rises, ``fe_in_reset`` rises for the cycles in
which the read side of ``u_fe2trl`` waits for the ``clk_fe`` side to see
``clk_trl`` out of reset, and ``u_pkt`` closes the 802.15.4 contexts, which
are all idle. ``tb_ready`` and ``sym_ready`` stay low until that is done. The
packet side alone would need each reset for only one cycle of its own clock,
so the 100 ns minimum covers it.


Budgets
-------

Throughput
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - figure
   * - samples
     - 12 streams x 4 Msps = 48 Msps, one bus word per ``clk_smp`` cycle,
       four ``clk_fe`` cycles per sample
   * - BLE samples into ``clk_trl``
     - 8 x 4 Msps = 32 Msps, one per 4.5 cycles. Each updates at most
       ``ceil(SLOTS/8)`` slots, one per cycle (2 cycles at 16 slots, 3 at
       20), and ``u_fe2trl`` absorbs bunching
   * - trellis
     - one bit per 288 ``clk_trl`` cycles per slot at S=2 (2 us at
       144 MHz). 16 slots need one step per 18 cycles and the trellis offers
       one per 2 cycles (11% load, 14% at 20 slots)
   * - traceback
     - 48 reads per 16 bits, 3 reads per bit. Four slots per SRAM use 12
       reads per 288 cycles, 4% of port B
   * - packet port
     - a slot at S=2 fills a 32-bit word every 64 us (9,216 ``clk_trl``
       cycles). Sixteen slots and three 802.15.4 streams need about 0.3 M
       words/s against 64 M words/s at ``hclk``

Bench figures, printed by the ``workload`` run as ``FIGURE
slot_cycles_per_bit`` and ``FIGURE busy_slots``, and measured at the packet
port from ``pkt_ctx``:

- Steady span of a BLE packet. Data word ``k`` is completed by the windowed
  traceback at block-2 step ``32k + 64``, so it is steady while that step is
  not past the end of TERM2 (step ``8 * nbytes + 27``). The span runs from the
  first data word to the last steady word. Later words come out of the final
  traceback at once and are left out.
- Measurement window: the intersection of the steady spans of the first exact
  S=2 packet with a steady span on each BLE stream. A packet needs at least 9
  bytes for one, so the workload's short packets are passed over and its long
  ones set the window, about 1,045 us to 1,222 us of the run.
  ``window_start_ns`` and ``window_end_ns`` are printed for the power window.
- ``busy_slots``: BLE contexts whose steady span covers the whole window.
  Goal at least 8.
- ``slot_cycles_per_bit``: for each busy context, the time from its first to
  its last steady word over the 32 bits per word between them, in ``clk_trl``
  periods, averaged and printed with one decimal. Each span must hold at least
  256 bits (352 to 384 in the workload). Goal at most 288.5.

On the frozen RTL the workload gives ``slot_cycles_per_bit`` 288.0 and
``busy_slots`` 8. The eight contexts run at 288.02 to 288.14 cycles per bit,
and each of slots 0 to 7 is released and allocated again inside the steady
spans of the other four, so the figure includes that work.

Timing of the critical stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_fe`` stage. The period of 5.208 ns less 0.157 ns uncertainty, about
0.4 ns clock to output and 0.35 ns setup of a scan flop, derated by 5%, leaves
about 4.0 ns of logic. One 10 x 10 signed product fits in a stage. The
cross and dot products, their difference and the arctangent take separate
stages.

SRAM read at ``clk_trl``:

.. list-table::
   :header-rows: 0
   :widths: 70 30

   * - period
     - 6.944 ns
   * - clock to data out, 5.22 ns x 1.05 derate
     - -5.481 ns
   * - setup uncertainty
     - -0.209 ns
   * - setup of the capture flop
     - -0.35 ns
   * - left for wire and skew
     - 0.904 ns

The capture register therefore sits at the macro pin, and the SRAM clock pin
is balanced to, or ahead of, the capture register's clock.

Modulo compare of the path metrics. The trellis has 16 states and one input
bit per step, so every state reaches every other in four steps. The stored
metrics therefore spread by at most 4 x 63 = 252 with 6-bit branch metrics.
One add-compare-select unit compares two candidates, path plus branch metric,
that differ by at most 252 + 63 = 315. That is below 512, so a 10-bit compare
modulo 1024 is exact. With 7-bit branch metrics the bound would be 508 + 127 =
635, which is why the metrics are 6 bits.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Insertion delay is capped at 2.7 ns in every mode, controllers included, and
skew at 0.5 ns in ``clk_fe`` and ``clk_trl`` and 0.8 ns elsewhere. Each mode
reaches a tree from a different pin, so each path is built and budgeted on
its own.

We build the clock roots in the flow rather than leave them to the tree
builder. ``flow/clock_roots.tcl`` runs after global placement and
``flow/clock_tree.tcl`` just before the tree:

- Each controller and static mux sits at the centre of the bounding box of
  its sinks, which is where the tree builder starts its tree. The radio clock
  pins are placed on the south edge straight below their controllers or
  mux, and ``hclk`` keeps its pin on the east edge.
- The pin leg from each clock pin to its controller or mux is a chain of
  ``sg13g2_buf_16`` repeaters, one every 600 um. ``scan_clk`` gets one
  ``sg13g2_buf_16`` at its north-west pin, which drives a trunk of the same
  repeaters to each of the four roots.
- Every register and SRAM clock pin of ``clk_fe`` and ``clk_trl`` sits
  exactly one leaf driver below the tree. Ungated registers are grouped in
  clusters of eight under an ``sg13g2_buf_4``, with an ``sg13g2_buf_2`` ahead
  of it. Gated registers are grouped the same way, and each cluster gets its
  own copy of the unit's ``sg13g2_slgcp_1``, which drives one
  ``sg13g2_buf_4`` beside it. The ``sg13g2_buf_2`` stands in for the gate,
  so both kinds of leaf arrive within about 0.05 ns of each other. A
  cluster whose pins spread over more than 120 um (width plus height) gets an
  ``sg13g2_buf_8`` instead, to keep the clock slew under 150 ps along the
  band.
- Each SRAM clock pin has an ``sg13g2_buf_4`` of its own behind the same
  stand-in, so the macros are clocked with their registers. Without the
  stand-in they were the earliest ``clk_trl`` sinks by 0.1 ns. The SRAM
  inputs' hold is repaired with 100 ps more uncertainty at these pins.
- The copies of one gate share an ``sg13g2_buf_4`` on the enable. The enable
  logic was sized for one gate. Without that buffer the copies of
  ``u_acq.g_back[3].u_coded_gate`` loaded the ``sg13g2_nor2_1`` that had
  driven the one gate with 158 fF at a 2.0 ns slew, and the gating check
  failed by 0.45 ns.
- The five flops of each controller hang on an ``sg13g2_buf_2`` beside the
  controller, off the tree, so they are clocked at about 0.6 ns rather than
  behind the whole tree.
- The tree builder is given only the four root nets (clusters of 8,
  repeaters every 400 um, ``sg13g2_buf_16`` at the root). It leaves the legs,
  the trunk and the leaf nets alone and has no gated branch to balance, so it
  inserts no delay buffers. The ``clk_smp`` and ``hclk`` trees (305 and 429
  registers) are built by the tree builder alone, down to the registers.

Left to itself, the tree builder put the unit gates in its top-level tree,
built two levels below every gate, balanced the ungated registers and the
controllers' flops to those branches with delay buffers (94 on ``clk_trl``
in run 9) and dragged each mux to the middle of the tree, 350 um from its
gate. Run 9 reached 3.35 ns on ``clk_trl`` that way
(``runs/clock_root.rst``).

Budget per leg, slow corner, against the trial t7 on run 9's placement
(placement parasitics, ns):

.. list-table::
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - leg
     - path
     - budget
     - ``clk_trl`` ``func``
     - ``clk_trl`` ``shift``
   * - pin leg
     - clock pin to the controller gate or static mux
     - 0.50
     - 0.477
     -
   * - trunk
     - ``scan_clk`` pin to the mux of the farthest root
     - 0.87
     -
     - 0.857
   * - gate
     - controller gate, in ``func`` and ``capture`` only
     - 0.17
     - 0.150
     -
   * - mux
     - controller or static mux
     - 0.23
     - 0.220
     - 0.203
   * - tree
     - root to the input of the leaf driver
     - 1.15
     - 1.146
     - 1.147
   * - leaf
     - stand-in or gate copy, and the leaf buffer
     - 0.45
     - 0.437
     - 0.436
   * - total
     -
     - 2.50 ``func``, 2.70 ``shift``
     - 2.429
     - 2.643

``shift`` binds. Its budget uses the whole cap, and t7 leaves 0.06 ns for
whatever routing adds over the placement estimate on the trunk and the tree.
In ``capture``, ``clk_fe`` and ``clk_trl`` take the ``func`` path and
``clk_smp`` and ``hclk`` the ``shift`` path. The domain clocks behind the
controllers are then the generated clocks ``clk_fe_pulse`` and
``clk_trl_pulse``, and the raw radio clocks keep only the controllers' own
flops.

Latest sink and skew at the tree in t7, with run 9's old roots for
comparison (ns):

.. list-table::
   :header-rows: 1
   :widths: 22 20 14 14 14 16

   * - root
     - mode
     - run 9 slow
     - t7 slow
     - t7 fast
     - t7 skew slow / fast
   * - ``clk_trl_root``
     - ``func``, ``capture``
     - 3.345
     - 2.429
     - 1.236
     - 0.418 / 0.274
   * - ``clk_trl_root``
     - ``shift``
     - 3.164
     - 2.643
     - 1.437
     - 0.418 / 0.274
   * - ``clk_fe_root``
     - ``func``, ``capture``
     - 2.567
     - 2.151
     - 1.094
     - 0.375 / 0.267
   * - ``clk_fe_root``
     - ``shift``
     - 2.878
     - 2.525
     - 1.402
     - 0.375 / 0.267
   * - ``clk_smp_root``
     - ``shift``, ``capture``
     - 2.288
     - 2.163
     - 1.322
     - 0.435 / 0.314
   * - ``hclk_root``
     - ``shift``, ``capture``
     - 2.056
     - 2.173
     - 1.278
     - 0.242 / 0.162
   * - controller flops
     - every mode
     - 3.240
     - 0.625
     - 0.324
     -

``scripts/clock_report.sh`` gave no miss in any mode on t7. The record lists
``clk_smp`` and ``hclk`` for ``shift`` and ``capture`` only. The SRAM clock
pins are the earliest ``clk_trl`` sinks (2.011 ns in ``func`` against 2.429 ns
for the latest register), as the SRAM read stage requires. The ``hclk`` figure
rose because the ``scan_clk`` trunk to its root is now the longest leg. That
also brings the ``hclk`` port registers close to the mean ``scan_clk`` arrival
that the test-mode port budgets count from.

These figures come from trials on run 9's placement, with the controllers'
glue logic moved beside them by a scratch script. Run 11, the frozen RTL of
aacb0de, places 8,556 ``clk_trl`` and 4,706 ``clk_fe`` scan flops against
run 9's 8,015 and 4,727. Its tree and the routed figures are still to come.

Size
~~~~

Estimate at ``SLOTS`` = 16, made before the RTL. The first synthesis of the
whole block gave about 63,000 logic cells and 13,953 flops, and the units are
listed below the estimate.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - group
     - flops
     - cells
   * - ``u_smp``, FIFOs, synchronizers, clock and reset wrappers
     - 1,100
     - 2,200
   * - ``u_disc``
     - 700
     - 4,000
   * - ``u_acq``
     - 1,400
     - 3,500
   * - ``u_corr``
     - 1,000
     - 3,500
   * - ``u_slot``, ``u_bmu``
     - 2,900
     - 6,500
   * - ``u_acs``, ``u_tb``
     - 1,400
     - 4,500
   * - ``u_pkt``
     - 1,600
     - 4,500
   * - ``u_regs``
     - 900
     - 2,500
   * - total
     - 11,000
     - 31,200

A slot holds eight 14-bit accumulators, eight held 6-bit metrics and its
context, about 280 flops and 750 cells. ``SLOTS`` moves the total by about
3,000 cells per four slots, plus a survivor SRAM and a traceback engine.

Unit synthesis at ``SLOTS`` = 16 (Yosys with ``read_slang``, slow Liberty,
ideal clocks with 3% setup uncertainty and no wire load):

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - unit
     - cells
     - flops
     - worst setup slack
   * - ``u_smp``
     - 32
     - 27
     - 4.2 ns, timed at 5.208 ns
   * - ``u_disc``
     - 5,869
     - 1,147
     - 1.33 ns ``clk_fe`` (CORDIC iteration)
   * - ``u_acq``
     - 4,036
     - 1,564
     - 1.77 ns ``clk_fe``
   * - ``u_corr``
     - 8,921
     - 1,513
     - 1.00 ns ``clk_fe`` (best of four)
   * - ``u_fe2trl``
     - 1,247
     - 292
     - 2.64 ns ``clk_fe``, 3.06 ns ``clk_trl``
   * - ``u_pkt``
     - 7,753
     - 1,924
     - 1.97 ns ``clk_trl`` (with the packet FIFO)
   * - ``u_trl2h``
     - 2,713
     - 717
     - 3.64 ns ``clk_trl``, 6.25 ns ``hclk``
   * - ``u_regs``
     - 3,051 (210 ties)
     - 897
     - 1.96 ns ``clk_fe`` (counter increment), after fanout repair
   * - ``clock_controller``
     - 23 (6 ties)
     - 5
     - 4.4 ns on the gating check at ``clk_fe`` in ``capture``

The front-end figures include the 3% uncertainty and 5% derate after
``repair_design``, and about 1.2 ns of slack must remain for wires, skew and
the scan mux. They were taken with a bank of four correlators, when the front
end was 18,900 cells and 4,250 flops against 11,000 cells estimated and
``u_corr`` was the main excess. The bank now holds two correlators and the
select registers are copied. A plain unit synthesis gives ``u_corr`` 5,238
cells (6,942 before), ``u_acq`` 4,064 (3,706) and ``u_disc`` 4,935 (4,799).
With the flow's synthesis script the worst slacks are now 1.33 ns in
``u_corr``, 1.60 ns in ``u_acq`` and 1.11 ns in ``u_disc``. ``u_disc`` is
still short of 1.2 ns. Its worst paths are arithmetic (the partial products,
the 21-bit ``cross`` subtraction and the CORDIC iterations), which would have
to be split across the spare multiplier cycles.

``u_pkt`` is above its estimate of 4,500 cells because of the context load
multiplexer (91 bits from 19 contexts) and the load enable of each context
flop. The two FIFOs hold 208 and 608 storage flops.

Run 11 synthesized the frozen RTL (aacb0de) into 128,049 cells. The flow
removes 67,386 buffers that ABC inserted at the floorplan, as for the first
synthesis, which leaves 60,663 cells: the seven macros and 60,656 standard
cells, among them 14,006 flops and 161 clock gates. The scan swap takes
13,996 of the flops, and the other ten are the controllers' own. That is
about twice the cell estimate and 1.3 times the flop estimate, and within
the size check. The floorplan then replaces the two tie cells by 6,347, one
for each tied pin, for 67,008 instances in all.


Floorplan
---------

Outline. The floorplan script swaps each flop for its scan twin (14.5 um2 more
a flop, about 200,000 um2 in all), adds up the cell and macro area and sizes
the core at 53% utilization and 1.4:1, snapped to the site (0.48 um) and row
(3.78 um) grid. The macros take 381,550 um2 (3 x 784.48 x 64.36 plus 4 x
419.95 x 136.97). The plan estimated 940,000 um2 of cells and a core of 2.49
mm2 (1,870 x 1,335 um). The first synthesis gave about 63,000 logic cells and
13,953 flops, about twice the estimate but within the size check. For the
RTL frozen after the closure changes (transport cycles in the trellis step,
symbol-timing tracking, the offset limit and the dropped spare stream) the
script measured 1,359,143 um2 of cells after the scan swap (run 11):

- core = (1,359,143 + 381,550) / 0.53 = 3.28 mm2,
- width = sqrt(3.28 mm2 x 1.4) = 2,144 um and height = 1,532 um, which the
  grid snaps to 2,144.64 x 1,534.68 um,
- die = core plus 9.6 um each side in x and 11.34 um in y, 2,163.84 x
  1,557.36 um (3.370 mm2).

The RTL frozen before those changes (15f260d) measured 1,317,115 um2 and gave
a die of 2,137.92 x 1,538.46 um, so the changes grew the die by 2.5%.

The outline follows the synthesized size and ``SLOTS``, because the script
finds macros, pins and channels by query and places ``ceil(SLOTS/4)``
survivor macros.

RTL freeze. The RTL was frozen at commit aacb0de, after the closure
changes, for release 1.0. Release 1.1 changes it for the change request and
review findings E1 and E9 to E11 alone (design review table). A later RTL
change needs a report line, a review finding or a failing test as its
reason.

A macro blocks Metal1 to Metal4 over its whole area (the macro's Metal4 supply
stripes fill the rest), Metal5 runs east to west and TopMetal1 carries the
grid, so no signal crosses a macro from north to south. The pin edge of each
macro must face open logic, and the three path-metric macros share one band.
Data flows west to east.

- North: ``u_pm0`` and ``u_pm2`` (R0) flush with the north edge, pins facing
  south, with a 60 um channel between them. ``u_pm2`` is flush with the east
  edge.
- ``u_pm1`` (MX) sits under ``u_pm2``, pins facing north, across a 160 um
  band that holds the read and write registers of ``u_pm1`` and ``u_pm2``. The add-compare-select array sits at the junction of ``u_pm0`` and
  ``u_pm2``, where the band is open to the south, and the branch metrics come
  straight up from the BMU. The word crosses the band in cycles of its own
  (Trellis, step pipeline), so the add-compare-select cycle holds only the
  array.
- The band's width is set by its west mouth, which every read and write bit
  of ``u_pm1`` and ``u_pm2`` passes on its way to and from the array: 256 data
  nets plus addresses and controls, about 270. After the global router's
  derating (half of Metal3, 15% of Metal5) a micron of height gives about
  three horizontal tracks, so 110 um gave about 330, of which the pin
  registers' own wiring takes a large share, and run 11 overflowed there by
  112 crossings. 160 um gives about 480.
- North-west: the gap west of ``u_pm0`` holds the test pins and the
  ``scan_clk`` trunk. It is what the width leaves, 2,144.64 - 2 x 784.48 -
  60 = 515.7 um for the frozen RTL, and the script stops if it falls under
  100 um.
- West, under the path-metric row: ``u_smp`` at the sample pins, then
  ``u_disc``, ``u_acq`` and ``u_corr``, with no macros.
- Centre, under the open half of the band: the read side of ``u_fe2trl``,
  ``u_slot`` and ``u_bmu``.
- East: the survivor SRAMs flush with the east edge, 60 um under ``u_pm1``, in
  facing pairs (even index R0 over odd index MX). Each pair has an 80 um band
  for its two traceback engines, and pairs are 60 um apart.
- South-east: ``u_pkt``, ``u_trl2h`` and ``u_regs`` against the AHB and
  packet pins, which take the about 380 um of east edge below the survivor
  column.

Macros are placed on the 5 nm grid and fixed, so the macro placer skips them.
Rows are cut at a 20 um halo, and each channel between macros gets a soft
blockage. In runs 6 and 9 the 110 um band was only lightly filled and the read
registers sat away from the SRAM pins, which loads ``u_pm1``'s outputs beyond
the kit's limit (design review, C4).

.. list-table:: Pins
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - pins
     - placement
   * - west
     - sample bus (25)
     - from 100 um above the core bottom to the halo of ``u_pm0``
   * - south
     - ``clk_smp``, ``smp_rst_n``, ``clk_fe``, ``fe_rst_n``, ``clk_trl``,
       ``trl_rst_n``
     - each under its controller or mux, moved there after global placement
   * - east
     - AHB-Lite slave and packet port (128)
     - below the halo of the survivor column
   * - north
     - test ports (23)
     - in the north-west gap

Pins use Metal2 on the north and south edges and Metal3 or Metal5 on the
east and west edges, at 1 um minimum spacing. The six south pins are moved
under their controllers after global placement and can come closer
(``clk_smp`` and ``smp_rst_n`` are 0.48 um apart in run 12). In run 12 the
placer put 20 packet pins on Metal5 and every other east and west pin on
Metal3. No pin sits where a macro is
flush with the edge. The packet port is not kept in order, because an ordered
pin group crashed the flow's pin placement step.


Power grid
----------

- Metal1 follow-pin rails (0.44 um) and TopMetal1 straps 3.2 um wide every
  75.6 um, which are the block's supply pins. TopMetal2 stays free for the
  SoC.
- Each SRAM gets a macro grid of Metal5 straps 2 um wide every 10 um across
  its Metal4 supply pins (``VDD!`` and ``VDDARRAY!`` to VDD, ``VSS!`` to VSS),
  joined to TopMetal1.
- Metal5 straps over the standard cells were dropped, because the grid
  generator could not reach the Metal1 rails of the other net through them
  (PDN-0179). Metal5 carries supply only over the SRAMs.
- Static IR drop is held to 2% of the supply on each rail (24 mV at 1.2 V).
  The block is one level, and the whole 2% belongs to it, measured from its
  TopMetal1 pins.

Drop estimate at the workload's 108 mW over the 3.19 mm2 core of run 6 and
1.2 V. A rail carries about 107 nA per um, so a 75.6 um span fed at both ends
drops 107e-9 x 0.307 x 75.6^2 / 8 = 0.02 mV. The via stack to TopMetal1 (four
levels of about five 20 ohm cuts) adds 0.13 mV at a crossing and the SRAM
straps less than 1 mV. All of it is far below 24 mV, so the pitches follow
routing, not drop. Run 6's sign-off measured 1.46 mV (0.12%) on each rail,
static, fed over the TopMetal1 pins. The power behind it is taken at the
typical corner only, so the figure is an estimate.


Test
----

Eight scan chains, each inside one clock domain, need no lockup latch:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - domain
     - flops per chain (run 11), ``scan_in`` and ``scan_out`` bits
   * - 0, 1
     - ``clk_fe``
     - 2,353 each, bits 0 and 1
   * - 2 to 5
     - ``clk_trl``
     - 2,139 each, bits 2 to 5
   * - 6
     - ``hclk``
     - 429, bit 6
   * - 7
     - ``clk_smp``
     - 305, bit 7

- The scan swap runs in the floorplan step. Stitching runs after global
  placement: the flops of a domain are ordered in 15 um strips from north to
  south, alternating direction, and cut into chains whose lengths differ by
  one at most.
- A chain whose last flop takes its D from a port, a tie or another domain (a
  synchronizer's first stage) ends on the last flop that does not.
- The longest chain (2,353 flops in run 11) shifts in 94.1 us at 25 MHz.
- The controllers' flops are left off the chains.
- The copies of a unit clock gate that the clock-root script makes take
  ``scan_en`` as their test enable like the original. No scan flush has been
  run yet on a netlist with the copies.
- ``scan_out`` is tied low in the RTL. Stitching replaces each tie by an AND
  gate of the chain's last flop and ``test_mode``, and the scan ports are
  listed as inserted. No ports are added. The gate is there because two
  chains end on flops without a reset, whose unknown state would otherwise
  show at the port in ``func``.
- Clock gates take ``scan_en`` as their test enable, so gated flops
  shift. For the same reason ``scan_en`` must be held low in ``func``.
- In test mode each ``reset_sync`` passes its pin and resets are controlled
  by the tester.

The capture protocol, pulse counts and the rules at the ``scan_en`` switches
are given in the interface document. The controller simulation proves, on the
RTL and on the final netlist, the loaded pulse count, that no pulse is
narrower than half a functional period, that neither switch glitches, and
that ``scan_en`` toggling with ``test_mode`` low leaves the functional clock
untouched.


Verification
------------

Reference model
~~~~~~~~~~~~~~~

The reference model comes before the RTL. It is plain Python with numpy, in
``model/``:

- ``eureka_model.py`` holds the BLE LE Coded and 802.15.4 transmitters, the
  stream composition, the bus multiplexer and the packet-word format. Run on
  its own, it checks itself (CRC-24 against a second form of the same CRC, the
  FCS against the CRC-16/KERMIT check value 0x2189, the whitening period of
  127, the encoder impulse response, the discriminator levels 16 and 32) and
  prints the worked example of the air formats section.
- ``receiver.py`` is a floating-point receiver with known timing: a
  discriminator, offset estimation from the preamble, an 8-state Viterbi
  decoder with TERM1 and TERM2 termination, and 802.15.4 symbol correlation.
  BLE block 2 is read with the slots' symbol timing rule, run on the rounded
  and clamped samples. The model has no replay buffer, so it checks for an
  adjust at the end of every block-2 step.
- ``make_cases.py`` writes the stimulus cases into ``tests/cases/``, reads
  them back, decodes every packet with the receiver and exits 1 on any
  mismatch. Generation is deterministic. With ``--corrupt`` it damages stream
  0 of each case before the check, which must then fail.

Each case has ``bus.hex`` (one line per ``clk_smp`` cycle, ``{valid, tag,
i, q}`` in 7 hex digits), ``expect.hex`` (per packet a descriptor ``{stream,
phy, crc_ok, aborted, 8'h00, nbytes}`` and its data words, grouped by stream
in air order and ended by ``FFFFFFFF``), ``config.hex`` (register writes as
address and data lines, ended by ``FFFFFFFF``) and a README with the duration,
the packets, the bus lines of each packet's start, request and end, and the
expected counters.

Stimulus conventions:

- Sample ``n`` of tag ``t`` is bus word ``12n + t``. The twelve tags go round
  robin with ``smp_valid`` high, and tag 11 carries noise only.
- Amplitude 400, Gaussian noise of 6 LSB per component (about 33 dB SNR),
  a fixed carrier offset per stream within +-40 kHz (tag 1 at +40 kHz, tag 6
  at -40 kHz) and a random phase per burst. I and Q are rounded and clipped to
  -512 to 511.
- Bursts start on any whole sample, so all four sample phases of a BLE symbol
  occur. Each burst ramps up and down over 8 samples, and a BLE burst adds two
  unmodulated symbols before the preamble and after TERM2.
- Samples fall on the symbol grid with no fractional timing offset, except
  in the timing case. A BLE packet may set a symbol clock error (``ppm`` of
  ``BlePacket``, 0 by default), and its symbols are then stretched against
  the samples from symbol 0 on.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - case
     - traffic
     - contents
   * - ``workload``
     - 1,826 us
     - every BLE stream receives two S=2 packets back to back, one of 48 to 53
       payload bytes and one of 0 to 3. Streams 0 to 3 send the long packet
       first and take slots 0 to 3, and streams 4 to 7 send the short one first
       and take slots 4 to 7, so each slot is released and allocated again
       while the other group decodes. The long packets of streams 4 to 7 end
       within 8 us of each other on one survivor SRAM, with whitened CRCs
       ending in 1, 0, 1 and 0. The three 802.15.4 streams carry two packets
       each back to back. All eight long packets are in their steady spans
       together for 177 us (bus lines 50,088 to 58,572)
   * - ``rates``
     - 1,234 us
     - S=8 and S=2 packets on different streams and in turn on one stream,
       whitened CRC ending in 1 and in 0 at both rates, one wrong CRC, reserved
       coding indicators 2 and 3 (no words), another ``ACCESS_ADDR`` and
       ``CRC_INIT``
   * - ``lengths``
     - 1,234 us
     - BLE lengths 0 to 10 (three empty PDUs, one at S=8), other ``CHANNEL``
       values, 802.15.4 PHR lengths 2 to 18 with one wrong FCS, six words with
       tags 12 to 15 and ten idle cycles
   * - ``stress``
     - 1,479 us
     - each BLE stream holds two slots at once, so all 16 slots are allocated
       (``SLOT_BUSY`` = 0xFFFF in a window given in the README), and six more
       requests are dropped
   * - ``saturate``
     - 903 us
     - amplitude 500 without noise, +-40 kHz offsets, whitened payloads of long
       runs of zeros and ones, 802.15.4 bodies of 0x00, 0xFF and 0x0F. On
       stream 5, 320 steady 1 symbols (48.5 LSB) drive the offset accumulator
       to its limit, and an S=2 packet at 507.8 kHz (a mean of 32.5 LSB,
       beyond the offset limit) follows in the same burst. Tag 11 carries an
       S=2 packet of 20 payload bytes
   * - ``drift``
     - 17.1 ms, played in 11.4 ms
     - a 255-byte S=8 packet on stream 0 with a symbol clock error of
       +50 ppm and one on stream 1 at -50 ppm, each 3.4 samples off its
       preamble timing by TERM2. Only tags 0 and 1 are on the bus, and the
       README line ``Idle cycles after each word: 3`` makes the bench follow
       each word with three idle cycles. A stream's samples then come 8
       ``clk_smp`` cycles apart, the closest that the bus rule allows

``tests/cases/make_bench_cases.py`` writes the replay, thresholds, drift,
timing, fragment, noise, request, traffic and floor cases from the same model
and checks them with the same receiver. The floor case gives each tag its own
noise level:

- Each of the twelve tags carries only a rounded Gaussian floor of 1, 2 or
  4 LSB per component for its first 1 ms (1, 2, 4, 1, 2, 4, 1, 2 on the BLE
  streams, 1, 2, 4 on tags 8 to 10), and the floor goes on under the
  packets.
- Each BLE stream then receives an S=2 and an S=8 packet of 0 to 4 payload
  bytes at amplitude 400 on the symbol grid, 250 us of floor apart, the S=8
  one first on odd streams. The first packet of stream 0 is an S=2 packet at
  -35 kHz, and the others have offsets within +-40 kHz.
- Each 802.15.4 stream receives one packet after its 1 ms of floor.

The stress case is built so that every word is known. Each stream sends one
S=8 coded bit stream. The weak packet (amplitude 160) opens it, and its
payload carries a clean preamble run, then the access address and block 1 of
the strong packet (amplitude 400), whose symbols then serve both packets. On
streams 0 to 5 the strong payload carries a third preamble and access address
(amplitude 480), which must be dropped. The embedded access addresses follow
a run of ones and so differ from a packet that starts at state 000 in 3 coded
bits of 64, below the default ``AA_THRESHOLD``. The overlapped packets of
streams 0 to 5 and the weak packet of stream 7 have wrong CRCs. In this case
the header of the weak packet comes first but its status word may come after
the strong packet's, so the bench matches a packet to its stream's list when
the header arrives.

Known limits of the stimulus:

- With whole bytes, block 2 holds ``40 + 8L`` PDU and CRC bits, which is 0 or
  8 modulo 16. The lengths case covers both of those residues and the six
  residues modulo 48 (the traceback window) that whole bytes allow.
- PHR lengths 0 and 1 are not generated.
- The model receiver uses known timing, so ``PREAMBLE_THRESHOLD`` and
  ``ZB_THRESHOLD`` are not exercised by the model.

Testbench
~~~~~~~~~

The self-checking testbench (``tb/eureka_demod_tb.sv``) is written from this
specification and the interface document by someone other than the RTL's
author. It drives the block through its ports only, plays the cases, acts as
the link layer and as an AHB-Lite master, and checks what it sees against the
interface document. Each run is chosen by ``+test=NAME``, seeds its random
choices from its name and ends with ``BENCH PASS`` or ``BENCH FAIL``. No check
depends on the random values. The floor case and its part of the ``offset``
run came with the offset-removal change of release 1.1.1 and were not written
apart from it. The sign-off list holds at most 12 runs, which
should take 40 s together on one core, and a watchdog fails a run that passes
its time limit.

Common set-up:

- Clocks at their periods with random start phases, ``clk_fe`` at exactly
  four times ``clk_smp``. Test mode stays off outside ``test_modes``.
- All resets asserted from time 0 and released in random order, each after a
  falling edge of its own clock. Every reset lasts exactly the minimum of
  100 ns.
- Bus line ``k`` is driven after the falling edge before the ``k``-th rising
  edge of ``clk_smp``. After a whole case the bus goes on with round-robin
  words of zero I and Q until every expected packet is out and every context
  closed (6 us to 100 us), then ``smp_valid`` goes low. A case played in part
  simply stops.
- The AHB master issues back-to-back pipelined transfers. ``hreadyout`` must
  be high and ``hresp`` OKAY in every cycle, and ``scan_out`` must be 0 while
  ``test_mode`` is low.
- The packet monitor decides once per cycle of the port's clock, which is
  ``scan_clk`` in test mode. ``pkt_ready`` is always high, random at 50 to
  80%, or held low, as the run sets. A stalled word must hold, and
  ``pkt_valid`` must be low during ``hresetn``. Words are
  reassembled by ``pkt_ctx`` and checked for format (markers, reserved bits,
  stream and phy fitting the context, 2 to 257 bytes for BLE and at most 125
  for 802.15.4, the data word count, ``crc_ok`` 0 when aborted or truncated).
  A word on a context with no open packet, or a header on an open one, is an
  error.
- A header binds the packet to the next unused expected packet of its stream,
  so packets whose status words come out of order are still matched in air
  order. Data words and ``crc_ok`` must equal the expected ones.
- A packet is required when its last symbol lies at least 250 bus lines
  (5.2 us) before the bus stops. At the end every required packet has been
  delivered and every context closed.
- Counters: after a ``SNAPSHOT`` write ``STATUS[1]`` must be high in the
  second read and low within 12 ``hclk`` cycles, then all counters are read.
  After a whole case every counter must equal the case README, ``SLOT_BUSY``
  must be 0, and the CRC and FCS counters must add up to the packets
  delivered. Snapshots every 60 to 140 us during a play must never go
  backwards.

A reset hits a packet when it falls between the packet's first bus line and
60 us after its last, or up to 60 us before its start for a ``clk_fe`` reset
(offsets are learnt again) and 5 us for the others. Such a packet may be lost,
aborted or damaged, but its words keep their formats and a damaged packet
must not pass its CRC. Every packet that no reset hits must be exact. At each
reset the bench checks the port rules of the interface document and the
matching ``STATUS`` in-reset bit. After a ``clk_trl`` or ``clk_fe`` reset
every packet open at the port must be closed within 3 us of the release.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - stimulus and checks
   * - ``workload``
     - the workload case whole with ``pkt_ready`` always high. Every packet
       and counter, and the figures of the throughput budget, whose window
       also gives the activity for power
   * - ``stress``
     - the stress case whole. Both nested packets of each stream,
       ``SLOT_BUSY`` = 0xFFFF in a snapshot in the middle of the README
       window, ``CNT_SLOT_DROP`` = 6
   * - ``offset``
     - the saturate case whole, at full amplitude with long runs. Stream 5's
       packet beyond the offset limit must be exact, and the packet on tag 11
       must give no word and no count. An assertion in the design checks that
       no compared pair of candidates differs by 512 or more. Then, after a
       new power-up, the floor case whole: every packet after 1 ms of a noise
       floor of 1 to 4 LSB exact, with its counters. Both cases run with
       ``pkt_ready`` random
   * - ``replay``
     - the replay case whole. Three packets end FEC block 1 zero, one and
       two samples after the TERM2 of a packet on the same survivor SRAM, so
       their coding indicators wait for its final traceback and up to three
       block-2 samples a slot are held and replayed. Every packet exact
   * - ``thresholds``
     - the thresholds case to bus line 17,600, past its last access address
       and SFD, with ``PREAMBLE_THRESHOLD`` 0x80 and ``ZB_THRESHOLD`` 0x7D,
       just above a clean preamble (``Q`` of 111 to 116) and a clean symbol
       (a score of 248 against 250). No access address, SFD or packet word
       may appear. Then the case whole with its own 0x6F and 0x76. 0x6F is
       the lowest level at which a clean preamble settles, so a preamble taken
       one sample off its timing phase is missed. BLE packets start on each of
       the four sample phases. Every packet exact
   * - ``drift``
     - the drift case whole. Both 255-byte packets exact. The run simulates
       11.4 ms and stays out of the sign-off list, whose runs every mutant
       repeats. ``make long-packet`` runs it, and so do the own checks of
       ``make signoff``
   * - ``backpressure``
     - the lengths case to bus line 28,000, with ``pkt_ready`` low from line
       8,000 to 26,500. Each packet is exact, truncated (header, a prefix of
       its data, status with ``truncated`` set) or dropped whole, and at least
       one truncated and one dropped packet must occur. A ``clk_fe`` reset
       then closes the packets still open. ``CNT_TRUNCATED`` must equal
       truncated plus dropped packets
   * - ``reset_each``
     - the lengths case whole with resets from about line 9,000: each reset
       alone once a context is open at the port, with accesses in the first
       three ``hclk`` edges after ``hresetn`` and a configuration write in the
       first cycle after a ``clk_fe`` or ``clk_trl`` reset (after writing
       every register twice, so the load toggle is back at its old level).
       Then sweeps: 8 resets of ``smp_rst_n`` and ``fe_rst_n`` stepped by a
       quarter ``clk_smp`` period (sample FIFO and its synchronizers), 8 of
       ``fe_rst_n`` and ``trl_rst_n`` stepped by half a ``clk_fe`` period
       (FIFO into ``clk_trl``), 6 of ``fe_rst_n``, ``trl_rst_n`` and
       ``hresetn`` at 1 to 11 ``hclk`` cycles after a configuration write,
       and one more ``clk_trl`` reset while a packet is open at the port.
       At least 5 later packets, all exact
   * - ``reset_all``
     - random register writes, snapshots and stalls over the rates traffic,
       all four resets together four times at quarter-``hclk`` steps (the
       last with the bus stopped), configuration written back to back with
       loads in flight, then the whole rates case exact with its counters
   * - ``test_modes``
     - three parts in this order, each after its own power-up.

       Registers, without traffic. Reset values of all 1,024 word addresses,
       each RW register with all ones, all zeros and a random value read in
       the next transfer, read-only and unmapped writes, sizes and
       ``haddr[1:0]`` ignored, IDLE and BUSY, transfers held by ``hready``
       low, ``STATUS[0]`` around a load, three back-to-back writes,
       ``SNAPSHOT`` rules, each domain reset alone in ``STATUS[4:2]`` with a
       snapshot skipping it, ``hresetn`` with accesses in its first three
       edges and ``STATUS[1]`` low for 16 cycles after it. Then a ``clk_fe``
       reset during which 48 words of tag 11, 5 of tag 13 and 24 of tags 3
       and 9 arrive. ``CNT_OVERFLOW`` must rise by exactly 24 and
       ``CNT_TAG_DROP`` by 5, so spare words count nowhere.

       FIFO full. The replay case with BLE stream 0 alone. ``clk_trl`` is
       held in capture from 22 stream-0 samples before the slot request while
       ``clk_fe`` takes two pulses per bus word, so the FIFO into ``clk_trl``
       fills and the request finds it full. ``SLOT_BUSY`` must stay 0,
       ``CNT_AA_MATCH`` must read 1 and ``CNT_OVERFLOW`` 2 to 22, and no
       packet word or packet count may follow. Then a clearing snapshot and
       a plain one, which must read every counter 0, so that the ``clk_fe``
       half of ``CNT_OVERFLOW`` is seen to restart.

       Capture. One empty 802.15.4 packet of the lengths case with stream 8
       alone enabled (``CTRL`` = 0x100), which must come out exact as a
       header and a status word and leaves the pointers of the FIFO into
       ``hclk`` away from zero. Then, in test mode with ``scan_en`` low, each
       reset pin of a radio domain alone in ``STATUS[4:2]`` and the reload
       after it, and pulse counts 0 to 3 loaded into both controllers, with
       ``STATUS[0]`` read after each pattern. Back in ``func`` no word may
       follow the test-mode resets. Last come loads with ``scan_en`` and the
       pulse counts toggling in ``func`` and loads on ``scan_clk`` in shift
   * - ``clear``
     - release 1.1's clearing snapshot, through the ports. One 802.15.4
       packet of stream 8 read by a plain snapshot exactly as in release
       1.0. A write of bit 1 alone, which must leave ``STATUS[1]`` low and
       every reading as it was. A clearing write right behind a plain one,
       ignored whole. A reset of each radio domain 1 to 30 ns after a
       clearing write: that domain reads 0, the others copy and restart, and
       the next snapshot counts from the reset. 900 words of tag 13, an event
       on every ``clk_smp`` edge and so on every copy edge, under eleven
       snapshots (clearing, plain, bit 1 alone, writes right behind, two
       clearing ones back to back). Each reading must lie within one edge of
       the edges since the last clearing snapshot, and the clearing readings
       must add up to exactly 900. Last, 65,540 tag-13 words: a plain
       snapshot and a clearing one read 0xFFFF, and three more words read 3
   * - ``acquisition``
     - the timing case whole with ``pkt_ready`` random. Its 40 clean S=2
       packets at amplitude 300, five on each BLE stream 50 us apart, have
       their symbol boundaries 0 to 0.95 of a sample after the sample
       instants in steps of 0.05, without a carrier offset on streams 0 to 3
       and at +40 or -40 kHz on streams 4 to 7. Then, after a new power-up,
       the fragment case whole with ``pkt_ready`` always high. Each BLE
       stream carries a cut-off transmission (an 80-symbol preamble and 8 to
       47 S=8 coded bits that are not the access address, at -20 kHz), and
       150 us after its last symbol a clean S=2 packet of 4 payload bytes at
       +20 kHz. Every packet exact, with the counters of both cases. Last,
       the request case: one empty S=2 packet on each BLE stream at 17 dB on
       the symbol grid (draw 25 of the case script). The bus stops after each
       stream's sample before its last address sample, where
       ``CNT_AA_MATCH`` must not have risen yet, and again after that sample,
       where it must have risen, so each request lands on its sample
   * - ``noise``
     - the noise case whole with ``pkt_ready`` random. 30 S=2 and S=8
       packets of 0 to 4 payload bytes at amplitude 400 with noise sigma 40
       per component (17 dB), on the symbol grid, each with its own carrier
       offset within +-40 kHz (draw 53 of the case script) and at least
       425 us after the one before it on its BLE stream. Every packet exact,
       with its counters

In test mode ``hclk_root`` and ``clk_smp_root`` run on ``scan_clk``, which the
bench gives one pulse per bus cycle, and the monitor follows it. ``test_mode``
changes only while ``scan_en`` is high, between functional clock edges and
with ``clk_smp`` and ``hclk`` low, so neither plain root mux makes an edge.
In capture ``scan_en`` is high only while ``scan_clk`` and the controllers
are still. The netlist shifts its chains at every edge with ``scan_en`` high,
where the RTL captures, so the last two steps of the capture part would
check shifted state on a netlist. Their misses are therefore held. They count
unless ones, after 2,600 zeros, then reach every ``scan_out`` bit within
2,600 ``scan_clk`` pulses and stay there, which only a netlist with working
chains does. The RTL ties ``scan_out`` low, so on the RTL every held miss
fails the run. On the final netlist those two steps passed from every start,
so no flush was needed. A flush forced on that netlist found chains of
2,353, 2,353, 2,139, 2,139, 2,139, 2,139, 429 and 305 flops, but the port
monitor goes on judging the shifted netlist after the flush and reported a
miss after ``BENCH PASS``. Since release 1.1 the run ends unjudged after a
passing flush. With the flush forced on release 1.0's final netlist the run
then passes from all ones and from a random start, with the chain lengths
above, where without the change it reported a context beyond the last after
``BENCH PASS``.

``+test=func_scan_en`` toggles ``scan_en`` with ``test_mode`` low while four
access addresses of the replay case arrive. It fails because the unit clock
gates open, and is not in the run list.

``+test=rates`` and ``+test=lengths`` play those cases alone. They are not in
the sign-off list, because ``reset_all`` and ``reset_each`` already play them
whole. ``+test=regs``, ``+test=fifo_full`` and ``+test=capture`` run one part
of ``test_modes`` alone, with random choices seeded from their own names.

In run 26, the sign-off of release 1.1.1's layout, the twelve runs of the
sign-off list pass on the RTL (19 of 19 bench items) and on both netlists
from three random starts and from all ones (24 of 24 gatesim items).

The twelve runs simulate 22.81 ms together. The table gives each run's
simulated time and its Verilator wall time in run 26's bench check, which
shared the machine with the own checks:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - simulated (ms)
     - wall time (s)
   * - ``noise``
     - 4.11
     - 28.3
   * - ``acquisition``
     - 4.44
     - 20.1
   * - ``offset``
     - 3.68
     - 24.4
   * - ``workload``
     - 1.83
     - 12.5
   * - ``clear``
     - 1.69
     - 13.4
   * - ``stress``
     - 1.49
     - 8.4
   * - ``reset_all``
     - 1.28
     - 11.4
   * - ``reset_each``
     - 1.24
     - 8.4
   * - ``test_modes``
     - 0.90
     - 6.3
   * - ``thresholds``
     - 0.89
     - 5.1
   * - ``replay``
     - 0.66
     - 3.7
   * - ``backpressure``
     - 0.60
     - 4.8

The bench check counted 144 s in all, against the 40 s aim. ``noise``,
``acquisition`` and ``offset`` take 73 s of the 167 s of wall time,
and ``clear`` spends 1.37 ms of its simulated time counting to 0xFFFF at one
event per ``clk_smp`` cycle. Because ``test_modes`` drives ``test_mode`` and
``scan_en``, Verilator cannot fold them to 0, and every run costs about a
fifth more. The simulator costs the same per simulated microsecond whether
the design is busy or idle, so only less simulated time helps. Every BLE Coded
packet spends about 420 us on its preamble and block 1 before its payload,
and the last packet of each case ends within about 25 us of the case's end,
so a shorter run would drop packets and their checks. ``drift`` alone takes
1 to 1.5 minutes.

In run 26 the coverage check reaches 99.4% of the RTL's lines (2,368 of
2,383) and 98.2% of its branches (875 of 891), against 90% for each.

The mutants check draws 30 mutants over all modules and 20 more in control
logic. In run 26 the bench catches 26 of the 30, at the bar of 26, and 18
of the 20 against a bar of 14. Mutants 23 and 26 were proved equivalent and
control mutant 105 was set aside by the check's rule without a proof, and
each was replaced by a further draw. It is the only bench, so a release run
counts the same. Control mutant 96, in the lock rule, survived the bench
until the request case was added to ``acquisition``. The survivors 8, 17,
18, 28, 93 and 110 pass all twelve runs, and no test through the ports has
caught them. The table
gives each change with the further tests that it passed, or the reason that
no port shows it:

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - mutant
     - change
     - why no port shows it
   * - 8
     - ``u_bmu`` also accumulates the live sample while a buffered one is
       picked
     - The extra sums during a hold are overwritten. The rate switch clears
       the position, the first sample of a step loads its start value, and a
       hold lasts at most 4 samples. In block 2 it only shifts the grid by one
       sample, which tracking corrects. Replay variants whose block 1 ends 3 to
       17 samples after TERM2 all pass with it, and so did the replay geometry
       with four 30-byte S=2 packets at noise sigma 40, 55 and 65.
   * - 17
     - second stage of the ``clk_trl`` reset synchronizer in ``u_trl2h``
       stuck at 1
     - Only ``u_h_in_reset`` loses its reset. What ``u_pkt`` does on it clears
       state that the ``clk_trl`` reset has already cleared, and no header can
       exist in the 4 cycles after the release. ``reset_each`` overlaps the
       ``clk_trl`` and ``hclk`` resets, ``clk_trl`` released 100 ns first, and
       the mutant passes it.
   * - 18
     - snapshot request of the ``clk_smp`` counters not reset
     - ``domain_alive`` clears it at the first ``hclk`` edge of ``hresetn``.
       Only an ``hresetn`` shorter than about 78 ns shows it, and the minimum
       is 100 ns. The registers part of ``test_modes`` cuts a snapshot short
       with ``hresetn`` in the next cycle, and the mutant passes it at 100 ns
       (and at 40 and 60 ns).
   * - 28
     - read-count compare of the window traceback in engine 1, bit 0 stuck
       at 1
     - Final passes always read an odd count (left + 3, with left 0 or 8
       modulo 16) and coding-indicator passes read 5, so only windowed passes
       lose their start state. Their 32 extra steps make the emitted bits
       independent of it, and this specification fixes no start state. Streams
       4 to 7 in slots 4 to 7 at noise sigma 40, 55 and 65 also pass with it.
   * - 93 (control)
     - wrong ``abort_reason`` written at allocation in ``u_slot``
     - Every abort writes its reason in the cycle it rises, and the reason is
       read only while the abort is set.
   * - 96 (control)
     - in ``u_acq`` a single confirmation on the sample after a coded-bit
       boundary moves the lock to that phase, where the rule asks for two in
       a row
     - Caught since by the request case of ``acquisition``: stream 7's
       request comes one sample late and its packet decodes to 4 bytes.
       Clean packets differ only at timings of 0.51 to 0.59 of a sample,
       where both samples are within one of the address end.
   * - 110 (control)
     - clock gate of branch-metric bank 7 enabled without ``p2_valid``
     - The bank rewrites the sum it already holds, or a cancelled sum that
       the first sample of the next step replaces.

Not checked by the bench:

- scan patterns through the whole block, and ``scan_out`` in test mode
  except in the chain flush of the capture part of ``test_modes``,
- the exact ``PREAMBLE_THRESHOLD`` and ``ZB_THRESHOLD`` at which packets
  start to be lost,
- the packet FIFO crossing cycle by cycle, since a reset of either side
  clears it and only one point per refill fits the time budget (the FIFO
  reset test below watches all three FIFOs under single resets),
- exact counters in the reset runs before the final clean play,
- an event on the copy edge in the ``clk_fe`` and ``clk_trl`` domains (the
  ``clear`` run places one on every copy edge of ``clk_smp`` only),
- ``hresetn`` during a clearing snapshot, whose outcome the interface leaves
  open,
- the first samples after ``smp_rst_n`` one by one (the tag-drop count allows
  for them),
- a fault left by one reset that a later reset of the same domain clears.

The clock-controller simulation (``scripts/run_clock_controller_sim.sh``)
builds ``tb/clock_controller_tb.sv`` with Icarus against the controller RTL,
or the final netlist, and the kit's cell models, with two controllers at the
two radio periods. It checks pass-through in ``func`` with ``scan_en`` and the
counts still and toggling, ``scan_clk`` in ``shift``, and 8 capture patterns
per count on each controller plus 4 with both counts non-zero, each with
``scan_clk`` low for at least 20 ns around each ``scan_en`` edge, a random
phase of the fall, a ``scan_clk`` pulse after the radio pulses and ``scan_en``
high again after at least 16 ``clk_trl`` cycles. It requires exactly 0, 1, 2
and 2 pulses for counts 0 to 3, a low output when ``scan_en`` rises, no level
shorter than half a functional period, pass-through after test mode and no
unknown output. It exits 1 on a failure. With
``tests/faults/controller_extra_pulse.patch`` (three pulses for any non-zero
count) four checks fail.

Unit testbenches already run:

- Registers (Verilator, four clocks at their periods, random phase): reset
  values and the first access after reset, every register at every byte
  offset, unmapped and read-only writes, 400 random back-to-back accesses,
  ``hready`` and ``hsel`` low, IDLE and BUSY, writes during loads at gaps of 0
  to 11 cycles, 24 domain resets of 31.25 ns at both toggle parities and in
  mid-load, snapshots while all counters count and with a domain in reset,
  saturation, and 6 host resets of 62.5 ns. Every shadow value is checked to
  be one the host wrote. Variants with a known fault (no read forwarding, no
  reload, hold changing in flight, and others) each fail it. Every seed tried
  passes.
- Clock controller (Verilator with the kit's cell models, random start
  state): 400 random changes of ``scan_en``, ``scan_clk`` and the pulse count
  in ``func`` with the output compared with the radio clock every 50 ps, then
  300 shift and capture patterns at each of the two periods with every pulse
  count. It checks the count, consecutive cycles, high phases of at least half
  a period, shift pulses passed and ``scan_clk`` blocked in capture. Variants
  with the test enable on ``scan_en``, with 3 passing as 3 and with the gate
  closed in ``func`` fail it. The run on the final netlist is still to come.
- Front end (Verilator): ``u_smp``, the sample FIFO, ``u_disc``, ``u_acq``
  and ``u_corr`` on generated traffic of twelve streams with BLE packets at
  S=8 and S=2, 802.15.4 packets, offsets up to +-40 kHz and 32 dB SNR. It
  checks ``disc_freq`` bit for bit against a model and within 1 LSB of a
  floating-point reference, the forwarded samples, the sample after which
  each request comes and the 802.15.4 symbols and marks. Runs with unknown
  tags, disabled streams, ``AA_THRESHOLD`` = 0 and a ``clk_fe`` reset in
  mid-traffic also pass. Overlapping BLE packets on one stream, four-state
  simulation and placed timing were not run.
- An Icarus four-state run of ``u_regs`` shows no unknown value on any output
  after reset or on any register read.

Long-packet case. A 255-byte S=8 packet with a symbol clock error of +50 ppm
and one of -50 ppm must decode with a good CRC. It covers the symbol timing
rule of the trellis section. In the model, at 33 dB SNR and four packets per
point, the tracked receiver decodes every packet at +50 and -50 ppm. Without
tracking the floating-point receiver decodes them too when the grid starts
exactly on the symbol boundary, because the S=8 pattern still gives the right
sign at 0.85 symbols of drift, and it loses every packet when the grid starts
one sample off in the direction of the drift.

The bench's ``drift`` run plays this case, and both packets decode exactly
on the frozen RTL. On the RTL before the closure changes, which has no
tracking, the +50 ppm packet comes out with data word 54 of 65 wrong and
``crc_ok`` 0, so the run fails. Earlier scratch runs on cases with packets on
the symbol grid showed the same: without tracking the RTL lost the +50 ppm
and +100 ppm packets and kept the -50 ppm one, and with tracking it decoded
255-byte packets exactly at S=8 (0 and +100 ppm as well) and at S=2 (+50 and
-50 ppm).

Scripts besides the bench:

- the clock-controller simulation, on the RTL and the final netlist,
- ``scripts/run_long_packet.sh`` (``make long-packet``), which builds the
  RTL bench with Verilator, plays ``drift`` and fails unless the run ends
  with ``BENCH PASS``,
- ``scripts/run_fifo_reset_sim.sh``, in CI and in the own checks, which
  builds ``tb/fifo_reset_tb.sv`` around the whole RTL in Verilator, with the
  four clocks at unrelated periods near the design's, and plays the traffic
  case (five S=2 packets on each BLE stream and trains of 802.15.4 packets).
  In four rounds it resets each pin alone for 120 ns, 0.13, 0.37, 0.61 or
  0.87 of a period after a rising edge of the other side's clock, against
  each FIFO of its domain (28 resets), with the link layer stalling or
  draining the packet FIFO. Every handshake and read word of the three
  FIFOs, and the registers loaded from them (the inputs of ``u_disc``, the
  head register of ``u_fe2trl`` and the packet port), may change only on a
  rising edge of their own clock while their own reset pin is high. After a
  ``clk_trl`` reset the word in the port register must move next, and every
  open context must get an aborted status word within 3 us of the release.
  The test also fails when fewer than two resets of a kind find a word in
  the FIFO, or no ``clk_trl`` reset finds an open context. In run 26 it
  passes (12 ``clk_trl`` resets under the port rule, 9 aborted status words),
  and on the RTL of 7541ca2 it reports 52 changes between edges,
- ``scripts/acquisition_sweep.sh``, run by hand, which measures BLE
  acquisition through ``u_disc`` and ``u_acq`` alone (the BLE acquisition
  section gives its method and figures),
- ``scripts/run_scan_shift_sim.sh``, which flushes a pattern through all
  eight chains of the placed netlist in Icarus and compares each chain's
  length with the one traced in the netlist. On run 26's final netlist it
  flushed all eight chains, of 2,392, 2,393, 2,140, 2,141, 2,141, 2,141, 435
  and 307 flops. It fails on a cut chain.
- ``scripts/run_four_state_sim.sh``, which simulates a netlist in Icarus from
  power-up and fails on any control output that is unknown after reset. It
  found the unknown ``scan_out`` bits that led to the ``test_mode`` gate, and
  it fails on a fault that leaves ``hrdata`` without a reset,
- ``scripts/check_flow.sh``, run on the globally placed database in each
  mode, which fails on a query that finds nothing, an unconstrained endpoint,
  an unclocked register, a loop, a macro that is not fixed, outside the core,
  off the grid or overlapping, and a supply pin off its net or a broken grid.
  It passes on the latest placement in all three modes and fails on an SDC
  that names a missing port.
- ``scripts/check_floorplan.sh``, which holds the placed design and the flow
  settings to the floorplan and scan targets: utilization 53% +- 2 (53.0%
  measured), aspect 1.4, orientations, flush edges, the 110 um band, 60 um
  channels, rows clear of each halo, soft blockages, pin edges and layers,
  supply pins on TopMetal1, signal layers Metal2 to Metal5, and the eight
  chains (one domain each, balanced, every scan flop on a chain, none ending
  on a first stage). It passes on the latest placement and fails on a
  configuration that routes on TopMetal1.
- ``make views``, which reads the hand-off LEF, Liberty, netlist and GDS back
  (OpenROAD for the first three, KLayout for the GDS) and fails on a
  view without the block, or on a netlist whose port count differs from the
  LEF's signal pins. No run of it is recorded yet.
- ``signoff run --early`` on the placed design in CI, and the full sign-off
  in all modes at both corners.
