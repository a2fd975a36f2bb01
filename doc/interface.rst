=========================================
Warwickite-RCA interface specification
=========================================

1. Ports
========

The top module is ``rca``. Port names begin with the prefix of their
interface, and the table below lists them by interface. Every input is
registered at the edge of the block and every output comes from a
register. Budgets are counted from the mean clock arrival at the port
registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ps)
     - Function
   * - ``fft_tvalid``
     - in
     - 1
     - clk
     - west
     - 490
     - Beat valid
   * - ``fft_tready``
     - out
     - 1
     - clk
     - west
     - 490
     - Beat accepted when high together with ``fft_tvalid``
   * - ``fft_tdata``
     - in
     - 96
     - clk
     - west
     - 490
     - Chain c at bits 24c+23 to 24c: I (signed 12 bits) high, Q low
   * - ``fft_tlast``
     - in
     - 1
     - clk
     - west
     - 490
     - Last tone of symbol 2
   * - ``pkt_start``
     - in
     - 1
     - clk
     - west
     - 445
     - Packet start strobe
   * - ``pkt_chains``
     - in
     - 4
     - clk
     - west
     - 445
     - Awake chains of the packet, bit c for chain c
   * - ``pkt_abort``
     - in
     - 1
     - clk
     - west
     - 445
     - Abandon the packet in progress
   * - ``store_wr_valid``
     - in
     - 1
     - clk
     - notch
     - 315
     - Store write valid
   * - ``store_wr_addr``
     - in
     - 10
     - clk
     - notch
     - 315
     - Tone group
   * - ``store_wr_data``
     - in
     - 128
     - clk
     - notch
     - 315
     - Chain c at bits 32c+31 to 32c: h1 I, h1 Q, h2 I, h2 Q (signed 8
       bits each, from the top down)
   * - ``store_ready``
     - out
     - 1
     - clk
     - notch
     - 315
     - Store writes are accepted when high
   * - ``dec_valid``
     - out
     - 1
     - clk
     - south
     - 490
     - One-cycle pulse with each decision
   * - ``dec_chains``
     - out
     - 4
     - clk
     - south
     - 490
     - Chains to keep awake
   * - ``dec_mcs``
     - out
     - 4
     - clk
     - south
     - 490
     - MCS 0 to 13
   * - ``dec_streams``
     - out
     - 1
     - clk
     - south
     - 490
     - 0: one stream, 1: two streams
   * - ``dec_wake``
     - out
     - 1
     - clk
     - south
     - 490
     - The decision is a forced wake
   * - ``hsel``, ``haddr[9:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - hclk
     - south
     - 1,125
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - hclk
     - south
     - 1,125
     - AHB-Lite slave outputs
   * - ``clk``, ``hclk``
     - in
     - 1
     -
     - south
     -
     - Core clock (893 ps) and fabric clock (2.5 ns)
   * - ``rst_n``, ``hresetn``
     - in
     - 1
     -
     - south
     -
     - Asynchronous resets, active low
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 4,000 (shift)
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - both
     - south
     - 4,000 (shift)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - south
     - 4,000 (shift)
     - Scan chain outputs, low in the RTL and driven by the last flop of
       each chain once the chains are stitched

``dec_chains``, ``dec_mcs``, ``dec_streams`` and ``dec_wake`` hold the
last decision until the next one and are zero after a core reset.

2. Readiness and acceptance
===========================

The core is ready when the clk domain is out of reset and holds a
configuration. ``fft_tready`` and ``store_ready`` are low while the core
is not ready. ``store_ready`` is otherwise high. ``fft_tready`` is
otherwise high except in the decide window, which begins at most 64
cycles before ``dec_valid`` and ends with the cycle of ``dec_valid``.
A strobe accepted in the cycle before the decide window begins abandons
the packet, and ``fft_tready`` is then low for two cycles with no
``dec_valid``. ``fft_tready`` and ``store_ready`` rise at most 35 ``clk``
plus 23 ``hclk`` cycles after ``rst_n`` rises, with the fabric out of
reset.

The table below states what is accepted in each cycle.

.. list-table::
   :header-rows: 1

   * - Event
     - Accepted when
     - Otherwise
   * - FFT beat
     - ``fft_tvalid`` and ``fft_tready``
     - Not taken; the source holds it
   * - ``pkt_start``, ``pkt_abort``
     - Asserted while ``fft_tready`` is high
     - Not taken; the source holds the strobe, with ``pkt_chains``, like
       a beat
   * - Store write
     - ``store_wr_valid`` and ``store_ready``
     - Ignored, since the estimator cannot wait
   * - AHB transfer
     - Address phase with ``hsel``, ``htrans[1]`` and ``hready`` high,
       the fabric out of reset
     - Ignored

The first cycles after a reset ends are covered by this table. The core
needs a configuration transfer after a core reset, so no beat, strobe or
store write is accepted in the first cycle after the core reset ends.
The register file ignores transfers whose address phase falls while its
reset is asserted, which lasts 2 to 3 ``hclk`` cycles after ``hresetn``
rises; ``hreadyout`` is high and ``hresp`` OKAY meanwhile. A transfer
whose address phase is in the first or second ``hclk`` cycle after
``hresetn`` rises is ignored, one in the third may be ignored or taken,
and later ones are taken.

3. Packets
==========

3.1 Strobes in each state
-------------------------

The table below gives the outcome of an accepted strobe in each packet
state. Both strobes in one cycle act as ``pkt_start`` alone.

.. list-table::
   :header-rows: 1

   * - State
     - ``pkt_start``
     - ``pkt_abort``
   * - Idle
     - Starts a packet
     - Ignored
   * - Symbol 1, symbol 2, estimate, passes
     - Abandons the packet, counts it, starts a new one
     - Abandons the packet, counts it, returns to idle
   * - Decide
     - Held by the source until ``fft_tready`` rises
     - Held likewise

``pkt_chains`` is sampled with ``pkt_start``. The beat accepted in the
cycle of ``pkt_start`` is beat 0 of the packet, and if none is, the next
accepted beat is. A beat accepted in the cycle of ``pkt_abort`` is dropped
and not counted, in every state. Beats accepted after the ``fft_tlast`` beat and before
the next ``pkt_start``, or in idle, are stray: they are counted in
``CNT_C.STRAY`` and the packet in progress is kept.

3.2 Estimate commit
-------------------

The estimates of a packet are committed after its last beat. An abandon
accepted in or before the cycle of the ``fft_tlast`` beat leaves every
estimate record unchanged. One accepted 32 or more cycles later leaves
the packet's estimates committed. In between, either outcome can occur.

3.3 Configuration during a packet
---------------------------------

A packet uses the configuration that the core holds in the cycle of its
``pkt_start``. Register writes and commits during the packet take effect
from the next ``pkt_start`` after their transfer arrives. A transfer
arrives within 16 ``clk`` cycles plus 8 ``hclk`` cycles of the commit
write's data phase; a ``pkt_start`` inside that window may use either
configuration.

4. Store writes
===============

4.1 Writes against reads
------------------------

The table below gives the outcome wherever a write meets a read or another
write.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write in W1 to the bank of the front end's next read
     - The write is done; the read is not issued and is retried in the
       next cycle; the lanes see a bubble; one cycle is added to the
       latency and counted in ``CNT_B.STALLS``
   * - Write to another bank
     - Both proceed
   * - Read of a tone group written at the port k cycles earlier
     - The read returns the new data for k >= 2
   * - Two writes to one address
     - The later one holds
   * - Write while ``store_ready`` is low
     - Ignored

4.2 Writes during a packet
--------------------------

A write accepted during the passes of a packet changes the data of tone
groups read later in those passes, and the decision is then a forced wake.
The cycle in which each tone group is read is not specified, so a test
that writes during the passes and checks the sums writes the data that
the store already holds.
Writes accepted from 32 cycles after the ``fft_tlast`` beat up to 64
cycles before ``dec_valid`` always count as during the passes; writes
accepted before the ``fft_tlast`` beat or after ``dec_valid`` never do.
Each counted write adds one to ``CNT_B.PASS_WRITES``. A packet abandoned
after its ``fft_tlast`` beat counts its writes as a decided one would, up
to and including the cycle of the strobe that abandons it.

4.3 Refreshes and baselines
---------------------------

An accepted write starts a refresh when it is the first accepted write
since the core reset, or its address is lower than the previous accepted
write's. A refresh start takes the baselines from the estimates saved at
the last decision (the specification, section 4.4). A refresh start
accepted 1 or more cycles after the cycle of ``dec_valid`` uses that
decision's estimates, and one accepted 2 or more cycles before it uses the
previous decision's; in the two cycles between, either can occur.

The factors of a packet are formed after its ``fft_tlast`` beat from the
baselines of that time. A refresh start accepted before the ``fft_tlast``
beat changes that packet's factors, one accepted 32 or more cycles after
it changes only later packets' factors, and one in between may do
either. All factors of one packet come from one set of baselines.

The channel estimator is expected to write each refresh from address 0 to
1,023 in rising order. For every chain and subchannel whose saved kind is
none (a gated chain, or a subchannel that the decided packet did not
occupy), it rewrites the rows that the store already holds.

5. Registers
============

5.1 Access rules
----------------

The register file is a 32-bit AHB-Lite slave with zero wait states. Only
word accesses (``hsize`` = 2) to word-aligned addresses are legal. Any
other size or alignment gets a two-cycle ERROR response and has no
effect. Reads of unmapped addresses return zero and writes to them, or to
read-only registers, are ignored, with an OKAY response. Bits that no
field uses read as zero, and writes to them are ignored. A read in the
data phase of a write to the same register returns the new value.

5.2 Register map
----------------

The table below lists the registers. Addresses are byte addresses on
``haddr[9:0]``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x5243_4101
     -
   * - 0x004
     - ``CTRL``
     - WO
     - [0] ``COMMIT``: writing 1 sends the configuration to the core;
       reads as 0
     - 0
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``CORE_READY``, [1] ``CFG_BUSY`` (a transfer is pending or in
       flight; it reads 1 from the cycle after the data phase of a
       ``COMMIT`` write until the transfer is acknowledged), [2]
       ``STAT_VALID`` (a status transfer has arrived since the fabric
       reset)
     - 0
   * - 0x010
     - ``MEAS``
     - RW
     - [11:0] ``meas_thr``, signed Q5.6 log2 power ratio
     - 0x040
   * - 0x014
     - ``CAP``
     - RW
     - [10:0] ``rate_cap``, unsigned Q5.6
     - 0x300
   * - 0x018
     - ``DECIDE``
     - RW
     - [7:0] ``margin`` (1/12 bit per subcarrier), [15:8]
       ``wake_period`` (decisions, 0 for never)
     - 0x100C
   * - 0x020 + 4i
     - ``THR1_i``, i = 0 to 6
     - RW
     - [15:0] ``thr1[2i]``, [31:16] ``thr1[2i+1]``
     - Table below
   * - 0x040 + 4i
     - ``THR2_i``, i = 0 to 6
     - RW
     - [15:0] ``thr2[2i]``, [31:16] ``thr2[2i+1]``
     - Table below
   * - 0x080
     - ``LAST``
     - RO
     - [3:0] chains, [7:4] MCS, [8] streams, [9] wake of the last
       decision, [14:10] ``WAKE_CAUSE`` (new in release 1.2.1, section
       5.4), [31:16] ``DECISIONS`` count
     - 0
   * - 0x084
     - ``CNT_A``
     - RO
     - [15:0] ``ABANDONED``, [31:16] ``FORCED``
     - 0
   * - 0x088
     - ``CNT_B``
     - RO
     - [15:0] ``PASS_WRITES``, [31:16] ``STALLS`` of the last decided
       packet
     - 0
   * - 0x08C
     - ``CNT_C``
     - RO
     - [15:0] ``STRAY`` beats, [31:16] ``FRAMING`` errors
     - 0
   * - 0x100 + 4k
     - ``HYP1_k``, k = 0 to 10
     - RO
     - [21:0] sum1 of subset k in the last decided packet
     - 0
   * - 0x140 + 4k
     - ``HYP2_k``, k = 0 to 10
     - RO
     - [21:0] sum2 of subset k in the last decided packet
     - 0

The threshold defaults, in bits over the 1,024 tone groups, are given in
the table below. They follow one bit of margin above the rate of each
MCS, and one more for two streams.

.. list-table::
   :header-rows: 1

   * - MCS
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
   * - ``thr1``
     - 1536
     - 2048
     - 2560
     - 3072
     - 4096
     - 5120
     - 5632
     - 6144
     - 7168
     - 7851
     - 8704
     - 9557
     - 10240
     - 11264
   * - ``thr2``
     - 2560
     - 3072
     - 3584
     - 4096
     - 5120
     - 6144
     - 6656
     - 7168
     - 8192
     - 8875
     - 9728
     - 10581
     - 11264
     - 12288

The status registers from ``LAST`` on are copies of the core's status
word. They read zero after a fabric reset until the first status transfer
arrives, at most 27 ``clk`` plus 16 ``hclk`` cycles after the later of
``hresetn`` and ``rst_n`` rising, and they keep their values through a core reset until the next
transfer, which then shows the cleared counters. The counters wrap at
2^16 and count since the core reset, as the table below gives.

.. list-table::
   :header-rows: 1

   * - Counter
     - Adds one for each
   * - ``DECISIONS``
     - ``dec_valid``
   * - ``FORCED``
     - ``dec_valid`` with ``dec_wake`` high
   * - ``ABANDONED``
     - Packet abandoned by ``pkt_start``, ``pkt_abort`` or a framing error
   * - ``FRAMING``
     - Framing error
   * - ``PASS_WRITES``
     - Store write counted as during the passes (section 4.2)
   * - ``STRAY``
     - Stray beat (section 3.1)
   * - ``STALLS``
     - Bubble cycle of the packet; cleared at each packet's first read and
       shown for the last decided packet

5.3 Configuration transfer
--------------------------

The configuration registers (``MEAS``, ``CAP``, ``DECIDE``, ``THR1_i``,
``THR2_i``) take effect in the core only through a transfer. A write of
``CTRL.COMMIT`` while a transfer is in flight is held and sent when that
transfer ends, with the register values of that time. A ``COMMIT`` with
no transfer in flight sends the register values as they stand at the end
of its data phase. A fabric reset sends the defaults. A core that holds
no configuration, after its own reset, gets the current register values.
A read of ``STATUS`` shows in ``CORE_READY`` the core's readiness of at
most 3 ``hclk`` cycles before its address phase, and ``store_ready``
shows that readiness one ``clk`` cycle later. The status registers show
a change of the core's status at most 8 ``clk`` plus 12 ``hclk`` cycles
after it, counted from the ``clk`` edge at which the accepted beat,
strobe or store write, or ``dec_valid``, that changes the status is
sampled. A change less than 8 ``clk`` plus 12 ``hclk`` cycles before a
core reset may never be shown, and the first status transfer after a
fabric reset may show a word one transfer old.

5.4 Wake causes
---------------

``LAST.WAKE_CAUSE`` is new in release 1.2.1. It gives the conditions that
made the last decision a forced wake (the specification, section 4.7), one
bit for each, as the table below lists. Several bits can be set together.
All five bits are 0 when the decision is not a forced wake, and ``LAST[15]``
reads 0.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when the decision
   * - 10
     - Is the first decision after a core reset
   * - 11
     - Finds the packet counter expired: ``wake_period`` is not 0 and
       count + 1 >= ``wake_period``
   * - 12
     - Follows a store write of the packet that is counted in
       ``CNT_B.PASS_WRITES`` (section 4.2)
   * - 13
     - Finds the channel store not complete at the packet's first store read
   * - 14
     - Has no usable subset (R* = 0)

The field belongs to the same decision as the other fields of ``LAST``
and crosses to the register file with them as one word, so a read never
shows the causes of one decision with the chains of another. After a core
reset it reads 0 from the first status transfer until the next decision.
After a fabric reset alone it reads 0 until the first status transfer
arrives, like the rest of ``LAST``, and then shows the causes of the core's
last decision.
