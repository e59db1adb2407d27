Eureka-DEMOD interface
======================

Eureka-DEMOD has five interfaces: the sample bus on the west edge, the radio
clocks and resets on the south edge, the AHB-Lite slave and the packet port on
the east edge, and the test ports on the north edge. Each port has a
register right behind its pin. ``hrdata`` is registered at the end of the
address phase from a read multiplexer on ``haddr``, and ``hreadyout`` and
``hresp`` are constant. Port budgets count from the mean clock arrival at
those port registers. Ports are driven by ``sg13g2_buf_4`` and loaded with 20 fF.

``SLOTS`` is 16 unless stated. It changes the width of ``SLOT_BUSY`` and the
context numbers of the 802.15.4 streams.


Ports
-----

The budget is the external share of the period at the block boundary. The
part left inside is the period less the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 48

   * - interface
     - clock and period
     - budget
     - left inside
   * - sample bus
     - ``clk_smp``, 20.833 ns
     - input 8.3 ns
     - 20.833 - 8.3 - 0.625 = 11.9 ns
   * - AHB-Lite slave
     - ``hclk``, 15.625 ns
     - 8.6 ns each way
     - 15.625 - 8.6 - 0.469 = 6.56 ns
   * - packet port
     - ``hclk``, 15.625 ns
     - 7.0 ns each way
     - 15.625 - 7.0 - 0.469 = 8.16 ns
   * - test ports
     - ``scan_clk``, 40 ns
     - 16 ns each way
     - 40 - 16 - 1.2 = 22.8 ns

In ``shift`` and ``capture`` all data ports, the resets included, are timed
against ``scan_clk`` with the 16 ns test budget. The sample bus is launched by
the front end on ``clk_smp`` and is timed against ``clk_smp`` as it enters the
block.

West edge, sample bus (25 inputs):

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``smp_i``
     - in
     - 10
     - ``clk_smp``
     - in-phase sample, signed two's complement
   * - ``smp_q``
     - in
     - 10
     - ``clk_smp``
     - quadrature sample, signed two's complement
   * - ``smp_tag``
     - in
     - 4
     - ``clk_smp``
     - stream: 0 to 7 BLE, 8 to 10 802.15.4, 11 spare (dropped), 12 to 15
       dropped and counted
   * - ``smp_valid``
     - in
     - 1
     - ``clk_smp``
     - the word is valid

South edge, radio clocks and resets (6 inputs):

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_smp``
     - in
     - 1
     -
     - 48 MHz sample clock
   * - ``clk_fe``
     - in
     - 1
     -
     - 192 MHz front-end clock, four times ``clk_smp`` from the same radio
       clock
   * - ``clk_trl``
     - in
     - 1
     -
     - 144 MHz trellis clock
   * - ``smp_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk_smp`` domain, active low
   * - ``fe_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk_fe`` domain, active low
   * - ``trl_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the ``clk_trl`` domain, active low

East edge, AHB-Lite slave (54 inputs, 34 outputs):

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``hclk``
     - in
     - 1
     -
     - 64 MHz system clock
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - reset of the ``hclk`` domain, active low
   * - ``hsel``
     - in
     - 1
     - ``hclk``
     - slave select
   * - ``haddr``
     - in
     - 12
     - ``hclk``
     - byte address, ``haddr[11:2]`` selects the word
   * - ``htrans``
     - in
     - 2
     - ``hclk``
     - transfer type, NONSEQ and SEQ are taken
   * - ``hwrite``
     - in
     - 1
     - ``hclk``
     - write when high
   * - ``hsize``
     - in
     - 3
     - ``hclk``
     - ignored, all accesses are word accesses
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
   * - ``hready``
     - in
     - 1
     - ``hclk``
     - the previous transfer has completed
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data, in the data phase
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - always high, zero wait states
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - always low (OKAY)

East edge, packet port (1 input, 39 outputs):

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``pkt_data``
     - out
     - 32
     - ``hclk``
     - packet word
   * - ``pkt_ctx``
     - out
     - 5
     - ``hclk``
     - context of the word: slot ``s`` is ``s``, 802.15.4 stream ``z`` is
       ``SLOTS + z``
   * - ``pkt_last``
     - out
     - 1
     - ``hclk``
     - the word is a status word, the last of its packet
   * - ``pkt_valid``
     - out
     - 1
     - ``hclk``
     - a word is offered
   * - ``pkt_ready``
     - in
     - 1
     - ``hclk``
     - the link layer takes the word

North edge, test (15 inputs, 8 outputs):

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``scan_clk``
     - in
     - 1
     -
     - 25 MHz test clock
   * - ``test_mode``
     - in
     - 1
     - static
     - test mode, selects ``scan_clk`` and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift when high in test mode
   * - ``scan_in``
     - in
     - 8
     - ``scan_clk``
     - chain inputs
   * - ``test_fe_pulses``
     - in
     - 2
     - static in a pattern
     - ``clk_fe`` capture pulses, 0 to 2 (3 acts as 2)
   * - ``test_trl_pulses``
     - in
     - 2
     - static in a pattern
     - ``clk_trl`` capture pulses, 0 to 2 (3 acts as 2)
   * - ``scan_out``
     - out
     - 8
     - ``scan_clk``
     - chain outputs, low while ``test_mode`` is low


Sample bus
----------

A word is taken on each rising edge of ``clk_smp`` at which ``smp_valid`` is
high. The front end sends the twelve tags in round-robin order 0, 1, ..., 11,
one word per cycle. A full bus carries 48 Msps and a stream's consecutive
samples are 12 words apart. The bus rule is that two samples of one stream
are never closer than 8 words apart. Words with tags 12 to 15 are dropped and
counted in ``CNT_TAG_DROP``. Words with tag 11, the spare stream, are dropped
and counted nowhere. Words with tags 0 to 10 that the sample FIFO cannot take
are dropped and counted in ``CNT_OVERFLOW``.

The bus must keep running after a packet ends. A packet is closed only
after the trellis has taken the samples that follow its last symbol, so a bus
that stops right after a packet can leave it open and its slot busy. The
longest need is an empty PDU at S=8, which closes only after five more
block-2 steps of its stream's samples after TERM2, 40 us and up to five
timing adjusts (41.25 us). The testbench sends round-robin words with
zero I and Q for 6 us to 100 us after each case.

``clk_fe`` must run at exactly four times the frequency of ``clk_smp``, or
faster, with any phase. The discriminator takes one word per four ``clk_fe``
cycles, so it keeps pace with a full bus only then.


Packet port
-----------

Handshake:

- A word moves on a rising edge of ``hclk`` at which ``pkt_valid`` and
  ``pkt_ready`` are both high.
- While ``pkt_valid`` is high and ``pkt_ready`` low, ``pkt_data``,
  ``pkt_ctx`` and ``pkt_last`` hold, and ``pkt_valid`` stays high until the
  word moves. Only ``hresetn`` withdraws an offered word.
- ``pkt_ready`` may be high without ``pkt_valid`` and may stay low for any
  time.

A packet is one header word, then ``ceil(nbytes/4)`` data
words, then one status word with ``pkt_last`` high. Words of one context keep
their order, and a context starts its next packet only after the status word
of the last one. Words of different contexts interleave in any order, and the
link layer reassembles packets by ``pkt_ctx``.

Header word:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [31:24]
     - 0xA5, header marker
   * - [23:20]
     - stream, the bus tag (0 to 7 BLE, 8 to 10 802.15.4)
   * - [19:18]
     - phy: 0 BLE S=8, 1 BLE S=2, 2 802.15.4
   * - [17:16]
     - 0
   * - [15:0]
     - ``nbytes``, the number of delivered bytes (bits 15 to 9 are always
       0)

For BLE, ``nbytes`` is 2 plus the length field, the PDU header and payload
without the CRC (2 to 257). For 802.15.4, ``nbytes`` is the PHR length less 2,
the PSDU without the FCS, and 0 for a PHR length below 2.

Data words carry the bytes in air order, the first at [7:0], then [15:8],
[23:16] and [31:24]. Unused bytes of the last word are 0. BLE bytes are
dewhitened. Within each byte the first bit on the air is bit 0 (Bluetooth
Core Specification v5.4, Vol 6, Part B, Section 1.2, and IEEE Std
802.15.4-2006, Section 6.5.2.2).

Status word:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [31:24]
     - 0x5A, status marker
   * - [23:3]
     - 0
   * - [2]
     - ``aborted``
   * - [1]
     - ``truncated``, data words were dropped at a full packet FIFO
   * - [0]
     - ``crc_ok``, CRC-24 for BLE or FCS for 802.15.4, 0 when aborted or
       truncated

Example, BLE at S=2. This is the packet whose air bits are worked through in
the specification: stream 0 on channel 37 receives the PDU 0x02 0x01 0x5A
(header 0x02, length 1, payload 0x5A) with a good CRC. Block 2 is 16 + 8 + 24
+ 3 = 51 trellis steps (102 us). The packet is decoded in slot 0:

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 20 52

   * - word
     - ``pkt_ctx``
     - ``pkt_last``
     - ``pkt_data``
     - meaning
   * - 1
     - 0
     - 0
     - 0xA504_0003
     - header, stream 0, S=2, 3 bytes
   * - 2
     - 0
     - 0
     - 0x005A_0102
     - bytes 0x02 0x01 0x5A, the unused byte 0
   * - 3
     - 0
     - 1
     - 0x5A00_0001
     - status, CRC good

The same packet at S=8 has the header 0xA500_0003.

Example, 802.15.4. Stream tag 9 (802.15.4 stream 1, context 17) receives a
PHR of 7 and the PSDU 0x41 0x88 0x01 0xCD 0xAB followed by the FCS 0x3907,
sent low byte first (0x07 0x39). After the SFD the symbols are 7 0, 1 4 8 8 1
0 D C B A, 7 0 9 3. The FCS is checked and not delivered:

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 20 52

   * - word
     - ``pkt_ctx``
     - ``pkt_last``
     - ``pkt_data``
     - meaning
   * - 1
     - 17
     - 0
     - 0xA598_0005
     - header, stream 9, 802.15.4, 5 bytes
   * - 2
     - 17
     - 0
     - 0xCD01_8841
     - bytes 0x41 0x88 0x01 0xCD
   * - 3
     - 17
     - 0
     - 0x0000_00AB
     - byte 0xAB
   * - 4
     - 17
     - 1
     - 0x5A00_0001
     - status, FCS good

If both packets are in flight together, their seven words may arrive in any
interleaving that keeps the order within each packet.

Latency. With ``pkt_ready`` high, data word ``k`` of a BLE packet is offered
at most 12 us after the last sample of block-2 step ``32k + 64`` was on the
sample bus, and the status word at most 13 us after the last sample of the
packet. For an empty PDU, whose length comes from the first traceback window
five steps after TERM2, the status bound grows by 11.25 us at S=2 and
41.25 us at S=8 (five steps and up to five late timing adjusts). Alone, a
data word takes about 0.9 us (0.2 us from the pins into ``clk_trl``, 0.65 us
for the step, a 48-read traceback window and the tracker, and up to three
``hclk`` edges through the packet FIFO's pointer synchronizers and the port
register), and a status word up to 1.6 us with its final traceback passes,
``END`` message and status drain. The rest is work queued ahead, mostly in
the tracker, up to four data messages and an ``END`` message of each other
slot (0.7 us per slot), which builds up only when many packets end within a
few microseconds. On the RTL of commit 7541ca2, with the workload, stress and
lengths cases played with ``pkt_ready`` held high, data words took 0.88 to
1.26 us and status words 1.0 to 2.0 us, or 11.4 to 11.9 us for empty PDUs at
S=2 and 41.5 us at S=8.

Full packet FIFO. The packet FIFO holds 16 words. When the link layer holds
``pkt_ready`` low and the FIFO fills:

- A packet whose header word does not fit is dropped whole. No word of it is
  written and ``CNT_TRUNCATED`` counts it.
- When a data word does not fit, that word and all later data words of the
  packet are dropped. The status word, with ``truncated`` = 1 and ``crc_ok``
  = 0, is written when space frees, and ``CNT_TRUNCATED`` counts the packet.
- A packet whose context still owes the status word of its previous packet
  is dropped whole in the same way, so a new packet never overtakes the end
  of the previous one.
- The status word of a packet whose header was written always gets out,
  except across a reset of ``clk_trl`` or ``hclk``. Pending status words of
  several contexts are offered round robin.
- Decoding never stalls on a full FIFO.

The link layer then sees a header, a prefix of the data words and a status
word with ``truncated`` set.

A BLE packet whose coding indicator is reserved, or that stops before its
length is known, writes no words and is counted in ``CNT_ABORT``. A packet
aborted after its header was written ends with a status word with
``aborted`` = 1 (0x5A00_0004).


Registers
---------

The slave follows the AMBA AHB-Lite protocol specification:

- A transfer is taken when ``hsel``, ``htrans[1]`` and ``hready`` are high at
  the end of its address phase. IDLE and BUSY transfers, and address phases
  held while ``hready`` is low, are ignored.
- Zero wait states, ``hreadyout`` always high, ``hresp`` always OKAY.
- ``haddr[11:2]`` selects a word register. ``haddr[1:0]``, ``hsize`` and
  ``htrans[0]`` are not used. A byte or halfword write writes the whole word
  from ``hwdata``. Software uses word accesses.
- A write takes effect at the end of its data phase, from ``hwdata`` of that
  cycle.
- Read data is selected from the address pins and loaded into ``hrdata`` at
  the end of the address phase, so it is valid through the whole data phase.
  ``hrdata`` keeps its value between reads.
- A read that directly follows a write returns the written value, also for
  the same register. A write to a configuration register, or an accepted
  ``SNAPSHOT`` write, shows in a ``STATUS`` read that directly follows it. A
  counter register read in that same cycle still returns the previous
  snapshot.
- Unmapped addresses read 0 and ignore writes. Writes to read-only registers
  are ignored. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 14 44

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4544_0101
     - [31:16] block identity 0x4544, [15:8] major release, [7:0] minor
       release (release 1.0 read 0x4544_0100). A patch release, such as
       1.1.1, keeps the value of its minor release
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_07FF
     - [7:0] BLE stream enable, [10:8] 802.15.4 stream enable. A disabled
       stream is neither forwarded nor searched
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0000_0000
     - [0] configuration load pending, [1] snapshot pending, [2] ``clk_smp``
       side in reset, [3] ``clk_fe`` side in reset, [4] ``clk_trl`` side in
       reset
   * - 0x00C
     - ``SNAPSHOT``
     - W1
     - 0
     - writing 1 to bit 0 takes a snapshot of all counters. With bit 1 also
       set the snapshot clears the counters (see below). Bit 1 alone does
       nothing. Reads 0
   * - 0x010
     - ``ACCESS_ADDR``
     - RW
     - 0x8E89_BED6
     - BLE access address
   * - 0x014
     - ``AA_THRESHOLD``
     - RW
     - 0x0000_0006
     - [5:0] most coded-bit mismatches of the 64 that still match (count
       at most this value)
   * - 0x018
     - ``PREAMBLE_THRESHOLD``
     - RW
     - 0x0000_0040
     - [7:0] preamble quality for a detection, unsigned. A clean preamble
       settles at 111 to 116
   * - 0x01C
     - ``ZB_THRESHOLD``
     - RW
     - 0x0000_0040
     - [7:0] half the symbol score taken as above threshold in the SHR and
       SFD search. A clean symbol sampled on the chip boundaries scores 248,
       and less when sampled between them
   * - 0x020
     - ``CRC_INIT``
     - RW
     - 0x0055_5555
     - [23:0] BLE CRC-24 preset
   * - 0x040 + 4n
     - ``CHANNEL[n]``, n = 0 to 7
     - RW
     - n
     - [5:0] BLE channel index of stream n, the whitening seed
   * - 0x080
     - ``CNT_BLE_OK``
     - RO
     - 0
     - BLE packets that reached their end with a good CRC, delivered,
       truncated or dropped
   * - 0x084
     - ``CNT_BLE_CRC_ERR``
     - RO
     - 0
     - BLE packets that reached their end with a bad CRC
   * - 0x088
     - ``CNT_ZB_OK``
     - RO
     - 0
     - 802.15.4 packets that reached their last symbol with a good FCS
   * - 0x08C
     - ``CNT_ZB_FCS_ERR``
     - RO
     - 0
     - 802.15.4 packets that reached their last symbol with a bad FCS,
       including PHR lengths 0 and 1
   * - 0x090
     - ``CNT_SLOT_DROP``
     - RO
     - 0
     - slot requests dropped
   * - 0x094
     - ``CNT_TRUNCATED``
     - RO
     - 0
     - packets truncated or dropped at a full packet FIFO
   * - 0x098
     - ``CNT_ABORT``
     - RO
     - 0
     - aborts: reserved coding indicators and other trellis aborts, a new
       packet on a context still open, open 802.15.4 packets at a ``clk_fe``
       reset
   * - 0x09C
     - ``CNT_TAG_DROP``
     - RO
     - 0
     - bus words with tags 12 to 15
   * - 0x0A0
     - ``CNT_AA_MATCH``
     - RO
     - 0
     - BLE access-address matches
   * - 0x0A4
     - ``CNT_SFD``
     - RO
     - 0
     - 802.15.4 SFDs found
   * - 0x0A8
     - ``CNT_OVERFLOW``
     - RO
     - 0
     - words dropped at the sample FIFO, plus ``clk_fe`` cycles with an entry
       dropped at the FIFO into ``clk_trl``, saturating at 0xFFFF
   * - 0x0AC
     - ``SLOT_BUSY``
     - RO
     - 0
     - [SLOTS-1:0] slots allocated at the snapshot

The ``STATUS`` reset value is read with all domains out of reset and their
reloads done. Its in-reset bits follow each domain's synchronized reset two to
three ``hclk`` edges late.

Configuration. ``CTRL``, ``ACCESS_ADDR``, ``AA_THRESHOLD``,
``PREAMBLE_THRESHOLD`` and ``ZB_THRESHOLD`` are used at ``clk_fe``, and
``CRC_INIT`` and ``CHANNEL[0]`` to ``CHANNEL[7]`` at ``clk_trl``. A write
updates the register at once and starts a load of the domain's shadow copies,
which carries all configuration registers of that domain. ``STATUS[0]`` is
high from the write until each domain out of reset has acknowledged its last
load. Each domain has one load that carries all of its registers, and all
shadows of a domain change in the same domain cycle, so a unit never sees half
a configuration.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - from the end of the write data phase
     - time
   * - to the ``clk_fe`` shadow update
     - 5 to 6 ``clk_fe`` cycles
   * - to the ``clk_trl`` shadow update
     - 4.3 to 5.3 ``clk_trl`` cycles
   * - to ``STATUS[0]`` low
     - at most 6 ``hclk`` cycles

A write during a load changes the register at once but not the load in
flight. It marks one more load, which starts in the cycle after the
acknowledge and carries the last written values, however many writes came
meanwhile. Each value a shadow takes is a full set of values that the
registers held at one time. A domain in reset does not hold ``STATUS[0]``
high. After a domain reset software waits for the domain's in-reset bit and
then ``STATUS[0]`` to clear, and the domain runs on reset values for at most
about 100 ns after its reset pin rises. A packet that is in flight while its stream's configuration changes may be decoded with the
old or the new values. Software changes a stream's configuration while the
stream is disabled in ``CTRL`` when it needs a clean boundary.

Counters and snapshots. Counters are 16 bits, saturate at 0xFFFF and clear
with the reset of their domain or at the copy edge of a clearing snapshot.
They count in the domain of their event (``CNT_TAG_DROP`` at ``clk_smp``,
``CNT_AA_MATCH`` and ``CNT_SFD`` at ``clk_fe``, ``CNT_OVERFLOW`` at both,
summed at the read and saturating, the rest at ``clk_trl``) and are read as the last snapshot, not live. A write
with bit 0 set to ``SNAPSHOT`` while ``STATUS[1]`` is low sets ``STATUS[1]``
and sends a request to each domain out of reset. Each such domain copies its
counters (and ``SLOT_BUSY``) on its second or third edge after the end of the
write data phase, and acknowledges. ``STATUS[1]`` falls when all those
domains have acknowledged, at most 7 ``hclk`` cycles after the write.

- The copy holds every event up to the copy edge. An event at the copy edge
  itself goes into the next snapshot.
- A counter register reads 0 while its domain's copy is in flight (from the
  cycle after the ``SNAPSHOT`` data phase until the acknowledge is seen). A
  read in the ``SNAPSHOT`` data phase itself returns the previous snapshot.
  Software polls ``STATUS[1]`` before reading.
- Outside a snapshot every read returns the same value, however the counters
  move.
- A domain's counter registers read 0 from the cycle its reset is seen until
  the next snapshot after it leaves reset. After ``hresetn`` all counter
  registers read 0 until the first snapshot.
- ``CNT_OVERFLOW`` adds the two halves as they read, so while one of its
  domains is in reset or has its copy in flight it reads the other half
  alone.

Clearing snapshots. A ``SNAPSHOT`` write with bits 0 and 1 both set is
accepted under the same rule as a plain one (``STATUS[1]`` low in its data
phase) and takes the snapshot exactly as above. In addition, every counter of
each domain that takes the snapshot restarts from 0 at that domain's copy
edge. Firmware that takes only clearing snapshots therefore reads the events
of each interval, from one copy edge to the next, saturating at 0xFFFF.

- An event at the copy edge itself is not in the snapshot and is the first
  event of the next interval, so the counter reads 1 after that edge.
- A counter at 0xFFFF is copied as 0xFFFF and restarts like any other.
- Both halves of ``CNT_OVERFLOW`` restart, so its next reading is the sum of
  the two new intervals. ``SLOT_BUSY`` is a state, not a counter, and is
  copied as by a plain snapshot.
- A plain snapshot (bit 0 alone) leaves the counters running, cycle for
  cycle as in release 1.0, also after a clearing one. It then reads the
  events since the last clearing snapshot, or since the domain's reset.
- The clear decision is taken with the accepted write and held until the
  next accepted write. A write while ``STATUS[1]`` is high is ignored whole,
  bit 1 included.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two slot requests in one ``clk_trl`` cycle
     - cannot happen. Requests leave the FIFO into ``clk_trl`` one at a
       time, in the order of their access-address matches, and each is
       allocated or dropped before the next is read
   * - a slot request decided in the cycle a slot's release takes effect
       (one ``clk_trl`` cycle after its end or abort)
     - the released slot is free for the request, which takes the
       lowest-numbered free slot
   * - a slot request for a stream that already holds ``ceil(SLOTS/8)``
     - dropped and counted in ``CNT_SLOT_DROP``, as is a request with no
       slot free. No word is written for it
   * - an AHB write to a configuration register while its domain loads
     - the register takes the value at once and another load is marked,
       which starts when the one in flight is acknowledged. The domain ends
       with the last written values. A value overwritten while a load was in
       flight may never reach the domain
   * - two writes to one register in consecutive transfers
     - the second wins
   * - an AHB write to a configuration register while its domain is in
       reset
     - the register takes the value at once. The domain receives it with the
       reload at the end of its reset, together with every other register of
       that domain
   * - a counter read while the counter counts
     - returns the last snapshot, or 0 while the snapshot of its domain is in
       flight. An event up to the copy edge is in the snapshot and an event at
       the copy edge is in the next one. The copy edge is the second or third
       domain edge after the ``SNAPSHOT`` data phase, so the bench accepts
       either for events in that window, but not both and not neither
   * - a ``SNAPSHOT`` write while a snapshot is pending
     - ignored
   * - a snapshot while a domain is in reset, or enters reset before it
       acknowledges
     - the domain is skipped and ``STATUS[1]`` does not wait for it. Its
       counter registers read 0 until the next snapshot after its reset
   * - a clearing ``SNAPSHOT`` write while a snapshot (plain or clearing)
       is pending
     - ignored whole: no snapshot is taken and no counter restarts. The
       snapshot in flight ends as it started
   * - a domain reset during a clearing snapshot
     - the domain's counters restart at 0 with its reset, and the domain is
       skipped as for a plain snapshot: its counter registers read 0 until
       the next snapshot after its reset, which counts from the reset. The
       other domains copy and restart as usual
   * - ``hresetn`` during a clearing snapshot
     - the request is withdrawn and the clear decision is reset with it. A
       domain whose copy edge falls on the edge of ``hresetn`` can be left
       with counters that restarted only in part, so firmware begins its
       intervals with a clearing snapshot after ``hresetn`` and discards that
       reading
   * - an event in the cycle of the copy edge of a clearing snapshot
     - not in the snapshot, counted as the first event of the next interval
   * - back-to-back clearing snapshots
     - each is accepted only once ``STATUS[1]`` has fallen, and each reads
       the events from the previous copy edge of its domain to its own. With
       no event in between every counter register reads 0
   * - words of different contexts at the packet FIFO
     - interleave in any order. Words of one context keep their order
   * - packet FIFO full with ``pkt_ready`` low
     - header does not fit: the packet is dropped whole. Data word does not
       fit: it and later data words are dropped and the status word says
       ``truncated``. Both are counted in ``CNT_TRUNCATED``
   * - a ``CTRL`` write that disables a stream with a packet in flight
     - a BLE packet keeps its slot, which takes no samples while the stream
       is disabled and goes on decoding from the samples that follow when it
       is enabled again. The packet's data is then not defined, though its
       words keep their formats. For an 802.15.4 stream the correlator
       returns to its search, and the open context is closed with an aborted
       status word when the next packet of that stream starts or ``clk_fe``
       is reset. Software that needs every packet whole disables a stream
       only between its packets
   * - a read and a write of one path-metric SRAM
     - not in one cycle. Reads are issued on even edges and writes on odd
       edges, and a slot's next step is not issued before its write lands
   * - port A and port B of a survivor SRAM on one row
     - not in one cycle. The traceback keeps 16 rows between itself and
       the writer
   * - a reset of one domain while the others run
     - the other domains' handshakes complete, no word is split and no port
       is left offering a word that cannot move. Each port's behaviour is
       given under Ports during and after reset
   * - both pulse counts non-zero in one capture pattern
     - both controllers give their pulses, and a value crossing between
       ``clk_fe`` and ``clk_trl`` may then be captured while it changes, so
       the pattern's result at those crossings is not defined. The tester sets
       at most one count


Ports during and after reset
----------------------------

A domain's reset ends on the second rising edge of its clock after its pin
rises. A reset pin is released by the reset controller of the SoC
synchronously to the domain's clock, so the first edge at which the domain
takes a transfer is the third rising edge after the pin rises. A reset
lasts at least 100 ns with the domain's clock running.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - port
     - while the logic behind it is in reset
     - first transfer after the reset ends
   * - sample bus
     - words are ignored during ``smp_rst_n``. The write side of the sample
       FIFO sees ``fe_rst_n`` two to three ``clk_smp`` edges after it falls,
       and words taken before that are lost. From then until it sees the
       ``clk_fe`` reset end (two ``clk_fe`` edges and then two to three
       ``clk_smp`` edges after ``fe_rst_n`` rises) words with tags 0 to 10
       are dropped and counted in ``CNT_OVERFLOW``
     - the word on the third rising ``clk_smp`` edge after the pin rises is
       taken
   * - AHB-Lite
     - during ``hresetn``, and in the two ``hclk`` edges that end it,
       transfers are ignored, ``hreadyout`` is high, ``hresp`` OKAY and
       ``hrdata`` 0 (AMBA AHB-Lite protocol specification, reset
       requirements). Writes to registers of a domain in reset are taken and
       reach the domain by the reload when its reset ends. ``STATUS[2]`` to
       ``STATUS[4]`` show which domains are in reset
     - a transfer whose address phase is on the third rising ``hclk`` edge
       after ``hresetn`` rises is taken. A configuration write in the first
       cycle after a ``clk_fe`` or ``clk_trl`` reset ends lands in the domain
       after the reload, and the domain ends with the written value
   * - packet port, ``hresetn``
     - ``pkt_valid`` falls at once and ``pkt_ready`` is ignored. Words in
       the packet FIFO and the port register are lost. The tracker sends no
       more words of a packet whose header was written before the reset, and
       drops a packet whose header falls inside it (counted in
       ``CNT_TRUNCATED``). The link layer discards its partial packets
     - ``pkt_valid`` stays low for at least three ``hclk`` edges after
       ``hresetn`` rises. The first word offered is the header of a packet
       that is then delivered in full
   * - packet port, ``trl_rst_n``
     - the host side sees the reset two to three ``hclk`` edges after the
       pin falls. Words that it loads into the port register before then
       are offered as usual, and the words still in the packet FIFO are
       lost. A word already offered stays until it moves. Then for each open
       context (header offered, status word not), in ascending context
       order, the port offers a status word with ``aborted`` = 1
       (0x5A00_0004), also when the reset ends first. Then ``pkt_valid``
       stays low until the host side sees the ``clk_trl`` side out of reset
     - words of packets that start after the reset, each from its header and
       after every aborted status word that the reset owes
   * - packet port, ``fe_rst_n``
     - all BLE slots and open 802.15.4 contexts are aborted. A packet
       whose header was written ends with an aborted status word, a packet
       without a header writes nothing
     - packets found after the reset

A reset of one domain leaves the handshakes of the other domains complete.
No word is split and no port is left offering a word that cannot move.


Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - any
     - radio clocks and ``hclk``. ``scan_in`` and the pulse counts are
       ignored and ``scan_out`` is low. ``scan_en`` is held low and rises
       only to enter test mode, before ``test_mode`` rises. The clock
       controllers ignore it, but it reaches the scan enable of every flop
       and the test enable of every clock gate, and the functional state is
       lost once it rises
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at all scan flops
   * - ``capture``
     - 1
     - 0
     - ``clk_fe`` and ``clk_trl`` give their loaded pulses, ``scan_clk``
       captures the ``clk_smp`` and ``hclk`` domains

``test_mode`` changes only while ``scan_en`` is high and ``scan_clk`` is low,
because a change while a radio clock is high can cut that high phase short.
In test mode the reset pins reach the flops directly.

Shift. Chains take ``scan_in`` and change ``scan_out`` on rising edges of
``scan_clk`` at up to 25 MHz.

Capture pattern:

#. Shift with ``test_mode`` and ``scan_en`` high, for at least 3 radio-clock
   periods, with the radio clocks running. Set ``test_fe_pulses`` and
   ``test_trl_pulses`` during the shift. At most one of them is non-zero,
   since one fast domain pulses per pattern.
#. Drop ``scan_en`` while ``scan_clk`` is low. ``scan_clk`` is low whenever
   ``scan_en`` changes. The controller output switches to its closed gate,
   which is low.
#. The fall passes two radio-clock flops, and at the next edge the count is
   loaded (0, 1 or 2, and 3 acts as 2). Each later rising edge of the radio
   clock passes as one whole high phase while the count is not zero. The
   pulse counts hold until at least 4 radio-clock periods after the fall.
#. For the ``clk_smp`` and ``hclk`` domains the tester gives one ``scan_clk``
   pulse or more after the radio pulses have ended. ``scan_clk`` never
   reaches a controller output in capture.
#. Keep ``scan_en`` low for at least 8 periods of the slower controlled clock
   (56 ns, two ``scan_clk`` periods are enough), then raise it while
   ``scan_clk`` is low. The gates are then closed and the switch back to
   ``scan_clk`` cannot glitch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``clk_fe``
     - ``clk_trl``
   * - ``scan_en`` fall to the first capture edge
     - 15.6 to 20.8 ns
     - 20.8 to 27.8 ns
   * - spacing of two capture edges
     - 5.208 ns
     - 6.944 ns
   * - pulse width at 50% duty
     - 2.604 ns
     - 3.472 ns
   * - end of the last pulse after the fall
     - at most 28.6 ns
     - at most 38.2 ns

With ``test_mode`` low the controllers pass the radio clocks whatever
``scan_en`` does.
